Top route-11: the lanes' r15 views, and a setup margin at global routing
========================================================================

Route-11 is the top's first run on the lanes' r15 views (mean clock
insertion 259.4 ps at SS, route-7's 342.2) and STA's route-5 views: the
committed flow of 99e0c7b from the floorplan, eight threads, in
``build/ifw_top``. 99e0c7b is trial g2's flow (f35209a: the clock gates
that missed their checks drive their registers directly) with one change,
a setup margin of 80 ps for the repair at global routing
(``ROUTE_SETUP_MARGIN``), taken from the probe below.

Setup lost between global routing and the extraction (trial g2)
---------------------------------------------------------------

Probe ``endpoint_slacks`` (func mode; every endpoint's worst setup slack
under 80 ps, and its hold slack at FF) ran on g2's global route database
with its global route parasitics and on g2's final database with its
extraction (both read with the lanes' r15 views, which stand in
``build/flt_lane/views`` now; hold figures across the lanes are therefore
not g2's, and only the top's own setup paths are compared here). 150
endpoints stood under 80 ps after the repair at global routing; every
one of the 87 endpoints that missed setup once extracted is among them.
Their loss from the global route's parasitics to the extraction, by
class:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - loss: least / median / most (ps)
   * - the ports' data gate enables
     - 94
     - -3.2 / 40.1 / 48.2
   * - the ports' user gate enables
     - 32
     - 20.6 / 37.4 / 50.1
   * - scan outputs (functional mode)
     - 9
     - -40.8 / 38.6 / 41.8
   * - the table staging's gate enables
     - 4
     - 76.1 / 77.2 / 78.5
   * - the merge FIFOs' counters
     - 8
     - -3.7 / 0.4 / 2.5

The loss sits on the clock gates' enable nets, which fan out across the
port registers' rows to up to 28 gate copies, and not on local paths
(the merge counters lose nothing). A margin of 80 ps at the repair at
global routing covers the largest loss, the staging gates'; the
partitions keep ``SETUP_MARGIN`` (10 ps).
