Runs
====

Every run that decided something, newest last. Timing is at SS with scan flops, clock gates, 5%
derates and the SDC's uncertainty, with estimated wires and ideal clocks until the clock tree is
built. Hold, overflow and DRC columns stay empty until a run reaches the stage that measures
them. Records are beside this table.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 9 10 9 10 6 6 6 12

   * - Run
     - When
     - RTL
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, utilization
   * - 1
     - 12-19 22:47
     - 9b5f0ec
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 39,018
   * - 1
     - 12-19 23:40
     - 610ad89
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 24,741
   * - 2
     - 12-19 23:10
     - 9b5f0ec
     - slice
     - placed
     - -430.8
     - -298,710
     -
     -
     -
     - 47,431, 62.1%
   * - 2
     - 12-19 23:58
     - 23:56
     - slice
     - placed
     - -37.5
     - -815.1
     -
     -
     -
     - 56,883, 67.5%
   * - 2
     - 12-20 00:25
     - 00:23
     - slice
     - placed
     - -3.7
     - -9.7
     -
     -
     -
     - 53,911, 65.9%
   * - 3
     - 12-20 00:50
     - top 23:45, slice 00:23
     - top
     - placed
     - -290.2
     - -3,851
     -
     -
     -
     - 30,533
   * - 4
     - 12-20 01:40
     - 7727d26
     - slice
     - placed
     - -3.3
     - -12.5
     -
     -
     -
     - 58,001, 51.8%
   * - 4
     - 12-20 02:15
     - 7727d26
     - top
     - global placement
     - -527.8
     - -144,164
     -
     -
     -
     - 29,343
   * - 5
     - 12-20 03:10
     - 7727d26
     - top
     - placed
     - -0.7
     - -1.2
     -
     -
     -
     - 29,025
   * - 6
     - 12-20 06:04
     - 4c6970d
     - slice
     - placed
     - -3.2
     - -19.1
     -
     -
     -
     - 59,052
   * - 6
     - 12-20 06:00
     - 4c6970d
     - top
     - placed
     - +9.0
     - 0.0
     -
     -
     -
     - 27,439
   * - 7
     - 12-20 06:20
     - fc5b499
     - slice
     - detailed route, extracted
     - -6.6
     - -17.8
     - -3.9 (FF)
     - 0
     - 0
     - 64,707
   * - 8
     - 12-20 07:44
     - 4c6970d
     - slice
     - global route
     - -34.2
     - -627.6
     - +2.7 (FF)
     - 0
     -
     - 67,205
   * - 8
     - 12-20 09:22
     - 4c6970d
     - slice
     - detailed route, extracted
     - -13.7
     - -81.2
     - -16.0 (SS), -13.7 (FF)
     - 0
     - 0
     - 67,205
   * - 9
     - 12-20 08:10
     - 4c6970d
     - top
     - clock tree, stopped in hold repair
     - -1,225.5
     - -2,469,150
     - -1,357 (SS)
     -
     -
     - 27,945
   * - 10
     - 12-20 12:40
     - e21d3f4
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 55,849
   * - 10
     - 12-20 13:21
     - e21d3f4
     - slice
     - global route
     - -36.9
     - -703.4
     - +2.3 (FF)
     - 0
     -
     - 70,675
   * - 10
     - 12-20 15:44
     - e21d3f4
     - slice
     - final, ECO, extracted
     - -5.5
     - -40.1
     - +3.9 (FF)
     - 0
     - 0
     - 70,697
   * - 11
     - 12-20 13:33
     - e21d3f4
     - top
     - placed, early slice views
     - -74.2
     - -100.8
     -
     -
     -
     - 27,428
   * - 11
     - 12-20 15:42
     - e21d3f4
     - top
     - clock tree, stock tree, failed in legalization
     - -244.2
     - -45,531
     - -193.1 (SS) before repair
     -
     -
     -
   * - 11
     - 12-20 16:33
     - e21d3f4
     - top
     - clock tree, slices on their own chains
     - -187.2
     - -47,493
     - -35.8 (SS), -51.4 (FF)
     -
     -
     - 44,457
   * - 12
     - 12-20 19:23
     - e21d3f4
     - slice
     - ECO with margins, rerouted
     - -3.4
     - -9.9
     - +4.2 (FF)
     - 0
     - 0
     - 70,698
   * - 12
     - 12-20 20:45
     - e21d3f4
     - slice
     - final, 35 threshold swaps, extracted
     - +12.0
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 70,698
   * - 13
     - 12-20 18:40
     - 18fb92f
     - top
     - placed, routed slice views
     - -131.0
     - -624.2
     -
     -
     -
     - 27,482
   * - 13
     - 12-20 19:06
     - 18fb92f
     - top
     - clock tree, chains in leaf order
     - -137.2
     - -7,699
     - -7.5 (SS), -37.5 (FF)
     -
     -
     - 41,589
   * - 13
     - 12-20 19:58
     - 18fb92f
     - top
     - global route, stopped after 18 overflow iterations
     -
     -
     -
     - 402,290 at the first pass
     -
     - 41,589
   * - 14
     - 12-20 22:18
     - 18fb92f
     - top
     - placed, M7 open over the slices
     - -135.8
     - -924.7
     -
     -
     -
     - 27,459
   * - 14
     - 12-20 22:43
     - 18fb92f
     - top
     - clock tree, feed below the slices
     - -160.1
     - -18,132
     - -34.8 (SS), -57.1 (FF)
     -
     -
     - 42,166
   * - 15
     - 12-21 00:00
     - 18fb92f
     - top
     - placed, clk_smp lowest east pin
     - -153.8
     - -1,195
     -
     -
     -
     - 27,458
   * - 15
     - 12-21 00:23
     - 18fb92f
     - top
     - clock tree on the port nets, early SRAM taps, one feed chain
     - -78.7
     - -4,112
     - +18.6 (SS), -13.3 (FF)
     -
     -
     - 35,666
   * - 15
     - 12-21 01:37
     - 18fb92f
     - top
     - global route, stopped after 22 overflow iterations
     -
     -
     -
     - 37,826 after 2 iterations (side route)
     -
     - 35,666
   * - 16
     - 12-21 01:59
     - 18fb92f
     - top
     - placed, west-end SRAMs mirrored, slice registers under their pins
     - -112.2
     - -525
     -
     -
     -
     - 27,477
   * - 16
     - 12-21 02:16
     - 18fb92f
     - top
     - clock tree
     - -77.4
     - -1,102
     - -47.2 (SS), -81.7 (FF)
     -
     -
     - 33,742
   * - 16
     - 12-21 02:23
     - 18fb92f
     - top
     - global route, side route of two iterations
     -
     -
     -
     - 24,671
     -
     - 33,742
   * - 17
     - 12-21 02:38
     - 18fb92f
     - top
     - placed, north slice pins buffered in the band
     - -32.9
     - -35
     -
     -
     -
     - 28,989
   * - 17
     - 12-21 03:20
     - 18fb92f
     - top
     - clock tree
     - -128.9
     - -3,460
     - +16.5 (SS), -13.1 (FF)
     -
     -
     - 37,071
   * - 17
     - 12-21 03:26
     - 18fb92f
     - top
     - global route, side route of two iterations
     -
     -
     -
     - 7,285
     -
     - 37,071
   * - 18
     - 12-21 04:00
     - 18fb92f
     - top
     - placed, band 6.48 um taller
     - -142.2
     - -204
     -
     -
     -
     - 29,158
   * - 18
     - 12-21 04:17
     - 18fb92f
     - top
     - clock tree
     - -137.4
     - -2,493
     - -75.9 (SS), -108.8 (FF)
     -
     -
     - 35,584
   * - 18
     - 12-21 04:20
     - 18fb92f
     - top
     - global route, side route of two iterations
     -
     -
     -
     - 3,982
     -
     - 35,584
   * - 18
     - 12-21 04:40
     - 18fb92f
     - top
     - global route, first pass of the flow's stage
     - -295.8
     - -76,187
     - -38.2 (SS), -83.0 (FF)
     - 0 after 17 iterations
     -
     - 35,584
   * - 18
     - 12-21 05:04
     - 18fb92f
     - top
     - global route, setup repair on its parasitics (stage not finished)
     - -103.1
     - -594
     - -83.0 (FF) before hold repair
     - 0
     -
     - 36,392
   * - 19
     - 12-21 07:04
     - 18fb92f
     - top
     - global route, stage run to its end: hold repair (3 buffers), second whole route
     - -243.9
     - -46,368
     - -76.0 (SS), -117.5 (FF)
     - 0
     -
     - 38,695
   * - 19
     - 12-21 10:18
     - 18fb92f
     - top
     - detailed route, extracted parasitics
     - -363.2
     - -136,352
     - -111.7 (SS), -151.3 (FF)
     - 0
     - 2
     - 38,695
   * - 19
     - 12-21 10:46
     - 18fb92f
     - top
     - placed, side run at placement density 0.35
     - -25.3
     - -25
     -
     -
     -
     - 29,330
   * - 19
     - 12-21 11:06
     - 18fb92f
     - top
     - clock tree, side run at placement density 0.35
     - -135.9
     - -3,092
     - -61.4 (SS), -93.3 (FF)
     -
     -
     - 35,743
   * - 20
     - 12-21 11:44
     - 18fb92f
     - top
     - final stage on run 19's detailed route, no ECO
     - -363.2
     - -136,352
     - -111.7 (SS), -151.3 (FF)
     - 0
     - 2
     - 38,695
   * - 20
     - 12-21 15:43
     - 18fb92f
     - top
     - whole sign-off run on that database: SIGNOFF FAIL
     - -363.2
     - -136,900
     - -111.7 (SS), -151.3 (FF)
     - 0
     - 2
     - 38,695
   * - 21
     - 12-21 14:24
     - 18fb92f
     - top
     - ECO, every wire routed again; router killed for memory in its fourth iteration
     - -81.3 (repair's estimate)
     -
     -
     - 0
     - 12,126 at 80% of iteration 3
     -
   * - 22
     - 12-21 12:34
     - 18fb92f
     - top
     - placed at density 0.35, 12x north pin buffers
     - -2.1
     - -4
     -
     -
     -
     - 29,391
   * - 22
     - 12-21 12:58
     - 18fb92f
     - top
     - clock tree, gate copies clustered within 50 um
     - -105.8
     - -3,843
     - +11.9 (SS), -11.9 (FF)
     -
     -
     - 38,088
   * - 22
     - 12-21 14:50
     - 18fb92f
     - top
     - first global route of the stage
     - -577.8
     - -100,298
     - -75.2 (SS), -84.9 (FF)
     - 0
     -
     - 38,088
   * - 22
     - 12-21 15:25
     - 18fb92f
     - top
     - clock tree trial on run 22's placement: platform clock RC, 44 late leaves moved
     - -141.1
     - -3,842
     - +10.5 (SS), +7.3 (FF)
     -
     -
     - 35,882
   * - 22
     - 12-21 15:40
     - 18fb92f
     - top
     - that tree trial's first global route (no overflow after 20 extra iterations)
     - -281.9
     - -106,070
     - -3.9 (SS), -12.5 (FF)
     - 0
     -
     - 35,882
   * - 22
     - 12-21 16:24
     - 18fb92f
     - top
     - that trial's global-route stage to its end: repair, second whole route
     - -225.2
     - -11,622
     - +6.5 (SS), -17.8 (FF)
     - 0
     -
     - 36,908
   * - 23
     - 12-21 18:22
     - 18fb92f
     - top
     - run 22's tree trial through the global-route stage with a second repair on the whole route
     - -79.6
     - -1,717
     - +11.6 (SS), +10.0 (FF)
     - 0
     -
     - 36,996
   * - 24
     - 12-21 19:26
     - 18fb92f
     - top
     - run 22's global-route stage detailed-routed (1 M6 short), extracted
     - -222.6
     - -31,463
     - -1.7 (SS), -6.2 (FF)
     - 0
     - 1
     - 36,908
   * - 25
     - 12-21 20:22
     - b2d9283
     - top
     - make run from synthesis (fill relays, collector, second repair, power grid): placed
     - -2.5
     - -2.5
     -
     -
     -
     - 30,776
   * - 25
     - 12-21 20:55
     - b2d9283
     - top
     - that make run's tree stage (run 22's tree with the new netlist)
     - -78.1
     - -1,312
     - +10.2 (SS), +9.6 (FF)
     -
     -
     - 40,331
   * - 26
     - 12-21 23:26
     - b2d9283
     - top
     - run 25's placement, tree with the L2 input registers led (last try kept)
     - -81.6
     - -1,417
     - +10.1 (SS), +6.9 (FF)
     -
     -
     - 37,019
   * - 26
     - 12-22 00:30
     - b2d9283
     - top
     - its first global route, 64 extra iterations; stopped before repair
     - -3,490.3
     - -2,546,976
     - -1,136.0 (SS), -1,041.0 (FF)
     - 0
     -
     - 37,019
   * - 27
     - 12-22 00:03
     - b2d9283
     - top
     - run 25's placement, tree with the closest try kept; route stopped
     - -79.5
     - -1,159
     - +10.1 (SS), +10.0 (FF)
     -
     -
     - 37,150
   * - 28
     - 12-22 00:01
     - b2d9283
     - top
     - run 25's global placement, north registers beside the SRAM: placed
     - -0.7
     - -1.1
     -
     -
     -
     - 30,748
   * - 28
     - 12-22 00:50
     - b2d9283
     - top
     - its tree stage
     - -104.2
     - -3,435
     - +9.5 (SS), +2.9 (FF)
     -
     -
     - 36,909
   * - 28
     - 12-22 01:05
     - b2d9283
     - top
     - its first global route, 17 extra iterations
     - -250.6
     - -39,045
     - -52.8 (SS), -15.4 (FF)
     - 0
     -
     - 36,909
   * - 28
     - 12-22 01:50
     - b2d9283
     - top
     - its global-route stage (two repair rounds, 25 and 0 extra iterations)
     - -90.9
     - -4,869
     - +10.3 (SS), +9.5 (FF)
     - 0
     -
     - 38,276
   * - 28
     - 12-22 03:54
     - b2d9283
     - top
     - its detailed route at 14 threads (12 shorts at u_slice1's east edge), global-route parasitics
     - -90.9
     - -4,873
     - +10.3 (SS), +9.5 (FF)
     - 0
     - 12
     - 38,276
   * - 29
     - 12-22 04:40
     - b2d9283
     - top
     - run 28's detailed route on extracted parasitics
     - -61.7
     - not kept
     - -3.9 (SS), -9.1 (FF)
     - 0
     - 12
     - 38,276
   * - 29
     - 12-22 05:10
     - b2d9283
     - top
     - its ECO repair, estimates on the changed nets
     - -22.2
     - not kept
     - not kept
     - 0
     - 12
     - 38,411
   * - 29
     - 12-22 06:20
     - b2d9283
     - top
     - its ECO route at 12 threads, killed for memory in the seventh iteration (97 violations after the sixth)
     -
     -
     -
     -
     - 97
     - 38,411
   * - 30
     - 12-22 12:01
     - b2d9283
     - slice
     - detailed route, extracted
     - -11.2
     - -15.7
     - +13.1 (SS), +2.9 (FF)
     - 0
     - 0
     - 66,230
   * - 30
     - 12-22 12:13
     - b2d9283
     - slice
     - ECO, every signal wire routed again, estimates
     - +10.1
     - 0
     - +13.1 (SS), +5.3 (FF)
     - 0
     - 0
     - 66,237
   * - 30
     - 12-22 14:20
     - b2d9283
     - slice
     - final, extracted (13 threshold swaps)
     - -7.7
     - -54.8
     - +14.1 (SS), +5.2 (FF)
     - 0
     - 0
     - 66,237
   * - 30
     - 12-22 14:50
     - b2d9283
     - slice
     - whole sign-off run: FAIL on slack (-2.7 ps) and port skew
     - -2.7
     - -7.1
     - +2.8
     - 0
     - 0
     - 66,237
   * - 30
     - 12-22 14:30
     - b2d9283
     - top
     - placed
     - -23.2
     - -25.3
     - 
     - 
     - 
     - 30,638
   * - 30
     - 12-22 14:40
     - b2d9283
     - top
     - its tree stage
     - -83.6
     - -2,046
     - +10.1 (SS), +9.1 (FF)
     - 
     - 
     - 37,904
   * - 30
     - 12-22 14:55
     - b2d9283
     - top
     - its first global route
     - -356.0
     - -52,081
     - -34.4 (SS), -23.1 (FF)
     - 0
     - 
     - 37,904
   * - 30
     - 12-22 15:20
     - b2d9283
     - top
     - its global-route stage
     - -68.1
     - -3,210
     - +5.4 (SS), -0.3 (FF)
     - 0
     - 
     - 39,345
   * - 30
     - 12-22 15:55
     - b2d9283
     - top
     - its detailed route, killed for memory in iteration 9 (51 violations after iteration 8)
     - 
     - 
     - 
     - 0
     - 51
     - 39,345
   * - 31
     - 12-22 18:00
     - b2d9283
     - slice
     - placed
     - -3.7
     - -7.8
     - 
     - 
     - 
     - 59,462
   * - 31
     - 12-22 18:30
     - b2d9283
     - slice
     - its tree stage, chain ends at the mean arrival
     - -76.6
     - -948
     - +16.8 (SS), +9.8 (FF)
     - 
     - 
     - 66,667
   * - 31
     - 12-22 18:40
     - b2d9283
     - slice
     - its global-route stage
     - -21.3
     - -35.9
     - +15.1 (SS), +10.0 (FF)
     - 0
     - 
     - 66,806
   * - 31
     - 12-22 19:10
     - b2d9283
     - slice
     - detailed route, extracted
     - -15.2
     - -25.6
     - -9.1 (SS), -5.6 (FF)
     - 0
     - 0
     - 66,806
   * - 31
     - 12-22 20:05
     - b2d9283
     - slice
     - ECO at a 20 ps margin, every signal wire routed again, estimates
     - +20.0
     - 0
     - +12.9 (SS), +5.3 (FF)
     - 0
     - 0
     - 66,826
   * - 31
     - 12-22 20:10
     - b2d9283
     - slice
     - final, extracted (36 threshold swaps)
     - +8.5
     - 0
     - +13.3 (SS), +5.7 (FF)
     - 0
     - 0
     - 66,826
   * - 31
     - 12-22 21:15
     - b2d9283
     - slice
     - whole sign-off run: every check passes, slack and clocks fail only on their stale pending rows
     - +1.2
     - 0
     - +18.9 (SS), +7.1 (FF)
     - 0
     - 0
     - 66,826
   * - 31
     - 12-22 22:30
     - b2d9283
     - slice
     - whole sign-off run, the same database with those rows removed: SIGNOFF PASS
     - +1.2
     - 0
     - +18.9 (SS), +7.1 (FF)
     - 0
     - 0
     - 66,826
   * - 31
     - 12-22 20:40
     - b2d9283
     - top
     - placed
     - -23.1
     - -42.1
     - 
     - 
     - 
     - 30,644
   * - 31
     - 12-22 21:40
     - b2d9283
     - top
     - its tree stage
     - -99.2
     - -2,194
     - +10.3 (SS), +8.8 (FF)
     - 
     - 
     - 36,914
   * - 31
     - 12-22 22:20
     - b2d9283
     - top
     - its first global route (47 extra iterations)
     - -1,671.7
     - -123,368
     - -18.6 (SS), -9.7 (FF)
     - 0
     - 
     - 36,914
   * - 31
     - 12-22 23:10
     - b2d9283
     - top
     - its global-route stage after repair, stopped in the global route that follows
     - -369.8
     - -4,780
     - +10.1 (repair's own figure)
     - 
     - 
     - 
   * - 32
     - 12-23 00:10
     - b2d9283
     - top
     - placed, slice chain ports below their slices east of the descriptor SRAM, north-slice miss and fill requests along the row channel
     - +2.2
     - 0
     - 
     - 
     - 
     - 30,501
   * - 32
     - 12-23 00:40
     - b2d9283
     - top
     - its first tree, with a clock repeater left 145 um from its gate
     - -22.0
     - -150
     - -18.8 (SS), -77.0 (FF)
     - 
     - 
     - 36,875
   * - 32
     - 12-23 01:15
     - b2d9283
     - top
     - its tree stage, far late leaves moved to their sinks
     - -23.3
     - -165
     - +10.0 (SS), +9.6 (FF)
     - 
     - 
     - 36,955
   * - 32
     - 12-23 02:05
     - b2d9283
     - top
     - first global route of its global-route stage (61 extra iterations), before repair
     - -3,150.8
     - -2,624,399
     - -566.4 (SS), -635.7 (FF)
     - 0
     - 
     - 36,955
   * - 33
     - 12-23 02:45
     - b2d9283
     - top
     - placed, slice chain ports right below their slice scan pins
     - -1.3
     - -2.4
     - 
     - 
     - 
     - 30,477
   * - 33
     - 12-23 03:10
     - b2d9283
     - top
     - its tree stage
     - -47.7
     - -389
     - +10.1 (SS), +9.2 (FF)
     - 
     - 
     - 37,161
   * - 33
     - 12-23 04:20
     - b2d9283
     - top
     - first global route of its global-route stage (15 extra iterations), before repair
     - -186.1
     - -33,560
     - -38.9 (SS), -42.4 (FF)
     - 0
     - 
     - 37,161
   * - 33
     - 12-23 09:00
     - b2d9283
     - top
     - end of its global-route stage (two repair rounds, then a whole route)
     - -117.1
     - -4,483
     - +0.4 (SS), -3.6 (FF)
     - 0
     - 
     - 38,663
   * - 33
     - 12-23 10:20
     - b2d9283
     - top
     - detailed route (9 iterations), global-route estimates
     - -117.1
     - -4,483
     - +0.4 (SS), -3.6 (FF)
     - 0
     - 0
     - 38,663
   * - 34
     - 12-23 21:30
     - b2d9283
     - slice
     - floorplan, 173.88 um tall
     -
     -
     -
     -
     -
     - 55,841, 49.8% with taps
   * - 34
     - 12-23 21:40
     - b2d9283
     - slice
     - placed
     - -3.4
     - -15
     -
     -
     -
     - 59,144
   * - 34
     - 12-23 22:16
     - b2d9283
     - slice
     - detailed route, extracted
     - -7.0
     - -32
     - +13.4 (SS), +1.3 (FF)
     - 0
     - 0
     - 66,061
   * - 34
     - 12-23 22:44
     - b2d9283
     - slice
     - final after an ECO that rerouted every wire, extracted
     - -23.9
     - -259
     - +14.1 (SS), +6.0 (FF)
     - 0
     - 0
     - 66,069
   * - 34
     - 12-23 23:05
     - b2d9283
     - slice
     - final with swaps alone, extracted
     - -4.1
     - -25
     - +13.4 (SS), +1.3 (FF)
     - 0
     - 0
     - 66,061
   * - 34
     - 12-24 00:33
     - b2d9283
     - slice
     - global-route stage with a 10 ps margin, then route, ECO and final, extracted; SIGNOFF PASS
     - +20.0
     - 0
     - +13.9 (SS), +5.7 (FF)
     - 0
     - 0
     - 66,078
   * - 34
     - 12-24 00:45
     - b2d9283
     - top
     - placed on the taller slice
     - -1.3
     - -3
     -
     -
     -
     - 30,516
   * - 34
     - 12-24 01:00
     - b2d9283
     - top
     - tree stage
     - -51.8
     -
     - +10.1 (SS), +9.9 (FF)
     -
     -
     - 36,667
   * - 34
     - 12-24 01:52
     - b2d9283
     - top
     - global-route stage
     - -61.8
     - -1,220
     - +12.6 (SS), +10.0 (FF)
     - 0
     -
     - 38,363
   * - 35
     - 12-24 02:57
     - b2d9283
     - slice
     - synthesis, netlist clean-up in its own process
     -
     -
     -
     -
     -
     - 55,849
   * - 35
     - 12-24 03:11
     - b2d9283
     - slice
     - placed
     - -2.3
     - -14
     -
     -
     -
     - 59,374
   * - 35
     - 12-24 03:52
     - b2d9283
     - slice
     - global-route stage, then detailed route, extracted
     - -66.3
     - -669
     - +13.6 (SS), +0.9 (FF)
     - 0
     - 0
     - 67,847
   * - 35
     - 12-24 04:38
     - b2d9283
     - slice
     - ECO (setup repair again without buffering after RSZ-0074), final, extracted; SIGNOFF FAIL on 2 clock pins' slew at TT
     - +10.1
     - 0
     - +11.6 (SS), +6.1 (FF)
     - 0
     - 0
     - 67,862
   * - 35
     - 12-24 05:52
     - b2d9283
     - slice
     - the same ECO with three registers moved off branch nets of the tree, final, extracted; SIGNOFF PASS
     - +7.7
     - 0
     - +11.9 (SS), +3.2 (FF)
     - 0
     - 0
     - 67,862
   * - 35
     - 12-24 06:20
     - b2d9283
     - top
     - global-route stage on the first slice views; detailed route stopped
     - -169.0
     - -28,020
     - -1.9 (SS), -33.9 (FF)
     - 0
     -
     - 38,559
   * - 35
     - 12-24 07:32
     - b2d9283
     - top
     - global-route stage on the signed-off slice's views; detailed route stopped
     - -361.7
     - -3,545
     - +5.7 (SS), -0.4 (FF)
     - 0
     -
     - 39,137
   * - 36
     - 12-24 13:00
     - b2d9283
     - top
     - tree stage with the leaf balance, signed-off slice's views
     - -127.7
     - -924
     - +10.2 (SS), +7.2 (FF)
     -
     -
     - 37,646
   * - 36
     - 12-24 13:33
     - b2d9283
     - top
     - global-route stage; detailed route not started
     - -87.0
     - -2,444
     - +10.7 (SS), +1.7 (FF)
     - 0
     -
     - 39,224
   * - 37
     - 12-24 17:57
     - b2d9283
     - top
     - detailed route, on the global-route stage's parasitics
     - -87.0
     - -2,445
     - +10.7 (SS), +1.7 (FF)
     - 0
     - 20
     - 39,224
   * - 37
     - 12-24 19:49
     - b2d9283
     - top
     - final, after the ECO and swaps, extracted
     - -44.3
     - -551
     - +4.3 (SS), +2.5 (FF)
     - 0
     - 94
     - 39,398
   * - 38
     - 12-26 15:50
     - b2d9283
     - top
     - final, run 37's layout built again from the committed files; sign-off's DRC
     - -44.3
     - -551
     - +4.3 (SS), +2.5 (FF)
     - 0
     - 94 (router); 9 sign-off markers in 5 rules, on 378 of 1,890 windows
     - 39,398

Pictures, drawn by ``flow/picture.py``: ``tmu_slice_routed.png`` (run 35, final, with fillers,
from its final DEF), ``tmu_slice_placed.png`` (run 4, placed), ``tmu_top_place_global.png``
(run 4, global placement, before repair), ``tmu_top_placed.png`` (run 5, placed),
``tmu_top_cts.png`` (run 11, after the tree stage with the slices on their own chains) and
``tmu_top_cts_13.png`` (run 13, after the tree stage, with the front's fence over the whole band)
and ``tmu_top_cts_17.png`` (run 17, after the tree stage, with the slice registers and the north
slices' band buffers under their pins along the band's top row) and ``tmu_top_routed_19.png``
(run 19, detailed-routed, cell outlines only) and ``tmu_top_routed_24.png`` (run 24, the same for
run 22's tree trial) and ``tmu_top_placed_33.png`` (run 33, placed, with the front crowded
into the band's west half and the corner west of the descriptor SRAM) and ``tmu_top_routed_37.png``
(run 37, final, with fillers, from its final DEF).

RTL given as a time is the working tree at that time, between commits: the slice of 23:56 holds
the first back-half restructure, and that of 00:23 the control restructure too (both committed
as b3b1554 and 3c53dc4 with small later edits).
