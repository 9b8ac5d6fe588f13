Vidin-IFW interface specification
=================================

Vidin-IFW takes the first 64 payload bytes of every frame from four
ingress streams, looks up a rule for the frame's bus and identifier,
compares selected payload bytes, polices a token bucket and checks the
arrival period, and returns one verdict record per frame on the verdict
stream. Counters and an event log are kept for every rule. This document
gives what is seen at the ports and registers, fully enough to verify the
block from. How the block is built is in the plan.

All numbers are decimal unless written with ``0x``. Bit fields are given
as ``[msb:lsb]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``core_clk``
     - data path clock, 850 MHz (1.176 ns)
   * - ``hclk``
     - AHB-Lite clock, 300 MHz (3.333 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - reset of the ``core_clk`` domain, active low, asynchronous
   * - ``hresetn``
     - reset of the ``hclk`` domain, active low, asynchronous

Both resets are synchronized inside the block, so assertion and release
take effect within five cycles of their own clock after the pin changes.
``core_rst_n`` must be held low for at least 160 ``core_clk`` cycles,
``hresetn`` for at least 16 ``core_clk`` cycles, and each for at least 8
``hclk`` cycles, with both clocks running. That length lets the other domain see the reset
through its synchronizer and drop a crossing handshake that was in
progress. A core reset also needs the time for the counter updates
already on their way to reach the counter SRAMs, up to about 130 cycles
when every queued update names a different counter of one bank.

A reset of the core domain alone clears every register of the data path,
the register file, the table path, the timestamp unit and the stats
partition. The counter update path, from the lanes' update outputs to the
counter SRAMs, is the exception: it goes on through the reset and is
cleared in the first cycle after it. SRAM contents (rules, profiles,
buckets, counters, log entries) are not cleared, but the log pointers
are, so the log is empty afterwards. While the core domain is in reset:

- every ``ingP_tready`` is low and ``vrd_tvalid`` is low;
- an AHB access to a core-domain register ends with an ERROR response,
  and an access in flight when the reset begins ends OKAY, having taken
  effect, or with ERROR. A ``TBL_CMD`` write that ends with ERROR this
  way may or may not have written its table;
- ``irq`` is low;
- ``BRIDGE_STATUS.core_reset`` reads 1.

Heads that were inside the block when the core reset began get no
verdict. Sequence numbers restart at 0.

The moment of a core reset is counted from edge F, the first rising edge
of ``core_clk`` that samples ``core_rst_n`` low (for a fall close to an
edge, this can be the edge after). The core domain's registers are
cleared at edge F + 4, so a verdict on ``vrd_tdata`` in the cycle that
starts at edge F + 3 still leaves if ``vrd_tready`` is high, and none
after it. What a head inside the block has done to its bucket entry
follows from the cycle in which its verdict would have been on
``vrd_tdata`` without the reset and with ``vrd_tready`` high. If that
cycle starts at edge F + 6 or earlier, the head has written its entry in
full, as in the decision for one head below. Otherwise the entry is left
as it was. A lane takes a head at most every two cycles, so with
``vrd_tready`` high at most two heads of a lane get no verdict and still
change their entries. Every head whose verdict has left is in its counter
when the reset ends. Whether the counters include the heads that got no
verdict is free.

A reset of the hclk domain alone clears the AHB-Lite slave and the hclk
side of the crossing. The core side abandons a request in progress, which
may or may not have taken effect. Traffic on the streams carries on
unaffected. During ``hresetn`` low the slave accepts no transfer and
drives ``ahb_hreadyout`` high and ``ahb_hresp`` low, and ``irq`` is low.

An access that starts in the first cycle after a reset has ended (the
pin high again and the synchronizer's latency passed, see
``BRIDGE_STATUS``) completes normally. Software must wait for
``BRIDGE_STATUS.core_reset`` to read 0 before it accesses core-domain
registers after a core reset.

Ingress streams
---------------

There are four ingress ports, ``ing0_`` to ``ing3_``, on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ingP_tdata``
     - in
     - 256
     - beat 1: payload bytes 0 to 31, beat 2: bytes 32 to 63; byte 0 in bits 7:0
   * - ``ingP_tuser``
     - in
     - 81
     - sideband, read on beat 1 only
   * - ``ingP_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``ingP_tlast``
     - in
     - 1
     - last beat of the packet
   * - ``ingP_tready``
     - out
     - 1
     - AXI4-Stream ready, driven from a register

The sideband fields are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - source bus number
   * - ``[34:6]``
     - frame identifier (29 bits; CAN base identifiers in the low 11 bits)
   * - ``[48:35]``
     - frame length in bytes
   * - ``[80:49]``
     - arrival timestamp, in ticks of the timestamp unit

A head is exactly two beats, with ``tlast`` on the second. Packets of
other lengths are malformed:

- a packet with ``tlast`` on its first beat is a one-beat head; its
  payload bytes 32 to 63 are taken as zero;
- a packet whose second beat has ``tlast`` low is a head of its first two
  beats; the following beats, up to and including the one with
  ``tlast``, are dropped.

Either way the packet gets one sequence number and one verdict with
reason *malformed*. Every packet, well formed or not, takes the next
10-bit sequence number of its port, starting at 0 after a core reset and
wrapping at 1,024.

Each head is sent to the lane that the lane map gives for its bus
(``LANE_MAP``). Heads of one port keep their order inside each lane.
Heads of different ports that go to one lane are taken in round-robin
order, so their order inside that lane is free. Each lane takes one head
every two cycles, so the block accepts up to four heads every two cycles
when the heads spread over all lanes. A port can stall (``tready`` low)
while its lane is busy with another port, with a table access, or while
the verdict or stats path is full; no head is ever lost once accepted.

Payload bytes at or beyond the frame length (byte index >= length) are
taken as zero wherever the payload is compared.

Verdict stream
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``vrd_tdata``
     - out
     - 128
     - four 32-bit slots, slot k in bits ``[32k+31:32k]`` from lane k
   * - ``vrd_tkeep``
     - out
     - 16
     - bits ``[4k+3:4k]`` all set when slot k holds a verdict, all clear otherwise
   * - ``vrd_tvalid``
     - out
     - 1
     - at least one slot holds a verdict
   * - ``vrd_tready``
     - in
     - 1
     - AXI4-Stream ready

A beat leaves whenever any slot is valid and ``vrd_tready`` is high, so
one beat carries up to four verdicts, at most one from each lane.
Verdicts of one lane leave in the order in which that lane took the
heads. ``vrd_tlast`` is not provided; every beat stands alone. While
``vrd_tready`` is low, verdicts wait inside the block and the ingress
ports stall once the waiting space of a lane is full.

The verdict record is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[1:0]``
     - verdict: 0 forward, 1 drop, 2 mirror, 3 queue
   * - ``[4:2]``
     - reason: 0 pass, 1 payload mismatch, 2 rate exceeded, 3 period
       violation, 4 no rule, 5 malformed
   * - ``[5]``
     - flag, 0 in the base revision
   * - ``[6]``
     - safety class, the matched rule's safety bit (0 without a hit)
   * - ``[8:7]``
     - ingress port
   * - ``[18:9]``
     - sequence number of the packet at its port
   * - ``[20:19]``
     - lane
   * - ``[30:21]``
     - matched rule: set in ``[30:23]``, way in ``[22:21]`` (0 without a hit)
   * - ``[31]``
     - rule hit

With no back pressure (``vrd_tready`` high, no table access, no other
port on the lane), the verdict of a head appears on ``vrd_tdata`` at most
20 ``core_clk`` cycles after its first beat was accepted at its port.

Lookup and verdicts
-------------------

Rule lookup
~~~~~~~~~~~

The key is ``k = {bus[5:0], identifier[28:0]}``, 35 bits. The rule table
has 256 sets of four ways. The set and the tag are

.. code-block:: text

   set = k[7:0] ^ k[15:8] ^ k[23:16] ^ k[31:24] ^ {5'b0, k[34:32]}
   tag = k[34:8]

A way hits when its rule is valid and its tag equals the key's tag. The
lowest hitting way wins. Software must not load two valid rules with the
same tag into one set; if it does, the lower way is used.

Rule format
~~~~~~~~~~~

A rule is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63]``
     - valid
   * - ``[62:36]``
     - tag
   * - ``[35:30]``
     - profile index
   * - ``[29:21]``
     - bucket index (bank is bit 21, the index's bit 0)
   * - ``[20:10]``
     - counter index
   * - ``[9:8]``
     - verdict on pass
   * - ``[7:6]``
     - verdict on payload mismatch
   * - ``[5:4]``
     - verdict on rate exceeded
   * - ``[3:2]``
     - verdict on period violation
   * - ``[1]``
     - log every hit of this rule
   * - ``[0]``
     - safety class

The table is accessed as rule pairs of 128 bits: table 0 holds ways 0
(bits 63:0) and 1 (bits 127:64) of each set, table 1 holds ways 2 and 3.

Profile format
~~~~~~~~~~~~~~

A profile is a 512-bit record. Its low 256 bits are the select word
(table 2) and its high 256 bits the mask word (table 3) of the same
profile index. With ``N = SEL_BYTES`` (12 in this build, read from
``ID[7:0]``), entry j, for j from 0 to N-1, is

.. list-table::
   :header-rows: 1

   * - field
     - record bits
   * - byte index j (6 bits)
     - ``[6j+5 : 6j]``
   * - mask byte j
     - ``[6N+8j+7 : 6N+8j]``
   * - value byte j
     - ``[14N+8j+7 : 14N+8j]``

Bits from ``22N`` upwards are ignored. For N = 12 the indices take bits
71:0, the masks 167:72 and the values 263:168, so value bytes 0 to 10 sit
in the select word and byte 11 in bits 7:0 of the mask word. For N = 20
the record uses 440 bits.

The payload matches the profile when, for every j,
``((byte(index_j) ^ value_j) & mask_j) == 0``, where ``byte(p)`` is payload
byte p if p is below the frame length and 0 otherwise. A profile with all
masks zero matches every head.

Bucket format
~~~~~~~~~~~~~

A bucket entry is 128 bits. There are 512 entries (table 4, index 0 to
511).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[27:0]``
     - tokens, in 1/256 byte (20 whole bits, 8 fraction bits)
   * - ``[45:28]``
     - capacity, in units of 4 bytes
   * - ``[61:46]``
     - rate, in 1/256 byte per tick
   * - ``[93:62]``
     - last arrival, in ticks
   * - ``[109:94]``
     - period window minimum, in units of 64 ticks
   * - ``[125:110]``
     - period window maximum, in units of 64 ticks; 0 means no maximum
   * - ``[126]``
     - seen: a head has hit the entry since it was written or refreshed
   * - ``[127]``
     - enable: rate and period checks are made

Software must write tokens no larger than the capacity (``4 * capacity * 256``).

Decision for one head
~~~~~~~~~~~~~~~~~~~~~

Each lane handles its heads one at a time, in the order in which it took
them, and each head sees the bucket state that every earlier head of the
lane left behind. For a head with timestamp ``ts`` and length ``len``:

1. A malformed head gets verdict drop (1) and reason malformed. No table
   is read or changed.
2. A head that hits no rule gets the lane's default verdict
   (``DEFAULT_VERDICT``) and reason no rule.
3. For a hit, the payload compare is made with the rule's profile. If the
   rule's bucket entry is disabled, the verdict is that for payload
   mismatch (reason 1) if the compare fails and that for pass (reason 0)
   otherwise, and the entry is not changed.
4. For a hit on an enabled entry, with the entry's fields as left by the
   heads before:

   .. code-block:: text

      d       = (ts - last) mod 2^32
      elapsed = d < 2^31 ? d : 0             # an older head counts as zero
      refill  = elapsed < 2^20 ? elapsed * rate
                               : (min(elapsed, 2^28 - 1) >> 8) * rate * 256
      limit   = capacity * 4 * 256
      t       = min(tokens + refill, limit)
      rate_ok = (t >> 8) >= len
      pe      = min(elapsed, 2^22 - 1)
      late    = maximum != 0 and pe > 64 * maximum
      period_bad = seen and (pe < 64 * minimum or late)

   The verdict is, in this order of precedence: payload mismatch (the
   rule's mismatch verdict, reason 1), rate exceeded (reason 2) when not
   ``rate_ok``, period violation (reason 3) when ``period_bad``, and
   otherwise pass (reason 0). The entry is then written as

   .. code-block:: text

      tokens = t - len * 256   if the payload matched and rate_ok
               t               otherwise
      last   = elapsed > 0 ? ts : last    # the later of the two stamps
      seen   = 1

   So tokens are deducted only for a head that passes both the payload
   compare and the rate check, whatever its period outcome, and the last
   arrival never moves back.

Refresh pass
~~~~~~~~~~~~

Every lane visits one bucket entry every 2^20 ``core_clk`` cycles, in
turn from entry 0 to 511. The first visit, of entry 0, comes 2^14 cycles
after the first ``core_clk`` edge that samples ``core_rst_n`` high (a
head accepted at its port up to that cycle goes before it), so that it
can be seen in a short simulation. The visit compares the entry with the
current time ``now`` of the timestamp unit, as the lane sees it (a few
cycles old):

.. code-block:: text

   d = (now - last) mod 2^32
   if 2^30 <= d < 2^31:  tokens = capacity * 4 * 256; seen = 0; last = now

Otherwise the entry is unchanged. Entries with the enable bit clear are
visited alike. Only differences from 2^30 to 2^31 - 1 count as stale, so
a last arrival slightly ahead of the lane's ``now`` (ingress stamps can
lead the timestamp unit) is left alone. The visit produces no verdict,
counter update or event, and takes one head slot of its lane, ordered
with the heads like a head.

Counters and event log
----------------------

Each verdict adds one frame and its length in bytes to a counter:

.. list-table::
   :header-rows: 1

   * - head
     - counter index
   * - hit
     - the rule's counter index
   * - no rule, lane k
     - 2040 + k
   * - malformed, lane k
     - 2044 + k

Counters 2040 to 2047 should not be given to rules. A counter is 64 bits:
bytes in ``[39:0]`` and frames in ``[63:40]``, both wrapping.

An event is logged for every head that hits a rule with its log bit set,
every head that hits no rule, and every malformed head. The log holds up
to 256 entries of 64 bits, oldest first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[22:0]``
     - identifier bits 22:0
   * - ``[28:23]``
     - bus
   * - ``[38:29]``
     - rule (set and way, as in the verdict record; 0 without a hit)
   * - ``[41:39]``
     - reason
   * - ``[43:42]``
     - verdict
   * - ``[45:44]``
     - lane
   * - ``[63:46]``
     - arrival timestamp bits 17:0

Events of one lane are logged in that lane's order. Events of different
lanes interleave in a free order. Each lane has room for 4 waiting events
and the log takes one event per cycle. An event that finds its lane's
waiting room full, or the log full (256 entries), is dropped; traffic is
never stalled by the log.

Registers
---------

AHB-Lite slave
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 16
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``irq``
     - out
     - 1

Every access is a 32-bit word (``hsize`` = 2) at a word-aligned address
in the map below. Any other size, an unaligned address, an address
outside the map or, while the core domain is in reset, an access to a
core-domain register, ends with the two-cycle ERROR response and has no
effect. ``hburst`` and ``hprot`` are ignored; bursts are taken as single
transfers. ``BUSY`` transfers are answered OKAY with no effect.

Accesses to hclk-domain registers take no wait state. An access to a
core-domain register crosses to ``core_clk`` and back, and the slave holds
``ahb_hreadyout`` low meanwhile. The slave raises its request at the
first ``hclk`` edge after the address phase, or later if the acknowledge
of the last access has not yet fallen. The core side answers K
``core_clk`` cycles after the first edge that samples the request (table
below), and the slave drives ``ahb_hreadyout`` high two ``hclk`` edges
after the edge that first samples the acknowledge. With the periods T_c
of ``core_clk`` and T_h of ``hclk``, an access therefore waits

.. code-block:: text

   W = 3 + D + ceil((x + K * T_c) / T_h)      hclk cycles

where x (0 < x <= T_c) is the time from the request's ``hclk`` edge to
the next ``core_clk`` edge, and D counts the edges that the request waits
for the last acknowledge to fall. The acknowledge falls two ``core_clk``
cycles after the core side first samples the request low, so for an
access whose address phase comes i idle cycles after the data phase of
the last core-domain access

.. code-block:: text

   D = max(0, ceil((x' + 2 * T_c) / T_h) - i)

where x' is the time from the ``hclk`` edge at which the slave drove
``ahb_hreadyout`` high for that access (``ahb_hresp`` for a refused
``TBL_CMD``, whose second ERROR cycle then counts as an idle cycle) to
the next ``core_clk`` edge. The clocks are asynchronous, so x' takes
any value in its range, and so does x after idle cycles. Without an idle
cycle x follows from x' and the two periods. At the specified periods D
is 0 after two idle cycles or more and 1 or 2 without an idle cycle, and
working x out from x' gives the figures below. With one idle cycle an
access waits at most one cycle more than after two. A refused ``TBL_CMD`` then takes the two-cycle ERROR response.
The first access after an ``hclk`` reset can wait longer, until an access
that the reset cut short has finished in the core domain.

.. list-table::
   :header-rows: 1

   * - access
     - K (``core_clk`` cycles)
     - wait states, two or more idle cycles after the last access
     - wait states, no idle cycle
   * - register of the top
     - 4
     - 5
     - 6 to 7
   * - STA register (0x0100 to 0x010C)
     - 12 read, 13 write
     - 8
     - 9 to 10
   * - ``TBL_CMD``, log read
     - 15 (13 with the log empty)
     - 8 to 9
     - 9 to 11
   * - ``TBL_CMD``, counter read
     - 21 or 22
     - 11 to 12
     - 12 to 13
   * - ``TBL_CMD``, counter write
     - 22 or 23
     - 11 to 12
     - 12 to 14
   * - ``TBL_CMD``, rule pair or bucket entry read
     - 33 or 34
     - 15 to 16
     - 16 to 18
   * - ``TBL_CMD``, rule pair or bucket entry write
     - 32 or 33
     - 15
     - 16 to 17
   * - ``TBL_CMD``, profile word read
     - 37 or 38
     - 17
     - 18 to 19
   * - ``TBL_CMD``, profile word write
     - 36 or 37
     - 16 to 17
     - 17 to 19
   * - ``TBL_CMD`` refused (before the two-cycle ERROR)
     - 4
     - 5
     - 6 to 7

The two values of K differ by the cycle that a lane table access or a
counter access waits for a slot of its parity in the lane or the counter
bank.

One access is in flight at a time, and accesses complete in order, so
every access sees the effects of the accesses before it.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - hclk
     - RO
     - 0x4946570C
     - ``[7:0]`` ``SEL_BYTES``, ``[31:8]`` 0x494657
   * - 0x0004
     - ``BRIDGE_STATUS``
     - hclk
     - RO
     - --
     - ``[0]`` core_reset: the core domain is in reset
   * - 0x0010 to 0x001C
     - ``LANE_MAP0`` to ``LANE_MAP3``
     - core
     - RW
     - 0
     - ``LANE_MAPi[2j+1:2j]`` is the lane of bus 16i + j
   * - 0x0020
     - ``DEFAULT_VERDICT``
     - core
     - RW
     - 0
     - ``[2k+1:2k]`` verdict for heads of lane k that hit no rule
   * - 0x0024
     - ``TS_PRESCALE``
     - core
     - RW
     - 0
     - ``[15:0]``: the tick counter advances every ``TS_PRESCALE + 1``
       cycles. A write keeps the prescaler's count, so the next tick comes
       when the count reaches the new value, at once if it is already past
       it.
   * - 0x0028
     - ``TS_NOW``
     - core
     - RW
     - 0
     - ``[31:0]`` the tick counter; a write sets it and restarts the prescaler
   * - 0x0030
     - ``TBL_CMD``
     - core
     - RW
     - 0
     - table access command, see below; a read returns the last command
   * - 0x0040 to 0x005C
     - ``STAGING0`` to ``STAGING7``
     - core
     - RW
     - 0
     - 256-bit staging word, bits ``[32i+31:32i]`` in ``STAGINGi``
   * - 0x0100
     - ``STA_STATUS``
     - core
     - RO
     - 0
     - ``[0]`` log not empty, ``[1]`` log above threshold
   * - 0x0104
     - ``STA_IRQ_EN``
     - core
     - RW
     - 0
     - ``[1:0]`` enables for the ``STA_STATUS`` bits
   * - 0x0108
     - ``STA_LOG_THRESHOLD``
     - core
     - RW
     - 0
     - ``[8:0]``: above threshold means more than this many entries
   * - 0x010C
     - ``STA_LOG_COUNT``
     - core
     - RO
     - 0
     - ``[8:0]`` entries in the log

Bits not listed read as 0 and are ignored on writes. ``irq`` is high
while ``STA_STATUS & STA_IRQ_EN`` is not zero, seen through a
synchronizer, so it follows a change by a few ``hclk`` cycles. It is a
level in the ``hclk`` domain.

Table access
~~~~~~~~~~~~

A write to ``TBL_CMD`` performs one table access and completes (``ahb_hreadyout``
high) only when the access has finished. Write data is taken from
``STAGING``, read data is returned into ``STAGING``.

.. list-table::
   :header-rows: 1

   * - ``TBL_CMD`` bits
     - field
   * - ``[31]``
     - 1 write, 0 read
   * - ``[30:28]``
     - table
   * - ``[25:24]``
     - lane, for tables 0 to 4
   * - ``[10:0]``
     - index

.. list-table::
   :header-rows: 1

   * - table
     - contents
     - index
     - word
   * - 0
     - rule ways 0 and 1 of a set
     - set, 0 to 255
     - 128 bits, ``STAGING0`` to ``STAGING3``
   * - 1
     - rule ways 2 and 3 of a set
     - set
     - 128 bits
   * - 2
     - profile select word (record bits 255:0)
     - profile, 0 to 63
     - 256 bits, ``STAGING0`` to ``STAGING7``
   * - 3
     - profile mask word (record bits 511:256)
     - profile
     - 256 bits
   * - 4
     - bucket entry
     - entry, 0 to 511
     - 128 bits
   * - 5
     - counter
     - counter, 0 to 2047
     - 64 bits, ``STAGING0`` and ``STAGING1``
   * - 6
     - log: a read removes the oldest entry (all zeros if the log is empty)
     - ignored
     - 64 bits
   * - 7
     - reserved: the access ends with ERROR
     -
     -

Index bits above a table's range are ignored. A read leaves the rest of
``STAGING`` unchanged. A write to table 6 ends with ERROR. A command that
ends with ERROR makes no access, except at a core reset (see Clocks and
resets), and leaves ``TBL_CMD`` as it was.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a lane table access against heads in flight on that lane
     - the lane stops taking heads, waits until every head it took has
       written its bucket entry, makes the access and then takes heads
       again. Every head taken before the access sees the old word and
       every head after it the new one.
   * - a counter access against counter updates
     - the access takes the next free slot of its bank ahead of waiting
       updates, so it ends within one read-modify-write of the bank plus
       the crossing. Updates of heads whose verdict has left may still be
       waiting: a read may or may not include them, and a write is
       followed by every update that was still waiting, so those are added
       to the written value. Both orders are allowed.
   * - two ports on one lane
     - round-robin between the ports that have a complete head waiting;
       the order between the ports is free, each port's own order is kept.
   * - the refresh visit against a head on the same bucket entry
     - ordered like two heads: the later one sees the earlier one's result.
   * - an event against a full lane event room or a full log
     - the event is dropped and nothing else changes.
   * - a log read against new events
     - the read removes the oldest entry; events logged meanwhile are
       kept or dropped by the rule above.
   * - more than 8 distinct counters waiting in one counter bank
     - the shared pool's limit. Each of the eight banks does one
       read-modify-write every two cycles and merges waiting updates of
       one counter, so it keeps up with any rate while the updates that
       wait for it name at most 8 distinct counters. Beyond that the lanes
       that feed the bank slow down (``tready`` stalls); no count is lost.
   * - ``TS_NOW`` write against heads
     - the lanes see the new time a few cycles later; heads carry their own
       stamps and are not affected.
   * - a ``LANE_MAP`` or ``DEFAULT_VERDICT`` write against heads
     - each head uses the old or the new value, a port's heads change over
       once, and heads accepted after the access has completed use the new
       one.
   * - two AHB accesses
     - strictly one after the other.
