=====================
Testbench and mutants
=====================

The clean-checkout runs of ``.ci/run`` on commits 70bc23e and 677442c ran the testbench's
twelve runs at both levels (the partition is tested where it stands, as the
four instances in the top) and drew the mutants::

    PASS  bench        16 of 16 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 448 s          (top)
    PASS  bench        15 of 15 items passed, 52 s
    FAIL  mutants      1 of 2 items passed, 118 s          (partition)
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
    figures: bench_load_cycles=128 bench_fault_cycles=5 bench_unaligned_load_cycles=129

On 677442c the top caught 26 of 30 and 17 of 20 control mutants, and the
partition 28 of 30 and 13 of 20, with its miss listed as open.

The testbench found three faults in the RTL while it was written: the write
combiner's assertion failing on odd field counts with elements of 16 bits and
more, an AHB address phase at the first edge after a fabric reset being lost
(review case S3), and assertions firing before reset in gate-level simulation
from a random start. Each was fixed at its cause and the case stays in the
runs.

Of the partition's seven surviving control mutants, four change only the
banks' write mask or their address pins while no read or write uses them
(``write_combiner.sv`` lines 263 and 264, ``drain_sequencer.sv`` line 131).
The mask is never seen at a port, because every bank word is written once per
load and bytes past the length are masked again at the drain. The other three
(the combiner's byte valids losing their reset, one pending-data select, and
the crossbar's busy flag) need a core reset in the middle of a load followed
at once by a load that fills every bank word each line. A case of that shape
(``core_reset_partial_words``, 24 core resets in mid-load, then dense loads)
was added to run ``core_reset`` and caught none of them, so the miss stands
as an open row in ``signoff/pending`` and a better test is still owed. The
design was not changed for any survivor.

Reset tests
===========

The requirements ask for each reset alone in mid-traffic, an access in the
first cycle after each reset ends, and each reset at its minimum length,
alone and together, from a random start state and in every cycle of a
transfer between the clocks. The bench now holds a reset at its minimum
length for exactly the specification's time (29.1 ns core, 20 ns fabric)
rather than for a count of edges, which could fall up to 0.6 core periods
short. The cases that answer each part are these.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Requirement
     - Run
     - Case
   * - Core reset alone in mid-traffic
     - ``core_reset``
     - ``core_reset_mid_traffic`` (loads running and AHB status reads
       through the reset), ``r4_stale_beats``, ``core_reset_every_shape``
   * - Fabric reset alone in mid-traffic
     - ``fabric_reset``
     - ``fabric_reset_mid_traffic`` (loads running, AHB reads cut three
       times), ``fabric_reset_in_data_phase``
   * - Access in the first cycle after the core reset
     - ``core_reset``
     - ``core_reset_first_cycle_after`` (command taken at the edge where
       ``cmd_ready`` returns, first beat in the next cycle, six releases)
   * - Access in the first cycle after the fabric reset
     - ``fabric_reset``
     - ``c3_access_after_fabric_reset``
   * - Minimum length, alone, from the start state
     - ``core_reset``, ``fabric_reset``
     - power-up: the core reset alone first, or the fabric reset alone
       first, then the quiet-state check
   * - Minimum length, together, from the start state
     - every other run
     - power-up with both, then the quiet-state check; ``r8_reset_random_start``
   * - Minimum length in every cycle of a crossing
     - ``both_resets``
     - ``reset_in_crossing_cycles``: core, fabric and both, each falling
       in each of 48 consecutive core cycles after a CTRL write (one CTRL
       transfer and one status snapshot period)

Port monitors run in every case: ``cmd_ready`` and ``rsp_ready`` low
while ``core_rst_n`` is low and first sampled 1, together, at edge 5 or 6
after the release; ``ahb_hreadyout`` 0 at every fabric edge in reset;
``status_irq`` and ``status_busy`` 0 from the second fabric edge of a
fabric reset. The RTL gives edge 5 in every release. Each monitor and the
new IRQ check were first run on a copy of the RTL with a planted fault
(ready gated by the synchronizer alone, ``ahb_hreadyout`` not gated by the
reset, status outputs not reset, trap reference not following the core
reset) and failed there.

The start state of the RTL simulation is Verilator's: zeros in the
sign-off bench check. We also ran every run from random states
(``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones, and all
passed. The sign-off gate simulations start the netlists from three random
states and all ones, but they were not run here.

Requests that meet
==================

Five rows were added to the interface's table of requests that meet, and
the bench checks each one that the ports show:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outcome
     - Bench check
   * - Two beats with one tag never outstanding; credits return in sequence
       order
     - every tag is held from its beat to the credit that frees it, and a
       credit for a slot with no beat fails (every run)
   * - No fault on a beat of a load being drained
     - a fault report after the load's first write, or a first write less
       than five cycles after the load's last beat, fails (every run)
   * - Several CTRL writes within one transfer
     - ``ahb_ctrl_writes_in_one_transfer`` (run ``ahb``)
   * - A clear of IRQ.TRAP as a trap arrives
     - ``ahb_irq_clear_meets_trap`` (run ``ahb``), clears every third
       fabric cycle across the snapshot. On a copy whose clear wins it
       failed in 1 to 4 of its 12 steps, depending on the seed.
   * - A CTRL write as a snapshot arrives
     - exercised, not forced: snapshots arrive every few fabric cycles
       during every CTRL write of runs ``ahb`` and ``both_resets``

The line bus outcomes (a marker and a line in one cycle, the two
``drain_done`` bits never together) are not visible at the top's ports, so
the bench sees them only through the register writes that follow.

The bank-0 pending case
=======================

The control survivor 111 forces bank 0's pending entry to take the word of
field p + 4 whenever it is loaded. It differs from the design only when
the pending entry is still full and, in the same cycle, the word of field p
in bank 0 is forced out by bytes of its next chunk (``pending_pick[0][1]``).
We counted that select and its neighbours in every partition and bank with
a probe in a copy of the bench, over run ``sweep`` (every field count,
width and offset, unit stride and strided), over all 1,024 pairs of field
count and width with a chunk-aligned load followed at once by another, and
over 45 random seeds. The full-word and pending picks of every other kind
occur thousands of times, but ``pending_pick[b][1]`` never occurs, in any
partition or bank. The same probe on the merged RTL with three lanes (pairs,
both sweeps and eight seeds) gives the same result.

We reason that the rate at which a bank word fills rules it out. A load of
up to four fields gives a bank at most eight bytes of a field a line, a load
of five or more at most four, and the first line of a load finds every word
empty. So a word that completed, or was forced out, cannot complete and
spill again in the next cycle, and only the other field's word or a load
boundary can make a bank's second request. We found no sequence in which
the bank still holds a pending word when its field-p word spills. The two busy survivors (91 and the crossbar term of 5)
are of the same kind: the marker reaches a partition at least four cycles
after its last line, so the tap and first crossbar stage never hold that
load's line when the drain checks. No test through the top can reach these
cases, so the partition's control count stays at 13 of 20 and its row in
the pending list stays open. The design was not changed.

Line pacing and the lane count
==============================

The reference model derives each load's piece size from the lane limits
of the specification (section Lanes and line pacing) by counting, for every
piece of the stream, the bytes of each partition's fields, and it gives the
load's line cycles from that. It reproduces the pacing table for all 32
shapes at both lane counts. Run ``unaligned`` streams ten full-register
loads of one, two, five and six fields (6 at 64 bits, a halved shape with
three lanes) and takes the fill from the credit pulses, one a line, from each
load's fifth beat on. The fill must equal the table. The cycles a load come
from the final reports, as for ``bench_load_cycles``.

.. list-table:: Measured on the merged RTL (Verilator, own build of the bench)
   :header-rows: 1

   * - Load
     - Fill, 4 lanes
     - A load, 4 lanes
     - Fill, 3 lanes
     - A load, 3 lanes
   * - 1 field, 8 bits
     - 32
     - 40
     - 64
     - 64
   * - 2 fields, 32 bits
     - 32
     - 41
     - 64
     - 64
   * - 5 fields, 16 bits
     - 80
     - 80
     - 160
     - 160
   * - 6 fields, 64 bits
     - 96
     - 96
     - 192
     - 192
   * - 8 fields, aligned (``workload``)
     - 128
     - 128
     - 128
     - 128

Every fill equals the table. With four lanes, one- and two-field loads take
40 and 41 cycles a load: the partition's drain of 32 cycles a field and
about eight cycles of marker and drain-done handoff bound them, not the
line pacing. The specification gives no figure for that. The fault report
stays at 5 cycles and the unaligned eight-field load at 129 with both lane
counts. The package commits ``LANES`` = 4, and the three-lane figures are
from a copy with ``LANES`` = 3.

Mutants after these changes
===========================

We ran ``signoff run --only design,bench,mutants,coverage`` with two
threads on a checkout of commit 140a859 (the bench changes, before the
lane merge) at the partition, and on the merge with the ``lanes`` branch
(commit 378da7c, ``LANES`` = 4) at both levels::

    140a859  partition  PASS bench 15 of 15, 233 s; PASS coverage
                        OPEN mutants: all 28 of 30, control 13 of 20 (bar 14)
    378da7c  partition  PASS bench 15 of 15, 219 s; PASS coverage
                        OPEN mutants: all 27 of 30, control 13 of 20 (bar 14)
    378da7c  top        PASS bench 16 of 16, 352 s; PASS coverage
                        FAIL mutants: all 24 of 30 (bar 26), control 17 of 20

The partition's control survivors are the same seven as before, so the
bench changes gained nothing there, for the reason given above. The merge
changed the RTL text of the crossbar, the package and the chain driver, so
both draws moved. The partition's new ``all`` survivor (6) inverts the
one-field test of ``piece_shift`` inside the crossbar. With four lanes a
one-field half line fills the 32 slots exactly, so the piece limit it feeds
never cuts a slot, and only three lanes can show it.

The top now misses its ``all`` bar. Five of its six ``all`` survivors sit in
partition 3, and we traced four of them in the mutated netlist:

- 29 drops the next-chunk flag of byte 0 of bank 1's word for field 7, and
  3 one data bit of a word forced out of bank 2 into its pending entry on
  the field 7 side. Partition 3 holds field 7 only in eight-field loads,
  whose lines never cross a chunk inside a word, so neither path is used.
- 22 is the same one-field piece test as the partition's survivor 6.
- 15 drops the crossbar's busy term for slot 0, which the marker's four
  cycles behind its last line make redundant.
- 10 gives partition 3's slot-1 drain-done a reset value of 1, so the
  first slot-1 load after a reset can complete one cycle earlier. Partition
  3 never has more to write than partition 2, so its writes are made
  before the final report in every case.
- 0 forces the high select of line byte 51 on for crossbar slot 18. In
  partition 3 that slot is used only by four-field loads (and by field 7 of
  eight-field loads), and there its source is always byte 51 itself
  (element 12 of the line, field 3), so the extra term never adds a byte.

Runs ``sweep`` (unit stride and strided) and two more random seeds, run on
the compiled mutant bench, catch none of the six. All six change logic that
partition 3's own fields cannot reach through the line bus, and the same
lines in partition 0 are caught when they are drawn there. The miss stays
open, since a survivor is answered by a test and no test through the top
reaches these paths.

Three lanes
===========

The same checks ran on a copy of commit 378da7c with ``LANES`` = 3 in the
package::

    partition  PASS bench 15 of 15, 152 s; PASS coverage
               FAIL mutants: all 24 of 30 (bar 26), control 13 of 20 (bar 14)

The control survivors are the seven of four lanes. The ``all`` draw moved
again and has six survivors: the tap's busy term (5) and the stored-full
term of the flush (26) as before, a piece-table arm that only full lines
reach (6, the partition reads the piece size only when ``line_in_half`` is
set, and the top sets it only for the table's split shapes), two slot-fit
values of the crossbar for wide loads (11 and 16), and the crossbar's chunk
register taking field p + 4's chunk for field p (29). Runs ``sweep`` (both
kinds), three more random seeds and single five- to eight-field loads of
64-bit elements, run on the compiled mutant bench, catch none of them. For 29
we worked the geometry through. The two chunks differ only in a piece whose
first unit follows field p's unit of the element that ends a chunk (for
five fields of 64-bit elements, half line 5m - 1 starts at element 4m - 1,
field 1), and such a piece never holds a unit of field p, so the combiner
never uses field p's chunk there. With four lanes the full lines do hold
one, and the same mutant was caught in the draw before the merge (run
``ahb``). With three lanes the
partition misses both mutant bars.

The top with three lanes, on the same copy::

    top        PASS bench 16 of 16, 331 s; PASS coverage
               FAIL mutants: all 25 of 30 (bar 26), control 17 of 20

Four of its five ``all`` survivors are the four-lane ones in partition 3
(the field 7 next flag, the forced data bit, the busy term, and a byte-mux
high select, now bit 2, not traced). The fifth (21) forces the 64-bit test
of the piece table on in partition 3, which the partition reads only for
pieces that the top splits, and those are the 64-bit shapes already.

After the second merge
======================

The ``lanes`` branch then set ``LANES`` = 3 in the package and registered
the crossbar's selects undecoded again. On that merge (commit 9c025fc, ``LANES`` = 3)::

    partition  PASS bench 15 of 15, 140 s; PASS coverage
               FAIL mutants: all 24 of 30 (bar 26), control 13 of 20 (bar 14)
    top        PASS bench 16 of 16, 243 s; PASS coverage
               PASS mutants: all 26 of 30, control 17 of 20
    figures    bench_load_cycles=128 bench_fault_cycles=5
               bench_unaligned_load_cycles=129 bench_fill_cycles_1_fields=64
               bench_fill_cycles_2_fields=64 bench_fill_cycles_5_fields=160
               bench_fill_cycles_6_fields=192

The partition's survivors are those of the three-lane copy under new
numbers (12, 17 and 27 for 11, 16 and 29). The top's four ``all`` survivors
are partition 3's field 7 next flag (28) and forced data bit (3), its busy
term (15) and its piece-table width term (21), all traced above.

Survivors of the three-lane draw
================================

The partition's sign-off mutant run on commit 787b82b caught 24 of 30 and
13 of 20 control mutants. We traced each of the six ``all`` survivors to the
nets it changes in the mutated netlist (``mutated.v`` of the run), worked out
the condition under which it differs from the design, and then did two
things in a scratch copy of the RTL. Probes counted that condition in all
four partitions, and each mutation was applied by hand in partition 0 alone,
as the draw places it, behind a plusarg. Both ran over the twelve sign-off
runs, run ``sweep`` unit stride and strided, and random seeds 4 to 6. The
probes also ran over random seeds 7 to 46 (6,000 loads), with the same
counts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Mutant
     - Change
     - Differs from the design only when
     - Why the top never sends that
   * - 5
     - The drain's ``busy[1]`` loses the term for a slot-1 line in the tap
     - Slot 1 is marked, no drain is active, and a slot-1 line is in the
       tap while nothing of slot 1 is in the crossbar or the combiner
     - A marker follows its own load's last line by at least four cycles,
       and a slot's next load starts only after its drain (interface,
       line bus rules)
   * - 6
     - The seven-field arm of ``piece_shift`` also matches three, four and
       eight fields, because Yosys chains the arms behind those of one,
       two, five and six fields. 64-bit lines of those loads read as halves
     - ``line_in_half`` is set on such a line
     - The top sets ``line_in_half`` only where its own piece table gives a
       piece, and the pacing table sends those loads as whole lines
   * - 12
     - Slot 30 loses its fit for five or more fields of 8-bit elements
     - Its unit (field p + 4, element 11, unit first + 11 nf) lies inside
       the piece
     - Five-field lines go as halves of 32 units and six to eight fields as
       lines of 64, while 11 nf is at least 55 and 66
   * - 17
     - Bit 5 of slot 27's unit cleared for 8- and 16-bit elements
     - Never at a port, for any input
     - Slot 27 has no fit at those widths with three lanes (its element
       starts at byte 28 or 30 of a 24-byte intake, or byte 12 or 14 of
       12), so its valid is 0 and the byte it selects is never written
       unmasked
   * - 26
     - Full words are dropped too when the next load's first line arrives
     - A full word waits in its register in that cycle
     - Shown below
   * - 27
     - Field p's chunk is taken from field p + 4 (``select_chunk[1]``)
     - The two chunks differ in a piece that holds a unit of field p
     - Shown below

A full word waits in its register only when its bank has three requests in
one cycle: the pending entry and both of its words completing, since a word
that completes is written or parked at once. A load of up to four fields
uses one word a bank, so it never gets there. With five or more fields a
piece gives a field at most 12 bytes, and at most one 64-bit element. A word
register completes again only after 32 more bytes of its field, so at
least three pieces after its last completion (four with 64-bit elements).
The pending entry stays full from one cycle to the next only while its
bank has a completion in every cycle, and it is first loaded in a cycle in
which both words completed. Neither word can complete in the cycle after
that, so the entry is empty again before both words can complete together.

Field p's chunk differs from field p + 4's only in a piece whose first unit
is that of an element just before a chunk boundary, with field p behind the
piece's phase. Pieces start at multiples of their unit count, so such a
piece ends before field p's unit of the next element and holds no unit of
field p. A count of every piece of every shape, partition and line of a
full-register load found no such piece with three lanes, and 16 with four
lanes (five and seven fields of 64-bit elements, sent as whole lines), which
matches the draw before the lane merge, where this mutant was caught.

.. list-table:: Probe counts over the 17 runs, all partitions
   :header-rows: 1
   :widths: 70 30

   * - Condition
     - Cycles
   * - Each mutant's own condition above (5, 6, 12, 17, 26, 27)
     - 0 each
   * - A full word in a combiner register at any edge
     - 0
   * - Three requests in one bank in one cycle
     - 0
   * - A line of a marked slot in the tap
     - 0

Each hand-applied mutant passed all 17 runs. None of the six can change the
partition's ports with the lines that the top sends, and 17 cannot with any
input, since it only changes a bank's data pins under a cleared write mask
bit. The run's proof under its number (``proofs/proof17.log``) stopped at
the solver's conflict limit, undecided, and the check counts that as a
survivor. No test was added, because none through the top's ports can
catch these mutants, and the bench is unchanged. The partition stays at 24
of 30 on this draw, against the bar of 26, and its row in the pending list
stays open. The design was not changed. The probe and mutant copies of the
RTL were not committed.

The sign-off run repeated on the same RTL and bench gives the same draw and
verdicts::

    PASS  bench        15 of 15 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 129 s
    OPEN  mutants      0 of 2 items passed, 246 s
            fail all: 80 % (at least 85), 24 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
