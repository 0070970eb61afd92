module bank_write_enable_check (
  input logic         clk,
  input logic         rst_n,
  input logic [79:0]  lane_group,
  input logic [179:0] lane_slot,
  input logic [159:0] lane_byte,
  input logic         fifo_clear,
  input logic [6:0]   fifo_clear_index,
  input logic [1:0]   read_group,
  input logic         read_request,
  input logic [6:0]   read_fifo,
  input logic [5:0]   read_address,
  input logic [5:0]   chosen_address
);

  logic [79:0]  fifo_ready_next;
  logic [159:0] fifo_read_row;
  logic [79:0]  overflow_event;
  logic [79:0]  slot_busy_event;
  logic [159:0] committed;
  logic [159:0] finished;
  logic [79:0]  partial_valid;
  logic [159:0] fill_row_array;
  logic [239:0] next_piece_array;
  logic [319:0] pending_array;
  logic [19:0]  pair_source [4];
  logic         bank_enable;
  logic [5:0]   bank_address;
  logic         original_write;
  logic         mutant_write;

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
    .fifo_ready_next      (fifo_ready_next),
    .fifo_read_row        (fifo_read_row),
    .overflow_event       (overflow_event),
    .slot_busy_event      (slot_busy_event),
    .fifo_committed       (committed),
    .fifo_finished        (finished),
    .fifo_partial_valid   (partial_valid),
    .fifo_fill_row        (fill_row_array),
    .fifo_next_piece      (next_piece_array),
    .fifo_pending_valid   (pending_array),
    .pair_zero_source     (pair_source[0]),
    .pair_one_source      (pair_source[1]),
    .pair_two_source      (pair_source[2]),
    .pair_three_source    (pair_source[3]),
    .tracked_bank_enable  (bank_enable),
    .tracked_bank_address (bank_address),
    .tracked_bank_write   (original_write)
  );

  mutant mutated (
    .tracked_bank_write (mutant_write)
  );

  // both copies leave the same zero state through a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // requests as the egress reader makes them (egress_reads.sby). a request names a fifo of the
  // group read, never follows a request of the same group or a reset cycle, and for group 3 names
  // a fifo whose ready bit was set in the lookup cycle before, at the read row of that cycle
  logic [79:0]  lookup_ready;
  logic [159:0] lookup_read_row;
  logic         last_request;
  logic [1:0]   last_group;
  logic         last_running;
  logic         read_ready;
  logic [1:0]   read_row;

  initial begin
    last_request = 1'b0;
    last_running = 1'b0;
  end

  always_ff @(posedge clk) begin
    lookup_ready <= fifo_ready_next;
    lookup_read_row <= fifo_read_row;
    last_request <= rst_n && read_request;
    last_group <= read_group;
    last_running <= rst_n;
  end

  always_comb begin
    read_ready = 1'b0;
    read_row = 2'd0;
    for (int n = 3; n < 80; n += 4) begin
      if (read_fifo == 7'(n)) begin
        read_ready = lookup_ready[n];
        read_row = lookup_read_row[2*n +: 2];
      end
    end
  end

  always_comb begin
    if (read_request) begin
      assume (read_fifo < 7'd80 && read_fifo[1:0] == read_group);
      assume (!(last_request && last_group == read_group));
      assume (last_running);
      if (read_group == 2'd3)
        assume (read_ready && read_address == 6'(3 * read_fifo[6:2]) + 6'(read_row));
    end
  end

  // the bank writer's own assertions, that a stream never fills a fourth pending slot and that no
  // first byte meets its slot still pending, for the fifos of group 3. every bench run checks them.
  always_comb
    if (started && rst_n)
      for (int n = 3; n < 80; n += 4)
        assume (!overflow_event[n] && !slot_busy_event[n]);

  // one row of the mutated bank, chosen freely at the start, is tracked. its flag is set when both
  // copies write it, since the other pins are equal, and cleared when only the mutant writes it,
  // so the flag is 1 only while the copies of the row are equal.
  logic [5:0] tracked_address;
  logic [5:0] held_address;
  logic       row_equal;

  initial
    row_equal = 1'b1;

  always_ff @(posedge clk)
    held_address <= tracked_address;

  assign tracked_address = started ? held_address : chosen_address;

  always_ff @(posedge clk) begin
    if (bank_enable && bank_address == tracked_address) begin
      if (original_write != mutant_write)
        row_equal <= 1'b0;
      else if (original_write)
        row_equal <= 1'b1;
    end
  end

  logic read_access;
  logic write_access;

  assign read_access = bank_enable && !original_write && bank_address == tracked_address;
  assign write_access = bank_enable && original_write && bank_address == tracked_address;

  // the design enables a bank of group 3 without its write flag only for a read request of the
  // group, whose data the reader takes, so every such access must find its row equal
  always_comb
    if (started && read_access)
      assert (row_equal);

  // each write cycle counter of group 3 offers its banks to one fifo
  always_comb
    if (started)
      for (int j = 0; j < 4; j++)
        assert ($onehot(pair_source[j]));

  // invariants of each fifo of group 3, which make the proof 2-inductive. they are proved with the
  // property, so none of them is assumed
  for (genvar m = 0; m < 20; m++) begin : g_fifo
    localparam int N = 4 * m + 3;

    logic [1:0] read_row_now;
    logic [1:0] fill_row;
    logic [1:0] words_committed;
    logic [1:0] words_finished;
    logic [2:0] piece;
    logic       partial;
    logic       piece_zero_pending;
    logic [2:0] words_held;
    logic       owner;
    logic [1:0] row;
    logic       held_row_clean;

    assign read_row_now = fifo_read_row[2*N +: 2];
    assign fill_row = fill_row_array[2*(79-N) +: 2];
    assign words_committed = committed[2*N +: 2];
    assign words_finished = finished[2*N +: 2];
    assign piece = next_piece_array[3*(79-N) +: 3];
    assign partial = partial_valid[N];
    assign piece_zero_pending = pending_array[4*(79-N)];
    assign words_held = 3'(words_committed) + 3'(words_finished);
    assign owner = tracked_address >= 6'(3 * m) && tracked_address < 6'(3 * m + 3);
    assign row = 2'(tracked_address - 6'(3 * m));

    always_comb begin
      held_row_clean = 1'b1;
      for (int k = 0; k < 3; k++)
        if (3'(k) < words_held && (3'(read_row_now) + 3'(k)) % 3'd3 == 3'(row))
          held_row_clean = row_equal;
    end

    always_comb begin
      if (started) begin
        // rows in use
        assert (read_row_now != 2'd3 && fill_row != 2'd3);
        assert (words_held <= 3'd3);
        assert ((3'(read_row_now) + words_held) % 3'd3 == 3'(fill_row));
        if (words_held == 3'd3)
          assert (piece == 3'd0 && !partial);
        if (piece == 3'd4 && partial)
          assert (!piece_zero_pending);

        // the tracked row: equal while it holds a word whose piece 0 is written
        if (owner) begin
          assert (held_row_clean);
          if (fill_row == row && (piece >= 3'd5 || (piece >= 3'd1 && !piece_zero_pending)))
            assert (row_equal || write_access);
          if (read_access)
            assert (fill_row != row || piece == 3'd0);
        end

        // lookup of the cycle before
        if (last_running && lookup_ready[N] && !(last_request && last_group == 2'd3)) begin
          assert (words_committed != 2'd0);
          assert (lookup_read_row[2*N +: 2] == read_row_now);
        end
      end
    end
  end

endmodule
