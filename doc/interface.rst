==========================
Transpose buffer interface
==========================

The transpose buffer takes vector load commands and the L2's response beats
in the core clock domain and writes each field of each load into its vector
register. It reports each load's vector length and faults, and it has an
AHB-Lite slave with configuration and status registers in the fabric clock
domain. This document gives everything that is seen at the ports and
registers of the top, ``transpose_buffer``, and of its hardened partition,
``transpose_partition``. The design behind it is described in the
*Transpose buffer specification*.

All ports are sampled or driven at the rising edge of their clock. A
handshake completes at an edge where valid and ready are both 1. Until its
handshake a command may be withdrawn or changed, and only the values at the
handshake edge count.

Top-level ports
===============

Budgets are the external share of the cycle in ps, counted from the mean
clock arrival at the port registers, with a minimum of 0 ps. In the
``shift`` and ``capture`` modes every port has 4,000 ps (40% of the 10 ns
test clock). Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 9 10 45

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - 
     - 
     - Core clock, 909 ps (1.1 GHz)
   * - ``core_rst_n``
     - 1
     - in
     - async
     - 900 max
     - Core domain reset, active low
   * - ``fabric_clk``
     - 1
     - in
     - 
     - 
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - 900 max
     - Fabric domain reset, active low
   * - ``cmd_valid``
     - 1
     - in
     - core
     - 450
     - A command is offered
   * - ``cmd_ready``
     - 1
     - out
     - core
     - 450
     - The command queue has room and the core domain is out of reset
   * - ``cmd_id``
     - 4
     - in
     - core
     - 450
     - Requester's tag, returned on ``vl_id``. It may repeat.
   * - ``cmd_nf``
     - 3
     - in
     - core
     - 450
     - Number of fields less one
   * - ``cmd_eew``
     - 2
     - in
     - core
     - 450
     - Element width: 0 for 8 bits, 1 for 16, 2 for 32, 3 for 64
   * - ``cmd_vl``
     - 11
     - in
     - core
     - 450
     - Vector length, 0 to 1,024 / eb
   * - ``cmd_vd``
     - 5
     - in
     - core
     - 450
     - Register of field 0
   * - ``cmd_offset``
     - 6
     - in
     - core
     - 450
     - Byte offset of element 0's segment in its first line
   * - ``cmd_strided``
     - 1
     - in
     - core
     - 450
     - 1 for a strided load, 0 for unit stride
   * - ``cmd_stride``
     - 6
     - in
     - core
     - 450
     - Stride in bytes, mod 64
   * - ``cmd_ff``
     - 1
     - in
     - core
     - 450
     - Fault-only-first load
   * - ``rsp_valid``
     - 1
     - in
     - core
     - 450
     - A beat is offered
   * - ``rsp_ready``
     - 1
     - out
     - core
     - 450
     - 1 except during core reset
   * - ``rsp_tag``
     - 6
     - in
     - core
     - 450
     - Beat's sequence number mod 64
   * - ``rsp_fault``
     - 2
     - in
     - core
     - 450
     - 0 no fault, 1 page fault, 2 access fault, 3 reserved (a fault)
   * - ``rsp_data``
     - 512
     - in
     - core
     - 450
     - The line, byte j in bits 8j + 7 to 8j
   * - ``rsp_credit``
     - 1
     - out
     - core
     - 450
     - One pulse for each reorder slot freed
   * - ``vl_valid``
     - 1
     - out
     - core
     - 410
     - One-cycle pulse of a report
   * - ``vl_id``
     - 4
     - out
     - core
     - 410
     - ``cmd_id`` of the reported load
   * - ``vl_length``
     - 11
     - out
     - core
     - 410
     - Vector length of the load
   * - ``vl_fault``
     - 1
     - out
     - core
     - 410
     - The length was truncated by a fault-only-first fault
   * - ``vl_trap``
     - 1
     - out
     - core
     - 410
     - The load traps at element ``vl_length``
   * - ``vl_cause``
     - 2
     - out
     - core
     - 410
     - ``rsp_fault`` code of the kept fault, 0 without one
   * - ``vl_final``
     - 1
     - out
     - core
     - 410
     - The load is complete and this is its last report
   * - ``vrf_wr_valid``
     - 4
     - out
     - core
     - 360
     - Bit p: partition p writes in this cycle
   * - ``vrf_wr_reg``
     - 20
     - out
     - core
     - 360
     - Bits 5p + 4 to 5p: register of partition p's write
   * - ``vrf_wr_chunk``
     - 20
     - out
     - core
     - 360
     - Bits 5p + 4 to 5p: chunk (32 bytes) of that register
   * - ``vrf_wr_be``
     - 128
     - out
     - core
     - 360
     - Bits 32p + 31 to 32p: byte enables of partition p's write
   * - ``vrf_wr_data``
     - 1,024
     - out
     - core
     - 360
     - Bits 256p + 255 to 256p: data of partition p's write
   * - ``ahb_hsel``
     - 1
     - in
     - fabric
     - 1,100
     - Slave select
   * - ``ahb_haddr``
     - 12
     - in
     - fabric
     - 1,100
     - Address, all 12 bits decoded
   * - ``ahb_htrans``
     - 2
     - in
     - fabric
     - 1,100
     - Transfer type. NONSEQ and SEQ start an access.
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric
     - 1,100
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - 1,100
     - Transfer size, byte to word
   * - ``ahb_hready``
     - 1
     - in
     - fabric
     - 1,100
     - The bus's ready. An address phase is taken when it is 1.
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - 1,100
     - Write data, in the data phase
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric
     - 1,100
     - The data phase completes
   * - ``ahb_hresp``
     - 1
     - out
     - fabric
     - 1,100
     - Always 0 (OKAY)
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - 1,100
     - Read data, the whole word, 0 outside a read's data phase
   * - ``status_irq``
     - 1
     - out
     - fabric
     - 1,100
     - IRQ.TRAP AND CTRL.IRQ_EN, one ``fabric_clk`` cycle later
   * - ``status_busy``
     - 1
     - out
     - fabric
     - 1,100
     - Always equal to STATUS.BUSY
   * - ``scan_en``
     - 1
     - in
     - test
     - 4,000
     - Scan shift enable, 0 in ``func`` and ``capture``
   * - ``test_mode``
     - 1
     - in
     - test
     - 4,000
     - 1 in ``shift`` and ``capture``. Bypasses the reset synchronizers.
   * - ``scan_in``
     - 21
     - in
     - test
     - 4,000
     - Bit 4p + i: partition p's chain i. Bits 19 to 16: the top's core
       chains. Bit 20: its fabric chain.
   * - ``scan_out``
     - 21
     - out
     - test
     - 4,000
     - Chain outputs, numbered as ``scan_in``

The reset inputs and the paths from them to ``cmd_ready``, ``rsp_ready``
and ``ahb_hreadyout`` are not timed against a clock. They are bounded at
900 ps instead, the specification's limit for crossings and asynchronous
inputs.

Commands
========

A command describes one load. It has nf = ``cmd_nf`` + 1 fields of
eb = 1 << ``cmd_eew`` bytes, so its segment size is S = nf x eb bytes. Field f
goes to register (``cmd_vd`` + f) mod 32, and element e of a field takes
register bytes e x eb to e x eb + eb - 1. A register has 1,024 bytes in 32
chunks of 32 bytes. ``cmd_vl`` is at most 1,024 / eb, and the requester never
sends more.

In a unit-stride load the segments lie back to back from byte ``cmd_offset``
of the first line. In a strided load element e's segment starts at byte
(``cmd_offset`` + e x ``cmd_stride``) mod 64 of its own line. The full stride
only moves the line, which is the L2 side's business.

``cmd_ff`` asks for fault-only-first. It is honoured only on a unit-stride
load, and only if the core domain's copy of CTRL.FF_EN is 1 when the command
is accepted.

The command queue holds four loads from acceptance until their final
reports. A load's place is free in the cycle of its final report, so a
command can be accepted at the edge that samples that report. A command with
``cmd_vl`` = 0 takes no beat, no slot, no write and no place in the queue.
It gets exactly one report, with ``vl_final`` = 1 and every other field 0
except ``vl_id``. The report is sampled at the second ``core_clk`` edge after
the command's handshake at the earliest, and later when final reports go
first or in the cycles given under *Reports*. It does not wait for older
loads to complete. ``cmd_ready`` is 0 while four loads are held and while a
command with ``cmd_vl`` = 0 waits for its report.

Beats and credits
=================

The beats of all loads with ``cmd_vl`` above 0 form one response stream in
command order. Each beat has a sequence number, counted across loads from 0
after each core reset, and ``rsp_tag`` is that number mod 64. The requester
starts with 64 credits after each core reset, spends one for each beat, and
gets one back for each ``rsp_credit`` pulse. There is at most one pulse a
cycle.

Beats may arrive in any order inside the credit window. A load's beats may
arrive only after its command has been accepted, at the earliest in the cycle
after the command's handshake. ``rsp_ready`` never depends on the tag.

Beat order
----------

A unit-stride load has ceil((``cmd_offset`` + vl x S) / 64) beats. Beat s is
line s of the load's address range, counting the line that holds its first
byte as line 0.

A strided load has 2 x vl beats. Beats 2e and 2e + 1 are the line that holds
element e's first byte and the line after it. When
((``cmd_offset`` + e x ``cmd_stride``) mod 64) + S <= 64, the segment does not
reach the second line. Beat 2e + 1 must still be sent, but its data is not
used and its fault bits are ignored.

.. list-table:: Examples of beat counts
   :header-rows: 1
   :widths: 50 15 35

   * - Load
     - Beats
     - Note
   * - Eight 8-bit fields, vl 1,024, offset 0
     - 128
     - the throughput case
   * - Eight 8-bit fields, vl 1,024, offset 5
     - 129
     - the last beat holds 5 bytes of the load
   * - Eight 8-bit fields, vl 8, offset 0
     - 1
     - one line
   * - Two 32-bit fields, strided, vl 4, offset 56, stride 4,096
     - 8
     - every second beat carries no data (56 + 8 = 64)
   * - Two 32-bit fields, strided, vl 4, offset 57, stride 4,096
     - 8
     - every second beat holds one byte of its element
   * - Two 64-bit fields, strided, vl 4, offset 0, stride 40
     - 8
     - segments start at bytes 0, 40, 16 and 56, so only element 3
       reaches its second line

Faults and the vector-length report
===================================

A beat with a nonzero ``rsp_fault`` faulted, and its data is not used. The
first faulting element of beat s is max(0, floor((64s - ``cmd_offset``) / S))
on a unit-stride load and floor(s / 2) on a strided load. A second beat that
carries no data never faults.

For each load the block keeps the fault with the lowest beat number seen so
far, and that beat's cause. The kept element k then decides the outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - ``vl_length``
     - ``vl_fault``
     - ``vl_trap``
   * - No fault
     - ``cmd_vl``
     - 0
     - 0
   * - Fault-only-first in effect, k > 0
     - k
     - 1
     - 0
   * - Fault-only-first in effect, k = 0
     - 0
     - 0
     - 1
   * - Not fault-only-first
     - k
     - 0
     - 1

Elements at or past ``vl_length`` are never written, and every element below
it is written. ``vl_cause`` is the kept fault's ``rsp_fault`` code, or 0.

Reports
-------

``vl_valid`` is a one-cycle pulse with the other ``vl_*`` outputs. A report
with ``vl_final`` = 0 is sent for each change of a load's kept fault (its
length or cause). It is sampled at most five rising edges of ``core_clk``
after the edge of the faulting beat's handshake. A report with ``vl_final`` =
1 follows once the load is complete, which is when all its register writes
have been made in all four partitions. It carries the final values, and no
report of that load follows it.

A final report, and the report of a command with ``cmd_vl`` = 0, is never
sampled at the fifth ``core_clk`` edge after the handshake of a beat with a
nonzero ``rsp_fault``, whether or not that beat gives a report.

For example, a fault-only-first load of eight 8-bit fields at offset 5 whose
beat 40 has a page fault reports length max(0, floor((2,560 - 5) / 8)) = 319,
``vl_fault`` = 1 and cause 1. If beat 3 of the same load then has an access
fault, a second report gives length 23 and cause 2, and the final report
repeats it. Had beat 3 arrived first, the fault of beat 40 would give no
report at all.

The vector length is reported within the fault's five cycles, but the load's
register writes begin only after its completion marker, which follows its
last beat by at least five cycles. No write of an element at or past a fault
is therefore ever made.

Register-file writes
====================

Partition p drives slice p of the ``vrf_wr_*`` outputs. When
``vrf_wr_valid[p]`` is 1, bytes j with ``be[j]`` = 1 are written to byte
32 x ``chunk`` + j of register ``reg``. The register file takes a write every
cycle, without back-pressure.

Partition p writes fields p and p + 4 of each load, those that exist. With
len the final vector length, it writes chunks 0 to ceil(len x eb / 32) - 1 of
field p in order, then the same chunks of field p + 4. ``be[j]`` is 1 exactly
for the bytes of elements below len. No write has all byte enables at 0, and
a load with len = 0 writes nothing.

For example, an eight-field load of 16-bit elements with len = 100 makes
seven writes of each field (200 bytes). Chunks 0 to 5 are written whole and
chunk 6 with byte enables 0 to 7 only.

Throughput
==========

Aligned eight-field unit-stride loads (offset 0, vl = 1,024 / eb) streamed
back to back take one line a cycle in and complete at one load per 128
cycles. The figure is the mean number of cycles between successive final
reports in the steady state, and it must be at most 128. Unaligned
eight-field loads take 129 cycles each, because they have 129 beats. Two
loads can be in the banks at once, one filling while the other drains.

The pacing sends some lines as pieces, one a cycle. With three lanes, the
value built, a line of a one-field load takes four cycles, and a line of a
two- or five-field load, or of a six- or seven-field load of 64-bit
elements, takes two. Every other line takes one cycle. Loads of these
kinds that fill one register a field stream at 64 cycles a load for one and
two fields, 160 for five, and 192 and 224 for six and seven fields of 64-bit
elements. With ``LANES`` = 4 only one-field lines are split, into two
cycles, and one- and two-field loads then complete every 40 and 41 cycles,
bound by the drain and the final report. A load whose vector length ends
inside a chunk adds three idle line cycles after its last line.

AHB-Lite registers
==================

The slave is 32 bits wide and little endian. Every access has zero wait
states except the first one after a fabric reset (see Resets), and
``ahb_hresp`` is always OKAY. Only ``ahb_haddr[11:0]`` is decoded. A write
takes effect only if its byte lanes (from ``ahb_hsize`` and
``ahb_haddr[1:0]``) include byte 0 of the register, and reads return the
whole word. Unmapped addresses read as 0 and ignore writes. Bits not listed
read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 16 52

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x5442_0001
     - Fixed identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - [0] FF_EN: fault-only-first is honoured. [1] IRQ_EN: ``status_irq``
       is enabled.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY: a command is held, one with ``cmd_vl`` = 0 included, from
       its acceptance until its final report. [1] CORE_IN_RESET.
       [2] CTRL_SYNCED: the core copy of FF_EN equals CTRL.FF_EN (IRQ_EN
       does not cross), 0 after a reset of either domain until the first
       transfer completes. [3] SNAPSHOT: a status snapshot has arrived since
       the last reset of either domain.
   * - 0x00C
     - IRQ
     - W1C
     - 0
     - [0] TRAP: set when a snapshot shows a trap count other than the
       previous snapshot's. The count's return to 0 in a core reset and the
       first snapshot after a fabric reset do not set it.
   * - 0x010
     - LOADS
     - RO
     - 0
     - [15:0] final reports sent since the core reset, those of commands
       with ``cmd_vl`` = 0 included
   * - 0x014
     - TRAPS
     - RO
     - 0
     - [15:0] loads completed with a trap since the core reset
   * - 0x018
     - LAST_TRAP
     - RO
     - 0
     - [10:0] length, [13:12] cause, [19:16] id of the last load that
       trapped

``status_irq`` follows IRQ.TRAP AND CTRL.IRQ_EN one ``fabric_clk`` cycle
later, and ``status_busy`` always equals STATUS.BUSY. The counters wrap at
16 bits.

The counters and BUSY live in the core domain. They reach the fabric domain
together as one snapshot over a handshake that repeats continuously, so a
read returns the latest complete snapshot. LOADS, TRAPS and LAST_TRAP read
as 0 until a snapshot has arrived since the last reset of either domain.
Two reads can see different snapshots.

CTRL.FF_EN is the only bit that the core domain holds. It is sent there over
a handshake that also repeats continuously. A write that changes FF_EN makes
CTRL_SYNCED read 0 from the next access on, until the core copy holds the
new value, and never 1 before. A write that leaves FF_EN alone leaves
CTRL_SYNCED at 1.

The crossings bound the time until a change is seen on the other side. The
bounds hold when each synchronizer takes its extra cycle, and when no reset
falls before they are met. A CTRL write whose transfer a fabric reset cuts
may never reach the core.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - From
     - Seen in
     - Within
   * - The ``core_clk`` edge that samples a final report, or a change of
       the core's busy state
     - LOADS, TRAPS, LAST_TRAP, STATUS.BUSY, IRQ.TRAP, ``status_busy``
     - 16 ``fabric_clk`` cycles
   * - The same edge
     - ``status_irq``
     - 17 ``fabric_clk`` cycles
   * - The ``fabric_clk`` edge that ends a CTRL write's data phase
     - the core copy of FF_EN
     - 36 ``core_clk`` cycles
   * - The same edge
     - STATUS.CTRL_SYNCED = 1
     - 17 ``fabric_clk`` cycles
   * - The end of a core reset
     - the core copy of FF_EN equals CTRL.FF_EN
     - 10 ``core_clk`` cycles

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asserted
asynchronously. Each domain leaves reset a few cycles after its input rises,
because the release is synchronized. The reset of a domain ends when its
ready outputs return to 1 (``cmd_ready`` and ``rsp_ready`` for the core,
``ahb_hreadyout`` for the fabric). An access in the first cycle after that is
served normally. No port accepts a transfer while the logic behind it is in
reset.

We count the rising edges of ``core_clk`` after ``core_rst_n`` falls. The
top's core registers take the reset at the second edge, one edge for the
reset register and one for the flops. The partitions register the reset once
more and take it at the third. A report or a credit pulse can therefore
still be sampled at the second edge, and a register-file write at the second
and third. They belong to work that the reset cuts off and must be ignored.
``vl_valid`` and ``rsp_credit`` are sampled 0 from the third edge on, and
``vrf_wr_valid`` from the fourth. ``cmd_ready`` and ``rsp_ready`` are first
sampled 1 at the fifth rising edge after ``core_rst_n`` rises, or at the
sixth if the synchronizer takes an extra cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - Core reset alone
     - Fabric reset alone
   * - ``cmd_ready``, ``rsp_ready``
     - 0 from the cycle in which ``core_rst_n`` falls until the core reset
       ends, so no handshake completes on the edge that applies the reset
     - unchanged
   * - ``rsp_credit``
     - 0 when sampled from the third edge. Slots freed by the reset give no
       pulse. The
       requester drops every outstanding beat and restores its 64 credits,
       and the next beat after the reset is sequence number 0 (tag 0).
     - unchanged
   * - ``vl_*``
     - ``vl_valid`` is 0 when sampled from the third edge, and no later
       report is sent for a load that the reset cut off
     - unchanged, loads keep running
   * - ``vrf_wr_*``
     - ``vrf_wr_valid`` is 0 when sampled from the fourth edge
     - unchanged
   * - ``ahb_*``
     - accesses complete as usual. STATUS.CORE_IN_RESET reads 1. From one
       fabric cycle after it first reads 1, CTRL_SYNCED, SNAPSHOT, LOADS,
       TRAPS and LAST_TRAP read 0, and BUSY from two. LOADS, TRAPS and
       LAST_TRAP read 0 until a snapshot arrives, at most 16 fabric cycles
       after CORE_IN_RESET reads 0 again. A final report in the last 16
       fabric cycles before the reset may never reach the status registers
       or IRQ.TRAP.
     - ``ahb_hreadyout`` is 0. An address phase of this slave that completes
       on the bus (``ahb_hready`` = 1) while the fabric logic is still in
       reset, at the first ``fabric_clk`` edge after ``fabric_rst_n`` rises
       or later, is captured. Its data phase is held with ``ahb_hreadyout``
       = 0 until the reset ends, and the transfer is then carried out. One
       that completes while ``fabric_rst_n`` is still low is either carried
       out or dropped, and the order is free. A dropped access, and one whose
       data phase is under way when ``fabric_rst_n`` falls, ends its data
       phase with OKAY once ``ahb_hreadyout`` returns. A write then has no
       effect, and a read returns 0.
   * - ``status_*``
     - ``status_busy`` equals STATUS.BUSY (row ``ahb_*``). IRQ.TRAP is not
       set by the counters' return to 0.
     - both 0
   * - Registers
     - CTRL, IRQ and the fabric copies keep their values. The core copy of
       FF_EN is 1 until CTRL arrives again.
     - every AHB register returns to its reset value, and FF_EN = 1 then
       reaches the core copy. A final report with a trap that the core side
       sends while the fabric logic is in reset, or in the 16 fabric cycles
       before ``fabric_rst_n`` falls, may or may not set IRQ.TRAP once the
       reset ends: the first snapshot after the reset can carry the
       trap count from before that report, and the next one then differs.
   * - ``scan_*``
     - unchanged
     - unchanged

When both resets are applied together, each port behaves as under its own
domain's reset. When both have ended, every register holds its reset value,
the core copy of FF_EN is 1, the counters read 0, and the requester starts
again from tag 0 with 64 credits. In ``test_mode`` the synchronizers pass
their inputs through, and the tester controls both resets directly.
``cmd_ready`` and ``rsp_ready`` are then first sampled 1 at the third
``core_clk`` edge after ``core_rst_n`` rises, and ``ahb_hreadyout`` at the
second ``fabric_clk`` edge after ``fabric_rst_n`` rises.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - ``core_clk`` cycles
     - ``fabric_clk`` cycles
     - At the functional clocks
   * - ``core_rst_n``
     - 32
     - 6
     - 29.1 ns
   * - ``fabric_rst_n``
     - 16
     - 8
     - 20 ns

A reset must meet both of its cycle counts. In the test modes both clocks run
at 10 ns, so the core reset lasts 32 cycles and the fabric reset 16. The
derivation is in the *Transpose buffer specification*, section Minimum reset
lengths.

Partition ports
===============

The partition is hardened once and placed four times. Budgets are in ps as
for the top and apply in ``func``. The ``shift`` and ``capture`` modes give
every port 4,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 9 45

   * - Port
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - south
     -
     - Core clock, at the middle of the edge
   * - ``core_rst_n``
     - 1
     - in
     - south
     - 364
     - Synchronous reset, active low, from a top register
   * - ``part_index``
     - 2
     - in
     - south
     - 91
     - Tied to p at the top
   * - ``line_in_valid``
     - 1
     - in
     - west
     - 545
     - A line is on the bus
   * - ``line_in_data``
     - 512
     - in
     - west
     - 545
     - The dense line
   * - ``line_in_slot``
     - 1
     - in
     - west
     - 545
     - Slot of the line's load
   * - ``line_in_half``
     - 1
     - in
     - west
     - 545
     - The line is a piece, and only its first 32 or 16 bytes carry units
   * - ``line_in_last``
     - 1
     - in
     - west
     - 545
     - Last line or piece of its load
   * - ``line_in_elem``
     - 10
     - in
     - west
     - 545
     - Element of the line's first element unit
   * - ``line_in_phase``
     - 3
     - in
     - west
     - 545
     - Field of the line's first element unit
   * - ``line_in_nf``
     - 3
     - in
     - west
     - 545
     - Fields less one
   * - ``line_in_eew``
     - 2
     - in
     - west
     - 545
     - Element width code
   * - ``line_in_vd``
     - 5
     - in
     - west
     - 545
     - Register of field 0
   * - ``line_in_mark_valid``
     - 1
     - in
     - west
     - 545
     - A completion marker is on the bus
   * - ``line_in_mark_slot``
     - 1
     - in
     - west
     - 545
     - Slot of the marker
   * - ``line_in_mark_vl``
     - 11
     - in
     - west
     - 545
     - Final vector length of that slot's load
   * - ``line_in_mark_trap``
     - 1
     - in
     - west
     - 545
     - That load traps
   * - ``line_out_*``
     - 553
     - out
     - east
     - 545
     - The registered copy of every ``line_in_*`` port, same widths and
       heights
   * - ``vrf_wr_valid``
     - 1
     - out
     - north
     - 400
     - A write in this cycle
   * - ``vrf_wr_reg``
     - 5
     - out
     - north
     - 400
     - Register
   * - ``vrf_wr_chunk``
     - 5
     - out
     - north
     - 400
     - Chunk
   * - ``vrf_wr_be``
     - 32
     - out
     - north
     - 400
     - Byte enables
   * - ``vrf_wr_data``
     - 256
     - out
     - north
     - 400
     - Data
   * - ``drain_done``
     - 2
     - out
     - south
     - 545
     - Bit s: one-cycle pulse, every write of slot s's load has been made
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - south
     - 364
     - As at the top. The partition does not read ``test_mode``.
   * - ``scan_in``
     - 4
     - in
     - south
     - 364
     - Chain inputs
   * - ``scan_out``
     - 4
     - out
     - south
     - 364
     - Chain outputs

Line bus
--------

The top's aligner turns each load's beats into a dense stream, the load's
segments back to back, element e's segment at stream byte e x S. Dense line
L is stream bytes 64L to 64L + 63, and its last line may end in bytes that
belong to no element. An element unit has eb bytes, and stream unit U is
field U mod nf of element U div nf. For a full line L,
``line_in_elem`` = (64L / eb) div nf and ``line_in_phase`` = (64L / eb) mod nf.
Byte j of ``line_in_data`` then belongs to unit u = j div eb, which is field
(phase + u) mod nf of element elem + (phase + u) div nf, byte j mod eb.

A line that would give a partition more of its own fields than its lanes
take is sent as pieces of P = 32 or 16 bytes. P follows from ``LANES``,
the field count and the element width as the *Transpose buffer
specification* gives it (section Lanes and line pacing). Piece k of
line L carries stream bytes 64L + kP to 64L + kP + P - 1 in bytes 0 to
P - 1, has ``line_in_half`` = 1, and has the ``line_in_elem`` and
``line_in_phase`` of its first unit. With four lanes only one-field loads
are split, into two halves. Bytes P to 63 of a piece carry nothing of it and
may hold any value. The last line of a load is sent only up to the piece
that holds its last stream byte. Units of elements at or past the vector
length may appear in the last line or piece. A partition never writes them
to a register. It drops them or writes them into its banks, where the drain
masks them or never reads them (specification, section Write combiner).

Every partition registers the whole bus and drives ``line_out_*`` from that
register, so partition p sees what the top sends p + 1 cycles later. The
marker travels on the same bus, so in every partition a slot's marker
arrives after that slot's last line.

The top sends lines by these rules:

* Loads alternate between slots 0 and 1, and loads with vl = 0 are skipped.
  A load's first line is sent only when every partition has pulsed
  ``drain_done`` for the slot's previous load, or the slot has not been used
  since the reset.
* At most one line or piece is sent a cycle.
* After a load's last line, if (vl x eb) mod 32 is not 0, ``FLUSH_GAP`` (3)
  idle line cycles follow before the next load's first line.
* Markers are sent once for each load, in load order, with
  ``line_in_mark_vl`` = min(``cmd_vl``, k). A load's marker follows its last
  line, at least five cycles after the handshake of its last beat, and only
  when the other slot has no marker out, that is, no marker whose
  ``drain_done`` has not yet come back from all four partitions.
* The slot is freed and the load's final report sent when all four
  partitions have pulsed ``drain_done`` for it. When the final report waits
  (section Reports), the release waits with it.

A marker and a line can be on the bus in the same cycle. The line then
always belongs to the other slot, because a slot's next load starts only
after its drain, and a marker follows its own load's last line by at least
four cycles. The partition takes both in that cycle: the line goes to the
skew crossbar and the marker to the drain sequencer.

A partition takes fields ``part_index`` and ``part_index`` + 4. It starts a
slot's drain when the marker has arrived and its write combiner holds nothing
of the slot, writes as described under Register-file writes, and pulses
``drain_done`` for the slot once, in the cycle after its last bank read at the
earliest. It also pulses when it has nothing to write (len = 0, or no field
of this partition). It never has markers of both slots outstanding, so the
two bits of ``drain_done`` never pulse in one cycle.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A beat and the head read on one reorder slot
     - Never in one cycle. The head reads a slot at the earliest in the cycle
       after its beat is written, and the slot is written again only by a
       beat that spent the credit its read returned.
   * - A bank write and a drain read of one word
     - Never in one cycle. A slot's words are read only after its marker,
       when all its writes are made, and its next load's lines are sent only
       after every partition has finished the reads.
   * - Two fields of one line on one bank
     - Fields p and p + 4 of different elements can share a bank. They go to
       different words and different combiner registers. If both words
       complete in one cycle, one is written and the other is written in the
       next cycle from the bank's pending entry.
   * - Two chunks of one field on one bank in one line
     - The older chunk's word is complete with this line and is written,
       and the newer chunk's bytes start the combiner register afresh.
   * - Two beats with one tag
     - Never outstanding together. The requester sends a beat only with a
       credit, and the credit for tag t returns only when the head has read
       the slot of the previous beat with tag t. The block does not check
       the rule, and a beat sent against it overwrites the slot.
   * - A credit pulse and the beat that spends it
     - Credits return in sequence order, one for each slot read, so the
       k-th pulse after a core reset frees tag k mod 64. The freed tag can
       be sent from the cycle after the pulse.
   * - A command and a beat in one cycle
     - Both complete if the beat belongs to a load accepted earlier. A beat of
       the command being accepted in that cycle is not allowed.
   * - Two faults in one load
     - The lower beat number wins with its cause, whatever the arrival order.
       Each change of length or cause gives a report.
   * - Faults in both slots
     - Each load keeps its own fault and reports with its own ``vl_id``.
       There is at most one beat, and so one fault report, a cycle.
   * - A fault on a beat of a load that is being drained
     - Never. A load's drain starts only after its marker, which waits five
       cycles after the load's last beat, so every fault of the load has
       been reported before its first register write. A fault of a younger
       load during that drain changes only the younger load.
   * - A final report and a fault report in one cycle
     - Never in one cycle. The final report waits as given under Reports.
   * - A final report and a report of a command with vl = 0 in one cycle
     - The load's final report goes first and the other waits. Both keep
       out of the cycles given under Reports.
   * - Two partitions and one register
     - Never in one cycle. The fields of one load go to different registers,
       and a load's writes start only after every write of the previous load
       has been made in all four partitions, even if their registers overlap.
   * - An AHB write to CTRL while a load runs
     - The load keeps the FF_EN value it sampled at acceptance. Commands
       accepted 36 core cycles after the write's data phase see the new
       value, and a command accepted earlier may see either. IRQ_EN reaches
       ``status_irq`` at the ``fabric_clk`` edge after the one that ends the
       write's data phase.
   * - Several CTRL writes while one CTRL transfer crosses
     - The core copy of FF_EN ends at the last value written. A value
       written and overwritten before a transfer starts may never reach the
       core. CTRL_SYNCED reads 1 only once the core copy equals the current
       CTRL.FF_EN.
   * - An AHB write to CTRL as a status snapshot arrives
     - Both take effect in that cycle. The snapshot carries no CTRL field,
       and CTRL_SYNCED follows the CTRL transfer alone.
   * - An AHB write that clears IRQ.TRAP as a new trap arrives
     - The new trap wins and TRAP stays 1.
   * - An AHB read of the status as a new snapshot arrives
     - The read returns the old or the new snapshot, never a mix of the two.
   * - An AHB access during a core reset
     - It completes with zero wait states. Reads show CORE_IN_RESET = 1 and
       the other STATUS bits and the counters as given under Resets, and a
       write to CTRL reaches the core copy after the reset.
   * - A load command during a fabric reset
     - It is accepted as usual. FF_EN is the core copy's value, which is the
       last CTRL delivered until the reset value 1 arrives after the fabric
       reset.
   * - A handshake in the cycle a core reset asserts
     - It does not complete, because ``cmd_ready`` and ``rsp_ready`` fall in
       that cycle.
