==============================
Release run (runs 76 and 77)
==============================

The release run is ``make signoff`` from a clean checkout of the release
commit, in a build folder that starts empty, on this machine (15 cores,
48 GB). Runs 76 and 77 were the first attempts. Neither finished: the
partition's detailed route from the clean checkout held one marker from
its 32nd pass to its 52nd in run 76 and repeated that route pass for pass
in run 77, and both runs were stopped before the partition's later
stages, so no figure of theirs replaces those of runs 74 and 75.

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

What it leaves open
-------------------

- The release run has not been made. A release run needs about 6 h on
  this machine with the partition's detailed route converging as in run
  53, and about 3 h 40 min on the stage times of runs 78 and 81; with a
  route that needs 40 passes or more it no longer fits a session with its
  record. Run 76 was stopped at 12:35 UTC, 4 h 14 min after its start, so
  that the session's work could land, and run 77 at 14:05 UTC.
- Runs 53 and 76 started their detailed routes from different databases
  (the tree stage's bank order), and runs 76 and 77, from one database at
  one thread count, routed alike. The flow now takes the banks in name
  order, so that their order no longer changes from one session to the
  next; whether a release run then repeats its run's route pass for pass
  is for that run to show.
- The partition's detailed route had no margin in the corridor's east
  half. *Partition route margin, runs 78 to 82* traces it and gives the
  flow's placement screen and grid that followed (run 78: 0 markers after
  17 passes in 47 minutes).
