Formal proofs of the mutant survivors, closed
=============================================

Run r32 left the slice's two survivors of the mutant check open. The proof of bank 0 of group 3's
write enable stuck at 1 ran 20 minutes of PDR without a result and assumed the specification's byte
spacing, which nothing checked, and ``source_row[0]`` inverted in the wrap branch of bank 4 of group
0 had no proof. This run proves both equivalent, adds an RTL assertion for the spacing, and runs the
top's two proofs again on the present RTL. The design did not change. Every time below is from
``make -k -j 3 mutant-proofs`` on commit 851c945, three proofs side by side, and every bad
task was run on its own.

Proofs that no longer ran
-------------------------

Three of the six proofs of r32 failed at the present RTL before any other work. ``calendar_residue``
and ``egress_reads`` stopped at elaboration, since the slice's configuration now gives two shadow
start entries and the bank writer gives each FIFO's ready state of the next cycle::

    ERROR: Module `slice_config' referenced in module `calendar_residue_check' in cell `configuration' does not have a port named 'shadow_first_fifo'.
    ERROR: Module `egress_reader' referenced in module `egress_reads_check' in cell `masked_reader' does not have a port named 'fifo_ready'.

Their checks follow the new ports, and the request check of ``egress_reads`` takes the ready bit and
read row that the bank writer gave in the lookup cycle. It also shows now that two requests of one
group never come in consecutive cycles and that no request follows a reset cycle, which the new
bank write enable proof takes in place of the reader.

``slice_request_fields``, half of the top's request gate proof, failed at step 2 on
``fifo_clear_index``. Since the slice registers one clear index from the request data in every
cycle, the masked copy's index differs outside request cycles. The bank writer reads the index only
with ``fifo_clear``, at its clear register and at the reader's ready mask, so the check now compares
it in clear cycles alone.

Bank 0 of group 3, write enable stuck at 1
------------------------------------------

The mutant writes the bank at every read, after the read-before-write port has returned the row,
so the row read holds other data afterwards. The new proof needs no byte spacing. It has two steps
in one script. Equivalence induction (``equiv_make``, ``equiv_simple``, ``equiv_induct``) shows that
every pin of the bank writer and its banks except the mutated write pin is equal in the two copies.
The check then tracks one row of the bank, chosen freely, with a flag that is set when both copies
write it and cleared when only the mutant does, and asserts that every access without the write
flag finds the flag set. In the design the bank of group 3 is enabled without its write flag only
for a read request of the group, whose data the reader takes, and ``egress_reads`` shows that the
reader's outputs depend on a group's bank data only then.

Requests are formed as ``egress_reads`` proves them, so the reader and the calendar drop out of the
cone. PDR did not decide this property in any form tried. A miter of the two whole copies timed out
at 30 minutes, with and without ``scorr`` first, and after the equivalence step PDR on the single
copy was stopped without a result after 19 minutes with the reader in the cone, 20 minutes with the
tracked row fixed at 0, and 23 minutes with the requests formed as above (a form that still let a
request follow a reset cycle). The proof closed as 2-induction once the check stated what the
property needs of every FIFO of group 3: its rows in use (read row, fill row, committed and finished
words), that a tracked row holding a word whose piece 0 is written is equal, that a row being read
holds no such word, that each write cycle counter is one-hot, and that the lookup of the cycle
before named a FIFO with a committed word. These invariants are asserted and proved with the
property, so none of them is assumed. The check assumes the bank writer's own assertions, that no
fourth pending slot fills and that no first byte meets its slot still pending, which every bench run
checks.

``source_row[0]`` inverted
--------------------------

The wrap branch writes a piece of bank 4 to the previous row, which happens only when piece 4 of a
FIFO is still pending once its word is done. The mutant then writes row 3 of the FIFO, which for
slot index m of 18 or less is row 0 of FIFO n + 4. A bounded check on the bank writer found that
state in 65 cycles with two TS on one FIFO while both of the bank writer's assertions held, so the
survivor depends on the byte spacing and not on those assertions.

The spacing is now an assertion in the bank writer: bytes of one FIFO arrive at least five cycles
apart, counting again from each FIFO clear. Both bench runs pass with it, and so do the three runs
of the late change's patched copy (workload, odu2_errors and late_change). A trial case, not
committed, that puts TS 25 and TS 40 of slice 0 on FIFO 8 fails on it::

    [73108000] %Error: bank_writer.sv:418: Assertion failed in dmx_top_tb.dut.u_slice0.writer.g_spacing[8]: 'assert' failed.

Before the assertion the same case stopped 25 ns later at the bank writer's pending overflow
assertion. The bank writer elaborates to the same 18,564 cells with assertions ignored, as
synthesis reads it.

Two proofs then close the survivor. ``piece_timing`` shows by PDR, with the spacing assumed for the
FIFOs of group 0 in the assertion's terms and the group read in each cycle from the egress reader,
that no piece 4 is pending once its word is done. ``source_row`` shows every other pin equal by
equivalence induction, and with that lemma assumed, that bank 4's address is equal in the two
copies whenever the bank is enabled. Without the lemma the same check finds the mutant at step 19.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - Survivor
     - Proof and method
     - Result (time)
     - Bad input and its result
   * - Bank 0 of group 3, write enable stuck at 1 (slice)
     - ``bank_write_enable``: equivalence induction, then 2-induction with invariants
     - PASS (2.6 min)
     - write pin stuck at 0: FAIL, step 6. Enable stuck at 1: the pin comparison fails.
   * -
     - ``egress_reads``: PDR
     - PASS (34 s)
     - ``code_valid`` stuck at 1: FAIL, step 2
   * -
     - ``calendar_residue``: PDR
     - PASS (3 s)
     - ``reject`` stuck at 0: FAIL, step 3
   * - ``source_row[0]`` inverted in the wrap branch of bank 4 of group 0 (slice)
     - ``piece_timing``: PDR
     - PASS (20.4 min, 13.9 min alone)
     - bytes four cycles apart: FAIL, step 80 (7.0 min)
   * -
     - ``source_row``: equivalence induction, then scorr and PDR
     - PASS (1.1 min)
     - row multiplexer held on the wrap branch: FAIL, step 14. Enable stuck at 1: the pin
       comparison fails.
   * - First stage of the port reset synchronizer never reset (top)
     - ``port_reset``: PDR
     - PASS (2.5 min)
     - second stage never reset: FAIL, step 7
   * - Test enable of slice 3's station request gate stuck at 1 (top)
     - ``station_request_gate``: PDR
     - PASS (1 s)
     - gate enable stuck at 0: FAIL, step 3
   * -
     - ``slice_request_fields``: scorr and PDR
     - PASS (3.1 min), FAIL at step 2 before the clear index change
     - configuration write without ``request_valid``: FAIL, step 3

``make -k -j 3 mutant-proofs`` passes 8 of 8 in 20.5 minutes. In r32 it passed 5 of 6, and on the
present RTL before this run only the top's two passed, while three failed as above and the old bank
write enable proof was not run again.

Sign-off's function checks with the assertion
---------------------------------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 3`` on commit 851c945
passes at both levels. The lock is not applicable in the worktree, which has no lock folder beside
it. The draws leave the four survivors of r32, the slice's second at the line that the assertion's
declarations moved::

    note: survivor 11 (all): rtl/sram_64x21.sv:10: writer.g_group[3].g_bank[0].bank_write stuck at 1 at pin we_in of writer.g_group[3].g_bank[0].bank.memory
    note: survivor 26 (all): rtl/bank_writer.sv:328: writer.g_group[0].g_bank[4].source_row[0] inverted in 'source_row - 2'd1', in the logic of writer.g_group[0].g_bank[4].write_row (Yosys's $sub, pin A, bit 0 of 2)
    note: survivor 16 (all): rtl/clock_gate.sv:8: g_partition[0].u_station.u_request_gate.scan_en stuck at 1 at pin SE of g_partition[3].u_station.u_request_gate.gate
    note: survivor 23 (all): rtl/reset_synchronizer.sv:12: u_port_reset.first_stage is never reset

===============  ======  ========  ======================  ============
Level            Lines   Branches  Mutants (all, control)  Bench
===============  ======  ========  ======================  ============
``demux_slice``  100%    99.35%    28/30, 20/20            5 of 5 items
``dmx_top``      99.34%  98.34%    28/30, 20/20            5 of 5 items
===============  ======  ========  ======================  ============

What rests on checks other than a proof
---------------------------------------

The bank write enable proof assumes the bank writer's pending-slot assertions, and ``piece_timing``
assumes the spacing assertion. Both hold in every bench run, which is a check of the bench's
streams, not a proof for every stream. The slice's streams were not proved to meet the spacing from
the front's logic. The egress reader's proofs assume ``calendar_sync`` once in 80 cycles after the
first, as the slice's port requires, and the top proofs keep ``scan_en`` and ``test_mode`` static,
as in r32.

Two tributaries on one FIFO break the spacing. The interface document gives that case's outcome as
both tributaries corrupted, but the mutant can also write into the row of FIFO n + 4, another
tributary. No bench test can show this while the bank writer's assertions stop a simulation of the
case, so the survivor is equivalent on every stream with the specification's spacing and not
otherwise. The slice's third survivor of r33, an inverted data position in the syndrome compare,
does not appear in this draw, was not worked on here and stays argued.
