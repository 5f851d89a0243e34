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

Runs 06 and 07 are the placements of the landed RTL and flow, which
``make place-transpose_partition place-transpose_buffer`` repeats exactly at a
fixed thread count. Records: *Partition outline and the crossbar's wiring*
(runs 01 to 03), *Top placement* (runs 04 and 07), *Partition clock tree*
(run 05), *Top clock tree, trial* (a scratch run on run 07's database, not
in the table because it reached no timing figure) and *Testbench and
mutants*.
