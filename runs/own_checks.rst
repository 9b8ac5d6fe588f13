Project checks beside sign-off
==============================

The checks that the signoff command does not make are scripts of the
project's own. Each was run once on a good input and once on a bad one,
on commit 31b3afb or later, with the outputs below. Their runs on the
final databases are part of ``make signoff`` and are recorded with the
levels' sign-off runs.

Four-state reset simulation
---------------------------

``scripts/fourstate.py`` simulates each level in Icarus Verilog with
every input held known, both resets held for their minimum length, and
checks the control outputs at every clock edge from the fifth edge after
reset is asserted to 400 core cycles after its release. At the top these
are ``ing*_tready``, ``vrd_tvalid``, ``vrd_tkeep``, ``ahb_hreadyout``,
``ahb_hresp`` and ``irq``; at the lane the valid outputs of verdicts,
updates, events and read-back; at STA ``upd_credit``, ``rdb_valid`` and
``irq``. Data outputs and ``scan_out`` are not checked. Icarus skips the
RTL's concurrent assertions (``-gsupported-assertions``).

::

   $ make fourstate
   PASS  ifw_top (rtl): 9 control outputs, 6186 checks, none unknown, 0.9 s
   PASS  flt_lane (rtl): 4 control outputs, 3292 checks, none unknown, 0.1 s
   PASS  sta_stats (rtl): 3 control outputs, 2469 checks, none unknown, 0.7 s
   $ make fourstate-netlist    # on the synthesized netlists
   PASS  flt_lane (netlist build/flt_lane/1_synth.v): 4 control outputs, 3292 checks, none unknown, 5.5 s
   PASS  sta_stats (netlist build/sta_stats/1_synth.v): 3 control outputs, 2469 checks, none unknown, 13.3 s
   PASS  ifw_top (netlist ...): 9 control outputs, 6186 checks, none unknown, 45.0 s

With the reset of one control register deleted in a scratch copy of the
RTL (``--rtl``), each level fails:

::

   FAIL  ifw_top (rtl ...): ahb_hreadyout=x at 16.665 ns, first of 532 unknown samples
   FAIL  flt_lane (rtl ...): vrd_valid=x at 5.880 ns, first of 26 unknown samples
   FAIL  sta_stats (rtl ...): irq=x at 5.880 ns, first of 26 unknown samples

Two weaknesses were found. The top's core-domain outputs become known
exactly at the fifth core edge, the specification's bound, with no
margin. And an RTL ``if`` on an unknown reset takes its else branch, so
with the reset of ``upd_credit`` deleted the RTL run still passed; the
netlist run is the better guard there.

Flat timing
-----------

``flow/flat_timing.py`` runs ``flow/flat_timing.tcl`` in OpenSTA once for
each mode (``func``, ``shift``) and corner (SS, FF): the three levels'
final netlists from their sign-off runs, the top linked, each level's
extracted SPEF (a partition's with ``-path`` of each instance), the top's
SDC with the SRAMs' 10% derate repeated, propagated clocks. It fails on
negative setup or hold slack, an unannotated loaded net, a link or SDC
warning, or a missing input. With no routed levels yet it was run only as
a smoke test on netlists written from the stitched placements, which
prints ``FLAT TIMING SMOKE`` and never passes. Bad inputs:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - lane netlist with one pin left open
     - ``Warning 1651 ... not connected to net``, ``FLAT TIMING FAIL``
   * - a missing SPEF
     - ``missing input: ...``, ``FLAT TIMING FAIL``
   * - an empty STA netlist
     - ``link: sta_stats has no Liberty and no module``, FAIL
   * - SDC naming ``vrd_ready``
     - ``Warning 366 ... port 'vrd_ready' not found``, FAIL

IR drop across the levels
-------------------------

``scripts/ir_budget.py`` reads each level's sign-off report, takes its
worst ``ir_drop_pct`` over the supply nets, holds each partition to 0.5%
and the top to 1.5%, and the worst partition plus the top to 2%. Made-up
reports: a good one passes (``1.616  2.000  pass``); a top at 1.65% fails
(``over by 0.150 %``); a report without the figure, one where the check
was not run and one where it could not run each fail.

Reserved M6 tracks in the lane's abstract
-----------------------------------------

``flow/check_reserved_tracks.py`` reads the lane's final DEF for its M6
track grid and fails where any M6 shape of its abstract covers a track of
index 0, 3, 6 and so on. On the placed abstract:
``reserved tracks: PASS flt_lane, 709 reserved M6 tracks open, 325 M6
shapes in the abstract``. With one M6 obstruction added across a track:
``reserved tracks: FAIL 2 shapes of flt_lane cover reserved M6 tracks``.

On the routed lane of route-2 it failed on real input: ``reserved tracks:
FAIL 45747 shapes of flt_lane cover reserved M6 tracks``. The abstract
writer's default bloat had merged the lane's M6 wires into obstructions
across its whole height (one 7 um wide, from y = 0.06 to 143.58 um). The
views are now written with ``-bloat_factor 0``, and the same check on the
new abstract passes: ``reserved tracks: PASS flt_lane, 754 reserved M6
tracks open, 14511 M6 shapes in the abstract``.

Spine use of the reserved tracks
--------------------------------

``flow/spine_use.tcl`` (``make LEVEL=ifw_top flow-tcl
TCL=flow/spine_use.tcl``) reads the top's global-route database and its
guides and, for each lane, counts the top's M6 tracks over it, the third
that the lane reserves, the tracks that its abstract leaves open, the
nets whose M6 guides cross the lane's whole width, and the nets with any
M6 guide over it. It fails when more nets cross a lane than it reserves
tracks, when more nets use M6 over it than are open, or when an input is
missing. Without a global-route database: ``spine_use:
build/spine_missing/5_1_global_route.odb is missing``. With made-up
guides of 800 nets across the die on M6: ``u_lane0: 800 nets cross it on
M6, over 753 reserved tracks`` and the same for the other lanes. Since the
lane's M6 went from its abstract to a blockage list beside it, the check
reads both; with a copy of the views without the list it stops with
``spine_use: neither the abstract of u_lane0 nor its blockage list has an
M6 obstruction`` (trial gr-top-1, runs/ifw_top_clock.rst).

Floorplan targets
-----------------

``flow/check_floorplan.py`` (already in CI for the lane) also holds the
channels between partitions to 12 um and the SLVT share to 25%. On the
top's floorplan and the lane's placement it passes (LVT only). With lane 0
moved 4 um east: ``FAIL channel of 12.640 um at x 130.032, wider than
12.0 um``. With 7,812 of 27,812 cells counted as SLVT: ``FAIL SLVT on
28.1% of the cells, over 25.0%``.

Clock-path slew
---------------

The SDCs set no limit on clock-path slew, so the requirements' own check
of it is not needed; sign-off's own limit on clock pins (60 ps at the
typical corner on ASAP7) applies.

Scan enable through delay cells
-------------------------------

In ``make signoff`` (run full-1) the floorplan check failed on both
partitions' final databases: ``0 flops without scan and 2639 scan flops
off scan_en in all`` (lane) and 7,663 of 7,663 (STA). The check followed
the SE net back to the ``scan_en`` port through BUF cells only, and hold
repair had put two HB4xp67 delay cells at the port (``hold7815``,
``hold7095`` in the lane). It now follows HB cells too. On copies of the
same two final databases it passes; with one flop's SE moved to that
flop's D net in a copy of the lane's (an openroad script, ``$iterm
disconnect`` and ``connect``) it fails: ``FAIL scan flop
evt_data\[15\]_reg has SE from elsewhere than scan_en``.

Nets without a wire after the ECO route
---------------------------------------

``flow/net_wires.tcl`` gives the nets of two or more pins that have no
wire, or a wire of zero length, after a route; the ECO stage runs it over
every net whose wire it destroyed and every kept clock net, and stops
with an error on any. ``make LEVEL=<level> net-wires-probe`` runs it on
a routed database (``PROBE_DB``, by default the level's base route) as
the database is, then with the wire of its first routed clock net
destroyed. On a test design outside the repository
(OpenROAD-flow-scripts' ``gcd`` on its ASAP7 platform, routed by that
flow):

::

   net_wires .../5_route.odb as it is: 441 nets, 0 of two or more pins without a wire:
   net_wires .../5_route.odb with the wire of clk destroyed: 1 without a wire: clk
   net_wires probe: PASS (the check passes the database and fails it without one wire)

On the lane's base route of run full-8 (``make LEVEL=flt_lane
net-wires-probe``, commit 27e9186):

::

   net_wires build/flt_lane/5_2_route.odb as it is: 28695 nets, 0 of two or more pins without a wire:
   net_wires build/flt_lane/5_2_route.odb with the wire of core_clk destroyed: 1 without a wire: core_clk
   net_wires probe: PASS (the check passes the database and fails it without one wire)

Within the ECO stage's own script, with every net of the gcd design
listed as destroyed and ``clk`` as kept, the stage's lines print ``eco:
all 442 nets destroyed or handed over have a wire after the route``, and
with the wire of ``clk`` destroyed they end the session with ``eco: 2
nets of two or more pins end the route without a wire (database in
5_3_eco_unwired.odb): clk clk`` (the net is in both lists) and exit code
1.
