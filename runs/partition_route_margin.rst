=========================================
Partition route margin, runs 78 to 82
=========================================

Runs 76 and 77 (*Release run*) stopped in the partition's detailed route,
which had converged in run 53 from the same placed database after 33
passes and 2 h 9 min. This record traces why the two routes differed and
why the route had no margin, and gives the trials that followed. Scripts
for the measurements below are not part of the flow; they read the
databases named with each figure.

The east half of the corridor
-----------------------------

The markers that the detailed route cleared last stood in the corridor's
east half in every run (x 50 to 80 um, y 10 to 40 um). The global route's
guides of run 53's global route database, summed by layer over boxes of
the corridor's halves and the pin channels (a guide covers whole gcells,
so the figures are high against the tracks but compare region with
region):

.. list-table:: Guides against tracks, run 53's global route
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
   * - corridor, east half (x 50 to 83 um)
     - 97%
     - 90%
     - 90%
     - 62%
     - 64%
   * - corridor, west half (x 8 to 41 um)
     - 62%
     - 44%
     - 57%
     - 11%
     - 25%
   * - pin channel between banks 2 and 3
     - 77%
     - 80%
     - 59%
     - 61%
     - 38%

The east half has the lower cell density (41.7% of its area against
51.0% in the west half after global placement), so the load is wire, not
cells. Of the nets with M4 or M5 guides in the east half, the longest are
the crossbar's select-data nets: 368 of the 512 ``u_skew.select_data``
registers sat at x 70 to 90 um, each feeding about 15 mux cells spread
over 30 by 40 um (x 40 to 80, y 5 to 55 um) through a placement buffer
beside it. Global placement put the registers anywhere along their line
nets, which run from the line register at the west edge to the east port
buffers, and the mux cells where the crossbar's outputs meet.

Screens at placement
--------------------

A density screen over the east half (between the repeater column and the
east port buffer column, the corridor's height) for global placement
only, judged at the placed global route (``4_groute``, all layers at 25%
adjustment, the same netlist and floorplan as run 53):

.. list-table:: Placed global route of run 53's netlist
   :header-rows: 1

   * - Screen
     - East half M2/M3/M4
     - West half M2/M3/M4
     - Overflow
     - Cell density east / west
     - Placed setup
   * - none (run 53's placement)
     - 107 / 97 / 83%
     - 63 / 47 / 53%
     - 82
     - 41.7 / 51.0%
     - +13.7 ps
   * - 70%
     - 87 / 80 / 78%
     - 72 / 58 / 55%
     - 0
     - 31.3 / 51.2%
     - +26.4 ps
   * - 50%
     - 76 / 70 / 70%
     - 78 / 64 / 60%
     - 0
     - 24.4 / 52.4%
     - +41.6 ps

The 50% screen balances the two halves, and the flow takes it.

.. figure:: partition_congestion_run53.png

   Placed global route of run 53's placement (``make
   groute-transpose_partition``): the corridor's east half (lower right)
   in red.

.. figure:: partition_congestion_run78.png

   The same for run 78's placement, with the screen and run 78's grid
   (over the banks the doubled M5 straps show as blocked tracks): the load
   spread over the whole corridor.

The partition's grid
--------------------

Run 74 read 0.538% on VDD and 0.547% on VSS, both at bank 0 itself (the
banks' own current through their grid). Each change below was laid over
run 74's routed database (its grid removed and made again by the grid
stage's commands with the change, the rest untouched) and judged with
the sign-off ``ir`` check alone:

.. list-table:: IR drop on run 74's routed layout, SS
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 74's grid, made again (control)
     - 0.538%, bank 0
     - 0.547%, bank 0
   * - bank M5 every 1.35 um
     - 0.520%, a port buffer at the east edge (89.3, 26.7 um)
     - under 0.5%
   * - one more core M5 pair 0.6 um inside the east edge
     - 0.538%, bank 0
     - 0.547%, bank 0
   * - both
     - 0.42%
     - 0.40%
   * - bank M5 every 1.35 um, core M5 shifted 2 um east
     - 1.13%, the root clock buffer, which the bank clock stage had put on
       a strap that moved
     - 0.45%

The flow takes both changes. Runs 56 and 60 had tried them together with
other changes (moved corridor straps, bank clock buffers at the pins
before the route), and their detailed routes did not converge.

Runs
----

Run 77 is the second release attempt (*Release run*). Runs 78 to 80 are
partition trials from run 53's netlist and floorplan, all with the banks
taken in name order; run 78 went on through the ECO and the views, run 81
is the top built on run 78's views, and run 82 is run 78's routed
database through the ECO again, with the constraints read after the
extraction. Each ran its stages one by one in a build folder that held
run 53's stages up to the grid, not as one ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Flow
     - Result
   * - 78
     - screen of 50%, bank M5 every 1.35 um and the east pair (8 threads)
     - placed setup +4.7 ps; clock tree -3.9 ps; global route without
       overflow, SS setup +5.2 ps, hold +10.6 ps and +8.0 ps at FF,
       33,329 cells; detailed route 22,135 markers after the first pass,
       212 after 8, 27 after 11, 5 after 14 and 0 after 17 passes, in
       46 min 39 s (run 53: 1,132 after 8, 0 after 33, 2 h 9 min)
   * - 79
     - screen of 50% on run 53's grid (6 threads)
     - placed setup +41.6 ps; clock tree -17.8 ps; the global route's
       incremental pass after the repair (121 hold buffers, 38 other
       buffers, 289 cells resized) ended with congestion (GRT-0116), so
       the stage failed and the run stopped there
   * - 80
     - run 53's placement and flow, banks in name order (6 threads)
     - clock tree and global route as run 53 (SS -3.6 ps, hold +18.6 ps,
       +7.9 ps at FF); detailed route 24,900 markers after the first pass,
       12,378, 13,000 and 4,952 after the next three, as runs 53 and 76
       (run 78: 1,757 after four); stopped in its fifth pass to free the
       cores

Run 78 after the route
----------------------

The bank clock stage left the bank clock pins at 53.1 to 59.4 ps at SS and
the worst setup at -59.3 ps. The ECO's swaps, slew passes and hold cells
then ended at -27.4 ps: its third slew pass had given the far loads of a
BUFx24 (333 ps at the B2 pins of bank 0's write data logic) two buffers
of their own, on the path from ``skew_valid`` to bank 0's write data. The
ECO now takes the SLVT swaps for setup again after the slew passes, on
the extraction of the final routes (34 more cells): +5.7 ps at SS, hold
+7.6 ps at SS and +6.3 ps at FF, no slew pin, SLVT 12.1% of 33,357 logic
cells. The views of this database (LEF, each corner's model and model
for hold, the insertion file) equal those of the first ECO byte for byte,
so the top's build went on with them.

Its sign-off run ended in SIGNOFF FAIL with 24 checks passed:

- ``ir``: both drops pass (0.42% VDD, 0.47% VSS, against 0.5%), and the
  item fails only on the pending row, which nothing fails under any more.
- ``slack``: -7.1 ps at SS from ``line_in_mark_valid`` through its hold
  cell and input buffer to a clock gate's enable. The ECO had read its
  constraints before the extraction, so the inputs' delays referred to
  another port register than at sign-off, which reads them after the
  parasitics, and the ECO timed that path at +5.7 ps or better.
- ``clocks``: one register clock pin at 60.117 ps at TT against 60 ps
  (below).
- ``mutants``: open as before (24 of 30, 13 of 20).

Clock latency 319.1 ps, clock skew 64.9 ps, port skew 30.1 ps, power
39.9 mW at SS.

.. figure:: partition_routed_run78.png

   Run 78 after its ECO (``make backend-pictures``).

Run 82
------

Run 78's routed database through the ECO with its constraints read after
the extraction (commit dc640d9): +5.7 ps at SS, hold +7.6 ps at SS and
+6.3 ps at FF, no slew pin, SLVT 12.1%. Its sign-off run ended in SIGNOFF
FAIL with 26 checks passed: setup and hold now pass in every mode and
corner (+5.7 ps, +6.3 ps at FF), and ``record`` passes against run 74's
figures; ``ir`` fails only on its stale pending row (0.42% VDD, 0.47%
VSS), ``clocks`` on the same pin as run 78 (60.118 ps at TT), and
``mutants`` stays open. The register, ``skew_current[63]``, hangs on a
trunk net of the ungated tree (``clknet_2_3_0_core_clk_regs``, a BUFx12
driving eleven leaf buffers over x = 41 to 77 um), 32 um from its driver
at (71.3, 86.1) um, where the net's edge is slowest.

Run 81
------

The top on run 78's views, with the flow of run 75: placement redone (the
partition's models changed), clock tree, global route -1.6 ps without
overflow, detailed route to 0 markers after 10 passes in 27.5 min. The
ECO's swaps ended at +2.6 ps with hold +8.0 ps at SS and +2.0 ps at FF,
but two nets stayed over their slew limits, which no swap could mend: a
scan flop at the north edge driving an inverter 110 um south (329.2 ps
against 320 ps) and the last repeater of partition 3's ``core_rst_n``,
120 um from the pin (95.2 ps against the partitions' 90 ps input limit).
The ECO now gives such a net a BUFx4 half way to its far loads. The first
route of the two buffers, three passes long, left 7 markers and two
shorts, which the sign-off's LVS found; the ECO's route now runs up to 20
passes and the stage fails if a marker is left, and it reached 0 after 4.
Final: setup +2.6 ps at SS, hold +8.0 ps at SS and +0.6 ps at FF, no
slew pin.

Its sign-off run (build folder of its own, with run 78's partition) ended
in SIGNOFF FAIL with 24 checks passed: setup +2.6 ps, hold +8.0 ps at SS
and +1.2 ps at FF, slew, clocks (port skew 21.1 ps, clock pins at most
46.7 ps at TT), routing, DRC and LVS pass, mutants 26 of 30 and 17 of 20,
power 226.9 mW at SS; ``ir`` open as in run 75 (2.81% VDD, 1.74% VSS) and
``levels`` open on run 78's verdict. ``size``, ``equiv`` and ``gatesim``
stopped with an error, and ``record`` missed their figure, because that
build folder lacked the top's synthesis netlist: a fault of the run's
set-up, not of the design. With the netlist in place, ``signoff run
--only size,equiv,gatesim`` passed all three (2, 6 and 24 items).

.. figure:: top_routed_run81.png

   Run 81 after its second ECO (``make backend-pictures``).

Own ``check-timing`` on runs 78 and 81: flat setup and hold pass in every
mode at SS and FF (func SS +2.6 ps, hold +8.0 ps at SS and +1.2 ps at
FF); insertion 419.6 to 505.7 ps over 16,808 sinks, skew 86.1 ps; the
clock-path transition fails on five pins at SS, the worst 96.1 ps at
``clkbuf_2_1_0__16068__spread1/A``, a spread leaf of the AHB's gated
clock (89.8 ps at TT, 88.3 ps at FF). Run 75 read 75.5 ps there; why the
tree stage's cut of a net that feeds spread leaves (run 71) left these
pins on run 81's placement has not been traced yet.

What it leaves open
-------------------

- The two clock figures above, both tree-stage outcomes of the new
  placements: a register on a trunk net of the partition's tree, and the
  AHB's spread leaves at the top. They are mended before the release run,
  which then rebuilds both levels with the flow at head.
- Runs 78, 81 and 82 do not replace runs 74 and 75 as the figures of
  record: they ran from a build folder that held run 53's early stages,
  and their sign-off runs have the clock misses above.
- Mutants of the partition stay as before (24 of 30, 13 of 20).
