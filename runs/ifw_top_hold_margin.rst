Top full-5: the hold margin of the repair at global routing
===========================================================

Since route-12 the top's repair at global routing worked to a hold margin
of 40 ps (``ROUTE_HOLD_MARGIN``), set from route-11's loss between that
repair and sign-off (runs/ifw_top_route11.rst: the worst function
endpoint lost 25 ps, the scan inputs into the band registers 48 ps in
shift). No run with that margin finished the repair: route-12 was stopped
by a machine restart in it, full-2 and full-3 were in it when their
records were written, and full-4 was still in its hold repair 3.4 hours
after that repair began. This record gives the cause and the change.

Run full-5, first start
-----------------------

Full-5 started the top again from its clock tree database
(``build/ifw_top/4_cts.odb`` of full-4, the flow of 1078079, eight
threads). The balance phase took 23 minutes, and the route phase reached
its hold repair 86 minutes later with full-4's figures to the digit:
13,483 endpoints under the 40 ps margin, worst -84.3 ps
(``u_ahb.request_address[0]_reg/SI``). That start was stopped at its hold
repair for the change below.

Probes on the balanced database
-------------------------------

Two probes (four threads each, outside the flow) read full-5's
``5_0_clock_balance.odb`` with the flow's libraries, constraints and
route settings:

- ``hold_a``: each endpoint's hold slack with placement parasitics, then
  with the global route's (the route phase's own global route, before
  its repair_design and setup repair), then a hold repair at 40 ps
  capped at 0.5% new buffers.
- ``hold_b``: a hold repair at 40 ps on placement parasitics, uncapped.

Endpoints under each hold margin (31,476 endpoints in flow mode, worst of
both corners):

.. list-table::
   :header-rows: 1

   * - margin (ps)
     - global route parasitics
     - placement parasitics
   * - 0
     - 431
     - 729
   * - 8
     - 846
     - 1,314
   * - 15
     - 2,040
     - 2,845
   * - 20
     - 5,424
     - 6,619
   * - 30
     - 10,301
     - 11,961
   * - 40
     - 13,135
     - 14,528

Of the 13,135 endpoints under 40 ps with the global route's parasitics,
8,550 are scan inputs (``SI``) fed by the neighbouring register of their
chain and 4,378 are data inputs; under 15 ps stand 891 and 1,110 of them.
The short links of the chains carry no long wire, and route-11's losses
were on long nets across the clock tree's branches, so the 40 ps margin
bound thousands of endpoints for the loss of a few.

The repair's cost follows the buffer count. With the global route's
parasitics each buffer is followed by an incremental global route:
``hold_a``'s capped repair inserted 266 buffers in 233 s (0.9 s each) and
took the worst slack from -77.1 to -9.7 ps. With placement parasitics
``hold_b`` needed 10,797 hold buffers for the 40 ps margin (467 s), 29%
of the top's cells; at 0.9 s a buffer the route phase's repair would
take about 2.7 hours for those alone. Repairing on placement parasitics
instead, to skip those routes, is no way out: after ``hold_b``'s repair
and a new global route (34 minutes), 57 endpoints stood under 0 ps (worst
-15.7 ps) and 227 under 8 ps, but setup read -514.0 ps with a TNS of
-253,406 ps, where the route phase reads -458.3 and -115,798 ps before
its own repair (full-4).

Change
------

``ROUTE_HOLD_MARGIN`` is 15 ps at the top (``flow/levels/ifw_top.mk``).
It covers part of route-11's worst function loss (25 ps); what the
extraction leaves under 0 ps is read at sign-off. Full-5 was started
again from the clock tree database with that margin.

Run full-5, second start
------------------------

The committed flow of 585084b from full-4's clock tree database, eight
threads. Figures from the flow's reports under ``build/ifw_top/reports``
and its log:

- Balance phase (25 minutes): setup -147.9 ps and hold -66.7 / -120.0 ps
  at SS / FF before the balance, -182.6 ps and -61.5 / -120.0 ps after
  it; no overflow.
- Route phase, before its repair: setup -458.3 ps (TNS -115,798 ps), hold
  -35.8 / -77.1 ps; no overflow. repair_design's three passes left 38
  slew pins before the last (full-4's figures); each of their
  incremental global routes ended with some congestion (GRT-0115). The
  setup repair stopped at -60.9 ps (121 endpoints under its 80 ps
  margin), and the hold repair found 2,077 endpoints under 15 ps, worst
  -84.3 ps.

The hold repair was running when this record was written, at 03:23,
more than 50 minutes after repair_design's last pass. A stack sample then
showed ``RepairHold::makeHoldDelay`` in ``GlobalRouter::updateDirtyRoutes``,
inside FastRoute's maze loop (``getOverflow2Dmaze``): where the
incremental routes after repair_design left congestion, each buffer's
route runs that loop, so a buffer costs more than the probe's 0.9 s,
whose global route had no overflow. How much more was not measured.
