module slice_request_fields_check (
  input logic        clk,
  input logic        rst_n,
  input logic        request_valid,
  input logic        request_write,
  input logic [15:0] request_address,
  input logic [30:0] request_data,
  input logic        other_write,
  input logic [15:0] other_address,
  input logic [30:0] other_data
);

  logic       trigger;
  logic       fifo_clear;
  logic [6:0] original_clear_index;
  logic [6:0] masked_clear_index;

  miter pair (
    .in_clk                    (clk),
    .in_rst_n                  (rst_n),
    .in_config_request_valid   (request_valid),
    .in_config_request_write   (request_write),
    .in_config_request_address (request_address),
    .in_config_request_data    (request_data),
    .in_other_request_write    (request_valid ? request_write : other_write),
    .in_other_request_address  (request_valid ? request_address : other_address),
    .in_other_request_data     (request_valid ? request_data : other_data),
    .gold_fifo_clear           (fifo_clear),
    .gold_fifo_clear_index     (original_clear_index),
    .gate_fifo_clear_index     (masked_clear_index),
    .trigger                   (trigger)
  );

  // both copies leave the same zero state through a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  always_comb
    assert (!trigger);

  always_comb
    if (fifo_clear)
      assert (original_clear_index == masked_clear_index);

endmodule
