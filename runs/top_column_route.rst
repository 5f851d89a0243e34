=======================================
Top column: reorder pin channels, route
=======================================

Runs 34 to 36 of the table, on the top RTL of commit c1eb0c8 and the routed
partition of run 12 (its abstract, its GDS and one timing view a corner),
like runs 13 to 16.

What packed the channels
------------------------

Runs 14 to 16 left the router's markers among the cells packed next to the
reorder slices' pin edges. We counted the cells within 10 um of each pin
edge (``scripts/pin_edge_cells.tcl``) on run 16's databases and on the
global placement that run 16 started from. After global placement the strips
beside the pins held 11 to 22% of cell area, but 5,100 cells (634 um2) had
their centres on top of the slices, up to 1,059 on slice 2. Legalization
then moved each of them to the nearest free site, which is just past the
keep-out, and filled the 1 um strips 4 to 8 um from the pin edges to 80 to
99% on slices 1 to 5.

The placer's log shows why. The flow held every cell in a region over the
column, and inside that region the placer counted no fixed instance (run
20's first trial, which places like run 16)::

    [INFO GPL-0014] Region name: column_cells.
    [INFO GPL-0007] Movable instances:               18522
    [INFO GPL-0008] Fixed instances:                     0

So the slices cost the placer nothing, and cells that connect to their pins
sat on them. A lower overflow target (0.03 instead of 0.1) and a region cut
into boxes around the slices, halos and keep-outs both left the same cells
on the slices (run 34).

The tie cells made it worse. Every slice's write mask is tied high, and
``repair_tie_fanout -separation 0`` gave each of the 512 mask pins a tie cell
of its own beside the pin edge.

Fixes
-----

* One tie cell drives each slice's whole write mask (the tie of the middle
  bit, the other 63 removed at the taps stage).
* The strip east of the column is blocked during global placement instead of
  holding the cells in a region, so the placer sees the slices as fixed
  instances. Cells on the slices after global placement fell from 5,100 to
  97.
* The 3.5 um keep-outs and the 40% screen over the channels stay as they
  were.

Cells within 10 um of the pin edges after global route, all eight slices:

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 16
     - Run 35
   * - Tie cells
     - 512
     - 8
   * - Write-data port flops / their buffers
     - 184 / 553
     - 106 / 466
   * - Beat register flops
     - 360
     - 218
   * - Other flops
     - 365
     - 75
   * - Other buffers and inverters
     - 1,636
     - 898
   * - Simple and complex gates
     - 3,631
     - 1,067
   * - Densest 1 um strip, slices 1 to 3
     - 96 to 99%
     - 25 to 29%

The placer's timing repair adds one buffer in the strip under partition 0
(x = 158 um), and the partitions' six tie cells now stand beside their pins
instead of in the column. The column's cells spread more evenly, so placed
and global-route timing improved (see the table below).

Trials at placement (run 34)
----------------------------

Each trial ran from run 16's power grid with the one-tie change, through
placement and repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells on the slices after global placement
     - Densest 1 um strip beside the pins
     - Setup after placement
   * - Region, as run 16
     - 4,751
     - 96%
     - -3.2 ps
   * - Region, overflow target 0.03
     - 4,848
     - 95%
     - -0.1 ps
   * - Region cut around the slices
     - 4,751
     - 96%
     - -3.2 ps
   * - Strip blocked, keep-outs (the flow now)
     - 97
     - 33%
     - +8.6 ps
   * - Strip blocked, a 25% screen 6 um wide instead of the keep-outs
     - 103
     - 34%
     - 0.0 ps

The screen trial was also taken through the tree and global route (+5.0 ps,
no overflow, cells beside the pins at 1 to 13% in the first 5 um) and routed
on the side for one pass (11,632 markers in the column against 10,731 with
the keep-outs). We stopped it there, since it had no advantage to show and
lifts the screen for the repair buffers after placement. The write-data port
flops were not moved to the response port, nor the slices turned or spaced
apart, nor the global route adjusted over the channels, because with the
placer fixed the channels no longer hold the markers (below).

Side route of the column (run 35)
---------------------------------

Before the full route we routed the column alone on a copy of run 35's
global route, with the partitions, the strip's cells and the nets left with
one pin removed (``scripts/column_route.tcl``, three threads). Its markers,
by area (the slice rows are y = 42.7 to 100.9 um):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - In the slice rows
     - South of the slices
     - North of the slices
   * - 0
     - 10,731
     - not written
     - not written
     - not written
   * - 1
     - 2,400
     - 347
     - 1,602
     - 451
   * - 2
     - 2,082
     - 256
     - 1,421
     - 405

Run 16 had 13,159 of its 15,493 markers in the slice rows after its third
pass. The channels were no longer where the markers were, so the full route
followed.

Full route (run 36)
-------------------

Run 35's global route went through the detailed router at its own pass
count on five threads. The router stopped after pass 54, when the markers
no longer fell, and took an hour. Run 16's route, for comparison, on ten
threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 16
     - Run 36
   * - 0
     - 25,087
     - 11,041
   * - 1
     - 16,876
     - 2,268
   * - 2
     - 15,493 (stopped)
     - 1,936
   * - 3
     -
     - 240
   * - 6
     -
     - 106
   * - 20 to 50
     -
     - 54 to 143
   * - 54 (last)
     -
     - 75

The reorder pin channels are clean. The 75 markers left are in two places,
and neither is in the column's logic::

    routing: router_violations 75, 0 of 26118 signal nets open, 8 shorts
    rules/Rect_Only/M5: 18, clktrunk_root_net at 62.838 9.820 um and 15 more
    rules/Metal_Spacing/M6: 16, VSS and line_0_data[168] at 77.043 17.680 um and 13 more

(``signoff run --only routing`` on run 36's database.) 57 of them, all the
shorts included, lie at partition 0's west edge (x = 76.9 to 77.2 um),
where the line nets reach the partition's line_in pins. The column's grid
puts a VSS M5 stripe at x = 76.92 to 77.04 um, 0.14 um from the partition's
edge, and its M6 stripes end there, at y = 12.4, 17.7, 23.1, 28.4, 33.9 and
39.3 um. Every one of these markers sits at one of those stripe ends, between
a line net and VSS or the partition's obstruction. The other 18 are M5
rect-only markers on the clock trunk, whose non-default rule doubles the M5
width where the trunk drops to its buffers in the south strip.

Both causes lie in the power grid and clock tree stages. We tried the
fixes in a scratch session on a copy of run 36's database, not in the flow.
The trunk rule's M5 width was set back to the layer's own, and the column's
supply shapes were cut back to 1.2 um short of partition 0's west edge
between y = 6.1 and 42 um (one M5 stripe segment, its vias and the ends of
the M6 stripes, 147 shapes). The 36 nets of the markers and the trunk were
then routed again. The router reported 52, 1 and 0 markers in its first
three passes, and ``signoff run --only routing`` on that copy found no
marker, no short and no open.

What it needs in the flow:

* the power grid keeps the column's M5 and M6 stripes about 1 um clear of
  partition 0's west edge over its line pins, for example with a routing
  blockage there while the grid is built;
* the trunk's rule keeps M5 at its own width (twice the spacing is enough
  there), or the trunk leaves its buffers on M6 directly.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15/16
     - Run 35/22
   * - Cells after placement (column utilization)
     - 19,586 (53.9%)
     - 19,990 (54.9%)
   * - SS setup after placement
     - +7.5 ps
     - +8.6 ps
   * - SS setup after the tree
     - +1.0 ps
     - +5.1 ps
   * - FF hold after the tree
     - +2.6 ps
     - +3.4 ps
   * - SS setup, TNS after global route and repair
     - -26.0 ps, -167.3 ps
     - +5.9 ps, 0
   * - Hold after global route, SS / FF
     - +18.4 / +1.0 ps
     - +17.6 / +4.1 ps
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route markers
     - 15,493 after three passes
     - 75 after 55 passes

The final figures are the flow's own, from the finish stage's extraction
(``make final-transpose_buffer``): SS setup -14.3 ps with -58.6 ps TNS, mostly
from the aligner's rotation selects into the line register as before, SS
hold +15.3 ps, and FF hold -1.0 ps (TNS -3.6 ps) on six scan paths, five of
them between line register flops. Run 16 read -124.7 ps and -6,233.8 ps
there. The top still has no post-route repair. The sign-off command read
the same on run 36's final database::

    slack: setup/func/SS -0.014285 ns, 9 of 9580 endpoints miss, by 0.05856 ns in all
    slack: hold/func/FF -0.000967 ns, 6 of 9523 endpoints miss (shift and capture alike)
    electrical: slew/func/SS 11 pins over, worst 0.324 ns; slew/func/FF 17 pins over, worst 0.3303 ns
    clocks: 24 of 24 items passed

(``signoff run --only slack`` and ``--only electrical,clocks``). Run 16's
sign-off run had 168 pins over the slew limit at SS, worst 406 ps. The
1,196 unbuffered ports that the partitions drive are unchanged.

Pictures
--------

.. image:: top_column.png

The column between the aligner and the north strip, run 16's placement on
the left and run 36's on the right (``scripts/column_picture.tcl`` on each
database, the two joined and reduced to eight colours with ImageMagick's
``convert +append -resize 640x -colors 8``).

.. image:: top_congestion.png

Global-route usage over the column in run 35 (``scripts/congestion_map.py``
on the rows of the global-route stage's ``5_1_grt_congestion.csv`` with x1
up to 76 um). The
slices read 70 to 95% because their obstructions fill M1 to M4. Over the
whole die the map reads 75% of cells at 100%, since the partitions'
obstructions fill M2 to M6, so it is not shown.

Not done
--------

* No full sign-off run on run 36. Its routing, slack, electrical and clocks
  checks ran, and no DRC, LVS, IR drop or power.
* The screen trial was routed for one pass only, and the trials at
  placement were not taken further than placement.
* The write-data port flops at the response port, a different slice
  orientation or spacing, and global-route adjustments over the channels
  were not built (see above).
* The grid and trunk fixes were tried on a copy only. They belong to the
  power grid and clock tree stages, and until they are in the flow the top's
  route keeps its 75 markers and 8 shorts.
