// Clocks and resets of the top. A phase counter on the free-running clk_core
// is loaded by div_sync and drives the enables of two clock gates, which cut
// clk_mem (one core edge in two) and clk_cfg (one in four) out of the switched
// core tree. In scan shift the switch hands the tree to clk_scan and the gates
// pass it through their test enable. Each reset is asserted asynchronously and
// released in its own clock. Copies that assert and release on a clock edge
// carry it to the logic of other domains.
module hte_clocks (
  // pins
  input  logic clk_core,
  input  logic clk_scan,
  input  logic rst_core_n,
  input  logic rst_mem_n,
  input  logic rst_cfg_n,
  input  logic div_sync,
  input  logic scan_mode,

  // clocks
  output logic clk_tree,
  output logic clk_mem,
  output logic clk_cfg,

  // synchronized resets
  output logic core_rst_n,
  output logic mem_rst_n,
  output logic cfg_rst_n,

  // resets seen in other domains
  output logic core_reset_mem,
  output logic mem_reset_core,
  output logic core_reset_cfg,
  output logic mem_reset_cfg,

  // divider phase in core cycles
  output logic mem_phase,
  output logic cfg_phase,

  // test enable of the clock gates
  output logic clock_bypass
);

  logic [1:0] phase;
  logic       started;
  logic       mem_enable_next;
  logic       cfg_enable_next;
  logic       mem_enable;
  logic       cfg_enable;
  logic       bypass;
  logic       core_reset_mem_n;
  logic       mem_reset_core_n;
  logic       core_reset_cfg_n;
  logic       mem_reset_cfg_n;

  // divider phase
  // These registers run on clk_core ahead of the switch, have no reset and
  // stay off the scan chains, so the phase survives any single reset and a
  // scan shift. The start flag therefore holds its power-up value until the
  // first div_sync. An enable set after edge k lets the gate pass edge k + 1.
  assign mem_enable_next = ~div_sync & started & ~phase[0];
  assign cfg_enable_next = ~div_sync & started & (phase == 2'd0);

  always_ff @(posedge clk_core) begin
    if (div_sync) begin
      phase <= 2'd0;
      started <= 1'b1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    mem_enable <= mem_enable_next;
    cfg_enable <= cfg_enable_next;
  end

  // scan clock switch
  hte_clock_switch u_switch (
    .clk_core    (clk_core),
    .clk_scan    (clk_scan),
    .rst_n       (rst_core_n),
    .select_scan (scan_mode),
    .clk_out     (clk_tree),
    .bypass      (bypass)
  );

  // dividers
  hte_clock_gate u_mem_gate (
    .clk         (clk_tree),
    .enable      (mem_enable),
    .test_enable (bypass),
    .gated_clk   (clk_mem)
  );

  hte_clock_gate u_cfg_gate (
    .clk         (clk_tree),
    .enable      (cfg_enable),
    .test_enable (bypass),
    .gated_clk   (clk_cfg)
  );

  // phase copies for the core logic
  // mem_phase keeps following the dividers through a core reset, because the
  // top delays it by two cycles for the far engines and relies on its period
  // of two cycles being unbroken when the reset ends.
  always_ff @(posedge clk_tree) begin
    mem_phase <= mem_enable_next;
  end

  always_ff @(posedge clk_tree) begin
    if (!core_rst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= cfg_enable_next;
    end
  end

  // reset synchronizers
  hte_reset_sync u_core_reset (
    .clk         (clk_tree),
    .rst_async_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  hte_reset_sync u_mem_reset (
    .clk         (clk_mem),
    .rst_async_n (rst_mem_n),
    .rst_n       (mem_rst_n)
  );

  hte_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .rst_n       (cfg_rst_n)
  );

  // resets carried across
  // These copies feed logic that the reset does not clear, so they change
  // only at a clock edge, two edges after the pin falls. An asynchronous
  // assertion would reach registers that must agree at different points of
  // their cycle. Each copy releases after its source domain, so the memory
  // reset's copies on the core tree need five stages, because its own
  // synchronizer releases up to four core edges after the pin. The register
  // side's copies run on the core tree, which sets the status flags sooner
  // than clk_cfg would.
  hte_reset_carry u_core_reset_mem (
    .clk         (clk_mem),
    .rst_async_n (rst_core_n),
    .rst_n       (core_reset_mem_n)
  );

  hte_reset_carry #(
    .STAGES (5)
  ) u_mem_reset_core (
    .clk         (clk_tree),
    .rst_async_n (rst_mem_n),
    .rst_n       (mem_reset_core_n)
  );

  hte_reset_carry u_core_reset_cfg (
    .clk         (clk_tree),
    .rst_async_n (rst_core_n),
    .rst_n       (core_reset_cfg_n)
  );

  hte_reset_carry #(
    .STAGES (5)
  ) u_mem_reset_cfg (
    .clk         (clk_tree),
    .rst_async_n (rst_mem_n),
    .rst_n       (mem_reset_cfg_n)
  );

  assign core_reset_mem = ~core_reset_mem_n;
  assign mem_reset_core = ~mem_reset_core_n;
  assign core_reset_cfg = ~core_reset_cfg_n;
  assign mem_reset_cfg = ~mem_reset_cfg_n;
  assign clock_bypass = bypass;

endmodule
