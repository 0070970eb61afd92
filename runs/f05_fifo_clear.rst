f05: a FIFO clear let one byte from before the write into the cleared FIFO
==========================================================================

A write of a slot-table entry whose new entry is a direct ODU0 clears the FIFO it names, so that the
tributary starts on a word boundary. With the write's request at the slice port in cycle c, the
configuration block raised the TS's GMP clear and the FIFO clear in cycle c + 2. The engine dropped
``cm_valid`` at the end of that cycle, and so do the contexts for a nested entry and the late change's
inserters for an alarm, so a byte decided in cycle c + 2 under the old state was on the lanes in
cycle c + 3 and reached its FIFO in cycle c + 4. The bank writer applied the clear in cycle c + 3,
aligned only with the bytes already on the lanes. The byte therefore became the first byte of the
cleared FIFO, and every later word of the tributary came one byte late. In a move to another
residue the byte already carried the new FIFO index and went into the new FIFO. No test wrote the
entry of a running tributary.

Fix
---

The bank writer holds the clear request one cycle more and applies it in cycle c + 4, where it
discards the bytes that arrive in that cycle, which are those of the ingress word at the slice port
in cycle c. The FIFO is empty from cycle c + 5. Its ready state of the next cycle leaves out a FIFO
named by the request (cycle c + 2), by the held request (c + 3) and by the clear (c + 4), so no read
starts after the request, as before, and the interface's rows on a FIFO clear with an egress read
and on a slot-table write with a JC of the same TS hold unchanged. The change adds one valid flop,
seven index flops and a second one-hot decode of the index to the bank writer. The fix covers direct,
nested and ODU-AIS bytes alike, since all of them reach the FIFOs through the same lanes.

Tests
-----

The model's slice receiver now follows a slot-table write in mid-traffic: it cuts the TS's bytes at
the write, clears the FIFO named by a direct entry and starts the tributary again there after its
next good JC. The case builder gives the testbench a tributary record of type 0x05 with the byte of
the pattern at which the tributary starts again. The testbench takes the first word from that byte
as the tributary's new word 0, and fails a tributary that never starts again.

``workload`` now runs into OPU4 multiframe 2 (159,365 cycles against about 96,500 before). After its
throughput window, in multiframe 1 of slice 0, it writes TS 10, 26, 42, 58 and 74 again with their own
entries, two cycles apart. Each of them is in a different word of a round in either row alignment, so
whatever the latency of the configuration path, one of the five requests is at the slice port in the
cycle of a byte of its TS. In the same way it gives up the FIFOs of TS 1 to 5 (entries written as unused),
moves TS 12, 28, 44, 60 and 76 to those FIFOs of another residue and commits. All ten tributaries
start again at the start of multiframe 2.

The first mutant check after the fix (commit 5f72523) passed, but with a survivor in the new logic::

    PASS  mutants      2 of 2 items passed, 900 s
            note: survivor 94 (control): rtl/bank_writer.sv:292: writer.held_in_slot[12] inverted in
            'held_in_group[GROUP] && held_in_slot[SLOT]', in the logic of reader.fifo_ready_next

No clear was held while the reader looked up another FIFO of the same group. ``workload`` therefore
also has TS 1, which no longer carries data, write 480 direct entries naming FIFOs 80 to 127, which
clear no FIFO, two cycles apart with the group of each clear in turn, in three runs of 160 at
different cycle parities (commit b6bbdbd). With the survivor written by hand into a copy of the RTL
the run fails at cycle 84,037 (``tributary 63 word 73 read with a delay of 245, a period after its
commit``) and then on the bytes that the delayed FIFOs drop, and with the RTL as it is it passes. The late change's case S6 (bench patch) writes TS 3, 19,
35, 51 and 67 of slice 3 again in multiframe 2, while they receive ODU-AIS, and they carry their own
data again from multiframe 3.

Results
-------

The runs before the fix used a Verilator build of the bench with the flags of sign-off's bench check,
outside sign-off, on the tree of commit 5f72523 with the bank writer of commit 7d2cdee::

    workload     MISMATCH cycle 154194 egress words: lane 0 slot 2 period 1928: got
                 1617ffc7af875c770f273ea68ff4d034, expected tributary 41 word 74 = ...
                 MISMATCH cycle 154201 egress words: lane 2 slot 9 period 1928: got
                 29c6ae977f580f27dff78fd73f046f47, expected tributary 11 word 79 = ...
                 MISMATCH cycle 155741 stream progress: tributary 41 never started again after its fifo clear
    late_change  MISMATCH cycle 231188 egress words: lane 3 slot 36 period 2890: got
                 ff373014f8e78ea65e716c58bd81edf5, expected tributary 786 word 2 = ffff...

Tributary 41 is TS 42 of slice 0 (same FIFO), 11 is TS 12 (moved) and 786 is TS 19 of slice 3 (in
ODU-AIS). Each first word is one stale byte (0x16, 0x29 and the ODU-AIS byte 0xFF) followed by the
first 15 bytes of the new stream, whose first word is 17ffc7af..., c6ae977f... and 373014f8...

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Before the fix
     - After the fix
   * - ``workload``
     - fails, 38 egress words and 2 tributaries by its stop at 40 mismatches
     - passes, 10 tributaries started again, 282,553 words checked
   * - ``odu2_errors``
     - not run
     - passes
   * - ``workload`` with survivor 94 by hand, fixed RTL
     - passes with the case of commit 5f72523
     - fails with the case of commit b6bbdbd, 40 mismatches
   * - ``late_change`` (patched tree)
     - fails, 40 egress words of tributary 786
     - passes, 5 tributaries started again, 781,940 words checked

Function checks
---------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 2`` on commit b6bbdbd,
and ``make eco-bench SIGNOFF_JOBS=1`` on the same commit, beside the layout build:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Configuration
     - Result
   * - ``demux_slice``
     - design, bench, coverage and mutants pass. Lines 100%, branches 99.35%, mutants 28 of 30 and 20
       of 20 (survivors 11 and 26, the bank write enable and ``source_row[0]`` that the mutant proofs
       cover). The runs take 25.3 s, ``workload`` 159,365 cycles and ``odu2_errors`` 103,952.
   * - ``dmx_top``
     - design, bench, coverage and mutants pass. Lines 99.35%, branches 98.34%, mutants 28 of 30 and 20
       of 20 (survivors the station request gate's test enable and the port reset's first stage, as
       before). The runs take 30.2 s.
   * - ``demux_slice_eco``
     - design, bench, coverage and mutants pass. Lines 100%, branches 99.40%, mutants 29 of 30 and 20
       of 20 (survivor the bank write enable). The three runs take 66.4 s, ``late_change`` 321,719
       cycles.
   * - ``dmx_top_eco``
     - had not finished when this record was written (design passed)

Not checked
-----------

No test writes a nested entry of a running or alarmed nested ODU0, which the fix covers in the same
way but the model does not follow. The size of the change has not been measured by synthesis.
