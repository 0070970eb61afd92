module calendar_residue_check (
  input logic         clk,
  input logic         rst_n,
  input logic         request_valid,
  input logic         request_write,
  input logic [15:0]  request_address,
  input logic [30:0]  request_data,
  input logic         calendar_sync,
  input logic         calendar_commit
);

  logic [79:0]  calendar_enable;
  logic [559:0] calendar_fifo;
  logic [1:0]   shadow_start_enable;
  logic [13:0]  shadow_start_fifo;

  slice_config configuration (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .calendar_sync       (calendar_sync),
    .calendar_commit     (calendar_commit),
    .calendar_enable     (calendar_enable),
    .calendar_fifo       (calendar_fifo),
    .shadow_start_enable (shadow_start_enable),
    .shadow_start_fifo   (shadow_start_fifo)
  );

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // an enabled entry names an existing fifo of its slot's residue
  always_comb begin
    for (int s = 0; s < 80; s++)
      if (calendar_enable[s])
        assert (calendar_fifo[7*s +: 2] == 2'(s) && calendar_fifo[7*s +: 7] < 7'd80);
    for (int s = 0; s < 2; s++)
      if (shadow_start_enable[s])
        assert (shadow_start_fifo[7*s +: 2] == 2'(s) && shadow_start_fifo[7*s +: 7] < 7'd80);
  end

endmodule
