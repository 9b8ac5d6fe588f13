Vidin-IFW implementation plan
=============================

Vidin-IFW is the ingress frame firewall and rate policer of the zonal
gateway. It is built as three levels: the filter lane ``flt_lane``
(placed four times as ``u_lane0`` to ``u_lane3``), the stats partition
``sta_stats`` (``u_sta``) and the top ``ifw_top``, which holds the ingress
band, the verdict merge, the register file, the table path, the timestamp
unit and the AHB-Lite bridge. The kit is ASAP7. ``core_clk`` runs at
850 MHz (1.176 ns) and is closed at SS (0.63 V, 100 C) with 5% OCV,
35 ps setup and 8 ps hold uncertainty; hold is also closed at FF.
``hclk`` runs at 300 MHz and is asynchronous to ``core_clk``. What is seen
at the ports and registers is in the interface specification; this
document says how it is built.

Data flow
---------

A head enters at its port register on the west edge. The port keeps up to
two beats in its head buffer, so ``tready`` can come from a register. The
steering arbiter is a 4x4 crossbar with a round-robin pointer per lane.
It grants a lane only on that lane's grant cycles, only while it holds a
verdict credit and an update credit for the lane, and not while a table
access or a refresh slot of that lane is pending. Admission is therefore
decided at the arbiter, and a head that passes the crossbar is always
taken by its lane. A granted head moves as two beats over the lane bus:
the steering register, one band register, and the lane's input register.

Each lane is a fixed pipeline that never stalls. It looks up the rule,
compares the payload, polices the bucket and sends one verdict record
east to the merge and one stats update (and maybe an event) west to STA.
The merge puts each lane's verdict into its fixed slot of the verdict
beat. STA keeps the counters and the event log.

Control comes over AHB-Lite on ``hclk``. The bridge crosses each access to
``core_clk`` by a four-phase request and acknowledge handshake. The
register file, the table path and the timestamp unit sit in the top's east
region; table words travel to the lanes and STA as 32-bit beats.

Phase and reset distribution
----------------------------

Every register in the core domain uses a synchronous reset, since the
kit's scan flops have no asynchronous one. ``core_rst_n`` is synchronized
by two flops (``ifw_sync``) in the top. The synchronized reset goes through
one register in the top to every partition's ``rst_n`` pin, where the
partition registers it again. The top's own core logic uses a copy delayed
by the same two registers, so every register of the core domain leaves
reset in the same cycle. In ``test_mode`` the synchronizer is bypassed and
the reset comes straight from ``core_rst_n``.

Each level keeps its own phase register, cleared by reset and toggled
every cycle. Because they leave reset together they stay equal. A cycle
with phase 0 is *even*. Edges are named by the cycle that they start, so
an even edge starts an even cycle.

Lane pipeline
-------------

Edges are counted from E0, the edge that loads beat 1 of a head into the
lane's input register. E0 is always even. Stage Sk is the logic that ends
at edge Ek.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - ends at
   * - S0
     - lane input register (beat 1 and sideband); beat 2 follows at E1
     - E0
   * - S1
     - hash, address to both rule SRAMs
     - E1 (rule read)
   * - S2
     - 4-way tag compare, lowest way wins; profile and bucket index to their SRAMs
     - E2 (profile and bucket read, even)
   * - S3
     - profile and bucket words out. Bucket index compared with the two heads
       ahead, last arrival and seen selected. Bytes at or beyond the length cleared
     - E3
   * - S4
     - byte-select crossbar, 64 to ``SEL_BYTES``. Elapsed time and refill product
     - E4
   * - S5
     - masked compare and reduction. Token select, refill add, clamp to
       capacity, deduct
     - E5
   * - S6
     - verdict decision, lane output register
     - E6
   * - --
     - bucket write-back
     - E7 (odd)

Heads come at least two cycles apart, so bucket reads fall on even edges
and bucket writes on odd edges, and the single-port bucket SRAMs never see
both in one cycle. A head H reads its bucket at E2(H). Head A, two cycles
ahead, writes back at E7(A) = E5(H), and head B, four cycles ahead, at
E7(B) = E3(H). Both are later than H's read, and a head six cycles ahead
writes at E1(H), before it. The same-bucket bypass therefore covers
exactly the two heads ahead.

- In S3, H takes from B (if B names the same bucket) B's whole result,
  which was complete at E5(B) = E1(H). It takes from A (if A names the
  same bucket, A winning over B) A's resolved last arrival and seen bit,
  which A registers at E4(A) = E2(H), in time for H's S3. A refresh visit counts as a head here and
  passes on the state that it resolved, changed or not.
- In S5, H takes A's tokens from A's S5 register (loaded at E5(A) =
  E3(H)) when A names the same bucket. This loop (select, add, clamp,
  20-bit deduct, register) must close in one cycle, which the two-cycle
  head rate makes possible.

The last arrival is resolved as the later of the stored value and the
head's stamp, so a head that arrives out of order never moves it back and
time is never refilled twice.

Refill product: the multiplier is 20 x 16 bits. Below 2^20 ticks it takes
elapsed[19:0]; from 2^20 upwards it takes elapsed[27:8] (elapsed clamped
at 2^28 - 1) and the product counts whole bytes. Any capacity can
therefore be filled from empty, since 2^20 x (1/256 byte) x 2^8 covers the
whole 20-bit range. Capacity is kept in units of 4 bytes, which frees the
two bits that give tokens 8 fraction bits, as many as the rate, so a
one-tick refill is never truncated.

Refresh pass: the arbiter counts 2^20 cycles per lane and then reserves
the lane's next grant slot for a refresh visit (``in_refresh``). The
counter leaves reset at 2^20 - 2^14, so the first visit comes 2^14 cycles
after the reset; a bench run can then reach it in 16,384 cycles instead of
a million. The lane
keeps a 9-bit pointer to the next entry. The 512 entries are visited
within 2^29 cycles, which is under 2^30 ticks at any prescaler, so no
difference of stamps reaches 2^31 unseen.

Partition interfaces
--------------------

Every partition port is registered inside the partition next to its pin.
All are on ``core_clk``.

``flt_lane``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset from the top (active low)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains (stitched after placement; ``scan_out`` is 0 in RTL)
   * - ``lane_id``
     - in
     - 2
     - the lane's number, tied at the top
   * - ``in_valid``
     - in
     - 1
     - beat 1 of a head or a refresh slot; high only in odd cycles, so that
       beat 1 is loaded at an even edge
   * - ``in_refresh``
     - in
     - 1
     - with ``in_valid``: the slot is a refresh visit
   * - ``in_data``
     - in
     - 256
     - beat 1 with ``in_valid``, beat 2 in the next cycle
   * - ``in_bus``, ``in_id``, ``in_len``, ``in_ts``
     - in
     - 6, 29, 14, 32
     - sideband, with beat 1
   * - ``in_port``, ``in_seq``, ``in_malformed``
     - in
     - 2, 10, 1
     - ingress port, sequence number, malformed, with beat 1
   * - ``now``
     - in
     - 32
     - current time of the timestamp unit
   * - ``default_verdict``
     - in
     - 2
     - verdict for heads that hit no rule
   * - ``cfg_valid``, ``cfg_cmd``, ``cfg_data``
     - in
     - 1, 1, 32
     - table path, see below
   * - ``vrd_valid``, ``vrd_data``
     - out
     - 1, 32
     - verdict record (``[20:19]`` = ``lane_id``)
   * - ``upd_valid``, ``upd_counter``, ``upd_len``
     - out
     - 1, 11, 14
     - stats update, with every verdict
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 62
     - event: the log entry without its lane field, i.e. log bits
       ``[63:46]`` in ``[61:44]`` and ``[43:0]`` in ``[43:0]``
   * - ``rdb_valid``, ``rdb_data``
     - out
     - 1, 32
     - table path answer beats

``vrd``, ``upd`` and ``evt`` leave together from the S6 register.

``sta_stats``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - as for the lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains
   * - ``upd_valid``
     - in
     - 4
     - one update per lane
   * - ``upd_counter``
     - in
     - 44
     - lane k in ``[11k+10:11k]``
   * - ``upd_len``
     - in
     - 56
     - lane k in ``[14k+13:14k]``
   * - ``evt_valid``
     - in
     - 4
     - one event per lane
   * - ``evt_data``
     - in
     - 248
     - lane k in ``[62k+61:62k]``
   * - ``upd_credit``
     - out
     - 4
     - a pulse returns one update credit of lane k
   * - ``cfg_valid``, ``cfg_cmd``, ``cfg_data``
     - in
     - 1, 1, 32
     - table and register path
   * - ``rdb_valid``, ``rdb_data``
     - out
     - 1, 32
     - answer beats
   * - ``irq``
     - out
     - 1
     - ``|(status & enable)``, from a register

Table path
~~~~~~~~~~

The top talks to each partition over ``cfg_valid``, ``cfg_cmd`` and
``cfg_data``. A beat with ``cfg_cmd`` low is a data beat: beat i after the
last command fills bits ``[32i+31:32i]`` of the partition's word register
(256 bits in a lane, 64 in STA). A beat with ``cfg_cmd`` high is a command,
which also restarts the beat count:

.. list-table::
   :header-rows: 1

   * - ``cfg_data`` bits
     - field
   * - ``[31]``
     - 1 write, 0 read
   * - ``[30:28]``
     - table, numbered as in ``TBL_CMD``; 7 is an STA register
   * - ``[10:0]``
     - index; for table 7, ``[1:0]`` picks ``STA_STATUS``, ``STA_IRQ_EN``,
       ``STA_LOG_THRESHOLD`` or ``STA_LOG_COUNT``

Every command is answered on ``rdb_valid`` and ``rdb_data``: a read with
the word's beats, lowest first, on consecutive cycles (4 for 128 bits, 8
for 256, 2 for a counter or log entry, 1 for a register), and a write with
one beat of zero once the write is done. A lane makes the access at its
next bucket slot of the right kind (read at an even edge, write at an odd
edge). The top sends a lane command only after it has held the lane's
grants for at least 16 cycles, so no head or refresh visit is in flight.
STA gives a counter access the next slot of its bank ahead of waiting
updates.

Credits and depths
------------------

The merge keeps 8 verdicts per lane. From a grant to the verdict entering
the merge FIFO is 10 edges (steering, band, S0 to S6, spine), and the
credit comes back about 3 edges after the verdict leaves, so about 7 heads
are in flight at one head per two cycles, and 8 verdict credits keep a
lane at full rate.

STA keeps 12 updates per lane in an input FIFO and returns a credit
(``upd_credit``) when an update leaves it for its bank's merge buffer. The
round trip is about 15 edges (grant to S6, two spine registers, STA's pin
register and FIFO, the credit register and the top's spine register), so
12 credits cover the 8 heads in flight with room for a short stall.

Each of STA's eight counter banks has a merge buffer of 8 entries and
takes up to two updates per cycle from the four lane FIFOs. An update
whose counter already has a waiting entry is added into it (frames and
bytes), except into the entry in service. A bank does one
read-modify-write every two cycles, picking its waiting entries in
round-robin order. A slot reads at an even edge and registers the word at
the next odd edge. One slot later the deltas are added during the odd cycle
and the word is written at the following odd edge, so the SRAM's read and
write data both meet a register. A slot that reads the counter which the slot
before it is still writing takes the word from that register instead.
A waiting counter access takes the bank's next slot ahead of the entries.

The log takes one event per cycle from four 4-entry event FIFOs in
round-robin order. An event that finds its FIFO or the log full is
dropped. Log entry = ``{evt[61:44], lane, evt[43:0]}``.

Latency
-------

From the edge that loads beat 1 into the port register: beat 2 follows
one edge later; the arbiter decides each grant one cycle ahead, so that
``tready`` can come from a register with no lost cycle, and the head waits
at most one more cycle for its lane's grant phase; then the steering
register, the band register, S0 to S6, the spine register, the merge FIFO
and the output register. That is at most 15 cycles, against the
specification's 20 (the workload run measures 15).

Clock gating, scan and wrappers
-------------------------------

SRAMs, clock gates and synchronizers sit behind wrappers (``ifw_sram_*``,
``ifw_icg``, ``ifw_sync``). The clock gates are the kit's ICG cell with its
test enable tied to ``scan_en``. They gate the payload slots, pipeline
stage groups, the config staging and STA's queues. Every flop is a mux-D
scan flop without an asynchronous reset. Chains are one clock domain
each, at most 600 flops: eight per lane (2,639 flops), sixteen in STA
(7,663 flops, so eight would not do) and ``TOP_CORE_CHAINS`` plus
one ``hclk`` chain in the top; the top brings every chain to its
``scan_in`` and ``scan_out`` ports. Stitching puts a buffer next to each
``scan_in`` pin, as every other switching input has one. Shift mode drives
both clocks at 10 ns, and a reset follows it.

Sizes
-----

``SEL_BYTES`` is 12. The first synthesis of the lane at every even value
from 12 to 20 gave 22,135 logic cells at 12 and about 900 more for each
further pair of bytes, so 12 is nearest to the planned 22,000 (the sizing
record in runs/). STA and the top are much larger than their estimates:
34,661 logic cells for STA against 19,000, and 26,085 of the top's own
against 10,500. Both follow from the structure above: STA's merge
buffers, inboxes and FIFOs hold 7,663 flops, the top's ports, lane buses,
merge and spine 9,559.

Synthesis and placement flow
----------------------------

Each level is synthesized flat by Yosys from ``read_slang``, with LVT
cells only, Booth multipliers and a Kogge-Stone adder map in place of the
kit's full adders, and one ABC pass at 1,176 ps: the lane maps for delay,
STA and the top by area flow (``&nf``), which drops most of the inverters
and buffers that the delay script adds and still leaves them slack. Flops
keep their RTL names (``<register>_reg``), are mapped to DFFHQN (DFFHQx4
has no scan twin) and then swapped for SDFH scan flops with SE on
``scan_en`` and SI tied low until the chains are stitched. The OpenROAD
stages (floorplan, global placement, placement) each read the previous
checkpoint, and each is keyed on a hash of its inputs' contents, so a new
checkout with unchanged sources does not rebuild.

The stages read the SDC in a third mode, ``flow``: the functional mode
with ``scan_en`` and ``test_mode`` left free, so that repair also buffers
``scan_en`` and covers the shift paths. Sign-off times ``func`` and
``shift`` only.

Partition floorplans
--------------------

The lane's height was first set by its SRAM stack: the 46.8 um profile
SRAMs under the 84 um rule and bucket columns, 130.8 um, plus a 3.12 um
gap between the two rows, a die of 136.08 um. Global routing of that lane
overflowed (about 8,000 after two iterations, at 49.8% utilization with
the clock tree and repair): the hash and tag column and the bucket column
sit over the profile SRAMs, not over the crossbar between them, so all
traffic from the crossbar into the columns had to pass the 3.12 um strip
or run over an SRAM on M6, the only horizontal layer there. One more row
step of 8.64 um makes the strip 11.76 um of rows, and the lane is now
144.72 um tall and 108 um wide (45.8% start utilization). The same
trial left an overflow of about 3,000 after two iterations, spread over
the lane (runs/flt_lane_route.rst). STA takes the same height so that the
row of partitions is even. The core width is (cell area / start
utilization + macro area) / core height, rounded up to 0.432 um so that
sites and M5 tracks line up with the top, and is fixed in the settings
(the synthesized netlists of the route-2 runs):

.. list-table::
   :header-rows: 1

   * - level
     - cell area (um2)
     - macro area (um2)
     - start utilization
     - die (um)
   * - ``flt_lane``
     - 3,086
     - 8,730
     - 45.9%
     - 108.0 x 144.72
   * - ``sta_stats``
     - 6,482
     - 6,320
     - 52.0%
     - 128.304 x 144.72

Inside a lane the select SRAM (mirrored, pins east) and the mask SRAM
(pins west) sit at the south edge and face each other across the crossbar
and compare logic, where the lane bus enters from the south. The four
256x128 SRAMs stand as columns flush with the north edge: the rule pair
faces across the hash and tag logic in the west half, the bucket pair
across the bucket logic in the east half. SRAMs keep N or MY orientation,
since their pins are on one vertical edge in M4. Rows are cut 2 um around
each macro. The lane bus, clock, reset and scan pins are on the south edge
in M5; verdicts, read-back, config, time, default verdict and lane number
on the east edge and updates and events on the west edge, both on M6.

The table path's word register writes all six SRAMs. Left free, the
placer put it beside the bucket pair, and 130 of its nets crossed the rule
and bucket SRAMs on M6 to reach the rule pair. A fence holds it in a strip
at the top of the crossbar, between the profile SRAMs, from where it
reaches both columns on vertical layers.

STA's eight counter banks stand in four columns of two, mirrored and
upright pairs facing each other across their read-modify-write logic, in
the west three quarters; the log SRAM sits at the north-east corner. Its
pins are on the east edge in M6, the clock on the south edge.

Every third M6 track over a lane (track index a multiple of 3) carries a
routing obstruction across the whole lane, 754 of them, so that the top's
spine can use those tracks; 742 of the 2,174 signal tracks in the lane's
core stay open. The lane's abstract blocks M1 to M5 whole and leaves M6
out, and the lane's own M6 tracks are written beside it as a list of
blockages. Global routing at the top takes each lane's M6 capacity cut to
the open share, and the detailed router takes the list as obstructions,
since global routing takes every obstruction with its neighbours and could
not see one track in three open (runs/ifw_top_capacity.rst). A lane's
origin at the top must be a multiple of 0.432 um in x and 8.64 um in y so
that its rows, M4 tracks and reserved tracks line up.

Partition power grid
--------------------

M1 and M2 rails (0.018 um), M5 straps 0.12 um wide, and M6 straps that
are the supply pins. The lane's straps stand every 5.376 um, STA's every
2.688 um: STA's first sign-off run at 5.376 um read 1.07% of drop against
its 0.5% share, and nine tenths of its power is the SRAMs' (about 4.9 mW
each as sign-off counts them), drawn through the M5 straps over each SRAM
from the M6 crossings. The lane keeps the wider pitch, since over an SRAM
only M5 and M6 are free for its own routing and the denser straps took
its global-route overflow from 2,305 to 7,799. The SRAMs' M4 supply pins meet
the M5 straps above them. The lane's M6 straps are minimum width
(0.032 um) on tracks that are not reserved, VSS on track 19 + 84k and VDD
43 tracks above, drawn by script with two VIA56 cuts at each M5 crossing,
since pdngen does not put a via between a minimum-width M6 wire and an M5
strap. STA's M6 straps are 0.288 um wide.

Constraints and budgets
-----------------------

Constraints are written per level, with the mode (``func``, ``shift``)
taken from ``SIGNOFF_MODE``, and arranged by clock and then by interface.
The top's port budgets are those of the locked limits, counted from the
mean clock arrival. Every partition port is registered next to its pin,
so a partition keeps 40% of the period: 706 ps is left outside in and
out, and 1,176 - 706 - 35 = 435 ps remain inside, against at most 114 ps
of setup at a lane input. The crossings between ``core_clk`` and ``hclk``
(bridge handshake, reset status, interrupt) are bounded by
``set_max_delay 1000 -ignore_clock_latency`` with their hold cut; 1,000 ps
is below one core period, so a word held by the handshake settles before
the synchronized request uses it. The asynchronous reset pins are bounded
by one core period to their synchronizers.

A partition's functional inputs are checked for hold against 25 ps of
input delay rather than 0. The top drives each of them from a register of
its band or spine (or, for STA, of the lane spine), clocked with the
partition's registers, and the fastest clock-to-output of SDFHx1 at the
fast corner is 28.8 ps, so an input never changes earlier than that. With
0 ps, each of the lane's 500-odd bus inputs took two to four hold buffers
inside the partition, in the columns between the SRAMs where the wires
are already densest. The reset and the test inputs keep 0 ps, since they
come from the top's pins. Flat timing checks the assumption on the
routed levels.

Clock trees
-----------

Each partition's tree is built by OpenROAD's tree builder from the
``core_clk`` pin, with BUFx12 at the root and BUFx4 to BUFx12 below, and
wire estimates on M5. Clock gates start subtrees of their own, which the
builder balances against the free registers with delay buffers. The SRAMs'
clock pins are taken off the net before the build, since the builder
would give them a macro tree of their own, and are then hung on the
register tree: each SRAM gets a BUFx8 of its own, driven from the net of
the tree whose arrival comes nearest to 40 ps ahead of the registers' mean
(the choice also weighs the distance to the SRAM's clock pin). That takes
part of the 50 ps of hold that the SRAM's inputs need at every corner and
gives its read data the same time. The scan chains run through each
clock-gate group in turn, since a shift path between two gated subtrees,
with no logic on it, pays for their difference in hold buffers.

Clock nets are routed on M4 and above, as the kit's platform sets them,
off the crowded M2 and M3 of the cell rows.

The top builds no tree over the partitions. A scripted trunk starts with
a BUFx16f at the ``core_clk`` pin and feeds a BUFx12 tap under each
partition's clock pin and the root of the top's own tree. After the
builder has made the top's own tree (and the ``hclk`` tree from its pin),
the script reads each partition's mean insertion delay from its views,
adds the tap's arrival, and puts a chain of BUFx12 ahead of the top's own
root until the top's registers arrive at the same mean. The top's ports
and the partitions' ports then count from the same mean arrival.

Routing, views and sign-off files
---------------------------------

Timing is repaired after the tree and again at global route (setup with
10 ps and hold with 8 ps of margin, both corners in one session), then
detailed routing, fill (filler and decap cells) and extraction with the
kit's rules. Hold repair may use the kit's HB delay cells, which the
platform bars with its other weak xp cells: with BUFx2 alone the top's
first repair after the tree took 14,763 buffers, and with the HB cells
1,739. The detailed router stops after 20 iterations on STA and 10 on the
lane and the top, to reach GDS and sign-off in the first full pass; the
lane lets global routing leave its last overflow to the detailed router,
an open item of closure. The GDS is streamed by KLayout from the final DEF with the
cells' layouts and the partitions' GDS merged in; the fakeram models have
no layout and stay empty cells. A partition's views are written from its
routed database and extracted parasitics: the abstract (with the reserved
M6 tracks left open, checked by a script, and the shapes unbloated, since
the writer's default bloat merged the lane's M6 wires into obstructions
over the reserved tracks), a Liberty model for each corner
in a session of its own and from the SDC without port drivers or loads,
its mean insertion delay for the top's trunk, and copies of its netlist,
SPEF and SDC.

Top floorplan
-------------

The die is 632.88 x 206.28 um, against a first estimate of 760 x 205 um.
Its width is the sum of the row: 1.296 um margin, STA (128.304 um), four
lanes of 108 um with an 8.64 um channel before each, a 1.08 um halo, the
east region (34.5 um) and a 1.08 um margin. The lane pitch is 116.64 um,
13.5 M7 strap pitches, so the channel between STA and lane 0 carries its
VDD and VSS pair of M7 straps about its middle and the others about their
middle or their edges; the M4 stripes tie their rails to whichever straps
cross them. Channels of 4.32 um (13 pitches) were too narrow: the spine
registers that the placer puts in the channels did not legalize there (17
failed), and a 106.272 um lane with 6.048 um channels started at 47.7%
instead of 46%. The partitions stand in N orientation at y = 60.48 um
(seven steps of 8.64 um), flush with the core's north edge, STA at
x = 1.296 um and the lanes at a pitch of 116.64 um after it. The die was
658.368 x 197.64 um until the partitions grew to 144.72 um in height (see
Partition floorplans).

The ingress band below the row is 59.4 um of rows. It holds all 1,360
ingress pins on the west edge on M4 and M6, about 63% of the edge's
tracks, so no ingress pin has to sit beside STA and reach the band on M7.
The pins of the four ports with the same bit index sit together, so each
crossbar bit meets its pins. A wire-density estimate after placement gives
about 1,490 nets along the band at the crossbar, 69% of its M4 and M6
tracks, falling to about 375 under lane 3. Verdict pins are on the east
edge on M4 and M6, AHB-Lite, ``irq``, ``hclk`` and ``hresetn`` on the
north edge over the east region on M5, ``core_clk`` at the middle of the
south edge with the reset and test controls beside it, and each
partition's scan pins under its own.

A fence in the east region holds the merge's registers and the logic that
serves only them; without it the placer pulled the verdict FIFOs into the
channels next to the spine registers and the ``vrd_tready`` path missed
by 47 ps. The placer puts the register file, table path, timestamp and
bridge in the middle of the band rather than in the east region, which
timing allows.

Top power grid
--------------

In the top's own regions the grid is M1 and M2 rails, M3 straps (0.09 um
every 4.32 um for each net) and M4 stripes (0.12 um every 8.64 um, VSS
2.16 um above VDD) tied up to M7. M5 appears only as via pads: a full M5
strap would land an M4 via at every rail and take the band's long M4
tracks. There are no M6 straps in the top's regions. M7 pairs 0.544 um
wide every 8.64 um run off the lanes, with one pair over STA's middle.
The lanes are reached by columns of stacked vias (V6, an M7 pad, V7) on
their M6 supply pins, one at the middle of the pins and one every 8.64 um
from it, under M8 straps 1.68 um wide that lie over the lane pins every
2.688 um. M9 straps 1.9 um wide, 20 pairs to a lane pitch, carry the
supply pins. The cut pitches are those that the kit's rules need.

Sign-off feeds the top's supplies at the chip's bumps, taken as 16 um pads
on a 40 um array with VDD and VSS in a checkerboard, each fed at every
crossing of its own net's M9 and M8 straps under it. The chip team is to
confirm the pitch. A partition is fed at its M6 supply pins. The drop
limit of 2% is shared out as 0.5% inside each partition and 1.5% at the
top, and a script adds the worst partition's drop to the top's.

RTL freeze
----------

The RTL is frozen from commit 831225b on, the first at which both
partitions were routed with the outlines below (runs route-2). The last
change before it armed the assertions at the first reset, since STA's
gate-level runs failed on the top's credit assertion before any reset had
acted. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit and here.

.. list-table::
   :header-rows: 1

   * - outline
     - size (um)
     - area (um2)
   * - ``flt_lane``
     - 108.0 x 144.72
     - 15,629.8
   * - ``sta_stats``
     - 128.304 x 144.72
     - 18,568.2
   * - die (``ifw_top``)
     - 632.88 x 206.28
     - 130,550.5

The lane's and STA's widths are fixed in their settings, and the top's
floorplan places them as in Top floorplan; with STA 0.432 um narrower
than in route-1, the lanes stand 0.432 um further west and the east
region is as much wider.
