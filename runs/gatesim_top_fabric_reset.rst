============================================
Top gate-level fabric reset run and IRQ.TRAP
============================================

The top's sign-off run of run 52 failed its gate-level simulation in one
item only, the ``fabric_reset`` run on the final netlist from random start 1::

    fail final/test=fabric_reset: fails from seed1: BENCH FAIL: cycle 158 time 144170:
        AHB read 00c (power-up: IRQ) gave 00000001, expected 00000000 under mask ffffffff

The same run passes on the synthesized netlist from every start, and on the
final netlist from starts 2 and 3 and from all ones. Note that the top's
gate-level runs simulate the partitions from their RTL, because the
partition's macro entry in the top's sign-off configuration names no model.

Cause
-----

The ``fabric_reset`` run powers up with the fabric reset alone (1 to 21 ns),
waits eight idle AHB cycles and only then applies the core reset (core edges
43 to 75). Until edge 43 the core domain runs from its random start. We built
the run's simulator again with a probe bound into the top that printed the
status crossing, the slave's trap logic and the ``vl_*`` port at every edge of
both clocks. The failure repeats at the same cycle with the probe in.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Core edge
     - Event
   * - 1
     - The status sender, out of its random start, loads a snapshot with
       TRAPS = 0x2C16 and raises its request. The fabric domain is in reset.
   * - 4
     - The unreset report unit drives ``vl_valid``, ``vl_final`` and
       ``vl_trap`` high. The core trap count goes to 0x2C17 (LOADS 0x261E to
       0x261F).
   * - 29
     - The fabric reset has ended. The first snapshot after it arrives with
       0x2C16, the value loaded at edge 1, and only sets the trap reference.
   * - 40
     - The sender loads its next snapshot, 0x2C17.
   * - 43
     - ``core_rst_n`` falls. The counters read 0 from edge 45.
   * - 48
     - The fabric side takes the 0x2C17 snapshot one fabric edge before its
       own synchronizer shows the core reset. It differs from the reference,
       so IRQ.TRAP is set.
   * - 75 to 158
     - The core reset ends. IRQ.TRAP keeps its value, and the read at edge
       158 returns 1.

The design behaves as specified. IRQ.TRAP is set by a snapshot whose trap
count differs from the previous one, and only the first snapshot after a
fabric reset is exempt (*Transpose buffer interface*, section AHB-Lite
registers). A core reset alone keeps IRQ (same document, section Resets), and
the trap report came 14 fabric cycles before the core reset, inside the 16
cycles for which the interface leaves open whether it reaches IRQ.TRAP. The
trap itself came from a core domain that had never been reset, and nothing
in the specification makes an unreset domain quiet. The testbench's
power-up check expects IRQ to read 0 after the fabric reset and then the core
reset, and that only holds when the random start happens to complete no
trapped load before the core reset. The other orders are safe: in the
``core_reset`` run the fabric reset comes last and clears IRQ, and in the
other runs both resets are applied together.

Whether a trap reported during a fabric reset sets IRQ.TRAP afterwards also
depends on timing with a core domain that has been reset. It sets it when the
sender loaded the snapshot that arrives first before the report, as here,
and does not when it loaded it afterwards. The interface does not state this
case.

Proposed fix
------------

In the testbench, the ``fabric_reset`` run's power-up should write 1 to
IRQ.TRAP after the core reset and then check that IRQ reads 0 at the end of
the quiet window, so that a trap set after both resets is still caught. In
the interface, section Resets, the fabric reset column should say that a
final report while the fabric domain is in reset may or may not set
IRQ.TRAP once the reset ends. Neither change is made here.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``fabric_reset``, final netlist, start 1, rebuilt with the probe
     - fails at cycle 158 as in the sign-off run
   * - ``fabric_reset``, final netlist, starts 2 and 3, all ones
     - pass
   * - ``fabric_reset``, final netlist, starts 1 to 60
     - IRQ failure from starts 1 and 23, partition assertion failures from
       starts 16, 28, 29, 34, 37, 47 and 49, the rest pass

Start 23 fails the same way. Its unreset report unit sends a trapped final
report at edge 14, during the fabric reset, the first snapshot after the
fabric reset holds the count before it (0xF22C), and the next one (0xF22D)
sets IRQ.TRAP at edge 48.

The seven assertion failures (``drain_sequencer`` and ``write_combiner``
assertions at edges 3 to 10) are the known assertion arming fault of the
*Gate-level fabric reset run and check arming* record. The probe shows the
partitions' ``rst_n`` registers starting low at edge 0 with the reset input
high, and the partitions' checks on from edge 1. The sign-off draws only
starts 1 to 3, so it did not meet them on this netlist.

Not run: the synthesized netlist was not simulated again, so why it passes
from every start was not traced (its random draw differs from the final
netlist's). The proposed testbench change was not tried.
