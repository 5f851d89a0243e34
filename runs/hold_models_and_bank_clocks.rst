===================================================================
Models for hold, spread-leaf drivers and the banks' clock buffers
===================================================================

Runs 65 to 69 of the table. Run 64 left the top's sign-off failing its
clock check by 1.9 ps of port skew and 2.1 ps of clock-pin slew at TT, the
own ``check-timing`` failing on 20 clock pins of the partitions' banks over
90 ps at SS, and ``check-views`` failing on the models' outputs' hold and
the top's reset checks. Each was traced to a cause before a run.

Spread leaves of the top's tree
-------------------------------

The seven slow pins of run 64 sat behind ``clkbuf_4_15_0__16149_``, a leaf
buffer of a gated subtree. Its twelve sinks, copies of the aligner's select
registers, lay within 16 by 5 um, 76 um from the buffer: the tree stage's
own repair had moved them after the spread-leaf split, which then found
one group and left it. The split now moves a leaf's driver to the centre
of its sinks when they form one group out of reach (40 um), instead of
leaving it.

Run 65, a trial on a branch, built the top with that change on run 53's
partition: six drivers moved, global route -24.6 ps without overflow,
detailed route to 0 markers, ECO +4.2 ps, hold +12.3 ps at SS and +4.0 ps
at FF. Its clock check alone (``signoff run --only clocks``) passed the port
skew and the aligner's pins, but two pins of the AHB's trap registers read
66.7 ps at TT. Their leaf (``clknet_2_0_0__16068_``) had six sinks in three
groups; the split gave two groups copies of the driver and kept the third
on it, but that group sat 72 um north of the buffer. The driver now also
moves to the group that stays on it when that group is out of reach.

Run 66 (commit fdb07d6, on run 53's partition) moved seven drivers, one of
them the trap registers' leaf (92.6 um). Global route -15.7 ps without
overflow, hold +12.6 ps at SS and +2.1 ps at FF; detailed route to 0
markers in 7 passes (26 min on 8 threads); ECO -89.2 to +3.8 ps, hold
+12.2 ps at SS and +4.0 ps at FF, 0 slew pins, SLVT 13.8%. Its sign-off run
(``--record``) ends in SIGNOFF OPEN, 27 passed; open ir (2.81% and 1.74%)
and levels. The clock check passes: clock pins at most 38.3 ps at TT, port
skew 45.42 ps against 45.45 ps at SS (``u_rob.in_data[119]`` at 485.6 ps,
mean 440.2 ps). That margin is 0.03 ps. The latest port registers sit on
the leaves below ``clkbuf_4_3_0_core_clk_regs``, behind three of the leaf
balance's delay buffers ahead of that buffer; on the tree stage's placement
estimate those leaves end about 74 ps after the mean register arrival
(432.4 ps). Run 69 below took that up.

The banks' clock buffers
------------------------

Each bank's leaf buffer stood beside the nearest ungated leaf and hung on
one root net with the other three; on run 53's tree that put bank 3's
buffer input and the clock pins of banks 0 and 3 at 93.2 to 97.7 ps at SS
in flat timing (limit 90 ps). Runs 56 and 60 moved the buffers to the
banks' clock pins, each with its own driver beside the source net's driver,
together with grid changes, and both detailed routes stalled. On run 60's
placed tree the bank clock pins read 49 to 51 ps at SS on the placement
estimate (run 53: 54 to 118 ps). Run 67 takes the buffers alone, on run
53's grid.

Run 67 (partition, commit 1f9b9e8): global route +5.2 ps without overflow
(run 53: -3.6 ps), hold +13.2 ps at SS and +5.1 ps at FF; detailed route to
0 markers after 19 passes in 74 min on 6 threads (run 53: 33 passes, 2 h 9
min on 8 threads).

Models for hold
---------------

A ``write_timing_model`` output arc has one delay table, from the latest
path, and the level above takes it for hold as well: on runs 53 and 64 the
outputs' hold was 20.7 ps (partition) and 331.0 ps (top, ``ahb_hrdata``)
optimistic at SS. A second arc of the same type between the same pins in
the same library does not help: with the earliest delays written as a
second ``rising_edge`` arc, the timer gave both arcs the first arc's delays
(a probe on the partition's model, in either order). The view stage now
writes a second library for each corner, the model for hold
(``<level>_<corner>_min.lib``), with the same input checks and every
clocked output arc holding the earliest clock-to-output of that output at
each load of the model's table, timed on the routed database without the
derates as ``write_timing_model`` writes its arcs. It is read with
``read_liberty -min`` beside the model; the top's view stage and
``check-views`` read the partition's pair. Run 69 also had the top's own
flow read it (below); the landed flow does not.

The top's resets are bounded by ``set_max_delay -ignore_clock_latency``
from the port, which the model carries as a setup check against the clock
that captures the reset. That check was written as the period less the
slack: 10.9 ps optimistic for ``core_rst_n`` and 1,578 ps pessimistic for
``fabric_rst_n`` (2,500 ps period, 900 ps bound). It is now the bound less
the slack. A first form still read 19.9 and 22.1 ps optimistic: the
reset's worst path (42.2 ps) ends at a NAND gate of the reset logic, an end
without a clock, which the table left out; ends without a clock now count
for a bounded input.

On run 53's partition and run 64's top at SS, with these libraries, the
models agree with flat timing of their own databases within -1.1 to
+1.0 ps (partition) and -1.2 to +1.3 ps (top) at every port check.

Own checks of run 66
--------------------

On run 66 with run 53's partition (``make check-timing``, ``check-sim``
and ``check-layout`` from run 66's checkout): flat timing passes in every
mode at SS and FF (func SS setup +2.6 ps, hold +12.2 ps at SS and +4.0 ps
at FF); run 64's -0.3 ps on ``scan_in[14]`` is gone. The core clock
reaches its 16,808 sinks at 417.1 to 491.2 ps, skew 74.1 ps. The
clock-path transition fails on 23 pins at SS and 4 at TT: the 20 bank
clock pins of run 53's partitions as before, and three new ones at the
top, on the input net of ``clkbuf_2_1_0__16068_`` and two of its copies
(91.8 to 100.8 ps). That net feeds the AHB trap registers' split leaves;
moving one of its drivers 72 um north to the group that it kept
lengthened it. Scan shift and reset simulations and the layout checks
pass. The views were not rebuilt on run 66.

Run 67, the partition with the banks' clock buffers
---------------------------------------------------

Its first ECO pass left five pins over the Liberty's 320 ps after its own
route: a crossbar select flop already sized to SDFHx3 drove 385.2 ps, and
an SLVT OR4x1 337.6 ps. A third slew pass was added to the ECO: a driver
still over the limit with no threshold twin left takes the next drive of
its kind and threshold, or, at the largest drive, gives its loads more than
15 um away a buffer at their centre, and its nets are routed again. With
it the ECO ended at +7.3 ps (-74.7 ps before), hold +14.7 ps at SS and
+6.0 ps at FF, 0 slew pins, SLVT 12.0%; the flop went to SDFHx4 with four
loads on a buffer, the OR4 to OR4x2 with two.

Its sign-off run ends in SIGNOFF OPEN with 26 checks passed, as run 53's:
setup +7.3 ps, hold +6.0 ps at FF, port skew 28.4 ps, slew 0 pins, gate
level 24 of 24, power 39.9 mW. Open are the mutants (24 of 30, 13 of 20)
and the IR drop, which rose from 0.59% to 0.90% VDD, at bank 2's new clock
buffer (56.5, 68.9 um), and from 0.55% to 0.86% VSS, at bank 3's (79.2,
68.6 um): the worst spots are now the new BUFx12 leaf buffers beside the
banks' clock pins. The drop by layer at those spots was not traced. The
move takes the bank clock pins under 90 ps but raises the partition's IR
drop further over its 0.5% share, so the flow keeps run 53's tree and ECO,
and run 67's changes stay on a branch for a trial with the grid under
those buffers.

Run 68, the top on run 67's views, redid its placement, since the
partition's model changed: 22,767 cells placed (run 66: 21,741), 40
spread leaves split with 112 copies (run 66: 7 and 21), and a column of
414.7 to 518.4 ps after the tree (run 66: 416.2 to 479.3 ps). Global
route: -27.2 ps without overflow, FF hold -4.4 ps. It was stopped there
when the partition was set back to run 53.

Run 69, the top reading the models for hold
-------------------------------------------

Run 69 built the top on run 53's partition, whose views were written again
with the models for hold (its main models came out byte for byte as
before, so the top's placement of run 66 was kept), with two flow changes:
the top's own stages read the partition's models for hold beside its
models, and the leaf balance delayed only the registers of a leaf buffer
that also drives other tree buffers. In run 66 the balance had put three
delay buffers ahead of ``clkbuf_4_3_0_core_clk_regs``, which drives one
register besides its leaves, and its leaves went along (about 74 ps after
the mean register arrival on the tree stage's estimate).

Tree: leaves balanced to 396.8 to 445.1 ps (run 66: 396.1 to 458.9 ps),
none taken back. Global route -8.7 ps without overflow, hold +12.2 ps at SS
and +3.1 ps at FF; detailed route to 0 markers in 9 passes (30 min); ECO
-91.9 to +3.8 ps, hold +11.6 ps at SS and +4.0 ps at FF, SLVT 13.6%. Its
sign-off run ends in SIGNOFF FAIL, 26 passed: the port skew fell to 37.0 ps
(run 66: 45.4 ps), clock pins at most 36.4 ps at TT, but the slew check
fails on six pins at 333.7 ps against 320 ps at SS, the loads of two
beat registers (``beat_data[94]`` and ``beat_data[102]``, SDFHx1) about
80 um north of them, which the top's ECO, taking no new footprint, cannot
size or buffer (a flop has no SLVT twin). Flat timing with run 53 fails func setup at
SS by 3.4 ps, and 4 pins of the top's tree are over 90 ps (up to 92.3 ps,
on the AHB leaves' split nets) besides the partitions' 20. The views of
runs 53 and 69 pass every Liberty check at every corner (within -1.2 to
+1.1 ps). Since the flow that made run 66 is the one that signs off OPEN,
the landed flow keeps run 66's top stages, and run 69's two changes stay
on a branch with this record.

Views of runs 53 and 66
-----------------------

``make views RUN=53-66`` on run 66's checkout with the landed view stage:
30 views in the manifest (the six models for hold added). Every check of
``check-views`` passes: LEF against GDS and netlist against the database at
both levels, every mode's SDC read back, and each model, read with its
model for hold, within -1.2 to +1.0 ps (partition) and -1.4 to +1.5 ps
(top) of flat timing at every port check and corner. The Liberty fault
case had stopped before its check since the input checks became tables
(views of runs 53 and 64): it looked for a scalar setup arc and for the
clock flag right after the pin's direction. It now shortens the first
setup table by 100 ps and finds the flag among the pin's attributes; the
check then fails on it as it must (no clock flag; 100.1 ps optimistic).
