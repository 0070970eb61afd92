module slice_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] ingress_data,
  input  logic         ingress_valid,
  input  logic         ingress_frame_start,
  input  logic         ingress_multiframe_start,

  output logic         accept,
  output logic [127:0] accept_data,
  output logic         accept_payload,
  output logic         accept_last,
  output logic         accept_odd,
  output logic [4:0]   accept_phase,
  output logic         successor_odd,
  output logic [4:0]   successor_phase,
  output logic         successor_first_round,
  output logic         multiframe_load,

  output logic         jc_ready,
  output logic [6:0]   jc_frame,
  output logic [47:0]  jc_bytes
);

  localparam logic [7:0] LAST_WORD = 8'd238;
  localparam logic [6:0] LAST_FRAME = 7'd79;
  localparam logic [7:0] FIRST_ROUND_WORDS = 8'd5;

  logic         input_valid;
  logic         input_frame_start;
  logic         input_multiframe_start;
  logic         started;

  logic [6:0]   expected_frame;
  logic [1:0]   expected_row;
  logic [7:0]   expected_word;
  logic [4:0]   expected_phase;

  logic [6:0]   position_frame;
  logic [1:0]   position_row;
  logic [7:0]   position_word;

  logic [6:0]   successor_frame;
  logic [1:0]   successor_row;
  logic [7:0]   successor_word;
  logic         jc_capture;

  // input register
  always_ff @(posedge clk) begin
    accept_data <= ingress_data;
    input_frame_start <= ingress_frame_start;
    input_multiframe_start <= ingress_multiframe_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= ingress_valid;
  end

  // processing starts at the first multiframe
  assign accept = input_valid && (started || input_multiframe_start);
  assign multiframe_load = input_valid && input_multiframe_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= 1'b0;
    else if (multiframe_load)
      started <= 1'b1;
  end

  // position of the accepted word
  always_comb begin
    position_frame = expected_frame;
    position_row = expected_row;
    position_word = expected_word;
    if (input_multiframe_start) begin
      position_frame = 7'd0;
      position_row = 2'd0;
      position_word = 8'd0;
    end else if (input_frame_start) begin
      if (expected_row != 2'd0 || expected_word != 8'd0)
        position_frame = (expected_frame == LAST_FRAME) ? 7'd0 : expected_frame + 7'd1;
      position_row = 2'd0;
      position_word = 8'd0;
    end
  end

  assign accept_payload = position_word != 8'd0;
  assign accept_last = position_word == LAST_WORD;
  assign accept_odd = position_row[0];
  assign accept_phase = expected_phase;

  // expected position of the next word
  always_comb begin
    successor_frame = position_frame;
    successor_row = position_row;
    successor_word = position_word + 8'd1;
    if (accept_last) begin
      successor_word = 8'd0;
      successor_row = position_row + 2'd1;
      if (position_row == 2'd3)
        successor_frame = (position_frame == LAST_FRAME) ? 7'd0 : position_frame + 7'd1;
    end
  end

  assign successor_odd = successor_row[0];
  assign successor_phase = accept_payload ? {accept_phase[3:0], accept_phase[4]} : 5'b00001;
  assign successor_first_round = position_frame == 7'd0 && position_row == 2'd0 && position_word < FIRST_ROUND_WORDS;

  always_ff @(posedge clk) begin
    if (accept) begin
      expected_frame <= successor_frame;
      expected_row <= successor_row;
      expected_word <= successor_word;
      expected_phase <= successor_phase;
    end
  end

  // justification overhead of rows 0 to 2
  assign jc_capture = accept && position_word == 8'd0 && position_row != 2'd3;

  always_ff @(posedge clk) begin
    if (jc_capture) begin
      case (position_row)
        2'd0: begin
          jc_bytes[47:40] <= accept_data[7:0];
          jc_bytes[23:16] <= accept_data[15:8];
        end
        2'd1: begin
          jc_bytes[39:32] <= accept_data[7:0];
          jc_bytes[15:8] <= accept_data[15:8];
        end
        default: begin
          jc_bytes[31:24] <= accept_data[7:0];
          jc_bytes[7:0] <= accept_data[15:8];
        end
      endcase
      jc_frame <= position_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      jc_ready <= 1'b0;
    else
      jc_ready <= jc_capture && position_row == 2'd2;
  end

endmodule
