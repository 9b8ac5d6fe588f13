Top route-6: the lanes' pin landings, and the detailed route to its end
======================================================================

Route-5 of the top ended its detailed route with 205 violations, 204 of
them M6 end-of-line keep-outs at the lanes' east-edge pins
(runs/ifw_top_route5.rst). Route-6 finds their cause, fixes it in the
partitions' abstracts, and builds the top again with ``make LEVEL=ifw_top
gds`` at twelve threads.

The end-of-line keep-outs
-------------------------

The router's report names an obstruction and a top net for each. At
lane 0's ``cfg_data[11]`` (pin at 107.6 to 108 um of the lane, y = 15.232
to 15.264 um in its coordinates) the marker runs from 107.557 to 107.6 um
along both edges of the wire, and the lane's M6 blockage list held the
rectangle 107.557 to 107.664 um on the pin's own track: the lane's via
landing that joins the pin from inside, which the views script had
written as an obstruction like any other M6 shape in the margin. A top
wire that ended on the pin had that obstruction inside its end-of-line
keep-out (``EOLKEEPOUT 0.05 EXTENSION 0.048 0.03225 0.048`` on M6). No
other obstruction stood there; the lanes' blockages over the core end at
106.92 um.

``flow/abstract_obs.py`` now adds a margin shape that touches a signal
pin on the same layer to that pin's port instead of the obstructions (a
shape that touched two pins would stop the script). For the lane's
route-4 database: 596 shapes joined 596 pins and the blockage list went
from 1,845 to 1,620 rectangles; for STA's route-5 database, 463 shapes
joined 463 pins. Both views were written again from those databases with
the current script (one corner a session; the timing models came out
identical to the previous ones), and the top was built on them.

Route-6a: repair buffers to the channels
----------------------------------------

Route-5's slew misses at STA's ``evt_data`` inputs (713 ps at global
route) came from its legalisation: the repair buffer of a spine net that
crosses lane 0 (``u_spine1.evt_data[40]`` in channel 1 to STA's
``evt_data[102]``) stood over the lane, 40 um above the band, and the
legaliser, which may not enter the channels' fences, put it into the band;
the net then ran down to the band and back up, 80 um further, unbuffered
over the lane. Route-6a moved every buffer over a partition to the
channel fence beside it where that was nearer than the band (641 cells at
placement, 166 and 4 in the next legalisations). Global routing then took
30 extra rounds and 39 minutes and left 152 overflowing gcells, 139 of
them on M6 (route-5: none): the spine's nets now crossed the lanes at
their own height, and global routing gave most of the overflowing gcells
over lane 0 (0.57 um) a capacity of one M6 track, where a lane leaves
about three open in that height. The repair at global route then rerouted
incrementally for each buffer that it made (the stack showed
``repairNetWire`` in ``FastRouteCore::run``), and had not finished after
50 minutes; the run was stopped and the change taken back
(``flow/common.tcl``). Global routing's capacity over the lanes is the
thing to fix before the buffers can go to the channels.

Route-6b
--------

Route-6b is the same build with route-5's legalisation, from the
floorplan (the common script changed).
After the tree and repair setup read -32.6 ps and hold +11.5 / +8.0 ps
at SS / FF (route-5: -20.2, +11.7 / +7.9). Global routing again took
30 extra rounds and left 123 overflowing gcells (102 on M6; route-5:
none), 81 of them over lane 0's west edge and in channel 0 (x = 130 to
150 um, y = 90 to 115 um), 98 at a capacity of one track. Global routing
thus counts the lanes' M6 wrongly in places whether or not the buffers
move, and route-5's clean global route was not a property of its
legalisation alone; the views' changed pin shapes and a different global
placement (the common script changed, so placement ran again) are what
else differs. The repair at global route then took about 75 minutes (753
slew violations, 1,032 buffers; 1,049 hold endpoints, 1,026 buffers).
After it: setup -34.1 ps (TNS -10,662.6 ps, most of it at scan-enable
pins, which the flow's own mode times), hold +16.9 / -15.5 ps, 45 slew
misses.

The detailed route ran to the router's own end, 65 iterations in 36
minutes at twelve threads:

::

   19,255  4,255  3,397  513  347  320  318 ... 314 ... 328 ... 322 (the last)

All 322 are M6 end-of-line keep-outs again, now at the other end of the
lanes' blockages: at x = 245.16, 361.80, 478.44 and 595.08 um (74, 66,
72 and 58 of them; each lane's origin plus 106.92 um, the east end of
its blockages over the core) and at 139.32, 255.96, 372.60 and 489.24
um (20, 4, 18 and 14; the west end). Each marker is a point at a
blockage's end, on an edge of a top wire that runs on the open track
beside it: the blockage's own end counts as a line end one wire wide,
and the wire beside it lies inside its keep-out (0.03225 um to the
side, against 0.032 um of spacing between tracks). The lane's own wires
have no such ends beside a reserved track, since the lane's router saw
the reserved tracks as obstructions and kept its line ends clear of
them. No antenna violation.

With the routed database the flow's final stage (fill, extraction) read
setup -79.3 ps (TNS -53,874.7 ps in the flow's mode, scan enable
included), hold -7.6 / -24.0 ps and 88 electrical violations; full-1 had
-811.9 ps and -292.5 / -328.3 ps. The GDS was merged with the lane's
route-4 and STA's route-5 layouts.

.. image:: ifw_top_route6b_final.png

Trial drt1 routed the same global route again in detail with the lanes'
blockages written as one rectangle for each pair of neighbouring blocked
tracks (two tracks and the space between, 0.096 um, wider than the
rule's 0.05 um line end; ``flow/abstract_obs.py``), 931 rectangles a
lane instead of 1,620.
Its detailed route counted 20,103, 4,598, 3,834, 816, 621, 519, 491 and
481 violations in eight iterations, against route-6b's 19,255, 4,255,
3,397, 513, 347, 320, 318 and 318, and was stopped: 448 of the 481 were
M6 spacing and 31 shorts, since a blockage wider than 0.033 um needs
0.072 um to a wire beside it (the layer's spacing table), where the open
track leaves 0.032. The merge was not kept. The blockages' ends stay as
they are; whether the flat layout breaks the rule beside a top wire on a
reserved track, where the lane's own wires end, is for a rule check of
the flat layout around one of the markers (run below: none).

Sign-off on route-6b, in part
-----------------------------

``signoff run signoff/ifw_top.toml --only
slack,clocks,electrical,ir,parasitics,lvs -j 3`` on route-6b's final
database and GDS (the lane's route-4 and STA's route-5 layouts inside;
its own ``--out``; a partial run is no sign-off):

- parasitics: pass.
- slack: setup -79.3 ps at SS in the functional mode (17 of 21,316
  endpoints, 0.517 ns in all; worst ``u_sta_spine.rdb_valid_reg`` to a
  clock gate's enable in ``u_table``), an output setup miss of 1.1 ps at a
  ``scan_out`` port, hold -12.5 ps at SS (3 endpoints, ``scan_in`` to
  scan inputs) and -24.0 ps at FF (191 endpoints, ``u_bus2``'s steering
  to band registers). Full-1: -811.9 ps, and -292.5 / -328.3 ps on 2,572
  endpoints at FF.
- electrical: 88 pins over the 0.32 ns slew limit at SS (worst
  ``u_lane2/now[17]`` at 1.096 ns and ``u_lane1/now[17]`` at 0.81 ns, the
  time that the east region broadcasts into every lane), 32 at TT, 31 at
  FF; full-1 had 2,039.
- ir: within the top's share: VDD 0.90% and VSS 0.98% at the 300 and 285
  bump points (full-1: 11.0% and 13.4% with a VDD to VSS short); the
  pending row was removed.
- lvs: 23 shorts between top nets (for example ``in_data[476]`` to
  ``in_data[507]`` to ``in_len[22]``), not yet located, against full-1's
  1,143; the router reported none of them.
- clocks: 11 of 16 items pass; ``core_clk``'s port registers spread up
  to 104.7 ps from their mean at SS (196 of 1,589 over the 58.8 ps bar,
  ``u_bus1.steer_side[43]`` the latest at 830 ps against a mean of 726),
  90.4 ps at TT and 81.7 ps at FF (4 over each), and 9 register clock
  pins reach 115.8 ps of slew at TT against 60 (``u_spine3.lane_now``).
  Route-5's placement estimate had been 9.1 ps; full-1 read 231 ps and
  955 ps.

A second partial run, ``--only routing`` with its own ``--out`` (403 s
at four threads), checked the flat layout: 0 of 47,054 signal nets open,
0 rule violations, 0 shorts, no net above M7 (1,311,930 um of wire,
643,616 vias). The 322 end-of-line markers of the top's router are thus
not in the flat layout: they come from the blockages standing for the
lanes' wires, as reasoned above. The pending row for the top's routing
was removed, since sign-off reported that nothing fails under it. The 23
shorts of the LVS check are not among the routing check's shorts; where
they come from is open.

A third partial run, ``--only drc`` (six threads, 54 minutes), ran the
deck on 269 of the die's 1,344 windows: the GDS holds every wire, via,
pin and cell of the database, and one rule fails, M4.S.2 with 10
markers, all inside lanes 2 and 3 at 72.67 to 72.71 um of the lane, on
the east edge of the bucket pair's west SRAM, where its pins are
(route-4's lane layout; the lane's own sign-off had 2 hits of M4.S.1
beside its unfinished route). Full-1 had 423 hits in 12 rules, among
them 19 V6 spacing hits in the grid's via arrays, none of which stand
now. 297,587 markers in 20 rules that the kit's own blocks break too
were not judged, as sign-off does.

Flat timing and the checks not named above were not run on route-6b.
