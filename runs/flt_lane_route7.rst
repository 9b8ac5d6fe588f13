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
floorplan script). The results follow below when they are in.
