=============
Top placement
=============

Run 04 of the table. The top was floorplanned and placed with the
partition's abstract, written from the placed partition of 19:43 (LEF and a
Liberty view at each corner, one corner per session). The column holds the
top's own logic and its eight reorder macros in two rows of four, and the four
partitions sit in a row along the north edge::

    floorplan: die 461.538 x 115.830 um, 3.98:1
    floorplan: partitions 93.744 x 107.520 um every 96.768 um from x = 75.456
    floorplan: cells 2335.1 um2, reorder macros 1872.6 um2, column 71.23 um
    figures 3_place_column: cells 20872 (2772 buffers, 2645 flops, 83 clock gates), taps 1295, macros 8
    figures 3_place_column: ... core 8096.3 um2, utilization 53.7%
    figures 3_place: setup WNS 21.1 ps, TNS 0.0 ps

The column starts at 51.9% and ends at 53.7% after repair, against the
specification's 52% start. The top's own count is 21,598 cells after
placement and repair, port buffers included, against a plan of 14,000: the
aligner's 64-byte rotator and the 512-bit line registers of the response
input, aligner and chain driver account for most of the difference.

Not run yet: the top's clock tree (the trunk along the south strip is
written but untested), routing, and everything after. Flat timing across the
hierarchy has not been run.

Run 07 repeats the placement on the landed RTL, whose top netlist is smaller
(18,205 cells at synthesis), so the column shrinks to 69.6 um and the die to
457.2 x 115.8 um (3.95:1). Placed timing meets with almost no margin::

    figures 3_place_column: cells 19153 (2757 buffers, 2734 flops, 90 clock gates), taps 1295, macros 8
    figures 3_place: setup WNS 0.7 ps, TNS 0.0 ps

The worst paths run from a reorder macro's read data through the aligner's
byte rotator and merge into the line register: the macro's 218 ps
clock-to-output plus its 10% derate, then 15 levels. Without setup repair at
placement the same paths missed by 72 ps. Registering the read data before
the rotator, or splitting the rotator over two stages, would give the clock
tree room; it is the first RTL change that the top's timing asks for. The
fabric scan chain (94 flops) and the four core chains (676 or 677 flops) are
stitched so that none ends on a synchronizer's first stage, and signoff's
crossings check passes on this database.
