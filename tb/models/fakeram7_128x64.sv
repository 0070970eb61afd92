module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] words [0:127];

  // read before write, as the macro's timing view assumes
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
    end
  end

endmodule
