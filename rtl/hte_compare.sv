// Slot compare. Each response beat is registered at the port and its two
// slots are compared with the query key and value in that register, so the
// four slots of a bucket are compared over its two beats. With the second
// beat the outcome is resolved, lowest slot first: the result status, which
// slot value the result carries, and how each slot of an update's bucket
// changes. The beats and the outcome go on into the response buffer.
module hte_compare
  import hte_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // response link from the channel
  input  logic                           resp_valid,
  input  logic                           resp_first,
  input  logic [HALF_BITS-1:0]           resp_data,
  input  logic [CONTEXT_BITS-1:0]        resp_context,
  input  logic                           resp_error,

  // one pulse for each bucket received
  output logic                           response_done,

  // registered beat
  output logic                           beat_valid,
  output logic                           beat_first,
  output logic [HALF_BITS-1:0]           beat_data,
  output logic [CONTEXT_BITS-OP_BITS-1:0] beat_context,

  // outcome, with the second beat
  output logic [STATUS_BITS-1:0]         outcome_status,
  output logic                           outcome_written,
  output logic                           outcome_query_value,
  output logic [SLOTS-1:0]               outcome_stored_value,
  output logic [SLOTS-1:0]               outcome_clear,
  output logic [SLOTS-1:0]               outcome_fill,
  output logic [SLOTS-1:0]               outcome_set_value
);

  localparam int HALF_SLOTS = SLOTS / 2;

  // port register
  logic                    valid_q;
  logic                    first_q;
  logic [HALF_BITS-1:0]    data_q;
  logic [CONTEXT_BITS-1:0] context_q;
  logic                    error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_q   <= resp_first;
    data_q    <= resp_data;
    context_q <= resp_context;
    error_q   <= resp_error;
  end

  assign beat_valid = valid_q;
  assign beat_first = first_q;
  assign beat_data = data_q;
  assign response_done = valid_q & ~first_q;

  // context fields
  logic [OP_BITS-1:0]    op;
  logic [VALUE_BITS-1:0] value;
  logic [KEY_BITS-1:0]   key;
  logic                  is_update;

  assign op = context_q[CONTEXT_BITS-1 -: OP_BITS];
  assign beat_context = context_q[CONTEXT_BITS-OP_BITS-1:0];
  assign value = context_q[CONTEXT_BITS-OP_BITS-TAG_BITS-1 -: VALUE_BITS];
  assign key = context_q[CONTEXT_BITS-OP_BITS-TAG_BITS-VALUE_BITS-1 -: KEY_BITS];
  assign is_update = context_q[ENTRY_BITS];

  // flags of the two slots in this beat
  logic [HALF_SLOTS-1:0] beat_match;
  logic [HALF_SLOTS-1:0] beat_empty;
  logic [HALF_SLOTS-1:0] beat_same;

  for (genvar slot = 0; slot < HALF_SLOTS; slot++) begin : g_flag
    logic [SLOT_BITS-1:0] content;
    assign content = data_q[slot*SLOT_BITS +: SLOT_BITS];
    assign beat_empty[slot] = (content[SLOT_BITS-1 -: TAG_BITS] == TAG_EMPTY);
    assign beat_match[slot] = ~beat_empty[slot] & (content[KEY_BITS-1:0] == key);
    assign beat_same[slot] = (content[KEY_BITS +: VALUE_BITS] == value);
  end

  // flags of the low half, kept for the second beat
  logic [HALF_SLOTS-1:0] low_match_q;
  logic [HALF_SLOTS-1:0] low_empty_q;
  logic [HALF_SLOTS-1:0] low_same_q;

  always_ff @(posedge clk) begin
    if (valid_q && first_q) begin
      low_match_q <= beat_match;
      low_empty_q <= beat_empty;
      low_same_q  <= beat_same;
    end
  end

  // lowest matching and lowest empty slot
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] empty;
  logic [SLOTS-1:0] same;
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] free;
  logic             found;
  logic             space;
  logic             unchanged;

  assign match = {beat_match, low_match_q};
  assign empty = {beat_empty, low_empty_q};
  assign same = {beat_same, low_same_q};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit[slot]  = match[slot] & ~|(match & ((SLOTS'(1) << slot) - SLOTS'(1)));
      free[slot] = empty[slot] & ~|(empty & ((SLOTS'(1) << slot) - SLOTS'(1)));
    end
  end

  assign found = |match;
  assign space = |empty;
  assign unchanged = |(hit & same);

  // outcome
  logic search_ok;
  logic failed;
  logic insert_hit;
  logic insert_new;
  logic insert_full;
  logic delete_hit;
  logic [STATUS_BITS-1:0] search_status;
  logic [STATUS_BITS-1:0] update_status;

  assign search_ok = ~error_q & (op == OP_SEARCH) & found;
  assign search_status = (error_q | (op != OP_SEARCH)) ? STATUS_ERROR
                       : found                          ? STATUS_OK
                       :                                  STATUS_MISS;

  assign failed      = error_q | ~((op == OP_INSERT) | (op == OP_DELETE));
  assign insert_hit  = ~failed & (op == OP_INSERT) & found;
  assign insert_new  = ~failed & (op == OP_INSERT) & ~found & space;
  assign insert_full = ~failed & (op == OP_INSERT) & ~found & ~space;
  assign delete_hit  = ~failed & (op == OP_DELETE) & found;

  assign update_status = failed                                 ? STATUS_ERROR
                       : (insert_hit | insert_new | delete_hit) ? STATUS_OK
                       : insert_full                            ? STATUS_FULL
                       :                                          STATUS_MISS;

  assign outcome_status = is_update ? update_status : search_status;
  assign outcome_written = is_update & ((insert_hit & ~unchanged) | insert_new | delete_hit);
  assign outcome_query_value = is_update & (insert_hit | insert_new);
  assign outcome_stored_value = hit & {SLOTS{is_update ? delete_hit : search_ok}};
  assign outcome_clear = hit & {SLOTS{is_update & delete_hit}};
  assign outcome_fill = free & {SLOTS{is_update & insert_new}};
  assign outcome_set_value = (hit & {SLOTS{is_update & insert_hit}}) | outcome_fill;

endmodule
