module bank_writer #(
  parameter  int NESTED_CONTEXTS = 4,
  localparam int LANES = 16 + 2 * NESTED_CONTEXTS
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES*4-1:0] lane_group,
  input  logic [LANES*9-1:0] lane_slot,
  input  logic [LANES*8-1:0] lane_byte,
  input  logic               fifo_clear,
  input  logic [6:0]         fifo_clear_index,

  input  logic [1:0]         read_group,
  input  logic               read_request,
  input  logic [6:0]         read_fifo,
  input  logic [5:0]         read_address,

  output logic [79:0]        fifo_ready_next,
  output logic [159:0]       fifo_read_row,
  output logic [671:0]       bank_read_data,

  output logic               fifo_overflow,
  output logic               pending_overflow
);

  localparam int FIFOS = 80;
  localparam int GROUPS = 4;
  localparam int SLOTS = 20;
  localparam int BANKS = 8;
  localparam int PENDING = 4;

  // hamming(21,16): data bit i sits at code position 3, 5, 6, 7, 9, ... 21,
  // check bit j at position 2**j covers the data bits listed in its mask
  localparam logic [79:0] CHECK_MASK = {16'hF800, 16'h07F0, 16'hC78E, 16'h366D, 16'hAD5B};

  function automatic logic [4:0] check_bits(input logic [15:0] piece);
    for (int j = 0; j < 5; j++)
      check_bits[j] = ^(piece & CHECK_MASK[16*j +: 16]);
  endfunction

  function automatic logic [1:0] next_row(input logic [1:0] row);
    return (row == 2'd2) ? 2'd0 : row + 2'd1;
  endfunction

  logic [LANES-1:0]  lane_in_group [GROUPS];
  logic [LANES-1:0]  lane_in_slot [SLOTS];
  logic              held_clear_valid;
  logic [6:0]        held_clear_index;
  logic              clear_valid;
  logic [6:0]        clear_index;
  logic [GROUPS-1:0] held_in_group;
  logic [SLOTS-1:0]  held_in_slot;
  logic [GROUPS-1:0] clear_in_group;
  logic [SLOTS-1:0]  clear_in_slot;
  logic [GROUPS-1:0] request_in_group;
  logic [SLOTS-1:0]  request_in_slot;
  logic [GROUPS-1:0] read_in_group;
  logic [SLOTS-1:0]  read_in_slot;

  logic [SLOTS-1:0]  pair_source [GROUPS][PENDING];
  logic [GROUPS-1:0] write_now;

  logic [PENDING-1:0]      fifo_pending_valid [FIFOS];
  logic [2:0]              fifo_next_piece [FIFOS];
  logic [1:0]              fifo_fill_row [FIFOS];
  logic [15:0]             pending_piece [FIFOS][PENDING];
  logic [GROUPS*BANKS-1:0] bank_taken;
  logic [FIFOS-1:0]        drop_event;
  logic [SLOTS-1:0]        slot_dropped;
  logic [FIFOS-1:0]        overflow_event;
  logic [FIFOS-1:0]        slot_busy_event;
  logic [FIFOS-1:0]        byte_arrived;
  logic [FIFOS-1:0]        fifo_cleared;

  // lanes arrive decoded from their source registers, slot index m as
  // one-hot m mod 4 in bits 3:0 and one-hot m div 4 in bits 8:4
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int g = 0; g < GROUPS; g++)
        lane_in_group[g][i] = lane_group[GROUPS*i+g];
      for (int m = 0; m < SLOTS; m++)
        lane_in_slot[m][i] = lane_slot[9*i+m%4] && lane_slot[9*i+4+m/4];
    end
  end

  // fifo clear, applied two cycles after its request
  // the gmp state of the written ts is cleared at the end of the request's cycle, so a byte decided in
  // that cycle under the old state reaches its fifo two cycles later, in the cycle in which the clear
  // discards it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_clear_valid <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      held_clear_valid <= fifo_clear;
      clear_valid <= held_clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_clear_index <= fifo_clear_index;
    clear_index <= held_clear_index;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      clear_in_group[g] = clear_valid && clear_index[1:0] == 2'(g);
    for (int m = 0; m < SLOTS; m++)
      clear_in_slot[m] = clear_index[6:2] == 5'(m);
  end

  // a clear request and a held clear already take the fifo out of the reader's view, so no read
  // starts after the request although the clear is applied two cycles later
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      request_in_group[g] = fifo_clear && fifo_clear_index[1:0] == 2'(g);
      held_in_group[g] = held_clear_valid && held_clear_index[1:0] == 2'(g);
    end
    for (int m = 0; m < SLOTS; m++) begin
      request_in_slot[m] = fifo_clear_index[6:2] == 5'(m);
      held_in_slot[m] = held_clear_index[6:2] == 5'(m);
    end
  end

  // egress pop decode
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      read_in_group[g] = read_request && read_fifo[1:0] == 2'(g);
    for (int m = 0; m < SLOTS; m++)
      read_in_slot[m] = read_fifo[6:2] == 5'(m);
  end

  // write cycle counters, one-hot in the write cycle
  // bank k of group g is offered to slot index m in write cycle (m - 3k) mod 20. banks j and j + 4
  // take their pieces from pending slot j, and each such pair keeps its own copy of the counter,
  // set up for bank j, so that no counter drives the multiplexers of the whole group
  for (genvar g = 0; g < GROUPS; g++) begin : g_ring
    assign write_now[g] = read_group != 2'(g);

    for (genvar j = 0; j < PENDING; j++) begin : g_pair
      always_ff @(posedge clk) begin
        if (!rst_n)
          pair_source[g][j] <= SLOTS'(1) << (3 * j);
        else if (write_now[g])
          pair_source[g][j] <= {pair_source[g][j][SLOTS-2:0], pair_source[g][j][SLOTS-1]};
      end
    end
  end

  for (genvar n = 0; n < FIFOS; n++) begin : g_fifo
    localparam int GROUP = n % GROUPS;
    localparam int SLOT = n / GROUPS;

    logic [LANES-1:0] hit;
    logic [7:0]       steered_byte;
    logic             arrive;
    logic [7:0]       inverted_byte;
    logic [7:0]       arriving_byte;
    logic             clear;
    logic             pop;

    logic               partial_valid;
    logic [2:0]         next_piece;
    logic [1:0]         fill_row;
    logic [PENDING-1:0] pending_valid;
    logic [1:0]         committed;
    logic [1:0]         finished;
    logic [1:0]         read_row;

    logic               first_byte;
    logic               second_byte;
    logic               rows_full;
    logic               word_done;
    logic [PENDING-1:0] high_load;
    logic [PENDING-1:0] pending_load;
    logic [PENDING-1:0] pending_written;
    logic [PENDING-1:0] pending_valid_next;
    logic               older_pending;
    logic               commit;

    // byte steering
    // the steered byte is registered at the fifo, so the lanes' long wires end in a flop and the
    // fifo's load enables start from one
    assign hit = lane_in_group[GROUP] & lane_in_slot[SLOT];

    always_comb begin
      steered_byte = '0;
      for (int i = 0; i < LANES; i++)
        steered_byte = steered_byte | ({8{hit[i]}} & lane_byte[8*i +: 8]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        arrive <= 1'b0;
      else
        arrive <= |hit;
    end

    // held inverted, since the kit's flops have only an inverted output and the byte goes
    // straight into the pending slots, where a true copy would need an inverter for each bit
    always_ff @(posedge clk)
      inverted_byte <= ~steered_byte;

    assign arriving_byte = ~inverted_byte;

    assign clear = clear_in_group[GROUP] && clear_in_slot[SLOT];
    assign pop = read_in_group[GROUP] && read_in_slot[SLOT];

    // piece assembly
    assign first_byte = arrive && !partial_valid;
    assign second_byte = arrive && partial_valid;
    assign rows_full = 3'(committed) + 3'(finished) >= 3'd3;
    assign drop_event[n] = first_byte && next_piece == 3'd0 && rows_full;
    assign word_done = second_byte && next_piece == 3'd7;

    // piece k is assembled in pending slot k mod 4 and waits there until bank k or k+4 takes it
    // the first byte overwrites the high half at once, since on a legal stream piece k-4 has left
    // the slot at least eight cycles earlier (specification, Bank write schedule)
    for (genvar j = 0; j < PENDING; j++) begin : g_pending
      logic [15:0] piece;

      assign high_load[j] = first_byte && next_piece[1:0] == 2'(j);
      assign pending_load[j] = second_byte && next_piece[1:0] == 2'(j);
      assign pending_written[j] =
        (pair_source[GROUP][j][SLOT] && bank_taken[BANKS*GROUP+j]) ||
        (pair_source[GROUP][j][(SLOT + SLOTS - 3 * PENDING) % SLOTS] && bank_taken[BANKS*GROUP+j+PENDING]);

      always_ff @(posedge clk)
        if (high_load[j])
          piece[15:8] <= arriving_byte;

      always_ff @(posedge clk)
        if (pending_load[j])
          piece[7:0] <= arriving_byte;

      assign pending_piece[n][j] = piece;
    end

    assign pending_valid_next = pending_load | (pending_valid & ~pending_written);
    // a full set of pending slots is taken from the state, a cycle after it forms
    assign overflow_event[n] = &pending_valid;
    assign slot_busy_event[n] = |(high_load & pending_valid & ~pending_written);

    // commit once no piece of the oldest finished word is pending; pieces 4
    // to 7 of that word sit in pending slots 0 to 3
    always_comb begin
      case (next_piece)
        3'd0:    older_pending = |pending_valid;
        3'd1:    older_pending = |pending_valid[3:1];
        3'd2:    older_pending = |pending_valid[3:2];
        3'd3:    older_pending = pending_valid[3];
        default: older_pending = 1'b0;
      endcase
    end

    assign commit = finished != 2'd0 && (finished != 2'd1 || !older_pending);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        partial_valid <= 1'b0;
        next_piece <= 3'd0;
        fill_row <= 2'd0;
        pending_valid <= '0;
        committed <= 2'd0;
        finished <= 2'd0;
        read_row <= 2'd0;
      end else begin
        if (first_byte && !drop_event[n])
          partial_valid <= 1'b1;
        else if (second_byte)
          partial_valid <= 1'b0;
        if (second_byte)
          next_piece <= next_piece + 3'd1;
        if (word_done)
          fill_row <= next_row(fill_row);
        pending_valid <= pending_valid_next;
        committed <= committed + 2'(commit) - 2'(pop);
        finished <= finished + 2'(word_done) - 2'(commit);
        if (pop)
          read_row <= next_row(read_row);
      end
    end

    assign byte_arrived[n] = arrive;
    assign fifo_cleared[n] = clear;
    assign fifo_pending_valid[n] = pending_valid;
    assign fifo_next_piece[n] = next_piece;
    assign fifo_fill_row[n] = fill_row;
    // a word committed in this cycle counts, so the reader can look a cycle ahead
    assign fifo_ready_next[n] = !clear && !(request_in_group[GROUP] && request_in_slot[SLOT]) &&
                                !(held_in_group[GROUP] && held_in_slot[SLOT]) && (committed != 2'd0 || commit);
    assign fifo_read_row[2*n +: 2] = read_row;
  end

  // banks and their input registers
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      localparam int BANK = BANKS * g + k;
      localparam int PENDING_SLOT = k % PENDING;

      logic [SLOTS-1:0] source;
      logic             pending_full;
      logic [2:0]       source_piece;
      logic [1:0]       source_row;
      logic [15:0]      write_piece;
      logic [5:0]       write_base;
      logic [2:0]       distance;
      logic             ready_piece;
      logic [1:0]       write_row;

      logic        bank_enable;
      logic        bank_write;
      logic [5:0]  inverted_address;
      logic [15:0] inverted_piece;
      logic [5:0]  bank_address;
      logic [15:0] bank_write_piece;

      // bank j + 4 is offered to the slot index twelve places on from bank j
      for (genvar m = 0; m < SLOTS; m++) begin : g_source
        assign source[m] = pair_source[g][PENDING_SLOT][(m + SLOTS - 3 * (k - PENDING_SLOT)) % SLOTS];
      end

      always_comb begin
        pending_full = 1'b0;
        source_piece = '0;
        source_row = '0;
        write_piece = '0;
        write_base = '0;
        for (int m = 0; m < SLOTS; m++) begin
          pending_full = pending_full | (source[m] && fifo_pending_valid[GROUPS*m+g][PENDING_SLOT]);
          source_piece = source_piece | ({3{source[m]}} & fifo_next_piece[GROUPS*m+g]);
          source_row = source_row | ({2{source[m]}} & fifo_fill_row[GROUPS*m+g]);
          write_piece = write_piece | ({16{source[m]}} & pending_piece[GROUPS*m+g][PENDING_SLOT]);
          write_base = write_base | ({6{source[m]}} & 6'(3 * m));
        end
      end

      // the pending slot holds piece k when k is one of the last four pieces completed;
      // the fourth only occurs after a pending overflow, and taking it keeps
      // the fifo from stalling
      assign distance = source_piece - 3'(k);
      assign ready_piece = pending_full && distance != 3'd0 && distance <= 3'd4;
      assign write_row = (distance <= source_piece) ? source_row : ((source_row == 2'd0) ? 2'd2 : source_row - 2'd1);
      assign bank_taken[BANK] = write_now[g] && ready_piece;

      always_ff @(posedge clk) begin
        if (!rst_n)
          bank_enable <= 1'b0;
        else
          bank_enable <= write_now[g] ? ready_piece : read_request;
      end

      // address and piece are held inverted, so the flops' inverted outputs drive the macro pins
      // with no inverter between them
      always_ff @(posedge clk) begin
        bank_write <= write_now[g];
        inverted_address <= ~(write_now[g] ? write_base + 6'(write_row) : read_address);
        inverted_piece <= ~write_piece;
      end

      assign bank_address = ~inverted_address;
      assign bank_write_piece = ~inverted_piece;

      // the check bits are formed behind the input register, so the macro's write data path
      // carries their xor tree
      sram_64x21 bank (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data ({check_bits(bank_write_piece), bank_write_piece}),
        .read_data  (bank_read_data[21*BANK +: 21])
      );
    end
  end

  // status pulses
  // drops are ORed over the four fifos of a slot index first, so the wide reduction starts from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_dropped <= '0;
      fifo_overflow <= 1'b0;
      pending_overflow <= 1'b0;
    end else begin
      for (int m = 0; m < SLOTS; m++)
        slot_dropped[m] <= |drop_event[GROUPS*m +: GROUPS];
      fifo_overflow <= |slot_dropped;
      pending_overflow <= |overflow_event;
    end
  end

  // no more than three pieces of a legal stream are ever pending, and no first byte
  // meets its slot still holding a piece that is not being written
  // the check starts with the first reset, since the pending slots hold any value before it;
  // synthesis ignores assertions, so the flag has no load there and is removed
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (overflow_event == '0);
      assert (slot_busy_event == '0);
    end
  end

  // byte spacing
  // the bank-write bounds rest on bytes of one fifo coming at least five cycles apart (specification,
  // Byte lanes), and a clear starts the count again
  for (genvar n = 0; n < FIFOS; n++) begin : g_spacing
    logic [2:0] quiet_cycles;

    initial
      quiet_cycles = 3'd4;

    always_ff @(posedge clk) begin
      if (!rst_n || fifo_cleared[n])
        quiet_cycles <= 3'd4;
      else if (byte_arrived[n])
        quiet_cycles <= 3'd0;
      else if (quiet_cycles != 3'd4)
        quiet_cycles <= quiet_cycles + 3'd1;
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && byte_arrived[n] && !fifo_cleared[n])
        assert (quiet_cycles == 3'd4);
    end
  end

endmodule
