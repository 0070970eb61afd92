f06: the nested alarm bits at ten contexts
==========================================

The late change's alarm register read the nested ODU-AIS alarm bit of status word 0x0640 + n with
the low INDEX bits of the request address, INDEX being $clog2(8 x ``NESTED_CONTEXTS``). While 8 x
``NESTED_CONTEXTS`` is at most 64 these bits equal n, because 0x0640 has its six low bits clear. At 9
and 10 contexts INDEX is 7, bit 6 of 0x0640 is set, and the read took bit (64 + n) mod 128. Contexts 0
and 1 then read the bits of contexts 8 and 9 and the reverse, contexts 2 to 7 always read 0, and no
read cleared a tributary's own bit. No test ran the slice at more than 2 contexts.

Fix
---

The design patch now takes the read index from the offset of the address from 0x0640. At 2 contexts
the offset's four low bits are the address's four low bits, so that slice reads as before.

The testbench cannot set the slice's parameter, since sign-off's rules keep a bench from overriding a
parameter of its design, and the mutant check simulates the slice as one flattened module at its
default. The bench patch therefore adds a test configuration of its own,
``signoff/demux_slice_contexts_eco.toml``. Its design is a wrapper, ``demux_slice_contexts``, that
holds the changed slice with ``NESTED_CONTEXTS`` = 10, and its bench, ``demux_slice_contexts_tb``,
drives the slice's ports directly. Two ODU2s at level-1 Cm 15,200 fill TS 1 to 8 (context 0) and TS
9 to 16 (context 9). Every JC of OPU2 TS 8 fails CRC-8, so both nested ODU0s enter alarm at the start
of the third OPU2 multiframe after their contexts find their frames. The bench reads 0x0647 and
0x068F before the alarm, twice during insertion, and twice after a write of the nested entry, which
ends the alarm at once. It also reads 0x064F and 0x0687 (OPU2 TS 8 of contexts 1 and 8, which carry
no ODU2) and the status words of OPU2 TS 1 during insertion. The run takes 166,572 cycles and about
7 s. ``make eco-bench`` runs the design and bench checks of this configuration after the two others.
Its coverage and mutants are not run.

Results
-------

``signoff run signoff/demux_slice_contexts_eco.toml --only lock,design,bench -j 1``, in a copy of the
patched tree, before the fix (alarm register of commit 5f72523) and after it (commit eb2f8b4)::

    before  FAIL  bench  0 of 1 items passed, 64 s
            fail run/default: BENCH FAIL, after: MISMATCH cycle 166313: read of 0647 answered 00000000
            (error 0), expected bit 15 1
    after   PASS  bench  4 of 4 items passed, 71 s
            figures: bench_cycles=1.6657e+05

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Read during insertion
     - Before
     - After
   * - 0x0647, context 0 OPU2 TS 8, in alarm
     - bit 15 = 0 (bit 71, context 8)
     - 1, 1, then 1 and 0 after the write
   * - 0x068F, context 9 OPU2 TS 8, in alarm
     - 0 (bit 15, context 1)
     - 1, 1, then 1 and 0
   * - 0x064F, context 1 OPU2 TS 8, no ODU2
     - 1 (bit 79, context 9)
     - 0
   * - 0x0687, context 8 OPU2 TS 8, no ODU2
     - 1 (bit 7, context 0)
     - 0
   * - mismatches of the 16 reads
     - 8
     - 0

``make eco-bench SIGNOFF_JOBS=1`` on commit b6bbdbd passed the changed slice's design, bench, coverage
and mutant checks with the fix at 2 contexts (lines 100%, branches 99.40%, mutants 29 of 30 and 20 of
20, case S6 at 321,719 cycles). Its checks of ``dmx_top_eco`` and of this configuration had not
finished when this record was written.

Not checked
-----------

Coverage and mutants of the 10-context configuration were not run. Egress words are not checked in
this bench, so the ODU-AIS that the FIFO receives at 10 contexts is not judged here. No
configuration runs 3 to 9 contexts.
