==========
Lane trial
==========

The requirements plan four 64-bit lanes a partition and accept three after a
trial. We built both values from the same RTL (``LANES`` in the package),
synthesized each level with the project's synthesis and placed it with the
project's flow through ``3_place``, with the same settings for both values.
The top was placed on the routed four-lane partition's views of main's
build, since the partition's ports are the same for both values. Each trial
ran in a scratch copy of the tree with ``LANES`` edited and the stage
scripts' ``set_thread_count`` lowered from 4 to 3. Runs 20 to 28 below are
proposed for the *Runs* table.

Three lanes take 24 bytes of a partition's fields a cycle, so one-, two- and
five-field lines, and six- and seven-field lines of 64-bit elements, go out
as half or quarter pieces (specification, section Sizes and rate). The drain
keeps one chunk a cycle with either value, because each chunk is a word of
every bank and leaves as one 256-bit write.

First pass
==========

The first RTL also moved the crossbar's select decode into its first stage
(each slot's line byte as two one-hot groups of eight), to fix the internal
setup miss of run 12 (-48.3 ps at SS from ``select_source`` to ``skew_data``).
It placed the crossbar paths well::

    three lanes, decoded:  slack 72.3  depth 8   u_skew.select_low[0][18] -> skew_data[20]
    main's run 08:         slack 19.9  depth 15  u_skew.select_source[10][1] -> skew_data[140]

but it cost about 270 um2 of cells a partition (3,539.4 against 3,266.3 um2
after scan swap at four lanes). At three lanes the partition came out
95.90 um wide at 46%, 10,312 um2, over the outline ceiling of 9,987 um2 that
the limits keep. A second select copy for the upper 32 line bytes, the
other fix that was asked for, cost 136 um2 (also over) and placed the
crossbar at +20.5 ps, no better than the plain selects. A one-hot copy of the
upper three select bits alone came to 3,298.8 um2 at synthesis and was not
placed. So the selects went back to six binary bits (commit c70ab3f).

The first chain driver shifted the whole bus register by 16 bytes for each
quarter, which gave bytes 0 to 47 a third source and made the three-lane top
1,294 cells larger at placement than the four-lane one. Quarters 1 and 3 now
move only bytes 16 to 31 down and quarter 2 moves the upper half
(commit e5fd348), and the three-lane top is 122 cells smaller than the
four-lane one.

Result
======

.. list-table:: Lane trial, final RTL (commit e5fd348 with LANES 3 and 4)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 3 lanes
     - 4 lanes
     - Main (runs 08, 15)
     - Plan
   * - Partition, synthesis
     - 28,371
     - 29,132
     - 29,420
     - 22,000
   * - Partition, after ``3_place``
     - 30,375
     - 31,116
     - 31,595
     -
   * - Partition cell area after scan swap
     - 3,164.0 um2
     - 3,259.2 um2
     - 3,266.3 um2
     -
   * - Partition width at 46%
     - 90.72 um
     - 92.88 um
     - 92.88 um
     -
   * - Partition SS WNS after ``3_place``
     - +45.0 ps
     - +15.6 ps
     - +19.9 ps
     -
   * - Top, synthesis
     - 18,522
     - 18,308
     - 18,488
     - 14,000
   * - Top, after ``3_place``
     - 19,246
     - 19,368
     - 19,586
     -
   * - Top SS WNS after ``3_place``
     - +1.3 ps
     - -5.0 ps
     - +7.5 ps
     -
   * - Block placed (4 x partition + top)
     - 140,746
     - 143,832
     - 145,966
     - 102,000

Three lanes come nearer the plan, so the package sets ``LANES`` = 3. Both
values stay far over it. The crossbar's slots are bank words, and a bank
word must take eight bytes of one 64-bit element with any lane count, so
three lanes only drop byte-mux sources (975 to 865 over the 32 slots) and
save 741 cells a partition at placement. The specification's planned size is
corrected to about 141,000 placed cells.

At three lanes the crossbar is no longer the partition's worst placed path::

    slack 45.0  depth 12  skew_shift[10] -> u_bank3.write_data[48]
    slack 56.4  depth 11  u_skew.select_source[10][11] -> skew_data[139]

The top's worst path is the aligner's rotator into the line bus register at
every value (``u_align.rotation_select[3]`` to ``line_0_data``), the top's
known open item.

Outline
=======

The top's floorplan and grid stages were run on an abstract written from the
three-lane partition's placed database::

    floorplan: partitions 90.720 x 107.520 um every 93.888 um from x = 77.184
    floorplan: die 451.602 x 115.830 um, 3.90:1
    pdn: M7 straps every 10.4320 um, first VSS centre at x = 7.3840 um

The partition pitch over nine still sets the M7 straps, so no flow script
changed. The partition's feed points in its sign-off configuration move to
the 10.432 um pitch, and the top's bump feed point at x = 456.68 um, past
the new die edge, is dropped. The new die areas, 9,755 and 52,310 um2, are
goals of the two sign-off configurations.

Pacing
======

The bench's one-load run (``+test=one``, 4 and 8 back-to-back loads that
fill one register a field) gives the steady cycles a load:

.. list-table::
   :header-rows: 1

   * - Fields, width
     - 3 lanes
     - 4 lanes
   * - 1, 8 or 64 bits
     - 64
     - 40
   * - 2, 8 bits
     - 64
     - 41
   * - 3, 8 bits
     - 48
     - 48
   * - 4, 8 bits
     - 64
     - 64
   * - 5, 8 or 64 bits
     - 160
     - 80
   * - 6, 8 bits
     - 96
     - 96
   * - 6, 64 bits
     - 192
     - 96
   * - 7, 8 bits
     - 112
     - 112
   * - 7, 64 bits
     - 224
     - 112
   * - 8, 8 bits
     - 128
     - 128

The three-lane figures are the fill times of the pacing table. Four-lane
one- and two-field loads are bound by their drain and final report.

What was checked and what was not
=================================

The bench passes at both values, run through ``signoff run --only bench``
and again with the RTL's assertions on (Verilator ``--assert``, every
named test and twelve random seeds). A new assertion in the crossbar fails
when a piece gives a field more units than its slots. It fired on a
one-field load when one-field lines were paced as halves at three lanes.
Mutants and coverage were not run on the new RTL. Neither value was taken
past placement, so the -48.3 ps miss of run 12 is not yet shown fixed: at
placement the three-lane crossbar has +56.4 ps where run 08 had +19.9 ps,
and run 12 lost about 68 ps on that path from placement to sign-off.
