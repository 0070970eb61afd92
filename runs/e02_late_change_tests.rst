e02: the late change's case S6 covers the end of an alarm
==========================================================

Run r35 left three gaps in the late change's case S6. A slice mutant on the lane residue multiplexer
survived, the nested alarm bit's clear by a read was never tested, since every nested alarm ended
with the reset, and no tributary left an alarm after a good JC, since the testbench could not check a
tributary's own data after its ODU-AIS. The design patch is not changed. The expected values come from
the reference model, which already follows the specification's section Late change: an alarm ends at
the multiframe start after a good JC, the tributary's own data follows from there if its Cm is valid,
and a read returns an ended alarm's bit once and then clears it.

Fix
---

The bench patch changes the model's case builder and the testbench. The builder now accepts a FIFO
stream of data, ODU-AIS and data again, each part optional, and hands the testbench a third
tributary record (type 0x04) with the FIFO byte at which the own data resumes and its byte of the
tributary's pattern. The testbench compares those bytes against the pattern and times the direct
words after an alarm as it times any other direct word.

S6 now runs over five OPU4 multiframes, ends with its reset in multiframe 4 and has 321,719 cycles
against 271,719. In each of the three alarm words of slice 0, and in words 0x0701 and 0x0702 of slice
2, a direct alarm ends after a good JC (TS 46 and 78 at multiframe 3, TS 20, whose Cm is 15,000, at
multiframe 4), and the word is read twice, so the ended bits read 1 and then 0 beside bits still in
alarm. In slices 0, 1 and 3 the nested ODU0s of each context that have a good JC in nested multiframe
3 leave the alarm at nested multiframe 4, and their status words read bit 15 as 1 and then 0. In
slice 2 the ingress gaps put nested multiframe 4 after the end of the run, so its nested alarms all
stay. Every ring of slice 0 has a TS in alarm.

The last point followed from the first ``make eco-bench`` at commit c53f08b, whose case put TS 46, 62
and 78 of slice 0 on ring 13 in alarm, as r35 proposed. The slice's mutant check still left the
residue mutant::

    PASS  mutants      2 of 2 items passed, 715 s
            note: survivor 8 (all): rtl/ais_inserter.sv:130: front.inserter.ring_residue[26] inverted
            in 'word_odd ? ring_residue[lane^8] : ring_residue[lane]', in the logic of
            front.inserter.residue_next (Yosys's $mux, pin B, bit 0 of 2)

In the mutated netlist the inverted bit enters the multiplexer of lane 10, whose odd-row arm takes
ring 2. Yosys counts the unpacked array's bits from its last element, so bit 26 is bit 0 of ring 2
and not of ring 13. Commit 3b97809 therefore puts a TS in alarm on every ring of slice 0 (TS 2, 5,
8, 10, 12, 15, 22, 35, 39 and 43 added), so no choice of ring leaves this multiplexer out.

Checks on bad inputs
--------------------

Each mutant below was written by hand into a copy of the patched tree, with only the ``late_change``
run in the design file, and run with ``signoff run signoff/demux_slice_eco.toml --only design,bench
-j 2``. No mutant was committed. "Before" is the case of commit 3376c1d, except for the ring 2 mutant,
whose "before" is the case of commit c53f08b.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Mutant
     - Before
     - S6 now
   * - ring 13 residue bit 0 inverted on the odd-row arm (lane 5)
     - pass
     - fail, the bank writer's busy-slot assertion; without the assertions, as the mutant check runs,
       egress mismatch at cycle 154,728 (40 words)
   * - ring 2 residue bit 0 inverted on the odd-row arm (lane 10), without the assertions
     - pass
     - fail, egress mismatch at cycle 154,791, lane 2 slot 39, ``...5dffffff`` against
       ``...5d012dc8``
   * - alarm word 0x0701 never cleared by a read
     - pass
     - fail, read 63 answered 40004200, expected 40000200
   * - alarm word 0x0702 never cleared by a read
     - pass
     - fail, read 64 answered 00028000, expected 00020000
   * - nested bit 1 not held after its alarm, '!answer_nested[n]' stuck at 0 (r35's survivor)
     - pass
     - fail, read 101 answered 00007b40, expected 0000fb40
   * - nested bit 1 never cleared by a read
     - pass
     - fail, read 103 answered 0000fb40, expected 00007b40
   * - direct alarm kept after a good JC
     - pass
     - fail, egress mismatch at cycle 231,142, all ones where tributary 77 word 908 was expected
   * - nested alarm kept after a good nested JC
     - pass
     - fail, egress mismatch at cycle 318,275, all ones where tributary 412 word 948 was expected

The case on the frozen RTL, with the bench patch alone applied to another copy (``signoff run
signoff/demux_slice.toml --only design,bench -j 3``), still fails at its first alarm read::

    FAIL  bench        5 of 6 items passed, 72 s
            fail run/test=late_change: BENCH FAIL, after: MISMATCH cycle 157385 configuration
            responses: read 22 answered 00000000, expected 00285a93 (mask ffffffff)
    CHECK configuration responses        61 checked   12 failed
    CHECK egress words               444150 checked   28 failed

Results
-------

``make eco-bench SIGNOFF_JOBS=4`` at commit 3b97809 took 31 min 35 s, at a machine load of about 14::

    demux_slice_eco
    PASS  bench        6 of 6 items passed, 137 s
            note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 650 s
            note: survivor 15 (all): rtl/sram_64x21.sv:10: writer.g_group[3].g_bank[0].bank_write
            stuck at 1 at pin we_in of writer.g_group[3].g_bank[0].bank.memory
    dmx_top_eco
    PASS  bench        6 of 6 items passed, 140 s
            note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 1211 s
            note: survivor 20 (all): rtl/clock_gate.sv:8: g_partition[0].u_station.u_request_gate.scan_en
            stuck at 1 at pin SE of g_partition[3].u_station.u_request_gate.gate
            note: survivor 27 (all): rtl/reset_synchronizer.sv:12: u_port_reset.first_stage is never reset

    late_change: egress words checked 791013, of nested ODU0s 85156, of ODU-AIS 60030, of data after
    ODU-AIS 4681; configuration reads 152; direct words timed 661041

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (r35, commit 3376c1d)
     - After (commit 3b97809)
   * - slice mutants caught
     - 27 of 30, 20 of 20 in control
     - 29 of 30, 20 of 20 in control
   * - slice survivors
     - ring residue bit, nested bit 1's hold, bank write enable
     - bank write enable
   * - slice coverage, lines and branches
     - 100% (848 of 848), 99.39% (324 of 326)
     - 100% (848 of 848), 99.39% (324 of 326)
   * - top mutants caught
     - 28 of 30, 20 of 20 in control
     - 28 of 30, 20 of 20 in control
   * - top coverage, lines and branches
     - 99.39% (1,298 of 1,306), 98.40% (493 of 501)
     - 99.39% (1,301 of 1,309), 98.40% (493 of 501)
   * - S6 cycles
     - 271,719
     - 321,719
   * - S6 words checked, ODU-AIS, data after ODU-AIS
     - 623,600, 17,630, none
     - 791,013, 60,030, 4,681
   * - S6 configuration reads
     - 111
     - 152
   * - bench runs together, slice and top
     - 68 s and 77 s (r35); 67 s at the slice in this run's tree before the change
     - 71 s and 71 s
   * - S6 run alone, slice
     - 36.3 s
     - 43.9 s

The run at commit c53f08b gave the same figures except the slice's mutants (28 of 30, with the ring
residue survivor) and 40,289 ODU-AIS words. The top counts three lines more than in r35, 1,309
against 1,306, since rtl/switch_config.sv changed after r35 (the switch's request decode, run r34)
and the design patch did not. The bench times depend on the machine's
load and were measured at loads of about 3 to 14.

Open
----

The slice's remaining survivor is the frozen design's bank write enable, argued and not proved in
r33. The top's two survivors are the frozen design's, proved equivalent in r32. The bench's runs take
more than sign-off's 40 s, as before. S6 does not write a nested entry during insertion, and slice
2's nested alarms do not end before the reset. Gate-level simulation of the changed design did not
run.
