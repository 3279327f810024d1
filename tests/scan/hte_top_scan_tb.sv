// Scan shift of the hte_top netlist, with its engines, through all its chains
`timescale 1ns/1ps

module hte_top_scan_tb;

  localparam int      CHAINS = 16;
  localparam realtime CORE_HALF = 0.4444;

  logic              clk_core;
  logic              clk_scan;
  logic              rst_core_n;
  logic              rst_mem_n;
  logic              rst_cfg_n;
  logic              scan_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  hte_top dut (
    .clk_core   (clk_core),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_mem_n  (rst_mem_n),
    .rst_cfg_n  (rst_cfg_n),
    .div_sync   (1'b0),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(
    .CHAINS (CHAINS)
  ) check (
    .clk      (clk_scan),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // clk_core keeps running in shift
  initial begin
    clk_core = 1'b0;
    forever begin
      #CORE_HALF;
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      #5.0;
      clk_scan = ~clk_scan;
    end
  end

  initial begin
    int errors;

    // power-up in functional mode, resets held for a few cycles
    scan_mode = 1'b0;
    scan_en = 1'b0;
    rst_core_n = 1'bx;
    rst_mem_n = 1'bx;
    rst_cfg_n = 1'bx;
    #0.1;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_cfg_n = 1'b0;
    #20.0;
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_cfg_n = 1'b1;
    #20.0;

    // The clock switch hands the registers to clk_scan within four scan
    // cycles, so the pattern starts after eight.
    @(negedge clk_scan);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (8) @(negedge clk_scan);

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
