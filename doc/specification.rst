===============================
Transpose buffer specification
===============================

The transpose buffer sits beside a core's vector load unit. It takes the
512-bit response lines of segmented and strided vector loads from the L2,
puts them back in request order, cuts the segments apart and writes each
field into its own vector register. A load has one to eight fields of 8-,
16-, 32- or 64-bit elements, and every register holds VLEN = 8,192 bits
(1,024 bytes, 32 chunks of 32 bytes).

The block has two levels. The top, ``transpose_buffer``, takes commands and
beats, reorders and aligns the lines, computes faults and reports vector
lengths. It feeds four copies of one hardened partition,
``transpose_partition``, which store the fields in their banks and drain them
to the register file. Partition p owns fields p and p + 4 of every load.

What is seen at the ports and registers is specified in the *Transpose
buffer interface*. This document gives the design behind it, its floorplan and
clocking, and derives the main sizes and margins.

Sizes and rate
==============

The largest load has eight fields of a full register each, which is 8 KB
or 128 lines of 64 bytes. The banks hold two such loads, so one load can
fill while the previous one drains. Each partition has four banks of
128 words of 64 bits (4 KB), and the sixteen banks together hold 16 KB.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Derivation
   * - Largest load
     - 8 KB
     - 8 fields x 1,024 bytes
   * - Bank capacity
     - 16 KB
     - 16 banks x 128 words x 8 bytes, two loads
   * - Bank word address
     - 7 bits
     - {slot, h, chunk}: 1 + 1 + 5 bits, h = 0 for field p, 1 for p + 4
   * - Fill
     - 128 cycles
     - 128 lines at one line a cycle
   * - Drain
     - 64 cycles
     - each partition writes 2 fields x 32 chunks, one 256-bit write a cycle
   * - Drain rate
     - 1,024 bits a cycle
     - four partitions x 256 bits
   * - Intake of a partition
     - 24 bytes a line or piece
     - ``LANES`` = 3 lanes of 8 bytes, the value built (12 bytes a field
       when the partition has two fields)
   * - Steady rate
     - one load per 128 cycles
     - the fill bounds it, because the drain (64) overlaps the next fill
   * - Reorder buffer
     - 64 lines (4 KB)
     - eight 64x64 macros, one 64-bit slice of the line each

The drain of a load starts a few cycles after its last line and takes 64
cycles, so it ends long before the next load has filled. The slot that it
frees is needed again only two loads later, which leaves about 60 cycles to
spare in the steady state. The requester sees one line a cycle only if the
round trip from a credit to its beat stays under 64 cycles, because the
reorder buffer has 64 slots.

Lanes and line pacing
---------------------

A partition has ``LANES`` 64-bit lanes on its intake side. ``LANES`` is a
package parameter, and both 3 and 4 build. The package sets 3, the value
built, and the sizes and the outline in this document are those of three
lanes. The lane trial in section Outline chose 3 on the placed cell counts.
The lanes bound what the skew crossbar takes from one line: LANES x 8 bytes
of the partition's own fields, and LANES x 4 bytes of each field when a load
of five or more fields gives the partition two fields. Four lanes take 32
and 16 bytes, three lanes 24 and 12.

A line that would give a partition more than that is sent in pieces, as
half lines (32 bytes) or quarter lines (16 bytes). The piece size depends
only on the field count, the element width and ``LANES``, so the top and
every partition derive it from the descriptor that travels with the line.
The table gives the pieces and the cycles of a load that fills one register
per field (vl = 1,024 / eb, aligned, unit stride, 16 lines a field). A load
that ends inside a line sends only the pieces up to its last stream byte.

.. list-table:: Line pacing
   :header-rows: 1
   :widths: 10 16 12 12 12 12 26

   * - Fields
     - Element width
     - Piece, 4 lanes
     - Piece, 3 lanes
     - Fill, 4 lanes (cycles)
     - Fill, 3 lanes (cycles)
     - Largest share of a partition, 3 lanes (bytes)
   * - 1
     - every
     - half
     - quarter
     - 32
     - 64
     - 16
   * - 2
     - every
     - line
     - half
     - 32
     - 64
     - 16
   * - 3
     - every
     - line
     - line
     - 48
     - 48
     - 24 (22 at 8 and 16 bits)
   * - 4
     - every
     - line
     - line
     - 64
     - 64
     - 16
   * - 5
     - every
     - line
     - half
     - 80
     - 160
     - 16, 8 a field
   * - 6
     - 8 to 32 bits
     - line
     - line
     - 96
     - 96
     - 24, 12 a field
   * - 6
     - 64 bits
     - line
     - half
     - 96
     - 192
     - 16, 8 a field
   * - 7
     - 8 to 32 bits
     - line
     - line
     - 112
     - 112
     - 20, 12 a field
   * - 7
     - 64 bits
     - line
     - half
     - 112
     - 224
     - 16, 8 a field
   * - 8
     - every
     - line
     - line
     - 128
     - 128
     - 16, 8 a field

Back to back, such loads take their fill time with three lanes. With four
lanes, one- and two-field loads fill in 32 cycles but follow each other
every 40 and 41 cycles, because the slot of a load is free again only after
its drain, its ``drain_done`` and its final report (run record *Lane
trial*).

The shares come from counting, for every partition and every phase of the
line, the units of the partition's fields in a piece. A one-field line gives
partition 0 all 64 bytes, which is more than two pieces of 24 can carry, so
it goes as four quarters. Two fields give partitions 0 and 1 32 bytes a
line, and five fields give partition 0 up to 32 bytes of fields 0 and 4.
Six and seven fields of 64-bit elements stay within 24 bytes a partition,
but one field can have two elements (16 bytes) in a line, more than its 12,
so those lines are halved too. Three, six and seven fields of narrower
elements and every eight-field load fit in one cycle a line. With four lanes
only the one-field line exceeds 32 bytes, and it goes as two halves.

Pieces are halves and quarters rather than thirds. A third of a 64-byte
line is 21.3 bytes, which is not a whole number of 8-byte units, so thirds
would be pieces of 24, 24 and 16 bytes. A piece's length would then depend
on its place in the line as well as on the descriptor, and the chain
driver's shifts by 24 and 48 bytes would give more bytes of the top's bus
register a third source. Every slot of the skew crossbar would also have to
select from the bytes at those offsets. Only one-field loads would gain,
with 48 cycles instead of 64, because two- and five-field lines already go
in two halves, one cycle fewer than three thirds.

The drain does not narrow with the lanes. Every chunk of a register is one
word from each of the four banks, because the bank mapping spreads a chunk's
elements over all four, and it leaves as one 256-bit write. A three-lane
drain would still read the same four words, and it would need a 256-bit
register to assemble each write, so it would save no de-skew logic and add
flops. Both values therefore drain one chunk a cycle, 32 cycles a field.

What narrows is the skew crossbar. Its slots are bank word bytes, and a bank
word must take the eight bytes of one 64-bit element with either lane
count, so three lanes leave most slots in place. They do cut the line bytes
that each slot can select, because a slot now holds only elements within the
smaller intake and one-, two- and five-field pieces cover only part of the
line. Section Skew crossbar and banks gives the slots for both values. The
write combiner, the banks, the drain sequencer, the de-skew and the write
port are the same for both values. The top's chain driver gains the quarter
pieces. The measured sizes of both values are in section Outline.

An aligned eight-field load takes 128 cycles with either value, and the
fault path does not depend on the pacing, so the block still meets one load
per 128 cycles and the five-cycle fault report.

Deviation from the planned rate
-------------------------------

The requirements plan four lanes and accept three after trial synthesis,
with the drain rate falling in step (to 768 bits a cycle). The design built
does not follow that plan. It keeps the full drain rate, and instead the
loads whose lines exceed the three-lane intake fill at half or a quarter of
the line rate. This is a deviation from the requirements and is stated here
for the customer's acceptance.

.. list-table:: Rate of loads that fill one register a field
   :header-rows: 1
   :widths: 34 22 22 22

   * - Loads
     - Cycles a line, 3 lanes
     - Cycles a load, 3 lanes
     - Cycles a load, 4 lanes
   * - One field
     - 4
     - 64
     - 40
   * - Two fields
     - 2
     - 64
     - 41
   * - Five fields
     - 2
     - 160
     - 80
   * - Six fields, 64-bit elements
     - 2
     - 192
     - 96
   * - Seven fields, 64-bit elements
     - 2
     - 224
     - 112
   * - Every other load
     - 1
     - as with 4 lanes
     - 48 to 128

The cycles a load are the steady figures of the lane trial's one-load
runs (run record *Lane trial*, section Pacing). With four lanes, one- and
two-field loads are bound by their drain and final report, not by the fill.
A drain at three quarters of the rate would have slowed only the loads that
the drain bounds, but it saves no logic, as shown above. The saving of three
lanes is in the intake, and the intake is what slows the loads in the
table.

What three lanes gain is the crossbar's byte-mux sources (865 against 975
over the 32 slots). The lane trial measured, with the same flow for both
values:

.. list-table:: Gain of three lanes over four (run record *Lane trial*)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 3 lanes
     - 4 lanes
     - Gain
   * - Partition instances after synthesis
     - 28,371
     - 29,132
     - 761 (2.6%)
   * - Partition instances after placement
     - 30,375
     - 31,116
     - 741 (2.4%)
   * - Partition cell area after scan swap
     - 3,164.0 um2
     - 3,259.2 um2
     - 95.2 um2 (2.9%)
   * - Partition width and die area at 46%
     - 90.72 um, 9,755 um2
     - 92.88 um, 9,987 um2
     - 2.16 um, 232 um2 (2.3%)
   * - Top die area
     - 52,310 um2
     - 53,360 um2
     - 1,050 um2 (2.0%)
   * - Block instances after placement
     - 140,746
     - 143,832
     - 3,086 (2.1%)

The block is still 38% over the plan's 102,000 placed cells with three
lanes, and 41% with four (section Outline).

Units
=====

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Instance
     - Function
   * - Command queue
     - ``u_cmd``
     - Holds four load descriptors. A command with ``cmd_vl`` = 0 takes no
       beat, slot or write, and its one final report of length 0 does not
       wait for older loads.
   * - Reorder buffer
     - ``u_rob``
     - Eight 64x64 macros (``u_ram0`` to ``u_ram7``), written at
       ``rsp_tag`` and read in order at the head. The valid bit and the two
       fault bits of each slot are flops. One ``rsp_credit`` pulse is sent for
       each slot freed. A beat register between the macros and the aligner
       holds the read beat.
   * - Fault unit
     - ``u_fault``
     - Computes the first faulting element of each faulting beat and keeps,
       for each load, the fault with the lowest beat number.
   * - Aligner
     - ``u_align``
     - Packs the in-order beats into a dense segment stream, 64 bytes a cycle,
       with a byte rotator and a merge with the held partial line.
   * - Chain driver
     - ``u_chain``
     - Registers the dense line, its descriptor and the completion marker and
       sends them to partition 0. Holds the slot table and collects
       ``drain_done``. Each slot's flag for all four partitions having
       reported is registered beside the collected pulses (``slot_done``),
       not decoded from them.
   * - Report unit
     - ``u_report``
     - Drives the ``vl_*`` port with fault reports and final reports.
   * - AHB unit
     - ``u_ahb``
     - AHB-Lite slave with the configuration and status registers in the
       fabric domain, and the handshake crossings to the core domain.
   * - Reset synchronizers
     - ``u_core_reset``, ``u_fabric_reset``
     - One two-flop synchronizer for each reset input.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Instance
     - Function
   * - Line register
     - ``u_line``
     - Registers the whole line bus and forwards the registered copy east.
   * - Skew crossbar
     - ``u_skew``
     - Picks the bytes of fields p and p + 4 out of the line, at most
       LANES x 8 a cycle, and rotates each element into its bank and byte
       position.
   * - Write combiner
     - ``u_combine``
     - One 64-bit word with byte valids for each bank and h, and one pending
       write for each bank.
   * - Banks
     - ``u_bank0`` to ``u_bank3``
     - Four 128x64 macros, one write and one read port each.
   * - Drain sequencer
     - ``u_drain``
     - Reads one word from each bank for each chunk of field p, then of field
       p + 4, and pulses ``drain_done`` for the slot.
   * - De-skew and merge
     - ``u_deskew``
     - Puts the four bank words back into register byte order and applies the
       element mask. It closes in one cycle with the bank read.
   * - Write port
     - ``u_write``
     - Registers the ``vrf_wr_*`` outputs.

How a load flows
================

We follow one load through the block: eight fields of 8-bit elements, vl =
1,024, ``cmd_offset`` = 5, unit stride, registers v8 to v15. Its segment size
is S = nf x eb = 8 bytes, so the load covers 8,192 bytes of the stream.

Command and beats
-----------------

The command is accepted into the command queue. Counted from the start of
its first line, the load's bytes run from byte 5 to byte 8,196, so it has
ceil((5 + 8,192) / 64) = 129 beats. Beat s is line s of that range. If this
load follows a reset and one earlier one-beat load, its beats take sequence
numbers 1 to 129, and their tags are those numbers mod 64 (1 to 63, 0 to
63, then 0 and 1).

Reorder buffer
--------------

Each beat is written at its tag, whatever order it arrives in. The head
pointer reads the slots in sequence order once their valid bits are set, one
line a cycle, and each read frees the slot and pulses ``rsp_credit``. The
read beat waits in the macros' output until it moves into the beat register,
which feeds the aligner. The two form a two-entry stage, so the head keeps
reading a line a cycle while the aligner takes one. The requester started
with 64 credits, so a beat's slot is always free when the beat arrives, and
``rsp_ready`` never depends on the tag.

Aligner
-------

The aligner turns the beats into dense lines. Dense line L is stream bytes
64L to 64L + 63, and stream byte b is address byte b + 5. Line L is therefore
bytes 5 to 63 of beat L followed by bytes 0 to 4 of beat L + 1. The aligner
rotates each beat by five bytes, keeps its upper 59 bytes and completes the
line with the next beat. The 129 beats give 128 dense lines. Each dense line
holds elements 8L to 8L + 7, and its first element unit is field 0 (phase 0).

The rotator takes the beat register's output through three steps of 4:1 byte
muxes, two rotation bits a step, and the result goes through the merge into
the chain driver's line register in the same cycle. Its selects are held
decoded (one-hot, four bits a step) in flops that are loaded with the
rotation, so no decoder sits in the path. Each 64-bit group of the line has
its own copy of the twelve select flops, and a copy drives 64 bits of each
step. With one copy for the whole line, the select nets needed two buffer
levels and set the top's worst setup path (sign-off run of run 16). The
copies change no latency: a beat still reaches the line register one cycle
after it enters the beat register.

Chain and line bus
------------------

The chain driver sends each dense line with its slot, element index, phase
and descriptor to partition 0. Every partition registers the bus and sends
its copy on to the next one, one cycle a hop, so partition p sees the line
p + 1 cycles after the top sent it. The bus has 553 wires: 512 data bits,
the line's valid, slot, half and last flags, element index (10 bits), phase
(3), field count (3), element width (2) and register (5), and the marker's
valid, slot, vector length (11) and trap flag.

A line that the pacing table splits goes out as consecutive pieces, one a
cycle, each with the half flag set and the element index and phase of its
own first unit. The first piece is the line itself, whose first 32 or 16
bytes form the piece. For each further piece the chain driver moves the piece's
bytes down to byte 0 of its bus register, while the aligner holds the line
until the last piece has gone. A half moves the upper 32 bytes down.
Quarters 1 and 3 move bytes 16 to 31 down and quarter 2 moves the upper
half. Bytes past the end of a piece are not cleared, and the partitions
ignore them. In our example every line fits, so each of the 128
lines takes one cycle.

Skew crossbar and banks
-----------------------

Partition 2 takes fields 2 and 6 (registers v10 and v14). In each dense line
those are bytes j with j mod 8 equal to 2 or 6, 16 bytes in all. The skew
crossbar has 32 byte slots in eight groups of four (group s div 4). Its
first stage works out the line byte of every slot from the descriptor, the
element index and the phase. The second stage picks the bytes and turns
each group to its bank, and the write combiner then moves the bytes to
their place in the bank word.

A load of up to four fields has only field p in the partition. Its 32 slots
hold the field's next 32 bytes in element order, and after stage 2 slots
4b to 4b + 3 and 16 + 4b to 16 + 4b + 3 make up bank b's word. A load of five
or more fields gives field h the 16 slots 16h to 16h + 15. With elements of
up to 32 bits, each of its four groups holds four bytes for one bank, and a
tag bit tells which half of the bank word they fill. A 64-bit element fills
a whole bank word, so groups g and g + 2 of the field carry its low and high
four bytes, and the field's slots hold two elements.

``LANES`` decides which slots are used. A slot gets a line byte to select
only if its element starts inside the intake (LANES x 8 bytes of field p, or
LANES x 4 bytes of each of two fields) and some piece of the pacing table
can put a unit there. The table counts, from the crossbar's source masks,
the slots that have a line byte to select and the byte-mux sources for each
kind of load. A source can serve several kinds, so the rows do not add up
to the totals.

.. list-table:: Skew crossbar slots in use and byte-mux sources
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Loads
     - Element width (bits)
     - Slots, 4 lanes
     - Slots, 3 lanes
     - Sources, 4 lanes
     - Sources, 3 lanes
   * - 1 to 4 fields
     - 8
     - 32
     - 22
     - 214
     - 166
   * - 1 to 4 fields
     - 16
     - 32
     - 22
     - 204
     - 156
   * - 1 to 4 fields
     - 32
     - 32
     - 24
     - 184
     - 136
   * - 1 to 4 fields
     - 64
     - 32
     - 24
     - 152
     - 104
   * - 5 to 8 fields
     - 8
     - 26
     - 22
     - 384
     - 320
   * - 5 to 8 fields
     - 16
     - 28
     - 24
     - 284
     - 232
   * - 5 to 8 fields
     - 32
     - 32
     - 24
     - 208
     - 184
   * - 5 to 8 fields
     - 64
     - 32
     - 16
     - 176
     - 128
   * - Every load
     -
     - 32
     - 30
     - 975
     - 865

A slot selects from 7 to 46 line bytes with four lanes and from none to 44
with three, where slots 30 and 31 have no source and stay at zero. With
64-bit elements and two fields, the three-lane intake of 12 bytes cannot
take a second element of a field whole. The pacing halves five-, six- and
seven-field lines of 64-bit elements so that a piece never holds two
elements of one field, and the groups of element 1 (odd groups) get no
source.

Field f of
element e goes to bank (e + h) mod 4, with h = f div 4, at word address
{slot, h, chunk}, where chunk = (e x eb) div 32. Inside the word, the element
sits at byte ((e mod (32 / eb)) div 4) x eb. A drain read of one chunk thus
touches each bank once, and the two fields of one segment go to different
banks.

For 8-bit elements, word {slot, 0, c} of bank b holds elements 32c + 4k + b
of field p in its byte k:

.. list-table:: Chunk 0 of field p, 8-bit elements (element numbers)
   :header-rows: 1
   :stub-columns: 1

   * - Bank
     - Byte 0
     - Byte 1
     - Byte 2
     - Byte 3
     - Byte 4
     - Byte 5
     - Byte 6
     - Byte 7
   * - 0
     - 0
     - 4
     - 8
     - 12
     - 16
     - 20
     - 24
     - 28
   * - 1
     - 1
     - 5
     - 9
     - 13
     - 17
     - 21
     - 25
     - 29
   * - 2
     - 2
     - 6
     - 10
     - 14
     - 18
     - 22
     - 26
     - 30
   * - 3
     - 3
     - 7
     - 11
     - 15
     - 19
     - 23
     - 27
     - 31

Field p + 4 uses the same layout shifted by one bank, so bank 1 holds
elements 0, 4, 8 and so on of that field. With 64-bit elements each word is
one element, and chunk c holds elements 4c to 4c + 3, element e in bank
e mod 4 for field p and in bank (e + 1) mod 4 for field p + 4.

Write combiner
--------------

In our example each line gives every one of the partition's eight combiner
words (four banks, two values of h) two bytes, so a word is full after four
lines. After dense line 3 all eight words of chunk 0 are full in the same
cycle. Each bank writes one of its two words directly and parks the other
in its pending entry, which is written in the next cycle. The next set of
words is full four lines later, so the pending entries are always empty
again in time.

A word is written when all its bytes are valid, and bytes of the next chunk
force a full word out of its register. Each bank writes its pending entry
first, then a word that is forced out, then any other full word. A full
word that finds neither the port nor the pending entry free waits in its
register, but a word that is forced out must always find one of them, and an
assertion in the combiner checks that.

The combiner has one register for each bank and h, not one for each slot, so
a load's partly filled words must be gone before the next load's bytes
reach them. From the line that carries ``line_in_last`` on, the combiner
writes a partly filled word with the macro's bit mask in any cycle in which
its bank has nothing else to write. When the next load's first line
arrives, every partly filled word still held is dropped. Full words are
never dropped.

A load that ends inside a chunk leaves partly filled words with units below
its vector length, and these must all be written. In the worst case one
bank then has four writes to make through its one port: a pending write, a
word that the last line completed, and two partly filled words, one for each
h. The flush thus needs the last line's cycle and three more, and the top
leaves ``FLUSH_GAP`` (3) idle line cycles after such a load, so nothing of
it is dropped.

A load that ends on a chunk boundary has completed every word that holds a
unit below its vector length by its last line. That line can still carry
units past the end, because the stream can end in the middle of a line or
piece and the crossbar does not know the vector length. These units start
words of the chunk after the load's last one, which the drain never reads.
They are written in idle cycles or dropped, so they never take a bank's
port from another write, and the load gets no gap. Dropping them also lets
the load's drain start at once, because the drain waits until the combiner
holds nothing of its slot. Past the end of a load that ends inside a chunk,
units in the last chunk are written with the flush and masked by the
drain's byte enables.

For example, load A of seven 8-bit fields with vl = 32 ends on the boundary
of chunk 0, and load B of eight 64-bit fields with vl = 128 follows at once.
A's stream has 224 bytes, so its line 3 carries stream bytes 192 to 255, of
which bytes 224 to 255 are elements 32 to 36, past the end. In partition 0
that line holds elements 28 to 36 of field 0 and 27 to 35 of field 4. It
completes the chunk-0 words of both fields in every bank, and its elements
32 and up start chunk-1 words in every bank. B's line e (element e) gives
bank e mod 4 a full word of field 0 and bank (e + 1) mod 4 a full word of
field 4. The table shows what partition 0's banks write and park from A's
line 3 (cycle t) on, with B's line e in cycle t + 1 + e.

.. list-table:: Load A followed at once by load B, partition 0
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Cycle
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - t (A line 3)
     - A field 0, A field 4 parked
     - A field 0, A field 4 parked
     - A field 0, A field 4 parked
     - A field 0, A field 4 parked
   * - t + 1 (B line 0)
     - A field 4, B field 0 parked
     - A field 4, B field 4 parked
     - A field 4
     - A field 4
   * - t + 2 (B line 1)
     - B field 0
     - B field 4, B field 0 parked
     - B field 4
     -
   * - t + 3 (B line 2)
     -
     - B field 0
     - B field 0
     - B field 4
   * - t + 4 (B line 3)
     - B field 4
     -
     -
     - B field 0

The chunk-1 words of A are dropped in cycle t + 1, and no bank ever has more
than one write and one parked word in a cycle. Partitions 1 and 2 see the
same pattern, and partition 3, which has field 3 only, writes one word a
bank in cycle t. Seven-field lines of 8-bit elements are whole with either
lane count, so the case is the same with four lanes. The pair passes the
testbench's one-load run (``+test=one
+loads=7/0/32/0/0/0/0/0,8/3/128/8/0/0/0/0``) with the RTL's assertions on.

Drain and de-skew
-----------------

The top sends the load's completion marker down the chain after its last
line. The marker carries the final vector length and the trap flag, and the
partition latches them for the slot. The drain starts once the marker has
arrived and the combiner and pending writes hold nothing of the slot.

The sequencer then reads the four banks at {slot, 0, c} for chunks c = 0 to
31 of field 2, and at {slot, 1, c} for field 6. For each chunk the de-skew
puts the words in register order. Output byte j belongs to element unit
ec = j div eb, which comes from bank (ec + h) mod 4 at word byte
(ec div 4) x eb + j mod eb. The merge sets the byte enables of elements below
the final length, and the write port registers the result as one write of
register 10 (then 14), chunk c. The partition makes 64 writes, one a cycle,
and pulses ``drain_done`` for the slot after its last bank read.

A fault in the example
----------------------

Had beat 40 of our load faulted with a page fault, and the load been
fault-only-first, the fault unit would compute the first faulting element
as max(0, floor((64 x 40 - 5) / 8)) = 319. Element 319 starts in beat 39 and
ends in beat 40. The report unit sends a report with length 319 and cause 1
within five cycles of the beat's handshake. Every partition then writes
chunks 0 to 9 of each field, the last one with the byte enables of elements
288 to 318 only.

Fault unit
==========

The fault unit turns a faulting beat s into its first faulting element,
max(0, floor((64s - offset) / S)) for a unit-stride load and floor(s / 2) for
a strided one. The max() matters because beat 0 of a load with a nonzero
offset gives a negative quotient. A strided load's second beat of an element
carries no data when ((offset + e x stride) mod 64) + S <= 64, and its fault
bits are then ignored, so a load never traps on a line that it does not read.

For each load the unit keeps the fault with the lowest beat number and its
cause. A fault-only-first load (honoured only on unit-stride loads while
``CTRL.FF_EN`` is set) whose kept element k is above 0 is truncated to length
k. Any other fault is a trap at element k. Elements at or past k are never
written, and elements below k are written.

The fault must reach the ``vl_*`` report within five cycles of the response
port, and the division by S, which is not always a power of two, sets the
pipeline. The beat is registered at the port. The first stage rebuilds its
sequence number from the tag and the head, and the second finds its load
and forms 64s - offset. S is the odd factor of nf times a power of two, so
the third stage multiplies by the rounded-up reciprocal of the odd factor
and a shift does the rest. The fourth compares the element with the kept one
and raises the report, which the report unit registers onto ``vl_*``. The
report is thus sampled at the fifth edge after the beat's handshake.

The index reaches the partitions only in the marker. No write of a load can
start before its marker, so writes at or past the fault are squashed from the
cycle the faulting beat is accepted. The marker of a load is sent at least
five cycles after its last beat, when the kept fault can no longer change.

Ordering rules
==============

Most of the block's ordering follows from the slots and the chain. The
rules below close the cases where it does not.

Slots and markers
  Loads alternate between slots 0 and 1, and loads with vl = 0 are skipped.
  A load's first line is sent only when every partition has pulsed
  ``drain_done`` for the slot's previous load. At most one line or piece is
  sent a cycle. Markers are sent once for each load, in load order. A
  load's marker follows its last line, at least five cycles after its last
  beat, and only when the other slot has no marker out (a marker sent whose
  ``drain_done`` has not yet come back from all four partitions). The slot is
  freed and the final report is sent when all four partitions have pulsed
  ``drain_done`` for it, or later when the final report is held back as the
  *Transpose buffer interface* gives in its section Reports.

Combiner flush (S1)
  Each partition flushes its combiner on the line that carries
  ``line_in_last``. When the load's vector length ends inside a chunk
  ((vl x eb) mod 32 is not 0), the top leaves ``FLUSH_GAP`` idle line cycles
  before the next load's first line. Without this, a one-line load (eight
  8-bit fields, vl = 8) followed at once by another load would have its
  partly filled words overwritten by the second load's bytes and drain stale
  data.

Writes in load order (S2)
  The partitions drain independently, so an older load's late write could
  land after a younger load's write to the same register. The marker rule
  above prevents it, so a load's writes begin only after every write of the
  previous load has been made in all four partitions. Both parts of the rule
  are needed (*Protocol models*, section Findings). Without the load order, a
  short younger load whose marker is ready first drains ahead of the older
  one. Waiting instead until the other slot holds no undrained load
  deadlocks two back-to-back loads, each waiting for the other.

AHB access after fabric reset (S3)
  An address phase in the first cycles after ``fabric_rst_n`` rises is
  captured while the synchronizer still holds the internal reset.
  ``ahb_hreadyout`` stays low until the reset ends, and the transfer is then
  carried out.

Fault cause (S4)
  Two beats can fault on the same element with different causes. The fault
  with the lower beat number is kept, whatever the arrival order, and a report
  is sent for each change of length or cause.

Bank ports
  A read and a write of the same bank address never fall in one cycle. A
  slot's words are written only by lines of its current load and read only
  after its marker, when every write has been made, and the slot's next load
  starts only after the last read.

Reorder slots
  The head reads a slot only in a cycle after its beat was written. A slot is
  written again only after its credit has returned, which follows its read.

The reorder, credit, slot and marker rules are checked in two Murphi
models, one of the messages and one of the pipeline cycle by cycle. What
they check, what they found and what they leave out is described in the
*Protocol models* document.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Reorder slices
     - ``fakeregfile_64x64``
     - 8 (top)
     - 8.36 x 28.0
     - 1,873
   * - Banks
     - ``fakeregfile_128x64``
     - 4 a partition
     - 8.36 x 33.6
     - 1,124 a partition

Both macros have synchronous reads (address sampled at ``rclk``) and
bit-masked writes at ``wclk``, and both clock pins get ``core_clk``. Each sits
behind a wrapper (``reorder_ram``, ``bank_ram``). Their Liberty view is
typical only (0.7 V, 218 ps clock to output, 50 ps setup and hold), so the
timing carries a 10% derate on them, and every figure below that rests on
them is marked as an estimate.

The bank read path is the tightest fixed path. The bank read, the de-skew
and the merge must close in one cycle, from the macro's clock pin to the
``vrf_wr_*`` register. Of the 882 ps left after the setup uncertainty, the
derated clock to output takes 240 ps, so about 640 ps remain for the wire to
the logic above the banks, the 4:1 word select, the byte rotation, the mask
and the register's setup (estimate, typical-only SRAM model). The reorder
macros' read data goes into the beat register before it reaches the
aligner's byte rotator, which keeps their clock to output and the rotator in
separate cycles.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - Use
   * - ``core_clk``
     - 909 ps (1.1 GHz). Every partition register, the macros and most of
       the top.
   * - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``. The AHB unit's
       fabric side only.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``shift``
     - 1
     - 1
     - both ports at 10 ns (100 MHz)
   * - ``capture``
     - 0
     - 1
     - both ports at 10 ns

Test clocks enter on the functional clock ports, so there is no clock mux.

Each reset input goes into its own two-flop synchronizer (asynchronous
assertion, synchronous release), built from two ``DFFASRHQNx1_ASAP7_75t_R``
cells behind the ``reset_sync`` wrapper and kept out of the scan chains. In
``test_mode`` the synchronizer passes its input through, so that the tester
controls the reset. Every other register has a synchronous reset or none,
because ASAP7 has no scan flop with an asynchronous reset.

The core synchronizer's output is registered once for the top's own logic
and, in parallel, once for each partition, where it enters on
``core_rst_n``. Each partition registers it once more before it fans out.
The two ready outputs (``cmd_ready``, ``rsp_ready``) are their registered
value ANDed with the synchronizer's output, so they fall in the cycle the
reset asserts and no handshake completes on the edge that applies it. That
path from ``core_rst_n`` is bounded by the specification's 0.9 ns limit on
asynchronous inputs. The fabric domain uses its synchronizer's output
directly, and ``ahb_hreadyout`` is ANDed with it the same way.

No port accepts a transfer while the logic behind it is in reset. The ready
outputs fall with the reset input, as above, and come back only from
registers that leave reset with the logic they serve. ``cmd_ready`` and
``rsp_ready`` come from registers reset by the top's reset register, so they
are first sampled 1 at the fifth ``core_clk`` edge after ``core_rst_n``
rises (the sixth if the synchronizer takes an extra cycle), when the
command queue and the reorder buffer have left reset. The partitions, which
register the reset once more, leave it at that same edge. ``ahb_hreadyout`` comes from the slave's ready
register, which is cleared in reset and set in the cycle after the fabric
synchronizer releases. An address phase taken on the bus while that
register is still 0 is held and carried out once it is set.

Reset of one domain
-------------------

A core reset alone clears the whole core domain: the command queue, the
reorder buffer and its credits, the fault unit, the aligner, the chain
driver, the report unit, the status counters, the core side of both
handshakes and every partition. Loads in flight are dropped without a
further report, and their writes stop. The fabric domain keeps running.
It sees the core reset through its own synchronizer (``u_core_reset_sync``)
and reads it as STATUS.CORE_IN_RESET. What the other status fields read
meanwhile is given in the *Transpose buffer interface*, section Resets. A
CTRL write is kept and delivered after the reset. The core copy of FF_EN
restarts at 1 and takes CTRL.FF_EN again from the first transfer after the
reset.

The CTRL sender stays idle while the fabric domain sees ``core_rst_n`` low,
so that the first transfer after a core reset starts from CTRL as it stands
then. It sees the reset input through a synchronizer of its own
(``u_core_released_sync``) rather than through the core synchronizer, and
the core copy takes a transfer at the edge that captures it, to keep the
interface's bound of 10 core cycles from the end of the reset. With every
synchronizer taking its extra cycle, the sender requests at most 4 fabric
cycles (10 ns) after ``core_rst_n`` rises, and the core copy holds the value
4 core cycles later, at the fifteenth core edge. The reset ends at the sixth.

A fabric reset alone returns every AHB register to its reset value, clears
the slave, the status outputs and the fabric side of both handshakes, and
drops or delays AHB transfers as the *Transpose buffer interface* gives in
its section Resets. The core domain goes on with its loads and keeps its
counters. It keeps the last FF_EN it received until the reset value 1
arrives over the restarted CTRL handshake.

When both resets are applied together, each domain behaves as under its
own reset, and the handshakes restart from idle on both sides.

Minimum reset lengths
---------------------

A reset must last until every pipeline, handshake and link that it clears
has settled. The needs of one reset run in parallel, so the longest one sets
the length, and the minimum adds a margin to it. Some needs count periods of
both clocks. Each minimum is therefore given in cycles of both clocks, and a
reset must meet both figures.

.. list-table:: Core reset (``core_rst_n``)
   :header-rows: 1
   :widths: 60 40

   * - Need
     - Periods
   * - The reset reaches every register (synchronizer output, the top's
       reset register, the partition's own reset register, then the flops)
     - 3 core
   * - Beats already on the response link arrive while ``rsp_ready`` is low
       (link latency up to 16 cycles, and one for the sender's own reset)
     - 17 core
   * - The fabric side sees the core reset, and the status and CTRL
       handshakes drop to idle on both sides
     - 4 fabric and 3 core (12.7 ns)
   * - **Minimum**
     - **32 core and 6 fabric**

.. list-table:: Fabric reset (``fabric_rst_n``)
   :header-rows: 1
   :widths: 60 40

   * - Need
     - Periods
   * - The fabric registers and the address-phase capture take the reset
     - 1 fabric
   * - The CTRL handshake drops to idle on both sides, and the status
       handshake's fabric side is cleared
     - 3 fabric and 4 core (11.1 ns)
   * - **Minimum**
     - **8 fabric and 16 core**

A handshake must be idle on both sides when the reset ends. Otherwise the
side that was reset could start a new transfer while the other side still
holds the old request or acknowledge, and the new transfer would be missed.
The status handshake in a fabric reset is the exception, because its fabric
side only receives. Its core side keeps its request and snapshot through a
fabric reset, and that snapshot is the first to arrive after it.

The pairs hold whatever the ratio of the two clocks. If the fabric clock is
at least 1.5 times slower, 6 fabric cycles cover 4 fabric and 3 core
periods, and otherwise 32 core cycles do. Likewise 8 fabric cycles cover
3 fabric and 4 core periods unless the fabric clock is faster than the core
clock by more than a quarter, and 16 core cycles cover them then. At the
functional clocks the core minimum is 29.1 ns (32 core cycles, about 12
fabric cycles), and the fabric minimum is 20 ns (8 fabric cycles, 22 core
cycles). In the test modes both clocks run at 10 ns, so the core reset needs
32 cycles and the fabric reset 16.

Floorplan
=========

The outline is a long rectangle of about 4:1. The top's logic and its eight
macros fill a column at the west end, full height. The four partitions sit
east of it in a row along the north edge in lane order, partition 0 in the
west and partition 3 in the northeast. A strip along the south edge runs
under the partitions. Register writes leave on the north edge, and the
response link and the commands enter on the south edge under the column.
AHB-Lite, status, the fabric clock, ``scan_en``, ``test_mode`` and the top's
own scan chains sit on the west edge. The partitions' scan chains enter and
leave on the south edge, each under its partition. The core clock enters at
the southwest corner.

Outline
-------

The outline follows from the synthesized areas, the starting utilizations
of the targets (46% for a partition, whose byte crossbars are wire-bound,
and 52% for the top) and a partition height of 107.52 um. Utilization counts
cells and macros over the core, and for the top over the column only,
leaving out the partitions, the strip and the channels. The cell areas are
the ones that each level's floorplan stage prints for its synthesized
netlist once the scan flops have been swapped in. They come from the
flow's synthesis of the three-lane RTL at the second freeze, which keeps the
register names (array words are not widened).

.. list-table:: Outline at the starting utilization, three lanes
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Cell area after synthesis and scan swap
     - 3,196.5 um2
     - 2,427.0 um2 (own cells)
   * - Macro area
     - 1,123.6 um2 (four banks)
     - 1,872.6 um2 (eight reorder slices)
   * - Starting utilization
     - 46% over the core
     - 52% over the column
   * - Area at that utilization
     - 9,392 um2
     - 8,269 um2
   * - Height
     - 107.52 um (core 105.36 um)
     - 115.83 um (core 113.67 um)
   * - Width
     - 91.584 um
     - 455.922 um (column 72.79 um)
   * - Die area
     - 9,847 um2
     - 52,809 um2 (0.053 mm2)
   * - Aspect ratio (width to height)
     - 0.85:1
     - 3.94:1

The partition's width is its area at 46% over the core height, plus the
two 1.08 um core margins, rounded up to a 0.432 um grid. That gives
4,320.1 um2 / 0.46 / 105.36 um + 2.16 um = 91.30 um, so 91.584 um. The top's
die height is the 6.144 um south strip, the partition's 107.52 um and a 2 um
north margin, rounded up to whole rows of 0.27 um. The margin also holds
the buffers of the register-file writes. Four rows fit between a
partition's north edge and the core's, the lowest with its rail 6 nm above
the partition. That rail stops the grid stage (PDN-0179), so the lowest row
stays empty, and the upper three take the partition's 299 BUFx4 buffers at
42% of their area (run 57). The top's column is
4,299.6 um2 / 0.52 / 113.67 um = 72.74 um wide, 72.79 um on the site grid.
The partitions follow at a pitch of 95.04 um (91.584 um and a 3 um channel
on the top's 0.576 um grid, 18 M7 strap pitches of 5.28 um) from
x = 77.184 um, and with a 2 um margin at the east edge the die is
455.92 um wide. The top's floorplan and grid stages printed these figures
when they were run on an abstract of the placed three-lane partition of the
frozen RTL and flow (commit 5e786db). The RTL of commit 1c7d5d6, which
synthesis maps slightly differently (3,187.2 um2 of partition cells at the
floorplan), gives a 91.152 um partition (9,800.7 um2) at a pitch of
94.464 um and a 453.762 x 115.83 um top (3.92:1) in runs 53 to 59, inside
the goals below.

These die areas, rounded up to whole square microns, are the outline goal of
the three-lane RTL: at most 9,848 um2 for a partition and 52,810 um2 for the
top. The sign-off configuration of each level holds its die area to them.
The limits keep the areas of the first RTL freeze, 9,987 um2 and 53,360 um2
(a 92.88 um partition in a 460.67 x 115.83 um die), as ceilings. The lane
trial's own synthesis, which still let Yosys widen the arrays, made the
partition 32.5 um2 smaller (90.72 um wide); the table below keeps its
figures, because both lane counts were measured with it.

We fixed the partition's height for the top's aspect ratio. The plan's
first outline, from about 0.125 um2 an instance, had 85 x 100 um partitions
in a 425 x 108 um die (3.9:1). The synthesized partition came out with 34%
more cells and 17% more cell area than the estimate of 22,000 instances and
2,800 um2, two thirds of it in the skew crossbar. Its first floorplan,
103.7 x 99.8 um at 46%, made the die about 508 x 108 um (4.7:1), too far
from 4:1. A taller and narrower partition of the same area gave 3.98:1 at
the freeze, and the three-lane partition is 1.30 um narrower still.

.. list-table:: Measured sizes of the lane trial (same synthesis and placement flow for both values)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Partition, 3 lanes
     - Partition, 4 lanes
     - Top, 3 lanes
     - Top, 4 lanes
   * - Instances after synthesis
     - 28,371
     - 29,132
     - 18,522
     - 18,308
   * - Cell area after synthesis and scan swap
     - 3,164.0 um2
     - 3,259.2 um2
     - 2,421.5 um2
     - 2,404.1 um2
   * - Instances after placement and repair (port buffers included)
     - 30,375
     - 31,116
     - 19,246 (19,138 in the column)
     - 19,368 (19,258 in the column)
   * - Utilization at the start and placed
     - 46.0%, 48.9%
     - 46.0%, 48.7%
     - 52.0%, 53.4% (column)
     - 52.0%, 53.9% (column)
   * - SLVT share after synthesis
     - 10.4%
     - 12.1%
     - 15.5%
     - 4.8%
   * - Scan chains (flops, from the stitch stage)
     - 843, 3 x 844
     - 4 x 846
     - core 2 x 807 and 2 x 808, fabric 94
     - core 2 x 807 and 2 x 808, fabric 94
   * - Block after placement (four partitions and the top)
     - 140,746
     - 143,832
     -
     -

The block places 140,746 cells with three lanes and 143,832 with four, so
the package sets ``LANES`` = 3, the value nearer the plan's 102,000. The
outline above and the sign-off goals are those of three lanes. The top's
figures come from a placement
on the routed four-lane partition's views, whose ports are the same, and
the four-lane figures from the same RTL with ``LANES`` = 4. The four-lane
partition keeps the 92.88 um outline of the freeze.

The three-lane block is still 38% over the plan's 102,000 placed cells, and
we correct the planned size to about 141,000: 30,400 a partition and 19,300
for the top. The plan's estimate of 22,000 a partition assumed that three
lanes would shrink the crossbar by a quarter. They do not, because its slots
are bank words, and a bank word must take eight bytes of one 64-bit element
whatever the lane count. Three lanes only drop the line bytes that each slot
can select (from 975 to 865 byte-mux sources over the 32 slots, counted from
the crossbar's source masks), which is 761 cells at
synthesis and 741 placed. The lanes do not touch the rest of the partition:
the line register and the crossbar's copy of the line, the combiner's eight
words and four pending entries, the drain, the de-skew and the write port.
The top's 14,000 did not count the 512-bit beat register ahead of
the aligner, and its 64-byte rotator maps to more, smaller cells than the
estimate assumed.

The top's chains hold 515 flops more than before the beat register (3,314
against 2,799 in run 07): the 512-bit beat register, the valid bit of the
macros' output and the two slots' drained flags. The pieces of the line bus
add ten more (3,324).

Partition floorplan
-------------------

The top routes only M7 over a partition, and M7 is vertical, so no top-level
bus can cross a partition from west to east. The line bus therefore runs as a
chain through the partitions. It enters each partition on the west edge and
leaves on the east edge at the same height, in a corridor across the lower
part of the partition with no macro in it. The line register sits in the
corridor, and the skew crossbar taps the line on its way east.

The corridor is 35.6 um tall, from the core's lower edge at y = 1.08 um to
the banks' lower edge at y = 36.72 um, which lies on a row boundary and on
the M4 track grid. The 553 line pins of each side are spread evenly over the
M4 and M6 tracks between y = 1.5 and 34.5 um. That span has 688 M4 and
515 M6 tracks, and the pins take 318 and 235 of them (46%). The other
tracks are left for the line register's outputs and the crossbar's taps.

The corridor was first about 20 um tall. Its pins then sat between
y = 1.5 and 19.5 um and took 84% of the 657 M4 and M6 tracks there, and
bank 0, which stands flush on the west edge, kept them from spreading
upward. The global route overflowed along the corridor, 1,102 times after
placement and 3,227 times after the clock tree, most of the latter within
20 um of the west edge. It was horizontal congestion on the line register's outputs
and the crossbar's taps (run record *Partition outline and the crossbar's
wiring*). Raising the banks by 15.12 um to 36.72 um gives the pins about
twice the tracks and leaves 36 um of core above the banks, which end at
y = 70.32 um, for the de-skew, merge and write registers. The outline does
not change. The floorplan check in CI holds the corridor at 35.6 um
(within 3 um) and every line pin inside it.

Line hop
~~~~~~~~

The line register sits at the west edge of the corridor, next to the
``line_in`` pins. Each ``line_out`` net runs from there to its port buffer at
the east edge, about 80 um, and the crossbar taps it on the way. A single
driver over that length gave run 12 its port setup and slew misses, so the
hop is planned in the floorplan:

- A repeater column, 6 um wide and centred on the core, and a port buffer
  column, 6 um wide, along each edge of the core, all over the corridor's
  height. Global placement holds each column to 25% density, because the
  repeaters, the port buffers and the inputs' hold delay cells only come
  after it. The screens are removed before these cells are legalized.
- One BUFx4 repeater on every ``line_out`` net. It takes the port buffer and
  every tap east of the column, and the line register's driver keeps the
  taps west of it.
- The repeaters and the port buffers of both sides stand at the height of
  their pins, four a row at places 1.2 um apart, so that a net can cross
  the corridor near the height of its pins on M4 or M6 and drop to the cells
  inside the columns.
- The east half of the corridor, between the repeater column and the east
  port buffer column, holds most of the crossbar besides the repeated line
  nets. Global placement holds it to 50% density, which moves part of the
  crossbar west; the screen goes before legalization with the columns'.
  Without it the global route's guides covered 107, 97 and 83% of the M2,
  M3 and M4 tracks there against 63, 47 and 53% in the west half, and the
  detailed route took 33 passes or more (runs 53 and 76); with it both
  halves stay under 80%, and run 78's detailed route reached 0 markers in
  17 passes.

Each half of the output side is then about 40 um long.

The banks stand above the corridor with their pins facing the logic. Pairs
are mirrored so that two banks share one pin channel. A gap beside a bank is
either at least 15 um of placement rows, so that every row gets taps, or it
is blocked. The combiner sits between the corridor and the banks. The de-skew,
merge and write registers sit above the banks, with the 299 ``vrf_wr_*`` pins
spread along the north edge in bit order above their lanes. The clock,
reset, ``drain_done``, ``part_index`` and scan pins are on the south edge,
the clock pin at its middle.

Top floorplan
-------------

In the column, the ``rsp_`` and ``cmd_`` pins sit on the south edge directly
under their input registers, with the ``vl_*`` pins beside them. These
585 pins are spread over the M5 and M7 tracks under the column's 72.7 um
(1,514 and 1,135 tracks), so they take about a quarter of them. The aligner
and the chain driver sit in the column's southeast, at the height of
partition 0's line pins, with no macro between them and the partition. The
eight reorder macros stand above them in two rows of four, paired so that
their pins face shared channels. The AHB unit, its synchronizers and the
status registers sit in the northwest corner, next to their pins. The south
strip carries the clock trunk, the partitions' reset, ``drain_done``,
``scan_en`` and ``test_mode``.

The pins of partition p's chains (``scan_in[4p+i]``, ``scan_out[4p+i]``) sit
on the south edge under the partition, on M5 at the x of the partition's own
scan pins, and their wires only cross the 6 um strip. They were first on the
west edge with the top's own chains. In ``func`` the scan ports get 40% of
the period on each side, and about 400 um of wire along the strip to
partition 3 then missed that budget by about 100 ps (run record *Top clock
tree, trial*). ``scan_en`` and ``test_mode`` stay on the west edge, low and
next to the strip, with the top's own chains (bits 16 to 20).

Timing budgets
==============

Every budget is at SS, 0.63 V and 100 C with 27 ps of setup and 8 ps of hold
uncertainty, and hold is also checked at FF. Port budgets count from the mean
clock arrival at the port registers. A core-clock path thus has 882 ps, and a
fabric-clock path 2,473 ps, to share between the two sides of a port.

Top-level ports
---------------

The budgets at the top are the specification's targets. The minimum delay is
0 ps on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - ``cmd_*``, ``rsp_*`` in
     - core
     - 450
     - 432
   * - ``cmd_ready``, ``rsp_ready``, ``rsp_credit``
     - core
     - 450
     - 432
   * - ``vl_*``
     - core
     - 410
     - 472
   * - ``vrf_wr_*``
     - core
     - 360
     - 522
   * - ``ahb_*`` in and out, ``status_*``
     - fabric
     - 1,100
     - 1,373
   * - every port in ``shift`` and ``capture``
     - test
     - 4,000 (40% of 10 ns)
     - 5,973

Partition ports
---------------

The partition's budgets follow from the top's and from the chain. Each hop of
the line bus is a register-to-register path from one block's line register
(or the chain driver) to the next one's, and it has 882 ps. Up to 100 ps of
that can go to the difference of mean clock arrivals between two blocks,
which the clock budget allows, and about 10 ps to the 3 um channel. That
leaves 772 ps for the two partitions' sides of the hop.

The two sides are not alike. The line register sits at the west edge, next
to the ``line_in`` pins, so the input side is the port buffer and a hold
delay cell (about 145 ps at SS, needed because the input's minimum delay is
0 ps). The output side crosses the corridor, about 80 um, through the
crossbar's taps, the repeater in the middle of the corridor and the port
buffer at the east edge (see *Line hop* under the partition floorplan). We
give the input side 337 ps inside, so 545 ps outside, and the output side
the other 435 ps, so 447 ps outside. The sum of the two outside budgets
(992 ps) is the 882 ps plus the 110 ps for the channel and the skew, so no
part of the hop is counted twice.

In run 12, with 545 ps on both sides and no planned hop, the output side
missed by 109.3 ps at SS and the input side by 3.3 ps. On its global route
(run 08) the worst output path took 414 ps from the clock, because one BUFx2
drove the 77 um wire to the port buffer with a slew of 426 ps at the far
end. With the planned hop and this split, the worst ``line_out`` port had
+5.5 ps at global route in run 31 (four lanes), and the input side passed.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Derivation
   * - ``line_in_*``
     - 545
     - 337
     - register to register over one hop, as above. The line register is at
       the west edge, behind the port buffer and a hold delay cell.
   * - ``line_out_*``
     - 447
     - 435
     - register to register over one hop, as above. The line crosses the
       corridor from the west edge through one repeater.
   * - ``vrf_wr_*``
     - 410
     - 472
     - the top's 360 ps and 50 ps for the top's port buffer in the rows
       above the partition with its wire to the die edge: on placement
       parasitics the buffer stage took 48.3 ps at SS (run record *Top
       timing*, run 41)
   * - ``drain_done``
     - 545
     - 337
     - register to register. The top needs the outside share for up to
       350 um of strip from partition 3 to the chain driver's register.
   * - ``core_rst_n``
     - 364
     - 518
     - register to register from the top's reset register to the
       partition's own reset register, which fans the reset out in the next
       cycle. The RTL has a register for each partition, but synthesis
       merges them with the top's own, since all load the same value, so the
       top reaches the four partitions from one register through repeaters.
   * - ``part_index``
     - 91
     - 791
     - tied to a constant at the top, 10% of the period
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 364
     - 518
     - in ``func`` only. ``scan_en`` is held at 0 there.
   * - every port in ``shift`` and ``capture``
     - 4,000
     - 5,973
     - as at the top

The partition's timing model gives the top each input's setup and hold as
a table over the input's transition from 0 to 90 ps, timed on the routed
partition with its derates, and limits every input pin to 90 ps, a tenth of
the period as for the clock tree. The scalar checks that
``write_timing_model`` writes alone were about 20 ps optimistic at every
input (no derates) and took no account of the transition, and the top's
sign-off of run 59 passed partition 3's ``core_rst_n`` with a 705 ps edge
at the pin, which flat timing failed by 136.9 ps. With the limit the top's
repair buffers its long nets to the partitions.

Flat timing across both levels is checked by a script of our own, because
each level is timed alone with the other's budgets.

Power grid and IR drop
======================

Partitions route M1 to M6, and their grid ends on M6. The top routes to M7,
and its grid adds M7 straps, which drop onto the partitions' M6 straps, and
M8 and M9 straps for power alone. The chip's bumps land on M9.

.. list-table:: Grid of each level
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - rails of the rows
     - rails of the rows
   * - M5 (vertical)
     - 0.12 um pairs every 5.28 um with one more 0.6 um inside the east
       edge, and every 1.35 um over the banks
     - 0.12 um pairs every 5.4 um, and every 1.35 um over the reorder slices
   * - M6 (horizontal)
     - 0.288 um pairs every 5.4 um, the partition's supply pins
     - 0.288 um pairs every 5.4 um, and every 2.7 um over the slices
   * - M7 (vertical)
     -
     - 0.544 um pairs every 5.248 um, and every 2.672 um over the slices
   * - M8 (horizontal), M9 (vertical)
     -
     - 2 um pairs every 6 um

M8 and M9 are as wide as the kit allows (2 um), and the deck wants 1 um
beside any edge longer than 1 um, so a pair takes 6 um. Each rail thus has
a third of both layers. The vias between M6 and M7 and between M8 and M9
are arrays with a cut pitch wider than pdngen's default (0.34 by 0.08 um
and 0.114 um), because the default breaks the deck's V6 and V8 cut spacing.

The top's M7 straps sit at the same place over every partition. Their pitch
is the partition pitch over 18, 94.464 um / 18 = 5.248 um for the
91.152 um partition of runs 53 and later. Measured from
each partition's origin, the VSS strap centres are at 3.224 um and the VDD
strap centres at 3.896 um, then every pitch. At that pitch every bank
has an M7 strap of each rail over it or within 0.3 um of its edge. The
first grid had half as many (10.688 um), and banks 1 and 2 each lacked one
rail's strap, so their current ran up to 8 um along the M6 straps.

The static drop budget is 2% per rail at SS (12.6 mV of 0.63 V). Because
the drops of the two levels add, it is split into 1.5% (9.45 mV) for the
top and 0.5% (3.15 mV) inside a partition. The split is a planning figure,
and the sum is the requirement. Each level is fed where its supply really
enters, so that no strap's own drop goes uncounted:

- The top is fed at the chip's bumps, taken as one 16 um pad for each rail
  every 50 um, in two rows 50 um apart and centred on the die's height,
  VDD and VSS in a checkerboard (VDD pads at x = 25 um plus multiples of
  50 um in the lower row and at multiples of 50 um in the upper row). That
  is 18 pads a rail. A pad reaches every M9 strap of its rail that it
  covers, so each strap's overlap with the pad is tiled with feed points of
  the strap's width. The bump pitch is an assumption for chip integration
  to confirm.
- A partition is fed where the top's M7 straps cross its M6 straps of the
  same rail, 17 x 20 = 340 points a rail.

``scripts/feed_points.tcl`` writes both levels' feed points from the grid
database, and the sign-off configurations hold its output.

The macros' power is their Liberty's at the testbench's workload, with
nothing added. At the workload that is more than the plan's 3.5 and 3 mW a
macro, which the first sign-off limits added on top of the Liberty and so
counted twice.

.. list-table:: Loads at the workload, SS
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.63 V
   * - 128x64 bank
     - 6.1 mW
     - 9.7 mA
   * - 64x64 reorder slice
     - 6.1 mW
     - 9.6 mA
   * - Partition
     - 40.5 mW
     - 64 mA
   * - Top with its four partitions
     - 224 mW
     - 355 mA

The drop of each level is below, by layer at its worst pin, at that power.
The sign-off figures come from the ``ir`` check of runs 42 and 43 (the new
grids laid over the routed databases of runs 12 and 16, see the *Runs*
record *Power grids of both levels*), and the layer figures from our own
solve of the same network, which gives the same worst drop. At the top,
the check took no power for the partitions, so the top's figures with the
partitions' 40.5 mW come from the solve.

.. list-table:: Partition, run 42 (mV at the worst pin, from the feed points down)
   :header-rows: 1

   * - Rail, worst pin
     - M6
     - M5
     - M4
     - M3
     - M2, M1
     - Total
   * - VDD, bank 2's clock buffer at a row end in the east pin channel
     - 0.29
     - 0.54
     - 0.72
     - 1.16
     - 3.99
     - 3.99 (0.63%)
   * - VSS, a clock buffer in the corridor (10.1, 9.7 um)
     - 0.53
     - 1.50
     - 1.73
     - 2.07
     - 3.93
     - 3.92 (0.62%)

.. list-table:: Top, run 43 (mV at the worst pin, from the bumps down)
   :header-rows: 1

   * - Rail, worst pin
     - M9
     - M8
     - M7
     - M6
     - M5
     - M4 to M1
     - Total
   * - VDD, reorder slice 4 (west edge)
     - 13.8
     - 14.0
     - 14.2
     - 14.7
     - 15.4
     - 16.7
     - 16.7 (2.65%)
   * - VSS, reorder slice 0 (west edge)
     - 7.7
     - 7.7
     - 7.9
     - 8.4
     - 9.2
     - 10.3
     - 10.3 (1.63%)
   * - VDD, at a partition's supply pins
     - 5.3
     - 5.3
     - 6.2
     - 8.3
     -
     -
     - 8.3 (1.31%)
   * - VSS, at a partition's supply pins
     - 5.4
     - 5.6
     - 6.0
     - 9.6
     -
     -
     - 9.6 (1.52%)

Neither level meets its share. The partition is 0.13% over its 0.5%, and
most of its drop is on the M1 and M2 rails at a row end and in the
corridor, where denser M5 straps cut it to 0.36% but overflowed the global
route. The top's worst drop is at the column's west edge, which is 45 um
from the nearest VDD pad, and 14 mV of its 16.7 mV is already on M9 and
M8, which are as dense as the deck allows. With the bump pattern above, the
top's 1.5% cannot be met in the column. Over the partitions the two levels
add to 12.3 mV (1.95%) on VDD and 13.5 mV (2.14%) on VSS, where the top's
part counts the partition's whole current at the centre of its supply
pins, as the check draws a hardened block. The bump pitch near the column
is for chip integration to settle.

Clock tree
==========

The core clock has a budget of 595 ps insertion delay and 100 ps skew at SS
over every sink of both levels, macro clock pins included, so that it matches
the register file. It enters at the southwest corner and runs as a trunk
along the south strip on M6, at the layer's width and double spacing (the
kit allows no M6 or M7 wire of double width). Each partition's
clock pin sits at the middle of its south edge. The taps are balanced so that
all four pins see the same arrival as the longest path, the one to partition
3 in the northeast. The top's own registers and macros get a delayed branch
that matches the partitions' sinks. The macro clock pins are balanced as
sinks of the register tree, not on a tree of their own. Each tap stands in
the strip under its partition's pin and is driven from a buffer at the
middle of its pair, so the tap's own wire is short.

The column's branch is balanced in two steps once its tree is built. First,
every leaf whose sinks arrive more than 15 ps before the latest leaf gets
delay buffers at its input, unless a path launched from its sinks has less
than 30 ps of setup. The aligner's select and load-state registers launch
into the line register, which sits late behind its byte clock gates, and
they keep that margin. Then the branch's head is delayed until the middle
of the column's arrivals meets a partition pin's arrival plus the
partition's mean insertion, which its views give. The trunk's arrival is
estimated with M6's resistance, as it is routed, because the M5 estimate
of the column's tree put the pins about 50 ps late. The head's delay is set
again on the parasitics of a trial global route, because the column's
sinks come out later there than the placement estimate has them.

.. list-table::
   :header-rows: 1

   * - Share
     - Insertion (ps)
     - Skew (ps)
   * - Trunk, from the clock port to each partition's pin
     - 270
     - 20 between the four pins
   * - Inside a partition, from its pin to every sink
     - 300
     - 60
   * - Top's own sinks, set to the partitions' mean arrival
     - 570
     - 20 around that mean
   * - Margin
     - 25
     -
   * - Total
     - 595
     - 100

Every pin of the clock tree at both levels (buffers, clock gates, the
registers' and macros' clock pins) must see a transition of at most 90 ps at
every corner and in every mode. That is about a tenth of the 909 ps period.
A slower edge at a leaf adds clock-to-output delay and hold time that depend
on the leaf's own load, and neither the 20 ps around the top's mean nor the
partition's 60 ps of skew leaves room for that. The limit stands in every
mode's SDC of both levels as a clock-path transition limit
(``set_max_transition -clock_path``), and the tree is built to meet it at SS.
Our flat timing script reads the transition at every pin of the tree on the
final layouts, in every mode at SS, TT and FF, and fails where one is over.
The worst edge is where a trunk tap drives a partition's clock pin, because
that net goes on inside the partition to its first clock buffer (101 ps at
SS in run 16, partition 1). That is why each tap stands under its pin.

Inside a partition each bank's two clock pins (25 fF each in the macro's
model) have a leaf buffer of their own, hung on the register tree's root
net. The tree stage puts it beside the nearest leaf driver, up to 32 um from
the pins, and that wire alone took the pins to 96 ps at SS (run 53). After
the detailed route a stage of its own therefore moves each bank buffer
beside its bank's clock pins, onto the core grid's VDD strap nearest to
them outside the banks' grid, since the rows inside a bank's grid halo have
no vias from the rails to M5 and a buffer there raised the partition's IR
drop to 0.90% (run 67). A bank buffer whose input read over the limit less
15 ps gets a driver of its own beside the root driver, on its input, so
the bank keeps its stage count.

The sign-off timing counts each level's own registers only, so the
insertion and skew over both levels, macro pins included, are measured by
our flat timing script. The macro clock pins' load comes from the
typical-only SRAM model, so every clock figure that includes them is an
estimate.

Scan and clock gating
=====================

Every register but the two synchronizer cells of each reset is a scan flop
(``SDFH*``). These flops have only a QN output, so the data inverts at every
flop of a chain. The chains are stitched by location by our own placement
script, because ``scan_replace`` does not work on ASAP7. No chain crosses a
clock domain or a level, and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top ports
     - Pins at the top
     - Domain
   * - Partition p
     - 4
     - ``scan_in[4p+i]``, ``scan_out[4p+i]``, i = 0 to 3
     - south edge, under partition p
     - core
   * - Top
     - 4
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - west edge
     - core
   * - Top
     - 1
     - ``scan_in[20]``, ``scan_out[20]``
     - west edge
     - fabric

The chains of a level are balanced in length, and their lengths are listed
with the measured sizes.

Clock gates are ``ICGx*`` cells with their test enable on ``scan_en``. They
are inferred in synthesis after every synchronous reset has been folded into
its flop's enable, because a gate that opened only on the functional enable
would stop the reset.

Cell list
=========

A script derives the approved cell list from the installed kit. It removes
every ``xp25`` and ``xp33`` drive strength, ``NAND4`` and ``NOR4``, and every
SLVT flop, latch and clock gate. The list feeds synthesis and every repair
step. A second script counts, at each level and for every netlist of every
stage (ECO included), the instances outside the list, of which there must be
none, and the SLVT instances, which must stay at or under 25%.

Verification
============

A behavioural reference model, written from this specification and the
*Transpose buffer interface*, computes the register writes, byte enables and
vector-length reports of any load descriptor, beat order and fault pattern.
The top-level testbench checks the RTL and the netlists against it. Its
workload run streams aligned eight-field unit-stride loads and measures the
mean cycles per load (at most 128). The fault runs measure the worst cycles
from a faulting beat's handshake to its report (at most 5). The protocol
models run under ``make model``, outside CI, and each of their
counterexamples is a directed test. The findings of the design review and
the runs that cover them are listed in the *Design review* document.
