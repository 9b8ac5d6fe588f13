Routing capacity over the lanes (probes cap-1 to cap-9)
========================================================

In run full-1, 3,877 of the 4,207 overflowing gcells of the top's global
route had no capacity at all, over lanes 1 and 2, although the lane leaves
one M6 track in three to the spine. We looked for the cause on copies of
full-1's tree database (``4_cts.odb`` of the top), with the lanes' master
swapped for abstracts written in different ways and, where named, the
lanes' M6 given as routing obstructions of the top. Each probe ran
``global_route -congestion_iterations 0`` with the layer cuts of the run
and read the routing resources that global routing reports before it
routes (OpenROAD 26Q2). The M6 tracks over a lane are 2,174 signal tracks
in its core, 742 of them reserved for the spine.

.. list-table::
   :header-rows: 1

   * - probe
     - lanes' M6 for global routing
     - M6 resource
     - M7 resource
   * - full-1 (cap-1)
     - every shape of the routed lane in its abstract, M6 cut 25%
     - 2,025,220, 1,379,060 after the cut
     - 1,648,086
   * - cap-2
     - abstract with the lane's own tracks blocked in strips, M6 cut 25%
     - 1,548,397, 1,050,468 after the cut
     - 1,346,110
   * - cap-3
     - the same, M6 not cut
     - 1,548,397
     - 1,346,110
   * - cap-4
     - abstract with every M6 track blocked
     - 1,548,397
     - 1,346,110
   * - cap-5
     - abstract with no M6 track blocked
     - 2,250,389
     - 1,346,110
   * - cap-6
     - no M6 in the abstract; the lane's own tracks as obstructions of the top
     - 1,553,206
     - 2,789,961
   * - cap-7
     - no M6 in the abstract and no obstruction
     - 2,255,411
     - 2,789,961
   * - cap-8
     - obstructions on one track in three
     - 1,717,479
     - 2,789,961
   * - cap-9
     - obstructions 8 nm tall on the lane's own tracks
     - 1,555,505
     - 2,789,961

Blocking the lane's own tracks takes the same capacity as blocking all of
them (cap-2 to cap-4, and cap-6 against cap-9), and obstructions on a
third of the tracks take 76% of what the lanes offer (cap-8 against cap-7).
Global routing takes each obstruction on a layer with its neighbours, so
no set of obstructions leaves one track in three open to it, in the
abstract or in the top. The routed lane's shapes did the same wherever its
wires stood on both sides of a reserved track, which left most gcells over
the lanes with no M6 capacity in full-1. The lane's obstructions also took
half of M7 over the lanes from global routing (cap-5 against cap-7),
although the lane has no M7 at all.

The flow's 25% cut on M6 came on top. It is taken from what the
obstructions leave, and rounded down in each gcell.

Fix
---

* The lane's abstract now blocks M1 to M5 whole, keeps the shapes in the
  margin where its pins are, and has no M6 at all
  (``flow/abstract_obs.py``, called from ``flow/abstract.tcl``). Its M6,
  a wire-wide rectangle on each of the lane's own tracks across its core
  and the margin's shapes as they were, goes to a list beside the
  abstract. STA, which has no reserved tracks, keeps its M6 blocked whole.
  The project's reserved-track check now reads both files and was seen to
  fail on a list written with every other track blocked ("371 shapes of
  flt_lane cover reserved M6 tracks").
* The top gives global routing each lane's M6 as a cut of its capacity to
  the open share, 742 of 2,174 tracks, and the detailed router the list as
  routing obstructions for the route only (``ROUTE_SCRIPT``,
  ``flow/levels/ifw_top_route.tcl``). A probe with that cut read 1,717,029
  of M6 resource (the cut rounds down in each gcell) and 2,789,961 of M7.
* M6 is not cut elsewhere at the top: it carries no cell pins there.

Not yet measured: the overflow and the reserved-track use of a global route
of the rebuilt top with these changes and the top's fences, which is the
run that decides this item.
