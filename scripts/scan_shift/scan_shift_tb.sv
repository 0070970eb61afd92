`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS:0] stimulus [0:CYCLES-1];
  string stimulus_file;
  string trace_file;
  integer trace;

  `LEVEL dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift at 100 MHz
  // each trace line holds the scan outputs just before a rising edge, so a chain of length L
  // shows the scan input of cycle c in line c + L
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_shift_tb needs +stimulus= and +trace=");
    end
    $readmemb(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #4;
      $fwrite(trace, "%b\n", scan_out);
      {rst_n, scan_in} = stimulus[cycle];
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
