module piece_timing_check (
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

`ifdef BAD_SPACING
  localparam logic [2:0] QUIET = 3'd3;
`else
  localparam logic [2:0] QUIET = 3'd4;
`endif

  logic [1:0]   read_group;
  logic [319:0] pending_valid;
  logic [239:0] next_piece;

  writer writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_group         (lane_group),
    .lane_slot          (lane_slot),
    .lane_byte          (lane_byte),
    .fifo_clear         (fifo_clear),
    .fifo_clear_index   (fifo_clear_index),
    .read_group         (read_group),
    .read_request       (read_request),
    .read_fifo          (read_fifo),
    .read_address       (read_address),
    .fifo_pending_valid (pending_valid),
    .fifo_next_piece    (next_piece)
  );

  // the reader gives the group read in each cycle. requests are left free, since a read only
  // frees rows, and a fifo with full rows takes fewer bytes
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

  // bytes of one fifo of group 0 come at least five cycles apart, the condition of the bank
  // writer's spacing assertion, which every bench run checks. a lane byte reaches its fifo a
  // cycle later, and a clear in that cycle discards it.
  logic [19:0] arrival;
  logic [19:0] arrive;
  logic        clear_valid;
  logic [6:0]  clear_index;
  logic [2:0]  quiet_cycles [20];

  always_comb begin
    for (int m = 0; m < 20; m++) begin
      arrival[m] = 1'b0;
      for (int i = 0; i < 20; i++)
        arrival[m] = arrival[m] | (lane_group[4*i] && lane_slot[9*i + m % 4] && lane_slot[9*i + 4 + m / 4]);
    end
  end

  initial
    for (int m = 0; m < 20; m++)
      quiet_cycles[m] = 3'd4;

  always_ff @(posedge clk) begin
    arrive <= rst_n ? arrival : '0;
    clear_valid <= rst_n && fifo_clear;
    clear_index <= fifo_clear_index;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 20; m++) begin
      if (!rst_n || (clear_valid && clear_index == 7'(4 * m)))
        quiet_cycles[m] <= 3'd4;
      else if (arrive[m])
        quiet_cycles[m] <= 3'd0;
      else if (quiet_cycles[m] != 3'd4)
        quiet_cycles[m] <= quiet_cycles[m] + 3'd1;
    end
  end

  always_comb
    for (int m = 0; m < 20; m++)
      if (started && rst_n && arrive[m] && !(clear_valid && clear_index == 7'(4 * m)))
        assume (quiet_cycles[m] >= QUIET);

  // no piece 4 is still pending once its word is done, so bank 4 of the group never takes a piece
  // through the branch that writes the previous row (source_row.sby)
  for (genvar m = 0; m < 20; m++) begin : g_fifo
    localparam int N = 4 * m;

    always_comb
      if (started)
        assert (!(next_piece[3*(79-N) +: 3] == 3'd0 && pending_valid[4*(79-N)]));
  end

endmodule
