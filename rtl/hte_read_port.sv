// Read-port register shared by owner reads and searches, owner reads first.
// It loads only at the end of a core cycle that does not end on a clk_mem
// edge, so rd_valid is 1 exactly in the following cycle, which does, and
// the channel takes the read at that edge. Every read takes one of 256
// response credits, which come back as each bucket leaves the channel.
module hte_read_port
  import hte_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mem_phase,

  // owner reads
  input  logic                    owner_valid,
  input  logic [CONTEXT_BITS-1:0] owner_context,
  output logic                    owner_taken,

  // searches
  input  logic                    search_valid,
  input  logic [CONTEXT_BITS-1:0] search_context,
  output logic                    search_taken,

  // one bucket back from the channel
  input  logic                    response_done,

  // channel read port
  output logic                    rd_valid,
  output logic [CONTEXT_BITS-1:0] rd_context,
  input  logic                    rd_ready
);

  localparam int CREDITS = 256;

  logic                    early_phase_q;
  logic [8:0]              outstanding_q;
  logic                    valid_q;
  logic [CONTEXT_BITS-1:0] context_q;
  logic                    slot_open;
  logic                    load;

  // 1 in cycles that do not end on a clk_mem edge
  always_ff @(posedge clk) begin
    early_phase_q <= mem_phase;
  end

  assign slot_open = early_phase_q & rd_ready & (outstanding_q != 9'(CREDITS));
  assign owner_taken = slot_open & owner_valid;
  assign search_taken = slot_open & ~owner_valid & search_valid;
  assign load = owner_taken | search_taken;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 9'd0;
    end else begin
      outstanding_q <= outstanding_q + 9'(load) - 9'(response_done);
    end
  end

  // read-port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      context_q <= owner_valid ? owner_context : search_context;
    end
  end

  assign rd_valid = valid_q;
  assign rd_context = context_q;

endmodule
