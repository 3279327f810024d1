// Testbench types, reference functions, replicas and scoreboard of hte_top
package hte_tb_pkg;

  typedef logic [511:0] bucket_t;

  localparam logic [2:0] OP_SEARCH = 3'd0;
  localparam logic [2:0] OP_INSERT = 3'd1;
  localparam logic [2:0] OP_DELETE = 3'd2;

  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_MISS  = 2'd1;
  localparam logic [1:0] ST_FULL  = 2'd2;
  localparam logic [1:0] ST_ERROR = 2'd3;

  localparam int HASH_SETS    = 4;
  localparam int HASH_KEYS    = 32;
  localparam int BUCKET_CASES = 256;

  // delay from a clock edge to the testbench's new inputs
  real drive_delay_ns = 0.2;

  // clk_mem cycles from a read or write request to its answer (300 ns)
  int memory_latency_cycles = 169;

  typedef struct {
    logic [2:0]  op;
    logic [55:0] value;
    logic [63:0] key;
  } request_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [55:0] value;
    bucket_t     bucket;
    logic        written;
  } outcome_t;

  function automatic logic is_update(logic [2:0] op);
    return op == OP_INSERT || op == OP_DELETE;
  endfunction

  function automatic logic [23:0] h3_index(logic [63:0] key, logic [23:0] matrix [64]);
    logic [23:0] index;
    index = '0;
    for (int bit_number = 0; bit_number < 64; bit_number++)
      if (key[bit_number])
        index ^= matrix[bit_number];
    return index;
  endfunction

  function automatic logic [127:0] make_slot(logic [7:0] tag, logic [55:0] value, logic [63:0] key);
    return {tag, value, key};
  endfunction

  function automatic logic [127:0] slot_of(bucket_t bucket, int number);
    return bucket[128*number +: 128];
  endfunction

  // one operation on one bucket
  function automatic outcome_t bucket_apply(logic [2:0] op, logic [55:0] value, logic [63:0] key, bucket_t bucket);
    outcome_t outcome;
    int match;
    int empty;
    logic [127:0] slot;

    match = -1;
    empty = -1;
    for (int number = 3; number >= 0; number--) begin
      slot = slot_of(bucket, number);
      if (slot[127:120] != 8'h00 && slot[63:0] == key)
        match = number;
      if (slot[127:120] == 8'h00)
        empty = number;
    end

    outcome.status = ST_ERROR;
    outcome.value = '0;
    outcome.bucket = bucket;
    outcome.written = 1'b0;
    case (op)
      OP_SEARCH: begin
        outcome.status = (match >= 0) ? ST_OK : ST_MISS;
        if (match >= 0)
          outcome.value = bucket[128*match + 64 +: 56];
      end
      OP_INSERT: begin
        if (match >= 0) begin
          outcome.status = ST_OK;
          outcome.value = value;
          outcome.bucket[128*match + 64 +: 56] = value;
          outcome.written = 1'b1;
        end else if (empty >= 0) begin
          outcome.status = ST_OK;
          outcome.value = value;
          outcome.bucket[128*empty +: 128] = make_slot(8'h01, value, key);
          outcome.written = 1'b1;
        end else begin
          outcome.status = ST_FULL;
        end
      end
      OP_DELETE: begin
        if (match >= 0) begin
          outcome.status = ST_OK;
          outcome.value = bucket[128*match + 64 +: 56];
          outcome.bucket[128*match +: 128] = '0;
          outcome.written = 1'b1;
        end else begin
          outcome.status = ST_MISS;
        end
      end
      default: ;
    endcase
    return outcome;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      ST_OK:   return "OK";
      ST_MISS: return "MISS";
      ST_FULL: return "FULL";
      default: return "ERROR";
    endcase
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_SEARCH: return "SEARCH";
      OP_INSERT: return "INSERT";
      OP_DELETE: return "DELETE";
      default:   return $sformatf("OP%0d", op);
    endcase
  endfunction

  // One replica's memory: bucket data and the number of writes applied to it
  class hte_replica;
    bucket_t data [logic [31:0]];
    int      version [logic [31:0]];

    // Wide lookups use an if, not ?:, throughout the testbench. A simulator
    // may evaluate both arms of ?: and so add the missing entry, holding the
    // array's default value, which is random under random initialization.
    function bucket_t read(logic [31:0] address);
      if (data.exists(address))
        return data[address];
      return '0;
    endfunction

    function int version_of(logic [31:0] address);
      return version.exists(address) ? version[address] : 0;
    endfunction

    function void write(logic [31:0] address, bucket_t bucket, bit failed);
      version[address] = version_of(address) + 1;
      if (!failed)
        data[address] = bucket;
    endfunction

    function void load(logic [31:0] address, bucket_t bucket);
      data[address] = bucket;
      version[address] = 0;
    endfunction
  endclass

  // Stalls and error injection of one memory model, set by the test
  class hte_memory_control;
    int  ready_percent = 100;
    real ar_stall_from_ns = 0.0;
    real ar_stall_to_ns = 0.0;
    real aw_stall_from_ns = 0.0;
    real aw_stall_to_ns = 0.0;
    real w_stall_from_ns = 0.0;
    real w_stall_to_ns = 0.0;
    int  r_error_countdown = 0;
    int  b_error_countdown = 0;
    bit  r_error_address [logic [31:0]];
    bit  b_error_address [logic [31:0]];
    int  r_errors = 0;
    int  b_errors = 0;
  endclass

  hte_replica        replicas [4];
  hte_memory_control memory_control [4];

  typedef struct {
    int          engine;
    logic [2:0]  op;
    logic [7:0]  tag;
    logic [55:0] value;
    logic [63:0] key;
    logic [31:0] address;
    int          channel;
    int          owner;
    longint      taken;
    int          visible_floor;
    int          seen_floor;
    bit          error_allowed;
    bit          unjudged;
  } query_t;

  typedef struct {
    longint  ar_cycle;
    longint  r_cycle;
    bucket_t data;
    int      version;
    bit      error;
  } read_t;

  typedef struct {
    bucket_t    data;
    bit         claimed;
    logic [3:0] written;
    logic [3:0] acked;
    logic [3:0] failed;
  } write_t;

  typedef struct {
    logic [31:0] address;
    int          number;
  } write_ref_t;

  typedef struct {
    logic [31:0] address;
    longint      cycle;
  } ar_t;

  class hte_scoreboard;
    logic [23:0] matrix [64];
    logic [31:0] base;
    longint      now;
    int          failures;

    query_t queries [int];
    int     next_id;
    int     pending [logic [73:0]];
    int     open_updates [logic [31:0]];
    int     references [logic [33:0]];
    read_t  reads [logic [33:0]][$];
    int     expected_reads [logic [33:0]];
    int     stale_reads [logic [33:0]];
    int     reserved_ids [$];

    ar_t         ar_fifo [4][$];
    logic [31:0] aw_fifo [4][$];
    bucket_t     w_fifo [4][$];
    write_ref_t  b_fifo [4][$];
    int          outstanding_reads [4];
    int          drain [4];

    write_t  writes [logic [31:0]][$];
    int      write_count [logic [33:0]];
    bucket_t initial_data [logic [31:0]];
    int      visible [logic [31:0]];
    int      origin_floor [logic [33:0]];
    bit      unknown [logic [31:0]];
    bit      memory_reset_window;

    // statistics
    int  taken_count [4];
    int  result_count [4];
    int  status_count [4];
    int  ar_count [4];
    int  write_pairs [4];
    int  lost;
    int  live_read_errors;
    int  error_results;
    int  reserved_error_reads;
    int  max_outstanding_reads;

    function new();
      base = '0;
      now = 0;
      failures = 0;
      next_id = 0;
      lost = 0;
      live_read_errors = 0;
      error_results = 0;
      reserved_error_reads = 0;
      max_outstanding_reads = 0;
      memory_reset_window = 0;
      for (int row = 0; row < 64; row++)
        matrix[row] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        outstanding_reads[lane] = 0;
        drain[lane] = 0;
        taken_count[lane] = 0;
        result_count[lane] = 0;
        status_count[lane] = 0;
        ar_count[lane] = 0;
        write_pairs[lane] = 0;
      end
    endfunction

    function void fail(string message);
      failures++;
      $display("%t ERROR %s", $realtime, message);
    endfunction

    // configuration

    function void set_row(int row, logic [23:0] value);
      matrix[row] = value;
    endfunction

    function void set_base(logic [31:0] value);
      base = {value[31:6], 6'b0};
    endfunction

    function logic [23:0] index_of(logic [63:0] key);
      return h3_index(key, matrix);
    endfunction

    function logic [31:0] address_of(logic [63:0] key);
      return base + {2'b00, index_of(key), 6'b0};
    endfunction

    function int open_queries();
      return pending.num();
    endfunction

    function longint oldest_taken();
      longint oldest;
      oldest = now;
      foreach (queries[id])
        if (queries[id].taken < oldest)
          oldest = queries[id].taken;
      return oldest;
    endfunction

    function int open_updates_of(int engine);
      int count;
      count = 0;
      foreach (queries[id])
        if (queries[id].engine == engine && is_update(queries[id].op))
          count++;
      return count;
    endfunction

    function bit key_open(int engine, logic [7:0] tag, logic [63:0] key);
      return pending.exists({engine[1:0], tag, key});
    endfunction

    function int open_with_key(logic [63:0] key);
      int count;
      count = 0;
      foreach (queries[id])
        if (queries[id].key == key)
          count++;
      return count;
    endfunction

    function int open_with_key_bit(int bit_number);
      int count;
      count = 0;
      foreach (queries[id])
        if (queries[id].key[bit_number])
          count++;
      return count;
    endfunction

    function int open_update_count();
      int count;
      count = 0;
      foreach (queries[id])
        if (is_update(queries[id].op))
          count++;
      return count;
    endfunction

    function int open_update_count_at(logic [31:0] address);
      return open_updates.exists(address) ? open_updates[address] : 0;
    endfunction

    function bit write_acked(logic [31:0] address, int number);
      return writes.exists(address) && writes[address].size() >= number &&
             writes[address][number-1].acked == 4'hF;
    endfunction

    function int failed_writes();
      int count;
      count = 0;
      foreach (writes[address])
        for (int number = 0; number < writes[address].size(); number++)
          if (writes[address][number].claimed && writes[address][number].failed != 4'b0)
            count++;
      return count;
    endfunction

    // a query taken on engine's stream

    function void take(int engine, logic [130:0] data);
      query_t query;
      logic [23:0] index;
      logic [73:0] handle;

      query.engine = engine;
      query.op = data[130:128];
      query.tag = data[127:120];
      query.value = data[119:64];
      query.key = data[63:0];
      index = index_of(query.key);
      query.address = base + {2'b00, index, 6'b0};
      query.owner = int'(index[1:0]);
      query.channel = is_update(query.op) ? query.owner : engine;
      query.taken = now;
      query.visible_floor = visible.exists(query.address) ? visible[query.address] : 0;
      query.seen_floor = writes.exists(query.address) ? writes[query.address].size() : 0;
      query.error_allowed = memory_reset_window;
      query.unjudged = unknown.exists(query.address);

      handle = {engine[1:0], query.tag, query.key};
      if (pending.exists(handle)) begin
        fail($sformatf("testbench offered tag %02h key %016h twice on engine %0d", query.tag, query.key, engine));
        return;
      end
      queries[next_id] = query;
      pending[handle] = next_id;
      next_id++;
      taken_count[engine]++;

      add_reference(query.channel, query.address);
      if (is_update(query.op)) begin
        open_updates[query.address] = open_updates.exists(query.address) ? open_updates[query.address] + 1 : 1;
        expect_read(query.channel, query.address);
      end else if (query.op == OP_SEARCH) begin
        expect_read(engine, query.address);
      end else begin
        // a reserved op may read on its own channel or on the owner's
        add_reference(query.owner, query.address);
        reserved_ids.push_back(next_id - 1);
      end
    endfunction

    function void add_reference(int channel, logic [31:0] address);
      logic [33:0] handle;
      handle = {channel[1:0], address};
      references[handle] = references.exists(handle) ? references[handle] + 1 : 1;
    endfunction

    function void drop_reference(int channel, logic [31:0] address);
      logic [33:0] handle;
      handle = {channel[1:0], address};
      if (!references.exists(handle))
        return;
      references[handle]--;
      if (references[handle] <= 0) begin
        references.delete(handle);
        reads.delete(handle);
      end
    endfunction

    function void expect_read(int channel, logic [31:0] address);
      logic [33:0] handle;
      handle = {channel[1:0], address};
      expected_reads[handle] = expected_reads.exists(handle) ? expected_reads[handle] + 1 : 1;
    endfunction

    function bit consume(ref int counts [logic [33:0]], input logic [33:0] handle);
      if (!counts.exists(handle))
        return 0;
      counts[handle]--;
      if (counts[handle] <= 0)
        counts.delete(handle);
      return 1;
    endfunction

    function bit consume_reserved(int channel, logic [31:0] address);
      foreach (reserved_ids[position]) begin
        int id;
        id = reserved_ids[position];
        if (queries.exists(id) && queries[id].address == address &&
            (queries[id].engine == channel || queries[id].owner == channel)) begin
          reserved_ids.delete(position);
          return 1;
        end
      end
      return 0;
    endfunction

    // AXI events, in the order of the bus

    function void ar(int channel, logic [31:0] address);
      logic [33:0] handle;
      handle = {channel[1:0], address};
      if (address[5:0] != 6'd0)
        fail($sformatf("channel %0d read address %08h is not a bucket address", channel, address));
      if (drain[channel] > 0) begin
        if (consume(stale_reads, handle))
          drain[channel]++;
        else
          fail($sformatf("channel %0d issued a read of %08h before the %0d reads from before the core reset returned",
                         channel, address, drain[channel]));
      end else if (!consume(expected_reads, handle) && !consume_reserved(channel, address) &&
                   !consume(stale_reads, handle)) begin
        fail($sformatf("channel %0d read %08h, which no query taken needs", channel, address));
      end
      ar_fifo[channel].push_back('{address: address, cycle: now});
      ar_count[channel]++;
      outstanding_reads[channel]++;
      if (outstanding_reads[channel] > max_outstanding_reads)
        max_outstanding_reads = outstanding_reads[channel];
      if (outstanding_reads[channel] > 256)
        fail($sformatf("channel %0d has %0d reads outstanding", channel, outstanding_reads[channel]));
    endfunction

    function void r(int channel, bucket_t data, logic [1:0] response, int version, logic [31:0] model_address);
      ar_t request;
      logic [33:0] handle;
      if (ar_fifo[channel].size() == 0) begin
        fail($sformatf("channel %0d R beat with no read outstanding", channel));
        return;
      end
      request = ar_fifo[channel].pop_front();
      outstanding_reads[channel]--;
      if (request.address != model_address)
        fail($sformatf("memory model %0d answered %08h for a read of %08h", channel, model_address, request.address));
      if (drain[channel] > 0) begin
        drain[channel]--;
        return;
      end
      handle = {channel[1:0], request.address};
      if (references.exists(handle)) begin
        reads[handle].push_back('{ar_cycle: request.cycle, r_cycle: now, data: data, version: version,
                                  error: response[1]});
        if (response[1])
          live_read_errors++;
      end
    endfunction

    function void aw(int channel, logic [31:0] address);
      aw_fifo[channel].push_back(address);
      pair_writes(channel);
    endfunction

    function void w(int channel, bucket_t data);
      w_fifo[channel].push_back(data);
      pair_writes(channel);
    endfunction

    function void pair_writes(int channel);
      while (aw_fifo[channel].size() > 0 && w_fifo[channel].size() > 0)
        write_event(channel, aw_fifo[channel].pop_front(), w_fifo[channel].pop_front());
    endfunction

    function void write_event(int channel, logic [31:0] address, bucket_t data);
      logic [33:0] handle;
      int number;
      write_t record;

      write_pairs[channel]++;
      if (address[5:0] != 6'd0)
        fail($sformatf("channel %0d write address %08h is not a bucket address", channel, address));
      if (unknown.exists(address)) begin
        b_fifo[channel].push_back('{address: address, number: 0});
        return;
      end
      if (!open_updates.exists(address)) begin
        fail($sformatf("channel %0d wrote bucket %08h with no update of it outstanding", channel, address));
        b_fifo[channel].push_back('{address: address, number: 0});
        return;
      end
      handle = {channel[1:0], address};
      number = write_count.exists(handle) ? write_count[handle] + 1 : 1;
      write_count[handle] = number;
      if (!writes.exists(address) || number > writes[address].size()) begin
        record.data = data;
        record.claimed = 0;
        record.written = 4'b0;
        record.acked = 4'b0;
        record.failed = 4'b0;
        writes[address].push_back(record);
      end else if (writes[address][number-1].data != data) begin
        fail($sformatf("write %0d of bucket %08h on channel %0d differs from the other replicas' write %0d",
                       number, address, channel, number));
      end
      writes[address][number-1].written[channel] = 1'b1;
      b_fifo[channel].push_back('{address: address, number: number});
    endfunction

    function void b(int channel, logic [1:0] response);
      write_ref_t ref_write;
      if (b_fifo[channel].size() == 0) begin
        fail($sformatf("channel %0d B response with no write outstanding", channel));
        return;
      end
      ref_write = b_fifo[channel].pop_front();
      if (ref_write.number > 0 && writes.exists(ref_write.address) &&
          writes[ref_write.address].size() >= ref_write.number) begin
        writes[ref_write.address][ref_write.number-1].acked[channel] = 1'b1;
        writes[ref_write.address][ref_write.number-1].failed[channel] = response[1];
      end
    endfunction

    // a result leaving engine's stream

    logic [2:0] last_op;
    logic [1:0] last_status;
    bit         last_matched;

    function void result(int engine, logic [129:0] data);
      logic [1:0]  status;
      logic [7:0]  tag;
      logic [55:0] value;
      logic [63:0] key;
      logic [73:0] handle;
      query_t query;
      int id;

      status = data[129:128];
      tag = data[127:120];
      value = data[119:64];
      key = data[63:0];
      handle = {engine[1:0], tag, key};
      last_matched = 0;
      if (!pending.exists(handle)) begin
        fail($sformatf("engine %0d result %s tag %02h key %016h value %014h matches no query taken",
                       engine, status_name(status), tag, key, value));
        return;
      end
      id = pending[handle];
      query = queries[id];
      last_matched = 1;
      last_op = query.op;
      last_status = status;
      pending.delete(handle);
      result_count[engine]++;
      status_count[status]++;

      judge(query, status, value);
      if (query.op != OP_SEARCH && !is_update(query.op))
        settle_reserved(id, query);

      drop_reference(query.channel, query.address);
      if (is_update(query.op)) begin
        open_updates[query.address]--;
        if (open_updates[query.address] <= 0)
          open_updates.delete(query.address);
      end else if (query.op != OP_SEARCH) begin
        drop_reference(query.owner, query.address);
      end
      queries.delete(id);
    endfunction

    // A reserved op's read may have been counted against a search of the
    // same bucket, whose expectation is then given back.
    function void settle_reserved(int id, query_t query);
      int owner;
      bit read_found;
      int read_channel;
      bit failed_read;
      owner = query.owner;

      // for the count of ERROR results against failed reads
      failed_read = 0;
      for (int pick = 0; pick < 2; pick++) begin
        logic [33:0] handle;
        handle = {pick == 0 ? query.engine[1:0] : owner[1:0], query.address};
        if (reads.exists(handle))
          for (int number = 0; number < reads[handle].size(); number++)
            if (reads[handle][number].ar_cycle > query.taken && reads[handle][number].r_cycle < now &&
                reads[handle][number].error)
              failed_read = 1;
      end
      if (failed_read)
        reserved_error_reads++;

      foreach (reserved_ids[position])
        if (reserved_ids[position] == id) begin
          reserved_ids.delete(position);
          read_found = 0;
          read_channel = 0;
          for (int pick = 0; pick < 2 && !read_found; pick++) begin
            logic [33:0] handle;
            read_channel = pick == 0 ? query.engine : owner;
            handle = {read_channel[1:0], query.address};
            if (reads.exists(handle))
              for (int number = 0; number < reads[handle].size(); number++)
                if (reads[handle][number].ar_cycle > query.taken && reads[handle][number].r_cycle < now)
                  read_found = 1;
          end
          if (read_found)
            expect_read(read_channel, query.address);
          else if (!query.unjudged)
            fail($sformatf("%s: answered without a bucket read", describe(query)));
          break;
        end
    endfunction

    function string describe(query_t query);
      return $sformatf("engine %0d %s tag %02h key %016h value %014h bucket %08h taken at cycle %0d",
                       query.engine, op_name(query.op), query.tag, query.key, query.value, query.address,
                       query.taken);
    endfunction

    function void judge(query_t query, logic [1:0] status, logic [55:0] value);
      logic [33:0] handle;
      bit matched;
      string seen;

      if ((status == ST_ERROR || status == ST_MISS || status == ST_FULL) && value != '0)
        fail($sformatf("%s: %s result carries value %014h", describe(query), status_name(status), value));
      if (query.unjudged)
        return;
      if (status == ST_ERROR && (query.op == OP_SEARCH || is_update(query.op)) && !query.error_allowed)
        error_results++;

      handle = {query.channel[1:0], query.address};
      matched = 0;
      seen = "";
      if (query.op != OP_SEARCH && !is_update(query.op)) begin
        if (status != ST_ERROR)
          fail($sformatf("%s: reserved op answered %s", describe(query), status_name(status)));
        return;
      end

      if (reads.exists(handle)) begin
        for (int position = 0; position < reads[handle].size(); position++) begin
          read_t candidate;
          candidate = reads[handle][position];
          if (candidate.ar_cycle <= query.taken || candidate.r_cycle >= now)
            continue;
          seen = {seen, $sformatf(" [read %0d-%0d version %0d%s]", candidate.ar_cycle, candidate.r_cycle,
                                  candidate.version, candidate.error ? " SLVERR" : "")};
          if (query.op == OP_SEARCH)
            matched = judge_search(query, status, value, candidate);
          else
            matched = judge_update(query, status, value, candidate);
          if (matched)
            break;
        end
      end
      if (!matched && query.error_allowed && status == ST_ERROR)
        matched = 1;
      if (!matched)
        fail($sformatf("%s: result %s value %014h fits none of its bucket reads:%s", describe(query),
                       status_name(status), value, seen.len() > 0 ? seen : " none"));
    endfunction

    function bit judge_search(query_t query, logic [1:0] status, logic [55:0] value, read_t candidate);
      outcome_t expected;
      bucket_t data;
      if (candidate.error)
        return status == ST_ERROR;
      if (candidate.version < query.visible_floor)
        return 0;
      data = candidate.data;
      expected = bucket_apply(OP_SEARCH, '0, query.key, data);
      return status == expected.status && value == expected.value;
    endfunction

    function bit judge_update(query_t query, logic [1:0] status, logic [55:0] value, read_t candidate);
      outcome_t expected;
      bucket_t data;
      logic [33:0] origin;
      int floor;
      int number;
      logic [1:0] expected_status;
      logic [55:0] expected_value;

      origin = {query.engine[1:0], query.address};
      floor = query.seen_floor;
      if (origin_floor.exists(origin) && origin_floor[origin] > floor)
        floor = origin_floor[origin];
      if (candidate.version < floor)
        return 0;
      if (candidate.error)
        return status == ST_ERROR;

      data = candidate.data;
      expected = bucket_apply(query.op, query.value, query.key, data);
      if (!expected.written) begin
        if (status != expected.status || value != expected.value)
          return 0;
        if (!origin_floor.exists(origin) || origin_floor[origin] < candidate.version)
          origin_floor[origin] = candidate.version;
        return 1;
      end

      number = candidate.version + 1;
      if (!writes.exists(query.address) || writes[query.address].size() < number)
        return 0;
      if (writes[query.address][number-1].claimed || writes[query.address][number-1].data != expected.bucket)
        return 0;
      expected_status = (writes[query.address][number-1].failed != 4'b0) ? ST_ERROR : expected.status;
      expected_value = (writes[query.address][number-1].failed != 4'b0) ? '0 : expected.value;
      if (status != expected_status || value != expected_value)
        return 0;
      if (writes[query.address][number-1].acked != 4'hF)
        fail($sformatf("%s: result left before every replica acknowledged its write (acked %b)",
                       describe(query), writes[query.address][number-1].acked));
      writes[query.address][number-1].claimed = 1;
      origin_floor[origin] = number;
      if (status == ST_OK && (!visible.exists(query.address) || visible[query.address] < number))
        visible[query.address] = number;
      return 1;
    endfunction

    // resets

    function void core_reset();
      foreach (queries[id]) begin
        if (is_update(queries[id].op))
          unknown[queries[id].address] = 1;
        lost++;
      end
      foreach (expected_reads[handle])
        stale_reads[handle] = (stale_reads.exists(handle) ? stale_reads[handle] : 0) + expected_reads[handle];
      foreach (reserved_ids[position]) begin
        query_t query;
        query = queries[reserved_ids[position]];
        stale_reads[{query.engine[1:0], query.address}] = 1;
        stale_reads[{query.owner[1:0], query.address}] = 1;
      end
      expected_reads.delete();
      reserved_ids.delete();
      queries.delete();
      pending.delete();
      references.delete();
      reads.delete();
      open_updates.delete();
      for (int channel = 0; channel < 4; channel++)
        drain[channel] = outstanding_reads[channel];
    endfunction

    function void memory_reset_begin();
      memory_reset_window = 1;
      foreach (queries[id]) begin
        queries[id].error_allowed = 1;
        if (is_update(queries[id].op)) begin
          unknown[queries[id].address] = 1;
          queries[id].unjudged = 1;
        end
      end
      foreach (expected_reads[handle])
        stale_reads[handle] = (stale_reads.exists(handle) ? stale_reads[handle] : 0) + expected_reads[handle];
      expected_reads.delete();
      foreach (reserved_ids[position]) begin
        query_t query;
        query = queries[reserved_ids[position]];
        stale_reads[{query.engine[1:0], query.address}] = 1;
        stale_reads[{query.owner[1:0], query.address}] = 1;
      end
      reserved_ids.delete();
      for (int channel = 0; channel < 4; channel++) begin
        ar_fifo[channel].delete();
        aw_fifo[channel].delete();
        w_fifo[channel].delete();
        b_fifo[channel].delete();
        outstanding_reads[channel] = 0;
        drain[channel] = 0;
      end
    endfunction

    function void memory_reset_end();
      memory_reset_window = 0;
    endfunction

    // replicas may differ on these buckets; the host rewrites them
    function void rewrite_unknown(int keep_channel);
      foreach (unknown[address]) begin
        bucket_t bucket;
        bucket = replicas[keep_channel].read(address);
        for (int channel = 0; channel < 4; channel++) begin
          replicas[channel].load(address, bucket);
          write_count.delete({channel[1:0], address});
          origin_floor.delete({channel[1:0], address});
        end
        initial_data[address] = bucket;
        writes.delete(address);
        visible.delete(address);
      end
      unknown.delete();
      stale_reads.delete();
    endfunction

    function void preload(logic [31:0] address, bucket_t bucket);
      for (int channel = 0; channel < 4; channel++)
        replicas[channel].load(address, bucket);
      initial_data[address] = bucket;
    endfunction

    // content each replica must hold once every write has been answered
    function bucket_t expected_content(int channel, logic [31:0] address);
      bucket_t content;
      content = '0;
      if (initial_data.exists(address))
        content = initial_data[address];
      if (writes.exists(address))
        for (int number = 0; number < writes[address].size(); number++)
          if (!writes[address][number].failed[channel])
            content = writes[address][number].data;
      return content;
    endfunction

    function void quiesce_check();
      if (pending.num() != 0)
        fail($sformatf("%0d queries have no result", pending.num()));
      foreach (expected_reads[handle])
        fail($sformatf("channel %0d never read %08h for %0d queries", handle[33:32], handle[31:0],
                       expected_reads[handle]));
      for (int channel = 0; channel < 4; channel++) begin
        if (ar_fifo[channel].size() != 0)
          fail($sformatf("channel %0d has %0d reads unanswered", channel, ar_fifo[channel].size()));
        if (aw_fifo[channel].size() != 0 || w_fifo[channel].size() != 0)
          fail($sformatf("channel %0d has %0d AW and %0d W unpaired", channel, aw_fifo[channel].size(),
                         w_fifo[channel].size()));
        if (b_fifo[channel].size() != 0)
          fail($sformatf("channel %0d has %0d writes unanswered", channel, b_fifo[channel].size()));
      end
      foreach (writes[address])
        for (int number = 0; number < writes[address].size(); number++) begin
          if (!writes[address][number].claimed)
            fail($sformatf("write %0d of bucket %08h belongs to no update result", number + 1, address));
          if (writes[address][number].written != 4'hF)
            fail($sformatf("write %0d of bucket %08h reached replicas %b only", number + 1, address,
                           writes[address][number].written));
        end
      for (int channel = 0; channel < 4; channel++) begin
        foreach (replicas[channel].data[address])
          if (replicas[channel].data[address] != expected_content(channel, address))
            fail($sformatf("replica %0d bucket %08h holds %0128h, expected %0128h", channel, address,
                           replicas[channel].data[address], expected_content(channel, address)));
        foreach (writes[address])
          if (!replicas[channel].data.exists(address) && expected_content(channel, address) != '0)
            fail($sformatf("replica %0d never received bucket %08h", channel, address));
      end
    endfunction

    // read events no open query can still use
    function void prune(longint oldest);
      foreach (reads[handle])
        while (reads[handle].size() > 0 && reads[handle][0].ar_cycle <= oldest)
          void'(reads[handle].pop_front());
    endfunction
  endclass

  hte_scoreboard scoreboard;

endpackage
