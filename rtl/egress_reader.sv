module egress_reader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         calendar_sync,
  input  logic         calendar_commit,
  input  logic [79:0]  calendar_enable,
  input  logic [559:0] calendar_fifo,
  input  logic         shadow_first_enable,
  input  logic [6:0]   shadow_first_fifo,

  input  logic [79:0]  fifo_ready,
  input  logic [159:0] fifo_read_row,
  input  logic [671:0] bank_read_data,

  output logic [1:0]   read_group,
  output logic         read_request,
  output logic [6:0]   read_fifo,
  output logic [5:0]   read_address,

  output logic [127:0] egress_data,
  output logic         egress_valid,
  output logic         egress_calendar_start,
  output logic         parity_corrected
);

  localparam int CALENDAR_SLOTS = 80;
  localparam int BANKS = 8;
  localparam int FIFOS = 80;

  localparam logic [79:0] CHECK_MASK = {16'hF800, 16'h07F0, 16'hC78E, 16'h366D, 16'hAD5B};
  localparam logic [79:0]  POSITION = {5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13,
                                        5'd12, 5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3};

  logic [6:0] slot_count;
  logic [6:0] slot;
  logic       aligned;
  logic       running;
  logic       entry_enable;
  logic [6:0] entry_fifo;

  logic       lookup_enable;
  logic       lookup_start;
  logic [6:0] lookup_fifo;
  logic [5:0] lookup_base;
  logic       lookup_ready;
  logic [1:0] lookup_row;

  logic       access_valid;
  logic       access_start;
  logic [1:0] access_group;

  logic       fetch_valid;
  logic       fetch_start;
  logic [1:0] fetch_group;

  logic        code_valid;
  logic        code_start;
  logic [20:0] code [BANKS];

  logic [4:0]   syndrome [BANKS];
  logic [127:0] corrected;
  logic         any_error;

  // calendar slot counter, forced to slot 0 by the sync
  assign slot = calendar_sync ? 7'd0 : slot_count;
  assign running = aligned || calendar_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 7'd0;
      aligned <= 1'b0;
    end else begin
      slot_count <= (slot == 7'(CALENDAR_SLOTS - 1)) ? 7'd0 : slot + 7'd1;
      if (calendar_sync)
        aligned <= 1'b1;
    end
  end

  // calendar lookup; slot 0 of a committing period reads the shadow copy,
  // because the active copy only takes it at the end of this cycle
  always_comb begin
    entry_enable = 1'b0;
    entry_fifo = '0;
    for (int s = 0; s < CALENDAR_SLOTS; s++) begin
      if (slot == 7'(s)) begin
        entry_enable = entry_enable | calendar_enable[s];
        entry_fifo = entry_fifo | calendar_fifo[7*s +: 7];
      end
    end
    if (calendar_sync && calendar_commit) begin
      entry_enable = shadow_first_enable;
      entry_fifo = shadow_first_fifo;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_enable <= 1'b0;
      lookup_start <= 1'b0;
      read_group <= 2'd0;
    end else begin
      lookup_enable <= running && entry_enable;
      lookup_start <= running && slot == 7'd0;
      read_group <= slot[1:0];
    end
  end

  always_ff @(posedge clk) begin
    lookup_fifo <= entry_fifo;
    lookup_base <= 6'(3 * entry_fifo[6:2]);
  end

  // fifo lookup and bank address
  always_comb begin
    lookup_ready = 1'b0;
    lookup_row = '0;
    for (int n = 0; n < FIFOS; n++) begin
      if (lookup_fifo == 7'(n)) begin
        lookup_ready = lookup_ready | fifo_ready[n];
        lookup_row = lookup_row | fifo_read_row[2*n +: 2];
      end
    end
  end

  assign read_request = lookup_enable && lookup_ready;
  assign read_fifo = lookup_fifo;
  assign read_address = lookup_base + 6'(lookup_row);

  // access and fetch stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_start <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_start <= 1'b0;
      code_valid <= 1'b0;
      code_start <= 1'b0;
    end else begin
      access_valid <= read_request;
      access_start <= lookup_start;
      fetch_valid <= access_valid;
      fetch_start <= access_start;
      code_valid <= fetch_valid;
      code_start <= fetch_start;
    end
  end

  always_ff @(posedge clk) begin
    access_group <= read_group;
    fetch_group <= access_group;
  end

  // macro outputs go straight to the code register
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      case (fetch_group)
        2'd0:    code[k] <= bank_read_data[21*k +: 21];
        2'd1:    code[k] <= bank_read_data[21*(BANKS+k) +: 21];
        2'd2:    code[k] <= bank_read_data[21*(2*BANKS+k) +: 21];
        default: code[k] <= bank_read_data[21*(3*BANKS+k) +: 21];
      endcase
    end
  end

  // single error correction
  always_comb begin
    any_error = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      for (int j = 0; j < 5; j++)
        syndrome[k][j] = code[k][16+j] ^ (^(code[k][15:0] & CHECK_MASK[16*j +: 16]));
      for (int i = 0; i < 16; i++)
        corrected[127-16*k-15+i] = code[k][i] ^ (syndrome[k] == POSITION[5*i +: 5]);
      any_error = any_error || syndrome[k] != 5'd0;
    end
  end

  // egress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      egress_calendar_start <= 1'b0;
      parity_corrected <= 1'b0;
    end else begin
      egress_valid <= code_valid;
      egress_calendar_start <= code_start;
      parity_corrected <= code_valid && any_error;
    end
  end

  always_ff @(posedge clk)
    egress_data <= code_valid ? corrected : '0;

endmodule
