module gmp_engine (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          word_valid,
  input  logic          word_odd,
  input  logic [15:0]   ring_touch,
  input  logic [79:0]   ring_phase,
  input  logic [127:0]  word_data,
  input  logic [79:0]   upcoming_ring_phase,
  input  logic [15:0]   upcoming_first_round,
  input  logic          multiframe_load,

  input  logic [159:0]  slot_kind,
  input  logic [319:0]  slot_context,
  input  logic [239:0]  slot_rank,
  input  logic [559:0]  slot_fifo,
  input  logic [79:0]   ts_clear,

  input  logic          jc_decoded,
  input  logic [6:0]    jc_decoded_ts,
  input  logic [13:0]   jc_decoded_cm,
  input  logic          jc_decoded_crc8_error,

  output logic [63:0]   lane_group,
  output logic [143:0]  lane_slot,
  output logic [127:0]  lane_byte,

  output logic [15:0]   member_valid,
  output logic [111:0]  member_tag,
  output logic [127:0]  member_byte,

  output logic [79:0]   ts_cm_valid,
  output logic [1119:0] ts_cm
);

  localparam logic [1:0]  KIND_DIRECT = 2'd1;
  localparam logic [1:0]  KIND_MEMBER = 2'd2;
  localparam logic [2:0]  HIGHEST_RANK = 3'd7;
  localparam logic [3:0]  WRITE_WINDOW = 4'd8;

  logic [1:0]  touched_kind [16];
  logic [3:0]  touched_context [16];
  logic [2:0]  touched_rank [16];
  logic [6:0]  touched_fifo [16];
  logic [15:0] touched_valid;
  logic [13:0] following_cm [16];
  logic [13:0] upcoming_cm [16];
  logic [15:0] ring_wrap;
  logic [15:0] ring_data;

  logic [13:0] next_cm [80];
  logic [79:0] next_write;

  logic [3:0]   lane_ring [16];
  logic [15:0]  lane_direct;
  logic [6:0]   lane_fifo [16];
  logic [15:0]  lane_member;
  logic [111:0] lane_tag;
  logic         lane_odd;
  logic [7:0]   delayed_member;
  logic [55:0]  delayed_tag;
  logic [63:0]  delayed_byte;
  logic         delayed_odd;

  logic        pending_learning;
  logic        pending_writing;
  logic        pending_direct;
  logic [13:0] pending_cm;
  logic [6:0]  pending_ts;
  logic [3:0]  pending_context;
  logic [3:0]  pending_window;
  logic [15:0] pending_touch;
  logic [15:0] ring_write;
  logic        learned;
  logic [1:0]  learned_kind;
  logic [3:0]  learned_context;
  logic [2:0]  learned_rank;

  // slot table and active cm of the ts each ring touches
  always_comb begin
    for (int ring = 0; ring < 16; ring++) begin
      touched_kind[ring] = '0;
      touched_context[ring] = '0;
      touched_rank[ring] = '0;
      touched_fifo[ring] = '0;
      touched_valid[ring] = 1'b0;
      for (int phase = 0; phase < 5; phase++) begin
        touched_kind[ring] |= {2{ring_phase[5*ring+phase]}} & slot_kind[2*(16*phase+ring) +: 2];
        touched_context[ring] |= {4{ring_phase[5*ring+phase]}} & slot_context[4*(16*phase+ring) +: 4];
        touched_rank[ring] |= {3{ring_phase[5*ring+phase]}} & slot_rank[3*(16*phase+ring) +: 3];
        touched_fifo[ring] |= {7{ring_phase[5*ring+phase]}} & slot_fifo[7*(16*phase+ring) +: 7];
        touched_valid[ring] |= ring_phase[5*ring+phase] & ts_cm_valid[16*phase+ring];
      end
      ring_data[ring] = ring_touch[ring] && ring_wrap[ring] && touched_valid[ring];
    end
  end

  // cm of the ts each ring touches next, registered so that the sum starts
  // from flops. the word after a multiframe start is round 1 of row 0, whose
  // ts on ring r is ts r, and takes the next cm that becomes active with it
  always_comb begin
    for (int ring = 0; ring < 16; ring++) begin
      following_cm[ring] = {14{multiframe_load}} & next_cm[ring];
      for (int phase = 0; phase < 5; phase++)
        following_cm[ring] |= {14{upcoming_ring_phase[5*ring+phase] && !multiframe_load}} & ts_cm[14*(16*phase+ring) +: 14];
    end
  end

  always_ff @(posedge clk)
    upcoming_cm <= following_cm;

  // accumulator rings
  for (genvar ring = 0; ring < 16; ring++) begin : rings
    logic [13:0] active [5];

    gmp_accumulator #(
      .ROUNDS   (15200),
      .TS_COUNT (5)
    ) gmp (
      .clk                  (clk),
      .touch                (ring_touch[ring]),
      .upcoming_first_round (upcoming_first_round[ring]),
      .upcoming_cm          (upcoming_cm[ring]),
      .data                 (ring_wrap[ring])
    );

    always_ff @(posedge clk)
      if (multiframe_load)
        for (int phase = 0; phase < 5; phase++)
          active[phase] <= next_cm[16*phase+ring];

    for (genvar phase = 0; phase < 5; phase++) begin : phases
      assign ts_cm[14*(16*phase+ring) +: 14] = active[phase];
    end
  end

  // next and active cm per ts
  for (genvar ts = 0; ts < 80; ts++) begin : slots
    logic [13:0] next;
    logic        next_flag;
    logic        active_flag;

    always_ff @(posedge clk)
      if (next_write[ts])
        next <= pending_cm;

    always_ff @(posedge clk) begin
      if (!rst_n || ts_clear[ts])
        next_flag <= 1'b0;
      else if (next_write[ts])
        next_flag <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || ts_clear[ts])
        active_flag <= 1'b0;
      else if (multiframe_load)
        active_flag <= next_flag;
    end

    assign next_cm[ts] = next;
    assign ts_cm_valid[ts] = active_flag;
  end

  // decoded cm waits for the touch of its ts to learn the owner
  always_comb begin
    learned_kind = '0;
    learned_context = '0;
    learned_rank = '0;
    for (int ring = 0; ring < 16; ring++) begin
      pending_touch[ring] = ring_touch[ring] && pending_ts[3:0] == 4'(ring) && ring_phase[5*ring+int'(pending_ts[6:4])];
      learned_kind |= {2{pending_touch[ring]}} & touched_kind[ring];
      learned_context |= {4{pending_touch[ring]}} & touched_context[ring];
      learned_rank |= {3{pending_touch[ring]}} & touched_rank[ring];
      if (pending_direct)
        ring_write[ring] = pending_writing && pending_touch[ring];
      else
        ring_write[ring] = pending_writing && ring_touch[ring] && touched_kind[ring] == KIND_MEMBER && touched_context[ring] == pending_context;
    end
    for (int ts = 0; ts < 80; ts++)
      next_write[ts] = ring_write[ts%16] && ring_phase[5*(ts%16)+ts/16];
  end

  assign learned = pending_learning && |pending_touch;

  // every ts is touched within any eight words, so the window reaches all members
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_learning <= 1'b0;
      pending_writing <= 1'b0;
    end else if (jc_decoded && !jc_decoded_crc8_error) begin
      pending_learning <= 1'b1;
      pending_writing <= 1'b0;
    end else if (learned) begin
      pending_learning <= 1'b0;
      pending_writing <= learned_kind == KIND_DIRECT || (learned_kind == KIND_MEMBER && learned_rank == HIGHEST_RANK);
    end else if (pending_writing && word_valid && pending_window == 4'd1) begin
      pending_writing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (jc_decoded && !jc_decoded_crc8_error) begin
      pending_cm <= jc_decoded_cm;
      pending_ts <= jc_decoded_ts;
    end
    if (learned) begin
      pending_direct <= learned_kind == KIND_DIRECT;
      pending_context <= learned_context;
      pending_window <= WRITE_WINDOW;
    end else if (pending_writing && word_valid) begin
      pending_window <= pending_window - 4'd1;
    end
  end

  // lane register, in the lane order of the ingress word
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_ring[lane] = word_odd ? 4'(lane ^ 8) : 4'(lane);
      lane_direct[lane] = ring_data[lane_ring[lane]] && touched_kind[lane_ring[lane]] == KIND_DIRECT;
      lane_fifo[lane] = touched_fifo[lane_ring[lane]];
    end
  end

  // fifo index decoded into one-hot fields, so the bank writer's steering starts from flops
  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    fifo_decoder decode (
      .clk   (clk),
      .rst_n (rst_n),
      .valid (lane_direct[lane]),
      .fifo  (lane_fifo[lane]),
      .group (lane_group[4*lane +: 4]),
      .slot  (lane_slot[9*lane +: 9])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_member <= '0;
    end else begin
      for (int lane = 0; lane < 16; lane++)
        lane_member[lane] <= ring_data[lane_ring[lane]] && touched_kind[lane_ring[lane]] == KIND_MEMBER;
    end
  end

  // member tag and byte
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_tag[7*lane +: 7] <= {touched_context[lane_ring[lane]], touched_rank[lane_ring[lane]]};
      lane_byte[8*lane +: 8] <= word_data[127-8*lane -: 8];
    end
    lane_odd <= word_odd;
  end

  // lanes 8 to 15 of an odd row start the next round in mid-word, so their member
  // bytes are held one cycle and every cycle then carries a single round
  always_ff @(posedge clk) begin
    if (!rst_n)
      delayed_member <= '0;
    else
      delayed_member <= lane_member[15:8];
  end

  always_ff @(posedge clk) begin
    delayed_tag <= lane_tag[111:56];
    delayed_byte <= lane_byte[127:64];
    delayed_odd <= lane_odd;
  end

  assign member_valid[7:0] = lane_member[7:0];
  assign member_tag[55:0] = lane_tag[55:0];
  assign member_byte[63:0] = lane_byte[63:0];
  assign member_valid[15:8] = delayed_odd ? delayed_member : (lane_odd ? 8'd0 : lane_member[15:8]);
  assign member_tag[111:56] = delayed_odd ? delayed_tag : lane_tag[111:56];
  assign member_byte[127:64] = delayed_odd ? delayed_byte : lane_byte[127:64];

endmodule
