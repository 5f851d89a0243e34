=====================================================================
Timing models, the partitions' input edges and the top's leaf balance
=====================================================================

Runs 60 to 64 of the table. Run 59's own checks left two misses of flat
timing that the top's sign-off did not see: partition 3's reset input
missed setup by 136.9 ps, and 33 clock-tree pins were over 90 ps at SS.
Both were traced to causes before any run.

The reset input
---------------

The path runs from the top's ``core_rst_q`` through three buffers to the
``core_rst_n`` pins of the four partitions, and then through the
partition's hold delay cell to its reset register. On run 59's database
the net from the last buffer (a BUFx4 driving 57.7 fF) reached partition
3's pin with a 704.8 ps edge and 226.5 ps of wire delay; partitions 2 and 1
read 655.8 and 548.4 ps. The partitions' ``scan_en`` and ``test_mode``
pins read up to 606.4 ps and 64 of partition 0's ``line_in_data`` pins were
over 150 ps. The top's sign-off timed the reset path at +100.1 ps, because
the partition's model gave the reset pin one setup value, 96.8 ps before
the clock, whatever the edge; flat timing of the same path gave -136.9 ps.

The RTL has a reset register for each partition, but synthesis merges the
four with the top's own, since all load the same value. The merge stays;
the top reaches each partition through repeaters.

The models' input checks
------------------------

``write_timing_model`` writes each input's setup and hold as one value,
taken without the SDC's derates and at an ideal input transition. On run
53's partition every input's checks came out 18 to 22 ps optimistic
against flat timing of the same database (setup and hold alike), the 5%
derates on about 260 ps of clock insertion. The view stages now replace
them (``flow/common/model.tcl``, ``scripts/model_checks.py``): each data
input is timed on the routed database with the functional SDC's derates, no
clock uncertainty and a zero input delay against its own clock, at input
transitions of 0, 30, 60 and 90 ps, and the worst slacks of the paths that
the same clock captures in a register or macro become setup and hold
tables over the constrained pin's transition. Every input pin gets
``max_transition`` 90 ps, the end of the tables and the limit that the
specification sets on the clock tree (a tenth of the period).

Probes on run 53's partition and run 59's top (SS, the checks' own
comparison against flat timing of each database; the top's resets left
out):

.. list-table::
   :header-rows: 1

   * - Level
     - Inputs, setup (model over flat, ps)
     - Inputs, hold
     - Outputs, hold
   * - partition, scalar checks
     - +18.2 to +22.6
     - +10.2 to +21.4
     - +11.7 to +20.7
   * - partition, tables
     - +0.1 to +0.6
     - -0.5 to -0.0
     - +11.7 to +20.7
   * - top, scalar checks
     - +9.1 to +39.9
     - +9.2 to +37.7
     - up to +342.4
   * - top, tables
     - +0.1 to +1.1
     - -1.0 to -0.0
     - up to +342.4

The partition's table rises by about 0.33 ps for each ps of input
transition (``core_rst_n`` setup, fall: -75.4 ps at 5 ps, -46.9 ps at
90 ps). The outputs' hold is unchanged: a delay arc has one table, which
holds the latest path, and hold reads it too. The top's resets, bounded by
``set_max_delay -ignore_clock_latency`` from the port, have no input delay;
``write_timing_model`` had turned the bound into a setup arc 472.8 ps
optimistic. The table now times their bounded paths and gives a setup
check against the capturing clock as the period less the slack, which
still cannot hold the bound: 10.9 ps optimistic for ``core_rst_n`` and
1,578 ps pessimistic for ``fabric_rst_n``, whose clock period is 2,500 ps
(run 64's views at SS). The script is checked on a two-input case in
``make ci`` and fails on a table with one transition missing.

With the limit in the model, the top's placement repair buffers the long
nets to the partitions: run 61's placement has 21,741 cells (run 59:
21,493). Its global route showed the partitions' ``part_index`` pins at
131 to 281 ps, because global placement had pulled their tie cells 10 to
250 um away; the placement stage now puts each back below its pin.

Top clock tree
--------------

- Clock gates. Two gates of the smallest drive drove 22 and 30 um of wire
  to their subtree's first buffer (95 and 125 ps at SS in run 59). A gate
  whose output pins span more than 10 um at the tree stage takes the x3
  gate of its flavour (two in runs 61 to 64).
- Spread leaves' copies. Run 61 fed each copy from a copy of the driver's
  parent beside that parent. The copies became the column's latest leaves,
  and the leaf balance delayed the column to them (leaf means up to
  527.4 ps, 593 leaf buffers against 327; the stage then stopped on an
  empty column delay chain). Taken out again, and the chain's absence is
  handled.
- Leaf balance overshoot. In run 63 a few leaf delay buffers added 35 to
  50 ps each, and the latest leaf went from 438.9 to 474.3 ps against a
  target of 423.3 ps; at sign-off the port registers spread 65.1 ps
  (limit 45.5 ps) around their mean, ``u_rob.in_data[87]`` the latest at
  507.8 ps. A delay buffer that takes its leaf more than 10 ps past the
  target is now taken back and its leaf left alone.

Runs
----

Run 60 (partition, not landed). One more M5 strap pair 0.6 um inside the
east core edge with the corridor's straps where they were (run 56 had
moved all of them), bank M5 straps every 1.35 um, and the bank clock
buffers at the banks' clock pins with drivers of their own (run 56's).
Global route: no overflow, setup -7.3 ps at SS, hold +14.9 ps. Its
detailed route converges more slowly than run 53's: 154 markers after 24
passes (run 53: 8 after 24), and it was still running when this record was
written, so the landed flow keeps run 53's grid.

Run 61 (top, on run 53's partition with the new models): placement 21,741
cells, -0.5 ps; the tree stage stopped as above.

Run 62 (run 61 with the parent copies taken out): trial route column 417.3
to 509.1 ps; global route -10.3 ps, no overflow, hold -2.8 ps at FF; the
``part_index`` edges above.

Run 63 (run 62 with the tie cells moved): global route -22.3 ps (three
endpoints), detailed route to 0 markers, ECO -108.8 -> +2.7 ps, hold +9.8
ps at SS and +4.1 ps at FF, no slew pin, SLVT 12.5%. Sign-off: SIGNOFF FAIL,
26 passed; failed clocks (port skew 65.1 ps at SS, seven register clock
pins at 64.5 ps at TT) and record (wire length 316,090 um against the
recorded 302,590 um of run 59); open ir (2.81% / 1.73%) and levels. Own
``check-timing``: flat func setup at SS -3.0 ps on ``cmd_valid`` into
``cmd_ready_q`` (the partition reset path now passes), hold +9.8 ps at SS
and +4.1 ps at FF; skew through the hierarchy 91.3 ps; the top's own tree
pins all within 90 ps, and the only pins over are the partitions' bank
clock pins and bank 3's buffer input (97.7 ps at SS, 90.2 ps at TT), which
run 60 moves.

Run 64 (run 63 with the leaf balance's take-back, commit 07ff047). Views
(``make views RUN=53-64``): LEF against GDS, netlists and every mode's SDC
pass at both levels; the models' inputs agree with flat timing to 0.7 ps
(partition) and 1.3 ps (top) at every corner, the outputs' hold is
optimistic by up to 20.7, 13.8 and 9.7 ps (partition, SS, TT, FF) and
331.0, 222.3 and 160.5 ps (top), and the top's reset checks as above; the
manifest lists 24 views. The tree
stage took back ten delay buffers in its first pass, but later passes still
carried the latest leaf to 458.9 ps (target 423.3 ps), because the leaves
that rose were not the ones delayed in that pass; the column read 437.2 to
510.7 ps on the trial route (run 59: 430.4 to 504.5 ps). Global route
-17.1 ps on one path, no overflow, no slew pin; detailed route to 0
markers in 10 passes; ECO -100.9 -> +2.9 ps, hold +6.8 ps at SS and
+4.1 ps at FF, no slew pin, SLVT 12.6%. Sign-off (recorded): SIGNOFF FAIL,
26 passed; failed clocks: port skew 47.3 ps at SS (29 of 594 port
registers over 45.5 ps, the latest ``u_rob.in_data[119]`` at 489.3 ps
behind three leaf delay buffers) and seven register clock pins at 62.1 ps
at TT, all on one BUFx12 of a gated subtree that drives 13 sinks
(``clkbuf_4_15_0__16149_``); open ir (2.81% / 1.73%) and levels. Mutants
26 of 30 and 17 of 20, coverage 99.44 / 98.90%, power 226.7 mW, wire
length 316,061 um. Worst paths: *Worst paths of transpose_buffer, run 64*.

Own ``check-timing`` on runs 53 and 64: flat func setup at SS -0.3 ps on
``scan_in[14]`` into partition 3's first scan register, through two hold
delay cells of the top's ECO and one of the partition (the functional
budget of a scan input, 364 ps); partition 3's reset input passes; hold
+6.8 ps at SS and +4.1 ps at FF; shift and capture pass; insertion 412.9 to
491.5 ps over 16,808 sinks, skew 78.5 ps; clock-path transition: 20 pins
over at SS and 4 at TT, all in the partitions' bank clocks (bank 3's buffer
input 97.7 ps at SS), none in the top's own tree.

The slow clock pins at TT read from run 64's final database: their buffer
``clkbuf_4_15_0__16149_`` stands at (24.7, 80.5) um and its twelve sinks,
copies of the aligner's rotation selects, span x = 25.3 to 68.9 um and
y = 80.6 to 113.8 um, 77 um from the buffer at the farthest. The spread-leaf
split runs right after the tree builder and cuts only leaves that reach more
than 40 um then; these sinks spread later, in the tree stage's own repair,
and no split follows it.

What is still open from these runs: the top's clock check (a spread-leaf
split after the tree stage's repair for the slow pins; the take-back does
not hold leaves that rise without a buffer of their own, and the late port
registers sit behind three leaf delay buffers), the partition's grid and
bank clock buffers (run 60's route), and the outputs' hold in both models.
