module bank_write_enable_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] read_group,
  input logic       read_request,
  input logic [6:0] read_fifo,
  input logic [5:0] read_address
);

  (* anyconst *) logic [5:0] tracked_address;

  logic         trigger;
  logic [79:0]  fifo_ready;
  logic [159:0] fifo_read_row;
  logic         bank_enable;
  logic [5:0]   bank_address;
  logic         original_write;
  logic         mutant_write;

  miter pair (
    .in_clk                  (clk),
    .in_rst_n                (rst_n),
    .in_read_group           (read_group),
    .in_read_request         (read_request),
    .in_read_fifo            (read_fifo),
    .in_read_address         (read_address),
    .gold_fifo_ready         (fifo_ready),
    .gold_fifo_read_row      (fifo_read_row),
    .gold_tracked_bank_enable  (bank_enable),
    .gold_tracked_bank_address (bank_address),
    .gold_tracked_bank_write (original_write),
    .gate_tracked_bank_write (mutant_write),
    .trigger                 (trigger)
  );

  // both copies leave the same zero state through a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // the ready bit and read row of the fifo named by the request
  logic       read_ready;
  logic [1:0] read_row;

  always_comb begin
    read_ready = 1'b0;
    read_row = 2'd0;
    for (int n = 0; n < 80; n++) begin
      if (read_fifo == 7'(n)) begin
        read_ready = fifo_ready[n];
        read_row = fifo_read_row[2*n +: 2];
      end
    end
  end

  // requests as the egress reader makes them, proved in egress_reads.sby
  always_comb begin
    if (read_request) begin
      assume (read_fifo < 7'd80);
      assume (read_fifo[1:0] == read_group);
      assume (read_ready);
      assume (read_address == 6'(3 * read_fifo[6:2]) + 6'(read_row));
    end
  end

  // the two copies of the bank's word at the tracked address: equal is set when both write
  // it, since the comparison holds their write data equal, and cleared when only one does.
  // the flag is 1 only while the words are equal, so it stands in for the data.
  logic word_equal;
  logic read_tracked;
  logic read_equal;

  initial begin
    word_equal = 1'b1;
    read_tracked = 1'b0;
    read_equal = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (bank_enable) begin
      read_tracked <= bank_address == tracked_address;
      if (bank_address == tracked_address) begin
        read_equal <= word_equal;
        if (original_write != mutant_write)
          word_equal <= 1'b0;
        else if (original_write)
          word_equal <= 1'b1;
      end
    end
  end

  // the reader takes a group's bank outputs two cycles after its request
  logic request_delayed;
  logic request_taken;

  initial begin
    request_delayed = 1'b0;
    request_taken = 1'b0;
  end

  always_ff @(posedge clk) begin
    request_delayed <= read_request && read_group == 2'd3;
    request_taken <= request_delayed;
  end

  always_comb begin
    assert (!trigger);
    if (request_taken && read_tracked)
      assert (read_equal);
  end

endmodule
