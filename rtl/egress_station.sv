module egress_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] switch_data,
  input  logic         switch_valid,
  input  logic         switch_calendar_start,
  output logic [127:0] egress_data,
  output logic         egress_valid,
  output logic         egress_calendar_start
);

  logic valid_register;

  // valid leaves straight from the flop and falls at the first edge in reset, since gating it
  // with the reset would run the synchronizer's output across the die into the east pins
  assign egress_valid = valid_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_register <= 1'b0;
      egress_calendar_start <= 1'b0;
    end else begin
      valid_register <= switch_valid;
      egress_calendar_start <= switch_calendar_start;
    end
  end

  always_ff @(posedge clk) begin
    egress_data <= switch_data;
  end

endmodule
