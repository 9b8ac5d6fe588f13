Vidin-IFW integration notes
===========================

Vidin-IFW is placed on the chip as one hard block of 632.88 x 206.28 um
in ASAP7, fixed since RTL freeze. Inside, the stats partition and the four
filter lanes stand in a row along the north of the die, and the ingress
band runs below them. The block routes its signals on M1 to M7 and its
supply grid on M8 and M9, so the chip should route no signal across it.
It has 1,748 signal pins and two supply nets, VDD and VSS, whose pins are
the M9 straps.

The block is not signed off. Each figure below names the run that made
it. The latest build is run full-4 (the RTL of d85e032): both partitions
and both revisions are laid out and signed off with it, and the top was
built with it up to its repair at global routing, without a routed
database yet. Figures of the top come from earlier runs on the RTL
before d85e032 (route-5, route-11 and full-1), and this document says so
where it gives them.

Pins
----

Pins were placed by script on the frozen floorplan. The positions below
are read from the placement of run cts-3 and are in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge and layers
     - position
   * - ingress streams ``ing0_`` to ``ing3_``
     - 1,360
     - west, M4 (775) and M6 (585)
     - y = 1.1 to 59.3, beside the ingress band. The four ports' pins of
       one bit index stand together. ``tdata[127:0]`` is in the south
       part, then ``tuser`` (y = 23.1 to 36.9) and the handshakes (about
       y = 37), then ``tdata[255:128]``.
   * - verdict stream ``vrd_``
     - 146
     - east, M4 (83) and M6 (63)
     - y = 65.3 to 200.4, beside the partition row
   * - ``hclk``, ``hresetn``, AHB-Lite, ``irq``, the ``hclk`` scan chain
     - 102
     - north, M5
     - x = 597.4 to 631.6, over the east region, in that order
   * - ``core_clk``
     - 1
     - south, M5
     - x = 316.8, the middle of the edge
   * - ``core_rst_n``, ``scan_en``, ``test_mode``
     - 3
     - south, M5
     - x = 310.8 to 312.1
   * - scan chains 0 to 67
     - 136
     - south, M5
     - see Scan

``ahb_hready`` is an input and must carry the bus's HREADY. ``irq`` is a
level in the ``hclk`` domain. With no back pressure a verdict leaves at
most 20 core cycles after its head's first beat is taken (the
specification), and the ``workload`` run of CI rehearsal check-9 measured
15.

Clocks
------

``core_clk`` runs at 850 MHz (1,176 ps) and ``hclk`` at 300 MHz
(3,333 ps), asynchronous to each other. Scan shift runs both at 100 MHz.
Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
35 ps of setup and 8 ps of hold uncertainty.

Each partition builds its own tree from its clock pin. The top feeds them
through a trunk of BUFx12 repeaters along the north edge of the band,
with a tap under each partition's clock pin, and balances its own
registers to the partitions' mean register arrival, which is each tap's
arrival plus that partition's mean insertion delay from its views,
averaged over the five partitions. The top's port budgets count from the
mean clock arrival at its port registers, and sign-off holds every port
register to within 58.8 ps (5% of the period) of that mean. For the chip,
the ``core_clk`` pin is therefore a sink with an insertion delay of about
0.59 ns at SS to the registers behind the ports (the top's route-5, on
STA's route-5 views and the lane's route-4 database, to global route
only).

.. list-table::
   :header-rows: 1

   * - clock and path
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - run
   * - ``core_clk`` inside a lane, pin to registers (mean)
     - 280.4
     - 214.3
     - 176.1
     - full-4 views
   * - ``core_clk`` inside STA, pin to registers (mean)
     - 280.8
     - 216.7
     - 179.5
     - full-4 views
   * - ``core_clk``, top pin to the partitions' clock pins
     - 302.6 to 314.5
     - not measured
     - 182.6 to 190.4
     - route-5 (top)
   * - ``core_clk``, top pin to the partitions' registers (mean)
     - 588.1
     - not measured
     - not measured
     - route-5 (top)
   * - ``core_clk``, top pin to the top's own registers
     - 579.2 to 603.7, mean 588.8
     - not measured
     - mean 355.7
     - route-5 (top)
   * - ``hclk``, top pin to its registers (mean)
     - 348.9
     - not measured
     - not measured
     - route-5 (top)

The partitions' rows are their views' insertion files from run full-4
(``views/LEVEL_CORNER_latency.txt``, mean arrival without the derates).
The top's rows are the flow's figures on route-5's tree database, with
placement parasitics and the early and late derates
(runs/ifw_top_route5.rst), on the RTL before d85e032. Its
1,557 ``core_clk`` port registers lie within 9.1 ps of their mean at SS,
against the 58.8 ps bound; in full-1 they spread up to 231 ps. The
partitions' own insertion changes with each partition build, and the
top's tree is balanced to the views it is built with, so these figures
move with the final partitions.

Port budgets
------------

The top's budgets come from the requirements and stand in
``signoff/ifw_top.limits.toml``, with the scan and shift entries in
``signoff/ifw_top.toml``. Each counts from the mean clock arrival at the
port registers of its clock, and every port is timed with a BUFx2 driver
and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block (ps)
   * - ``ingP_tdata``, ``ingP_tuser``, ``ingP_tvalid``, ``ingP_tlast`` (in)
     - ``core_clk``
     - 590
   * - ``ingP_tready`` (out)
     - ``core_clk``
     - 590
   * - ``vrd_tready`` (in), ``vrd_tdata``, ``vrd_tkeep``, ``vrd_tvalid`` (out)
     - ``core_clk``
     - 530
   * - AHB-Lite inputs and outputs, ``irq`` (out)
     - ``hclk``
     - 1,330
   * - ``scan_in``, ``scan_out`` of chains 0 to 67, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 706, the partitions' budget given to the tester
   * - ``scan_in[68]``, ``scan_out[68]``
     - ``hclk``
     - 706
   * - every port in shift mode (10 ns)
     - both
     - 530

In the functional mode the scan inputs are held at 0, like ``scan_en`` and
``test_mode``, so their paths are timed in the shift mode only. Hold is
checked against 0 ps outside at every port. ``core_rst_n`` and
``hresetn`` are bounded to 1,176 ps from the pin to the first stage of
their synchronizers, with no hold check.

Inside the block, every partition port is registered next to its pin, so
a partition keeps 40% of the period and leaves 706 ps outside in and out
(the plan, Constraints and budgets, and the port entries of
``signoff/flt_lane.toml`` and ``signoff/sta_stats.toml``). A partition's
inputs are checked for hold against 25 ps, just under the fastest
clock-to-output of the top's registers that drive them (28.8 ps).

Resets
------

Both resets are asynchronous, active low and synchronized inside the
block by two flops. ``core_rst_n`` must be held low for at least 160
``core_clk`` cycles, so that the counter updates on their way drain into
the counter SRAMs, and ``hresetn`` for at least 16, each also for at
least 8 ``hclk`` cycles with both clocks running. Each takes effect
within five cycles of its own clock (the specification, Clocks and
resets). Either domain can be reset alone. After a core reset, software
must wait for ``BRIDGE_STATUS.core_reset`` to read 0 before it accesses a
core-domain register. In ``test_mode`` the core reset bypasses its
synchronizer, and a reset follows scan shift.

Supplies and power grid
-----------------------

The top's grid (``flow/top_grid.tcl``) has M1 and M2 rails, M3 straps and
M4 stripes under its own cells, tied up to M7 straps, a VDD and VSS pair
of 0.544 um every 8.64 um, which stop at the lanes. STA's M6 supply pins
meet the M7 straps. M8 straps 1.68 um wide run over the lanes' M6 supply
pins, VSS and VDD in turn every 2.688 um, and reach those pins through
columns of stacked vias. The M9 straps are the block's supply pins. They
are 1.9 um wide, a VDD and VSS pair every 5.832 um (20 pairs to the
116.64 um lane pitch), and run across the whole height of the core.

The chip's grid joins the block at its bumps, over the M9 straps. Sign-off
models them as in ``flow/power_sources.tcl``: 16 um pads on a 40 um array
centred on the die, 16 columns by 5 rows (the first pad centred at
x = 16.44, y = 23.14), VDD and VSS in a checkerboard, and each pad feeding
its rail where its own M9 and M8 straps cross under it. The chip must
confirm the bump pitch, the pad size, the array's position on the die and
which rail each bump carries, since the drop figures rest on them. The
supply points in ``signoff/ifw_top.toml`` are this model's, printed by
``make LEVEL=ifw_top power-sources`` from the top's floorplan.

IR drop
-------

The 2% static drop per rail is shared out as 1.5% for the top and 0.5%
inside each partition, since the drops add on the way from a bump to a
cell. ``scripts/ir_budget.py`` (``make ir-budget``) holds each level to
its share and the worst partition's drop plus the top's to 2%. The drop
rests on the SRAMs' power, 2.5 mW each at 850 MHz as the partitions'
limits assume, and on typical-only SRAM models, so every figure here is
an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - worst drop
     - run
   * - ``flt_lane``
     - 0.5%
     - 0.473%
     - full-1 sign-off
   * - ``sta_stats``
     - 0.5%
     - 0.409%
     - full-1 sign-off
   * - ``ifw_top``
     - 1.5%
     - VDD 11.0%, VSS 13.4%
     - full-1 sign-off, on the earlier grid and supply model
   * - worst partition and top
     - 2%
     - 13.890%
     - full-1, ``make ir-budget``

The top's drop has not been measured on the current grid.

Reserved M6 tracks
------------------

Over each lane every third M6 track (track index a multiple of 3) is
reserved for the top's verdict and configuration spine, 742 of the 2,174
signal tracks across a lane's core. The lane's own M6 wires and supply
pins use the other tracks. The top routes its own spine on the reserved
tracks, so none of them is free for the chip. The lane's abstract now
carries no M6. Its M6 shapes go to a blockage list beside it
(``flt_lane_m6_blockages.txt``), which the top's route script places as
routing obstructions. In full-1's global route, on the earlier abstract,
the spine used 35.9% to 64.6% of each lane's open tracks. The current
abstract has not been routed at the top yet.

Scan
----

There are 69 chains on ports ``scan_in[68:0]`` and ``scan_out[68:0]``,
each of one clock domain and at most 600 flops. Shift runs at 100 MHz
with ``scan_en`` and ``test_mode`` high. Chain counts are set in
``rtl/common/ifw_pkg.sv``, and a domain's flops are split evenly over its
chains, so the lengths follow from the flop counts.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - domain
     - flops per chain
     - pins (south edge unless noted)
   * - 0 to 31 (lane k: 8k to 8k + 7)
     - ``flt_lane``
     - ``core_clk``
     - 329 on the lane's first chain, 330 on the others
     - under each lane's own scan pins, about 6.4 um wide, from x = 188.8,
       306.0, 422.1 and 539.3 for lanes 0 to 3
   * - 32 to 47
     - ``sta_stats``
     - ``core_clk``
     - 478 on chain 32, 479 on the others
     - x = 119.7 to 129.5, under STA's east end
   * - 48 to 67
     - ``ifw_top``
     - ``core_clk``
     - 473 on even chains, 474 on odd ones
     - spread along the band, x = 18.7 to 612.8
   * - 68
     - ``ifw_top``
     - ``hclk``
     - 89
     - north edge, after ``irq``

Every chain shifted through on each level's final database in run full-1.
The chains are stitched by location after placement. In each domain the
flops of one clock-gate group are taken together, the groups from west to
east, each as a serpentine over its rows or columns, and the order is then
cut into the chains. No chain ends on the first stage of a synchronizer,
and each ``scan_in`` has a buffer next to its pin. The scan flop (SDFH)
has only a QN output, so every flop inverts: a chain of odd length gives
its pattern back inverted at ``scan_out``. The order changes with every
build, so patterns must be made from the final netlist of the revision
being taped out. ``build/LEVEL/reports/scan_chains.txt`` names each
chain's first and last flop.

Views and corners
-----------------

``make LEVEL=<level> gds views`` writes a level's hand-off views from its
routed database and extracted parasitics (the README lists the other
targets).

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/LEVEL/``
     - notes
   * - GDS
     - ``6_final.gds``
     - with the partitions' GDS merged, and the SRAM cells empty
   * - abstract
     - ``views/LEVEL.lef``
     - shapes unbloated, the lane's M6 in ``views/flt_lane_m6_blockages.txt``
   * - timing model
     - ``views/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - functional mode, without port drivers or loads; every pin carries
       the kit's 320 ps slew limit, so that the chip's repair buffers its
       nets into a partition
   * - insertion delay
     - ``views/LEVEL_ss_latency.txt`` and the same for TT and FF
     - mean ``core_clk`` arrival at the registers
   * - netlist
     - ``views/LEVEL.v``
     - ``6_final_pg.v`` has the supply connections
   * - parasitics
     - ``views/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the kit's extraction rules have one corner, so the three files are
       the same extraction
   * - constraints
     - ``views/LEVEL_func.sdc``, ``views/LEVEL_shift.sdc``
     - each mode as the timer reads it, written by ``write_sdc`` on the
       routed database, port drivers and loads included

The SRAMs are fakeram models with a typical Liberty view only and no
layout. In SS and FF timing their arcs are the typical ones with 10%
derate, so every timing figure through an SRAM, and the SS and FF models'
arcs that pass one, are estimates. The chip must supply the SRAMs'
layouts. The top's views (its abstract with every used layer blocked but
for its pins, and its timing model, which reads the partitions' models of
the same corner) are built by the same target; none has been written from
a routed top yet.

Revisions
---------

Each revision is a patch in ``eco/`` that make applies to a copy of the
sources (``make eco-tree ECO=eco1``), then a script on the base's routed
database. Pins, outlines and clock trees are frozen, new flops join
existing clock leaves and scan chains, and each revision may add or move
at most 1% of a partition's cells. eco2 is applied on top of eco1.

.. list-table::
   :header-rows: 1

   * - revision
     - change, as its specification patch states it
     - level
     - sign-off configurations
   * - base
     - verdict flag bit ``[5]`` is 0
     - all
     - ``ifw_top``, ``flt_lane``, ``sta_stats``
   * - eco1
     - FLT safety-class forwarding: on a rule with its safety bit set, a
       head whose payload matches but which exceeds the rate is forwarded
       (verdict 0, reason 2) with flag bit ``[5]`` set, and its bucket
       entry is left at 0 tokens
     - ``flt_lane``, and the top's SDC, which no longer ties the lanes'
       flag pins
     - ``flt_lane-eco1``, ``ifw_top-eco1``
   * - eco2
     - STA event-log overflow: ``STA_STATUS[2]`` is set when the log
       drops an event and cleared by writing 1 to it, ``STA_IRQ_EN[2]``
       enables it onto ``irq``
     - ``sta_stats``
     - ``sta_stats-eco2``, ``ifw_top-eco2``

Neither revision adds a pin. For the chip, eco1 makes bit 5 of every
verdict record live, and eco2 adds an interrupt cause on the existing
``irq``, which firmware clears by writing 0x4 to ``STA_STATUS`` after
draining the log. A trial of the netlist patches on copies of full-1's
routed databases changed 40 cells and 1 flop per lane (eco1) and 26 cells
and 2 flops in STA (eco2), each proved equivalent to its patched RTL.
The revisions do not keep the base's routed clock tree. Their trees
keep their cells and places, which sign-off's frozen check compares with
the sinks, and a clock net whose pins change (a leaf that gains a
register) is routed again, but the ECO stage's detailed route also
changes clock wires that it was to keep: in run full-4, 65 of eco1's 472
clock nets and 661 of eco2's 1,527, besides the 3 and 2 whose pins
changed. The mean insertion delay at SS differs from the base's by 1.5
ps (eco1, 337.1 to 338.6 ps) and 0.6 ps (eco2, 335.7 to 336.3 ps), at
most 4.4 and 2.5 ps at one register, so a chip clock balanced to a base
partition sees those differences in its revision. Neither revision is
signed off: ``flt_lane-eco1`` has the misses listed under Known limits,
``sta_stats-eco2`` passed its other checks and stands open on its clock
wires, and neither revision's top has been built.

Known limits
------------

Each of these stands in ``signoff/pending`` or among the README's open
items, with the figures of run full-4 unless another run is named.

* No level of the block is signed off as a whole. ``sta_stats`` has
  SIGNOFF PASS; ``flt_lane`` is SIGNOFF OPEN.
* ``flt_lane`` misses setup by 12.4 ps on one endpoint and hold by 0.9 ps
  at SS on its ``in_len[11]`` input; 139 pins are over the 320 ps slew
  limit (worst 550 ps), 13 clock pins reach 75.3 ps of slew against 60
  ps, and its port registers sit up to 96.5 ps from their mean at SS
  against 58.8 ps. Its layout has 3 M4 router violations, one of which
  gives 2 DRC markers. Its global route overflows (360), which the
  detailed router clears but for those three.
* ``flt_lane-eco1`` adds to those an output setup miss of 40.0 ps on
  ``vrd_data[5]``, the flag bit that the revision makes live.
* Neither revision keeps the base's routed clock wires (see Revisions):
  full-4's ECO routes changed 65 of eco1's 472 and 661 of eco2's 1,527
  clock wires, and moved the mean insertion delay at SS by 1.5 and 0.6
  ps.
* The top has no routed database with the current RTL, so its views, its
  own timing and the flat timing are not measured on it. On the RTL
  before d85e032 (route-11) the top missed setup by 75.9 ps (the ingress
  ``tvalid`` inputs to the port registers' gate copies), hold by 17.4 ps
  at FF and 40.0 ps in the shift mode, with 96 slew pins and 18 clock
  pins at up to 79.8 ps of slew; its LVS, routing, IR (1.009%), DRC and
  gate-level runs passed.
* The top's core-domain outputs become known exactly at the fifth core
  edge after reset, the specification's bound, with no margin.
* The SRAMs have no layout and typical models only (see Views and
  corners).
