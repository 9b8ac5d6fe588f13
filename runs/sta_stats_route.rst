sta_stats clock tree and routing
================================

Run ``route-1`` of STA, ``make LEVEL=sta_stats gds views`` on the
128.736 x 144.72 um floorplan (commit c845373 and later), with the tree
and repair of commit cfbaa8e: scan chains by clock-gate group and SRAM
clocks by target arrival.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS (ps)
     - hold SS / FF (ps)
   * - placement (ideal clocks)
     - 47,491 (with the SI tie cells that stitching removes)
     - +129.6
     - --
   * - tree and repair (1,227 hold buffers)
     - 42,300
     - +21.1
     - +8.0 / +8.0
   * - global route and repair
     - --
     - +25.8
     - +10.2 / +7.6

On the earlier 136.08 um floorplan the first tree, with the SRAMs on
their own buffers below the nearest leaf, took 6,657 hold buffers and
the run after the partitions' input budget 5,642; with the chains and
SRAM clocks reordered it took 1,164.

Global routing ended without overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              297354        141434           47.56%             0 /  0 /  0
   M3              422218        227519           53.89%             0 /  0 /  0
   M4              323570         72510           22.41%             0 /  0 /  0
   M5              378002         69408           18.36%             0 /  0 /  0
   M6              300528         34751           11.56%             0 /  0 /  0

Detailed routing is slow to converge. The first attempt, with 6 threads
and no limit, counted 20,301 violations after the first iteration
(mostly on M2: 5,940 end-of-line keep-out, 2,426 recheck, 1,880 shorts,
1,258 spacing), 3,679 after the second and 2,694 after the third, each
iteration taking 20 to 30 minutes; it was stopped there. The run was
restarted with 8 threads and a stop after the third iteration.
