Lane route-6: column split and global routing at the open M6 share
==================================================================

Route-5's detailed route did not converge (runs/flt_lane_route5.rst: 337
violations after 26 iterations, when the session that ran it ended).
Route-6 finds where its wire demand comes from, changes the floorplan at
that cause, and routes again.

Where the wires go
------------------

Probes on route-5's tree database (``4_cts.odb``; the probe scripts are
not part of the flow):

- 443 nets have pins both west of the inner SRAM pair (the rule pair's
  east SRAM and the bucket pair's west SRAM) and east of it, in the upper
  part of the lane, and must cross the pair on M6, the only horizontal
  layer over an SRAM. By the height where their pins on the two sides
  overlap, 40 to 59 of them in each 6 um from y = 102 to 138 um, against
  about 60 tracks that the lane may use there: that is where the SRAMs'
  write data and address pins are.
- 116 buffers stood in one column with all their loads in the other, for
  example the table word's repair buffers for the rule pair's write data,
  placed in the bucket column.
- The registers were placed mostly by function (the rule fields in the
  hash and tag column, the bucket fields in the bucket column), but
  ``s5_entry`` (8 of 128), ``s3_capacity`` (7 of 18), ``s4_stamp`` and
  ``s4_limit_less_length`` were split across both, and the bucket write
  data multiplexer of bit 127 stood in the hash and tag column, 40 um
  from the bucket SRAM that it writes.
- The fan-in cones of each column's registers and SRAM inputs (cells up
  to the previous register) hold about 78 um2 of cells for the hash and
  tag column and 825 um2 for the bucket column, plus 60 and 290 um2 of
  registers; the crossbar's cone (``s4_bytes``) is 881 um2 at the south.
  Each column was 17.5 x 84 um, 953 um2 at the placement density of 0.65,
  so the bucket logic (about 1,110 um2) filled its column and spilled
  into the other, across two SRAMs.

Trials
------

Each trial ran the committed flow from the floorplan to global routing
in a build folder of its own (``LEVEL_DIR``), at two threads, with
repair at global routing off and M6 cut by 0.323 (the open share, as
trial gr-C2 of route-5), so that its overflow is the one that the
detailed router meets. t2 and t4 turned the four column SRAMs upside
down (R180 and MX, half an M4 pitch lower so that their pins stay on
track), which puts their address and control pins at the south, next to
the band; t3 and t4 moved the inner pair 4.54 um west, so that the hash
and tag column is 12.9 um wide and the bucket column 22 um. Both were
switches of the trial only.

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan
     - M4 overflow
     - M6 overflow
     - total
   * - gr-C2 (route-5)
     - as route-5
     - 
     - 
     - 1,292
   * - t2
     - SRAMs upside down
     - 258
     - 647
     - 993
   * - t3
     - inner pair 4.54 um west
     - 116
     - 192
     - 365
   * - t4
     - both
     - 164
     - 426
     - 655

In t2, 661 of the 993 overflowing gcells lay over the rule pair's east
SRAM, and the nets named in them were mostly bucket read data, bucket
write data and mask data: bucket logic placed west of the SRAMs. In t3
the bucket registers stand in the bucket column (all of ``s5_entry`` and
``s3_capacity``), and 154 overflowing gcells are left over the rule
pair's east SRAM (y = 84 to 120 um, among them the gated clock nets of
the ``s4`` to ``s6`` registers, which stand in both columns), 58 over
the bucket pair's west SRAM, 41 in the band and 85 at the south around
the crossbar. After the tree t3 had setup +41.2 ps (route-5 +11.5 ps).

Route-6 takes t3's floorplan (committed in ``flow/levels/flt_lane_macros.tcl``).

Global routing's M6 setting
---------------------------

The committed flow then built the lane from its floorplan to detailed
routing at eight threads in its own build folder
(``make LEVEL=flt_lane LEVEL_DIR=build/flt_lane_r6 gds views``), first
with global routing at the open M6 share (trial r6-cut), which gave t3's
365 overflowing gcells again. After the tree setup read +41.2 ps and hold
+14.1 / +13.9 ps at SS / FF (route-5 +11.5, +14.2 / +14.0). After global
routing and repair setup read -135.6 ps (TNS -267.3 ps, an input register
of the payload behind 41 fF of wire and two hold buffers) and hold
+15.9 / -4.5 ps, with 138 slew misses: the guides went round the SRAMs
through the crossbar region, which is the lane's hottest on the
congestion picture below (drawn from the guides, M6 counted at the open
share).

.. image:: flt_lane_route6_gr_congestion.png

Its detailed route counted 39,236, 26,013, 26,430, 18,717 and 16,234
violations in its first five iterations, where route-5 had counted
23,094, 13,384, 13,372, 6,242 and 4,280, and was stopped. The same
tree database, routed globally with 5% off M5 and M6 as route-5 did
(trial r6-5pct, at four threads, its own build folder with the earlier
stages' stamps copied), had 105 overflowing gcells by that count, setup
+12.5 ps, hold +19.5 / +12.0 ps and 68 slew misses after repair, and its
detailed route counted 27,721 and 14,254 in its first two iterations; it
was stopped too, so that the committed flow, at the lane's pinned eight
threads, could route it. The lane keeps 5% (``flow/levels/flt_lane.mk``).

Route-6's detailed route
------------------------

The committed flow then routed the same tree database with 5% (global
route: 105 overflowing gcells, setup +12.5 ps and hold +19.5 / +12.0 ps
after repair, 68 slew misses; the common script had changed, so the
floorplan to the tree ran again and gave the same databases). Its
detailed route, at eight threads beside the top's runs:

::

   27,721  14,254  13,789  6,726  5,139  4,222  3,534  2,884  2,431  1,942
    1,361     877     775    695    581    549    501  2,684  1,091

Route-5 had counted 23,094 ... 560, 1,715, 827 to the same iteration.
In the router's report after the tenth iteration, 986 of the 1,361
violations lie in the crossbar region between the profile SRAMs (x = 34
to 74 um, y below 48 um), 372 in the band and 3 in the hash and tag
column; none over the SRAMs. Most are end-of-line keep-outs, shorts and
spacing on M2 to M4. The column split moved the crossing traffic away,
and what is left is the crossbar's own wiring (the 64-to-16 byte select
and the 512-bit profile read that converge on the mask compare). The
route was still running when this record was written, in its 20th
iteration, so route-6 has no routed database, views or sign-off run
yet, and route-4's lane figures stand.
