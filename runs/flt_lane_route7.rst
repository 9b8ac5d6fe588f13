Lane route-7: halos of 1 um
===========================

Route-6's detailed route (runs/flt_lane_route6.rst) kept its last
violations in the crossbar between the profile SRAMs, at the mask SRAM's
pins (after the 20th iteration, 480 of 577 in x = 60 to 72 um, y = 12 to
30 um, on M2 to M4). Route-7 looks at why that region is so full and
changes the floorplan there. The probe scripts named here are not part of
the flow.

Cause
-----

- The lane's free area beside its six SRAMs is 6,358 um2, and its
  standard cells take 3,357 um2 at global placement. The 2 um halo around
  each SRAM (row keep-outs) and the rows cut between the inner pair took
  about 1,500 um2 of it: global placement counted 10,567 um2 of fixed
  area (SRAMs 8,730 um2), a utilization of 74.2%, and raised its density
  target from the flow's 0.65 to 0.75 (GPL-0302 in route-6's log).
- A probe of cell area in 6 um bins (route-6's databases) read 83 to 91%
  in the crossbar's lower rows (y = 6 to 18 um) after global placement,
  85 to 97% after the tree and global routing, and 75 to 91% in the
  bucket column; the hash and tag column held 35 to 60%. The crossbar's
  fan-in is about 10,300 AO21 cells (899 um2, the 64-to-16 byte select),
  and 1,510 hold buffers (154 um2) sit mostly at the SRAMs' inputs.

Trials
------

Each trial ran the committed flow from the floorplan to global routing
with repair, in a build folder of its own, at four threads, with the
halo given on make's command line (and for w75 and w65 the inner SRAM
pair moved further west, a change to the floorplan script for that
trial only). Overflow is that of the first global route, as route-6's
105 was.

.. list-table::
   :header-rows: 1

   * - trial
     - halo, inner pair
     - target density
     - overflow (M2 to M4, M5, M6)
     - after repair: setup, hold SS / FF (ps)
   * - route-6
     - 2.0 um, middle - 4.54 um
     - 0.75 (raised)
     - 105 (44, 43, 18)
     - +12.5, +19.5 / +12.0
   * - h1
     - 1.0 um, middle - 4.54 um
     - 0.65
     - 642 (181, 294, 167)
     - +22.3, +21.0 / +7.8
   * - h06
     - 0.6 um, middle - 4.54 um
     - 0.65
     - 671 (127, 325, 219)
     - -24.3, +18.3 / -2.3
   * - w75
     - 1.0 um, middle - 7.54 um
     - 0.65
     - 373 (115, 160, 98)
     - +15.4, +0.7 / -19.4
   * - w65
     - 1.0 um, middle - 6.04 um
     - 0.65
     - 594 (174, 322, 98)
     - -30.7, -27.3 / -96.6

With 1 um halos the crossbar's bins read 45 to 83% after placement (h1)
and no overflow stands there any more; the overflow moved to the east
edge of the hash and tag column and over the rule pair's east SRAM
(x = 30 to 48 um, y = 54 to 120 um) and to the west end of the band. In
h1 and h06 the hash and tag column became wider with the halo and took
logic whose nets cross that SRAM; w75 keeps the column's route-6 width
and gives the freed width to the bucket column (24 um), with the overflow
over the SRAM made mostly by the ``profile`` word's nets (276 of the
vertical entries there). The global route's overflow is thus higher than
route-6's in every trial, but it lies over the SRAM and in the band, no
longer where the cells are densest.

The detailed route decides. h1 (timing clean after repair) and w75 were
routed in detail side by side at seven threads each, in their own build
folders, with the committed flow (``MACRO_HALO = 1.0`` and
``FLOW_THREADS = 7`` in ``flow/levels/flt_lane.mk``; w75 with its own
floorplan script). Violations after each iteration:

::

   route-6  27,721 14,254 13,789 6,726 5,139 4,222 3,534 2,884 2,431 1,942
             1,361    877    775   695   581   549   501 2,684 1,091   681
               577    508    347   (stopped in the 24th, 3 h at 8 threads)
   h1       25,197 11,573 10,382 4,053 2,466 1,813 1,434 1,092   857   733
               343    212    124   104    79    44    25    32    16    16
                16    (stopped: w75 was ahead)
   w75      21,460  9,223  8,013 3,228 2,494 1,915 1,318 1,026   843   606
               366    187    108    86    39    22    15    15    14    14
                14      2      2 ... 2 (the same 2 through the 43rd)

w75 reached 2 violations in 52 minutes. The two are one M3 wire of
``table_word[125]`` beside a VSS via stack of the grid at (67.16, 54.02)
um and one M2 wire of a repair net beside the mask SRAM's west edge at
(73.64, 34.13) um. The router's later iterations (its "stubborn tiles"
passes) took a minute or more each and did not remove them, so the lane
ends its route at the 22nd iteration (``ROUTE_END_ITERATION = 22``) and
the ECO stage, now on for the lane (``ECO_REPAIR = 1``), repairs timing and
routes the block again on its guides. The committed floorplan is w75's
(``flow/levels/flt_lane_macros.tcl``).

Route-7 in the committed flow
-----------------------------

The committed flow (the floorplan of w75, ``ROUTE_END_ITERATION = 22``,
seven threads) routed w75's global route again in a folder of its own and
reached the same counts, iteration for iteration, ending with the same 2
violations after its 22nd iteration (5_2_route.odb at 05:13, 69 minutes
beside other runs). That folder then became the lane's build folder
(``build/flt_lane``; the stage stamps were written again for the folder's
name and for the changed comments of the floorplan script and the
legaliser's change, which does not act at a level without fences).

Routed and extracted, before the ECO stage (the stage's own report): setup
+38.5 ps, hold -2.0 ps at SS and -10.7 ps at FF (TNS -22.4 ps), 17 pins
over the slew limit (worst 400.9 ps at ``place6626/A``). The ECO stage's
repair resized 11 cells, added 61 buffers in 64 nets and 48 hold buffers
on 46 endpoints (120 cells placed, 248 nets changed), and then routes the
block again on its guides.

The ECO stage's route counted, after each iteration:

::

   22,425 8,489 7,627 2,660 1,716 1,295 1,152 967 772 579 286 148
       92    70    58    35    33    46    26  26  26  11 (8 at its end)

It ended at the 22nd iteration with 8 violations (74 minutes at seven
threads), 6 of them M3 spacing and 2 shorts: 6 beside the grid's supply
via stacks at x = 67.16 to 67.36 um, y = 53.7 to 58.3 um (where the band
meets the bucket column) and at (24.06, 74.50), and one M2 wire 0.01 um
from the mask SRAM's west edge at (73.64, 46.21). The same two places
held the base route's 2, so they are where the router fails, whatever
the route: the supply via stacks of the M5 strap at x = 67.2 um and the
mask SRAM's edge. After the stage, final, with the flow's extraction:
setup +30.8 ps, hold +12.7 ps at SS and +5.1 ps at FF, and 25 pins over
the slew limit (worst 704 ps at ``wire8974/A``, a repair buffer's net;
before the stage 17, worst 401 ps). Final database, GDS and views were
written in ``build/flt_lane``. The layout picture:

.. image:: flt_lane_route7_final.png

Sign-off
--------

``signoff run signoff/flt_lane.toml -j 14 --out build/signoff/flt_lane_r7``
on route-7's final database and GDS (11 minutes): SIGNOFF FAIL, 21 checks
passed. Setup and hold pass at every corner and mode (setup +38.4 ps;
route-4 -12.8 ps), DRC passes (route-4: 2 hits), and so do bench,
coverage, mutants, gatesim, equiv, rtl, crossings, power, parasitics and
the rest listed as passed. Open or failed:

- routing: the 8 rule violations above, 2 of them shorts (VDD to
  ``net6231`` and VSS to ``rule_high_data[27]`` on M3), which lvs counts
  as its 2 shorts;
- clocks: port registers up to 130.1 ps from their mean at SS (118 of
  826 over 58.8, ``evt_data[59]`` the latest), 113.5 ps at TT and 104.1 ps
  at FF; 10 clock pins at 85.2 ps of slew at TT (``now_q[8]``); route-4
  had 78.9 ps and 77 ps;
- electrical: 23 pins over the slew limit at SS (worst 0.70 ns) and 2
  over the capacitance limit;
- ir: VSS 0.505% against the lane's 0.5% share (3.54 mV at the rule
  pair's west SRAM clock buffer on the north edge); not yet examined;
- pending rows for slack and drc that nothing fails under any more
  (removed), and the record check (figures differ from runs/signoff.csv).

Not run: flat timing, and the top on the new views. Open: the router's
failures beside the supply via stacks and the mask SRAM's edge, the
lane's clock balance after routing (the same effect as the top's: the
balance is made with placement parasitics), the slew misses that the ECO
route's longer wires left, and the VSS drop.
