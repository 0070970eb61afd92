module source_row_check (
  input logic         clk,
  input logic         rst_n,
  input logic [79:0]  lane_group,
  input logic [179:0] lane_slot,
  input logic [159:0] lane_byte,
  input logic         fifo_clear,
  input logic [6:0]   fifo_clear_index,
  input logic         read_request,
  input logic [6:0]   read_fifo,
  input logic [5:0]   read_address,
  input logic         calendar_sync,
  input logic         calendar_commit
);

  logic [1:0]   read_group;
  logic [319:0] pending_valid;
  logic [239:0] next_piece;
  logic         bank_enable;
  logic [5:0]   original_address;
  logic [5:0]   mutant_address;
  logic [1:0]   mutant_source_row;

  original writer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lane_group           (lane_group),
    .lane_slot            (lane_slot),
    .lane_byte            (lane_byte),
    .fifo_clear           (fifo_clear),
    .fifo_clear_index     (fifo_clear_index),
    .read_group           (read_group),
    .read_request         (read_request),
    .read_fifo            (read_fifo),
    .read_address         (read_address),
    .fifo_pending_valid   (pending_valid),
    .fifo_next_piece      (next_piece),
    .tracked_bank_enable  (bank_enable),
    .tracked_bank_address (original_address)
  );

  mutant mutated (
    .clk                                (clk),
    .rst_n                              (rst_n),
    .lane_group                         (lane_group),
    .lane_slot                          (lane_slot),
    .lane_byte                          (lane_byte),
    .fifo_clear                         (fifo_clear),
    .fifo_clear_index                   (fifo_clear_index),
    .read_group                         (read_group),
    .read_request                       (read_request),
    .read_fifo                          (read_fifo),
    .read_address                       (read_address),
    .subtraction_row                    ({mutant_source_row[1], ~mutant_source_row[0]}),
    .\g_group[0].g_bank[4].source_row   (mutant_source_row),
    .tracked_bank_address               (mutant_address)
  );

  // the reader gives the group read in each cycle, and requests are free as in piece_timing.sby
  egress_reader reader (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .calendar_sync         (calendar_sync),
    .calendar_commit       (calendar_commit),
    .calendar_enable       ('0),
    .calendar_fifo         ('0),
    .shadow_start_enable   ('0),
    .shadow_start_fifo     ('0),
    .fifo_ready_next       ('0),
    .fifo_read_row         ('0),
    .bank_read_data        ('0),
    .read_group            (read_group),
    .read_request          (),
    .read_fifo             (),
    .read_address          (),
    .egress_data           (),
    .egress_valid          (),
    .egress_calendar_start (),
    .parity_corrected      ()
  );

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // no piece 4 of a fifo of group 0 is pending once its word is done (piece_timing.sby)
  always_comb
    if (started)
      for (int n = 0; n < 80; n += 4)
        assume (!(next_piece[3*(79-n) +: 3] == 3'd0 && pending_valid[4*(79-n)]));

  // the macro reads its address only while enabled
  always_comb
    if (started && bank_enable)
      assert (original_address == mutant_address);

endmodule
