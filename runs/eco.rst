ECO stage and netlist patches
=============================

The ECO stage (``flow/eco.tcl``, stage 5.3 of every level and the second
half of ``make eco-layout``) works on a routed database: it extracts the
parasitics with the platform's cut resistances, as sign-off does, repairs
slew, setup and hold with them (``ECO_REPAIR``), applies a netlist patch
where one is given, legalises the new and resized cells with every other
cell locked, and routes again.

Routing on the routed database (trials eco-t1 to eco-t3)
-------------------------------------------------------

The stage was first written as the usual recipe: the wires of the nets
whose pins changed destroyed, an incremental global route, and a detailed
route of the whole design around the wires that stay. On copies of run
full-1's STA database, which routes clean, the detailed router counted no
violation a fifth into its first iteration and then about 653,000 a
third into it, each time:

.. list-table::
   :header-rows: 1

   * - trial
     - edits
     - guides kept
     - violations at 30% of iteration 0
   * - eco-t1
     - repair: 55 slew buffers, 5 resized, 266 hold buffers (327 cells,
       645 nets rerouted)
     - every net's
     - 653,264
   * - eco-t2
     - none
     - every net's
     - 664,130
   * - eco-t3
     - as eco-t1
     - only the rerouted nets'
     - 653,389

Since the count does not depend on the edits or on the guides, the router
does not take the wires that stay as routed in this setting. The cause
was found later (trial eco-t5, below): the stage extracted the parasitics
in the same session, and extraction rewrites the wires that it reads. The stage now destroys every signal wire after the
incremental global route and routes the whole level again from its
guides, the fallback that the kit's notes give (about 20 minutes for a
block there). It is skipped when the repair and the patch change nothing.
Extraction on full-1's STA database before any edit read setup -3.0 ps,
hold +12.2 ps at SS and +4.4 ps at FF, the same setup as sign-off's.

Netlist patches of the two revisions
------------------------------------

``flow/eco_netlist.py`` compares the synthesised netlists of the base and
of the patched RTL register by register, proves unchanged cones equal with
ABC, and writes an edit list. For a changed register whose new next state
is its old one under a shared condition (``new = m ? c : old``), it copies
only the condition's cone, stopped at nets that the routed database
already has (matched by structure or by simulation and an ABC proof, the
inverse of a net too), and puts one gate at each D pin. Otherwise it
copies the register's cone. ``flow/eco_netlist.tcl`` applies the list to
the loaded database: it creates the cells, reconnects the D pins, puts new
flops on the clock leaf and scan chain of the nearest register of their
clock, sweeps dead gates and rewrites the chain report.

On copies of full-1's routed databases (unplaced edits, written out as
netlists):

.. list-table::
   :header-rows: 1

   * - revision
     - changed registers, new flops
     - cells added / removed
     - whole-cone copy
     - equiv (6 items)
     - scan shift
   * - ``eco1``
     - ``s5_entry[27:0]``, ``evt_data[43:42]``; ``vrd_data[5]``
     - 40 + 1 flop / 1
     - 619 + 1 flop / 280
     - pass
     - pass, 8 chains
   * - ``eco2``
     - ``u_table.irq``, ``u_table.word_low[2]``; ``overflow``,
       ``irq_enable[2]``
     - 26 + 2 flops / 4
     - 30 + 2 flops
     - pass
     - pass, 16 chains

The token field's 28 registers share one condition (payload match, a
change, the safety bit, not stale and not ``rate_ok``): an OR4, an OR2, a
polarity inverter and an AND2 at each D pin, 31 cells where the whole
cones would take 253. Each of these checks was seen to fail: equiv on an
edit list with ``rate_ok`` swapped for another register's output ("28 of
2640 registers' next states differ"), equiv on the unpatched database
against the new synthesis, and the scan shift simulation of the patched
lane read with the old chain report (1 of 8 chains).

A first ``make eco-layout ECO=eco1`` on full-1's lane (trial eco-t4)
applied the patch (41 instances added, 1 removed, 31 sinks changed, 1 new
register) and then locked no cell: the patch script runs in the stage's
scope and overwrote its lists of the cells and nets that stood before, so
legalisation moved all 27,077 cells. The stage's variables now have names
of their own (commit ff52fd3); the trial was stopped and not repeated.

In run route-4 the stage's full reroute undid its own repair on both
partitions (the lane's hold at FF went from +3.1 to -32.3 ps, STA's setup
from +13.7 to -18.4 ps; runs/partitions_route4.rst), so it repairs nothing
unless ``ECO_REPAIR=1`` is given. With the repair off it first passed the
database through its extraction with nothing routed after it, and the
lane's sign-off then counted 6,232 minimum-area and 3,648 corner-spacing
misses on M2 and M3 among others: extraction drops the router's patches
(``flow/final.tcl`` writes its database before extracting for the same
reason). With the repair off the stage now copies the routed database.

Not yet done: the patched databases placed and routed by the stage, their
timing (the token loop gets one more gate level, and its 28 AND2 gates one
condition net to buffer), and sign-off of ``flt_lane-eco1`` and
``sta_stats-eco2``. A drop and a clearing write of ``STA_STATUS`` in one
core cycle (the bit stays set) is not reached by the bench, which cannot
align an AHB write to a core cycle; an RTL copy in which the clear wins
passed every run.

Extraction and the incremental route (trial eco-t5)
---------------------------------------------------

Two sessions on copies of route-4's routed lane (``5_2_route.odb``, 38
violations left by its route) ran the same incremental route with no edit:
``global_route -start_incremental``, ``-end_incremental`` and one
``detailed_route`` iteration, four threads. The only difference was an
extraction (``extract_with_cuts``) ahead of it in the second:

.. list-table::
   :header-rows: 1

   * - session
     - violations at 30% / 60% / 100% of iteration 0
   * - no extraction
     - 8 / 8 / 38
   * - extraction first
     - 800,368 / 1,274,708 / (stopped)

OpenRCX reorders the wires of the database that it extracts and drops the
router's patches, which is also why route-4's pass-through database lost
them. The stage now reads the parasitics from a SPEF that a session of its
own writes from the same database (``flow/eco_extract.tcl``; for
``make eco-layout`` the base's ``6_final.spef``), opens the incremental
global route before the edits, destroys only the wires of the nets whose
pins changed or moved, and routes them incrementally around every other
wire. With that the repair is on by default again (``ECO_REPAIR=1``).

On the same lane database (trial eco-t6, four threads) the repair found
79 slew violations (61 buffers on 72 nets, 15 resized), 14 setup endpoints
(WNS -12.8 to +2.3 ps by two resizes and a pin swap) and 76 hold endpoints
(83 buffers); 161 cells were placed and 328 nets rerouted. The incremental
route counted 7,651, 2,302, 1,811, 1,035, 886, 823, 742, 697, 680, 663 and
612 violations in its first eleven iterations and 447, 402, 372 and 366 by
the fourteenth, when the session ended and stopped it. Whether it reaches
zero, and how long it takes, was not seen in that trial.

The stage on STA's route-5
--------------------------

With the repair on by default, STA's route-5 ran the stage on its routed
database (0 router violations after 8 iterations). Before the ECO, with
the flow's own extraction, setup read +34.8 ps and hold +19.3 / +6.1 ps at
SS / FF, with no electrical violation. The repair worked to its margins
(20% on slew, 14 ps on hold): 21 slew violations (31 buffers on 20 nets,
2 resized), no setup endpoint and 49 hold endpoints (47 buffers); 80 cells
were placed and 149 nets changed. The incremental route's first iteration
took 20 minutes and ended with 2,347 violations (972 M2 and 474 M1
spacing, 182 M3 shorts), from none. It was stopped in the second, and
the stage is off by default again (``ECO_REPAIR ?= 0`` in the flow), so
that route-5's routed databases go on unchanged. Most violations sit on
M1 and M2, where the new cells' pins are. A likely cause, not checked, is
wires of unchanged nets that were routed over the free sites where the
new cells went: the stage destroys only the wires of nets whose pins
changed, so the router has to rip up such neighbours itself. The ECO
revisions run the stage with their netlist patches and meet the same
route.

Trial eco-t7 tried that cause on the same database and repair: after
legalisation, every unchanged net whose M1 to M3 guides cover a placed
cell (0.1 um around it) lost its wires as well, 1,594 nets beside the 149
changed ones. The first iteration then counted 2,817 violations at 30%,
against 767 at the same point without them, and the trial was stopped
there. Rerouting the neighbours does not help, and each iteration of the
incremental route took as long as one of the full route (about 20
minutes on STA), so the router works over the whole block even for a
few hundred nets.

Every wire destroyed, guides kept (trial eco-t8)
------------------------------------------------

Trial eco-t8 ran the stage on STA's route-5 routed database with the
same repair (``ECO_REPAIR=1``, the flow's own extraction of route-5
before it), but destroyed the wires of every signal net before the
detailed route, not only those of the 149 changed nets; the guides of the
unchanged nets stayed as the routed database had them, and the changed
nets got theirs from the incremental global route. It ran from a copy of
the stage script in a build folder of its own, at four threads (STA pins
eight) and at a lower priority beside other runs. The repair was the same
as before: 21 slew violations (31 buffers on 20 nets, 2 resized), no
setup endpoint, 49 hold endpoints (47 buffers); 80 cells placed, 149 nets
changed, 40,982 nets' wires destroyed.

The detailed route counted 19,952, 3,855, 3,041, 80, 10, 10 and 0
violations in seven iterations (STA's own route-5: 19,661, 3,656, 2,981,
92, 14, 13, 13 and 0 in eight), in 2 hours 23 minutes at four threads,
with no antenna violation. The stage script now routes so
(``flow/eco.tcl``): its cost is one detailed route of the whole block,
whatever the size of the change. ``ECO_REPAIR`` stays 0 by default until
the stage has run at each level's pinned thread count.

The trial's database then went through the flow's final stage (fill,
extraction: setup +36.7 ps, hold +22.8 / +12.6 ps, no electrical
violation) and its GDS, and sign-off ran on it with STA's configuration
pointed at the trial's files (``signoff run`` at four threads, its own
``--out``; the configuration copy is not part of the repository):
SIGNOFF PASS, 29 checks, as route-5. Before and after, sign-off's
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - route-5 (before)
     - eco-t8 (after)
   * - setup slack at SS
     - +34.75 ps
     - +36.74 ps
   * - hold slack
     - +6.06 ps
     - +12.62 ps
   * - cell area
     - 6,486.2 um2
     - 6,493.3 um2
   * - wire length
     - 328,381 um
     - 328,380 um
   * - power
     - 48.70 mW
     - 48.70 mW
   * - router violations
     - 0
     - 0

The hold repair's 14 ps margin was reached by the flow's estimate, and
sign-off reads 12.6 ps. This was a trial; the recorded row of STA in
runs/signoff.csv stays route-5's.

The revisions' layouts on the routed bases
------------------------------------------

``make eco-layout`` ran for both revisions on the bases that closure
leaves: STA's route-5 (SIGNOFF PASS) for ``eco2``, and the lane's r15 for
``eco1``, which is not clean (5 router violations, 3 port registers 1.3
ps over the skew bar and 5 slew pins, runs/flt_lane_route10.rst). Each
run is the revision's synthesis, the netlist patch, the ECO stage with
its repair, a detailed route of the whole block on the guides, the final
stage, GDS and views, at the level's pinned thread count (STA six, the
lane seven), beside the top's runs.

Parasitics after the patch (EST-0104)
.....................................

The first ``eco2`` run stopped in the stage's repair after the patch with
``[ERROR EST-0104] inconsistent parasitics state``. The patch edits the
database directly (new cells, reconnected pins, swept cells), after the
stage has estimated the parasitics and read the extraction over them. A
probe session that only reconnected one pin of each changed net (33
nets) after reading the extraction stopped with the same error; one that
estimated the parasitics again and read the extraction over them once
the patch stood ran the repair to its end. The stage now does that
(71b0a0e): the new nets keep the estimate, and a net whose pins the patch
changed keeps its extracted wire to the pins that it had (the reader
drops the others with STA-1651), so a load that the patch added is seen
at its pin capacitance without wire until the stage's route.

``sta_stats-eco2`` (the stage of 71b0a0e)
.........................................

The patch added 23 cells and 2 registers (``u_table.overflow``,
``u_table.irq_enable[2]``, on ``clknet_leaf_19_core_clk_regs``) and
removed 4. Before the repair, on the base's extraction: setup +34.8 ps,
hold +11.4 ps at SS and -24.3 ps at FF (``u_table.irq_reg/D``, a changed
register). The repair: 21 slew violations (31 buffers on 20 nets, 2
resized), no setup endpoint, 51 hold endpoints (24 buffers). 111 cells
placed, 216 nets changed, the wires of 40,978 nets destroyed. The detailed
route counted 20,045, 3,640, 2,909, 111, 5, 5 and 0 violations in seven
iterations (77 minutes with the stage, beside two other runs). Final
stage: setup +33.0 ps, hold +20.8 / +13.0 ps, no electrical miss.

``signoff run signoff/sta_stats-eco2.toml`` (every check, four jobs):
29 checks pass, among them frozen (the pins, the outline and the clock
tree kept, the two new registers excepted), equiv (the final netlist
against the patched RTL's synthesis), bench and gatesim on the revision,
slack (setup +33.0 ps, hold +13.0 ps), electrical, clocks, routing, LVS,
DRC, IR, mutants and the goal ``eco_changed_cells_pct`` (0.277% against
1%). It ends SIGNOFF FAIL on ``record`` alone: runs/signoff.csv has no
row for ``sta_stats-eco2`` yet. This layout came from the stage of
71b0a0e; the stage has changed since (below), and the revision was built
again with it (b) before any run with ``--record``.

``flt_lane-eco1``, first layout (the stage of 71b0a0e)
.......................................................

The patch added 41 cells and 1 register (``vrd_data[5]``, the verdict's
flag, which the base drives from a tie cell), removed 1 and changed 31
sinks. The repair found 22 slew violations (12 buffers), no setup
endpoint and 12 hold endpoints (11 buffers); 65 cells placed, 132 nets
changed, and the route ended with 5 violations after 22 iterations.
The final stage read setup -293.7 ps and 27 slew pins:

- the flag register's output ``vrd_data[5]_reg/QN`` carried 56.6 fF at
  744 ps of slew (864 ps at the next pin). The stage had placed each new
  cell at the centre of the placed pins of its nets, and a new register's
  nets include its clock leaf and the scan enable, whose pins spread over
  the lane;
- the token field's new gates (``s4_bytes[74]`` to ``s5_entry[25]``,
  -41.7 ps) sat behind base nets that the whole block's new route had
  lengthened (``_28871_`` 38.7 fF at 505 ps of slew), after a repair that
  had seen the new cells at the origin, since they were placed only after
  it.

The stage now places a patch's new cells before the repair, and a new
register on its neighbour's place, the register whose clock leaf and
scan chain it joins (c1c86fd). The run was not signed off; its database
is kept aside.

Both revisions with the stage of c1c86fd
........................................

A second ``eco1`` run was lost at its end: the stage script was edited
(b8c72a8) while the run executed it, and the session, which had read the
script's first part at its start, stopped after its detailed route with
``invalid command name "ons"`` where the new text began. Scripts are not
edited while a run executes them; the third run (``eco1`` c) and the
second of ``eco2`` (b) ran with the scripts of b8c72a8, whose stage
differs from c1c86fd's only for a level with ``ECO_GLOBAL_ROUTE=full``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco2`` a (71b0a0e)
     - ``eco2`` b
     - ``eco1`` a (71b0a0e)
     - ``eco1`` c
   * - repair: slew nets, setup endpoints, hold buffers
     - 20, 0, 24
     - 20, 0, 49
     - 22, 0, 11
     - 22, 0, 10
   * - cells placed, nets changed
     - 111, 216
     - 107, 211
     - 65, 132
     - 64, 131
   * - detailed route (violations at its end)
     - 0 after 7 iterations
     - 2 after 18 (M2 spacing of the new net ``eco2_n20`` at
       ``g_bank[7]``'s SRAM edge)
     - 5 after 22
     - 4 after 22
   * - final stage: setup, hold SS / FF (ps)
     - +33.0, +20.8 / +13.0
     - +28.6, +21.0 / +13.3
     - -293.7, +13.8 / +13.7
     - -40.7, +17.3 / +13.5
   * - slew pins (the flow's count)
     - 0
     - 0
     - 27
     - 13

In ``eco1`` c the flag register's output is mended (it no longer appears
among the misses); the worst path is the token field's again,
``s4_bytes[74]`` to ``s5_entry[25]`` at -40.7 ps, through ``_28871_``,
whose output net ``_04472_`` now carries 39.9 fF at 523 ps of slew. The
patch gave that base net a new load, ``eco1_2`` (the OR4 of the token
field's condition), placed at the centre of its pins away from the net's
two base loads; the repair before the route saw the new load at its pin
capacitance only (the extraction has no wire to it, and the reader drops
such pins), so it did not buffer the net, and the route then took the
net to the new cell. A repair that sees wire to the loads that a patch
adds to existing nets (an estimate of those nets instead of their old
extraction, which the database edits of the patch do not allow in the
same session, EST-0104) is the next change to the stage; it is not made.

Sign-off of the rebuilt revisions
.................................

``signoff run`` with each revision's configuration (every check, four or
five jobs, no ``--record``):

- ``sta_stats-eco2`` (b): SIGNOFF FAIL, 28 checks pass (frozen, equiv,
  bench, gatesim, mutants, slack with setup +28.6 ps and hold +13.3 ps,
  electrical, clocks, LVS, DRC, IR, the goal at 0.267% of the cells);
  failed routing (the 2 M2 spacings of ``eco2_n20`` at the SRAM edge,
  95.675 um, y = 89.793 and 94.149 um) and record (no row yet). Layout a,
  from the stage of 71b0a0e, had passed routing; b is what the committed
  stage builds.
- ``flt_lane-eco1`` (c): SIGNOFF FAIL, 24 checks pass (frozen, equiv with
  the patch, bench and gatesim on the revision, mutants, DRC, IR, the goal
  at 0.233%); failed slack (setup -40.7 ps, 13 endpoints, the token field
  above), electrical (13 slew pins at SS, ``place6759/A`` 0.917 ns),
  clocks (port registers 62.5 ps from their mean against 58.8, 8 of 827;
  the base r15 had 60.1 ps on 3), routing (one M2 spacing at the mask
  SRAM's edge, two M3 spacings beside supply via stacks, one M3 short of
  VSS to ``net5448`` at 67.264, 56.700 um), LVS (that short) and record.
  The base is r15, which is itself not clean.

Neither revision is signed off. The open causes: the stage's repair does
not see the wire to loads that a patch adds to existing nets (``eco1``'s
token path), and its whole-block route on a base that is not clean
reproduces the base's router misses at the lane's SRAM edges and supply
via stacks.

New and changed nets on their own estimate (aafbb35, b93f4b3)
..............................................................

A probe on ``eco1``'s layout d (the stage of aafbb35, which read the
base's extraction without the changed nets so that they would keep their
placement estimate) showed that ``read_spef`` drops every parasitic that
its file does not hold: a new net estimated at 17.4 fF read 0 after it,
so the patch's new nets had been timed without wire in every layout
before, and the changed nets had no wire to their new loads. Layout d
read the same -40.7 ps on the same path as c (the routed ``_04472_``
214 um, 39.9 fF; the new OR4 ``eco1_2`` at 65.3, 88.6 um, its driver
``_28871_`` at 43.5, 10.0 um), hold +17.3 / +13.5 ps and 4 router
violations.

The stage now (b93f4b3):

- after the patch and the placement of its new cells, puts each load that
  the patch added to a base net more than 20 um from the net's driver
  behind a buffer at the driver (``eco_isolate_N``), so that the base
  path keeps its own wire;
- lists the nets that the patch made or changed
  (``eco_patched_nets.txt``), writes the placement estimate as SPEF for
  each corner, and reads, per corner, a copy of the extraction in which
  those nets carry their estimate instead (``flow/spef_select.py``, which
  scales the estimate to the extraction's units and stops on a listed net
  that the estimate does not hold; seen failing on a net name that was
  not there).

Layout e (``eco1`` on the lane's r15 with this stage): 3 base nets' new
loads went behind a buffer, 85 nets were read on their estimate, and the
repair found 22 slew nets (12 buffers), no setup endpoint and 10 hold
buffers; 67 cells were placed. It was in its detailed route when its
machine was restarted, and has no result. The ECO revisions are built
again on the base of run full-2.

Clock wires kept through the stage's route (test design)
--------------------------------------------------------

The stage destroyed the wire of every signal net before its detailed
route, so the clock nets of the signed-off base were routed again with
the rest, and a revision's insertion delay and skew were no longer the
base's, to which the top's trunk is balanced. The sign-off check of the
frozen clock tree compares cells and connections only, and did not see
it. The stage now keeps the wire of every clock net whose pins and cells
the edits left alone, destroys the others as before, and writes
``reports/eco_clock.txt``: for each clock and corner, the minimum,
maximum and mean insertion delay at the register clock pins and the
port registers' spread from the mean, on the base's extraction before
the stage and on an extraction of the stage's database after it, and
then which clock wires stayed as they were.

The clock nets are those that the timer's clock network reaches from each
clock's source through buffers, inverters and clock gates, with every net
that the database marks as clock. A clock net that the edits changed (a
new register on a leaf) is routed again whole. The kept wires stay
ROUTED: a FIXED wire puts the router in its incremental mode for every
iteration, and it stalls. The stage also no longer puts a buffer between
a clock leaf and a new register that stands more than 20 um from the
leaf's driver, since a new register joins its leaf directly.

No routed database of a project level was at hand, so these figures come
from a test design and not from a project level: a pipeline of 712
registers (about 5,400 nets, a tree of 39 buffered nets under one root)
taken through OpenROAD-flow-scripts' ASAP7 flow with LVT cells to a clean
route (733, 51, 20 and 0 violations in four iterations), outside the
repository. The stage then ran on it through ``make flow-tcl`` with the
STA level's settings (four threads, M2 to M7), a constraint file of the
test design and a patch of the test's own: two registers on one leaf,
three gates, and one register's next state changed. The repair at a
700 ps period then placed 178 cells and changed 497 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - stage before (every wire destroyed)
     - stage now (clock wires kept)
     - changed leaf kept too (trial)
   * - wires destroyed
     - 5,217
     - 5,178
     - 5,177
   * - violations by iteration
     - 678, 68, 44, 4, 4, 0
     - 642, 76, 33, 0
     - 639, 99, 64, 0
   * - clock wires as the base had them (of 40)
     - 3
     - 37
     - 37
   * - insertion at SS, min / max / mean (ps; base 104.4 / 109.5 / 106.6)
     - 104.2 / 109.6 / 106.7
     - 104.1 / 109.3 / 106.4
     - not taken
   * - port registers' spread at SS (ps; base 2.1)
     - 2.1
     - 2.1
     - not taken
   * - largest change at one base register, SS / FF (ps)
     - 1.2 / 1.3
     - 1.3 / 1.0
     - 1.0 at FF
   * - changed leaf, base 21.5 um
     - 22.5 um
     - 22.2 um
     - 22.0 um

With the clock wires kept, the router still changed two of them that it
was given to keep: the clock port's net at the root buffer (37.3 to
37.0 um) and the root net at its four branch buffers (47.6 to 48.2 um).
The repair had placed seven cells within 3 um of the root buffer. The router rips up wires next to its violations after
its first iterations, kept or not. The leaf with the two new registers
was routed again (21.5 to 22.2 um) and reaches all 24 of its pins.

In the third column the changed leaf kept its wire as well. The router
connected the two new pins to it, but kept only 19 of the 95 segments and
vias of the base's leaf (22 when the leaf was destroyed first), so the
stage routes such a net again whole, which is the simpler case.

The same patch at a 1,000 ps period (a repair of 121 placed cells and
371 changed nets):

.. list-table::
   :header-rows: 1

   * - figure
     - stage before
     - stage now
   * - violations by iteration
     - 698, 49, 33, 0
     - 691, 100, 34, 0
   * - clock wires as the base had them (of 40)
     - 1
     - 37 (the port's and the root net changed again)
   * - insertion at SS, min / max / mean (ps; base 104.4 / 109.5 / 106.6)
     - 104.1 / 109.8 / 106.5
     - 104.8 / 109.9 / 107.1
   * - port registers' spread at SS (ps; base 2.1)
     - 2.3
     - 1.8
   * - largest change at one base register, SS / FF (ps)
     - 1.2 / 1.3
     - 2.3 / 2.0 (``out_data[8]``, on the changed leaf)
   * - changed leaf, base 21.5 um
     - 22.5 um
     - 23.4 um

On this small design the insertion delay moves by at most 2.3 ps at one
register either way, since its clock wires are short (the longest net is
48 um) and part of the change is coupling to the data nets, which are
routed again in both cases. The largest change now sits on the leaf that
gained the two registers, whose new route came out 1.9 um longer than the
base's, so the stage cannot hold a changed leaf's delay to the base's;
the report names the register. What the kept wires are worth on a project
level, and whether the route converges there as it did here, is not yet
measured: the stage has not run on a level's routed database since this
change, and ``sta_stats-eco2`` and ``flt_lane-eco1`` are to be built
again with it.

Clock wires FIXED through the route
-----------------------------------

On full-3's and full-4's layouts the stage of 30b5c4f kept the clock
wires ROUTED, and the router still changed 65 of eco1's 472 and 661 of
eco2's 1,527 (runs/full_4.rst). In the router's published source (read
for this, see below), the first three iterations on a block that holds
routed nets run in the incremental mode, which leaves those nets alone;
the later ones rip up every net that a violation names, kept clock nets
included. A net is fixed for the router
only by the type of its wire's first path: ``dbNet``'s own wire type, set
alone, does not reach it.

The stage of ff3ce64 wrote each kept clock wire again with FIXED paths
before its detailed route (``set_wire_type`` in ``flow/eco.tcl``: the wire is
decoded, encoded again with the new type, and decoded once more to check
that every path, point, via, rectangle and terminal is the same), and
with ROUTED paths after it. A kept clock net that a violation still named
when the route ended was given back to the router as ROUTED and the route
ran once more; such nets were listed in
``reports/eco_released_clock_nets.txt`` and counted as changed in the
clock report.

Test design, outside the repository: OpenROAD-flow-scripts' ``gcd`` on
its ASAP7 platform, routed by that flow (5_route.odb, six clock nets).
An edit of the test's own added a register on the clock leaf with the
most sinks and 30 buffers on signal nets, placed the new cells with the
clock nets' cells locked, destroyed every other wire, and routed again
in detail (two threads):

.. list-table::
   :header-rows: 1

   * - kept clock wires
     - violations by iteration
     - clock wires as before (of 5 kept)
   * - ROUTED (the stage of 30b5c4f)
     - 64, 4, 4, 0
     - 2 (the clock port's net, the root net and one leaf changed)
   * - FIXED (the stage of ff3ce64)
     - 59, 0
     - 5

Re-encoding every routed wire of that design as FIXED and back as ROUTED
gave each wire's raw encoding back unchanged (431 nets). The stage's
earlier comment that a FIXED wire stalls the router is withdrawn. In the
router's source as published (``FlexDR::main``, read for this; the
installed build's source was not at hand), a fixed net turns the
rip-up-all iterations (0 to 2, 17, 25 and later) into the incremental
mode, which rips up and routes every net that has no wire from before the
route, as those iterations did.

Kept clock wires on the project's levels
----------------------------------------

With the kept wires ROUTED (the stage of 30b5c4f), full-3 and full-4
built both revisions (runs/full_4.rst): the router changed 65 of eco1's
472 clock wires and 661 of eco2's 1,527, and moved the mean insertion
delay at SS by 1.5 and 0.6 ps. With the kept wires FIXED (ff3ce64), the
stage has run on the lane's own stage only: in full-6 (runs/full_6.rst)
its route had 30 violations at iteration 16 and 246 at iteration 17 when
the machine stopped; in full-7 (runs/full_7.rst) the same route ended
with 39 violations after 22 iterations (6 shorts), where the ROUTED
stage ended at 3, and one short named a kept clock net, which the stage
handed back to the router for a second route; that route ended with 43
violations and left the released net without a wire, while the other
465 kept wires stayed exactly. Neither revision was built with it.

The committed stage hands the kept wires to the router as ROUTED again,
as the stage of 30b5c4f did, and the FIXED hand-over and its release
step are gone from it (they stand in ``flow/eco.tcl`` at ff3ce64). After
its detailed route it checks that every net whose wire it destroyed, and
every kept clock net, has a wire again if it joins two or more pins, and
stops with an error otherwise, writing the database as
``5_3_eco_unwired.odb`` (``flow/net_wires.tcl``; runs/own_checks.rst).
