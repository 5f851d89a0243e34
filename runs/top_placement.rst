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
