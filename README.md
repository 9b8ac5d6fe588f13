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

Not signed off. `sta_stats` is routed and has had its first whole
`signoff run`: SIGNOFF FAIL, 21 checks passed and 6 failed, each in
signoff/pending (runs/sta_stats_route.rst). `flt_lane` and `ifw_top` have
not reached detailed routing. Figures come from commit f5a34e5 (run
check-3 is `make check` on a fresh clone of it: 15 passed, 0 failed, 8.5
minutes; check-4 on d0268ca: 15 passed, 0 failed, 7.4 minutes) unless a row names another run; sta_stats route-1 is the routed
STA and its sign-off run, recorded in runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| heads per 1,000 cycles, four lanes | at least 2,000 | 2,000 | check-3, bench `workload` |
| verdict latency | at most 20 cycles | 15 cycles | check-3, bench `workload` |
| lines and branches covered | at least 90% | top 99.7%, 98.6%; lane and STA 100%, 100% | check-3 |
| mutants caught (all, control) | 85%, 70% | top 29/30, 20/20; lane 30/30, 17/20; STA 30/30, 17/20 | check-3 |
| `SEL_BYTES` | 12 to 20, nearest 22,000 cells per lane | 12 (22,135 logic cells) | sizing sweep |
| `flt_lane` cells | about 22,000, ceiling 44,000 | 28,614 with the tree and 1,295 hold buffers | flt_lane route-1 |
| `sta_stats` cells | about 19,000, ceiling 38,000 | 42,300 with the tree and 1,227 hold buffers, over the ceiling | sta_stats route-1 |
| `ifw_top` own cells | about 10,500, ceiling 21,000 | 56,684 with the tree and 14,763 hold buffers, over the ceiling | ifw_top cts-1 |
| start utilization | lane 46%, STA 52% | 45.8%, 51.9% | route-1 |
| partition outlines | about 130 x 136 and 112 x 136 um | lane 108.0 x 144.72, STA 128.736 x 144.72 um | route-1 |
| die | about 760 x 205 um | 632.88 x 206.28 um | ifw_top cts-1 |
| channels between partitions | at most 12 um | 8.64 um | ifw_top cts-1 |
| SLVT share | at most 25% | 0% (LVT only) | same runs |
| scan chains | one domain each, at most 600 flops, every chain shifts | lane 8 x 330, STA 16 x 479, top 20 x 474 and 1 x 89; all 45 shift | `make scan-shift` on route-1 and cts-1 |
| setup at SS | met | STA +31.0 ps routed and extracted (sign-off's: met in both modes); lane -50.1 ps (global route, repair stopped); top -46.9 ps (tree, partitions' tree views) | route-1, cts-1 |
| hold at SS and FF | met | STA +4.2 ps (sign-off); lane -160.7 ps at FF in repair; top +8.5 / +7.9 ps | route-1, cts-1 |
| global route overflow | none | lane 2,305; STA 0; top 23,635 (two-iteration trial) | route-1, cts-1 |
| no control output unknown after reset | Icarus, four-state | passes at every level, RTL and synthesized netlists | `make fourstate`, `make fourstate-netlist` |
| STA sign-off | SIGNOFF PASS | FAIL: gatesim, routing (2,694 router violations after three iterations), DRC (26), LVS (138 shorts), IR drop (VDD 1.07% against 0.5%), a scan input without buffer; timing, clocks, equivalence, crossings, power and 15 more pass | sta_stats route-1 |
| lane and top sign-off | SIGNOFF PASS | not run: no routed database | |

## What is closed and what is open

Closed: the specification, the reference model and its case generator,
the full RTL of all three levels with every SRAM at full size, the
self-checking bench (12 runs, all passing at every level, with coverage
and mutants over their bars, all three in CI), the profile size, the
constraints by mode, the flow from synthesis to GDS and views as scripts
(`make LEVEL=<level> gds views`), scan stitched by location and clock-gate
group with a shift simulation through all 45 chains, the top's clock
trunk balanced to the partitions' insertion delay, and the project's own
checks beside sign-off (four-state reset simulation, flat timing, the IR
budget across levels, the reserved M6 tracks in the lane's abstract, and
the floorplan targets with channel width and SLVT share), each seen to
fail on a bad input (runs/own_checks.rst). The review findings R1 to R12
and S1 to S5 are in doc/design_review.rst with the run that covers each.

Open, with what was seen:

- Not signed off. STA's first whole run failed six checks, listed with
  their figures in signoff/pending: the gate-level bench (the top's
  credit assertion fires at 1 ns from random flop values, before the
  first reset reaches the arbiter, so it must wait for that reset),
  routing, DRC and LVS (the detailed router was stopped after its third
  iteration), IR drop (1.07% against STA's 0.5% share) and one scan input
  without a buffer. The lane and the top have no routed database, GDS or
  sign-off run. `make signoff` (scripts/signoff.sh) has not run end to
  end; flat timing and the IR budget have run only on stand-in and
  made-up inputs, since they need all three levels' sign-off runs.
- Detailed routing is slow to converge: on STA the router took 20 to 30
  minutes an iteration and removed about a quarter of the violations each
  time (20,301 after the first). The first full pass is set to stop after
  the third iteration (runs/flt_lane_route.rst).
- The lane does not route yet. Its first floorplan overflowed in global
  routing; a fence for the table path and a taller lane (144.72 um) cut
  the overflow from about 10,500 to about 3,000 in a short trial, but the
  full global route still leaves 2,305, and repair then met a hold miss
  of 160 ps on the S5 bucket entry, whose registers and clock cross both
  rule and bucket SRAMs (runs/flt_lane_route.rst). The lane's global route
  is allowed to leave overflow to the detailed router, which breaks the
  rule of routing only without overflow.
- The top's hold repair added 14,763 buffers, most at the ingress ports,
  whose locked budget holds hold against 0 ps of input delay with the port
  registers about 540 ps into the tree; its global route then overflowed
  in the band's west 40 um, where those pins and buffers sit
  (runs/ifw_top_route.rst). The top ran with the partitions' views from
  their clock-tree databases.
- Cell counts are over the locked ceilings at STA and the top, mostly hold
  buffers and, at the top, the structure the plan asks for
  (runs/sizing.rst).
- RTL freeze is not declared: the lane's outline may still change until
  it routes. The outlines in use are the lane's 108.0 x 144.72 um
  (15,629.8 um2), STA's 128.736 x 144.72 um (18,630.7 um2) and the die's
  632.88 x 206.28 um (130,550.5 um2).
- R9 (the top's route with the spine on the reserved M6 tracks), R11's
  IR-drop run and R12's ECO cell count wait for routing.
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
