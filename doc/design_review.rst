Design review
=============

Before any design work the plan was reviewed by readers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it and reported only faults they
could show, each with its failing case (R1 to R8). A second review of the plan, by reading alone,
found six more cases (S1 to S6). Every case held for the plan as written, and the plan was fixed for
each. The fixes are part of the Specification. A later review read both steps of the restructured
bank writer and read path of the slice in the same way, the first step as B1 to B10 and the second,
with the registered byte steering, FIFO clear and pair counters, as B11 to B15. B1, B2 and B11 are
faults, and the other cases did not fail. Names in code font are the testbench runs listed in the
test plan of the Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 30 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eighty direct ODU0s with equal Cm, started together, complete the same piece of their words
       in the same round. With piece k of every FIFO in bank k, 20 pieces reach one single-port bank
       within five cycles, so data is lost unless about 11,000 flops of queues are added.
     - blocks function
     - Each FIFO has four pending slots, of which at most three are ever full, and the banks are
       written on a time-division schedule with a wait of at most 27 cycles. The piece rotation
       first proposed for this case fails as well (S1).
     - ``workload`` (lockstep start), ``odu2_errors`` (different Cm per TS, offset frame phases), the
       RTL assertion on pending slots, the model's bank-schedule analysis
   * - R2
     - After a swap the shadow map holds the map of two swaps before, or unwritten SRAM after reset,
       so a commit that adds one connection runs the other slots on stale entries. A shadow write
       racing a commit can land in either map.
     - blocks function
     - After each swap every active row is copied into the new shadow as the calendar reads it, and
       shadow writes wait until the copy ends. An initialization walk clears both maps after reset
       while ``config_in_ready`` is low.
     - ``workload`` (two commits with one changed entry, a shadow write right after a commit, the
       first commit after reset)
   * - R3
     - The map row of slot s is needed before the word of slot s enters the switch input register,
       but the ``calendar_start`` that travels with the data comes two cycles later, so a swap on
       that marker routes slots 0 and 1 of each new period by the old map.
     - blocks the hitless swap
     - The map address counter runs from ``calendar_sync`` two cycles ahead of the data, and the
       swap happens at its wrap. ``calendar_start`` drives only the page swap and the alignment
       check.
     - ``workload`` (a swap that changes the rows of slots 0, 1 and 79)
   * - R4
     - With FIFO n tied to egress slot n and calendar writes taking effect at once, grooming two
       slices onto one lane moves tributaries to other slots and loses up to 47 queued bytes of
       connections that did not change.
     - costs a redesign later
     - The FIFO belongs to the tributary. The calendar names the FIFO, has an active and a shadow
       copy committed with the map, and keeps n mod 4 = s mod 4, so a move within a residue is
       hitless and a move across residues is not.
     - ``workload`` (two live tributaries trade slots within their residue, two more move into slots
       0 and 1, entries with the wrong residue and with n of 80 or more rejected)
   * - R5
     - A read of active map rows 80 to 127 waits for a calendar row that never comes, and with one
       read outstanding the configuration port hangs until reset.
     - blocks the configuration port
     - Those rows get an error response at once, and every read has a stated bound.
     - ``workload`` (reads of active rows 79, 80 and 127 and of unmapped addresses)
   * - R6
     - With every slice fed every cycle a direct ODU0 fills 0.95 of its slots, so at most 3.80 valid
       words a cycle reach the pages and a goal of 4.0 valid words cannot be met.
     - minor
     - ``switch_words_per_cycle`` counts page slot writes, valid or idle. The valid words a cycle
       are printed beside it and checked against the model.
     - ``workload``
   * - R7
     - At the first outline of 150 x 75 um and 52% utilization, the slice's planned flops leave
       under 0.05 um2 for each logic cell.
     - costs a redesign later
     - The first estimate was raised to 165 x 82 um, and the outline is derived again from the first
       synthesis.
     - first synthesis and placement of every level
   * - R8
     - Several budget figures were misquoted. These were the SRAM inputs that need hold (2,242 per
       unique block, 5,026 as placed), the hold buffers this would take, the derated SRAM
       clock-to-output (240 ps late, 196 ps early) and a context's input rate (1.2 bytes a cycle at
       line rate, 1.6 at full rate).
     - minor
     - The figures were corrected. SRAM clock pins are clocked about 40 ps ahead of the registers
       that drive them, and hold buffers are counted in each level's cell estimate.
     - clock tree synthesis of each level (hold buffer count, SRAM clock arrivals)
   * - S1
     - The nominal Cm is a multiple of 16, so tributaries with equal Cm keep their piece phases.
       With the static rotation, FIFO n at piece -(n div 4) mod 8 puts the 20 FIFOs of a group on
       one bank in one round, where the bank can write at most four pieces in five cycles. Queues
       deep enough take about 11,000 flops, and a random search of phases misses the case.
     - blocks function
     - The rotation and the per-bank queues were replaced by per-FIFO pending slots and the
       time-division schedule, whose bounds (27 cycles, three pieces) follow from the schedule.
     - the model's bank-schedule analysis (aligned pieces), ``workload`` (lockstep start at nominal
       Cm), the RTL assertion
   * - S2
     - After the first commit each slice's shadow holds its earlier, empty calendar. A later commit
       that changes one connection of slice 0 also swaps slices 1 to 3, whose traffic stops, and
       slice 0 loses every entry that was not written again.
     - blocks function
     - The slice calendars are flops, and a commit copies the shadow into the active calendar, so
       the shadow equals the active calendar after every commit.
     - ``workload`` (two commits, one entry changed, every other connection checked hitless)
   * - S3
     - ``calendar_commit`` reached every partition in the same cycle, but the map counter wraps some
       cycles after the slice counters. A commit arriving between the two wraps swapped the map one
       period before the calendars and misrouted moved connections for that period, in about 4 of
       the 80 commit phases.
     - blocks function
     - ``calendar_commit`` is sent only with ``calendar_sync``, and every partition applies it to
       the period that this sync starts.
     - ``workload`` (eleven commits at calendar phases 0 to 3, 38 to 41 and 77 to 79)
   * - S4
     - A commit that arrives during the switch's shadow copy swaps the maps while the last rows are
       still being copied. Either the reads of the new shadow are lost or rows 78 and 79 keep
       entries from before the earlier commit, and the stale rows are copied on.
     - blocks function
     - After a commit the top keeps ``config_in_ready`` low until the sync that carries it and two
       further periods have passed, so no commit, write or read overlaps a copy. A shadow write that
       still arrives is held in a one-entry buffer.
     - ``workload`` (a commit right behind another, a write right after a commit)
   * - S5
     - A reset of the subsystem in the middle of a write packet leaves the ring holding the packet's
       next word, which the decoder takes as a header. It writes a wrong entry or starts a read
       nobody asked for, and later packets can stay misaligned.
     - blocks the configuration port
     - Bit 31 marks the first word of a packet, and after reset or a malformed packet the decoder
       discards words until a header arrives.
     - ``workload`` (reset in mid-traffic with a write packet half sent), ``odu2_errors`` (reset in
       the middle of configuration)
   * - S6
     - ODU-AIS is all ones except the frame alignment overhead and the FTFL, so FAS and MFAS must
       appear in every ODU0 frame. The slice does not follow the frames of direct ODU0s, a frame
       position and MFAS for each of 80 tributaries would take 1,760 flops against a budget of about
       1,200 cells, and plain all ones makes the downstream framer report loss of frame.
     - costs a redesign later
     - One AIS frame generator for the slice's direct tributaries, and one for each ODU2 context's
       nested ODU0s, shared by all tributaries in alarm on it, advances once a round at the nominal
       Cm of its level and inserts FAS and MFAS.
     - ``late_change``, the third run that the late change's bench patch adds, which passes on the
       changed RTL and fails on the frozen one (runs e01, r35, e02)
   * - B1
     - The FIFO depth was said to leave 58 cycles to spare. The word's row is free only two cycles
       after the lookup that reads it, so the bound is 165 - 27 - 80 - 2 = 56 cycles. With FIFO 0 in
       calendar slot 12, a byte every 5 cycles and the last piece of each word written 26 cycles
       after its last byte, the lookup comes 80 cycles after that write and the row is free 57
       cycles before the word three words later needs it. After a move of 56 slots 1 cycle is left,
       and after a move of 60 slots a byte is dropped.
     - minor
     - The section FIFO depth and the margins table give 56 cycles. The limit of 56 slots for a move
       to a later slot stands.
     - nothing kept. A bench of the bank writer and egress reader alone, not kept, measured the 57
       cycles, the 1 cycle after a move of 56 slots and the drop after 60. The trade of ``workload``
       (R4) moves a connection by fewer slots.
   * - B2
     - The sizes table gave the bank writer 80 x 76 flops of FIFO state and 20 x 16 lane registers.
       Each FIFO holds 80 flops (four 16-bit slots, four valid bits, the partial flag, a 3-bit piece
       index, two 2-bit word counts and two row pointers), and the lanes arrive decoded from
       registers in their sources, so the bank writer has no lane registers.
     - minor
     - The row gives 80 x 80, the bank input registers and the four write-cycle counters, 7,250
       flops, and the slice total is 18,560. With the registered steering added later it gives 80 x
       89, the bank input registers, 16 pair counters and the clear request, 8,216 flops, and the
       slice total is 19,526.
     - the flop count of the slice's synthesis, 7,242 and then 8,210 in the bank writer (run r27)
   * - B3
     - The first byte of piece k overwrites half of pending slot k mod 4. All 80 FIFOs at Cm 15,200
       with a byte every 5 cycles, in lockstep and with the pieces aligned on one bank, are the
       fastest legal streams. The second byte of piece k - 4 comes at least 35 cycles before that
       first byte, and the piece is written at most 27 cycles after it, so the slot is free for at
       least 8 cycles.
     - none, the design holds
     - none needed
     - the model's bank-schedule analysis (lockstep and aligned pieces at every calendar offset, 8
       cycles at Cm 14,000 to 15,200), ``workload`` (lockstep at nominal Cm) and the RTL assertion
       on the slot
   * - B4
     - Cm changes at a multiframe start, Cm 0, 1 and above P, and nested ODU0s at up to 1.6 bytes a
       cycle a context could bring two bytes of one FIFO closer than 5 cycles. A direct TS has one
       byte a round, and a round spans at least five words. Each nested TS stays on one of its
       context's two lanes at a fixed offset from its entity (for the entity's last byte at an odd
       pair alignment, from the next entity), and entities come at least 5 cycles apart.
     - none, the design holds
     - none needed
     - ``odu2_errors`` (Cm changes at both levels, nested ODU0s in both contexts of every slice, odd
       pair alignments) and the RTL assertion on the slot
   * - B5
     - The first ``calendar_sync`` after a reset moves the slot counter, which moves the read cycles
       of the bank groups once. With bytes sent before that sync, the bench of the bank writer and
       egress reader, not kept, measured one wait of 28 cycles and a slot free for 7 cycles. The
       slot is still free, and no tributary carries data then, since reset clears every slot-table
       kind and the top holds the configuration port for 160 cycles while the first sync comes
       within a few.
     - none, the design holds
     - none needed
     - nothing kept sends bytes before the first sync, which no configuration can produce
   * - B6
     - The reader's look-ahead registers have no reset. After a reset in traffic the reader issues
       no read until the first ``calendar_sync``, and slot 0 of that period takes its entry straight
       from the calendar registers, so every read after reset uses entries that reset cleared or
       that a later commit wrote.
     - none, the design holds
     - none needed
     - ``workload`` (reset in mid-traffic, then the first commit after reset) and ``odu2_errors``
       (reset in the middle of configuration)
   * - B7
     - A FIFO is looked up with the ready state of the next cycle. A word committed in the cycle of
       the lookup counts, a clear in that cycle gives not ready, and a pop in that cycle belongs to
       the previous slot, whose residue differs, so it is never this FIFO. A clear in the cycle of
       the read request lets that word out, as before the change. A move to another residue writes
       the slot-table entry again and clears the new FIFO while the committed calendar reads it.
     - none, the design holds
     - none needed
     - ``workload`` and ``odu2_errors`` (a slot-table entry written again in mid-traffic, a FIFO
       left unread until it overflows) exercise it but check only each tributary's word order.
       Both passed with the commit left out of the ready state, which sends a word committed in
       the cycle of its lookup a period later and takes one cycle from the FIFO depth's spare.
   * - B8
     - At a commit the look-ahead has already read slot 1, and the read of slot 79 of the old
       calendar is issued in the commit cycle. Moves within a residue of 79 to 3, 77 to 1, 76 to 0,
       1 to 5 and 0 to 56 put the same FIFO or its new slot on both sides of the commit.
     - none, the design holds
     - none needed
     - ``workload`` (two tributaries trade slots of one residue, S3 commits at phases 0 to 3 and 77
       to 79). The moves listed were run only in the bench of the bank writer and egress reader,
       not kept, which read every word in order.
   * - B9
     - Two enabled calendar slots naming one FIFO are at least 4 slots apart, because both have its
       residue, so the pop of the earlier slot is counted before the later slot looks the FIFO up.
     - none, the design holds
     - none needed
     - nothing kept. The bench of the bank writer and egress reader, not kept, read FIFO 0 from
       slots 0 and 4, 8, 40 or 76 with every word in order.
   * - B10
     - The ODU2 contexts decide their pair events as the pair is taken, with ``in_frame`` of that
       cycle instead of the next. A pair found out of frame, a frame lost at pair 2 with pair 3 in
       the next cycle, and the lock at the MFAS pair give the same events as before.
     - none, the design holds
     - none needed
     - ``odu2_errors`` (FAS errors in every FAS column, frame loss by the fifth FAS byte, frames
       starting at different bytes of the entities)
   * - B11
     - The FIFO clear takes effect four cycles after the slot-table write at the slice port (three
       before run f05, two before the byte stage). A slot-table write names FIFO n, which holds a committed word and is read
       by a calendar slot that is at the slice port one cycle after the write. The lookup still
       finds n ready, and the old word leaves the egress port 7 cycles after the write. The
       interface leaves free only a word whose read began in the 6 cycles before the clear, and
       after the clear the FIFO must hold no word. The top can send such a write in any cycle,
       though not just before a commit (B14).
     - minor
     - Open. The smallest fix leaves the FIFO named by the clear request in its register stage out
       of ``fifo_ready_next``, a 7-bit compare at each FIFO from the configuration flops. The
       other fix gives 7 cycles in the interface.
     - nothing kept. The bench of the bank writer and egress reader, not kept, read the old word
       with the clear request in the cycle of the lookup and no word with it one cycle earlier,
       for slot 0 at a commit and for slot 0 of an unchanged calendar. The design before the stage
       read it only with the request one cycle after the lookup.
   * - B12
     - A clear of FIFO 0 with its bytes 5 cycles apart, the clear request in the cycle of byte 20
       on the lanes, the cycle before and the cycles after. A clear with a piece pending or a word
       committing, two clears of different FIFOs back to back, and resets in traffic with bytes in
       the new byte stage. The clear is applied a cycle after the bytes of its request's cycle reach
       the byte stage (run f05), and the stage's arrive bit is reset with the FIFO state, so no byte
       from before a reset reaches a FIFO.
     - none, the design holds
     - none needed
     - ``workload`` and ``odu2_errors``. A bench of the bank writer and egress reader, not kept,
       discarded byte 20 with the request in its cycle or later and kept it with the request one
       cycle earlier, as before the stage. The same bench ran the slice's new and old bank writer
       and reader side by side, the old one fed the lanes and the clear one cycle later, with random
       clears, resets and commits, and found no difference in any cycle (B13).
   * - B13
     - The pair counters of a group start at 3j and advance on the same write cycles, so they are
       rotations of one counter after reset, after the first sync that moves the read cycles and
       after any number of read cycles. The inverted registers have no reset value, and the bank
       enable that gates them is reset. The read row selects one of three addresses, and a row
       pointer never holds 3.
     - none, the design holds
     - none needed
     - the bench of the bank writer and egress reader, not kept, comparing the old and new designs
       cycle by cycle. Legal streams (three runs of 200,000 cycles, about 153,700 words each, every
       word in order), random clears, resets and commits (three runs), the same with the first sync
       after each reset at a random phase (two runs), and bytes down to 1 cycle apart with pending
       overflows (three runs, assertions off) gave no difference in ready bits, read rows,
       requests, addresses, egress words or flags.
   * - B14
     - A slot-table write that clears FIFO n, followed at once by a commit that puts n in slot 0.
       The top's stations bring the commit to the slice's reader no earlier than the cycle in which
       the clear takes effect, and at least 2 cycles after the clear request has taken the FIFO out
       of the reader's view, so slot 0 is looked up after the request and finds the FIFO empty.
       The benches below ran before run f05 applied the clear a cycle later.
     - none, the design holds
     - none needed
     - nothing kept. A bench of the whole subsystem, not kept, sent the write and the commit back
       to back at 80 calendar phases (least distance 1 cycle), and the bench of the bank writer
       and egress reader, not kept, read no word at distances 1 and 0 and the old word at -1.
   * - B15
     - The stage delays every byte by one cycle, so a word commits one cycle later. The slot-free
       margin, the wait bound and the row spare count from a byte's arrival at its FIFO, and the
       calendar has no fixed phase to the ingress, so each is the same for a calendar shifted by one
       cycle. Moves within a residue of up to 56 slots later, four periods apart, drop no byte, and
       larger moves drop bytes as B1 states. The moves of B8 still read the moved FIFO on both
       sides of the commit.
     - none, the design holds
     - none needed
     - the model's bank-schedule analysis. The bench of the bank writer and egress reader, not
       kept, ran commits of random swaps within each residue of up to 56 slots (three runs of
       200,000 cycles) and 157 commits of each swap of slots 79 and 3, 77 and 1, 76 and 0, 1 and 5,
       and 0 and 56, with no drop, every word in order and no difference from the old design.
