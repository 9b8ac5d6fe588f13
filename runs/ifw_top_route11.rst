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

Route-11 to GDS
---------------

The clock balance after the first global route (its own session) took
the target to 677.3 ps at SS, set by STA's tap (the partitions' mean
650.7 ps; route-9 713.2, g2 704.2), and setup from -265.5 to -166.6 ps and
hold at FF from -50.1 to -16.8 ps before any repair. That first route had
9 overflowing gcells (route-9 and g2 none); the route phase's first
route had none.

.. list-table::
   :header-rows: 1

   * - stage (flow mode, the flow's parasitics)
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
   * - global route, before repair
     - -125.0 / -77,503
     - -53.3 / -61.7
   * - global route, after repair (g2: +3.7, +14.5 / +2.9)
     - -22.3 / -450.4
     - -5.7 / -12.2
   * - routed and extracted (final; g2 -41.1 at sign-off)
     - -74.2 / -2,505
     - -41.0 / -35.8

The setup repair at global routing found 3,203 endpoints under its 80 ps
margin, resized 94 cells, inserted 51 buffers and cloned 7, and stopped
at -16.9 ps (RSZ-0062); the hold repair then inserted 999 buffers (887
endpoints, -61.7 ps at FF on ``u_bus3.band_data[113]``). The same route
phase from the same balanced database with the partitions' 10 ps margin
(trial m10, two threads, stopped after its setup repair) stopped at
-20.0 ps with 72 endpoints under its margin, so the larger margin is not
what limits the repair: the paths that it cannot mend are the same in
both.

Those paths start at the ports' ``tvalid`` inputs and end at the ports'
data and user gate copies' enables (``store``, the port's accept, is the
gates' enable). The ingress control pins stand on the die's west edge
(``ing2_tvalid`` at x = 0, y = 37.15 um), and port 2's control logic at
x = 165 to 173 um (probe port_net on the final database): the input
buffer ``input10662`` stands 88.5 um from its pin, so the pin's own net
carries 27.7 fF from the port's driver (87.9 ps, 182.7 ps of slew at SS),
and the enable then fans out across the port registers to the gate
copies. The detailed route reached 0 violations in its eighth iteration
(21,146, 4,554, 3,797, 210, 72, 5, 5, 0).

Sign-off in part on route-11
----------------------------

``signoff run signoff/ifw_top.toml --only
slack,clocks,electrical,ir,parasitics,lvs,routing`` (four jobs, its own
output folder, beside the ECO revisions' runs): SIGNOFF PARTIAL, 4 pass
(parasitics, routing, LVS, IR), 3 open.

.. list-table::
   :header-rows: 1

   * - check
     - route-11
     - g2 (lanes' route-7 views)
   * - setup, func SS
     - -75.9 ps, 84 endpoints (``ing2_tvalid`` to
       ``u_port2.u_port_user_gate.u_icg_direct_2``)
     - -41.1 ps, 78
   * - output setup, func SS
     - -2.1 ps (``scan_out[44]``)
     - -19.2 ps
   * - hold, func FF
     - -17.4 ps, 157 endpoints (``u_port0.port_user[31]`` to
       ``first_user[31]``); SS -16.6 ps on 23
     - -6.5 ps, 93
   * - hold, shift
     - -40.0 ps at SS (``scan_in[57]`` to ``u_bus2.band_data[42]/SI``),
       163 endpoints at FF
     - -21.5 ps
   * - port registers from their mean
     - within 58.8 ps at every corner
     - within 58.8 ps
   * - clock-pin slew at TT
     - 18 pins over 60 ps, 79.8 ps at ``u_port0.first_data[19]``
     - 1 pin, 70.2 ps
   * - slew pins at SS
     - 96 (``_38944_/A2`` 0.361 ns)
     - 42
   * - LVS, routing, IR (1.009%), parasitics
     - pass
     - pass (IR not run on g2)
   * - DRC (a run of its own, ``--only drc -j 6``, 42 minutes)
     - pass on the deck's 269 of 1,344 windows
     - not run
   * - gatesim (a run of its own, ``--only gatesim -j 8``, 5 minutes)
     - pass, 24 items on the final netlist; the pending row of full-1's
       failure (an assertion armed by the random start) is removed
     - not run

Route-11 is worse than g2 on every timing figure but the output setup,
and the worst paths are the ingress ports' own, which the lanes' views
do not touch directly. g2 placed the same cells alike (``input10662`` at
80.3 um from its pin, port 2's control logic at 160 to 170 um; probe
port_net on g2's final database), so the placement of the control logic
is not the difference; where the difference comes from (the gate
copies' clock arrivals against the port registers' mean, to which the
input delay is referred, are the next thing to read) was not traced.
Fixing the last misses by the ECO stage on the routed database, with the
extracted parasitics, is the next step (below).

The ECO stage on route-11 (trial r11e)
--------------------------------------

Trial r11e ran the flow's ECO stage on a copy of route-11's routed
database (``ECO_REPAIR=1``, without HB delay cells in the hold repair, as
the lane's), eight threads. Before the edits, with the stage's own
extraction: setup -74.2 ps (TNS -2,505 ps), hold -41.0 / -35.8 ps at SS /
FF, as route-11's final stage.

- First try (beea6c7): the stage's setup repair stopped at its first move
  with ``[ERROR GRT-0703] No segment was found in the routing that
  connects to the pin position.``, from the incremental global route that
  the stage opens before its edits (the partitions' stages never met it).
- Second try (b8c72a8, ``ECO_GLOBAL_ROUTE=full``: no incremental route;
  after the edits and legalisation the level is routed globally again,
  then in detail): the slew repair took 585 violations (516 buffers, 34
  resized), the setup repair 100 endpoints from -74.2 to -23.3 ps (7
  buffers, 31 resized, 1 clone; RSZ-0062, the ports' gate enables again),
  the hold repair 579 endpoints (698 buffers). 1,272 cells placed, 2,474
  nets changed; the global route had no overflow (11 minutes), and the
  detailed route counted 19,072, 3,770, 3,277, 202, 2, 2 and 0 violations.

The final stage on r11e read setup -92.9 ps (TNS -18,633 ps; staging gate
``u_table.g_staging[7]`` at -90.2 ps beside the ports' enables), hold
-5.4 / -39.0 ps (``u_table.cfg_data[20]`` to
``u_sta_spine.sta_cfg_data[20]`` at FF) and 115 slew misses (route-11:
99), the worst 635 ps at ``u_lane0/now[4]``: the new global route is not
the one that the repair at global routing had buffered, and the detailed
route on it lengthened other nets. The top's stage is off again
(9deaf06), and route-11 stays the top's database (``build/ifw_top``).

Next
----

The worst paths of route-11 and r11e are the same: the ingress ports'
``tvalid`` inputs, whose pins stand on the west edge, to the gate copies'
enables of port registers up to 170 um east of them, within the 590 ps
ingress budget counted from the port registers' mean clock. A repair on
routed parasitics does not mend them. The change that follows from the
probe is in the floorplan: the ports' control logic (``tvalid`` to
``store``) kept beside the ingress pins, so that the input net is short
and only the enable travels; it is not made yet.

The routed layout of route-11 (the flow's own picture, flow/layout_image.py):

.. image:: ifw_top_route11_final.png
   :width: 100%
