Runs
====

One row per run that decided something. WNS and TNS are setup at SS,
hold is the worst hold slack (at SS and FF), all with ideal clocks and
placement parasitics until the clock trees exist. Overflow and DRC count
are empty until global and detailed routing run. Area is standard-cell
area in um2, with the macros' area after the slash.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place-1
     - ``flt_lane``, ``SEL_BYTES`` 16
     - placement
     - +63.7
     - 0
     - +10.5 / -15.3
     - --
     - --
     - 3,272 / 8,730
     - flt_lane_place.rst
   * - place-2
     - ``flt_lane``, ``SEL_BYTES`` 12
     - placement
     - +46.7
     - 0
     - +10.4 / -15.1
     - --
     - --
     - 3,151 / 8,730
     - flt_lane_place.rst
   * - place-1
     - ``sta_stats``
     - placement
     - +19.1 (flow mode), +91.6 (functional)
     - 0
     - +10.9 / -11.9
     - --
     - --
     - 7,061 / 6,320
     - sta_stats_place.rst
   * - place-1
     - ``ifw_top``, first floorplan
     - placement
     - -268.7
     - -1,120,730
     - +11.3 / +0.1
     - --
     - --
     - 6,458 / 85,534
     - ifw_top_place.rst
   * - place-3
     - ``ifw_top``, lanes at ``SEL_BYTES`` 12
     - placement
     - +73.6
     - 0
     - +11.3 / +0.3
     - --
     - --
     - 6,393 / 82,478
     - ifw_top_place.rst

   * - place-3
     - ``flt_lane``, test controls free in flow mode
     - placement
     - +44.3
     - 0
     - +10.4 / -15.5
     - --
     - --
     - 3,136 / 8,730
     - flt_lane_place.rst
   * - place-2
     - ``sta_stats``, area-flow mapping, 16 chains
     - placement
     - +133.7
     - 0
     - +10.9 / -12.7
     - --
     - --
     - 6,420 / 6,320
     - sta_stats_place.rst
   * - place-4
     - ``ifw_top``, area-flow mapping, new views
     - placement
     - +150.3
     - 0
     - +11.2 / -0.5
     - --
     - --
     - 6,384 / 81,184
     - ifw_top_place.rst
   * - scan-1
     - ``flt_lane``, ``ifw_top``, ``sta_stats``
     - scan stitched
     - --
     - --
     - --
     - --
     - --
     - --
     - scan.rst
   * - cts-1
     - ``flt_lane``, 114.912 x 136.08
     - clock tree and repair
     - +10.2
     - 0
     - +12.8 / +8.0
     - --
     - --
     - 3,444 / 8,730
     - flt_lane_route.rst
   * - grt-trials
     - ``flt_lane``, three floorplans
     - global route, two iterations
     - --
     - --
     - --
     - 10,557; 8,006; 2,969
     - --
     - --
     - flt_lane_route.rst
   * - route-1
     - ``flt_lane``, 108.0 x 144.72
     - global route, repair stopped
     - -50.1
     - -518.8
     - -160.7 (FF, in repair)
     - 2,305
     - --
     - 3,203 / 8,730 (at the tree)
     - flt_lane_route.rst
   * - route-1
     - ``sta_stats``, 128.736 x 144.72
     - GDS, views, signoff FAIL (6 checks)
     - +31.0
     - 0
     - +0.7 / +1.7
     - 0
     - 2,694
     - 6,469 / 6,320 (at the tree)
     - sta_stats_route.rst
   * - cts-1
     - ``ifw_top``, 632.88 x 206.28, partitions' tree views
     - clock tree and repair; global route stopped
     - -46.9
     - -140.4
     - +8.5 / +7.9
     - 23,635 (trial)
     - --
     - 7,211 / 81,150
     - ifw_top_route.rst
   * - route-2
     - ``flt_lane``, 108.0 x 144.72
     - GDS, views, signoff FAIL (7 checks; structure since allowed)
     - -17.3
     - -43.6
     - +2.7 / -7.5
     - 3,271
     - 146
     - 3,167 / 8,730
     - flt_lane_route.rst
   * - route-2
     - ``sta_stats``, 128.304 x 144.72
     - GDS, views, signoff FAIL (slack, electrical)
     - -3.0
     - -3.0
     - +12.2 / +4.0
     - 0
     - 0
     - 6,388 / 6,320
     - sta_stats_route.rst
   * - cts-2, cts-3
     - ``ifw_top``, 632.88 x 206.28, routed partitions' views
     - clock tree and repair; global route (see record)
     - -30.6
     - -208.5
     - +9.0 / -10.9
     - --
     - --
     - 6,624 / 81,150 (at the tree)
     - ifw_top_route.rst
   * - route-3 (full-1)
     - ``flt_lane``, router to 20 iterations
     - GDS, views, signoff FAIL (3 stale pending rows; open: slack, clocks, electrical)
     - -18.3
     - -47.1
     - +13.1 / -5.8
     - 3,271
     - 0
     - 3,167 / 8,730
     - full_1.rst
   * - route-3 (full-1)
     - ``sta_stats``
     - GDS, views, signoff OPEN (slack, electrical)
     - -3.0
     - -3.0
     - +17.1 / +5.8
     - 0
     - 0
     - 6,388 / 6,320
     - full_1.rst
   * - route-0 (trial)
     - ``ifw_top``, cts-3's database, no repair at global route, one router iteration
     - GDS; sign-off stopped in its routing check
     - -601.5
     - -186,021
     - -113.4 / -147.3
     - 3,976
     - 18,502
     - --
     - ifw_top_route.rst
   * - route-1 (full-1)
     - ``ifw_top``, on route-3's views, no repair at global route, one router iteration
     - GDS, signoff run (see full_1.rst)
     - -811.9
     - -267,817
     - -292.5 / -328.6
     - 4,410
     - 18,675
     - 6,654 / 81,150 (at the tree)
     - ifw_top_route.rst, full_1.rst
   * - cap-1 to cap-9 (probes)
     - ``ifw_top``, full-1's tree database with rewritten lane abstracts
     - global-route resources only
     - --
     - --
     - --
     - --
     - --
     - --
     - ifw_top_capacity.rst
   * - grid-1 (trial)
     - ``ifw_top``, full-1's routed database with the grid rebuilt
     - sign-off's ir check only: 0.889% / 0.842%
     - --
     - --
     - --
     - --
     - --
     - --
     - ifw_top_grid.rst
   * - route-4
     - ``flt_lane``, closure flow on the RTL of 4faf9c8
     - GDS, views; sign-off FAIL (drc), open: routing, lvs, slack, clocks, electrical
     - -12.8
     - -17.6
     - +19.0 / +3.1
     - 388
     - 38
     - 3,220.7 (cells after the tree)
     - partitions_route4.rst
   * - route-4 (ECO stage)
     - ``flt_lane``, repair on the extracted route, full reroute
     - GDS and views
     - +3.7
     - 0
     - +10.8 / -32.3
     - --
     - 18
     - --
     - partitions_route4.rst
   * - route-4
     - ``sta_stats``, closure flow on the RTL of 4faf9c8
     - GDS, views; SIGNOFF PASS (28 checks)
     - +13.7
     - 0
     - +25.2 / +8.0
     - 0
     - 0
     - 6,519.0 (cells after the tree)
     - partitions_route4.rst
   * - fence-1 to fence-6 (trials)
     - ``ifw_top``, new floorplan on full-1's views
     - global placement or legalisation failed
     - --
     - --
     - --
     - --
     - --
     - --
     - ifw_top_place.rst
   * - eco-t1 to eco-t3 (trials)
     - ``sta_stats``, ECO stage on full-1's routed database
     - stopped in the first router iteration (about 653,000 violations)
     - -3.0 (before)
     - --
     - +12.2 / +4.4 (before)
     - --
     - --
     - --
     - eco.rst
   * - eco-t5 (trial)
     - ``flt_lane``, incremental route with no edit on route-4's routed database, with and without extraction first
     - stopped in the first iteration (extraction first: 1,274,708 violations at 60%)
     - --
     - --
     - --
     - --
     - 38 (no extraction)
     - --
     - eco.rst
   * - eco-t6 (trial)
     - ``flt_lane``, ECO stage with repair and incremental route on route-4's routed database
     - stopped by the session's end at the 15th router iteration
     - +2.3 (repair, before routing)
     - --
     - -- (83 hold buffers)
     - --
     - 366
     - --
     - eco.rst
   * - gr-A to gr-C2 (trials)
     - ``flt_lane``, global routing alone on route-5's tree database, M5 and M6 adjustments
     - global route
     - --
     - --
     - --
     - 343, 77, 3,265, 1,292
     - --
     - --
     - flt_lane_route5.rst
   * - tap-1 to tap-3 (trials)
     - ``ifw_top``, own clock taps on cts-4's placed database, route-4's views
     - tree and repair (tap-3: repair failed in legalisation)
     - -61.6 (tap-2)
     - -130.4 (tap-2)
     - +15.9 / +8.0 (tap-2)
     - --
     - --
     - 6,759.5 (tap-2, top's cells after repair)
     - ifw_top_clock.rst
   * - gr-top-0 (trial)
     - ``ifw_top``, global routing without repair on cts-4's tree
     - global route
     - --
     - --
     - --
     - 0
     - --
     - --
     - ifw_top_clock.rst
   * - gr-top-1 (trial)
     - ``ifw_top``, global routing with repair on tap-2
     - global route and repair
     - -170.6
     - -80,500.1
     - +17.2 / +8.0
     - 0
     - --
     - --
     - ifw_top_clock.rst
   * - gr-top-2 (trial)
     - ``ifw_top``, as gr-top-1 with the views' pin slew limits
     - global route and repair
     - +7.7
     - 0
     - +18.6 / +7.5
     - 0
     - --
     - --
     - ifw_top_clock.rst
   * - route-5
     - ``sta_stats``, the flow of this pass, ECO stage passing through
     - GDS, views; SIGNOFF PASS (29 checks)
     - +34.8
     - 0
     - +19.3 / +6.1
     - 0
     - 0
     - 6,486.2 (sign-off's cell area)
     - sta_stats_route5.rst
   * - route-5 (ECO stage, stopped)
     - ``sta_stats``, repair on the routed database and incremental route
     - stopped in the second router iteration
     - +34.8 (before)
     - 0
     - +19.3 / +6.1 (before)
     - --
     - 2,347 after the first iteration
     - --
     - eco.rst
   * - eco-t7 (trial)
     - ``sta_stats``, as route-5's ECO stage with the neighbours of placed cells rerouted too
     - stopped at 30% of the first router iteration
     - +34.8 (before)
     - 0
     - +19.3 / +6.1 (before)
     - --
     - 2,817 at 30% of the first iteration
     - --
     - eco.rst
   * - route-5
     - ``ifw_top``, the committed flow to global route, STA's route-5 and the lane's route-4 views
     - detailed route, 205 violations left at the router's end (204 M6 end-of-line at the lanes' blockages)
     - -41.0
     - -41.0
     - +15.9 / -2.1
     - 0
     - 205
     - 7,125.7 (top's cells after the tree)
     - ifw_top_route5.rst
   * - t2, t3, t4 (trials)
     - ``flt_lane``, floorplan trials to global routing alone, M6 at the open share: SRAMs upside down (t2), inner pair 4.54 um west (t3), both (t4)
     - global route
     - --
     - --
     - --
     - 993, 365, 655
     - --
     - --
     - flt_lane_route6.rst
   * - r6-cut (trial)
     - ``flt_lane``, route-6's floorplan, global routing at the open M6 share
     - stopped in the sixth router iteration
     - -135.6
     - -267.3
     - +15.9 / -4.5
     - 365
     - 16,234 after the fifth iteration
     - --
     - flt_lane_route6.rst
   * - r6-5pct (trial)
     - ``flt_lane``, as r6-cut with 5% off M5 and M6, four threads
     - stopped in the third router iteration
     - +12.5
     - 0
     - +19.5 / +12.0
     - 105
     - 14,254 after the second iteration
     - --
     - flt_lane_route6.rst
   * - route-6a
     - ``ifw_top``, pin landings in the views, repair buffers moved to the channels
     - stopped in repair at global route
     - --
     - --
     - --
     - 152
     - --
     - --
     - ifw_top_route6.rst
   * - eco-t8 (trial)
     - ``sta_stats``, ECO stage with repair on route-5, every wire destroyed and routed again on the guides
     - GDS; sign-off run (see record)
     - +36.7 (flow's extraction)
     - 0
     - +22.8 / +12.6
     - --
     - 0
     - --
     - eco.rst
   * - route-6b
     - ``ifw_top``, the flow of fbb5e6b, views with joined pin landings, the lane's route-4 and STA's route-5
     - GDS; partial sign-off run (slack, clocks, electrical, IR, parasitics, LVS)
     - -79.3 (sign-off, 17 endpoints)
     - -517 (sign-off)
     - -12.5 / -24.0 (sign-off)
     - 123
     - 322 at the router's end
     - --
     - ifw_top_route6.rst
   * - drt1 (trial)
     - ``ifw_top``, route-6b's global route in detail with pairs of lane blockages merged
     - stopped after eight router iterations
     - --
     - --
     - --
     - 123
     - 481 after the eighth iteration
     - --
     - ifw_top_route6.rst
   * - route-6
     - ``flt_lane``, the flow of 760f43e (inner SRAM pair 4.54 um west), own build folder
     - detailed route, still routing at this writing
     - +12.5 (global route)
     - 0
     - +19.5 / +12.0 (global route)
     - 105
     - 1,091 after the 19th iteration
     - --
     - flt_lane_route6.rst
   * - h1, h06, w75, w65 (trials)
     - ``flt_lane``, SRAM halos of 1.0 and 0.6 um, inner pair 4.54, 7.54 or 6.04 um west, floorplan to global route, four threads
     - global route with repair
     - +22.3, -24.3, +15.4, -30.7
     - 0, -47.0, 0, -90.3
     - +21.0 / +7.8, +18.3 / -2.3, +0.7 / -19.4, -27.3 / -96.6
     - 642, 671, 373, 594
     - --
     - --
     - flt_lane_route7.rst
   * - route-7 (w75, h1)
     - ``flt_lane``, w75's and h1's global routes in detail, seven threads each
     - detailed route; h1 stopped after 21 iterations
     - --
     - --
     - --
     - 373 (w75)
     - w75: 2 from the 22nd iteration on; h1: 16 after the 21st
     - --
     - flt_lane_route7.rst
   * - e0, e1, kill, m5, dropobs, droppins (probes)
     - ``ifw_top``, route-6b's tree database, signal nets deleted, M6 capacity read from the gcell grid
     - first global route
     - --
     - --
     - --
     - --
     - --
     - --
     - ifw_top_route7.rst
   * - gr7 (trial)
     - ``ifw_top``, route-6b's tree database, the lanes' M6 cut taken from what global routing leaves, one thread
     - global route with repair
     - -49.2
     - -4,293.4
     - +21.3 / +5.8
     - 0
     - --
     - --
     - ifw_top_route7.rst
   * - route_balance, route_balance2 (probes)
     - ``ifw_top``, the balance after global routing on route-6b's and route-8's tree databases; route_balance2 with the gate taps' shared chains shortened too
     - first global route and the balance, no repair
     - -134.8, -150.1
     - -89,194.7, -11,531.6
     - -15.3 / -30.4, +0.9 / -25.2
     - --
     - --
     - --
     - ifw_top_route8.rst
   * - r8 (trial)
     - ``flt_lane``, tree balanced last, SRAM buffers at 1 ps per um, M5 straps at 3.216 um, seven threads
     - detailed route, stopped after its tenth iteration
     - +2.9 (global route)
     - 0
     - +11.5 / +2.0 (global route)
     - 489
     - 2,111 after the tenth iteration (route-7 606)
     - --
     - flt_lane_route8.rst
   * - lane_route_balance (probe)
     - ``flt_lane``, r8's tree database, the lane's balance run again after global routing
     - first global route and the balance, no repair
     - +14.4
     - 0
     - -92.6 / -84.5
     - --
     - --
     - --
     - flt_lane_route8.rst
   * - r8b (trial)
     - ``flt_lane``, the flow of f5680ec (route-8's tree stage, straps at 1.524 um), seven threads
     - final (ECO stage on)
     - -217.9 (final)
     - -381.7
     - +13.4 / +13.0 (final)
     - 382
     - 28 at the 22nd iteration, 4 after the ECO stage's route
     - --
     - flt_lane_route8.rst
   * - route-8
     - ``ifw_top``, the flow of 4681855 on the lanes' route-7 views, twelve threads
     - GDS, partial sign-off run
     - -50.0 (sign-off)
     - --
     - -40.2 / -47.2 (sign-off)
     - 0
     - 320 at the router's end (M6 end-of-line keep-outs)
     - --
     - ifw_top_route8.rst
   * - r8c (trial)
     - ``flt_lane``, r8b's routed database, the ECO stage of b99e6ff
     - final (ECO stage on)
     - -156.1 (final)
     - -235.0
     - +14.8 / +11.2 (final)
     - --
     - 11 after the ECO stage's route
     - --
     - flt_lane_route9.rst
   * - r9 (trial)
     - ``flt_lane``, the flow of b99e6ff (straps at 1.716 um), seven threads
     - detailed route, stopped after its ninth iteration
     - +13.9 (global route)
     - 0
     - +36.8 / +11.6 (global route)
     - 404
     - 1,243 after the ninth iteration
     - --
     - flt_lane_route9.rst
   * - r10 (trial)
     - ``flt_lane``, r9's placement, the tree legalised before its balance
     - global route
     - +11.9 (global route)
     - 0
     - +37.3 / +10.5 (global route)
     - 341
     - --
     - --
     - flt_lane_route9.rst
   * - r11 (trial)
     - ``flt_lane``, r10 with gates reaching 60 um
     - global route (stopped)
     - --
     - --
     - --
     - --
     - --
     - --
     - flt_lane_route9.rst
   * - r12 (trial)
     - ``flt_lane``, r9's placement, the flow of 10ba5fc and 5e43982, seven threads
     - GDS, sign-off run in part (scratch configuration)
     - +3.0 (sign-off)
     - 0
     - +1.0 / -0.39 (sign-off)
     - 324
     - 27 at the 22nd iteration, 30 after the ECO stage's route
     - --
     - flt_lane_route9.rst
   * - lane_route_balance on r12 (probe)
     - ``flt_lane``, r12's tree database, the balance run again after global routing
     - first global route and the balance, no repair
     - +15.0
     - 0
     - -50.0 / -65.9
     - --
     - --
     - --
     - flt_lane_route9.rst
   * - r13 (trial)
     - ``flt_lane``, r12 with gates cloned at 40 um
     - tree, a probe's global route
     - --
     - --
     - --
     - --
     - --
     - --
     - flt_lane_route9.rst
   * - r14 (trial)
     - ``flt_lane``, r12 with gates cloned at 70 um
     - tree, a probe's global route
     - -20.9 (probe, before repair)
     - -71.5
     - -10.0 / -18.6 (probe, before repair)
     - --
     - --
     - --
     - flt_lane_route9.rst
   * - route-9
     - ``ifw_top``, the flow of c8364ab from route-8's tree on the lanes' route-7 layout, views written again, eight threads
     - GDS, partial sign-off run
     - -58.1 (sign-off)
     - --
     - +12.1 / -15.2 (sign-off)
     - 0 (1 after repair)
     - 0 after the eighth iteration
     - --
     - ifw_top_route9.rst
   * - flat-r8
     - the top's route-8, the lanes' route-7 and STA's route-5 sign-off runs, flat
     - flat timing
     - -101.2
     - -725.8
     - -42.9 / -39.9
     - --
     - --
     - --
     - ifw_top_route9.rst
   * - flat-r9
     - the top's route-9, the lanes' route-7 and STA's route-5 sign-off runs, flat, the scan inputs held in func (9a4d8af)
     - flat timing
     - -58.1
     - -416.4
     - +12.1 / -19.4
     - --
     - --
     - --
     - ifw_top_route9.rst
   * - r10 (trial, stopped)
     - ``ifw_top``, the flow with the scan inputs held, from the floorplan
     - clock balance (databases identical to route-9's)
     - -150.1 (flow mode, after the balance)
     - --
     - +0.9 / -25.2
     - --
     - --
     - --
     - ifw_top_route9.rst
   * - r15
     - ``flt_lane``, the flow of a15bc8e from the floorplan, seven threads
     - GDS, sign-off run in part
     - +44.4 (sign-off)
     - 0
     - +26.8 / +13.0 (sign-off)
     - 386
     - 258 after 22 iterations; 5 after the ECO stage's route
     - --
     - flt_lane_route10.rst
   * - g1 (trial)
     - ``ifw_top``, every clock gate driving its registers (bad34b8), from route-9's placement
     - GDS, partial sign-off run
     - -31.3 (sign-off)
     - -895
     - -- / -16.2 (sign-off)
     - --
     - 0
     - --
     - ifw_top_route10.rst
   * - c1 (trial)
     - ``ifw_top``, M4 and M6 capacitance fitted, from route-9's tree
     - GDS, partial sign-off run
     - -123.1 (sign-off)
     - -676
     - -9.2 / -35.1 (sign-off)
     - --
     - 0
     - --
     - ifw_top_route10.rst

   * - g2 (trial)
     - ``ifw_top``, only the missing gates copied (f35209a), from route-9's placement
     - GDS, partial sign-off run
     - -41.1 (sign-off)
     - -1,172
     - -- / -6.5 (sign-off)
     - --
     - 0
     - --
     - ifw_top_route10.rst

   * - r15w
     - ``flt_lane``, whole sign-off run on r15
     - sign-off (SIGNOFF OPEN, 25 pass)
     - +44.4 (sign-off)
     - 0
     - -- / +13.0 (sign-off)
     - 386
     - 5
     - 3,235
     - flt_lane_route10.rst

   * - route-11
     - ``ifw_top``, the flow of 99e0c7b from the floorplan on the lanes' r15 views
     - GDS, partial sign-off run
     - -75.9 (sign-off)
     - -2,613
     - -16.6 / -17.4 (sign-off)
     - 9 (balance phase), 0
     - 0
     - --
     - ifw_top_route11.rst

   * - m10 (trial)
     - ``ifw_top``, route-11's route phase with a 10 ps margin
     - setup repair at global route (stopped)
     - -20.0 (repair's own)
     - --
     - --
     - --
     - --
     - --
     - ifw_top_route11.rst

   * - r11e (trial)
     - ``ifw_top``, the ECO stage on route-11 with a full global route
     - GDS (the flow's final stage)
     - -92.9
     - -18,633
     - -5.4 / -39.0
     - 0
     - 0
     - --
     - ifw_top_route11.rst

   * - eco2 a
     - ``sta_stats-eco2``, the stage of 71b0a0e on STA's route-5
     - sign-off (29 pass, record fails)
     - +33.0 (sign-off)
     - 0
     - -- / +13.0 (sign-off)
     - --
     - 0
     - --
     - eco.rst

   * - eco2 b
     - ``sta_stats-eco2``, the stage of b8c72a8 on STA's route-5
     - sign-off (28 pass; routing, record fail)
     - +28.6 (sign-off)
     - 0
     - -- / +13.3 (sign-off)
     - --
     - 2
     - 6,495.0
     - eco.rst

   * - eco1 a
     - ``flt_lane-eco1``, the stage of 71b0a0e on the lane's r15
     - GDS (the flow's final stage)
     - -293.7
     - -621.6
     - +13.8 / +13.7
     - --
     - 5
     - --
     - eco.rst

   * - eco1 c
     - ``flt_lane-eco1``, the stage of b8c72a8 on the lane's r15
     - sign-off (24 pass)
     - -40.7 (sign-off)
     - -323.7
     - -- / +13.5 (sign-off)
     - --
     - 4
     - 3,240.7
     - eco.rst

   * - route-12
     - ``ifw_top``, the flow of ff3f1d1 on the lanes' r15 views
     - global route's repair (stopped by a machine restart)
     - -551.4 (before repair)
     - -199,468
     - -54.5 / -61.9 (before repair)
     - 7 (balance phase)
     - --
     - --
     - ifw_top_route12.rst

   * - eco1 e
     - ``flt_lane-eco1``, the stage of b93f4b3 on the lane's r15
     - detailed route (stopped by a machine restart)
     - --
     - --
     - --
     - --
     - --
     - --
     - eco.rst

   * - full-2
     - ``sta_stats``, the flow of 3e2e431 from a clean checkout
     - sign-off (SIGNOFF PASS, 29)
     - +34.8
     - 0
     - +19.3 / +6.1
     - 0
     - 0
     - --
     - full_2.rst

   * - full-2
     - ``flt_lane``, the flow of 3e2e431 from a clean checkout
     - sign-off (24 pass)
     - -11.2 (sign-off)
     - -11.2
     - -1.8 (sign-off, SS) / +11.7
     - 360
     - 2
     - 3,281.9
     - full_2.rst

   * - full-2
     - ``ifw_top``, the flow of 3e2e431 on full-2's partitions
     - global route's repair (at this record)
     - --
     - --
     - --
     - --
     - --
     - --
     - full_2.rst

   * - eco2 full-2
     - ``sta_stats-eco2``, the stage of 3e2e431 on full-2's STA
     - GDS and views
     - +28.8
     - 0
     - +24.1 / +10.1
     - --
     - 2
     - --
     - full_2.rst

   * - full-3
     - ``sta_stats``, the RTL of d85e032 from a clean cache
     - sign-off (SIGNOFF PASS, 28, with --record)
     - +0.9
     - 0
     - +15.6 / +6.6
     - 0
     - 0
     - 6,905.6
     - full_3.rst

   * - full-3
     - ``flt_lane``, 495dd2f's flow with 30b5c4f's ECO stage
     - sign-off (SIGNOFF FAIL, 23)
     - -12.4
     - -12.4
     - +16.9 / +11.4
     - 360
     - 3
     - 3,281.9
     - full_3.rst

   * - eco1 full-3
     - ``flt_lane-eco1``, the stage of 30b5c4f on full-3's lane
     - GDS and views
     - -16.8
     - -50.4
     - +19.6 / +13.3
     - --
     - 0
     - --
     - full_3.rst

   * - eco2 full-3
     - ``sta_stats-eco2``, the stage of 30b5c4f on full-3's STA
     - GDS and views
     - +27.8
     - 0
     - +20.5 / +12.6
     - --
     - 0
     - --
     - full_3.rst

   * - full-4
     - ``sta_stats``, 52c7506 from an empty cache
     - sign-off (SIGNOFF PASS, 29)
     - +0.9
     - 0
     - +15.6 / +6.6
     - 0
     - 0
     - 6,905.6
     - full_4.rst

   * - full-4
     - ``flt_lane``, 52c7506 from an empty cache
     - sign-off (SIGNOFF OPEN, 23), then --record
     - -12.4
     - -12.4
     - +16.9 / +11.4
     - 360
     - 3
     - 3,281.9
     - full_4.rst

   * - eco1 full-4
     - ``flt_lane-eco1``, the stage of 30b5c4f on full-4's lane
     - sign-off (SIGNOFF FAIL, 24; stale pending rows)
     - -16.8
     - -50.4
     - +19.6 / +13.3
     - --
     - 0
     - 3,288.0
     - full_4.rst

   * - eco2 full-4
     - ``sta_stats-eco2``, the stage of 30b5c4f on full-4's STA
     - sign-off (SIGNOFF PASS, 29, with --record)
     - +27.8
     - 0
     - +20.5 / +12.6
     - --
     - 0
     - 6,913.2
     - full_4.rst

   * - full-4
     - ``ifw_top``, 52c7506 on full-4's views
     - global route, before its repair (the repair running at the
       record's writing)
     - -458.3
     - -115,798.4
     - -35.8 / -77.1
     - 0
     - --
     - --
     - full_4.rst

   * - full-5
     - ``ifw_top``, 585084b (hold margin 15 ps at global routing) on
       full-4's views
     - global route, before its repair (the hold repair running at the
       record's writing)
     - -458.3
     - -115,798.4
     - -35.8 / -77.1
     - 0
     - --
     - --
     - ifw_top_hold_margin.rst

   * - full-6
     - ``sta_stats``, 90997b8 from an empty cache
     - views (its sign-off run lost with the machine)
     - +0.9
     - 0
     - +15.6 / +6.6
     - 0
     - 0
     - --
     - full_6.rst

   * - full-6
     - ``flt_lane``, 90997b8 from an empty cache (ECO stage with FIXED
       clock wires)
     - the ECO stage's detailed route, iteration 17 (the machine
       stopped)
     - -21.4 (global route)
     - --
     - -4.7 / +1.4 (global route)
     - 360
     - 51 (base route), 246 (ECO route, iteration 17)
     - --
     - full_6.rst

   * - full-7
     - ``sta_stats``, 02f23e6 from an empty cache
     - sign-off (SIGNOFF PASS, 29)
     - +0.9
     - 0
     - +15.6 / +6.6
     - 0
     - 0
     - 6,905.6
     - full_7.rst

   * - full-7
     - ``flt_lane``, 02f23e6 from an empty cache (ECO stage with FIXED
       clock wires)
     - the ECO stage's routes (43 violations, the released clock net
       left without a wire); final stage not finished
     - -21.4 (global route)
     - -29.5 (global route)
     - -4.7 / +1.4 (global route)
     - 360
     - 51 (base route), 39 and 43 (the ECO stage's two routes)
     - --
     - full_7.rst

   * - full-8
     - ``sta_stats``, 27e9186 from an empty cache
     - views (no sign-off run)
     - +0.9
     - 0
     - +15.6 / +6.6
     - 0
     - 0
     - --
     - full_8.rst

   * - full-8
     - ``flt_lane``, 27e9186 from an empty cache (ECO stage with ROUTED
       clock wires and the wire check)
     - the ECO stage's detailed route, iteration 16 of 22 (not finished)
     - -21.4 (global route)
     - -29.5 (global route)
     - -4.7 / +1.4 (global route)
     - 360
     - 51 (base route), 82 (ECO route, iteration 16)
     - --
     - full_8.rst

The hold misses at FF of the placement runs are before any clock tree and
are not repaired at placement. From cts-1 on, timing has propagated
clocks; WNS and hold of the partitions' route-1 are with global-route
parasitics, those of route-3 are sign-off's, and those of the top's
route-0 and route-1 are the flow's own after fill and extraction. The
DRC column counts the detailed router's violations at its last
iteration.
