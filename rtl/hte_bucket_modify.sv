// Bucket modify stage. It applies the resolved outcome to the oldest
// buffered bucket: a search becomes a result for the result output, and an
// update reports its result to the owner unit and, when its bucket changed,
// loads the modified bucket into the broadcast output register, which sends
// the low and then the high half.
module hte_bucket_modify
  import hte_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // oldest complete bucket and its outcome
  input  logic                            head_valid,
  input  logic [BUCKET_BITS-1:0]          head_bucket,
  input  logic [CONTEXT_BITS-OP_BITS-1:0] head_context,
  input  logic [STATUS_BITS-1:0]          head_status,
  input  logic                            head_written,
  input  logic                            head_query_value,
  input  logic [SLOTS-1:0]                head_stored_value,
  input  logic [SLOTS-1:0]                head_clear,
  input  logic [SLOTS-1:0]                head_fill,
  input  logic [SLOTS-1:0]                head_set_value,
  output logic                            head_taken,

  // search result
  output logic                            search_valid,
  output logic [RESULT_BITS-1:0]          search_result,
  input  logic                            search_taken,

  // update finished
  output logic                            done_valid,
  output logic [ENTRY_BITS-1:0]           done_entry,
  output logic [RESULT_BITS-1:0]          done_result,
  output logic                            done_written,

  // broadcast output
  output logic                            bc_out_valid,
  output logic                            bc_out_first,
  output logic [INDEX_BITS-1:0]           bc_out_index,
  output logic [ENTRY_BITS-1:0]           bc_out_entry,
  output logic [HALF_BITS-1:0]            bc_out_data,
  input  logic                            bc_out_grant
);

  localparam logic [TAG_BITS-1:0] TAG_USED = 8'h01;

  // context fields
  logic [TAG_BITS-1:0]   tag;
  logic [VALUE_BITS-1:0] value;
  logic [KEY_BITS-1:0]   key;
  logic [INDEX_BITS-1:0] index;
  logic                  is_update;
  logic [ENTRY_BITS-1:0] entry;

  assign {tag, value, key, index, is_update, entry} = head_context;

  // result
  logic [VALUE_BITS-1:0]  result_value;
  logic [RESULT_BITS-1:0] result;

  always_comb begin
    result_value = value & {VALUE_BITS{head_query_value}};
    for (int slot = 0; slot < SLOTS; slot++) begin
      result_value |= head_bucket[slot*SLOT_BITS + KEY_BITS +: VALUE_BITS] & {VALUE_BITS{head_stored_value[slot]}};
    end
  end

  assign result = {head_status, tag, result_value, key};

  // modified bucket
  logic [BUCKET_BITS-1:0] new_bucket;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [TAG_BITS-1:0]   old_tag;
    logic [VALUE_BITS-1:0] old_value;
    logic [KEY_BITS-1:0]   old_key;

    assign {old_tag, old_value, old_key} = head_bucket[slot*SLOT_BITS +: SLOT_BITS];
    assign new_bucket[slot*SLOT_BITS +: SLOT_BITS] = {
      head_clear[slot] ? TAG_EMPTY          : head_fill[slot] ? TAG_USED : old_tag,
      head_clear[slot] ? {VALUE_BITS{1'b0}} : head_set_value[slot] ? value : old_value,
      head_clear[slot] ? {KEY_BITS{1'b0}}   : head_fill[slot] ? key : old_key
    };
  end

  // The crossbar grants a second beat in the cycle it is presented, so the
  // register is free for the next bucket whenever it holds no first beat.
  logic                  bc_valid_q;
  logic                  bc_first_q;
  logic [INDEX_BITS-1:0] bc_index_q;
  logic [ENTRY_BITS-1:0] bc_entry_q;
  logic [HALF_BITS-1:0]  bc_data_q;
  logic [HALF_BITS-1:0]  bc_high_q;
  logic                  bc_free;
  logic                  first_granted;
  logic                  update_taken;
  logic                  broadcast;

  assign bc_free = ~bc_first_q;
  assign first_granted = bc_first_q & bc_out_grant;
  assign update_taken = head_valid & is_update & (bc_free | ~head_written);
  assign broadcast = update_taken & head_written;
  assign search_valid = head_valid & ~is_update;
  assign search_result = result;
  assign head_taken = update_taken | search_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      bc_first_q <= 1'b0;
    end else if (broadcast) begin
      bc_valid_q <= 1'b1;
      bc_first_q <= 1'b1;
    end else if (bc_first_q) begin
      bc_first_q <= ~bc_out_grant;
    end else begin
      bc_valid_q <= 1'b0;
    end
  end

  // loads whenever free, so the wide enable does not wait for the outcome
  always_ff @(posedge clk) begin
    if (bc_free) begin
      bc_index_q <= index;
      bc_entry_q <= entry;
      bc_data_q  <= new_bucket[HALF_BITS-1:0];
      bc_high_q  <= new_bucket[BUCKET_BITS-1:HALF_BITS];
    end else if (first_granted) begin
      bc_data_q  <= bc_high_q;
    end
  end

  assign bc_out_valid = bc_valid_q;
  assign bc_out_first = bc_first_q;
  assign bc_out_index = bc_index_q;
  assign bc_out_entry = bc_entry_q;
  assign bc_out_data  = bc_data_q;

  // update result to the owner
  logic                   done_valid_q;
  logic [ENTRY_BITS-1:0]  done_entry_q;
  logic [RESULT_BITS-1:0] done_result_q;
  logic                   done_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= update_taken;
    end
  end

  always_ff @(posedge clk) begin
    done_entry_q   <= entry;
    done_result_q  <= result;
    done_written_q <= head_written;
  end

  assign done_valid   = done_valid_q;
  assign done_entry   = done_entry_q;
  assign done_result  = done_result_q;
  assign done_written = done_written_q;

`ifndef SYNTHESIS
  // Scan shift loads arbitrary data into the registers around the engine, so
  // these checks are off from the first edge of shift until the next reset,
  // and before the first one.
  logic checks_on = 1'b0;

  // A second beat not granted would be overwritten by the next bucket.
  always_ff @(posedge clk) begin
    if (hte_engine.scan_en) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on && bc_valid_q && !bc_first_q) begin
      second_beat_granted : assert (bc_out_grant);
    end
  end
`endif

endmodule
