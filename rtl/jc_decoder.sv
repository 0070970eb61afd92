module jc_decoder #(
  parameter int SLOT_WIDTH = 7,
  parameter int ROUNDS = 15200
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  jc_ready,
  input  logic [SLOT_WIDTH-1:0] jc_slot,
  input  logic [47:0]           jc_bytes,

  output logic                  decoded_valid,
  output logic [SLOT_WIDTH-1:0] decoded_slot,
  output logic [13:0]           decoded_cm,
  output logic [9:0]            decoded_cnd,
  output logic                  decoded_crc8_error,
  output logic                  decoded_crc5_error
);

  localparam logic [13:0] CM_LIMIT = 14'(ROUNDS);

  logic [7:0]  jc1;
  logic [7:0]  jc2;
  logic [7:0]  jc3;
  logic [4:0]  cnd_high;
  logic [4:0]  cnd_low;
  logic [4:0]  cnd_crc;
  logic [13:0] cm;
  logic [9:0]  cnd;

  // crc-8 x^8+x^3+x^2+1 and crc-5 x^5+x+1, msb first, zero start
  function automatic logic [7:0] crc8(input logic [15:0] bits);
    logic [7:0] crc;
    crc = 8'd0;
    for (int b = 15; b >= 0; b--) begin
      if (crc[7] ^ bits[b])
        crc = {crc[6:0], 1'b0} ^ 8'h0D;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [4:0] crc5(input logic [9:0] bits);
    logic [4:0] crc;
    crc = 5'd0;
    for (int b = 9; b >= 0; b--) begin
      if (crc[4] ^ bits[b])
        crc = {crc[3:0], 1'b0} ^ 5'h03;
      else
        crc = {crc[3:0], 1'b0};
    end
    return crc;
  endfunction

  assign jc1 = jc_bytes[47:40];
  assign jc2 = jc_bytes[39:32];
  assign jc3 = jc_bytes[31:24];
  assign cnd_high = jc_bytes[23:19];
  assign cnd_low = jc_bytes[15:11];
  assign cnd_crc = jc_bytes[7:3];

  assign cm = {jc1, jc2[7:2]};
  assign cnd = {cnd_high, cnd_low};

  always_ff @(posedge clk) begin
    if (!rst_n)
      decoded_valid <= 1'b0;
    else
      decoded_valid <= jc_ready;
  end

  // a cm above p marks every position as data, exactly as p does
  always_ff @(posedge clk) begin
    decoded_slot <= jc_slot;
    decoded_cm <= (cm > CM_LIMIT) ? CM_LIMIT : cm;
    decoded_cnd <= cnd;
    decoded_crc8_error <= crc8({jc1, jc2}) != jc3;
    decoded_crc5_error <= crc5(cnd) != cnd_crc;
  end

endmodule
