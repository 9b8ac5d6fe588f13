Vidin-IFW verification
======================

The block is verified at the top by one self-checking testbench
(``tb/ifw_tb.sv``), written from the interface specification. The Python
reference model (``model/``) computes every verdict, counter, log entry
and register value from the same specification, and writes the stimulus
and the expected results of each run into ``tests/cases/NAME/``. The bench
is a small interpreter of those files: it drives the four ingress streams
and the AHB-Lite port, compares each lane's verdicts in order, and
compares every register read with the model's value. On top of that it
counts the wait states of every AHB access and watches the ports through
every reset (see Checks in every run). The partitions are tested where
they stand in the top.

Runs
----

Each run is selected by ``+test=NAME`` and reads ``tests/cases/NAME/``.
Twelve of them are the bench runs of every level's sign-off
configuration, which takes no more than twelve, so a new check joins the
run whose subject it shares. The thirteenth, ``refresh_long``, simulates over a million
core cycles, so it runs only as an extra bench of ``flt_lane`` in that
level's sign-off configuration (``signoff/flt_lane.toml``), with the top
around the lane as in every other run. ``reset_both`` also runs from a
random start state (``+verilator+rand+reset+2``) as an extra bench of
``ifw_top``.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - all four lanes at full rate, back-to-back heads on one bucket, two
       lanes updating counters of one bank (R2); prints
       ``FIGURE heads_per_kcycle`` and ``FIGURE verdict_latency_cycles``;
       also the power workload
   * - ``basic``
     - rule lookup in every way, profiles, default verdicts, lane map,
       every table written and read back, counters, log, status and
       ``irq``; 24 pipelined read pairs (op 0x14) on ``ID``, ``LANE_MAP2``,
       ``TS_PRESCALE`` and ``STA_LOG_THRESHOLD``, six rounds, so that the
       phase between the clocks differs from pair to pair; 16 rounds of
       pipelined pairs (op 0x19) of every table command, read and write,
       after the same command and after a register of the top, of two STA
       registers, of two log reads and of a register write and a refused
       command, then the reach check of every bound (op 0x1A)
   * - ``bucket``
     - two and three heads on one bucket in consecutive slots (R1), a
       fractional rate (R8), out-of-order stamps, a flood at 3/256 byte
       per tick, a long idle with a large capacity, a long-period rule and
       timestamp wrap (R7); on every lane an empty bucket and a head
       2^30 + 5 to 2^30 + 8 ticks after its last arrival, which passes only
       if bit 30 of the elapsed time alone gives the full refill
   * - ``contention``
     - ports contending for one lane, ``vrd_tready`` low for long, table
       writes and counter reads during full-rate traffic (R3, R5)
   * - ``malformed``
     - one-, three- and four-beat packets, short frames whose padding
       would match (R6)
   * - ``pool``
     - more than 8 distinct counters waiting in one bank (slowdown, no
       count lost), full event room and full log; 5 traffic patterns on
       each of the 8 banks in which a late update lands in a merge-buffer
       entry that the round-robin pointer has already passed, with the
       frame counts read after each burst; four lanes at full rate on six
       counters of each bank in turn, 1,200 heads a bank, frame counts read
       after each; four lanes at full rate on eight counters of bank 0,
       first every lane on all eight and then each lane on two of its own,
       which must take 8,000 heads in 4,000 cycles (op 0x1E) and count
       every one; 144 bursts of 10 to 27 distinct counters of bank 5 from
       four lanes, each followed after a pause by one head on every port
       in one slot, so that two new counters arrive together when none to
       seven merge-buffer entries are free, at every position of the pick
       pointer (entries 0 and 1 alone among them), with the 32 counters
       read at the end
   * - ``reset_core``
     - core reset alone in mid-traffic at its minimum length, with an
       access right after it; a core reset in each hclk cycle (0 to 20) of
       a counter write and of a register write, and in each of the 48 core
       cycles of a counter write; writes at hclk cycles 0 to 9 after a core
       reset ends; heads held at every port through a core reset; a core
       reset in each hclk cycle (0 to 20) and in each of 56 core cycles of
       a lane table write; a core
       reset timed from the first verdict of a train of 12 heads on lane 0
       (op 0x18), in four cycles, with the heads' bucket entries read back;
       a core reset whose edge F comes 3 cycles before to 6 cycles after the
       cycle in which a head's verdict leaves (op 0x1B), after which the
       counter must hold the head; four lanes on 64 counters of bank 0 with
       a core reset right after the last verdict of a burst and in
       mid-traffic (op 0x1C), each counter then read against the verdicts
       that left (op 0x1D)
   * - ``reset_hclk``
     - hclk reset alone in mid-traffic at its minimum length and during an
       AHB access; an hclk reset in each hclk cycle (0 to 20) of a counter
       write, of a register write and of a lane table read, the last with
       an access right after each; writes at hclk cycles 0 to 3 after an
       hclk reset ends
   * - ``reset_both``
     - both resets together from a random start state, at the minimum
       length and at 200 core cycles; a core reset and an hclk reset in
       each hclk cycle (0 to 20) of a counter read; both resets together
       in each of the 48 core cycles of a counter write
   * - ``refresh``
     - the refresh visit: a stale entry, an entry whose last arrival is
       ahead of the lane's time, and a flood on an entry at its visit
   * - ``refresh_long``
     - the second visit of every lane, 2^20 core cycles after the first,
       which must go to entry 1: entry 1, stale by then, is refilled,
       entry 0, whose last arrival stays ahead of the lane's time, is
       unchanged, and a head then hits each refreshed entry (extra bench
       of ``flt_lane``)
   * - ``errors``
     - ERROR responses: bad size, bad address, table 7, log write,
       core-domain access during a core reset
   * - ``mixed``
     - random profiles on all 64 indices, heads that match or miss by one
       bit, random buckets with long refills, 128 rules with counters in
       every bank at full rate, events of each ordered pair of lanes and of
       two lanes at full rate; every touched entry read back

Checks in every run
-------------------

AHB wait states
~~~~~~~~~~~~~~~

The bench counts the ``hclk`` cycles with ``ahb_hreadyout`` low in the
data phase of every access and fails the run when the count is outside
the bound of the access's kind. The bounds are the specification's
(AHB-Lite slave), with a table command's read and write apart. An access
of the bench's single transfers starts two idle cycles after the one
before, so it is held to the bound after two idle cycles or more. The
second access of a pipelined pair (ops 0x14 and 0x19) is held to the
bound without an idle cycle when the first one crossed to the core
domain. The count includes the first cycle of an ERROR response, in which
``ahb_hreadyout`` is low too, so a refused command is held to the
specification's figure plus one.

.. list-table::
   :header-rows: 1

   * - kind
     - how the bench tells it
     - bound
   * - hclk register
     - ``ID``, ``BRIDGE_STATUS``
     - no wait state
   * - refused at once
     - bad size or address, or a core-domain register while the core
       domain is in reset
     - 1 (the ERROR's first cycle)
   * - register of the top
     - any other core-domain address below 0x0100, and reads of
       ``TBL_CMD``
     - the specification's
   * - STA register
     - 0x0100 to 0x010C
     - the specification's
   * - ``TBL_CMD`` write
     - by table and by the command's write bit: 6 log read, 5 counter,
       0, 1 and 4 rule pair or bucket entry, 2 and 3 profile word
     - the specification's for each
   * - refused command
     - a ``TBL_CMD`` command for table 7, or a write command for table 6,
       answered with ERROR
     - the specification's, plus one

Op 0x1A checks that the bounds are reached. It fails unless every kind
that it names, after idle cycles and without, has come within one cycle
of both ends of its bound since the run began. ``basic`` ends with it, for
every kind of core-domain access in both columns, after 16 rounds of
pipelined pairs, and the refused command without an idle cycle. In that
run every kind reaches both ends of both its bounds exactly, except a log
read without an idle cycle, which reaches 10 and not 9 (the figure with
the log empty).

Where a reset meets an access (ops 0x0D, 0x0E and 0x15) the access is not
timed. Nor is the first core-domain access after an ``hclk`` reset that
cut an access short, since the specification lets it wait until the cut
access has finished in the core domain. A passing run prints the range
that it saw for each kind, one line each (``wait states of KIND: LOW to
HIGH``, and ``wait states of KIND without an idle cycle: LOW to HIGH``),
before ``FIGURE cycles`` and ``BENCH PASS``.

Resets
~~~~~~

A reset takes effect within five cycles of its own clock (the
specification's bound), so the bench judges the reset state from the sixth
sample of the reset on. While ``core_rst_n`` is low, every ``ingP_tready``
and ``vrd_tvalid`` must then be low, and ``irq`` must be low from the
eighth ``hclk`` sample of the core reset, since it comes back through a
synchronizer. While
``hresetn`` is low, ``ahb_hreadyout`` must be high and ``ahb_hresp`` and
``irq`` low. Once a domain has been in reset for six samples, its
outputs (with ``vrd_tkeep``) must never be unknown, and a bus with no
transfer in its data phase must see ``ahb_hreadyout`` high with OKAY.

When a core reset begins, each stream drops the rest of its running
section once, in the first cycle of the reset, and waits for the next go.
Heads that were inside the block then have optional records in
``vrd.hex``. A section that starts while the core reset is held (op 0x11,
then a go) keeps its heads offered at the ports, and they are taken in the
first cycle that ``tready`` rises after the release.

After an ``hclk`` reset the next access puts its address phase on the bus
so that the slave samples it at the third ``hclk`` edge after the release,
the first edge that the slave takes after its two-flop synchronizer.

Every run begins with a power-on reset. Both clocks start with both
resets low, both stay low until 160 core cycles and 8 ``hclk`` cycles have
passed (the minimum lengths), and after the release the bench polls
``BRIDGE_STATUS`` until ``core_reset`` reads 0.

A core reset timed from a verdict (op 0x18) lets the bench check what the
heads inside the block have done to their bucket entries. The bench pulls
``core_rst_n`` low so that the first edge that samples it (edge F of the
specification) comes a given number of cycles after the verdict beat, and
it checks that the verdict's lane sends its next two verdicts two and
four cycles after it. The generator sends a train of heads on one lane at
full rate, each on its own bucket entry, so head i of the train would have
sent its verdict 2i cycles after the first. Its entry must hold the
written word when that is no later than F + 6, and the old word otherwise.

Core resets timed from a verdict (ops 0x1B and 0x1C) check the counters
instead. The bench counts, by lane and rule, the frames and bytes of the
verdicts that have left, and the heads that a core reset cut off before
their verdict. A counter read by op 0x1D must hold at least the former and
at most the former plus the latter, so it is exact when no head was cut
off. Op 0x1B places edge F from 3 cycles before (the earliest edge at
which the verdict still leaves) to 6 cycles after the cycle in which a
head's verdict leaves. The burst of ``reset_core`` on 64 counters of one
bank, with the reset right after its last verdict, is the case that needs
the core reset's minimum length, because updates still wait for the bank
then. In that run the last counter write comes 102 cycles after the last
verdict, and the run passes with the reset held for 100 cycles but not
for 95. The bench sees only the ports, so these figures were taken with a
probe on the counter SRAMs' write enables outside it.

Reset tests
-----------

The requirements ask for each reset alone in mid-traffic, an access in
the first cycle after each reset ends, the minimum length, both resets
together, a random start state and a reset in each cycle of a transfer
between the clocks. They are covered here:

.. list-table::
   :header-rows: 1

   * - test
     - where
   * - each reset alone, in mid-traffic
     - first section of ``reset_core`` (core reset during 300 heads a
       port) and of ``reset_hclk`` (``hclk`` reset during 400 heads a port,
       which must all get their verdicts); the timed core resets of
       ``reset_core`` (op 0x18), whose heads' bucket entries are read back,
       and those of ops 0x1B and 0x1C, whose heads' counters are read back
   * - an access in the first cycle after each reset ends
     - the write sweeps (op 0x16): hclk cycles 0 to 9 after a core reset
       in ``reset_core`` and 0 to 3 after an ``hclk`` reset in
       ``reset_hclk``, each closed by op 0x17, which fails unless the
       sweep saw the write both taken and not taken
   * - minimum length
     - ``reset_core``, ``reset_hclk`` and ``reset_both`` (160 core cycles,
       8 ``hclk`` cycles, and 160 core cycles for both together, which
       cover 8 ``hclk`` cycles), and the power-on reset of every run
   * - both resets together
     - ``reset_both`` (ops 0x10 and 0x15)
   * - random start state
     - ``reset_both`` as an extra bench of ``ifw_top`` with every register
       and memory of the RTL at random (``+verilator+rand+reset+2``), so
       that its power-on reset, both resets at their minimum lengths,
       starts from a random state; the first section of ``reset_both``:
       both resets from a state with heads in flight and ``STAGING``,
       ``STA_LOG_THRESHOLD`` and ``TS_NOW`` written at random. Sign-off's
       mutant runs start from all ones, and its gate-level runs start the
       netlists from random and all-ones register states.
   * - a reset in each cycle of a transfer between the clocks
     - ``hclk`` offsets 0 to 20 of table and register accesses (op 0x0E
       in ``reset_core`` for a counter write, a register write and a lane
       table write, 0x0D in ``reset_hclk`` for a counter write, a register
       write and a lane table read, both kinds for a counter read in
       ``reset_both``), and core-cycle offsets 0 to 47 of a counter write
       (op 0x15, core reset in ``reset_core``, both in ``reset_both``) and
       0 to 55 of a lane table write (core reset in ``reset_core``), which
       cover the request's two synchronizer stages, the access and the
       answer. After idle cycles a table command waits at most 17
       cycles, so offsets 0 to 20 reach past the end of every access swept.

Case files
----------

All files are text for ``$readmemh``, one record per line, most
significant digit first. The generator is ``model/gen_cases.py``, and
every file says in its first line (a ``//`` comment) that it is generated.

``ahb.hex``, the run's script, 32 digits (128 bits) per record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:120]``
     - operation
   * - ``[119:96]``
     - argument
   * - ``[95:64]``
     - address in ``[79:64]``; when bit 83 is set, ``[82:80]`` is the
       ``hsize`` of the access (otherwise 2)
   * - ``[63:32]``
     - data
   * - ``[31:0]``
     - mask

.. list-table::
   :header-rows: 1

   * - op
     - meaning
   * - 0x00
     - end: wait until the streams have ended and the design is quiet,
       check that every expected verdict that is not optional has arrived,
       print the wait-state ranges, ``FIGURE cycles`` and ``BENCH PASS``
   * - 0x01
     - write, expect OKAY
   * - 0x02
     - read, expect OKAY and ``(rdata & mask) == (data & mask)``
   * - 0x03
     - write, expect ERROR
   * - 0x04
     - read, expect ERROR
   * - 0x05
     - idle for ``argument`` hclk cycles
   * - 0x06
     - go: every ingress stream runs its next section
   * - 0x07
     - drain: wait until every stream has finished its section and every
       head accepted since the last core reset has its verdict, then
       ``argument`` more core cycles
   * - 0x08
     - core reset: ``core_rst_n`` low for ``argument`` core cycles; each
       stream drops the rest of its running section; then wait until
       ``BRIDGE_STATUS`` reads 0
   * - 0x09
     - hclk reset: ``hresetn`` low for ``argument`` hclk cycles; the
       address phase of the next access is sampled at the third ``hclk``
       edge after the release, the first cycle after the reset has ended
   * - 0x0A
     - ``vrd_tready`` pattern: ``argument[23:16]`` = 0 always high, 1 low
       for ``argument[15:0]`` core cycles and then high, 2 high with
       probability ``argument[7:0]`` / 256 each cycle
   * - 0x0B
     - wait ``argument`` core cycles
   * - 0x0C
     - measure: count the heads accepted over the next 1,000 core cycles
       and print ``FIGURE heads_per_kcycle N``
   * - 0x0D
     - write (address, data) and, ``argument[7:0]`` hclk cycles after its
       address phase, pull ``hresetn`` low for ``argument[23:8]`` hclk
       cycles; the access's outcome is free
   * - 0x0E
     - as 0x0D, but pull ``core_rst_n`` low for ``argument[23:8]`` core
       cycles; the access must end, OKAY or ERROR; streams as for 0x08
   * - 0x0F
     - expect ``irq`` equal to ``argument[0]``
   * - 0x10
     - both resets: ``core_rst_n`` and ``hresetn`` low together for
       ``argument`` core cycles (at least the minimum of both), from
       whatever state the design is in; streams as for 0x08
   * - 0x11
     - hold the core reset: ``core_rst_n`` low from now on, streams as for
       0x08, then wait ``argument`` core cycles; the ops that follow run
       while the core domain is in reset
   * - 0x12
     - release the core reset, then wait until ``BRIDGE_STATUS`` reads 0
   * - 0x13
     - log read where the order between lanes is free: write (address,
       data), a log read command, expect OKAY, read the two words at
       ``argument[15:0]`` and 4 above it, and compare the 64-bit entry with
       the next record of its lane in ``log.hex``
   * - 0x14
     - two reads of the address, the second address phase held on the bus
       through the first data phase, as a pipelined master does; each
       must end with OKAY, match ``data`` under ``mask`` and meet its
       wait-state bound
   * - 0x15
     - write (address, data) and, ``argument[7:0]`` core cycles after its
       address phase is driven, pull ``core_rst_n`` (``argument[22]``),
       ``hresetn`` (``argument[23]``) or both low together for
       ``argument[21:8]`` core cycles; the access's outcome is free and a
       later read decides what it may have done; after a core reset, wait
       until ``BRIDGE_STATUS`` reads 0; streams as for 0x08
   * - 0x16
     - reset one domain (``hresetn`` for ``argument[21:8]`` hclk cycles when
       ``argument[23]`` is set, otherwise ``core_rst_n`` for
       ``argument[21:8]`` core cycles), then write (address, data) to a
       core register with its address phase sampled at ``hclk`` edge
       ``argument[7:0]`` + 2 after the release. The write is either taken,
       and then held to its wait-state bound, or not taken: refused with
       ERROR while the core domain is still seen in reset, or ignored with
       no wait state while the slave is still in reset (an ERROR after an
       ``hclk`` reset fails the run). Once ``BRIDGE_STATUS`` reads 0 the
       register is read back and must hold ``data`` if the write was taken
       and 0 if not
   * - 0x17
     - fail unless the writes of op 0x16 since the last 0x17 were taken at
       least once and not taken at least once, then start counting again
   * - 0x18
     - core reset timed from a verdict: wait for the next verdict beat,
       then pull ``core_rst_n`` low ``argument[7:0]`` + 1 rising edges
       after the cycle in which the beat was taken (so edge F comes
       ``argument[7:0]`` + 2 cycles after it), for ``argument[21:8]`` core
       cycles; the beat's lane must send its next two verdicts two and four
       cycles after it; streams as for 0x08; then wait until
       ``BRIDGE_STATUS`` reads 0
   * - 0x19
     - the next two records, each op 0x01 to 0x04, run as a pipelined
       pair: the second address phase is held on the bus through the first
       data phase; each access must end as its op says
   * - 0x1A
     - fail unless every wait-state kind in ``argument`` (bit k for kind k
       after idle cycles, bit 12 + k without one) has come within one cycle
       of both ends of its bound; the kinds are 0 hclk register, 1 refused
       at once, 2 register of the top, 3 STA register, 4 log read, 5 and 6
       counter read and write, 7 and 8 rule pair or bucket read and write,
       9 and 10 profile read and write, 11 refused command
   * - 0x1B
     - core reset timed from a predicted verdict: wait for the next verdict
       beat, whose head's latency predicts the cycle V in which the verdict
       of the next head taken leaves (the section spaces the two heads by
       an even number of cycles, since the latency may depend on the
       parity); pull ``core_rst_n`` low so that edge F is V +
       ``argument[7:0]`` (signed, at least -3) for ``argument[21:8]`` core
       cycles; the verdict must leave in cycle V; streams as for 0x08, then
       wait until ``BRIDGE_STATUS`` reads 0
   * - 0x1C
     - core reset timed from a verdict beat: wait for the next beat that
       leaves (with ``argument[22]`` set, the beat after which every head
       taken has its verdict and the streams have ended their section),
       pull ``core_rst_n`` low at that sample, so that edge F is the next
       edge, or ``argument[7:0]`` - 1 cycles later, for ``argument[21:8]``
       core cycles; streams as for 0x08, then wait until ``BRIDGE_STATUS``
       reads 0
   * - 0x1D
     - with ``argument[23]`` set, clear the bench's count of verdicts that
       left and of heads that a core reset cut off; otherwise write the
       counter read command ``data`` to ``address`` (``TBL_CMD``), read the
       counter from ``STAGING`` and hold it to the verdicts of the rule in
       ``argument[11:0]`` (lane, set and way) that left since the clear: at
       least their frames and bytes, and at most that plus the heads cut
       off and their bytes
   * - 0x1E
     - count the heads taken over the next ``argument[15:0]`` core cycles;
       fewer than ``data`` is a miss

``ingP.hex``, one file per port, 90 digits (360 bits) per record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[359:356]``
     - kind: 0 beat, 1 end of section (wait for the next go), 2 end of stream
   * - ``[355:340]``
     - idle cycles (``tvalid`` low) before the beat is offered
   * - ``[337]``
     - ``tlast``
   * - ``[336:256]``
     - ``tuser``
   * - ``[255:0]``
     - ``tdata``

A stream waits for the first go before its first section.

``vrd.hex``, the expected verdicts, 12 digits (48 bits) per record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[40]``
     - optional: the head may get no verdict (it was inside the design at a
       core reset); if it gets one, it must match
   * - ``[33:32]``
     - lane
   * - ``[31:0]``
     - verdict record

Within each lane, the records of one ingress port are compared in order with
that port's verdicts arriving in the lane's slot, since the order between
ports on one lane is free.
An optional record that does not match the arriving verdict is skipped.
A verdict with no matching record fails the run.

``log.hex``, present only in runs that use op 0x13, holds 16 digits (64 bits)
per record: the log entries that those reads must return. The records of
each lane (entry bits ``[45:44]``) are compared in order, and op 0x00 also
checks that every record has been read.

Every run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``
and a reason. Ops 0x1D and 0x1E print what they measured, and a miss is
printed as a ``MISS`` line at once and fails the run at op 0x00, so that
every figure of the run is seen. A script record with an op above 0x1E
fails the run when the files are loaded.

Mutant survivors
----------------

Sign-off draws its mutants at every level and runs the bench against
each. The draw on commit 405a81e gives the figures below. Two mutants
survive, each with no difference at the top's ports, and the tool proves
``sta_stats`` 21 equivalent, which leaves it out of the count.

.. list-table::
   :header-rows: 1

   * - level
     - caught, all
     - caught, control
     - survivors
   * - ``ifw_top``
     - 29 of 30
     - 20 of 20
     - 3
   * - ``flt_lane``
     - 30 of 30 (one set aside by the tool)
     - 19 of 20 (mutant 105 only by ``refresh_long``)
     - 108
   * - ``sta_stats``
     - 30 of 30
     - 20 of 20
     - none

Four mutants of this draw survived an earlier run.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - outcome
   * - ``flt_lane`` 94
     - ``s6_valid`` keeps no reset
     - caught by ``reset_core``. The head in S5 in the first cycle of a
       core reset moves on to S6 and writes its bucket entry, which the
       timed core resets read back.
   * - ``sta_stats`` 29
     - bit 1 of the word that finds the second free merge-buffer entry
       stuck at 1 in bank 5, so entry 1 is never taken as the second free
       entry
     - caught by ``pool``. The search moves on to the next free entry above
       entry 1, which is harmless while there is one. When entries 0 and
       1 are the only free ones and two new counters of the bank arrive
       together, the second update gets no entry and is lost, and its
       counter reads short after the bank 5 bursts.
   * - ``flt_lane`` 108
     - the lane's drain check ignores S0 and S1
     - equivalent at the top's ports, argued below
   * - ``ifw_top`` 3
     - ``u_bus3.steer_head`` stuck at 1
     - equivalent at the top's ports, argued below

``flt_lane`` 108. A lane makes a table access only while a command is
pending, and a command reaches the lane only after the top's table path
has held that lane's grants for 16 cycles and then sent its beats. A head
or refresh slot granted in the last cycle before the hold enters S0 three
cycles later and leaves S6 seven cycles after that, so S0 to S6 are empty
before the first beat arrives and the drain check is always true where it
is read. The lane has no bench of its own, and only the top drives its
ports.

``ifw_top`` 3. The band register's sideband then loads in every cycle
from the steering register instead of one cycle after a grant. The
steering register loads only on a grant, and the flag follows the grant
one cycle later except at the first edge of a core reset. So the band
register differs only after a core reset that fell on a grant, and only
until the next head loads both. Until then the lane reads those pins only
for a refresh slot, whose visit uses none of them: its time is the lane's
own, it reads no rule, and it sends no verdict, update or event.

Known gaps
----------

The lower figure of a log read without an idle cycle (9, with the log
empty) is reached by no run. An ``hclk`` reset is swept in ``hclk``
cycles only, and a core reset in each core cycle only across a counter
write and a lane table write. The reset sweeps, pipelined pairs, timed
core resets and merge-buffer bursts have not yet run on a netlist;
sign-off's gate-level check runs them with the next netlists.
