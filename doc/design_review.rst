=============
Design review
=============

The plan of the transpose buffer was reviewed against the requirements
before any design work, by working concrete cases through it and recomputing
its budgets. Each finding below came with a failing case and was fixed in the
*Transpose buffer specification*. Findings R1 to R13 are from the review of
the plan. S1 to S4 were found when the fixed design was reviewed again.
L1 to L5 are from the review of the three-lane change (``LANES`` = 3, with
half and quarter line pieces), which worked the cases below against the
requirements, the specification and the *Transpose buffer interface* as they
stood when the change was first specified. They were answered in the
specification and the interface.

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
       85 x 100 um partitions in a 425 x 108 um die, and now 91.6 x 107.5 um
       partitions in a 455.9 x 115.8 um die (3.94:1).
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
       pieces that three lanes need were reviewed as L1 to L5.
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
   * - L1
     - high
     - Load A (seven 8-bit fields, vl 32) ends on a chunk boundary in the
       middle of its line 3, whose bytes 224 to 255 are elements 32 to 36,
       past the end. Load B (eight 64-bit fields, vl 128) follows at once,
       because A gets no gap. The specification said that such a load fills
       every word completely, yet A's last line completes the chunk-0 word
       of both fields in every bank and starts chunk-1 words with the units
       past the end, which would be four writes a bank before B's first line.
     - The design has no fault, and the specification was wrong. The
       combiner drops every partly filled word when the next load's first
       line arrives, and after a load that ends on a chunk boundary such a
       word holds only units past the end, in a chunk that the drain never
       reads. No bank has more than one write and one parked word in the
       cycle of A's last line or of B's first. The specification's
       section Write combiner now gives the rule and this case cycle by
       cycle.
     - ``directed``: ``back_to_back_chunk_ends`` (every field count and
       width as the first load, whole chunks, at least 24 line cycles, the
       next load at once) and ``l1_chunk_end_mid_line`` (this pair, to be
       added). The first never draws A's single chunk, only longer loads of
       the same kind. Neither sees the drop itself, because without it the
       next load's bytes still replace the old ones and only the first
       load's drain starts later.
   * - L2
     - medium
     - The interface said that one-field loads take two cycles a line. With
       three lanes they take four (quarters), and two- and five-field loads
       and six- and seven-field loads of 64-bit elements take two, so loads
       that fill a register a field take 64, 64, 160, 192 and 224 cycles.
     - The interface's section Throughput gives the cycles a line and a
       load for both lane counts.
     - ``unaligned``: ``rate_1_fields_8_bit``, ``rate_2_fields_32_bit``,
       ``rate_5_fields_16_bit`` and ``rate_6_fields_64_bit`` (being added
       to the testbench), and the lane trial's one-load runs, the only
       ones of seven-field loads of 64-bit elements (run record *Lane
       trial*, section Pacing)
   * - L3
     - medium
     - The requirements accept three lanes with the drain rate falling in
       step. The design keeps the drain and halves the fill of one-, two-
       and five-field loads (six- and seven-field loads of 64-bit elements
       too), and quarters it for one field, without showing the saving.
     - Stated in the specification as a deviation from the requirements
       (section Deviation from the planned rate), with the rate of each kind
       of load and the lane trial's gain: 741 placed cells and 232 um2 of
       die a partition, 1,050 um2 at the top. Pieces cut at 24 bytes of a
       partition's own fields were not taken. They would speed up only
       one-field loads (48 cycles instead of 64), because the other lines
       still need two pieces, and their length would depend on their place
       in the line. The chain driver's shifts by 24 and 48 bytes would also
       give more bytes of its bus register a third source.
     - Lane trial, runs 20 to 28: both values synthesized and placed at
       both levels with the same flow
   * - L4
     - medium
     - The specification said that the measured sizes of both lane counts
       were in section Outline, which gave only four lanes, and it never
       said which value is built.
     - Fixed with the lane trial's merge. The specification states that
       ``LANES`` = 3 is built, its intake is in the table of section Sizes
       and rate, and section Outline gives the three-lane outline and the
       measured sizes of both values.
     - Lane trial, runs 20 to 28, and the die-area goals of both sign-off
       configurations
   * - L5
     - low
     - The specification gave each of two fields four words of four bytes,
       yet a 64-bit element takes eight bytes of one bank word, and it gave
       no slot table for either lane count.
     - The specification's section Skew crossbar and banks gives the slot
       layout, with groups g and g + 2 holding the two halves of a 64-bit
       element, and the slots in use and byte-mux sources for both lane
       counts, counted from the crossbar's source masks.
     - The table's totals match the lane trial's 975 and 865 sources, and
       ``directed``: ``shapes_nf_eew_offsets`` runs every field count and
       width at four offsets

One condition was noted without a failing case. One line a cycle needs the
round trip from a credit to its beat to stay under 64 cycles, which the
testbench's L2 model keeps in the ``workload`` run.

The review of the three-lane change also worked these cases and found no
fault: the pacing table, recomputed for every field count and width; a
one-field load of 32-bit elements with vl 10 at offset 12; a five-field load
of 8-bit elements with vl 1,024; fill times of 64, 64 and 160 cycles for
one-, two- and five-field loads with three lanes and 32, 32 and 80 with
four; back-to-back loads that end inside a chunk, where a bank has at most
four writes and ``FLUSH_GAP`` = 3 is enough; no overflow of a pending entry
within a load; a fault-only-first load truncated inside a chunk (five 16-bit
fields, vl 512, fault on beat 21, length 134) and its byte enables; a core
reset in the middle of a drain; the bank conflict rule; aligned eight-field
loads at 128 cycles; and the drain kept at one chunk a cycle. It did not
work the combiner's merge of new bytes into a word not yet written, strided
packing, the fault pipeline's timing, the AHB side and the fabric reset, the
protocol models, or any physical figure beyond the arithmetic.
