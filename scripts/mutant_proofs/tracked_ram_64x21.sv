module tracked_ram_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out,
  input  logic [5:0]  tracked_address,
  output logic        tracked_read
);

  // one word of the bank is kept, at a free constant address; a read of any
  // other word returns a free value, so the model admits every content the
  // kit model can hold there
  (* anyseq *) logic [20:0] other_word;

  logic [20:0] tracked_word;

  initial begin
    tracked_word = '0;
    rd_out = '0;
    tracked_read = 1'b0;
  end

  // read before write, as in the kit model
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (addr_in == tracked_address) ? tracked_word : other_word;
      tracked_read <= addr_in == tracked_address;
      if (we_in && addr_in == tracked_address)
        tracked_word <= wd_in;
    end
  end

endmodule
