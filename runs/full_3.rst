Run full-3: the partitions again, with the update path's mends
=================================================================

The build cache was lost with its machine again, so every level started
from an empty ``build/``. This run builds the two partitions with the
RTL of d85e032 (the counter update path drains through a core reset, a
ninth merge-buffer entry) and the ECO stage of 30b5c4f, which keeps the
clock nets' wires. The lane's RTL is unchanged since full-2; the lane
build started from 495dd2f's content and took the new ECO stage when it
reached that stage (content stamps, so the record of its inputs is the
new script). Thread counts as pinned: lane 7, STA 6. The top was not
built in this run's time: its build needs both partitions' views, and the
partitions and both revisions took the session.

``sta_stats``
-------------

No global route overflow. The detailed router's counts per iteration were
18,235, 4,234, 3,633, 158, 4, 1, 1, 0 (route-5: 19,661 to 0 in 8). The
repair at global routing took setup from -21.9 to +4.8 ps and hold at FF
from -14.5 to +12.1 ps. Final (the flow's extraction): setup +0.9 ps
(``g_lane[3].u_fifo.head_counter[0]`` through the bank steering to a
store entry's clock gate in lane 1), hold +15.6 / +6.6 ps at SS / FF.
STA's own flow keeps the ECO stage off.

Sign-off (``signoff run signoff/sta_stats.toml``, four jobs): 28 checks
pass, slack (setup +0.9 ps, hold +3.0 ps), clocks, electrical, IR, LVS,
DRC (39 of 195 windows), equiv, bench, gatesim and mutants among them. It
failed only record, whose figures the RTL change moved (synthesized cells
37,886 to 40,898, cell area 6,486.2 to 6,905.6 um2, timed endpoints
32,626 to 33,910, the bench's cycles 5,820 to 5,959 with the new test
sections, setup slack 34.8 to 0.9 ps). A whole run with ``--record`` on the same
database followed: ``SIGNOFF PASS sta_stats: 28 passed``, with the new
figures in runs/signoff.csv.

``flt_lane``
------------

The build repeated full-2 up to the ECO stage: global route overflow 360,
setup -21.4 ps and hold -4.7 / +1.4 ps after the repair at global routing,
and 51 violations after the detailed router's 22nd iteration. Before the
ECO stage, on the extraction: setup -42.0 ps, hold +19.2 / +3.9 ps, 48
slew pins.

The ECO stage found 472 clock nets. Its repair placed 133 cells (56
``wire`` and 20 ``load_slew`` buffers, 48 hold cells) and changed 274
nets; 466 clock nets kept their wires and 6, whose cells the repair
resized or moved, were routed again. The route of the other 28,227 nets
went 18,415, 4,064, 2,263 ... 82, 43, 23, 23, 3, 3 over its 22 iterations
(full-2's stage ended at 2). Its clock report (``reports/eco_clock.txt``):

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - before the stage
     - after it
   * - insertion min / max / mean at SS (ps)
     - 286.6 / 488.5 / 338.5
     - 286.4 / 492.4 / 337.1
   * - port registers' spread at SS (ps)
     - 96.5
     - 96.5
   * - insertion mean at FF (ps)
     - 198.8
     - 197.6
   * - largest change at one register (ps)
     - --
     - 3.9 at SS (``s4_seen``)
   * - clock wires exactly as before
     - 472
     - 405 (61 changed by the router near its violations, 6 routed again)

So the port registers' spread of 96.5 ps is there before the ECO stage:
the clock tree and route of the base make it, not the stage's route.

Final (the flow's extraction): setup -12.4 ps (``s3_index[36]`` to
``s4_bytes[55]``, as in full-2), hold +16.9 / +11.4 ps, 145 slew pins.
The three router violations are an M4 spacing and end-of-line spacing of
``net6386`` at the mask SRAM's edge (73.649, 38.448 um) and an M4 spacing
of ``net6193`` to VSS (67.255, 52.932 um).

The slew pins come from the ECO stage: its list of violators before the
repair had 48 pins, and the worst pin of the final list is not among
them. The worst, ``_27654_/C`` at 559 ps, is one of 29 loads of ``net8904``,
driven by ``wire8905``, a BUFx8 that the stage's own repair placed (its
changes report lists it) about 40 um from its loads. The repair priced
that net on a placement estimate, and the route of the whole block that
follows it, in a lane that still overflows, took it much longer. The
change that follows is a second repair on an extraction of the stage's
own route, before the final stage; it is not made.

Sign-off (``signoff run signoff/flt_lane.toml``, four jobs): SIGNOFF
FAIL, 23 checks pass, among them LVS, IR, equiv, bench, gatesim and
mutants.

.. list-table::
   :header-rows: 1

   * - check
     - full-3
     - full-2
   * - slack (open)
     - setup -12.4 ps at SS (``s3_index[36]`` to ``s4_bytes[55]``, 1
       endpoint), hold -0.9 ps at SS (``in_len[11]``)
     - -11.2 ps, -1.8 ps
   * - electrical (open)
     - 139 slew pins at SS (worst 0.550 ns)
     - 138 (0.581 ns)
   * - clocks (open)
     - port registers 96.5 ps from their mean at SS, 82.8 at TT, 75.7
       at FF; 13 clock pins at up to 75.3 ps
     - 96.5, 83.1, 76.3; 13 at 75.6 ps
   * - routing (open)
     - 3 (above)
     - 2
   * - drc (failed)
     - 2 markers of M4.S.1 at (67.31, 52.94 um), the router's M4
       spacing of ``net6193`` to VSS
     - passed on its 36 windows
   * - record (open)
     - cell area 3,281.9 against 3,166.8 um2, bench cycles 5,959
       against 5,837
     - cell area only

The lane of full-3 is full-2's with a kept clock tree in its ECO stage:
the stage's route ends one violation worse, and the figures that its
repair and route set (slack, slew) are within a few picoseconds of
full-2's. Layout picture: runs/flt_lane_full3_final.png (STA's:
runs/sta_stats_full3_final.png).

The revisions on full-3's partitions
------------------------------------

``make eco-layout ECO=eco1`` on the lane and ``ECO=eco2`` on STA, with
the ECO stage of 30b5c4f. Both routes ended with no violation (eco1
after 22 iterations, 18,616 to 0; eco2 after 8, 20,536 to 0). Figures
from the flow's final extraction and the stage's clock report, before the
stage (the base's extraction) and after it:

.. list-table::
   :header-rows: 1

   * - figure
     - ``flt_lane-eco1``
     - ``sta_stats-eco2``
   * - setup / hold SS / hold FF (ps)
     - -16.8 / +19.6 / +13.3
     - +27.8 / +20.5 / +12.6
   * - slew pins (flow's report)
     - 113
     - 0
   * - clock wires kept exactly
     - 404 of 472 (65 changed by the router, 3 leaves routed again)
     - 864 of 1,527 (661 changed by the router, 2 leaves routed again)
   * - insertion mean at SS, base / revision (ps)
     - 337.1 / 338.6
     - 335.7 / 336.3
   * - port registers' spread at SS, base / revision (ps)
     - 96.5 / 98.4
     - 35.7 / 35.4
   * - largest change at one base register at SS (ps)
     - 4.4
     - 2.5

The router changes many kept clock wires of STA slightly near its
violations, so "kept" holds for the clock nets' wires as the stage hands
them to the router, not for every shape after it. The sign-off runs of
both revisions were started at the end of this run's time and had not
finished when this record was written; the revisions' tops were not
built, since the top has no routed database with this RTL.
