// Query port register with a skid buffer. The ready output is a register
// that is 1 while the skid register is empty, so it never depends on
// qry_valid. A query taken while the main register stalls waits in the skid
// register and moves up when the main register is taken.
module hte_query_input
  import hte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_async_n,

  // query port
  input  logic                  qry_valid,
  input  logic [QUERY_BITS-1:0] qry_data,
  output logic                  qry_ready,

  // to the hash stage
  output logic                  out_valid,
  output logic [QUERY_BITS-1:0] out_query,
  input  logic                  out_taken
);

  logic                  ready_q;
  logic                  main_valid_q;
  logic [QUERY_BITS-1:0] main_query_q;
  logic                  skid_valid_q;
  logic [QUERY_BITS-1:0] skid_query_q;
  logic                  accept;
  logic                  main_free;
  logic                  skid_valid_next;

  assign qry_ready = ready_q & rst_async_n;
  assign accept = qry_valid & ready_q;
  assign main_free = ~main_valid_q | out_taken;

  assign out_valid = main_valid_q;
  assign out_query = main_query_q;

  // occupancy
  always_comb begin
    skid_valid_next = skid_valid_q;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_valid_next;
      ready_q      <= ~skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_query_q <= skid_valid_q ? skid_query_q : qry_data;
    end
    if (!skid_valid_q) begin
      skid_query_q <= qry_data;
    end
  end

endmodule
