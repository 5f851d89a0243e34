====
Runs
====

One row for each run that decided something. Setup and hold figures are at
the SS corner (hold also at FF where the run had the tree), with scan flops,
clock gates, 5% OCV, 10% on the macros and 27 ps of setup uncertainty. Every
figure that involves a bank or reorder macro rests on their typical-only
Liberty view and is an estimate. Areas are cell area without taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 9 9 10 10 9 21

   * - Run
     - Level and RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area and cells
   * - 01
     - partition, 547720f
     - global route
     - -951
     - -171,891
     - not run
     - 1,581
     - not run
     - 3,350 um2, 33,113 cells, 103.7 x 99.8 um
   * - 02
     - partition, tree of 19:43
     - global placement
     - +31.4
     - 0
     - not run
     - not run
     - not run
     - 3,477 um2, 31,129 cells, 92.4 x 107.5 um
   * - 03
     - partition, tree of 19:43
     - global route
     - -463
     - -47,291
     - not run
     - 1,102
     - not run
     - as run 02
   * - 04
     - top, tree of 19:43
     - global placement
     - +21.1
     - 0
     - not run
     - not run
     - not run
     - 2,531 um2, 21,598 cells, die 461.5 x 115.8 um
   * - 05
     - partition, tree of 19:43
     - clock tree
     - +4.3
     - 0
     - +16.3 (FF +7.8)
     - not run
     - not run
     - 3,804 um2, 33,418 cells
   * - 06
     - partition, 70bc23e
     - global placement
     - +11.9
     - 0
     - not run
     - not run
     - not run
     - 3,516 um2, 31,608 cells, 92.9 x 107.5 um
   * - 07
     - top, 70bc23e
     - global placement
     - +0.7
     - 0
     - not run
     - not run
     - not run
     - 2,399 um2, 19,733 cells, die 457.2 x 115.8 um
   * - 08
     - partition, 677442c, corridor 35.6 um
     - global route after the tree, with repair
     - -73.6
     - -1,642
     - +22.2 (FF +8.1)
     - 0 (1 at placement)
     - not run
     - 3,792 um2, 33,733 cells, 51.9%
   * - 09
     - partition, as run 08, wires cut at 40 um
     - global route after the tree
     - -25.1 after the tree
     - -25.1
     - +14.6 (FF +7.7)
     - 103
     - not run
     - 4,040 um2, 36,493 cells, 54.5% after the tree
   * - 10
     - partition, as run 08, wires cut at 60 um
     - global route, repair stopped
     - -300.5 before repair
     - -24,832
     - not read
     - 0
     - not run
     - 3,627 um2, 32,721 cells placed, 50.2%
   * - 11
     - partition, run 10's tree, M2/M3 adjustments 0.5/0.3
     - global route
     - not read
     - not read
     - not read
     - 494
     - not run
     - as run 10
   * - 12
     - partition, run 08 detailed route and fill
     - GDS, full sign-off run (FAIL)
     - -109.3 (port), -48.3 (internal)
     - 74 + 41 endpoints
     - -1.6 at FF
     - 0
     - 7 markers, 3 shorts
     - 3,792 um2, 33,733 cells, 51.9%, 54.6 mW, IR 2.0%
   * - 13
     - top, c1eb0c8, on run 12's views
     - global route after the tree, with repair
     - -34.1
     - -121.1
     - +17.5 (FF +4.0)
     - 0
     - not run
     - 2,842 um2, 21,780 cells
   * - 14
     - top, run 13's global route
     - detailed route, stopped in its ninth pass
     - not read
     - not read
     - not read
     - 0
     - 8,552 markers, mostly in the reorder pin channels
     - as run 13
   * - 15
     - top, pin edges of the reorder slices kept free
     - global route after the tree, with repair; detailed route stopped in its fifth pass
     - -26.0
     - -167.3
     - +18.4 (FF +1.0)
     - 0
     - 11,850 markers, in the same channels
     - 2,546 um2 placed, 19,586 cells, column 53.9%
   * - 16
     - top, run 15 routed for three passes, filled
     - GDS, full sign-off run (FAIL)
     - -124.7
     - -6,233.8
     - -5.3 at FF
     - 0
     - 15,493 markers
     - 2,862 um2, 22,014 cells, column 57.6%
   * - 17
     - partition and top synthesis with flop names kept (trial)
     - placement
     - +44.5 (partition)
     - 0
     - not run
     - not run
     - not run
     - 4,105 um2 and 29,101 cells at synthesis
   * - 18
     - partition, split line budget and a denser grid over the banks (trial)
     - global route of the placed partition
     - +15.7 (line_out, on run 12)
     - not read
     - not run
     - 160
     - not run
     - drop 0.61% on run 12's placement (own analysis)
   * - 19
     - partition, post-route ECO on run 12 (trial)
     - GDS, sign-off of routing, timing and lvs
     - -89.0 (port), -3.3 (internal)
     - 70 + 1 endpoints
     - +6.1 at FF
     - 0
     - 7 markers, 3 shorts
     - 307 SLVT swaps, 9 delay cells
   * - 20
     - partition, 3bd0c84, three lanes, decoded selects
     - placement
     - +47.6
     - not run
     - not run
     - not run
     - not run
     - 30,773 cells, 95.9 um wide (over the outline ceiling)
   * - 21
     - partition, 3bd0c84, four lanes
     - placement
     - +37.6
     - not run
     - not run
     - not run
     - not run
     - 32,035 cells, 98.5 um wide
   * - 22
     - top, bd0e24c, three lanes
     - placement
     - +1.5
     - not run
     - not run
     - not run
     - not run
     - 20,255 cells
   * - 23
     - top, bd0e24c, four lanes
     - placement
     - +1.9
     - not run
     - not run
     - not run
     - not run
     - 18,961 cells
   * - 24
     - partition, second select copy (trial)
     - placement
     - +20.5
     - not run
     - not run
     - not run
     - not run
     - 30,843 cells, 93.7 um wide
   * - 25
     - partition, e5fd348, three lanes
     - placement
     - +45.0
     - 0
     - not run
     - not run
     - not run
     - 30,375 cells, 90.72 x 107.52 um
   * - 26
     - partition, e5fd348, four lanes
     - placement
     - +15.6
     - 0
     - not run
     - not run
     - not run
     - 31,116 cells
   * - 27
     - top, e5fd348, three lanes
     - placement
     - +1.3
     - 0
     - not run
     - not run
     - not run
     - 19,246 cells, column 53.4%
   * - 28
     - top, e5fd348, four lanes
     - placement
     - -5.0
     - -16.0
     - not run
     - not run
     - not run
     - 19,368 cells
   * - 29
     - partition and top, synthesis keeping register names
     - placement, rtl check
     - +44.5 (partition), +0.4 (top)
     - 0
     - not run
     - not run
     - not run
     - 29,101 and 18,401 cells at synthesis; 11,736 of 11,740 points proved
   * - 30
     - partition, line hop with two buffer columns
     - global route (stopped in the incremental route)
     - -40.3 in repair
     - not reached
     - +19.7 (FF +7.9) after the tree
     - 0
     - not run
     - 33,959 cells after the tree
   * - 31
     - partition, line hop with three buffer columns, four lanes
     - global route
     - -26.4
     - -251.9
     - +25.0 (FF +8.0)
     - 0
     - not run
     - 34,272 cells, 53.3%; line_out +5.5
   * - 32
     - partition, ECO stage on a copy of run 12
     - ECO route (stopped in its fourth pass)
     - -48.3 before
     - not measured after
     - -1.6 at FF before
     - 0
     - 7 markers after three passes
     - 327 SLVT swaps, 9 hold cells
   * - 33
     - partition, line hop, three lanes
     - global route
     - -16.5
     - -82.5
     - +17.7 (FF +8.1)
     - 0
     - not run
     - 33,090 cells, 52.5%, 91.584 um wide
   * - 34
     - top, placement trials (one tie a slice; strip blocked; 25% screen)
     - placement, one side route
     - +8.6
     - 0
     - not run
     - 0
     - 10,731 to 11,632 markers in one pass of the column
     - 19,941 cells in the column, 54.9%
   * - 35
     - top, c1c3fd0 (strip blocked, one tie a slice)
     - global route
     - +5.9
     - 0
     - +17.6 (FF +4.1)
     - 0
     - 2,082 markers after three passes of the column alone
     - 22,087 cells
   * - 36
     - top, run 35 routed to the router's own count
     - detailed route (55 passes), finish
     - -14.3
     - -58.6
     - +15.3 (FF -1.0)
     - 0
     - 75 markers, 8 shorts
     - 22,087 cells
   * - 37
     - top, aligner select copies (a602d3f)
     - global route
     - -128.3
     - -1,205.1
     - -1.6 at FF
     - 0
     - not run
     - 22,500 cells
   * - 38
     - top, taps under the partitions' clock pins (6f6de42)
     - global route
     - -90.1
     - -1,293.6
     - -12.5 at FF
     - 0
     - not run
     - 22,700 cells, skew 103.5 ps
   * - 39
     - top, ECO swaps on a copy of run 16
     - sign-off slack and electrical
     - +2.4
     - 0
     - +4.0 at FF
     - 0
     - 15,493 markers (run 16's)
     - 1,242 swaps, SLVT 16.4%
   * - 40
     - top, tree of 90a10eb
     - global route
     - -54.6
     - -346.6
     - +3.9 at FF
     - 0
     - not run
     - 23,138 cells, skew 91.2 ps
   * - 41
     - top, rows above the partitions for port buffers (trial)
     - placement
     - -1.8
     - -3.0
     - not run
     - not run
     - not run
     - 20,607 cells, 1,196 port buffers
   * - 42
     - partition, grid defects fixed (f98731a)
     - global route; ir check on run 12's routed copy
     - +28.0 placed, -444.2 at global route
     - -38,227.8
     - not run
     - 68
     - not run
     - 31,592 cells, 49.0%; drop 0.63% VDD, 0.62% VSS
   * - 43
     - top, grid from the bumps down (d4f415b)
     - global route; ir check on run 16's routed copy
     - -88.4
     - -1,192.3
     - +15.4 (FF +0.8)
     - 0
     - not run
     - 21,710 cells; drop 2.65% VDD, 1.63% VSS
   * - 44
     - hand-off views of runs 12 and 16
     - views and their checks
     - models over flat by up to 23.8 (partition), 41.5 (top inputs)
     - not run
     - not run
     - not run
     - not run
     - LEF, netlist and SDC checks pass
   * - 45
     - partition, detailed route of run 33 (three threads)
     - detailed route, stopped in its third pass
     - not read
     - not read
     - not read
     - 0
     - 12,217 markers after pass 1 (run 12: 15,023)
     - as run 33
   * - 46
     - partition, landed flow of fe3162a, three lanes
     - global route with repair
     - -40.5
     - -62.0
     - +17.0 (FF +3.2)
     - 0
     - not run
     - 33,172 cells, 52.7%, 91.584 x 107.52 um
   * - 47
     - top, landed flow of fe3162a on run 12's partition views
     - global route with repair
     - +5.4
     - 0
     - +13.6 (FF +3.2)
     - 0
     - not run
     - 22,682 cells, column 54.2% placed
   * - 48
     - top, run 47 routed at the router's own count (eight threads)
     - detailed route (65 passes, 37 min)
     - not read
     - not read
     - not read
     - 0
     - 103 markers, 12 shorts: 60 on the clock trunk's M5, 43 at partition 0's west edge
     - 22,682 cells
   * - 49
     - top, run 47's floorplan with the grid cut at partition 0 and the trunk's M5 width (six threads)
     - detailed route and ECO stage
     - +2.7 after ECO (-60.5 before)
     - 0.0
     - +17.6, FF +4.0
     - 0
     - 0 markers after 8 passes, 29 min
     - 22,668 cells at global route
   * - 50
     - partition, 3-lane RTL ac2e565, full rebuild (eight threads)
     - final, views, sign-off run
     - +5.4
     - 0.0
     - +25.0, FF +6.2
     - 0
     - 0 markers after 22 passes, 57 min; 1 slew pin
     - 3,810 um2, 33,298 cells, 91.58 x 107.52 um
   * - 51
     - top, full rebuild on run 50's views
     - detailed route, stopped at pass 39
     - -11.9 at global route
     - -11.9
     - +5.6, FF +1.3
     - 0
     - 16 to 30 markers in the gap between partitions 0 and 1
     - 23,204 cells at global route
   * - 52
     - top, run 51 with the gaps between partitions cleared of the core grid
     - final, views, sign-off run
     - +5.1 after the ECO's swaps (-62.9 before)
     - 0.0
     - +5.9, FF +2.6
     - 0
     - 0 markers after 8 passes, 22 min
     - 23,204 cells at global route
   * - 53
     - partition, 1c7d5d6 (assertion arming), tree with the delay-buffer trim (11aa2a7)
     - final, views, sign-off run
     - +3.7 after the ECO's swaps (-100.4 before)
     - 0.0
     - +24.1, FF +6.2
     - 0
     - 0 markers after 33 passes, 2 h 9 min
     - 33,225 cells at global route
   * - 54
     - top, 1c7d5d6 on run 53's views, macro clock drivers, slew margin (11aa2a7)
     - final, sign-off run
     - -37.5 after the ECO's swaps (-92.4 before)
     - -56.6
     - +10.7, FF +2.2
     - 0
     - 0 markers after 14 passes, 35 min
     - 24,160 cells at global route
   * - 55
     - top on run 53's views, tree by clock gate, spread leaves, fanout limit, scan stitch (c7f637b)
     - final, sign-off run
     - -32.1 after the ECO's swaps (-128.3 before)
     - -100.0
     - -2.2, FF +4.1
     - 0
     - 0 markers after 14 passes, 67 min on 4 threads
     - 24,136 cells at global route
   * - 56
     - partition, core M5 every 5.17 um, bank M5 every 1.35 um, bank clock buffers at the banks (24cbe3d)
     - detailed route, stopped
     - +2.4 at global route
     - 0.0
     - +14.7, FF +8.1
     - 0
     - 3 markers from pass 37 to 44, stopped after 2 h 57 min
     - 33,025 cells at global route
   * - 57
     - top, run 55's flow (5c8d832) with the port buffer band, on run 53's views
     - global route
     - -18.9
     - -26.8
     - +3.8, FF +0.5
     - 0
     - not routed
     - 24,699 cells at global route
   * - 58
     - top, run 55's flow with the band, on run 53's views (54e9893)
     - final, sign-off run
     - +3.4 after the ECO's swaps (-80.6 before)
     - 0.0
     - -10.7, FF +2.3
     - 0
     - 0 markers after 9 passes, 58 min on 3 threads
     - 24,710 cells at global route
   * - 59
     - top on run 53's views, run 58's flow with the ECO's LVT registers and gates and SS hold (16e62f9)
     - final, views, sign-off run
     - +2.0 after the ECO's swaps (-85.7 before)
     - 0.0
     - +4.0, FF +0.9
     - 0
     - 0 markers after 8 passes, 27 min
     - 24,710 cells at global route
   * - 60
     - partition, run 53's flow with an east-edge M5 pair, bank M5 every 1.35 um and bank clock buffers at the banks' pins (not landed)
     - detailed route, stopped
     - -7.3 at global route
     - -45.3
     - +14.9, FF +8.0
     - 0
     - 112 markers after 31 passes (run 53: 1)
     - 33,000 cells at global route
   * - 61
     - top on run 53's routed partition with the new models, clock gates sized, spread copies fed by parent copies (a552ab9's first form)
     - clock tree, stopped on an empty delay chain
     - -0.5 placed
     - -0.5
     - n/a
     - n/a
     - n/a
     - 21,741 cells placed
   * - 62
     - top as run 61 without the parent copies (a552ab9)
     - global route
     - -10.3
     - -31.8
     - +10.2, FF -2.8
     - 0
     - n/a
     - 24,982 cells at global route
   * - 63
     - top as run 62 with the tie cells below their partition pins (de5d4ea)
     - final, sign-off run
     - +2.7 after the ECO's swaps (-108.8 before)
     - 0.0
     - +9.8, FF +4.1
     - 0
     - 0 markers after 9 passes
     - 24,976 cells at global route
   * - 64
     - top as run 63 with the leaf balance's take-back (07ff047)
     - final, views, sign-off run
     - +2.9 after the ECO's swaps (-100.9 before)
     - 0.0
     - +6.8, FF +4.1
     - 0
     - 0 markers after 10 passes
     - 24,965 cells at global route
   * - 65
     - top as run 64 with a spread leaf's driver moved to its one far group (1fc6ace, a branch, not landed)
     - final, clock check alone
     - +4.2 after the ECO's swaps (-85.5 before)
     - 0.0
     - +12.3, FF +4.0
     - 0
     - 0 markers after 9 passes
     - 24,963 cells at global route
   * - 66
     - top on run 53's views, run 65's move and the move of a kept group out of reach (fdb07d6)
     - final, sign-off run
     - +3.8 after the ECO's swaps (-89.2 before)
     - 0.0
     - +12.2, FF +4.0
     - 0
     - 0 markers after 7 passes, 26 min
     - 24,962 cells at global route
   * - 67
     - partition, run 53's flow with the bank clock buffers at the banks' pins (1f9b9e8) and the ECO's last slew passes (5b274cf)
     - final, views, sign-off run
     - +7.3 after the ECO (-74.7 before)
     - 0.0
     - +14.7, FF +6.0
     - 0
     - 0 markers after 19 passes, 74 min on 6 threads
     - 33,182 cells at global route
   * - 68
     - top on run 67's views, the flow of 5b274cf
     - global route, stopped
     - -27.2
     - -68.5
     - +9.6, FF -4.4
     - 0
     - n/a
     - 26,136 cells at global route
   * - 69
     - top on run 53's routed partition with its models for hold, the flow of 7629d27 (models for hold, the leaf balance's registers-only delay)
     - final, views, sign-off run
     - +3.8 after the ECO's swaps (-91.9 before)
     - 0.0
     - +11.6, FF +4.0
     - 0
     - 0 markers after 9 passes, 30 min
     - 24,932 cells at global route
   * - 70
     - partition, run 53's routed database with a bank clock stage before the ECO (2e6132c, a branch, not landed)
     - bank clock stage, IR check alone
     - -99.5 before the ECO
     - -1,411.0
     - +4.7, FF -3.2
     - 0
     - 0 markers after the stage's route
     - 33,227 logic cells
   * - 71
     - top on run 53's views, run 66's flow with the fed net cut (9566470)
     - final, views, sign-off run
     - +0.7 after the ECO's swaps (-83.7 before)
     - 0.0
     - +8.6, FF +4.1
     - 0
     - 0 markers after 9 passes, 26 min
     - 24,983 cells at global route
   * - 72
     - partition, run 53's flow with the bank buffers as BUFx24 with drivers of their own in the tree stage (309aefd, a branch, not landed)
     - detailed route, stopped
     - +3.4 at global route
     - 0.0
     - +17.1, FF +7.9
     - 0
     - 190 markers after 24 passes, 3 h 17 min on 6 threads
     - 33,273 cells at global route
   * - 73
     - top on run 53's views, run 71's flow with the leaf balance delaying only a buffer's registers (76a3ed8)
     - final, views, sign-off run
     - +3.9 after the ECO's swaps (-101.8 before)
     - 0.0
     - +10.6, FF +4.0
     - 0
     - 0 markers after 10 passes, 32 min
     - 24,949 cells at global route
   * - 74
     - partition, run 53's routed database with the bank clock stage before the ECO (31ba16d)
     - final, views, sign-off run
     - +4.1 after the ECO (-100.8 before)
     - 0.0
     - +9.9, FF +6.3
     - 0
     - 0 markers after the stage's route and the ECO's
     - 33,238 logic cells
   * - 75
     - top on run 74's views, run 73's flow; its ECO run again with the inputs' 14 ps target (271e9ab)
     - final, views, sign-off run
     - +0.2 after the ECO's swaps (-84.7 before); flat -4.0 after the first ECO, +0.2 after the second
     - 0.0
     - +10.4, FF +3.5
     - 0
     - 0 markers after 10 passes, 36 min
     - 24,935 cells at global route
   * - 76
     - both levels, ``make signoff`` from a clean checkout of c9f0a96 (release run, stopped)
     - partition detailed route, stopped
     - -3.6 at global route (as run 53)
     - -3.6
     - +18.6, FF +7.9
     - 0
     - 1 marker from pass 32 to pass 52, stopped in pass 53 after 3 h 54 min (run 53: 0 after 33)
     - 33,225 cells at global route
   * - 77
     - both levels, ``make signoff`` from a clean checkout of 472bfa8 (release run, stopped)
     - partition detailed route, stopped
     - -3.6 at global route (as run 76)
     - -3.6
     - +18.6, FF +7.9
     - 0
     - as run 76 pass for pass (25,387 and 12,649 markers after passes 0 and 1); stopped after 40 minutes
     - 33,225 cells at global route
   * - 78
     - partition, run 53's netlist; the crossbar screen, bank M5 every 1.35 um and the east pair, banks in name order (b3f402d to 4a11d44), the ECO's setup pass after the slew passes (963e387)
     - final, views, sign-off run
     - +5.7 after the ECO (-59.3 before); sign-off -7.1 on ``line_in_mark_valid``
     - 0.0; sign-off -7.1
     - +7.6, FF +6.3
     - 0
     - 0 markers after 17 passes, 47 min
     - 33,357 logic cells; IR 0.42% VDD, 0.47% VSS
   * - 79
     - partition, run 78's screen on run 53's grid (branch, not landed)
     - global route, failed
     - -17.8 at the clock tree
     - not run
     - not run
     - congestion after the repair's incremental route
     - not run
     - placed setup +41.6
   * - 80
     - partition, run 53's placement with the banks in name order (branch, not landed)
     - detailed route, stopped
     - -3.6 at global route
     - -3.6
     - +18.6, FF +7.9
     - 0
     - 24,900, 12,378, 13,000 and 4,952 markers after passes 0 to 3 (run 78: 1,757 after 3); stopped
     - 33,225 cells at global route
   * - 81
     - top on run 78's views, run 75's flow with the ECO's slew buffers and clean ECO route (3d53d8d, 1badbe4)
     - final, sign-off run
     - +2.6 after the ECO's swaps (-83.2 before)
     - 0.0
     - +8.0, FF +1.2
     - 0
     - 0 markers after 10 passes, 28 min; ECO route 0 after 4
     - sign-off: open ir and levels; gatesim, size and equiv pass when run again with the top's netlist in place (see the record); clock-path transition 96.1 ps at SS
   * - 82
     - partition, run 78's routed database through the ECO that reads its constraints after the extraction (dc640d9)
     - final, views, sign-off run
     - +5.7 after the ECO (-59.3 before), sign-off +5.7
     - 0.0
     - +7.6, FF +6.3
     - 0
     - 0 markers (run 78's route, then the stage's and the ECO's)
     - 33,356 logic cells; IR 0.42% VDD, 0.47% VSS; clock pin 60.118 ps at TT
   * - 83
     - release run: both levels from a clean checkout of a451b05 (RTL of 1c7d5d6), ``make THREADS=8 SIGNOFF_FLAGS=--record signoff``
     - partition sign-off run; the top's global placement failed (GPL-0305)
     - partition -17.8 at sign-off (-60.8 before the ECO)
     - -17.8
     - +4.9, FF +6.0
     - 0
     - partition 0 markers after 17 passes, 39 min
     - partition 33,327 logic cells, SIGNOFF FAIL (slack, electrical: the ECO's reroute of a line hop net and FF slew); clocks and ir (0.46%) pass; 2 h 5 min in all
   * - 84
     - partition, run 83's bank clock stage through the ECO of 41debda (no margin cell on nets over 20 um, slew at SS or FF)
     - final, views, sign-off run (``--record``)
     - +5.2 after the ECO (-60.8 before), sign-off +5.2
     - 0.0
     - +4.9, FF +0.02
     - 0
     - 0 markers (run 83's route, then the stage's and the ECO's)
     - 33,308 cells; SIGNOFF OPEN, 27 passed, open mutants only; IR 0.42% VDD, 0.46% VSS; port skew 37.0 ps
   * - 85
     - top on run 82's views, the top's tree stage of d6d6ada (fed-net cuts in rounds, trial route by median)
     - detailed route, stopped
     - GR -5.7
     - -10.6
     - +12.7, FF +0.1
     - 0
     - stopped in its detailed route to free the cores
     - placement as run 81 (426 iterations); two cuts in a second round (clknet_0__16068_ 78.0 ps, clknet_0__16145_ 68.2 ps), column head +0 delay cells
   * - 86
     - top on run 84's views, a451b05's placement
     - global placement failed (GPL-0305)
     - 
     - 
     - 
     - 
     - 
     - diverged as run 83's; trials of the target density 0.74 and of the penalty's growth (``-max_phi_coef 1.03``) on these views, the second kept
   * - 87
     - top on run 84's views, flow of c69cee9 (placement penalty growth 3%)
     - final, sign-off run, own checks, views
     - +5.7 after the ECO's swaps (-75.2 before)
     - 0.0
     - +12.5, FF +4.0
     - 0
     - 0 markers after 5 passes, 17 min
     - 21,664 cells placed; sign-off FAIL on clocks (port skew 47.8 ps), 26 passed, mutants 26/30 and 17/20; check-timing: flat timing and clock-path transition (68.2 ps) pass, skew 127.3 ps fails; check-sim, check-layout, views pass
   * - 88
     - top on run 84's views, run 87's placement, the leaf balance's take-back judged at every leaf below a buffer (flow of commit d93e025)
     - final, sign-off run of slack, clocks and electrical only, check-timing
     - +2.1 after the ECO's swaps
     - 0.0
     - +9.9, FF +4.0
     - 0
     - 0 markers after 8 passes, 18 min
     - leaves 342.2 to 415.9 ps (run 87: 439.1); port skew 29.6 ps (passes); check-timing: flat timing passes, skew 130.5 ps fails (in_tag[3] at 533.2 ps)
   * - 89
     - partition from a clean build folder, flow of commit bfcdc72 (bank clocks brought back to the registers' arrival), 6 threads
     - views, sign-off run (--record)
     - +5.2 after the ECO (-60.8 after the bank clock stage)
     - 0.0
     - +7.0, FF +0.0
     - 0
     - 0 markers, 78 min on 6 threads
     - bank clock pins 224.7 to 238.2 ps against registers from 224.4 ps (extracted, SS; five delay buffers); SIGNOFF OPEN, 27 passed, only mutants open; power 39.9 mW
   * - 90
     - top on run 89's views, RTL of commit 8bf1716 (CTRL crossing), flow of 35ec78e
     - placement only
     - 
     - 
     - 
     - 
     - 
     - stopped at placement: check_setup found u_core_released_sync's D unconstrained in func (the reset pin had no clock); with the input delay of commit 866744e the placement passes check_setup, setup +0.5 ps; not routed
   * - 91
     - top on run 89's views, RTL of 8bf1716, flow of 98d8d2e (capture-mode hold step), run 90's placement
     - final, sign-off run (--record), own checks, views
     - +3.2 after the ECO (-51.6 before; GR -2.4)
     - 0.0
     - +13.2, FF +2.7
     - 0
     - 0 markers after 5 passes, 27 min
     - capture hold: 4 reset pins at -21.0 to -27.4 ps, 11 delay cells; SIGNOFF FAIL on clocks (port skew 57.9 ps, 9 registers behind three leaf delay buffers), 26 passed, open ir (2.756%) and levels; check-timing: flat timing passes every mode (capture hold +11.9/+0.0), skew 131.2 ps fails; views fail (core_rst_n model 1,558 ps pessimistic)
   * - 92
     - top, run 91's route through the ECO of 9e60d68 (delay buffer taken back above late port registers, setup swaps again after the routes) and the model fix of 0ff68d5
     - final, sign-off run (--record), own checks, views
     - +2.8 after the ECO (-51.6 before)
     - 0.0
     - +12.9, FF +3.2
     - 0
     - 0 markers (run 91's route, then the ECO's)
     - 1 delay buffer taken back (the nine late port registers); SIGNOFF OPEN, 27 passed, open ir (2.756% VDD, 1.715% VSS) and levels; port skew 39.3 ps; mutants 26/30, 17/20; check-timing: flat timing passes every mode (capture hold +11.9/+0.0), transition 79.6 ps, skew 112.4 ps fails; check-sim, check-layout, views (models within -1.7..+1.8 ps) pass
   * - 93
     - both levels, clean build folder at c0f34d7 (clock port buffer, trunk at layer width, clock path slew in the ECO), 8 threads, make signoff
     - partition final and sign-off run (--record); top ECO (stopped)
     - partition -50.8 after the ECO (-53.1 before; GR +5.1); top GR -22.2, ECO swaps +3.1
     - partition -159.5
     - partition +14.8, FF +0.2; top swaps +14.0, FF +2.2
     - 0
     - partition 0 after 17 passes, 74 min; top 0 after 32 min, then the ECO's route left 1 M1 spacing marker (stage failed)
     - partition SIGNOFF FAIL, 25 passed: slack (4 skew_data endpoints behind a NOR5xp2) and slew (eco_slew_08693/A 417.5 ps, a lone far load's buffer beside the load); clock path slew 68.0 ps; metal_rules: M1.S.2 2,153, M1.S.4 2,332, M1.S.5 962, M3.S.2 981, M4.S.3-4 18; no top sign-off run or own checks
   * - 94
     - partition, run 93's bank clock stage through the ECO of a107a47 (a lone far load's buffer beside its driver), 4 threads
     - final, sign-off run
     - +5.1 after the ECO
     - 0.0
     - +14.8, FF +0.2
     - 0
     - 0 markers
     - SIGNOFF OPEN, 28 passed, only mutants open; 0 slew pins; port skew 26.0 ps; IR 0.44%; clock_tree_partition passes every mode and corner (worst 68.0 ps at SS); no views, no top
   * - 95
     - top, run 93's databases: one-pass routes of its routed database; detailed route of a6321ce (line-end blockages) on its global route, 6 threads
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - one-pass routes: 1 M1 spacing marker at NAND5xp2 _29104_ at once; detailed route: 1 marker (the same) from pass 8 to pass 49, 40 min 56 s
     - metal_rules on its route: M4.S.3-4 0 (run 93: 16), M6.S.3-4 0 (1), M1.S.2 2,370, M1.S.4 2,117, M1.S.5 830, M3.S.2 1,117
   * - 96
     - both levels, one clean build folder: partition to its ECO at fa347e1 (8 threads), the rest and both sign-off runs at b92f659, own checks at d6e4a37 (10 threads)
     - final, sign-off runs (--record), seed-15 DRC, own checks, views
     - partition +5.7 after the ECO (-56.1 before); top +4.2 (-61.0 before; GR -15.8)
     - 0.0
     - partition +19.0, FF +0.0; top +17.1, FF +4.1
     - 0
     - partition 0 after 33 passes, 80 min; top 0 after 9 passes, 21 min; ECO routes clean
     - partition SIGNOFF OPEN (mutants), top SIGNOFF OPEN (ir 2.76%/1.72%, levels); seed-15 DRC passes; metal_rules: only M1.S.2, M1.S.4, M1.S.5, M3.S.2 at both levels; flat timing, transition (67.8 ps), check-sim, views pass; skew over both levels 115.4 ps fails. A first pass failed top electrical (core_rst_n 111.5 ps) and showed 13 M4.S.3-4 at partition pins, mended by d0ef01e/b92f659 and 3c7f335

Runs 06 and 07 are the placements of the landed RTL and flow, which
``make place-transpose_partition place-transpose_buffer`` repeats exactly at a
fixed thread count. Records: *Partition outline and the crossbar's wiring*
(runs 01 to 03), *Top placement* (runs 04 and 07), *Partition clock tree*
(run 05), *Top clock tree, trial* (a scratch run on run 07's database, not
in the table because it reached no timing figure), *Testbench and
mutants*, and *Partition corridor, global and detailed route* (runs 08 to 12). Run 13 ran the top's
flow through global route on the routed partition's views. Runs 14 to 16
are in *Top detailed route and reorder channels*, and runs 17 to 19, each on
a copy of run 12 and not yet in the flow, in *Partition trials for its next
pass*.

Runs 20 to 28 are the lane trial (*Lane trial*), runs 29 to 33 the
partition's flow changes (*Partition closure: names, hop and ECO*), runs 34
to 36 the top's column (*Top column: reorder pin channels, route*), runs 37 to 41 the top's timing
and clock (*Top timing, clock through the hierarchy*), runs 42 and 43 the grids
(*Power grids of both levels*) and run 44 the hand-off views (*Hand-off
views of the current databases*). Each of runs 29 to 44 was a trial of one change on its own. Run 45
is in the partition's closure record, and runs 46 to 48 took the landed
flow with all of them to global route, and the top through detailed route
(*Landed flow at global route, runs 46 to 48*).

Runs 49 to 52 are the full rebuild of both levels from one commit with the
fixes of runs 46 to 48 (*Full rebuild of both levels, runs 49 to 52*), and
the gate-level ``fabric_reset`` miss of run 50's sign-off run is traced in
*Gate-level fabric reset run and check arming*. Runs 53 and 54 rebuild both
levels with the assertion arming fixed and the clock-tree changes of
*Assertion arming and the clock trees, runs 53 and 54*.
Runs 55 to 59 are in *Clock gates, the partition grid and the port
buffers*, and run 57 also in *Register-file port buffers*. Runs 60 to 64
are in *Timing models, the partitions' input edges and the top's leaf
balance*, runs 65 to 69 in *Models for hold, spread-leaf drivers and
the banks' clock buffers*, runs 70 to 75 in *Clock-path transition:
the top's fed net and the bank clocks*, runs 76, 77 and 83 to 88 in *Release run*,
runs 78 to 82 in *Partition route margin, runs 78 to 82*, and runs 89 to
92 in *CTRL crossing repair and bank clock arrival, runs 89 to 92*, and runs 93
and 94 in *Partition clock port, trunk width and metal rules, runs 93 and 94*,
and runs 95 and 96 in *Grid line ends and abutting pins, runs 95 and 96*.
