// Lockstep bench of the channel write side: bank clock gates against enable multiplexers
module hte_bank_gates_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hte_pkg::*;

  localparam realtime CORE_HALF_NS = 0.4444445;
  localparam realtime SCAN_HALF_NS = 5.0;
  localparam int      ROUNDS = 200;
  localparam realtime TIME_LIMIT_NS = 1000000.0;

  // ------------------------------------------------------------------
  // Run state

  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string reason);
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("%0.3f ns: %s", $realtime, reason);
    end
    if (failures <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, reason);
    end
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_failure, failures);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Clocks and resets

  logic    clk_core = 1'b0;
  logic    clk_scan = 1'b0;
  logic    scan_clock_on = 1'b0;
  realtime scan_offset = 0.0;
  logic    rst_core_n = 1'b1;
  logic    rst_mem_n = 1'b1;
  logic    rst_cfg_n = 1'b1;
  logic    div_sync = 1'b0;
  logic    scan_mode = 1'b0;

  logic clk_tree;
  logic clk_mem;
  logic clk_cfg;
  logic core_rst_n;
  logic mem_rst_n;
  logic cfg_rst_n;
  logic core_reset_mem;
  logic mem_reset_core;
  logic core_reset_cfg;
  logic mem_reset_cfg;
  logic mem_phase;
  logic cfg_phase;
  logic clock_bypass;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  // clk_scan starts at a random offset from the core edges
  always begin
    wait (scan_clock_on);
    #(scan_offset);
    while (scan_clock_on) begin
      clk_scan = 1'b1;
      #(SCAN_HALF_NS);
      clk_scan = 1'b0;
      #(SCAN_HALF_NS);
    end
  end

  hte_clocks u_clocks (
    .clk_core, .clk_scan, .rst_core_n, .rst_mem_n, .rst_cfg_n, .div_sync, .scan_mode,
    .clk_tree, .clk_mem, .clk_cfg, .core_rst_n, .mem_rst_n, .cfg_rst_n,
    .core_reset_mem, .mem_reset_core, .core_reset_cfg, .mem_reset_cfg,
    .mem_phase, .cfg_phase, .clock_bypass
  );

  // ------------------------------------------------------------------
  // Inputs

  logic                   first_half;
  logic [ADDR_BITS-7:0]   base_bucket;
  logic [ADDR_BITS-7:0]   base_next = '0;
  logic                   wr_valid = 1'b0;
  logic                   wr_first = 1'b0;
  logic [INDEX_BITS-1:0]  wr_index = '0;
  logic [HALF_BITS-1:0]   wr_data = '0;
  logic                   awready = 1'b0;
  logic                   wready = 1'b0;
  logic                   bresp_error = 1'b0;
  logic                   bvalid = 1'b0;
  int                     busy_percent = 60;

  // Three ways to drive: just after the core edge, at a random time inside
  // the core cycle (+mid_cycle), or from registers on clk_tree (+registered).
  // Only the second moves a gate enable while the clock is high.
  bit mid_cycle = 0;
  bit registered = 0;

  always_ff @(posedge clk_tree) first_half <= mem_phase;
  always_ff @(posedge clk_mem) base_bucket <= base_next;

  function automatic logic [HALF_BITS-1:0] random_half();
    logic [HALF_BITS-1:0] value;
    for (int word = 0; word < HALF_BITS / 32; word++) begin
      value[word*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic random_bit(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [ADDR_BITS-7:0] random_base();
    return (ADDR_BITS-6)'({$urandom, $urandom});
  endfunction

  task automatic drive_inputs();
    wr_valid    = random_bit(busy_percent);
    wr_first    = random_bit(50);
    wr_index    = INDEX_BITS'($urandom);
    wr_data     = random_half();
    awready     = random_bit(67);
    wready      = random_bit(67);
    bvalid      = random_bit(50);
    bresp_error = random_bit(20);
  endtask

  always @(posedge clk_core) begin
    if (!registered) begin
      if (mid_cycle) begin
        #(0.05 + ($urandom % 700) / 1000.0);
      end else begin
        #0.001;
      end
      drive_inputs();
    end
  end

  always @(posedge clk_tree) begin
    if (registered) begin
      wr_valid    <= random_bit(busy_percent);
      wr_first    <= random_bit(50);
      wr_index    <= INDEX_BITS'($urandom);
      wr_data     <= random_half();
      awready     <= random_bit(67);
      wready      <= random_bit(67);
      bvalid      <= random_bit(50);
      bresp_error <= random_bit(20);
    end
  end

  // ------------------------------------------------------------------
  // Gated banks and enable multiplexers

  logic                   gates_wr_ready, enables_wr_ready;
  logic                   gates_wack_valid, enables_wack_valid;
  logic                   gates_wack_error, enables_wack_error;
  logic                   gates_write_error, enables_write_error;
  logic [ADDR_BITS-7:0]   gates_aw_bucket, enables_aw_bucket;
  logic                   gates_aw_valid, enables_aw_valid;
  logic [BUCKET_BITS-1:0] gates_w_data, enables_w_data;
  logic                   gates_w_valid, enables_w_valid;

  hte_channel_write u_gates (
    .clk (clk_tree), .clk_mem, .rst_n (core_rst_n), .mem_rst_n, .core_reset_mem, .mem_reset_core,
    .first_half, .test_enable (clock_bypass), .base_bucket,
    .wr_valid, .wr_first, .wr_index, .wr_data, .wr_ready (gates_wr_ready),
    .wack_valid (gates_wack_valid), .wack_error (gates_wack_error), .write_error (gates_write_error),
    .aw_bucket (gates_aw_bucket), .aw_valid (gates_aw_valid), .awready,
    .w_data (gates_w_data), .w_valid (gates_w_valid), .wready, .bresp_error, .bvalid
  );

  hte_channel_write_enables u_enables (
    .clk (clk_tree), .clk_mem, .rst_n (core_rst_n), .mem_rst_n, .core_reset_mem, .mem_reset_core,
    .first_half, .base_bucket,
    .wr_valid, .wr_first, .wr_index, .wr_data, .wr_ready (enables_wr_ready),
    .wack_valid (enables_wack_valid), .wack_error (enables_wack_error), .write_error (enables_write_error),
    .aw_bucket (enables_aw_bucket), .aw_valid (enables_aw_valid), .awready,
    .w_data (enables_w_data), .w_valid (enables_w_valid), .wready, .bresp_error, .bvalid
  );

  // ------------------------------------------------------------------
  // Gated clocks

  // A gated clock may rise and fall only with its source clock. The check
  // waits #0 so that the source's own block has stamped the time.
  realtime tree_rise = -1.0, tree_fall = -1.0, mem_rise = -1.0, mem_fall = -1.0;
  int      low_loads = 0, high_loads = 0, word_loads = 0;

  always @(posedge clk_tree) tree_rise = $realtime;
  always @(negedge clk_tree) tree_fall = $realtime;
  always @(posedge clk_mem) mem_rise = $realtime;
  always @(negedge clk_mem) mem_fall = $realtime;

  always @(posedge u_gates.low_clk) begin
    #0;
    if ($realtime != tree_rise) fail("low_clk rose without clk_tree");
    low_loads++;
  end

  always @(negedge u_gates.low_clk) begin
    #0;
    if ($realtime != tree_fall) fail("low_clk fell without clk_tree");
  end

  always @(posedge u_gates.high_clk) begin
    #0;
    if ($realtime != tree_rise) fail("high_clk rose without clk_tree");
    high_loads++;
  end

  always @(negedge u_gates.high_clk) begin
    #0;
    if ($realtime != tree_fall) fail("high_clk fell without clk_tree");
  end

  always @(posedge u_gates.word_clk) begin
    #0;
    if ($realtime != mem_rise) fail("word_clk rose without clk_mem");
    word_loads++;
  end

  always @(negedge u_gates.word_clk) begin
    #0;
    if ($realtime != mem_fall) fail("word_clk fell without clk_mem");
  end

  // a move to AXI at the edge that also loads a first beat
  int move_with_first_beat = 0;

  always @(posedge clk_mem) begin
    if (u_gates.take === 1'b1 && u_gates.first_beat === 1'b1 && clock_bypass === 1'b0) begin
      move_with_first_beat++;
    end
  end

  // ------------------------------------------------------------------
  // Comparison

  // Outputs are compared in the middle of every core cycle. The banks have no
  // reset, and in scan shift the gates load them on every clk_scan edge while
  // the multiplexers hold, so after a shift a bank is compared again only
  // once both versions hold the same value. It must be back in step by the
  // end of the run.
  bit  compare_on = 0;
  bit  low_in_step = 1;
  bit  high_in_step = 1;
  bit  word_in_step = 1;
  int  compared_cycles = 0;

  always @(negedge clk_core) begin
    if (compare_on) begin
      compared_cycles++;
      if ({gates_wr_ready, gates_wack_valid, gates_wack_error, gates_write_error, gates_aw_valid, gates_w_valid} !==
          {enables_wr_ready, enables_wack_valid, enables_wack_error, enables_write_error, enables_aw_valid,
           enables_w_valid}) begin
        fail($sformatf("control outputs differ: gates %b, enables %b (wr_ready wack_valid wack_error write_error aw_valid w_valid)",
          {gates_wr_ready, gates_wack_valid, gates_wack_error, gates_write_error, gates_aw_valid, gates_w_valid},
          {enables_wr_ready, enables_wack_valid, enables_wack_error, enables_write_error, enables_aw_valid,
           enables_w_valid}));
      end

      if ({u_gates.low_half, u_gates.index} === {u_enables.low_half, u_enables.index}) begin
        low_in_step = 1;
      end else if (low_in_step) begin
        fail("low half and index bank differs");
      end

      if (u_gates.high_half === u_enables.high_half) begin
        high_in_step = 1;
      end else if (high_in_step) begin
        fail("high half bank differs");
      end

      if ({gates_w_data, gates_aw_bucket} === {enables_w_data, enables_aw_bucket}) begin
        word_in_step = 1;
      end else if (word_in_step) begin
        fail("AW and W registers differ");
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequence

  int scan_windows = 0;
  int core_resets = 0;
  int memory_resets = 0;
  int base_changes = 0;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic random_delay();
    #(($urandom % 880) / 1000.0);
  endtask

  // The RTL has no scan chains, so a shift is scan_mode alone with the tree
  // on clk_scan and the gates' test enable at 1.
  task automatic scan_window(input int shift_edges, input bit reset_after);
    scan_windows++;
    compare_on = 0;
    @(posedge clk_core);
    scan_offset = ($urandom % 800) / 1000.0;
    scan_clock_on = 1'b1;
    repeat (3) @(posedge clk_scan);
    scan_mode = 1'b1;
    repeat (shift_edges) @(posedge clk_scan);
    #1;
    scan_mode = 1'b0;
    repeat (6) @(posedge clk_scan);
    scan_clock_on = 1'b0;
    low_in_step = 0;
    high_in_step = 0;
    word_in_step = 0;
    cycles(10);
    if (reset_after) begin
      rst_core_n = 1'b0;
      rst_mem_n = 1'b0;
      core_resets++;
      memory_resets++;
      cycles(30);
      rst_core_n = 1'b1;
      rst_mem_n = 1'b1;
      cycles(20);
    end
    compare_on = 1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    mid_cycle = $test$plusargs("mid_cycle");
    registered = $test$plusargs("registered");

    // power-up, div_sync and the first reset
    #0.1;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_cfg_n = 1'b0;
    base_next = random_base();
    cycles(5);
    div_sync = 1'b1;
    cycles(1);
    div_sync = 1'b0;
    cycles(40);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_cfg_n = 1'b1;
    cycles(20);
    compare_on = 1;

    // rounds of traffic, each ended by one event at a random phase
    for (int round = 0; round < ROUNDS; round++) begin
      busy_percent = 20 + $urandom % 80;
      cycles(200 + $urandom % 400);
      case ($urandom % 6)
        0: begin
          random_delay();
          rst_core_n = 1'b0;
          core_resets++;
          cycles(2 + $urandom % 40);
          random_delay();
          rst_core_n = 1'b1;
        end
        1: begin
          random_delay();
          rst_mem_n = 1'b0;
          memory_resets++;
          cycles(2 + $urandom % 40);
          random_delay();
          rst_mem_n = 1'b1;
        end
        2: begin
          random_delay();
          rst_core_n = 1'b0;
          rst_mem_n = 1'b0;
          core_resets++;
          memory_resets++;
          cycles(2 + $urandom % 40);
          rst_mem_n = 1'b1;
          cycles($urandom % 5);
          rst_core_n = 1'b1;
        end
        3: scan_window(5 + $urandom % 30, 1'($urandom % 2));
        4: begin
          base_next = random_base();
          base_changes++;
        end
        default: ;
      endcase
    end
    cycles(200);

    if (!low_in_step || !high_in_step || !word_in_step) begin
      fail($sformatf("banks not back in step at the end: low %0d, high %0d, AW and W %0d",
        low_in_step, high_in_step, word_in_step));
    end
    if (low_loads == 0 || high_loads == 0 || word_loads == 0 || scan_windows == 0) begin
      fail("a bank never loaded, or no scan window");
    end
    $display("%0d cycles compared; loads low %0d, high %0d, AW and W %0d; %0d moves with a first beat at the same edge",
      compared_cycles, low_loads, high_loads, word_loads, move_with_first_beat);
    $display("%0d scan windows, %0d core resets, %0d memory resets, %0d BASE changes",
      scan_windows, core_resets, memory_resets, base_changes);
    finish_run();
  end

  // watchdog
  initial begin
    #(TIME_LIMIT_NS);
    fail("time limit reached");
    finish_run();
  end

endmodule
