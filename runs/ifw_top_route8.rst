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

Route-8's balance
-----------------

Route-8's global route stage first ran the balance in one session with
the repair; ``repair_design`` then stopped with EST-0104 (inconsistent
parasitics state) straight after the balance's chain edits. The stage now
runs the balance in a session of its own (``ROUTE_CLOCK_BALANCE = 1``:
route, balance, write ``5_0_clock_balance.odb``), and the route phase
routes that database again and repairs it. The balance itself repeated
exactly in the second start.

On route-8's tree (the lanes' route-7 views, whose own insertion is 342.2
ps at SS against route-4's 278.1) the first global route had no overflow.
The partitions' mean stood at 687.0 ps and the floor at 766.3 ps
(``u_port1.u_first_gate``), so the target was 766.3 ps: 79 ps of added
insertion. The groups' means went from 661.9 to 787.9 ps to 749.7 to
788.1 ps, registers from 661.9 to 822.0 ps to 745.2 to 822.1 ps;
``u_port1.u_first_gate`` itself ended at 788.1 ps, later than its floor
(782.2 ps with one chain buffer, 788.1 without it), since removing its
chain put the gate's pin on the shared net of its tap. Before and after
the balance, global route parasitics: setup -120.3 / -151.9 ps (TNS
-10,457 / -6,605 ps), hold at SS -52.4 / -16.1 ps, at FF -58.2 / -22.3 ps
(TNS -5,705 / -1,384 ps).

The floor was a gate whose own chain was used up while the chain ahead
of its tap, shared with the region's other 30 gates
(``clkbuf_gates_band_1``, three buffers), was not counted. Probe ``route_balance2`` ran a version of the
balance on route-8's tree database that counts the shared chain in each
gate's floor, first shortens each gate tap's shared chain by what its
latest gate needs beyond its own chain, and raises the target after the
first pass to any group left late with no chain at all (four threads):

.. list-table::
   :header-rows: 1

   * -
     - route-8 (flow)
     - route_balance2 (probe)
   * - target (ps)
     - 766.3
     - 713.2
   * - partitions' mean after (ps)
     - 768.6
     - 713.6
   * - groups' means after (ps)
     - 749.7 to 788.1
     - 707.9 to 735.4
   * - registers after (ps)
     - 745.2 to 822.1
     - 689.6 to 773.4
   * - setup WNS / TNS (ps)
     - -151.9 / -6,604.8
     - -150.1 / -11,531.6
   * - hold WNS at SS / FF (ps)
     - -16.1 / -22.3
     - +0.9 / -25.2

The probe cut ``clkbuf_gates_band_1``'s shared chain by 74.3 ps, which
removed its three buffers, and the insertion came out 55 ps lower. This version goes into the flow after
route-8 (whose stages it would otherwise change under the running
build); route-8 itself runs with the first version.

Global route and repair
-----------------------

The route phase's global route of the balanced database had no overflow
either, and neither had the incremental routes after repair. Repair at
global route (1,159 buffers in 803 nets for slew, 10 buffers and 104
resized for setup, 205 hold buffers; the route phase took 112 minutes,
08:46 to 10:38, at twelve threads beside the lane's runs, most of it in
the hold repair) left, with
global route parasitics: setup -53.6 ps (TNS -148.5 ps), hold +17.8 ps
at SS and -4.8 ps at FF (TNS -5.8 ps); trial gr7 on route-6b's tree had
-49.2 ps (TNS -4,293 ps) and +21.3 / +5.8 ps.

35 pins stay over the slew limit, 8 of them partition pins (worst
``wire35447/A`` at 1.50 ns, ``u_sta/upd_counter[18]`` at 1.16 ns).
Probe ``slew_where`` on the stage's database read where the other 27
pins stand and what drives them: 26 are the far ends of segments of 44
to 213 um (Manhattan, driver to load), 23 of them between two repair
buffers, most of these in two different channels or in the band, that
is across a lane (for example
``wire35448`` in the channel at x = 247.4 um driving ``wire35447`` in the
channel at x = 136.5 um, 152 um away; ``place23777`` driving
``place23776`` 148 um along the band's top row); one is an output pin. Repair buffered these
nets for their placement over the lanes; the legaliser then moved the
buffers off the lanes, and no repair ran on the segments that it made.
Not changed in route-8: a second ``repair_design`` after the legaliser's
move, which would size up the drivers of such segments, is the next
change.

Run
---

Route-8 ran from the floorplan in ``build/ifw_top`` at the level's twelve
threads, beside the lane's trials, on the flow of 4681855 (the shared
chains' change of 5a5b0ab came after it). Stage databases written:
floorplan 07:26, placement 07:39, the tree with its repair 07:44, the
balance phase 08:42, the route phase's global route and repair 10:35,
detailed route 11:34, final and GDS 11:37.

The detailed route ran the router's 64 iterations (about 56 minutes):
20,905, 4,245, 3,629 and 405 violations after the first four, then 310
to 328 to the end, 320 at the end, all of them M6 end-of-line keep-outs
(route-6b: 322, at the ends of the lanes' blockages, where sign-off's
rule check of the flat layout found none).

After final, with the flow's extraction (route-6b in brackets): setup
-59.4 ps, TNS -159.6 ps (-79.3, -53,874.7), hold -31.7 ps at SS and
-31.4 ps at FF, TNS -37.0 and -328.1 ps (-7.6 / -24.0, -18.0 and
-762.1), 77 pins over the slew limit (worst ``wire35447/A`` 1.31 ns,
``u_sta/upd_counter[18]`` 1.29 ns). The layout picture (the partitions
as abstracts):

.. image:: ifw_top_route8_final.png

Sign-off on route-8, in part
----------------------------

``signoff run signoff/ifw_top.toml --only
slack,clocks,electrical,ir,parasitics,lvs -j 8 --out
build/signoff/ifw_top_r8`` on route-8's final database and GDS (the
lanes' route-7 and STA's route-5 layouts inside; 18 minutes; a partial
run is no sign-off): SIGNOFF PARTIAL, parasitics and IR pass, the rest
open.

- clocks: the port registers are within the bar at every corner:
  ``core_clk`` 50.3 ps from their mean at SS (0 of 1,591 over 58.8 ps;
  route-6b 104.7 ps with 196 over), 46.7 ps at TT, 49.0 ps at FF;
  ``hclk`` 82.5 ps against its 166.7 ps. One register clock pin reads
  97.2 ps of slew at TT against 60 (``u_port1.first_user[62]_reg``;
  route-6b 9 pins at 115.8 ps).
- slack: setup -50.0 ps at SS in the functional mode on 5 of 21,316
  endpoints (worst ``scan_in[8]`` to ``u_lane1/scan_in[0]``), output
  setup -10.4 ps on 6 ``scan_out`` ports, hold -40.2 ps at SS (2
  endpoints), -41.9 ps at TT (10) and -47.2 ps at FF (251); the worst
  hold paths start at input ports (``scan_in[62]`` to
  ``u_bus1.band_side[41]``, ``vrd_tready`` to ``u_merge.slot_valid``),
  whose capturing registers the balance's higher target made later.
  Route-6b: -79.3 ps on 17 and -24.0 ps at FF on 191.
- electrical: 77 pins over the slew limit at SS (worst ``wire35447/A``
  1.308 ns, ``u_sta/upd_counter[18]`` 1.292 ns), 38 at TT, 32 at FF
  (route-6b 88, 32, 31).
- IR drop: 0.909% on VDD and 0.872% on VSS, within the top's 1.5% share
  (route-6b 0.90% and 0.98%).
- LVS: 24 shorts between top nets (for example ``in_data[482]`` to
  ``in_len[16]``, ``clkbuf_tap_u_lane1_net`` to ``in_data[497]``), not
  located; no opens; route-6b had 23.

A DRC run (``--only drc -j 6``, its own ``--out``) was started after it
and stopped after about an hour, near window 248 of
1,344, without a result. Not run on route-8: DRC to its end, the routing
rule check and every check of the function and the design; the figures
above are not a sign-off.
