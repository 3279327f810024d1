// Dispatch of hashed queries. An INSERT or DELETE goes straight from the
// hash stage to the update queue, and every other op is a search that
// waits with its index in a two-entry search queue until the read port
// takes it. A search therefore never waits behind an update unless the
// update queue is full. The search queue is filled by its registered count
// alone, which keeps rd_ready off the query path.
module hte_dispatch
  import hte_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // query and its index
  input  logic                    query_valid,
  input  logic [QUERY_BITS-1:0]   query,
  input  logic [INDEX_BITS-1:0]   index,
  output logic                    query_taken,

  // update queue
  output logic                    update_push,
  output logic [XREQ_BITS-1:0]    update_request,
  input  logic                    update_room,

  // oldest search to the read port
  output logic                    search_valid,
  output logic [CONTEXT_BITS-1:0] search_context,
  input  logic                    search_taken
);

  localparam int DEPTH = 2;
  localparam int SEARCH_BITS = QUERY_BITS + INDEX_BITS;

  logic                   is_update;
  logic                   search_push;
  logic [SEARCH_BITS-1:0] search_q [DEPTH];
  logic                   fill_q;
  logic                   drain_q;
  logic [1:0]             count_q;
  logic [SEARCH_BITS-1:0] oldest;

  assign is_update = (query[QUERY_BITS-1 -: OP_BITS] == OP_INSERT)
                   | (query[QUERY_BITS-1 -: OP_BITS] == OP_DELETE);

  // routing
  assign search_push = query_valid & ~is_update & (count_q != 2'(DEPTH));
  assign update_push = query_valid & is_update & update_room;
  assign query_taken = search_push | update_push;

  // request record {op, index, tag, value, key}
  assign update_request = {query[QUERY_BITS-1 -: OP_BITS], index, query[QUERY_BITS-OP_BITS-1:0]};

  // search queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q  <= 1'b0;
      drain_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (search_push) begin
        fill_q <= ~fill_q;
      end
      if (search_taken) begin
        drain_q <= ~drain_q;
      end
      count_q <= count_q + 2'(search_push) - 2'(search_taken);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (search_push && fill_q == 1'(entry)) begin
        search_q[entry] <= {query, index};
      end
    end
  end

  assign oldest = search_q[drain_q];
  assign search_valid = (count_q != 2'd0);
  assign search_context = {oldest, 1'b0, {ENTRY_BITS{1'b0}}};

endmodule
