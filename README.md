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

Not signed off as a whole. `sta_stats` has SIGNOFF PASS on its route-5
database (29 checks, runs/sta_stats_route5.rst); `flt_lane` and `ifw_top`
are open. The table's figures name their run: route-5 (the flow of
d05c4df to its route, commits up to b240ee1 after it) for STA, route-4
(the partitions' flow of 2280889 to a3d29ce, sign-off configurations of
d1e8e2e), route-7 (the flow of a5776ae with its ECO stage, and a
sign-off run on it) and r15 (the flow of a15bc8e, a sign-off run in part)
for the lane,
and for the top full-1 (9f0768f), trial gr7 (the global route script of
96e7b2a on route-6b's tree database), route-5
(ff7f0b1, to detailed route, runs/ifw_top_route5.rst) and route-6b (the
flow of fbb5e6b to GDS with a partial sign-off run,
runs/ifw_top_route6.rst), route-8 (the flow of 4681855 to GDS on the
lanes' route-7 views, runs/ifw_top_route8.rst) and route-9 (the flow of
c8364ab from route-8's tree database to GDS on the lanes' route-7 layout
with its views written again, and a partial sign-off run,
runs/ifw_top_route9.rst), with the trials tap-2
and gr-top-2 (runs/ifw_top_clock.rst) where named; the lane's trials r8
and r8b are in runs/flt_lane_route8.rst, r8c and r9 to r14 in
runs/flt_lane_route9.rst, r15 in runs/flt_lane_route10.rst, and the top's
trials g1, c1 and g2 in runs/ifw_top_route10.rst, and route-11 (the flow
of 99e0c7b from the floorplan on the lanes' r15 views, to GDS with a
partial sign-off run, runs/ifw_top_route11.rst) with its trials m10 and
r11e. Flat timing's figures are from route-11 with the lanes' r15 whole
sign-off run (r15w) and STA's route-5 sign-off run. The ECO revisions'
figures are from `make eco-layout` runs of this work (runs/eco.rst).

Closure is under way. What has changed since full-1, and what each change
has shown so far (the latest first):

- The top's route-11, the first on the lanes' r15 views, with a setup
  margin of 80 ps at the repair at global routing (99e0c7b; in trial g2
  every endpoint that missed setup once extracted had stood under 80 ps
  at global routing, and the clock gates' enables lost 37 to 78 ps from
  the global route's parasitics to the extraction, other paths about 0):
  after repair at global routing setup -22.3 ps and hold -12.2 ps at FF
  (g2 +3.7 and +2.9), routed 0 violations after eight iterations. Partial
  sign-off run: LVS, routing, IR and parasitics pass (DRC and gatesim too,
  each in a run of its own), the core_clk port
  registers are within 58.8 ps of their mean at every corner; open are
  setup -75.9 ps on 84 endpoints, the ingress ports' `tvalid` inputs (pins
  on the west edge) to the enables of the port registers' gate copies up
  to 170 um east, hold -17.4 ps at FF and -40.0 ps in the shift mode, 18
  clock pins at up to 79.8 ps of slew and 96 slew pins. The same repair
  with the partitions' 10 ps margin (trial m10) stopped at -20.0 ps
  against -16.9, so the margin does not limit it. The ECO stage on
  route-11 (trial r11e) first stopped at its setup repair (GRT-0703 from
  the incremental global route), then, routed globally again after its
  edits, read -92.9 ps and 115 slew pins; the top keeps no ECO stage.
  Flat timing on route-11: setup -70.1 ps, hold -16.6 / -17.4 ps in the
  functional mode and -49.7 / -42.7 ps in the shift mode
  (runs/ifw_top_route11.rst).
- The ECO revisions have layouts (runs/eco.rst). `sta_stats-eco2` on
  STA's route-5: 29 checks of its sign-off run pass (frozen, equiv, bench
  and gatesim on the revision, slack +33.0 / +13.0 ps, electrical,
  routing, LVS, DRC, IR, mutants, 0.277% of the cells changed), and only
  `record` fails, since runs/signoff.csv had no row for it; that layout
  came from the stage of 71b0a0e. `flt_lane-eco1` on the lane's r15: the
  first layout read -293.7 ps at the new flag register, which the stage
  had placed at the centre of its clock leaf's and scan enable's pins,
  and -41.7 ps on the token field's new gates. The stage now re-reads
  the parasitics after a patch (EST-0104 had stopped the first eco2 run),
  places a patch's new cells before its repair and a new register on its
  neighbour's place (c1c86fd). Built again with it: `sta_stats-eco2` (b)
  passes 28 checks (setup +28.6 ps, hold +13.3 ps) and fails routing (2 M2
  spacings of a new net at an SRAM edge) and record; `flt_lane-eco1` (c)
  passes 24 (frozen, equiv, bench, gatesim, mutants, DRC, IR) and fails
  slack (-40.7 ps: a base net that the patch gave a new load, which the
  stage's repair saw without wire), electrical (13 slew pins), clocks
  (62.5 ps against 58.8), routing and LVS (one M3 short at a supply via
  stack) and record. Neither revision is signed off.

- The top's constraints hold the scan inputs at 0 in the functional
  mode, as the specification's port table states (9a4d8af). The flow's
  own mode is unchanged, and a rebuild from the floorplan wrote route-9's
  databases again byte for byte, so route-9 stands for the new
  constraints. Flat timing on route-9 with the lanes' route-7 and STA's
  route-5 sign-off runs: setup -58.1 ps, hold +12.1 ps at SS and -19.4 ps
  at FF (route-8 under the old constraints: -101.2, -42.9 and -39.9 ps);
  the setup misses are now the top's own clock-gating checks. Sign-off's
  slack check on route-9 reads the same -58.1 ps on 11 endpoints (15
  before). The clock-gating checks were traced: the gates' clock pins
  stand a subtree's depth (116 to 195 ps) ahead of their registers, and
  the staging enable's path grew 67 ps from global routing to the
  extraction, on long M4 and M6 nets whose extracted capacitance per um
  is 16% and 38% above the kit's estimate (runs/ifw_top_route9.rst).
  Trials (runs/ifw_top_route10.rst): every gate copied to drive its
  registers directly (g1) gave setup -31.3 ps but 65 endpoints, the
  port registers 85.4 ps from their mean and 76 clock pins at 67.9 ps;
  the fitted M4 and M6 capacitance (c1) made the routed top worse
  (setup -123.1 ps, hold at FF on 1,178 endpoints) and is not in the
  flow. The flow now copies only the gates that miss (trial g2, the
  flow of f35209a on the lanes' route-7 views): after repair at global
  routing setup +3.7 ps and hold +2.9 ps at FF, routed setup -41.1 ps on
  78 endpoints, hold -6.5 ps at FF, the port registers within the bar at
  every corner for the first time, one clock pin at 70.2 ps, 42 slew
  pins, LVS and the routing check pass. Between global routing and the
  extraction the worst setup path still loses about 45 ps.
- The lane's database is now run r15's (runs/flt_lane_route10.rst), with
  its views written again (mean clock insertion 259.4 ps at SS, route-7
  342.2). The top's run on them is route-11 (above); route-9's databases
  are kept in `build/ifw_top_r9` and g2's in `build/ifw_top_g2`. The
  lane's whole sign-off run on r15 (r15w) passes 25 checks, among them
  bench, gatesim, equiv and mutants, and leaves routing, clocks,
  electrical and record open (runs/flt_lane_route10.rst).
- The bench reaches two more mutants (the lane's reset of a head in its
  last stage, STA's merge buffer counts past 63), the three that survive
  are argued equivalent in doc/verification.rst, the specification states
  the core reset's timing for heads in flight and the exact wait counts of
  the bridge, and the bench holds every access to them and runs
  `reset_both` from a random start (runs/function.rst).
- The lanes' abstract now blocks the lane's M6 in its north and south
  margins too, and on each track of an M6 pin in the east or west margin
  starts the blockage two pitches past the pin's own wire: route-8's 24
  LVS shorts were top M6 wires over the 57 M6 wires that the lane routes
  in its south margin (``in_data[497]`` 0.53 um inside lane 1), and its
  320 router violations were top wires ending on a pin where the track's
  blockage began. Global route repair now runs again after the
  legaliser's move of its buffers (three passes at the top). Top route-9
  (route-8's tree, these changes and 5a5b0ab's balance, eight threads):
  balance target 713.2 ps (route-8 766.3); no overflow in the first
  global route, one gcell in the last incremental one; after repair at
  global route setup -29.0 ps, hold +12.6 / -5.6 ps and no slew or
  capacitance miss (route-8: 35); detailed route 0 violations after its
  eighth iteration, in 25 minutes. Partial sign-off run: LVS clean,
  sign-off's flat rule check, IR (0.903% / 0.898%) and parasitics pass;
  open are setup -58.1 ps (a clock gate's enable in the table staging,
  15 endpoints) and -12.9 ps at one scan output, hold -15.2 ps at FF (24
  endpoints; SS passes), the core_clk port registers at 66.5 ps from
  their mean at SS against 58.8 (route-8 50.3), two clock pins at 83.7 ps
  of slew, and 31 slew pins (route-8 77); DRC, in a run of its own, passes
  on the deck's 269 windows (runs/ifw_top_route9.rst).
- Flat timing on route-8 with the lanes' route-7 and STA's route-5
  sign-off runs: setup -101.2 ps and hold -42.9 ps at SS, -39.9 ps hold
  at FF (full-1: -1,348.5 and -292.5 ps). Every listed setup miss runs
  from a scan input port into a partition's first scan flop in the
  functional mode, where no flop takes its scan input; the same paths
  make the top's scan input hold misses and its scan output setup miss.
  A setup-only false path from the scan inputs and to the scan outputs in
  the functional mode, with its reason and a check that the scan inputs
  reach only scan inputs, is the next constraint change; it changes every
  level's stamps and is not made yet (runs/ifw_top_route9.rst).
- Lane, found on route-7 and the r8b trial by probes and changed in the
  flow (runs/flt_lane_route9.rst): the ECO stage reads placement
  estimates under the extraction, so that the nets that it makes have
  wire (a new net read 0 fF before), and its hold repair takes no HB
  delay cells, which it had put midway along input ports' nets at 572 to
  612 ps of slew; the strap offset is 1.716 um, since the hash and tag
  column's west VSS strap stood beside the rows (18 via stacks against
  VDD's 175, where the worst VSS drop was read); the tree's cells are
  legalised before the balance (legalised after it they took s2 50 ps
  and s6 36 ps late); a balance move is weighed against the wire that the
  unit hangs on now, gates may move 60 um, and gates whose registers
  spread wider than 70 um are cloned before the tree. On r12 (all but the
  cloning) every gated group was within 22 ps of the mean at the tree,
  but s2, s4 and s6 stood 32 to 43 ps after it at global routing; with
  the cloning (trial r14, to the tree and a probe's global route) 2 to 25
  ps, the registers from 288.1 to 397.1 ps against 316.9 to 464.0. A
  balance run again after global routing (probe on r12) made the spread
  worse. The lane's global route still overflows (r12: 324), at the foot
  of the hash and tag column and at the band's east end, where the
  detailed router keeps its last violations: 580 nets join that 8.9 um
  column to the band and crossbar and 298 to the bucket column, more than
  its vertical tracks, a floorplan matter that is not changed yet.
  Trial r12 itself reached GDS; its sign-off run (a scratch copy of the
  configuration with its file paths, physical and timing checks): IR
  passes (VDD 0.395%, VSS 0.358%; route-7 VSS 0.505%), DRC and
  parasitics pass, setup +3.0 ps, hold -0.39 ps at one FF endpoint, port
  registers 72.7 ps from their mean (route-7 130.1), 23 clock pins at 84.4
  ps, 29 slew pins (one net rerouted by the ECO stage to 1.09 ns), 30
  routing violations and 6 LVS shorts at the band's east end. The lane's
  database stays route-7's, which the top's route-9 used.

- The top's clock is balanced a second time after a first global route,
  on its parasitics, in a session of its own (`ROUTE_CLOCK_BALANCE`;
  in one session with the repair, the repair stopped with EST-0104). On
  route-8's tree (the lanes' route-7 views) the groups' means went from
  661.9 to 787.9 ps to 749.7 to 788.1 ps at SS, and hold before repair
  from -52.4 / -58.2 ps to -16.1 / -22.3 ps, at the cost of 80 ps more
  insertion (target 766.3 ps against the partitions' mean of 687.0),
  since one gate group had no chain of its own to shorten. A probe with
  the gate taps' shared chains shortened too (not yet in the flow) read
  a target of 713.2 ps and groups from 707.9 to 735.4 ps on the same
  database; it is in the flow since 5a5b0ab, after route-8. Route-8
  (the lanes' route-7 views) had no overflow in any global route, and
  reached GDS: after repair at global route setup -53.6 ps and hold +17.8
  / -4.8 ps; routed, 320 router violations left, all M6 end-of-line
  keep-outs at the lanes' blockages as in route-6b; after final with the
  flow's extraction setup -59.4 ps (TNS -159.6 ps; route-6b -79.3 and
  -53,875 ps) and hold -31.7 / -31.4 ps, with 77 slew misses. Of the 35
  slew misses after global routing, 26 are the far ends of segments of
  44 to 213 um, most between repair buffers that the legaliser moved off
  the lanes into different channels; a second repair after that move is
  the next change (runs/ifw_top_route8.rst).
- The lane's tree stage balances its register groups last, after the
  wide leaves are split and the SRAM clock buffers hung, and leaves SRAM
  pins out of the balance: route-7 had balanced first, and four SRAM
  buffers on one net then took the s6 group (the event word port
  registers) 52 ps late at the tree and 103 ps routed. On trial r8's tree
  s6 stands at 340.1 ps against a mean of 332.6 ps (route-7 399.3 against
  347.3), all registers from 283.7 to 372.8 ps (route-7 313.6 to 424.3).
  Trial r8 also moved the M5 straps for the lane's VSS drop and its
  router's last violations, and its detailed route converged far worse
  (2,111 violations after ten iterations against route-7's 606), so the
  straps are back. Trial r8b, the tree stage alone, ended its detailed
  route with 28 violations (route-7: 2), at the same strap via stacks and
  SRAM edges as route-7's; its ECO stage's route ended with 4 (route-7's:
  8), but final setup read -217.9 ps on a scan input with 817 ps of slew
  and 48 slew pins, not yet examined (runs/flt_lane_route8.rst). The
  lane's database stays route-7's. A second balance of the lane after
  global routing, by moves within 25 um, did not help in a probe.
- The lane's SRAM halos are 1 um instead of 2: with 2 um, global
  placement found its density target of 0.65 too low for the free area
  and raised it to 0.75, and the crossbar between the profile SRAMs was
  placed at 85 to 97% in 6 um bins, where route-6's detailed route kept
  its last violations. The inner SRAM pair moved 3 um further west so
  that the freed rows go to the bucket column. Route-7 (trial w75) then
  reached 2 router violations in its 22nd iteration (route-6: 347 after
  23), and kept them through 20 more; the lane's route now ends at the
  22nd iteration and the ECO stage, now on for the lane, repairs timing
  and routes again: timing closed by the flow's extraction, 8 router
  violations at the same two places (the supply via stacks of one M5
  strap, the mask SRAM's edge), 25 slew pins (runs/flt_lane_route7.rst).
- The top's global routing counted 1 M6 track in each gcell over every
  lane where 3 are open: it already leaves only 4 of 9 over a lane, and
  the cut to the open share was taken from those 4 (probes on route-6b's
  tree database). With the cut taken from what global routing leaves
  (trial gr7 on the same database), the first global route has no
  overflow (route-6b: 123), repair at global route takes 52 minutes at
  one thread (route-6b: about 75 at twelve), and hold after it is +21.3 /
  +5.8 ps. The legaliser again moves repair buffers over a partition to
  the channel beside it (route-6a's move, which had failed on that
  count). The top's tree was also read after routing: its long nets
  route 1.5 to 2 times the length that the placement estimate assumed,
  so groups balanced by delay chains arrive early (not yet changed;
  runs/ifw_top_route7.rst).

- The ECO stage now routes the whole block again on its guides after the
  edits, every signal wire destroyed: on STA's route-5 with the stage's
  repair (80 cells placed, 149 nets changed) the router reached 0
  violations in seven iterations, and sign-off on the result read
  SIGNOFF PASS with setup +36.7 ps and hold +12.6 ps (before: +34.8 and
  +6.1 ps; trial eco-t8, runs/eco.rst). Routing only the changed nets
  had not converged. The stage is still off by default until it has run
  at each level's pinned thread count.
- The lane's floorplan moves its inner SRAM pair 4.54 um west, so that the
  bucket column (22 um) holds the bucket logic, which had spilled across
  the SRAMs into the hash and tag column: with M6 counted at the lane's
  open share, global routing overflowed in 365 gcells instead of 1,292
  (trial t3, runs/flt_lane_route6.rst). Global routing itself stays at 5%
  off M5 and M6, since its guides with the true M6 share led the detailed
  router to more violations (trial r6-cut). Route-6 of the lane was
  routing in detail at this README's writing.
- The 204 end-of-line misses of the top's route-5 came from the lanes'
  views: the via landing inside each east-edge M6 pin was written as an
  obstruction next to the pin. The views now add such shapes to the pin
  (runs/ifw_top_route6.rst). Moving repair buffers from over a lane to
  the channel beside it (route-6a) made global routing overflow over
  lane 0, and was taken back; the top was rebuilt as route-6b, which
  reached GDS and a partial sign-off run (setup -79.3 ps on 17 endpoints,
  hold -24.0 ps, IR drop within share; full-1: -811.9 and -328.3 ps).

- The partitions were rebuilt on the RTL of 4faf9c8 with the closure flow
  (route-4, runs/partitions_route4.rst): scan enable buffered by region,
  wide clock leaves split, 20% slew margin, 14 ps of hold margin. STA's
  route-5 on the current flow passes sign-off with setup +34.8 ps and
  hold +6.1 ps, no overflow and no router violation.
- The lane's route-5 (runs/flt_lane_route5.rst) balances its gated
  register groups and places split leaf copies halfway to their driver;
  its global route left 343 overflow, and after repair setup +6.6 ps and
  hold +23.3 / +13.7 ps at SS / FF. Global routing does not count the
  lane's reserved M6 tracks: with M6 cut to its true open share (trial
  gr-C2) 1,292 gcells overflow where the nets between the two logic
  columns cross the SRAMs. Its detailed route is still running (1,715 to
  827 violations in iterations 17 to 19) and has no result yet.
- The ECO stage repairs on a SPEF written in a session of its own, since
  extraction in the same session rewrote the wires (trial eco-t5), and
  routes only the changed nets. The incremental route still does not
  converge: STA's route-5 went from 0 to 2,347 violations in its first
  iteration after 80 cells and 149 nets changed, the lane in eco-t6 to
  366 after 14. The stage is therefore off by default (`ECO_REPAIR ?= 0`)
  and passes the routed database on (runs/eco.rst).
- The top's clock has two taps per region, one for free registers and
  one for clock gates, each group delayed to the partitions' mean
  register arrival (trial tap-2): own registers within -10.3 / +16.1 ps of
  it (full-1: 270 to 841 ps), port registers within 11.1 ps of their mean
  against 58.8, register clock-pin slew at most 43.5 ps at TT, and 623
  hold buffers after the tree (full-1 5,488). hclk has its own chain.
- On that tree the top's global route has no overflow (gr-top-1). The
  partitions' timing views gave their pins no slew limit, so repair never
  buffered the nets into them (1,049 of 2,146 inputs over 320 ps); the
  views now carry the kit's limit (gr-top-2: setup +7.7 ps). The
  committed flow then built the top from synthesis to global route
  (route-5, runs/ifw_top_route5.rst, on STA's route-5 views and the
  lane's route-4 database): own registers within -8.9 / +15.6 ps of the
  partitions' mean, port registers within 9.1 ps, clock-pin slew 44.3 ps
  at TT, 410 hold buffers after the tree, no overflow, and after repair
  setup -41.0 ps and hold -2.1 ps at FF (one endpoint each) with 28 slew
  misses. R9 on it: at most one net crosses a lane on M6, and 29.9% to
  46.8% of a lane's open tracks carry a guide.
- The cause of the top's zero routing capacity over the lanes was found
  and fixed (runs/ifw_top_capacity.rst), and the top's grid reaches the
  lanes by via columns, fed at the straps under bump pads (0.889% and
  0.842% on a copy of full-1's layout, runs/ifw_top_grid.rst).
- The ECO revisions exist as patches with their sign-off configurations,
  benches (12 of 12 runs at every level on each revision) and netlist
  patches proved equivalent on copies of full-1's databases (runs/eco.rst).
  Their layouts and sign-off wait for the closed base and for an ECO
  route that converges.

CI rehearsals (`make check` on a fresh clone with an empty HOME): check-23
on 9183c22, check-24 on f01dda6, check-25 on 990bdb2, check-26 on dc95636,
check-27 on 6c2e728, check-28 on 10ba5fc, check-29 on 787bd3b, check-30
on 2c45fbc (with the bench's new tests), check-31 on e6d035e, check-32
on 6ee7a0c (with this work's flow changes), check-33 on 542b8fc and
check-34 on 02cf257, each 15 passed, 0 failed, in about seven to
seventeen minutes beside other runs; the commits after check-34 change
the README only.

| target | specification | measured | run |
|---|---|---|---|
| heads per 1,000 cycles, four lanes | at least 2,000 | 2,000 | check-9, bench `workload` |
| verdict latency | at most 20 cycles | 15 cycles | check-9, bench `workload` |
| lines and branches covered | at least 90% | top 99.72%, 98.99%; lane and STA 100%, 100% | bench-gaps (top), check-9 (partitions) |
| mutants caught (all, control) | 85%, 70% | top 29/30, 20/20; lane 30/30, 19/20 (with `refresh_long`); STA 30/30, 19/20; the three survivors argued equivalent in doc/verification.rst | survivors (runs/function.rst) |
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
| setup at SS, routed and extracted | met | STA +34.8 ps; lane +44.4 ps (route-7 +38.4, route-4 -12.8 ps); top -75.9 ps (84 endpoints, the ingress `tvalid` inputs to the port registers' gate copies; route-9 -58.1 ps on 11, trial g2 -41.1 ps on 78, route-8 -50.0 ps on 5, full-1 -811.9 ps on 859) | route-5 sign-off (STA), r15w sign-off (lane), route-11 partial sign-off (top) |
| hold at SS and FF | met | STA +6.1 ps; lane +26.8 ps at SS, +13.0 ps at FF (route-7 +5.1 ps); top -16.6 ps at SS, -17.4 ps at FF (157 endpoints) and -40.0 ps in the shift mode (route-9 +12.1 / -15.2 ps, trial g2 -6.5 ps at FF on 93, route-8 -47.2 ps on 251, full-1 -328.3 ps on 2,572) | route-5 sign-off (STA), r15w sign-off (lane), route-11 partial sign-off (top) |
| global route overflow | none | STA 0; lane 386 (r15; route-7 373, route-6 105, but with the crossbar at 85 to 97% density; 365 with M6 cut to its open share; trial r12 324); top 9 gcells in route-11's first global route (the balance phase), 0 in the route phase's (route-9 0 and 1 gcell after repair, route-8 0, route-6b 123, full-1 4,410) | route-5 (STA), r15 (lane), route-11 (top) |
| detailed route | no violation | STA 0 after 8 iterations; lane 5 after the ECO stage's 22 iterations, 258 after the base route's 22 (r15; route-7 2 and 8, trial r12 27 after 22, route-6 stopped at 347 after 23, route-4 38 after 20); top 0 after 8 iterations (route-11 and route-9; route-8 320 at the router's end, all M6 end-of-line keep-outs at the lanes' pins, full-1 18,675 after one), and sign-off's flat rule check passes | route-5 (STA), r15 (lane), route-11 with a partial sign-off run (top) |
| IR drop | partition share at most 0.5%, sum at most 2% | STA 0.310% (route-5), lane 0.407% on VSS and 0.357% on VDD (r15; route-7 0.505% on VSS); top 1.009%, within its share (route-9 0.903% and 0.898%, route-8 0.909% and 0.872%, full-1 11.0% and 13.4%) | r15 sign-off in part (lane), route-5 (STA), route-11 partial sign-off (top) |
| no control output unknown after reset | Icarus, four-state | passes at every level on RTL and final netlists | full-1 |
| flat timing | met | FAIL: setup -70.1 ps at SS (func; `u_spine3.evt_data[59]` into STA, then the ports' gate enables), hold -16.6 ps at SS and -17.4 ps at FF (func), -49.7 / -42.7 ps (shift) (route-9: -58.1, +12.1 and -19.4 ps in func; full-1: -1,348.5 and -292.5 ps) | route-11 partial sign-off, lane r15w, STA route-5 sign-off runs |
| `sta_stats-eco2` sign-off | SIGNOFF PASS | FAIL: routing (2 M2 spacings), record; 28 checks pass (setup +28.6 ps, hold +13.3 ps, 0.267% of the cells changed; layout a of the earlier stage passed 29, routing included) | eco2 b (the stage of b8c72a8 on STA's route-5) |
| `flt_lane-eco1` sign-off | SIGNOFF PASS | FAIL: slack (-40.7 ps), electrical (13 slew pins), clocks (62.5 ps), routing (4, one short), LVS (that short), record; 24 checks pass (0.233% of the cells changed) | eco1 c (the stage of b8c72a8 on the lane's r15) |
| STA sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (recorded in runs/signoff.csv) | route-5 |
| lane sign-off | SIGNOFF PASS | r15's whole run: SIGNOFF OPEN, 25 checks pass (slack, equiv, LVS, IR, DRC, bench, gatesim, mutants and the rest); open: routing (5 violations, no short), clocks (port registers 60.1 ps against 58.8), electrical (5 slew pins), record. Route-7's whole run: FAIL (IR, LVS shorts, port skew 130.1 ps, 23 slew pins) | r15w (route-7) |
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
a report, a review finding or a failing test; the one since (4faf9c8)
came from the top's failing gate-level run.

Open, with what was seen:

- Not signed off as a whole. STA's route-5 database has SIGNOFF PASS
  from a single sign-off run on its build, not yet from `make signoff` on
  a clean checkout; its figures are in runs/signoff.csv. The lane's
  database is run r15's (the flow of a15bc8e from the floorplan,
  runs/flt_lane_route10.rst). Its whole sign-off run (r15w) passes 25
  checks and misses routing (5 rule violations, no short: one M2 spacing
  at the mask SRAM's edge, one M3 spacing at the bucket SRAM's edge and
  three M3 spacings beside the hash and tag column's west supply via
  stacks), the port registers (60.1 ps from their mean against 58.8, 3 of
  826), 5 slew pins and the record; each is in signoff/pending.
- The lane still routes with overflow (r15: 386 in the first global
  route), against the rule of routing only without it: its global
  routing does not count the reserved M6 tracks, and the overflow sits at
  the foot of the hash and tag column and at the band's east end, where
  580 nets join that 8.9 um column to the band and crossbar and 298 to
  the bucket column (runs/flt_lane_route9.rst). r15's base route ended
  with 258 violations after its 22nd iteration; the ECO stage's route of
  the whole block brought them to 5.
- The ECO stage converges with every wire destroyed and routed again on
  the guides (trial eco-t8 on STA, SIGNOFF PASS), is on for the lane since
  route-7 and runs in every ECO revision's layout; STA's own flow keeps
  it off. On the top it failed twice (trial r11e: GRT-0703 from the
  incremental global route, then a worse route with a full global route
  after the edits), and the top keeps no ECO stage.
- The top's route-11 (the committed flow of 99e0c7b from the floorplan,
  on the lanes' r15 views; `build/ifw_top`, whose stamps match the
  committed flow) reached GDS with no router violation and a clean LVS;
  its partial sign-off run passes the flat rule check, IR (1.009%) and
  parasitics, and the core_clk port registers are within their bar at
  every corner, and leaves open setup -75.9 ps on 84 endpoints (the
  ingress `tvalid` inputs, whose pins stand on the west edge, to the gate
  copies of port registers up to 170 um east, inside the 590 ps ingress
  budget), hold -17.4 ps at FF and -40.0 ps in the shift mode, 18 clock
  pins at up to 79.8 ps of slew and 96 slew pins
  (runs/ifw_top_route11.rst). The change that follows is the ports'
  control logic kept beside the ingress pins; it is not made. Trial g2
  (the lanes' route-7 views) had setup -41.1 ps; route-9 and g2 are kept
  under `build/`. DRC and gatesim, each in a run of its own, pass (DRC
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
- ECO revisions: `make eco-layout` builds both (runs/eco.rst), and
  neither is signed off: `sta_stats-eco2` fails routing (2 violations)
  and record, `flt_lane-eco1` fails slack, electrical, clocks, routing,
  LVS and record on the lane's base r15, which is not clean itself (their
  rows are in signoff/pending). The stage's repair does not see the wire
  to a load that a patch adds to an existing net; that is the next change.
  The tops of the revisions, their views beyond the partitions' and
  `make signoff` over the revisions are not done. A drop and a clearing write of `STA_STATUS` in one core cycle
  is not reached by the bench (runs/eco.rst).
- The top's core-domain outputs become known exactly at the fifth core
  edge after reset, the specification's bound, with no margin; the RTL
  four-state run cannot see a missing reset behind an `if` on an unknown
  reset (runs/own_checks.rst).

## Hand-off views

`make LEVEL=<level> gds views` writes, under build/<level>/: the GDS
(6_final.gds), and in views/ the abstract LEF (<level>.lef, with the
lane's M6 blockages beside it), Liberty at SS, TT and FF (each written in
a session of its own, from the SDC without port drivers), the netlist, the
SPEF and the SDC. `make eco-layout ECO=eco1` (or eco2) writes the
revision's partition under build/<level>-<revision>/: its database, GDS,
netlist, SPEF, abstract and Liberty views. The chip-level
view of the top is its GDS and netlist; integration details are in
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

`make check` runs `scripts/check.sh`: the lock, the model's self-test, the
committed cases against the generator, the four-state reset simulation,
the bench at `SEL_BYTES` 12 and 20, `signoff run --only
lock,design,bench,coverage,mutants` at every level, `flt_lane` through
global placement with the flow's checks and the floorplan check, and
`signoff run --early` on every level. Each stage of the flow is keyed on
the content of its inputs, so a new checkout rebuilds nothing that has
not changed. `make signoff` takes hours and runs outside CI.
