module position_generator (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         accept,
  input  logic [127:0] accept_data,
  input  logic         accept_payload,
  input  logic         accept_last,
  input  logic         accept_odd,
  input  logic [4:0]   accept_phase,
  input  logic         successor_odd,
  input  logic [4:0]   successor_phase,
  input  logic         successor_first_round,

  output logic         word_valid,
  output logic         word_odd,
  output logic [127:0] word_data,
  output logic [15:0]  ring_touch,
  output logic [79:0]  ring_phase,
  output logic [79:0]  upcoming_ring_phase,
  output logic [15:0]  upcoming_first_round
);

  logic [1:0] touch;
  logic [4:0] phase [2];
  logic [4:0] upcoming_phase [2];
  logic [4:0] following_phase [2];
  logic       first_round;

  // ring r takes the ts with index r, r+16, r+32, r+48 and r+64. odd rows start
  // at ts 41, which puts ring r on lane r^8 and moves rings 0 to 7 three phases on
  // and rings 8 to 15 two phases on
  function automatic logic [4:0] phase_of_group(input int group, input logic odd, input logic [4:0] word_phase);
    if (!odd)
      return word_phase;
    else if (group == 0)
      return {word_phase[1:0], word_phase[4:2]};
    else
      return {word_phase[2:0], word_phase[4:3]};
  endfunction

  // lanes 8 to 15 of word 238 are fixed stuff
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_odd <= 1'b0;
      touch <= '0;
    end else begin
      word_valid <= accept;
      if (accept)
        word_odd <= accept_odd;
      touch[0] <= accept && accept_payload && (!accept_last || !accept_odd);
      touch[1] <= accept && accept_payload && (!accept_last || accept_odd);
    end
  end

  always_ff @(posedge clk) begin
    word_data <= accept_data;
    for (int group = 0; group < 2; group++)
      phase[group] <= phase_of_group(group, accept_odd, accept_phase);
  end

  // the upcoming phase is given a cycle ahead of the word, so that the engine
  // can register the cm it selects
  always_comb begin
    for (int group = 0; group < 2; group++)
      following_phase[group] = accept ? phase_of_group(group, successor_odd, successor_phase) : upcoming_phase[group];
  end

  always_ff @(posedge clk) begin
    upcoming_phase <= following_phase;
    if (accept)
      first_round <= successor_first_round;
  end

  always_comb begin
    for (int ring = 0; ring < 16; ring++) begin
      ring_touch[ring] = touch[ring/8];
      ring_phase[5*ring +: 5] = phase[ring/8];
      upcoming_ring_phase[5*ring +: 5] = following_phase[ring/8];
      upcoming_first_round[ring] = first_round;
    end
  end

endmodule
