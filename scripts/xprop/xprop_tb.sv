`timescale 1ps / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 3;
  localparam int READY_TIMEOUT = 2000;
  localparam int FRAME_WORDS = 956;
  localparam logic [1:0] WRITE = 2'b00;
  localparam logic [1:0] READ = 2'b01;
  localparam logic [1:0] COMMIT = 2'b10;
  localparam logic [1:0] RESERVED = 2'b11;
  localparam logic [2:0] SWITCH = 3'd4;
  localparam logic [2:0] TOP = 3'd5;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [43:0]  scan_in;
  wire  [43:0]  scan_out;
  logic [127:0] ingress_data [4];
  logic [3:0]   ingress_valid;
  logic [3:0]   ingress_frame_start;
  logic [3:0]   ingress_multiframe_start;
  wire  [127:0] egress_data [4];
  wire  [3:0]   egress_valid;
  wire  [3:0]   egress_calendar_start;
  logic [31:0]  config_in_data;
  logic         config_in_valid;
  wire          config_in_ready;
  wire  [31:0]  config_out_data;
  wire          config_out_valid;
  logic         config_out_ready;

  dmx_top dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .test_mode                 (test_mode),
    .scan_in                   (scan_in),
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

  // core clock of 941 ps
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  // control outputs
  // egress data is not cleared by reset, so it is not judged
  logic checking = 1'b0;
  int   checked_cycles = 0;
  int   unknown_cycles = 0;
  int   responses = 0;
  int   egress_words = 0;
  int   calendar_starts = 0;
  int   cycle = 0;
  string phase = "reset";

  task automatic report_unknown(input string name, input logic [43:0] value);
    if (^value === 1'bx) begin
      unknown_cycles++;
      if (unknown_cycles <= 20) begin
        $display("XPROP: %s unknown in cycle %0d (%s)", name, cycle, phase);
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked_cycles++;
      for (int k = 0; k < 4; k++) begin
        report_unknown($sformatf("egress%0d_valid", k), 44'(egress_valid[k]));
        report_unknown($sformatf("egress%0d_calendar_start", k), 44'(egress_calendar_start[k]));
        if (egress_valid[k] === 1'b1) begin
          egress_words++;
        end
        if (egress_calendar_start[k] === 1'b1) begin
          calendar_starts++;
        end
      end
      report_unknown("config_in_ready", 44'(config_in_ready));
      report_unknown("config_out_valid", 44'(config_out_valid));
      report_unknown("scan_out", scan_out);
      if (config_out_valid === 1'b1 && config_out_ready === 1'b1) begin
        responses++;
        $display("XPROP: response %h in cycle %0d", config_out_data, cycle);
      end
    end
  end

  // stimulus
  // every input but the clock, the reset and the test controls is unknown while the reset pin is low
  task automatic unknown_inputs();
    scan_in = 'x;
    for (int k = 0; k < 4; k++) begin
      ingress_data[k] = 'x;
    end
    ingress_valid = 'x;
    ingress_frame_start = 'x;
    ingress_multiframe_start = 'x;
    config_in_data = 'x;
    config_in_valid = 1'bx;
    config_out_ready = 1'bx;
  endtask

  task automatic idle_inputs(input bit known_data);
    scan_in = '0;
    ingress_valid = '0;
    config_in_valid = 1'b0;
    config_out_ready = 1'b1;
    for (int k = 0; k < 4; k++) begin
      ingress_data[k] = known_data ? {$urandom, $urandom, $urandom, $urandom} : 'x;
    end
    ingress_frame_start = known_data ? 4'($urandom) : 'x;
    ingress_multiframe_start = known_data ? 4'($urandom) : 'x;
    config_in_data = known_data ? $urandom : 'x;
  endtask

  // ingress words run in frames of 956 words, the first of them a multiframe start, with a gap now and then
  bit traffic = 1'b0;
  int word_count [4] = '{0, 0, 0, 0};

  always @(negedge clk) begin
    if (traffic) begin
      for (int k = 0; k < 4; k++) begin
        ingress_data[k] = {$urandom, $urandom, $urandom, $urandom};
        ingress_valid[k] = ($urandom % 8) != 0;
        ingress_frame_start[k] = ingress_valid[k] && word_count[k] % FRAME_WORDS == 0;
        ingress_multiframe_start[k] = ingress_valid[k] && word_count[k] == 0;
        if (ingress_valid[k]) begin
          word_count[k]++;
        end
      end
      config_out_ready = ($urandom % 4) != 0;
    end
  end

  task automatic reset_pin(input int cycles);
    traffic = 1'b0;
    @(negedge clk);
    #1;
    checking = 1'b0;
    phase = "reset";
    rst_n = 1'b0;
    unknown_inputs();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    word_count = '{0, 0, 0, 0};
    idle_inputs(1'b0);
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
  endtask

  task automatic send(input logic [31:0] word);
    int waited;
    waited = 0;
    config_in_data = word;
    config_in_valid = 1'b1;
    while (config_in_ready !== 1'b1) begin
      waited++;
      if (waited > READY_TIMEOUT) begin
        $display("XPROP FAIL: config_in_ready was not 1 for %0d cycles (%s)", READY_TIMEOUT, phase);
        $finish;
      end
      @(negedge clk);
    end
    @(negedge clk);
    config_in_valid = 1'b0;
    config_in_data = $urandom;
  endtask

  function automatic logic [31:0] header(input logic [1:0] opcode, input logic [2:0] target, input logic [15:0] address);
    return {1'b1, opcode, target, 10'd0, address};
  endfunction

  function automatic logic [31:0] payload(input logic [30:0] data);
    return {1'b0, data};
  endfunction

  task automatic configure();
    // identification and a slice status read
    send(header(READ, TOP, 16'h0000));
    send(header(READ, 3'd0, 16'h0800));

    // one direct ODU0 in slice 0, its calendar slot, and a switch map row for it
    send(header(WRITE, 3'd0, 16'h0000));
    send(payload(31'h0000_0001));
    send(header(WRITE, 3'd0, 16'h0100));
    send(payload(31'h0000_0080));
    send(header(WRITE, SWITCH, 16'h0000));
    send(payload(31'h0000_0200));
    send(header(COMMIT, 3'd0, 16'h0000));

    // reads that wait for the calendar or are refused, and packets that are dropped
    send(header(READ, SWITCH, 16'h0100));
    send(header(READ, SWITCH, 16'h0100 + 16'd160));
    send(header(READ, 3'd1, 16'h0fff));
    send(header(RESERVED, 3'd2, 16'h0000));
    send(header(WRITE, 3'd3, 16'h0000));
    send(header(READ, 3'd7, 16'h0000));
    send(payload(31'h1234_5678));
    send(header(READ, TOP, 16'h0001));
  endtask

  initial begin
    rst_n = 1'b0;
    unknown_inputs();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    idle_inputs(1'b0);
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;

    phase = "idle with unknown data";
    repeat (100) @(negedge clk);
    phase = "idle";
    idle_inputs(1'b1);
    repeat (100) @(negedge clk);

    phase = "configuration and ingress";
    traffic = 1'b1;
    configure();
    repeat (300) @(negedge clk);

    reset_pin(RESET_CYCLES);
    phase = "idle after a reset in traffic";
    repeat (100) @(negedge clk);
    idle_inputs(1'b1);
    phase = "configuration and ingress after a reset in traffic";
    traffic = 1'b1;
    configure();
    repeat (300) @(negedge clk);

    $display("XPROP: %0d cycles judged, %0d configuration responses, %0d calendar starts and %0d valid words at the egress",
             checked_cycles, responses, calendar_starts, egress_words);
    if (unknown_cycles == 0 && responses == 14) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown control outputs, %0d of 14 responses", unknown_cycles, responses);
    end
    $finish;
  end

endmodule
