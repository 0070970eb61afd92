Interface
=========

Cuitzeo-DMX is seen at the pins of ``dmx_top``. Four ODU4 ingress ports enter on the west, four
fabric egress lanes leave on the east, and the configuration stream, clock, reset and test pins are
on the north. Inside, the top drives four ``demux_slice`` partitions and one ``slot_switch``
partition, whose ports are given here as well so that each level can be tested alone.

Conventions
-----------

Every port belongs to the single clock ``clk`` and is sampled or launched at its rising edge. Byte 0
of a 128-bit word (first transmitted, lowest column) is ``data[127:120]``, and byte b is
``data[127-8b -: 8]``. K stands for 0 to 3, with slices and lanes in order from north to south. At
the top the timing column gives the external delay that the design meets in ``func`` mode. Every
partition input goes into a flop with little logic before it, every partition output is driven
straight from a flop, and their budgets are given in the document Budgets. In ``shift`` mode every
port has an input and output delay of 3.0 ns.

Ports of dmx_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
     - Timing
   * - ``clk``
     - in
     - 1
     - north
     - core clock
     - 941 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low
     - asynchronous assertion, release synchronized by two flops, direct when ``test_mode`` = 1
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
     - static, 0 in ``func`` and 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - north
     - test mode
     - static, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in[43:0]``
     - in
     - 44
     - north
     - chain inputs, bits 8k+7 to 8k for slice k, 39 to 32 switch, 43 to 40 top
     - ``shift`` only
   * - ``scan_out[43:0]``
     - out
     - 44
     - north
     - chain outputs, same order
     - ``shift`` only
   * - ``ingressK_data[127:0]``
     - in
     - 128
     - west
     - ODU4 word of slice K
     - input delay 420 ps
   * - ``ingressK_valid``
     - in
     - 1
     - west
     - a word is present, words count only when 1
     - input delay 420 ps
   * - ``ingressK_frame_start``
     - in
     - 1
     - west
     - word 0 of row 0 of a frame
     - input delay 420 ps
   * - ``ingressK_multiframe_start``
     - in
     - 1
     - west
     - with ``frame_start``, frame 0 of the 80-frame multiframe
     - input delay 420 ps
   * - ``egressK_data[127:0]``
     - out
     - 128
     - east
     - word of lane K, 0 in an idle slot; not cleared by reset, so it may hold a word with valid 0
       from the fall of ``rst_n`` until the first ``egressK_calendar_start`` after it
     - output delay 470 ps
   * - ``egressK_valid``
     - out
     - 1
     - east
     - the word carries ODU0 data
     - output delay 470 ps
   * - ``egressK_calendar_start``
     - out
     - 1
     - east
     - output slot 0 of a calendar period
     - output delay 470 ps
   * - ``config_in_data[31:0]``
     - in
     - 32
     - north
     - configuration stream word
     - input delay 380 ps
   * - ``config_in_valid``
     - in
     - 1
     - north
     - a word is offered
     - input delay 380 ps
   * - ``config_in_ready``
     - out
     - 1
     - north
     - the decoder takes the word
     - output delay 380 ps
   * - ``config_out_data[31:0]``
     - out
     - 32
     - north
     - read response, bit 31 error, bits 30 to 0 data
     - output delay 380 ps
   * - ``config_out_valid``
     - out
     - 1
     - north
     - a response is offered
     - output delay 380 ps
   * - ``config_out_ready``
     - in
     - 1
     - north
     - the ring takes the response
     - input delay 380 ps

While ``rst_n`` is asserted no port of the top accepts a transfer, and ingress words are dropped.
``config_in_ready`` and ``config_out_valid`` fall at once when ``rst_n`` is asserted, because both
are gated with the reset. ``egressK_valid`` and ``egressK_calendar_start`` fall at the first rising
edge of ``clk`` after it, because they leave the east stations straight from a flop.

Ports of demux_slice
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
     - Timing
   * - ``clk``
     - in
     - 1
     - north
     - core clock
     - rising edge
   * - ``rst_n``
     - in
     - 1
     - north
     - reset from the top's stations, active low
     - synchronous, registered once inside, so the slice enters and leaves reset one cycle after
       the pin, low for at least two cycles
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - scan shift enable, test mode
     - static per mode
   * - ``scan_in[7:0]``
     - in
     - 8
     - north
     - chain inputs
     - ``shift`` only
   * - ``scan_out[7:0]``
     - out
     - 8
     - north
     - chain outputs, tied low in the RTL
     - ``shift`` only
   * - ``ingress_data[127:0]``, ``ingress_valid``, ``ingress_frame_start``,
       ``ingress_multiframe_start``
     - in
     - 131
     - west
     - as at the top
     - port flop
   * - ``egress_data[127:0]``
     - out
     - 128
     - east
     - word of the current calendar slot, 0 when idle
     - slot s in cycle 6 + s
   * - ``egress_valid``
     - out
     - 1
     - east
     - the slot carries a FIFO word
     - slot s in cycle 6 + s
   * - ``egress_calendar_start``
     - out
     - 1
     - east
     - slot 0
     - cycle 6
   * - ``config_request_valid``
     - in
     - 1
     - north
     - a request for this partition
     - one cycle per request
   * - ``config_request_write``
     - in
     - 1
     - north
     - 1 write, 0 read
     - with valid
   * - ``config_request_address[15:0]``
     - in
     - 16
     - north
     - word address
     - with valid
   * - ``config_request_data[30:0]``
     - in
     - 31
     - north
     - write data
     - with valid
   * - ``config_response_valid``
     - out
     - 1
     - north
     - one pulse for each read
     - 4 cycles after the request
   * - ``config_response_error``
     - out
     - 1
     - north
     - unmapped address
     - with response valid
   * - ``config_response_data[30:0]``
     - out
     - 31
     - north
     - read data, unlisted bits 0
     - with response valid
   * - ``calendar_sync``
     - in
     - 1
     - north
     - start of a calendar period
     - one cycle in 80, cycle 0
   * - ``calendar_commit``
     - in
     - 1
     - north
     - swap the calendars for the period that starts
     - only with ``calendar_sync``

Ports of slot_switch
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
     - Timing
   * - ``clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - as the slice
     - as the slice
   * - ``rst_n``
     - in
     - 1
     - north
     - reset from the top's station, active low
     - synchronous, registered once inside, so the switch enters and leaves reset one cycle after
       the pin
   * - ``scan_in[7:0]``
     - in
     - 8
     - north
     - chain inputs
     - ``shift`` only
   * - ``scan_out[7:0]``
     - out
     - 8
     - north
     - chain outputs, tied low in the RTL
     - ``shift`` only
   * - ``switch_inK_data[127:0]``
     - in
     - 128
     - west
     - word of slice K, straight from its egress port
     - slot s in cycle 6 + s
   * - ``switch_inK_valid``
     - in
     - 1
     - west
     - the word carries data
     - slot s in cycle 6 + s
   * - ``switch_inK_calendar_start``
     - in
     - 1
     - west
     - slot 0
     - cycle 6
   * - ``switch_outK_data[127:0]``
     - out
     - 128
     - east
     - page row r of lane K in output slot r, 0 when idle
     - row r in cycle 91 + r
   * - ``switch_outK_valid``
     - out
     - 1
     - east
     - the row holds a valid word
     - row r in cycle 91 + r
   * - ``switch_outK_calendar_start``
     - out
     - 1
     - east
     - output slot 0
     - with row 0, 5 cycles after the input's
   * - ``config_request_*``, ``config_response_*``
     - as the slice
     - as the slice
     - north
     - as the slice
     - at most 8 cycles, 96 for the active map or during a shadow copy
   * - ``calendar_sync``, ``calendar_commit``
     - in
     - 1 each
     - north
     - as the slice, the commit swaps the maps
     - as the slice

Calendar and commit timing
--------------------------

The top's calendar generator counts 0 to 79 from the first cycle after the top's reset ends and
asserts ``calendar_sync`` at count 0. ``calendar_sync`` and ``calendar_commit`` pass through the
same number of stations to every partition, so all five see them in the same cycle, called cycle 0
below. ``calendar_commit`` is asserted only together with ``calendar_sync``, and a partition ignores
it otherwise.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``calendar_sync`` at every partition, with ``calendar_commit`` if a commit is sent. A commit
       applies to the period that starts here.
   * - 4 + s
     - The switch's map address register holds map row s (inside the switch).
   * - 6 + s
     - The slice egress port and ``switch_inK`` carry calendar slot s (s = 0 to 79), with
       ``calendar_start`` in cycle 6.
   * - 6 + r
     - After a commit, the switch writes active map row r into the new shadow at the end of the
       cycle (inside the switch).
   * - 9 + s
     - The switch writes the word of slot s into its page at the end of the cycle (inside the
       switch).
   * - 11
     - ``switch_outK_calendar_start``, 5 cycles after that of ``switch_inK``, with row 0 of the page
       written in the previous period.
   * - 80
     - The next ``calendar_sync``.
   * - 91 + r
     - ``switch_outK`` carries row r of the page written in the period that started at cycle 0, so a
       word written to the row of its own slot leaves the switch 85 cycles after it entered.
   * - 92 + r
     - ``egressK`` at the top carries the same word after the egress station.

``calendar_sync`` reaches the partitions two cycles after the generator's count 0, so
``egressK_calendar_start`` is 1 at the generator's count 14.

A commit packet taken at the top waits for the first count 0 that comes two or more cycles after its
header is taken and leaves with that ``calendar_sync``, and ``config_in_ready`` is 1 again 160
cycles after that count 0. The slices then read every slot of the period with the new calendar, and
the switch routes the same words with the new map, so every word from cycle 6 on runs under the new
connections. After a commit the slice's
shadow calendar equals its new active calendar, and the switch's shadow map equals its new active
map from cycle 86 on.

A connection moved to another calendar slot of its residue, with its map entry moved in the same
commit, keeps its FIFO and output row and loses no byte. This holds for a move to an earlier slot,
and for a move to a later slot within the limit given in the document Specification (section
Calendar and connections). A move to another residue needs another FIFO and is not hitless.

Configuration stream
--------------------

A transfer on ``config_in`` or ``config_out`` takes place in a cycle in which valid and ready are
both 1. Bit 31 of a ``config_in_data`` word is 1 for the first word of a packet (the header) and 0
for a payload word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31
     - 1
   * - 30 to 29
     - opcode, 0 write, 1 read, 2 commit, 3 reserved
   * - 28 to 26
     - target, 0 to 3 slice, 4 switch, 5 top registers, 6 and 7 invalid
   * - 25 to 16
     - reserved, sent as 0 and ignored
   * - 15 to 0
     - address

.. list-table::
   :header-rows: 1

   * - Packet
     - Words
     - Result
   * - Write
     - header, then one payload word with data in bits 30 to 0
     - one write request to the target
   * - Read
     - header
     - one response word on ``config_out``, bit 31 error and bits 30 to 0 data
   * - Commit
     - header, target and address ignored
     - the calendars and maps swap at the next calendar boundary, no response
   * - Reserved opcode
     - header
     - dropped, error count + 1
   * - Write to target 5, 6 or 7
     - header and payload
     - dropped, error count + 1
   * - Read from target 6 or 7
     - header
     - error response with data 0

The decoder keeps packet framing as follows. After reset, and after any malformed packet, it
discards words until it takes one with bit 31 set. A header that arrives where a payload is expected
ends the packet before it, which is dropped and counted, and starts a new packet. A payload word
that arrives where a header is expected is discarded and counted. The count is the top status
register.

``config_in_ready`` is 0 in the following cases and 1 otherwise.

* During reset and for INIT_CYCLES = 160 cycles after the top's reset ends.
* From the cycle after a read header is taken until the cycle after its response has been taken on
  ``config_out``, so one read is outstanding at a time.
* From the cycle after a commit header is taken until 160 cycles after the generator's count 0 that
  sent the commit, so no commit, shadow write or read overlaps the switch's shadow copy.

``config_out_valid`` is 0 during reset and in the first cycle after it. A response, once offered,
holds its data until ``config_out_ready`` takes it. The response to a read is offered within 32
cycles of the cycle in which its header was taken, and within 128 cycles for an active-map read of
the switch.

Request bus
-----------

The decoder turns each write or read packet for targets 0 to 4 into one request. It raises
``config_request_valid`` of the target partition only, for one cycle, with the shared
``config_request_write``, ``config_request_address`` and ``config_request_data``, through stations
that are no deeper than the calendar stations, so a request taken before a commit header reaches its
partition before the commit. A partition accepts a request in any cycle, with no backpressure, and
applies requests in the order they arrive, so a read returns the data of every earlier write. The
top sends at most one request every two cycles.

A partition answers every read, and never a write, with exactly one ``config_response_valid`` pulse
carrying ``config_response_error`` and ``config_response_data``. The answer comes at most 8 cycles
after the request is at the partition's port. The exceptions are in the switch, where a read of the
active map rows 0 to 79 waits for the calendar and a read of the shadow map during a shadow copy
waits for the copy, both within 96 cycles. A read of an unmapped address gets error 1 and data 0
within the 8 cycles. A write to an unmapped or read-only address is ignored and sets the partition's
sticky ``bad_address`` status. Write data bits that a register does not use are ignored, and unused
read bits are 0.

Registers
---------

Addresses are 16-bit word addresses within the target. Access is RW (read and write), RO (read only)
or RC (read only, cleared by the read). An event in the same cycle as a clearing read is kept, so
the read returns the value before the event and the register holds the event afterwards. Reset
values marked kept are not changed by reset and are undefined after power-up until written or
received.

Slice registers (targets 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000 + t, t = 0 to 79
     - slot table entry of TS t + 1
     - RW
     - [1:0] kind, [5:2] context, [8:6] rank, [15:9] fifo
     - kind 0, others kept
   * - 0x0100 + s, s = 0 to 79
     - shadow calendar, slot s
     - RW
     - [7] enable, [6:0] fifo
     - 0
   * - 0x0180 + s
     - active calendar, slot s
     - RO
     - [7] enable, [6:0] fifo
     - enable 0, fifo kept
   * - 0x0200 + 8c + k, c below ``NESTED_CONTEXTS``, k = 0 to 7
     - nested table, context c, OPU2 TS k + 1
     - RW
     - [7] enable, [6:0] fifo
     - enable 0, fifo kept
   * - 0x0300 + t
     - TS status
     - RO
     - [14] cm_valid, [13:0] active Cm, a Cm above P is read as P, Cm free while cm_valid is 0, a
       member reads its ODU2's cm_valid and Cm, an unused TS a free value
     - cm_valid 0, Cm kept
   * - 0x0400 + t
     - last JC of TS t + 1
     - RO
     - [16] crc8_error, [15:6] CnD, [5] crc5_error
     - kept
   * - 0x0500 + t
     - CRC-8 error count
     - RC
     - [7:0] count, saturating at 255
     - 0
   * - 0x0600 + c
     - context status
     - RO
     - [16] in_frame, [15:8] last MFAS, [7:0] frame loss count, saturating at 255
     - in_frame 0, count 0, MFAS 0
   * - 0x0640 + 8c + k
     - nested TS status
     - RO, bit 15 RC
     - [15] ODU-AIS alarm bit (late change, 0 in the frozen design), [14] cm_valid, [13:0] active
       Cm, a Cm above P is read as P, Cm free while cm_valid is 0
     - alarm 0, cm_valid 0, Cm kept
   * - 0x0700, 0x0701, 0x0702
     - ODU-AIS alarm bits (late change)
     - RC
     - 0x0700 [30:0] TS 1 to 31, 0x0701 [30:0] TS 32 to 62, 0x0702 [17:0] TS 63 to 80, a bit set
       while its TS is in alarm and cleared by a read once the alarm has ended, and 0 in the frozen
       design
     - 0
   * - 0x0800
     - slice status
     - RC
     - [0] calendar_reject, [1] bad_address, [2] fifo_overflow, [3] pending_overflow,
       [4] parity_corrected
     - 0

Every other address is unmapped, including TS and slot numbers from 80 up and contexts from
``NESTED_CONTEXTS`` up. The slot-table kind is 0 for an unused TS, 1 for a direct ODU0, 2 for a
member of an ODU2 and 3 reserved, treated as unused. The context and rank fields apply to a member,
whose rank is its position among the eight members in ascending TS order, and the fifo field applies
to a direct ODU0.

A write of a slot-table entry clears the GMP state of its TS (``cm_valid`` becomes 0). If the new
entry is a direct ODU0, the write also clears the FIFO it names (pointers and partial piece), so the
tributary starts on a word boundary. A write of a nested entry clears that nested TS's GMP state
and, when the entry is enabled, the FIFO it names. The FIFO that an entry named before is not
cleared. A direct entry naming FIFO 80 to 127 or a member of a context from ``NESTED_CONTEXTS`` up
is written, and the TS's bytes are dropped.

A write of an enabled shadow calendar entry whose FIFO n has n mod 4 different from s mod 4, or
whose n is 80 or more, is rejected. The entry keeps its value and ``calendar_reject`` is set.

With the late change, an ODU0 whose JCs fail CRC-8 in two consecutive multiframes of its level
receives ODU-AIS in place of its data from the next multiframe start of that level, and its alarm
bit is set: for a direct ODU0 in the alarm words 0x0700 to 0x0702, for a nested ODU0 in bit 15 of
its nested TS status word. The specification's section Late change gives the bytes and the
multiframe on which insertion begins and ends. A write of a slot-table entry or a nested entry also
clears the tributary's CRC-8 failure history and ends its alarm at once, so its FIFO receives no more
ODU-AIS. A read leaves the bits of tributaries still in alarm set, and a reset clears every alarm and
alarm bit.

The ``fifo_overflow`` bit is set two cycles after the edge at which a byte is dropped, and
``pending_overflow`` two cycles after the edge at which a FIFO's fourth pending slot fills, because
both flags are collected over the 80 FIFOs through registers.

Switch registers (target 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000 + 2r + h, r = 0 to 127, h = 0 or 1
     - shadow map row r, half h
     - RW
     - [9:0] lane 2h, [19:10] lane 2h + 1
     - 0 after the initialization walk
   * - 0x0100 + 2r + h
     - active map row r, half h
     - RO
     - same layout, rows 0 to 79 answered when the calendar reads the row, rows 80 to 127 an error
     - 0 after the initialization walk
   * - 0x0200
     - switch status
     - RC
     - [0] misalignment, [1] bad_address, [2] write_dropped
     - 0

Each 10-bit lane field holds [9] enable, [8:7] input lane (slice) and [6:0] page row. Map row r
serves calendar slot r. Rows 80 to 127 of the shadow can be written and read but are never used, and
a commit leaves their content free. A field naming page row 80 or more writes a row that is never
read, so those words are lost.

Top registers (target 5)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - identification
     - RO
     - [30:0] 0x0D4D_0001
     - constant
   * - 0x0001
     - top status
     - RC
     - [7:0] dropped and malformed packets, saturating at 255
     - 0

A read of any other top address gets an error response with data 0.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or resource. Where it says the
order is free, either outcome may occur and a test must accept both.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration write and commit in the same cycle at a partition
     - The commit goes first. It uses the shadow as it was before the write, and the write lands in
       the shadow afterwards. The top never sends both together.
   * - Write packet before a commit header at the top
     - The write reaches its partition before the commit. A packet offered after the commit header
       waits for ``config_in_ready``.
   * - Shadow map write during the switch's shadow copy
     - Held in a one-entry buffer and written when the copy ends. A second write during the same
       copy is dropped and sets ``write_dropped``. The top never sends either.
   * - Shadow map read during the shadow copy
     - Answered after the copy and after any held write, within 96 cycles.
   * - Active map read waiting for its row when the maps swap
     - Returns the row from the map that is active when the calendar reads that row.
   * - Read of map rows 80 to 127
     - Shadow rows are read normally. Active rows get an error response at once.
   * - Request at the switch during its initialization walk
     - A read gets an error response with data 0, and a write is dropped and sets ``write_dropped``.
       The top sends none then.
   * - Request at a partition in reset
     - Ignored, with no response.
   * - Two tributaries on one FIFO
     - Bytes of both go into the FIFO, which corrupts both tributaries but causes no hang. Two
       bytes that reach the FIFO in the same cycle enter it as one byte, the OR of both.
       Configuration does not check this.
   * - Two enabled calendar slots naming one FIFO
     - Each slot reads the oldest committed word, and a slot that finds none is idle, so the
       tributary's words are split between the slots.
   * - Two map entries on one page row of a lane
     - Both write, and the later slot of the period wins.
   * - Two lane fields of one map row naming the same input lane
     - Every such lane receives the word.
   * - Ingress word in the first cycle after reset
     - Ignored unless it carries ``multiframe_start``, because processing starts at the first
       ``multiframe_start`` after reset.
   * - Configuration access in the first cycle after reset
     - Not accepted, since ``config_in_ready`` is 0 for INIT_CYCLES.
   * - Reset during a packet
     - The rest of the old packet is discarded and counted until a header arrives.
   * - Reset and a commit in flight
     - The commit may or may not be made, so the kept fields of the active calendars are free.
   * - Reset and a write in flight
     - The kept fields of its entry may or may not change.
   * - Slot-table write and a JC of the same TS in the same cycle inside the slice
     - The clear of the write wins, and the JC is not used.
   * - Slot-table write at the slice's port after a good JC of its TS
     - The JC waits for the next touch of its TS and is written at the touch after. Counted in valid
       ingress words after the word that carries JC3, a write at the port with word k or earlier
       lets the JC count, and a later write discards it. For a direct ODU0, k is 10 for TS 1 to 16,
       6 for TS 17 to 32, 7 for TS 33 to 48, 8 for TS 49 to 64 and 9 for TS 65 to 80. For the
       members of an ODU2, whose JC is written at every member touch of the eight words that follow
       the learning touch of its rank-7 TS, a write with word 5 or earlier lets the JC count, one
       with word 13 or later discards it, and in between the outcome depends on the member TS.
   * - FIFO clear and an egress read of the same FIFO
     - Whether a word whose read began in the last 6 cycles is delivered is free. After the clear
       the FIFO holds no word.
   * - Register read in the cycle of an update
     - Returns the old or the new value, never a mix of fields. The order is free.
   * - Active calendar read during a commit
     - Returns the old or the new entry. The order is free, and the top blocks reads during a
       commit.
   * - Clearing read and a new event in the same cycle
     - The read returns the value before the event, and the event is kept.
   * - Read of an alarm bit and its tributary entering or leaving alarm in the same cycle (late
       change)
     - A tributary that enters alarm is read as 0 and its bit is set afterwards. A tributary whose
       alarm ends is read as 1 and its bit is cleared. A bit read while its tributary stays in alarm
       stays set.
   * - Read of an alarm bit near the start or end of an alarm, at the slice's port (late change)
     - Counted in cycles from the ingress word that carries ``multiframe_start``, a read of a direct
       ODU0's bit at cycle 0 or later returns 1 when the alarm starts there, and one at cycle -1 or
       later finds an alarm that ends there ended, so it returns 1 and clears the bit. A read one
       cycle earlier returns the old state. For a nested ODU0 the count starts at the ingress word
       that completes the OPU2 entity holding the MFAS byte of the multiframe start (for an ODU2
       frame at an odd byte of the pairs whose MFAS is the entity's last byte, the next entity). A
       read at cycle 9 or later returns the new state at the start and at cycle 8 or later at the
       end, a read at cycle 4 or earlier (3 at the end) the old state, and in between the cycle
       depends on the MFAS byte's place in its entity and in the ingress word, so either value may
       be returned.
   * - ``config_out_ready`` held low
     - The response holds, and ``config_in_ready`` stays 0.
