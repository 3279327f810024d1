// Godwit-HTE top: four engines, crossbar, four AXI4 channels, register
// port, clocks and resets.
module hte_top
  import hte_pkg::*;
(
  // clocks, resets and control
  input  logic         clk_core,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         rst_cfg_n,
  input  logic         div_sync,
  input  logic         scan_mode,
  input  logic         scan_en,
  // scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // query and result streams, engine 0 to 3
  input  logic         qry0_valid,
  input  logic [130:0] qry0_data,
  output logic         qry0_ready,
  output logic         res0_valid,
  output logic [129:0] res0_data,
  input  logic         res0_ready,
  input  logic         qry1_valid,
  input  logic [130:0] qry1_data,
  output logic         qry1_ready,
  output logic         res1_valid,
  output logic [129:0] res1_data,
  input  logic         res1_ready,
  input  logic         qry2_valid,
  input  logic [130:0] qry2_data,
  output logic         qry2_ready,
  output logic         res2_valid,
  output logic [129:0] res2_data,
  input  logic         res2_ready,
  input  logic         qry3_valid,
  input  logic [130:0] qry3_data,
  output logic         qry3_ready,
  output logic         res3_valid,
  output logic [129:0] res3_data,
  input  logic         res3_ready,

  // AXI4 master, channel 0
  output logic [31:0]  axi0_araddr,
  output logic         axi0_arvalid,
  input  logic         axi0_arready,
  input  logic [511:0] axi0_rdata,
  input  logic [1:0]   axi0_rresp,
  input  logic         axi0_rvalid,
  output logic         axi0_rready,
  output logic [31:0]  axi0_awaddr,
  output logic         axi0_awvalid,
  input  logic         axi0_awready,
  output logic [511:0] axi0_wdata,
  output logic         axi0_wvalid,
  input  logic         axi0_wready,
  input  logic [1:0]   axi0_bresp,
  input  logic         axi0_bvalid,
  output logic         axi0_bready,

  // AXI4 master, channel 1
  output logic [31:0]  axi1_araddr,
  output logic         axi1_arvalid,
  input  logic         axi1_arready,
  input  logic [511:0] axi1_rdata,
  input  logic [1:0]   axi1_rresp,
  input  logic         axi1_rvalid,
  output logic         axi1_rready,
  output logic [31:0]  axi1_awaddr,
  output logic         axi1_awvalid,
  input  logic         axi1_awready,
  output logic [511:0] axi1_wdata,
  output logic         axi1_wvalid,
  input  logic         axi1_wready,
  input  logic [1:0]   axi1_bresp,
  input  logic         axi1_bvalid,
  output logic         axi1_bready,

  // AXI4 master, channel 2
  output logic [31:0]  axi2_araddr,
  output logic         axi2_arvalid,
  input  logic         axi2_arready,
  input  logic [511:0] axi2_rdata,
  input  logic [1:0]   axi2_rresp,
  input  logic         axi2_rvalid,
  output logic         axi2_rready,
  output logic [31:0]  axi2_awaddr,
  output logic         axi2_awvalid,
  input  logic         axi2_awready,
  output logic [511:0] axi2_wdata,
  output logic         axi2_wvalid,
  input  logic         axi2_wready,
  input  logic [1:0]   axi2_bresp,
  input  logic         axi2_bvalid,
  output logic         axi2_bready,

  // AXI4 master, channel 3
  output logic [31:0]  axi3_araddr,
  output logic         axi3_arvalid,
  input  logic         axi3_arready,
  input  logic [511:0] axi3_rdata,
  input  logic [1:0]   axi3_rresp,
  input  logic         axi3_rvalid,
  output logic         axi3_rready,
  output logic [31:0]  axi3_awaddr,
  output logic         axi3_awvalid,
  input  logic         axi3_awready,
  output logic [511:0] axi3_wdata,
  output logic         axi3_wvalid,
  input  logic         axi3_wready,
  input  logic [1:0]   axi3_bresp,
  input  logic         axi3_bvalid,
  output logic         axi3_bready
);

  // clocks and resets
  logic                                   clk_tree;
  logic                                   clk_mem;
  logic                                   clk_cfg;
  logic                                   core_rst_n;
  logic                                   mem_rst_n;
  logic                                   cfg_rst_n;
  logic                                   core_reset_mem;
  logic                                   mem_reset_core;
  logic                                   core_reset_cfg;
  logic                                   mem_reset_cfg;
  logic                                   mem_phase;
  logic                                   clock_bypass;
  logic                                   cfg_phase;
  logic                                   mem_phase_delayed;
  logic [ENGINES-1:0]                     column_phase;

  // configuration, one copy for each engine
  logic [ENGINES-1:0]                     cfg_valid;
  logic [ENGINES-1:0][5:0]                cfg_row;
  logic [ENGINES-1:0][INDEX_BITS-1:0]     cfg_data;
  logic [ADDR_BITS-1:0]                   base;
  logic [ENGINES-1:0]                     write_error;
  logic                                   update_hold;
  logic                                   updates_idle;

  // engine to channel
  logic [ENGINES-1:0]                     rd_valid;
  logic [ENGINES-1:0][CONTEXT_BITS-1:0]   rd_context;
  logic [ENGINES-1:0]                     rd_ready;
  logic [ENGINES-1:0]                     resp_valid;
  logic [ENGINES-1:0]                     resp_first;
  logic [ENGINES-1:0][HALF_BITS-1:0]      resp_data;
  logic [ENGINES-1:0][CONTEXT_BITS-1:0]   resp_context;
  logic [ENGINES-1:0]                     resp_error;
  logic [ENGINES-1:0]                     resp_ready;
  logic [ENGINES-1:0]                     wr_valid;
  logic [ENGINES-1:0]                     wr_first;
  logic [ENGINES-1:0][INDEX_BITS-1:0]     wr_index;
  logic [ENGINES-1:0][HALF_BITS-1:0]      wr_data;
  logic [ENGINES-1:0]                     wr_ready;
  logic [ENGINES-1:0]                     wack_valid;
  logic [ENGINES-1:0]                     wack_error;

  // crossbar links
  logic [ENGINES-1:0]                     xreq_out_valid;
  logic [ENGINES-1:0]                     xreq_out_first;
  logic [ENGINES-1:0][1:0]                xreq_out_dest;
  logic [ENGINES-1:0][XREQ_BEAT_BITS-1:0] xreq_out_data;
  logic [ENGINES-1:0]                     xreq_out_grant;
  logic [ENGINES-1:0]                     xreq_in_valid;
  logic [ENGINES-1:0]                     xreq_in_first;
  logic [ENGINES-1:0][1:0]                xreq_in_origin;
  logic [ENGINES-1:0][XREQ_BEAT_BITS-1:0] xreq_in_data;
  logic [ENGINES-1:0]                     xreq_in_ready;
  logic [ENGINES-1:0]                     xres_out_valid;
  logic [ENGINES-1:0]                     xres_out_first;
  logic [ENGINES-1:0][1:0]                xres_out_dest;
  logic [ENGINES-1:0][XRES_BEAT_BITS-1:0] xres_out_data;
  logic [ENGINES-1:0]                     xres_out_grant;
  logic [ENGINES-1:0]                     xres_in_valid;
  logic [ENGINES-1:0]                     xres_in_first;
  logic [ENGINES-1:0][XRES_BEAT_BITS-1:0] xres_in_data;
  logic [ENGINES-1:0]                     xres_in_ready;
  logic [ENGINES-1:0]                     bc_out_valid;
  logic [ENGINES-1:0]                     bc_out_first;
  logic [ENGINES-1:0][INDEX_BITS-1:0]     bc_out_index;
  logic [ENGINES-1:0][ENTRY_BITS-1:0]     bc_out_entry;
  logic [ENGINES-1:0][HALF_BITS-1:0]      bc_out_data;
  logic [ENGINES-1:0]                     bc_out_grant;
  logic                                   bc_in_valid;
  logic                                   bc_in_first;
  logic [1:0]                             bc_in_owner;
  logic [INDEX_BITS-1:0]                  bc_in_index;
  logic [ENTRY_BITS-1:0]                  bc_in_entry;
  logic [HALF_BITS-1:0]                   bc_in_data;
  logic [ENGINES-1:0]                     bc_in_ready;
  logic [ENGINES-1:0]                     ack_out_valid;
  logic [ENGINES-1:0][1:0]                ack_out_owner;
  logic [ENGINES-1:0][ENTRY_BITS-1:0]     ack_out_entry;
  logic [ENGINES-1:0]                     ack_out_error;
  logic [ENGINES-1:0][ENGINES-1:0]        ack_in_valid;
  logic [ENGINES*ENTRY_BITS-1:0]          ack_in_entry;
  logic [ENGINES-1:0]                     ack_in_error;

  // clocks and resets
  hte_clocks u_clocks (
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

  // divider phase for each engine and its channel
  // Engine 0 and channel 0 sit beside the clocks and take mem_phase itself.
  // The path from the clocks to the east end takes most of a core cycle, so
  // the other columns take mem_phase two registers later, the last one beside
  // them. mem_phase repeats every second cycle once the dividers run, so the
  // copy equals it. Neither register is reset, like mem_phase.
  assign column_phase[0] = mem_phase;

  always_ff @(posedge clk_tree) begin
    mem_phase_delayed <= mem_phase;
    column_phase[ENGINES-1:1] <= {(ENGINES-1){mem_phase_delayed}};
  end

  // register port
  hte_regs u_regs (
    .clk             (clk_tree),
    .clk_cfg         (clk_cfg),
    .rst_n           (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_rst_async_n (rst_cfg_n),
    .core_reset_cfg  (core_reset_cfg),
    .mem_reset_cfg   (mem_reset_cfg),
    .cfg_phase       (cfg_phase),
    .write_error     (write_error),
    .update_hold     (update_hold),
    .updates_idle    (updates_idle),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_row         (cfg_row),
    .cfg_data        (cfg_data),
    .base            (base)
  );

  // crossbar
  hte_crossbar u_crossbar (
    .clk            (clk_tree),
    .rst_n          (core_rst_n),
    .update_hold    (update_hold),
    .updates_idle   (updates_idle),
    .xreq_out_valid (xreq_out_valid),
    .xreq_out_first (xreq_out_first),
    .xreq_out_dest  (xreq_out_dest),
    .xreq_out_data  (xreq_out_data),
    .xreq_out_grant (xreq_out_grant),
    .xreq_in_valid  (xreq_in_valid),
    .xreq_in_first  (xreq_in_first),
    .xreq_in_origin (xreq_in_origin),
    .xreq_in_data   (xreq_in_data),
    .xreq_in_ready  (xreq_in_ready),
    .xres_out_valid (xres_out_valid),
    .xres_out_first (xres_out_first),
    .xres_out_dest  (xres_out_dest),
    .xres_out_data  (xres_out_data),
    .xres_out_grant (xres_out_grant),
    .xres_in_valid  (xres_in_valid),
    .xres_in_first  (xres_in_first),
    .xres_in_data   (xres_in_data),
    .xres_in_ready  (xres_in_ready),
    .bc_out_valid   (bc_out_valid),
    .bc_out_first   (bc_out_first),
    .bc_out_index   (bc_out_index),
    .bc_out_entry   (bc_out_entry),
    .bc_out_data    (bc_out_data),
    .bc_out_grant   (bc_out_grant),
    .bc_in_valid    (bc_in_valid),
    .bc_in_first    (bc_in_first),
    .bc_in_owner    (bc_in_owner),
    .bc_in_index    (bc_in_index),
    .bc_in_entry    (bc_in_entry),
    .bc_in_data     (bc_in_data),
    .bc_in_ready    (bc_in_ready),
    .ack_out_valid  (ack_out_valid),
    .ack_out_owner  (ack_out_owner),
    .ack_out_entry  (ack_out_entry),
    .ack_out_error  (ack_out_error),
    .ack_in_valid   (ack_in_valid),
    .ack_in_entry   (ack_in_entry),
    .ack_in_error   (ack_in_error)
  );

  // engine 0
  hte_engine u_engine0 (
    .clk            (clk_tree),
    .rst_n          (core_rst_n),
    .rst_async_n    (rst_core_n),
    .mem_phase      (column_phase[0]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .cfg_valid      (cfg_valid[0]),
    .cfg_row        (cfg_row[0]),
    .cfg_data       (cfg_data[0]),
    .qry_valid      (qry0_valid),
    .qry_data       (qry0_data),
    .qry_ready      (qry0_ready),
    .res_valid      (res0_valid),
    .res_data       (res0_data),
    .res_ready      (res0_ready),
    .rd_valid       (rd_valid[0]),
    .rd_context     (rd_context[0]),
    .rd_ready       (rd_ready[0]),
    .resp_valid     (resp_valid[0]),
    .resp_first     (resp_first[0]),
    .resp_data      (resp_data[0]),
    .resp_context   (resp_context[0]),
    .resp_error     (resp_error[0]),
    .resp_ready     (resp_ready[0]),
    .wr_valid       (wr_valid[0]),
    .wr_first       (wr_first[0]),
    .wr_index       (wr_index[0]),
    .wr_data        (wr_data[0]),
    .wr_ready       (wr_ready[0]),
    .wack_valid     (wack_valid[0]),
    .wack_error     (wack_error[0]),
    .xreq_out_valid (xreq_out_valid[0]),
    .xreq_out_first (xreq_out_first[0]),
    .xreq_out_dest  (xreq_out_dest[0]),
    .xreq_out_data  (xreq_out_data[0]),
    .xreq_out_grant (xreq_out_grant[0]),
    .xreq_in_valid  (xreq_in_valid[0]),
    .xreq_in_first  (xreq_in_first[0]),
    .xreq_in_origin (xreq_in_origin[0]),
    .xreq_in_data   (xreq_in_data[0]),
    .xreq_in_ready  (xreq_in_ready[0]),
    .xres_out_valid (xres_out_valid[0]),
    .xres_out_first (xres_out_first[0]),
    .xres_out_dest  (xres_out_dest[0]),
    .xres_out_data  (xres_out_data[0]),
    .xres_out_grant (xres_out_grant[0]),
    .xres_in_valid  (xres_in_valid[0]),
    .xres_in_first  (xres_in_first[0]),
    .xres_in_data   (xres_in_data[0]),
    .xres_in_ready  (xres_in_ready[0]),
    .bc_out_valid   (bc_out_valid[0]),
    .bc_out_first   (bc_out_first[0]),
    .bc_out_index   (bc_out_index[0]),
    .bc_out_entry   (bc_out_entry[0]),
    .bc_out_data    (bc_out_data[0]),
    .bc_out_grant   (bc_out_grant[0]),
    .bc_in_valid    (bc_in_valid),
    .bc_in_first    (bc_in_first),
    .bc_in_owner    (bc_in_owner),
    .bc_in_index    (bc_in_index),
    .bc_in_entry    (bc_in_entry),
    .bc_in_data     (bc_in_data),
    .bc_in_ready    (bc_in_ready[0]),
    .ack_out_valid  (ack_out_valid[0]),
    .ack_out_owner  (ack_out_owner[0]),
    .ack_out_entry  (ack_out_entry[0]),
    .ack_out_error  (ack_out_error[0]),
    .ack_in_valid   (ack_in_valid[0]),
    .ack_in_entry   (ack_in_entry),
    .ack_in_error   (ack_in_error)
  );

  // engine 1
  hte_engine u_engine1 (
    .clk            (clk_tree),
    .rst_n          (core_rst_n),
    .rst_async_n    (rst_core_n),
    .mem_phase      (column_phase[1]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .cfg_valid      (cfg_valid[1]),
    .cfg_row        (cfg_row[1]),
    .cfg_data       (cfg_data[1]),
    .qry_valid      (qry1_valid),
    .qry_data       (qry1_data),
    .qry_ready      (qry1_ready),
    .res_valid      (res1_valid),
    .res_data       (res1_data),
    .res_ready      (res1_ready),
    .rd_valid       (rd_valid[1]),
    .rd_context     (rd_context[1]),
    .rd_ready       (rd_ready[1]),
    .resp_valid     (resp_valid[1]),
    .resp_first     (resp_first[1]),
    .resp_data      (resp_data[1]),
    .resp_context   (resp_context[1]),
    .resp_error     (resp_error[1]),
    .resp_ready     (resp_ready[1]),
    .wr_valid       (wr_valid[1]),
    .wr_first       (wr_first[1]),
    .wr_index       (wr_index[1]),
    .wr_data        (wr_data[1]),
    .wr_ready       (wr_ready[1]),
    .wack_valid     (wack_valid[1]),
    .wack_error     (wack_error[1]),
    .xreq_out_valid (xreq_out_valid[1]),
    .xreq_out_first (xreq_out_first[1]),
    .xreq_out_dest  (xreq_out_dest[1]),
    .xreq_out_data  (xreq_out_data[1]),
    .xreq_out_grant (xreq_out_grant[1]),
    .xreq_in_valid  (xreq_in_valid[1]),
    .xreq_in_first  (xreq_in_first[1]),
    .xreq_in_origin (xreq_in_origin[1]),
    .xreq_in_data   (xreq_in_data[1]),
    .xreq_in_ready  (xreq_in_ready[1]),
    .xres_out_valid (xres_out_valid[1]),
    .xres_out_first (xres_out_first[1]),
    .xres_out_dest  (xres_out_dest[1]),
    .xres_out_data  (xres_out_data[1]),
    .xres_out_grant (xres_out_grant[1]),
    .xres_in_valid  (xres_in_valid[1]),
    .xres_in_first  (xres_in_first[1]),
    .xres_in_data   (xres_in_data[1]),
    .xres_in_ready  (xres_in_ready[1]),
    .bc_out_valid   (bc_out_valid[1]),
    .bc_out_first   (bc_out_first[1]),
    .bc_out_index   (bc_out_index[1]),
    .bc_out_entry   (bc_out_entry[1]),
    .bc_out_data    (bc_out_data[1]),
    .bc_out_grant   (bc_out_grant[1]),
    .bc_in_valid    (bc_in_valid),
    .bc_in_first    (bc_in_first),
    .bc_in_owner    (bc_in_owner),
    .bc_in_index    (bc_in_index),
    .bc_in_entry    (bc_in_entry),
    .bc_in_data     (bc_in_data),
    .bc_in_ready    (bc_in_ready[1]),
    .ack_out_valid  (ack_out_valid[1]),
    .ack_out_owner  (ack_out_owner[1]),
    .ack_out_entry  (ack_out_entry[1]),
    .ack_out_error  (ack_out_error[1]),
    .ack_in_valid   (ack_in_valid[1]),
    .ack_in_entry   (ack_in_entry),
    .ack_in_error   (ack_in_error)
  );

  // engine 2
  hte_engine u_engine2 (
    .clk            (clk_tree),
    .rst_n          (core_rst_n),
    .rst_async_n    (rst_core_n),
    .mem_phase      (column_phase[2]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .cfg_valid      (cfg_valid[2]),
    .cfg_row        (cfg_row[2]),
    .cfg_data       (cfg_data[2]),
    .qry_valid      (qry2_valid),
    .qry_data       (qry2_data),
    .qry_ready      (qry2_ready),
    .res_valid      (res2_valid),
    .res_data       (res2_data),
    .res_ready      (res2_ready),
    .rd_valid       (rd_valid[2]),
    .rd_context     (rd_context[2]),
    .rd_ready       (rd_ready[2]),
    .resp_valid     (resp_valid[2]),
    .resp_first     (resp_first[2]),
    .resp_data      (resp_data[2]),
    .resp_context   (resp_context[2]),
    .resp_error     (resp_error[2]),
    .resp_ready     (resp_ready[2]),
    .wr_valid       (wr_valid[2]),
    .wr_first       (wr_first[2]),
    .wr_index       (wr_index[2]),
    .wr_data        (wr_data[2]),
    .wr_ready       (wr_ready[2]),
    .wack_valid     (wack_valid[2]),
    .wack_error     (wack_error[2]),
    .xreq_out_valid (xreq_out_valid[2]),
    .xreq_out_first (xreq_out_first[2]),
    .xreq_out_dest  (xreq_out_dest[2]),
    .xreq_out_data  (xreq_out_data[2]),
    .xreq_out_grant (xreq_out_grant[2]),
    .xreq_in_valid  (xreq_in_valid[2]),
    .xreq_in_first  (xreq_in_first[2]),
    .xreq_in_origin (xreq_in_origin[2]),
    .xreq_in_data   (xreq_in_data[2]),
    .xreq_in_ready  (xreq_in_ready[2]),
    .xres_out_valid (xres_out_valid[2]),
    .xres_out_first (xres_out_first[2]),
    .xres_out_dest  (xres_out_dest[2]),
    .xres_out_data  (xres_out_data[2]),
    .xres_out_grant (xres_out_grant[2]),
    .xres_in_valid  (xres_in_valid[2]),
    .xres_in_first  (xres_in_first[2]),
    .xres_in_data   (xres_in_data[2]),
    .xres_in_ready  (xres_in_ready[2]),
    .bc_out_valid   (bc_out_valid[2]),
    .bc_out_first   (bc_out_first[2]),
    .bc_out_index   (bc_out_index[2]),
    .bc_out_entry   (bc_out_entry[2]),
    .bc_out_data    (bc_out_data[2]),
    .bc_out_grant   (bc_out_grant[2]),
    .bc_in_valid    (bc_in_valid),
    .bc_in_first    (bc_in_first),
    .bc_in_owner    (bc_in_owner),
    .bc_in_index    (bc_in_index),
    .bc_in_entry    (bc_in_entry),
    .bc_in_data     (bc_in_data),
    .bc_in_ready    (bc_in_ready[2]),
    .ack_out_valid  (ack_out_valid[2]),
    .ack_out_owner  (ack_out_owner[2]),
    .ack_out_entry  (ack_out_entry[2]),
    .ack_out_error  (ack_out_error[2]),
    .ack_in_valid   (ack_in_valid[2]),
    .ack_in_entry   (ack_in_entry),
    .ack_in_error   (ack_in_error)
  );

  // engine 3
  hte_engine u_engine3 (
    .clk            (clk_tree),
    .rst_n          (core_rst_n),
    .rst_async_n    (rst_core_n),
    .mem_phase      (column_phase[3]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .cfg_valid      (cfg_valid[3]),
    .cfg_row        (cfg_row[3]),
    .cfg_data       (cfg_data[3]),
    .qry_valid      (qry3_valid),
    .qry_data       (qry3_data),
    .qry_ready      (qry3_ready),
    .res_valid      (res3_valid),
    .res_data       (res3_data),
    .res_ready      (res3_ready),
    .rd_valid       (rd_valid[3]),
    .rd_context     (rd_context[3]),
    .rd_ready       (rd_ready[3]),
    .resp_valid     (resp_valid[3]),
    .resp_first     (resp_first[3]),
    .resp_data      (resp_data[3]),
    .resp_context   (resp_context[3]),
    .resp_error     (resp_error[3]),
    .resp_ready     (resp_ready[3]),
    .wr_valid       (wr_valid[3]),
    .wr_first       (wr_first[3]),
    .wr_index       (wr_index[3]),
    .wr_data        (wr_data[3]),
    .wr_ready       (wr_ready[3]),
    .wack_valid     (wack_valid[3]),
    .wack_error     (wack_error[3]),
    .xreq_out_valid (xreq_out_valid[3]),
    .xreq_out_first (xreq_out_first[3]),
    .xreq_out_dest  (xreq_out_dest[3]),
    .xreq_out_data  (xreq_out_data[3]),
    .xreq_out_grant (xreq_out_grant[3]),
    .xreq_in_valid  (xreq_in_valid[3]),
    .xreq_in_first  (xreq_in_first[3]),
    .xreq_in_origin (xreq_in_origin[3]),
    .xreq_in_data   (xreq_in_data[3]),
    .xreq_in_ready  (xreq_in_ready[3]),
    .xres_out_valid (xres_out_valid[3]),
    .xres_out_first (xres_out_first[3]),
    .xres_out_dest  (xres_out_dest[3]),
    .xres_out_data  (xres_out_data[3]),
    .xres_out_grant (xres_out_grant[3]),
    .xres_in_valid  (xres_in_valid[3]),
    .xres_in_first  (xres_in_first[3]),
    .xres_in_data   (xres_in_data[3]),
    .xres_in_ready  (xres_in_ready[3]),
    .bc_out_valid   (bc_out_valid[3]),
    .bc_out_first   (bc_out_first[3]),
    .bc_out_index   (bc_out_index[3]),
    .bc_out_entry   (bc_out_entry[3]),
    .bc_out_data    (bc_out_data[3]),
    .bc_out_grant   (bc_out_grant[3]),
    .bc_in_valid    (bc_in_valid),
    .bc_in_first    (bc_in_first),
    .bc_in_owner    (bc_in_owner),
    .bc_in_index    (bc_in_index),
    .bc_in_entry    (bc_in_entry),
    .bc_in_data     (bc_in_data),
    .bc_in_ready    (bc_in_ready[3]),
    .ack_out_valid  (ack_out_valid[3]),
    .ack_out_owner  (ack_out_owner[3]),
    .ack_out_entry  (ack_out_entry[3]),
    .ack_out_error  (ack_out_error[3]),
    .ack_in_valid   (ack_in_valid[3]),
    .ack_in_entry   (ack_in_entry),
    .ack_in_error   (ack_in_error)
  );

  // channel 0
  hte_channel u_channel0 (
    .clk             (clk_tree),
    .clk_mem         (clk_mem),
    .rst_n           (core_rst_n),
    .mem_rst_n       (mem_rst_n),
    .mem_rst_async_n (rst_mem_n),
    .core_reset_mem  (core_reset_mem),
    .mem_reset_core  (mem_reset_core),
    .mem_phase       (column_phase[0]),
    .test_enable     (clock_bypass),
    .base            (base),
    .rd_valid        (rd_valid[0]),
    .rd_context      (rd_context[0]),
    .rd_ready        (rd_ready[0]),
    .resp_valid      (resp_valid[0]),
    .resp_first      (resp_first[0]),
    .resp_data       (resp_data[0]),
    .resp_context    (resp_context[0]),
    .resp_error      (resp_error[0]),
    .resp_ready      (resp_ready[0]),
    .wr_valid        (wr_valid[0]),
    .wr_first        (wr_first[0]),
    .wr_index        (wr_index[0]),
    .wr_data         (wr_data[0]),
    .wr_ready        (wr_ready[0]),
    .wack_valid      (wack_valid[0]),
    .wack_error      (wack_error[0]),
    .write_error     (write_error[0]),
    .araddr          (axi0_araddr),
    .arvalid         (axi0_arvalid),
    .arready         (axi0_arready),
    .rdata           (axi0_rdata),
    .rresp           (axi0_rresp),
    .rvalid          (axi0_rvalid),
    .rready          (axi0_rready),
    .awaddr          (axi0_awaddr),
    .awvalid         (axi0_awvalid),
    .awready         (axi0_awready),
    .wdata           (axi0_wdata),
    .wvalid          (axi0_wvalid),
    .wready          (axi0_wready),
    .bresp           (axi0_bresp),
    .bvalid          (axi0_bvalid),
    .bready          (axi0_bready)
  );

  // channel 1
  hte_channel u_channel1 (
    .clk             (clk_tree),
    .clk_mem         (clk_mem),
    .rst_n           (core_rst_n),
    .mem_rst_n       (mem_rst_n),
    .mem_rst_async_n (rst_mem_n),
    .core_reset_mem  (core_reset_mem),
    .mem_reset_core  (mem_reset_core),
    .mem_phase       (column_phase[1]),
    .test_enable     (clock_bypass),
    .base            (base),
    .rd_valid        (rd_valid[1]),
    .rd_context      (rd_context[1]),
    .rd_ready        (rd_ready[1]),
    .resp_valid      (resp_valid[1]),
    .resp_first      (resp_first[1]),
    .resp_data       (resp_data[1]),
    .resp_context    (resp_context[1]),
    .resp_error      (resp_error[1]),
    .resp_ready      (resp_ready[1]),
    .wr_valid        (wr_valid[1]),
    .wr_first        (wr_first[1]),
    .wr_index        (wr_index[1]),
    .wr_data         (wr_data[1]),
    .wr_ready        (wr_ready[1]),
    .wack_valid      (wack_valid[1]),
    .wack_error      (wack_error[1]),
    .write_error     (write_error[1]),
    .araddr          (axi1_araddr),
    .arvalid         (axi1_arvalid),
    .arready         (axi1_arready),
    .rdata           (axi1_rdata),
    .rresp           (axi1_rresp),
    .rvalid          (axi1_rvalid),
    .rready          (axi1_rready),
    .awaddr          (axi1_awaddr),
    .awvalid         (axi1_awvalid),
    .awready         (axi1_awready),
    .wdata           (axi1_wdata),
    .wvalid          (axi1_wvalid),
    .wready          (axi1_wready),
    .bresp           (axi1_bresp),
    .bvalid          (axi1_bvalid),
    .bready          (axi1_bready)
  );

  // channel 2
  hte_channel u_channel2 (
    .clk             (clk_tree),
    .clk_mem         (clk_mem),
    .rst_n           (core_rst_n),
    .mem_rst_n       (mem_rst_n),
    .mem_rst_async_n (rst_mem_n),
    .core_reset_mem  (core_reset_mem),
    .mem_reset_core  (mem_reset_core),
    .mem_phase       (column_phase[2]),
    .test_enable     (clock_bypass),
    .base            (base),
    .rd_valid        (rd_valid[2]),
    .rd_context      (rd_context[2]),
    .rd_ready        (rd_ready[2]),
    .resp_valid      (resp_valid[2]),
    .resp_first      (resp_first[2]),
    .resp_data       (resp_data[2]),
    .resp_context    (resp_context[2]),
    .resp_error      (resp_error[2]),
    .resp_ready      (resp_ready[2]),
    .wr_valid        (wr_valid[2]),
    .wr_first        (wr_first[2]),
    .wr_index        (wr_index[2]),
    .wr_data         (wr_data[2]),
    .wr_ready        (wr_ready[2]),
    .wack_valid      (wack_valid[2]),
    .wack_error      (wack_error[2]),
    .write_error     (write_error[2]),
    .araddr          (axi2_araddr),
    .arvalid         (axi2_arvalid),
    .arready         (axi2_arready),
    .rdata           (axi2_rdata),
    .rresp           (axi2_rresp),
    .rvalid          (axi2_rvalid),
    .rready          (axi2_rready),
    .awaddr          (axi2_awaddr),
    .awvalid         (axi2_awvalid),
    .awready         (axi2_awready),
    .wdata           (axi2_wdata),
    .wvalid          (axi2_wvalid),
    .wready          (axi2_wready),
    .bresp           (axi2_bresp),
    .bvalid          (axi2_bvalid),
    .bready          (axi2_bready)
  );

  // channel 3
  hte_channel u_channel3 (
    .clk             (clk_tree),
    .clk_mem         (clk_mem),
    .rst_n           (core_rst_n),
    .mem_rst_n       (mem_rst_n),
    .mem_rst_async_n (rst_mem_n),
    .core_reset_mem  (core_reset_mem),
    .mem_reset_core  (mem_reset_core),
    .mem_phase       (column_phase[3]),
    .test_enable     (clock_bypass),
    .base            (base),
    .rd_valid        (rd_valid[3]),
    .rd_context      (rd_context[3]),
    .rd_ready        (rd_ready[3]),
    .resp_valid      (resp_valid[3]),
    .resp_first      (resp_first[3]),
    .resp_data       (resp_data[3]),
    .resp_context    (resp_context[3]),
    .resp_error      (resp_error[3]),
    .resp_ready      (resp_ready[3]),
    .wr_valid        (wr_valid[3]),
    .wr_first        (wr_first[3]),
    .wr_index        (wr_index[3]),
    .wr_data         (wr_data[3]),
    .wr_ready        (wr_ready[3]),
    .wack_valid      (wack_valid[3]),
    .wack_error      (wack_error[3]),
    .write_error     (write_error[3]),
    .araddr          (axi3_araddr),
    .arvalid         (axi3_arvalid),
    .arready         (axi3_arready),
    .rdata           (axi3_rdata),
    .rresp           (axi3_rresp),
    .rvalid          (axi3_rvalid),
    .rready          (axi3_rready),
    .awaddr          (axi3_awaddr),
    .awvalid         (axi3_awvalid),
    .awready         (axi3_awready),
    .wdata           (axi3_wdata),
    .wvalid          (axi3_wvalid),
    .wready          (axi3_wready),
    .bresp           (axi3_bresp),
    .bvalid          (axi3_bvalid),
    .bready          (axi3_bready)
  );

  // scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
