// Scan shift of the hte_engine netlist through all its chains
`timescale 1ns/1ps

module hte_engine_scan_tb;

  localparam int CHAINS = 4;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  hte_engine dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .rst_async_n (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(
    .CHAINS (CHAINS)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // scan clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever begin
      #5.0;
      clk = ~clk;
    end
  end

  initial begin
    int errors;
    check.run(errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains wrong", errors, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
