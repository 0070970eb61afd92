module fifo_decoder (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       valid,
  input  logic [6:0] fifo,

  output logic [3:0] group,
  output logic [8:0] slot
);

  // group n mod 4, so an idle lane has no group bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
    end else begin
      for (int index = 0; index < 4; index++)
        group[index] <= valid && fifo[1:0] == 2'(index);
    end
  end

  // slot m = n div 4 as m mod 4 and m div 4
  always_ff @(posedge clk) begin
    for (int low = 0; low < 4; low++)
      slot[low] <= fifo[3:2] == 2'(low);
    for (int high = 0; high < 5; high++)
      slot[4+high] <= fifo[6:4] == 3'(high);
  end

endmodule
