Mutant survivors answered by the testbench
==========================================

The mutant draws of all three levels (``signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants``) left survivors on the bench of commit 59a84a1. Each was rebuilt
alone and traced to a gap in the stimulus or the checks, and the bench and the case generator were
extended. The RTL did not change.

Results
-------

=================  ======================  ======================
Level              Before (all, control)   After (all, control)
=================  ======================  ======================
``slot_switch``    29/30, 17/20            30/30, 20/20
``demux_slice``    26/30, 16/20            28/30, 20/20
``dmx_top``        28/30, 16/20            30/30, 20/20
=================  ======================  ======================

Line and branch coverage after the change: top 99.1% and 97.8%, slice 100% and 99.2%, switch 97.3%
and 95.9%. The two bench runs take 102 s at the top, 110 s and 113 s in the partitions' draws,
against 119 s before, and still miss the aim of 40 s.

Changes
-------

- Cm above P: the stimulus takes a Cm above P as P at both levels, level-1 Cm of 16,383 and 15,201
  are sent, and the model's starting byte count of a tributary now uses the lesser of Cm and P. The
  model had over-counted there.
- Alignment and nesting: ODU2 frames start at different bytes of the 8-byte entities with odd pair
  alignments in both contexts, both contexts carry nested data on every slice, OPU2 TS 7 and 8 of
  slice 0 context 0 get distinct nested Cm, and TS 36 is a member of rank 6.
- Errors: a FAS error can go in any of the six FAS columns, the frame-loss case clears the fifth FAS
  byte, and FIFO 76 of slice 1 is left unread until it overflows.
- Ingress gaps on every slice (one cycle in 61, 71, 79 and 64).
- Reads: the last JC and CRC-8 count of every tributary slot of every slice (640 reads), and map
  rows 80, 81, 97, 113, 121, 125, 126 and 127 in both maps after the in-traffic reset and after the
  first commit. A slot-table entry is written again in mid-traffic, and the run ends with a commit that
  removes every connection.
- Egress calendar phase: every calendar start after a reset is checked at calendar count 14, and
  after a reset in mid-traffic the ready, valid and calendar start outputs are checked from the first
  or second edge.
- Time: only the slot tables are written before multiframe 0 (the lead-in fell from 3,200 to 1,100
  words), and the workload window is 60 calendar periods instead of 100.

Survivors left
--------------

Two slice mutants survive, both judged equivalent by reasoning, not by proof:

- An SRAM write enable of bank 0 of group 3 stuck at 1. The extra writes fall on the row being read,
  which read-before-write returns correctly, and that row is written again with all eight pieces of the
  next word before it can be read.
- ``source_row[0]`` inverted in the wrap branch of bank 4 of group 0 (bank_writer.sv line 273). The
  branch needs piece 4 pending after pieces 5 to 7 have completed, at least 30 cycles, and the bank
  schedule writes every pending piece within 27 cycles.

Seen to fail
------------

A scratch copy of the bench with the calendar phase expected at 15 gave 40 mismatches, one that
checked egress one edge too early in reset gave 4, and one without the Cm clamp mismatched tributary
282. The new expected values were each failed by the mutants that they answer. The earlier start of
the ready and valid checks in reset was not run against a bad input.

Not checked
-----------

Nested data beyond OPU2 TS 7 and 8, data after a bad CRC-8 in multiframe 1 (it needs a third
multiframe), and the netlist simulations (gatesim).
