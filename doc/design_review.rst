=============
Design review
=============

The plan of the transpose buffer was reviewed against the requirements
before any design work, by working concrete cases through it and recomputing
its budgets. Each finding below came with a failing case and was fixed in the
*Transpose buffer specification*. Findings R1 to R13 are from the review of
the plan. S1 to S4 were found when the fixed design was reviewed again.

Testbench runs and cases are named as the testbench prints them, run first.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A fault-only-first load of eight 8-bit fields at offset 8 faults on
       beat 0. The element index floor((0 - 8) / 8) = -1 wraps above any vl,
       so the faulting data is written and nothing traps.
     - The element is max(0, floor((64s - offset) / S)).
     - ``directed``: ``r1_beat0_faults``
   * - R2
     - high
     - A strided load of two 32-bit fields whose segments end at byte 63 of
       a page's last line traps on the next page, which it never reads.
     - A second beat carries no data, and its fault bits are ignored, when
       the segment fits in the first line.
     - ``directed``: ``r2_page_edge``
   * - R3
     - high
     - About 560 line wires at mid-height run into the bank row, and the
       side margins beside the banks cannot also hold bank 0's 210 pins.
     - The line crosses at one height in a macro-free corridor in the lower
       part of the partition, with the banks above it and the chain driver at
       the same height in the column. The corridor was later raised from
       about 20 um to 35.6 um (banks at y = 36.72 um), because at 20 um the
       553 line pins of each side took 84% of its M4 and M6 tracks and the
       global route overflowed along it. The specification's section
       Partition floorplan gives the figures.
     - Trial floorplan and global route of the partition with its congestion
       map, and the floorplan check in CI, which holds the corridor at
       35.6 um and every line pin inside it
   * - R4
     - high
     - After a core reset in mid-load, the sender's remaining beats are taken
       as the new stream's first tags, and a later beat lands on an occupied
       slot.
     - The requester and the sender are in the core reset domain and drop
       every outstanding beat. The minimum core reset covers the link's
       latency.
     - ``core_reset``: ``r4_stale_beats``
   * - R5
     - medium
     - Loads Z (slot 1), A (slot 0) and B (slot 1): B's fault at element 0
       is broadcast to every lane and masks all of Z's writes.
     - No broadcast. Each slot's final length and trap flag travel with its
       completion marker.
     - ``directed``: ``r5_three_loads``
   * - R6
     - medium
     - A one-line load of eight 8-bit fields leaves every combiner word
       partly filled, and its marker can arrive before the bank has taken
       them, so the drain reads stale words.
     - The marker flushes partly filled words with the bit mask, and the
       drain waits for an empty combiner.
     - ``directed``: ``r6_short_loads``, ``r6_vl1000_8bit``
   * - R7
     - medium
     - ``rsp_ready`` stays high until the edge that applies a core reset, so
       a handshake on that edge spends a credit for a dropped beat
       (``cmd_ready`` alike).
     - Both ready outputs are ANDed with the synchronizer's asynchronously
       asserted output, on a bounded path.
     - ``core_reset``: ``r7_reset_in_command_handshake``,
       ``r7_reset_in_response_handshake``
   * - R8
     - medium
     - Inferred clock gates act on the enable alone, so a synchronous reset
       with the enable low leaves reorder valid bits and AHB registers set.
     - Every synchronous reset is folded into its flop's enable before
       clock-gate inference.
     - ``both_resets``: ``r8_reset_random_start`` on the RTL and the
       netlists, the reset-folding proof of the synthesis scripts, and the
       equivalence check on every netlist
   * - R9
     - medium
     - A command with vl = 0 has no beat, so it never completes, and four of
       them block ``cmd_ready``.
     - It completes on acceptance with one final report of length 0 and
       takes no beat, slot or write.
     - ``directed``: ``r9_zero_length``
   * - R10
     - medium
     - Fed along every M9 strap, the top reads under 1% whatever its grid,
       and a partition fed along whole M6 straps hides about 0.8% of drop.
     - The top is fed at bump sites, one 16 um pad a rail every 50 um, and a
       partition at the M7 strap crossings.
     - Sign-off IR check at both levels with those feed points
   * - R11
     - medium
     - At 0.11 to 0.125 um2 an instance, 94 x 110 um partitions come out
       near 40%, and the height stack did not fit the die.
     - The outline follows from the trial synthesis, first estimated at
       85 x 100 um partitions in a 425 x 108 um die, and now 90.7 x 107.5 um
       partitions in a 451.6 x 115.8 um die (3.90:1).
     - Trial synthesis areas in the specification, and the utilization
       check in CI
   * - R12
     - low
     - An eight-field load at offset 5 has 129 beats, so back-to-back
       unaligned loads take 129 cycles each.
     - The throughput target is measured on aligned loads. Unaligned loads
       are checked for one beat a cycle.
     - ``workload``: ``workload_aligned_stream``, and ``unaligned``:
       ``r12_unaligned_stream``
   * - R13
     - low
     - Port buffers and repair add 7 to 24% after synthesis, so a lane
       count chosen on synthesis counts overshoots the placed target.
     - ``LANES`` is set on the trial's placed and repaired count, level by
       level.
     - Lane trial: both values synthesized and placed at both levels
       (specification, section Outline). Three lanes place 140,746 cells in
       the block against 143,832, so ``LANES`` is 3. The half and quarter
       pieces that three lanes need have not yet been through this review.
   * - S1
     - high
     - Load A (slot 0, eight 8-bit fields, vl 8) leaves partly filled
       combiner words, and load B's first line follows in the next cycle.
       The combiner has one register per bank and field pair, not per slot,
       so B's bytes land on A's and A drains stale data.
     - Each partition flushes on its load's last line, and the top leaves
       ``FLUSH_GAP`` idle line cycles after a load that ends inside a chunk.
     - ``directed``: ``c1_flush_gap``
   * - S2
     - high
     - The partitions drain independently, so an older load's late write
       (field 4 in partition 0) can land after a younger load's write to the
       same register (field 1 in partition 1).
     - Markers are sent in load order, and a load's marker only when the
       other slot's drain is done in all four partitions. The protocol model
       showed that both parts are needed.
     - ``directed``: ``c2_register_overlap``, ``c2_marker_order``, the
       load-order check in every run, and the protocol message model
   * - S3
     - medium
     - An AHB write whose address phase falls in the first cycle after
       ``fabric_rst_n`` rises is lost while the synchronizer still holds the
       internal reset.
     - The address phase is captured during reset, and ``ahb_hreadyout``
       stays low until reset ends, when the transfer is completed.
     - ``fabric_reset``: ``c3_access_after_fabric_reset``
   * - S4
     - medium
     - Two beats fault on one element with different causes, and the
       reported cause depends on which arrives first.
     - The fault with the lowest beat number is kept, and every change of
       length or cause is reported.
     - ``directed``: ``c4_cause_order``

One condition was noted without a failing case. One line a cycle needs the
round trip from a credit to its beat to stay under 64 cycles, which the
testbench's L2 model keeps in the ``workload`` run.
