Top route-8: the clock balanced again after global routing
==========================================================

Route-8 builds the top from its floorplan with the committed flow of
86ebf77 and e7abd0a on the lanes' route-7 views and STA's route-5 views:
the M6 count over the lanes taken from what global routing leaves (trial
gr7, runs/ifw_top_route7.rst), the legaliser's move of repair buffers
from over a partition to the channel beside it, and a second balance of
the core clock's register groups on the global route's parasitics. The
probe scripts named here are not part of the flow.

The balance after global routing
--------------------------------

At the tree the delay chains bring every register group to one target
with placement parasitics. The tree's long nets then route 1.5 to 2 times
their estimated length, so groups reached over them arrive late (route-6b:
687 to 850 ps routed, every group within 3 ps of 633 ps at the tree), and
the global route's parasitics show about two thirds of each shift (trial
gr7). The global route stage now calls the level's
``route_clock_balance`` (``flow/levels/ifw_top_route.tcl``) after its
first route: it finds the tree stage's taps, gates and chains in the
netlist, reads every group's register arrival at SS with the global
route's parasitics, and sets each group's chain onto one target, twice,
then the chains of the leaf buffers, each time with an incremental global
route around the edits. The target is the partitions' mean register
arrival, or the latest arrival that every group reaches by shortening its
own chain, if that is later.

Probe ``route_balance`` ran the balance on route-6b's tree database
(``build/ifw_top_r6b/4_cts.odb``, three threads, 18 minutes with its
global route): the partitions' mean was 687.9 ps and the floor 711.0 ps
(``u_bus1.u_band_data_gate``, which had no chain to shorten), so the
target was 711.0 ps. Before and after the balance, global route
parasitics, before any repair:

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - means of the 93 groups (ps at SS)
     - 614.4 to 737.3
     - 702.0 to 720.1
   * - group registers, earliest and latest (ps)
     - 611.2, 789.5
     - 688.8, 747.8
   * - partitions' register mean (ps)
     - 687.9
     - 712.0
   * - setup WNS / TNS (ps)
     - -135.2 / -88,527.6
     - -134.8 / -89,194.7
   * - hold WNS at SS / FF (ps)
     - -100.6 / -97.9
     - -15.3 / -30.4
   * - hold TNS at FF (ps)
     - -11,696.0
     - -888.1

The insertion rises by about 23 ps (the partitions' mean from 687.9 to
712.0 ps), the cost of bringing the late groups' neighbours up to them.

Run
---

Route-8 runs from the floorplan in ``build/ifw_top`` at the level's
twelve threads, beside the lane's route-8. Its results follow below as
they come.
