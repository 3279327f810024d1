// Four-state reset check of hte_top on RTL or a netlist (GATE_NETLIST)
`timescale 1ns/1ps

module hte_top_reset_tb;

  localparam realtime CORE_HALF = 0.4444;
  localparam int      ENGINES = 4;
  localparam int      SIGNALS = 2 * ENGINES + 1 + 5 * ENGINES;
  localparam int      RESET_CYCLES = 48;
  localparam int      RUN_CYCLES = 256;

  // pins
  logic         clk_core;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_mem_n;
  logic         rst_cfg_n;
  logic         div_sync;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  logic         qry0_valid;
  logic [130:0] qry0_data;
  wire          qry0_ready;
  wire          res0_valid;
  wire  [129:0] res0_data;
  logic         res0_ready;
  logic         qry1_valid;
  logic [130:0] qry1_data;
  wire          qry1_ready;
  wire          res1_valid;
  wire  [129:0] res1_data;
  logic         res1_ready;
  logic         qry2_valid;
  logic [130:0] qry2_data;
  wire          qry2_ready;
  wire          res2_valid;
  wire  [129:0] res2_data;
  logic         res2_ready;
  logic         qry3_valid;
  logic [130:0] qry3_data;
  wire          qry3_ready;
  wire          res3_valid;
  wire  [129:0] res3_data;
  logic         res3_ready;

  wire  [31:0]  axi0_araddr;
  wire          axi0_arvalid;
  logic         axi0_arready;
  logic [511:0] axi0_rdata;
  logic [1:0]   axi0_rresp;
  logic         axi0_rvalid;
  wire          axi0_rready;
  wire  [31:0]  axi0_awaddr;
  wire          axi0_awvalid;
  logic         axi0_awready;
  wire  [511:0] axi0_wdata;
  wire          axi0_wvalid;
  logic         axi0_wready;
  logic [1:0]   axi0_bresp;
  logic         axi0_bvalid;
  wire          axi0_bready;
  wire  [31:0]  axi1_araddr;
  wire          axi1_arvalid;
  logic         axi1_arready;
  logic [511:0] axi1_rdata;
  logic [1:0]   axi1_rresp;
  logic         axi1_rvalid;
  wire          axi1_rready;
  wire  [31:0]  axi1_awaddr;
  wire          axi1_awvalid;
  logic         axi1_awready;
  wire  [511:0] axi1_wdata;
  wire          axi1_wvalid;
  logic         axi1_wready;
  logic [1:0]   axi1_bresp;
  logic         axi1_bvalid;
  wire          axi1_bready;
  wire  [31:0]  axi2_araddr;
  wire          axi2_arvalid;
  logic         axi2_arready;
  logic [511:0] axi2_rdata;
  logic [1:0]   axi2_rresp;
  logic         axi2_rvalid;
  wire          axi2_rready;
  wire  [31:0]  axi2_awaddr;
  wire          axi2_awvalid;
  logic         axi2_awready;
  wire  [511:0] axi2_wdata;
  wire          axi2_wvalid;
  logic         axi2_wready;
  logic [1:0]   axi2_bresp;
  logic         axi2_bvalid;
  wire          axi2_bready;
  wire  [31:0]  axi3_araddr;
  wire          axi3_arvalid;
  logic         axi3_arready;
  logic [511:0] axi3_rdata;
  logic [1:0]   axi3_rresp;
  logic         axi3_rvalid;
  wire          axi3_rready;
  wire  [31:0]  axi3_awaddr;
  wire          axi3_awvalid;
  logic         axi3_awready;
  wire  [511:0] axi3_wdata;
  wire          axi3_wvalid;
  logic         axi3_wready;
  logic [1:0]   axi3_bresp;
  logic         axi3_bvalid;
  wire          axi3_bready;

  hte_top dut (.*);

  // control outputs and the reset that holds each one
  typedef enum int {CORE, MEM, CFG} domain_t;

  wire [SIGNALS-1:0] control = {
    qry0_ready, qry1_ready, qry2_ready, qry3_ready,
    res0_valid, res1_valid, res2_valid, res3_valid,
    cfg_ack,
    axi0_arvalid, axi0_rready, axi0_awvalid, axi0_wvalid, axi0_bready,
    axi1_arvalid, axi1_rready, axi1_awvalid, axi1_wvalid, axi1_bready,
    axi2_arvalid, axi2_rready, axi2_awvalid, axi2_wvalid, axi2_bready,
    axi3_arvalid, axi3_rready, axi3_awvalid, axi3_wvalid, axi3_bready
  };

  localparam string AXI_NAMES[5] = '{"arvalid", "rready", "awvalid", "wvalid", "bready"};

  string   names[SIGNALS];
  domain_t domains[SIGNALS];

  initial begin
    int index;
    index = SIGNALS - 1;
    for (int e = 0; e < ENGINES; e++) begin
      names[index] = $sformatf("qry%0d_ready", e);
      domains[index] = CORE;
      index--;
    end
    for (int e = 0; e < ENGINES; e++) begin
      names[index] = $sformatf("res%0d_valid", e);
      domains[index] = CORE;
      index--;
    end
    names[index] = "cfg_ack";
    domains[index] = CFG;
    index--;
    for (int e = 0; e < ENGINES; e++) begin
      foreach (AXI_NAMES[k]) begin
        names[index] = $sformatf("axi%0d_%s", e, AXI_NAMES[k]);
        domains[index] = MEM;
        index--;
      end
    end
  end

  // An unknown divided clock still clocks RTL registers in a four-state
  // simulator and can leave the outputs known, so the clocks are checked too.
`ifdef GATE_NETLIST
  wire clk_mem = dut.\u_clocks.u_mem_gate.u_cell .GCLK;
  wire clk_cfg = dut.\u_clocks.u_cfg_gate.u_cell .GCLK;
`else
  wire clk_mem = dut.u_clocks.u_mem_gate.u_cell.GCLK;
  wire clk_cfg = dut.u_clocks.u_cfg_gate.u_cell.GCLK;
`endif

  // clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #CORE_HALF;
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_scan = 1'b0;
  end

  // reset state, seen by the checker
  bit      asserted = 1'b0;
  bit      released = 1'b0;
  logic    held[3];
  int      errors = 0;
  int      reported[SIGNALS];
  int      clock_errors = 0;

  task automatic fail(input int index, input string text);
    errors++;
    if (reported[index] < 3) begin
      $display("ERROR at %0.3f ns: %s %s", $realtime, names[index], text);
    end
    reported[index]++;
  endtask

  // Outputs change only on clk_core edges, since both divided clocks rise on
  // one, so the falling edge sees them settled.
  always @(negedge clk_core) begin
    if (asserted) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(control[index])) begin
          fail(index, $sformatf("is %b", control[index]));
        end else if (held[domains[index]] && control[index] !== 1'b0) begin
          fail(index, "is 1 while its reset is held");
        end
      end
    end
  end

  always @(clk_core) begin
    #(CORE_HALF / 2.0);
    if (released && $isunknown({clk_mem, clk_cfg})) begin
      clock_errors++;
      if (clock_errors <= 3) begin
        $display("ERROR at %0.3f ns: divided clocks are %b %b", $realtime, clk_mem, clk_cfg);
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(CORE_HALF / 2.0);
  endtask

  initial begin
    string early;
    bit    skip_div_sync;

    early = "";
    void'($value$plusargs("early_release=%s", early));
    skip_div_sync = $test$plusargs("skip_div_sync");
    if (early != "" && early != "core" && early != "mem" && early != "cfg") begin
      $fatal(1, "unknown +early_release=%s", early);
    end

    // idle inputs
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    div_sync = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    {qry0_valid, qry1_valid, qry2_valid, qry3_valid} = '0;
    {qry0_data, qry1_data, qry2_data, qry3_data} = '0;
    {res0_ready, res1_ready, res2_ready, res3_ready} = '1;
    {axi0_arready, axi1_arready, axi2_arready, axi3_arready} = '1;
    {axi0_awready, axi1_awready, axi2_awready, axi3_awready} = '1;
    {axi0_wready, axi1_wready, axi2_wready, axi3_wready} = '1;
    {axi0_rvalid, axi1_rvalid, axi2_rvalid, axi3_rvalid} = '0;
    {axi0_bvalid, axi1_bvalid, axi2_bvalid, axi3_bvalid} = '0;
    {axi0_rdata, axi1_rdata, axi2_rdata, axi3_rdata} = '0;
    {axi0_rresp, axi1_rresp, axi2_rresp, axi3_rresp} = '0;
    {axi0_bresp, axi1_bresp, axi2_bresp, axi3_bresp} = '0;

    // Resets start unknown, as at power-up, and are asserted before the
    // first clock edge.
    rst_core_n = 1'bx;
    rst_mem_n = 1'bx;
    rst_cfg_n = 1'bx;
    #(CORE_HALF / 4.0);
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_cfg_n = 1'b0;
    held = '{1'b1, 1'b1, 1'b1};
    #(CORE_HALF / 4.0);
    asserted = 1'b1;

    // bad case: one reset released before its clock has run
    if (early != "") begin
      wait_cycles(1);
      case (early)
        "core": begin
          rst_core_n = 1'b1;
          held[CORE] = 1'b0;
        end
        "mem": begin
          rst_mem_n = 1'b1;
          held[MEM] = 1'b0;
        end
        default: begin
          rst_cfg_n = 1'b1;
          held[CFG] = 1'b0;
        end
      endcase
      $display("rst_%s_n released early, at %0.3f ns", early, $realtime);
    end

    // divider phase, pulsed for one core cycle while the resets are held
    wait_cycles(6);
    if (skip_div_sync) begin
      $display("div_sync left out");
    end else begin
      div_sync = 1'b1;
      wait_cycles(1);
      div_sync = 1'b0;
    end

    // Release the resets after every domain has had several clock edges.
    wait_cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_cfg_n = 1'b1;
    held = '{1'b0, 1'b0, 1'b0};
    released = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    wait_cycles(RUN_CYCLES);
    for (int index = 0; index < SIGNALS; index++) begin
      if (reported[index] > 3) begin
        $display("ERROR %s: %0d more", names[index], reported[index] - 3);
      end
    end
    if (clock_errors > 3) begin
      $display("ERROR divided clocks: %0d more", clock_errors - 3);
    end
    if (errors == 0 && clock_errors == 0) begin
      $display("%0d control outputs known from the reset on, for %0d core cycles after release",
               SIGNALS, RUN_CYCLES);
      $display("RESET_X PASS");
    end else begin
      $error("%0d unknown or live control output samples, %0d unknown divided clock samples",
             errors, clock_errors);
      $display("RESET_X FAIL");
    end
    $finish;
  end

endmodule
