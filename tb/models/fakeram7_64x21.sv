module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  logic [20:0] words [0:63];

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
