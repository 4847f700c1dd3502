// Scan shift bench for slc_slice, or for slc_top with SCAN_TOP defined
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int CYCLES = 64;
  parameter int SEED = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // Both clocks run in phase at the shift period; every chain stays in one domain.
  slc_top dut (
    .clk(clk),
    .ring_clk(clk),
    .rst_n(rst_n),
    .ring_rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  slc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clk = ~clk;

  // Reset, then shift
  // Inputs change and outputs are sampled at the falling edge, so the output
  // of cycle n is the input of cycle n - length for a chain of that length.
  initial begin
    void'($urandom(SEED));
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
