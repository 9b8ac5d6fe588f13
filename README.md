# Vidin-IFW

Vidin-IFW is the ingress frame firewall and rate policer of a zonal
gateway SoC. Frame heads (the first 64 payload bytes of each CAN XL/FD,
FlexRay or Ethernet frame) arrive on four 256-bit AXI4-Stream ports. Each
head is steered to one of four filter lanes, which look up a rule in a
4-way table of 1,024 rules, compare selected payload bytes, police a token
bucket and check the arrival period. Verdicts leave on a 128-bit
AXI4-Stream, up to four per beat, and a stats partition keeps 2,048 frame
and byte counters and an intrusion event log. Control is AHB-Lite. The
kit is ASAP7 and the core clock 850 MHz.

![ifw_top after placement (route-5): STA and the four lanes in a row, the ingress band below](runs/ifw_top_place.png)

The block is built as three levels: `flt_lane` (placed four times),
`sta_stats` and the top `ifw_top`. The specification is
[doc/interface.rst](doc/interface.rst), the implementation plan
[doc/plan.rst](doc/plan.rst), the review findings
[doc/design_review.rst](doc/design_review.rst) and the verification plan
[doc/verification.rst](doc/verification.rst). Run records are in
[runs/](runs/), with one table of all runs in
[runs/runs.rst](runs/runs.rst).

## Status

Not signed off as a whole. The figures below name their run.

The last finished layouts of the partitions and both revisions are
full-4's (runs/full_4.rst): the committed flow of 52c7506, the RTL of
d85e032 (counter updates drain through a core reset, a ninth
merge-buffer entry) and the ECO stage of 30b5c4f, which hands the clock
wires that it keeps to the detailed router as ordinary (ROUTED) wires.
The committed flow's ECO stage hands them over in the same way, and
stops with an error when a net whose wire it destroyed or handed over
ends its route without one (flow/net_wires.tcl, seen to fail on a bad
input in runs/own_checks.rst). Full-8 (runs/full_8.rst) built both
partitions with it from an empty build cache: STA repeats full-4 to its
views (byte for byte the same layout picture; its sign-off run not
started), and the lane repeats full-4 to its base route (51 violations)
and its ECO stage's repair; that stage's detailed route had not ended
when the run was stopped (see the lane's line below), so the lane has no
finished layout from the committed flow.

The last finished top layout is route-11 (runs/ifw_top_route11.rst), on
the committed flow of 99e0c7b, whose RTL does not hold the mend of
d85e032: in that top a head whose verdict leaves up to three core
cycles before the first edge of a core reset loses its counter update
(on that RTL the bench's `reset_core` case read 0 frames and 0 bytes
where the specification wants 1 frame and 100 bytes). No top with the
current RTL has a routed database: full-4 and full-5 were in the hold repair at global routing when their
records were written, and full-6 to full-8 did not reach the top.

- `sta_stats`: SIGNOFF PASS, 29 checks (full-4; setup +0.9 ps, hold +3.0
  ps, no overflow, no router violation, IR 0.279%), within the figures
  that full-3's run with `--record` wrote to runs/signoff.csv.
  Full-7 rebuilt it from an empty cache and repeated full-4 to the tenth
  of a picosecond; its whole sign-off run gave SIGNOFF PASS, 29 checks,
  with the same figures. Full-8 repeated it again with the committed flow
  (final stage and views; no sign-off run).
- `flt_lane`: SIGNOFF OPEN (full-4), 23 checks pass (LVS, IR, equiv,
  bench, gatesim, mutants among them); every miss is on signoff/pending
  and none is met: global route overflow 360 and 51 violations after the
  base route's 22 iterations; the ECO stage of 30b5c4f kept 405 of 472
  clock wires and its route ended with 3 M4 violations, one of which, an
  M4 spacing to VSS, gives 2 DRC markers; setup -12.4 ps and hold -0.9
  ps at SS, 139 slew pins (the worst on a net that the stage's own repair
  buffered 40 um from its loads), port registers 96.5 ps from their mean
  (there before the stage as well) and 13 clock pins at 75.3 ps. A second
  whole run with `--record` wrote these figures (the same in full-3 and
  full-4) to runs/signoff.csv.
  Full-8, with the committed flow, repeated full-4 to the base route and
  the ECO stage's repair; the stage's route had 82 violations after 17
  of its 22 iterations when it was stopped, and its wire check, fill and
  final stage did not run (runs/full_8.rst).
  r15 (runs/flt_lane_route10.rst) remains the lane's best layout; its
  database was lost with an earlier machine.
- `flt_lane-eco1` on full-4's lane: routes with no violation, LVS clean,
  frozen passes (0.248% of the cells changed); SIGNOFF FAIL only on two
  pending rows of an earlier layout that nothing fails under any more
  (removed since); open slack (setup -16.8 ps on 3 endpoints, output
  setup -40.0 ps on `vrd_data[5]` through an INVx1 of the patch),
  electrical (113 slew pins), clocks (port spread 98.4 ps) and record.
  It does not keep the base's routed clock tree: the router changed 65 of
  the 472 clock wires and the 3 clock nets whose pins changed were
  routed again, and the mean insertion delay at SS moved from 337.1 to 338.6 ps
  (at most 4.4 ps at one register).
- `sta_stats-eco2` on full-4's STA: not signed off. Its run with
  `--record` gave SIGNOFF PASS, 29 checks (setup +27.8 ps, hold +11.4 ps,
  no router violation, frozen with 0.200% of the cells changed, IR
  0.277%), but the revision does not keep the base's routed clock tree:
  the router changed 661 of the 1,527 clock wires and the 2 clock nets
  whose pins changed were routed again, and the mean insertion delay at SS
  moved from 335.7 to 336.3 ps (at most 2.5 ps at one register).
  Sign-off's frozen check compares the clock tree's cells, places and
  sinks only, so the miss stands on signoff/pending as a `tool:` row
  under that check, with the ECO stage's clock report in its place; with
  the row, the check fails until the wires are kept.
- `ifw_top`: no routed database with the current RTL. No run with the
  hold margin of 40 ps at global routing (route-12, full-2 to full-4)
  finished that repair: 13,135 endpoints stood under the margin, most of
  them short scan links, and the repair pays one incremental global
  route per buffer (runs/ifw_top_hold_margin.rst). The margin is now 15
  ps (2,040 endpoints in a probe); full-5 repeated full-4's figures to
  the repair with it (no overflow, setup -458.3 ps before it) and was in
  its hold repair (2,077 endpoints) when its record was written. The
  second global route before the timing repair (`ROUTE_TIMING_REROUTE`,
  ff3ce64) has not run on the top. Route-11's figures are of the RTL
  before d85e032: setup -75.9 ps, hold -17.4 ps at FF and -40.0 ps in
  shift, LVS, routing, IR (1.009%), DRC and gatesim passing.
- Flat timing, the revisions' tops and the top's views have not run with
  this RTL, since the top has no routed database with it.

What changed in the flow since full-1 and what each change showed is in
runs/closure_history.rst (as the README carried it until full-2) and in
the run records.

CI rehearsals (`make check` on a fresh clone with an empty HOME): check-23
on 9183c22, check-24 on f01dda6, check-25 on 990bdb2, check-26 on dc95636,
check-27 on 6c2e728, check-28 on 10ba5fc, check-29 on 787bd3b, check-30
on 2c45fbc (with the bench's new tests), check-31 on e6d035e, check-32
on 6ee7a0c (with this work's flow changes), check-33 on 542b8fc and
check-34 on 02cf257, check-35 on 3e2e431, check-36 on 69e8118 (the
views and the revisions in `make signoff`) check-37 on 0125c21 (the
update path's mends and their bench tests), check-38 on 6484111
(full-4's pending rows), check-39 on 585084b (the top's hold margin at
global routing), check-40 on dc89d97 (the bucket run's heads whose
full refill rests on bit 30 of the elapsed time; mutants caught by the
bench alone: top 96.7% all, 100% control; lane 100% all, 90% control;
STA passing), check-41 on 7d0360e (the revisions' pending rows for
their clock wires) and check-42 on 27e9186 (the ECO stage's ROUTED
clock wires and its wire check), each 15 passed, 0 failed, in about
seven to eighteen minutes beside other runs (check-42: 17 min 20 s).
The commits after check-42 change the README and the run records only.
The top's second global route before its timing repair
(`ROUTE_TIMING_REROUTE`, ff3ce64) has not run on the top.

| target | specification | measured | run |
|---|---|---|---|
| heads per 1,000 cycles, four lanes | at least 2,000 | 2,000 | check-9, bench `workload` |
| verdict latency | at most 20 cycles | 15 cycles | check-9, bench `workload` |
| lines and branches covered | at least 90% | top 99.72%, 98.99%; lane and STA 100%, 100% | bench-gaps (top), check-9 (partitions) |
| mutants caught (all, control) | 85%, 70% | top 29/30, 20/20; lane 30/30, 19/20 (with `refresh_long`); STA 30/30, 20/20; the two survivors argued equivalent in the verification plan (Mutant survivors) | function runs on commit 405a81e |
| `SEL_BYTES` | 12 to 20, nearest 22,000 cells per lane | 12 (22,135 logic cells) | sizing sweep |
| `flt_lane` cells (sign-off's count, buffers and ties aside) | plan 44,000, at most 66,000 | 22,044 (26,422 placed) | full-1 |
| `sta_stats` cells (the same) | plan 38,000, at most 57,000 | 34,456 (38,960 placed) | full-1 |
| `ifw_top` hold buffers after the tree | an order of magnitude fewer than full-1 | 410 (full-1 5,488) | route-5 (top) |
| `ifw_top` own registers from the partitions' mean arrival | 30 ps | -8.9 to +15.6 ps (full-1 270 to 841 ps absolute) | route-5 (top), placement parasitics |
| `ifw_top` port registers from their mean | 58.8 ps | routed: `core_clk` within 58.8 ps at every corner (route-9 66.5 ps at SS with 169 of 1,591 over; trial g2 within; route-8 50.3 ps, route-6b 104.7, full-1 231 ps), `hclk` 83.8 ps against its 166.7 | route-11 partial sign-off (route-9, g2, route-8, route-6b) |
| start utilization | lane 46%, STA 52% | 45.9%, 52.0% | full-1 |
| partition outlines | about 130 x 136 and 112 x 136 um | lane 108.0 x 144.72, STA 128.304 x 144.72 um (frozen) | full-1 |
| die | about 760 x 205 um | 632.88 x 206.28 um (frozen) | full-1 |
| channels between partitions | at most 12 um | 8.64 um | full-1 |
| SLVT share | at most 25% | 0% (LVT only) | full-1 |
| scan chains | one domain each, at most 600 flops, every chain shifts | lane 8 x 330, STA 16 x 479, top 20 x 474 and 1 x 89; all shift | full-1, on each level's final database |
| setup at SS, routed and extracted | met | STA +0.9 ps (full-4 and full-3; full-2 and route-5 +34.8 ps before d85e032); lane -12.4 ps on 1 endpoint (full-4 and full-3; full-2 -11.2 ps, r15 +44.4 ps, route-7 +38.4, route-4 -12.8 ps); top -75.9 ps (84 endpoints, the ingress `tvalid` inputs to the port registers' gate copies, on the RTL before d85e032; route-9 -58.1 ps on 11, trial g2 -41.1 ps on 78, route-8 -50.0 ps on 5, full-1 -811.9 ps on 859); the top of full-4 not yet routed | full-4 sign-off (STA, lane), r15w sign-off (lane), route-11 partial sign-off (top) |
| hold at SS and FF | met | STA +3.0 ps (full-4 and full-3; full-2 +6.1 ps); lane -0.9 ps at SS (full-4 and full-3; full-2 -1.8 ps at SS, +5.4 ps at FF; r15 +26.8 ps at SS, +13.0 ps at FF, route-7 +5.1 ps); top -16.6 ps at SS, -17.4 ps at FF (157 endpoints) and -40.0 ps in the shift mode on the RTL before d85e032 (route-9 +12.1 / -15.2 ps, trial g2 -6.5 ps at FF on 93, route-8 -47.2 ps on 251, full-1 -328.3 ps on 2,572) | full-4 sign-off (STA, lane), r15w sign-off (lane), route-11 partial sign-off (top) |
| global route overflow | none | STA 0 (full-4); lane 360 (full-4, full-3 and full-2; r15 386, route-7 373, route-6 105, but with the crossbar at 85 to 97% density; 365 with M6 cut to its open share; trial r12 324); top 0 in both of full-4's global routes (the balance phase's and the route phase's before repair); route-11 9 gcells in the balance phase, 0 in the route phase's (route-9 0 and 1 gcell after repair, route-8 0, route-6b 123, full-1 4,410) | full-4 (STA, lane, top to its repair at global routing), route-11 (top) |
| detailed route | no violation | STA 0 after 8 iterations (full-4 and full-3); lane 3 after the ECO stage, 51 after the base route's 22 (full-4 and full-3; full-2 2 and 51); 5 after the ECO stage's 22 iterations, 258 after the base route's 22 (r15; route-7 2 and 8, trial r12 27 after 22, route-6 stopped at 347 after 23, route-4 38 after 20); revisions eco1 and eco2 0 (full-4); top 0 after 8 iterations on the RTL before d85e032 (route-11 and route-9; route-8 320 at the router's end, all M6 end-of-line keep-outs at the lanes' pins, full-1 18,675 after one), and sign-off's flat rule check passes | full-4 (STA, lane, revisions), r15 (lane), route-11 with a partial sign-off run (top) |
| IR drop | partition share at most 0.5%, sum at most 2% | STA 0.279% (full-4 and full-3 sign-off; route-5 0.310%), lane 0.354% (full-4 and full-3 sign-off; full-2 0.355%), 0.407% on VSS and 0.357% on VDD (r15; route-7 0.505% on VSS); top 1.009%, within its share, on the RTL before d85e032 (route-9 0.903% and 0.898%, route-8 0.909% and 0.872%, full-1 11.0% and 13.4%) | full-4 sign-off (STA, lane), route-11 partial sign-off (top) |
| no control output unknown after reset | Icarus, four-state | passes at every level on RTL and final netlists | full-1 |
| flat timing | met | FAIL: setup -70.1 ps at SS (func; `u_spine3.evt_data[59]` into STA, then the ports' gate enables), hold -16.6 ps at SS and -17.4 ps at FF (func), -49.7 / -42.7 ps (shift) (route-9: -58.1, +12.1 and -19.4 ps in func; full-1: -1,348.5 and -292.5 ps) | route-11 partial sign-off, lane r15w, STA route-5 sign-off runs |
| `sta_stats-eco2` sign-off | SIGNOFF PASS | not signed off: full-4's run with `--record` gave SIGNOFF PASS, 29 checks (setup +27.8 ps, hold +11.4 ps, no router violation, 0.200% of the cells changed), but its ECO route changed 661 of the base's 1,527 clock wires, which the frozen check does not compare (a `tool:` row on signoff/pending); the first run on the same database failed only on the pending row of layout b's 2 M2 spacings, which this layout does not have. Layout b (the stage of b8c72a8 on STA's route-5) and full-2's: FAIL on those 2 M2 spacings of `eco2_n20` | full-4, eco2 b |
| `flt_lane-eco1` sign-off | SIGNOFF PASS | full-4: SIGNOFF FAIL, 24 checks pass (frozen with 0.248% of the cells changed, LVS, DRC, IR 0.355%, equiv, bench, gatesim, mutants); its ECO route changed 65 of the base's 472 clock wires (a `tool:` row on signoff/pending); failed only on the routing and LVS rows of layout c, since removed; open slack (setup -16.8 ps on 3 endpoints, output setup -40.0 ps on `vrd_data[5]`), electrical (113 slew pins), clocks (port spread 98.4 ps, 15 clock pins at 73.4 ps), record. Layout c (the stage of b8c72a8 on the lane's r15): FAIL, 24 checks pass, slack -40.7 ps, 13 slew pins, port spread 62.5 ps, routing (4, one short), LVS (that short) | full-4, eco1 c |
| STA sign-off | SIGNOFF PASS | full-7 and full-4: SIGNOFF PASS, 29 checks, within the figures recorded by full-3's run with `--record`; full-3: SIGNOFF PASS, 28 checks, in that run (the first run on the same database failed only record, whose figures d85e032 had moved); full-2: SIGNOFF PASS, 29 checks, before d85e032 | full-7, full-4, full-3, full-2 |
| lane sign-off | SIGNOFF PASS | full-4: SIGNOFF OPEN, 23 checks pass; open on signoff/pending: DRC (2 markers of one M4 spacing to VSS), slack (-12.4 ps setup, -0.9 ps hold at SS), electrical (139 slew pins), clocks (96.5 ps port skew, 13 clock pins at 75.3 ps), routing (3), record; a second whole run with `--record` wrote the figures, which full-3 and full-4 share, to runs/signoff.csv (it failed only on the record row, since removed). full-3: the same figures, SIGNOFF FAIL on DRC, which had no pending row then. r15's whole run: SIGNOFF OPEN, 25 checks pass (slack, equiv, LVS, IR, DRC, bench, gatesim, mutants and the rest); open: routing (5 violations, no short), clocks (port registers 60.1 ps against 58.8), electrical (5 slew pins), record. Route-7's whole run: FAIL (IR, LVS shorts, port skew 130.1 ps, 23 slew pins) | full-4, full-3, r15w (route-7) |
| top sign-off | SIGNOFF PASS | FAIL: gatesim (an assertion armed by the random start, since changed), routing (2,526 shorts; the rule check timed out at 90 minutes), IR drop (11.0% / 13.4%), DRC (423 hits), LVS (1,143 shorts), slack, clocks, electrical, levels, record; 19 checks pass. Route-11 in part (slack, clocks, electrical, IR, parasitics, LVS, routing): LVS clean, routing, IR and parasitics pass; open slack (setup -75.9 ps, hold -17.4 ps at FF, -40.0 ps in shift), clocks (18 clock pins at up to 79.8 ps of slew; port registers within the bar), electrical (96 slew pins); DRC and gatesim, each in a run of its own, pass (DRC on the deck's 269 of 1,344 windows; gatesim 24 items, and its pending row is removed); the rest not run | full-1, route-11 (partial) |

## What is closed and what is open

Closed: the specification, the reference model and its case generator,
the full RTL of all three levels with every SRAM at full size, the
self-checking bench (12 runs, all passing at every level, with coverage
and mutants over their bars, all three in CI), the profile size, the
constraints by mode, the flow from synthesis to GDS and views as scripts
(`make LEVEL=<level> gds views`), scan stitched by location and clock-gate
group with a buffer at each scan input and a shift simulation through
every chain, the top's clock trunk balanced to the partitions' insertion
delay, every level routed to GDS with a whole sign-off run, the
partitions' views, `make signoff` end to end from a clean checkout (run
full-1), and the project's own checks beside sign-off (four-state reset
simulation, flat timing, the IR budget across levels, the reserved M6
tracks in the lane's abstract, the spine's use of them, and the floorplan
targets with channel width and SLVT share), each seen to fail on a bad
input (runs/own_checks.rst). The review findings R1 to R12 and S1 to S5
are in doc/design_review.rst with the run that covers each; R9's record
is in runs/ifw_top_clock.rst (trials gr-top-1 and gr-top-2) and R11's
IR-drop run in runs/full_1.rst.

RTL freeze is declared from commit 831225b, with the outlines fixed:
`flt_lane` 108.0 x 144.72 um (15,629.8 um2), `sta_stats` 128.304 x
144.72 um (18,568.2 um2) and the die 632.88 x 206.28 um (130,550.5 um2)
(the plan, RTL freeze). From there an RTL change needs a reason from
a report, a review finding or a failing test. Two came since: 4faf9c8
from the top's failing gate-level run, and d85e032 from two bench tests
that failed (`reset_core`: the update of a head whose verdict had left
was lost when a core reset fell within three cycles of the verdict, 41
misses; `pool`: eight distinct counters in one bank held four lanes to
7,601 heads in 4,000 cycles instead of 8,000). The core reset's minimum
length is now 160 `core_clk` cycles, above the specification's bound of
about 130 cycles for a backlog of updates to drain (the bench's burst on
64 counters of one bank took 102 cycles from the last verdict to the
last counter write).

Open, with what was seen:

- Not signed off as a whole. STA has SIGNOFF PASS (full-4). The lane of
  full-4 (as full-3) is SIGNOFF OPEN with DRC (2 markers of an M4 spacing
  to VSS that the ECO stage's route left), slack (setup -12.4 ps, hold
  -0.9 ps at SS), electrical (139 slew pins), clocks (port registers 96.5
  ps from their mean, 13 clock pins at 75.3 ps) and routing (3 M4
  violations) on signoff/pending. The slew pins come from the ECO stage's
  own repair: the worst net's buffer was placed by it, priced on a
  placement estimate, and routed much longer in the lane's congestion.
  The change that follows is a second repair on an extraction of the
  stage's route; it is not made. The port registers' spread is there
  before the ECO stage (its clock report gives 96.5 ps before and after);
  why it grew from r15's 60.1 ps is not found.
- The lane still routes with overflow (full-4, full-3 and full-2: 360, r15: 386, in the
  first global route), against the rule of routing only without it: its global
  routing does not count the reserved M6 tracks, and the overflow sits at
  the foot of the hash and tag column and at the band's east end, where
  580 nets join that 8.9 um column to the band and crossbar and 298 to
  the bucket column (runs/flt_lane_route9.rst). Full-4's base route ended
  with 51 violations after its 22nd iteration (r15 258); the ECO stage's
  route of the whole block brought them to 3 (r15 5).
- The revisions do not keep the base's routed clock tree, where the
  specification freezes clock trees after netlist freeze. The ECO stage
  keeps the wires of the clock nets whose pins its edits leave alone,
  destroys the wires of every other signal net (their guides kept) and
  routes the block again in detail, since keeping every unchanged wire
  did not converge (trial eco-t7); a clock net whose pins change (a new
  register on a leaf) is routed again whole. With the kept wires handed
  to the router as ROUTED (30b5c4f; full-3 and full-4), the router
  changed 65 of eco1's 472 clock wires and 661 of eco2's 1,527, and the
  mean insertion delay at SS moved by 1.5 ps (eco1) and 0.6 ps (eco2), at
  most 4.4 and 2.5 ps at one register; in the lane's own stage it changed
  61 of 472. The committed stage hands them over in the same way, and
  each revision has a `tool:` row under sign-off's frozen check on
  signoff/pending with full-4's figures. Holding the wires would need the
  kept clock nets written as special wiring for the route and spliced
  back after it; that is not built. The stage is on for the lane and in every
  revision's layout; STA's own flow keeps it off. On the top it failed
  twice (trial r11e: GRT-0703 from the incremental global route, then a
  worse route with a full global route after the edits), and the top
  keeps no ECO stage.
- The top's build with the current RTL is not finished. With the hold
  margin of 40 ps its repair at global routing did not finish in a
  session (full-4's was still in it five and a half hours after the top's
  synthesis); with 15 ps, full-5 took 25 minutes for the clock balance's
  phase and about 90 more to reach its hold repair from the clock tree
  database. The repair at global routing starts again from the clock
  tree's database, since both phases of that stage share one stamp. A
  top build on an empty build cache waits for the partitions' layouts:
  in full-8, five and a half hours for STA's views and more than three
  and a half for the lane's base route, whose ECO stage then takes two
  hours or more; full-4's top
  had not left its repair at global routing five and a half hours after
  its synthesis. Until a top with the current RTL is routed, the
  counter-update fault stays open in the delivered top.
- The top's route-11 (the committed flow of 99e0c7b from the floorplan,
  on the lanes' r15 views; its database was lost with an earlier
  machine) reached GDS with no router violation and a clean LVS;
  its partial sign-off run passes the flat rule check, IR (1.009%) and
  parasitics, and the core_clk port registers are within their bar at
  every corner, and leaves open setup -75.9 ps on 84 endpoints (the
  ingress `tvalid` inputs, whose pins stand on the west edge, to the gate
  copies of port registers up to 170 um east, inside the 590 ps ingress
  budget), hold -17.4 ps at FF and -40.0 ps in the shift mode, 18 clock
  pins at up to 79.8 ps of slew and 96 slew pins
  (runs/ifw_top_route11.rst). The change that follows is the ports'
  control logic kept beside the ingress pins; it is not made. Trial g2
  (the lanes' route-7 views) had setup -41.1 ps. DRC and gatesim, each in a run of its own, pass (DRC
  on the deck's 269 windows; gatesim on the final netlist, 24 items, with
  the lanes' assertion arming of 4faf9c8 now built in); equiv and the
  other checks were not run on route-11.
  The scan outputs'
  setup in the functional mode (-2.1 ps on route-11, -19.2 ps on g2) is
  open; the specification gives those ports no use in that mode, and no
  exception is made for them.
- The new grid's drop (0.889% and 0.842%) was measured on a copy of
  full-1's layout with full-1's power; the 40 um bump pitch behind it is
  an assumption for the chip to confirm (doc/integration.rst).
- ECO revisions: `make eco-layout` builds both (runs/eco.rst) on the
  partitions of the same run, and neither is signed off (runs/full_4.rst):
  `flt_lane-eco1` leaves slack open (output setup -40.0 ps on
  `vrd_data[5]` through `eco1_37`, an INVx1 of the patch that drives 30.7
  fF at 400 ps of slew, and setup -16.8 ps), with the base lane's slew
  pins and port spread; `sta_stats-eco2` passed every check of its run,
  and both leave the clock wires open as above. The stage's repair does not see the
  wire to a load that a patch adds to an existing net, and does not size
  the patch's own cells on their routed load; that is the next change. The
  tops of the revisions, their views beyond the partitions' and `make
  signoff` over the revisions are not done. A drop and a clearing write of `STA_STATUS` in one core cycle
  is not reached by the bench (runs/eco.rst).
- The top's core-domain outputs become known exactly at the fifth core
  edge after reset, the specification's bound, with no margin; the RTL
  four-state run cannot see a missing reset behind an `if` on an unknown
  reset (runs/own_checks.rst).

## Hand-off views

`make LEVEL=<level> gds views` writes, for every level, the top
included, under build/<level>/: the GDS (6_final.gds), and in views/:

| view | file | notes |
|---|---|---|
| abstract | `<level>.lef` | a partition's shapes for the top (the lane's M6 in `<level>_m6_blockages.txt`); the top's every used layer blocked but for its pins |
| timing model | `<level>_ss.lib`, `_tt.lib`, `_ff.lib` | functional mode, each corner written in a session of its own, from the SDC without port drivers; a top's model reads its partitions' models of the same corner |
| insertion delay | `<level>_<corner>_latency.txt` | mean `core_clk` arrival at the level's own registers |
| netlist | `<level>.v` | `6_final_pg.v` beside the GDS has the supply connections |
| parasitics | `<level>_ss.spef`, `_tt.spef`, `_ff.spef` | the kit's extraction rules have one corner, so the three are the same extraction |
| constraints | `<level>_func.sdc`, `<level>_shift.sdc` | each mode as the timer reads it, written by `write_sdc` on the routed database |

`make eco-layout ECO=eco1` (or eco2) writes the revision's partition and
its views the same way under build/<level>-<revision>/ (`make eco-views`
writes the views alone), and `make eco-top ECO=eco1` (or eco2) the
revision's top under build/ifw_top-<revision>/ with its views
(`make eco-top-views`). The top's views and the per-mode SDC were added
after run full-2 and have not been written from a routed top yet; the
revisions' views before this change had their models written in the
flow's own mode (test controls free). Integration details are in
doc/integration.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also needs Yosys (with `read_slang`),
OpenROAD and its `sta`, KLayout's Python module, Verilator, Icarus Verilog
13, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`, which is read in place.

## Use

    make check                                   # the test command: everything CI runs
    make LEVEL=flt_lane synth floorplan place    # one level through placement
    make LEVEL=flt_lane scan cts global-route    # scan chains, clock tree, global route
    make LEVEL=flt_lane gds views                # on to GDS, and a partition's views
    make LEVEL=flt_lane scan-shift               # shift through every chain
    make fourstate fourstate-netlist             # four-state reset simulation
    make LEVEL=ifw_top flow-tcl TCL=flow/spine_use.tcl   # the spine's M6 use over each lane
    make flat-timing ir-budget                   # after the levels' signoff runs
    make signoff                                 # every level to GDS, signoff and the own checks
    make cases                                   # rewrite tests/cases from the model
    make LEVEL=ifw_top power-sources             # the top's supply points for its sign-off configuration
    make eco-tree ECO=eco1                       # the revision's patched copy (eco2 builds on eco1)
    make eco-synth ECO=eco1                      # its partition's synthesis
    make eco-layout ECO=eco1                     # netlist patch on the routed base, ECO stage, GDS, views
    make eco-top ECO=eco1                        # the revision's top: base top's database, revision's partitions, views
    make eco-scan-shift fourstate-eco flat-timing-eco ECO=eco1   # a revision's own checks

`make check` runs `scripts/check.sh`: the lock, the model's self-test, the
committed cases against the generator, the four-state reset simulation,
the bench at `SEL_BYTES` 12 and 20, `signoff run --only
lock,design,bench,coverage,mutants` at every level, `flt_lane` through
global placement with the flow's checks and the floorplan check, and
`signoff run --early` on every level. Each stage of the flow is keyed on
the content of its inputs, so a new checkout rebuilds nothing that has
not changed. `make signoff` takes hours and runs outside CI; it builds
base, then `eco1` and `eco2` (their partitions beside the top, then their
tops), runs sign-off on every level of each, and the own checks of each.
