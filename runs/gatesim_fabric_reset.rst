============================================
Gate-level fabric reset run and check arming
============================================

The partition's full sign-off run on commit 90b7683 failed its gate-level
simulation in one run only, ``fabric_reset`` from random start 2, on the
synthesized and on the final netlist alike::

    fail synth/test=fabric_reset: fails from seed2: %Error: chain_driver.sv:327:
        Assertion failed in transpose_buffer_tb.dut.u_chain.unnamedblk6: 'assert' failed.
    fail final/test=fabric_reset: fails from seed2: (same)

Every other run passed on both netlists from random starts 1 to 3 and from
all ones, and the RTL testbench passes the run. The assertion is the chain
driver's check that a drain report only arrives for a marked slot that has
not reported it before.

Cause
-----

The ``fabric_reset`` run powers up with the fabric reset alone and applies
the core reset only after eight idle AHB cycles, at core edge 44, so the core
domain runs from its random start until then. We repeated the run with a
probe bound into the testbench that printed the reset registers of both
levels and the chain driver's inputs at every core edge. Values are those
sampled at the edge, partitions listed 3 to 0:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``core_rst_async_n``
     - ``core_rst_q``
     - ``partition_rst_q``
     - partition ``rst_n``
     - ``drain_done``
     - ``drain_by_slot``
     - ``slot_marked``
     - Checks on
   * - 1
     - 1
     - 0
     - 0100
     - 1111
     - 01 00 11 10
     - random
     - 11
     - 0
   * - 2
     - 1
     - 1
     - 1111
     - 0100
     - 00 01 10 00
     - 00000000
     - 00
     - 1
   * - 3
     - 1
     - 1
     - 1111
     - 1111
     - 00 10 00 00
     - 00100100
     - 00
     - 1 (fails)

The core reset input stayed high and the synchronizer had already released.
Only the reset registers started low: the top's ``core_rst_q``, and the
copies for partitions 0, 1 and 3. The chain driver was cleared at edge 1 and
``check_enable`` armed on that one low sample. Partitions 0, 1 and 3 were
cleared at edge 2, one edge later, and partition 2 was never reset. At edge 2
the chain driver, already out of reset, took the random ``drain_done`` of
partitions 1 and 2 into ``drain_by_slot`` with no slot marked, and the
assertion failed at edge 3. The RTL run starts from zeros and never sees
this.

The design is not at fault. No reset was applied at ``core_rst_n``, so the
core domain was still in its random start state. A core reset of the
specification's minimum length (32 core cycles) holds both reset registers
low for far longer than the one edge between the top's and the partitions'. The testbench is within the
specification too, since each reset alone from a random start is one of the
required cases and the testbench judges no core output before the core reset.
The assertion enable was wrong. It took one low sample of a register that
itself starts at random as a completed reset.

Fix
---

``check_enable`` now arms only after its reset input has been low at three
edges in a row, the depth that the specification's reset length table gives
for the core reset to reach every register. The count runs through two more
16-bit codes, so a random start still enables the checks only by matching a
code, and a shorter pulse clears the count. With three low samples of
``core_rst_q`` the partitions' ``rst_n`` is low for two edges before the chain
driver leaves reset, so ``drain_done`` is already 0 when the chain driver
first samples it. Two samples would not be enough when ``core_rst_q`` starts
low, since the partitions then see the pulse one edge later.

The flow reads the RTL with ``--ignore-assertions``, so the enable has no
load in synthesis. Read that way with the partition and the macros as black
boxes, the top keeps no ``u_checks`` cell after ``opt -purge`` and gives the
same cell count (2,795 generic cells) with the old and the new module.

The full synthesis does not come out the same, though. With the new module
the top's netlist has 18,471 cells against 18,415, with a different mix
through ABC's mapping (the same RTL synthesized in another checkout folder
gives the same netlist, source attributes aside, so the change itself moves
the mapping). The top of run 52 is routed from the frozen netlist, so the
fix is kept out of the RTL until the top is rebuilt, and the failure stays
in the sign-off's pending list with this cause.

Results
-------

These results were measured on a branch with the fix, not on the landed
RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``fabric_reset`` on the synthesized netlist, starts 1, 2, 3, all ones
     - start 2 fails at edge 3
     - pass (2,832 cycles, 0 errors)
   * - ``signoff --only gatesim``, partition, both netlists of the same build
     - fails on ``fabric_reset`` from start 2
     - 24 of 24 items pass
   * - Chain driver checks on, ``fabric_reset`` start 2
     - from edge 2
     - from edge 78, after the core reset at edges 44 to 77
   * - A drain report forced on partition 0 at edge 100, after arming
     - not run
     - the same assertion fails two edges later
   * - ``signoff --only design,bench``, partition and top
     - not run
     - pass (15 and 16 items)
   * - ``signoff --only coverage,mutants``, top
     - not run
     - pass (26 of 30 and 17 of 20 caught)

The forced drain report was a probe on a copy of the simulation build and
is not part of the testbench. The partition's RTL keeps its own copy of the
one-sample arming for its assertions. Those only run in RTL, and the
testbench runs there start with every register at 0, so nothing fails, but
a random start could arm them the same way.
