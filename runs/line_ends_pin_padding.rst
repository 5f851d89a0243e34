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

A clean build folder on a clean checkout of fa347e1: the partition to its
views and the top's synthesis on 8 threads (``make
final-transpose_partition views-transpose_partition
synth-transpose_buffer``, 2 h 28 min). Then, on the same folder, ``make
THREADS=10 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record signoff`` twice: at
4f0d5f1 (records only after fa347e1), whose first phase found nothing to
do and whose top sign-off run and metal rule check showed the two faults
below; and at b92f659 and d6e4a37 (the mends of those faults, the
check-timing fault case, and records), which ran again only the stages
whose inputs had changed: the partition's final stage (its views kept
their hashes), the top's ECO and final stage, both sign-off runs and the
own checks.

Partition. Placement 40 s, tree 6 min, global route 4.5 min (FF hold
-0.4 ps before the ECO), detailed route 80 min to 0 markers after 33
passes (22,947 markers after the first, 26 after the 17th, 1 from the
28th to the 32nd: an M3 spacing between a signal wire and a grid pad at
(38.58, 18.09) um, which the router then cleared). The bank clock stage
(12 min) put the banks' clock pins at 229.1 to 232.6 ps against the
registers' earliest 228.0 ps (extracted, SS). The ECO (32 min)::

    figures 5_2_eco_before: SS setup WNS -56.1 ps, TNS -1468.3 ps, hold WNS 16.3 ps, TNS 0.0 ps
    figures 5_2_eco_before: 59 pins over the slew limit at SS or FF
    figures 5_2_eco: SS setup WNS 5.7 ps, TNS 0.0 ps, hold WNS 19.0 ps, TNS 0.0 ps
    figures 5_2_eco: FF setup WNS 181.6 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps
    figures 5_2_eco: 0 pins over the slew limit at SS or FF
    figures 5_2_eco: worst clock path slew 67.8 ps at clkbuf_u_bank0_u_macro/Y of 4791 clock pins, 0 over 90.0 ps

Its sign-off run (``--record``) ends in SIGNOFF OPEN with 27 checks passed
and only the mutant bars open (24 of 30, 13 of 20): setup +5.7 ps, hold
+19.0 ps at SS and 0.0 ps at FF, no pin over the slew limit at SS or FF,
port skew 25.7 ps at SS, clock pins at most 24.0 ps at TT, IR drop 0.42%
VDD and 0.44% VSS, power 39.9 mW, DRC and LVS pass.

``metal_rules.py`` on its GDS (225 s): M1.S.2 2,140, M1.S.4 2,307, M1.S.5
978, M3.S.2 1,007 (the stock block's classes) and one M4.S.3-4 (run 93:
18). That one is not a grid end: at the west edge, the route of the input
``line_in_data[51]`` starts at x = 0.156 um in the drawn M4 (40/0), while
its pin rectangle from x = 0 to 0.2 um is streamed on the pin purpose
(40/251) only, which the check does not read as metal; the wire of
``line_in_data[110]`` on the next track ends at 0.137 um, 19 nm before
it. The router, which counts the pin as metal, sees no line end there.

Top, first pass at 4f0d5f1. Placement 3 min, tree 4.6 min (partition pins
208.0 ps, column 457.9 to 539.8 ps on the placement estimate), global
route 4.8 min (no overflow, setup -15.8 ps), detailed route 21 min to 0
markers after 9 passes (13,443, 3,609, 2,884, 315, 36, 3, 1, 1, 0). The
ECO's route of its new cells' nets ended without markers (run 93's M1
spacing at NAND5xp2 did not recur), setup -61.0 to +4.2 ps, hold +17.1 ps
at SS and +4.1 ps at FF, but one slew pin was left. The top's sign-off
run failed on it::

    fail slew/func/SS: 1 pins over; worst u_partition_3/core_rst_n 0.1115 ns (at most 0.09)
    fail slew/func/TT: 1 pins over; worst u_partition_3/core_rst_n 0.09374 ns (at most 0.09)

The ECO had split that net with a BUFx4 half way between its driver and
the partition's pin, so the buffer still drove half of the wire. d0ef01e
(with b92f659) puts the buffer of a lone far load that is a partition pin
beside the pin. ``metal_rules.py`` on that top GDS found 12 M4.S.3-4
markers, all at partition pins as in the partition above: four partitions
at y = 10.692, 13.668 and 32.580 um, gaps 13 and 25 nm. 3c7f335 draws
every pin rectangle of each level's top cell on its metal layer after the
stream (flow/common/pin_metal.py). The check on copies of run 96's GDS
with the pins drawn: the partition's M4.S.3-4 marker and the top's 12 are
gone, and only M1.S.2, M1.S.4, M1.S.5 and M3.S.2 remain. That pass's
``check-timing`` stopped at its own fault case: the weak trunk tap
(``clktrunk_tap0`` as BUFx2) passed at 67.8 ps, since the partition's
clock port buffer now takes the tap's load (HB1xp67 there read the
same); d6e4a37 weakens the partition's port buffer instead (12 pins over,
worst 134.4 ps). The rest of that pass was stopped.

Top, second pass at b92f659 and d6e4a37. The partition's final stage ran
again with its pins drawn (M4 636, M5 315 and M6 510 rectangles; its
views kept their hashes), then the top's ECO (13 min): the buffer of
partition 3's ``core_rst_n`` went beside its pin::

    eco: 1 far loads of net7032 on a buffer at (405.7, 6.2) for u_partition_3/core_rst_n
    eco: detailed route of the new cells' nets without markers
    figures 5_eco: SS setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 17.1 ps, TNS 0.0 ps
    figures 5_eco: FF setup WNS 218.5 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
    figures 5_eco: 0 slew pins, 0 capacitance pins, SLVT 9.0%

Both sign-off runs (``--record``, runs/signoff.csv)::

    SIGNOFF OPEN transpose_partition (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN transpose_buffer (not signed off): 27 passed; open: ir, levels

Top: setup +4.2 ps, hold +17.1 ps at SS and +4.1 ps at FF, no pin over a
slew limit (partition inputs at most 78.4 ps at SS), port skew 43.2 ps at
SS (``u_rob.in_data[188]``), IR drop 2.76% VDD and 1.72% VSS (open as
before), mutants 26 of 30 and 17 of 20, power 225.5 mW, DRC and LVS pass.
``signoff run signoff/transpose_buffer.toml --only drc --seed 15``: PASS,
3 of 3 items, on 111 of the die's 552 windows (999 s).

Own checks at d6e4a37:

- ``check-timing``: the fault cases fail as they must; flat timing passes
  every mode at SS and FF (func setup +4.2 ps, hold +8.9 ps at SS and
  +0.0 ps at FF); the clock-path transition passes at every corner (worst
  67.8 ps at SS, 57.4 at TT, 54.4 at FF), flat and on the partition alone;
  the skew over both levels fails, 115.4 ps (449.5 to 564.9 ps over
  16,808 sinks) against 100 ps.
- ``check-sim``: scan shift of 4 chains in the partition and 21 at the
  top, and the four-state reset runs of both levels, pass.
- ``views``: LEF against GDS, netlists against the databases, the SDCs
  and every timing model pass (models within -1.2 to +1.1 ps of flat
  timing in the partition, -1.8 to +2.0 ps at the top).
- ``check-layout``: its fault cases and the cell checks pass (SLVT 11.7%
  in the partition, 9.0% at the top). ``metal_rules.py`` fails on the
  stock block's classes only:

  .. list-table::
     :header-rows: 1

     * - Rule
       - Partition
       - Top
     * - M1.S.2
       - 2,140
       - 2,331
     * - M1.S.4
       - 2,307
       - 2,202
     * - M1.S.5
       - 978
       - 838
     * - M3.S.2
       - 1,007
       - 1,167
     * - M4 to M7 widths, M4.S.3-4, M6.S.3-4 and every other rule
       - 0
       - 0

  Since that check fails, make stops ``check-layout`` before
  ``check_layout.py``, which was run by hand on run 96's build folder and
  passes at both levels (starting utilization 46.0% and 52.0%, plain
  channels 0 and 5.06 um, the top's outline 3.92:1).

Not done
--------

- No release run: run 96 is one clean build folder, not one ``make
  signoff`` from a clean checkout, and its partition stages before the
  final stage ran on 8 threads and the rest on 10.
- The skew over both levels, the top's IR drop and the partition's
  mutant bars stay open as before.
