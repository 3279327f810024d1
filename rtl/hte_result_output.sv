// Result output. Update results arrive from their owners in two beats and
// are assembled in two record registers. They are merged with the local
// search results, alternating when both wait, into a port register with a
// skid buffer, so res_ready only steers registers.
module hte_result_output
  import hte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_async_n,

  // local search results
  input  logic                      search_valid,
  input  logic [RESULT_BITS-1:0]    search_result,
  output logic                      search_taken,

  // update results from the crossbar
  input  logic                      xres_in_valid,
  input  logic                      xres_in_first,
  input  logic [XRES_BEAT_BITS-1:0] xres_in_data,
  output logic                      xres_in_ready,

  // result port
  output logic                      res_valid,
  output logic [RESULT_BITS-1:0]    res_data,
  input  logic                      res_ready
);

  localparam int RECORDS = 2;

  // update result records
  logic [RESULT_BITS-1:0] record_q [RECORDS];
  logic [RECORDS-1:0]     complete_q;
  logic                   fill_q;
  logic                   drain_q;
  logic [1:0]             held_q;
  logic                   ready_q;
  logic                   update_valid;
  logic                   update_taken;
  logic [1:0]             held_next;

  for (genvar record = 0; record < RECORDS; record++) begin : g_record
    always_ff @(posedge clk) begin
      if (xres_in_valid && fill_q == 1'(record)) begin
        if (xres_in_first) begin
          record_q[record][RESULT_BITS-1:XRES_BEAT_BITS] <= xres_in_data;
        end else begin
          record_q[record][XRES_BEAT_BITS-1:0] <= xres_in_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete_q[record] <= 1'b0;
      end else if (xres_in_valid && !xres_in_first && fill_q == 1'(record)) begin
        complete_q[record] <= 1'b1;
      end else if (update_taken && drain_q == 1'(record)) begin
        complete_q[record] <= 1'b0;
      end
    end
  end

  assign update_valid = complete_q[drain_q];

  // Ready only when nothing is held, which leaves room for two results
  // beyond those already started.
  assign held_next = held_q + 2'(xres_in_valid & xres_in_first) - 2'(update_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q  <= 1'b0;
      drain_q <= 1'b0;
      held_q  <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (xres_in_valid && !xres_in_first) begin
        fill_q <= ~fill_q;
      end
      if (update_taken) begin
        drain_q <= ~drain_q;
      end
      held_q  <= held_next;
      ready_q <= (held_next == 2'd0);
    end
  end

  assign xres_in_ready = ready_q;

  // merge
  logic                   out_valid_q;
  logic [RESULT_BITS-1:0] out_data_q;
  logic                   skid_valid_q;
  logic [RESULT_BITS-1:0] skid_data_q;
  logic                   prefer_update_q;
  logic                   open;
  logic                   merged_valid;
  logic [RESULT_BITS-1:0] merged;
  logic                   out_free;

  assign open = ~skid_valid_q;
  assign update_taken = open & update_valid & (prefer_update_q | ~search_valid);
  assign search_taken = open & search_valid & ~update_taken;
  assign merged_valid = update_taken | search_taken;
  assign merged = update_taken ? record_q[drain_q] : search_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_update_q <= 1'b0;
    end else if (open && update_valid && search_valid) begin
      prefer_update_q <= ~update_taken;
    end
  end

  // port register and skid buffer
  assign out_free = ~out_valid_q | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q | merged_valid;
      skid_valid_q <= 1'b0;
    end else if (merged_valid) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data_q <= skid_valid_q ? skid_data_q : merged;
    end
    if (open) begin
      skid_data_q <= merged;
    end
  end

  assign res_valid = out_valid_q & rst_async_n;
  assign res_data = out_data_q;

endmodule
