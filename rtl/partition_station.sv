module partition_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reset_in_n,
  output logic        partition_rst_n,
  input  logic        calendar_sync_in,
  input  logic        calendar_commit_in,
  output logic        calendar_sync,
  output logic        calendar_commit,
  input  logic        request_valid_in,
  input  logic        request_write_in,
  input  logic [15:0] request_address_in,
  input  logic [30:0] request_data_in,
  output logic        config_request_valid,
  output logic        config_request_write,
  output logic [15:0] config_request_address,
  output logic [30:0] config_request_data,
  input  logic        config_response_valid,
  input  logic        config_response_error,
  input  logic [30:0] config_response_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [30:0] response_data
);

  logic request_clock;
  logic response_clock;

  // reset pipeline, no reset of its own
  always_ff @(posedge clk) begin
    partition_rst_n <= reset_in_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_sync <= 1'b0;
      calendar_commit <= 1'b0;
      config_request_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      calendar_sync <= calendar_sync_in;
      calendar_commit <= calendar_commit_in;
      config_request_valid <= request_valid_in;
      response_valid <= config_response_valid;
    end
  end

  // request and response words change only with their valid
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_valid_in),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    config_request_write <= request_write_in;
    config_request_address <= request_address_in;
    config_request_data <= request_data_in;
  end

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (config_response_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_error <= config_response_error;
    response_data <= config_response_data;
  end

endmodule
