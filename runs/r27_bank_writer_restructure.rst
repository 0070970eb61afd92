The slice's bank writer restructured for size and wire
======================================================

The slice was 72,303 cells by sign-off's size check against its bar of 72,000 at commit 98fd0fb
(r26), and its router left 62,511 and 74,298 violations after two rounds (r25, r26). The bank
writer is about 40,000 of those cells and most of the slice's wire, since the lane bytes fan out
to all 80 FIFOs and each bank selects its piece from the 20 FIFOs of its group. The runs below were
made in a checkout of their own, with synthesis alone at one thread and the sign-off checks at 3 or
4 jobs, beside other runs on the machine.

Pieces assembled in their pending slots
---------------------------------------

The FIFOs lose their partial byte register (80 x 8 flops). The first byte of piece k goes straight
into the high half of pending slot k mod 4 and the second into its low half, which needs slot k mod
4 to be free when the first byte comes. The bank input register holds the 16-bit piece, and the
check bits are formed between it and the macro (32 x 5 flops fewer). The bank-schedule analysis of
the reference model (``python3 -m model.banks``) now also gives the least number of cycles from the
write of a pending piece to the first byte of the piece that reuses its slot:

=======  ===============  =========  ===============  ==================
Cm       Start phases     Pending    Wait (cycles)    Slot free (cycles)
=======  ===============  =========  ===============  ==================
14528    all four         3          27               8
15200    all four         3          27               8
15199    all four         3          27               8
14000    all four         3          27               8
7600     all four         2          27               43
3000     all four         1          27               148
=======  ===============  =========  ===============  ==================

The bound is 7 x 5 - 27 = 8 cycles, and every case meets it exactly at the rates with a byte in
every round. With the bound set to 9 the analysis ends ``beyond the bounds`` and exits with 1. The
RTL asserts the same condition. A bench of the bank writer alone, not kept, fed FIFO 0 a byte every
2, 3, 4 and 5 cycles: the slot assertion failed from cycle 111 at a spacing of 2, ahead of the
pending assertion, and neither failed at 3 to 5.

``signoff run signoff/demux_slice.toml --only lock,design,bench -j 4`` and the same for
``signoff/dmx_top.toml`` passed, with ingress 1.0, switch 4.0 and valid 3.7992 words per cycle and
93,235 cycles in the workload. ``--only mutants,coverage -j 3`` passed:

=====================  ================================
Check                  slice
=====================  ================================
line coverage          100% (704 of 704)
branch coverage        99.283% (277 of 279)
mutants, all           28 of 30
mutants, control       20 of 20
=====================  ================================

The survivors are bank 0 of group 3's SRAM write enable stuck at 1, listed before, and bit 0 of
``source_row`` inverted in the row of the previous word at bank 4 of group 0. That row is taken
only when piece 4 is still pending after the FIFO has started its next word, which needs a wait of
more than 30 cycles against the bound of 27, so no legal stream reaches it (argued, not proved).

``make synth-demux_slice``:

==============================  ============================  ============================
Figure                          98fd0fb (r26)                 pieces in the pending slots
==============================  ============================  ============================
cells, synthesis report         79,415                        77,801
cells, size check               72,303                        70,895 (bar 72,000)
flops, synthesis report         19,358                        18,558
bank writer, synthesis report   40,287 cells                  38,297 cells, 7,242 flops
==============================  ============================  ============================

``signoff run signoff/demux_slice.toml --only size`` then passes on its count, and its pending row
was removed.
