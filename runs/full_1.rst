make signoff from a clean checkout (run full-1)
===============================================

Run ``full-1`` is ``make signoff`` (scripts/signoff.sh) in a fresh clone
with an empty ``build/`` and an empty HOME: every level from RTL to GDS,
the partitions' views, a whole ``signoff run`` of each level and the
project's own checks. It is the first full pass's run of record: the
partitions' route-3 and the top's route-1 below are its stages.

It ran in two invocations in the same clone:

- At commit ded8778 (started 21:49 UTC): the partitions and the top's
  synthesis. ``flt_lane`` reached GDS and views in 74 minutes and
  ``sta_stats`` in 118. The run was stopped at 23:52, with the top at
  placement, to lower the top's detailed-routing iterations (a trial
  route of the top had not finished its first iteration after 85
  minutes).
- At commit 9f0768f (started 23:53 UTC), which changed only the top's
  settings (``ROUTE_END_ITERATION`` 10 to 0): ``make`` found every
  partition stage and the top's synthesis and floorplan up to date by
  their content stamps, and went on from the top's global placement.
  Before the top's sign-off run began, the clone was brought to commit
  357cc0e, which changed only sign-off configuration (the top's unread
  AHB inputs and its crossings, found by a trial sign-off run of the
  top, and the lane's stale pending rows) and records; ``make`` was not
  invoked again.

Partitions (route-3)
--------------------

Both partitions repeat route-2's stages, with the lane's router now
running to 20 iterations.

.. list-table::
   :header-rows: 1

   * - stage
     - ``flt_lane``
     - ``sta_stats``
   * - tree and repair, placement parasitics: setup / hold SS / hold FF (ps)
     - +20.7 / +8.2 / +8.0
     - +18.4 / +8.0 / +7.4
   * - global route: overflow
     - 3,271 (left to the detailed router)
     - 0
   * - global route and repair: setup / hold SS / hold FF (ps)
     - -2.4 / +8.4 / -5.4
     - +9.3 / +15.1 / +7.5
   * - detailed route
     - 0 violations at its twentieth iteration, 50 minutes
     - 0 violations at its ninth iteration, 100 minutes
   * - routed and extracted, the flow's own timing (ps)
     - -18.3 / +2.6 / -7.5
     - -3.0 / +12.2 / +4.0
   * - mean insertion delay at SS (view)
     - 284.4 ps
     - 267.7 ps

Sign-off, beside the top's build at four jobs each:

::

   SIGNOFF FAIL flt_lane (not signed off): 21 passed; failed: routing, drc, lvs;
     open: slack, clocks, electrical
   SIGNOFF OPEN sta_stats (not signed off): 25 passed; open: slack, electrical

``flt_lane``'s routing, DRC and LVS checks passed every item of their own
(0 router violations, 0 DRC hits on the 36 windows that the deck drew,
no short or open); each failed only on its pending row, which still
named route-2's violations ("nothing fails under the pending row: remove
the row"). The rows were removed after this run; a sign-off run on the
same layout without them was not made in this pass.

What stays open, in signoff/pending:

- ``flt_lane``: setup -18.3 ps at SS (3 endpoints, ``s0_id`` to the
  bucket SRAM's address) and hold -5.8 ps at FF (one endpoint, to the
  bucket SRAM's write data); 54 clock pins with 147 ps of slew at TT
  against 60, and 4 of 829 port registers up to 82 ps from the mean
  against 58.8; 149 pins over the 0.32 ns slew limit at SS (worst
  0.43 ns).
- ``sta_stats``: setup -3.0 ps at SS on one endpoint; 31 scan-enable and
  scan-input pins over the slew limit (worst 0.34 ns).

The lane's clock-slew miss was read in its final database: the leaf net
``clknet_4_14__leaf_s4_clk`` of the ``s4_clk`` gated group, driven by one
BUFx12, reaches 10 registers spread from y = 57 to y = 137 um, so the
tree builder's clustering put registers of the S4 stage above and below
the crossbar on one leaf.

IR drop: ``flt_lane`` 0.473%, ``sta_stats`` 0.409% (each against its
0.5% share). Figures are in build/signoff/NAME/report.json of the run
and within 2% of runs/signoff.csv (the record check passed at both).

Top (route-1)
-------------

The top's build took 125 minutes from global placement to GDS; its
stages are in runs/ifw_top_route.rst. Its sign-off run (eight jobs,
``patience = 3``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure, crossings
     - pass, with the 8 unread AHB inputs under [[allow]] and 6
       [[crossing]] entries (handshake, reset status, interrupt)
   * - size, placement, design, equiv, bench, grid, coverage,
       parasitics, corners, power, rtl, constrained, exceptions, sdc,
       macros, mutants
     - pass
   * - electrical
     - 2,039 pins over the slew limit at SS (worst 2.11 ns), 185 over
       their capacitance limit
   * - slack
     - setup -811.9 ps at SS (859 endpoints), hold -292.5 ps at SS
       (1,105 endpoints); 13 of 30 items pass
   * - clocks
     - port registers up to 231 ps from the mean against 58.8; hclk
       register clock pins up to 955 ps of slew against 60
   * - gatesim
     - the synthesized netlist passes all 12 runs; the final netlist
       fails all 12 from the random starts on ``head_on_even_edge`` in
       lane 1
   * - lvs
     - 1,143 shorts, one of them joining VDD and VSS through signal nets
   * - ir
     - VDD 11.0%, VSS 13.4% against 1.5%
   * - drc
     - 423 hits in 12 rules on 269 of 1,344 windows

The gate-level failure was read in the run's own bench: at the first
core edge lane 1's registered reset read 0 and at the second 1, both
from the random start of the top's synchronizer and reset registers, so
the assertion was armed and then judged heads from the top's logic,
which no reset had set yet. The bench was rebuilt from the same final
netlist with the lane's assertions armed only after four edges of reset
in a row; all 48 runs (12 tests, three random starts and all ones)
passed. The RTL change (commit 4faf9c8) alters synthesis, so it waits
for the next build of the levels.

The run's verdict:

::

   SIGNOFF FAIL ifw_top (not signed off): 19 passed; failed: gatesim, routing,
     ir, drc, lvs, slack, clocks, electrical, levels, record
   figures: ... synth_cells=28075 die_area_um2=1.3055e+05 cell_area_um2=6396.6
     wire_length_um=1.2631e+06 power_mw=191.23 setup_slack_ns=-0.8119
     hold_slack_ns=-0.32834 timed_endpoints=43136

Routing failed on 2,526 shorts, and its rule check had not finished
after 90 minutes (three times its time-out), so it is unjudged; levels
failed since the partitions' runs are not PASS; record failed since
runs/signoff.csv has no row for the top yet. The top's run took 93
minutes.

The project's own checks
------------------------

The second invocation of ``make signoff`` ended at 03:41 UTC, 3 hours 48
minutes after it started (5 hours 52 minutes after the first), with
``11 passed, 7 failed``:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - build of each level, and the top's synthesis (4 items)
     - pass
   * - sign-off of each level (3)
     - fail: verdicts above
   * - reserved M6 tracks in the lane's abstract
     - pass
   * - scan shift on each level's final database (3)
     - pass: lane 8 chains, STA 16, top 21
   * - four-state reset simulation, RTL and final netlists (2)
     - pass
   * - floorplan targets on each final database (3)
     - top pass; lane and STA fail: the check did not follow scan_en
       through the HB delay cells that hold repair put at the port
       (runs/own_checks.rst); fixed since, and on copies of the same
       databases both pass
   * - flat timing
     - fail: setup -1,348.5 ps and hold -292.5 ps at SS in the
       functional mode, -946.4 ps and -328.3 ps at FF; shift mode setup
       met, hold as in the functional mode
   * - IR budget
     - fail: the top's 13.417% (VSS) over its 1.5%, and the sum with the
       worst partition 13.890% over 2%; the partitions within their 0.5%
