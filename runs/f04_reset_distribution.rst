Reset depths of the top and the partitions
==========================================

After a reset of one cycle, or a pulse at ``rst_n`` shorter than a clock period, the top passed on
a read response and egress words from before the reset, and after a long reset a slice lost a
``multiframe_start`` in the top's first two cycles. The top's own reset users (ingress and egress
stations, the valid flops of the partition stations, the calendar generator and the configuration
decoder) took the synchronized reset directly. The slices' logic took it three flops later (the
stage shared by the slices, the station's reset flop and the slice's ``slice_rst_n``), and the
switch's logic two flops later (its station and its region copies). After a short pulse the
synchronizer holds the reset across only two rising edges, so the top ran again before any
partition had entered reset and its stations sampled the partitions' outputs from before it. After
a long reset the ingress stations passed words two cycles before the slices' logic could take them.
The switch also left reset a cycle before the slices, against the specification, section Reset.

The top's own users now take ``top_rst_n``, the AND of the synchronized reset and the last of three
plain flops (``top_release``) that the synchronized reset clears. They enter reset at the first
rising edge after the pin falls, as before, and leave it on the fifth edge after the pin rises, with
the partitions' logic. The switch's station takes the shared stage as the slices' stations do, so
the switch's logic leaves reset on that edge too. The partitions are unchanged (commit 7fb4085).

Tests
-----

Run ``resets`` of the bench (case file ``tests/cases/resets.hex``) holds the new cases. Two 60 ps
pulses, a quarter period into the high phase and into the low phase, each come while all 320
tributaries carry data and every output slot is mapped, three cycles before an egress
``calendar_start``. After each, the bench judges the egress lanes under the empty connection table of
a reset and checks the first ``calendar_start`` at count 14 of the new calendar. A one-cycle reset
comes four cycles after a read header for slice 0 (address 0x0180) is taken, and no response may
follow until a read is taken after it. Two resets of 20 cycles restart the streams with
``multiframe_start`` in count 0 and in count 1 of the top's first calendar, where the bench takes
the top's first cycle from the rise of ``config_in_ready`` after the reset before. TS 0 to 3 of slice
0 carry a CRC-8 error in multiframe 0, and their CRC-8 counts, which reset clears, must read 1 after
frame 3.

Each case was also run alone, from cases of the same generator written for this record and not
kept, with the bench binaries that sign-off's bench check built on the frozen top (commit 7d2cdee)
and on the mended one.

===================================  ==================================================  ===========
Case                                 Frozen top                                          Mended top
===================================  ==================================================  ===========
60 ps pulse, high phase              valid words on all four lanes in the third cycle    pass
                                     after the pulse, where no slot is mapped,
                                     ``calendar_start`` at count 1, a period of 13
                                     cycles
60 ps pulse, low phase               the same                                            pass
one-cycle reset, read in flight      response 00000000 with no read outstanding          pass
``multiframe_start`` at count 0      CRC-8 counts of TS 0 to 3 read 0, expected 1        pass
``multiframe_start`` at count 1      CRC-8 counts of TS 0 to 3 read 0, expected 1        pass
run ``resets``                       BENCH FAIL, 20 mismatches (8 egress words, 4        BENCH PASS
                                     egress calendar, 8 configuration responses)
===================================  ==================================================  ===========

Sign-off's function checks of the mended top (``signoff run signoff/dmx_top.toml --only
lock,design,bench,coverage,mutants -j 3``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        6 of 6 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 1151 s
           note: survivor 16 (all): ... u_request_gate.scan_en stuck at 1 at pin SE of g_partition[3] ...
           note: survivor 23 (all): rtl/reset_synchronizer.sv:12: u_port_reset.first_stage is never reset

Lines 99.35% and branches 98.35%, mutants 28 of 30 and 20 of 20, with the two survivors that the
mutant proofs already show equivalent (runs r32, r39). No mutant of the draw fell in ``top_release``.
The four-state simulation (``make xprop``) passes, with 1,484 cycles judged. ``make
ci-synth-dmx_top`` synthesizes the top to 3,716 cells, with the three ``top_release`` flops as plain
flops, and its early check passes sdc, constrained and exceptions with the constraints unchanged. The
bench checks of ``demux_slice`` and ``slot_switch`` (``--only lock,design,bench``) pass.

Run ``resets`` takes 166,122 cycles and 15.6 to 16.8 s, most of it the two multiframes of alignment that
each pulse needs before data flows, so the three runs take about 36 s together against 19 s for the
two before (the bench check's time grew from 70 s to 83 s on a loaded machine).

Not run
-------

Coverage and mutants of ``demux_slice`` and ``slot_switch``, which read the top's RTL and bench,
and ``make eco-bench``. ``make eco-tree`` applies both late-change patches and writes the cases,
but the changed design's bench was not run. The partitions' benches do not include run ``resets``.
