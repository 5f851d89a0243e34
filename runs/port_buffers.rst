====================================
Register-file port buffers, run 57
====================================

Run 57 rebuilt the top from its grid stage through global route, on the
floorplan of run 54 and the views of run 53's routed partition, with the
flow of commit 5c8d832 and the band described here. Every figure is at SS
unless a corner is named.

Up to run 54 the 1,196 ``vrf_wr_*`` outputs of the four partitions went
from a partition pin straight to the die's north edge, because no row stood
above the partitions and ``repair.tcl`` left those ports unbuffered. Earlier
trials of the grid stage (record *Assertion arming and the clock trees*)
stopped with PDN-0179 when four rows were added above each partition, and
with three rows the band's M5 straps found no M6 to join (PSM-0069).

The band
--------

There are 1.086 um between a partition's north edge (y = 113.664 um) and
the core's (114.75 um). The grid stage now adds rows over each partition's
width from the second row boundary above its edge, so three rows from
y = 113.94 um, and the lowest rail is 0.276 um clear of the partition.
The core grid's rails and M5 straps reach these rows by themselves. One
more M6 strap pair of the core grid, 0.288 um straps 0.096 um apart from
y = 113.896 um, joins the band's M5 straps to the M7 straps that cross the
partitions, with the kit's V6 cut pitch. Over each partition the band has
16 or 17 M5 straps a net, each on an M5 to M6 via, and 17 M6 to M7 vias a
net. The gap cut-backs take the pair out between the partitions, as they do
the other M5 and M6 shapes there. The grid stage reported::

    pdn: 12 port buffer rows from y = 113.940 um, band M6 pair from 113.896 um
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Centring the pair in the band failed first with PDN-0185, because pdngen
takes no pair that ends less than 0.7 um under the core's top edge. Hence
the pair's first strap is centred 0.1 um above the band's lowest rail.

The taps stage dropped the new rows at first, since ``tapcell`` cuts the
rows again with its own halo, which was 1 um. Its halo above and below a
macro is now one row. The column's rows were already cut 1 um around every
macro at the macro stage, and they keep the same count of end caps and
taps (1,290 and 430). The band adds 24 end caps and 28 taps.

The picture shows partition 0's northwest corner on run 57's placed
database, from x = 77 to 89 um and y = 112.9 um to the die's edge, with
the partition at the bottom, the band's M6 pair and buffers, and the die's
pins at the top. It was made by ``save_image -area {77.0 112.9 89.0 115.83}
-width 640`` with the M7 to M9 and V6 to V8 layers hidden.

.. image:: port_buffer_band_run57.png

The buffers
-----------

``buffer_ports`` now finds the rows and gives every port a BUFx4, and the
placement repair stops when a port's driver is no buffer or lies outside
the band over its own partition or more than 5 um from its pin in x. That
check failed as it must on run 57's placed database with one buffer moved
20 um east::

    figures 3_place: register-file port buffers farthest 20.36 um from their pins in x
    check failed: 1 register-file ports without a buffer in the band near their pin, first {vrf_wr_data[700] (20.36 um off)}

On the real database every buffer lies within 0.46 um of its pin in x, at
the placement stage and again at global route. Each partition's band holds
its 299 buffers and 13 taps and end caps, 30.9 um2 of 73.8 um2 (41.9%), and
nothing else.

The buffer stage, from the partition pin to the port, was read from the
timer for all 1,196 ports in a session of our own on each stage's database,
with placement parasitics on the placed one and, on the globally routed
one, parasitics of a fresh global route with the stage's layer
adjustments. The specification gives the stage 50 ps (410 ps outside the
partition, 360 ps outside the top).

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst stage, SS
     - Worst stage, FF
     - Port setup slack
     - Port hold slack
   * - placement (3_place)
     - 48.7 ps (``vrf_wr_data[473]``)
     - 22.2 ps
     - +300.5 ps, ideal clocks
     - not judged before the tree
   * - global route (5_1_grt)
     - 49.4 ps (``vrf_wr_reg[9]``)
     - 22.6 ps
     - +281.4 ps
     - +130.2 ps, FF +82.5 ps

On the worst path the buffer drives 4.4 fF with a 25 ps slew at the port.
The stage leaves 0.6 ps of its 50 ps.

Global route
------------

Run 54 had the flow before commit 5c8d832, so to separate the band from
the other changes the flow of commit 5c8d832 without the band was also
built from the same grid stage inputs (the base column, in a build folder
of its own). The heat map rows are the global router's congestion map,
mean and worst over the 636 gcells over the partitions.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run 54
     - Base, commit 5c8d832
     - Run 57, band
   * - Setup WNS, TNS (ps)
     - -23.3, -29.7
     - -23.2, -42.2
     - -18.9, -26.8
   * - Hold SS, FF (ps)
     - +4.4, +3.3
     - +11.3, -4.9
     - +3.8, +0.5
   * - Overflow
     - 0
     - 0
     - 0
   * - Cells, buffers
     - 24,160, 7,423
     - 24,078, 7,341
     - 24,699, 7,962
   * - Pins over the slew limit
     - 2
     - 5, worst 383.6 ps
     - 0
   * - Wire length
     - 401,733 um
     - 410,068 um
     - 345,412 um
   * - Heat map, gcell row at y = 114.0 um
     - 26.5%, worst 29.7%
     - 26.5%, worst 29.7%
     - 48.2%, worst 68.6%
   * - Heat map, gcell row at y = 114.6 um
     - 26.5%, worst 29.7%
     - 26.5%, worst 29.7%
     - 28.1%, worst 43.2%

The base and run 57 share every input but the band, and still their
placements differ throughout: 65 mm less wire in run 57, 68 fewer clock
tree buffers (703 against 771), and an FF hold miss of -4.9 ps on a
``rsp_data`` input in the base only. Both worst paths start at
``u_cmd.stage1_nf[0]`` in the column's command decoder. These differences
are the placer's own spread between two runs, so the table cannot show an
effect of the band outside its own rows. Above the partitions the band
raises the heat map in its two gcell rows and leaves every gcell under 70%.

The first route of run 57 reached no overflow after four extra iterations,
and the two incremental routes after repair wrote no congestion report. The
three failing endpoints are in the command decoder of the column
(``u_cmd.stage1_nf[0]`` to ``u_cmd.stage2_units[12]``, -18.9 ps), far from
the band. The repair's slew and load report at global route is empty.

Sign-off items
--------------

``signoff run --early`` on run 57's placed database passed lock, taps,
constrained, exceptions and sdc (SIGNOFF PARTIAL). The port buffer item
belongs to ``electrical``, which needs an extraction, and on the placed and
the globally routed databases it stops with "extraction found no routed
net" (``--only electrical -D stage=3_place`` and ``stage=5_1_grt``). So
``transpose_buffer:electrical:port_buffers`` was not judged by the sign-off
command. What it asks for is in place: a buffer at each of the 1,196 ports.

Our floorplan check fails on run 57::

    FAIL halos: 1248 cells inside a macro halo, first ['PHY_EDGE_BAND_u_partition_0_418_Right_1290', ...]

The 1,248 cells are the band's buffers, taps and end caps, 0.276 um over
the partitions where the check wants 1 um. The check's halo above a
partition must become one row for the band, and its north margin of 2 um
(within 0.5 um) leaves no room for a band with the 1 um halo.

Not run or not checked
----------------------

- Detailed route, and with it the sign-off items that read a routed layout.
- 81 of the 1,196 partition pins have one of the band's M5 straps over
  their track, 0.23 um (VSS) or 0.52 um (VDD) above the partition's edge, so
  their wires must turn onto M4 below the strap. The pin access analysis of
  the global route stage found an access point on every macro pin
  (``#macroNoAp = 0``, 6,201 of 6,201 planar, as in the base), but it routes
  no turn, and only a detailed route can show whether these pins are
  reached without markers.
- Static IR drop with the band. The top's feed points stay as they are,
  because the die did not change.

Later runs
----------

The floorplan check now keeps one row (0.27 um) of halo above a partition,
and passes on the band. A fault that puts a buffer on partition 0's north
edge makes it fail (``FAIL halos: 1 cells inside a macro halo``). The band
was routed in runs 58 and 59 (record *Clock gates, the partition grid and
the port buffers*): the detailed route of run 59 ended with no marker after
8 passes, and the sign-off runs of both passed the port buffer item with
every slew under its limit. The 81 pins under the band's M5 straps routed
without markers.
