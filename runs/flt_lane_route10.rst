Lane run r15: the committed flow with the gate cloning, to GDS and a sign-off run in part
=========================================================================================

Run r15 builds the lane from its floorplan with the committed flow of
a15bc8e (straps at 1.716 um, the tree legalised before its balance, gate
moves weighed against the present wire, gates cloned where their
registers spread wider than 70 um, the ECO stage's placement estimates
and its hold repair without HB cells), at seven threads, in
``build/flt_lane_r15``. It started beside the top's route-9 and was
resumed from its global route database in the next working session (the
stamps are keyed on content, so only the detailed route ran again).

Run
---

- Tree: 31 gate clones, registers from 266.0 to 355.6 ps at the tree.
- Global route: 386 overflow in the first route; after repair setup +11.8
  ps, hold +14.3 / -4.0 ps, 11 pins over the slew limit.
- Detailed route, violations after each iteration: 17,552, 8,994, 7,651,
  3,283, 2,303, 1,885, 1,564, 1,398, 1,128, 981, 863, 732, 531, 466, 436,
  365, 329, 2,494, 725, 494, 380, 329 and 258 after the 22nd, where the
  level ends it (r12: 27).
- ECO stage (extraction, then repair): before it setup +52.3 ps, hold
  +4.1 / -9.4 ps; 59 slew misses (58 buffers, 4 cells sized up), 74 hold
  endpoints (75 buffers), 137 cells placed, 270 nets changed, every wire
  destroyed and the block routed again on its guides: 17,170, 8,032,
  7,408, 2,830, 2,028, 1,607, 1,250, 1,126, 1,003, 781, 529, 309, 206, 163,
  140, 105, 83, 86, 32, 23, 18, 18 and 5 after the 22nd.
- Final, the flow's extraction: setup +44.4 ps, hold +12.7 / +13.0 ps.

Sign-off run
------------

``signoff run`` on a scratch copy of signoff/flt_lane.toml that differs
in its three file paths only, ``--only
slack,clocks,electrical,ir,parasitics,lvs,routing,drc,equiv``, ``-j 6``,
``build/signoff/flt_lane_r15``:

.. list-table::
   :header-rows: 1

   * - check
     - r15
     - route-7
   * - slack
     - pass: setup +44.4 ps at SS, hold +12.97 ps at FF
     - pass: +38.4, +5.1 ps
   * - equiv
     - pass (with the 31 gate clones)
     - not run
   * - lvs
     - no short, no open; fails only on its pending row, which covers
       nothing now
     - 2 shorts
   * - ir
     - VDD 0.357%, VSS 0.407%; fails only on its pending row
     - VSS 0.505% against 0.5%
   * - drc (36 of 165 windows)
     - pass
     - pass
   * - parasitics
     - pass
     - pass
   * - routing
     - 5 rule violations: one M2 spacing at the mask SRAM's edge (73.650,
       45.585 um), one M3 spacing at the bucket SRAM's edge (61.497,
       59.609 um) and three M3 spacings beside the supply via stacks at x
       = 24.25 to 24.54 um, y = 75.3 to 77.8 um (an earlier version of
       this record counted four beside the via stacks)
     - 8, two of them shorts
   * - clocks
     - port registers 60.1 ps from their mean at SS against 58.8 (3 of
       826, ``upd_counter[10]`` the latest); clock-pin slew within 60 ps
       at TT (59.4 ps)
     - 130.1 ps (118 over), 85.2 ps of slew
   * - electrical
     - 5 slew pins at SS (``place6480/A`` 0.443 ns, ``wire8473/A``
       0.397 ns), 2 at TT, 1 at FF
     - 23 pins, 2 over the capacitance limit

The other checks were not run in that partial run. r15 is the best lane database so
far and becomes the lane's database (``build/flt_lane``); the lane's
views are written again from it, and the top's next run uses them.
The remaining misses are few and local: the five router violations
stand at route-7's two places (the mask SRAM's edge and the
supply via stacks of the hash and tag column's west pair) and at the
bucket SRAM's edge, the port
registers are 1.3 ps over the bar, and the five slew pins are on nets of
the ECO stage's route.

The routed layout (the flow's own picture, fill cells in grey):

.. image:: flt_lane_r15_final.png
   :width: 50%

Whole sign-off run on r15 (r15w)
--------------------------------

``signoff run signoff/flt_lane.toml`` (every check, six jobs, its own
output folder, no ``--record``) on the lane's database ``build/flt_lane``
(r15), after the top's commit 03e3104: SIGNOFF OPEN, 25 checks pass, 4
open (routing, clocks, electrical, record), 6 not applicable (frozen,
rebuilt, antenna, levels, faults: nothing of the kind is listed or the
kit has no antenna rules). The open items are r15's pending rows above,
with the same figures; record is open because r15's figures (setup
+44.4 ps, cell area 3,235 um2) differ from full-1's recorded row. The
checks that had not been run on r15 all pass: bench (15 items), gatesim
(24 items, the final netlist), equiv, mutants, coverage, rtl, design,
structure, crossings, constrained, exceptions, sdc, macros, power,
corners, placement, grid, size, goals and the lock. The run took 8.5
minutes. The project's own checks (flat timing, the scan shift and
four-state simulations, the IR budget) were not run on r15 alone; the
top's flat timing reads the lane through r15's netlist and SPEF once the
top's next run is routed.
