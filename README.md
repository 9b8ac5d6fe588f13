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

![ifw_top after placement: STA and the four lanes in a row, the ingress band below](runs/ifw_top_place.png)

The block is built as three levels: `flt_lane` (placed four times),
`sta_stats` and the top `ifw_top`. The specification is
[doc/interface.rst](doc/interface.rst), the implementation plan
[doc/plan.rst](doc/plan.rst), the review findings
[doc/design_review.rst](doc/design_review.rst) and the verification plan
[doc/verification.rst](doc/verification.rst). Run records are in
[runs/](runs/), with one table of all runs in
[runs/runs.rst](runs/runs.rst).

## Status

Not signed off. The first full pass is done: `make signoff` rebuilt every
level from a clean checkout to GDS, ran a whole `signoff run` of each
level and the project's own checks (run full-1, runs/full_1.rst). Its
verdicts: `sta_stats` SIGNOFF OPEN (25 passed; open: slack, electrical),
`flt_lane` SIGNOFF FAIL (21 passed; routing, DRC and LVS passed all their
own items and failed only on stale pending rows, since removed; open:
slack, clocks, electrical) and `ifw_top` SIGNOFF FAIL (19 passed;
failed: gatesim, routing, ir, drc, lvs, slack, clocks, electrical,
levels, record). `make signoff` itself ended with 11 items passed and 7
failed: the three sign-off runs, flat timing, the IR budget, and the
floorplan check on both partitions, which did not follow `scan_en`
through delay cells (fixed since; it passes on copies of the same
databases). Every sign-off miss is in signoff/pending with its figure. The top's layout is a first pass: its
repair at global route is skipped and its router stops after one
iteration, so its timing, slew, shorts and drop are far from closed.

The figures come from run full-1: commit 9f0768f for every build stage
(the partitions were built from an empty `build/` at ded8778, which
differs only in the top's settings), with the top's sign-off
configuration of 357cc0e. Since then one RTL change (commit 4faf9c8,
assertion arming only, for the top's gate-level failure) alters
synthesis, so `make` now rebuilds every level and these figures are not
yet repeated on it. CI rehearsals (`make check` on a fresh clone with an
empty HOME): check-9 on 4faf9c8 and check-11 on efe787a (the floorplan
check's fix), each 15 passed, 0 failed, 9 minutes; later commits change
documents only.

| target | specification | measured | run |
|---|---|---|---|
| heads per 1,000 cycles, four lanes | at least 2,000 | 2,000 | check-9, bench `workload` |
| verdict latency | at most 20 cycles | 15 cycles | check-9, bench `workload` |
| lines and branches covered | at least 90% | top 99.7%, 98.7%; lane and STA 100%, 100% | check-9 |
| mutants caught (all, control) | 85%, 70% | top 29/30, 20/20; lane 30/30, 17/20; STA 30/30, 17/20 | check-9 |
| `SEL_BYTES` | 12 to 20, nearest 22,000 cells per lane | 12 (22,135 logic cells) | sizing sweep |
| `flt_lane` cells (sign-off's count, buffers and ties aside) | plan 44,000, at most 66,000 | 22,044 (26,422 placed) | full-1 |
| `sta_stats` cells (the same) | plan 38,000, at most 57,000 | 34,456 (38,960 placed) | full-1 |
| `ifw_top` hold buffers after the tree | | 5,488 | full-1 |
| start utilization | lane 46%, STA 52% | 45.9%, 52.0% | full-1 |
| partition outlines | about 130 x 136 and 112 x 136 um | lane 108.0 x 144.72, STA 128.304 x 144.72 um (frozen) | full-1 |
| die | about 760 x 205 um | 632.88 x 206.28 um (frozen) | full-1 |
| channels between partitions | at most 12 um | 8.64 um | full-1 |
| SLVT share | at most 25% | 0% (LVT only) | full-1 |
| scan chains | one domain each, at most 600 flops, every chain shifts | lane 8 x 330, STA 16 x 479, top 20 x 474 and 1 x 89; all shift | full-1, on each level's final database |
| setup at SS, routed and extracted | met | STA -3.0 ps (1 endpoint); lane -18.3 ps (3 endpoints); top -811.9 ps (859 endpoints) | full-1 sign-off |
| hold at SS and FF | met | STA +5.8 ps; lane -5.8 ps at FF (1 endpoint); top -292.5 ps at SS, -328.6 ps at FF (flow's extracted timing) | full-1 sign-off |
| global route overflow | none | STA 0; lane 3,271 (left to the detailed router); top 4,410, 1 of it in the band | full-1 |
| detailed route | no violation | STA 0 after 9 iterations; lane 0 after 20; top 18,675 after its one iteration | full-1 |
| IR drop | partition share at most 0.5%, sum at most 2% | STA 0.409%, lane 0.473%; top 11.0% (VDD) and 13.4% (VSS) | full-1 sign-off |
| no control output unknown after reset | Icarus, four-state | passes at every level on RTL and final netlists | full-1 |
| flat timing | met | FAIL: setup -1,348.5 ps and hold -292.5 ps at SS (func), -946.4 and -328.3 ps at FF, with every level's final netlist and SPEF | full-1 |
| STA sign-off | SIGNOFF PASS | OPEN: slack (setup -3.0 ps), electrical (31 scan pins over the slew limit); 25 checks pass | full-1 |
| lane sign-off | SIGNOFF PASS | FAIL on three stale pending rows; open: slack, clocks (clock-pin slew 147 ps against 60), electrical; 21 checks pass | full-1 |
| top sign-off | SIGNOFF PASS | FAIL: gatesim (an assertion armed by the random start, since changed), routing (2,526 shorts; the rule check timed out at 90 minutes), IR drop (11.0% / 13.4%), DRC (423 hits), LVS (1,143 shorts), slack, clocks, electrical, levels, record; 19 checks pass | full-1 |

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
and R11's IR-drop run are in runs/ifw_top_route.rst and runs/full_1.rst.

RTL freeze is declared from commit 831225b, with the outlines fixed:
`flt_lane` 108.0 x 144.72 um (15,629.8 um2), `sta_stats` 128.304 x
144.72 um (18,568.2 um2) and the die 632.88 x 206.28 um (130,550.5 um2)
(the plan, RTL freeze). From there an RTL change needs a reason from
a report, a review finding or a failing test; the one since (4faf9c8)
came from the top's failing gate-level run.

Open, with what was seen:

- Not signed off. STA misses setup by 3.0 ps on one endpoint and has 31
  scan pins over the 0.32 ns slew limit (worst 0.34 ns). The lane misses
  setup by 18.3 ps and hold by 5.8 ps, 54 clock pins have 147 ps of slew
  against 60 ps (one leaf of the `s4_clk` group reaches registers 80 um
  apart), 4 port registers sit up to 82 ps from the mean against 58.8 ps,
  and 149 pins are over the slew limit. No scripted ECO stage on the
  routed database exists yet; a trial one on STA wrecked the routing
  (runs/sta_stats_route.rst).
- The lane's global route leaves 3,271 overflow, which the detailed
  router clears in 20 iterations; routing with overflow breaks the rule
  of routing only without it.
- The top, in full-1: repair at global route skipped and one router
  iteration, so setup misses by 811.9 ps, hold by 292.5 ps at SS, 2,039
  pins are over the slew limit, 1,143 shorts remain (one joining VDD and
  VSS through signal nets), 423 DRC hits (19 of them V6 spacing in the
  grid's via arrays, which wants a wider cut pitch), and the static drop
  reads 11.0% on VDD and 13.4% on VSS against 1.5%, at lanes 0 and 1.
  Port registers spread 231 ps against 58.8 and hclk register clock pins
  see up to 955 ps of slew. The gate-level runs of the final netlist fail
  an assertion in lane 1 that the random start armed early (RTL changed
  since, commit 4faf9c8). Sign-off's routing rule check timed out after
  90 minutes on this layout, so its rules are unjudged, and
  runs/signoff.csv has no row for the top yet (a whole run with
  `--record` is needed). The drop's cause was not analysed; the supply
  sources are one point per bump, and sign-off's notes report that
  points along the straps under a pad read about half the drop of one
  point (`signoff help closing`).
- The top's floorplan: 3,877 of the global route's 4,207 overflowing
  cells, almost all over lanes 1 and 2, have no capacity at all, though
  the lane's abstract leaves one M6 track in three open; the top's cells
  in the channels beside lane 2 are joined across it. Its own registers
  arrive between 270 and 841 ps after the tree, which costs 5,488 hold
  buffers.
- The RTL change of 4faf9c8 has not been through a build: the levels are
  to be rebuilt and signed off on it. A rebuild of full-1's gate-level
  bench with the lane's new arming passed all 48 runs.
- A second refresh visit (2^20 cycles after the first) is not simulated,
  so a refresh pointer stuck at entry 0 would pass the bench.
- The top's core-domain outputs become known exactly at the fifth core
  edge after reset, the specification's bound, with no margin; the RTL
  four-state run cannot see a missing reset behind an `if` on an unknown
  reset (runs/own_checks.rst).
- In the four-state run, reads of core-domain registers with the core idle
  took 6 to 9 `hclk` wait cycles, against the specification's "about 12
  to 20"; the specification's figure has not been revisited.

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

`make check` runs `scripts/check.sh`: the lock, the model's self-test, the
committed cases against the generator, the four-state reset simulation,
the bench at `SEL_BYTES` 12 and 20, `signoff run --only
lock,design,bench,coverage,mutants` at every level, `flt_lane` through
global placement with the flow's checks and the floorplan check, and
`signoff run --early` on every level. Each stage of the flow is keyed on
the content of its inputs, so a new checkout rebuilds nothing that has
not changed. `make signoff` takes hours and runs outside CI.
