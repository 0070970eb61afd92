module switch_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] input_data,
  input  logic [3:0]   input_valid,
  input  logic         input_start,
  input  logic [9:0]   map_entry,
  input  logic         map_entry_valid,
  output logic [127:0] output_data,
  output logic         output_valid,
  output logic         output_start
);

  localparam int SLOTS = 80;
  localparam int WORD_BITS = 128;
  localparam int MACRO_BITS = 64;
  localparam int SELECT_COPIES = 4;
  localparam int COPY_BITS = WORD_BITS / SELECT_COPIES;
  localparam logic [6:0] LAST_SLOT = 7'(SLOTS - 1);

  logic       entry_enable;
  logic [3:0] entry_select;
  logic       select_enable;
  logic [3:0] select_valid;
  logic [6:0] select_row;

  logic [WORD_BITS-1:0] crossbar_next;
  logic [WORD_BITS-1:0] crossbar_data;
  logic                 crossbar_write;
  logic                 crossbar_valid;
  logic [6:0]           crossbar_row;
  logic                 crossbar_start;
  logic                 crossbar_page;
  logic [6:0]           crossbar_slot;

  logic [WORD_BITS-1:0] page_write_data;
  logic                 page_start;
  logic [1:0]           read_valid;
  logic                 read_start;
  logic [WORD_BITS-1:0] read_word_0;
  logic [WORD_BITS-1:0] read_word_1;

  // lane select from the map entry
  assign entry_enable = map_entry_valid && map_entry[9];
  assign entry_select = {4{entry_enable}} & (4'b0001 << map_entry[8:7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_enable <= 1'b0;
      select_valid <= '0;
    end else begin
      select_enable <= entry_enable;
      select_valid <= entry_select;
    end
  end

  always_ff @(posedge clk) begin
    select_row <= map_entry[6:0];
  end

  // crossbar, each copy of the select drives one quarter of the word
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_quarter
    logic [3:0] select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        select <= entry_select;
      end
    end

    assign crossbar_next[c*COPY_BITS +: COPY_BITS] =
        (input_data[0*WORD_BITS + c*COPY_BITS +: COPY_BITS] & {COPY_BITS{select[0]}}) |
        (input_data[1*WORD_BITS + c*COPY_BITS +: COPY_BITS] & {COPY_BITS{select[1]}}) |
        (input_data[2*WORD_BITS + c*COPY_BITS +: COPY_BITS] & {COPY_BITS{select[2]}}) |
        (input_data[3*WORD_BITS + c*COPY_BITS +: COPY_BITS] & {COPY_BITS{select[3]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossbar_write <= 1'b0;
      crossbar_valid <= 1'b0;
      crossbar_start <= 1'b0;
      crossbar_page <= 1'b0;
      crossbar_slot <= '0;
    end else begin
      crossbar_write <= select_enable;
      crossbar_valid <= |(select_valid & input_valid);
      crossbar_start <= input_start;
      if (input_start) begin
        crossbar_page <= !crossbar_page;
        crossbar_slot <= '0;
      end else if (crossbar_slot == LAST_SLOT) begin
        crossbar_slot <= '0;
      end else begin
        crossbar_slot <= crossbar_slot + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    crossbar_data <= crossbar_next;
    crossbar_row <= select_row;
    page_write_data <= crossbar_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_start <= 1'b0;
    end else begin
      page_start <= crossbar_start;
    end
  end

  // two pages, each read in the period after it was written
  for (genvar p = 0; p < 2; p++) begin : g_page
    logic             write_page;
    logic [SLOTS-1:0] row_valid;
    logic             read_candidate;
    logic             enable;
    logic             write;
    logic [6:0]       address;
    logic [WORD_BITS-1:0] read_data;
    logic             read_done;

    assign write_page = crossbar_page == 1'(p);

    // row valid bits, updated a cycle ahead of the macro write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid <= '0;
      end else if (write_page) begin
        for (int r = 0; r < SLOTS; r++) begin
          if (crossbar_write && crossbar_row == 7'(r)) begin
            row_valid[r] <= crossbar_valid;
          end else if (crossbar_start) begin
            row_valid[r] <= 1'b0;
          end
        end
      end
    end

    // both pages are looked up, so the page select comes last
    assign read_candidate = row_valid[crossbar_slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= write_page ? crossbar_write : read_candidate;
        write <= write_page && crossbar_write;
      end
    end

    always_ff @(posedge clk) begin
      address <= write_page ? crossbar_row : crossbar_slot;
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_128x64 u_page (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (page_write_data[WORD_BITS-1-h*MACRO_BITS -: MACRO_BITS]),
        .read_data  (read_data[WORD_BITS-1-h*MACRO_BITS -: MACRO_BITS])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= enable && !write;
      end
    end
  end

  assign read_valid = {g_page[1].read_done, g_page[0].read_done};
  assign read_word_0 = g_page[0].read_data;
  assign read_word_1 = g_page[1].read_data;

  // read page output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      output_valid <= 1'b0;
      output_start <= 1'b0;
    end else begin
      read_start <= page_start;
      output_valid <= |read_valid;
      output_start <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    output_data <= (read_word_0 & {WORD_BITS{read_valid[0]}}) | (read_word_1 & {WORD_BITS{read_valid[1]}});
  end

endmodule
