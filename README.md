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

Not signed off. Both partitions are routed, with GDS, views and a whole
`signoff run` each (runs route-2): `sta_stats` SIGNOFF FAIL with 21 checks
passed and 2 failed, `flt_lane` SIGNOFF FAIL with 20 passed and 7 failed
(one of them, a constant output that the specification calls for, since
allowed). Every miss is in signoff/pending with its figure. `ifw_top` has
had its tree, repair and global route on the routed partitions' views
(runs cts-2 and cts-3); its repair at global route had not finished its
first pass after 30 minutes and was stopped, so the top has no routed
database, GDS or sign-off run yet. The RTL is frozen (see below).
Figures come from commit 09f716c for the partitions (the flow that ran
route-2; CI rehearsal check-5 on it, `make check` on a fresh clone with an
empty HOME: 15 passed, 0 failed, 13.1 minutes beside two routing runs)
unless a row names another run (check-6 on 7f876e6: 15 passed, 0 failed,
9.1 minutes); route-2's sign-off figures are in runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| heads per 1,000 cycles, four lanes | at least 2,000 | 2,000 | check-5, bench `workload` |
| verdict latency | at most 20 cycles | 15 cycles | check-5, bench `workload` |
| lines and branches covered | at least 90% | top 99.7%, 98.7%; lane and STA 100%, 100% | check-5 |
| mutants caught (all, control) | 85%, 70% | top 29/30, 20/20; lane 30/30, 17/20; STA 30/30, 17/20 | check-5 |
| `SEL_BYTES` | 12 to 20, nearest 22,000 cells per lane | 12 (22,135 logic cells) | sizing sweep |
| `flt_lane` cells (sign-off's count, buffers and ties aside) | plan 44,000, at most 66,000 | 22,044 (26,422 placed) | flt_lane route-2 |
| `sta_stats` cells (the same) | plan 38,000, at most 57,000 | 34,456 (38,960 placed) | sta_stats route-2 |
| `ifw_top` hold buffers after the tree | | 2,839 (14,763 before HB delay cells were allowed) | ifw_top cts-2, cts-1 |
| start utilization | lane 46%, STA 52% | 45.9%, 52.0% | route-2 |
| partition outlines | about 130 x 136 and 112 x 136 um | lane 108.0 x 144.72, STA 128.304 x 144.72 um (frozen) | route-2 |
| die | about 760 x 205 um | 632.88 x 206.28 um (frozen) | ifw_top cts-2 |
| channels between partitions | at most 12 um | 8.64 um | ifw_top cts-2 |
| SLVT share | at most 25% | 0% (LVT only) | same runs |
| scan chains | one domain each, at most 600 flops, every chain shifts | lane 8 x 330, STA 16 x 479, top 20 x 474 and 1 x 89; all shift | scan shift on route-2's routed partitions (24 chains) and on the top's cts-2 stitching (21 chains) |
| setup at SS, routed and extracted | met | STA -3.0 ps (1 endpoint); lane -17.3 ps (3 endpoints); top -30.6 ps after the tree (placement parasitics) | sign-off of route-2; ifw_top cts-2 |
| hold at SS and FF | met | STA +5.8 ps; lane -5.8 ps at FF (1 endpoint); top +9.0 / -10.9 ps after the tree | the same |
| global route overflow | none | lane 3,271 (left to the detailed router); STA 0; top 3,976, 92 of it in the band | route-2, ifw_top cts-3 |
| detailed route | no violation | STA 0 after 9 iterations; lane 146 after 11 | route-2 |
| IR drop, each partition's share | at most 0.5% | STA 0.409%, lane 0.473% | sign-off of route-2 |
| no control output unknown after reset | Icarus, four-state | passes at every level on RTL and synthesized netlists, and on both routed partition netlists | `make fourstate`, route-2 |
| STA sign-off | SIGNOFF PASS | FAIL: slack (setup -3.0 ps), electrical (31 scan pins over the slew limit); routing, DRC, LVS, IR drop, gate-level simulation and 16 more pass | sta_stats route-2 |
| lane sign-off | SIGNOFF PASS | FAIL: routing (146), DRC (12), LVS (21 shorts), slack, clocks (clock-pin slew 147 ps against 60), electrical; IR drop, equivalence, gate-level simulation and 13 more pass | flt_lane route-2 |
| top sign-off | SIGNOFF PASS | not run: no routed database | |

## What is closed and what is open

Closed: the specification, the reference model and its case generator,
the full RTL of all three levels with every SRAM at full size, the
self-checking bench (12 runs, all passing at every level, with coverage
and mutants over their bars, all three in CI), the profile size, the
constraints by mode, the flow from synthesis to GDS and views as scripts
(`make LEVEL=<level> gds views`), scan stitched by location and clock-gate
group with a buffer at each scan input and a shift simulation through
every chain, the top's clock trunk balanced to the partitions' insertion
delay, both partitions routed to GDS with views and whole sign-off runs,
and the project's own checks beside sign-off (four-state reset
simulation, flat timing, the IR budget across levels, the reserved M6
tracks in the lane's abstract, the spine's use of them, and the floorplan
targets with channel width and SLVT share), each seen to fail on a bad
input (runs/own_checks.rst). The review findings R1 to R12 and S1 to S5
are in doc/design_review.rst with the run that covers each.

RTL freeze is declared from commit 831225b, with the outlines fixed:
`flt_lane` 108.0 x 144.72 um (15,629.8 um2), `sta_stats` 128.304 x
144.72 um (18,567.6 um2) and the die 632.88 x 206.28 um (130,550.5 um2)
(doc/plan.rst, RTL freeze). From there an RTL change needs a reason from
a report, a review finding or a failing test.

Open, with what was seen:

- Not signed off. STA misses setup by 3.0 ps on one endpoint and has 31
  scan pins over the 0.32 ns slew limit (worst 0.34 ns). The lane's
  router stopped after its eleventh iteration with 146 violations (12 DRC
  hits, 21 shorts), setup misses by 17.3 ps and hold by 5.8 ps, 54 clock
  pins have 147 ps of slew against 60 ps, 4 port registers sit up to
  82 ps from the mean against 58.8 ps, and 148 pins are over the slew
  limit. All are in signoff/pending.
- The lane's global route still leaves 3,271 overflow, which the detailed
  router resolves down to 146 violations in ten iterations; routing with
  overflow breaks the rule of routing only without it.
- The top: after the tree its own registers arrive between about 300 and
  760 ps (late, at SS), a spread of about 450 ps, since the tree builder
  balances the clock-gated groups of a 632 um wide top only coarsely; the
  port registers alone spread over about 200 ps. That is where most of
  its 2,839 hold buffers come from. Its global route (cts-3) leaves 3,976
  overflow, mostly on M5 and M6 over lane 2 and in the channel between
  lanes 1 and 2, and only 92 in the band, whose west end overflowed in
  earlier trials (runs/ifw_top_route.rst). Its detailed route, GDS and
  sign-off run, flat timing across the levels, the IR budget with the
  top's drop, R9's reserved-track use (the script is written and was
  tried on a trial route), R11's IR-drop run and R12's ECO count wait for
  it.
- `make signoff` (scripts/signoff.sh) has not run end to end from a clean
  checkout.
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
