Top route-7: global routing's M6 capacity over the lanes
========================================================

Route-5 and route-6b cut each lane's M6 capacity for global routing to
the share of tracks that the lane leaves open (742 of 2,174, a cut of
0.649, ``flow/levels/ifw_top_route.tcl``). Route-6b's global route then
overflowed over lane 0 and beside it, where its congestion report gave
most gcells a capacity of one track. The probes below measured what
global routing counts. They are not part of the flow.

Probes
------

Each probe read route-6b's tree database (``build/ifw_top/4_cts.odb``,
the lanes' route-4 views), set the flow's layer cuts, ran
``global_route -congestion_iterations 0 -allow_congestion`` and read the
gcell grid that global routing writes into the database: for each gcell
and layer a nominal capacity (9 M6 tracks in a 0.57 um gcell, 8 in some
rows) and a usage that includes what is blocked. With every signal net
but five deleted first, the usage is what is blocked.

.. list-table::
   :header-rows: 1

   * - probe
     - what changed
     - M6 blocked of nominal, gcells over a lane
     - elsewhere
   * - e0
     - no region cut, nets deleted
     - 5 of 9 (172 of 247 rows), 6 of 9 in the 52 rows with a lane supply strap, 4 of 8
     - band 0 of 9; STA 9 of 9 inside, 5 of 9 at its edge
   * - e1
     - the cut of 0.649, nets deleted
     - 8 of 9 (224 rows), 7 of 8 (23 rows)
     - as e0
   * - kill
     - as e0, lane 0 deleted
     - lane 1 as e0; lane 0's area 0 of 9
     -
   * - m5, dropobs, droppins
     - as e0, the lane master's M5 obstruction, all its obstructions, or its M6 supply pins deleted
     - as e0
     -

Global routing already leaves only 4 of 9 M6 tracks over a lane before
any cut, and the lane instance is what takes the rest: with the
instance gone its area is free, while deleting the master's obstruction
or pin shapes changed nothing, so the reduction does not come from those
shapes as the probes removed them (what in global routing makes it was
not found). The cut of 0.649 was then taken from the 4 that were left,
and rounded down to 1 in every gcell over every lane (e1), where the
detailed router may use 3. Route-6b's overflow over lane 0 (98 of 123
gcells at a capacity of one) followed from that, and so did its slow
repair at global route, which reroutes incrementally for each buffer
while overflow stands.

Fix
---

``route_capacity`` now takes the cut from what global routing leaves
over a lane (4 of 9, set in the script from probe e0) to the open share:
1 - (9 x 742 / 2,174 - 0.05) / 4 = 0.245, which leaves 3 tracks in a
gcell over a lane and 2 in a row with a supply strap.

Trial gr7 ran the committed global route script (``flow/global_route.tcl``
with this cut, repair at global route on) on the same tree database, at
one thread in its own folder (``build/ifw_top_gr7``), beside the lane's
routes:

.. list-table::
   :header-rows: 1

   * - figure
     - route-6b (cut 0.649, 12 threads)
     - gr7 (cut 0.245, 1 thread)
   * - M6 resource after the cuts
     - 1,550,708
     - 1,888,242
   * - overflowing gcells, first global route
     - 123 (102 on M6)
     - 0
   * - wire length of the first global route
     - 1,429,282 um
     - 1,403,861 um
   * - global route with repair, wall time
     - about 90 minutes (repair about 75)
     - 52 minutes
   * - repair: slew misses found, buffers
     - 753, 1,032
     - 709, 940
   * - repair: hold endpoints, hold buffers
     - 1,049, 1,026
     - 985, 957
   * - after repair: setup WNS, TNS (ps)
     - -34.1, -10,662.6
     - -49.2, -4,293.4
   * - after repair: hold SS / FF (ps)
     - +16.9 / -15.5
     - +21.3 / +5.8
   * - slew misses after repair
     - 45
     - 14 (11 at STA's ``evt_data`` and ``cfg_data`` pins, worst 532 ps)

Global routing now has no overflow over the lanes and repair at global
route ends in under an hour at one thread. The slew misses that remain
are at STA's pins, on nets whose repair buffers the legaliser lowered from
over lane 0 to the band (route-5's 713 ps there had the same cause).
Route-6a moved such buffers to the channel beside the partition instead,
and failed on the capacity fixed here; that move is the next thing to
try. gr7 is a trial: its database is not used further.

The clock after routing
-----------------------

Route-6b's port registers of ``core_clk`` spread up to 104.7 ps from
their mean at SS in sign-off, where the placement estimate of route-5 had
been 9.1 ps. A probe timed two register clock paths on route-6b's tree
database with placement parasitics and on its final database with the
flow's extracted parasitics (``6_final.spef``), at SS:

.. list-table::
   :header-rows: 1

   * - stage (driver)
     - load at the tree (fF)
     - load routed (fF)
     - delay at the tree (ps)
     - delay routed (ps)
   * - ``clkbuf_trunk_centre``
     - 27.0
     - 49.7
     - 37.7
     - 34.2
   * - ``clkbuf_trunk_west_0``
     - 30.8
     - 48.6
     - 54.5
     - 110.8
   * - ``clkbuf_trunk_west_1``
     - 19.3
     - 29.5
     - 52.8
     - 81.0
   * - ``clkbuf_0_clkbuf_gates_band_1_net``
     - 14.5
     - 27.3
     - 31.1
     - 34.7
   * - ``clkbuf_1_1_0_clkbuf_gates_band_1_net``
     - 13.3
     - 28.0
     - 38.5
     - 52.2
   * - ``clkbuf_1_1__f_u_bus1.steer_data_clk``
     - 24.9
     - 38.6
     - 39.6
     - 56.9
   * - ``clkbuf_branch_5``
     - 15.9
     - 35.6
     - 38.5
     - 63.0

The routed wires of the tree's long nets are 1.5 to 2 times the length
that the placement estimate assumed (``clkbuf_trunk_west_0``: 222 um of
wire, mostly M5 to M7; ``clkbuf_branch_5``: 162 um on M5 and M6), at about
0.2 fF/um with their pins, so every stage that drives one is slower,
while the delay chains that balance the groups (a dozen short stages of
about 24 ps each) keep their delay. Groups balanced by delay chains at
the tree therefore arrive early against groups reached over long nets:
``u_bus1.steer_data[67]`` at 786 ps routed against 626 ps at the tree,
``u_bus1.steer_side[43]`` at 780 against 555. The register clock wires
of the whole tree are 23.5 mm, 13 mm of it on M2 and M3 (from the final
DEF). Not yet changed: a balance of the tree with the global route's
parasitics, and a routing rule that keeps the tree's long nets straight.

The same register arrivals were read for every group of the top's own
registers (probe ``top_arrivals`` on route-6b's tree and final databases,
and on gr7's global route database with placement parasitics and with
global-route parasitics after a global route in the probe's session;
mean per group, ps at SS):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - route-6b tree
     - route-6b routed
     - gr7, global-route parasitics
   * - ``u_merge``
     - 1,241
     - 633.2
     - 695.6
     - 688.5
   * - ``u_port0``
     - 962
     - 633.9
     - 786.5
     - 735.7
   * - ``u_bus0``
     - 705
     - 634.4
     - 782.9
     - 739.4
   * - ``u_bus1``
     - 705
     - 633.4
     - 849.5
     - 779.7
   * - ``u_table``
     - 389
     - 633.3
     - 725.2
     - 674.2
   * - ``u_spine1``
     - 158
     - 633.1
     - 686.9
     - 667.0
   * - ``u_sta_spine``
     - 71
     - 630.5
     - 755.6
     - 714.6

Every group was balanced to within 3 ps of 633 ps at the tree. Routed,
they spread from 687 to 850 ps. The global route's parasitics show the
same order and about two thirds of each shift (``u_merge`` +55 against
+62 routed, ``u_port0`` +102 against +153, ``u_bus1`` +146 against +216),
so a second balance of the delay chains after global routing, on its
parasitics, would take most of the spread out before the detailed route.
That is the next change to the top's clock; it is not made yet.
