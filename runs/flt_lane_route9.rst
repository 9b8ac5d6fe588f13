Lane route-9: the strap offset, the tree's legalisation and the ECO's parasitics
================================================================================

Route-7's sign-off run (runs/flt_lane_route7.rst) and the trials of
route-8 (runs/flt_lane_route8.rst) left the lane with its late gated
groups (port registers up to 130.1 ps from their mean), slew misses after
the ECO stage's route, the VSS drop at 0.505% against 0.5% and the
router's last violations beside supply via stacks. This record holds the
causes found on those databases by probes, the changes that followed and
the trials that ran them. The probe scripts named here are not part of
the flow.

Causes
------

ECO stage, parasitics of the nets that it makes. The stage read the
extraction alone (``read_spef``), so a net that repair made had no wire
at all and a net that it split kept its whole old wire. Probe
``eco_paras`` on trial r8b's routed database and its extraction: a
buffer put 48 um from its load read 0 fF of wire on its new net with the
extraction alone, and 8.3 fF when placement estimates were made first
and the extraction read over them (the unchanged net beside it kept its
extracted 15.4 fF in both). r8b's ECO stage had put HB4xp67 delay cells on
such nets, and its final timing read 817 ps of slew at a scan input.

Supply, the hash and tag column. Route-7's supply wiring has 18 VSS via
stacks (M2 to M5) at the column's west pair, the band's rows only,
against 175 for VDD: the pair's VSS strap (centre 18.732 um, 0.12 um
wide) stands beside the rows, which start at 18.81 um, and its VDD strap
(18.924 um) over them. The column's VSS rails were fed from the pair at
24.1 um alone, 5.3 um from their west end, where sign-off read the lane's
worst VSS drop (0.505%, at 19.28, 143.10 um).

Clock, legalisation after the balance. The tree stage balanced its
register groups and then legalised the tree's cells. Probe ``cts_legal``
ran the tree stage on r8b's scan database and read the groups (SS,
placement parasitics) before and after that legalisation: s2 344.5 to
394.7 ps, s6 361.1 to 397.5, s4 333.6 to 358.1 and s3 352.9 to 378.2,
against a mean of about 340 ps, after a balance that had left every group
within 15 ps of it. Routed (r8b, before its ECO stage), s6 and s2 stood
78 and 54 ps after the mean of 426.4 ps.

Clock, the s6 gate's wire. On trial r10's tree (legalised first), s6
still stood at 379.7 ps against a mean of 331.2 (probe ``clk_groups``). Its
gate hangs on ``delaynet_2_core_clk``, whose driver is 48.6 um away, at
237.7 ps; ``clknet_leaf_0_core_clk`` (49.6 um away, 187.1 ps) would bring
the group to about 337 ps. The balance weighed a move's wire (1 ps per um)
but not the wire that the gate hangs on now, so every earlier net lost to
standing still (probe ``gate_s6``).

Router and overflow, where they sit. Trial r12's detailed route kept
692 violations after its tenth iteration (``route_drc.rpt-10.rpt``), 470
of them in x = 60 to 72 um, y = 42 to 60 um (the band's east end, between
the bucket pair's west SRAM and the mask SRAM) and 202 in x = 18 to 30
um, y = 72 to 84 um (the foot of the hash and tag column); the first
global route's overflow lies at the same two places and over the rule
pair's east SRAM beside the column (route-7, r8b and r12 alike). Probe
``lane_cross`` counted, on r12's placement, the nets by the regions of
their cell pins: 580 nets join the hash and tag column (8.9 um wide) to
the band or the crossbar below it, 298 join it to the bucket column, and
each rule SRAM has 87 nets to the bucket column and 167 to the column
that its pins face. All of them leave the column through its foot or
over the rule and bucket SRAMs, where only M5 and two thirds of M6 are
the lane's; the column's own vertical tracks (M3 and M5 over 8.9 um, a
few hundred) are fewer than the nets that must pass its foot. This is the
floorplan's: the hash and tag logic between the rule SRAMs exchanges
most of its signals with the crossbar and the bucket logic. Not changed
in this record.

Changes
-------

- flow/eco.tcl: ``estimate_parasitics -placement`` before ``read_spef``,
  so that the nets that the edits make or change are estimated from their
  pins and the others keep the extraction.
- flt_lane.mk: ``M5_STRAP_OFFSET`` 1.716 um (0.192 um, one strap and its
  spacing, further east), so that both straps of the column's west pair
  stand over the rows.
- flow/cts.tcl: ``CTS_LEGALIZE_FIRST = 1`` (the lane) legalises the tree's
  cells before the balance, which only moves inputs onto other nets.
- flow/clock_balance.tcl: a move is weighed against the wire that the unit
  hangs on now, and a level may let gates reach further than 25 um
  (``CTS_BALANCE_GATE_REACH_UM``, 60 for the lane).

Trials
------

All from r9's floorplan and placement (the strap offset of 1.716 um) but
r8c, each in a build folder of its own (``build/flt_lane_<trial>``).

Trial r8c: r8b's ECO stage again, with the estimates under the
extraction (flow of b99e6ff, seven threads, from r8b's routed database).
The stage repaired 58 slew misses (47 buffers in 54 nets) and 49 hold
endpoints (49 buffers), placed 103 cells and changed 208 nets; its route
ended with 11 violations after the 22nd iteration (r8b's own ECO route: 4).
Final, the flow's extraction: setup -156.1 ps (``in_id[25]`` into
``s0_id[25]``), hold +14.8 / +11.2 ps, 28 pins over the slew limit, the
worst ``input2964/A`` at 611.5 ps behind ``hold9088`` (HB4xp67). Probe
``eco_hold_place`` ran the stage's hold repair alone on the same
database: it puts each new cell midway along the net (``in_id[25]``'s at
32.2, 45.1 um, between the port at 39.4, 0.2 and its buffer at 25.0, 89.6).
Probe ``eco_pre_route`` ran the stage up to its route with a second
``repair_design`` after the legalisation: on the estimates it found 5 slew
misses and none on those nets, so that second repair is not in the flow;
the stage's hold repair now takes no HB delay cells instead
(``ECO_HOLD_DONT_USE``, 5e43982). Not signed off.

Trial r9: the strap offset and the stage's estimates (flow of b99e6ff,
from synthesis). Tree: the balance read 311.4 to 373.6 ps before the
legalisation. First global route 404 overflow; after repair setup +13.9
ps, hold +36.8 / +11.6 ps. Detailed route, violations after each
iteration: 21,908, 8,946, 8,027, 3,481, 2,382, 1,915, 1,709, 1,435 and
1,243 (route-7: 843 after the ninth); stopped there, since r12 carries
the same floorplan and placement on.

Trial r10: the tree legalised before the balance (r9's scan database).
The balance read 302.8 to 395.9 ps after it (mean 331.2), s6 379.7 ps
(probe ``clk_groups``); first global route 341 overflow, after repair setup
+11.9 ps, hold +37.3 / +10.5 ps. Stopped at global routing.

Trial r11: r10 with gates reaching 60 um: the balance made the same
moves as r10's, since the cost of the s6 gate's present wire was not
counted (above). Stopped at global routing.

Trial r12: both balance changes, gates reaching 60 um (the flow of
10ba5fc and 5e43982), from r9's scan database, seven threads. The
balance moved the s6 gate onto ``clknet_leaf_0_core_clk`` (49.6 um) and
34 leaves; at the tree every gated group stands within 22 ps of the
mean of 329 ps (s6 342.7 ps, route-7 399.3 against 347.3). First global
route 324 overflow; after repair setup +10.8 ps, hold +37.1 / +2.4 ps.
Detailed route: 21,647, 8,858, 7,567, 3,602, 2,432, 1,880, 1,779, 1,666,
1,463, 1,231, 692, 575, 463, 348, 267, 241, 145, 144, 121, 73, 38, 27 and
27 after the 22nd iteration (route-7: 2); all but two of the 27 in x =
60.7 to 69.8 um, y = 46 to 60 um, at the via stacks of the strap pairs at
x = 62.0 and 67.4 um in the band's east end. Routed and extracted, before
the ECO stage: setup +11.5 ps, hold +34.3 / -3.7 ps (one endpoint at FF),
89 pins over the slew limit. Register clock arrivals routed (probe
``clk_groups``, the routed database and the stage's extraction, SS):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - r8b routed, mean / max (ps)
     - r12 routed, mean / max (ps)
   * - all registers
     - 2,639
     - 426.4 / 550.1
     - 369.9 / 468.1
   * - ``u_gate_s6``
     - 103
     - 504.7 / 550.1
     - 403.6 / 445.3
   * - ``u_gate_s2``
     - 131
     - 480.5 / 526.1
     - 407.2 / 468.1
   * - ``u_gate_s4``
     - 200
     - 429.0 / 449.6
     - 398.6 / 413.2
   * - ``u_gate_s0``
     - 351
     - 440.2 / 486.3
     - 365.8 / 406.7
   * - ``u_gate_s5``
     - 141
     - 388.9 / 398.6
     - 358.1 / 377.5

The late groups are 30 to 37 ps after the mean once routed, against
within 22 ps at the tree: their trees spread across the lane (s6's
registers from x = 1.2 to 87.6 um) and route longer than estimated.

A balance after global routing, by probe. Probe ``lane_route_balance``
(runs/flt_lane_route8.rst) ran the lane's balance, as it stands now, once
more on r12's tree database after a global route, on its parasitics (two
threads): registers from 316.9 to 464.0 ps (mean 362.8) before and 331.7 to
523.2 ps (mean 370.6) after, s6's latest register at 523.2 ps, hold at FF
-51.3 to -65.9 ps before repair. Not in the flow.

Trial r13: r12 with clock gates cloned at 40 um (4c66634, its setting on
make's command line), two threads, from r12's scan database. 90 clones,
many with one to four registers; at the tree the balance left the
registers from 298.7 to 379.5 ps (mean 338.0). Probe ``lane_gr_groups``
(the tree database, a global route, its parasitics, groups by the gate
that each clone came from): mean 469.9 ps, 107 ps after r12's, registers
from 391.5 to 524.2 ps. Stopped at global routing.

Trial r14: r12 with gates cloned at 70 um, to the tree. 31 clones; the
balance moved 11 gates and 24 leaves and left the registers from 266.0 to
355.6 ps (mean 307.1). Probe ``lane_gr_groups``, against r12's tree with
the same probe (SS, global route parasitics, group mean less the mean of
all registers / latest register, ps):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - r12
     - r14
   * - all registers (mean, range)
     - 2,639
     - 362.8, 316.9 to 464.0
     - 330.4, 288.1 to 397.1
   * - ``u_gate_s2``
     - 131
     - +43.4 / 464.0
     - +1.8 / 372.8
   * - ``u_gate_s6``
     - 103
     - +36.2 / 443.3
     - +25.2 / 393.6
   * - ``u_gate_s4``
     - 200
     - +32.3 / 405.8
     - +11.8 / 397.1
   * - ``u_gate_s3``
     - 12
     - +21.5 / 394.0
     - -6.1 / 342.8
   * - ``u_gate_s1``
     - 256
     - -14.0 / 359.0
     - -17.6 / 340.2

Hold before repair read -10.0 / -18.6 ps (r12 -15.8 / -51.3). The
lane's flow takes the cloning at 70 um (a15bc8e); r14 went no further
than its tree, and no full run has it yet.

r12's ECO stage repaired 72 slew misses (67 buffers in 69 nets) and 52 hold
endpoints (42 buffers, no HB cell), placed 120 cells and changed 245
nets; its route: 21,048, 8,656, 7,324, 3,250, 2,565, 2,289, 1,856, 1,572,
1,224, 973, 650, 537, 416, 329, 277, 246, 182, 216, 159, 145, 130, 97 and 30
after the 22nd iteration (r8b's: 4). Final, the flow's extraction: setup
+3.0 ps, hold +33.3 / +12.0 ps, 29 pins over the slew limit, the worst
twelve on one net (``net8880``, 74.9 fF, from ``wire8881`` at 65.9, 81.5
um to majority gates at x = 24 to 38 um), whose loads read 327 ps
before the stage and 1.09 ns after its route. Its layout stays in
``build/flt_lane_r12``.

Sign-off run on r12 (a scratch configuration that differs from
signoff/flt_lane.toml only in its three file paths, ``--only
slack,clocks,electrical,ir,parasitics,lvs,routing,drc``, ``-j 10``,
``build/signoff/flt_lane_r12``), against route-7's own run:

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - route-7
   * - slack
     - setup +3.0 ps; hold +1.0 ps at SS, -0.39 ps at FF (``in_data[34]``, 1
       endpoint)
     - setup +38.4 ps, hold +5.1 ps
   * - ir
     - pass: VDD 0.395%, VSS 0.358%, the worst at the select SRAM's
       clock buffer
     - VSS 0.505% against 0.5%
   * - clocks
     - port registers up to 72.7 ps from their mean at SS (18 of 826
       over, ``evt_data[59]``), 68.6 at TT, 66.3 at FF; 23 clock pins at
       up to 84.4 ps of slew at TT (``s2_id[19]``)
     - 130.1 ps (118 over); 10 pins at 85.2 ps
   * - electrical
     - 29 pins over the slew limit at SS (``net8880``'s loads at 1.07 ns)
     - 23 pins
   * - routing, lvs
     - 30 rule violations, 6 shorts, all in x = 56.8 to 67.6 um, y = 49 to
       60 um (the band's east end) but three beside the rule and mask
       SRAMs' edges
     - 8 violations, 2 shorts
   * - drc, parasitics
     - pass (36 of 165 windows)
     - pass

r12 is not the lane's database: the flow has the gate cloning since
(a15bc8e), and the top's route-9 used route-7's views. The ECO stage's
route took the band's east end from 27 to 30 violations and one net's
slew from 327 ps to 1.09 ns; the stage needs a repair of what its own
route made, or a route that keeps the nets it did not change.

Run r15: the committed flow of a15bc8e (the gate cloning at 70 um) from
the floorplan, seven threads, in ``build/flt_lane_r15``. Its floorplan
and placement came out as r12's, its tree as r14's (31 clones, registers
from 266.0 to 355.6 ps at the tree). First global route 386 overflow;
after repair setup +11.8 ps, hold +14.3 / -4.0 ps, 11 pins over the slew
limit. Its detailed route was running when this record was written.
