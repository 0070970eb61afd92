f08: the alarm history over multiframes without a JC
====================================================

In the late change's inserters each TS kept one bit, ``failed``, which a JC of the TS set or cleared
and which held otherwise. It therefore held the last JC received, not the JC of the current
multiframe. At each multiframe start ``failed_before`` took ``failed``, and the alarm started on
both. A multiframe that brings no JC of the TS repeated the failure before it, so one failed JC
started ODU-AIS. Two cases show it:

- Direct: the JC of TS 80 (frame 79) fails in one OPU4 multiframe, and in the next a realign at row
  2, word 71 of frame 46 starts a new multiframe before frame 79. The next multiframe's JCs are all
  good. TS 80 received ODU-AIS from that multiframe's start.
- Nested, at ten contexts: context 8's ODU2 has the JC of OPU2 TS 3 failing at MFAS 106, and a bad
  FAS (second byte 0x76) at MFAS 113 and 114, so the context leaves frame at the FAS of frame 114,
  which carries TS 3's next JC, and finds it again at frame 115. From the multiframe start at MFAS
  120 its FIFO received ODU-AIS and bit 15 of 0x0682 was set.

The specification asks for two failed multiframes in a row, and a multiframe without a JC holds no
failed JC. The reference model had the same rule as the RTL, so the top's bench could not see it,
and no test followed a failed JC with a multiframe that lacks the tributary's next one.

Fix
---

At a multiframe start ``failed`` now takes the new alarm, ``failed && failed_before``, instead of
holding. Out of alarm a multiframe without a JC then counts as no failure, and in alarm it counts as
failed, so the alarm runs on until a good JC arrives. With a JC in every multiframe nothing changes.
The model takes no result for a multiframe without a JC, which keeps the alarm and counts as no
failure, and ``python3 -m model.cases`` writes all four case files byte for byte as before.

Two other forms were tried. A fourth bit per TS, set by a JC and cleared at each multiframe start,
gives the same alarm in every sequence of JCs, starts and clears (13 reachable states of both forms
run side by side, the alarm equal in each), and its bench passes as well, but it costs more than
the size limit leaves. Clearing ``failed`` at every multiframe start, without the alarm, ends an
alarm whose JC is missing, which the bench below fails.

The change's modules, synthesized alone by ``flow/scripts/eco_synth.tcl`` and counted without ABC's
buffers:

.. list-table::
   :header-rows: 1

   * - Module
     - Before
     - Fourth bit
     - Fix
   * - direct inserter with its generator
     - 2,028 cells, 364 flops
     - 2,418 cells, 444 flops
     - 2,155 cells, 364 flops
   * - each context's inserter with its generator
     - 477 cells, 82 flops
     - 519 cells, 90 flops
     - 486 cells, 82 flops
   * - alarm register
     - 423 cells, 112 flops
     -
     - 423 cells, 112 flops

Size
----

``make synth-demux_slice`` (2 min 35 s to 2 min 44 s each) and ``signoff run CONFIG --only
lock,design,size`` on the frozen tree, on the patched tree before the fix and on the patched tree
with it, all with the same tools:

.. list-table::
   :header-rows: 1

   * - Slice
     - Cells by the size check
     - Added
     - Synthesis report
     - Bank writer
   * - frozen
     - 71,835
     -
     - 79,039
     - 40,014
   * - changed, before the fix
     - 75,402
     - 3,567, 4.97%
     - 82,967
     - 40,064
   * - changed, with the fix
     - 75,415
     - 3,580, 4.98%
     - 82,991
     - 39,926

The limit of 5% is 3,591 cells, so the change stands 11 cells within it. In the synthesis report the
inserters grew by 162 cells (direct 2,011 to 2,153, both contexts 486 to 506), and the bank writer,
whose RTL did not change, came out 138 cells smaller. The bank writer varies by that much from one
synthesis to the next, so the margin is within that spread. Run r35 counted 75,221 and 71,873 with
the RTL and tools of that time, and the figures here replace them in the documents.

Test
----

The ten-context bench (``demux_slice_contexts_tb``) now drives four ODU2s and two direct ODU0s. The
two new ODU2s start at MFAS 103, so their OPU2 multiframes start at MFAS 104, 112 and 120. Context
8 is the nested case above. In context 5 the JC of OPU2 TS 8 fails at MFAS 103 and 111, so it is in
alarm from MFAS 112, and a bad FAS at MFAS 118 and 119 loses the frame over its next JC. Direct TS
60 fails in OPU4 multiframes 0 and 1, TS 80 in multiframe 1, and multiframe 2 ends with the realign
of the direct case. The bench reads the alarm bits in OPU4 multiframe 2, in multiframe 3 after the
realign, and in OPU2 multiframe 120. TS 80 and TS 3 of context 8 must read 0, and TS 60 and TS 8 of
context 5 must read 1 on two reads in a row, since a read clears a bit once its alarm has ended.

``signoff run signoff/demux_slice_contexts_eco.toml --only lock,design,bench -j 2``::

    before  FAIL  bench  0 of 1 items passed, 60 s
            MISMATCH cycle 197862: read of 0702 answered 00020000 (error 0), expected bit 17 0
            MISMATCH cycle 243345: read of 0682 answered 00008000 (error 0), expected bit 15 0
            MISMATCH cycle 243355: read of 0682 answered 00008000 (error 0), expected bit 15 0
    after   PASS  bench  4 of 4 items passed, 52 s
            reads checked 27
            figures: bench_cycles=2.4356e+05

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Read
     - Before the fix
     - Clearing at every start
     - Fix
   * - 0x0702 bit 17, TS 80, after the realign
     - 1
     - 0
     - 0
   * - 0x0701 bit 28, TS 60, twice after the realign
     - 1, 1
     - 1, 0
     - 1, 1
   * - 0x0682 bit 15, context 8 OPU2 TS 3, twice from MFAS 120
     - 1, 1
     - 0, 0
     - 0, 0
   * - 0x066F bit 15, context 5 OPU2 TS 8, twice from MFAS 120
     - 1, 1
     - 1, 0
     - 1, 1
   * - mismatches of the 27 reads
     - 3
     - 2
     - 0

The run takes 243,560 cycles and 9 s of simulation, against 166,572 cycles and 16 reads before.

Function checks
---------------

In ``build/eco/tree`` at commit e576520, ``signoff run CONFIG --only lock,design,bench -j 2``, one
configuration at a time. The lock check has nothing to compare in the patched copy, which has no
locked limits beside it, and is not applicable there.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Configuration
     - Result
     - Time
   * - ``demux_slice_contexts_eco``
     - design 14 of 14, bench 4 of 4, 27 reads, 243,560 cycles
     - 78 s
   * - ``demux_slice_eco``
     - design 14 of 14, bench 6 of 6 (runs 93 s together); ``late_change`` at 321,718 cycles with
       152 reads and 60,036 ODU-AIS words checked
     - 161 s
   * - ``dmx_top_eco``
     - design 14 of 14, bench 7 of 7 (runs 114 s together)
     - 175 s

``make eco-bench SIGNOFF_JOBS=2`` then passed in 75.7 minutes, beside the slice's route on the same
machine, which slowed the bench checks (392 s at the slice, 685 s at the top):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - coverage, slice
     - lines 100% (867 of 867), branches 99.40% (330 of 332)
   * - mutants, slice
     - 29 of 30 and 20 of 20 in control, 1,705 s; the survivor is the frozen design's bank write
       enable, as in e02
   * - coverage, top
     - lines 99.40% (1,325 of 1,333), branches 98.43% (501 of 509)
   * - mutants, top
     - 28 of 30 and 20 of 20 in control, 2,706 s; the survivors are the frozen design's (a station's
       clock gate scan enable and the port reset synchronizer's first stage). The draw put two
       mutants on the history registers, the direct ``failed_before`` stuck at 1 and the nested
       alarm's load term stuck at 0, and ``late_change`` caught both
   * - ten contexts
     - design and bench pass, 81 s

No mutant fell on the new term of ``failed``.

Not checked
-----------

The model's direct receiver takes every multiframe as whole, so no case of the top's bench has a
realign, and the direct half of the fix is judged only by the ten-context bench, which reads alarm
bits and does not check egress words. Coverage and mutants of the ten-context configuration were
not run. The ECO has not run on this form of the change, so its cells on the database and its
timing are not known.
