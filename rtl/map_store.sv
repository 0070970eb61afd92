module map_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        calendar_sync,
  input  logic        calendar_commit,
  input  logic        shadow_request,
  input  logic        shadow_write,
  input  logic [6:0]  shadow_row,
  input  logic        shadow_half,
  input  logic [19:0] shadow_data,
  output logic        shadow_refused,
  output logic        initializing,
  output logic        shadow_read_done,
  output logic [19:0] shadow_read_data,
  output logic [39:0] map_row,
  output logic        map_row_valid,
  output logic [6:0]  map_row_slot
);

  localparam int SLOTS = 80;
  localparam int ROWS = 128;
  localparam int ENTRY_BITS = 40;
  localparam int HALF_BITS = 20;
  localparam int MACRO_BITS = 64;
  localparam logic [6:0] LAST_SLOT = 7'(SLOTS - 1);
  localparam logic [6:0] LAST_ROW = 7'(ROWS - 1);

  logic sync_registered;
  logic commit_registered;
  logic sync_delayed;
  logic commit_delayed;
  logic [6:0] map_slot;
  logic swap_now;
  logic active_map;
  logic active_next;

  logic init_run;
  logic [6:0] init_row;

  logic copy_run;
  logic copy_tag;

  logic calendar_read;
  logic calendar_copy;
  logic calendar_macro;
  logic [6:0] calendar_slot;
  logic readout_calendar;
  logic readout_copy;
  logic readout_macro;
  logic [6:0] readout_slot;

  logic [MACRO_BITS-1:0] read_data_0;
  logic [MACRO_BITS-1:0] read_data_1;
  logic [ENTRY_BITS-1:0] active_read_word;
  logic [ENTRY_BITS-1:0] shadow_read_word;

  logic hold;
  logic op_free;
  logic accept;
  logic waiting;
  logic issue;
  logic [6:0] issue_row;
  logic op_valid;
  logic op_issued;
  logic op_write;
  logic [6:0] op_row;
  logic op_half;
  logic [HALF_BITS-1:0] op_data;
  logic op_clock;
  logic engine_read;
  logic engine_merge;

  logic forward;
  logic [ENTRY_BITS-1:0] merge_base;
  logic [ENTRY_BITS-1:0] merged;
  logic merge_write;
  logic merge_read;

  logic [ENTRY_BITS-1:0] write_data;
  logic [ENTRY_BITS-1:0] write_data_next;
  logic write_data_load;
  logic write_data_clock;
  logic buffer_dirty;
  logic buffer_tag_valid;
  logic [6:0] buffer_row;
  logic buffer_pending;
  logic buffer_write_issue;
  logic [6:0] buffer_address;

  logic shadow_enable;
  logic shadow_write_enable;
  logic [6:0] shadow_address;

  // calendar inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_registered <= 1'b0;
      commit_registered <= 1'b0;
      sync_delayed <= 1'b0;
      commit_delayed <= 1'b0;
    end else begin
      sync_registered <= calendar_sync;
      commit_registered <= calendar_sync && calendar_commit;
      sync_delayed <= sync_registered;
      commit_delayed <= commit_registered;
    end
  end

  // map address counter and swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_slot <= '0;
      swap_now <= 1'b0;
      active_map <= 1'b0;
    end else begin
      if (sync_delayed || map_slot == LAST_SLOT) begin
        map_slot <= '0;
      end else begin
        map_slot <= map_slot + 7'd1;
      end
      swap_now <= sync_delayed && commit_delayed && !init_run;
      active_map <= active_next;
    end
  end

  assign active_next = active_map ^ swap_now;

  // initialization walk over both maps
  assign initializing = init_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_run <= 1'b1;
      init_row <= '0;
    end else if (init_run) begin
      init_row <= init_row + 7'd1;
      if (init_row == LAST_ROW) begin
        init_run <= 1'b0;
      end
    end
  end

  // the first period after a swap copies each active row into the shadow
  assign copy_tag = swap_now || copy_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_run <= 1'b0;
    end else begin
      copy_run <= copy_tag && map_slot != LAST_SLOT;
    end
  end

  // calendar read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_read <= 1'b0;
      calendar_copy <= 1'b0;
      readout_calendar <= 1'b0;
      readout_copy <= 1'b0;
      map_row_valid <= 1'b0;
    end else begin
      calendar_read <= !init_run;
      calendar_copy <= copy_tag && !init_run;
      readout_calendar <= calendar_read;
      readout_copy <= calendar_copy;
      map_row_valid <= readout_calendar;
    end
  end

  always_ff @(posedge clk) begin
    calendar_macro <= active_next;
    calendar_slot <= map_slot;
    readout_macro <= calendar_macro;
    readout_slot <= calendar_slot;
    map_row_slot <= readout_slot;
    map_row <= active_read_word;
  end

  assign active_read_word = readout_macro ? read_data_1[ENTRY_BITS-1:0] : read_data_0[ENTRY_BITS-1:0];
  assign shadow_read_word = active_map ? read_data_0[ENTRY_BITS-1:0] : read_data_1[ENTRY_BITS-1:0];

  // shadow access holds one request and needs a read and a write of the macro for it.
  // a request that arrives with the commit or later waits for the end of the copy, so the
  // commit takes the shadow as it was before that request. reads are refused during the
  // hold and offered again, so the one entry stays free for a write.
  assign hold = init_run || commit_registered || commit_delayed || swap_now || copy_run || calendar_copy || readout_copy;
  assign op_free = !op_valid || engine_merge;
  assign accept = shadow_request && op_free && (shadow_write || !hold);
  assign shadow_refused = shadow_request && !accept;
  assign waiting = op_valid && !op_issued;
  assign issue = !hold && (waiting || accept);
  assign issue_row = waiting ? op_row : shadow_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_issued <= 1'b0;
      engine_read <= 1'b0;
      engine_merge <= 1'b0;
    end else begin
      if (accept) begin
        op_valid <= 1'b1;
        op_issued <= issue;
      end else if (issue) begin
        op_issued <= 1'b1;
      end else if (engine_merge) begin
        op_valid <= 1'b0;
      end
      engine_read <= issue;
      engine_merge <= engine_read;
    end
  end

  clock_gate u_op_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (op_clock)
  );

  always_ff @(posedge op_clock) begin
    op_write <= shadow_write;
    op_row <= shadow_row;
    op_half <= shadow_half;
    op_data <= shadow_data;
  end

  // merge, taking the buffered row when the macro may not hold it yet
  assign forward = buffer_tag_valid && buffer_row == op_row;
  assign merge_base = forward ? write_data : shadow_read_word;
  assign merged = op_half ? {op_data, merge_base[HALF_BITS-1:0]} : {merge_base[ENTRY_BITS-1:HALF_BITS], op_data};
  assign merge_write = engine_merge && op_write;
  assign merge_read = engine_merge && !op_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_read_done <= 1'b0;
    end else begin
      shadow_read_done <= merge_read;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_read) begin
      shadow_read_data <= op_half ? merge_base[ENTRY_BITS-1:HALF_BITS] : merge_base[HALF_BITS-1:0];
    end
  end

  // write data register, also the one-row write buffer
  assign write_data_load = init_run || readout_copy || merge_write;

  always_comb begin
    if (init_run) begin
      write_data_next = '0;
    end else if (readout_copy) begin
      write_data_next = active_read_word;
    end else begin
      write_data_next = merged;
    end
  end

  clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (write_data_load),
    .scan_en   (scan_en),
    .gated_clk (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= write_data_next;
  end

  // the cycle after a shadow read is always free, so a buffered row is written before the next merge.
  // hold starts the cycle after a commit, so the buffer is clean before the swap and the copy.
  assign buffer_pending = buffer_dirty || merge_write;
  assign buffer_write_issue = buffer_pending && !issue;
  assign buffer_address = merge_write ? op_row : buffer_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_dirty <= 1'b0;
      buffer_tag_valid <= 1'b0;
    end else begin
      buffer_dirty <= buffer_pending && !buffer_write_issue;
      buffer_tag_valid <= (buffer_tag_valid || merge_write) && !swap_now;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_write) begin
      buffer_row <= op_row;
    end
  end

  // shadow macro port, copy first
  assign shadow_enable = readout_copy || issue || buffer_write_issue;
  assign shadow_write_enable = readout_copy || buffer_write_issue;

  always_comb begin
    if (readout_copy) begin
      shadow_address = readout_slot;
    end else if (issue) begin
      shadow_address = issue_row;
    end else begin
      shadow_address = buffer_address;
    end
  end

  // macro inputs, the calendar owns the active map
  for (genvar m = 0; m < 2; m++) begin : g_map
    logic                  calendar_owner;
    logic                  enable;
    logic                  write;
    logic [6:0]            address;
    logic [MACRO_BITS-1:0] read_data;

    assign calendar_owner = active_next == 1'(m);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else if (init_run) begin
        enable <= 1'b1;
        write <= 1'b1;
      end else if (calendar_owner) begin
        enable <= 1'b1;
        write <= 1'b0;
      end else begin
        enable <= shadow_enable;
        write <= shadow_write_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (init_run) begin
        address <= init_row;
      end else if (calendar_owner) begin
        address <= map_slot;
      end else begin
        address <= shadow_address;
      end
    end

    sram_128x64 u_map (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data ({{(MACRO_BITS-ENTRY_BITS){1'b0}}, write_data}),
      .read_data  (read_data)
    );
  end

  assign read_data_0 = g_map[0].read_data;
  assign read_data_1 = g_map[1].read_data;

endmodule
