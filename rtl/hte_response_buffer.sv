// Response buffer between the slot compare and the bucket modify stage. It
// holds four buckets, each written half by half with its read context and,
// with the second half, its resolved outcome. The oldest complete bucket is
// offered to the modify stage through a one-hot read pointer.
module hte_response_buffer
  import hte_pkg::*;
#(
  parameter int OUTCOME_BITS = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // first beats on the response link, for the ready count
  input  logic                            resp_valid,
  input  logic                            resp_first,
  output logic                            resp_ready,

  // beats and outcome from the slot compare
  input  logic                            write_valid,
  input  logic                            write_first,
  input  logic [HALF_BITS-1:0]            write_data,
  input  logic [CONTEXT_BITS-OP_BITS-1:0] write_context,
  input  logic [OUTCOME_BITS-1:0]         write_outcome,

  // oldest complete bucket
  output logic                            head_valid,
  output logic [BUCKET_BITS-1:0]          head_bucket,
  output logic [CONTEXT_BITS-OP_BITS-1:0] head_context,
  output logic [OUTCOME_BITS-1:0]         head_outcome,
  input  logic                            head_taken
);

  // Ready needs room for two more buckets than have started, so four
  // entries are the least that take one bucket every two cycles.
  localparam int DEPTH = 4;
  localparam int KEPT_BITS = CONTEXT_BITS - OP_BITS;

  logic [HALF_BITS-1:0]    low_q [DEPTH];
  logic [HALF_BITS-1:0]    high_q [DEPTH];
  logic [KEPT_BITS-1:0]    context_q [DEPTH];
  logic [OUTCOME_BITS-1:0] outcome_q [DEPTH];
  logic [DEPTH-1:0]        complete_q;
  logic [DEPTH-1:0]        fill_q;
  logic [DEPTH-1:0]        drain_q;
  logic [2:0]              held_q;
  logic                    ready_q;
  logic                    write_low;
  logic                    write_high;
  logic [2:0]              held_next;

  assign write_low = write_valid & write_first;
  assign write_high = write_valid & ~write_first;

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_low && fill_q[entry]) begin
        low_q[entry]     <= write_data;
        context_q[entry] <= write_context;
      end
      if (write_high && fill_q[entry]) begin
        high_q[entry]    <= write_data;
        outcome_q[entry] <= write_outcome;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete_q[entry] <= 1'b0;
      end else if (write_high && fill_q[entry]) begin
        complete_q[entry] <= 1'b1;
      end else if (head_taken && drain_q[entry]) begin
        complete_q[entry] <= 1'b0;
      end
    end
  end

  // one-hot pointers and ready
  assign held_next = held_q + 3'(resp_valid & resp_first) - 3'(head_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q  <= DEPTH'(1);
      drain_q <= DEPTH'(1);
      held_q  <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      if (write_high) begin
        fill_q <= {fill_q[DEPTH-2:0], fill_q[DEPTH-1]};
      end
      if (head_taken) begin
        drain_q <= {drain_q[DEPTH-2:0], drain_q[DEPTH-1]};
      end
      held_q  <= held_next;
      ready_q <= (held_next <= 3'(DEPTH - 2));
    end
  end

  assign resp_ready = ready_q;

  // oldest entry
  always_comb begin
    head_valid   = |(complete_q & drain_q);
    head_bucket  = '0;
    head_context = '0;
    head_outcome = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_bucket  |= {high_q[entry], low_q[entry]} & {BUCKET_BITS{drain_q[entry]}};
      head_context |= context_q[entry] & {KEPT_BITS{drain_q[entry]}};
      head_outcome |= outcome_q[entry] & {OUTCOME_BITS{drain_q[entry]}};
    end
  end

endmodule
