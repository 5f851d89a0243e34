Protocol models
===============

The reorder buffer, the credits, the two bank slots, the completion markers and
the drain-done collection together form a small link protocol, and most of the
buffer's ordering hazards live in it. We check it in two Murphi models.
``model/protocol_messages.m`` models the messages
between the requester, the reorder buffer, the chain driver and the
partitions, with faults and core reset. ``model/reorder_pipeline.m`` models
the top's pipeline cycle by cycle, from the beat handshake through the reorder
valid bits, the head read, the slot table and the chain, to each partition's
drain sequencer and ``drain_done`` pulse. Both run under ``make model``, which
is not part of CI.

Both models are reduced in size. Tags and credits wrap at 3 or 4 instead of
64, two partitions stand for four, and loads have one or two beats. These are
the smallest sizes at which a tag is reused while older beats are still held,
two loads share the reorder window, and both slots are busy at once.

Message model
-------------

Every agent acts in any order, and each message is a step of its own. A
message that its receiver does not expect in its current state is an error.

.. list-table::
   :header-rows: 1

   * - Agent
     - State
     - Sends
   * - requester and response sender
     - credits, outstanding loads, the queue of loads whose beats are still
       to be sent
     - commands (length 0 to 2 beats), beats with a tag and an optional fault
   * - link
     - at most one beat per tag, delivered in any order
     - beat handshakes
   * - reorder buffer and fault unit
     - valid, fault and data of each entry, head pointer, command queue with
       each load's kept fault
     - ``rsp_credit`` at each head read
   * - chain driver
     - slot table (free, filling, marker out), next slot, marker turn
     - lines and markers on the line bus, final reports
   * - partitions
     - per slot: empty, filling or marked, the load, lines taken
     - ``drain_done`` per slot

The line bus is one queue that every partition reads in chain order, so a
partition never sees a message before its western neighbour. Beats and lines
carry the load and beat number as data, which the receivers compare with what
they expect.

Core reset may be asserted once, in any state. It clears the top and the
partitions, and the requester drops its outstanding beats and restores its
credits. Beats still on the link are refused while reset is asserted, and
reset ends only after the link is empty, which stands for the specification's
minimum core reset length. A single reset is enough because every state after
its release is also reachable without it.

Sizes: 3 reorder entries and credits, a command queue of 2, 2 partitions, one
line-bus message in flight, loads of 0 to 2 beats, load labels modulo 4.

Pipeline model
--------------

One rule firing is one core clock cycle. The inputs of a cycle are chosen
freely: which beat on the link handshakes, whether the sender puts a new beat
on the link and whether that beat faults, and whether a command of one or two
beats arrives and if so whether it ends inside a chunk. The model keeps every
table the pipeline reads and writes.

.. list-table::
   :header-rows: 1

   * - Edge after the handshake
     - Register or table written
   * - 0
     - input register (beat, tag, fault), fault pipeline stage 0, the load's
       quiet counter cleared
   * - 1
     - reorder valid bit and data
   * - 2 or later
     - head read (valid bit cleared, slot allocated on a first line),
       ``rsp_credit`` register
   * - 3
     - kept fault of the load (the fault unit's latency)
   * - read + 1
     - beat register (RTL only)
   * - read + 2
     - chain register (line to partition 0), marker fields
   * - read + 3 + p
     - line register of partition p

In the RTL the head read's data stays in the reorder macros' output until it
moves into a beat register ahead of the aligner. The pipeline model has no
beat register and loads the chain register at read + 1, straight from the
head read, with partition p's line register at read + 2 + p. A line and its
marker therefore reach the chain one cycle sooner after the beats'
handshakes in the model than in the RTL, while the marker wait and the fault
unit's latency count from the same handshakes in both. The shorter path lets
a marker become ready sooner, closer behind a late beat or fault, which makes
it the harder case for the marker rule. The findings below therefore hold for
the RTL.

The head read stalls only when the head entry is not valid, when a first line
finds its slot busy, during the ``FLUSH_GAP`` idle cycles after a load that
ends inside a chunk, or while the chain register still sends pieces of its
line. The constant ``PIECES`` sets how many pieces every line takes. In the
RTL the aligner holds a line until its last piece has gone, which backs up
into the beat register and the head read, so the model's head waits in the
same way. Only a line's first piece can take a slot, and only the load's last
piece counts as its last line for the marker and starts the flush gap. The
line bus has no back-pressure. A partition takes a
line or marker from its own line register. Its drain sequencer starts a slot
once the marker has been latched and the flush after the slot's last line is
over, makes one bank read a cycle, loads the write register on the edge after
each read, and pulses ``drain_done`` on the edge that loads the last write. The top
collects the pulses on the next edge and frees the slot when all partitions
have reported.

Sizes: 4 reorder entries and credits, a command queue of 1, 2 partitions,
loads of 1 or 2 beats, a fault latency of 3 cycles, a marker wait of 5 cycles
and a ``FLUSH_GAP`` of 3. ``make model`` runs it with one piece a line (the
loads that a partition takes in one cycle a line) and again with two (the
half lines). Quarter lines (four pieces) are not run, which keeps the
model's time down. They hold the head two cycles longer than halves do.

Checks
------

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Model
   * - ownership
     - a beat is written only into a free reorder entry, never two beats of
       one tag in flight, credits plus held beats equal the entry count
     - both
   * - ownership
     - a first line enters only an empty slot, a line never enters a slot
       whose marker has arrived, a slot is freed only after every partition
       has reported, and no partition reports a slot twice
     - both
   * - ownership
     - a reorder address is never read and written in the same cycle
     - pipeline
   * - ownership
     - a line never reaches a partition while its combiner still flushes the
       other slot
     - pipeline
   * - data
     - each beat is mapped to the right load and beat number, each line
       reaches each partition in stream order, and no beat from before a core
       reset is taken
     - both
   * - data
     - each marker and final report carry the vector length and fault flag
       that the beats' faults give, and no fault arrives after its load's
       marker
     - both
   * - order
     - a load's writes start only after every write of the older load in
       every partition, and each partition drains loads in order
     - both
   * - order
     - a slot's marker follows its last line, and at most one slot has a
       marker out
     - both
   * - deadlock
     - from every state a state with no outstanding load is reachable
       (``liveness``), and no state is stuck
     - both

Results
-------

Each model was built with ``rumur --threads 1 --pack-state off`` and
``cc -O2 -mcx16`` and run on one thread.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - protocol_messages
     - 8,209,657
     - 36,778,861
     - 216
     - no error
   * - reorder_pipeline, one piece a line
     - 2,121,776
     - 5,270,000
     - 186
     - no error
   * - reorder_pipeline, two pieces a line
     - 2,211,616
     - 5,343,392
     - 204
     - no error

``make model`` also builds four variants, each with one rule broken, and
passes only if each fails with its own message.

.. list-table::
   :header-rows: 1

   * - Variant
     - Failure
   * - marker waits only while the other slot has a marker out
     - a partition drains the younger load first
   * - marker waits while the other slot holds any load
     - deadlock
   * - core reset ends with beats on the link
     - credits, link and reorder entries no longer add up
   * - kept fault updated 4 cycles after the handshake, marker wait 1 cycle
     - fault after the load's marker

Findings
--------

The marker rule that keeps an older load's writes ahead of a younger load's
was first written as a condition on the other slot, which can be read two
ways, and both fail. If "the other slot has no load whose drain is outstanding" means that no
marker of the other slot is out, a younger load whose marker becomes ready
first drains first. The message model finds this with two one-beat loads A and
B: both lines are sent, B's marker goes out while A's has not, and partition 0
drains B before A, so A's writes land over B's. In the pipeline this needs
B's marker to be ready before A's, which happens when A's marker waits for a
late fault or a late beat longer than the four to five cycles that B's line
takes through the pipeline (three to four in the pipeline model). If the rule
means that the other slot holds no undrained load at all, the two markers
wait for each other as soon as the younger load's first line is sent during
the older load's 5-cycle wait, and the buffer deadlocks on almost every pair
of back-to-back loads.

The specification's rule is therefore that markers are sent in load order. The
chain driver keeps a marker turn bit, which names the slot of the oldest load
without a marker and toggles with each marker sent. A marker is sent for slot
s only when s holds the turn, the load's last line has been sent, 5 cycles
have passed since the last handshake of any of its beats, and the other slot
has no marker out. Then at most one slot has a marker out, which the
partitions may assert. Both models pass with this rule.

A load's last line reaches the chain register 4 edges after its handshake at
the earliest (3 in the pipeline model), and the marker follows it. The 5-cycle
marker wait is therefore never the binding condition while the kept fault is
updated within 3 cycles. The wait still guards a fault unit of 4 or 5 cycles,
and the variant above shows what it catches.

Decisions
---------

Writing the models forced these choices, which the specification adopts:

1. A beat's load and beat number follow from its distance to the reorder head,
   (tag - head) mod 64, counted over the queued loads' unread beats in command
   order. The fault unit needs this at the handshake.
2. A load owns exactly one place where its kept fault lives until its final
   report. The model moves it from the queue entry to the slot table when the
   last line is read. The RTL keeps the queue entry, and the fault unit's
   result for it, until the final report retires the load, and the slot table
   holds only the entry's index. Both keep one owner at a time, which is what
   the model checks.
3. A load with vl = 0 takes no slot, label or beat and is skipped by the head
   read. The model gives it a queue entry that is removed out of order. The RTL
   holds it in a one-entry register of its own until its report is sent, with
   ``cmd_ready`` low meanwhile. Either way it completes without waiting for
   older loads.
4. The slot table is written by the same head read that checks it, so a first
   line two cycles after the previous first line sees the slot busy. No bypass
   is needed.
5. The valid bit of a reorder entry is set with the macro write, one edge
   after the handshake, and cleared by the head read. ``rsp_credit`` is the
   registered read strobe. A tag is reused only after its credit has come
   back, so a reorder address is never read and written in one cycle.
6. The marker wait counts from the latest handshake of any beat of the load,
   not from its highest beat number, because beats arrive out of order.
7. ``drain_done`` pulses on the edge that loads the last write register. The
   younger load's first write is then at least four edges later.

What the models leave out
-------------------------

Neither model holds bytes, element widths, strides or the aligner's packing.
A load is a count of lines with one element each, so a fault on beat s cuts
the vector length to s, and fault-only-first is always honoured. The write
combiner is a flush timer, and a bank read is one write. The AHB registers,
the fabric reset and the crossings are not modelled. Fabric reset never
touches this protocol.

The message model does not count cycles. It holds at most one line-bus message
in flight, which is a bound of the model, since the real chain has no
back-pressure. The pipeline model has no core reset, since the message model
covers it, and no zero-length loads, which never enter the pipeline. Its
command queue holds one load, so a load's beats can arrive only after the
previous load's last line has been read. With two entries the pipeline model
did not finish within five minutes at these sizes, so order between markers
of back-to-back loads with early beats is checked by the message model only.

Tests
-----

Each counterexample is a directed test of the testbench:

* Marker order. Load A of three lines (eight 8-bit fields, vl = 24, vd = 8)
  and load B of one line (eight 8-bit fields, vl = 8, vd = 8) back to back.
  B's beat is delivered first and A's last beat last, with a fault-free run
  and a run where A's beat 2 faults. Elements 0 to 7 of v8 to v15 must hold
  B's data, and A's final report must come before B's. This is case
  ``c2_marker_order`` of run ``directed``.
* Back-to-back markers. Many one-line loads with all beats delivered before
  the first head read. Every load must complete, which the deadlocking
  reading fails at once. This is case ``back_to_back_markers`` of run
  ``directed``.
* Stale beats. Core reset with beats on the link, then new loads. No tag may
  be taken twice, and the new loads must complete with their own data. This
  is case ``r4_stale_beats`` of run ``core_reset``.
