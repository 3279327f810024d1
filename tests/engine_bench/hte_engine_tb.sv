// Testbench of hte_engine alone. The bench stands in for the crossbar, the
// channel, the register stage and the other three engines at the
// partition's ports, so it can time resets and write acknowledgements in
// ways the top never does. It checks every read, broadcast, replica write,
// acknowledgement and result against a model of the bucket operations.
module hte_engine_tb;
  import hte_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // own crossbar number
  localparam logic [1:0] OWNER = 2'd0;

  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 3000;
  localparam longint RUN_LIMIT = 20000;
  localparam int ALL_RESPONSES = 1 << 30;
  localparam logic [TAG_BITS-1:0] TAG_USED = 8'h01;

  typedef struct packed {
    logic [OP_BITS-1:0]    op;
    logic [TAG_BITS-1:0]   tag;
    logic [VALUE_BITS-1:0] value;
    logic [KEY_BITS-1:0]   key;
  } query_t;

  typedef struct packed {
    logic [STATUS_BITS-1:0] status;
    logic [TAG_BITS-1:0]    tag;
    logic [VALUE_BITS-1:0]  value;
    logic [KEY_BITS-1:0]    key;
  } result_t;

  typedef struct packed {
    logic [OP_BITS-1:0]    op;
    logic [INDEX_BITS-1:0] index;
    logic [TAG_BITS-1:0]   tag;
    logic [VALUE_BITS-1:0] value;
    logic [KEY_BITS-1:0]   key;
  } request_t;

  typedef struct packed {
    logic [OP_BITS-1:0]    op;
    logic [TAG_BITS-1:0]   tag;
    logic [VALUE_BITS-1:0] value;
    logic [KEY_BITS-1:0]   key;
    logic [INDEX_BITS-1:0] index;
    logic                  update;
    logic [ENTRY_BITS-1:0] entry;
  } read_context_t;

  typedef struct packed {
    logic [STATUS_BITS-1:0] status;
    logic [VALUE_BITS-1:0]  value;
    logic                   written;
    logic [BUCKET_BITS-1:0] bucket;
  } outcome_t;

  typedef struct packed {
    logic [1:0] origin;
    request_t   request;
  } message_t;

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] bits;
    longint                  cycle;
  } read_t;

  typedef struct packed {
    logic [INDEX_BITS-1:0]  index;
    logic [ENTRY_BITS-1:0]  entry;
    logic [BUCKET_BITS-1:0] bucket;
    longint                 due;
  } write_t;

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    longint                due;
  } lane_ack_t;

  typedef struct {
    request_t           request;
    logic [1:0]         origin;
    bit                 read_seen;
    logic [ENTRY_BITS-1:0] entry;
    bit                 answered;
    outcome_t           outcome;
    bit                 broadcast;
    logic [ENGINES-1:0] acked;
    longint             last_ack_cycle;
    bit                 shown;
    longint             shown_cycle;
    bit                 finished;
  } update_t;

  typedef struct {
    query_t   query;
    bit       read_seen;
    bit       answered;
    outcome_t outcome;
  } search_t;

  // clock, resets, phase
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          rst_async_n = 1'b0;
  logic                          mem_phase = 1'b0;

  // scan, held off
  logic                          scan_en = 1'b0;
  logic [3:0]                    scan_in = '0;
  logic [3:0]                    scan_out;

  // hash matrix writes
  logic                          cfg_valid = 1'b0;
  logic [5:0]                    cfg_row = '0;
  logic [INDEX_BITS-1:0]         cfg_data = '0;

  // query and result streams
  logic                          qry_valid = 1'b0;
  logic [QUERY_BITS-1:0]         qry_data = '0;
  logic                          qry_ready;
  logic                          res_valid;
  logic [RESULT_BITS-1:0]        res_data;
  logic                          res_ready = 1'b0;

  // channel
  logic                          rd_valid;
  logic [CONTEXT_BITS-1:0]       rd_context;
  logic                          rd_ready = 1'b0;
  logic                          resp_valid = 1'b0;
  logic                          resp_first = 1'b0;
  logic [HALF_BITS-1:0]          resp_data = '0;
  logic [CONTEXT_BITS-1:0]       resp_context = '0;
  logic                          resp_error = 1'b0;
  logic                          resp_ready;
  logic                          wr_valid;
  logic                          wr_first;
  logic [INDEX_BITS-1:0]         wr_index;
  logic [HALF_BITS-1:0]          wr_data;
  logic                          wr_ready = 1'b0;
  logic                          wack_valid = 1'b0;
  logic                          wack_error = 1'b0;

  // crossbar
  logic                          xreq_out_valid;
  logic                          xreq_out_first;
  logic [1:0]                    xreq_out_dest;
  logic [XREQ_BEAT_BITS-1:0]     xreq_out_data;
  logic                          xreq_out_grant = 1'b0;
  logic                          xreq_in_valid = 1'b0;
  logic                          xreq_in_first = 1'b0;
  logic [1:0]                    xreq_in_origin = '0;
  logic [XREQ_BEAT_BITS-1:0]     xreq_in_data = '0;
  logic                          xreq_in_ready;
  logic                          xres_out_valid;
  logic                          xres_out_first;
  logic [1:0]                    xres_out_dest;
  logic [XRES_BEAT_BITS-1:0]     xres_out_data;
  logic                          xres_out_grant = 1'b0;
  logic                          xres_in_valid = 1'b0;
  logic                          xres_in_first = 1'b0;
  logic [XRES_BEAT_BITS-1:0]     xres_in_data = '0;
  logic                          xres_in_ready;

  // broadcast bus and acknowledgements
  logic                          bc_out_valid;
  logic                          bc_out_first;
  logic [INDEX_BITS-1:0]         bc_out_index;
  logic [ENTRY_BITS-1:0]         bc_out_entry;
  logic [HALF_BITS-1:0]          bc_out_data;
  logic                          bc_out_grant = 1'b0;
  logic                          bc_in_valid = 1'b0;
  logic                          bc_in_first = 1'b0;
  logic [1:0]                    bc_in_owner = '0;
  logic [INDEX_BITS-1:0]         bc_in_index = '0;
  logic [ENTRY_BITS-1:0]         bc_in_entry = '0;
  logic [HALF_BITS-1:0]          bc_in_data = '0;
  logic                          bc_in_ready;
  logic                          ack_out_valid;
  logic [1:0]                    ack_out_owner;
  logic [ENTRY_BITS-1:0]         ack_out_entry;
  logic                          ack_out_error;
  logic [ENGINES-1:0]            ack_in_valid = '0;
  logic [ENGINES*ENTRY_BITS-1:0] ack_in_entry = '0;
  logic [ENGINES-1:0]            ack_in_error = '0;

  hte_engine dut (.*);

  // ------------------------------------------------------------------
  // Run state and verdict

  real    period_ns = 0.888889;
  string  test_name = "all";
  int     seed = 1;
  longint cycle = 0;
  int     failures = 0;
  string  first_failure = "";
  longint stop_cycle = -1;

  function automatic void fail(input string reason);
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("cycle %0d: %s", cycle, reason);
    end
    if (failures <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, reason);
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_failure, failures);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Reference model

  // The hash takes MATRIX[k] = k + 1, the rows that the bench writes.

  function automatic logic [INDEX_BITS-1:0] hash_index(input logic [KEY_BITS-1:0] key);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int k = 0; k < KEY_BITS; k++) begin
      if (key[k]) begin
        index ^= INDEX_BITS'(k + 1);
      end
    end
    return index;
  endfunction

  function automatic outcome_t apply(input logic [OP_BITS-1:0] op, input logic [VALUE_BITS-1:0] value,
                                     input logic [KEY_BITS-1:0] key, input logic [BUCKET_BITS-1:0] bucket);
    outcome_t             outcome;
    logic [SLOT_BITS-1:0] slot;
    int                   hit;
    int                   empty;

    // lowest match and empty slot
    hit = -1;
    empty = -1;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      slot = bucket[s*SLOT_BITS +: SLOT_BITS];
      if (slot[SLOT_BITS-1 -: TAG_BITS] == TAG_EMPTY) begin
        empty = s;
      end else if (slot[KEY_BITS-1:0] == key) begin
        hit = s;
      end
    end

    outcome.status = STATUS_ERROR;
    outcome.value = '0;
    outcome.written = 1'b0;
    outcome.bucket = bucket;
    case (op)
      OP_SEARCH: begin
        outcome.status = (hit >= 0) ? STATUS_OK : STATUS_MISS;
        if (hit >= 0) begin
          outcome.value = bucket[hit*SLOT_BITS + KEY_BITS +: VALUE_BITS];
        end
      end
      OP_INSERT: begin
        if (hit >= 0) begin
          outcome.status = STATUS_OK;
          outcome.value = value;
          if (bucket[hit*SLOT_BITS + KEY_BITS +: VALUE_BITS] != value) begin
            outcome.bucket[hit*SLOT_BITS + KEY_BITS +: VALUE_BITS] = value;
            outcome.written = 1'b1;
          end
        end else if (empty >= 0) begin
          outcome.status = STATUS_OK;
          outcome.value = value;
          outcome.bucket[empty*SLOT_BITS +: SLOT_BITS] = {TAG_USED, value, key};
          outcome.written = 1'b1;
        end else begin
          outcome.status = STATUS_FULL;
        end
      end
      OP_DELETE: begin
        if (hit >= 0) begin
          outcome.status = STATUS_OK;
          outcome.value = bucket[hit*SLOT_BITS + KEY_BITS +: VALUE_BITS];
          outcome.bucket[hit*SLOT_BITS +: SLOT_BITS] = '0;
          outcome.written = 1'b1;
        end else begin
          outcome.status = STATUS_MISS;
        end
      end
      default: ;
    endcase
    return outcome;
  endfunction

  // ------------------------------------------------------------------
  // Model state

  // own replica
  logic [BUCKET_BITS-1:0] store [logic [INDEX_BITS-1:0]];

  // Reading a missing element makes Verilator add one, so look it up first.
  function automatic logic [BUCKET_BITS-1:0] stored(input logic [INDEX_BITS-1:0] index);
    if (store.exists(index)) begin
      return store[index];
    end
    return '0;
  endfunction

  // host
  query_t              query_queue [$];
  search_t             searches [logic [TAG_BITS-1:0]];
  logic [TAG_BITS-1:0] next_tag = '0;
  logic [KEY_BITS-1:0] preload_keys [$];
  int                  res_ready_percent = 100;
  int                  searches_checked = 0;
  int                  cfg_rows [$];

  // channel reads and responses
  read_t                   reads [$];
  longint                  read_latency = 12;
  int                      responses_allowed = ALL_RESPONSES;
  int                      responses_sent = 0;
  bit                      response_second = 1'b0;
  logic [BUCKET_BITS-1:0]  response_bucket;
  logic [CONTEXT_BITS-1:0] response_context;
  int                      read_drain = 2;

  // channel writes
  bit                    write_second = 1'b0;
  logic [HALF_BITS-1:0]  write_low;
  logic [INDEX_BITS-1:0] write_index;
  logic                  wr_ready_before = 1'b0;
  write_t                delivered [$];
  write_t                written [$];
  logic [ENTRY_BITS-1:0] acks_expected [$];
  longint                wack_latency = 6;

  // crossbar and acknowledgement lanes
  message_t              xreq_queue [$];
  bit                    xreq_second = 1'b0;
  message_t              xreq_sending;
  longint                origin_last [ENGINES] = '{default: -8};
  update_t               updates [logic [TAG_BITS-1:0]];
  logic [TAG_BITS-1:0]   entry_tag [ENTRIES];
  bit                    entry_busy [ENTRIES] = '{default: 1'b0};
  bit                    bc_second = 1'b0;
  logic [HALF_BITS-1:0]  bc_low;
  logic [INDEX_BITS-1:0] bc_index;
  logic [ENTRY_BITS-1:0] bc_entry;
  bit                    xres_second = 1'b0;
  logic [XRES_BEAT_BITS-1:0] xres_high;
  logic [1:0]            xres_dest;
  lane_ack_t             lane_queue [ENGINES][$];
  longint                lane_latency [ENGINES] = '{0, 5, 8, 3};
  logic [ENTRIES-1:0]    lane_held [ENGINES] = '{default: '0};
  int                    updates_checked = 0;

  // rst_n at recent edges
  logic rst_n_last = 1'b1;
  logic rst_n_before = 1'b1;
  bit   reset_seen = 1'b0;
  int   reset_cycles_checked = 0;
  int   releases_checked = 0;

  // inputs for the next cycle
  logic                          mem_phase_next;
  logic                          rd_ready_next;
  logic                          wr_ready_next;
  logic                          resp_valid_next;
  logic                          resp_first_next;
  logic [HALF_BITS-1:0]          resp_data_next;
  logic [CONTEXT_BITS-1:0]       resp_context_next;
  logic                          wack_valid_next;
  logic                          xreq_in_valid_next;
  logic                          xreq_in_first_next;
  logic [1:0]                    xreq_in_origin_next;
  logic [XREQ_BEAT_BITS-1:0]     xreq_in_data_next;
  logic                          xres_out_grant_next;
  logic                          bc_out_grant_next;
  logic                          bc_in_valid_next;
  logic                          bc_in_first_next;
  logic [INDEX_BITS-1:0]         bc_in_index_next;
  logic [ENTRY_BITS-1:0]         bc_in_entry_next;
  logic [HALF_BITS-1:0]          bc_in_data_next;
  logic [ENGINES-1:0]            ack_in_valid_next;
  logic [ENGINES*ENTRY_BITS-1:0] ack_in_entry_next;
  logic                          qry_valid_next;
  logic [QUERY_BITS-1:0]         qry_data_next;
  logic                          res_ready_next;
  logic                          cfg_valid_next;
  logic [5:0]                    cfg_row_next;
  logic [INDEX_BITS-1:0]         cfg_data_next;

  // ------------------------------------------------------------------
  // Edge checks

  function automatic void check_reset();
    if (!rst_async_n && (qry_ready || res_valid)) begin
      fail("qry_ready or res_valid at 1 while rst_async_n is 0");
    end
    if (!reset_seen) begin
      return;
    end
    if (!rst_n_last) begin
      reset_cycles_checked++;
      if (resp_ready !== 1'b0) begin
        fail($sformatf("resp_ready is %b in a cycle that follows an edge with rst_n at 0", resp_ready));
      end
      if (xreq_in_ready || xres_in_ready || bc_in_ready) begin
        fail("a crossbar ready is 1 in a cycle that follows an edge with rst_n at 0");
      end
      if (rd_valid || wr_valid || bc_out_valid || xres_out_valid || xreq_out_valid || ack_out_valid) begin
        fail("a valid is 1 in a cycle that follows an edge with rst_n at 0");
      end
    end else if (!rst_n_before) begin
      releases_checked++;
      if (resp_ready !== 1'b1) begin
        fail($sformatf("resp_ready is %b in the first cycle after the reset ends", resp_ready));
      end
    end
  endfunction

  function automatic void note_read(input read_context_t read);
    logic [TAG_BITS-1:0] tag;

    tag = read.tag;
    if (read.update) begin
      if (!updates.exists(tag)) begin
        fail($sformatf("owner read of tag %02h, which no update has", tag));
        return;
      end
      if (updates[tag].read_seen) begin
        fail($sformatf("second read of update tag %02h", tag));
      end
      if (read.op != updates[tag].request.op || read.index != updates[tag].request.index
          || read.value != updates[tag].request.value || read.key != updates[tag].request.key) begin
        fail($sformatf("read context of update tag %02h differs from its request", tag));
      end
      if (entry_busy[read.entry]) begin
        fail($sformatf("update tag %02h read from entry %0d, which still holds tag %02h", tag, read.entry,
                       entry_tag[read.entry]));
      end
      updates[tag].read_seen = 1'b1;
      updates[tag].entry = read.entry;
      entry_busy[read.entry] = 1'b1;
      entry_tag[read.entry] = tag;
    end else begin
      if (!searches.exists(tag)) begin
        fail($sformatf("search read of tag %02h, which no open query has", tag));
        return;
      end
      if (searches[tag].read_seen) begin
        fail($sformatf("second read of search tag %02h", tag));
      end
      if (read.op != searches[tag].query.op || read.value != searches[tag].query.value
          || read.key != searches[tag].query.key || read.index != hash_index(read.key) || read.entry != '0) begin
        fail($sformatf("read context of search tag %02h differs from its query", tag));
      end
      searches[tag].read_seen = 1'b1;
    end
  endfunction

  // expected outcome of a read
  function automatic void answer(input read_context_t read, input logic [BUCKET_BITS-1:0] bucket);
    if (read.update && updates.exists(read.tag)) begin
      updates[read.tag].outcome = apply(read.op, read.value, read.key, bucket);
      updates[read.tag].answered = 1'b1;
    end else if (!read.update && searches.exists(read.tag)) begin
      searches[read.tag].outcome = apply(read.op, read.value, read.key, bucket);
      searches[read.tag].answered = 1'b1;
    end
  endfunction

  function automatic void watch_reads();
    if (!rd_valid) begin
      return;
    end
    if (!mem_phase) begin
      fail("rd_valid in a cycle that does not end on a clk_mem edge");
    end
    if (!rd_ready) begin
      fail("rd_valid although rd_ready was 0 when the read was loaded");
    end
    reads.push_back('{bits: rd_context, cycle: cycle});
    note_read(read_context_t'(rd_context));
  endfunction

  function automatic void watch_writes();
    write_t write;

    if (wr_valid && wr_first) begin
      if (write_second) begin
        fail("replica write first beat where its second beat was due");
      end
      if (!wr_ready_before) begin
        fail("replica write first beat although wr_ready was 0 in the cycle before");
      end
      write_second = 1'b1;
      write_low = wr_data;
      write_index = wr_index;
    end else if (wr_valid) begin
      if (!write_second) begin
        fail("replica write second beat without its first");
      end else if (wr_index != write_index) begin
        fail("wr_index changed between the two beats of a write");
      end else if (delivered.size() == 0) begin
        fail($sformatf("replica write of index %06h with no broadcast delivered", wr_index));
      end else begin
        write = delivered.pop_front();
        if (write.index != wr_index || write.bucket != {wr_data, write_low}) begin
          fail($sformatf("replica write of index %06h differs from the broadcast of index %06h", wr_index,
                         write.index));
        end
        write.due = cycle + wack_latency;
        written.push_back(write);
      end
      write_second = 1'b0;
    end else if (write_second) begin
      fail("replica write second beat missing");
      write_second = 1'b0;
    end
  endfunction

  function automatic void watch_own_acks();
    logic [ENTRY_BITS-1:0] entry;

    if (!ack_out_valid) begin
      return;
    end
    if (acks_expected.size() == 0) begin
      fail("ack_out_valid with no write acknowledged");
      return;
    end
    entry = acks_expected.pop_front();
    if (ack_out_owner != OWNER || ack_out_entry != entry || ack_out_error) begin
      fail($sformatf("ack_out owner %0d entry %0d error %b, expected owner %0d entry %0d", ack_out_owner,
                     ack_out_entry, ack_out_error, OWNER, entry));
    end
    lane_queue[OWNER].push_back('{entry: ack_out_entry, due: cycle + lane_latency[OWNER]});
  endfunction

  function automatic void watch_lanes();
    logic [ENTRY_BITS-1:0] entry;
    logic [TAG_BITS-1:0]   tag;

    for (int r = 0; r < ENGINES; r++) begin
      if (ack_in_valid[r]) begin
        entry = ack_in_entry[r*ENTRY_BITS +: ENTRY_BITS];
        tag = entry_tag[entry];
        if (!entry_busy[entry]) begin
          fail($sformatf("lane %0d acknowledges entry %0d, which holds no update", r, entry));
        end else if (!updates[tag].broadcast) begin
          fail($sformatf("lane %0d acknowledges entry %0d before its broadcast", r, entry));
        end else if (updates[tag].acked[r]) begin
          fail($sformatf("lane %0d acknowledges entry %0d twice", r, entry));
        end else begin
          updates[tag].acked[r] = 1'b1;
          updates[tag].last_ack_cycle = cycle;
        end
      end
    end
  endfunction

  function automatic void check_broadcast(input logic [INDEX_BITS-1:0] index, input logic [ENTRY_BITS-1:0] entry,
                                          input logic [BUCKET_BITS-1:0] bucket);
    logic [TAG_BITS-1:0] tag;

    tag = entry_tag[entry];
    if (!entry_busy[entry]) begin
      fail($sformatf("broadcast from entry %0d, which holds no update", entry));
      return;
    end
    if (!updates[tag].answered || !updates[tag].outcome.written) begin
      fail($sformatf("broadcast from entry %0d, whose update tag %02h writes nothing", entry, tag));
    end else if (updates[tag].broadcast) begin
      fail($sformatf("second broadcast of update tag %02h", tag));
    end else if (index != updates[tag].request.index || bucket != updates[tag].outcome.bucket) begin
      fail($sformatf("broadcast of update tag %02h carries index %06h and the wrong bucket", tag, index));
    end
    updates[tag].broadcast = 1'b1;

    // The bus register delays the queues by a cycle.
    delivered.push_back('{index: index, entry: entry, bucket: bucket, due: 0});
    for (int r = 1; r < ENGINES; r++) begin
      lane_queue[r].push_back('{entry: entry, due: cycle + 1 + lane_latency[r]});
    end
  endfunction

  function automatic void watch_broadcast();
    if (!(bc_out_valid && bc_out_grant)) begin
      if (bc_second) begin
        fail("broadcast second beat missing after its first was granted");
        bc_second = 1'b0;
      end
      return;
    end
    if (bc_out_first) begin
      bc_second = 1'b1;
      bc_low = bc_out_data;
      bc_index = bc_out_index;
      bc_entry = bc_out_entry;
    end else if (!bc_second) begin
      fail("broadcast second beat without its first");
    end else begin
      bc_second = 1'b0;
      if (bc_out_index != bc_index || bc_out_entry != bc_entry) begin
        fail("broadcast index or entry changed between its beats");
      end
      check_broadcast(bc_index, bc_entry, {bc_out_data, bc_low});
    end
  endfunction

  function automatic void check_result(input result_t result, input logic [1:0] dest);
    logic [TAG_BITS-1:0] tag;
    result_t             expected;

    tag = result.tag;
    if (!updates.exists(tag)) begin
      fail($sformatf("update result with tag %02h, which no update has", tag));
      return;
    end
    expected = {updates[tag].outcome.status, tag, updates[tag].outcome.value, updates[tag].request.key};
    if (updates[tag].finished) begin
      fail($sformatf("second result of update tag %02h", tag));
    end else if (dest != updates[tag].origin) begin
      fail($sformatf("result of update tag %02h sent to engine %0d, its origin is %0d", tag, dest,
                     updates[tag].origin));
    end else if (result != expected) begin
      fail($sformatf("result of update tag %02h is %h, expected %h", tag, result, expected));
    end
    updates[tag].finished = 1'b1;
    updates_checked++;
  endfunction

  function automatic void watch_results();
    logic [TAG_BITS-1:0] tag;

    // An update that wrote may show its result only after all four replicas
    // have acknowledged the write.
    if (xres_out_valid && xres_out_first) begin
      tag = xres_out_data[XRES_BEAT_BITS-STATUS_BITS-1 -: TAG_BITS];
      if (!updates.exists(tag)) begin
        fail($sformatf("xres_out offers tag %02h, which no update has", tag));
      end else if (!updates[tag].shown) begin
        updates[tag].shown = 1'b1;
        updates[tag].shown_cycle = cycle;
        if (!updates[tag].answered) begin
          fail($sformatf("result of update tag %02h offered before its read returned", tag));
        end else if (updates[tag].outcome.written && updates[tag].acked != '1) begin
          fail($sformatf("result of update tag %02h (entry %0d) offered on xres_out before lanes %04b acknowledged its write",
                         tag, updates[tag].entry, ~updates[tag].acked));
        end
      end
    end

    if (!(xres_out_valid && xres_out_grant)) begin
      if (xres_second) begin
        fail("update result second beat missing after its first was granted");
        xres_second = 1'b0;
      end
      return;
    end
    if (xres_out_first) begin
      xres_second = 1'b1;
      xres_high = xres_out_data;
      xres_dest = xres_out_dest;
      tag = xres_out_data[XRES_BEAT_BITS-STATUS_BITS-1 -: TAG_BITS];
      if (updates.exists(tag)) begin
        entry_busy[updates[tag].entry] = 1'b0;
      end
    end else if (!xres_second) begin
      fail("update result second beat without its first");
    end else begin
      xres_second = 1'b0;
      check_result({xres_high, xres_out_data}, xres_dest);
    end
  endfunction

  function automatic void watch_host();
    query_t  query;
    result_t result;
    result_t expected;

    if (qry_valid && qry_ready) begin
      query = query_queue.pop_front();
      if (searches.exists(query.tag)) begin
        fail($sformatf("bench offered tag %02h while a query with it is open", query.tag));
      end
      searches[query.tag].query = query;
      searches[query.tag].read_seen = 1'b0;
      searches[query.tag].answered = 1'b0;
    end

    if (res_valid && res_ready) begin
      result = res_data;
      if (!searches.exists(result.tag)) begin
        fail($sformatf("result with tag %02h, which no open query has", result.tag));
      end else if (!searches[result.tag].answered) begin
        fail($sformatf("result of tag %02h before its read returned", result.tag));
        searches.delete(result.tag);
      end else begin
        expected = {searches[result.tag].outcome.status, result.tag, searches[result.tag].outcome.value,
                    searches[result.tag].query.key};
        if (result != expected) begin
          fail($sformatf("result of search tag %02h is %h, expected %h", result.tag, result, expected));
        end
        searches.delete(result.tag);
        searches_checked++;
      end
    end

    if (xreq_out_valid) begin
      fail("xreq_out_valid although no update was offered on qry");
    end
  endfunction

  // nothing left in flight
  function automatic bit quiet();
    bit lanes_empty;

    lanes_empty = 1'b1;
    for (int r = 0; r < ENGINES; r++) begin
      lanes_empty &= lane_queue[r].size() == 0;
    end
    foreach (updates[tag]) begin
      if (!updates[tag].finished) begin
        return 1'b0;
      end
    end
    return query_queue.size() == 0 && searches.size() == 0 && xreq_queue.size() == 0 && cfg_rows.size() == 0
        && reads.size() == 0 && !response_second && delivered.size() == 0 && written.size() == 0
        && acks_expected.size() == 0 && lanes_empty && !xreq_second
        && !rd_valid && !wr_valid && !bc_out_valid && !xres_out_valid && !res_valid && !ack_out_valid
        && !resp_valid && ack_in_valid == '0;
  endfunction

  // The channel, crossbar and host are reset with the engine.
  function automatic void clear_model();
    query_queue.delete();
    searches.delete();
    xreq_queue.delete();
    reads.delete();
    delivered.delete();
    written.delete();
    acks_expected.delete();
    for (int r = 0; r < ENGINES; r++) begin
      lane_queue[r].delete();
    end
    foreach (entry_busy[e]) begin
      entry_busy[e] = 1'b0;
    end
    response_second = 1'b0;
    write_second = 1'b0;
    xreq_second = 1'b0;
    bc_second = 1'b0;
    xres_second = 1'b0;
  endfunction

  // next crossbar grant
  function automatic bit next_grant(input bit granted, input bit valid, input bit first, input bit ready);
    if (granted && valid && first) begin
      return 1'b1;
    end
    if (granted) begin
      return 1'b0;
    end
    return valid && first && ready;
  endfunction

  // ------------------------------------------------------------------
  // Inputs for the next cycle

  function automatic void plan();
    read_t            read;
    read_context_t    fields;
    write_t           write;
    lane_ack_t        lane_ack;
    request_t         request;
    logic [1:0]       origin;
    int               row;

    mem_phase_next = !mem_phase;

    // rd_ready is a clk_mem register, so it moves only after a cycle that
    // ends on a clk_mem edge. It stays 0 for a while after a core reset, as
    // while the channel drains stale beats.
    rd_ready_next = rd_ready;
    if (mem_phase) begin
      if (!rst_n) begin
        read_drain = 2;
        rd_ready_next = 1'b0;
      end else if (read_drain > 0) begin
        read_drain--;
        rd_ready_next = 1'b0;
      end else begin
        rd_ready_next = 1'b1;
      end
    end
    wr_ready_next = rst_n;

    // response beats
    resp_valid_next = 1'b0;
    resp_first_next = 1'b0;
    resp_data_next = '0;
    resp_context_next = '0;
    if (response_second) begin
      resp_valid_next = 1'b1;
      resp_data_next = response_bucket[BUCKET_BITS-1:HALF_BITS];
      resp_context_next = response_context;
      response_second = 1'b0;
    end else if (rst_n && reads.size() > 0 && reads[0].cycle + read_latency <= cycle && resp_ready
                 && responses_sent < responses_allowed) begin
      read = reads.pop_front();
      fields = read_context_t'(read.bits);
      response_bucket = stored(fields.index);
      response_context = read.bits;
      answer(fields, response_bucket);
      resp_valid_next = 1'b1;
      resp_first_next = 1'b1;
      resp_data_next = response_bucket[HALF_BITS-1:0];
      resp_context_next = response_context;
      response_second = 1'b1;
      responses_sent++;
    end

    // A write reaches the replica with its acknowledgement.
    wack_valid_next = 1'b0;
    if (rst_n && written.size() > 0 && written[0].due <= cycle) begin
      write = written.pop_front();
      store[write.index] = write.bucket;
      acks_expected.push_back(write.entry);
      wack_valid_next = 1'b1;
    end

    // Acknowledgement lanes, the own one included. A held entry lets the
    // acknowledgements queued behind it pass.
    ack_in_valid_next = '0;
    ack_in_entry_next = '0;
    for (int r = 0; r < ENGINES; r++) begin
      for (int i = 0; i < lane_queue[r].size(); i++) begin
        lane_ack = lane_queue[r][i];
        if (lane_ack.due > cycle) begin
          break;
        end
        if (!lane_held[r][lane_ack.entry]) begin
          lane_queue[r].delete(i);
          ack_in_valid_next[r] = 1'b1;
          ack_in_entry_next[r*ENTRY_BITS +: ENTRY_BITS] = lane_ack.entry;
          break;
        end
      end
    end

    // The other engines' queues are always ready for a broadcast.
    bc_out_grant_next = rst_n && next_grant(bc_out_grant, bc_out_valid, bc_out_first, bc_in_ready);
    bc_in_valid_next = rst_n && bc_out_valid && bc_out_grant;
    bc_in_first_next = bc_in_valid_next && bc_out_first;
    bc_in_index_next = bc_in_valid_next ? bc_out_index : '0;
    bc_in_entry_next = bc_in_valid_next ? bc_out_entry : '0;
    bc_in_data_next = bc_in_valid_next ? bc_out_data : '0;

    // update result grant
    xres_out_grant_next = rst_n && next_grant(xres_out_grant, xres_out_valid, xres_out_first, 1'b1);

    // Update requests, first beat only after xreq_in_ready. One origin
    // shows its next request no earlier than three cycles after its last.
    xreq_in_valid_next = 1'b0;
    xreq_in_first_next = 1'b0;
    xreq_in_origin_next = '0;
    xreq_in_data_next = '0;
    if (xreq_second) begin
      request = xreq_sending.request;
      xreq_in_valid_next = 1'b1;
      xreq_in_origin_next = xreq_sending.origin;
      xreq_in_data_next = {1'b0, request[XREQ_BITS-XREQ_BEAT_BITS-1:0]};
      xreq_second = 1'b0;
    end else if (rst_n && xreq_queue.size() > 0 && xreq_in_ready) begin
      origin = xreq_queue[0].origin;
      if (cycle - origin_last[origin] >= 3) begin
        xreq_sending = xreq_queue.pop_front();
        request = xreq_sending.request;
        xreq_in_valid_next = 1'b1;
        xreq_in_first_next = 1'b1;
        xreq_in_origin_next = origin;
        xreq_in_data_next = request[XREQ_BITS-1 -: XREQ_BEAT_BITS];
        xreq_second = 1'b1;
        origin_last[origin] = cycle;
      end
    end

    // host
    qry_valid_next = query_queue.size() > 0;
    qry_data_next = qry_valid_next ? query_queue[0] : '0;
    res_ready_next = $urandom_range(99) < res_ready_percent;

    // matrix rows
    cfg_valid_next = 1'b0;
    cfg_row_next = '0;
    cfg_data_next = '0;
    if (rst_n && cfg_rows.size() > 0) begin
      row = cfg_rows.pop_front();
      cfg_valid_next = 1'b1;
      cfg_row_next = 6'(row);
      cfg_data_next = INDEX_BITS'(row + 1);
    end
  endfunction

  task automatic drive();
    mem_phase = mem_phase_next;
    rd_ready = rd_ready_next;
    wr_ready = wr_ready_next;
    resp_valid = resp_valid_next;
    resp_first = resp_first_next;
    resp_data = resp_data_next;
    resp_context = resp_context_next;
    wack_valid = wack_valid_next;
    xreq_in_valid = xreq_in_valid_next;
    xreq_in_first = xreq_in_first_next;
    xreq_in_origin = xreq_in_origin_next;
    xreq_in_data = xreq_in_data_next;
    xres_out_grant = xres_out_grant_next;
    bc_out_grant = bc_out_grant_next;
    bc_in_valid = bc_in_valid_next;
    bc_in_first = bc_in_first_next;
    bc_in_owner = OWNER;
    bc_in_index = bc_in_index_next;
    bc_in_entry = bc_in_entry_next;
    bc_in_data = bc_in_data_next;
    ack_in_valid = ack_in_valid_next;
    ack_in_entry = ack_in_entry_next;
    qry_valid = qry_valid_next;
    qry_data = qry_data_next;
    res_ready = res_ready_next;
    cfg_valid = cfg_valid_next;
    cfg_row = cfg_row_next;
    cfg_data = cfg_data_next;
  endtask

  // ------------------------------------------------------------------
  // Clock and cycle loop

  // Inputs change a quarter period after an edge. The delays follow
  // +period_ns, so they are unknown when Verilator builds.
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    check_reset();
    rst_n_before = rst_n_last;
    rst_n_last = rst_n;
    if (!rst_n) begin
      reset_seen = 1'b1;
      clear_model();
    end else begin
      watch_reads();
      watch_writes();
      watch_own_acks();
      watch_lanes();
      watch_broadcast();
      watch_results();
      watch_host();
    end
    wr_ready_before = wr_ready;
    if (cycle == RUN_LIMIT) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, RUN_LIMIT));
    end
    if (failures > 0 && stop_cycle < 0) begin
      stop_cycle = cycle + 8;
    end
    if (cycle == stop_cycle) begin
      finish_run();
    end
    plan();
    #(period_ns / 4.0);
    drive();
  end
  /* verilator lint_on ZERODLY */

  // ------------------------------------------------------------------
  // Test steps

  task automatic step(inout int waited, input string what);
    waited++;
    if (waited > WAIT_LIMIT) begin
      fail($sformatf("timed out waiting for %s", what));
      finish_run();
    end
    @(negedge clk);
  endtask

  // rst_n rises two edges after rst_async_n, as behind the top's synchronizer.
  task automatic core_reset(input int cycles);
    rst_async_n = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_async_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_quiet(input string what);
    int waited = 0;
    int still = 0;

    while (still < 4) begin
      step(waited, what);
      still = quiet() ? still + 1 : 0;
    end
  endtask

  task automatic load_matrix();
    for (int row = 0; row < KEY_BITS; row++) begin
      cfg_rows.push_back(row);
    end
    wait_quiet("the matrix rows");
  endtask

  function automatic void preload_table(input int count);
    logic [KEY_BITS-1:0]    key;
    logic [INDEX_BITS-1:0]  index;
    logic [BUCKET_BITS-1:0] bucket;
    logic [VALUE_BITS-1:0]  value;
    int                     slot;

    for (int i = 0; i < count; i++) begin
      key = {$urandom, $urandom};
      value = VALUE_BITS'({$urandom, $urandom});
      index = hash_index(key);
      slot = $urandom_range(SLOTS - 1);
      bucket = stored(index);
      bucket[slot*SLOT_BITS +: SLOT_BITS] = {(i % 3 == 0) ? 8'hA5 : TAG_USED, value, key};
      store[index] = bucket;
      preload_keys.push_back(key);
    end
  endfunction

  // searches and reserved ops
  function automatic void offer_searches(input int count);
    query_t query;

    for (int i = 0; i < count; i++) begin
      query.op = ($urandom_range(7) == 0) ? OP_BITS'($urandom_range(7, 3)) : OP_SEARCH;
      query.tag = next_tag;
      query.value = VALUE_BITS'({$urandom, $urandom});
      query.key = ($urandom_range(1) == 1) ? preload_keys[$urandom_range(preload_keys.size() - 1)] : {$urandom, $urandom};
      query_queue.push_back(query);
      next_tag++;
    end
  endfunction

  function automatic void send_update(input logic [TAG_BITS-1:0] tag, input logic [OP_BITS-1:0] op,
                                      input logic [INDEX_BITS-1:0] index, input logic [KEY_BITS-1:0] key,
                                      input logic [VALUE_BITS-1:0] value, input logic [1:0] origin);
    message_t message;

    message.origin = origin;
    message.request = '{op: op, index: index, tag: tag, value: value, key: key};
    updates[tag].request = message.request;
    updates[tag].origin = origin;
    updates[tag].read_seen = 1'b0;
    updates[tag].answered = 1'b0;
    updates[tag].broadcast = 1'b0;
    updates[tag].acked = '0;
    updates[tag].shown = 1'b0;
    updates[tag].finished = 1'b0;
    xreq_queue.push_back(message);
  endfunction

  function automatic void expect_update(input logic [TAG_BITS-1:0] tag, input logic [STATUS_BITS-1:0] status,
                                        input logic [VALUE_BITS-1:0] value, input bit written);
    if (!updates[tag].finished) begin
      fail($sformatf("update tag %02h has no result", tag));
    end else if (updates[tag].outcome.status != status || updates[tag].outcome.value != value
                 || updates[tag].outcome.written != written) begin
      fail($sformatf("update tag %02h ended with status %0d value %h written %b, expected %0d %h %b", tag,
                     updates[tag].outcome.status, updates[tag].outcome.value, updates[tag].outcome.written,
                     status, value, written));
    end
  endfunction

  task automatic wait_update(input logic [TAG_BITS-1:0] tag, input bit result);
    int waited = 0;

    while (!(result ? updates[tag].finished : updates[tag].read_seen)) begin
      step(waited, $sformatf("the %s of update tag %02h", result ? "result" : "read", tag));
    end
  endtask

  // ------------------------------------------------------------------
  // resp_ready through core resets

  task automatic test_reset_ready();
    int waited;
    int low;
    int start;

    // power-up reset
    core_reset(RESET_CYCLES);
    load_matrix();
    preload_table(24);

    // idle reset
    res_ready_percent = 100;
    offer_searches(32);
    wait_quiet("searches before the idle reset");
    core_reset(RESET_CYCLES);

    // reset with a full buffer
    res_ready_percent = 0;
    offer_searches(16);
    waited = 0;
    low = 0;
    while (low < 4) begin
      step(waited, "the response buffer to fill");
      low = resp_ready ? 0 : low + 1;
    end
    core_reset(12);

    // reset during a response
    res_ready_percent = 100;
    offer_searches(24);
    start = responses_sent;
    waited = 0;
    while (!(resp_valid && resp_first && responses_sent >= start + 6)) begin
      step(waited, "a response in flight");
    end
    core_reset(RESET_CYCLES);

    // traffic after the resets
    res_ready_percent = 60;
    offer_searches(48);
    wait_quiet("searches after the resets");
    if (releases_checked != 4) begin
      fail($sformatf("%0d reset releases checked, 4 expected", releases_checked));
    end
    $display("reset_ready: resp_ready 0 in %0d reset cycles and 1 after %0d releases, %0d searches checked",
             reset_cycles_checked, releases_checked, searches_checked);
  endtask

  // ------------------------------------------------------------------
  // Acknowledgement order at the owner

  task automatic test_ack_order();
    localparam logic [INDEX_BITS-1:0] INDEX1 = 24'h00_0104;
    localparam logic [INDEX_BITS-1:0] INDEX2 = 24'h00_0208;
    localparam logic [INDEX_BITS-1:0] INDEX3 = 24'h00_030C;
    localparam logic [KEY_BITS-1:0]   KEY1 = 64'h0123_4567_89AB_CDEF;
    localparam logic [KEY_BITS-1:0]   KEY2 = 64'hFEDC_BA98_7654_3210;
    localparam logic [KEY_BITS-1:0]   KEY3 = 64'h8000_0000_0000_0001;
    localparam logic [VALUE_BITS-1:0] VALUE2 = 56'hC3_5A96_0F1E_2D3C;
    localparam logic [VALUE_BITS-1:0] VALUE3 = 56'h9F_0000_FFFF_0001;
    localparam logic [VALUE_BITS-1:0] VALUE5 = 56'hA5_A5A5_5A5A_5A5A;
    localparam logic [VALUE_BITS-1:0] VALUE7 = 56'h80_0000_0000_0007;
    logic [ENTRY_BITS-1:0] even;
    int                    waited;

    core_reset(RESET_CYCLES);
    responses_allowed = responses_sent;

    // The DELETE misses and writes nothing, so its entry is free again
    // while the INSERT still waits for its bucket. The next update then
    // takes that entry, the lower number, behind the INSERT in age order.
    send_update(8'h11, OP_DELETE, INDEX1, KEY1, '0, 2'd1);
    send_update(8'h22, OP_INSERT, INDEX2, KEY2, VALUE2, 2'd2);
    wait_update(8'h11, 1'b0);
    wait_update(8'h22, 1'b0);
    responses_allowed = responses_sent + 1;
    wait_update(8'h11, 1'b1);
    send_update(8'h33, OP_INSERT, INDEX3, KEY3, VALUE3, 2'd3);
    wait_update(8'h33, 1'b0);
    even = updates[8'h33].entry;
    if (even[0] || updates[8'h22].entry != even + 1'b1) begin
      fail($sformatf("entries %0d and %0d in flight, an even entry and the one above it expected",
                     updates[8'h33].entry, updates[8'h22].entry));
      finish_run();
    end

    // Lane 3 acknowledges entry e + 1 at once and holds entry e until long
    // after lanes 0 to 2 have acknowledged it. An acknowledgement counted
    // for the wrong entry would release entry e in that time.
    lane_held[3][even] = 1'b1;
    responses_allowed = responses_sent + 2;
    waited = 0;
    while (updates[8'h33].acked[2:0] != 3'b111) begin
      step(waited, "lanes 0 to 2 to acknowledge the even entry");
    end
    if (!updates[8'h22].acked[3] || updates[8'h33].acked[3]) begin
      fail("lane 3 did not acknowledge the odd entry alone first");
    end
    repeat (24) @(negedge clk);
    lane_held[3][even] = 1'b0;
    wait_update(8'h22, 1'b1);
    wait_update(8'h33, 1'b1);
    expect_update(8'h11, STATUS_MISS, '0, 1'b0);
    expect_update(8'h22, STATUS_OK, VALUE2, 1'b1);
    expect_update(8'h33, STATUS_OK, VALUE3, 1'b1);
    $display("ack_order: entry %0d released after lane 3's late acknowledgement, result offered %0d cycles after it",
             even, updates[8'h33].shown_cycle - updates[8'h33].last_ack_cycle);

    // later updates, one chained
    responses_allowed = ALL_RESPONSES;
    send_update(8'h44, OP_DELETE, INDEX3, KEY3, '0, 2'd1);
    send_update(8'h55, OP_INSERT, INDEX2, KEY2, VALUE5, 2'd2);
    send_update(8'h66, OP_INSERT, INDEX2, KEY2, VALUE5, 2'd3);
    send_update(8'h77, OP_INSERT, INDEX1, KEY1, VALUE7, 2'd1);
    wait_quiet("the later updates");
    expect_update(8'h44, STATUS_OK, VALUE3, 1'b1);
    expect_update(8'h55, STATUS_OK, VALUE5, 1'b1);
    expect_update(8'h66, STATUS_OK, VALUE5, 1'b0);
    expect_update(8'h77, STATUS_OK, VALUE7, 1'b1);
    if (stored(INDEX1) != BUCKET_BITS'({TAG_USED, VALUE7, KEY1}) || stored(INDEX2) != BUCKET_BITS'({TAG_USED, VALUE5, KEY2})
        || stored(INDEX3) != '0) begin
      fail("replica differs from the expected buckets after the updates");
    end
    if (!xreq_in_ready) begin
      fail("xreq_in_ready at 0 with every entry free");
    end
    $display("ack_order: %0d update results checked", updates_checked);
  endtask

  // ------------------------------------------------------------------
  // Acknowledgement order over all entries

  // A round fills all sixteen entries with writes and then releases them in
  // pairs. The lane under test acknowledges entry e + 1 of each pair first
  // and entry e only ACK_GAP cycles after the other three lanes have. An
  // acknowledgement of e + 1 counted for e then shows as e's result on
  // xres_out within that gap, and one counted for neither entry leaves its
  // result waiting until the step times out.
  task automatic ack_round(input int lane);
    localparam int ACK_GAP = 24;
    logic [TAG_BITS-1:0]   tags [ENTRIES];
    logic [INDEX_BITS-1:0] indexes [ENTRIES];
    logic [KEY_BITS-1:0]   keys [ENTRIES];
    logic [VALUE_BITS-1:0] values [ENTRIES];
    logic [ENGINES-1:0]    others;
    logic [TAG_BITS-1:0]   even_tag;
    logic [TAG_BITS-1:0]   odd_tag;
    longint                offered;
    longint                offered_min;
    longint                offered_max;
    bit                    queued;
    int                    waited;

    others = ~(ENGINES'(1) << lane);
    foreach (lane_held[r]) begin
      lane_held[r] = '1;
    end

    // sixteen inserts into empty buckets
    for (int n = 0; n < ENTRIES; n++) begin
      tags[n] = TAG_BITS'(128 + lane * ENTRIES + n);
      indexes[n] = INDEX_BITS'(32'h10_0000 + lane * 32'h1000 + n * 32'h10);
      keys[n] = {$urandom, $urandom};
      values[n] = VALUE_BITS'({$urandom, $urandom});
      send_update(tags[n], OP_INSERT, indexes[n], keys[n], values[n], 2'(1 + n % 3));
    end

    // every write waiting on every lane
    waited = 0;
    queued = 1'b0;
    while (!queued) begin
      step(waited, "sixteen writes queued on every lane");
      queued = 1'b1;
      for (int r = 0; r < ENGINES; r++) begin
        queued &= lane_queue[r].size() == ENTRIES;
      end
    end
    if (xreq_in_ready) begin
      fail("xreq_in_ready at 1 with every entry in flight");
    end

    // pairs in entry order
    offered_min = RUN_LIMIT;
    offered_max = 0;
    for (int e = 0; e < ENTRIES; e += 2) begin
      even_tag = entry_tag[e];
      odd_tag = entry_tag[e + 1];

      // entry e on the other lanes
      for (int r = 0; r < ENGINES; r++) begin
        lane_held[r][e] = r == lane;
      end
      waited = 0;
      while ((updates[even_tag].acked & others) != others) begin
        step(waited, $sformatf("lanes %04b to acknowledge entry %0d", others, e));
      end

      // entry e + 1 on the lane alone
      lane_held[lane][e + 1] = 1'b0;
      waited = 0;
      while (!updates[odd_tag].acked[lane]) begin
        step(waited, $sformatf("lane %0d to acknowledge entry %0d", lane, e + 1));
      end
      repeat (ACK_GAP) @(negedge clk);

      // entry e on the lane, then e + 1 on the others
      lane_held[lane][e] = 1'b0;
      wait_update(even_tag, 1'b1);
      offered = updates[even_tag].shown_cycle - updates[even_tag].last_ack_cycle;
      offered_min = (offered < offered_min) ? offered : offered_min;
      offered_max = (offered > offered_max) ? offered : offered_max;
      foreach (lane_held[r]) begin
        lane_held[r][e + 1] = 1'b0;
      end
      wait_update(odd_tag, 1'b1);
    end

    // results and replica
    wait_quiet($sformatf("the writes of lane %0d's round", lane));
    for (int n = 0; n < ENTRIES; n++) begin
      expect_update(tags[n], STATUS_OK, values[n], 1'b1);
      if (stored(indexes[n]) != BUCKET_BITS'({TAG_USED, values[n], keys[n]})) begin
        fail($sformatf("replica bucket %06h differs from the insert of update tag %02h", indexes[n], tags[n]));
      end
    end
    $display("ack_order_all: lane %0d late on entries 0 to 14, results offered %0d to %0d cycles after it",
             lane, offered_min, offered_max);
  endtask

  task automatic test_ack_order_all();
    core_reset(RESET_CYCLES);
    for (int lane = ENGINES - 1; lane >= 0; lane--) begin
      ack_round(lane);
    end
    $display("ack_order_all: %0d update results checked", updates_checked);
  endtask

  // ------------------------------------------------------------------
  // Test selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "reset_ready": test_reset_ready();
      "ack_order": test_ack_order();
      "ack_order_all": test_ack_order_all();
      "all": begin
        test_reset_ready();
        test_ack_order();
        test_ack_order_all();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
