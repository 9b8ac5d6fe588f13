Run full-4: every level from an empty cache, the top included
=============================================================

The machine was replaced before this run and ``build/`` started empty.
The partitions and their views were built first (from 04:04 on
2026-12-29); the revisions, the sign-off runs and the top from 15:21 the
same day, on the same build cache. Full-4 builds the committed flow of 52c7506 (the RTL of d85e032, the ECO
stage of 30b5c4f) at each level's pinned thread count (lane 7, STA 6,
top 8): both partitions, both revisions, and then the top on the
partitions' new views. Each figure below is read from the flow's reports
under ``build/<level>/reports`` or from the named sign-off run's
``report.json`` and log.

The partitions
--------------

Both partitions repeat full-3 (runs/full_3.rst). The lane's layout
picture is byte for byte full-3's (runs/flt_lane_full3_final.png), and so
is STA's (runs/sta_stats_full3_final.png).

- ``flt_lane``: global route overflow 360, setup -21.4 ps and hold -4.7 /
  +1.4 ps after the repair at global routing, 51 violations after the
  base route's 22 iterations; the ECO stage kept 405 of 472 clock wires,
  its route ended with 3 M4 violations, and its clock report gives the
  same figures as full-3's (insertion mean 338.5 / 337.1 ps at SS before
  and after, port registers' spread 96.5 ps both). Final: setup -12.4 ps,
  hold +16.9 / +11.4 ps.
- ``sta_stats``: no overflow; setup -21.9 to +4.8 ps in the repair at
  global routing. The detailed router's counts per iteration differ from
  full-3's (23,938, 4,498, 3,871, 171, 10, 1, 1, 0 against 18,235, 4,234,
  3,633, 158, 4, 1, 1, 0) and end at 0 in the same eight iterations;
  the final figures are full-3's to the tenth of a picosecond (setup +0.9
  ps, hold +15.6 / +6.6 ps). Why the first iteration differs at the same
  thread count was not looked into.

Sign-off:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - what is open or failed
   * - ``signoff run signoff/sta_stats.toml -j 3``
     - SIGNOFF PASS, 29 checks
     - nothing; record within its figures (setup +0.9 ps, hold +3.0 ps)
   * - ``signoff run signoff/flt_lane.toml -j 4``
     - SIGNOFF OPEN, 23 checks pass
     - routing (3 M4), DRC (2 markers of M4.S.1 at 67.31, 52.94 um),
       slack (setup -12.4 ps, hold -0.9 ps at SS), clocks (96.5 ps
       port spread, 13 clock pins at 75.3 ps), electrical (139 slew
       pins), record; all on signoff/pending with full-3's figures
   * - ``signoff run signoff/flt_lane.toml -j 4 --record``
     - SIGNOFF FAIL, 23 checks pass
     - record wrote the lane's 15 figures to runs/signoff.csv (cell area
       3,281.9 um2, 5,959 bench cycles), and failed only on its pending
       row, which had nothing left to hold; the row was removed

Full-3 and full-4 give the lane the same figures twice, so the record now
holds them. The lane is open, not failed, only because each of its
misses is on signoff/pending; none of them is met.

The revisions
-------------

``make eco-layout ECO=eco1`` on the lane of this run: the stage's route
went 23,620, 4,173, 2,590 ... 2, 1, 1, 0 over its 22 iterations and
ended with no violation; 404 of 472 clock wires kept, insertion mean
337.1 / 338.6 ps at SS (base / revision), port spread 96.5 / 98.4 ps,
the largest change at one base register 4.4 ps
(``u_table_path.g_word[2].group_word[20]``). Final: setup -16.8 ps
(TNS -50.4 ps), hold +19.6 / +13.3 ps, 113 slew pins in the flow's
report. These are full-3's figures.

Its sign-off run (``signoff run signoff/flt_lane-eco1.toml -j 3``):
SIGNOFF FAIL, 24 checks pass, frozen (68 cells added, 1 removed, 2
resized, 0.248% of the cells changed; the clock tree within its one
allowed change), LVS, routing's own items, DRC (36 windows), IR
(0.355%), equiv, bench, gatesim and mutants among them. It failed only
on two rows of signoff/pending that had nothing left to hold: the
routing and LVS rows of layout c (the stage of b8c72a8 on r15), whose
router violations and short this layout does not have. Those rows are
removed. Open:

- slack: setup -16.8 ps at SS on 3 of 6,413 endpoints
  (``u_table_path.access_table[1]`` to ``g_word[2].group_word[20]``, the
  base register whose clock the stage moved most), and output setup
  -40.0 ps on ``vrd_data[5]``, which the base lane meets: the path runs
  from ``vrd_data[5]_reg`` through ``eco1_37``, an INVx1 that the patch
  adds, driving 30.7 fF at 400 ps of slew. The stage's repair did not
  size it; hold +0.3 ps.
- electrical: 113 slew pins at SS (worst ``_27654_/C`` 0.588 ns, the
  base lane's worst pin), 107 at TT, 104 at FF.
- clocks: port registers up to 98.4 ps from their mean at SS (base 96.5
  ps), 84.3 at TT, 75.7 at FF; 15 clock pins up to 73.4 ps of slew at TT.
- record: no row for the revision in runs/signoff.csv.

The sign-off run counts 20,030 nets routed again: the stage keeps the
clock nets' wires and routes the other signal nets again on their
guides (the README's open items say why).

``make eco-layout ECO=eco2`` on STA of this run: the stage's route went
25,832, 4,513, 3,649, 130, 6, 1, 1, 0 over eight iterations (full-3's
stage: 20,536 to 0 in 8); 864 of 1,527 clock wires kept exactly (661
changed by the router, 2 leaves routed again), insertion mean 335.7 /
336.3 ps at SS (base / revision), port spread 35.7 / 35.4 ps, the
largest change at one base register 2.5 ps
(``u_log.g_lane[0].u_fifo.g_entry[1].data_q[51]``). Final: setup +27.8
ps, hold +20.5 / +12.6 ps, no slew pin; full-3's figures again.

Its sign-off run (``signoff run signoff/sta_stats-eco2.toml -j 6``):
SIGNOFF FAIL, 28 checks pass (frozen with 86 cells added, 3 removed,
0.200% of the cells changed; slack with setup +27.8 ps and hold +11.4 ps;
routing's own items with no router violation; LVS, DRC, IR 0.277%,
equiv, bench, gatesim, mutants). It failed only on the pending row of
layout b's two M2 spacings, which this layout does not have, and left
record open (no row for the revision). Both rows were removed and a
second whole run with ``--record`` made on the same database:

``SIGNOFF PASS sta_stats-eco2: 29 passed``, with its 16 figures written
to runs/signoff.csv (record itself not applicable in the run that
writes). ``sta_stats-eco2`` is the first revision with SIGNOFF PASS.

The revisions' tops were not built: they take the base top's routed
database, which this run does not have yet.

The top
-------

``make LEVEL=ifw_top gds views`` on full-4's partition views, eight
threads, started as soon as both partitions' views existed. Figures from
the flow's reports under ``build/ifw_top/reports``:

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
   * - placement, ideal clocks
     - -43.8 / -43.8
     - +12.4 / -3.3
   * - clock tree and its repair (trunk target 600.6 ps)
     - -17.1 / -17.1
     - +12.4 / +7.9
   * - first global route, before the balance
     - -147.9 / -59,396.9
     - -66.7 / -120.0
   * - after the balance
     - -182.6 / -31,974.0
     - -61.5 / -120.0
   * - the route phase, before repair
     - -458.3 / -115,798.4
     - -35.8 / -77.1

The balance set its target to 707.6 ps at SS, the floor of the port
control fence's gate ``u_port0.u_second_gate.u_icg`` (the partitions'
mean 649.2 ps), as in route-12 (757.7 ps, the same gate) and unlike
full-2 (728.2 ps, STA's tap). Neither global route overflowed. In the
repair at global routing the slew repair took 1,199 violations (1,692
buffers, 273 resized) in its first pass and 140 in its second (171
buffers), leaving 38 before its third. At 20:45, five and a half
hours after the top started (15:22), the repair was still running; a
stack sample of the process at 19:20 found it in the hold repair, in
``rsz::RepairHold::makeHoldDelay``, updating the incremental global
route for the buffer it was adding. The run was stopped there, unfinished. The
top has no routed database from this run; its database up to the clock
balance (``5_0_clock_balance.odb``) and every earlier stage stay in the
build cache, keyed on their inputs' content. Placement picture:
runs/ifw_top_full4_place.png (the flow's picture of ``3_place.odb``: STA
and the four lanes in a row, the ingress band below).

The revisions' pictures are byte for byte full-3's
(runs/flt_lane-eco1_full3_final.png, runs/sta_stats-eco2_full3_final.png).
