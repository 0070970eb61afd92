module slot_switch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [127:0] switch_in0_data,
  input  logic         switch_in0_valid,
  input  logic         switch_in0_calendar_start,
  input  logic [127:0] switch_in1_data,
  input  logic         switch_in1_valid,
  input  logic         switch_in1_calendar_start,
  input  logic [127:0] switch_in2_data,
  input  logic         switch_in2_valid,
  input  logic         switch_in2_calendar_start,
  input  logic [127:0] switch_in3_data,
  input  logic         switch_in3_valid,
  input  logic         switch_in3_calendar_start,

  output logic [127:0] switch_out0_data,
  output logic         switch_out0_valid,
  output logic         switch_out0_calendar_start,
  output logic [127:0] switch_out1_data,
  output logic         switch_out1_valid,
  output logic         switch_out1_calendar_start,
  output logic [127:0] switch_out2_data,
  output logic         switch_out2_valid,
  output logic         switch_out2_calendar_start,
  output logic [127:0] switch_out3_data,
  output logic         switch_out3_valid,
  output logic         switch_out3_calendar_start,

  input  logic         config_request_valid,
  input  logic         config_request_write,
  input  logic [15:0]  config_request_address,
  input  logic [30:0]  config_request_data,
  output logic         config_response_valid,
  output logic         config_response_error,
  output logic [30:0]  config_response_data,

  input  logic         calendar_sync,
  input  logic         calendar_commit
);

  localparam int LANES = 4;
  localparam int WORD_BITS = 128;

  logic [LANES*WORD_BITS-1:0] input_data;
  logic [LANES-1:0]           input_valid;
  logic [LANES-1:0]           input_start;
  logic                       misalignment;

  logic        shadow_request;
  logic        shadow_write;
  logic [6:0]  shadow_row;
  logic        shadow_half;
  logic [19:0] shadow_data;
  logic        shadow_refused;
  logic        initializing;
  logic        shadow_read_done;
  logic [19:0] shadow_read_data;
  logic [39:0] map_row;
  logic        map_row_valid;
  logic [6:0]  map_row_slot;

  logic [LANES-1:0][WORD_BITS-1:0] lane_data;
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0]                lane_start;

  logic [LANES-1:0] switch_in_valid;
  logic [LANES-1:0] switch_in_start;

  logic [LANES-1:0] band_rst_n;
  logic             config_rst_n;
  logic             map_rst_n;

  // reset copies, no reset of their own
  // the pin drives only these flops, so no path runs from it through a tree across the block. keep
  // stops synthesis from merging them into one flop.
  for (genvar k = 0; k < LANES; k++) begin : g_band_reset
    (* keep *)
    always_ff @(posedge clk) begin
      band_rst_n[k] <= rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    config_rst_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    map_rst_n <= rst_n;
  end

  assign scan_out = '0;

  // input registers, each in the band of its input
  assign switch_in_valid = {switch_in3_valid, switch_in2_valid, switch_in1_valid, switch_in0_valid};
  assign switch_in_start = {switch_in3_calendar_start, switch_in2_calendar_start, switch_in1_calendar_start, switch_in0_calendar_start};

  for (genvar k = 0; k < LANES; k++) begin : g_input
    always_ff @(posedge clk) begin
      if (!band_rst_n[k]) begin
        input_valid[k] <= 1'b0;
        input_start[k] <= 1'b0;
      end else begin
        input_valid[k] <= switch_in_valid[k];
        input_start[k] <= switch_in_start[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    input_data <= {switch_in3_data, switch_in2_data, switch_in1_data, switch_in0_data};
  end

  // alignment check of the four calendar starts
  assign misalignment = |input_start && !(&input_start);

  switch_config u_config (
    .clk                    (clk),
    .rst_n                  (config_rst_n),
    .config_request_valid   (config_request_valid),
    .config_request_write   (config_request_write),
    .config_request_address (config_request_address),
    .config_request_data    (config_request_data),
    .config_response_valid  (config_response_valid),
    .config_response_error  (config_response_error),
    .config_response_data   (config_response_data),
    .misalignment           (misalignment),
    .shadow_request         (shadow_request),
    .shadow_write           (shadow_write),
    .shadow_row             (shadow_row),
    .shadow_half            (shadow_half),
    .shadow_data            (shadow_data),
    .shadow_refused         (shadow_refused),
    .initializing           (initializing),
    .shadow_read_done       (shadow_read_done),
    .shadow_read_data       (shadow_read_data),
    .map_row                (map_row),
    .map_row_valid          (map_row_valid),
    .map_row_slot           (map_row_slot)
  );

  map_store u_map (
    .clk              (clk),
    .rst_n            (map_rst_n),
    .scan_en          (scan_en),
    .calendar_sync    (calendar_sync),
    .calendar_commit  (calendar_commit),
    .shadow_request   (shadow_request),
    .shadow_write     (shadow_write),
    .shadow_row       (shadow_row),
    .shadow_half      (shadow_half),
    .shadow_data      (shadow_data),
    .shadow_refused   (shadow_refused),
    .initializing     (initializing),
    .shadow_read_done (shadow_read_done),
    .shadow_read_data (shadow_read_data),
    .map_row          (map_row),
    .map_row_valid    (map_row_valid),
    .map_row_slot     (map_row_slot)
  );

  // the page swap follows the calendar start of input 0
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    switch_lane u_lane (
      .clk             (clk),
      .rst_n           (band_rst_n[lane]),
      .input_data      (input_data),
      .input_valid     (input_valid),
      .input_start     (input_start[0]),
      .map_entry       (map_row[lane*10 +: 10]),
      .map_entry_valid (map_row_valid),
      .output_data     (lane_data[lane]),
      .output_valid    (lane_valid[lane]),
      .output_start    (lane_start[lane])
    );
  end

  assign switch_out0_data = lane_data[0];
  assign switch_out0_valid = lane_valid[0];
  assign switch_out0_calendar_start = lane_start[0];
  assign switch_out1_data = lane_data[1];
  assign switch_out1_valid = lane_valid[1];
  assign switch_out1_calendar_start = lane_start[1];
  assign switch_out2_data = lane_data[2];
  assign switch_out2_valid = lane_valid[2];
  assign switch_out2_calendar_start = lane_start[2];
  assign switch_out3_data = lane_data[3];
  assign switch_out3_valid = lane_valid[3];
  assign switch_out3_calendar_start = lane_start[3];

endmodule
