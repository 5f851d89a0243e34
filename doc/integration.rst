=============================
Transpose buffer integration
=============================

The transpose buffer is handed to chip integration as one hard block,
``transpose_buffer``, 453.762 x 115.83 um. Its column of top-level logic and
eight reorder macros sits at the west end, and four placed copies of the
hardened ``transpose_partition`` (91.152 x 107.52 um) sit in a row along the
north edge. Integration places the top and needs the partition's views only
to time or verify the block flat.

The block is not signed off yet. The outline above is that of the
three-lane rebuild (partition run 74, run 53's route of commit 11aa2a7
through the bank clock stage of commit 31ba16d; top run 75 of commit
271e9ab in the *Runs* table).
Figures that name run 12 or 16 come from the four-lane databases and have
not yet been measured again on the rebuild. The views are built again from
the final databases with the same commands, and ``make views`` writes a
manifest (``build/views/MANIFEST.tsv``) with each view's run, commit and
checksum.

Views
=====

``make views`` builds every view of both levels from each level's final
routed database and writes them to ``build/views/LEVEL/``. It runs the
backend flow first where a stage is out of date, so on a clean checkout it
builds the whole design.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Made by
   * - GDS
     - ``LEVEL.gds``
     - the final stage's stream-out. The top's GDS contains the partition's
       routed GDS. The SRAM macros have no layout and stay empty cells
       (``fakeregfile_64x64``, ``fakeregfile_128x64``).
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``. Every metal layer that
       the level uses is obstructed over the whole outline.
   * - Timing models
     - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model``, one session a corner on the extracted
       parasitics, from the functional SDC without a driving cell; the
       inputs' setup and hold replaced by derated tables over the input
       transition, every input limited to 90 ps (see below)
   * - Timing models for hold
     - ``LEVEL_SS_min.lib``, ``_TT_min.lib``, ``_FF_min.lib``
     - the same model with every clocked output arc holding the earliest
       clock-to-output instead of the latest, to be read with
       ``read_liberty -min`` beside the model of its corner (see below)
   * - Netlist
     - ``LEVEL.v``
     - ``write_verilog`` of the final database, without taps and fill
   * - Parasitics
     - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - OpenRCX with the kit's extraction rules
   * - Constraints
     - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``write_sdc`` of each mode on the routed database with SS and FF
       loaded

A few things about these views are easy to miss:

- ASAP7 ships one set of extraction rules, so the three SPEF files of a
  level hold the same extraction. They are written per corner so that the
  scripts that read them need no change once a kit has RC corners.
- Each timing model is written in a session with one corner. With several
  corners loaded, ``write_timing_model`` gives every view the slow
  clock-to-output, and the fast view would then hide hold misses.
- The models are written without a driving cell on the inputs, because
  ``write_timing_model`` counts the driver into every arc. The top's
  functional SDC sets one unconditionally, so its view script skips that
  command while it reads the SDC.
- The hand-off SDC is plain SDC. Its port delays keep the sign-off
  convention and count from the clock pin of the register nearest the mean
  clock arrival over both corners (``-reference_pin``). It serves the
  netlist and SPEF of its own level, not the timing model, which has no
  such pin.
- The Liberty models list ``VDD`` and ``VSS`` as plain input pins, not
  ``pg_pin`` groups. A tool that links supplies through Liberty must map
  them itself.

``make pin-table`` writes the pin tables of this document from the views'
abstracts.

Checks of the views
-------------------

``make views`` ends with four checks of each level, and each must first
fail on a copy of a partition view with a known fault. Their reports are in
``build/views/checks``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What it compares
     - Fault that it must catch
   * - ``checks/views/lef_gds.py``
     - the LEF's size against the GDS die area, every LEF pin shape against
       a pin shape and label of its name in the GDS, every GDS label against
       a LEF pin, every metal shape of the GDS (the partitions' included)
       against the LEF's obstructions and pins of its layer, and that no cell
       but the SRAM macros is empty
     - one pin moved by 1 um along its edge and the M4 obstruction dropped,
       and the banks' empty cells with no empty cell allowed
   * - ``checks/views/check_liberty.py``
     - the model's clock pins (flag and insertion, whose figures are
       recorded beside the flat registers' clock arrival) and the clock of
       every check and output arc, then the worst setup and hold slack of the
       paths from every input and to every output, timed through the model
       with its model for hold and flat on the routed database with its
       SPEF, at each corner. Both
       sessions read the functional SDC without input drivers, with the port
       delays counted from the clock port. A port may differ by 5 ps.
     - ``core_clk`` without its clock flag, and one setup arc 100 ps
       shorter
   * - ``checks/views/netlist_db.tcl``
     - the netlist linked against the abstracts, against the routed
       database: ports and directions, instances and masters, and the net on
       every signal pin
     - the nets of two pins of one cell swapped
   * - ``checks/views/sdc_read.tcl``
     - each mode's SDC read back on the hand-off netlist. Every object that
       it names, the reference pins included, must be found.
     - one reference pin renamed

On the views of runs 12 and 16 the abstracts, the netlists and the SDCs
pass at both levels. The top's GDS holds the partition's layout, and
its abstract obstructs all nine metal layers. The timing models fail. Each
is optimistic against flat timing of its own database at every corner, by
the worst figures below (model slack minus flat slack, ps, at the worst
port).

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 14 14 14 20

   * - Level
     - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
     - Resets, setup
   * - partition
     - SS
     - 23.4
     - 23.8
     - 2.0
     - 19.1
     - with the inputs
   * - partition
     - TT
     - 16.6
     - 17.0
     - 2.0
     - 12.7
     - with the inputs
   * - partition
     - FF
     - 12.8
     - 13.6
     - 2.0
     - 8.8
     - with the inputs
   * - top
     - SS
     - 41.5
     - 39.6
     - 1.1
     - 278.5
     - 527.7 and 138.6
   * - top
     - TT
     - 29.3
     - 28.3
     - 1.1
     - 187.5
     - 388.8 and 101.5
   * - top
     - FF
     - 22.6
     - 22.0
     - 1.0
     - 134.5
     - 310.9 and 81.5

On the views of runs 53 and 59 the abstracts, the netlists and the SDCs
passed again, and the models were optimistic by up to 22.6 ps in the
partition (inputs' setup at SS) and 472.8 ps at the top (``core_rst_n``'s
setup at SS), 342.4 ps on the top's output hold. On the views of runs 53
and 64 (``make views RUN=53-64``) the abstracts, netlists and SDCs pass,
and the models failed on the outputs' hold and the top's resets. On the
views of runs 53 and 66, 53 and 71, 53 and 73, and 74 and 75, every check passes, with
the fixes below.

There were three causes, traced in the run record *Hand-off views of the
current databases*:

- ``write_timing_model`` writes the arcs without the SDC's 5% derates. The
  delay arcs get them back when the model is timed, but the setup and hold
  arcs of the inputs do not. It also writes those checks as single values
  at an ideal input transition.
- Each output arc has one table, which holds the latest path from the
  clock, and hold reads the same table. Outputs with a much shorter
  earliest path suffer most (the top's ``ahb_hrdata``, ``cmd_ready``,
  ``rsp_ready`` and ``ahb_hreadyout``).
- The top's resets are bounded by ``set_max_delay -ignore_clock_latency``,
  which a model cannot carry. It turns the bound into a setup arc against
  the clock (``core_rst_n``, then ``fabric_rst_n`` in the table).

The view stages now replace the inputs' checks (``flow/common/model.tcl``
and ``scripts/model_checks.py``). Each data input is timed on the routed
database with the functional SDC's derates, no clock uncertainty and a zero
input delay against its own clock, at input transitions of 0, 30, 60 and
90 ps, and its setup and hold become tables over the input transition.
Every input pin gets ``max_transition`` 90 ps, the end of those tables, so
a level above must deliver sharp edges to them; the top's repair now
buffers its long nets to the partitions, among them the reset and test
nets (705 ps at partition 3's ``core_rst_n`` in run 59, which the top's
sign-off passed and flat timing failed by 136.9 ps).

The top's resets keep their bound. Their check is written against the
clock that captures them as the bound (900 ps) less the worst slack of the
paths that the bound times, ends without a clock included, so that the
hand-off SDC's ``set_max_delay -ignore_clock_latency`` from the port gives
the model the flat slack. The check does not hold the bound without that
SDC line.

The outputs' hold comes from a second library a corner, the model for hold
(``LEVEL_CORNER_min.lib``): the same model with every clocked output arc
holding the earliest clock-to-output of that output at each load of the
table, timed on the routed database without the derates, as
``write_timing_model`` writes its arcs. It is read with ``read_liberty
-min`` beside the model of the same corner, for example::

    read_liberty transpose_partition_FF.lib
    read_liberty -min transpose_partition_FF_min.lib

The earliest arc cannot sit beside the latest one in one library: with both
as ``rising_edge`` arcs between the same pins, the timer used the first
arc's delays for both. The top's view stage and ``check-views`` read the
partition's pair. The top's own flow and the sign-off command read the
partition's model alone, so they time hold at paths leaving the partitions
on the latest arc; flat timing (``check-timing``) covers those paths from
the partitions' netlists.

On the views of runs 74 and 75 (``make views RUN=74-75``) each model,
read with its model for hold, agrees with flat timing of its own database
within -1.2 to +1.0 ps (partition) and -1.1 to +1.3 ps (top) at every port
check and corner (runs 53 and 73: -1.0 to +1.1 ps at the top); run 64's views were optimistic by up to 20.7 ps on the
partition's outputs' hold and by 331.0 ps on the top's ``ahb_hrdata``.

Pins
====

Every signal pin sits on the die edge. The tables give the pins of each
edge and layer, with their span along the edge measured from the die's
origin (x on the south and north edges, y on the west and east edges). The
partition's pins face the top's channels and the neighbouring partitions,
and only the top's pins face the chip.

.. include:: integration_pins.inc

The top's column takes the response link, the commands and the
vector-length report on its south edge, and the register-file writes of the
four partitions leave north, above each partition. AHB-Lite, status, the
fabric clock and reset, ``scan_en``, ``test_mode`` and the top's own scan
chains sit on the west edge. The partitions' scan chains reach the south
edge under each partition.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Entry
   * - ``core_clk``
     - 909 ps
     - south edge at the southwest corner, M5, x = 1.836 um
   * - ``fabric_clk``
     - 2.5 ns
     - west edge, M4, y = 97.932 um, beside the AHB unit

The core clock drives every partition register, both kinds of macro and
most of the top. Its tree runs as a trunk along the south strip to the four
partition clock pins, and the top's own sinks get a delayed branch that
matches the partitions' sinks. The chip must deliver it to the block's pin
so that the block's 595 ps of insertion and 100 ps of skew over every sink,
macro clock pins included, lines up with the register file's own clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Core clock at SS
     - Insertion (ps)
     - Skew (ps)
     - Source
   * - Budget through the hierarchy
     - 595
     - 100
     - specification
   * - Partition, from its pin to its sinks
     - 299 mean
     - 74
     - sign-off run, run 12
   * - Top's own sinks
     - 504 mean
     - 94
     - sign-off run, run 16
   * - Every sink of both levels (16,808)
     - 418.9 to 478.2
     - 59.4
     - ``check-timing``, runs 74 and 75
   * - Top's timing model, clock tree path
     - 155.9 (min, rise) to 591.0 (max, fall)
     -
     - ``transpose_buffer_SS.lib``, run 16

The top's model takes the partitions' clock pins (about 160 ps) as sinks
and leaves out the partitions' own trees, so its minimum clock tree path is
no register's. The insertion and the skew are met through the hierarchy
(59.4 ps against 100 ps in runs 74 and 75; 154.1 ps in runs 12 and 16).
The macro clock pins' load comes from a typical-only model, so
every figure that includes them is an estimate.

The fabric clock serves the AHB unit's fabric side alone, at 400 MHz and
asynchronous to the core clock. Its mean insertion at SS is 158.7 ps
(sign-off run, run 16). Every path between the two clocks passes a
two-flop synchronizer or carries data held by a handshake, and it is bounded
to one core cycle (900 ps, ``set_max_delay -ignore_clock_latency``) instead
of being timed. In ``shift`` and ``capture`` both clock ports carry the
tester's 10 ns clock, and there is no clock mux.

Resets
======

Both resets are active low and asserted asynchronously. Each enters its own
two-flop synchronizer, which releases it synchronously, and in
``test_mode`` the synchronizer passes its input through so that the tester
controls the reset. The paths from the reset ports are bounded to 900 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Reset
     - Clears
     - Minimum length
     - At the functional clocks
   * - ``core_rst_n``
     - every core register of both levels, so the loads in flight, the
       reorder buffer and the counters behind LOADS, TRAPS and LAST_TRAP.
       CTRL and IRQ keep their values. ``cmd_ready`` and ``rsp_ready`` are
       0 from the cycle it falls.
     - 32 ``core_clk`` and 6 ``fabric_clk`` cycles
     - 29.1 ns
   * - ``fabric_rst_n``
     - every AHB register to its reset value (FF_EN = 1 then reaches the
       core), and the fabric side of the configuration and status
       handshakes. ``ahb_hreadyout`` is 0 until it ends.
     - 16 ``core_clk`` and 8 ``fabric_clk`` cycles
     - 20 ns

The core reset also resets the response link's flow control. The
requester must drop every beat that is outstanding, restore its 64 credits
and send the next beat as tag 0.

A reset must meet both of its cycle counts, so that when it ends the CTRL
handshake between the clocks is idle on both sides and the status
handshake's fabric side is cleared. In the test modes both clocks run at
10 ns, and the core reset then lasts 32 cycles and the fabric reset 16.
What each port does during a reset, and the derivation of the lengths, are
in the *Transpose buffer interface*, section Resets, and the
*Transpose buffer specification*, section Minimum reset lengths.

Port budgets
============

The chip's side of every port must fit the outside budget below, counted
from the mean clock arrival at the block's port registers, at SS with 27 ps
of setup and 8 ps of hold uncertainty. The minimum delay is 0 ps on every
port, and each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a
4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Interface
     - Clock
     - Outside (ps)
     - Ports
   * - Command and response links, inputs
     - core
     - 450
     - ``cmd_*`` and ``rsp_*`` inputs
   * - Command and response links, outputs
     - core
     - 450
     - ``cmd_ready``, ``rsp_ready``, ``rsp_credit``
   * - Vector-length report
     - core
     - 410
     - ``vl_*``
   * - Register-file writes
     - core
     - 360
     - ``vrf_wr_*`` of the four partitions
   * - AHB-Lite slave and status
     - fabric
     - 1,100
     - ``ahb_*``, ``status_*``
   * - Scan, core chains (``func``)
     - core
     - 364
     - ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``, ``test_mode``
   * - Scan, fabric chain (``func``)
     - fabric
     - 1,000
     - ``scan_in[20]``, ``scan_out[20]``, ``scan_en``, ``test_mode``
   * - Resets
     - async
     -
     - ``core_rst_n``, ``fabric_rst_n``, whose paths inside are bounded to
       900 ps
   * - Every port in ``shift`` and ``capture``
     - test
     - 4,000
     - all

The per-port table is in the *Transpose buffer interface*, section
Top-level ports.

Scan
====

Every register is a scan flop except the two synchronizer cells of each
reset. The chains are stitched by placement, and none crosses a clock domain
or a level.

.. list-table::
   :header-rows: 1
   :widths: 26 28 22 12 12

   * - Chains
     - Ports
     - Pins
     - Length
     - Clock
   * - Partition p, 4 chains
     - ``scan_in[4p+i]``, ``scan_out[4p+i]``, i = 0 to 3
     - south edge, under partition p
     - 846
     - core
   * - Top, 4 chains
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - west edge
     - 805
     - core
   * - Top, fabric chain
     - ``scan_in[20]``, ``scan_out[20]``
     - west edge
     - 94
     - fabric

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - 0
     - 909 ps and 2.5 ns
     - functional
   * - ``shift``
     - 1
     - 1
     - both 10 ns
     - held inactive (1)
   * - ``capture``
     - 0
     - 1
     - both 10 ns
     - through the synchronizers, controlled by the tester

The scan flops have a QN output only, so the data inverts at every flop of
a chain. A chain of odd length therefore shifts out the complement of what
was shifted in. The clock gates' test enable is ``scan_en``.

Power
=====

The top routes to M7, and M8 and M9 carry power alone. Its grid has M7
straps over the partitions at the partition pitch over 18 (5.248 um),
which drop onto the partitions' M6 straps, and M8 and M9 straps 2 um wide
every 6 um. The supply pins of the top's abstract are its M9 straps, and
the obstruction of M9 covers them as it covers the whole outline. The
top's own grid reaches the partitions' M6 supply pins under the same kind
of obstruction, and the sign-off grid check of run 75 passes, so the
chip's grid can drop onto the M9 pins in the same way. Three rows above
each partition hold the top's buffers of its ``vrf_wr_*`` ports, with an
M6 strap pair of their own.

The chip's bumps are assumed at one 16 um pad for each rail every 50 um,
with the two rails in a checkerboard of two rows 50 um apart across the
die's height, and the block's sign-off feeds its M9 straps under those
pads. Chip integration must confirm that pitch or give its own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static IR drop at SS, 0.63 V
     - Share
     - Measured
     - Source
   * - Top, from the bumps to the partition pins
     - 1.5% (9.45 mV)
     - 2.81% VDD, 1.74% VSS
     - sign-off run, run 75
   * - Partition, from its pins to its cells
     - 0.5% (3.15 mV)
     - 0.54% VDD, 0.55% VSS
     - sign-off run, run 74
   * - Total
     - 2% (12.6 mV)
     -
     - specification

The shares add, because the drop inside a partition starts from whatever
the top delivers at its pins. The block draws 226.8 mW at SS on the
testbench's workload, partitions included (sign-off run, run 75), of which
a partition draws 39.7 mW with 24.5 mW in its banks (run 74). The macro
power is taken from the macros' Liberty.

Macro models
============

Both SRAM macros come from the platform as ``fakeregfile`` models with a
typical Liberty view only (0.7 V, 218 ps clock to output, 50 ps setup and
hold), which is read unchanged at every corner. Every timing run therefore
derates them twice as hard as the cells: 0.90 early and 1.10 late on their
delays, and 1.10 on their checks. They also have no layout, so their GDS
cells are empty and no DRC or LVS judges their inside. Every figure of this
document that involves a macro (the bank read path, the clock insertion with
the macro pins, the power) is an estimate until the real register-file
macros and their corner views replace them.

Cell list
=========

``scripts/cell_list.py`` derives the approved cells from the installed
kit's Liberty and LEF files and writes ``flow/cells/approved_cells.txt``
with the dont-use list beside it. It approves every cell of the RVT, LVT and
SLVT libraries except:

- every ``xp25`` and ``xp33`` drive strength
- the four-input NAND and NOR (``NAND4``, ``NOR4``)
- every SLVT cell that holds state (flops, latches and clock gates)
- the multi-bit flops that the platform characterises at one corner only

``cell_list.py --check LIST`` holds any list to the same rules, and
``make signoff`` checks the committed list with it, compares it with a
fresh derivation and sees it fail on ``tests/cases/forbidden_cells.txt``.
``scripts/check_cells.py`` then counts, in every netlist and database of
every stage of both levels, the instances outside the list (none allowed)
and the SLVT share of the logic cells (25% at most at each level). The
routed share is 14.1% at the top (run 75) and 11.5% in a partition
(run 74).

Open items
==========

The block is not signed off, and integration should expect these to
change the views:

- Flat timing passes in every mode at SS and FF (runs 74 and 75; func SS
  setup +0.2 ps); the top's sign-off passes its clock check, with the port
  registers' skew at 36.9 ps against 45.5 ps at SS (run 75).
- The static IR drop is over both shares (2.81% at the top, 0.55% in a
  partition), and the top's share cannot be met with the assumed bumps.
- Every clock-tree pin is within the 90 ps transition at SS, TT and FF
  (runs 74 and 75, worst 75.5 ps at SS); the partition's bank clock
  buffers now stand beside the banks' clock pins, which moved the banks'
  clock 22 to 51 ps earlier inside the partition (292.0 to 301.7 ps at
  SS).
- The sign-off command and the top's own flow read a partition's model
  alone, not its model for hold (see *Checks of the views*).
- The Liberty models give ``VDD`` and ``VSS`` as signal pins.
- The macros' typical-only Liberty makes every macro figure an estimate,
  and their cells are empty in the GDS.
- The bump pitch behind the top's IR figure is an assumption for chip
  integration to confirm.
