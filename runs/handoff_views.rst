==========================================
Hand-off views of the current databases
==========================================

We built the hand-off views with ``make views THREADS=1`` from copies of
the routed databases of partition run 12 and top run 16, with the backend
stages up to the final database marked as done (``make -o``), so that only
the views and their checks ran. The partition's abstract, timing models and
SPEF are the ones that its backend stages wrote from run 12, which run 16
read. The top's
abstract, its three timing models and the SDC of every mode at both levels
are new. Each session ran on one thread.

The abstracts, the netlists and the SDCs pass their checks at both levels.
The timing models do not. Every model is optimistic against flat timing of
its own database, at every corner:

.. code-block:: text

   transpose_partition SS: worst model over flat: inputs hold +23.8, inputs setup +23.4, outputs hold +19.1, outputs setup +2.0 ps
   transpose_partition FF: worst model over flat: inputs hold +13.6, inputs setup +12.8, outputs hold +8.8, outputs setup +2.0 ps
   transpose_buffer SS: worst model over flat: inputs hold +39.6, inputs setup +527.7, outputs hold +278.5, outputs setup +1.1 ps
   transpose_buffer FF: worst model over flat: inputs hold +22.0, inputs setup +310.9, outputs hold +134.5, outputs setup +1.0 ps

The figures of every corner are in the *Transpose buffer integration*
notes, section Checks of the views.

The clock insertion of each model is recorded beside the clock arrival at
the flat registers, macros left out, and is not judged:

.. code-block:: text

   core_clk insertion: model min 214.1/229.1, max 293.0/325.2 ps; flat 219.4 to 288.1 ps, mean 253.5 ps over 3384 registers
   core_clk insertion: model min 155.9/167.4, max 548.4/591.0 ps; flat 446.1 to 540.1 ps, mean 483.5 ps over 3222 registers
   fabric_clk insertion: model min 116.2/134.2, max 142.3/154.0 ps; flat 117.6 to 138.2 ps, mean 129.5 ps over 96 registers

The first line is the partition at SS and the others the top. The top's
model gives a minimum far below its earliest register (155.9 against
446.1 ps). A probe on the same session's clock pins, partitions included,
puts it at the four partitions' clock pins (158.4 to 165.9 ps at SS), so
the top's model counts a partition's pin as a sink and leaves out the
partition's own tree behind it.

Three causes were found. First, ``write_timing_model`` writes its arcs
without the SDC's 5% derates. The delay arcs get them back when the model is
timed, since a derate applies to a cell's delays, but the setup and hold
arcs do not, so the inputs lose the derate of the data path and of the
capture clock. With every derate taken out of both sessions, the
partition's inputs at SS match to 0.0 ps:

.. code-block:: text

   worst model over flat: inputs hold +0.0, inputs setup +0.0, outputs hold +20.1, outputs setup +1.9 ps

Second, each output arc has one delay table, which holds the latest path
from the clock, and the fast analysis reads the same table. An output whose
earliest path is much shorter than its latest is then far too optimistic
for hold. At the top these are ``ahb_hrdata`` (up to 278.5 ps at SS),
``cmd_ready`` and ``rsp_ready`` (162 and 158 ps) and ``ahb_hreadyout``
(110 ps). Third, the two reset inputs of the top are bounded by
``set_max_delay -ignore_clock_latency`` in the SDC, which a model cannot
carry. The model turns the bound into a setup arc against the core clock,
527.7 ps more optimistic than the bound at SS for ``core_rst_n``, and it
has no hold arc, as the SDC declares none.

``write_timing_model`` has no option for derates, separate early tables or
path exceptions (it takes a library name, a cell name and a scene), so none
of these is fixed in the view scripts. The models serve
floorplanning and early timing, and integration must time the block flat on
its netlist, SPEF and SDC, which is what ``check-timing`` does for the top
and its partitions. The top's own sign-off timing reads the partition's
model, so its slack at the partition pins is optimistic by the partition's
figures.

The first run of the netlist check found 546 differences at the top, all on
partition 3's ``line_out_*`` pins, which end the chain. The netlist writer
gives each open output of a block a net of its own (``_NC512``), and the
routed database has none there. The check now counts a net on one pin as no
net, and the top passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - LEF against GDS
     - pass, 1,423 pins, 1,461 shapes, 6 metal layers
     - pass, 1,919 pins, 2,003 shapes, 9 metal layers, partition layout
       inside
   * - Netlist against the database, first run
     - pass
     - 546 differences (open block outputs)
   * - Netlist against the database
     - pass, 33,737 instances, 124,953 pins
     - pass, 22,026 instances, 84,278 pins
   * - SDC read back, three modes
     - pass
     - pass
   * - Timing model against flat, three corners
     - FAIL
     - FAIL

Each check failed on its fault first (a moved pin and a missing M4
obstruction, the banks' empty cells with none allowed, a model without its
clock flag and with one setup arc 100 ps short, two swapped nets, a renamed
reference pin).

Not checked: the cut and threshold-voltage layers of the GDS against the
abstract (only metal layers are compared), the SPEF against the layout
beyond being the extraction that the checks read, and the SDCs beyond
being read back without a missing object. The three SPEF files of a level
hold the same extraction, because the kit has one set of rules.
