====================================================
Clock gates, the partition grid and the port buffers
====================================================

Runs 55 to 59 of the table. Run 54 left the top with setup misses into a
clock gate's enable, a scan chain ending on a synchroniser's first stage,
register clock pins over 60 ps at TT, 166 slew pins and no buffer at the
``vrf_wr_*`` ports, and the partition (run 53) with 0.59% of IR drop and a
bank clock buffer's input at 97.7 ps at SS. Each was traced to a cause and
changed in the flow. Runs 55 and 58 try the top's changes on run 53's
partition views, run 57 is the port buffer band at global route (record
*Register-file port buffers*), run 56 rebuilds the partition and run 59
builds the top on it.

What changed
------------

Scan stitch (both levels). The core reset reaches the fabric domain's
synchroniser through the reset synchroniser's bypass logic, which the
stitch's trace from D does not follow, so run 54's fabric chain ended on
``u_ahb.u_core_reset_sync.first_stage``. The stitch now also takes every
``sync_cell`` first stage by its kept register name.

Top clock tree.

- Leaf balance by clock gate. A leaf below a clock gate through buffers is
  now judged with the gate's other leaves and delayed at the gate's clock
  pin, so that the gating check moves with its registers.
- Spread leaves. The tree builder gave six AHB registers 33 to 113 um apart
  one leaf buffer, and the far pin read 70 ps at TT. A leaf whose sinks
  reach more than 40 um from its driver is cut by place into groups of at
  most 30 um, and each group but the nearest gets a copy of the driver on
  the driver's input net. A first trial hung a buffer for each group on the
  leaf net instead, and those sinks came out 25 ps after the column's
  latest leaf (column 410.6 to 585.0 ps on the trial route, against 398.9
  to 551.3 ps with copies).
- The leaf balance lists the leaves that setup holds early.

Top repair. The placement repair runs with a fanout limit of 24, because the
aligner's select nets drove up to 65 gates over 40 um and read up to
436 ps routed where the global route had them under 288 ps. The global
route's slew margin went from 10% to 20%.

Top ECO. A clock gate whose enable check fails takes its LVT twin (about
17 ps less setup at SS), RVT registers on failing setup paths take their
LVT twins (the cell list has no SLVT register), and hold is repaired at SS
as well as FF, since run 58 kept 18 scan shift paths up to 10.7 ps short of
hold at SS with FF met.

Top port buffers. Three rows over each partition's width in the north
margin, with an M6 strap pair of their own, hold a BUFx4 for every
``vrf_wr_*`` port (record *Register-file port buffers*). The floorplan
check keeps one row of halo above a partition, and a fault that puts a cell
on a partition's edge is seen to fail it.

Partition. The core M5 pitch is 5.17 um instead of 5.28 um, so that a
strap pair stands at the east core edge of the 91.152 um partition (the
corridor's row ends 4 um from the last strap read 0.53% in run 53). The
banks' M5 straps stand every 1.35 um instead of 2.7 um (the banks were the
worst VSS places, 0.53 to 0.55%). Each bank's clock buffer stands at the
bank's clock pins and has a driver of its own beside the tree's root
buffer, where all four had hung on one root net (bank 3's input 97.7 ps at
SS, and banks 1 and 2 drew their clock current from one spot of rail, the
worst VDD place). The sign-off feed points follow the top's M7 pitch of
5.248 um, which was 5.28 um for the older outline.

Run 55: the top's tree and repair on run 53's views
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 54
     - Run 55
   * - Placed cells (buffers)
     - 19,931 (3,194)
     - 20,531 (3,794)
   * - Column on the trial route
     - 406.9 to 559.1 ps
     - 398.9 to 551.3 ps
   * - Global route, SS setup
     - -23.3 ps
     - -54.3 ps (u_cmd.stage1_nf[0] to u_cmd.stage2_units[9])
   * - Detailed route
     - 14 passes, 0 markers
     - 14 passes, 0 markers (67 min on 4 threads)
   * - Routed, before the ECO
     - -92.4 ps, 243 slew pins
     - -128.3 ps, 34 slew pins
   * - After the ECO's swaps
     - -37.5 ps, 170 slew pins
     - -32.1 ps, 13 slew pins, SLVT 16.6%

Its sign-off run (with the pending rows of run 54) passed crossings and the
clock-pin slew at TT, and kept setup at -32.1 ps on the same gate
(``line_half`` to ``_31239_/ENA``), 13 slew pins up to 355.3 ps (flop
outputs driving long nets), SS hold at -2.2 ps on four scan shift paths and
IR at 3.06% and 1.83%. The gate was still clocked at 237 ps: its registers
(the aligner's rotation selects) launch paths of under 30 ps of setup, so
the leaf balance holds the gate early, while its enable comes from the line
register 100 ps later. The enable path was SLVT throughout. On run 55's
routed database a trial of the ECO's new swaps took the gate to -6.4 ps with
its LVT twin, and the worst path to -11.6 ps once the rotation selects were
LVT registers too.

Run 58: the port buffer band routed on run 53's views
----------------------------------------------------

Run 58 is the flow of run 55 with the band, before the ECO changes, on the
views of run 53. The tree builder's topology came out different with the
band's placement: 4 spread leaves, 12 leaves held early by setup, the
column at 430.4 to 504.5 ps on the trial route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 58
   * - Placed cells (buffers)
     - 21,493 (4,756), every port buffer within 0.46 um of its pin
   * - CTS, SS setup, hold SS / FF
     - -16.6 ps, +4.8 / +2.1 ps
   * - Global route, SS setup, hold SS / FF
     - -9.9 ps, +5.4 / -0.3 ps, no overflow, 24,710 cells
   * - Detailed route
     - 9 passes from 16,280 markers, 0 markers (58 min on 3 threads)
   * - Routed, before the ECO
     - -80.6 ps, SS hold -10.7 ps, 0 slew pins
   * - After the ECO's swaps
     - +3.4 ps, 0 slew pins, SLVT 10.5%, SS hold -10.7 ps

Its sign-off run passed setup, slew, the port buffers and crossings, and
kept SS hold at -10.7 ps on 18 scan shift paths (``u_rob.in_data[214]``
to ``beat_data[184]/SI``) and IR at 2.80% and 1.73%.

Run 56: the partition's grid and bank clock buffers, stopped
------------------------------------------------------------

Run 56 rebuilt the partition from its grid stage with the new M5 pitches
and bank clock buffers. The tree and global route came out as good as run
53's or better:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 53
     - Run 56
   * - Register clock arrivals after the trim, SS
     - 294.1 to 352.3 ps, deviation 12.4 ps
     - 283.1 to 335.5 ps, deviation 9.6 ps
   * - CTS, SS setup, hold SS / FF
     - +5.1 ps, +20.6 / +8.0 ps
     - +5.9 ps, +16.0 / +6.4 ps
   * - Global route, SS setup, hold SS / FF
     - -3.6 ps, +18.6 / +7.9 ps, no overflow
     - +2.4 ps, +14.7 / +8.1 ps, no overflow
   * - Detailed route
     - 0 markers after 33 passes
     - 3 markers from pass 37 to 44, stopped after 2 h 57 min

The detailed route fell as run 53's did to about 50 markers, then more
slowly, and held three markers from pass 37 on while each pass took ten
minutes: two M2 shorts at (73.0, 33.6 um) and an M3 spacing marker against
the VDD strap at x = 73.89 um, just under bank 3's corner. Every marker of
its later passes lay in the corridor's east half (x = 55 to 75 um, y = 5 to
37 um), where the line register's outputs run east and where run 53 also
took its longest, and the 5.17 um pitch puts a strap pair and its via
stacks at x = 73.89 um, where the 5.28 um pitch had none. The run was
stopped, and the partition's grid and bank clock buffers went back to run
53's, so the top of run 59 is built on run 53's views. The bank buffers'
change has not been routed without the grid's, and a grid that keeps the
corridor's strap positions (a pair added at the east edge only) has not
been tried.

Run 59: the top with every change, on run 53's views
----------------------------------------------------

Run 59 is the flow of commit 16e62f9 (run 58's with the ECO's new swaps
and SS hold repair), built from the grid stage on run 53's partition
views. Up to global route it repeated run 58 exactly (the same figures at
every stage), and its detailed route on eight threads took 8 passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 54
     - Run 59
   * - Placed cells (buffers)
     - 19,931 (3,194)
     - 21,493 (4,756), 1,196 of them port buffers
   * - CTS, SS setup, hold SS / FF
     - -26.4 ps, +4.3 / +3.4 ps
     - -16.6 ps, +4.8 / +2.1 ps
   * - Column on the trial route
     - 406.9 to 559.1 ps
     - 430.4 to 504.5 ps
   * - Global route, SS setup, hold SS / FF
     - -23.3 ps, +4.4 / +3.3 ps
     - -9.9 ps, +5.4 / -0.3 ps, no overflow
   * - Detailed route
     - 14 passes from 23,261 markers, 35 min
     - 8 passes from 16,297 markers, 27 min
   * - Routed, before the ECO
     - -92.4 ps, 243 slew pins
     - -85.7 ps, SS hold -12.7 ps, 0 slew pins
   * - After the ECO
     - -37.5 ps, 170 slew pins, SLVT 16.5%
     - +2.0 ps, SS hold +4.0 ps, FF +0.9 ps, 0 slew pins, SLVT 10.6%

The ECO made 1,466 setup swaps and 135 slower twins for hold, and needed
no delay cell, so it routed nothing again.

Run 59's sign-off run ended in SIGNOFF OPEN with 27 checks passed; open
are the IR drop (2.80% VDD at reorder slice 4, 1.73% VSS) and the
partition's own verdict. From its reports::

    setup/func/SS  0.00203 ns, beat_data[139] to line_0_data[27]
    hold/func/SS   0.004022 ns; hold/func/FF 0.000913 ns
    slew/func/SS   0 pins over; worst _20156_/B2 0.3044 ns (at most 0.32)
    port_buffers   0 ports meet logic with no buffer or pad between
    slew/func/TT   57.8 ps (at most 60), u_ahb.core_last_trap_id[1]/CLK
    port_skew/func/SS/core_clk  0.034761 ns (at most 0.04545)
    power total    226.4 mW

The partition's sign-off run was repeated on run 53's database with the
feed points at the 5.248 um pitch: SIGNOFF OPEN with 26 checks passed,
0.58984% VDD at the bank 2 clock buffer and 0.54714% VSS at bank 0 (0.5911%
and 0.54714% with the old points), open with the mutants.

Own checks of run 59 with run 53
--------------------------------

``check-timing`` fails. The core clock's skew over the 16,808 sinks of
both levels is 86.2 ps (426.1 to 512.3 ps, against 130.0 ps in run 54),
inside the 100 ps, and hold passes in every mode at SS and FF. Flat func
setup at SS misses by 136.9 ps on one path the top's sign-off does not
see, since it times the partitions through their model: the reset from the
top's ``core_rst_q`` into partition 3's ``rst_n`` register::

    833.6 v place5034/Y (BUFx4_ASAP7_75t_L)       57.7 fF
   1367.3 v u_partition_3/hold7283/Y (HB4xp67_ASAP7_75t_R)   +533.7
   1430.5 v u_partition_3/rst_n$_DFF_P_/D         required 1293.6

Run 54's top met it with another repair of that net. Clock-path transition
is over 90 ps on 33 tree pins at SS and 6 at TT: the worst two (124.9 and
125.2 ps) are the output net of ``_31236_``, a clock gate of the smallest
drive, and the input of the root buffer it feeds; the inputs of the spread
leaves' driver copies read 101 to 108 ps, since the copies hang far apart
on their parent's net; and the partitions' bank 3 clock buffer input reads
97.7 ps as in run 54. The copies keep every sink's stage count, and so
moved the slow edge from the register pins (57.8 ps at TT now) up to the
copies' inputs.

``check-sim`` passes (21 chains shift at the top, four in the partition,
no unknown control output after reset at either level), and so does
``check-layout`` (52.0% at the top's floorplan, widest plain channel
5.06 um, 3.92:1, SLVT 10.6% in the top's final database). ``make views
RUN=53-59`` rebuilt every hand-off view: LEF against GDS, the netlists and
every SDC pass, and the models stay optimistic (22.6 ps in the partition,
472.8 ps at the top on ``core_rst_n``), so ``check-views`` fails as before.

What was not run: the partition's grid and bank clock buffers of run 56
were not routed to the end, so their IR drop and the bank buffer's input
slew were not measured; no top was built on a new partition; and no
``make signoff`` from a clean checkout was run.
