Specification
=============

Cuitzeo-DMX is the ODU4 demultiplexer and ODU0 slot switch of the OTN switch chip, which holds three
of these subsystems, one for every four OTU4 lines. Four aligned ODU4 streams enter the subsystem.
Each demultiplexer slice separates its ODU4 into ODU0 tributaries, including the eight ODU0s of an
ODU2 carried in eight tributary slots, and keeps every tributary in its own FIFO. The slot switch
moves the 4 x 80 ODU0 slots onto four fabric lanes. The design is built in ASAP7 and runs at 1.0625
GHz (941 ps).

The governing text is ITU-T G.709, Interfaces for the optical transport network, clause 19 and Annex
D for the multiplexing structure and the generic mapping procedure (GMP). This specification types
in every figure that verification needs.

Levels
------

The subsystem is hardened in two levels. The slice and the switch are partitions, and the top
instantiates them with no parameter override.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Memories
   * - Partition A
     - ``demux_slice``
     - 4 times
     - 32 ``fakeram7_64x21`` (FIFO banks)
   * - Partition B
     - ``slot_switch``
     - once
     - 18 ``fakeram7_128x64`` (16 page, 2 map)
   * - Top
     - ``dmx_top``
     - once
     - none of its own

As placed, the subsystem holds 128 macros of 64x21 and 18 of 128x64. The sizing parameter is
``NESTED_CONTEXTS`` of ``demux_slice``, the number of ODU2s that one slice can demultiplex again. It
is 2 and is set in the module's default. The accepted range is 2 to 10, and 2 is the setting nearest
the planned size (see Sizes and margins). Direct ODU0 capacity is 80 per slice in every setting.
Memories are reached only through the wrappers ``sram_64x21`` and ``sram_128x64``, clock gates
written in the RTL only through ``clock_gate``, and the reset synchronizer through
``reset_synchronizer``. Synthesis elaborates every register array as flops, so no memory is
inferred outside the wrappers.

The static drop of at most 2.5% a rail is shared between the levels as 1.5% for the top and 1.0% for
each partition (document Floorplan, section Power grid). The outlines of section RTL freeze are the
ceilings of each level's area: 35,179 um2 for the slice, 20,332 um2 for the switch and 187,033 um2
for the die.

Clocking, reset and modes
-------------------------

Clock and timing corners
~~~~~~~~~~~~~~~~~~~~~~~~

There is one clock, ``clk``, defined in every SDC as ``core_clk`` on that port, and every flop and
macro uses its rising edge. The subsystem has no asynchronous clock and no clock-domain crossing.
Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. Uncertainty is 28 ps for
setup and 8 ps for hold in both modes. The SRAM views are typical-only, so they carry a 10% derate.
The clock-to-output of a macro is 218 ps typical, 240 ps late and 196 ps early, with 50 ps of setup
and hold. Every macro output therefore goes to a register with little logic before it, and every
figure that rests on these views is an estimate.

The top's port budgets are counted from the mean clock arrival. ODU4 ingress inputs have an input
delay of 420 ps, fabric egress outputs an output delay of 470 ps, and the configuration stream 380
ps each way. The partition port budgets are derived in the document Budgets and hold for all four
slice placements. Every partition input goes into a flop with little logic before it, and every
partition output is driven straight from a flop.

Modes, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two modes are ``func`` at 941 ps and ``shift`` at 10 ns (100 MHz scan shift). ``scan_en`` and
``test_mode`` are held by case analysis, both 0 in ``func`` and both 1 in ``shift``. The design has
full scan with ``SDFHx*`` flops, whose output is inverted, so every chain inverts at each flop. Each
partition declares its scan ports in its RTL with the outputs tied low, and scan insertion connects
them.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top-level scan bits
   * - Slice k (k = 0 to 3)
     - 8 each
     - ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]``
   * - Switch
     - 8
     - bits 39 to 32
   * - Top
     - 4
     - bits 43 to 40

The 44 chains each have their own pins. No chain ends on the first stage of the reset synchronizer.
The switch and the top gate their few register groups through ``clock_gate``, which instantiates
``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``. The slice's registers are written with
their load enables, and synthesis gates every enable shared by two or more flops with the same cell,
its test enable also on ``scan_en``. A reset that loads a register joins its enable. Every flop
therefore shifts in ``shift`` mode. The late change's registers are the exception, since they take
their updates as data (section Late change). Written as enables, the slice's 1,064 gates no longer set the
simulation speed, since Verilator treats each gated clock as a clock of its own.

Reset
~~~~~

The subsystem has one reset input, ``rst_n`` of ``dmx_top``, active low. It is asynchronous at the
pin and enters ``reset_synchronizer``, which asserts the internal reset at once and releases it on
the second rising edge of ``clk`` after the pin rises. When ``test_mode`` is 1 a multiplexer
bypasses the synchronizer, so the pin controls the reset directly. A second instance drives only the
gates of ``config_in_ready`` and ``config_out_valid``, because the shared reset reaches the decoder
late through its buffer tree. Both instances see the same pin and release
in the same cycle. Where metastability separates them by a cycle no port sees it, since the
registers behind both gates stay at 0 through the decoder's initialization. The synchronized reset is
pipelined through stations to the five partitions and used synchronously there, because no ASAP7
scan flop has an asynchronous reset. All five partitions and the top's own reset users leave reset
in the same cycle, the reset stations to a slice have the same depth as its ingress station, and
every partition leaves reset before the first ``calendar_sync`` reaches it.

Every reset flop of a partition is three pipeline flops after the synchronizer. Each partition gets
its reset through a stage shared by the five partitions and then through the reset flop of its
partition station, and registers its ``rst_n`` pin once more inside. In a slice that register is
``slice_rst_n``. Inside the switch the ``rst_n`` pin drives only one flop for each region that holds
reset flops, and each region's reset flops use that region's copy. The pin then drives six flops
instead of every reset flop of the 581 um tall block, and each copy has a whole cycle to reach its
region. The pipeline flops and the copies have no reset of their own, and the copies are kept as
separate flops through synthesis.

The top's own reset users are the ingress and egress stations, the valid flops of the partition
stations, the calendar generator and the configuration decoder. They take ``top_rst_n``, the AND of
the synchronized reset and the last of the three flops of ``top_release``, which the synchronized
reset clears. The top's users therefore enter reset at the first rising edge after the pin falls and
leave it with the partitions' logic, so that no response or egress word that a partition gave before
a reset passes a station after it, and a word that the top takes in its first cycle after reset
reaches a slice whose logic runs. The flops of ``top_release`` are plain flops, as the pipeline
flops are, and become scan flops. When ``test_mode`` is 1 the pin, through the bypass, resets the
top's users and clears these flops at the next rising edge. The table counts rising edges of
``clk`` from the pin's edge.

.. list-table::
   :header-rows: 1

   * - Reset users
     - Flops from the pin to the users' reset
     - Reset acts from edge, after the pin falls
     - Reset ends at edge, after the pin rises
   * - Gates of ``config_in_ready`` and ``config_out_valid``
     - 2 (the second synchronizer)
     - at once
     - 2
   * - Top's own users (``top_rst_n``)
     - 5 (synchronizer, ``top_release``)
     - 1
     - 5
   * - Switch logic (region copies)
     - 5 (synchronizer, shared stage, station, copy)
     - 4
     - 5
   * - Slice logic (``slice_rst_n``)
     - 5 (synchronizer, shared stage, station, ``slice_rst_n``)
     - 4
     - 5

Every reset user thus runs again from the sixth rising edge after the pin rises, and the top's first
cycle after reset is the one after the fifth. A pulse at the pin shorter than a period holds the
synchronized reset across two rising edges, so the top's users are in reset at edges 1 to 5 and the
partitions' logic at edges 4 and 5 after it (run f04).

.. list-table::
   :header-rows: 1

   * - Copy in ``slot_switch``
     - Region
     - Reset flops at synthesis
   * - ``band_rst_n[k]`` (k = 0 to 3)
     - lane k, and the ``valid`` and ``calendar_start`` input registers of input k
     - 188 each
   * - ``config_rst_n``
     - ``switch_config``
     - 30
   * - ``map_rst_n``
     - ``map_store``
     - 78

Lane k and the input register of input k share a copy, because lane k's page macros and the pins
of input k are both placed in band k of the switch. The configuration block and the map store,
which serve all four lanes, have a copy each.

A reset of the subsystem alone, with the rest of the chip running, behaves as follows. While the
reset is asserted no port accepts a transfer. ``config_in_ready`` is 0, so the management ring holds
its words. Ingress words are dropped, since the framers cannot stall. ``config_out_valid`` is 0 at
once, and every egress ``valid`` is 0 from the first rising edge of ``clk`` after the pin falls. The
egress valid leaves the east stations straight from a flop, because gating it with the synchronized
reset would run that net across the die into the pins. A partition ignores ``config_request_valid``
and sends no response.
Reset clears control state, FIFO pointers and partial pieces, and the kind, enable and valid fields
of every table, so every slot-table kind becomes 0 and every calendar and nested enable becomes 0.
The shadow calendar is cleared whole, fifo fields included, so that a read of a slot not written
since reset returns 0.
It also clears ``cm_valid``, the contexts' in-frame state and MFAS, every counter and every status
bit. It keeps the other table payload fields, Cm values, the last-JC fields and SRAM contents, which
are undefined after power-up until written or received. Traffic in the FIFOs and pages at the time
of a reset is lost, and after it no tributary is demultiplexed and every egress slot is idle until
configuration provisions the tributaries and commits a calendar and a map.

.. list-table::
   :header-rows: 1

   * - Level
     - First cycles after its reset ends
   * - Top
     - The calendar generator is at count 0 in the first cycle. ``config_in_ready`` stays 0 for
       INIT_CYCLES = 160 cycles, and after that the decoder discards words until one has bit 31 set.
       ``config_out_valid`` is 0 in the first cycle.
   * - Slice
     - The slice registers its ``rst_n`` pin once, so its first cycle is the second after the pin
       rises. Words are processed from the first ``multiframe_start`` on, which may come in the first
       cycle. Configuration requests are accepted from the first cycle.
   * - Switch
     - An initialization walk writes zero (disabled) to rows 0 to 127 of both map macros in 128
       cycles. Page row valid bits are already clear, so every output slot is idle.

Slice data path
---------------

Frame and tributary slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice takes one aligned ODU4 from an OTU4 framer as 128 bits a cycle. Byte 0 of a word (first
transmitted, lowest column) is ``data[127:120]`` and byte b is ``data[127-8b -: 8]``, called lane b.
Rows are numbered 0 to 3 (G.709 numbers them 1 to 4) and columns 1 to 3824. A row of 3824 bytes is
exactly 239 words, and a frame is four rows (956 words). ``frame_start`` marks word 0 of row 0 of
every frame, and ``multiframe_start``, together with ``frame_start``, marks frame 0 of the 80-frame
OPU4 multiframe. Words count only when ``ingress_valid`` is 1, and nothing is processed before the
first ``multiframe_start`` after reset. Every ``frame_start`` or ``multiframe_start`` with
``ingress_valid`` realigns the count, and a ``multiframe_start`` starts a new multiframe.

Word 0 of a row holds columns 1 to 16, the overhead and the justification overhead. Words 1 to 237
and lanes 0 to 7 of word 238 hold the 3800 tributary-slot columns 17 to 3816, and lanes 8 to 15 of
word 238 are fixed stuff. Payload byte p of a row (p = 0 to 3799, so word 1 + p div 16, lane p mod
16) carries TS ((40 x (row mod 2) + p) mod 80) + 1. Because 3800 is 47.5 times 80, even rows start
at TS 1 and odd rows at TS 41. A round is 80 consecutive tributary-slot bytes starting at TS 1, so
every TS gets exactly one byte a round, a round spans at least five words, a frame has 190 rounds
and a multiframe has P = 15,200 rounds.

G.709 clause 7 gives the rates. An ODU4 runs at 239/227 x 99,532,800 kbit/s and an ODU0 at 1,244,160
kbit/s, which is 99,532,800/80. During one OPU4 multiframe (80 frames of 15,296 bytes) an ODU0
therefore delivers 15,296 x 227/239 = 14,528 bytes, the nominal Cm. An ODU2 (239/237 x 9,953,280
kbit/s) delivers 15,296 x 227/237 = 14,650.6 entities of 8 bytes, so its Cm alternates around that
value and 14,650 is the nominal value used in tests.

Justification control
~~~~~~~~~~~~~~~~~~~~~

Frame f (0 to 79) of the multiframe carries the justification control (JC) of TS f + 1 in word 0 of
rows 0, 1 and 2. JC1, JC2 and JC3 are byte 15 (column 16) of rows 0, 1 and 2, and JC4, JC5 and JC6
are byte 14 (column 15) of the same rows. One shared decoder handles the one JC of each frame.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits 7 to 0
   * - JC1
     - C1 to C8
   * - JC2
     - C9 to C14 in bits 7 to 2, II in bit 1, DI in bit 0
   * - JC3
     - CRC-8
   * - JC4
     - D1 to D5 in bits 7 to 3, bits 2 to 0 zero
   * - JC5
     - D6 to D10 in bits 7 to 3, bits 2 to 0 zero
   * - JC6
     - CRC-5 in bits 7 to 3, bits 2 to 0 zero

C1 (bit 7 of JC1) is the most significant bit of the 14-bit Cm, and D1 the most significant bit of
the 10-bit CnD. The CRC-8 covers JC1 and JC2 (16 bits, most significant first) with the polynomial
x^8 + x^3 + x^2 + 1 and initial value 0. The CRC-5 covers D1 to D10 with the polynomial x^5 + x + 1
and initial value 0. II and DI are not used, because every good JC carries the whole Cm. The
following values check an encoder or decoder.

.. list-table::
   :header-rows: 1

   * - Cm or CnD
     - JC1
     - JC2
     - JC3
   * - Cm 14,528
     - 0xE3
     - 0x00
     - 0x40
   * - Cm 14,650
     - 0xE4
     - 0xE8
     - 0xC6
   * - Cm 15,168
     - 0xED
     - 0x00
     - 0x39
   * - Cm 15,200
     - 0xED
     - 0x80
     - 0x97

For CnD 1 the bytes JC4, JC5 and JC6 are 0x00, 0x08 and 0x18, and for CnD 5 they are 0x00, 0x28 and
0x78.

A JC with a good CRC-8 sets the tributary's next Cm. A bad CRC-8 keeps the earlier next Cm and adds
one to the TS's CRC-8 error count. At each multiframe start the next Cm becomes the active Cm, so a
Cm received in one multiframe is applied in the next one. A TS carries data only when ``cm_valid``
is 1, which it becomes at the first multiframe start after a good JC received since its slot-table
entry was last written. CnD and the CRC-5 result are reported in the status registers and are not
used otherwise. An ODU2 in eight TS takes its JC from the frame of its highest TS (the member of
rank 7). The last-JC registers and the error counts record the JC of every frame, whatever the kind
of its TS.

GMP rule
~~~~~~~~

Round j = 1 to 15,200 of the multiframe carries data for a direct ODU0 (ODTU4.1, one TS) exactly
when (j x Cm) mod 15,200 < Cm, as in G.709 Annex D. For an ODU2 in eight TS (ODTU4.8) the eight
bytes of round j, in ascending TS order, form one 8-byte entity, Cm counts entities, and the entity
is data under the same rule. Every TS has its own accumulator acc = (j x Cm) mod P, updated once a
round by adding Cm and reducing modulo P, and uses the Cm of the tributary that owns it, so the
eight members of an ODU2 decide alike. A TS is touched once a round, that is once in at least five
cycles, so the update may be pipelined over those cycles as long as the result is ready for the TS's
next round.

At the nominal Cm of 14,528 a multiframe has 672 stuff rounds, the first of them rounds 1, 23, 46,
68 and 91. Round 15,200 always carries data. Cm 0 carries no data, and a Cm of P or more (the field
reaches 16,383) marks every round as data, as the rule gives. A Cm above P is held as P.

ODU2 contexts
~~~~~~~~~~~~~

Each of the ``NESTED_CONTEXTS`` contexts rebuilds one ODU2 from the data entities of its eight
member TS, at most one entity a round. Its ODU2 frame has 4 rows of 3824 bytes (15,296 bytes) with
the frame alignment signal (FAS) F6 F6 F6 28 28 28 in columns 1 to 6 of row 0 and the MFAS in column
7. Out of frame, the context looks for the FAS at every byte offset and goes in frame on the first
match. The MFAS and JC of the frame in which the context finds its FAS are taken. In frame, it
checks the FAS at each expected position and leaves frame after two consecutive mismatches, adding
one to its frame loss count.

The OPU2 carries eight TS of 1.25G. Columns 17 to 3824 of each row are payload, and column c carries
OPU2 TS ((c - 17) mod 8) + 1, so every row starts at TS 1. A level-2 round is eight payload bytes,
one per OPU2 TS, and an 8-frame multiframe (from the frame with MFAS mod 8 = 0) has P = 15,232
rounds. The frame with MFAS mod 8 = k carries the JC of OPU2 TS k + 1 in column 16 (JC1 to JC3) and
column 15 (JC4 to JC6) of rows 0 to 2, in the layout above. A nested ODU0 (ODTU2.1) has data in
round j exactly when (j x Cm) mod 15,232 < Cm, its next Cm becomes active at the next OPU2
multiframe start, and its nominal Cm is 15,296 x 237/239 = 15,168. At that value the first stuff
rounds are 1, 239 and 477, and a multiframe has 64 of them. A context produces nested data from the
first OPU2 multiframe start after it goes in frame until it leaves frame.

A context decides the events of a pair (the FAS checks, the MFAS and multiframe start, the JC rows
and the GMP update) in the cycle in which it takes the pair, a cycle before the aligned pair register
holds it. The load enables that these events drive therefore start from flops.

A context needs eight member entries with ranks 0 to 7 in ascending TS order. Other settings give
wrong data in that context's nested FIFOs and affect no other tributary.

Byte lanes to the bank writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data bytes reach the bank writer on 16 + 2 ``NESTED_CONTEXTS`` byte lanes, each with a valid bit, a
FIFO index and a byte. Lanes 0 to 15 carry the direct ODU0 bytes of the ingress word's lanes after a
fixed delay, and lanes 16 + 2c and 17 + 2c carry the nested bytes of context c. The bytes of one
FIFO appear in stream order, at most one in any five cycles. Direct tributaries meet this because a
TS gets one byte a round. Each context's elastic buffer meets it by sending the bytes of an entity
as four pairs in consecutive cycles instead of packing the data bytes together, since entities
arrive at least five cycles apart and two lanes empty an entity in four cycles. Bytes 2q and 2q + 1
of an entity (q = 0 to 3) are on lanes 16 + 2c and 17 + 2c in cycle e + 7 + q, where e is the cycle
in which the ingress word that carries the entity's last byte (rank 7) is on the slice's port, and
in cycle e + 8 + q when that byte is in lanes 8 to 15 of an odd row. When the ODU2 frame starts at
an odd byte of the pairs, lane 16 + 2c carries byte 2q - 1 and lane 17 + 2c byte 2q in that cycle,
and the entity's last byte is held and leaves with the next entity's first byte, so its delay
depends on the next entity. The
bank-write bounds below rest on this spacing, and an assertion in the bank writer checks it at every
FIFO, counting again from each FIFO clear. Two tributaries on one FIFO break the spacing, so a
simulation of that case stops at the assertion. The lane registers hold the FIFO index n decoded, so
that the bank writer's byte steering and clock gate enables start from flops. A lane carries the
group n mod 4 one-hot with the valid bit folded in, and the slot index m = n div 4 as one-hot
m mod 4 and one-hot m div 4.

Each FIFO selects its byte from the lanes and registers it with an arrive bit, so the lanes end in a
flop at every FIFO and the FIFO's load enables start from that flop. A byte therefore reaches its
FIFO one cycle after it is on the lanes. The direct bytes of a word on the slice's ingress port in cycle c are on
the lanes in cycle c + 3 and reach their FIFOs in cycle c + 4. The FIFO clear of a slot-table write
whose request is at the slice's port in cycle c is applied in cycle c + 4, so it discards the bytes
of the ingress word at the port in cycle c, which the engine decided under the entry and GMP state
from before the write, and the FIFO is empty from cycle c + 5. The bank-write bounds and the FIFO depth count from a byte's arrival at its FIFO, and the calendar has
no fixed phase to the bytes, so the stage changes neither.

FIFOs and banks
~~~~~~~~~~~~~~~

Every tributary (80 direct, 8 per context) is given a FIFO index n (0 to 79) when it is provisioned,
and keeps it. The 80 FIFOs live in the 32 banks of 64 words of 21 bits. FIFO n is in bank group g =
n mod 4 (banks 8g to 8g + 7) with slot index m = n div 4 (0 to 19), and uses rows 3m to 3m + 2, one
128-bit word a row across the eight banks of its group. Rows 60 to 63 are unused. Piece k of a word
(bytes 2k and 2k + 1, with byte 2k in bits 15 to 8) goes to bank 8g + k. A bank word is the piece in
bits 15 to 0 with five Hamming check bits in bits 20 to 16. The input register of a bank holds the
enable, the write flag, the address and the 16-bit piece, and the check bits are formed from that
register on the way to the macro. The macro's write data path therefore carries an XOR of up to ten
piece bits after the register, which sits beside its bank.

The code is a Hamming(21,16) single-error-correcting code. Code positions 1 to 21 hold check bit c_i
at position 2^i and data bits d0 to d15 (piece bits 0 to 15) at positions 3, 5, 6, 7, 9 to 15 and 17
to 21 in that order. Check bit c_i is the XOR of the piece bits selected by a mask, and the
syndrome, recomputed on reading, is the code position of a single flipped bit.

.. list-table::
   :header-rows: 1

   * - Check bit
     - Piece bits
     - Mask
   * - c0 (bank bit 16)
     - 0, 1, 3, 4, 6, 8, 10, 11, 13, 15
     - 0xAD5B
   * - c1 (bank bit 17)
     - 0, 2, 3, 5, 6, 9, 10, 12, 13
     - 0x366D
   * - c2 (bank bit 18)
     - 1, 2, 3, 7, 8, 9, 10, 14, 15
     - 0xC78E
   * - c3 (bank bit 19)
     - 4 to 10
     - 0x07F0
   * - c4 (bank bit 20)
     - 11 to 15
     - 0xF800

For example, piece 0xF628 is stored as 0x0CF628 and piece 0xFFFF as 0x1EFFFF. A syndrome that names
a data position flips that bit, a syndrome that names a check position or lies above 21 leaves the
piece as read, and every nonzero syndrome sets ``parity_corrected``.

Bank write schedule
~~~~~~~~~~~~~~~~~~~

Each FIFO keeps four pending slots of 16 bits, in which its pieces are assembled and wait to be
written. Piece k is assembled in slot k mod 4. Its first byte is loaded into bits 15 to 8 of the
slot when it arrives, its second byte into bits 7 to 0, and the slot is pending from the second byte
on. Each bank therefore takes its pieces from one fixed slot position of every FIFO. The banks are
shared by time division, with no queue shared between FIFOs. Group g is read by the egress reader in
the cycles whose calendar slot s has s mod 4 = g, and its other cycles are write cycles, 60 a
period. A counter w_g (0 to 19) advances on every write cycle of group g, so it wraps three times a
period and the schedule repeats every period. In write cycle w, bank k of group g may be written
only by the FIFO with slot index m = (w + 3k) mod 20, which then writes its pending piece for bank k
if it has one. The values 3k mod 20 for k = 0 to 7 are 0, 3, 6, 9, 12, 15, 18 and 1, all different,
so one write cycle serves eight different FIFOs and offers a FIFO at most one bank. Banks k and k + 4
take their pieces from the same slot position, and each such pair keeps its own copy of w_g, so
that no counter drives the multiplexers of all eight banks of its group.

Every (FIFO, bank) pair is offered once in 20 write cycles. The next offer to a pair comes 20 write
cycles later, with at most seven read cycles among them, so a piece waits at most 27 cycles. Bytes
of one FIFO come at least five cycles apart, so its pieces complete at least ten cycles apart, and a
fourth piece completes at least 30 cycles after the first, which has been written by then. At most
three pieces of a FIFO wait at once, so at most three of its four slots are full. A fourth full slot
would set the sticky ``pending_overflow`` status, and an assertion in the RTL checks that it never
fills.

The first byte of piece k overwrites half of slot k mod 4 at once, so piece k - 4 must have left the
slot by then. Its second byte came seven byte intervals, at least 35 cycles, before the first byte of
piece k, and it was written at most 27 cycles after that byte, so the slot has been free for at least
8 cycles. A second assertion in the RTL checks that no first byte meets its slot still pending and
not written in the same cycle.

The schedule replaces a static rotation of pieces across banks with per-bank write queues.
Tributaries with equal Cm mark the same rounds as data, and the nominal Cm (14,528 = 16 x 908) adds
a whole number of words a multiframe, so the FIFOs keep their relative piece phases whatever earlier
Cm changes left. With the rotation (piece k of FIFO n in bank (k + n div 4) mod 8), FIFO n at piece
-(n div 4) mod 8 lands in bank 0 for all 20 FIFOs of a group, so 20 pieces reach one bank in one
round of five cycles in which it can write at most four. Queues for that case (32 queues of 16
entries of 22 bits) need about 11,000 flops, more than the first estimate of the slice's whole
state, and a random search of start phases misses the alignment. The schedule needs 5,120 flops of
pending slots (80 FIFOs x 4 x 16 bits) and has a bound that does not depend on phases.

The bank-schedule analysis of the reference model follows every FIFO through one multiframe with the
ingress valid every cycle. A piece counts as pending from the cycle its second byte arrives until
its bank write. The slot-free margin is the least number of cycles from that write to the first byte
of the piece that next uses the slot. The row spare is the least number of cycles from the last bank
write of a word to the first byte of the word three words later, less one calendar period for the
lookup and two cycles to the row's release (see FIFO depth). Lockstep and aligned starts are tried at every calendar offset from 0 to 79,
staggered and random starts at offsets 0 and 41. The aligned pieces are the phases that defeat the
rotation. The table is generated by ``python3 -m model.banks``.

==========  ==================  ========  ==============  ===================  ===================
Cm          Start phases        Pending   Wait (cycles)   Slot free (cycles)   Row spare (cycles)
==========  ==================  ========  ==============  ===================  ===================
14528       lockstep            3         27              8                    61
14528       staggered 1..40     3         27              8                    61
14528       random starts x10   3         27              8                    61
14528       aligned pieces      3         27              8                    61
15200       lockstep            3         27              8                    56
15200       staggered 1..40     3         27              8                    56
15200       random starts x10   3         27              8                    56
15200       aligned pieces      3         27              8                    56
15199       lockstep            3         27              8                    56
15199       staggered 1..40     3         27              8                    56
15199       random starts x10   3         27              8                    56
15199       aligned pieces      3         27              8                    56
14000       lockstep            3         27              8                    66
14000       staggered 1..40     3         27              8                    66
14000       random starts x10   3         27              8                    66
14000       aligned pieces      3         27              8                    66
7600        lockstep            2         27              43                   222
7600        staggered 1..40     2         27              43                   222
7600        random starts x10   2         27              43                   222
7600        aligned pieces      2         27              43                   222
3000        lockstep            1         27              148                  730
3000        staggered 1..40     1         27              148                  730
3000        random starts x10   1         27              148                  730
3000        aligned pieces      1         27              148                  730
==========  ==================  ========  ==============  ===================  ===================

Every case stays within the four bounds: at most 3 pieces pending, a wait of at most 27 cycles, a
slot free for at least 8 cycles and a row spare of at least 56 cycles.

FIFO depth
~~~~~~~~~~

A word is committed, and can be read, when all eight of its pieces have been written. A FIFO holds
at most three words, counting committed words not yet read, a word whose pieces are still being
written and the word receiving bytes. A row is in use from the word's first byte until the word is
read, and a byte that would begin a word while the FIFO holds three words is dropped and sets
``fifo_overflow``.

Three rows suffice while the FIFO's calendar slot stays put. A word's last piece is written at most
27 cycles after its last byte, and the word commits in the next cycle. Since the schedule repeats
every 80 cycles and words complete at least 80 cycles apart, words commit at least 80 cycles apart,
so the reader looks each word up within 80 cycles of the write of its last piece. The word's row is
free two cycles after that lookup, once the registered read request has taken the word. The first
byte of the word three words later comes at least 33 byte intervals (165 cycles) after the last byte
of this one, so the depth has at least 165 - 27 - 80 - 2 = 56 cycles to spare. A move of the FIFO
to a later slot of its residue (see the calendar below) lengthens one interval between reads by the
distance moved, which the 56 cycles cover for moves of up to 56 slots. The bank-schedule analysis finds
exactly this spare at Cm 15,200 and 15,199, and 61 cycles at the nominal Cm. The 20 FIFOs of a group
take 60 of the 64 rows of their banks, so the depth cannot grow.

Egress reader
~~~~~~~~~~~~~

In calendar slot s, if the active calendar entry of slot s is enabled and its FIFO n has a committed
word, the reader reads the oldest word of FIFO n from the eight banks of group s mod 4, corrects it
and sends it in slot s with ``egress_valid`` = 1. Otherwise the slot is idle, with ``egress_valid``
= 0 and data 0. The latency is fixed at SLICE_LATENCY = 6 cycles in every case. If ``calendar_sync``
is at the slice port in cycle 0, the word of slot s is on the egress port in cycle 6 + s, with
``egress_calendar_start`` = 1 in cycle 6. The cycle in which the banks of group s mod 4 are read for
slot s is that group's read cycle in the bank write schedule.

The reader is a pipeline in which every stage starts from registers. With ``calendar_sync`` at the
slice port in cycle 0, slot s passes these stages.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Registered at the end of the cycle
   * - s (s of 1 or more)
     - The active calendar entry of slot s, read a cycle ahead. In the cycle of a commit the entry
       of slot 1 comes from the shadow calendar, which the active calendar takes only at the end of
       that cycle.
   * - 1 + s
     - The read request, FIFO and bank address of slot s. The FIFO of the entry (for slot 0 taken
       straight from the calendar registers with the sync) selects its ready bit and read row.
   * - 2 + s
     - The address and enable of the eight banks of group s mod 4, and the FIFO's read row and
       word count.
   * - 3 + s
     - The bank macros' read.
   * - 4 + s
     - The code register, straight from the macro outputs.
   * - 5 + s
     - The egress register, after single-error correction.

The FIFO is looked up a cycle before its banks are addressed, so the bank writer gives each FIFO's
ready state of the next cycle, which counts a word committed in the lookup cycle and leaves out a
FIFO cleared in it. The read issued in the lookup cycle belongs to the previous slot, whose residue
differs, so no FIFO of the slot being looked up is read in that cycle. Both hold only while
``calendar_sync`` comes once every 80 cycles, as the slice's port requires, and an assertion in the
RTL checks that every sync after the first finds the slot count at 0.

Calendar and connections
------------------------

The calendar of a slice names, for each egress slot s (0 to 79), whether the slot is enabled and
which FIFO it reads. An enabled entry must name a FIFO with n mod 4 = s mod 4, because slot s reads
bank group s mod 4. The four groups are therefore read in turn and each bank is read in one cycle of
four. A write of an enabled entry that breaks this rule or names a FIFO of 80 or more is rejected.
The entry is not written and ``calendar_reject`` is set. The calendar is the first time stage of a
time-space-time switch, the crossbar is the space stage and the output pages are the second time
stage.

A connection joins a tributary (slice i, FIFO n) to an output (lane L, page row r). It uses a
calendar slot s of the residue n mod 4, and map row s sends input lane i to lane L at page row r. A
rearrangement is hitless when no byte of a connection that stays is lost, duplicated or reordered.

* A move of a connection to another slot of the same residue, with its map entry moved in the same
  commit, keeps its FIFO and its output row, so it is hitless within the limit that follows from the
  FIFO depth. A move to an earlier slot has no limit. A move to a later slot is at most 56 slots in
  one commit, and the same FIFO is not moved later again within 256 calendar periods (19.3 us),
  which lets the extra read delay drain at the highest Cm.
* A move to another residue needs another FIFO index. The slot-table entry is written again, which
  clears the new FIFO and the TS's GMP state. The words left in the old FIFO are lost to the
  connection, and a slot that still reads the old FIFO may deliver them. The bytes that arrive
  before the next good JC takes effect are lost too, so such a move is not hitless.

The switch is rearrangeably non-blocking for point-to-point connections. Every set of connections
has a valid assignment of residues, because the 4 x 4 connection multigraph between slices and lanes
has at most 80 connections at each slice and each lane, so it has an edge colouring with 80 colours,
and grouping those colours into four sets of 20 gives each connection its residue and slot. A new
set can be reached without re-homing any FIFO exactly when, for every output lane and every residue,
at most 20 of its connections whose FIFOs have that residue end on that lane. Otherwise some
connections must move to another residue first. A map row may also send one input to several lanes,
which this statement does not cover.

A tributary is provisioned by committing its calendar slot and map entry first and writing its
slot-table entry afterwards. Its FIFO then starts empty and is read from its first byte on.

Commit, map swap and shadow copy
--------------------------------

The slice calendars and the switch maps each have an active and a shadow copy. Configuration writes
only the shadow. A commit packet asks the top to swap them, and the top sends ``calendar_commit`` to
all five partitions only in the same cycle as ``calendar_sync``, with every earlier request already
at its partition. Every partition sees the two together in the same cycle (cycle 0) and applies the
new calendar or map to the calendar period that this sync starts, each at its own point of the
pipeline. The slices read slots 0 to 79 of that period (egress cycles 6 to 85) with the new
calendars, and the switch routes the same words with the new map. Because the commit travels with
the sync and never alone, no partition can swap one period before another.

The slice calendars are flops. A commit copies the shadow into the active calendar in one cycle, so
afterwards the shadow still equals the active calendar and a later change can start from it. Only
the entries written since are different at the next commit.

The switch maps are two macros that change roles. Its map address counter runs from
``calendar_sync``, delayed inside the switch, two cycles ahead of the data, because map row s must be
read and registered before the word of slot s enters the switch input register, so that the lane
selects are registered together with the word. The map swap happens at that counter's wrap. After
each swap the switch copies every active row into the new shadow as the calendar reads it, two edges
after the read, so the copy takes the 80 rows of one period. The page swap and the alignment check
use the ``calendar_start`` that travels with the data. Words written under one map are read out in
the next period, so a swap corrupts no slot.

The top holds the configuration stream from the commit header until the sync that carries the commit
and two further periods (160 cycles) have passed, so no commit, shadow write or read overlaps a
copy. A shadow write that reaches the switch during a copy anyway is held in a one-entry buffer and
written when the copy ends, a second one is dropped and sets ``write_dropped``, and a shadow read is
answered after the copy.

Slot switch
-----------

The switch is the space stage and the second time stage. Each cycle the active map row of the
current calendar slot gives, for every output lane, an enable, an input lane and a page row. The 4x4
crossbar at 128 bits selects the input word, which is written into the lane's write page at that row
together with its valid bit. A disabled lane field writes nothing. The read page is read in row
order, so output slot r of lane L carries page row r of the page written in the previous period. A
row that no enabled entry wrote in a period is sent idle (valid 0, data 0). Two entries that write
one page row in one period both write it, and the later slot wins.

Each lane has two pages of 80 x 128 bits. Each page is a pair of ``fakeram7_128x64``, and the pages
change roles at every calendar boundary, so each macro is either written or read in a cycle, never
both. The page row valid bits are flops, because the macros have no spare bit. The active and shadow
maps are the other two ``fakeram7_128x64``. A map word holds the four lane fields of 10 bits in bits
39 to 0 (lane 0 lowest), and bits 63 to 40 are 0.

A word takes 4 cycles from the slice egress register to the page write, through the switch input
register, the crossbar register, the page write register and the macro. The table gives the cycle of
each stage for calendar slot s and page row r, counted from ``calendar_sync`` at the switch port in
cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 4 + s
     - The map address register holds row s, and the active map macro reads it at the end of the
       cycle.
   * - 6 + s
     - The word of slot s is on ``switch_in``, and map row s is registered.
   * - 7 + s
     - The input register holds the word, and the lane selects of row s are registered.
   * - 8 + s
     - The crossbar register holds the selected word.
   * - 9 + s
     - The page write register holds the word, and the page macro writes it at the end of the cycle.
   * - 9 + r
     - The read of row r of the other page, written in the previous period, begins.
   * - 11 + r
     - The output register drives that row on ``switch_out``, with ``calendar_start`` for row 0.

The ``calendar_start`` of ``switch_out`` therefore comes 5 cycles after that of ``switch_in`` in the
same period and marks row 0 of the page written in the previous period. A word of slot s written to
page row r leaves in cycle 91 + r, so a word written to the row of its own slot leaves 85 cycles
after it entered. The page swap and the read row counter follow ``switch_in0_calendar_start``. The
switch compares the four ``calendar_start`` inputs every cycle and sets the sticky ``misalignment``
status when they differ.

An active-map read of rows 0 to 79 waits until the calendar reads that row, so the calendar never
loses a read cycle, and is answered within 96 cycles. Rows 80 to 127 are never visited, so a read of
those active rows gets an error response at once.

Top
---

The top holds the ingress stations (one register stage per slice beside the west pins), the egress
stations (one stage per lane beside the east pins), the calendar generator, the reset synchronizer
and its stations, and the configuration decoder. Each slice's egress port drives the switch input of
the same number directly, with no station between them. The top's repeaters and stations sit only in
its strips and channels.

The calendar generator counts 0 to 79, starting at 0 in the first cycle after the top's reset ends,
and asserts ``calendar_sync`` at count 0. ``calendar_sync`` and ``calendar_commit`` reach the five
partitions through the same number of stations, so every partition sees them in the same cycle and
the four slice outputs reach the switch aligned.

Configuration arrives as in-band packets on the 32-bit valid/ready stream ``config_in_*`` and read
responses leave on ``config_out_*``, both on the core clock. Bit 31 of every word marks the first
word of a packet. After reset and after any malformed packet the decoder discards words until it
takes one with bit 31 set, so a packet cut short by a reset cannot shift the framing of later
packets.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31
     - 1, first word of a packet
   * - 30 to 29
     - opcode (0 write, 1 read, 2 commit, 3 reserved)
   * - 28 to 26
     - target (0 to 3 slice, 4 switch, 5 top registers, 6 and 7 invalid)
   * - 25 to 16
     - reserved, sent as 0 and ignored
   * - 15 to 0
     - address

A payload word has bit 31 clear and carries data in bits 30 to 0. A write packet is a header and one
payload word, and a read packet or a commit packet is a header alone. The decoder passes each
request to the selected partition on a pipelined request bus with one valid per partition, returns
read data in order, and keeps one read outstanding. The packet rules, ready behaviour and read
bounds are given in the document Interface.

Sizes and margins
-----------------

The state below is planned from the tables of this specification for ``NESTED_CONTEXTS`` = 2, in
scan flops. Each further context adds about 1,000 flops.

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Main state
     - Flops
   * - ``slice_ingress``
     - input register (131), row, word and frame counters (18), JC bytes (48)
     - 200
   * - ``position_generator``
     - registered word and per-lane TS, kind, context, rank and FIFO (128 + 16 x 23), round counter
     - 510
   * - ``jc_decoder``
     - decoded Cm, CnD, TS and flags
     - 50
   * - ``gmp_engine``
     - per TS next Cm, active Cm, accumulator and two valid bits (80 x 44), output lanes, entities
     - 4,040
   * - ``odu2_context`` x 2
     - entity and FAS window, frame position, MFAS, JC, per nested TS Cm and accumulator (8 x 44),
       elastic buffer, two lanes
     - 1,660
   * - ``bank_writer``
     - per FIFO four pending pieces and their valid bits, steered byte and arrive bit, piece index,
       word counts and row pointers (80 x 89), bank input registers (32 x 24), write-cycle counters
       (16 x 20), clear request (8)
     - 8,216
   * - ``egress_reader``
     - request pipeline, bank read register (168), corrected word, egress register
     - 470
   * - ``slice_config``
     - slot table (1,280), calendars (1,280), nested table (128), last JC (960), CRC-8 counts (640),
       request, response and status
     - 4,380
   * - Slice total
     -
     - 19,526

.. list-table::
   :header-rows: 1

   * - Switch and top
     - Main state
     - Flops
   * - Switch input registers
     - 4 x 130
     - 520
   * - Map pipeline
     - address counter, map read and select registers, copy and held-write registers, walk counter
     - 260
   * - Crossbar and page write registers
     - 4 x 138 and 4 x 137
     - 1,100
   * - Page row valid bits
     - 4 lanes x 2 pages x 80
     - 640
   * - Page read and output registers
     - row counter, 4 x 130
     - 530
   * - Switch configuration and status
     - request, response, status
     - 90
   * - Switch reset copies
     - four bands, configuration, map store
     - 6
   * - Switch total
     -
     - 3,146
   * - Top
     - ingress stations (524), egress stations (520), decoder, request and response stations (about
       420), generator and reset stations (about 40)
     - 1,500

The planned slice state is about twice the first estimate of 9,900 flops, mainly because of the
pending pieces and the per-TS Cm registers and accumulators (3,360 flops). At 0.3645 um2 for an
``SDFHx1`` its flops alone take about 7,000 um2, more than the first outline estimate of 165 x 82 um
leaves for standard cells outside the banks at 52% utilization (about 6,000 um2). The slice outline
is therefore derived from the first synthesis in the document Floorplan.

The first estimates were 24,000 cells for the slice, 18,000 for the switch and 10,000 for the top's
own logic. Synthesis before scan insertion gives the counts below, taken from the run table. The
first synthesis of the slice, with four contexts, gave 95,056 cells (run r01), and its second, still
with four contexts, 89,212 cells (run r03). The slice row below is the RTL with two contexts and the
pipeline stages added after the second placement (run r05), and the switch row the switch with
its reset copies (run r22).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Synthesized cells
     - Flops
   * - ``demux_slice`` (``NESTED_CONTEXTS`` = 2)
     - 24,000
     - 80,127
     - 19,146
   * - ``slot_switch``
     - 18,000
     - 12,994
     - 3,212
   * - ``dmx_top``, own cells
     - 10,000
     - 3,709
     - 1,647

The switch and the top are within their estimates. The slice is far above its estimate even at the
smallest accepted setting, because most of it does not depend on the contexts. It holds about
20,000 flops of state that the design requires, mainly the pending pieces, the per-TS Cm registers
and accumulators, and the tables. Its largest logic is the byte steering from 20 lanes into 80 FIFOs
and the bank write multiplexers, which make the bank writer alone 41,113 cells.

The sign-off limits plan the slice at 48,000 cells, and sign-off's size check allows synthesized
cells up to 1.5 times that (72,000). The slice was over this bar until its pending slots took over
the partial bytes (run r27). With the registers added since to shorten its wires, the registered
read path and the clear fix of the design review it has 71,873 cells (run r30), within the bar but
well above the plan, which is an open item.

Each ``fakeram7_64x21`` is 5.51 x 11.2 um and each ``fakeram7_128x64`` 16.72 x 21.6 um, so the banks
take 1,975 um2 of a slice and the switch macros 6,501 um2. The following margins are derived above.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Need
     - Provided
   * - Ingress words
     - 104.8 Gb/s line rate (about 77% of cycles)
     - 136 Gb/s, one word every cycle
   * - Switch page writes
     - 4 per cycle
     - 4 per cycle
   * - Valid words at the egress, nominal Cm, all slots mapped
     - 3.80 per cycle (0.95 of each slot)
     - 4 per cycle
   * - Write chances per (FIFO, bank) pair
     - at most 1 piece a period
     - 3 a period
   * - Pending pieces per FIFO
     - at most 3
     - 4 slots
   * - Free pending slot at a piece's first byte
     - written in that cycle at the latest
     - free for at least 8 cycles
   * - FIFO rows
     - 3 per FIFO, 60 per bank
     - 64 per bank, 56 cycles of read slack
   * - Entities into a context
     - 1.6 bytes a cycle (8 every 5 cycles), 1.2 at line rate
     - 2 lanes
   * - Accumulator update of a TS
     - once a round
     - at least 5 cycles
   * - SRAM inputs needing hold
     - 928 a slice, 1,314 in the switch, 5,026 as placed
     - SRAM clock pins about 40 ps ahead of their drivers

RTL freeze
----------

The RTL is frozen at commit e65ebef. It is the RTL that went through the whole flow and a whole
sign-off run at every level in run r21 (commit 4478823), with the switch's reset copies of run r22,
which that run's switch report asked for (its worst setup path, -131.4 ps, ran from ``rst_n``
through the reset tree). From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit and added below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change after the freeze
     - Reason
   * - The slice's clock gates are inferred by synthesis from register load enables (commit
       98fd0fb, run r26), which is the freeze RTL from then on
     - Sign-off's bench check noted 47 s for the two runs against its 40 s, with 55 to 75% of the
       time in the slice's 1,064 gate instances (run f03). Written as enables, the runs take 15 s.
       Synthesis gives 975 gates (984 before) and 72,303 logic cells by the size check's count
       (72,674 before).
   * - The bank writer assembles each piece in its pending slot, without a partial byte, and forms
       the check bits between the bank input register and the macro (run r27)
     - The slice was 72,303 cells by the size check against its bar of 72,000 (run r26), and its
       router left 62,511 and 74,298 violations after two rounds (runs r25 and r26). The change
       removes 800 flops (80 partial bytes and 32 x 5 check bits), and synthesis gives 70,895 logic
       cells by the size check's count with 18,558 flops (19,358 before).
   * - Each FIFO registers its steered byte and arrive bit, the FIFO clear is registered with them,
       each pair of banks that shares a pending slot position keeps its own write-cycle counter, and
       the bank input registers hold address and piece inverted (run r27)
     - The slice's global route overflowed 313 and 2,290 edges and its parasitics gave -313.5 ps and
       -410.6 ps of setup (runs r25 and r26). The lane bytes fanned out unregistered into the byte
       steering and load enables of all 80 FIFOs, and one counter per group drove the write
       multiplexers of eight banks. The stage adds one cycle before the FIFOs and leaves the bounds
       of the bank write schedule unchanged. Synthesis gives 71,690 logic cells by the size check's
       count with 19,526 flops.
   * - The egress reader looks up the calendar a cycle ahead and registers its read request, FIFO
       and bank address, the bank writer gives each FIFO's ready state of the next cycle, and the
       ODU2 contexts decide their pair events as the pair is taken (run r28)
     - The slice misses setup on global-route parasitics (-410.6 ps in run r26), and its worst
       paths include the reader's FIFO lookup into the 32 bank address registers and the contexts'
       MFAS pair into their load gates. On the synthesized netlist the reader reached the bank
       registers through 13 cells (680 ps at SS) and now through 7 (324 ps), and the gate of the
       112 active Cm registers of a context is driven from the flop ``multiframe_start``. The
       latency and every port stream are unchanged. On the RTL before the bank writer's restructure
       the size check counted 72,745 cells (72,616 before).
   * - An assertion in the bank writer checks the byte spacing of every FIFO (run r39)
     - The formal proof that the survivor ``source_row[0]`` inverted of the mutant check is
       equivalent rests on the spacing, which no check covered. Synthesis ignores assertions, and
       the bank writer elaborates to the same 18,564 cells with them ignored.
   * - The top's own reset users take ``top_rst_n``, which ``top_release`` releases three edges
       after the synchronized reset, and the switch's station takes the stage shared by the slices
       (run f04)
     - The bench's run resets failed. After a pulse the top ran again before the partitions' logic
       had entered reset and passed on a response and egress words from before it, and after
       a long reset a ``multiframe_start`` in the top's counts 0 and 1 reached slices still in
       reset. The switch's logic left reset a cycle before the slices' logic.
   * - The bank writer applies a FIFO clear two cycles after its request instead of one, and keeps
       the FIFO out of the reader's view from the request on (run f05)
     - A slot-table write in mid-multiframe let the byte of its TS that the engine decided in the
       cycle of the clear request, under the old ``cm_valid``, into the cleared FIFO after the clear,
       so every later word of the tributary came one byte late (``workload``, run f05). With the
       write's request at the slice port in cycle c, the clear now discards the bytes that reach
       the FIFO in cycle c + 4, which are those of the ingress word at the port in cycle c, and the
       FIFO is empty from cycle c + 5. Its ready state is low from cycle c + 2, as before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Open at the freeze
     - Reason and what it needs
   * - Slice size
     - The size check counted 72,674 cells against its bar of 72,000 (run r20), and counts 71,873
       since the bank writer and read path were restructured (run r30), which is still 1.5 times the
       plan. The
       bank writer's byte steering from 20 lanes into 80 FIFOs is most of it, and reaching the plan
       needs a decision on that architecture.
   * - Shared code in the slice
     - A review of the RTL found the one-hot FIFO decode and the GMP accumulators written in both
       ``gmp_engine`` and ``odu2_context``. They are now the units ``fifo_decoder`` and
       ``gmp_accumulator``, which serve both, with no change at any port, and a register
       correspondence proof of the old RTL against the new (commit 72dd8bb).

The outlines that the utilization targets give are derived in the document Floorplan, section
Outline for RTL freeze (run r05): the slice 250.56 x 140.40 um with a core of 248.40 x 138.24 um at
52%, the switch 34.992 x 581.04 um with a core of 32.832 x 578.88 um at 50%, and the die 311.472 x
600.48 um.

Late change
-----------

The late change, designed in now and built as an ECO after sign-off, replaces the data of an ODU0,
direct or nested, whose Cm fails CRC-8 in two consecutive multiframes with ODU-AIS. It must keep
the outline, pins and macro placement and add at most 5% of the slice's cells. The slice keeps
placement room beside the bank writer for it, the address map reserves its alarm registers, and the
frozen database is saved for the ECO script.

G.709 clause 16.5.1 defines ODU-AIS as all ones except the frame alignment overhead, the OTU
overhead area and the FTFL. A downstream ODU0 framer must find FAS and MFAS in every 15,296-byte
frame, or it reports loss of frame instead of AIS. Plain all-ones data is therefore not enough, and
a frame position and MFAS for each of the 80 tributaries would take 1,760 flops, more than the
budget.

AIS frame generators
~~~~~~~~~~~~~~~~~~~~

One AIS frame generator serves all direct tributaries of the slice, and one more each ODU2 context.
A generator walks an ODU0 frame of 4 rows of 3824 bytes. Columns 1 to 6 of row 0 are F6 F6 F6 28 28
28 and column 7 is the MFAS, which rises by one every AIS frame. Columns 8 to 14 of row 0 (the OTU
overhead area, carried as zeros in an ODTU) and the FTFL in column 14 of row 1 are 0x00, and every
other byte is 0xFF. It advances once a round at the nominal Cm of its level. The direct generator
advances in round j of the OPU4 multiframe exactly when (j x 14,528) mod 15,200 < 14,528, so it
produces 14,528 bytes a multiframe. A context's generator advances in level-2 round j of the OPU2
multiframe exactly when (j x 15,168) mod 15,232 < 15,168, and only in the rounds that the context
takes while locked, from a multiframe start until the frame is lost.

Every generator starts at row 0, column 1 with MFAS 0 when the slice's reset ends. At the start of
multiframe m after reset the direct generator stands at byte 14,528 m of its stream. Every
tributary in alarm on one generator receives the same bytes, from wherever the generator stands
when its alarm begins.

Alarm and insertion
~~~~~~~~~~~~~~~~~~~

In every round in which its generator advances, the FIFO of a tributary in alarm receives the
generator's current byte in place of its own data, and in other rounds it receives nothing. A direct
ODU0 enters alarm when the JCs of its TS fail CRC-8 in two consecutive OPU4 multiframes. A nested
ODU0 whose nested-table entry is enabled enters alarm when the JCs of its OPU2 TS fail CRC-8 in two
consecutive OPU2 multiframes of its context. Insertion starts at the next multiframe start of the
same level, where the second failed Cm would have applied, and lasts at least that multiframe. The
tributary leaves alarm at the multiframe start after a JC with a good CRC-8, so its own data, if its
Cm is valid, follows from that multiframe start. A multiframe that brings no JC of the TS holds no
failed JC and ends no alarm. This happens when a realign at the ingress ends the multiframe before
the TS's JC frame, or when the context is out of frame over that frame. A write of its slot-table
entry, or of its nested entry, clears its history and ends its alarm at once. A JC of an ODU2's
member TS is not counted.

Alarm bits
~~~~~~~~~~

The alarm bit of a tributary is set when insertion starts. A read clears it once the alarm has
ended, that is when the alarm has ended by the cycle in which the read's data is formed, and leaves
it set while the alarm runs. A tributary that enters alarm in that cycle is read as 0 and its bit is
set afterwards, so no event is lost (document Interface, section Requests that meet). The bits of
direct tributaries are at slice addresses 0x0700 (TS 1 to 31 in bits 30 to 0), 0x0701 (TS 32 to 62)
and 0x0702 (TS 63 to 80 in bits 17 to 0). The bit of nested ODU0 k + 1 of context c is bit 15 of its
nested TS status word 0x0640 + 8c + k, which a read of that word clears in the same way. The bits of
member TS stay 0. All of them are returned by ordinary read packets to the slice's target and read
0 in the frozen design, whose configuration block answers those addresses without an error.

A reset of the slice clears every history, alarm and alarm bit, so insertion stops with the reset
and every alarm bit reads 0 after it.

Structure
~~~~~~~~~

Each tributary keeps three bits: its JC failed in the current multiframe, its JC failed in the one
before, and its alarm. At every multiframe start the first bit takes the new alarm and not the last
JC's result, so that a multiframe without a JC of the TS counts as failed while the alarm runs and
as good otherwise. The direct part sits on the 16 direct lanes, after the engine's lane registers
and ahead of the bank writer's FIFO registers. The JC's TS is decoded once as its upper three and
lower four bits, and each tributary's history takes one gate of the two. Beside the engine's lane
registers the direct part keeps, for every lane, whether the lane's TS is in alarm and the residue n
mod 4 of its FIFO, for each half of the lanes whether the generator advances, and the generator's
byte. A lane in alarm then takes the group decoded from its residue, or no group when the generator
does not advance, and the byte, in place of the engine's, and keeps the engine's slot index. In an
odd row, rings 8 to 15 start a round one word after rings 0 to 7, so the direct generator holds the
advance and byte of each ring group's current round. The nested part of each context sits on the
context's two lanes in the same way, beside its FIFO index decoders and byte registers, and takes
the context's pair registers, its multiframe start and its decoded JC. Its generator has one ring
group and an 8-bit phase, starts a round at the pair of quarter 0 and holds the advance and byte for
the round's other three pairs, and the lanes take that held byte directly.

The contexts keep a generator each, because their ODU2s are independent signals. Their rounds fall
in different cycles and each generator steps only in the rounds of its own locked frame, so one
generator shared by both contexts would give neither a continuous AIS frame.

The alarm words and the nested status words pass the configuration block's read stages one and two
in registers of their own and join the response register's input in stage three. Response bits 17
to 30, tied low in the frozen design, become registers. The change's registers take their updates as
data and not as load enables, so that synthesis infers no clock gate for them, because a new gate
would be a new branch of the frozen clock tree.

The change's modules, synthesized alone as the ECO copies them, hold 640 flops and 3,550 cells
without the buffers that ABC inserted, which the ECO leaves out: the direct inserter with its
generator 2,155 cells and 364 flops, each context's inserter with its generator 486 cells and 82
flops, and the alarm register 423 cells and 112 flops (run f08). The ECO adds 14 registers for
response bits 17 to 30 and the gates that join the alarm words to the response register. The
inserters' and the alarm register's flops hold their values inverted, since every true output of
the kit's scan flop needs an inverter.

The limit is 5% of the frozen slice's cells. The size check counts 75,415 cells in the slice
synthesized from the changed RTL against 71,835 for the frozen slice synthesized by the same tools,
3,580 or 4.98% more, within the limit by 11 cells (run f08). Synthesis maps the frozen units
differently beside the change by up to 140 cells from one run to the next, mostly in the bank
writer, so the margin is within that spread. Without nested ODU0s the change added 2,976 cells,
4.14% (run r35). On the frozen global-route database the ECO of the earlier form, with 3,633 cells
in its modules, added 4,262 cells, 4.76% of its 89,603 cells beside fill, decap and taps, which is
the figure that the ECO's sign-off goal judges (run r35). The ECO has not run on the present form.
The change is built as an ECO on the frozen slice (document Integration notes, section Late change).

The multiplexers sit on the paths from the engine's and the contexts' lane registers into the bank
writer's FIFO registers, and the direct lane registers take the ring's alarm and FIFO group through a
five-way selection from the slot table. On a copy of the frozen slice's global-route database, with
placement parasitics, the ECO's paths start at -434.9 ps into a direct lane register and end at
+1.2 ps after repair, and the slice's worst setup slack is -7.2 ps (3 endpoints, against -1.8 ps
for the frozen slice after its clock tree), with hold at +0.4 ps after 337 hold buffers. On the
global route that followed, the slice reads -169.5 ps of setup and -71.6 ps of hold, against -68.8 ps
and -27.7 ps for the frozen slice's own global route before its repair (run r35).

Test plan
---------

The self-checking top-level testbench is written from this specification and checks every egress
word and every read response against the Python reference model, which also generates its test
cases (``python3 -m model.cases``). It has three runs, listed below with the identifiers of the
document Design review. ``workload`` and ``odu2_errors`` begin with a reset while a read header is
offered, with the ingress running from the first cycle after the reset, and both read the slice
status to check that no ``pending_overflow`` or ``fifo_overflow`` occurred.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it checks
   * - ``workload``
     - Sustained traffic with every slice fed every cycle, 80 direct ODU0s per slice at nominal Cm
       started in lockstep (R1), and every output slot mapped, with the three figures below (R6).
       Sign-off takes the activity for power from this run. While every connection carries data it then
       runs two commits in a row with one changed entry, a shadow write right after a commit (R2, S2),
       a commit that changes the rows of slots 0, 1 and 79 (R3), and two live tributaries that trade
       slots within their residue together with their map entries, checked hitless (R4). A further
       commit moves live tributaries of slice 3 into slots 0 and 1 in the same way, from slots 4 and
       21, whose entries the reader takes from the calendar registers and the shadow in the cycle of
       the commit. It writes calendar entries that are rejected for a wrong residue and for n of 80 or
       more (R4), reads active map rows 79, 80 and 127 and unmapped addresses within their bounds (R5),
       sends malformed packets, 257 stray payload words that take the error count to its limit of 255,
       and holds ``config_out_ready`` low. Every shadow calendar entry of slice 2 is disabled and moved
       to another FIFO of its residue, the active calendar is read while they differ, and the shadow is
       put back. Eleven commits are requested at calendar phases 0 to 3, 38 to 41 and 77 to 79 (S3),
       and one right behind another (S4). The run ends with a reset in mid-traffic while a write packet
       is half sent (S5), followed by the first commit after reset (R2). Map rows 80, 81, 97, 113, 121,
       125, 126 and 127 are written in both maps before that reset and read back as 0 after it and
       after the next commit. After that reset every slot table, shadow and active calendar and nested
       table entry of slice 0 is read, and of the nested entries, which this run never writes, only the
       enable bit is judged. In mid-multiframe five running TS of slice 0 are written again with
       their own entries and five more are moved to FIFOs of another residue, the writes of each
       group two cycles apart so that one of them meets a byte of its TS at the slice's port, and
       each tributary must start again on a word boundary after its next good JC (run f05). 480
       writes that name FIFOs 80 to 127, which clear nothing, come at every calendar phase.
   * - ``odu2_errors``
     - ODU2s with nested ODU0s in both contexts of every slice
       beside direct ODU0s, with different Cm per TS and offset frame phases in each slice (R1).
       In slice 0, rank 3 of context 1 carries OPU2 TS 7 in TS 37. The TS eight lanes away in its
       ingress words (TS 29 and 45) are direct, so a lane that takes its context from the wrong half
       of the word loses checked nested data.
       CRC-8 and CRC-5 errors at both levels, checked in the error counts, the last JC and the kept
       Cm. Cm of 0, 1, 7,600, 15,190, 15,199 and 15,200 at level 1 and of 0, 14,000, 15,000,
       15,100, 15,168, 15,231 and 15,232 at level 2, with changes between multiframes, and level-1
       Cm of 15,201 and 16,383, above P. Both contexts of every slice carry nested data, with ODU2
       frames starting at different bytes of the 8-byte entities and odd pair alignments, and ingress
       gaps occur on every slice (one cycle in 61, 71, 79 and 64). FAS errors in every FAS column,
       frame loss of a context by its fifth FAS byte, a FIFO left unread until it overflows, a
       slot-table entry written again in mid-traffic, a read of the last JC and CRC-8 count of every
       tributary slot, and a reset in the middle of configuration with recovery (S5). The run ends
       with a commit that removes every connection.
   * - ``resets``
     - Resets at the pin of every length (S5). Two pulses of 60 ps, one in each phase of ``clk``,
       come while all 320 tributaries carry data and every output slot is mapped, three cycles
       before an egress ``calendar_start``. After each, every egress lane must be idle under the
       empty tables of a reset, and the first ``calendar_start`` must come at count 14 of the new
       calendar. A one-cycle reset comes four cycles after a read header is taken, and no response
       may follow until a read is taken after it. Two resets of 20 cycles restart the streams with
       ``multiframe_start`` in count 0 and in count 1 of the top's first calendar, and CRC-8 errors
       in multiframe 0 must be counted.

.. list-table::
   :header-rows: 1

   * - Figure of ``workload``
     - Goal
     - Result
   * - ``FIGURE ingress_words_per_cycle``
     - at least 1.0
     - 1.0000
   * - ``FIGURE switch_words_per_cycle``
     - at least 4.0
     - 4.0000
   * - ``FIGURE valid_words_per_cycle``
     - the model's 3.7992, within 0.04
     - 3.7992

The second review's case of 20 FIFOs aligned on one bank (S1) is covered by the bank-schedule
analysis above (aligned pieces) and by the lockstep traffic of ``workload``, and the RTL asserts that
no fourth pending slot fills. R7 and R8 are covered by runs of the flow.

The late change's case (S6) is a fourth run, ``late_change``, which the late change's bench patch
adds to the changed design. It runs over five OPU4 multiframes, and every slice carries direct ODU0s
at nominal Cm. The JCs of TS 1, 2, 5, 8, 10, 12, 15, 22, 35, 39, 41, 43, 62 and 80 of slice 0, TS 14
and 31 of slice 1, TS 48 of slice 2, which has ingress gaps, and TS 14 and 39 of slice 3 fail CRC-8
in multiframes 0 to 3, so these tributaries receive ODU-AIS from multiframe 2 to the end of the run.
With the tributaries below, every ring of slice 0 has a TS in alarm, so every lane's multiplexers
carry ODU-AIS in both row parities. The JCs of TS 46 and 78 of slice 0 and TS 46 and 73
of slice 2 fail in multiframes 0 and 1 only, so these receive ODU-AIS in multiframe 2 and leave the
alarm at the start of multiframe 3. TS 20 of slice 0, whose own Cm is 15,000, and TS 9 of slice 3
fail in multiframes 0 to 2 and leave the alarm at the start of multiframe 4. The testbench checks
every ODU-AIS word against the generator's stream from reset, its frame alignment and MFAS
included, and the words after a tributary leaves the alarm against its own data from the byte at
which its ingress stands at that multiframe start, with the egress timing of direct words. Every
other tributary's words are checked against its own data. TS 13 of slice 0 fails in multiframes 0
to 2 and its entry is written as unused in multiframe 2. TS 7 of slice 0 fails only in multiframe 0
and TS 6 only in multiframe 1, TS 70 fails in both with its entry written again between them, and
the ODU2 in TS 17 to 24 of slice 1 fails in both at its highest member, and none of them enters
alarm.

Each of the seven other contexts carries an ODU2 that locks at its first whole frame, which starts
an OPU2 multiframe. In each, nested ODU0s on both of the context's lanes fail CRC-8 in the first two
OPU2 multiframes and receive ODU-AIS from the third, checked against the context's generator, and
another fails in the first only and carries its own data from the third. In slices 0, 1 and 3 one
of them fails in the third as well and stays in alarm to the end, and the others have a good JC
there and carry their own data again from the fourth, in OPU4 multiframe 4. These are OPU2 TS 2 and
6 of context 0 and TS 5 and 7 of context 1 in slice 0, and one in each context of slices 1 and 3.
In slice 2 the fourth OPU2 multiframe starts too late for the run, so both stay in alarm.

The alarm words of every slice are read in multiframes 0, 1 and 2, twice in a row while insertion
runs. After the write of TS 13's entry its bit reads 1 once and then 0. Words 0x0701 and 0x0702 of
slices 0 and 2 are read twice in multiframe 3, and word 0x0700 of slices 0 and 3 twice in
multiframe 4, so in each alarm word the bits of the tributaries whose alarm ended at the
multiframe start read 1 once and then 0, while the bits of those still in alarm stay set. The
status words of the nested ODU0s in alarm are read before and twice during the nested insertion,
and again after the fourth OPU2 multiframe starts, twice for those whose alarm has ended, whose bit
15 reads 1 and then 0. The run ends with a reset of the subsystem while both kinds of insertion run,
with a read of slice 0's alarm word offered so that the first cycle after the reset takes it, after
which every alarm word and the nested status words read 0. On the frozen RTL the run fails at its
first alarm read that expects a set bit, and by its stop at 40 mismatches on 12 reads and 28 egress
words (run e02). Five TS of slice 3 in alarm are written again with their own entries, and each
must start again with its own data on a word boundary (run f05). S6 does not cover a write of a
nested entry during insertion. The nested alarm bits at 10 contexts are checked by a configuration
of their own, ``demux_slice_contexts_eco``, whose bench drives a slice with ``NESTED_CONTEXTS`` = 10
and reads bit 15 of 0x0647 and 0x068F before, during and after insertion (run f06). The same bench
covers multiframes without a JC (run f08). A realign ends OPU4 multiframe 2 at row 2, word 71 of
frame 46, before the JC frames of TS 60, in alarm since multiframe 2, and of TS 80, whose JC failed
in multiframe 1. Context 8 is out of frame over the JC of OPU2 TS 3 in the multiframe after that
JC failed, and context 5 over the JC of OPU2 TS 8 in the multiframe after its alarm began. After
these multiframes TS 80 and TS 3 of context 8 must read out of alarm, and TS 60 and TS 8 of context
5 in alarm on two reads in a row.

In every run every egress calendar start after a reset is checked at calendar count 14, which
fixes the egress latency. Every word of a direct ODU0 is also checked for the period in which it
leaves. Its last byte reaches its FIFO 5 cycles after it is on the top's ingress pins, and its last
piece is written 1 to 27 cycles after that. The word must be read in the first period whose lookup of
its slot (cycle 1 + s) comes at or after that write, unless the previous word of its FIFO is read in
that period. The testbench therefore fails a word that leaves before its earliest commit, and a word
that leaves a period after a lookup that surely found it committed (run r33).

The testbench does not cover the following.

* Nested ODU0 data is checked only for OPU2 TS 7 and 8.
* Words of nested ODU0s are checked in content and order but not in the period in which they leave,
  since the delay of a context's elastic buffer is not fixed by this specification.
* Data is not checked after a bad CRC-8 in multiframe 1, which would need a third multiframe.
* Single-bit correction in the banks cannot be reached from the ports.
* ``config_out_ready`` is held low only in ``workload``.
* The status of a tributary slot whose Cm is above P is not read.
