============================================================
Clock-path transition: the top's fed net and the bank clocks
============================================================

Runs 70 to 75 of the table. After run 66 the own ``check-timing`` failed
only on the clock-path transition (90 ps, specification, section Clock
tree): 23 tree pins over the limit at SS, 20 of them in the bank clocks of
run 53's partitions and 3 at the top. Each group was traced to a cause
before a run.

The top's fed net (run 71)
--------------------------

The three top pins were the inputs of ``clkbuf_2_1_0__16068_`` and two of
its spread copies, on ``clknet_0__16068_``, the root net of the AHB's gated
clock. The spread-leaf split hangs its copies on their driver's input net,
and that net then fed nine BUFx12 over 53 by 103 um from one BUFx12 at
(25.3, 62.2) um: four loads 20 to 51 um south of the driver, five 42 to
52 um north. The tree stage's placement estimate read 86.2 ps at its worst
load and 77.2 ps at the pin that read 100.8 ps routed.

The tree stage now cuts such a net in two: a net that feeds spread-leaf
copies and whose estimate passes the clock-path limit less 25 ps is cut at
its driver across the longer side of its loads, and the loads south or
west of the driver go onto a copy of the driver beside it, on its input,
so that no sink gets a stage more. A probe on run 66's tree database put
the north loads at 63.6 to 67.2 ps and the south ones at 43.2 to 55.0 ps
on the estimate, with arrivals within 3 ps of before. Only
``clknet_0__16068_`` qualifies on run 53's views; the next fed net reads
59.1 ps.

Run 71 (commit 9566470, run 66's flow with this cut, on run 53's partition): one net
cut (4 of 9 loads on ``clkbuf_0__16068__half``); the rest of the tree as in
run 66. Global route -29.1 ps without overflow (run 66: -15.7 ps), on
``u_cmd.stage1_nf[1]`` to ``u_cmd.stage2_units[12]``; detailed route to 0
markers in 9 passes (26 min on 8 threads); ECO -83.7 to +0.7 ps, hold
+8.6 ps at SS and +4.1 ps at FF, 0 slew pins, SLVT 13.2%.

Own checks on runs 53 and 71 (``make check-timing``, ``check-sim``,
``check-layout``): flat timing passes every mode at SS and FF (func SS
setup +0.7 ps, hold +8.6 ps at SS and +4.1 ps at FF); the core clock
reaches its 16,808 sinks at 421.0 to 491.5 ps, skew 70.5 ps (run 66:
74.1 ps). The clock-path transition fails on 20 pins at SS, all of them the
partitions' bank clocks (97.7 ps at bank 3's buffer input); none at the
top. Scan shift and reset simulations and the layout checks pass.

The bank clocks on the routed partition (run 70)
------------------------------------------------

On run 53's tree each bank's BUFx12 leaf buffer stands beside the nearest
ungated leaf and hangs, with the tree's four second-level buffers, on the
root net ``clknet_0_core_clk_regs``, which spans 12 to 73 um by 33 to
92 um from its driver at (34.2, 50.2) um. Bank 3's buffer input read
97.7 ps at SS, and its output and bank 0's (18 to 32 um to the banks'
clock pins, 50 fF of pins) 93.2 to 96.0 ps. On run 53's extracted wires a
probe gave:

- the root driver alone as BUFx24: bank 3's input 88.5 ps, the bank pins
  unchanged (the net is wire-bound);
- the bank buffers of banks 0 and 3 as BUFx24 on their routed wires: their
  pins 81.1 to 84.3 ps, but their inputs 96.2 to 106.4 ps from the added
  load on the root net;
- their SLVT twins (same footprint, wires kept): pins 88.7 to 91.7 ps.

Run 70 was a stage of its own between the detailed route and the ECO, on
run 53's routed database (branch, commit 2e6132c, not landed): a bank
buffer whose pins are over the limit takes BUFx24, and it gets a driver of
its own, a copy of the root driver beside it on that driver's input. Banks
0 and 3 qualified. Their inputs fell to 38.9 and 44.0 ps, but their output
nets, legalized and routed again, came out worse: bank 0's pins read
109.0 ps (its new route jogged along M2 and M3 beside the bank, 1,108 ohm
of resistors in its extraction against 788 ohm) and bank 3's 92.6 ps. A copy with twice the width and
spacing on those nets gave 72.8 ps at bank 0 and 99.3 ps at bank 3 (its
32 um route down to the bank on M4 and M5 with seven via jogs). The IR
check (``signoff run --only ir`` on that database) read 0.586% VDD at bank
2's buffer and 0.547% VSS at bank 0, as run 53 (0.59% and 0.55%): the
larger buffers and the two drivers beside the root driver do not move the
drop. A first form of the stage ran the ECO's own route in the same
session after this one, and that route began at 18,657 markers and fell
only to 5,816 after three passes; it was stopped, and the stage runs as a
session of its own.

The buffers' nets are therefore built before the route: run 72 (commit 309aefd, a branch)
puts every bank's leaf buffer in as BUFx24 at run 53's place, with a copy
of its source driver beside that driver, in the partition's tree stage.
Its tree stage and global route read +3.4 ps without overflow (run 53:
-3.6 ps), hold +17.1 ps at SS and +7.9 ps at FF. Its detailed route did not
converge: 120 markers after 17 passes, 937 after the 18th, then 190 after
24 passes in 3 h 17 min on 6 threads, the last passes taking 20 to 35 min
each, against run 53's 11 markers at pass 24 and 0 after 33. It was
stopped, so neither its bank clock transitions nor its IR drop were
measured. The markers were not located (the router writes its report only
at the end); the four BUFx24 and their four drivers beside the root driver
are the only placement change from run 53's tree.

The top's port-skew margin (run 73)
-----------------------------------

Run 71 passed the sign-off's port skew by 0.24 ps (45.21 ps against
45.45 ps at SS, ``u_rob.in_data[119]`` at 488.5 ps). Those port registers
sit on leaves below ``clkbuf_4_3_0_core_clk_regs``, which drives one
register besides its leaves: the leaf balance put three delay buffers
ahead of it for that register, and its leaves went along. Commit 76a3ed8
makes the leaf balance delay only the registers of a buffer that also
drives other tree buffers; a tree stage on run 66's placement then put the
leaves at 396.8 to 445.1 ps on the estimate (396.1 to 458.9 ps before).
Run 69 had the same change together with the partition's models for hold
read in the top's own flow, and failed on slew and flat setup; run 73 has
this change alone.

Run 73 (commit 76a3ed8, on run 53's partition): 24,949 cells at global
route, -11.6 ps without overflow (run 71: -29.1 ps); detailed route to 0
markers in 10 passes (32 min on 8 threads); ECO -101.8 to +3.9 ps, hold
+10.6 ps at SS and +4.0 ps at FF, 0 slew pins, SLVT 13.8%. Its sign-off run
(``--record``) ends in SIGNOFF OPEN with 27 checks passed (the record item
does not apply to a run that writes the record); open are the IR drop
(2.81% VDD, 1.74% VSS, as run 71) and the partition's verdict. Port skew
40.22 ps at SS (``u_rob.in_data[14]``, 5.2 ps inside the limit), clock
pins at most 38.3 ps at TT, power 226.8 mW, mutants 26 of 30 and 17 of 20.

Own checks on runs 53 and 73: flat timing passes every mode at SS and FF
(func SS setup +0.3 ps, hold +12.4 ps at SS and +4.0 ps at FF); the core
clock reaches its 16,808 sinks at 420.9 to 491.3 ps, skew 70.4 ps; the
clock-path transition fails on the same 20 bank clock pins of the
partitions at SS (97.7 ps) and none at the top. Scan shift and reset
simulations and the layout checks pass.

The bank buffers beside the banks' pins, on the core grid (run 74)
------------------------------------------------------------------

Runs 67, 70 and 72 left two causes apart. The bank pins' transition is set
by the wire from the buffer to the pins (about 790 ohm in run 53's
extraction of bank 0's net, 18 to 32 um, into 50 fF of pins), not by the
buffer's drive; and run 67's buffers beside the pins raised the IR drop
because they stood at the edge of a bank's grid halo: the halo rows have
no vias from the M2 rails to M5 (the bank grid connects only M4 to M5 and
M5 to M6), so those rails are fed from the halo's edge. In run 67's IR
map the worst VDD node was bank 2's new buffer at (56.5, 68.9) um, 5.66 mV,
and in run 53's the buffers of banks 1 and 2 side by side at (36.2,
72.6) um, 3.69 mV.

Run 74 (branch, commit 31ba16d) is a stage of its own, ``5_2_clock``,
between the detailed route and the ECO, on run 53's routed database. Each
bank buffer moves beside its bank's clock pins, onto the nearest core VDD
M5 strap that spans the pins' height outside every bank (x = 12.13, 33.25,
59.65 and 75.49 um, 2.7 to 6.3 um from the pins), and is legalized there
with every other cell locked. A buffer whose input read over the clock-path
limit less 15 ps gets a driver of its own, a copy of the root driver beside
it on its input: banks 0, 2 and 3 (89.5, 75.3 and 91.8 ps before). The
nine touched nets are routed again in the stage's own session (0 markers
after its route, 13 min in all on 6 threads). The ECO stage follows as
before and reads the stage's database.

At SS on the stage's extraction the bank pins read 50.4 to 60.5 ps (run
53: 57.1 to 96.0 ps) and the buffer inputs 21.2 to 33.0 ps (77.1 to
97.7 ps); the banks are clocked 292.0 to 301.7 ps after the partition's
pin (run 53: 323.5 to 350.7 ps). The IR check on the stage's database
(``signoff run --only ir -D stage=5_2_clock``) read 0.538% VDD and 0.547%
VSS, both at bank 0 itself (run 53: 0.586% at bank 2's buffer and
0.547%); no bank buffer is among the worst nodes any more.

The ECO then took setup from -100.8 to +4.1 ps (run 53: -100.4 to
+3.7 ps), hold +9.9 ps at SS and +6.3 ps at FF, 0 slew pins, SLVT 11.5%,
33,238 cells; its route reached 0 markers after 8 passes (42 min in all).
Sign-off (``--record``): SIGNOFF OPEN with 26 checks passed, open the
mutants (24 of 30, 13 of 20, as run 53) and the IR drop (0.538% VDD,
0.547% VSS at bank 0). Port skew 17.2 ps, clock skew 53.8 ps (run 53:
62.9 ps), clock pins at most 36.0 ps at TT, power 39.7 mW.

The top on run 74's views (run 75)
----------------------------------

Run 75 is the top's flow of run 73 on run 74's views. The partition's
abstract is unchanged; its timing models changed, so the top was placed
again (24,935 cells at global route). Global route -5.2 ps without
overflow (run 73: -11.6 ps); detailed route to 0 markers in 10 passes
(36 min on 8 threads). Its first ECO took setup from -84.7 to +0.2 ps,
hold +10.4 ps at SS and +3.5 ps at FF, 0 slew pins, SLVT 14.1%; that
database signed off OPEN with 27 checks passed (ir, levels), port skew
36.9 ps, clock pins at most 33.3 ps at TT.

Own checks on runs 74 and 75, first ECO: the clock-path transition passes
at every corner and mode for the first time, worst 75.5 ps at SS (a leaf
buffer's input in partition 0), 70.4 ps at TT and 69.7 ps at FF; the core
clock reaches its 16,808 sinks at 418.9 to 478.2 ps, skew 59.4 ps (run 73:
70.4 ps). Flat setup failed in func at SS, -4.0 ps (TNS -6.7 ps), on
``scan_in[2]`` into partition 0's first scan register, a path that the
top's sign-off timed at +2.9 ps. The port budgets count from the mean
clock arrival (``at_mean_arrival``), and flat timing takes that mean over
both levels' sinks: its reference pin arrived at 482.2 ps, the top's own
at 472.1 ps. The top's ECO now repairs paths from the inputs to 14 ps
instead of 2 ps (commit 271e9ab); nine input paths qualified, and their
cells took SLVT twins (2,205 swaps in all, SLVT still 14.1%).

The weak-tap fault of ``check-timing`` (a trunk tap cut to BUFx2) read
71.0 ps at TT with the LVT buffer, under the limit: it had been seen to
fail only because the bank clock pins were over the limit in every earlier
run. The fault is now an RVT BUFx2 judged at SS, which fails on its own
(96.8 ps at partition 0's clock input).
