ifw_top placement
=================

Runs ``place-1`` to ``place-3`` on the flow of commit 7181bcd with the
top's floorplan scripts, and the final one on the views of the lane at
``SEL_BYTES`` 12 (commit of this record). The partitions are hardened
blocks from their placed views (abstract LEF, Liberty per corner).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS at SS (ps)
     - cause and fix
   * - place-1
     - -268.7 / -1,120,730
     - 8,676 failing endpoints were ``scan_en`` paths: the flow's own mode
       timed the die-wide scan-enable net against a 706 ps budget. The
       functional timing was -22 ps. Fix: in the flow mode only,
       ``scan_en`` and ``test_mode`` take a 0 ps input delay, so repair
       still buffers them; the two modes that sign-off times are unchanged.
   * - place-2
     - -47.4 / -459.6
     - ``vrd_tready`` into the merge FIFO pointers, with the FIFOs placed
       in channels 2 and 3 beside the spine registers. Fix: a fence for the
       merge and its own logic in the east region.
   * - place-3
     - +67.1 / 0
     - A repair buffer placed over a lane then failed legalization, so the
       legalizer's displacement limit was raised to 80 x 140 um.
   * - place-3b
     - +73.6 / 0
     - lanes at 114.912 um, die 658.368 x 197.64 um
   * - place-4
     - +150.3 / 0
     - STA and the top mapped by area flow (STA 136.944 um wide, top
       28,121 cells), sixteen STA chains, partitions' test controls free in
       the flow mode

Figures of place-4: 50,644 cells, 6,384 um2 of standard cells,
utilization 11.2% at the start and 13.6% after placement, hold at FF
-0.5 ps before any tree, which the tree stage repairs. Its worst path is
``vrd_tready`` into a merge FIFO's count register (+150.3 ps). In
place-3b the worst path was an ingress input into its port's ``tready``
register, where the 590 ps budget leaves the rest of the period for about
70 um of wire and the next-state logic:

.. code-block:: text

   Startpoint: ing2_tvalid (input port clocked by core_clk)
   Endpoint: u_port2.tready_reg
                         590.0  590.0 v input external delay
                               1031.0 ^ u_port2.tready_reg/D (SDFHx1_ASAP7_75t_L)
                               1141.0 ^ u_port2.tready_reg/CLK (SDFHx1_ASAP7_75t_L)
                                 73.6   slack (MET)

The worst register-to-register path has +203 ps. ``signoff run --early``
on the synthesized netlist and on the placed database ends SIGNOFF
PARTIAL with the constrained check passing. The flow's own check of the
placed top fails only on ``scan_out[0..39]``, the partitions' scan
outputs, which have no arc in the views until the partitions' chains are
stitched. IR drop, the clock trees and routing have not been run.

Fences by query (trials fence-1 to fence-5)
-------------------------------------------

The closure flow fences the top's cells by query
(``flow/levels/ifw_top_regions.tcl``): the spine stage registers are the
registers of the lane and STA spines, each put in the channel beside the
partition pin it meets through at most three buffers or inverters; the
merge is the ``u_merge`` registers; the band's registers are found by
module name. Each group takes its registers' exclusive fan-in cone, and
the cells left over join the group that more than half of their
neighbours belong to (a partition pin counts for the channel or the band
on its side). The trials ran the top's floorplan and global placement on
full-1's views with the new lane abstracts, four threads.

.. list-table::
   :header-rows: 1

   * - trial
     - fences
     - result
   * - fence-1
     - one per channel, merge, band (with a free strip at the west edge)
     - global placement diverged (GPL-0307) at iteration 220
   * - fence-2
     - one per channel and merge, the band only sorted out
     - the other cells stayed at 94% overflow after 800 iterations; stopped
   * - fence-3
     - one fence of four boxes over the channels, merge
     - converged, but it placed 1,460 of 1,745 spine cells over the lanes
       between the boxes, and the legaliser could not place them
       (DPL-0017), also after moving them into the nearest box
   * - fence-4
     - merge at placement; channels marked and fenced after global
       placement (``PLACE_SCRIPT``)
     - global placement converged in 2,505 iterations; the legaliser
       failed in the merge fence (DPL-0017 on
       ``u_merge.g_lane[2].u_fifo.g_entry[1].word[27]_reg``)
   * - fence-5 (probes on fence-4's database)
     - merge only; merge with the 133 cells that joined by vote taken out;
       merge with full-1's lane abstracts swapped back; no fence at all
     - the first three failed the same way; with no fence the legaliser
       had not finished after six minutes and was stopped

The same merge fence and legaliser pass on full-1's global placement
(probe of this session: about two minutes). The difference lies in this
floorplan's own global placement or grid, not in the vote or the
abstracts; the cause is open, and with it the top's clock taps and
everything after placement on the closure flow.

Two more trials on the same views found the grid's part in fence-4's
failure. With the grid of full-1 (fence-6a), the legaliser passed the
merge fence and failed on 12 repair buffers elsewhere; with the new grid
but its M3 straps back at 2.16 um apart for each net instead of 1.08
(fence-6b), it passed the merge fence too and failed on 6 cells
(``place22699``, ``place22700``, ``place22709``, ``place22710``,
``_28014_``, ``_30591_``), which were not looked at further. The dense M3
straps, with a via at every rail crossing, left the legaliser too few
sites in the merge fence, so the grid keeps them 2.16 um apart; grid-1's
drop was measured with 1.08 um and is not repeated. In fence-6b the
spine fences took 514, 409, 409 and 409 cells, 1,055 of them moved into
their channel, and 768 other cells that global placement had put in a
channel were moved down to the band.

Own clock taps (trial cts-4)
----------------------------

With the cells over the partitions moved down to the band as well, the
trial got through placement (1,173 cells moved out of the channels and
from over the partitions, 198 and 78 repair buffers joining fences),
scan (416 ``scan_en`` buffers replaced by 512 regional ones for 9,641
pins) and the tree in a few minutes (the tree step took 52 minutes in
full-1; 169 wide leaves split). The trunk report
(``reports/clock_trunk.txt``):

::

   u_lane1 tap_before_ps 123.1 delay_buffers 9      (partition taps to the latest, 329.3)
   partition_mean_ps 617.2
   clkbuf_own_band_1 registers 251 gates 32 mean_before_ps 319.9 delay_buffers 14
   u_port1.u_first_gate.u_icg registers 337 mean_before_ps 883.6 delay_buffers 0
   clkbuf_own_band_1 after: registers 6771 mean_ps 838.5 min_ps 704.3 max_ps 902.7
   clkbuf_own_spine_0 after: registers 168 mean_ps 722.7 min_ps 718.1 max_ps 735.1
   own_mean_after_ps 761.9

The registers on a tap directly were brought to the target, but most of
the top's registers sit behind clock gates, whose trees arrive about
250 ps after the tap's direct registers, and the tap's delay chain delays
them as well; the step for each gate can only add delay. The own
registers ended 85 to 220 ps after the partitions' mean (band under lane
0: 704 to 903 ps against 617), the setup skew reached 656.7 ps
(``u_bus1.band_data[213]_reg`` at 925.3 ps against lane 1's pin at
297.4 ps), and timing before repair read setup -3,955.6 ps and hold
-872.6 ps at SS. The trial was stopped in the repair. The taps need the
gates hung ahead of the delay chain (a chain for the direct registers
only) and a target that the gated trees can meet, either later partition
taps or shallower trees below the gates. hclk was not changed.
