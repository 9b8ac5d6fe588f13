ifw_top clock trunk and first global route
==========================================

Run ``cts-1`` of the top, ``make LEVEL=ifw_top FLOW_THREADS=3`` up to
global routing on commit c845373, with the partitions' views written from
their clock-tree databases (``VIEW_DB`` = ``4_cts.odb``, placement
parasitics), since neither partition was routed yet. Those views carry
the partitions' insertion delay but not their routed wiring, so this run
tests the trunk and the top's own timing, not the final top.

The floorplan is the new one: 632.88 x 206.28 um, partitions 144.72 um
tall, 8.64 um channels. Placement met setup by +4.0 ps (SS, ideal clocks),
much less than the +150 ps of the earlier top, because the partitions'
models now include their clock insertion in every arc.

Trunk
-----

The script in flow/levels/ifw_top_clock.tcl put a BUFx16f at the clock
pin, BUFx12 repeaters every 60 um along the band's north edge, a tap under
each partition's clock pin, and the root of the top's own tree beside the
pin. After the tree builder had made the top's own tree, it balanced the
taps and then the top's registers:

.. list-table::
   :header-rows: 1

   * - clock pin
     - tap before (ps)
     - delay buffers
     - tap after (ps)
     - inside (ps)
   * - ``u_sta``
     - 292.3
     - 0
     - 292.3
     - 273.7
   * - ``u_lane0``
     - 214.1
     - 4
     - 308.4
     - 249.0
   * - ``u_lane1``
     - 129.5
     - 7
     - 295.9
     - 249.0
   * - ``u_lane2``
     - 216.6
     - 3
     - 287.4
     - 249.0
   * - ``u_lane3``
     - 293.6
     - 0
     - 293.4
     - 249.0

The partitions' registers arrive at 549.4 ps on average; the top's own
registers moved from 519.2 to 542.0 ps with one delay buffer. A first
trial of the trunk without repeaters gave STA's tap 1,007 ps, because
the unbuffered 650 um net and STA's first (placement) model, whose clock
pin had the capacitance of all 7,663 flops, made it slow.

Hold and congestion
-------------------

Repair after the tree met setup to -46.9 ps and hold at both corners, but
with 14,763 hold buffers: the top had 56,684 cells, against a ceiling of
21,000 for its own cells. A probe of the unrepaired tree (first 3,000
endpoints at FF) found the misses on the ingress port registers
(``ing*_tdata``, ``ing*_tuser``: about 1,350), on the spine registers
that take the lanes' verdicts (about 510) and on the steering registers.
The ingress inputs are held for hold against 0 ps of input delay (the
locked budget), counted from the register nearest the mean arrival;
with the registers about 540 ps into the tree, 5% of early and late
derate on that path costs about 54 ps, which BUFx2 hold buffers of about
10 ps at FF make up five or six at a time.

Global routing then ran 30 iterations and started taking the clock roots'
double spacing away, so the run was stopped. A trial with
``-allow_congestion`` and two iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1670194        452165           27.07%            15 /  1 / 7225
   M3             2495796        355999           14.26%             1 / 10 / 2925
   M4             2274912        531399           23.36%            11 /  0 / 5722
   M5             2636333        150402            5.70%             1 /  6 / 1323
   M6             2201793        454138           20.63%            12 /  0 / 5783
   M7             1828822         14967            0.82%             0 /  6 / 657
   Total         13107850       1959070           14.95%            40 / 23 / 23635

Binned by 40 x 20 um, 23,066 of the 23,635 sit in the band's west 40 um
below y = 60 um, where the 1,360 ingress pins, their port registers and
their hold buffers are. The rest of the die is nearly free.

Next
----

The top's hold on ingress ports is set by the size of the insertion
delay under OCV, not by the logic. The next run should cut the trunk's
latency (its taps arrive at about 290 ps, half of it repeaters and
balancing buffers) and the partitions' own (about 250 ps), fix the ports'
hold with delay cells instead of strings of BUFx2, and spread the port
registers' repair over more of the band. Detailed routing, GDS and
sign-off of the top were not reached.

Trial with HB delay cells
-------------------------

A trial of the top (``make LEVEL=ifw_top FLOW_THREADS=3 global-route``
with ``ROUTE_ALLOW_CONGESTION=1``, flow of commit c1bf785) still read the
partitions' earlier views: STA's from route-1 and the lane's from its
clock-tree database. With the HB delay cells free for hold repair, the
repair after the tree added 1,739 hold buffers instead of 14,763, and the
first global route reached no overflow after 11 extra iterations. Hold
repair at global route then found 2,276 endpoints (worst -98.0 ps, on
``u_spine1.evt_data[5]``), and the incremental route after it overflowed
4,022, all of it in the band's west 40 um below y = 60 um. ``spine_use``
on that trial's guides counted 32 to 74 nets across each lane on M6 and
375 to 584 nets with some M6 over a lane, against 753 reserved tracks a
lane; the lane's abstract of that time had not been routed, so this is a
trial of the script rather than R9's record.

Run cts-2
---------

``make LEVEL=ifw_top gds`` (8 threads) on the routed partitions' views of
route-2, written with ``-bloat_factor 0`` (commit 23a01ca; an earlier
start on the default-bloat views was stopped, see runs/own_checks.rst).
The trunk's taps and the top's own registers:

.. list-table::
   :header-rows: 1

   * - clock pin
     - tap (ps)
     - inside (ps)
   * - ``u_sta``
     - 289.3
     - 267.7
   * - ``u_lane0``
     - 311.1
     - 284.3
   * - ``u_lane1``
     - 298.5
     - 284.3
   * - ``u_lane2``
     - 313.3
     - 284.3
   * - ``u_lane3``
     - 295.8
     - 284.3

The partitions' registers arrive at 582.6 ps on average and the top's own
registers, after three delay buffers, at 586.0 ps. Before repair, setup
was -148.4 ps and hold -128.4 / -98.3 ps (SS / FF); repair left setup at
-30.6 ps and hold at +9.0 / -10.9 ps, with 2,839 hold buffers.

A probe of the repaired tree (each scan flop's late clock arrival at SS,
placement parasitics) shows why hold needs so many buffers: the top's own
9,559 registers arrive between 304 and 760 ps (mean 649 ps late), the port
registers of ``u_port0`` alone between 520 and 726 ps, and the merge's at
676 to 760 ps. The tree builder balances the clock-gated groups of a
632 um wide top only coarsely. A tree with the top's own registers fed
from the trunk's repeaters, or balanced gate by gate, is the next step.

Global routing ran 30 extra iterations without clearing its overflow,
then took the top tree root's double spacing away (GRT-0273 on
``clkbuf_top_root_net``) and started another 30, as the lane's had done
before its tree was built without the rule. The run was stopped there.

Run cts-3
---------

The same with the top's tree built with ``-apply_ndr none`` (commit
7f876e6), from the tree on. The tree and repair came out as in cts-2
(setup -30.6 ps, hold +9.0 / -10.9 ps, 2,839 hold buffers), since the rule
changes only the routing of the root nets.

Global routing ended after 30 extra iterations (33 minutes) with this
overflow. The slew and capacitance repair that follows it had not
finished its first pass over 40,288 nets after 30 minutes, and the run
was stopped there to land the work, so there is no global-route database
of the top and no record for R9 yet:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1373916        493440           35.91%             2 /  1 / 223
   M3             1787317        456697           25.55%             0 /  2 / 181
   M4             1371030        578126           42.17%             2 /  1 / 481
   M5             1497224        265035           17.70%             1 /  2 / 1184
   M6             1379067        353049           25.60%             2 /  1 / 1537
   M7             1119268         50377            4.50%             0 /  2 / 370
   Total          8527822       2196724           25.76%             7 /  9 / 3976

Binned by 40 x 20 um, the overflow now sits over lane 2 (x = 400 to
440 um, y = 120 to 200 um) and at the row's south edge between x = 320
and 480 um, where lanes 1 and 2 take their buses; the band holds 92 of
it. The resources are lower than in the trial (M2 1,373,916 against
1,612,770) because the unbloated abstracts now show every shape of the
partitions.

Trial route-0
-------------

To try the stages after global routing ahead of run full-1, the cts-3
database was taken on (commit c7f13ba and 9f0768f, at nice 10 beside
full-1's partitions) without repair at global route and with one
iteration of detailed routing. Global routing repeated cts-3's result
exactly (3,976 overflow, 35 minutes); timing with its parasitics read
setup -840.1 ps and hold -202.3 / -234.1 ps (SS / FF). The worst setup
path starts at ``u_spine1.vrd_data[7]`` in the channel between lanes 1 and
2 and reaches a repair buffer placed in the channel between lanes 2 and
3: the net crosses lane 2 where global routing found no free track, and
its detour gives the buffer 1.5 ns. The first iteration of detailed
routing took 67.5 minutes and left 18,502 violations. Fill, extraction,
GDS (206 MB), the floorplan check, the scan shift (21 chains) and the
four-state run on the final netlist all ran. A sign-off run of the trial
failed structure (8 AHB inputs that the specification ignores) and
crossings (83 unlisted crossings of the bridge handshake, reset status
and interrupt); both now have entries in signoff/ifw_top.toml, and an
``--only structure,crossings`` run on the trial passed both. The run was
stopped in its routing check after 55 minutes to leave the cores to
full-1.

Run route-1 (in full-1)
-----------------------

The top's stages in ``make signoff`` (run full-1, runs/full_1.rst), on
the partitions' route-3 views, with ``ROUTE_REPAIR = 0`` and
``ROUTE_END_ITERATION = 0`` (commit 9f0768f).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree and repair, placement parasitics
     - setup -25.2 ps, hold +8.4 / +4.0 ps (SS / FF), 5,488 hold buffers;
       core_clk sinks from 270.2 to 841.0 ps (570.8 ps of skew)
   * - global route (36.7 minutes)
     - 4,410 overflow (below); setup -874.3 ps, hold -502.7 / -509.3 ps
   * - detailed route, first iteration (67.5 minutes)
     - 18,675 violations
   * - fill and extraction, the flow's own timing
     - setup -811.9 ps (TNS -267,817 ps), hold -292.5 / -328.6 ps
   * - GDS
     - 206 MB, with both partitions' GDS

The top had 5,488 hold buffers after its tree here against 2,839 in
cts-3, whose lane views were route-2's; the cause of the difference was
not looked into. The top's own registers still spread over 570 ps.

Global routing, with the per-layer overflow that R9 asks for:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1373781        491348           35.77%             1 /  0 / 206
   M3             1787317        457377           25.59%             0 /  1 / 129
   M4             1371030        564849           41.20%             1 /  0 / 600
   M5             1497224        274201           18.31%             1 /  2 / 1332
   M6             1379060        371909           26.97%             2 /  0 / 1678
   M7             1119268         52679            4.71%             0 /  2 / 465
   Total          8527680       2212363           25.94%             5 /  5 / 4410

By region, of the 4,237 overflow that the congestion report lists:
lane 2 2,977 (1,995 horizontal), lane 1 899, lane 3 247, the channel
between lanes 1 and 2 100, the band 1. The top's cells in the channels
beside lane 2 are joined across it, and over a lane the top has only the
reserved M6 tracks and M7.

R9's reserved-track use, ``make LEVEL=ifw_top flow-tcl
TCL=flow/spine_use.tcl`` on this global route:

::

   lane      tracks  reserved    open  crossing   with M6  use of open
   u_lane0     2261       753     775         6       278   35.9%
   u_lane1     2261       753     775         2       356   45.9%
   u_lane2     2261       753     775         1       501   64.6%
   u_lane3     2261       753     775         1       353   45.5%

No lane's reserved tracks are used up by count, and few nets cross a
whole lane; the overflow over lanes 1 and 2 comes from nets that run
partly over a lane. 3,877 of the report's 4,207 overflowing cells have a
capacity of 0 (2,287 horizontal, 1,590 vertical): global routing counted
no free track there at all, though the abstract leaves one M6 track in
three open. Why the open tracks count for nothing there was not found in
this pass.

.. image:: ifw_top_final.png
