// Glitch-free switch between clk_core and clk_scan, built from one clock gate
// for each clock and an OR cell. A side opens its gate only once it has seen,
// through a synchronizer in its own clock, that the other side is idle, and a
// side reports idle one of its own cycles after its gate enable fell, since
// the gate still finishes the pulse that had begun. bypass follows the core
// side's idle flag, so it changes only while both gates are closed.
module hte_clock_switch (
  input  logic clk_core,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic select_scan,
  output logic clk_out,
  output logic bypass
);

  logic core_select_scan;
  logic scan_busy_at_core;
  logic core_next;
  logic core_on;
  logic core_busy;
  logic core_gated;

  logic scan_rst_n;
  logic scan_select_scan;
  logic core_busy_at_scan;
  logic scan_next;
  logic scan_on;
  logic scan_busy;
  logic scan_gated;

  // core side
  hte_sync u_core_select (
    .clk (clk_core),
    .d   (select_scan),
    .q   (core_select_scan)
  );

  hte_sync u_core_peer (
    .clk (clk_core),
    .d   (scan_busy),
    .q   (scan_busy_at_core)
  );

  assign core_next = ~core_select_scan & ~scan_busy_at_core;

  always_ff @(posedge clk_core) begin
    core_on <= core_next;
    core_busy <= core_next | core_on;
  end

  hte_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (core_on),
    .test_enable (1'b0),
    .gated_clk   (core_gated)
  );

  // scan side
  // The scan side is cleared asynchronously by the core reset, so that a
  // clk_scan that stands still at power-up cannot hold the core side off.
  hte_reset_sync u_scan_reset (
    .clk         (clk_scan),
    .rst_async_n (rst_n),
    .rst_n       (scan_rst_n)
  );

  hte_sync u_scan_select (
    .clk (clk_scan),
    .d   (select_scan),
    .q   (scan_select_scan)
  );

  hte_sync u_scan_peer (
    .clk (clk_scan),
    .d   (core_busy),
    .q   (core_busy_at_scan)
  );

  assign scan_next = scan_select_scan & ~core_busy_at_scan;

  always_ff @(posedge clk_scan or negedge scan_rst_n) begin
    if (!scan_rst_n) begin
      scan_on <= 1'b0;
      scan_busy <= 1'b0;
    end else begin
      scan_on <= scan_next;
      scan_busy <= scan_next | scan_on;
    end
  end

  hte_clock_gate u_scan_gate (
    .clk         (clk_scan),
    .enable      (scan_on),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  // merge
  OR2x2_ASAP7_75t_R u_merge (
    .A (core_gated),
    .B (scan_gated),
    .Y (clk_out)
  );

  assign bypass = ~core_busy;

endmodule
