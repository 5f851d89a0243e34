=========================================
Top timing, clock through the hierarchy
=========================================

Runs 37 to 41 of the table. Runs 37, 38 and 40 rebuilt the top from
synthesis on the aligner RTL of commit a602d3f and the routed partition of
run 12 (its abstract and one timing view a corner), through global route
only. Run 39 ran on a copy of run 16's routed database, and run 41 on a
copy of run 37's floorplan. Every figure is at SS unless a corner is named.

Run 37: aligner select copies
-----------------------------

Run 16's sign-off run failed setup by -124.7 ps on 242 endpoints, worst
from the aligner's rotation selects (``u_align.rotation_select``) into the
line register. At global route the same paths were
already at -26.0 ps, and each select flop drove its 512 line bits through
two buffer levels::

    slack -26.0  u_align.rotation_select[3]$_SDFFCE_PP0P_/QN -> line_0_data[71]$_DFFE_PP_/D
        SDFHx2 BUFx10 BUFx3 OAI221xp5 AOI221xp5 BUFx2 OAI22xp5 INVxp67 OAI221xp5 OAI21xp5 OAI21xp5 SDFHx1

The RTL now keeps one copy of the twelve decoded select flops for each
64-bit group of the line (96 flops). Synthesis merges equal flops, so the
block that loads them carries a keep attribute. The bench passed 16 of 16
runs, coverage is 99.75% of lines and 99.54% of branches, and the mutants
caught 26 of 30 and 17 of 20 control mutants, as before
(``signoff run --only lock,design,bench,mutants,coverage``).

The top was then built again through global route with run 16's clock
tree stage (run 37). Each select now drives one buffer (BUFx2 to BUFx8), but
the figures did not improve:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Run 16
     - Run 37
     - Run 38
     - Run 40
   * - Setup after placement
     - +7.5 ps
     - -1.8 ps
     - -1.8 ps
     - -1.8 ps
   * - Setup after the tree and its repair
     - +1.0 ps
     - -0.6 ps
     - -11.0 ps
     - -11.0 ps
   * - Setup at global route, before repair
     - -140.7 ps
     - -175.8 ps
     - -200.7 ps
     - -313.7 ps
   * - Setup at the end of the global-route setup repair
     - +5.3 ps
     - +5.3 ps
     - +5.2 ps
     - +5.4 ps
   * - Hold buffers added at global route
     - 2
     - 129
     - 0
     - 100
   * - Setup at global route, after the incremental route
     - -26.0 ps
     - -128.3 ps
     - -90.1 ps
     - -54.6 ps
   * - Hold at FF, global route
     - +1.0 ps
     - -1.6 ps
     - -12.5 ps
     - +3.9 ps
   * - Cells at global route (flops)
     - 22,014 (3,318)
     - 22,500 (3,402)
     - 22,700 (3,402)
     - 23,138 (3,402)

In every run the setup repair reached about +5 ps, and the incremental
route that follows it in the global-route stage then took 30 to 130 ps
back, on detoured nets into the line register. In run 37 the worst path
left the selects and began at the beat register::

    slack -128.3  beat_data[262]$_DFFE_PP_/QN -> line_0_data[150]$_DFFE_PP_/D
        SDFHx1 OAI22xp5 NOR2xp67 OAI22xp5 AOI221x1 OAI221xp5 OAI211xp5 OAI21xp5 HB4xp67 SDFHx1

The OAI22 after the beat flop drives 19 fF with a 397 ps edge there, and a
hold buffer of 90 ps sits in front of the line register. The select
copies removed one cause, but the rotator's own wiring and the global-route
stage's reroute after repair now set the figure, so this change shows no
gain at global route. The RTL change stays a separate commit, so that it
can be left out.

Run 38: the core clock through the hierarchy
--------------------------------------------

Our flat check on run 16 put the top's own sinks at 466 to 560 ps and the
partitions' at 406 to 490 ps, 154.1 ps of skew against the specification's
100 ps. Three things caused it:

- The tree stage timed the trunk with the M5 wire estimate that the column's
  tree uses. The trunk is routed on M6 at twice the width, a third of that
  resistance a micron, so the stage read the partition pins at 235.2 ps where
  the extracted layout gave 181 to 189 ps. The column was then delayed to a
  partition arrival 50 ps too late.
- The column's own sinks spread over 94 ps (475 to 569 ps with the derates
  off). The beat and held registers come first and the line register, behind
  its byte clock gates, last.
- Each trunk tap stood at the middle of its pair of partitions and drove
  48 um of strip and the partition's own wire to its first clock buffer.
  Partition 1's first buffer saw a 101.0 ps edge.

The tree stage now times the pins with the platform's M6 values at half the
resistance, puts each tap under its partition's pin (driven from a buffer at
the middle of the pair), gives every column leaf that arrives more than
15 ps before the latest leaf a delay buffer at its input (where the paths
launched from it keep 30 ps of setup), and delays the column until the
middle of its range meets the pin arrival plus the partition's mean
insertion from its views.

To judge the change before a detailed route, the global route was run
again in a session of its own on each database, and the clock was timed
on its parasitics. On run 16 that gave 152.1 ps of hierarchy skew (with
the partitions' internal arrivals of 225 to 301 ps from the flat check)
against the 154.1 ps that the flat check measured on the final layout.

.. list-table::
   :header-rows: 1

   * - Clock at SS, derates off, global-route parasitics
     - Run 16
     - Run 38
     - Run 40
   * - Partition clock pins
     - 186.4 to 202.3 ps
     - 197.9 to 198.9 ps
     - 198.0 to 199.0 ps
   * - Edge at the partition clock pins
     - 65.8 to 116.9 ps
     - 24.1 to 25.0 ps
     - 24.1 to 25.0 ps
   * - Column sinks
     - 483.6 to 563.5 ps
     - 430.6 to 526.4 ps
     - 417.1 to 508.3 ps
   * - Partition sinks (pins plus 225 to 301 ps)
     - 411.4 to 503.3 ps
     - 422.9 to 499.9 ps
     - 423.0 to 500.0 ps
   * - Skew through the hierarchy
     - 152.1 ps
     - 103.5 ps
     - 91.2 ps

In run 38 the tree stage delayed 882 column leaves by one to five BUFx2
each and the column head by four cells, and the skew was still 3.5 ps
over. At global route the column sat about 30 ps later than the tree
stage had estimated (422.5 to 485.1 ps there), while the pins moved by
4 ps. Run 40 therefore routes the design globally once inside the tree
stage, times the clock on that route and sets the column head again::

    cts: on the trial route, partition pins 198.4 ps, column 428.8 to 513.4 ps, target middle 451.9 ps, -1 delay cells of 19.7 ps

That gave 91.2 ps, with the latest sink at 508.3 ps against the 595 ps
insertion limit. The column's earliest sinks are still the aligner's eight
load-state flops (417 ps), which launch into the line register with less
than 30 ps of setup, and its latest a few leaves of the response input
register (``u_rob.in_data``, up to 508 ps). The partitions' internal
spread is taken from run 16's flat check. These figures are on global-route
parasitics, and the new tree has not been detail-routed or extracted.

Run 39: post-route ECO on run 16
--------------------------------

The new stage ran on a copy of run 16's routed database with run 16's own
extraction. The swaps alone did this, timed again in a fresh session on
that extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 39, swaps only
   * - Setup at SS
     - -124.7 ps, TNS -6,233.8 ps
     - +2.4 ps, TNS 0
   * - Hold at FF
     - -5.3 ps
     - +2.0 ps
   * - Slew pins at SS
     - 173
     - 139
   * - SLVT share
     - 10.9%
     - 16.4%

Setup took two passes (1,121 and 89 SLVT swaps), hold three (31 and then 1
cells moved to the next higher threshold, then none left to move with
40 ps of setup), and one slew driver went to SLVT. Every cell is on the
approved list (``check_cells.py`` on the database: 0 unapproved, SLVT 3,615 of 22,014).
In the first attempt the figures after the swaps read -1,306 ps, because a
replaced cell drops the SPEF's parasitics on its nets. The stage now reads
the SPEF again after each batch.

The sign-off command's own timing on that copy (``signoff run --only
slack,electrical,clocks -D stage=...``) found one miss that the stage had
not seen, an input port path::

    fail setup/func/SS: -0.008307 ns (at least 0), cmd_valid to u_cmd.stage1_valid$_SDFF_PP0_/D; 2 of 9580 endpoints miss

The stage had read the SDC before the SPEF, so its port budgets counted from
a mean clock arrival without wires. Read after the SPEF, the stage saw 260
failing endpoints instead of 258, made 1,242 swaps and reached +4.0 ps of
hold at FF. The sign-off run on that second copy passed every setup and
hold item in every mode at every corner, and only asked for the two pending
rows to go::

    fail pending/setup/func/SS: nothing fails under the pending row transpose_buffer:slack:setup/func/SS: remove the row
    fail pending/hold/*: nothing fails under the pending row transpose_buffer:slack:hold/*: remove the row

Slew stayed open at 125 pins at SS, 89 at TT and 106 at FF (run 16: 168, 92
and 104), worst 396.6 ps, on the column's nets around the reorder pin
channels, and so did the 1,196 unbuffered ports. The clocks check passed 24
of 24 items on the first copy.

What the swaps leave went to the routed part: no hold delay cell was
needed, and two drivers of slew nets went one size up. Their four nets were
routed again with the detailed router, which on run 16 also works on the
15,493 markers that its three passes left. Its first pass had reached 70%
(9,684 markers) after 30 minutes on one thread, and it was stopped there,
so the routed part of the stage has not run to its end on this layout.

Run 41: port buffers on the register-file writes
------------------------------------------------

Today's floorplan cuts the rows 1 um around every macro, at the macro stage
and again when the taps go in, so no row stands in the 1.08 um between the
partitions' north edges and the core's edge, and the port buffer stage
leaves the 1,196 ``vrf_wr_*`` ports unbuffered. To see what the buffers
cost, four rows were added above each partition on a copy of run 37's
floorplan, once after the grid (the grid's channel repair stopped with
PDN-0179 when they stood before it) and again after the taps, and the
placement stages ran on it. Every port got a BUFx4 in those rows::

    repair: 1196 register-file ports buffered in 16 rows above the partitions
    vrf ports 1196, partition pin to buffer output: mean 48.1 ps, worst 48.3 ps

Placed setup stayed at -1.8 ps. The cells in those rows have no rails and
no taps in this trial, so its database goes no further. The partition's
outside budget on ``vrf_wr_*`` is 400 ps, which leaves 40 ps after the
top's 360 ps for the wire and the buffer. The buffer stage alone took 48 ps
here (placement parasitics, SS), so the partition must leave at least
50 ps, an outside budget of 410 ps and 472 ps inside.

Clock-path transition limit
---------------------------

Every mode's SDC of both levels now limits the clock path to 90 ps, and our
flat check reads the edge at every pin of the clock tree in all nine modes
and corners. On run 16's final layouts (``make check-timing``, with the new
limit) it fails where it must::

    FAIL slew: 1 clock tree pins over 90.0 ps in func at SS, worst 101.0 ps at u_partition_1/clkbuf_0_core_clk/A

The one pin is partition 1's first clock buffer, at the end of the net that
run 16's tap drove from the middle of the pair. Run 38's taps under the pins
give 24 to 25 ps at the partition pins on global-route parasitics, against
66 to 117 ps for run 16's, but the new tree has not been routed, so the
limit has not been measured on a final layout of it. The planted fault, run
16's netlist with tap 0 cut down to BUFx2, fails in shift mode at TT::

    FAIL slew: 3 clock tree pins over 90.0 ps in shift at TT, worst 117.7 ps at u_partition_0/clkbuf_0_core_clk/A

The whole ``make check-timing`` ran on run 16's final netlists and
extractions with this branch's checks and SDCs. All five planted faults
failed as they must, and the real run failed on the known setup, hold and
skew misses and on the one slow clock pin, in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst clock edge
     - Pins over 90 ps
   * - func, shift, capture at SS
     - 101.0 ps
     - 1
   * - func, shift, capture at TT
     - 97.8 ps
     - 1
   * - func, shift, capture at FF
     - 97.2 ps
     - 1

The edge hardly changes with the corner, so that net's wire, not its
driver, sets it.

What was not run
----------------

- The aligner change gave no gain at global route. Setup there is set by
  the rotator's wiring and by the incremental route that the global-route
  stage runs after its repair, which took back 30 to 130 ps in these runs.
- No run reached a detailed route with the new tree, the ECO stage or the
  port buffers, so the skew, the clock edges and the ECO are not measured
  on a final layout of this flow. The skew figures assume the partitions'
  internal arrivals of run 16's flat check.
- The ECO stage's routed part stopped in its first detailed-route pass on
  run 16, which still carries 15,493 router markers.
- The band rows for the register-file port buffers need the floorplan,
  grid and tap stages to keep them, with rails and taps. The trial's cells
  had neither.
- The tree stage now adds 882 delay buffers to the column's leaves and
  runs a global route of its own, which made it take about 15 minutes on
  one thread.
