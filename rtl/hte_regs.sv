// Register port and configuration bus. ID and STATUS answer on clk_cfg in the
// cycle after the request. An access to BASE or MATRIX is handed to the core
// side, which is held in reset with the engines, puts a write on the
// configuration bus through a register stage beside each engine and reports
// back only when the engines must have applied it. A BASE write first holds
// the updates back from their owners and waits until none is left at an
// owner, so that no update reads at one BASE and writes at another. clk_cfg
// and clk_core are synchronous, so the handshake between them needs no
// synchronizer.
module hte_regs
  import hte_pkg::*;
(
  // clocks and resets
  input  logic                  clk,
  input  logic                  clk_cfg,
  input  logic                  rst_n,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_rst_async_n,

  // status events
  input  logic                  core_reset_cfg,
  input  logic                  mem_reset_cfg,
  input  logic                  cfg_phase,
  input  logic [ENGINES-1:0]    write_error,

  // updates held back from the owners while BASE changes
  output logic                  update_hold,
  input  logic                  updates_idle,

  // register port
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  // byte address, word aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // configuration bus, one copy for each engine
  output logic [ENGINES-1:0]                 cfg_valid,
  output logic [ENGINES-1:0][5:0]            cfg_row,
  output logic [ENGINES-1:0][INDEX_BITS-1:0] cfg_data,
  output logic [ADDR_BITS-1:0]               base
);

  localparam logic [31:0] ID_VALUE = 32'h4854_0001;
  localparam int BASE_LOW_BITS = 6;

  logic                     hit_id;
  logic                     hit_status;
  logic                     hit_base;
  logic                     hit_matrix;
  logic                     idle;
  logic                     start_local;
  logic                     start_core;
  logic                     core_complete;
  logic                     status_clear;
  logic [31:0]              local_data;
  logic [31:0]              status_word;

  logic                     pending;
  logic                     ack;
  logic                     access_write;
  logic                     access_base;
  logic [5:0]               access_row;
  logic [31:0]              access_data;
  logic                     core_reset_flag;
  logic                     mem_reset_flag;
  logic [ENGINES-1:0]       stale;

  logic                     issue;
  logic                     core_busy;
  logic [2:0]               settle;
  logic                     core_done;
  logic                     row_valid;
  logic [5:0]               row;
  logic [INDEX_BITS-1:0]    row_data;
  logic [ENGINES-1:0]                 cfg_valid_mid;
  logic [ENGINES-1:0][5:0]            cfg_row_mid;
  logic [ENGINES-1:0][INDEX_BITS-1:0] cfg_data_mid;
  logic [ENGINES-1:0]       error_hold;
  logic [ADDR_BITS-BASE_LOW_BITS-1:0] base_high;
  logic                     base_write;
  logic [2:0]               hold_age;
  logic                     idle_seen;
  logic                     base_ready;

  // address decode
  assign hit_id = cfg_addr[15:2] == 14'h0000;
  assign hit_status = cfg_addr[15:2] == 14'h0001;
  assign hit_base = cfg_addr[15:2] == 14'h0002;
  assign hit_matrix = cfg_addr[15:8] == 8'h01;

  // access control
  // The cycle of cfg_ack takes no new access, because the host still holds
  // the request that it acknowledges.
  assign idle = ~pending & ~ack;
  assign start_local = idle & cfg_req & ~hit_base & ~hit_matrix;
  assign start_core = idle & cfg_req & (hit_base | hit_matrix);
  assign core_complete = pending & core_done;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      pending <= 1'b0;
      ack <= 1'b0;
    end else begin
      ack <= start_local | core_complete;
      if (start_core) begin
        pending <= 1'b1;
      end else if (core_complete) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (start_core) begin
      access_write <= cfg_we;
      access_base <= hit_base;
      access_row <= cfg_addr[7:2];
      access_data <= cfg_wdata;
    end
  end

  assign cfg_ack = ack & cfg_rst_async_n;

  // read data
  assign status_word = {24'd0, stale, 2'd0, mem_reset_flag, core_reset_flag};

  always_comb begin
    local_data = '0;
    if (hit_id) begin
      local_data = ID_VALUE;
    end
    if (hit_status) begin
      local_data = status_word;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (start_local) begin
      cfg_rdata <= local_data;
    end else if (core_complete) begin
      cfg_rdata <= access_base ? base : '0;
    end
  end

  // sticky status
  // A set in the same cycle as a write of 1 wins, so no event is lost.
  assign status_clear = start_local & cfg_we & hit_status;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      core_reset_flag <= 1'b0;
      mem_reset_flag <= 1'b0;
      stale <= '0;
    end else begin
      core_reset_flag <= core_reset_cfg | (core_reset_flag & ~(status_clear & cfg_wdata[0]));
      mem_reset_flag <= mem_reset_cfg | (mem_reset_flag & ~(status_clear & cfg_wdata[1]));
      stale <= {ENGINES{mem_reset_cfg}} | error_hold | (stale & ~({ENGINES{status_clear}} & cfg_wdata[7:4]));
    end
  end

  // write errors
  // A one-cycle error pulse is held on the core side until the end of the
  // core cycle that ends on a clk_cfg edge, where the status register takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_hold <= '0;
    end else begin
      error_hold <= write_error | (error_hold & ~{ENGINES{cfg_phase}});
    end
  end

  // BASE write hold
  // The hold takes three edges to reach the crossbar and the idle flag three
  // more to come back, so the flag counts only once the hold is seven edges
  // old. An earlier flag may still be that of the last BASE write.
  assign base_write = pending & access_write & access_base;
  assign base_ready = ~base_write | (hold_age == 3'd7 & idle_seen);

  always_ff @(posedge clk) begin
    update_hold <= base_write;
    idle_seen <= updates_idle;
    if (!update_hold) begin
      hold_age <= '0;
    end else if (hold_age != 3'd7) begin
      hold_age <= hold_age + 3'd1;
    end
  end

  // core side of BASE and MATRIX accesses
  // A row reaches the engines' ports two edges after it leaves here, and an
  // engine writes it two edges later. core_done rises five edges after the
  // row left, so cfg_ack comes at least two edges after the last engine has
  // written it. Nothing is issued while the core side sees a core reset.
  assign issue = pending & ~core_busy & ~core_reset_cfg & base_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      settle <= '0;
      core_done <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      row_valid <= issue & access_write & ~access_base;
      if (!pending) begin
        core_busy <= 1'b0;
        settle <= '0;
        core_done <= 1'b0;
      end else if (!core_busy) begin
        core_busy <= issue;
      end else if (!core_done) begin
        settle <= settle + 3'd1;
        core_done <= settle == 3'd4;
      end
    end
  end

  // configuration registers, kept through every reset
  always_ff @(posedge clk) begin
    if (issue & access_write & ~access_base) begin
      row <= access_row;
      row_data <= access_data[INDEX_BITS-1:0];
    end
  end

  // Each engine gets its own copy of the bus in two stages, one halfway and
  // one beside the engine, because one core cycle is too short to cross the
  // die from here. The copies need no reset: row_valid is held at 0 through
  // the reset, which lasts longer than the two stages.
  always_ff @(posedge clk) begin
    cfg_valid_mid <= {ENGINES{row_valid}};
    cfg_row_mid <= {ENGINES{row}};
    cfg_data_mid <= {ENGINES{row_data}};
  end

  always_ff @(posedge clk) begin
    cfg_valid <= cfg_valid_mid;
    cfg_row <= cfg_row_mid;
    cfg_data <= cfg_data_mid;
  end

  always_ff @(posedge clk) begin
    if (issue & access_write & access_base) begin
      base_high <= access_data[ADDR_BITS-1:BASE_LOW_BITS];
    end
  end

  assign base = {base_high, {BASE_LOW_BITS{1'b0}}};

endmodule
