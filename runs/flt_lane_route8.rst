Lane route-8: the tree balanced last, the M5 straps moved
=========================================================

Route-7's sign-off run (runs/flt_lane_route7.rst) left the lane's port
registers up to 130.1 ps from their mean at SS, its VSS drop at 0.505%
against 0.5%, and the router's last violations beside two supply via
stacks and the mask SRAM's edge. Route-8 changes the tree stage and the
M5 strap offset for these causes. The probe scripts named here are not
part of the flow.

Causes
------

Clock. Register clock arrivals grouped by the clock gate above each
register (probe ``clk_groups``, the flow's libraries, the first corner of
the session, ps), on route-7's tree database with placement parasitics
and on its final database with the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - tree (4_1_cts)
     - routed (6_final)
   * - all registers
     - 2,639
     - 347.3
     - 461.9
   * - ``u_gate_s6``
     - 103
     - 399.3
     - 565.4
   * - ``u_gate_s2``
     - 131
     - 394.7
     - 527.1
   * - ``u_gate_s3``
     - 12
     - 381.4
     - 484.7
   * - ``u_gate_s5``
     - 141
     - 326.6
     - 429.6
   * - ``u_gate_s3_profile``
     - 276
     - 324.2
     - 439.1

The tree stage's own balance report (``cts_balance.txt`` of route-7)
read the registers from 315.1 to 363.1 ps after the balance, so the late
groups were made after it: the stage split the wide leaves and hung each
SRAM's clock buffer on the tree after balancing. Four of the six SRAM
buffers (both rule and both bucket SRAMs) took one net,
``delaynet_2_core_clk``, 55 to 81 um away (``cts_sram_clocks.txt``),
since the choice counted 1 ps for every 2 um; the s6 and s3 gates hang
from that net (probe ``lane_gate_up``), and three of the 17 leaf splits
are in s2's tree (probe ``lane_reg_up``). Routed, these groups went
further out (s6 +103.5 ps from the mean). The port registers of STA's
event words (``evt_data[28]``, ``evt_data[59]``, the latter sign-off's
worst at 130.1 ps) are s6's, below ``delaynet_2_core_clk``.

Supply and router. The M5 strap pairs (5.376 um pitch, offset 1.524 um)
put one pair (x = 24.1 um) into the 8.9 um hash and tag column between
the rule SRAMs, whose rails then ran 5.3 um to the column's west end;
sign-off's worst VSS drop, 3.54 mV (0.505%), is there, at (19.28, 143.10)
on the top row, falling to 2.66 mV at x = 21.2 um (its voltage map). In
the bucket column (65.2 to 89.2 um) two pairs stood 1.9 and 0.3 um from
the column's edges. Route-7's base route kept its last 2 violations, and
its ECO route its last 8, beside the via stacks of the pairs at x = 67.1
um (y = 53.7 to 58.3 um) and 24.1 um, and at the mask SRAM's west edge
(73.6 um, 0.8 um from the pair at 72.5 um).

Changes
-------

- flow/cts.tcl: a level's balance of its register groups runs last in
  the tree stage, after the wide leaves are split and the SRAM buffers
  hung, so that it balances the tree that is routed. The top's balance
  splits its own leaves before balancing, so for it the order changes
  only what the flow's later split and the SRAM step (none at the top)
  do.
- ``CTS_SRAM_PS_PER_UM = 1.0`` for the lane: the SRAM buffer's net is
  chosen with 1 ps of cost for every um, as the balance counts distance.
  The flow's default stays at 1 ps for every 2 um, so that STA, whose
  route-5 passes sign-off, builds as before.
- ``M5_STRAP_OFFSET = 3.216`` for the lane: two pairs in the hash and tag
  column (20.4 and 25.8 um, 1.6 um from its edges), four in the bucket
  column (68.8 to 84.9 um, 3.6 and 4.0 um from its edges), and none on
  the mask SRAM's halo edge. The bucket column loses one of its five
  pairs, so its rails run up to 4 um to a strap.

A balance after global routing, tried by probe
----------------------------------------------

The top's groups are balanced again after global routing (route-8 of the
top, runs/ifw_top_route8.rst). For the lane, probe
``lane_route_balance`` ran the lane's own balance (moves of gates and
leaf buffers onto other nets of the tree within 25 um) once more on
route-8's tree database after a global route, on its parasitics, each
refresh after an incremental route (two threads). It moved 4 gates and 51
leaves, and did not help: register arrivals at SS with the global
route's parasitics went from 301.6 to 471.8 ps (mean 372.6) to 311.4 to
458.8 ps (mean 376.7); the late groups stayed late (``u_gate_s2`` 441.7
to 414.1 ps, ``u_gate_s4`` 434.4 to 441.1, ``u_gate_s6`` 401.1 to
405.5), the table words' groups spread from within 5 ps to within 33 ps
of their means, and hold at SS went from -64.5 to -92.6 ps before
repair. Moves within 25 um cannot bring a gated group 60 to 90 ps
earlier: the gates already hang from the free tree's leaf nets, below
which a gate and its own subtree add their delay. So it is not in the
flow. A lane tree with a tap per gate near the root and delay chains to
one target, as the top has, is the next change to try.

Trial r8: both changes
----------------------

Trial r8 ran the flow of e7abd0a and 4681855 (the tree stage and the strap
offset above) from the floorplan in a build folder of its own
(``build/flt_lane_r8``, seven threads), beside the top's route-8, which
uses route-7's views. A first start balanced the SRAM buffers back onto
the registers' mean (the balance counted SRAM clock pins as registers:
hold -326.2 ps at SS before repair, three SRAM buffers moved, one onto
another SRAM's clock net); it was stopped at global routing, and the
balance now leaves SRAM pins and nets out.

The tree, before repair, placement parasitics: the balance's report read
the registers from 296.0 to 367.8 ps (mean 338.7), and probe
``clk_groups`` on the tree database read ``u_gate_s6`` at 340.1 ps
(route-7 399.3) against a mean of 332.6 ps, ``u_gate_s2`` at 363.7 (route-7
394.7), ``u_gate_s3`` at 361.3 (381.4) and ``u_gate_s5`` at 312.1 (326.6):
all registers from 283.7 to 372.8 ps (route-7 313.6 to 424.3). The SRAM
buffers still took nets 48 to 59 um away for three of the SRAMs, since no
nearer net arrives near their target, and the bucket pair's east SRAM took
the west one's clock net (26 um). After the tree's repair: setup +38.5 ps,
hold +15.4 / +14.0 ps.

Global routing: 489 overflow in the first route (route-7 373), more of it
in the band between the crossbar and the bucket column and at the hash
and tag column's foot; after repair at global route setup +2.9 ps and
hold +11.5 / +2.0 ps (route-7 +15.4 ps and +0.7 / -19.4 ps).

The detailed route converged far worse than route-7's, violations after
each iteration (route-7's in brackets):

::

   24,445 (21,460)  11,550 (9,223)  9,954 (8,013)  5,191 (3,228)
    3,952 (2,494)    3,409 (1,915)  2,997 (1,318)  2,837 (1,026)
    2,412 (843)      2,111 (606)

The tenth iteration's report put 1,359 of its 1,540 listed violations in
x = 54 to 78 um, y = 36 to 66 um, the corridor between the mask SRAM's
top (47.9 um) and the bucket pair's west SRAM (from 59.6 um, east edge
64.2 um), where route-7 kept its last violations too, and 173 in the hash
and tag column's foot (x = 18 to 30 um, y = 72 to 84 um); 715 of them
end-of-line keep-outs and 348 shorts, on M2 to M5. The trial was stopped
after the tenth iteration, since it would not have reached route-7's
result. Which of the two changes made the difference was not separated
by it: the straps are back at 1.524 um, and trial r8b runs the tree stage
alone from the floorplan (``build/flt_lane_r8b``, seven threads).

Trial r8b: the tree stage alone
-------------------------------

Trial r8b runs the flow of f5680ec (route-8's tree stage, the straps back
at 1.524 um) from the floorplan in ``build/flt_lane_r8b`` (seven threads).

- The tree: the balance read the registers from 311.8 to 379.5 ps
  before and 312.6 to 370.0 ps after it (mean 337.0 ps; it moved the s3
  gate onto an earlier net); after the tree's repair setup +42.9 ps and
  hold +15.6 / +14.0 ps.
- Global routing: 382 overflow in the first route (route-7 373, r8 489);
  after repair at global route setup -64.2 ps (one endpoint), hold +1.9
  / -2.8 ps, 23 slew pins.
- Detailed route, violations after each iteration: 22,244, 8,569, 7,843,
  2,940, 1,725, 1,317, 916, 781, 731, 628, 499, 304, 156, 134, 107, 99,
  47, 47, 39, 31, 29, 28 and 28 at the 22nd (route-7: 2). The 28 stand
  where route-7's 2 and 8 stood: beside the supply via stacks of the
  strap pairs at x = 67.2 um (y = 53.4 to 57.2 um) and 72.5 um (y = 47.5
  to 57.2 um), at 24.1 um in the hash and tag column, and at the bucket
  pair's west SRAM's east edge (x = 63.4 to 64.4 um, y = 54.6 to 60.6
  um), with 6 shorts on M3 and M4.
- Routed and extracted, before the ECO stage: setup -31.5 ps (one
  endpoint, the input ``in_id[27]`` into ``s0_id[27]``), hold +5.4 /
  -6.7 ps, 40 slew pins (route-7: +38.5 ps, -2.0 / -10.7 ps, 17).
- The ECO stage repaired (48 buffers in 55 nets, 51 hold buffers; 106
  cells placed, 211 nets changed) and routed the block again: 22,932,
  8,389, 7,606, 2,402, 1,705, 1,412, 1,041, 845, 743, 588, 313, 169, 169,
  144, 139, 133, 85, 80, 39, 22, 21 and 4 at its 22nd (route-7's ECO
  route: 8), 100 minutes. The 4: M2 spacing at (17.80, 78.83) beside the
  rule pair's west SRAM, M3 spacing at (60.59, 59.60) at the bucket
  pair's west SRAM, and an M3 spacing and an M3 short beside the strap
  via stack at x = 67.2 um.
- After final, with the flow's extraction: setup -217.9 ps (TNS -381.7
  ps; ``scan_in[2]`` into ``s2_len[10]``'s scan input, whose pin reads
  817 ps of slew), hold +13.4 / +13.0 ps, 48 pins over the slew limit
  (route-7 after its ECO stage: +30.8 ps, 25 pins). Not examined further
  and not signed off; the layout stays in
  ``build/flt_lane_r8b``.

So the tree stage's change leaves the router's failure places where they
were, and they are the strap pairs' via stacks in the narrow columns and
the corridor beside the SRAMs: the straps' positions there are the lever,
but r8's offset (pairs at 63.4 and 68.8 um in that corridor instead of
67.1 and 72.5 um) made the corridor worse, for a reason not found. A
local change (no strap pair within a set distance of an SRAM's halo edge)
is not written.
