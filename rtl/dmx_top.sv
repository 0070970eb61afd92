module dmx_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out,

  input  logic [127:0] ingress0_data,
  input  logic         ingress0_valid,
  input  logic         ingress0_frame_start,
  input  logic         ingress0_multiframe_start,
  input  logic [127:0] ingress1_data,
  input  logic         ingress1_valid,
  input  logic         ingress1_frame_start,
  input  logic         ingress1_multiframe_start,
  input  logic [127:0] ingress2_data,
  input  logic         ingress2_valid,
  input  logic         ingress2_frame_start,
  input  logic         ingress2_multiframe_start,
  input  logic [127:0] ingress3_data,
  input  logic         ingress3_valid,
  input  logic         ingress3_frame_start,
  input  logic         ingress3_multiframe_start,

  output logic [127:0] egress0_data,
  output logic         egress0_valid,
  output logic         egress0_calendar_start,
  output logic [127:0] egress1_data,
  output logic         egress1_valid,
  output logic         egress1_calendar_start,
  output logic [127:0] egress2_data,
  output logic         egress2_valid,
  output logic         egress2_calendar_start,
  output logic [127:0] egress3_data,
  output logic         egress3_valid,
  output logic         egress3_calendar_start,

  input  logic [31:0]  config_in_data,
  input  logic         config_in_valid,
  output logic         config_in_ready,
  output logic [31:0]  config_out_data,
  output logic         config_out_valid,
  input  logic         config_out_ready
);

  localparam int SLICES = 4;
  localparam int LANES = 4;
  localparam int PARTITIONS = 5;
  localparam int SWITCH = 4;
  localparam int WORD_BITS = 128;
  localparam int DATA_BITS = 31;

  logic rst_sync_n;
  logic port_rst_sync_n;
  logic partition_reset_n;
  logic [2:0] top_release;
  logic top_rst_n;

  logic [SLICES-1:0][WORD_BITS-1:0] ingress_data;
  logic [SLICES-1:0]                ingress_valid;
  logic [SLICES-1:0]                ingress_frame_start;
  logic [SLICES-1:0]                ingress_multiframe_start;
  logic [SLICES-1:0][WORD_BITS-1:0] slice_ingress_data;
  logic [SLICES-1:0]                slice_ingress_valid;
  logic [SLICES-1:0]                slice_ingress_frame_start;
  logic [SLICES-1:0]                slice_ingress_multiframe_start;
  logic [SLICES-1:0][WORD_BITS-1:0] slice_egress_data;
  logic [SLICES-1:0]                slice_egress_valid;
  logic [SLICES-1:0]                slice_egress_calendar_start;

  logic [LANES-1:0][WORD_BITS-1:0]  switch_out_data;
  logic [LANES-1:0]                 switch_out_valid;
  logic [LANES-1:0]                 switch_out_calendar_start;
  logic [LANES-1:0][WORD_BITS-1:0]  egress_data;
  logic [LANES-1:0]                 egress_valid;
  logic [LANES-1:0]                 egress_calendar_start;

  logic                             calendar_sync;
  logic                             calendar_commit;
  logic                             commit_request;
  logic                             commit_done;

  logic [PARTITIONS-1:0]            request_valid;
  logic                             request_write;
  logic [15:0]                      request_address;
  logic [DATA_BITS-1:0]             request_data;
  logic [PARTITIONS-1:0]            response_valid;
  logic [PARTITIONS-1:0]            response_error;
  logic [PARTITIONS*DATA_BITS-1:0]  response_data;

  logic [PARTITIONS-1:0]                  partition_rst_n;
  logic [PARTITIONS-1:0]                  partition_sync;
  logic [PARTITIONS-1:0]                  partition_commit;
  logic [PARTITIONS-1:0]                  partition_request_valid;
  logic [PARTITIONS-1:0]                  partition_request_write;
  logic [PARTITIONS-1:0][15:0]            partition_request_address;
  logic [PARTITIONS-1:0][DATA_BITS-1:0]   partition_request_data;
  logic [PARTITIONS-1:0]                  partition_response_valid;
  logic [PARTITIONS-1:0]                  partition_response_error;
  logic [PARTITIONS-1:0][DATA_BITS-1:0]   partition_response_data;

  assign scan_out[43:40] = '0;

  // reset
  reset_synchronizer u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  reset_synchronizer u_port_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    partition_reset_n <= rst_sync_n;
  end

  // the top's own reset users enter reset at once but leave it three edges after the synchronized
  // reset, with the logic of every partition, so that no partition output from before a reset is
  // passed on after it
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      top_release <= '0;
    end else begin
      top_release <= {top_release[1:0], 1'b1};
    end
  end

  assign top_rst_n = rst_sync_n && top_release[2];

  // ingress stations beside the west pins
  assign ingress_data = {ingress3_data, ingress2_data, ingress1_data, ingress0_data};
  assign ingress_valid = {ingress3_valid, ingress2_valid, ingress1_valid, ingress0_valid};
  assign ingress_frame_start = {ingress3_frame_start, ingress2_frame_start, ingress1_frame_start, ingress0_frame_start};
  assign ingress_multiframe_start = {ingress3_multiframe_start, ingress2_multiframe_start, ingress1_multiframe_start, ingress0_multiframe_start};

  for (genvar k = 0; k < SLICES; k++) begin : g_ingress
    ingress_station u_station (
      .clk                      (clk),
      .rst_n                    (top_rst_n),
      .ingress_data             (ingress_data[k]),
      .ingress_valid            (ingress_valid[k]),
      .ingress_frame_start      (ingress_frame_start[k]),
      .ingress_multiframe_start (ingress_multiframe_start[k]),
      .slice_data               (slice_ingress_data[k]),
      .slice_valid              (slice_ingress_valid[k]),
      .slice_frame_start        (slice_ingress_frame_start[k]),
      .slice_multiframe_start   (slice_ingress_multiframe_start[k])
    );
  end

  // calendar and configuration
  calendar_generator u_calendar (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .commit_request  (commit_request),
    .calendar_sync   (calendar_sync),
    .calendar_commit (calendar_commit),
    .commit_done     (commit_done)
  );

  config_decoder u_decoder (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .port_rst_n       (port_rst_sync_n),
    .scan_en          (scan_en),
    .config_in_data   (config_in_data),
    .config_in_valid  (config_in_valid),
    .config_in_ready  (config_in_ready),
    .config_out_data  (config_out_data),
    .config_out_valid (config_out_valid),
    .config_out_ready (config_out_ready),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_data    (response_data),
    .commit_request   (commit_request),
    .commit_done      (commit_done)
  );

  // one station per partition beside its north pins
  // every partition registers its reset once more inside, so all five take the shared stage
  for (genvar k = 0; k < PARTITIONS; k++) begin : g_partition
    partition_station u_station (
      .clk                    (clk),
      .rst_n                  (top_rst_n),
      .scan_en                (scan_en),
      .reset_in_n             (partition_reset_n),
      .partition_rst_n        (partition_rst_n[k]),
      .calendar_sync_in       (calendar_sync),
      .calendar_commit_in     (calendar_commit),
      .calendar_sync          (partition_sync[k]),
      .calendar_commit        (partition_commit[k]),
      .request_valid_in       (request_valid[k]),
      .request_write_in       (request_write),
      .request_address_in     (request_address),
      .request_data_in        (request_data),
      .config_request_valid   (partition_request_valid[k]),
      .config_request_write   (partition_request_write[k]),
      .config_request_address (partition_request_address[k]),
      .config_request_data    (partition_request_data[k]),
      .config_response_valid  (partition_response_valid[k]),
      .config_response_error  (partition_response_error[k]),
      .config_response_data   (partition_response_data[k]),
      .response_valid         (response_valid[k]),
      .response_error         (response_error[k]),
      .response_data          (response_data[k*DATA_BITS +: DATA_BITS])
    );
  end

  demux_slice u_slice0 (
    .clk                      (clk),
    .rst_n                    (partition_rst_n[0]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[7:0]),
    .scan_out                 (scan_out[7:0]),
    .ingress_data             (slice_ingress_data[0]),
    .ingress_valid            (slice_ingress_valid[0]),
    .ingress_frame_start      (slice_ingress_frame_start[0]),
    .ingress_multiframe_start (slice_ingress_multiframe_start[0]),
    .egress_data              (slice_egress_data[0]),
    .egress_valid             (slice_egress_valid[0]),
    .egress_calendar_start    (slice_egress_calendar_start[0]),
    .config_request_valid     (partition_request_valid[0]),
    .config_request_write     (partition_request_write[0]),
    .config_request_address   (partition_request_address[0]),
    .config_request_data      (partition_request_data[0]),
    .config_response_valid    (partition_response_valid[0]),
    .config_response_error    (partition_response_error[0]),
    .config_response_data     (partition_response_data[0]),
    .calendar_sync            (partition_sync[0]),
    .calendar_commit          (partition_commit[0])
  );

  demux_slice u_slice1 (
    .clk                      (clk),
    .rst_n                    (partition_rst_n[1]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[15:8]),
    .scan_out                 (scan_out[15:8]),
    .ingress_data             (slice_ingress_data[1]),
    .ingress_valid            (slice_ingress_valid[1]),
    .ingress_frame_start      (slice_ingress_frame_start[1]),
    .ingress_multiframe_start (slice_ingress_multiframe_start[1]),
    .egress_data              (slice_egress_data[1]),
    .egress_valid             (slice_egress_valid[1]),
    .egress_calendar_start    (slice_egress_calendar_start[1]),
    .config_request_valid     (partition_request_valid[1]),
    .config_request_write     (partition_request_write[1]),
    .config_request_address   (partition_request_address[1]),
    .config_request_data      (partition_request_data[1]),
    .config_response_valid    (partition_response_valid[1]),
    .config_response_error    (partition_response_error[1]),
    .config_response_data     (partition_response_data[1]),
    .calendar_sync            (partition_sync[1]),
    .calendar_commit          (partition_commit[1])
  );

  demux_slice u_slice2 (
    .clk                      (clk),
    .rst_n                    (partition_rst_n[2]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[23:16]),
    .scan_out                 (scan_out[23:16]),
    .ingress_data             (slice_ingress_data[2]),
    .ingress_valid            (slice_ingress_valid[2]),
    .ingress_frame_start      (slice_ingress_frame_start[2]),
    .ingress_multiframe_start (slice_ingress_multiframe_start[2]),
    .egress_data              (slice_egress_data[2]),
    .egress_valid             (slice_egress_valid[2]),
    .egress_calendar_start    (slice_egress_calendar_start[2]),
    .config_request_valid     (partition_request_valid[2]),
    .config_request_write     (partition_request_write[2]),
    .config_request_address   (partition_request_address[2]),
    .config_request_data      (partition_request_data[2]),
    .config_response_valid    (partition_response_valid[2]),
    .config_response_error    (partition_response_error[2]),
    .config_response_data     (partition_response_data[2]),
    .calendar_sync            (partition_sync[2]),
    .calendar_commit          (partition_commit[2])
  );

  demux_slice u_slice3 (
    .clk                      (clk),
    .rst_n                    (partition_rst_n[3]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[31:24]),
    .scan_out                 (scan_out[31:24]),
    .ingress_data             (slice_ingress_data[3]),
    .ingress_valid            (slice_ingress_valid[3]),
    .ingress_frame_start      (slice_ingress_frame_start[3]),
    .ingress_multiframe_start (slice_ingress_multiframe_start[3]),
    .egress_data              (slice_egress_data[3]),
    .egress_valid             (slice_egress_valid[3]),
    .egress_calendar_start    (slice_egress_calendar_start[3]),
    .config_request_valid     (partition_request_valid[3]),
    .config_request_write     (partition_request_write[3]),
    .config_request_address   (partition_request_address[3]),
    .config_request_data      (partition_request_data[3]),
    .config_response_valid    (partition_response_valid[3]),
    .config_response_error    (partition_response_error[3]),
    .config_response_data     (partition_response_data[3]),
    .calendar_sync            (partition_sync[3]),
    .calendar_commit          (partition_commit[3])
  );

  // slice egress drives the switch inputs directly
  slot_switch u_switch (
    .clk                        (clk),
    .rst_n                      (partition_rst_n[SWITCH]),
    .scan_en                    (scan_en),
    .test_mode                  (test_mode),
    .scan_in                    (scan_in[39:32]),
    .scan_out                   (scan_out[39:32]),
    .switch_in0_data            (slice_egress_data[0]),
    .switch_in0_valid           (slice_egress_valid[0]),
    .switch_in0_calendar_start  (slice_egress_calendar_start[0]),
    .switch_in1_data            (slice_egress_data[1]),
    .switch_in1_valid           (slice_egress_valid[1]),
    .switch_in1_calendar_start  (slice_egress_calendar_start[1]),
    .switch_in2_data            (slice_egress_data[2]),
    .switch_in2_valid           (slice_egress_valid[2]),
    .switch_in2_calendar_start  (slice_egress_calendar_start[2]),
    .switch_in3_data            (slice_egress_data[3]),
    .switch_in3_valid           (slice_egress_valid[3]),
    .switch_in3_calendar_start  (slice_egress_calendar_start[3]),
    .switch_out0_data           (switch_out_data[0]),
    .switch_out0_valid          (switch_out_valid[0]),
    .switch_out0_calendar_start (switch_out_calendar_start[0]),
    .switch_out1_data           (switch_out_data[1]),
    .switch_out1_valid          (switch_out_valid[1]),
    .switch_out1_calendar_start (switch_out_calendar_start[1]),
    .switch_out2_data           (switch_out_data[2]),
    .switch_out2_valid          (switch_out_valid[2]),
    .switch_out2_calendar_start (switch_out_calendar_start[2]),
    .switch_out3_data           (switch_out_data[3]),
    .switch_out3_valid          (switch_out_valid[3]),
    .switch_out3_calendar_start (switch_out_calendar_start[3]),
    .config_request_valid       (partition_request_valid[SWITCH]),
    .config_request_write       (partition_request_write[SWITCH]),
    .config_request_address     (partition_request_address[SWITCH]),
    .config_request_data        (partition_request_data[SWITCH]),
    .config_response_valid      (partition_response_valid[SWITCH]),
    .config_response_error      (partition_response_error[SWITCH]),
    .config_response_data       (partition_response_data[SWITCH]),
    .calendar_sync              (partition_sync[SWITCH]),
    .calendar_commit            (partition_commit[SWITCH])
  );

  // egress stations beside the east pins
  for (genvar k = 0; k < LANES; k++) begin : g_egress
    egress_station u_station (
      .clk                   (clk),
      .rst_n                 (top_rst_n),
      .switch_data           (switch_out_data[k]),
      .switch_valid          (switch_out_valid[k]),
      .switch_calendar_start (switch_out_calendar_start[k]),
      .egress_data           (egress_data[k]),
      .egress_valid          (egress_valid[k]),
      .egress_calendar_start (egress_calendar_start[k])
    );
  end

  assign egress0_data = egress_data[0];
  assign egress0_valid = egress_valid[0];
  assign egress0_calendar_start = egress_calendar_start[0];
  assign egress1_data = egress_data[1];
  assign egress1_valid = egress_valid[1];
  assign egress1_calendar_start = egress_calendar_start[1];
  assign egress2_data = egress_data[2];
  assign egress2_valid = egress_valid[2];
  assign egress2_calendar_start = egress_calendar_start[2];
  assign egress3_data = egress_data[3];
  assign egress3_valid = egress_valid[3];
  assign egress3_calendar_start = egress_calendar_start[3];

endmodule
