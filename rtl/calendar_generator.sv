module calendar_generator (
  input  logic clk,
  input  logic rst_n,
  input  logic commit_request,
  output logic calendar_sync,
  output logic calendar_commit,
  output logic commit_done
);

  localparam int SLOTS = 80;
  localparam logic [6:0] LAST_SLOT = 7'(SLOTS - 1);
  localparam logic [1:0] COMMIT_PERIODS = 2'd2;

  logic [6:0] count;
  logic       period_start;
  logic       commit_pending;
  logic       commit_send;
  logic [1:0] periods_left;

  assign period_start = count == '0;
  assign commit_send = period_start && (commit_pending || commit_request);

  // ready rises at the second count 0 after the one that sent the commit
  assign commit_done = count == LAST_SLOT && periods_left == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      calendar_sync <= 1'b0;
      calendar_commit <= 1'b0;
      commit_pending <= 1'b0;
      periods_left <= '0;
    end else begin
      if (count == LAST_SLOT) begin
        count <= '0;
      end else begin
        count <= count + 7'd1;
      end
      calendar_sync <= period_start;
      calendar_commit <= commit_send;
      if (commit_send) begin
        commit_pending <= 1'b0;
        periods_left <= COMMIT_PERIODS;
      end else begin
        if (commit_request) begin
          commit_pending <= 1'b1;
        end
        if (period_start && periods_left != '0) begin
          periods_left <= periods_left - 2'd1;
        end
      end
    end
  end

endmodule
