`timescale 1ns/1ps
module dmx_top_tb;

  localparam int SLICES = 4;
  localparam int LANES = 4;
  localparam int SLOTS = 80;
  localparam int STREAMS = LANES * SLOTS;
  localparam int WORDS_PER_ROW = 239;
  localparam int ROWS = 4;
  localparam int FRAMES = 80;
  localparam int WORDS_PER_MULTIFRAME = WORDS_PER_ROW * ROWS * FRAMES;
  localparam int LEVEL1_ROUNDS = 15200;
  localparam int LEVEL2_ROUNDS = 15232;
  localparam int LEVEL2_COLUMNS = 3824;
  localparam int LEVEL2_ROUNDS_PER_FRAME = 1904;
  localparam int CASE_WORDS = 32768;
  localparam int TABLE_ENTRIES = 8;
  localparam int ODU2_MAX = 16;
  localparam int EPOCH_MAX = 96;
  localparam int CODES = 1024;
  localparam int ERAS = 8;
  localparam int ERROR_STOP = 40;
  localparam int STUCK_CYCLES = 4000;
  localparam int CALENDAR_PHASE = 14;
  localparam int INIT_CYCLES = 160;

  localparam logic [63:0] CASE_MAGIC = 64'h0000_0000_0D4D_CA5E;

  localparam int KIND_DIRECT = 1;
  localparam int KIND_MEMBER = 2;

  localparam int COMMAND_WRITE = 'h01;
  localparam int COMMAND_READ = 'h02;
  localparam int COMMAND_COMMIT = 'h03;
  localparam int COMMAND_SEND = 'h04;
  localparam int COMMAND_EXPECT = 'h05;
  localparam int COMMAND_OFFER = 'h06;
  localparam int COMMAND_WAIT_WORDS = 'h07;
  localparam int COMMAND_WAIT_CYCLES = 'h08;
  localparam int COMMAND_WAIT_PHASE = 'h09;
  localparam int COMMAND_RESET = 'h0A;
  localparam int COMMAND_WINDOW = 'h0B;
  localparam int COMMAND_GUARD = 'h0C;
  localparam int COMMAND_HOLD_OUTPUT = 'h0D;
  localparam int COMMAND_PULSE = 'h0E;
  localparam int COMMAND_END = 'h0F;

  // check groups
  localparam int GROUP_CONFIG = 0;
  localparam int GROUP_HANDSHAKE = 1;
  localparam int GROUP_RESET = 2;
  localparam int GROUP_EGRESS = 3;
  localparam int GROUP_SWAP = 4;
  localparam int GROUP_CALENDAR = 5;
  localparam int GROUP_PROGRESS = 6;
  localparam int GROUP_THROUGHPUT = 7;
  localparam int GROUP_TIMING = 8;
  localparam int GROUP_BENCH = 9;
  localparam int GROUPS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns;

  logic [127:0] ingress_data [SLICES];
  logic         ingress_valid [SLICES];
  logic         ingress_frame_start [SLICES];
  logic         ingress_multiframe_start [SLICES];
  logic [127:0] egress_data [LANES];
  logic         egress_valid [LANES];
  logic         egress_calendar_start [LANES];
  logic [31:0]  config_in_data = '0;
  logic         config_in_valid = 1'b0;
  logic         config_in_ready;
  logic [31:0]  config_out_data;
  logic         config_out_valid;
  logic         config_out_ready = 1'b1;
  logic [43:0]  scan_out;

  dmx_top dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (1'b0),
    .test_mode                 (1'b0),
    .scan_in                   (44'd0),
    .scan_out                  (scan_out),
    .ingress0_data             (ingress_data[0]),
    .ingress0_valid            (ingress_valid[0]),
    .ingress0_frame_start      (ingress_frame_start[0]),
    .ingress0_multiframe_start (ingress_multiframe_start[0]),
    .ingress1_data             (ingress_data[1]),
    .ingress1_valid            (ingress_valid[1]),
    .ingress1_frame_start      (ingress_frame_start[1]),
    .ingress1_multiframe_start (ingress_multiframe_start[1]),
    .ingress2_data             (ingress_data[2]),
    .ingress2_valid            (ingress_valid[2]),
    .ingress2_frame_start      (ingress_frame_start[2]),
    .ingress2_multiframe_start (ingress_multiframe_start[2]),
    .ingress3_data             (ingress_data[3]),
    .ingress3_valid            (ingress_valid[3]),
    .ingress3_frame_start      (ingress_frame_start[3]),
    .ingress3_multiframe_start (ingress_multiframe_start[3]),
    .egress0_data              (egress_data[0]),
    .egress0_valid             (egress_valid[0]),
    .egress0_calendar_start    (egress_calendar_start[0]),
    .egress1_data              (egress_data[1]),
    .egress1_valid             (egress_valid[1]),
    .egress1_calendar_start    (egress_calendar_start[1]),
    .egress2_data              (egress_data[2]),
    .egress2_valid             (egress_valid[2]),
    .egress2_calendar_start    (egress_calendar_start[2]),
    .egress3_data              (egress_data[3]),
    .egress3_valid             (egress_valid[3]),
    .egress3_calendar_start    (egress_calendar_start[3]),
    .config_in_data            (config_in_data),
    .config_in_valid           (config_in_valid),
    .config_in_ready           (config_in_ready),
    .config_out_data           (config_out_data),
    .config_out_valid          (config_out_valid),
    .config_out_ready          (config_out_ready)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // case file
  logic [63:0] case_words [0:CASE_WORDS-1];
  string test_name;
  int params_base;
  int slots_base;
  int table_base;
  int odu2_base;
  int nested_base;
  int commands_base;
  int epochs_base;
  int tributaries_base;
  longint watchdog_cycles;
  int table_last;
  int nested_last;
  int lead [SLICES];
  int gap_modulus [SLICES];
  int odu2_count;
  longint model_valid_ppm;
  longint valid_tolerance_ppm;
  longint init_min;
  longint init_max;
  longint hold_min;
  longint hold_max;
  int reset_settle;
  longint egress_earliest;
  longint egress_certain;

  // payload pattern, identical in the reference model
  function automatic logic [7:0] pattern(input int unsigned code, input int unsigned index);
    logic [31:0] x;
    logic [31:0] y;
    x = {code[9:0], index[21:0]};
    y = x * 32'h9E37_79B1;
    return y[31:24] ^ y[15:8];
  endfunction

  function automatic logic [7:0] crc8(input logic [15:0] value);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = crc[7] ^ value[bit_index];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h0D;
      end
    end
    return crc;
  endfunction

  function automatic logic [4:0] crc5(input logic [9:0] value);
    logic [4:0] crc;
    logic feedback;
    crc = '0;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      feedback = crc[4] ^ value[bit_index];
      crc = {crc[3:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 5'h03;
      end
    end
    return crc;
  endfunction

  // JC1..JC6; a flip mask corrupts a field after its CRC is formed
  function automatic logic [47:0] jc_bytes(input logic [13:0] cm, input logic [9:0] cnd,
                                           input logic [13:0] cm_flip, input logic [9:0] cnd_flip);
    logic [15:0] field;
    logic [7:0] check8;
    logic [4:0] check5;
    logic [9:0] sent_cnd;
    field = {cm, 2'b00};
    check8 = crc8(field);
    field = field ^ {cm_flip, 2'b00};
    check5 = crc5(cnd);
    sent_cnd = cnd ^ cnd_flip;
    return {field, check8, sent_cnd[9:5], 3'b000, sent_cnd[4:0], 3'b000, check5, 3'b000};
  endfunction

  function automatic logic [127:0] stream_word(input int code, input int unsigned first, input int unsigned index);
    logic [127:0] word;
    int unsigned base;
    base = first + 16 * index;
    for (int b = 0; b < 16; b++) begin
      word[127 - 8 * b -: 8] = pattern(code, base + b);
    end
    return word;
  endfunction

  // check bookkeeping
  int errors [GROUPS];
  longint checks [GROUPS];
  int total_errors = 0;
  longint cycle = 0;
  logic finished = 1'b0;

  function automatic string group_name(input int group);
    case (group)
      GROUP_CONFIG: return "configuration responses";
      GROUP_HANDSHAKE: return "configuration handshake";
      GROUP_RESET: return "reset behaviour";
      GROUP_EGRESS: return "egress words";
      GROUP_SWAP: return "swap boundaries";
      GROUP_CALENDAR: return "egress calendar";
      GROUP_PROGRESS: return "stream progress";
      GROUP_THROUGHPUT: return "throughput";
      GROUP_TIMING: return "egress timing";
      default: return "bench";
    endcase
  endfunction

  task automatic fail(input int group, input string message);
    errors[group]++;
    total_errors++;
    if (total_errors <= ERROR_STOP) begin
      $display("MISMATCH cycle %0d %s: %s", cycle, group_name(group), message);
    end
    if (total_errors == ERROR_STOP) begin
      $display("stopping after %0d mismatches", ERROR_STOP);
      finished = 1'b1;
      $finish;
    end
  endtask

  // generator tables
  int unsigned slot_info [SLICES][SLOTS];
  logic [63:0] slot_table [SLICES][SLOTS][TABLE_ENTRIES];
  logic [63:0] odu2_info [ODU2_MAX];
  logic [63:0] nested_table [ODU2_MAX][8][TABLE_ENTRIES];

  // generator state
  int era = 0;
  logic era_started = 1'b0;
  logic streams_running = 1'b0;
  longint stream_cycle;
  longint words_sent [SLICES];
  int multiframe [SLICES];
  int frame [SLICES];
  int row [SLICES];
  int word_index [SLICES];
  int next_slot [SLICES];
  logic [47:0] level1_jc [SLICES];
  int unsigned accumulator [SLICES][SLOTS];
  int unsigned cm_now [SLICES][SLOTS];
  int unsigned direct_count [SLICES][SLOTS];

  int odu2_preroll [ODU2_MAX];
  int odu2_row [ODU2_MAX];
  int odu2_column [ODU2_MAX];
  int odu2_frame [ODU2_MAX];
  int odu2_mfas [ODU2_MAX];
  int odu2_multiframe [ODU2_MAX];
  logic [47:0] odu2_jc [ODU2_MAX];
  int unsigned nested_accumulator [ODU2_MAX][8];
  int unsigned nested_cm [ODU2_MAX][8];
  int unsigned nested_count [ODU2_MAX][8];

  // a cm above p marks every round as data, exactly as p does
  function automatic int unsigned rate(input int unsigned cm, input int unsigned rounds);
    return (cm > rounds) ? rounds : cm;
  endfunction

  function automatic logic [63:0] slot_entry(input int slice_index, input int slot, input int index);
    return slot_table[slice_index][slot][(index > table_last) ? table_last : index];
  endfunction

  function automatic logic [63:0] nested_entry(input int odu2, input int k, input int index);
    return nested_table[odu2][k][(index > nested_last) ? nested_last : index];
  endfunction

  task automatic load_case();
    string path;
    int pointer;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    path = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    $readmemh(path, case_words);
    if (case_words[0] != CASE_MAGIC) begin
      $display("test case %s could not be read", path);
      fail(GROUP_BENCH, "missing test case");
      finished = 1'b1;
      $finish;
    end
    params_base = int'(case_words[1]);
    slots_base = int'(case_words[2]);
    table_base = int'(case_words[3]);
    odu2_base = int'(case_words[4]);
    nested_base = int'(case_words[5]);
    commands_base = int'(case_words[6]);
    epochs_base = int'(case_words[7]);
    tributaries_base = int'(case_words[8]);
    watchdog_cycles = longint'(case_words[params_base]);
    table_last = int'(case_words[params_base + 1]);
    for (int s = 0; s < SLICES; s++) begin
      lead[s] = int'(case_words[params_base + 2][16 * s +: 16]);
    end
    for (int s = 0; s < SLICES; s++) begin
      gap_modulus[s] = int'(case_words[params_base + 3][16 * s +: 16]);
    end
    odu2_count = int'(case_words[params_base + 4]);
    nested_last = int'(case_words[params_base + 5]);
    model_valid_ppm = longint'(case_words[params_base + 6][31:0]);
    valid_tolerance_ppm = longint'(case_words[params_base + 6][63:32]);
    init_min = longint'(case_words[params_base + 7][31:0]);
    init_max = longint'(case_words[params_base + 7][63:32]);
    hold_min = longint'(case_words[params_base + 8][31:0]);
    hold_max = longint'(case_words[params_base + 8][63:32]);
    reset_settle = int'(case_words[params_base + 9]);
    egress_earliest = longint'(case_words[params_base + 10][31:0]);
    egress_certain = longint'(case_words[params_base + 10][63:32]);
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLOTS; t++) begin
        slot_info[s][t] = int'(case_words[slots_base + s * SLOTS + t]);
        for (int m = 0; m <= table_last; m++) begin
          slot_table[s][t][m] = case_words[table_base + (s * SLOTS + t) * (table_last + 1) + m];
        end
      end
    end
    for (int g = 0; g < odu2_count; g++) begin
      odu2_info[g] = case_words[odu2_base + g];
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i <= nested_last; i++) begin
          nested_table[g][k][i] = case_words[nested_base + (g * 8 + k) * (nested_last + 1) + i];
        end
      end
    end
    pointer = epochs_base;
    load_epochs(pointer);
    load_tributaries();
  endtask

  // stream start: every slice begins in the lead-in before multiframe 0, after aligned_lead words
  // where that is set
  int aligned_lead = 0;
  longint stream_start_cycle = -1;

  task automatic start_streams();
    int position;
    stream_cycle = 0;
    for (int s = 0; s < SLICES; s++) begin
      position = WORDS_PER_MULTIFRAME - (aligned_lead > 0 ? aligned_lead : lead[s]);
      words_sent[s] = 0;
      multiframe[s] = -1;
      frame[s] = position / (WORDS_PER_ROW * ROWS);
      row[s] = (position / WORDS_PER_ROW) % ROWS;
      word_index[s] = position % WORDS_PER_ROW;
      next_slot[s] = 0;
      level1_jc[s] = frame_jc(s, frame[s]);
      for (int t = 0; t < SLOTS; t++) begin
        accumulator[s][t] = 0;
        cm_now[s][t] = 0;
        direct_count[s][t] = 0;
      end
    end
    for (int g = 0; g < odu2_count; g++) begin
      odu2_preroll[g] = int'(odu2_info[g][31:16]);
      odu2_row[g] = 0;
      odu2_column[g] = 1;
      odu2_frame[g] = 0;
      odu2_mfas[g] = int'(odu2_info[g][39:32]);
      odu2_multiframe[g] = 0;
      for (int k = 0; k < 8; k++) begin
        nested_cm[g][k] = rate(int'(nested_entry(g, k, 0)[13:0]), LEVEL2_ROUNDS);
        nested_accumulator[g][k] = ((odu2_mfas[g] % 8) * LEVEL2_ROUNDS_PER_FRAME * nested_cm[g][k]) % LEVEL2_ROUNDS;
        nested_count[g][k] = 0;
      end
    end
    streams_running = 1'b1;
  endtask

  task automatic odu2_byte(input int g, output logic [7:0] value);
    int column;
    int r;
    int k;
    int slice_index;
    logic [63:0] entry;
    logic [63:0] next_entry;
    logic fas_error;
    if (odu2_preroll[g] > 0) begin
      odu2_preroll[g]--;
      value = 8'h00;
      return;
    end
    column = odu2_column[g];
    r = odu2_row[g];
    slice_index = int'(odu2_info[g][1:0]);
    if (r == 0 && column == 1) begin
      if (odu2_frame[g] > 0 && odu2_mfas[g] % 8 == 0) begin
        odu2_multiframe[g]++;
        for (int n = 0; n < 8; n++) begin
          nested_cm[g][n] = rate(int'(nested_entry(g, n, odu2_multiframe[g])[13:0]), LEVEL2_ROUNDS);
          nested_accumulator[g][n] = 0;
        end
      end
      k = odu2_mfas[g] % 8;
      entry = nested_entry(g, k, odu2_multiframe[g]);
      next_entry = nested_entry(g, k, odu2_multiframe[g] + 1);
      odu2_jc[g] = jc_bytes(next_entry[13:0], entry[25:16], entry[45:32], entry[57:48]);
    end
    fas_error = odu2_info[g][47:40] != 8'hFF && odu2_frame[g] >= int'(odu2_info[g][47:40])
                && odu2_frame[g] < int'(odu2_info[g][47:40]) + int'(odu2_info[g][55:48])
                && column == int'(odu2_info[g][58:56]);
    value = 8'h00;
    if (r == 0 && column <= 3) begin
      value = fas_error ? 8'h00 : 8'hF6;
    end else if (r == 0 && column <= 6) begin
      value = fas_error ? 8'h00 : 8'h28;
    end else if (r == 0 && column == 7) begin
      value = odu2_mfas[g][7:0];
    end else if (r < 3 && column == 15) begin
      value = odu2_jc[g][23 - 8 * r -: 8];
    end else if (r < 3 && column == 16) begin
      value = odu2_jc[g][47 - 8 * r -: 8];
    end else if (column >= 17) begin
      k = (column - 17) % 8;
      nested_accumulator[g][k] = nested_accumulator[g][k] + nested_cm[g][k];
      if (nested_accumulator[g][k] >= LEVEL2_ROUNDS) begin
        nested_accumulator[g][k] = nested_accumulator[g][k] - LEVEL2_ROUNDS;
      end
      if (nested_accumulator[g][k] < nested_cm[g][k]) begin
        value = pattern(slice_index * 256 + 128 + 8 * g + k, nested_count[g][k]);
        nested_count[g][k]++;
      end
    end
    column++;
    if (column > LEVEL2_COLUMNS) begin
      column = 1;
      r++;
      if (r == ROWS) begin
        r = 0;
        odu2_frame[g]++;
        odu2_mfas[g] = (odu2_mfas[g] + 1) % 256;
      end
    end
    odu2_column[g] = column;
    odu2_row[g] = r;
  endtask

  // the cycle in which the last byte of each fifo word is on the ingress pins
  longint word_ingress [CODES][8];
  int word_ingress_index [CODES][8];

  task automatic note_ingress(input int code, input longint byte_index);
    longint position;
    position = byte_index - longint'(first_byte[era][code]);
    // a tributary whose fifo a slot-table write cleared starts again from a later byte
    if (restart_first[era][code] != 32'hFFFF_FFFF && byte_index >= longint'(restart_first[era][code])) begin
      position = byte_index - longint'(restart_first[era][code]);
    end
    if (position >= 0 && position % 16 == 15) begin
      word_ingress[code][(position / 16) % 8] = cycle;
      word_ingress_index[code][(position / 16) % 8] = int'(position / 16);
    end
  endtask

  task automatic payload_byte(input int s, output logic [7:0] value);
    int t;
    int unsigned sum;
    logic is_data;
    t = next_slot[s];
    next_slot[s] = (t == SLOTS - 1) ? 0 : t + 1;
    value = 8'h00;
    if (multiframe[s] < 0) begin
      return;
    end
    sum = accumulator[s][t] + cm_now[s][t];
    if (sum >= LEVEL1_ROUNDS) begin
      sum = sum - LEVEL1_ROUNDS;
    end
    accumulator[s][t] = sum;
    is_data = sum < cm_now[s][t];
    if (!is_data) begin
      return;
    end
    if (int'(slot_info[s][t][1:0]) == KIND_DIRECT) begin
      value = pattern(s * 256 + t, direct_count[s][t]);
      note_ingress(s * 256 + t, longint'(direct_count[s][t]));
      direct_count[s][t]++;
    end else if (int'(slot_info[s][t][1:0]) == KIND_MEMBER) begin
      odu2_byte(int'(slot_info[s][t][7:4]), value);
    end
  endtask

  function automatic logic [47:0] frame_jc(input int s, input int f);
    logic [63:0] entry;
    logic [63:0] next_entry;
    if (multiframe[s] < 0) begin
      entry = slot_entry(s, f, 0);
      return jc_bytes(entry[13:0], 10'd0, 14'd0, 10'd0);
    end
    entry = slot_entry(s, f, multiframe[s]);
    next_entry = slot_entry(s, f, multiframe[s] + 1);
    if (slot_info[s][f][13]) begin
      return jc_bytes(next_entry[13:0] ^ 14'h0A5, entry[25:16], 14'd0, 10'd0);
    end
    return jc_bytes(next_entry[13:0], entry[25:16], entry[45:32], entry[57:48]);
  endfunction

  task automatic generate_word(input int s, output logic [127:0] word, output logic frame_start,
                               output logic multiframe_start);
    logic [7:0] value;
    word = '0;
    frame_start = row[s] == 0 && word_index[s] == 0;
    multiframe_start = frame_start && frame[s] == 0 && multiframe[s] >= 0;
    if (word_index[s] == 0) begin
      if (row[s] == 0) begin
        level1_jc[s] = frame_jc(s, frame[s]);
        word[127:80] = 48'hF6F6_F628_2828;
        word[79:72] = 8'((multiframe[s] * FRAMES + frame[s]) % 256);
      end
      if (row[s] < 3) begin
        word[15:8] = level1_jc[s][23 - 8 * row[s] -: 8];
        word[7:0] = level1_jc[s][47 - 8 * row[s] -: 8];
      end else begin
        word[7:0] = 8'(frame[s]);
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (word_index[s] < WORDS_PER_ROW - 1 || b < 8) begin
          payload_byte(s, value);
          word[127 - 8 * b -: 8] = value;
        end
      end
    end

    // advance
    word_index[s]++;
    if (word_index[s] == WORDS_PER_ROW) begin
      word_index[s] = 0;
      row[s]++;
      if (row[s] == ROWS) begin
        row[s] = 0;
        frame[s]++;
        if (frame[s] == FRAMES) begin
          frame[s] = 0;
          multiframe[s]++;
          next_slot[s] = 0;
          for (int t = 0; t < SLOTS; t++) begin
            accumulator[s][t] = 0;
            cm_now[s][t] = rate(int'(slot_entry(s, t, multiframe[s])[13:0]), LEVEL1_ROUNDS);
          end
        end
      end
    end
    words_sent[s]++;
  endtask

  // ingress, driven at the falling edge so that no input changes at a rising one
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles && watchdog_cycles > 0 && !finished) begin
      fail(GROUP_BENCH, "watchdog expired");
      finished = 1'b1;
      $finish;
    end
  end

  always @(negedge clk) begin
    logic [127:0] word;
    logic frame_start;
    logic multiframe_start;
    if (cycle == stream_start_cycle) begin
      start_streams();
      stream_start_cycle = -1;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (streams_running && (gap_modulus[s] == 0 || (stream_cycle + longint'(3 * s)) % longint'(gap_modulus[s]) != 0)) begin
        generate_word(s, word, frame_start, multiframe_start);
        ingress_data[s] = word;
        ingress_valid[s] = 1'b1;
        ingress_frame_start[s] = frame_start;
        ingress_multiframe_start[s] = multiframe_start;
      end else begin
        ingress_data[s] = {4{32'hA5C3_0F96 ^ 32'(cycle)}};
        ingress_valid[s] = 1'b0;
        ingress_frame_start[s] = 1'b0;
        ingress_multiframe_start[s] = 1'b0;
      end
    end
    if (streams_running) begin
      stream_cycle++;
    end
    if (output_hold) begin
      config_out_ready = cycle[1:0] == 2'b11;
      if (cycle >= output_hold_end) begin
        output_hold = 1'b0;
        config_out_ready = 1'b1;
      end
    end
  end

  // expected connections per commit
  int epoch_map [EPOCH_MAX][STREAMS];
  int epoch_slot [EPOCH_MAX][STREAMS];
  longint epoch_start [EPOCH_MAX];
  int epoch_count;
  int epoch_sent = 0;
  int seen_epoch [STREAMS];
  longint new_first [EPOCH_MAX];
  longint old_last [EPOCH_MAX];

  task automatic load_epochs(inout int pointer);
    logic [63:0] record;
    int e;
    e = 0;
    for (int i = 0; i < STREAMS; i++) begin
      epoch_map[0][i] = -1;
      epoch_slot[0][i] = -1;
      seen_epoch[i] = 0;
    end
    forever begin
      record = case_words[pointer];
      pointer++;
      if (record[63:56] == 8'hFF) begin
        break;
      end
      if (record[63:56] == 8'h01 || record[63:56] == 8'h03) begin
        e++;
        for (int i = 0; i < STREAMS; i++) begin
          epoch_map[e][i] = (record[63:56] == 8'h03) ? -1 : epoch_map[e - 1][i];
          epoch_slot[e][i] = (record[63:56] == 8'h03) ? -1 : epoch_slot[e - 1][i];
        end
      end else begin
        epoch_map[e][int'(record[17:16]) * SLOTS + int'(record[14:8])] = record[42] ? -1 : int'(record[41:32]);
        epoch_slot[e][int'(record[17:16]) * SLOTS + int'(record[14:8])] = record[42] ? -1 : int'(record[54:48]);
      end
    end
    epoch_count = e + 1;
    for (int i = 0; i < EPOCH_MAX; i++) begin
      epoch_start[i] = 0;
      new_first[i] = 64'h7FFF_FFFF_FFFF_FFFF;
      old_last[i] = -1;
    end
  endtask

  // tributaries
  int unsigned first_byte [ERAS][CODES];
  int unsigned restart_first [ERAS][CODES];
  int unsigned minimum_words [ERAS][CODES];
  int unsigned window_rate [CODES];
  int next_word [CODES];
  longint last_period [CODES];
  int timed_slot [CODES];
  longint timed_period [CODES];

  task automatic load_tributaries();
    logic [63:0] record;
    int pointer;
    int code;
    for (int i = 0; i < CODES; i++) begin
      for (int r = 0; r < ERAS; r++) begin
        first_byte[r][i] = 0;
        restart_first[r][i] = 32'hFFFF_FFFF;
        minimum_words[r][i] = 0;
      end
      window_rate[i] = 0;
    end
    pointer = tributaries_base;
    forever begin
      record = case_words[pointer];
      pointer++;
      if (record[63:56] == 8'hFF) begin
        break;
      end
      code = int'(record[9:0]);
      if (record[63:56] == 8'h01) begin
        first_byte[record[14:12]][code] = 32'(record[37:16]);
        minimum_words[record[14:12]][code] = 32'(record[55:40]);
      end else if (record[63:56] == 8'h05) begin
        restart_first[record[14:12]][code] = 32'(record[37:16]);
      end else begin
        window_rate[code] = record[47:16];
      end
    end
    restart_tributaries();
  endtask

  task automatic restart_tributaries();
    for (int i = 0; i < CODES; i++) begin
      next_word[i] = 0;
      last_period[i] = -1;
      timed_slot[i] = -1;
      timed_period[i] = -1;
      for (int k = 0; k < 8; k++) begin
        word_ingress_index[i][k] = -1;
      end
    end
  endtask

  // egress checking
  longint period = 0;
  longint period_start = 0;
  int slot_of_lane = -1;
  logic egress_checking = 1'b1;
  logic in_window = 1'b0;
  int window_request = 0;
  longint window_cycles = 0;
  longint window_slots = 0;
  longint window_valid = 0;
  longint window_start_ns = 0;
  longint window_end_ns = 0;
  int window_stream_words [STREAMS];
  int window_stream_code [STREAMS];
  longint window_periods = 0;
  longint window_ingress [SLICES];
  longint egress_words_checked = 0;
  longint nested_words_checked = 0;
  int restarts_seen = 0;

  // config_in_ready first rises at calendar count 0 after a reset, and every calendar_start leaves
  // the east stations at count 14 of the same calendar
  longint ready_rise = -1;
  longint early_start = -1;

  // the data register of an egress station has no reset, so after a reset shorter than the settle
  // time an idle lane may still show a word from before it
  longint idle_data_from = 0;

  // cycles from the rise of rst_n to the top's first cycle after reset, as the last reset showed
  longint top_start_offset = -1;

  task automatic check_calendar_phase(input longint start);
    longint phase;
    checks[GROUP_CALENDAR]++;
    phase = (start - ready_rise) % longint'(SLOTS);
    if (phase < 0) begin
      phase += longint'(SLOTS);
    end
    if (phase != longint'(CALENDAR_PHASE)) begin
      fail(GROUP_CALENDAR, $sformatf("calendar_start at count %0d of the calendar, expected %0d", phase,
                                     CALENDAR_PHASE));
    end
  endtask

  // egress timing of direct odu0 words
  // a word is read in the first period whose lookup of its slot finds it committed, unless the
  // previous word of its fifo took that period. the delay counts from the ingress cycle of the word's
  // last byte to the egress calendar_start after its read, plus its slot
  longint words_timed = 0;
  longint words_untimed = 0;
  longint delay_least = 64'h7FFF_FFFF_FFFF_FFFF;
  longint delay_most = -1;

  // a commit taken at the top leaves with the generator's next count 0, and the words read under it
  // reach the egress in the period that starts at count 14 of the following calendar
  task automatic start_epoch();
    longint count;
    count = (accepted_at - ready_rise) % longint'(SLOTS);
    epoch_start[epoch_sent] = accepted_at + longint'(SLOTS) - count + longint'(SLOTS + CALENDAR_PHASE);
  endtask

  task automatic check_word_time(input int code, input int index, input int stream);
    int ring;
    int slot;
    int e;
    int first;
    longint delay;
    logic judged;
    ring = index % 8;
    e = epoch_sent;
    while (e > 0 && epoch_start[e] > period_start) begin
      e--;
    end
    slot = epoch_slot[e][stream];
    if (word_ingress_index[code][ring] != index || slot < 0 || epoch_map[e][stream] != code) begin
      words_untimed++;
      return;
    end
    delay = period_start + longint'(slot) - word_ingress[code][ring];
    words_timed++;
    checks[GROUP_TIMING]++;
    if (delay < delay_least) begin
      delay_least = delay;
    end
    if (delay < egress_earliest) begin
      fail(GROUP_TIMING, $sformatf("%s period %0d: tributary %0d word %0d read with a delay of %0d, before its commit",
                                   stream_name(stream / SLOTS, stream % SLOTS), period, code, index, delay));
    end

    // the first word of a connection is judged only when its slot was in the previous period's calendar
    if (timed_slot[code] >= 0) begin
      judged = timed_slot[code] == slot && timed_period[code] < period - 1;
    end else begin
      first = e;
      while (first > 0 && epoch_map[first - 1][stream] == code && epoch_slot[first - 1][stream] == slot) begin
        first--;
      end
      judged = period_start - longint'(SLOTS) >= epoch_start[first];
    end
    if (judged && delay > delay_most) begin
      delay_most = delay;
    end
    if (judged && delay - longint'(SLOTS) >= egress_certain) begin
      fail(GROUP_TIMING, $sformatf("%s period %0d: tributary %0d word %0d read with a delay of %0d, a period after its commit",
                                   stream_name(stream / SLOTS, stream % SLOTS), period, code, index, delay));
    end
    timed_slot[code] = slot;
    timed_period[code] = period;
  endtask

  function automatic string stream_name(input int lane, input int slot_number);
    return $sformatf("lane %0d slot %0d", lane, slot_number);
  endfunction

  task automatic check_egress_word(input int lane, input logic [127:0] data);
    int stream;
    int code;
    int index;
    logic matched;
    int expected_code;
    int expected_index;
    stream = lane * SLOTS + slot_of_lane;
    matched = 1'b0;
    expected_code = -1;
    expected_index = -1;
    for (int e = epoch_sent; e >= seen_epoch[stream]; e--) begin
      code = epoch_map[e][stream];
      if (code < 0) begin
        continue;
      end
      index = (last_period[code] == period) ? next_word[code] - 1 : next_word[code];
      if (expected_code < 0) begin
        expected_code = code;
        expected_index = index;
      end
      // the first word after a fifo clear starts the tributary's stream again at its restart byte
      if (restart_first[era][code] != 32'hFFFF_FFFF && data == stream_word(code, restart_first[era][code], 0)) begin
        first_byte[era][code] = restart_first[era][code];
        restart_first[era][code] = 32'hFFFF_FFFF;
        next_word[code] = 0;
        last_period[code] = -1;
        timed_slot[code] = -1;
        index = 0;
        restarts_seen++;
      end
      if (index >= 0 && data == stream_word(code, first_byte[era][code], index)) begin
        matched = 1'b1;
        for (int n = seen_epoch[stream] + 1; n <= e; n++) begin
          if (epoch_map[n][stream] != epoch_map[n - 1][stream] && period < new_first[n]) begin
            new_first[n] = period;
          end
        end
        for (int n = e + 1; n <= epoch_sent; n++) begin
          if (epoch_map[n][stream] != epoch_map[n - 1][stream] && period > old_last[n]) begin
            old_last[n] = period;
          end
        end
        seen_epoch[stream] = e;
        if (last_period[code] != period && code % 256 < 128) begin
          check_word_time(code, index, stream);
        end
        if (last_period[code] != period) begin
          next_word[code]++;
          last_period[code] = period;
        end
        if (code % 256 >= 128) begin
          nested_words_checked++;
        end
        if (in_window) begin
          window_stream_words[stream]++;
          window_stream_code[stream] = code;
          window_valid++;
        end
        break;
      end
    end
    checks[GROUP_EGRESS]++;
    egress_words_checked++;
    if (!matched) begin
      if (expected_code < 0) begin
        fail(GROUP_EGRESS, $sformatf("%s period %0d: valid word %032h where the slot is unmapped",
                                     stream_name(lane, slot_of_lane), period, data));
      end else begin
        fail(GROUP_EGRESS, $sformatf("%s period %0d: got %032h, expected tributary %0d word %0d = %032h",
                                     stream_name(lane, slot_of_lane), period, data, expected_code,
                                     expected_index, stream_word(expected_code, first_byte[era][expected_code],
                                                                 expected_index)));
      end
    end
  endtask

  always @(posedge clk) begin
    logic starts_differ;
    if (egress_checking && rst_n) begin
      starts_differ = 1'b0;
      for (int lane = 1; lane < LANES; lane++) begin
        if (egress_calendar_start[lane] !== egress_calendar_start[0]) begin
          starts_differ = 1'b1;
        end
      end
      if (starts_differ) begin
        fail(GROUP_CALENDAR, "calendar_start differs between egress lanes");
      end
      if (egress_calendar_start[0] === 1'b1) begin
        if (ready_seen_after_reset && ready_rise > reset_rise) begin
          check_calendar_phase(cycle);
        end else if (early_start <= reset_rise) begin
          early_start = cycle;
        end
        if (slot_of_lane >= 0) begin
          checks[GROUP_CALENDAR]++;
          if (slot_of_lane != SLOTS - 1) begin
            fail(GROUP_CALENDAR, $sformatf("calendar period of %0d cycles", slot_of_lane + 1));
          end
        end
        slot_of_lane = 0;
        period++;
        period_start = cycle;
        if (window_request == 1) begin
          in_window = 1'b1;
          window_start_ns = longint'($realtime);
          for (int s = 0; s < SLICES; s++) begin
            window_ingress[s] = words_sent[s];
          end
        end else if (window_request == 2) begin
          in_window = 1'b0;
          window_end_ns = longint'($realtime);
          for (int s = 0; s < SLICES; s++) begin
            window_ingress[s] = words_sent[s] - window_ingress[s];
          end
        end
        window_request = 0;
        if (in_window) begin
          window_periods++;
        end
      end else if (slot_of_lane >= 0) begin
        slot_of_lane++;
        if (slot_of_lane == SLOTS) begin
          fail(GROUP_CALENDAR, "no calendar_start after 80 slots");
          slot_of_lane = 0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (egress_valid[lane] === 1'b1) begin
          if (slot_of_lane < 0) begin
            fail(GROUP_EGRESS, $sformatf("lane %0d: valid word before the first calendar_start", lane));
          end else begin
            check_egress_word(lane, egress_data[lane]);
          end
        end else if (egress_valid[lane] !== 1'b0) begin
          fail(GROUP_EGRESS, $sformatf("lane %0d: valid is %b", lane, egress_valid[lane]));
        end else if (egress_data[lane] !== '0 && cycle >= idle_data_from) begin
          fail(GROUP_EGRESS, $sformatf("lane %0d: idle word %032h is not 0", lane, egress_data[lane]));
        end
      end
      if (in_window) begin
        window_cycles++;
        if (!starts_differ && slot_of_lane >= 0) begin
          window_slots += longint'(LANES);
        end
      end
    end
  end

  // configuration responses
  int expect_head = 0;
  int expect_tail = 0;
  logic [31:0] expect_value [64];
  logic [31:0] expect_mask [64];
  longint expect_bound [64];
  longint expect_sent [64];
  int expect_index [64];
  logic read_outstanding = 1'b0;
  logic response_waiting = 1'b0;
  logic [31:0] response_held;
  longint response_first = -1;
  longint commit_accepted = -1;
  longint last_offer = -1;
  int reads_checked = 0;
  longint reset_fall = 0;
  logic reset_edge = 1'b0;
  longint reset_rise = 0;
  logic ready_seen_after_reset = 1'b1;
  logic output_hold = 1'b0;
  longint output_hold_end = 0;

  always @(posedge clk) begin
    logic transfer;
    logic judged;
    transfer = config_in_valid && config_in_ready === 1'b1;

    // reset rules; a reset held from power-up is judged once it has acted
    judged = !rst_n && (reset_edge || cycle >= reset_fall + longint'(reset_settle));
    if (judged) begin
      checks[GROUP_RESET]++;
      if (config_in_ready !== 1'b0) begin
        fail(GROUP_RESET, "config_in_ready is not low during reset");
      end
      if (config_out_valid !== 1'b0) begin
        fail(GROUP_RESET, "config_out_valid is not low during reset");
      end
    end
    if (judged && cycle > reset_fall) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (egress_valid[lane] !== 1'b0 || egress_calendar_start[lane] !== 1'b0) begin
          fail(GROUP_RESET, $sformatf("egress%0d valid or calendar_start is not low during reset", lane));
        end
      end
    end
    if (rst_n && !ready_seen_after_reset) begin
      if (cycle == reset_rise + 1) begin
        checks[GROUP_RESET]++;
        if (config_out_valid !== 1'b0) begin
          fail(GROUP_RESET, "config_out_valid is not low in the first cycle after reset");
        end
      end
      if (config_in_ready === 1'b1) begin
        ready_seen_after_reset = 1'b1;
        ready_rise = cycle;
        top_start_offset = ready_rise - longint'(INIT_CYCLES) - reset_rise;
        if (early_start > reset_rise) begin
          check_calendar_phase(early_start);
        end
        checks[GROUP_RESET]++;
        if (cycle - reset_rise < init_min || cycle - reset_rise > init_max) begin
          fail(GROUP_RESET, $sformatf("config_in_ready rose %0d cycles after reset, expected %0d to %0d",
                                      cycle - reset_rise, init_min, init_max));
        end
      end else if (cycle - reset_rise > init_max) begin
        fail(GROUP_RESET, "config_in_ready still low after the initialization");
        ready_seen_after_reset = 1'b1;
      end
    end
    if (judged && transfer) begin
      fail(GROUP_RESET, "configuration word accepted during reset");
    end

    // handshake rules
    // a reset discards the handshake, so a word taken in reset is judged by the reset rules
    // alone. at the first edge of a power-up reset the port still shows its start state
    if (transfer && rst_n) begin
      if (read_outstanding) begin
        fail(GROUP_HANDSHAKE, "configuration word accepted while a read is outstanding");
      end
      if (commit_accepted >= 0) begin
        checks[GROUP_HANDSHAKE]++;
        if (cycle - commit_accepted < hold_min) begin
          fail(GROUP_HANDSHAKE, $sformatf("word accepted %0d cycles after a commit", cycle - commit_accepted));
        end
        if (last_offer <= commit_accepted + 1 && cycle - commit_accepted > hold_max) begin
          fail(GROUP_HANDSHAKE, $sformatf("commit held the port for %0d cycles", cycle - commit_accepted));
        end
        commit_accepted = -1;
      end
      if (config_in_data[31] && config_in_data[30:29] == 2'b01) begin
        read_outstanding = 1'b1;
      end
      if (config_in_data[31] && config_in_data[30:29] == 2'b10) begin
        commit_accepted = cycle;
      end
    end
    if (response_waiting) begin
      checks[GROUP_HANDSHAKE]++;
      if (config_out_valid !== 1'b1 || config_out_data !== response_held) begin
        fail(GROUP_HANDSHAKE, "config_out word changed or dropped before it was accepted");
      end
    end
    response_waiting = 1'b0;
    if (config_out_valid === 1'b1 && rst_n) begin
      if (response_first < 0) begin
        response_first = cycle;
      end
      if (!config_out_ready) begin
        response_waiting = 1'b1;
        response_held = config_out_data;
      end else begin
        receive_response(config_out_data, response_first);
        response_first = -1;
        read_outstanding = 1'b0;
      end
    end

  end

  task automatic receive_response(input logic [31:0] data, input longint first_valid);
    int slot;
    checks[GROUP_CONFIG]++;
    if (expect_head == expect_tail) begin
      fail(GROUP_CONFIG, $sformatf("response %08h with no read outstanding", data));
      return;
    end
    slot = expect_head % 64;
    expect_head++;
    reads_checked++;
    if (((data ^ expect_value[slot]) & expect_mask[slot]) != 0) begin
      fail(GROUP_CONFIG, $sformatf("read %0d answered %08h, expected %08h (mask %08h)",
                                   expect_index[slot], data, expect_value[slot], expect_mask[slot]));
    end
    if (first_valid - expect_sent[slot] > expect_bound[slot]) begin
      fail(GROUP_CONFIG, $sformatf("read %0d answered after %0d cycles, bound %0d",
                                   expect_index[slot], first_valid - expect_sent[slot], expect_bound[slot]));
    end
  endtask

  // configuration driver
  logic offered = 1'b0;
  longint accepted_at = 0;

  // the sequencer rests at a falling edge between commands
  task automatic finish_offer();
    longint waited;
    if (!offered) begin
      return;
    end
    waited = 0;
    forever begin
      @(posedge clk);
      if (config_in_valid && config_in_ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > longint'(STUCK_CYCLES)) begin
        fail(GROUP_HANDSHAKE, $sformatf("word %08h not accepted in %0d cycles", config_in_data, STUCK_CYCLES));
        finished = 1'b1;
        $finish;
      end
    end
    accepted_at = cycle;
    @(negedge clk);
    config_in_valid = 1'b0;
    offered = 1'b0;
  endtask

  task automatic offer(input logic [31:0] word);
    finish_offer();
    config_in_data = word;
    config_in_valid = 1'b1;
    offered = 1'b1;
    last_offer = cycle;
  endtask

  task automatic send(input logic [31:0] word);
    offer(word);
    finish_offer();
  endtask

  task automatic next_cycle();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic expect_response(input logic [31:0] value, input logic [31:0] mask, input longint bound,
                                 input int index);
    int slot;
    slot = expect_tail % 64;
    expect_value[slot] = value;
    expect_mask[slot] = mask;
    expect_bound[slot] = bound;
    expect_sent[slot] = accepted_at;
    expect_index[slot] = index;
    expect_tail++;
  endtask

  function automatic logic [31:0] header(input int opcode, input int target, input int address);
    return {1'b1, 2'(opcode), 3'(target), 10'd0, 16'(address)};
  endfunction

  task automatic discard_configuration();
    read_outstanding = 1'b0;
    response_first = -1;
    commit_accepted = -1;
    expect_head = expect_tail;
  endtask

  // the empty connection table of a reset, judged from the cycle after the egress valid fell
  task automatic start_reset_epoch();
    epoch_sent++;
    if (epoch_sent >= epoch_count) begin
      fail(GROUP_BENCH, "more resets than the test case has connection tables");
      finished = 1'b1;
      $finish;
    end
    epoch_start[epoch_sent] = cycle;
    for (int i = 0; i < STREAMS; i++) begin
      seen_epoch[i] = epoch_sent;
    end
    slot_of_lane = -1;
    egress_checking = 1'b1;
    if (era_started) begin
      progress_checks();
    end
  endtask

  // an aligned start puts multiframe_start of every stream in the top's count given, counted from
  // the top's first cycle after reset as the previous reset showed it
  task automatic restart_streams(input logic aligned, input int count);
    ready_seen_after_reset = 1'b0;
    if (era_started) begin
      era++;
      restart_tributaries();
    end
    era_started = 1'b1;
    aligned_lead = 0;
    if (!aligned) begin
      start_streams();
      return;
    end
    if (top_start_offset < 0 || top_start_offset + longint'(count) < 2) begin
      fail(GROUP_BENCH, "no earlier reset gives the top's first cycle for an aligned stream");
      finished = 1'b1;
      $finish;
    end
    aligned_lead = int'(top_start_offset) + count - 1;
    stream_start_cycle = cycle + 1;
  endtask

  task automatic apply_reset(input int duration, input logic aligned, input int count);
    reset_edge = rst_n;
    rst_n = 1'b0;
    reset_fall = cycle;
    discard_configuration();
    if (duration < reset_settle) begin
      repeat (duration) next_cycle();
      rst_n = 1'b1;
      reset_rise = cycle;
      idle_data_from = cycle + longint'(reset_settle);
      start_reset_epoch();
      restart_streams(aligned, count);
      return;
    end
    egress_checking = 1'b0;
    repeat (reset_settle) next_cycle();
    start_reset_epoch();
    repeat (duration - reset_settle) next_cycle();
    rst_n = 1'b1;
    reset_rise = cycle;
    restart_streams(aligned, count);
  endtask

  // rst_n low for width_ps a quarter period into the high or low phase of clk. the words of the
  // cycle of the pulse are still judged under the connections from before it
  task automatic apply_pulse(input int width_ps, input logic high_phase);
    longint pulse_cycle;
    if (high_phase) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
    reset_edge = 1'b1;
    rst_n = 1'b0;
    reset_fall = cycle;
    pulse_cycle = cycle;
    #(real'(width_ps) / 1000.0);
    rst_n = 1'b1;
    discard_configuration();
    @(posedge clk);
    @(negedge clk);
    reset_rise = pulse_cycle;
    idle_data_from = pulse_cycle + longint'(reset_settle);
    checks[GROUP_RESET]++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (egress_valid[lane] !== 1'b0 || egress_calendar_start[lane] !== 1'b0) begin
        fail(GROUP_RESET, $sformatf("egress%0d valid or calendar_start is not low after the first edge of a pulse", lane));
      end
    end
    start_reset_epoch();
    restart_streams(1'b0, 0);
  endtask

  // sequencer
  initial begin
    int pointer;
    logic [63:0] command;
    logic [63:0] extra;
    int read_number;
    for (int g = 0; g < GROUPS; g++) begin
      errors[g] = 0;
      checks[g] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      ingress_data[s] = '0;
      ingress_valid[s] = 1'b0;
      ingress_frame_start[s] = 1'b0;
      ingress_multiframe_start[s] = 1'b0;
    end
    for (int i = 0; i < STREAMS; i++) begin
      window_stream_words[i] = 0;
      window_stream_code[i] = -1;
    end
    load_case();
    pointer = commands_base;
    read_number = 0;
    forever begin
      command = case_words[pointer];
      pointer++;
      case (int'(command[63:56]))
        COMMAND_WRITE: begin
          send(header(0, int'(command[50:48]), int'(command[47:32])));
          send({1'b0, command[30:0]});
        end
        COMMAND_READ: begin
          extra = case_words[pointer];
          pointer++;
          send(header(1, int'(command[50:48]), int'(command[47:32])));
          expect_response(extra[31:0], extra[63:32], longint'(command[15:0]), read_number);
          read_number++;
        end
        COMMAND_COMMIT: begin
          send(header(2, int'(command[50:48]), int'(command[47:32])));
          epoch_sent++;
          if (epoch_sent >= epoch_count) begin
            fail(GROUP_BENCH, "more commits than the test case has connection tables");
            finished = 1'b1;
            $finish;
          end
          start_epoch();
        end
        COMMAND_SEND: begin
          send(command[31:0]);
        end
        COMMAND_EXPECT: begin
          finish_offer();
          extra = case_words[pointer];
          pointer++;
          expect_response(extra[31:0], extra[63:32], longint'(command[15:0]), read_number);
          read_number++;
        end
        COMMAND_OFFER: begin
          offer(command[31:0]);
        end
        COMMAND_WAIT_WORDS: begin
          finish_offer();
          while (words_sent[0] < longint'(command[31:0])) begin
            next_cycle();
          end
        end
        COMMAND_WAIT_CYCLES: begin
          finish_offer();
          repeat (int'(command[31:0])) next_cycle();
        end
        COMMAND_WAIT_PHASE: begin
          finish_offer();
          do begin
            next_cycle();
          end while (slot_of_lane != int'(command[7:0]));
        end
        COMMAND_RESET: begin
          apply_reset(int'(command[15:0]), command[16], int'(command[19:17]));
        end
        COMMAND_PULSE: begin
          apply_pulse(int'(command[15:0]), command[16]);
        end
        COMMAND_WINDOW: begin
          if (command[0]) begin
            window_request = 1;
            while (!in_window) begin
              next_cycle();
            end
          end else begin
            window_request = 2;
            while (in_window) begin
              next_cycle();
            end
          end
        end
        COMMAND_GUARD: begin
          for (int s = 0; s < SLICES; s++) begin
            if (multiframe[s] >= 0) begin
              fail(GROUP_BENCH, $sformatf("configuration not finished before multiframe 0 of slice %0d", s));
            end
          end
        end
        COMMAND_HOLD_OUTPUT: begin
          output_hold = 1'b1;
          output_hold_end = cycle + longint'(command[31:0]);
        end
        COMMAND_END: begin
          finish_offer();
          repeat (200) next_cycle();
          final_checks();
          finished = 1'b1;
          $finish;
        end
        default: begin
          fail(GROUP_BENCH, $sformatf("unknown command %016h", command));
          finished = 1'b1;
          $finish;
        end
      endcase
    end
  end

  // every tributary of the era delivered at least the words the model expects
  task automatic progress_checks();
    for (int code = 0; code < CODES; code++) begin
      if (restart_first[era][code] != 32'hFFFF_FFFF) begin
        checks[GROUP_PROGRESS]++;
        fail(GROUP_PROGRESS, $sformatf("tributary %0d never started again after its fifo clear", code));
      end
      if (minimum_words[era][code] > 0) begin
        checks[GROUP_PROGRESS]++;
        if (next_word[code] < int'(minimum_words[era][code])) begin
          fail(GROUP_PROGRESS, $sformatf("tributary %0d delivered %0d words, expected at least %0d",
                                         code, next_word[code], minimum_words[era][code]));
        end
      end
    end
  endtask

  task automatic final_checks();
    real valid_per_cycle;
    real switch_per_cycle;
    real ingress_per_cycle;
    real slice_rate;
    longint expected_words;
    logic slice_lossless [SLICES];

    progress_checks();

    // responses still owed
    if (expect_head != expect_tail) begin
      fail(GROUP_CONFIG, $sformatf("%0d reads never answered", expect_tail - expect_head));
    end

    // one boundary per commit
    for (int e = 1; e < epoch_count && e <= epoch_sent; e++) begin
      if (new_first[e] != 64'h7FFF_FFFF_FFFF_FFFF) begin
        checks[GROUP_SWAP]++;
        if (old_last[e] >= new_first[e]) begin
          fail(GROUP_SWAP, $sformatf("commit %0d: old connection seen in period %0d, new one from period %0d",
                                     e, old_last[e], new_first[e]));
        end
      end
    end

    // throughput figures
    if (window_cycles > 0) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_lossless[s] = 1'b1;
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (window_stream_code[i] >= 0 && window_rate[window_stream_code[i]] > 0) begin
          checks[GROUP_THROUGHPUT]++;
          expected_words = (longint'(window_rate[window_stream_code[i]]) * window_periods) >>> 20;
          if (longint'(window_stream_words[i]) < expected_words - 1
              || longint'(window_stream_words[i]) > expected_words + 2) begin
            slice_lossless[window_stream_code[i] / 256] = 1'b0;
            fail(GROUP_THROUGHPUT, $sformatf("%s carried %0d words in %0d periods, model %0d",
                                             stream_name(i / SLOTS, i % SLOTS), window_stream_words[i],
                                             window_periods, expected_words));
          end
        end
      end
      for (int code = 0; code < CODES; code++) begin
        if (minimum_words[era][code] > 0 && next_word[code] < int'(minimum_words[era][code])) begin
          slice_lossless[code / 256] = 1'b0;
        end
      end
      ingress_per_cycle = 1.0e9;
      for (int s = 0; s < SLICES; s++) begin
        slice_rate = slice_lossless[s] && errors[GROUP_EGRESS] == 0 ? real'(window_ingress[s]) / real'(window_cycles) : 0.0;
        if (slice_rate < ingress_per_cycle) begin
          ingress_per_cycle = slice_rate;
        end
      end
      switch_per_cycle = real'(window_slots) / real'(window_cycles);
      valid_per_cycle = real'(window_valid) / real'(window_cycles);
      $display("FIGURE ingress_words_per_cycle %0.4f", ingress_per_cycle);
      $display("FIGURE switch_words_per_cycle %0.4f", switch_per_cycle);
      $display("FIGURE valid_words_per_cycle %0.4f", valid_per_cycle);
      $display("FIGURE window_start_ns %0d", window_start_ns);
      $display("FIGURE window_end_ns %0d", window_end_ns);
      checks[GROUP_THROUGHPUT]++;
      if (valid_per_cycle * 1.0e6 < real'(model_valid_ppm - valid_tolerance_ppm)
          || valid_per_cycle * 1.0e6 > real'(model_valid_ppm + valid_tolerance_ppm)) begin
        fail(GROUP_THROUGHPUT, $sformatf("valid words per cycle %0.4f, model %0.4f", valid_per_cycle,
                                         real'(model_valid_ppm) / 1.0e6));
      end
      $display("model valid_words_per_cycle %0.4f over a window of %0d cycles", real'(model_valid_ppm) / 1.0e6,
               window_cycles);
    end
    $display("egress words checked %0d, of nested ODU0s %0d, configuration reads %0d", egress_words_checked,
             nested_words_checked, reads_checked);
    $display("tributaries started again after a fifo clear %0d", restarts_seen);
    $display("direct words timed %0d, not timed %0d, delay %0d to %0d, bounds %0d and %0d", words_timed,
             words_untimed, delay_least, delay_most, egress_earliest, egress_certain + longint'(SLOTS) - 1);
    $display("FIGURE cycles %0d", cycle);
  endtask

  final begin
    for (int g = 0; g < GROUPS; g++) begin
      if (checks[g] > 0 || errors[g] > 0) begin
        $display("CHECK %-24s %8d checked %4d failed", group_name(g), checks[g], errors[g]);
      end
    end
    if (!finished) begin
      errors[GROUP_BENCH]++;
      total_errors++;
      $display("simulation ended before the test case did");
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (errors[g] > 0) begin
        $error("%s: %0d mismatches", group_name(g), errors[g]);
      end
    end
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
