sta_stats clock tree and routing
================================

Run ``route-1`` of STA, ``make LEVEL=sta_stats gds views`` on the
128.736 x 144.72 um floorplan (commit c845373 and later), with the tree
and repair of commit cfbaa8e: scan chains by clock-gate group and SRAM
clocks by target arrival.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS (ps)
     - hold SS / FF (ps)
   * - placement (ideal clocks)
     - 47,491 (with the SI tie cells that stitching removes)
     - +129.6
     - --
   * - tree and repair (1,227 hold buffers)
     - 42,300
     - +21.1
     - +8.0 / +8.0
   * - global route and repair
     - --
     - +25.8
     - +10.2 / +7.6

On the earlier 136.08 um floorplan the first tree, with the SRAMs on
their own buffers below the nearest leaf, took 6,657 hold buffers and
the run after the partitions' input budget 5,642; with the chains and
SRAM clocks reordered it took 1,164.

Global routing ended without overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              297354        141434           47.56%             0 /  0 /  0
   M3              422218        227519           53.89%             0 /  0 /  0
   M4              323570         72510           22.41%             0 /  0 /  0
   M5              378002         69408           18.36%             0 /  0 /  0
   M6              300528         34751           11.56%             0 /  0 /  0

Detailed routing is slow to converge. The first attempt, with 6 threads
and no limit, counted 20,301 violations after the first iteration
(mostly on M2: 5,940 end-of-line keep-out, 2,426 recheck, 1,880 shorts,
1,258 spacing), 3,679 after the second and 2,694 after the third, each
iteration taking 20 to 30 minutes; it was stopped there. The run was
restarted with 8 threads and a stop after the third iteration, and ended
with the same counts (20,301, 3,679, 2,694).

After fill and extraction the flow's own timing read setup +31.0 ps and
hold +0.7 ps at SS and +1.7 ps at FF, with no slew, capacitance or
fanout violator. The GDS (65 MB) and the views (abstract, Liberty at SS,
TT and FF, netlist, SPEF, SDC) were written; STA's mean insertion delay
is 288.1 ps at SS.

.. image:: sta_stats_final.png

First full sign-off run
-----------------------

``signoff run signoff/sta_stats.toml -j 14 --record`` on the routed
database (commit of this record), after a first run without ``--record``
that also failed ``structure`` on the unread ``test_mode``, now listed
under ``[[allow]]`` with its reason:

::

   SIGNOFF FAIL sta_stats (not signed off): 21 passed; failed: gatesim, routing, ir, drc, lvs, electrical
   figures: ... cell_area_um2=6446.5 wire_length_um=3.2065e+05 power_mw=48.685 period_ns=1.176
            setup_slack_ns=0.031016 hold_slack_ns=0.00415 timed_endpoints=32626

Timing (36 items of slack in both modes at SS and FF), clocks, SDC,
exceptions, crossings, equivalence, power, the grid, placement, macros,
coverage, mutants and the RTL bench pass. The misses, each in
signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim
     - 24 of 24 runs
     - the top's ``credit_check`` assertion fires at 1 ns from random
       flop values, before the first reset reaches the arbiter
   * - routing
     - 2,694 router violations
     - detailed routing stopped after the third iteration
   * - drc
     - 26 hits (M4, M5, V4 spacing)
     - the same
   * - lvs
     - 138 shorts
     - the same
   * - ir
     - VDD 1.070%, VSS 0.649% (share 0.5%)
     - grid too weak at the centre, worst at a clock buffer
   * - electrical
     - ``scan_in[7]`` without input buffer
     - scan stitching connects the port's net directly

The partition's own checks on the routed database: the floorplan targets
pass (start utilization 51.86%, LVT only), the scan shift simulation
passes through all 16 chains, and the four-state simulation of the final
netlist passes (after the fill, decap and tap cells got empty models in
the script).

Run route-2
-----------

``make LEVEL=sta_stats FLOW_THREADS=6 gds views`` from synthesis on the
flow of commit 09f716c, with the fixes that route-1's sign-off run called
for: the M5 and M6 straps every 2.688 um instead of 5.376 um (IR drop), a
buffer at each scan input (electrical), the assertions armed by the first
reset (gate-level runs), and, as for the lane, HB delay cells for hold and
clock nets on M4 and up. The new netlist (37,569 cells against 38,070)
gave a width of 128.304 um at 52% start utilization, which the settings
now fix.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tree and repair (placement parasitics)
     - setup +18.4 ps, hold +8.0 / +7.4 ps (SS / FF), 776 hold buffers
   * - global route and repair
     - overflow 0; setup +9.3 ps, hold +15.1 / +7.5 ps, 154 more hold buffers
   * - detailed route, 9 iterations, 97 minutes
     - 19,259, 3,521, 3,049, 139, 5, 4, 4, 7, 0 violations
   * - routed and extracted (flow's report)
     - setup -3.0 ps, hold +12.2 / +4.0 ps; mean clock latency 267.7 ps at SS
   * - cells
     - 38,960 placed, 34,456 logic cells as sign-off counts them; 325,190 um of wire

Whole sign-off run (``signoff run signoff/sta_stats.toml -j 6 --record``,
out ``build/signoff/sta_stats``): SIGNOFF FAIL, 21 checks passed. The
routing, DRC, LVS and IR-drop misses of route-1 are gone: no router
violation, no DRC hit, no short, and drops of 0.294% (VDD) and 0.409%
(VSS) against the 0.5% share. Gate-level simulation passes all 24 runs,
and the scan input without a buffer is gone. Two checks still fail:

* slack: setup -3.0 ps at SS on one endpoint
  (``g_lane[1].u_fifo.head_counter[2]`` to ``g_lane[2].u_fifo.count[0]``).
* electrical: 31 pins over the 0.32 ns slew limit at SS, worst 0.34 ns,
  on the scan enable and scan input pins of bank registers.

The four other checks that the run failed (routing, IR drop, DRC and
LVS) failed only on their pending rows, which named misses that are gone;
the rows are removed. The
layout picture is runs/sta_stats_final.png.

ECO trial on route-2
--------------------

A script outside the flow (not committed) tried an ECO on a copy of
route-2's routed database: extraction, then repair_design, setup and
hold repair, detailed placement with the unchanged cells locked, the
wires of the 70 nets of changed cells destroyed, an incremental global
route and ``detailed_route``. The repair fixed the 40 pins over the slew
limit and brought setup to +18.8 ps with 5 hold buffers, but the
detailed route counted 657,258 violations at 30% of its first iteration,
a sign that it was routing far more than the touched nets, and it was
stopped. No ECO stage is in the flow yet.

Run route-3 (in make signoff, run full-1) repeated route-2 exactly:
0 router violations after the ninth iteration, setup -3.0 ps, the same
31 slew pins, SIGNOFF OPEN with 25 checks passed (runs/full_1.rst).
