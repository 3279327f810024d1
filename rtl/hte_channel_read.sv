// Read master of one channel, on clk_mem. Reads from the engine enter a
// two-entry AR queue of bucket indices, and the address of the head is formed
// between its register and the AR port. Every R beat is captured in a
// register for the core side. The reads open at a core reset are counted, and
// that many R beats are dropped after it with rd_ready low.
module hte_channel_read
  import hte_pkg::*;
(
  input  logic                    clk_mem,
  input  logic                    mem_rst_n,
  input  logic                    core_reset_mem,
  input  logic                    flush,

  // bucket address of index 0
  input  logic [ADDR_BITS-7:0]    base_bucket,

  // reads from the engine
  input  logic                    rd_valid,
  input  logic [INDEX_BITS-1:0]   rd_index,
  output logic                    rd_ready,

  // R register
  output logic                    beat_valid,
  output logic                    beat_error,
  output logic [BUCKET_BITS-1:0]  beat_data,

  // AXI4 AR and R
  output logic [ADDR_BITS-7:0]    ar_bucket,
  output logic                    ar_valid,
  input  logic                    arready,
  input  logic [BUCKET_BITS-1:0]  rdata,
  input  logic                    rresp_error,
  input  logic                    rvalid
);

  localparam int COUNT_BITS = 9;

  logic [ADDR_BITS-7:0]  ar_base;
  logic [INDEX_BITS-1:0] ar_index;
  logic [INDEX_BITS-1:0] spare_index;
  logic                  spare_valid;
  logic                  spare_next;
  logic                  head_free;
  logic                  read_taken;
  logic                  accept;
  logic [COUNT_BITS-1:0] open_count;
  logic [COUNT_BITS-1:0] open_next;
  logic [COUNT_BITS-1:0] drop_count;

  // AR queue
  // The queue holds indices, so that a read from the engine's pin goes
  // straight into a register, and the adder after the head has the AR output
  // budget to itself. The head keeps its own copy of the base, so that a
  // BASE write cannot change araddr while a read waits for arready.
  assign head_free = !ar_valid || arready;
  assign spare_next = head_free ? (spare_valid && rd_valid) : (spare_valid || rd_valid);

  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      ar_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        ar_valid <= spare_valid || rd_valid;
      end
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (head_free) begin
      ar_base  <= base_bucket;
      ar_index <= spare_valid ? spare_index : rd_index;
    end
    // free again once the head takes it, so rd_valid needs no wide enable
    if (head_free || !spare_valid) begin
      spare_index <= rd_index;
    end
  end

  assign ar_bucket = ar_base + (ADDR_BITS-6)'(ar_index);

  // open reads and stale beats
  // A read is counted one edge after it is taken, so that no adder hangs on
  // the engine's pin. A core reset lasts several clk_mem edges, so the last
  // read taken as it begins is still counted into drop_count.
  assign accept = rvalid;
  assign open_next = open_count + COUNT_BITS'(read_taken) - COUNT_BITS'(accept);

  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      read_taken <= 1'b0;
      open_count <= '0;
      drop_count <= '0;
    end else begin
      read_taken <= rd_valid;
      open_count <= open_next;
      if (core_reset_mem) begin
        drop_count <= open_next;
      end else if (accept && drop_count != '0) begin
        drop_count <= drop_count - 1'b1;
      end
    end
  end

  // R register
  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept && drop_count == '0 && !core_reset_mem;
    end
  end

  always_ff @(posedge clk_mem) begin
    beat_data  <= rdata;
    beat_error <= rresp_error;
  end

  // read credit for the next clk_mem cycle
  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= !core_reset_mem && drop_count == '0 && !flush && !spare_next;
    end
  end

endmodule
