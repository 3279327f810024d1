// Lookup engine partition: query in, hash, dispatch, owner update unit,
// slot compare, remote-update queue and result out. Every port is
// registered inside the engine.
module hte_engine
  import hte_pkg::*;
#(
  // Set from the first synthesis count: 4 comes nearest the planned size.
  parameter int REMOTE_DEPTH = 4
) (
  // clock, resets, phase
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_async_n,
  input  logic                      mem_phase,

  // scan, used only after chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out,

  // hash matrix writes
  input  logic                      cfg_valid,
  input  logic [5:0]                cfg_row,
  input  logic [INDEX_BITS-1:0]     cfg_data,

  // query stream
  input  logic                      qry_valid,
  input  logic [QUERY_BITS-1:0]     qry_data,
  output logic                      qry_ready,

  // result stream
  output logic                      res_valid,
  output logic [RESULT_BITS-1:0]    res_data,
  input  logic                      res_ready,

  // read port to the channel
  output logic                      rd_valid,
  output logic [CONTEXT_BITS-1:0]   rd_context,
  input  logic                      rd_ready,

  // response from the channel, two halves per bucket
  input  logic                      resp_valid,
  input  logic                      resp_first,
  input  logic [HALF_BITS-1:0]      resp_data,
  input  logic [CONTEXT_BITS-1:0]   resp_context,
  input  logic                      resp_error,
  output logic                      resp_ready,

  // replica write to the channel, two halves per bucket
  output logic                      wr_valid,
  output logic                      wr_first,
  output logic [INDEX_BITS-1:0]     wr_index,
  output logic [HALF_BITS-1:0]      wr_data,
  input  logic                      wr_ready,

  // write acknowledgement from the channel
  input  logic                      wack_valid,
  input  logic                      wack_error,

  // update request to the owner
  output logic                      xreq_out_valid,
  output logic                      xreq_out_first,
  output logic [1:0]                xreq_out_dest,
  output logic [XREQ_BEAT_BITS-1:0] xreq_out_data,
  input  logic                      xreq_out_grant,

  // update request from any origin
  input  logic                      xreq_in_valid,
  input  logic                      xreq_in_first,
  input  logic [1:0]                xreq_in_origin,
  input  logic [XREQ_BEAT_BITS-1:0] xreq_in_data,
  output logic                      xreq_in_ready,

  // update result to the origin
  output logic                      xres_out_valid,
  output logic                      xres_out_first,
  output logic [1:0]                xres_out_dest,
  output logic [XRES_BEAT_BITS-1:0] xres_out_data,
  input  logic                      xres_out_grant,

  // update result from an owner
  input  logic                      xres_in_valid,
  input  logic                      xres_in_first,
  input  logic [XRES_BEAT_BITS-1:0] xres_in_data,
  output logic                      xres_in_ready,

  // modified bucket to the broadcast bus
  output logic                      bc_out_valid,
  output logic                      bc_out_first,
  output logic [INDEX_BITS-1:0]     bc_out_index,
  output logic [ENTRY_BITS-1:0]     bc_out_entry,
  output logic [HALF_BITS-1:0]      bc_out_data,
  input  logic                      bc_out_grant,

  // bucket from the broadcast bus into the remote-update queue
  input  logic                      bc_in_valid,
  input  logic                      bc_in_first,
  input  logic [1:0]                bc_in_owner,
  input  logic [INDEX_BITS-1:0]     bc_in_index,
  input  logic [ENTRY_BITS-1:0]     bc_in_entry,
  input  logic [HALF_BITS-1:0]      bc_in_data,
  output logic                      bc_in_ready,

  // replica write acknowledgement to the owner
  output logic                      ack_out_valid,
  output logic [1:0]                ack_out_owner,
  output logic [ENTRY_BITS-1:0]     ack_out_entry,
  output logic                      ack_out_error,

  // acknowledgements from the four replicas, one lane each
  input  logic [ENGINES-1:0]        ack_in_valid,
  input  logic [ENGINES*ENTRY_BITS-1:0] ack_in_entry,
  input  logic [ENGINES-1:0]        ack_in_error
);

  assign scan_out = '0;

  // query input
  logic                    query_valid;
  logic [QUERY_BITS-1:0]   query;
  logic                    query_taken;

  hte_query_input u_query_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_async_n (rst_async_n),
    .qry_valid   (qry_valid),
    .qry_data    (qry_data),
    .qry_ready   (qry_ready),
    .out_valid   (query_valid),
    .out_query   (query),
    .out_taken   (query_taken)
  );

  // hash
  logic [INDEX_BITS-1:0]   index;

  hte_hash u_hash (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid),
    .cfg_row   (cfg_row),
    .cfg_data  (cfg_data),
    .key       (query[KEY_BITS-1:0]),
    .index     (index)
  );

  // dispatch
  logic                    update_push;
  logic [XREQ_BITS-1:0]    update_request;
  logic                    update_room;
  logic                    search_valid;
  logic [CONTEXT_BITS-1:0] search_context;
  logic                    search_taken;

  hte_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .query_valid    (query_valid),
    .query          (query),
    .index          (index),
    .query_taken    (query_taken),
    .update_push    (update_push),
    .update_request (update_request),
    .update_room    (update_room),
    .search_valid   (search_valid),
    .search_context (search_context),
    .search_taken   (search_taken)
  );

  // update queue to the crossbar
  hte_update_queue u_update_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (update_push),
    .request        (update_request),
    .room           (update_room),
    .xreq_out_valid (xreq_out_valid),
    .xreq_out_first (xreq_out_first),
    .xreq_out_dest  (xreq_out_dest),
    .xreq_out_data  (xreq_out_data),
    .xreq_out_grant (xreq_out_grant)
  );

  // owner update unit
  logic                    owner_read_valid;
  logic [CONTEXT_BITS-1:0] owner_read_context;
  logic                    owner_read_taken;
  logic                    done_valid;
  logic [ENTRY_BITS-1:0]   done_entry;
  logic [RESULT_BITS-1:0]  done_result;
  logic                    done_written;

  hte_owner u_owner (
    .clk                (clk),
    .rst_n              (rst_n),
    .xreq_in_valid      (xreq_in_valid),
    .xreq_in_first      (xreq_in_first),
    .xreq_in_origin     (xreq_in_origin),
    .xreq_in_data       (xreq_in_data),
    .xreq_in_ready      (xreq_in_ready),
    .rd_request_valid   (owner_read_valid),
    .rd_request_context (owner_read_context),
    .rd_request_taken   (owner_read_taken),
    .done_valid         (done_valid),
    .done_entry         (done_entry),
    .done_result        (done_result),
    .done_written       (done_written),
    .ack_in_valid       (ack_in_valid),
    .ack_in_entry       (ack_in_entry),
    .ack_in_error       (ack_in_error),
    .xres_out_valid     (xres_out_valid),
    .xres_out_first     (xres_out_first),
    .xres_out_dest      (xres_out_dest),
    .xres_out_data      (xres_out_data),
    .xres_out_grant     (xres_out_grant)
  );

  // read port
  logic                    response_done;

  hte_read_port u_read_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_phase      (mem_phase),
    .owner_valid    (owner_read_valid),
    .owner_context  (owner_read_context),
    .owner_taken    (owner_read_taken),
    .search_valid   (search_valid),
    .search_context (search_context),
    .search_taken   (search_taken),
    .response_done  (response_done),
    .rd_valid       (rd_valid),
    .rd_context     (rd_context),
    .rd_ready       (rd_ready)
  );

  // slot compare
  localparam int KEPT_BITS = CONTEXT_BITS - OP_BITS;
  localparam int OUTCOME_BITS = STATUS_BITS + 2 + 4 * SLOTS;

  logic                    beat_valid;
  logic                    beat_first;
  logic [HALF_BITS-1:0]    beat_data;
  logic [KEPT_BITS-1:0]    beat_context;
  logic [STATUS_BITS-1:0]  outcome_status;
  logic                    outcome_written;
  logic                    outcome_query_value;
  logic [SLOTS-1:0]        outcome_stored_value;
  logic [SLOTS-1:0]        outcome_clear;
  logic [SLOTS-1:0]        outcome_fill;
  logic [SLOTS-1:0]        outcome_set_value;

  hte_compare u_compare (
    .clk                  (clk),
    .rst_n                (rst_n),
    .resp_valid           (resp_valid),
    .resp_first           (resp_first),
    .resp_data            (resp_data),
    .resp_context         (resp_context),
    .resp_error           (resp_error),
    .response_done        (response_done),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_data            (beat_data),
    .beat_context         (beat_context),
    .outcome_status       (outcome_status),
    .outcome_written      (outcome_written),
    .outcome_query_value  (outcome_query_value),
    .outcome_stored_value (outcome_stored_value),
    .outcome_clear        (outcome_clear),
    .outcome_fill         (outcome_fill),
    .outcome_set_value    (outcome_set_value)
  );

  // response buffer
  logic                    head_valid;
  logic [BUCKET_BITS-1:0]  head_bucket;
  logic [KEPT_BITS-1:0]    head_context;
  logic [OUTCOME_BITS-1:0] head_outcome;
  logic                    head_taken;
  logic [STATUS_BITS-1:0]  head_status;
  logic                    head_written;
  logic                    head_query_value;
  logic [SLOTS-1:0]        head_stored_value;
  logic [SLOTS-1:0]        head_clear;
  logic [SLOTS-1:0]        head_fill;
  logic [SLOTS-1:0]        head_set_value;

  hte_response_buffer #(
    .OUTCOME_BITS (OUTCOME_BITS)
  ) u_response_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .resp_valid    (resp_valid),
    .resp_first    (resp_first),
    .resp_ready    (resp_ready),
    .write_valid   (beat_valid),
    .write_first   (beat_first),
    .write_data    (beat_data),
    .write_context (beat_context),
    .write_outcome ({outcome_status, outcome_written, outcome_query_value, outcome_stored_value,
                     outcome_clear, outcome_fill, outcome_set_value}),
    .head_valid    (head_valid),
    .head_bucket   (head_bucket),
    .head_context  (head_context),
    .head_outcome  (head_outcome),
    .head_taken    (head_taken)
  );

  assign {head_status, head_written, head_query_value, head_stored_value,
          head_clear, head_fill, head_set_value} = head_outcome;

  // bucket modify
  logic                    result_valid;
  logic [RESULT_BITS-1:0]  result;
  logic                    result_taken;

  hte_bucket_modify u_bucket_modify (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_bucket       (head_bucket),
    .head_context      (head_context),
    .head_status       (head_status),
    .head_written      (head_written),
    .head_query_value  (head_query_value),
    .head_stored_value (head_stored_value),
    .head_clear        (head_clear),
    .head_fill         (head_fill),
    .head_set_value    (head_set_value),
    .head_taken        (head_taken),
    .search_valid      (result_valid),
    .search_result     (result),
    .search_taken      (result_taken),
    .done_valid        (done_valid),
    .done_entry        (done_entry),
    .done_result       (done_result),
    .done_written      (done_written),
    .bc_out_valid      (bc_out_valid),
    .bc_out_first      (bc_out_first),
    .bc_out_index      (bc_out_index),
    .bc_out_entry      (bc_out_entry),
    .bc_out_data       (bc_out_data),
    .bc_out_grant      (bc_out_grant)
  );

  // result output
  hte_result_output u_result_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_async_n   (rst_async_n),
    .search_valid  (result_valid),
    .search_result (result),
    .search_taken  (result_taken),
    .xres_in_valid (xres_in_valid),
    .xres_in_first (xres_in_first),
    .xres_in_data  (xres_in_data),
    .xres_in_ready (xres_in_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

  // remote-update queue
  hte_remote_queue #(
    .DEPTH (REMOTE_DEPTH)
  ) u_remote_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_in_valid   (bc_in_valid),
    .bc_in_first   (bc_in_first),
    .bc_in_owner   (bc_in_owner),
    .bc_in_index   (bc_in_index),
    .bc_in_entry   (bc_in_entry),
    .bc_in_data    (bc_in_data),
    .bc_in_ready   (bc_in_ready),
    .wr_valid      (wr_valid),
    .wr_first      (wr_first),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .wack_valid    (wack_valid),
    .wack_error    (wack_error),
    .ack_out_valid (ack_out_valid),
    .ack_out_owner (ack_out_owner),
    .ack_out_entry (ack_out_entry),
    .ack_out_error (ack_out_error)
  );

endmodule
