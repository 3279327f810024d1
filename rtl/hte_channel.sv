// AXI4 channel of one engine: read and write masters on clk_mem, and the
// response and pending-request FIFOs on clk_core. Every FIFO macro alternates
// a write slot and a read slot with the clk_mem phase, the two response halves
// in opposite slots, so one bucket per clk_mem cycle is written and read. The
// read error bit of each entry sits in a register array beside the macros.
module hte_channel
  import hte_pkg::*;
(
  // clocks and resets
  input  logic                    clk,
  input  logic                    clk_mem,
  input  logic                    rst_n,
  input  logic                    mem_rst_n,
  input  logic                    mem_rst_async_n,
  input  logic                    core_reset_mem,
  input  logic                    mem_reset_core,
  input  logic                    mem_phase,
  input  logic                    test_enable,

  // configuration, bits 5:0 of base are 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0]    base,
  /* verilator lint_on UNUSEDSIGNAL */

  // read port from the engine
  input  logic                    rd_valid,
  input  logic [CONTEXT_BITS-1:0] rd_context,
  output logic                    rd_ready,

  // response to the engine
  output logic                    resp_valid,
  output logic                    resp_first,
  output logic [HALF_BITS-1:0]    resp_data,
  output logic [CONTEXT_BITS-1:0] resp_context,
  output logic                    resp_error,
  input  logic                    resp_ready,

  // replica write from the engine
  input  logic                    wr_valid,
  input  logic                    wr_first,
  input  logic [INDEX_BITS-1:0]   wr_index,
  input  logic [HALF_BITS-1:0]    wr_data,
  output logic                    wr_ready,

  // write acknowledgement to the engine
  output logic                    wack_valid,
  output logic                    wack_error,

  // write error event for the status register
  output logic                    write_error,

  // AXI4 master
  output logic [ADDR_BITS-1:0]    araddr,
  output logic                    arvalid,
  input  logic                    arready,
  input  logic [BUCKET_BITS-1:0]  rdata,
  // only bit 1, the error, is used of either response
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    rvalid,
  output logic                    rready,
  output logic [ADDR_BITS-1:0]    awaddr,
  output logic                    awvalid,
  input  logic                    awready,
  output logic [BUCKET_BITS-1:0]  wdata,
  output logic                    wvalid,
  input  logic                    wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    bvalid,
  output logic                    bready
);

  localparam int DEPTH_BITS = 8;
  localparam int POINTER_BITS = DEPTH_BITS + 1;
  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam int PENDING_LOW_BITS = 128;
  localparam int INDEX_LOW = ENTRY_BITS + 1;

  // clock phase, AXI reset state and base
  logic                         first_half;
  logic                         axi_open;
  logic [ADDR_BITS-7:0]         base_bucket;

  // read path
  logic                         read_flush;
  logic                         beat_valid;
  logic                         beat_error;
  logic [BUCKET_BITS-1:0]       beat_data;
  logic [ADDR_BITS-7:0]         ar_bucket;
  logic                         ar_valid;

  // FIFO pointers, 9 bits so that 256 waiting entries differ from none
  logic [POINTER_BITS-1:0]      issue_pointer;
  logic [POINTER_BITS-1:0]      return_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [DEPTH_BITS-1:0]        issue_address;
  logic [DEPTH_BITS-1:0]        return_address;
  logic [DEPTH_BITS-1:0]        read_address;
  logic                         available;
  logic                         present;
  logic                         return_step;

  // macro ports
  logic [DEPTH_BITS-1:0]        low_addr;
  logic [DEPTH_BITS-1:0]        high_addr;
  logic [DEPTH_BITS-1:0]        pending_addr;
  logic                         low_ce;
  logic                         high_ce;
  logic                         pending_ce;
  logic [HALF_BITS-1:0]         low_rdata;
  logic [HALF_BITS-1:0]         high_rdata;
  logic [CONTEXT_BITS-1:0]      pending_rdata;

  // output registers of the macros
  logic [HALF_BITS-1:0]         low_q;
  logic [HALF_BITS-1:0]         high_q;
  logic [DEPTH-1:0]             error_bits;

  // write path
  logic [ADDR_BITS-7:0]         aw_bucket;
  logic                         aw_valid;
  logic                         w_valid;

  // 1 in the core cycle that starts on a clk_mem edge
  always_ff @(posedge clk) begin
    first_half <= mem_phase;
  end

  // BASE comes from the west end of the block, so each channel takes its own
  // copy on clk_mem. A BASE write is acknowledged long after the copy loads.
  always_ff @(posedge clk_mem) begin
    base_bucket <= base[ADDR_BITS-1:6];
  end

  // AXI read master
  hte_channel_read u_read (
    .clk_mem        (clk_mem),
    .mem_rst_n      (mem_rst_n),
    .core_reset_mem (core_reset_mem),
    .flush          (read_flush),
    .base_bucket    (base_bucket),
    .rd_valid       (rd_valid),
    .rd_index       (rd_context[INDEX_LOW +: INDEX_BITS]),
    .rd_ready       (rd_ready),
    .beat_valid     (beat_valid),
    .beat_error     (beat_error),
    .beat_data      (beat_data),
    .ar_bucket      (ar_bucket),
    .ar_valid       (ar_valid),
    .arready        (arready),
    .rdata          (rdata),
    .rresp_error    (rresp[1]),
    .rvalid         (rvalid)
  );

  // FIFO pointers
  assign issue_address = issue_pointer[DEPTH_BITS-1:0];
  assign return_address = return_pointer[DEPTH_BITS-1:0];
  assign read_address = read_pointer[DEPTH_BITS-1:0];
  assign available = read_pointer != return_pointer;
  assign present = available && resp_ready;

  // During a memory reset each return slot finishes one waiting read as an
  // error, and R beats still in the register are ignored.
  assign return_step = read_flush ? (return_pointer != issue_pointer) : beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer  <= '0;
      return_pointer <= '0;
      read_pointer   <= '0;
      read_flush     <= 1'b0;
      resp_valid     <= 1'b0;
      resp_first     <= 1'b0;
    end else begin
      issue_pointer <= issue_pointer + POINTER_BITS'(rd_valid);
      read_flush    <= mem_reset_core || (read_flush && return_pointer != issue_pointer);
      if (!first_half) begin
        return_pointer <= return_pointer + POINTER_BITS'(return_step);
        read_pointer   <= read_pointer + POINTER_BITS'(present);
        resp_valid     <= present;
        resp_first     <= present;
      end else begin
        resp_first <= 1'b0;
      end
    end
  end

  // slots: low half and pending FIFO read in the first half of a clk_mem
  // cycle and write in the second, the high half the other way round
  assign low_ce = first_half ? available : beat_valid;
  assign low_addr = first_half ? read_address : return_address;
  assign high_ce = first_half ? beat_valid : present;
  assign high_addr = first_half ? return_address : read_address;
  assign pending_ce = first_half ? available : rd_valid;
  assign pending_addr = first_half ? read_address : issue_address;

  hte_sram_256x256 u_response_low (
    .clk   (clk),
    .ce    (low_ce),
    .we    (!first_half),
    .addr  (low_addr),
    .wdata (beat_data[HALF_BITS-1:0]),
    .rdata (low_rdata)
  );

  hte_sram_256x256 u_response_high (
    .clk   (clk),
    .ce    (high_ce),
    .we    (first_half),
    .addr  (high_addr),
    .wdata (beat_data[BUCKET_BITS-1:HALF_BITS]),
    .rdata (high_rdata)
  );

  hte_sram_256x128 u_pending_low (
    .clk   (clk),
    .ce    (pending_ce),
    .we    (!first_half),
    .addr  (pending_addr),
    .wdata (rd_context[PENDING_LOW_BITS-1:0]),
    .rdata (pending_rdata[PENDING_LOW_BITS-1:0])
  );

  hte_sram_256x32 u_pending_high (
    .clk   (clk),
    .ce    (pending_ce),
    .we    (!first_half),
    .addr  (pending_addr),
    .wdata (rd_context[CONTEXT_BITS-1:PENDING_LOW_BITS]),
    .rdata (pending_rdata[CONTEXT_BITS-1:PENDING_LOW_BITS])
  );

  // Macro outputs go straight into registers. The low half, context and
  // error bit are read in the first half and held for both beats on clk_mem,
  // the high half is read at the clk_mem edge and needed one cycle later.
  always_ff @(posedge clk_mem) begin
    low_q        <= low_rdata;
    resp_context <= pending_rdata;
    resp_error   <= error_bits[read_address];
  end

  always_ff @(posedge clk) begin
    high_q <= high_rdata;
  end

  // read error bit of each entry
  always_ff @(posedge clk_mem) begin
    if (return_step) begin
      error_bits[return_address] <= read_flush || beat_error;
    end
  end

  assign resp_data = resp_first ? low_q : high_q;

  // AXI write master
  hte_channel_write u_write (
    .clk            (clk),
    .clk_mem        (clk_mem),
    .rst_n          (rst_n),
    .mem_rst_n      (mem_rst_n),
    .core_reset_mem (core_reset_mem),
    .mem_reset_core (mem_reset_core),
    .first_half     (first_half),
    .test_enable    (test_enable),
    .base_bucket    (base_bucket),
    .wr_valid       (wr_valid),
    .wr_first       (wr_first),
    .wr_index       (wr_index),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .wack_valid     (wack_valid),
    .wack_error     (wack_error),
    .write_error    (write_error),
    .aw_bucket      (aw_bucket),
    .aw_valid       (aw_valid),
    .awready        (awready),
    .w_data         (wdata),
    .w_valid        (w_valid),
    .wready         (wready),
    .bresp_error    (bresp[1]),
    .bvalid         (bvalid)
  );

  // The AXI ports close as the pin asserts the memory reset and stay closed
  // until the synchronized reset has cleared the clk_mem registers, which a
  // pulse shorter than a clk_mem cycle would otherwise leave open.
  assign axi_open = mem_rst_async_n && mem_rst_n;
  assign araddr = {ar_bucket, 6'd0};
  assign awaddr = {aw_bucket, 6'd0};
  assign arvalid = ar_valid && axi_open;
  assign awvalid = aw_valid && axi_open;
  assign wvalid = w_valid && axi_open;
  assign rready = axi_open;
  assign bready = axi_open;

endmodule
