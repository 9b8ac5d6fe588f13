flt_lane clock tree and routing
===============================

The first clock tree and routing runs of the lane, on commits 31b3afb to
df34b58, each ``make LEVEL=flt_lane FLOW_THREADS=6 gds views`` or a trial
stage run by ``make flow-tcl`` in a scratch folder on the same database.
Timing is at SS for setup and at SS and FF for hold, with placement or
global-route parasitics as the stage gives them.

Hold after the first tree
-------------------------

The first tree hung each SRAM's clock pin on the nearest leaf net of the
register tree. Hold before repair was -142.7 ps, and repair stopped on its
buffer limit after 5,387 buffers (RSZ-0060). The worst path shows why:

::

   31.2  330.8 ^ clkbuf_3_4__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   91.8  422.6 ^ reset_q_reg/CLK (SDFHx1_ASAP7_75t_L)

Four SRAM clock pins on one leaf slowed it by 60 ps. With a BUFx8 of its
own for each SRAM the repair finished, but with 4,906 hold buffers (31,836
cells, 54.1% utilization), and global routing then ran 30 extra iterations
twice without clearing its overflow; the run was stopped. A probe of the
unrepaired tree counted the endpoints that missed hold:

.. list-table::
   :header-rows: 1

   * - endpoints missing hold
     - SS
     - FF
   * - D pins
     - 664
     - 732
   * - SI pins (shift paths)
     - 184
     - 550
   * - SRAM write data
     - 115
     - 668

The builder's options (``-balance_levels``, ``-obstruction_aware``, one
buffer size, smaller clusters) changed none of these counts. Three causes
were found and fixed, each judged on the same placement:

* 497 of the SS misses were lane-bus inputs, held for hold against 0 ps of
  input delay. The top drives every functional input from a register, so
  the partitions now use 25 ps (the SDC says why). Hold buffers fell from
  4,606 to 3,632.
* Shift paths between flops behind different clock gates pay for the
  gates' subtrees being 30 to 60 ps apart. The chains now run through
  each gated group in turn.
* The SRAMs were clocked 30 to 60 ps after the registers that feed them.
  Each SRAM's buffer now hangs on the tree net whose arrival comes nearest
  to 40 ps ahead of the registers' mean.

With all three, the unrepaired tree had 712 endpoints missing hold instead
of 2,928, and repair added 1,152 buffers instead of 4,906.

Global route overflow
---------------------

At 28,103 cells (49.8%) global routing still overflowed. A trial with
``-allow_congestion`` and two iterations gave a total overflow of 10,557
(M4 4,132, M6 2,431, M2 1,907, M5 1,544, M3 543). Binned by 10 um, the
overflow sat over the west half of the rule pair's east SRAM and along the
east side of the hash and tag column, up to 799 in one bin. 603 nets
connect that column with the bucket column; 130 of them came from the
table path's word register, which the placer had put beside the bucket
pair, so they crossed two SRAMs on M6, the only horizontal layer over an
SRAM. Lowering the M6 adjustment to 0 cleared most of it in the trial, but
only because global routing then counts the reserved M6 tracks as free.

A fence for the table path in a strip at the top of the crossbar took the
overflow to 8,006 (988 hold buffers, setup +80.8 ps at placement). The map
then showed the rest at the two column entries: the columns stand over
the profile SRAMs, so everything from the crossbar reached them through
the 3.12 um strip between the SRAM rows or over an SRAM. One more row step
(8.64 um) between the rows, at the same start utilization, made the lane
108.0 x 144.72 um and took the trial's overflow to 2,969, spread thinly
over the lane (1,295 hold buffers, setup +71.1 ps at placement).

.. list-table::
   :header-rows: 1

   * - trial (two iterations)
     - die (um)
     - overflow M2 / M3 / M4 / M5 / M6
     - total
   * - free placement
     - 114.912 x 136.08
     - 1,907 / 543 / 4,132 / 1,544 / 2,431
     - 10,557
   * - table path fenced
     - 114.912 x 136.08
     - 861 / 443 / 2,700 / 1,634 / 2,368
     - 8,006
   * - fenced, taller lane
     - 108.0 x 144.72
     - 290 / 473 / 692 / 863 / 651
     - 2,969

Thirty iterations on the taller lane still left overflow, and spent
further rounds taking the clock roots' double spacing away, so the tree is
now built without it (``-apply_ndr none``) and the lane's global route is
run with ``-allow_congestion``, to leave the rest to the detailed router.
That breaks the rule of starting detailed routing only with no overflow,
and is listed as open.

Run ``route-1`` (commit f5a34e5 with the 108 um lane of c845373) ended
global routing with this overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              178122         96581           54.22%             2 /  0 / 114
   M3              234296        174899           74.65%             0 /  2 / 135
   M4              180016         98114           54.50%             3 /  1 / 455
   M5              268054        127965           47.74%             1 /  3 / 658
   M6              174366         71259           40.87%             2 /  1 / 943
   Total          1034854        568818           54.97%             8 /  7 / 2305

With global-route parasitics, setup was -102.3 ps and hold -54.7 ps at
SS and -80.9 ps at FF before repair. Repair left setup at -50.1 ps on the
S5 bucket entry (``s5_entry[15]_reg/D``) and then worked on 1,140 hold
endpoints from -160.7 ps (``s5_entry[28]_reg/D``) for 40 minutes without
finishing; the run was stopped there. The S5 entry registers are split
between the two columns (92 in the hash and tag column, 164 in the bucket
column at placement), so the single-cycle S5 loop and its clock both
cross two SRAMs, and the tree built without double spacing and routed
round the congestion gives their clocks a large skew. The lane therefore
has no routed database yet.

Run route-2
-----------

``make LEVEL=flt_lane FLOW_THREADS=6 gds views`` on the flow of commit
09f716c (the settings of the lane are those of that commit), from
synthesis, with three changes against route-1: hold repair may use the
kit's HB delay cells, clock nets route on M4 and up, and each scan input
gets a buffer. A first attempt with STA's denser straps (every 2.688 um)
overflowed 7,799 in global routing (M5 3,139, M6 2,208) and was stopped;
the lane keeps 5.376 um.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tree and repair (placement parasitics)
     - setup +10.5 ps, hold +8.4 / +8.0 ps (SS / FF), 579 hold buffers
   * - global route
     - overflow 3,271 (M2 113, M3 221, M4 564, M5 1,226, M6 1,147), allowed through
   * - repair at global route
     - setup -2.4 ps, hold +8.4 / -5.4 ps, 282 more hold buffers
   * - detailed route, 11 iterations, 37 minutes
     - 28,442, 12,191, 11,314, 3,019, 1,450, 1,015, 716, 608, 428, 273, 146 violations
   * - routed and extracted (flow's report)
     - setup -17.3 ps, hold +2.7 / -7.5 ps; mean clock latency 284.3 ps at SS
   * - cells
     - 26,422 placed, 22,044 logic cells as sign-off counts them; 337,386 um of wire

The hold problem of route-1 did not come back: repair at global route
stopped at -5.4 ps instead of working on 1,140 endpoints from -160.7 ps.

Whole sign-off run (``signoff run signoff/flt_lane.toml -j 6 --record``,
out ``build/signoff/flt_lane``): SIGNOFF FAIL, 20 checks passed, 7 failed.

* structure: ``vrd_data[5]`` is a constant output. The specification has
  the flag bit 0 in the base revision, so it is now listed under
  ``[[allow]]`` with that reason; a rerun of ``--only structure`` passes.
* routing, drc, lvs: the 146 router violations (end-of-line keep-out on
  M2 to M6, cut spacing on V2 to V5, mostly in the crossbar and at the
  column entries above it) give 12 DRC hits (M4.S.2 6, M5.S.2 4, M6.S.2 2)
  and 21 shorts.
* slack: setup -17.3 ps at SS (3 endpoints, ``s0_id`` to the bucket SRAM's
  address), hold -5.8 ps at FF (``s5_entry[41]`` to the bucket SRAM's
  write data).
* clocks: clock-pin slew 147 ps at TT against 60 ps (54 of 2,639 pins, at
  the ``s4_product`` registers), and 4 of 829 port registers up to 82 ps
  from the mean against 58.8 ps in the functional mode.
* electrical: 148 pins over the 0.32 ns slew limit at SS, worst 0.43 ns.

IR drop passes: VDD 0.473% and VSS 0.438% against the lane's 0.5% share,
the worst at an SRAM's clock buffer. Timing, equivalence, crossings,
gate-level simulation, power, grid and the rest pass. The layout picture
is runs/flt_lane_final.png.

A trial with more router iterations
-----------------------------------

The lane's detailed route rerun in a scratch folder on route-2's global
route, with ``ROUTE_END_ITERATION=25`` (``make LEVEL=flt_lane
LEVEL_DIR=build/flt_lane_r20 ROUTE_END_ITERATION=25 flow-tcl
TCL=flow/detail_route.tcl``, 6 threads). Its first eleven iterations gave
the same counts as route-2, which shows that the router repeats itself at
a fixed thread count, and it went on to 54, 28, 25, 25, 25, 1, 1, 1 and 0
violations: the lane routes clean in 20 iterations and 41 minutes. The
lane's settings still stop at ten; raising them reroutes the lane and
renews its views, so it is left for the next pass together with the top.
