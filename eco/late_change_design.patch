diff --git a/constraints/dmx_top_func.sdc b/constraints/dmx_top_func.sdc
index 36e90d4..0c1a8ec 100644
--- a/constraints/dmx_top_func.sdc
+++ b/constraints/dmx_top_func.sdc
@@ -10,11 +10,9 @@ set_case_analysis 0 [get_ports scan_en]
 set_case_analysis 0 [get_ports test_mode]
 
 # constant response bits
-# slice responses use data bits 16 to 0 and switch responses bits 19 to 0, and each partition ties the
-# bits above low, so they reach the stations as constants with no timing arc behind them
-for {set bit 17} {$bit < 31} {incr bit} {
-  set_case_analysis 0 [get_pins u_slice*/config_response_data\[$bit\]]
-}
+# switch responses use data bits 19 to 0 and the switch ties the bits above low, so they reach the
+# station as constants with no timing arc behind them. Slice responses use every bit, since the
+# alarm words of the late change take bits 30 to 0.
 for {set bit 20} {$bit < 31} {incr bit} {
   set_case_analysis 0 [get_pins u_switch/config_response_data\[$bit\]]
 }
diff --git a/constraints/dmx_top_shift.sdc b/constraints/dmx_top_shift.sdc
index a2b3041..2501c32 100644
--- a/constraints/dmx_top_shift.sdc
+++ b/constraints/dmx_top_shift.sdc
@@ -10,11 +10,9 @@ set_case_analysis 1 [get_ports scan_en]
 set_case_analysis 1 [get_ports test_mode]
 
 # constant response bits
-# slice responses use data bits 16 to 0 and switch responses bits 19 to 0, and each partition ties the
-# bits above low, so they reach the stations as constants with no timing arc behind them
-for {set bit 17} {$bit < 31} {incr bit} {
-  set_case_analysis 0 [get_pins u_slice*/config_response_data\[$bit\]]
-}
+# switch responses use data bits 19 to 0 and the switch ties the bits above low, so they reach the
+# station as constants with no timing arc behind them. Slice responses use every bit, since the
+# alarm words of the late change take bits 30 to 0.
 for {set bit 20} {$bit < 31} {incr bit} {
   set_case_analysis 0 [get_pins u_switch/config_response_data\[$bit\]]
 }
diff --git a/designs/demux_slice.json b/designs/demux_slice.json
index 6badbe4..e7e382c 100644
--- a/designs/demux_slice.json
+++ b/designs/demux_slice.json
@@ -10,10 +10,14 @@
     "rtl/fifo_decoder.sv",
     "rtl/gmp_engine.sv",
     "rtl/odu2_context.sv",
+    "rtl/ais_generator.sv",
+    "rtl/ais_inserter.sv",
+    "rtl/nested_ais_inserter.sv",
     "rtl/slice_front.sv",
     "rtl/bank_writer.sv",
     "rtl/egress_reader.sv",
     "rtl/slice_config.sv",
+    "rtl/alarm_register.sv",
     "rtl/demux_slice.sv"
   ],
   "inc": [],
diff --git a/designs/dmx_top.json b/designs/dmx_top.json
index 560a205..fd3b487 100644
--- a/designs/dmx_top.json
+++ b/designs/dmx_top.json
@@ -12,10 +12,14 @@
     "rtl/fifo_decoder.sv",
     "rtl/gmp_engine.sv",
     "rtl/odu2_context.sv",
+    "rtl/ais_generator.sv",
+    "rtl/ais_inserter.sv",
+    "rtl/nested_ais_inserter.sv",
     "rtl/slice_front.sv",
     "rtl/bank_writer.sv",
     "rtl/egress_reader.sv",
     "rtl/slice_config.sv",
+    "rtl/alarm_register.sv",
     "rtl/demux_slice.sv",
     "rtl/switch_config.sv",
     "rtl/map_store.sv",
diff --git a/rtl/ais_generator.sv b/rtl/ais_generator.sv
new file mode 100644
index 0000000..701e661
--- /dev/null
+++ b/rtl/ais_generator.sv
@@ -0,0 +1,109 @@
+module ais_generator #(
+  parameter  int PERIOD = 475,
+  parameter  int STEP = 21,
+  parameter  int GROUPS = 2,
+  localparam int PHASE_BITS = $clog2(PERIOD)
+) (
+  input  logic                  clk,
+  input  logic                  rst_n,
+
+  input  logic                  multiframe_load,
+  input  logic [GROUPS-1:0]     round_start,
+
+  output logic [GROUPS-1:0]     advance,
+  output logic [8*GROUPS-1:0]   ais_byte,
+  output logic [8*GROUPS-1:0]   held_byte
+);
+
+  localparam logic [PHASE_BITS-1:0] STEP_VALUE = PHASE_BITS'(STEP);
+  localparam logic [PHASE_BITS-1:0] WRAP = PHASE_BITS'(PERIOD - STEP);
+  localparam logic [1:0]  LAST_ROW = 2'd3;
+  localparam logic [11:0] LAST_COLUMN = 12'd3823;
+
+  logic [PHASE_BITS-1:0] phase;
+  logic [PHASE_BITS-1:0] stepped;
+  logic        upcoming_advance;
+  logic [1:0]  row;
+  logic [11:0] column;
+  logic [7:0]  mfas;
+  logic        row_end;
+  logic        frame_end;
+  logic        step_position;
+  logic [7:0]  position_byte;
+  logic [7:0]  upcoming_byte;
+  logic [GROUPS-1:0]   round_advance;
+  logic [8*GROUPS-1:0] round_byte;
+  logic        lead_advance;
+  logic [7:0]  lead_byte;
+
+  // registers take their updates as data and not as load enables, so that synthesis infers no clock
+  // gate. The change is built as an ECO, where a new gate would be a new branch of the frozen tree.
+
+  // stuff phase of the next round at the nominal cm
+  // with p = PERIOD x g and p - cm = STEP x g, round j is stuff exactly when (j x STEP) mod PERIOD lies
+  // in 1 to STEP, which is (j x cm) mod p >= cm. Round 1 of a multiframe starts from STEP.
+  assign stepped = (phase >= WRAP) ? phase - WRAP : phase + STEP_VALUE;
+
+  always_ff @(posedge clk)
+    phase <= ({PHASE_BITS{multiframe_load}} & STEP_VALUE) |
+             ({PHASE_BITS{!multiframe_load && round_start[0]}} & stepped) |
+             ({PHASE_BITS{!multiframe_load && !round_start[0]}} & phase);
+
+  // frame position of the next byte
+  assign row_end = column == LAST_COLUMN;
+  assign frame_end = row_end && row == LAST_ROW;
+  assign step_position = round_start[0] && upcoming_advance;
+
+  always_ff @(posedge clk) begin
+    column <= {12{rst_n && step_position && !row_end}} & (column + 12'd1) |
+              {12{rst_n && !step_position}} & column;
+    row <= {2{rst_n && step_position && row_end}} & (row + 2'd1) |
+           {2{rst_n && !(step_position && row_end)}} & row;
+    mfas <= {8{rst_n && step_position && frame_end}} & (mfas + 8'd1) |
+            {8{rst_n && !(step_position && frame_end)}} & mfas;
+  end
+
+  // frame alignment, mfas, otu overhead area and ftfl, all ones elsewhere
+  always_comb begin
+    position_byte = 8'hFF;
+    if (row == 2'd0 && column < 12'd3)
+      position_byte = 8'hF6;
+    else if (row == 2'd0 && column < 12'd6)
+      position_byte = 8'h28;
+    else if (row == 2'd0 && column == 12'd6)
+      position_byte = mfas;
+    else if (row == 2'd0 && column < 12'd14)
+      position_byte = 8'h00;
+    else if (row == 2'd1 && column == 12'd13)
+      position_byte = 8'h00;
+  end
+
+  // the next round's advance and byte are registered a cycle after the phase or the position
+  // changes, which is in time, since a round starts at least five cycles after the one before and two
+  // after the multiframe start that loads the phase
+  always_ff @(posedge clk) begin
+    upcoming_advance <= phase == '0 || phase > STEP_VALUE;
+    upcoming_byte <= position_byte;
+  end
+
+  // round of each ring group
+  // both groups start a round in the same word of an even row. In an odd row, rings 8 to 15 start it
+  // one word after rings 0 to 7 and take the round that rings 0 to 7 hold by then.
+  assign lead_advance = (round_start[0] && upcoming_advance) || (!round_start[0] && round_advance[0]);
+  assign lead_byte = ({8{round_start[0]}} & upcoming_byte) | ({8{!round_start[0]}} & round_byte[7:0]);
+  assign advance[0] = lead_advance;
+  assign ais_byte[7:0] = lead_byte;
+
+  if (GROUPS == 2) begin : second_group
+    assign advance[1] = (round_start[1] && lead_advance) || (!round_start[1] && round_advance[1]);
+    assign ais_byte[15:8] = ({8{round_start[1]}} & lead_byte) | ({8{!round_start[1]}} & round_byte[15:8]);
+  end
+
+  always_ff @(posedge clk) begin
+    round_advance <= advance;
+    round_byte <= ais_byte;
+  end
+
+  assign held_byte = round_byte;
+
+endmodule
diff --git a/rtl/ais_inserter.sv b/rtl/ais_inserter.sv
new file mode 100644
index 0000000..c363345
--- /dev/null
+++ b/rtl/ais_inserter.sv
@@ -0,0 +1,169 @@
+module ais_inserter (
+  input  logic         clk,
+  input  logic         rst_n,
+
+  input  logic         word_odd,
+  input  logic [15:0]  ring_touch,
+  input  logic [79:0]  ring_phase,
+  input  logic         multiframe_load,
+  input  logic [159:0] slot_kind,
+  input  logic [559:0] slot_fifo,
+  input  logic [79:0]  ts_clear,
+
+  input  logic         jc_valid,
+  input  logic [6:0]   jc_ts,
+  input  logic         jc_crc8_error,
+
+  input  logic [63:0]  direct_group,
+  input  logic [127:0] direct_byte,
+
+  output logic [63:0]  lane_group,
+  output logic [127:0] lane_byte,
+  output logic [79:0]  ts_alarm
+);
+
+  localparam logic [1:0] KIND_DIRECT = 2'd1;
+
+  logic [1:0]  round_start;
+  logic [1:0]  advance;
+  logic [15:0] ais_byte;
+
+  logic [4:0]  jc_ts_upper;
+  logic [15:0] jc_ts_lower;
+
+  logic [15:0] ring_alarm;
+  logic [1:0]  ring_residue [16];
+  logic [15:0] ring_select;
+  logic [15:0] select_next;
+  logic [31:0] residue_next;
+  logic [1:0]  advance_next;
+
+  logic [15:0] select;
+  logic [31:0] residue;
+  logic [1:0]  lane_advance;
+  logic [63:0] ais_group;
+  logic [7:0]  low_byte;
+  logic [7:0]  high_byte;
+  logic [15:0] select_inverted;
+  logic [31:0] residue_inverted;
+  logic [1:0]  lane_advance_inverted;
+  logic [7:0]  low_byte_inverted;
+  logic [7:0]  high_byte_inverted;
+
+  // registers take their updates as data and not as load enables, so that synthesis infers no clock
+  // gate. The change is built as an ECO, where a new gate would be a new branch of the frozen tree.
+  // They hold their values inverted, since the kit's scan flop has only an inverted output, so that
+  // no register needs an inverter behind it.
+
+  // jc's ts as its upper three and lower four bits
+  always_comb begin
+    for (int upper = 0; upper < 5; upper++)
+      jc_ts_upper[upper] = jc_valid && jc_ts[6:4] == 3'(upper);
+    for (int lower = 0; lower < 16; lower++)
+      jc_ts_lower[lower] = jc_ts[3:0] == 4'(lower);
+  end
+
+  // failure history and alarm of every ts
+  // a failed crc-8 counts only for a direct odu0. The alarm follows two failed multiframes in a row
+  // and, like a received cm, takes effect at the next multiframe start. At the multiframe start
+  // failed takes the new alarm, so a multiframe without a jc of the ts, after a realign, neither
+  // fails nor ends an alarm.
+  for (genvar ts = 0; ts < 80; ts++) begin : slots
+    logic jc_here;
+    logic direct;
+    logic failed;
+    logic failed_before;
+    logic alarm;
+    logic failed_inverted;
+    logic failed_before_inverted;
+    logic alarm_inverted;
+
+    assign jc_here = jc_ts_upper[ts/16] && jc_ts_lower[ts%16];
+    assign direct = slot_kind[2*ts +: 2] == KIND_DIRECT;
+    assign failed = !failed_inverted;
+    assign failed_before = !failed_before_inverted;
+    assign alarm = !alarm_inverted;
+
+    always_ff @(posedge clk) begin
+      failed_inverted <= !(rst_n && !ts_clear[ts] &&
+                           ((jc_here && jc_crc8_error && direct) ||
+                            (!jc_here && failed && (!multiframe_load || failed_before))));
+      failed_before_inverted <= !(rst_n && !ts_clear[ts] &&
+                                  ((multiframe_load && failed) || (!multiframe_load && failed_before)));
+      alarm_inverted <= !(rst_n && !ts_clear[ts] &&
+                          ((multiframe_load && failed && failed_before) || (!multiframe_load && alarm)));
+    end
+
+    assign ts_alarm[ts] = alarm;
+  end
+
+  // frame generator
+  // ts 1 and ts 9 are the first ts of a round on rings 0 and 8, at phase 0
+  assign round_start[0] = ring_touch[0] && ring_phase[0];
+  assign round_start[1] = ring_touch[8] && ring_phase[40];
+
+  // 15,200 rounds are 475 x 32 and 15,200 - 14,528 = 672 is 21 x 32
+  ais_generator #(
+    .PERIOD (475),
+    .STEP   (21)
+  ) generator (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .multiframe_load (multiframe_load),
+    .round_start     (round_start),
+    .advance         (advance),
+    .ais_byte        (ais_byte),
+    .held_byte       ()
+  );
+
+  // alarm and fifo residue of the ts that each ring touches, then of each lane, which takes ring
+  // lane ^ 8 in an odd row
+  always_comb begin
+    for (int ring = 0; ring < 16; ring++) begin
+      ring_alarm[ring] = 1'b0;
+      ring_residue[ring] = '0;
+      for (int phase = 0; phase < 5; phase++) begin
+        ring_alarm[ring] |= ring_phase[5*ring+phase] && ts_alarm[16*phase+ring];
+        ring_residue[ring] |= {2{ring_phase[5*ring+phase]}} & slot_fifo[7*(16*phase+ring) +: 2];
+      end
+      ring_select[ring] = ring_touch[ring] && ring_alarm[ring];
+    end
+    for (int lane = 0; lane < 16; lane++) begin
+      select_next[lane] = word_odd ? ring_select[lane^8] : ring_select[lane];
+      residue_next[2*lane +: 2] = word_odd ? ring_residue[lane^8] : ring_residue[lane];
+    end
+    advance_next = word_odd ? {advance[0], advance[1]} : advance;
+  end
+
+  // lane registers, beside the engine's own
+  always_ff @(posedge clk) begin
+    select_inverted <= ~({16{rst_n}} & select_next);
+    residue_inverted <= ~residue_next;
+    lane_advance_inverted <= ~advance_next;
+    low_byte_inverted <= ~(word_odd ? ais_byte[15:8] : ais_byte[7:0]);
+    high_byte_inverted <= ~(word_odd ? ais_byte[7:0] : ais_byte[15:8]);
+  end
+
+  assign select = ~select_inverted;
+  assign residue = ~residue_inverted;
+  assign lane_advance = ~lane_advance_inverted;
+  assign low_byte = ~low_byte_inverted;
+  assign high_byte = ~high_byte_inverted;
+
+  // fifo group of each lane, none in a round in which the generator does not advance
+  always_comb begin
+    for (int lane = 0; lane < 16; lane++)
+      for (int group = 0; group < 4; group++)
+        ais_group[4*lane+group] = lane_advance[lane/8] && residue[2*lane +: 2] == 2'(group);
+  end
+
+  // a lane in alarm writes the generator's byte into its ts's fifo in the rounds in which the
+  // generator advances, and nothing in the others
+  always_comb begin
+    for (int lane = 0; lane < 16; lane++) begin
+      lane_group[4*lane +: 4] = select[lane] ? ais_group[4*lane +: 4] : direct_group[4*lane +: 4];
+      lane_byte[8*lane +: 8] = select[lane] ? (lane < 8 ? low_byte : high_byte) : direct_byte[8*lane +: 8];
+    end
+  end
+
+endmodule
diff --git a/rtl/alarm_register.sv b/rtl/alarm_register.sv
new file mode 100644
index 0000000..1ef5ca7
--- /dev/null
+++ b/rtl/alarm_register.sv
@@ -0,0 +1,115 @@
+module alarm_register #(
+  parameter  int NESTED_CONTEXTS = 2,
+  localparam int NESTED = 8 * NESTED_CONTEXTS
+) (
+  input  logic              clk,
+  input  logic              rst_n,
+
+  input  logic              request_valid,
+  input  logic              request_write,
+  input  logic [15:0]       request_address,
+  input  logic [79:0]       ts_alarm,
+  input  logic [NESTED-1:0] nested_alarm,
+
+  output logic [30:0]       alarm_data
+);
+
+  localparam int WORDS = 3;
+  localparam int WIDTH = 31;
+  localparam int NESTED_BIT = 15;
+  localparam int INDEX = $clog2(NESTED);
+
+  logic [WORDS-1:0]       word_hit;
+  logic [15:0]            status_offset;
+  logic                   status_hit;
+  logic [WORDS-1:0]       read_word;
+  logic                   read_status;
+  logic [INDEX-1:0]       read_index;
+  logic [WORDS-1:0]       answer_word;
+  logic                   answer_status;
+  logic [INDEX-1:0]       answer_index;
+  logic [NESTED-1:0]      answer_nested;
+  logic [WORDS*WIDTH-1:0] alarm_bit;
+  logic [NESTED-1:0]      nested_bit;
+  logic                   nested_data;
+
+  logic [WORDS-1:0]       read_word_inverted;
+  logic                   read_status_inverted;
+  logic [INDEX-1:0]       read_index_inverted;
+  logic [WORDS-1:0]       answer_word_inverted;
+  logic                   answer_status_inverted;
+  logic [INDEX-1:0]       answer_index_inverted;
+
+  // registers take their updates as data and not as load enables, so that synthesis infers no clock
+  // gate. The change is built as an ECO, where a new gate would be a new branch of the frozen tree.
+  // They hold their values inverted, since the kit's scan flop has only an inverted output, so that
+  // no register needs an inverter behind it.
+  assign read_word = ~read_word_inverted;
+  assign read_status = ~read_status_inverted;
+  assign read_index = ~read_index_inverted;
+  assign answer_word = ~answer_word_inverted;
+  assign answer_status = ~answer_status_inverted;
+  assign answer_index = ~answer_index_inverted;
+
+  // read stages one and two, in step with the configuration block's read pipeline
+  // the alarm words of the direct ts, and the nested ts status words, whose bit 15 the frozen design
+  // leaves 0. the offset from 0x0640 gives the nested ts, since from nine contexts on the index is wider
+  // than the six low bits that 0x0640 leaves clear.
+  always_comb begin
+    for (int w = 0; w < WORDS; w++)
+      word_hit[w] = request_valid && !request_write && request_address == 16'h0700 + 16'(w);
+    status_offset = request_address - 16'h0640;
+    status_hit = request_valid && !request_write && request_address >= 16'h0640 &&
+                 request_address < 16'h0640 + 16'(NESTED);
+  end
+
+  always_ff @(posedge clk) begin
+    read_word_inverted <= ~word_hit;
+    read_status_inverted <= !status_hit;
+    read_index_inverted <= ~status_offset[INDEX-1:0];
+    answer_word_inverted <= ~read_word;
+    answer_status_inverted <= !read_status;
+    answer_index_inverted <= ~read_index;
+  end
+
+  always_comb begin
+    for (int n = 0; n < NESTED; n++)
+      answer_nested[n] = answer_status && answer_index == INDEX'(n);
+  end
+
+  // alarm bits, set while a tributary is in alarm and cleared by a read of their word once it has
+  // ended; they are stored inverted like the other registers
+  for (genvar bit_index = 0; bit_index < WORDS * WIDTH; bit_index++) begin : bits
+    if (bit_index < 80) begin : used
+      logic alarm_bit_inverted;
+
+      always_ff @(posedge clk)
+        alarm_bit_inverted <= !(rst_n &&
+                                (ts_alarm[bit_index] || (alarm_bit[bit_index] && !answer_word[bit_index/WIDTH])));
+
+      assign alarm_bit[bit_index] = !alarm_bit_inverted;
+    end else begin : unused
+      assign alarm_bit[bit_index] = 1'b0;
+    end
+  end
+
+  for (genvar n = 0; n < NESTED; n++) begin : nested_bits
+    logic nested_bit_inverted;
+
+    always_ff @(posedge clk)
+      nested_bit_inverted <= !(rst_n && (nested_alarm[n] || (nested_bit[n] && !answer_nested[n])));
+
+    assign nested_bit[n] = !nested_bit_inverted;
+  end
+
+  // read stage three: the word read, or zero, for the configuration block's response register
+  assign nested_data = |(answer_nested & nested_bit);
+
+  always_comb begin
+    alarm_data = '0;
+    for (int w = 0; w < WORDS; w++)
+      alarm_data = alarm_data | ({WIDTH{answer_word[w]}} & alarm_bit[WIDTH*w +: WIDTH]);
+    alarm_data[NESTED_BIT] = alarm_data[NESTED_BIT] | nested_data;
+  end
+
+endmodule
diff --git a/rtl/demux_slice.sv b/rtl/demux_slice.sv
index 082cd9a..194abd6 100644
--- a/rtl/demux_slice.sv
+++ b/rtl/demux_slice.sv
@@ -84,6 +84,10 @@ module demux_slice #(
   logic pending_overflow;
   logic parity_corrected;
 
+  logic [79:0]       ts_alarm;
+  logic [NESTED-1:0] nested_alarm;
+  logic [30:0]       alarm_data;
+
   // chains are stitched at scan insertion
   assign scan_out = '0;
 
@@ -139,7 +143,9 @@ module demux_slice #(
     .context_mfas             (context_mfas),
     .context_loss_count       (context_loss_count),
     .nested_cm_valid          (nested_cm_valid),
-    .nested_cm                (nested_cm)
+    .nested_cm                (nested_cm),
+    .ts_alarm                 (ts_alarm),
+    .nested_alarm             (nested_alarm)
   );
 
   bank_writer #(
@@ -185,6 +191,19 @@ module demux_slice #(
     .parity_corrected      (parity_corrected)
   );
 
+  alarm_register #(
+    .NESTED_CONTEXTS (NESTED_CONTEXTS)
+  ) alarms (
+    .clk             (clk),
+    .rst_n           (slice_rst_n),
+    .request_valid   (request_valid),
+    .request_write   (request_write),
+    .request_address (request_address),
+    .ts_alarm        (ts_alarm),
+    .nested_alarm    (nested_alarm),
+    .alarm_data      (alarm_data)
+  );
+
   slice_config #(
     .NESTED_CONTEXTS (NESTED_CONTEXTS)
   ) configuration (
@@ -227,7 +246,8 @@ module demux_slice #(
     .nested_cm           (nested_cm),
     .fifo_overflow       (fifo_overflow),
     .pending_overflow    (pending_overflow),
-    .parity_corrected    (parity_corrected)
+    .parity_corrected    (parity_corrected),
+    .alarm_data          (alarm_data)
   );
 
 endmodule
diff --git a/rtl/nested_ais_inserter.sv b/rtl/nested_ais_inserter.sv
new file mode 100644
index 0000000..1cffc10
--- /dev/null
+++ b/rtl/nested_ais_inserter.sv
@@ -0,0 +1,114 @@
+module nested_ais_inserter (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic        touch,
+  input  logic [1:0]  quarter,
+  input  logic        multiframe_load,
+  input  logic [7:0]  nested_enable,
+  input  logic [55:0] nested_fifo,
+  input  logic [7:0]  nested_clear,
+
+  input  logic        jc_valid,
+  input  logic [2:0]  jc_slot,
+  input  logic        jc_crc8_error,
+
+  input  logic [7:0]  context_group,
+  input  logic [15:0] context_byte,
+
+  output logic [7:0]  lane_group,
+  output logic [15:0] lane_byte,
+  output logic [7:0]  nested_alarm
+);
+
+  logic       advance;
+  logic [7:0] ais_byte;
+  logic [7:0] lane_ais_byte;
+
+  logic [1:0]  select_next;
+  logic [7:0]  group_next;
+  logic [1:0]  select;
+  logic [7:0]  ais_group;
+  logic [1:0]  select_inverted;
+  logic [7:0]  ais_group_inverted;
+
+  // registers take their updates as data and not as load enables, so that synthesis infers no clock
+  // gate. The change is built as an ECO, where a new gate would be a new branch of the frozen tree.
+  // They hold their values inverted, since the kit's scan flop has only an inverted output, so that
+  // no register needs an inverter behind it.
+
+  // failure history and alarm of every nested odu0
+  // as on the direct lanes, on the opu2 multiframe: two failed jcs in a row start the alarm at the
+  // next opu2 multiframe start, which is where the second failed cm would have applied, and a
+  // multiframe whose jc the context missed out of frame neither fails nor ends an alarm
+  for (genvar k = 0; k < 8; k++) begin : slots
+    logic jc_here;
+    logic failed;
+    logic failed_before;
+    logic alarm;
+    logic failed_inverted;
+    logic failed_before_inverted;
+    logic alarm_inverted;
+
+    assign jc_here = jc_valid && jc_slot == 3'(k);
+    assign failed = !failed_inverted;
+    assign failed_before = !failed_before_inverted;
+    assign alarm = !alarm_inverted;
+
+    always_ff @(posedge clk) begin
+      failed_inverted <= !(rst_n && !nested_clear[k] &&
+                           ((jc_here && jc_crc8_error && nested_enable[k]) ||
+                            (!jc_here && failed && (!multiframe_load || failed_before))));
+      failed_before_inverted <= !(rst_n && !nested_clear[k] &&
+                                  ((multiframe_load && failed) || (!multiframe_load && failed_before)));
+      alarm_inverted <= !(rst_n && !nested_clear[k] &&
+                          ((multiframe_load && failed && failed_before) || (!multiframe_load && alarm)));
+    end
+
+    assign nested_alarm[k] = alarm;
+  end
+
+  // frame generator at the nested nominal cm, one round of four pairs at a time
+  // 15,232 rounds are 238 x 64 and 15,232 - 15,168 = 64, so round j is stuff when j mod 238 is 1
+  ais_generator #(
+    .PERIOD (238),
+    .STEP   (1),
+    .GROUPS (1)
+  ) generator (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .multiframe_load (multiframe_load),
+    .round_start     (touch && quarter == 2'd0),
+    .advance         (advance),
+    .ais_byte        (ais_byte),
+    .held_byte       (lane_ais_byte)
+  );
+
+  // lane 0 takes the even opu2 ts of the pair and lane 1 the odd one, in step with the context's
+  // fifo decoders and byte registers
+  always_comb begin
+    for (int lane = 0; lane < 2; lane++) begin
+      select_next[lane] = touch && nested_alarm[2*quarter+lane] && nested_enable[2*quarter+lane];
+      for (int group = 0; group < 4; group++)
+        group_next[4*lane+group] = advance && nested_fifo[7*(2*quarter+lane) +: 2] == 2'(group);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    select_inverted <= ~({2{rst_n}} & select_next);
+    ais_group_inverted <= ~group_next;
+  end
+
+  assign select = ~select_inverted;
+  assign ais_group = ~ais_group_inverted;
+
+  // a lane in alarm writes the generator's byte in the rounds in which the generator advances, and
+  // nothing in the others
+  always_comb begin
+    for (int lane = 0; lane < 2; lane++) begin
+      lane_group[4*lane +: 4] = select[lane] ? ais_group[4*lane +: 4] : context_group[4*lane +: 4];
+      lane_byte[8*lane +: 8] = select[lane] ? lane_ais_byte : context_byte[8*lane +: 8];
+    end
+  end
+
+endmodule
diff --git a/rtl/odu2_context.sv b/rtl/odu2_context.sv
index deece20..93cd5fc 100644
--- a/rtl/odu2_context.sv
+++ b/rtl/odu2_context.sv
@@ -20,7 +20,14 @@ module odu2_context #(
   output logic [7:0]    mfas,
   output logic [7:0]    loss_count,
   output logic [7:0]    nested_cm_valid,
-  output logic [111:0]  nested_cm
+  output logic [111:0]  nested_cm,
+
+  output logic          pair_touch,
+  output logic [1:0]    pair_quarter,
+  output logic          multiframe_load,
+  output logic          jc_valid,
+  output logic [2:0]    jc_slot,
+  output logic          jc_crc8_error
 );
 
   localparam logic [10:0] LAST_PAIR = 11'd1911;
@@ -371,6 +378,14 @@ module odu2_context #(
     assign lane_byte[8*lane +: 8] = output_byte;
   end
 
+  // pair events and decoded jc for the late change's inserter
+  assign pair_touch = touch;
+  assign pair_quarter = aligned_quarter;
+  assign multiframe_load = multiframe_start;
+  assign jc_valid = decoded_valid;
+  assign jc_slot = decoded_slot;
+  assign jc_crc8_error = decoded_crc8_error;
+
   // next and active cm per nested ts
   for (genvar ts = 0; ts < 8; ts++) begin : slots
     logic [13:0] next;
diff --git a/rtl/slice_config.sv b/rtl/slice_config.sv
index 2172ef7..1f966da 100644
--- a/rtl/slice_config.sv
+++ b/rtl/slice_config.sv
@@ -47,7 +47,8 @@ module slice_config #(
 
   input  logic                         fifo_overflow,
   input  logic                         pending_overflow,
-  input  logic                         parity_corrected
+  input  logic                         parity_corrected,
+  input  logic [30:0]                  alarm_data
 );
 
   localparam int SLOTS = 80;
@@ -442,7 +443,7 @@ module slice_config #(
 
   always_ff @(posedge clk) begin
     response_error <= part_error;
-    response_data <= 31'(read_data);
+    response_data <= 31'(read_data) | alarm_data;
   end
 
 endmodule
diff --git a/rtl/slice_front.sv b/rtl/slice_front.sv
index ea41aa1..bfb69aa 100644
--- a/rtl/slice_front.sv
+++ b/rtl/slice_front.sv
@@ -34,7 +34,9 @@ module slice_front #(
   output logic [NESTED_CONTEXTS*8-1:0]  context_mfas,
   output logic [NESTED_CONTEXTS*8-1:0]  context_loss_count,
   output logic [NESTED_CONTEXTS*8-1:0]  nested_cm_valid,
-  output logic [NESTED_CONTEXTS*112-1:0] nested_cm
+  output logic [NESTED_CONTEXTS*112-1:0] nested_cm,
+  output logic [79:0]                   ts_alarm,
+  output logic [NESTED_CONTEXTS*8-1:0]  nested_alarm
 );
 
   logic         accept;
@@ -65,6 +67,9 @@ module slice_front #(
   logic [111:0] member_tag;
   logic [127:0] member_byte;
 
+  logic [63:0]  direct_group;
+  logic [127:0] direct_byte;
+
   slice_ingress ingress (
     .clk                      (clk),
     .rst_n                    (rst_n),
@@ -145,9 +150,9 @@ module slice_front #(
     .jc_decoded_ts         (jc_ts),
     .jc_decoded_cm         (jc_cm),
     .jc_decoded_crc8_error (jc_crc8_error),
-    .lane_group            (lane_group[63:0]),
+    .lane_group            (direct_group),
     .lane_slot             (lane_slot[143:0]),
-    .lane_byte             (lane_byte[127:0]),
+    .lane_byte             (direct_byte),
     .member_valid          (member_valid),
     .member_tag            (member_tag),
     .member_byte           (member_byte),
@@ -155,7 +160,37 @@ module slice_front #(
     .ts_cm                 (ts_cm)
   );
 
+  // odu-ais in place of the direct lanes' data, ahead of the bank writer
+  ais_inserter inserter (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .word_odd        (word_odd),
+    .ring_touch      (ring_touch),
+    .ring_phase      (ring_phase),
+    .multiframe_load (multiframe_load),
+    .slot_kind       (slot_kind),
+    .slot_fifo       (slot_fifo),
+    .ts_clear        (ts_clear),
+    .jc_valid        (jc_valid),
+    .jc_ts           (jc_ts),
+    .jc_crc8_error   (jc_crc8_error),
+    .direct_group    (direct_group),
+    .direct_byte     (direct_byte),
+    .lane_group      (lane_group[63:0]),
+    .lane_byte       (lane_byte[127:0]),
+    .ts_alarm        (ts_alarm)
+  );
+
   for (genvar context_index = 0; context_index < NESTED_CONTEXTS; context_index++) begin : contexts
+    logic [7:0]  context_group;
+    logic [15:0] context_byte;
+    logic        pair_touch;
+    logic [1:0]  pair_quarter;
+    logic        context_multiframe_load;
+    logic        context_jc_valid;
+    logic [2:0]  context_jc_slot;
+    logic        context_jc_crc8_error;
+
     odu2_context #(
       .CONTEXT (context_index)
     ) nested (
@@ -167,14 +202,40 @@ module slice_front #(
       .nested_enable   (nested_enable[8*context_index +: 8]),
       .nested_fifo     (nested_fifo[56*context_index +: 56]),
       .nested_clear    (nested_clear[8*context_index +: 8]),
-      .lane_group      (lane_group[4*(16+2*context_index) +: 8]),
+      .lane_group      (context_group),
       .lane_slot       (lane_slot[9*(16+2*context_index) +: 18]),
-      .lane_byte       (lane_byte[8*(16+2*context_index) +: 16]),
+      .lane_byte       (context_byte),
       .in_frame        (context_in_frame[context_index]),
       .mfas            (context_mfas[8*context_index +: 8]),
       .loss_count      (context_loss_count[8*context_index +: 8]),
       .nested_cm_valid (nested_cm_valid[8*context_index +: 8]),
-      .nested_cm       (nested_cm[112*context_index +: 112])
+      .nested_cm       (nested_cm[112*context_index +: 112]),
+      .pair_touch      (pair_touch),
+      .pair_quarter    (pair_quarter),
+      .multiframe_load (context_multiframe_load),
+      .jc_valid        (context_jc_valid),
+      .jc_slot         (context_jc_slot),
+      .jc_crc8_error   (context_jc_crc8_error)
+    );
+
+    // odu-ais in place of the context's lanes' data
+    nested_ais_inserter inserter (
+      .clk             (clk),
+      .rst_n           (rst_n),
+      .touch           (pair_touch),
+      .quarter         (pair_quarter),
+      .multiframe_load (context_multiframe_load),
+      .nested_enable   (nested_enable[8*context_index +: 8]),
+      .nested_fifo     (nested_fifo[56*context_index +: 56]),
+      .nested_clear    (nested_clear[8*context_index +: 8]),
+      .jc_valid        (context_jc_valid),
+      .jc_slot         (context_jc_slot),
+      .jc_crc8_error   (context_jc_crc8_error),
+      .context_group   (context_group),
+      .context_byte    (context_byte),
+      .lane_group      (lane_group[4*(16+2*context_index) +: 8]),
+      .lane_byte       (lane_byte[8*(16+2*context_index) +: 16]),
+      .nested_alarm    (nested_alarm[8*context_index +: 8])
     );
   end
 
