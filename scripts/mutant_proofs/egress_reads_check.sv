module egress_reads_check (
  input logic         clk,
  input logic         rst_n,
  input logic         calendar_sync,
  input logic         calendar_commit,
  input logic [79:0]  calendar_enable,
  input logic [559:0] calendar_fifo,
  input logic [1:0]   shadow_start_enable,
  input logic [13:0]  shadow_start_fifo,
  input logic [79:0]  fifo_ready_next,
  input logic [159:0] fifo_read_row,
  input logic [671:0] bank_read_data,
  input logic [671:0] other_read_data
);

  logic [1:0]   read_group;
  logic         read_request;
  logic [6:0]   read_fifo;
  logic [5:0]   read_address;
  logic [127:0] egress_data;
  logic         egress_valid;
  logic         egress_calendar_start;
  logic         parity_corrected;

  logic [1:0]   masked_read_group;
  logic         masked_read_request;
  logic [6:0]   masked_read_fifo;
  logic [5:0]   masked_read_address;
  logic [127:0] masked_egress_data;
  logic         masked_egress_valid;
  logic         masked_egress_calendar_start;
  logic         masked_parity_corrected;
  logic [671:0] masked_read_data;

  egress_reader reader (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .calendar_sync         (calendar_sync),
    .calendar_commit       (calendar_commit),
    .calendar_enable       (calendar_enable),
    .calendar_fifo         (calendar_fifo),
    .shadow_start_enable   (shadow_start_enable),
    .shadow_start_fifo     (shadow_start_fifo),
    .fifo_ready_next       (fifo_ready_next),
    .fifo_read_row         (fifo_read_row),
    .bank_read_data        (bank_read_data),
    .read_group            (read_group),
    .read_request          (read_request),
    .read_fifo             (read_fifo),
    .read_address          (read_address),
    .egress_data           (egress_data),
    .egress_valid          (egress_valid),
    .egress_calendar_start (egress_calendar_start),
    .parity_corrected      (parity_corrected)
  );

  // a second reader sees other bank data in every cycle that no request of its group reads
  egress_reader masked_reader (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .calendar_sync         (calendar_sync),
    .calendar_commit       (calendar_commit),
    .calendar_enable       (calendar_enable),
    .calendar_fifo         (calendar_fifo),
    .shadow_start_enable   (shadow_start_enable),
    .shadow_start_fifo     (shadow_start_fifo),
    .fifo_ready_next       (fifo_ready_next),
    .fifo_read_row         (fifo_read_row),
    .bank_read_data        (masked_read_data),
    .read_group            (masked_read_group),
    .read_request          (masked_read_request),
    .read_fifo             (masked_read_fifo),
    .read_address          (masked_read_address),
    .egress_data           (masked_egress_data),
    .egress_valid          (masked_egress_valid),
    .egress_calendar_start (masked_egress_calendar_start),
    .parity_corrected      (masked_parity_corrected)
  );

  // both readers leave the same zero state through a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // calendar entries as the slice configuration holds them, proved in calendar_residue.sby
  always_comb begin
    for (int s = 0; s < 80; s++)
      if (calendar_enable[s])
        assume (calendar_fifo[7*s +: 2] == 2'(s) && calendar_fifo[7*s +: 7] < 7'd80);
    for (int s = 0; s < 2; s++)
      if (shadow_start_enable[s])
        assume (shadow_start_fifo[7*s +: 2] == 2'(s) && shadow_start_fifo[7*s +: 7] < 7'd80);
    if (calendar_commit)
      assume (calendar_sync);
  end

  // the bank writer's read rows count 0, 1, 2 from reset
  always_comb
    for (int n = 0; n < 80; n++)
      assume (fifo_read_row[2*n +: 2] != 2'd3);

  // a group's bank outputs count two cycles after a request of that group
  logic       request_delayed;
  logic       request_taken;
  logic [1:0] group_delayed;
  logic [1:0] group_taken;

  initial begin
    request_delayed = 1'b0;
    request_taken = 1'b0;
    group_delayed = 2'd0;
    group_taken = 2'd0;
  end

  always_ff @(posedge clk) begin
    request_delayed <= read_request;
    request_taken <= request_delayed;
    group_delayed <= read_group;
    group_taken <= group_delayed;
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (request_taken && group_taken == 2'(g))
        masked_read_data[168*g +: 168] = bank_read_data[168*g +: 168];
      else
        masked_read_data[168*g +: 168] = other_read_data[168*g +: 168];
    end
  end

  // the ready bit and read row of the fifo named by the request, as the bank writer gave them in
  // the lookup cycle before it
  logic [79:0]  lookup_ready;
  logic [159:0] lookup_read_row;
  logic         read_ready;
  logic [1:0]   read_row;

  always_ff @(posedge clk) begin
    lookup_ready <= fifo_ready_next;
    lookup_read_row <= fifo_read_row;
  end

  always_comb begin
    read_ready = 1'b0;
    read_row = 2'd0;
    for (int n = 0; n < 80; n++) begin
      if (read_fifo == 7'(n)) begin
        read_ready = lookup_ready[n];
        read_row = lookup_read_row[2*n +: 2];
      end
    end
  end

  // requests name a ready fifo of the group read, at its read row. two requests of one group never
  // come in consecutive cycles, and no request follows a reset cycle.
  logic       last_request;
  logic [1:0] last_group;
  logic       last_running;

  initial begin
    last_request = 1'b0;
    last_running = 1'b0;
  end

  always_ff @(posedge clk) begin
    last_request <= rst_n && read_request;
    last_group <= read_group;
    last_running <= rst_n;
  end

  always_comb begin
    if (read_request) begin
      assert (read_fifo < 7'd80);
      assert (read_fifo[1:0] == read_group);
      assert (read_ready);
      assert (read_address == 6'(3 * read_fifo[6:2]) + 6'(read_row));
      assert (!(last_request && last_group == read_group));
      assert (last_running);
    end
  end

  // the outputs do not depend on bank data outside those cycles
  always_comb begin
    assert (masked_read_group == read_group);
    assert (masked_read_request == read_request);
    assert (masked_read_fifo == read_fifo);
    assert (masked_read_address == read_address);
    assert (masked_egress_data == egress_data);
    assert (masked_egress_valid == egress_valid);
    assert (masked_egress_calendar_start == egress_calendar_start);
    assert (masked_parity_corrected == parity_corrected);
  end

endmodule
