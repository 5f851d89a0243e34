=====================================
Partition closure: names, hop and ECO
=====================================

Runs 29 to 33 of the table. Runs 29 to 32 are on the partition's RTL of
commit 677442c, run 33 on the three-lane RTL of the *Lane trial* record. They follow the misses of run 12's sign-off
run (*Partition corridor, global and detailed route*) and redo the trials of
runs 17 to 19 (*Partition trials for its next pass*) in the flow itself.

Register names (run 29)
-----------------------

Synthesis now maps the arrays to flops right after elaboration (``proc``,
``flatten``, ``memory_collect``, ``memory_map``) and runs ``synth -nordff``,
so no flop takes a bit of a neighbouring word any more. The partition
synthesizes to 29,101 cells with 11.9% SLVT and places at +44.5 ps (run 17
had the same figures). The top synthesizes to 18,236 cells with 16.2% SLVT,
and both netlists pass the cell check. The sign-off ``rtl`` check of the
placed partition (``-D stage=3_place --only rtl``) proves 11,736 of its
11,740 compare points, and the pending row for the 439 registers has nothing
left under it::

    note: not a full proof: 4 of 11740 compare points rest on 20000 random
    cycles (u_combine.word_address[0][5], u_combine.word_address[2][5],
    u_combine.word_address[4][5] and 1 more)

The top, synthesized again from the merged three-lane RTL (18,401 cells,
12.5% SLVT, cell check passed) and placed on run 12's partition views
(+0.4 ps, 19,148 cells), passes the same check with every point proved
(``signoff run signoff/transpose_buffer.toml -D stage=3_place --only rtl``,
6 of 6 items).

The four are bit 5 of the even words' addresses in the write combiner. That
bit is the word's field, a constant of the word's index (``w % 2``), which
the RTL stores in a register without reset. Every load writes the constant
again or keeps the old value, so the flop's next state is the stored value
or 0 behind the combiner's whole merge condition. The check's bounded proof
gives up on that cone for the even words and falls back on random cycles,
which pass. No synthesis setting we tried (``opt_dff`` with and without
``-sat`` after the arrays are mapped) folds these flops, because the stored
bit reaches its own input only through the merge logic. The clean fix is in
the RTL: read the field bit as ``w % 2`` instead of storing it, which removes
eight flops. It is left to the RTL's next change.

Line hop (runs 30 and 31)
-------------------------

Run 12's port miss was one driver for the whole crossing. Its worst path on
the global route's parasitics (run 08, 545 ps outside)::

    315.1  line_out_data[399]$_DFFE_PP_/CLK
     65.2  QN (SDFHx1)   20.0  INVx1   64.8  BUFx2, 35.6 fF, slew 233.9
    129.7  wire to the port buffer, slew 426.5 at its input
    132.7  output6239 (BUFx4)   729.0  arrival, 73.6 ps short

The input side was short in length but not in time: every ``line_in`` bit
passes an HB4xp67 hold cell of 145 ps at SS, because the input's minimum
delay is 0 ps and the line register is clocked after the mean. We kept the
register at the west edge, where each line bit crosses the partition once
and the crossbar taps the registered line on its way east, and planned the
rest of the hop around it (specification, sections *Line hop* and *Partition
ports*): a repeater column in the middle of the corridor, port buffer
columns at both edges, all held to 25% density in global placement, and
the budget split into 545 ps outside ``line_in`` and 447 ps outside
``line_out``. The split keeps the 100 ps of clock arrival difference and the
10 ps of channel of the hop's derivation, unlike the 530/420 split of run 18,
which left 68 ps for both.

Run 30 had the repeater column and the east column only. The placer's
partial blockages were taken as full ones by the detailed placer (124
endcaps failed the row check), so the screens are now removed once their
columns are read. The first global route reached zero overflow after 18
extra iterations, but repair on its parasitics left -40.3 ps and the
incremental route after it had not finished after 25 minutes, so the run
was stopped. The line register's corner had packed to 92 to 110% in 3 um
bins after the tree, with the input port buffers and 553 hold cells, and
legalizing the repair moved cells up to 18.9 um. Run 31 added the west
column for them.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run 08 (flow of run 12)
     - Run 30, two columns
     - Run 31, three columns
   * - Placed setup WNS
     - +19.9 ps
     - +7.9 ps
     - +9.8 ps
   * - After the tree: setup, hold SS / FF
     - +9.9, +14.5 / +7.7 ps
     - +3.4, +19.7 / +7.9 ps
     - +6.1, +18.7 / +7.9 ps
   * - Cells and utilization after the tree
     - 33,530, 51.6%
     - 33,959, 52.8%
     - 33,866, 52.7%
   * - Global route: extra iterations, overflow
     - 13, 0
     - 18, 0
     - 17, 0
   * - Global route, before repair
     - -217.1 ps
     - -468.1 ps
     - -364.9 ps
   * - Global route, after repair: setup, TNS
     - -73.6 ps, -1,642 ps
     - -40.3 ps in repair, incremental route stopped
     - -26.4 ps, -251.9 ps
   * - Worst ``line_out`` port after repair
     - -73.6 ps (545 ps outside)
     - not reached
     - +5.5 ps (447 ps outside)
   * - Hold after repair, SS / FF
     - +22.2 / +8.1 ps
     - not reached
     - +25.0 / +8.0 ps
   * - Cells and utilization after repair
     - 33,733, 51.9%
     - not reached
     - 34,272, 53.3%

The ports now pass, and run 31's worst paths are inside the crossbar, from
``u_skew.select_wide`` and ``u_skew.select_data`` to ``skew_data``
(28 endpoints under zero). Its 25 slew pins are the scan enable's tree at
the line register (up to 336 ps) and crossbar inputs (up to 391 ps). The
first route's passing overflow sat in the corridor's east half (x = 50 to
80 um), on the repeated line nets and the crossbar's nets, as the
congestion map of run 08 already showed there. Both the tree (86 clock gates
against 22, 604 buffers against 470) and the mean clock arrival at SS
(326.8 against 298.7 ps) grew with the new synthesis, whose byte enables of
the combiner's words became clock gates.

Three lanes (run 33)
--------------------

Run 33 is the same flow on the three-lane RTL of the *Lane trial* record
(``LANES`` = 3, binary crossbar selects), merged into this branch. With the
name-keeping synthesis the partition has 28,392 cells and 3,196.5 um2 after
scan swap, against 28,371 cells and 3,164.0 um2 with the synthesis of that
trial, so the floorplan makes it 91.584 um wide instead of 90.72 um. Its die
of 9,847 um2 is under the outline ceiling of 9,987 um2 but over the
three-lane goal of 9,755 um2 (see the open items below).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run 31, four lanes
     - Run 33, three lanes
   * - Placed cells, setup WNS
     - 31,393, +9.8 ps
     - 30,716, +10.3 ps
   * - After the tree: setup, hold SS / FF, mean arrival
     - +6.1, +18.7 / +7.9, 326.8 ps
     - +5.4, +14.7 / +8.0, 299.1 ps
   * - Global route: extra iterations, overflow
     - 17, 0
     - 11, 0
   * - Global route, before repair: setup, TNS
     - -364.9 ps, -55,965 ps
     - -192.7 ps, -6,318 ps
   * - After repair: setup, TNS
     - -26.4 ps, -251.9 ps
     - -16.5 ps, -82.5 ps
   * - After repair: hold SS / FF
     - +25.0 / +8.0 ps
     - +17.7 / +8.1 ps
   * - Worst ``line_out`` port
     - +5.5 ps
     - above +4.5 ps (not among the 50 worst paths)
   * - Slew pins over 320 ps
     - 25
     - 16
   * - Cells and utilization after repair
     - 34,272, 53.3%
     - 33,090, 52.5%
   * - Stage time, global route
     - 1,019 s
     - 687 s

.. figure:: partition_line_hop.png

   Run 33's placed corridor (``3_place.odb``, OpenROAD's ``save_image`` with
   the cells named ``line_repeater_*`` highlighted): the repeater column in
   the middle, the port buffer columns at both edges, the banks above.

Run 33's worst paths end at a clock gate's enable in the combiner
(``u_combine.pending_valid[2]`` to ``_50773_/ENA``, -16.5 ps), at a
crossbar select register (-8.4 ps) and at a bank write register (-8.2 ps),
21 endpoints under zero. They are left to the post-route ECO's threshold
swaps, which in run 19 took run 12's internal miss from -48.3 to -3.3 ps.

Post-route ECO (run 32)
-----------------------

``eco.tcl`` is a stage between detailed route and finish (``make
eco-transpose_partition``, ``5_2_eco.odb``). It saves the routed database,
extracts it with OpenRCX in a child session and reads the SPEF at SS and FF,
because OpenRCX rewrites the wires of the database it extracts in (a detailed
route after it began with 916,326 markers in run 19). Then:

- Cells on the worst path of every endpoint under 5 ps at SS take their SLVT
  twin (same footprint and pins, so no wire moves), in up to four passes
  and never past 24.5% SLVT over the logic cells.
- The driver of every net over 320 ps of slew takes its SLVT twin. The stage
  adds no slew repeater, because in run 19 the repeaters of 58 line nets did
  not route in the corridor, and our first attempt at this run repeated
  that: with 58 repeaters the first pass of the ECO route had 2,133 markers
  at 70% of the die after 12 minutes, and we stopped it.
- Every endpoint under 6 ps of hold at FF gets an HB1xp67 at its pin where
  setup at SS has 60 ps to give, for the 4 to 6 ps that flat timing loses
  against the block alone.
- The new cells are legalized with every other cell locked, the nets on
  them lose their wires, and the global and detailed routers route them
  again. Should the router stop with DRT-1231 on a pin of a net it was not
  given, that net loses its wires too and the route runs again (at most
  three times). This retry has not been exercised, since no run hit it.

We ran the stage on a copy of run 12's routed database, with this branch's
constraints (``line_out`` at 447 ps)::

    figures 5_2_eco_before: SS setup WNS -48.3 ps, TNS -761.3 ps, hold WNS 14.1 ps
    figures 5_2_eco_before: FF setup WNS 128.8 ps, hold WNS -1.6 ps
    figures 5_2_eco_before: 146 pins over the slew limit at SS
    eco: SLVT 4041 of 33733 logic cells (12.0%), 4223 swaps allowed
    eco: 327 threshold swaps (37 for slew), 9 hold cells
    figures 5_2_eco: 18 nets routed again

The child extraction reproduces the sign-off run's figures of run 12
exactly (-48.3 ps, -1.6 ps at FF, 146 slew pins). The ECO's detailed route
had 59 markers after its first pass and 7 after its third, which are run
12's own seven in the corridor's east end.
The router then spent its fourth iteration on those seven (a stubborn-tile
pass still running after 9.5 minutes), and we stopped the run after 35
minutes, so the stage's timing after the reroute was not measured.

Router markers
--------------

Run 12's seven markers (three shorts, three M3 spacing, one V4 cut spacing)
lie at x = 61 to 83 um, y = 11 to 36 um, five of them against VDD or VSS.
Its marker map at iteration 10 had 473, 352 of them in x = 70 to 90 um and
y = 0 to 20 um, where the routed database holds the crossbar's byte gather
(183 OAI22xp5, 42 OR4x1 and 11 OR5x1 in x = 70 to 80 um, y = 10 to 20 um,
at about 40% density) next to the column of 553 port buffers, packed to 75
to 86% in x = 85 to 90 um. The grid's M2 to M5 via stacks stand every
5.4 um on every row there. The router was still converging when the flow cut
it at 30 iterations::

    iteration   22  23  24  25  26  27  28  29  30
    markers     19  19  16  16  16   8   8   7   7

The flow now lets the router run to its own limit, and the port buffers stand
in a screened column at the east edge instead of the packed one. Neither has
been seen in a detailed route of the new flow yet, and the ECO route on run
12's copy kept the same seven markers through four iterations, so they are
stubborn in that layout.

Not run and open
----------------

- The detailed route of run 33's global route (run 45, the stage's own
  script on three threads) was stopped during its third pass, after about 80 minutes on three
  threads, to free the machine, so neither its markers at the end nor its
  timing are known. Its first passes had fewer markers than run 12's:

  .. list-table::
     :header-rows: 1

     * - Markers after iteration
       - 0
       - 1
     * - Run 12 (eight threads)
       - 28,812
       - 15,023
     * - Run 45 (three threads)
       - 24,947
       - 12,217

- The ECO stage has not completed a run: on run 12's copy its route stopped
  in the fourth iteration on run 12's own markers, its timing after the
  reroute was not measured, and its DRT-1231 retry has not been exercised.
- The four undecided registers of the ``rtl`` check need the RTL change
  described above.
- Three lanes with this synthesis make the partition 91.584 um wide, over
  the three-lane outline goal (90.72 um, 9,755 um2). Either the outline
  follows this synthesis (die area 9,847 um2, a partition pitch of
  94.752 um and M7 straps every 10.528 um at the top) or the floorplan keeps
  90.72 um at a starting utilization of 46.3%.
- The inside crossbar and combiner paths miss by 16.5 ps at global route
  (run 33), which the ECO's threshold swaps are for.
- The hold margin for flat timing (6 ps at FF) is applied only by the ECO
  stage, and flat timing was not run on these layouts.
