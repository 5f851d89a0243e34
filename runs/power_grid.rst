==========================
Power grids of both levels
==========================

Runs 42 and 43 of the table. Both levels keep the floorplan, pins and
netlists of runs 12 and 16, and only their grid stage changed. The macro
power is now the macros' Liberty at the workload with nothing added, as in
the sign-off limits, so every figure below is at that power: 40.6 mW for a
partition (24.4 mW of it in the four banks) and 224 mW for the top with its
four partitions.

How the drop was traced
-----------------------

The sign-off voltage map only gives the cells' pins, so we traced the drop
layer by layer with our own solve of the same network. OpenROAD's
``write_pg_spice`` wrote each net's resistor network with the sign-off
run's instance power and the same feed points, and a short Python solver
gave the voltage of every node. On run 12 it gave OpenROAD's own worst drop
to 0.01 mV, and on run 42 the sign-off check's to 0.01 mV. The solver and its scripts are scratch tools and are not in the
repository. A trial grid was built by running the grid script on a copy of
the routed database (runs 12 and 16) with its supply wires removed, so that
the real placement and instance power stood under it. The layer figures
below are the largest drop on each layer near the worst pin.

Partition
---------

Run 12's worst place is bank 1 (7.75 mV on VDD at the Liberty-only power).
The layer trace there reads 4.6 mV on M6, 7.4 mV on M5 and 7.7 mV on M4.
Two defects sat under it:

- Banks 1 and 2 stand back to back, and each bank's grid halo of 2 um
  reached over the other bank, so pdngen removed the strap pair on each
  side of the shared edge. An 8 um stretch of both banks' M4 rails had no
  M5 strap.
- The core's M5 straps stopped at the halo, 0.56 um above the first row
  over the banks.

The bank grid's halo is now 0.5 um on a bank's side without pins, which
keeps both banks' edge straps, and 1 um above and below, which lets the
core straps reach the first row. The pin side keeps 2 um. With that alone the worst place
moved to bank 3 and the corridor, and the drop was still 5.5 mV, because
each bank is 8.36 um wide and saw at most one of the top's M7 straps of
each rail. The M6 current then ran up to 8 um along 0.288 um straps. The
top now puts its M7 straps every 5.344 um instead of 10.688 um (see
below), so every bank has an M7 strap of each rail over it or within
0.3 um of its edge. The bank's M5 straps are now every 1.35 um, which
halves the current in each M5 strap and V4 cut. The core's M5 pitch went
from 5.4 to 5.28 um, so that a strap pair also stands within 0.7 um of the
core's east edge, where the corridor's rails ended 4 um from the last strap.

Denser core M5 straps cut the drop further but cost routing in the
corridor's east half, where the line register's outputs run east:

.. list-table:: Partition trials (own solve, VDD, on run 12's placement)
   :header-rows: 1

   * - Grid
     - Worst drop
     - Global-route overflow
   * - Run 12
     - 7.75 mV, bank 1
     - 1 (run 12's placement)
   * - Halo 0.5 um, M7 every 10.688 um
     - 5.49 mV, bank 1
     - not run
   * - Halo 0.5 um, M7 every 5.344 um, bank M5 every 1.35 um, core M5 every 5.28 um
     - 4.00 mV, row end in the east pin channel
     - 65 in the flow
   * - as above, bank M5 every 2.7 um (run 42)
     - 4.00 mV, row end in the east pin channel
     - 68 in the flow
   * - as above, core M5 every 4.08 um
     - 2.73 mV, corridor
     - 121 on run 12's placement, 134 in the flow
   * - as above, core M5 every 2.64 um
     - 2.26 mV, bank 0
     - 39 in the flow; on run 12's placement the router stopped (GRT-0228)

The bank's M5 pitch made no difference to the worst place, so run 42 keeps
the banks' 2.7 um. We kept the core's M5 pitch near the old one, because
every core M5 strap puts a via stack on each rail it crosses, and those
stacks take M3 and M4 tracks in the corridor, where the overflow sits
(``line_out_data`` nets running east, x = 50 to 90 um). The 4.08 um grid
on run 12's own placement overflowed 121 times against 1 for the old grid,
so the overflow is the grid's and not a new placement's. With the 5.28 um
pitch the flow still reads 68 against 1, mostly vertical congestion
under bank 3's pin corner (x = 80 to 90 um, y = 30 to 40 um) and
horizontal congestion in the corridor's east half. Its cause is not traced
yet.

Run 42 is the flow of this commit from the grid stage through global route
of the placed partition. The ``ir`` check cannot judge a placed database,
because its power check extracts the routed wires ("extraction found no
routed net"), so the drop was judged on run 12's routed database with the
new grid laid over it (``-D stage=6_grid``, the grid script run on a copy
of the routed database whose supply wires were removed first). The signal
wires were not rerouted under the new grid, so routing and DRC were not
judged there.

.. list-table:: Partition sign-off drop, Liberty macro power (40.5 mW)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - Run 12 (own solve)
     - 7.75 mV (1.23%)
     - not solved
     - bank 1
   * - Run 42 (sign-off ``ir``)
     - 3.99 mV (0.63%)
     - 3.92 mV (0.62%)
     - VDD: clock buffer of bank 2 at a row end in the east pin channel
       (58.0, 67.2 um). VSS: a clock buffer in the corridor (10.1, 9.7 um)

By layer (own solve of run 42), the VDD pin reads 0.29 mV on M6, 0.54 mV
on M5, 1.16 mV up to M3 and 3.99 mV on its M1 rail, so two thirds of it are
on the rails between the M5 straps, at a row that ends 2.7 um short of the
next strap. The banks now read at most 3.4 mV, against 7.75 mV before.

Top
---

Run 16's drop, 116 mV on VDD, was mostly the feed model and M8 and M9.
Its feed points were one 1.6 um square on each M9 strap under a pad, so a
pad's whole current entered through a point between two M8 straps. With
run 16's grid and the Liberty power, our solve read 81.4 mV at reorder
slice 4, of which 71.7 mV was already on M9. Tiling each strap's overlap
with the pad (the pad reaches all of it) halved that to 42.5 mV, 32.8 mV
on M9. The pad pattern itself is the specification's and was not changed.

The new grid was then built from the bumps down:

- M8 and M9 straps are 2 um wide (the deck's widest) and 1 um apart (the
  deck's spacing beside any edge longer than 1 um), a pair every 6 um, so
  each rail has a third of both layers instead of 15%. The old 1.6 um
  straps 0.4 um apart break that spacing rule (M8.S.8 and M9.S.8, which the
  drc check counts among the stock blocks' classes).
- M7 straps every 5.344 um instead of 10.688 um, over the whole die. The
  global route of run 16 used 11.5% of M7, and it uses 12.5% of the
  smaller M7 now.
- Over each reorder slice, M5 straps every 1.35 um, M6 every 2.7 um and M7
  every 2.672 um, joined to M8. A slice draws about 10 mA through its
  8.36 um width, and run 16's single M7 strap of each rail over it left
  4.7 mV on M6 alone.
- The cut pitches of the M6 to M7 (0.34 by 0.08 um) and M8 to M9 (0.114 um)
  arrays stay as they were, since both were set for the deck's V6 and V8
  spacing. The M7 to M8 arrays keep pdngen's pitch, which follows the
  technology LEF's 0.046 um V7 spacing, above the deck's 45 nm.

A narrower halo of 0.5 um between the slice rows left an M7 channel that
pdngen could not fill (PDN-0179), so the slices keep 1 um there and on
their pin side.

Run 43 is the top's flow of this commit through global route after the
tree, on run 12's partition views: no overflow (run 15: none), M7 usage
12.5% of a resource 15% smaller, 19,586 cells placed and the column at
53.9% as in run 15, and setup -88.4 ps (TNS -1,192.3 ps) against -26.0 ps.
Its drop was judged like the partition's, with the new grid over run 16's
routed database:

.. list-table:: Top drop (mV at the worst pin)
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - Run 16, sign-off with 3 mW added a macro
     - 116 (18.4%), slice 4
     - 80.9 (12.8%), slice 4
   * - Run 16's grid, Liberty power, old feed points (own solve)
     - 81.4, slice 4
     - not solved
   * - Run 16's grid, pads tiled (own solve)
     - 42.5, slice 4
     - not solved
   * - Run 43, sign-off ``ir`` (partitions at 0 mW)
     - 16.7 (2.65%), slice 4
     - 10.3 (1.63%), slice 0
   * - Run 43, own solve with the partitions at 40.5 mW
     - 16.7, slice 4; 8.3 at a partition's pins
     - 10.3, slice 0; 9.6 at a partition's pins

At slice 4 the VDD trace reads 13.8 mV on M9, 14.0 on M8, 14.2 on M7,
14.7 on M6, 15.4 on M5 and 16.7 on the slice's M4 rails. The slices' own
part fell from 9.7 mV to 2.9 mV, and what is left is the spread from the
pads. Slice 4 stands at the west edge, 45 um from the nearest VDD pad, and
M8 and M9 are already as dense as the deck allows, so the top's 1.5% is out
of reach in the column with the specification's bump pattern. Over the
partitions the top reads 1.31% (VDD) and 1.52% (VSS), and with the
partition's 0.63% and 0.62% the sum is 1.95% on VDD and 2.14% on VSS. The
check draws a partition's whole current at the centre of its M6 supply pins
(one node on each strap), so the top's figure at the partitions includes
about 2 mV of V6 and M6 near that line that a real partition spreads over
all 340 crossings.

What was not run
----------------

- Neither level was routed with its new grid. Both drops were judged on
  the routed databases of runs 12 and 16 with the new grid laid over them,
  so routing, DRC and LVS of the new grids are not judged. The V6 and V8
  arrays keep the cut pitches that passed before, and the M7 to M8 arrays
  were not checked against the deck.
- The partition's overflow of 68 at global route is not traced to its
  cause and is not settled.
- The top's global route after the tree reads -88.4 ps of setup (TNS
  -1,192.3 ps) against -26.0 ps in run 15, with no overflow. Whether the
  smaller M7 resource or the new placement caused it was not traced.
- At the top, the sign-off ``ir`` check takes a partition's power from the
  partition's own run. Our first top run took 0 mW for the partitions
  without a note, because the partition's run had judged ``ir`` alone and
  its report held no power figure. The partition was then run with
  ``power`` as well, and the top again.
- The solver and the trial grids were scratch work outside the flow. The
  layer figures come from it, and the sign-off figures from the ``ir``
  check.
