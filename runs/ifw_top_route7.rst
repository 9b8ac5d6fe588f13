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

Trial gr7 ran the committed global route script with that cut on the
same tree database, at one thread in its own folder, beside the lane's
routes. Its result follows when it is in.
