Function checks
===============

Bench, coverage and mutants
---------------------------

Runs ``check-1`` and ``check-2``: ``make check`` on fresh clones of
commits 82336e3 and 4249134 (the second with the locked limits beside it,
so the lock was compared), each with an empty build folder and an empty
home (``signoff run --only
lock,design,bench,coverage,mutants`` on ``ifw_top``, ``--only
lock,design,bench,mutants`` on each partition, 4 cores each). Both gave the
figures below, 14 checks passed and none failed, in about 13 minutes.
All twelve bench runs pass on the RTL at every level; the partitions are tested where
they stand in the top's bench.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - heads accepted over 1,000 steady cycles (``workload``)
     - 2,000 (goal at least 2,000)
   * - largest verdict latency (``workload``)
     - 15 cycles (goal at most 20)
   * - simulated time of all runs
     - 12.1 s (``ifw_top`` build)
   * - lines / branches covered
     - 99.7% / 98.6%
   * - mutants caught, ``ifw_top``
     - 29 of 30, and 20 of 20 in control logic
   * - mutants caught, ``flt_lane``
     - 30 of 30, and 17 of 20 in control logic
   * - mutants caught, ``sta_stats``
     - 30 of 30, and 17 of 20 in control logic

The first draw (commit 9853b47) left 6, 5 and 6 survivors in the ``all``
draw at the three levels. The stimulus was narrow: mostly profile 0 with
no mask bits, few counters and banks, rarely several lanes on one bank,
few payload checks in beat 2. The ``mixed`` run was added (every profile
index, every compare bit, counters in every bank and address bit from all
lanes at once, every ordered pair of lanes into the log), and
``reset_hclk`` now resets hclk in each cycle of a lane table read.

Survivors that stay, each examined:

- ``ifw_top``: ``u_bus3.steer_head`` stuck at 1. The band register then
  loads every cycle, but it copies a steering register that changes only in
  the cycle before a normal load, so the lane pins carry the same values.
  It changes no output.
- ``flt_lane`` control: ``s6_valid`` without its reset clears one cycle
  into any reset anyway, and the shortest reset is 16 cycles. The refresh
  pointer's reset condition inverted keeps the pointer at 0, which shows
  only at the second visit, 2^20 cycles later, past the bench's budget. The
  lane's own drain check ignoring S0 and S1 is unreachable, since the top
  holds a lane's grants 16 cycles before a table command.
- ``sta_stats`` control: three mutants of the merge buffer's round-robin
  pick change which waiting counter is written next, an order the
  specification leaves free; two of them can also leave one entry waiting
  until the bank's next update, which a counter read would see only if it
  landed in that state after the bank's last traffic. No run reaches it.

Bench gaps: wait-state bound, reset cases, survivors
-----------------------------------------------------

The bench now checks the wait states of every AHB access against a bound
for its class, derived from the bridge's synchronizers and the core side's
answer time (the specification's table in AHB-Lite slave; the earlier
"about 12 to 20" held for table commands only). The reset runs gained a
reset in each core cycle of a counter write (core alone and both
together), writes in each hclk cycle around the end of each reset, and
heads held at the ports through a core reset. The access after an hclk
reset is now sampled at the third edge after the release, the first that
the slave takes; before, it came one cycle later. Power-on holds both
resets at their shortest lengths. The ``pool`` run gained bursts that leave
an update behind the merge buffer's round-robin pointer, and a new run,
``refresh_long``, reaches the second refresh visit. It is an extra bench of
``flt_lane`` in its sign-off configuration; the mutant figure with it below
came from a scratch configuration with the same entry.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, ``ifw_top`` (all, control)
     - 29/30, 20/20
     - 29/30, 20/20
   * - mutants caught, ``flt_lane``
     - 30/30, 17/20
     - 30/30, 17/20 (18/20 with ``refresh_long``)
   * - mutants caught, ``sta_stats``
     - 30/30, 17/20
     - 30/30, 18/20
   * - lines / branches covered, ``ifw_top``
     - 99.7% / 98.6%
     - 99.72% / 98.99%
   * - simulated cycles, twelve runs
     - 292,641
     - 341,970

Each new check was seen to fail once: a slave that raises its request
three cycles late ("write of top register at 0010 took 8 wait states,
outside 5 to 7"; a one-cycle slip stays inside the back-to-back allowance
and is not caught), the merge-buffer mutant ("read of 0044 ... returned
00000500, expected 00000600") and the refresh-pointer mutant ("read of 0040
... returned 40000005, expected 40019000").

Survivors that stay: ``sta_stats`` 96 and 101 change only the order of
counter writes, which the specification leaves free; ``flt_lane`` 94
changes only the bucket entry of a head inside the block at a core reset,
which the specification does not fix; ``flt_lane`` 108 is unreachable
behind the top's 16-cycle hold; ``ifw_top`` 3 changes no output. Not run:
gate-level simulation of the new runs, and a random start state at RTL
(``+verilator+rand+reset+2`` passed all twelve runs in scratch but is in no
run list). The upper wait-state figures of table commands that follow
without an idle cycle, and STA's 10, are derived but no run reaches them.

Survivors: timed core resets, bank pressure and wait-state reach
----------------------------------------------------------------

The function runs before this work (``signoff run --only
lock,design,bench,coverage,mutants``, ``-j 3``, each level in turn) left
five survivors: ``flt_lane`` 94 and 108, ``sta_stats`` 96 and 101 and
``ifw_top`` 3. We worked each one through at the top's ports. Two of them
change what the ports show, which the section above had missed.

- ``flt_lane`` 94 (``s6_valid`` without its reset) lets the head that is
  in S5 in the first cycle of a core reset write its bucket entry. The
  specification did not say which heads inside the block write their
  entries, so no run could tell. It now times a core reset from edge F,
  the first edge that samples the pin low, and a head whose verdict would
  have come by F + 6 has written its entry (Clocks and resets). A new op
  pulls the reset a set number of cycles after a verdict, and
  ``reset_core`` sends a train of 12 heads on their own entries and reads
  every entry back, in four cycles.
- ``sta_stats`` 96 (the pick forgets at its third step an entry found at
  the first two) is more than an order change. An entry that the pick
  passes over waits a whole round and keeps taking updates, and with two
  updates a cycle on six counters of one bank it passes 63 updates and
  its frame count wraps. A copy of the merge buffer alone with random
  updates showed it first (an overflow at 1.8 updates a cycle on five
  counters), and ``pool`` now sends four lanes at full rate on six
  counters of each bank in turn and reads the frame counts.

The other three change nothing at the ports, and the verification plan
argues each (Mutant survivors): 108 behind the top's 16-cycle hold, 3
because the lane reads the band register's sideband only for heads, and
101 because its state is never reached. The same copy of the merge buffer
with 101 gave the design's own pick sequence in 432 random runs of 4,000
cycles.

The refresh pointer: mutant 105 (its reset condition inverted, so the
pointer stays at entry 0) is caught by ``refresh_long`` alone, and a
scratch copy of the lane whose pointer never steps fails it too ("read of
0040 ... returned 40000005, expected 40019000", entry 1 not refilled),
while the twelve runs pass. ``refresh_long`` is an extra bench, so it
does not count at a release.

The wait-state bound is now derived in the specification from the
bridge, its synchronizers and the core side's answer time K for each
kind of access (AHB-Lite slave), with both ends after two idle cycles and
with none. The bench holds each access to its own column, with table
commands' reads and writes apart, and ``basic`` ends with 16 rounds of
pipelined pairs and a check that every bound was reached within a cycle
(op 0x1A). Every upper figure is now reached: STA 10, log read 11,
counter read 13 and write 14, rule or bucket read 18 and write 17, profile
read and write 19, refused command 7 (8 with the ERROR's cycle). Reached
by no run: 9 for a log read with no idle cycle, which needs an empty log.

The reset runs gained a core reset in each ``hclk`` cycle and in each
core cycle of a lane table write, and ``reset_both`` runs again from a random start state
(``+verilator+rand+reset+2``) as an extra bench of ``ifw_top``. Both ECO
test patches were made again on the new generator and cases.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, ``ifw_top`` (all, control)
     - 29/30, 20/20
     - 29/30, 20/20
   * - mutants caught, ``flt_lane`` (with ``refresh_long``)
     - 30/30, 18/20
     - 30/30, 19/20
   * - mutants caught, ``sta_stats``
     - 30/30, 18/20
     - 30/30, 19/20
   * - lines / branches covered, ``ifw_top``
     - 99.72% / 98.99%
     - 99.72% / 98.99%
   * - simulated cycles, twelve runs
     - 341,970
     - 424,949

Each new check was seen to fail once. The timed core resets catch mutant
94 ("read of 0040 ... returned 40018100, expected 40019000"), and with the
generator's boundary one slot early the design fails the same read
(returned 40018200). The bank bursts catch mutant 96 ("read of 0044 ...
returned 00001000, expected 0000d000"). The wait-state columns failed on
a bound of 6 to 6 for a top register with no idle cycle ("took 7 wait
states"), on 16 to 16 for a rule or bucket write after idle cycles
("took 15 wait states") and, in op 0x1A, on an upper figure of 21 for a
profile read ("were 18 to 19 ..., short of 18 to 21"). A slave whose
request rises one cycle late is now caught ("write of top register at
0010 took 6 wait states, outside 5 to 5"), where the old bound let a
one-cycle slip pass. The lane table write sweep failed when its check was
narrowed to the new word (returned 0001c000, expected 8001c000) and to
the old one, so the resets land both before and after the write. The
random start failed on a scratch copy whose verdict FIFO count has no
reset, which passes from zeros ("lane 0 sent verdict 0000d695 ... with no
expected record left").

Also run: the bench of both ECO revisions at the top (``--only
lock,design,bench`` on ``ifw_top-eco1`` and ``ifw_top-eco2``, 16 of 16
items each), and ``basic`` and ``malformed`` at ``SEL_BYTES`` 20. Not run:
gate-level simulation of the new runs, and ``make check`` as a whole.

Survivor: the second free entry of a merge buffer
-------------------------------------------------

The mutant check of ``sta_stats`` on commit 5ce70e7 (``make
bench-sta_stats BENCH_CHECKS=lock,design,bench,coverage,mutants
SIGNOFF_JOBS=3``) left one survivor in the ``all`` draw::

    survivor 29 (all): rtl/sta/sta_merge_buffer.sv:102: bit 1 of '~other_free' stuck at 1, in the logic of g_bank[5].u_bank.u_merge.second_free (Yosys's $not, pin Y, bit 1 of 9)

With that bit stuck, the search for the second free entry passes over
entry 1 and takes the next free entry above it. That goes unseen while
one exists. When entries 0 and 1 are the only free ones and two updates
for two new counters of bank 5 reach the merge buffer in one cycle, the
second update has no entry and is lost. Entries leave in round-robin
order, so 0 and 1 are free alone only when the pick has just passed them
and no new counter has come since. The runs never made that state: their
traffic either kept the buffer full or let it empty.

``pool`` now ends with bursts on bank 5 (the verification plan, Runs).
Each burst of N = 10 to 27 distinct counters from four lanes fills the
buffer, and one head on every port in one slot follows it, N - 7 to N
slots after the burst starts. The pair of new counters after the burst
then meets none to seven free entries, and the burst size moves the pick
pointer round all nine entries. A scratch probe on bank 5 outside the
bench saw the pair meet one to seven free entries 18 times each and
every run of two free entries, entries 0 and 1 alone twice. A scratch
copy of the RTL with the mutant in bank 5 only fails the run::

    BENCH FAIL read of 0040 (ahb.hex record 2474) returned 00002967, expected 000029c5

The function runs were then repeated on commit 405a81e, each level in
turn with ``-j 3``. Every level drew the same mutants as before, and the
figures before for ``ifw_top`` and ``flt_lane`` are those of the earlier
runs of these draws.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, ``ifw_top`` (all, control)
     - 29/30, 20/20
     - 29/30, 20/20
   * - mutants caught, ``flt_lane`` (with ``refresh_long``)
     - 30/30, 19/20
     - 30/30, 19/20
   * - mutants caught, ``sta_stats``
     - 29/30, 20/20
     - 30/30, 20/20
   * - simulated cycles of ``pool``
     - 84,030
     - 107,103
   * - simulated cycles, twelve runs
     - 513,052
     - 536,125

The twelve runs took 16.2 s of simulation in the ``sta_stats`` build,
and the new section adds about half a second to ``pool``. Also run:
``make cases-check``, ``python3 tests/test_model.py`` (19 passed),
``make eco-tree`` for both revisions (the eco2 test patch's hunk that
adds its log section was moved below the new lines, and every hunk
applies without fuzz), the cases of both revision copies against their
own generators, and the benches of ``ifw_top-eco1`` and ``ifw_top-eco2``
(16 of 16 items each). Not run: gate-level simulation of the new
section.

Profile size at 12 and 20
-------------------------

``scripts/sel_bytes.sh 12`` and ``20`` copy the package with the other
``SEL_BYTES``, elaborate the RTL in Yosys, write cases for that size and
run ``basic`` and ``malformed``: both pass at both sizes (check-1 and check-2). The
check was seen to fail when the bench built at 20 read the cases written
for 16 (``BENCH FAIL read of 0000 ... returned 49465714, expected
49465710``).

What was not run
----------------

Gate-level simulation, equivalence, crossings, structure, timing with
extracted parasitics, power and IR drop, DRC and LVS: none of these can
run before the layout is routed. The four-state Icarus check of control
outputs after reset has been run only in scratch on the units, not as a
script of the project.
