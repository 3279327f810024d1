// Four-state test of hte_clocks: divider phase after reset and after scan
// shift, pulse widths of the switched and divided clocks, resets carried
// across domains and unknown control outputs. +expect_edge=N makes the bench
// expect the first divided edge N core edges after div_sync (2 is right).
module hte_clocks_tb;

  localparam longint CORE_HALF_PS = 444;
  localparam longint CORE_PS = 2 * CORE_HALF_PS;
  localparam longint SCAN_HALF_PS = 5000;

  logic clk_core;
  logic clk_scan;
  logic rst_core_n;
  logic rst_mem_n;
  logic rst_cfg_n;
  logic div_sync;
  logic scan_mode;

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

  hte_clocks dut (
    .clk_core       (clk_core),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .rst_cfg_n      (rst_cfg_n),
    .div_sync       (div_sync),
    .scan_mode      (scan_mode),
    .clk_tree       (clk_tree),
    .clk_mem        (clk_mem),
    .clk_cfg        (clk_cfg),
    .core_rst_n     (core_rst_n),
    .mem_rst_n      (mem_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .core_reset_mem (core_reset_mem),
    .mem_reset_core (mem_reset_core),
    .core_reset_cfg (core_reset_cfg),
    .mem_reset_cfg  (mem_reset_cfg),
    .mem_phase      (mem_phase),
    .cfg_phase      (cfg_phase),
    .clock_bypass   (clock_bypass)
  );

  int errors = 0;
  int expect_edge = 2;

  // state of the run, set by the sequence below
  bit      clocks_known = 1'b0;
  bit      func_steady = 1'b0;
  bit      shift_steady = 1'b0;
  bit      outputs_known = 1'b0;
  bit      phase_checked = 1'b0;
  bit      scan_running = 1'b0;
  longint  first_edge_ps = -1;

  // edge times
  longint  core_rise_ps = -1;
  longint  scan_rise_ps = -1;
  longint  tree_rise_ps = -1;
  longint  mem_rise_ps = -1;
  longint  cfg_rise_ps = -1;
  longint  tree_edge_ps = -1;
  longint  mem_edge_ps = -1;
  longint  cfg_edge_ps = -1;
  int      mem_rises = 0;
  int      cfg_rises = 0;
  int      scan_rises_seen = 0;
  logic    mem_phase_sample = 1'b0;
  logic    cfg_phase_sample = 1'b0;
  bit      samples_valid = 1'b0;
  bit      core_reset_mem_seen = 1'b0;
  bit      core_reset_cfg_seen = 1'b0;
  bit      mem_reset_core_seen = 1'b0;
  bit      mem_reset_cfg_seen = 1'b0;
  int      core_pin_tree_edges = 0;
  int      core_pin_mem_edges = 0;
  int      mem_pin_tree_edges = 0;

  // time through a real variable, which both simulators scale alike
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0d ps: %s", now_ps(), text);
  endtask

  // clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.444;
      clk_core = ~clk_core;
    end
  end

  // clk_scan stops low and runs only while scan_running is set. Its edges
  // never fall on the core grid, so a divided edge on that grid came from
  // clk_core.
  initial begin
    clk_scan = 1'b0;
    #1.234;
    forever begin
      #5.0;
      if (scan_running || clk_scan) begin
        clk_scan = ~clk_scan;
      end
    end
  end

  always @(posedge clk_core) begin
    core_rise_ps = now_ps();
  end

  always @(posedge clk_scan) begin
    scan_rise_ps = now_ps();
  end

  // pulse widths
  // A high pulse is exactly half a core or half a scan period. A low pulse is
  // never shorter than the divided clock's own low time.
  task automatic check_width(input string name, input logic level, input longint last_ps, input longint min_low_ps);
    longint width;
    width = now_ps() - last_ps;
    if (last_ps < 0) begin
      return;
    end
    if (level === 1'b0) begin
      if (width != CORE_HALF_PS && width != SCAN_HALF_PS) begin
        fail($sformatf("%s high pulse of %0d ps", name, width));
      end
    end else if (width < min_low_ps) begin
      fail($sformatf("%s low pulse of %0d ps", name, width));
    end
  endtask

  always @(clk_tree) begin
    if (clocks_known) begin
      if ($isunknown(clk_tree)) begin
        fail("clk_tree unknown");
      end
      check_width("clk_tree", clk_tree, tree_edge_ps, CORE_HALF_PS);
    end
    tree_edge_ps = now_ps();
    if (clk_tree === 1'b1) begin
      tree_rise_ps = now_ps();
    end
  end

  always @(clk_mem) begin
    if (clocks_known) begin
      if ($isunknown(clk_mem)) begin
        fail("clk_mem unknown");
      end
      check_width("clk_mem", clk_mem, mem_edge_ps, 3 * CORE_HALF_PS);
    end
    mem_edge_ps = now_ps();
    if (clk_mem === 1'b1) begin
      mem_rise_ps = now_ps();
      mem_rises++;
      if (clocks_known && (mem_rise_ps - first_edge_ps) % CORE_PS == 0) begin
        if ((mem_rise_ps - first_edge_ps) % (2 * CORE_PS) != 0) begin
          fail("clk_mem rose on a core edge of the wrong phase");
        end
      end
    end
  end

  always @(clk_cfg) begin
    if (clocks_known) begin
      if ($isunknown(clk_cfg)) begin
        fail("clk_cfg unknown");
      end
      check_width("clk_cfg", clk_cfg, cfg_edge_ps, 7 * CORE_HALF_PS);
    end
    cfg_edge_ps = now_ps();
    if (clk_cfg === 1'b1) begin
      cfg_rise_ps = now_ps();
      cfg_rises++;
      if (clocks_known && (cfg_rise_ps - first_edge_ps) % CORE_PS == 0) begin
        if ((cfg_rise_ps - first_edge_ps) % (4 * CORE_PS) != 0) begin
          fail("clk_cfg rose on a core edge of the wrong phase");
        end
      end
    end
  end

  // every expected edge, checked half a core cycle later
  always @(negedge clk_core) begin
    bit mem_due;
    bit cfg_due;
    bit mem_seen;
    bit cfg_seen;
    mem_due = (core_rise_ps - first_edge_ps) % (2 * CORE_PS) == 0;
    cfg_due = (core_rise_ps - first_edge_ps) % (4 * CORE_PS) == 0;
    mem_seen = mem_rise_ps == core_rise_ps;
    cfg_seen = cfg_rise_ps == core_rise_ps;
    if (func_steady) begin
      if (tree_rise_ps != core_rise_ps) begin
        fail("clk_tree missed a core edge");
      end
      if (clock_bypass !== 1'b0) begin
        fail("clock gates bypassed in functional operation");
      end
      if (mem_due != mem_seen) begin
        fail($sformatf("clk_mem edge expected %0d, seen %0d", mem_due, mem_seen));
      end
      if (cfg_due != cfg_seen) begin
        fail($sformatf("clk_cfg edge expected %0d, seen %0d", cfg_due, cfg_seen));
      end
    end

    // phase outputs: 1 in the core cycle that ends on a divided edge
    if (phase_checked && samples_valid) begin
      if (mem_phase_sample !== mem_seen) begin
        fail($sformatf("mem_phase was %b before a core edge with clk_mem edge %0d", mem_phase_sample, mem_seen));
      end
      if (cfg_phase_sample !== cfg_seen) begin
        fail($sformatf("cfg_phase was %b before a core edge with clk_cfg edge %0d", cfg_phase_sample, cfg_seen));
      end
    end
    mem_phase_sample = mem_phase;
    cfg_phase_sample = cfg_phase;
    samples_valid = 1'b1;

    // no unknown control output
    if (outputs_known) begin
      if ($isunknown({clk_tree, clk_mem, clk_cfg, core_rst_n, mem_rst_n, cfg_rst_n, core_reset_mem,
                      mem_reset_core, core_reset_cfg, mem_reset_cfg, mem_phase, cfg_phase})) begin
        fail("control output unknown after reset");
      end
    end

    // carried resets assert two edges of their clock after the pin
    if (outputs_known) begin
      if (core_pin_mem_edges >= 2 && core_reset_mem !== 1'b1) begin
        fail("core reset not carried to clk_mem two clk_mem edges after the pin");
      end
      if (core_pin_tree_edges >= 2 && core_reset_cfg !== 1'b1) begin
        fail("core reset not carried to the register side two core edges after the pin");
      end
      if (mem_pin_tree_edges >= 2 && (mem_reset_core !== 1'b1 || mem_reset_cfg !== 1'b1)) begin
        fail("memory reset not carried to the core and register sides two core edges after the pin");
      end
      if (core_reset_mem === 1'b1) begin
        core_reset_mem_seen = 1'b1;
      end
      if (core_reset_cfg === 1'b1) begin
        core_reset_cfg_seen = 1'b1;
      end
      if (mem_reset_core === 1'b1) begin
        mem_reset_core_seen = 1'b1;
      end
      if (mem_reset_cfg === 1'b1) begin
        mem_reset_cfg_seen = 1'b1;
      end
    end
  end

  // pin low time in edges of the carrying clocks
  always @(posedge clk_tree) begin
    core_pin_tree_edges = rst_core_n === 1'b0 ? core_pin_tree_edges + 1 : 0;
    mem_pin_tree_edges = rst_mem_n === 1'b0 ? mem_pin_tree_edges + 1 : 0;
  end

  always @(posedge clk_mem) begin
    core_pin_mem_edges = rst_core_n === 1'b0 ? core_pin_mem_edges + 1 : 0;
  end

  // Carried resets change only at an edge of their own clock, and release
  // no earlier than the reset of their source domain.
  always @(core_reset_mem) begin
    if (outputs_known && now_ps() != mem_rise_ps) begin
      fail("core_reset_mem changed between clk_mem edges");
    end
    if (outputs_known && core_reset_mem === 1'b0 && core_rst_n !== 1'b1) begin
      fail("core_reset_mem released before the core domain");
    end
  end

  always @(core_reset_cfg) begin
    if (outputs_known && now_ps() != tree_rise_ps) begin
      fail("core_reset_cfg changed between core edges");
    end
    if (outputs_known && core_reset_cfg === 1'b0 && core_rst_n !== 1'b1) begin
      fail("core_reset_cfg released before the core domain");
    end
  end

  always @(mem_reset_core) begin
    if (outputs_known && now_ps() != tree_rise_ps) begin
      fail("mem_reset_core changed between core edges");
    end
    if (outputs_known && mem_reset_core === 1'b0 && mem_rst_n !== 1'b1) begin
      fail("mem_reset_core released before the memory domain");
    end
  end

  always @(mem_reset_cfg) begin
    if (outputs_known && now_ps() != tree_rise_ps) begin
      fail("mem_reset_cfg changed between core edges");
    end
    if (outputs_known && mem_reset_cfg === 1'b0 && mem_rst_n !== 1'b1) begin
      fail("mem_reset_cfg released before the memory domain");
    end
  end

  // in shift every scan edge reaches all three trees
  always @(negedge clk_scan) begin
    if (shift_steady) begin
      scan_rises_seen++;
      if (clock_bypass !== 1'b1) begin
        fail("clock gates not bypassed in shift");
      end
      if (tree_rise_ps != scan_rise_ps || mem_rise_ps != scan_rise_ps || cfg_rise_ps != scan_rise_ps) begin
        fail("scan edge missing on a clock tree in shift");
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge clk_core);
    end
  endtask

  task automatic pulse_div_sync();
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  task automatic expect_rises(input string name, input int first_count, input int last_count, input int least);
    if (last_count - first_count < least) begin
      fail($sformatf("%s rose %0d times, expected at least %0d", name, last_count - first_count, least));
    end
  endtask

  // sequence
  initial begin
    int mem_before;
    int cfg_before;
    longint leave_ps;
    longint first_mem_after_ps;
    longint first_cfg_after_ps;

    void'($value$plusargs("expect_edge=%d", expect_edge));
    div_sync = 1'b0;
    scan_mode = 1'b0;
    rst_core_n = 1'bx;
    rst_mem_n = 1'bx;
    rst_cfg_n = 1'bx;

    // power-up with every reset held and clk_scan stopped
    #0.1;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_cycles(10);

    // div_sync while the resets are held
    @(negedge clk_core);
    div_sync = 1'b1;
    first_edge_ps = now_ps() + CORE_HALF_PS + expect_edge * CORE_PS;
    @(negedge clk_core);
    div_sync = 1'b0;
    #0.1;
    tree_edge_ps = -1;
    mem_edge_ps = -1;
    cfg_edge_ps = -1;
    clocks_known = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    #0.1;
    if (mem_rise_ps != first_edge_ps || cfg_rise_ps != first_edge_ps) begin
      fail($sformatf("first divided edges at %0d and %0d ps, expected %0d ps", mem_rise_ps, cfg_rise_ps, first_edge_ps));
    end
    func_steady = 1'b1;
    core_cycles(8);

    // release in a mixed order
    rst_mem_n = 1'b1;
    core_cycles(3);
    rst_cfg_n = 1'b1;
    core_cycles(2);
    rst_core_n = 1'b1;
    core_cycles(12);
    outputs_known = 1'b1;
    if (core_rst_n !== 1'b1 || mem_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) begin
      fail("a synchronized reset did not release");
    end
    if (core_reset_mem !== 1'b0 || mem_reset_core !== 1'b0 || core_reset_cfg !== 1'b0 || mem_reset_cfg !== 1'b0) begin
      fail("a carried reset did not release");
    end
    phase_checked = 1'b1;
    samples_valid = 1'b0;
    core_cycles(20);

    // a second div_sync at the same phase changes nothing
    @(posedge clk_core);
    while ((now_ps() + 3 * CORE_PS - first_edge_ps) % (4 * CORE_PS) != 0) begin
      @(posedge clk_core);
    end
    pulse_div_sync();
    core_cycles(20);

    // core reset alone, shorter than a core cycle, between two edges
    core_reset_mem_seen = 1'b0;
    core_reset_cfg_seen = 1'b0;
    phase_checked = 1'b0;
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    #0.3;
    rst_core_n = 1'b1;
    core_cycles(16);
    if (!core_reset_mem_seen || !core_reset_cfg_seen) begin
      fail("short core reset not carried to the memory and register domains");
    end
    phase_checked = 1'b1;
    samples_valid = 1'b0;
    core_cycles(4);

    // memory reset alone
    mem_reset_core_seen = 1'b0;
    mem_reset_cfg_seen = 1'b0;
    #0.13;
    rst_mem_n = 1'b0;
    core_cycles(5);
    #0.21;
    rst_mem_n = 1'b1;
    core_cycles(16);
    if (!mem_reset_core_seen || !mem_reset_cfg_seen) begin
      fail("memory reset not carried to the core and register domains");
    end

    // enter scan shift at an arbitrary time
    scan_running = 1'b1;
    #23.7;
    func_steady = 1'b0;
    phase_checked = 1'b0;
    scan_mode = 1'b1;
    #80.0;
    mem_before = mem_rises;
    cfg_before = cfg_rises;
    shift_steady = 1'b1;
    #200.0;
    shift_steady = 1'b0;
    expect_rises("clk_mem in shift", mem_before, mem_rises, 19);
    expect_rises("clk_cfg in shift", cfg_before, cfg_rises, 19);
    if (scan_rises_seen < 19) begin
      fail("too few scan edges checked");
    end

    // leave scan shift at an arbitrary time
    #3.3;
    scan_mode = 1'b0;
    leave_ps = now_ps();
    first_mem_after_ps = -1;
    first_cfg_after_ps = -1;
    while (first_mem_after_ps < 0 || first_cfg_after_ps < 0) begin
      @(posedge clk_core);
      #0.1;
      if (first_mem_after_ps < 0 && mem_rise_ps == core_rise_ps && mem_rise_ps > leave_ps) begin
        first_mem_after_ps = mem_rise_ps;
      end
      if (first_cfg_after_ps < 0 && cfg_rise_ps == core_rise_ps && cfg_rise_ps > leave_ps) begin
        first_cfg_after_ps = cfg_rise_ps;
      end
    end
    if ((first_mem_after_ps - first_edge_ps) % (2 * CORE_PS) != 0) begin
      fail("first clk_mem edge after shift on the wrong phase");
    end
    if ((first_cfg_after_ps - first_edge_ps) % (4 * CORE_PS) != 0) begin
      fail("first clk_cfg edge after shift on the wrong phase");
    end
    @(negedge clk_core);
    func_steady = 1'b1;
    phase_checked = 1'b1;
    samples_valid = 1'b0;
    core_cycles(40);

    // clk_scan stops in functional operation
    scan_running = 1'b0;
    core_cycles(30);

    if (mem_rises < 40 || cfg_rises < 20) begin
      fail("too few divided edges in the whole run");
    end
    $display("divided edges: clk_mem %0d, clk_cfg %0d; scan edges checked in shift %0d", mem_rises, cfg_rises, scan_rises_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "hte_clocks_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000.0;
    $fatal(1, "hte_clocks_tb watchdog");
  end

endmodule
