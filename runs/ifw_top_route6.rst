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
