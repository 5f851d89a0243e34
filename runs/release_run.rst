==================================
Release run (runs 76, 77 and 83)
==================================

The release run is ``make signoff`` from a clean checkout of the release
commit, in a build folder that starts empty, on this machine (15 cores,
48 GB). Runs 76 and 77 were the first attempts. Neither finished: the
partition's detailed route from the clean checkout held one marker from
its 32nd pass to its 52nd in run 76 and repeated that route pass for pass
in run 77, and both runs were stopped before the partition's later
stages, so no figure of theirs replaces those of runs 74 and 75. Run 83,
the third attempt, ran to its end in 2 h 5 min and failed (below, *Run
83*).

One step after another
----------------------

The first attempt started from commit 55483ba at 07:45 UTC with
``make THREADS=8 signoff``, whose recipe then ran the partition's build,
the partition's sign-off run, the top's build, the top's sign-off run and
the own checks one after another. From the stage times of runs 53 to 75
(partition: 20 minutes to the detailed route, 2 h 9 min of detailed route,
13 minutes of bank clock stage, 42 minutes of ECO, 10 minutes of final
database and views; top: about 75 minutes to its final database; each
sign-off run 33 to 35 minutes; ``check-timing`` 35 and ``views`` 30
minutes) that order takes about 7 h 30 min. It was stopped at 08:20, in the
partition's detailed route, and the recipe was changed (commit c9f0a96).

Three phases
------------

``make signoff`` now runs in three phases, each a ``make -k`` of its own:

1. the partition to its views, with the top's synthesis beside it
   (``-j 2``);
2. the partition's sign-off run beside the top's build (``-j 2``);
3. the top's sign-off run beside ``check-timing``, ``check-sim``,
   ``check-layout`` and ``views`` (``-j 6``).

Every flow stage keeps ``THREADS`` (8 here), the sign-off runs take
``SIGNOFF_JOBS`` jobs (4) and the checks' timers ``CHECK_THREADS``
threads (2). A stage's hash holds its inputs' content, the tool's version
and its variables, not the thread count, so a phase that runs with other
settings rebuilds nothing. The estimate, on the same stage times, is the
partition's 3 h 35 min, then the top's 75 minutes, then the top's sign-off
run and the checks side by side, about 45 minutes: about 6 h in all, of
which the partition's detailed route alone is 2 h 9 min when it converges
as in run 53. The clean-checkout ``.ci/run`` of c9f0a96 passed (23 min).

Run 76 started from commit c9f0a96 at 08:21 UTC (``make THREADS=8
signoff``, build folder empty). Phase 1 ran as far as the partition's
detailed route:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time
     - Result
   * - partition synthesis, top synthesis beside it
     - 2 min
     - 28,289 logic cells in the partition's netlist, 18,471 in the top's
       (as runs 53 and 66)
   * - scan, floorplan, macros, pins, grid, taps
     - 32 s
     - each stage's hash, from the scan stage's database on, equal to run
       53's
   * - global placement, stitch, placement repair
     - 4 min 25 s
     - 30,782 cells, utilization 49.5%, setup +13.7 ps (as run 53)
   * - clock tree
     - 7 min 25 s
     - register clock arrivals 294.1 to 352.3 ps (as run 53)
   * - global route
     - 4 min 30 s
     - SS setup -3.6 ps, hold +18.6 ps, FF hold +7.9 ps, 33,225 cells (as
       run 53)
   * - detailed route, 8 threads
     - started 08:41; stopped at 12:35 in the 53rd pass (3 h 54 min)
     - 25,387 markers at the first pass; 443 after 10, 37 after 20, 6
       after 24, 4 after 31 and 1 from the 32nd pass to the 52nd, an M3 spacing
       marker between ``net4457`` and a VSS shape at (64.79, 23.74) um

Pass numbers here are the router's, which counts from 0. The stages up to
the global route repeated run 53's figures to the picosecond, but the
clock tree's database was not run 53's (below, *Why runs 53 and 76
differed*). Run 53's detailed route had 8 markers after 24 passes, 1 after
31 and 0 after 33 (2 h 9 min); run 76's went the same way to its 31st
pass and then kept its last marker. The later passes ran on one thread or
two (a pass's processor time about equal to its elapsed time: 5 to 15
minutes a pass from the 11th, and 29 min 41 s for the 51st with its one
marker), since only the few workers around the
markers have work: more threads would not have shortened them. The
markers after the 10th pass stood in the partition's south-east quarter
(x 50 to 80 um, y 10 to 40 um), where the line hop's repeated nets cross
the skew crossbar, the region that the global route's congestion report
names too.

Run 77
------

Run 77 started from commit 472bfa8 (the flow of c9f0a96) at 13:25 UTC in
an empty build folder, ``make THREADS=8 signoff`` as before. Its stages to
the global route gave run 76's figures again, and its detailed route
repeated run 76's pass for pass: 25,387 markers after the first pass and
12,649 after the second, the same counts at every tenth of each pass. A
route that repeats run 76's ends as run 76's did, with one marker from
the 32nd pass on, so run 77 was stopped at 14:05 UTC, 40 minutes after
its start, and the cores went to the trials of *Partition route margin,
runs 78 to 82*.

Why runs 53 and 76 differed
---------------------------

The two runs' stage hashes agree from the scan stage to the clock tree,
so each stage read the same inputs, but the clock tree's database differs
between them (run 53's ``4_cts.odb`` against runs 76's and 77's), and so
do the global route's and the detailed route's. The tree stage makes a
leaf buffer for each bank, and it took the banks in the order of a sorted
list of database objects: such a list sorts by the objects' addresses,
which change from one session to the next. Run 53 made the buffers for
banks 0, 2, 1 and 3, runs 76 and 77 for banks 2, 1, 3 and 0. The buffers
and their nets then stand at different places in the database, and the
router, which is repeatable on one database at one thread count, starts
from a different one. The statement of run 76's record that the route
began on a database whose hash equals run 53's was wrong: the hashes
compared were those of the stages' inputs up to the clock tree, not of
the tree's database. The tree stage of both levels and the bank clock
stage now take banks, macros and nets in name order (commit b3f402d).

Run 83
------

Run 83 started from commit a451b05 at 19:10:39 UTC, ``make THREADS=8
SIGNOFF_FLAGS=--record signoff`` in an empty build folder, with the flow
of runs 78 to 82 and the two tree changes made for their clock misses: the
partition's tree stage takes a register that the tree builder left on a
trunk net onto the nearest leaf below it (commit 4952aab), and the top's
cuts the nets that feed spread-leaf copies in up to three rounds and takes
the column's range on its trial route as the placed range moved by the
median change of its sinks (commit d6d6ada). ``make`` ended at 21:15:48
UTC with exit status 2, after 2 h 5 min.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time
     - Result
   * - partition synthesis to taps, top synthesis beside it
     - about 3 min
     - 28,289 logic cells in the partition, 18,471 in the top
   * - partition placement
     - 2 min 53 s
     - 30,819 cells, setup +4.7 ps (as run 78)
   * - partition clock tree
     - 4 min 34 s
     - ``skew_current[63]`` taken off ``clknet_2_3_0_core_clk_regs`` onto
       ``clknet_leaf_30_core_clk_regs``, 5.7 um from its driver; setup
       +3.2 ps, hold +11.0 ps at SS and +7.9 ps at FF (run 78: -3.9,
       +8.9 and +7.9 ps)
   * - partition global route
     - 3 min 6 s
     - setup -0.7 ps, hold +18.2 and +7.5 ps, 33,264 cells
   * - partition detailed route, 8 threads
     - 38 min 54 s
     - 22,017 markers after the first pass, 61 after 11, 0 after 17 (run
       78: 0 after 17 in 46 min 39 s)
   * - bank clock stage
     - 7 min 16 s
     - bank clock pins 54.3 to 59.3 ps at SS
   * - partition ECO
     - 43 min 49 s
     - setup -18.1 ps, hold +4.9 ps at SS and +6.0 ps at FF, one pin over
       the slew limit at SS (below)
   * - partition final database and views
     - about 10 min
     - views written
   * - partition sign-off, beside the top's placement
     - about 15 min (the phase took 15 min 36 s)
     - SIGNOFF FAIL, 25 passed (below)
   * - top global placement
     - failed within the same phase
     - GPL-0305, the placer diverged (below); the top's later stages, its
       sign-off run and the own checks that need it did not run

The partition's sign-off run failed on two checks. ``slack``: the output
path from ``line_out_data[201]`` to its port at -17.8 ps at SS, the only
endpoint of 858 that misses. ``electrical``: the same path's repeater
input at 573.3 ps at SS (1 pin), and 37 pins at FF, the repeater and 36
crossbar inputs at 320.7 to 333.1 ps. Its other checks passed, ``clocks``
(the trunk register's miss of run 82 is gone; clock skew 74.5 ps, port
skew 37.1 ps) and ``ir`` (0.46%) among them; the mutant bars stayed open
as listed. Both misses came from the ECO:

- The ECO gives every endpoint under 6 ps of hold at FF a hold cell at its
  pin, and routes the changed nets afresh. The scan input of
  ``u_skew.select_data[201]`` sits beside the repeater of
  ``line_out_data[201]``'s line hop net, 32 um east of its buffer, and got
  a cell for margin (its hold was positive). The incremental global route
  of the changed nets ended with congestion (GRT-0115), and the line hop
  net, rerouted, went from 7.3 fF before the ECO to 52.5 fF; the
  repeater's input read 677.8 ps, and two drive steps of the buffer left
  573.3 ps. The ECO now leaves an endpoint that meets hold at FF and whose
  net spans more than 20 um without a margin cell (commit 669b1f2).
- The ECO's slew passes judged SS alone. The 36 crossbar pins over at FF
  are the loads of drivers that its first pass had swapped to SLVT for
  SS. The passes now act on the pins over the limit at SS or FF (commit
  41debda).

The top's global placement read the partition's new timing model and
diverged: its overflow fell to 0.221 at iteration 330 and then rose while
the wire length grew tenfold, until the step length became infinite. Runs
75 and 81, and the top of run 85 on run 82's views, placed with the same
script and settings in 426 iterations, with the overflow at 0.193 at
their second timing-driven pass. A trial with the target density raised
from 0.65 to 0.74 on run 83's views diverged the same way, so the target
density is not the cause, and that change was not kept. The place where
the two partition views differ is the path above, 18 ps later at the
line hop's output; the top placed on the views of run 84, which the ECO
fixes rebuilt, is below.

After run 83: runs 84 to 87
---------------------------

These runs went stage by stage from copies of run 83's build folder, not
as one ``make signoff``.

Run 84 (commit 41debda) is run 83's partition from its bank clock stage's
database through the two ECO fixes, the final database, the views and the
sign-off run (``-j 4 --record``). The ECO left 20 endpoints on nets over
20 um without a margin cell (hold 0.2 to 5.6 ps at FF, most of them
crossbar select registers on the line hop's nets) and gave 40 others
their cells; its third slew pass gave the 76 far loads of one crossbar
BUFx24 a buffer of their own. It ended at setup +5.2 ps, hold +4.9 ps at
SS and +0.0 ps at FF, SLVT 11.7%, and no pin over the slew limit at SS
or FF. The sign-off run ends in SIGNOFF OPEN with 27 checks passed; the
only open check is the mutant bars (24 of 30, 13 of 20, as listed).
Setup +5.2 ps, hold +4.9 ps at SS and +0.021 ps at FF (``skew_chunk[3]``
to ``u_skew.select_chunk[1][3]``, an endpoint whose net spans more than
20 um), 0 slew pins, clock skew 74.4 ps, port skew 37.0 ps, IR drop 0.46%,
power 39.9 mW at SS (24.5 mW in the banks), 33,308 cells. The worst paths
are in *Worst paths of transpose_partition, run 84*.

Run 85 is the top on run 82's views (the views that run 81 read) with
the tree stage of commit d6d6ada, to test the fed-net cuts: its placement
repeated run 81's (426 iterations, the same target densities), the tree
stage cut ``clknet_0__16068_`` a second time (78.0 ps at its worst load
on the placement estimate, four of its six loads onto a copy) and
``clknet_0__16145_`` (68.2 ps), the trial route moved the column by a
median of 9.1 ps with 7 of 3,276 sinks more than 15 ps later than that,
and the column head kept +0 delay cells. It was stopped in its detailed
route when run 84's views were ready.

Run 86 is the top on run 84's views with a451b05's placement: the placer
diverged as in run 83 (the same target density after the first
timing-driven pass, 0.7021248), so the path that run 84 mended was not
the cause. In runs 75 and 81 the overflow also rose at about iteration
340 (0.219 to 0.236) and came back; in runs 83 and 86 it kept rising. Two
trials on run 84's views, each of global placement alone: the timing
nets' weight held to 1.5 (placed at iteration 442, 3.04e5 um of wire)
and the density penalty's growth held to 3% an iteration instead of 5%
(``-max_phi_coef 1.03``: the overflow fell without a rise, placed at
iteration 668 with 2.02e5 um; run 81: 2.53e5 um). The second was kept
(commit c69cee9).

Run 87 is the top on run 84's views with commit c69cee9, ``make
THREADS=8 final-transpose_buffer`` from the top's taps, then ``make -k -j
6 THREADS=2 SIGNOFF_FLAGS=--record signoff-transpose_buffer check-timing
check-sim check-layout views`` as the release run's third phase, with run
84's sign-off report for the levels check:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time
     - Result
   * - global placement, stitch, repair
     - 2 min 14 s
     - 21,664 cells, setup +0.4 ps
   * - clock tree
     - 3 min 37 s
     - leaves 342.2 to 439.1 ps before the column head (run 81: 353.3
       to 422.4 ps), 8 held early by setup; one fed-net cut; column 407.6
       to 512.5 ps; setup -13.9 ps, hold +10.3 and -1.2 ps
   * - global route
     - 3 min 44 s
     - setup +2.9 ps, hold +10.3 and +1.4 ps, 24,163 cells
   * - detailed route, 8 threads
     - 17 min 21 s
     - 13,112 markers after the first pass, 0 after 5
   * - ECO, final database
     - 3 min 2 s
     - setup +5.7 ps, hold +12.5 and +4.0 ps, 0 slew pins, SLVT 5.5%

The top's sign-off run fails on ``clocks``: port skew 47.8 ps against
45.5 ps at SS, ``u_fault.f3_carry[9]`` at 528.4 ps against a mean of
480.6 ps; it ends in SIGNOFF FAIL with 26 checks passed. Setup (+5.7
ps), hold (+12.5 ps at SS, +4.0 ps at FF), slew, routing, DRC, LVS,
gate-level runs, crossings, rtl and the mutants (26 of 30, 17 of 20)
pass; ir (2.76% VDD, 1.72% VSS) and levels are open as listed; power
225.2 mW at SS. ``check-timing`` on
runs 84 and 87: flat timing passes in every mode at SS and FF (func SS
setup +5.2 ps, hold +9.8 ps; FF hold +0.0 ps, the partition's
``u_skew.select_chunk[1][3]``), the clock-path transition passes at every
pin, mode and corner (worst 68.2 ps at SS, at a partition's bank clock
buffer; runs 78 and 81 had five top pins at up to 96.1 ps), and the skew
over both levels' 16,808 sinks fails at 127.3 ps against 100 ps (401.2
ps at a partition's bank clock pin to 528.5 ps at ``u_fault.f3_carry[7]``).
``check-sim`` and ``check-layout`` pass, and every item of
``check-views`` passes (models within -1.4 to +1.5 ps of flat timing).

Run 88 is run 87 from its clock tree on, with the leaf balance's
take-back judged at every leaf: a leaf more than 10 ps past the target
gives back the nearest buffer of that pass on its way to the root (commit
d93e025). One buffer was taken back in the second pass, and the leaves
ended at 342.2 to 415.9 ps (run 87: 439.1 ps); the column head took five
delay cells (run 87: four), and the detailed route reached 0 markers after
8 passes (18 minutes). A sign-off run of ``slack``, ``clocks`` and
``electrical`` alone (``--only``) passes all three: setup +2.1 ps, hold
+9.9 ps at SS and +4.0 ps at FF, port skew 29.6 ps (run 87: 47.8 ps).
``check-timing`` on runs 84 and 88: flat timing passes (func SS +2.1 ps;
FF hold +0.0 ps), the clock-path transition at func SS reads 76.7 ps at
most, and the skew over both levels fails at 130.5 ps (402.8 ps at a
partition's bank clock pin to 533.2 ps at ``in_tag[3]``): the column,
about 80 ps wide and centred by its head delay on the partitions' mean,
still reaches past the partitions' earliest sinks by more than 100 ps.
The other sign-off checks were not run on run 88.

What it leaves open
-------------------

- The release run has not passed. Runs 76 and 77 were stopped in the
  partition's detailed route; run 83 ran to its end in 2 h 5 min and
  failed on the partition's ECO and the top's placement, which runs 84 to
  87 mended. On the stage times of runs 83, 84 and 87 a release run at
  head takes about 2 h 30 min.
- The top's clock at head: run 87's column spreads over 105 ps before its
  head delay, and the skew over both levels (127.3 ps) and the port skew
  (47.8 ps) fail. The tree stage's leaf balance held eight leaves early
  for setup (the earliest, clock gate ``_31239_``, at 342.2 ps by -2.3 ps
  of setup). A trial of the tree stage on run 87's placement that prints
  the latest leaves after the balance found the latest, 439.1 ps against
  the target of 408.7 ps, to be registers that one pass had moved onto a
  delay buffer of their own below ``clkbuf_leaf_93_core_clk_regs``
  (``clkdelay_leaf8238``) and that two later delay buffers ahead of
  ``clkbuf_leaf_93_core_clk_regs``, added for its other sinks, moved
  again: the take-back rule judged each delay buffer against the leaf it
  was added for, not every leaf below it. With the rule judged at every
  leaf (run 88) the port skew passes (29.6 ps), and the skew over both
  levels still fails (130.5 ps). Runs 75 and 81 had met both limits on
  other placements.
- Runs 84 to 87 ran stage by stage from copies of run 83's build folder,
  so their figures are not a release run's.
