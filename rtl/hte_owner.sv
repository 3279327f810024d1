// Owner update unit: in-flight table, owner reads, write acknowledgements
// and update results.
// Each request is registered beat by beat on arrival and takes an entry in
// the cycle after its first beat, where hte_inflight_table orders it behind
// any live update of the same bucket. The entry offered to the read port and
// the next result to send are chosen oldest first one cycle ahead, so both
// leave through a one-hot multiplexer from registers.
module hte_owner
  import hte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // update requests from the crossbar
  input  logic                      xreq_in_valid,
  input  logic                      xreq_in_first,
  input  logic [1:0]                xreq_in_origin,
  input  logic [XREQ_BEAT_BITS-1:0] xreq_in_data,
  output logic                      xreq_in_ready,

  // bucket reads
  output logic                      rd_request_valid,
  output logic [CONTEXT_BITS-1:0]   rd_request_context,
  input  logic                      rd_request_taken,

  // updates finished by the compare stage
  input  logic                      done_valid,
  input  logic [ENTRY_BITS-1:0]     done_entry,
  // Only status and value are taken, because the entry holds the key and tag.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RESULT_BITS-1:0]    done_result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      done_written,

  // write acknowledgements, one lane for each replica
  input  logic [ENGINES-1:0]        ack_in_valid,
  input  logic [ENGINES*ENTRY_BITS-1:0] ack_in_entry,
  input  logic [ENGINES-1:0]        ack_in_error,

  // update results to the origin
  output logic                      xres_out_valid,
  output logic                      xres_out_first,
  output logic [1:0]                xres_out_dest,
  output logic [XRES_BEAT_BITS-1:0] xres_out_data,
  input  logic                      xres_out_grant
);

  // field positions in the two request beats
  localparam int LOW_VALUE_BITS = XREQ_BEAT_BITS - 1 - KEY_BITS;       // 13
  localparam int HIGH_VALUE_BITS = VALUE_BITS - LOW_VALUE_BITS;       // 43
  localparam int TAG_LSB = HIGH_VALUE_BITS;
  localparam int INDEX_LSB = TAG_LSB + TAG_BITS;
  localparam int OP_LSB = INDEX_LSB + INDEX_BITS;
  localparam int SECOND_BITS = LOW_VALUE_BITS + KEY_BITS;             // 77

  // input register
  logic                      in_valid_q;
  logic                      in_first_q;
  logic [1:0]                in_origin_q;
  logic [XREQ_BEAT_BITS-1:0] in_data_q;
  logic                      in_ready_q;

  // acknowledgement register
  logic [ENGINES-1:0]        ack_valid_q;
  logic [ENGINES*ENTRY_BITS-1:0] ack_entry_q;
  logic [ENGINES-1:0]        ack_error_q;

  // request and result fields of each entry
  logic [OP_BITS-1:0]        op_q [ENTRIES];
  logic [TAG_BITS-1:0]       tag_q [ENTRIES];
  logic [VALUE_BITS-1:0]     value_q [ENTRIES];
  logic [KEY_BITS-1:0]       key_q [ENTRIES];
  logic [1:0]                origin_q [ENTRIES];
  logic [STATUS_BITS-1:0]    status_q [ENTRIES];

  // entry whose second beat is in the input register
  logic [ENTRIES-1:0]        second_q;

  // read offered to the read port
  logic                      read_valid_q;
  logic [ENTRIES-1:0]        read_select_q;
  logic                      read_bypass_q;

  // result output register and the next result to send
  logic                      out_valid_q;
  logic                      out_first_q;
  logic [1:0]                out_dest_q;
  logic [XRES_BEAT_BITS-1:0] out_data_q;
  logic [ENTRIES-1:0]        result_select_q;

  logic                      alloc_valid;
  logic [ENTRIES-1:0]        alloc;
  logic                      alloc_ready;
  logic [ENTRIES-1:0]        done;
  logic [ENTRIES-1:0]        read_pending;
  logic [ENTRIES-1:0]        read_kept;
  logic [ENTRIES-1:0]        read_oldest;
  logic [ENTRIES-1:0]        read_taken;
  logic [ENTRIES-1:0]        result_pending;
  logic [ENTRIES-1:0]        result_oldest;
  logic [ENTRIES-1:0]        write_error;
  logic [ENTRIES-1:0]        sending;
  logic [ENTRIES-1:0]        send_start;
  logic                      send_granted;
  logic                      out_free;
  logic [ENTRIES*INDEX_BITS-1:0] index;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= xreq_in_valid;
    end
    in_first_q <= xreq_in_first;
    in_origin_q <= xreq_in_origin;
    in_data_q <= xreq_in_data;
  end

  assign alloc_valid = in_valid_q && in_first_q;

  // acknowledgement register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= '0;
    end else begin
      ack_valid_q <= ack_in_valid;
    end
    ack_entry_q <= ack_in_entry;
    ack_error_q <= ack_in_error;
  end

  // Free entries are counted in registers so that ready does not wait for
  // the crossbar's grant. An entry freed by a grant counts a cycle later.
  logic [ENTRY_BITS:0] free_count_q;
  logic                freed_q;
  logic [ENTRY_BITS:0] free_count_next;

  assign free_count_next = free_count_q + (ENTRY_BITS+1)'(freed_q) - (ENTRY_BITS+1)'(alloc_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= (ENTRY_BITS+1)'(ENTRIES);
      freed_q <= 1'b0;
    end else begin
      free_count_q <= free_count_next;
      freed_q <= send_granted;
    end
  end

  // The input register counts as one place, so ready needs one free entry
  // beyond a request whose first beat arrives now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else if (xreq_in_valid && xreq_in_first) begin
      in_ready_q <= |free_count_next[ENTRY_BITS:1];
    end else begin
      in_ready_q <= free_count_next != '0;
    end
  end

  assign xreq_in_ready = in_ready_q;

  // completion decode
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      done[e] = done_valid && (done_entry == ENTRY_BITS'(e));
    end
  end

  hte_inflight_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_index       (in_data_q[INDEX_LSB +: INDEX_BITS]),
    .alloc             (alloc),
    .alloc_ready       (alloc_ready),
    .read_pending      (read_pending),
    .read_taken        (read_taken),
    .done_valid        (done_valid),
    .done_entry        (done_entry),
    .done_written      (done_written),
    .ack_valid         (ack_valid_q),
    .ack_entry         (ack_entry_q),
    .ack_error         (ack_error_q),
    .result_pending    (result_pending),
    .write_error       (write_error),
    .send_start        (send_start),
    .sending           (sending),
    .send_granted      (send_granted),
    .index             (index)
  );

  hte_owner_age u_age (
    .clk            (clk),
    .alloc          (alloc),
    .read_request   (read_kept),
    .read_oldest    (read_oldest),
    .result_request (result_pending),
    .result_oldest  (result_oldest)
  );

  // entry fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= '0;
    end else begin
      second_q <= alloc;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc[e]) begin
        op_q[e] <= in_data_q[OP_LSB +: OP_BITS];
        tag_q[e] <= in_data_q[TAG_LSB +: TAG_BITS];
        value_q[e][VALUE_BITS-1 -: HIGH_VALUE_BITS] <= in_data_q[HIGH_VALUE_BITS-1:0];
        origin_q[e] <= in_origin_q;
      end
      if (second_q[e]) begin
        value_q[e][LOW_VALUE_BITS-1:0] <= in_data_q[SECOND_BITS-1 -: LOW_VALUE_BITS];
        key_q[e] <= in_data_q[KEY_BITS-1:0];
      end
      if (done[e]) begin
        status_q[e] <= done_result[RESULT_BITS-1 -: STATUS_BITS];
        value_q[e] <= done_result[KEY_BITS +: VALUE_BITS];
      end
    end
  end

  // Read offered next cycle, the oldest entry still pending or else the one
  // allocated now. The new entry may be chained, which only the valid bit
  // needs to know. An entry woken now is offered from the cycle after next.
  assign read_taken = rd_request_taken ? read_select_q : '0;
  assign read_kept = read_pending & ~read_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_select_q <= '0;
      read_bypass_q <= 1'b0;
    end else begin
      read_valid_q <= (|read_kept) || alloc_ready;
      read_select_q <= (|read_kept) ? read_oldest : alloc;
      read_bypass_q <= !(|read_kept);
    end
  end

  // read context
  logic [ENTRY_BITS-1:0]  read_number;
  logic [OP_BITS-1:0]     read_op;
  logic [TAG_BITS-1:0]    read_tag;
  logic [VALUE_BITS-1:0]  read_value;
  logic [KEY_BITS-1:0]    read_key;
  logic [INDEX_BITS-1:0]  read_index;
  logic [SECOND_BITS-1:0] read_second;

  always_comb begin
    read_op = '0;
    read_tag = '0;
    read_value = '0;
    read_key = '0;
    read_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_op = read_op | ({OP_BITS{read_select_q[e]}} & op_q[e]);
      read_tag = read_tag | ({TAG_BITS{read_select_q[e]}} & tag_q[e]);
      read_value = read_value | ({VALUE_BITS{read_select_q[e]}} & value_q[e]);
      read_key = read_key | ({KEY_BITS{read_select_q[e]}} & key_q[e]);
      read_index = read_index | ({INDEX_BITS{read_select_q[e]}} & index[e*INDEX_BITS +: INDEX_BITS]);
    end
  end

  hte_owner_encode u_read_number (
    .onehot (read_select_q),
    .number (read_number)
  );

  // A new entry is offered while its second beat is still in the input
  // register, so its key and low value bits come from there.
  assign read_second = read_bypass_q ? in_data_q[SECOND_BITS-1:0] : {read_value[LOW_VALUE_BITS-1:0], read_key};

  assign rd_request_valid = read_valid_q;
  assign rd_request_context = {
    read_op,
    read_tag,
    read_value[VALUE_BITS-1 -: HIGH_VALUE_BITS],
    read_second,
    read_index,
    1'b1,
    read_number
  };

  // Results are chosen a cycle ahead from the queued ones. The output
  // register never loads a first beat in two cycles running, so the choice
  // is still queued when it is used.
  assign send_granted = out_valid_q && out_first_q && xres_out_grant;
  assign out_free = !out_valid_q || (xres_out_grant && !out_first_q);
  assign send_start = out_free ? result_select_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_select_q <= '0;
    end else begin
      result_select_q <= result_oldest;
    end
  end

  // result beats
  logic                   first_error;
  logic [STATUS_BITS-1:0] first_status;
  logic [TAG_BITS-1:0]    first_tag;
  logic [VALUE_BITS-1:1]  first_value;
  logic [1:0]             first_dest;
  logic                   second_error;
  logic                   second_value;
  logic [KEY_BITS-1:0]    second_key;

  always_comb begin
    first_status = '0;
    first_tag = '0;
    first_value = '0;
    first_dest = '0;
    second_value = 1'b0;
    second_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_status = first_status | ({STATUS_BITS{result_select_q[e]}} & status_q[e]);
      first_tag = first_tag | ({TAG_BITS{result_select_q[e]}} & tag_q[e]);
      first_value = first_value | ({(VALUE_BITS-1){result_select_q[e]}} & value_q[e][VALUE_BITS-1:1]);
      first_dest = first_dest | ({2{result_select_q[e]}} & origin_q[e]);
      second_value = second_value | (sending[e] & value_q[e][0]);
      second_key = second_key | ({KEY_BITS{sending[e]}} & key_q[e]);
    end
  end

  // a write error turns the result into ERROR with value 0
  assign first_error = |(result_select_q & write_error);
  assign second_error = |(sending & write_error);

  // The grant only enables the load, because it comes late from the top.
  logic out_load;

  assign out_load = !out_valid_q || xres_out_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
    end else if (out_load) begin
      if (out_valid_q && out_first_q) begin
        out_first_q <= 1'b0;
      end else begin
        out_valid_q <= |result_select_q;
        out_first_q <= |result_select_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (out_valid_q && out_first_q) begin
        out_data_q <= {second_value && !second_error, second_key};
      end else begin
        out_data_q <= {first_error ? STATUS_ERROR : first_status, first_tag, first_error ? '0 : first_value};
      end
    end
    if (out_free) begin
      out_dest_q <= first_dest;
    end
  end

  assign xres_out_valid = out_valid_q;
  assign xres_out_first = out_first_q;
  assign xres_out_dest = out_dest_q;
  assign xres_out_data = out_data_q;

`ifndef SYNTHESIS
  // Scan shift loads arbitrary data into the registers around the engine, so
  // these checks are off from the first edge of shift until the next reset,
  // and before the first one.
  logic checks_on = 1'b0;

  // protocol checks
  always_ff @(posedge clk) begin
    if (hte_engine.scan_en) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      assert (!(|second_q) || (in_valid_q && !in_first_q));
      assert (!rd_request_taken || rd_request_valid);
    end
  end
`endif

endmodule
