Partitions on the closure flow (run route-4)
============================================

Both partitions were rebuilt on the RTL of 4faf9c8 with the closure flow
of commits 2280889 to 6794992 (``make LEVEL=<level> gds views``, six
threads each), which changed for them:

- Scan enable by region (``flow/scan_stitch.tcl``): placement's repair
  tree on ``scan_en`` is taken down and rebuilt as one BUFx4f for each
  group of at most 24 SE pins, the groups found by halving the pins'
  spread. Lane: 74 buffers removed, 128 placed for 2,659 pins; STA: 219
  removed, 512 placed for 7,930 pins. In full-1, 31 of STA's SE and SI
  pins read 0.34 ns of slew against 0.32 after routing.
- Wide clock leaves split (``flow/cts.tcl``): a leaf whose registers
  spread wider than the cluster diameter (40 um) is split across its
  longer side onto a copy of its buffer. Lane 28 leaves, STA 2. In
  full-1, one BUFx12 of the lane's ``s4_clk`` group reached registers
  80 um apart and 54 clock pins read 147 ps of slew.
- Repair with 20% slew margin (10% before; full-1 left 149 of the lane's
  pins over 0.32 ns after routing) and, in the partitions, 14 ps of hold
  margin (8 ps before), since hold inside a partition can read 4 to 6 ps
  worse in flat timing.
- The lane's global route cuts M5 and M6 by 5% instead of 25%: no cell
  pin is on either, and the reserved M6 tracks are obstructions of their
  own. A trial on the tree database took the overflow from 2,789 to 363
  with 10% and 316 with 5% on M5 and M6 and 10% on M4.
- Extraction with the platform's cut resistances (``flow/extract.tcl``),
  as sign-off extracts, and an ECO stage on the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - ``flt_lane``
     - ``sta_stats``
   * - cells after the tree and repair
     - 28,347 (50.65%)
     - 42,450 (55.89%)
   * - after the tree, placement parasitics: setup / hold SS / hold FF (ps)
     - +11.5 / +14.5 / +14.0
     - +13.0 / +8.5 / +8.0
   * - global route overflow
     - 388
     - 0
   * - global route and repair: setup / hold SS / hold FF (ps)
     - -26.9 / +27.2 / +3.5
     - +11.6 / +29.5 / +13.0
   * - detailed route
     - 38 violations after 20 iterations
     - 0 after 5 iterations
   * - routed and extracted, before the ECO stage: setup / hold SS / hold FF (ps)
     - -12.8 (TNS -17.6) / +19.0 / +3.1
     - +13.7 / +25.2 / +8.0
   * - ECO stage repair
     - 61 buffers on 72 nets (slew), 14 setup endpoints, 83 hold buffers;
       161 cells placed, 328 nets with new guides
     - 27 buffers on 16 nets (slew), 2 resized, 35 hold buffers; 64 cells
       placed, 122 nets with new guides

In full-1 the same figures at sign-off were: lane setup -18.3 ps and hold
-5.8 ps at FF, STA setup -3.0 ps.

The stages' stamps were renewed without a rerun for script changes made
while the run went on that do not act on a partition (the top's place and
route hooks, which are empty for a partition, and the rule of which fences
repair buffers may join; STA has no fence). STA's detailed-route script
was also changed while its route ran, and OpenROAD stopped after
``write_db`` on a line of the new file; the database was kept after a
check that 40,914 of its 40,915 signal nets are wired (the other has no
load) and that the route's last iteration had no violation.

The ECO stages then route every signal net again (runs/eco.rst). From
the routed database's own guides the lane's reroute counted 79,461 and
76,401 violations in its first two iterations, against 26,816 and 12,890
in its first route, and was stopped; with a new global route first it
went 10,124, 4,021, 2,824 and down to 18 after its twentieth iteration.

The lane after its ECO stage (fill, extraction with the cut resistances,
the flow's own timing):

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO stage
     - after it
   * - setup at SS (ps)
     - -12.8 (TNS -17.6)
     - +3.7
   * - hold at SS / FF (ps)
     - +19.0 / +3.1
     - +10.8 / -32.3 (TNS -273.9)
   * - router violations
     - 38
     - 18 (6 end-of-line keep-out, 6 metal spacing, 4 shorts, 2 cut and
       end-of-line spacing)
   * - pins over the 0.32 ns slew limit at SS
     - --
     - about 30, worst ``s0_seq[0]_reg/D`` at 0.61 ns

The repair was made on the first route's wires, and the reroute laid new
ones: the worst hold paths are inside the table path's fence
(``u_table_path.g_word[2].group_word[8]_reg`` to
``u_table_path.rdb_data[8]_reg``, -32.3 ps), and the slew misses sit on
nets that the reroute lengthened. A stage that reroutes everything cannot
keep its own repair; it needs the routing of only the changed nets, which
failed here (runs/eco.rst), or a second round of repair on the new wires.
The lane's sign-off run on that database (``signoff run
signoff/flt_lane.toml -j 6``) failed routing, LVS and record and left
slack, clocks and electrical open (23 checks passed); its figures are in
the column "ECO stage on" below. Gate-level simulation passed on the final
netlist with the lane's new assertion arming.

STA's ECO stage (27 slew buffers, 35 hold buffers, a new global route and
a reroute of every net) routed clean, but its final timing read setup
-18.4 ps (TNS -50.6) and hold -14.2 ps at FF, against +13.7 and +8.0 on
the first route: the reroute undid the repair here too. The stage now
repairs nothing unless ``ECO_REPAIR=1`` is given. Passed through the
stage that way, the databases first lost the router's patches to its
extraction (runs/eco.rst); the stage now copies the routed database, and
both partitions' final databases, views and sign-off runs are of their
first route:

::

   SIGNOFF FAIL sta_stats (not signed off): 27 passed; failed: slack, electrical
   (both only on their pending rows from full-1, which nothing fails any more)
   figures: ... synth_cells=37886 cell_area_um2=6479.4 power_mw=48.687
            setup_slack_ns=0.013716 hold_slack_ns=0.008024

   SIGNOFF FAIL flt_lane (not signed off): 22 passed; failed: drc;
   open: routing, lvs, slack, clocks, electrical, record
   figures: ... synth_cells=24708 cell_area_um2=3216.9 power_mw=31.971
            setup_slack_ns=-0.012755 hold_slack_ns=0.00307

.. list-table::
   :header-rows: 1

   * - check
     - ``flt_lane`` full-1
     - ``flt_lane`` route-4, ECO stage on
     - ``flt_lane`` route-4
     - ``sta_stats`` route-4
   * - slack
     - setup -18.3 ps, hold -5.8 ps at FF
     - setup +3.7 ps, hold -32.3 ps at FF
     - setup -12.8 ps (3 endpoints), hold +3.1 ps
     - pass: setup +13.7 ps, hold +8.0 ps
   * - clocks
     - clock-pin slew 147 ps (54 pins), port skew 82 ps
     - clock-pin slew passes, port skew 78.8 ps
     - clock-pin slew 77 ps (16 pins), port skew 78.9 ps
     - pass
   * - electrical
     - 149 pins over 0.32 ns
     - 27 pins, worst 0.61 ns
     - 96 pins, worst 0.74 ns
     - pass (31 scan pins over in full-1)
   * - routing, lvs
     - pass
     - 18 router violations, 2 LVS shorts
     - 38 router violations, 3 LVS shorts
     - pass
   * - drc
     - pass
     - pass
     - 2 hits of M4.S.1
     - pass
   * - ir
     - 0.473%
     - pass
     - pass
     - pass

STA's two pending rows were removed, and a whole run with ``--record``
on the same database (``signoff run signoff/sta_stats.toml -j 12
--record``, commit d1e8e2e) passed:

::

   SIGNOFF PASS sta_stats: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=37886 die_area_um2=18568 cell_area_um2=6479.4 power_mw=48.687
            setup_slack_ns=0.013716 hold_slack_ns=0.008024 timed_endpoints=32626

Its figures are now STA's row in runs/signoff.csv. It is one run on the
build's database, not ``make signoff`` from a clean checkout.

The layouts of route-4's final databases (the first route, passed through
the stage):

.. image:: flt_lane_route4_final.png

.. image:: sta_stats_route4_final.png
