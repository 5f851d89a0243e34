Grid line ends and abutting pins, runs 95 and 96
================================================

Run 93 (record *Partition clock port, trunk width and metal rules, runs 93
and 94*) left two faults in the flow. The top's ECO stopped on one M1
spacing marker between the abutting MAJIxp5 ``_29106_`` and NAND5xp2
``_29104_``, so the top had no layout past its detailed route. And the
project's whole-die metal rule check found M4.S.3-4 markers in both
levels (18 in the partition's GDS, 16 on the top's route) and one
M6.S.3-4 at the top: two classes that the flow's stock block does not
show.

Causes
------

M4.S.3-4 and M6.S.3-4. Every marker looked at (seven in the partition
and two at the top) is a signal wire that ends on a via one or two tracks
beside the end of a power grid shape: on M4 the pad of an M2 to M5 via
stack, on M6 the end of an M6 strap. The partition's first marker::

    M4 transpose_partition (37.581,78.624;38.469,78.648)   signal wire
    M4 VIA_VIA34 (38.437,78.624;38.477,78.648)              its via, ending at 38.477
    M4 VIA_VIA45_1_2_58_58 (38.48,78.558;38.584,78.582)    grid pad, starting at 38.480

The pads sit on the supply rails, which lie off the M4 signal tracks, so
the sides are 42 nm apart rather than the 24 nm of adjacent tracks. The
kit's keep-out rule for M4 line ends (LEF58_EOLKEEPOUT, 24.25 nm to the
side) does not reach that far, so the router does not see the gap. The
top's M6 marker is the same with a strap: the M6 strap ends at x =
75.984 um and a signal wire 63 nm above it starts with a VIA56 at 76.021
um (37 nm).

M1 spacing at the abutment. A detailed route started on run 93's
unchanged routed top (one pass, 4 threads) reports the marker at once,
with the two cells as placed and with both swapped to their SLVT twins as
the ECO might have done::

    violation type: Metal Spacing
        srcs: net:_11565_ net:_11567_
        bbox = (4.0870, 5.5420) - (4.1040, 5.5640) on Layer M1

So it is not the ECO's: run 93's detailed route made it and its own count
missed it, and the ECO's route is the first to look at that region again.
NAND5xp2's output pin is a vertical bar 9 nm from the cell's west edge.
The M1 tracks (pitch 36 nm, offset 9 nm) do not follow the sites (54
nm), so at x = 4.104 um the router's on-track VIA12 stands at x = 4.113
um, half its 18 nm width beside the pin, and its M1 ends on the cell edge.
MAJIxp5's output pin ends 17 nm inside its east edge, and the M1 spacing
is 18 nm. No other access point helps at that offset: the router cannot
clear the marker (run 95 below).

Over the approved masters, two abutting cells can break the spacing this
way only where their pins' gaps to the shared edge add up to less than the
spacing plus half the via (27 nm). NAND5xp2 (9 nm, west) is the only
master with a gap under 14 nm; nine masters (MAJIxp5, five flops and
three latches) have east gaps of 14 or 17 nm.

Fixes
-----

- a6321ce: both route stages put blockages on the cut layers below and
  above M4 to M7 beside each end of a grid shape, where a signal via's
  metal would end less than 40 nm from that end along the track with less
  than a pitch between the sides. Wires passing by are not blocked. The
  blockages stay through the bank clock stage and the ECOs, and the final
  stages take them out and check their number (31,804 in the partition,
  43,536 at the top, on run 93's grids).
- fa347e1: ``pad_close_edge_pins`` (flow/common/platform.tcl) derives the
  pairs above from the approved masters and pads the side with the smaller
  gap by one site in every stage that legalises: one site west of
  NAND5xp2 in its three flavours.

Run 95: trials on run 93's databases
------------------------------------

- The one-pass routes above (4 threads each, 20 minutes).
- The top's detailed route of a6321ce on run 93's global route, 6 threads:
  49 passes in 40 min 56 s (13,198, 3,432, 2,582, 114, 8, 6, 6 markers,
  then 1 from the eighth pass to the last). The one left is the same M1
  spacing at ``_29104_``, which this placement still has.
  ``metal_rules.py`` on a GDS streamed from it (with run 93's partition):

  .. list-table::
     :header-rows: 1

     * - Rule
       - Run 93's top route
       - Run 95's top route
     * - M1.S.2
       - 2,378
       - 2,370
     * - M1.S.4
       - 2,125
       - 2,117
     * - M1.S.5
       - 842
       - 830
     * - M3.S.2
       - 1,131
       - 1,117
     * - M4.S.3-4
       - 16
       - 0
     * - M6.S.3-4
       - 1
       - 0
     * - every other rule
       - 0
       - 0

Run 96: clean build of both levels
----------------------------------

A clean build folder at fa347e1, 8 threads, the partition to its views
and the top's synthesis first (``make final-transpose_partition
views-transpose_partition synth-transpose_buffer``). It has not ended at
this commit; no figure of it is used elsewhere yet.
