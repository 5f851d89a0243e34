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
