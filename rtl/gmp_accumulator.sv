module gmp_accumulator #(
  parameter int ROUNDS = 15200,
  parameter int TS_COUNT = 5
) (
  input  logic        clk,

  input  logic        touch,
  input  logic        upcoming_first_round,
  input  logic [13:0] upcoming_cm,

  output logic        data
);

  logic [14*TS_COUNT-1:0] accumulator;
  logic [14:0]            sum;
  logic [13:0]            difference;
  logic                   borrow;
  logic                   take_next;
  logic                   take_head;
  logic [13:0]            head;
  logic [13:0]            remainder;

  // the sum is formed one cycle ahead, so the touch only subtracts p
  assign {borrow, difference} = sum - 15'(ROUNDS);
  assign remainder = borrow ? sum[13:0] : difference[13:0];
  assign data = !borrow;

  // one entry per ts, taken in turn
  always_ff @(posedge clk)
    if (touch)
      accumulator <= {remainder, accumulator[14*TS_COUNT-1:14]};

  // round 1 starts from zero
  assign take_next = touch && !upcoming_first_round;
  assign take_head = !touch && !upcoming_first_round;
  assign head = ({14{take_next}} & accumulator[27:14]) | ({14{take_head}} & accumulator[13:0]);

  always_ff @(posedge clk)
    sum <= {1'b0, head} + {1'b0, upcoming_cm};

endmodule
