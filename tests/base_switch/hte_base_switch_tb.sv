// Bench of hte_top: BASE writes while updates are between their read and
// their writes. It drives and watches the top's ports only.
module hte_base_switch_tb;
  import hte_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_ID     = 16'h0000;
  localparam logic [15:0] REG_BASE   = 16'h0008;
  localparam logic [15:0] REG_MATRIX = 16'h0100;
  localparam logic [31:0] ID_VALUE   = 32'h4854_0001;

  // memory latency in clk_mem cycles
  localparam int REPLAY_LATENCY = 100;
  localparam int LATENCY_MIN = 2;
  localparam int LATENCY_MAX = 160;

  // limits in core cycles
  localparam int BASE_ACK_LIMIT = 5000;
  localparam int CFG_ACK_LIMIT = 1200;
  localparam int OPEN_LIMIT = 10000;
  localparam int WAIT_LIMIT = 12000;
  localparam longint CYCLE_LIMIT = 200000;

  // Every key the bench makes has an index below INDEX_LIMIT, and every BASE
  // lies in its own 16 MiB region, at most 12 MiB into it. Tables at two
  // BASEs then never overlap, so an address names one BASE and one index.
  localparam int INDEX_LIMIT = 1 << 16;
  localparam int BUCKETS = 128;
  localparam int BASE_WRITES = 12;
  localparam logic [TAG_BITS-1:0] TAG_USED = 8'h01;

  typedef logic [BUCKET_BITS-1:0] bucket_t;

  typedef struct packed {
    logic [STATUS_BITS-1:0] status;
    logic [VALUE_BITS-1:0]  value;
    logic                   written;
    bucket_t                bucket;
  } outcome_t;

  typedef struct {
    int                    engine;
    logic [TAG_BITS-1:0]   tag;
    logic [OP_BITS-1:0]    op;
    logic [VALUE_BITS-1:0] value;
    logic [KEY_BITS-1:0]   key;
    logic [INDEX_BITS-1:0] index;
    int                    channel;
    int                    first_base;
    longint                taken;
    bit                    read_seen;
    logic [ADDR_BITS-1:0]  read_base;
    logic [ADDR_BITS-1:0]  read_address;
    longint                read_cycle;
    int                    read_channel;
    outcome_t              outcome;
    logic [3:0]            written;
    logic [3:0]            acknowledged;
    logic [ADDR_BITS-1:0]  write_address;
  } query_t;

  // ------------------------------------------------------------------
  // Run state

  int     seed = 1;
  real    period_ns = 0.888889;
  longint cycle = 0;
  int     failures = 0;
  string  first_failure = "";
  bit     finished = 0;

  // $finish takes effect at the end of the time step, so nothing may be
  // reported once the verdict line has been printed.
  function automatic void fail(input string reason);
    if (finished) begin
      return;
    end
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("cycle %0d: %s", cycle, reason);
    end
    if (failures <= 24) begin
      $display("ERROR cycle %0d: %s", cycle, reason);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_failure, failures);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Clocks and pins
  // clk_mem and clk_cfg are the bench's copies of the divided clocks, from
  // the div_sync edge it gave. clk_scan stays low and scan_mode at 0.

  logic   clk_core = 1'b0;
  logic   clk_scan = 1'b0;
  logic   clk_mem = 1'b0;
  logic   clk_cfg = 1'b0;
  longint sync_edge = 0;
  bit     divided_running = 0;

  logic        rst_core_n = 1'b1;
  logic        rst_mem_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        div_sync = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic                   qry_valid [4] = '{default: 1'b0};
  logic [QUERY_BITS-1:0]  qry_data [4] = '{default: '0};
  logic                   qry_ready [4];
  logic                   res_valid [4];
  logic [RESULT_BITS-1:0] res_data [4];
  logic                   res_ready [4] = '{default: 1'b1};

  logic [31:0]  axi_araddr [4];
  logic         axi_arvalid [4];
  logic         axi_arready [4] = '{default: 1'b0};
  logic [511:0] axi_rdata [4] = '{default: '0};
  logic [1:0]   axi_rresp [4] = '{default: '0};
  logic         axi_rvalid [4] = '{default: 1'b0};
  logic         axi_rready [4];
  logic [31:0]  axi_awaddr [4];
  logic         axi_awvalid [4];
  logic         axi_awready [4] = '{default: 1'b0};
  logic [511:0] axi_wdata [4];
  logic         axi_wvalid [4];
  logic         axi_wready [4] = '{default: 1'b0};
  logic [1:0]   axi_bresp [4] = '{default: '0};
  logic         axi_bvalid [4] = '{default: 1'b0};
  logic         axi_bready [4];

  // power-on: the resets fall before the first clock edge
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_cfg_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk_core = 1'b1;
      if (divided_running && cycle >= sync_edge + 2) begin
        clk_mem = (cycle - sync_edge) % 2 == 0;
        clk_cfg = (cycle - sync_edge - 2) % 4 < 2;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  hte_top dut (
    .clk_core   (clk_core),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_mem_n  (rst_mem_n),
    .rst_cfg_n  (rst_cfg_n),
    .div_sync   (div_sync),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .qry0_valid (qry_valid[0]),
    .qry0_data  (qry_data[0]),
    .qry0_ready (qry_ready[0]),
    .res0_valid (res_valid[0]),
    .res0_data  (res_data[0]),
    .res0_ready (res_ready[0]),
    .qry1_valid (qry_valid[1]),
    .qry1_data  (qry_data[1]),
    .qry1_ready (qry_ready[1]),
    .res1_valid (res_valid[1]),
    .res1_data  (res_data[1]),
    .res1_ready (res_ready[1]),
    .qry2_valid (qry_valid[2]),
    .qry2_data  (qry_data[2]),
    .qry2_ready (qry_ready[2]),
    .res2_valid (res_valid[2]),
    .res2_data  (res_data[2]),
    .res2_ready (res_ready[2]),
    .qry3_valid (qry_valid[3]),
    .qry3_data  (qry_data[3]),
    .qry3_ready (qry_ready[3]),
    .res3_valid (res_valid[3]),
    .res3_data  (res_data[3]),
    .res3_ready (res_ready[3]),
    .axi0_araddr  (axi_araddr[0]),
    .axi0_arvalid (axi_arvalid[0]),
    .axi0_arready (axi_arready[0]),
    .axi0_rdata   (axi_rdata[0]),
    .axi0_rresp   (axi_rresp[0]),
    .axi0_rvalid  (axi_rvalid[0]),
    .axi0_rready  (axi_rready[0]),
    .axi0_awaddr  (axi_awaddr[0]),
    .axi0_awvalid (axi_awvalid[0]),
    .axi0_awready (axi_awready[0]),
    .axi0_wdata   (axi_wdata[0]),
    .axi0_wvalid  (axi_wvalid[0]),
    .axi0_wready  (axi_wready[0]),
    .axi0_bresp   (axi_bresp[0]),
    .axi0_bvalid  (axi_bvalid[0]),
    .axi0_bready  (axi_bready[0]),
    .axi1_araddr  (axi_araddr[1]),
    .axi1_arvalid (axi_arvalid[1]),
    .axi1_arready (axi_arready[1]),
    .axi1_rdata   (axi_rdata[1]),
    .axi1_rresp   (axi_rresp[1]),
    .axi1_rvalid  (axi_rvalid[1]),
    .axi1_rready  (axi_rready[1]),
    .axi1_awaddr  (axi_awaddr[1]),
    .axi1_awvalid (axi_awvalid[1]),
    .axi1_awready (axi_awready[1]),
    .axi1_wdata   (axi_wdata[1]),
    .axi1_wvalid  (axi_wvalid[1]),
    .axi1_wready  (axi_wready[1]),
    .axi1_bresp   (axi_bresp[1]),
    .axi1_bvalid  (axi_bvalid[1]),
    .axi1_bready  (axi_bready[1]),
    .axi2_araddr  (axi_araddr[2]),
    .axi2_arvalid (axi_arvalid[2]),
    .axi2_arready (axi_arready[2]),
    .axi2_rdata   (axi_rdata[2]),
    .axi2_rresp   (axi_rresp[2]),
    .axi2_rvalid  (axi_rvalid[2]),
    .axi2_rready  (axi_rready[2]),
    .axi2_awaddr  (axi_awaddr[2]),
    .axi2_awvalid (axi_awvalid[2]),
    .axi2_awready (axi_awready[2]),
    .axi2_wdata   (axi_wdata[2]),
    .axi2_wvalid  (axi_wvalid[2]),
    .axi2_wready  (axi_wready[2]),
    .axi2_bresp   (axi_bresp[2]),
    .axi2_bvalid  (axi_bvalid[2]),
    .axi2_bready  (axi_bready[2]),
    .axi3_araddr  (axi_araddr[3]),
    .axi3_arvalid (axi_arvalid[3]),
    .axi3_arready (axi_arready[3]),
    .axi3_rdata   (axi_rdata[3]),
    .axi3_rresp   (axi_rresp[3]),
    .axi3_rvalid  (axi_rvalid[3]),
    .axi3_rready  (axi_rready[3]),
    .axi3_awaddr  (axi_awaddr[3]),
    .axi3_awvalid (axi_awvalid[3]),
    .axi3_awready (axi_awready[3]),
    .axi3_wdata   (axi_wdata[3]),
    .axi3_wvalid  (axi_wvalid[3]),
    .axi3_wready  (axi_wready[3]),
    .axi3_bresp   (axi_bresp[3]),
    .axi3_bvalid  (axi_bvalid[3]),
    .axi3_bready  (axi_bready[3])
  );

  // ------------------------------------------------------------------
  // Hash and buckets
  // MATRIX[k] copies key bit k to index bit k mod 24, so the low 24 key bits
  // can be chosen to give any index.

  logic [INDEX_BITS-1:0] matrix [64];

  function automatic logic [INDEX_BITS-1:0] hash_index(input logic [KEY_BITS-1:0] key);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int k = 0; k < KEY_BITS; k++) begin
      if (key[k]) begin
        index ^= matrix[k];
      end
    end
    return index;
  endfunction

  function automatic logic [KEY_BITS-1:0] key_for(input logic [INDEX_BITS-1:0] index);
    logic [KEY_BITS-1:0] key;
    key = {$urandom, $urandom};
    key[INDEX_BITS-1:0] = '0;
    key[INDEX_BITS-1:0] = index ^ hash_index(key);
    return key;
  endfunction

  function automatic outcome_t apply(input logic [OP_BITS-1:0] op, input logic [VALUE_BITS-1:0] value,
                                     input logic [KEY_BITS-1:0] key, input bucket_t bucket);
    outcome_t             outcome;
    logic [SLOT_BITS-1:0] slot;
    int                   match;
    int                   empty;
    match = -1;
    empty = -1;
    for (int number = SLOTS - 1; number >= 0; number--) begin
      slot = bucket[SLOT_BITS*number +: SLOT_BITS];
      if (slot[127:120] != TAG_EMPTY && slot[63:0] == key) begin
        match = number;
      end
      if (slot[127:120] == TAG_EMPTY) begin
        empty = number;
      end
    end
    outcome.status = STATUS_ERROR;
    outcome.value = '0;
    outcome.written = 1'b0;
    outcome.bucket = bucket;
    case (op)
      OP_SEARCH: begin
        outcome.status = (match >= 0) ? STATUS_OK : STATUS_MISS;
        if (match >= 0) begin
          outcome.value = bucket[SLOT_BITS*match + 64 +: VALUE_BITS];
        end
      end
      OP_INSERT: begin
        if (match >= 0) begin
          outcome.status = STATUS_OK;
          outcome.value = value;
          outcome.bucket[SLOT_BITS*match + 64 +: VALUE_BITS] = value;
          outcome.written = 1'b1;
        end else if (empty >= 0) begin
          outcome.status = STATUS_OK;
          outcome.value = value;
          outcome.bucket[SLOT_BITS*empty +: SLOT_BITS] = {TAG_USED, value, key};
          outcome.written = 1'b1;
        end else begin
          outcome.status = STATUS_FULL;
        end
      end
      OP_DELETE: begin
        if (match >= 0) begin
          outcome.status = STATUS_OK;
          outcome.value = bucket[SLOT_BITS*match + 64 +: VALUE_BITS];
          outcome.bucket[SLOT_BITS*match +: SLOT_BITS] = '0;
          outcome.written = 1'b1;
        end else begin
          outcome.status = STATUS_MISS;
        end
      end
      default: ;
    endcase
    return outcome;
  endfunction

  function automatic string bucket_text(input bucket_t bucket);
    string text;
    logic [SLOT_BITS-1:0] slot;
    text = "[";
    for (int number = 0; number < SLOTS; number++) begin
      slot = bucket[SLOT_BITS*number +: SLOT_BITS];
      if (number > 0) begin
        text = {text, " "};
      end
      if (slot[127:120] == TAG_EMPTY) begin
        text = {text, "-"};
      end else begin
        text = {text, $sformatf("%016h:%0h", slot[63:0], slot[119:64])};
      end
    end
    return {text, "]"};
  endfunction

  function automatic string op_name(input logic [OP_BITS-1:0] op);
    case (op)
      OP_SEARCH: return "SEARCH";
      OP_INSERT: return "INSERT";
      OP_DELETE: return "DELETE";
      default:   return "reserved op";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // BASE history
  // Entry n of base_values is the value of the n-th BASE write, from the
  // cycle its cfg_req rose. base_ack_cycle[n] is the core edge at which its
  // cfg_ack rose, or -1 while it waits. Queries taken at later edges must
  // use the new value (Godwit-HTE interface, section Ordering and
  // visibility).

  logic [ADDR_BITS-1:0] base_values [$];
  longint               base_request_cycle [$];
  longint               base_ack_cycle [$];
  logic [ADDR_BITS-1:0] bases_known [$];
  int                   base_requested = -1;
  bit                   base_waiting = 0;

  function automatic void note_base(input logic [ADDR_BITS-1:0] value);
    bit known;
    known = 0;
    foreach (bases_known[number]) begin
      if (bases_known[number] == value) begin
        known = 1;
      end
    end
    if (!known) begin
      bases_known.push_back(value);
    end
    base_values.push_back(value);
    base_request_cycle.push_back(cycle);
    base_ack_cycle.push_back(-1);
    base_requested = base_values.size() - 1;
  endfunction

  // the BASE in force: the last one acknowledged before this cycle
  function automatic int base_in_force();
    for (int number = base_requested; number >= 0; number--) begin
      if (base_ack_cycle[number] >= 0 && base_ack_cycle[number] < cycle) begin
        return number;
      end
    end
    return -1;
  endfunction

  function automatic bit base_allowed(input query_t query, input logic [ADDR_BITS-1:0] value);
    for (int number = (query.first_base < 0 ? 0 : query.first_base); number <= base_requested; number++) begin
      if (base_values[number] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string allowed_text(input query_t query);
    string text;
    text = "";
    for (int number = (query.first_base < 0 ? 0 : query.first_base); number <= base_requested; number++) begin
      text = {text, (text == "") ? "" : " or ", $sformatf("%08h", base_values[number])};
    end
    return text;
  endfunction

  // BASE and index of a bucket address, if it lies in a known table
  function automatic bit place_of(input logic [ADDR_BITS-1:0] address, output logic [ADDR_BITS-1:0] base,
                                  output logic [INDEX_BITS-1:0] index);
    logic [ADDR_BITS-1:0] offset;
    foreach (bases_known[number]) begin
      offset = address - bases_known[number];
      if (offset[5:0] == 0 && offset < ADDR_BITS'(INDEX_LIMIT) * 64) begin
        base = bases_known[number];
        index = INDEX_BITS'(offset >> 6);
        return 1;
      end
    end
    base = '0;
    index = '0;
    return 0;
  endfunction

  function automatic string place_text(input logic [ADDR_BITS-1:0] address);
    logic [ADDR_BITS-1:0]  base;
    logic [INDEX_BITS-1:0] index;
    if (place_of(address, base, index)) begin
      return $sformatf("%08h (BASE %08h, index %06h)", address, base, index);
    end
    return $sformatf("%08h (in no table)", address);
  endfunction

  // ------------------------------------------------------------------
  // Tables
  // expected holds the host's view of every table. store is the memory of
  // each replica, keyed by {channel, address}.

  bucket_t expected [logic [ADDR_BITS-1:0]];
  bucket_t store [logic [ADDR_BITS+1:0]];

  function automatic bucket_t expected_bucket(input logic [ADDR_BITS-1:0] address);
    if (expected.exists(address)) begin
      return expected[address];
    end
    return '0;
  endfunction

  function automatic bucket_t stored(input int channel, input logic [ADDR_BITS-1:0] address);
    if (store.exists({2'(channel), address})) begin
      return store[{2'(channel), address}];
    end
    return '0;
  endfunction

  function automatic void preload(input logic [ADDR_BITS-1:0] address, input bucket_t bucket);
    expected[address] = bucket;
    for (int channel = 0; channel < 4; channel++) begin
      store[{2'(channel), address}] = bucket;
    end
  endfunction

  // every replica equal to the others and to the expected table
  function automatic void check_tables(input string when);
    bit      seen [logic [ADDR_BITS-1:0]];
    int      differ;
    bucket_t want;
    foreach (expected[address]) begin
      seen[address] = 1;
    end
    foreach (store[place]) begin
      seen[place[ADDR_BITS-1:0]] = 1;
    end
    differ = 0;
    foreach (seen[address]) begin
      bit equal;
      want = expected_bucket(address);
      equal = 1;
      for (int channel = 1; channel < 4; channel++) begin
        if (stored(channel, address) !== stored(0, address)) begin
          equal = 0;
        end
      end
      if (!equal) begin
        differ++;
        if (differ <= 8) begin
          fail($sformatf("%s: replicas differ at %s: %s, %s, %s, %s on channels 0 to 3", when, place_text(address),
                         bucket_text(stored(0, address)), bucket_text(stored(1, address)),
                         bucket_text(stored(2, address)), bucket_text(stored(3, address))));
        end
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (stored(channel, address) !== want) begin
          differ++;
          if (differ <= 8) begin
            fail($sformatf("%s: channel %0d holds %s at %s, expected %s", when, channel,
                           bucket_text(stored(channel, address)), place_text(address), bucket_text(want)));
          end
        end
      end
    end
    if (differ > 8) begin
      fail($sformatf("%s: %0d bucket differences in all", when, differ));
    end

    // Each difference is reported once. The store then takes the expected
    // table, so that a later check judges only what came after.
    if (differ > 0) begin
      foreach (seen[address]) begin
        for (int channel = 0; channel < 4; channel++) begin
          store[{2'(channel), address}] = expected_bucket(address);
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Open queries
  // An update is offered only for an index with nothing open, and a search
  // only for an index with no open update and no open search on its engine.
  // So {read channel, index} names at most one open query, and an index at
  // most one open update, which is how reads and writes are matched.

  bit     judging = 0;
  query_t queries [int];
  int     next_id = 0;
  int     by_tag [4][logic [TAG_BITS-1:0]];
  int     by_read [logic [INDEX_BITS+1:0]];
  int     update_of [logic [INDEX_BITS-1:0]];
  int     open_on_index [logic [INDEX_BITS-1:0]];
  query_t last_closed [4];

  int results_judged = 0;
  int reads_judged = 0;
  int writes_judged = 0;
  int status_count [4] = '{default: 0};
  int straddled = 0;
  int straddled_old = 0;
  int spanning = 0;
  int searches_in_wait = 0;

  function automatic bit is_update(input logic [OP_BITS-1:0] op);
    return op == OP_INSERT || op == OP_DELETE;
  endfunction

  function automatic string query_text(input query_t query);
    return $sformatf("%s of key %016h (engine %0d, tag %02h, taken at cycle %0d)", op_name(query.op), query.key,
                     query.engine, query.tag, query.taken);
  endfunction

  function automatic int open_id(input query_t query);
    int id;
    id = next_id++;
    query.channel = is_update(query.op) ? int'(query.index[1:0]) : query.engine;
    query.taken = -1;
    query.read_seen = 0;
    query.written = '0;
    query.acknowledged = '0;
    query.write_address = '0;
    queries[id] = query;
    by_read[{2'(query.channel), query.index}] = id;
    if (is_update(query.op)) begin
      update_of[query.index] = id;
    end
    if (open_on_index.exists(query.index)) begin
      open_on_index[query.index]++;
    end else begin
      open_on_index[query.index] = 1;
    end
    return id;
  endfunction

  function automatic void close_id(input int id);
    query_t query;
    query = queries[id];
    by_read.delete({2'(query.channel), query.index});
    if (is_update(query.op)) begin
      update_of.delete(query.index);
    end
    open_on_index[query.index]--;
    if (open_on_index[query.index] == 0) begin
      open_on_index.delete(query.index);
    end
    by_tag[query.engine].delete(query.tag);
    queries.delete(id);
    last_closed[query.engine] = query;
  endfunction

  function automatic bit free_for(input bit update, input int engine, input logic [INDEX_BITS-1:0] index);
    if (update) begin
      return !open_on_index.exists(index);
    end
    return !update_of.exists(index) && !by_read.exists({2'(engine), index});
  endfunction

  // ------------------------------------------------------------------
  // AXI judgement

  function automatic void judge_read(input int channel, input logic [ADDR_BITS-1:0] address);
    logic [ADDR_BITS-1:0]  base;
    logic [INDEX_BITS-1:0] index;
    int                    id;
    query_t                query;
    if (!judging) begin
      return;
    end
    reads_judged++;
    if (!place_of(address, base, index) || !by_read.exists({2'(channel), index})) begin
      fail($sformatf("channel %0d read %s, which no open query needs", channel, place_text(address)));
      return;
    end
    id = by_read[{2'(channel), index}];
    query = queries[id];
    if (query.taken < 0) begin
      fail($sformatf("channel %0d read %s for the %s, which is offered but not yet taken", channel,
                     place_text(address), query_text(query)));
    end
    if (query.read_seen) begin
      fail($sformatf("channel %0d read %s a second time for the %s (first read %08h)", channel,
                     place_text(address), query_text(query), query.read_address));
      return;
    end
    if (!base_allowed(query, base)) begin
      fail($sformatf("channel %0d read %s for the %s at BASE %08h, expected BASE %s", channel,
                     place_text(address), query_text(query), base, allowed_text(query)));
    end
    if (is_update(query.op) && query.first_base >= 0 && base_requested > query.first_base) begin
      straddled++;
      if (base == base_values[query.first_base]) begin
        straddled_old++;
      end
    end
    query.read_seen = 1;
    query.read_base = base;
    query.read_address = address;
    query.read_cycle = cycle;
    query.read_channel = channel;
    query.outcome = apply(query.op, query.value, query.key, expected_bucket(address));
    if (query.outcome.written) begin
      expected[address] = query.outcome.bucket;
    end
    queries[id] = query;
  endfunction

  function automatic int judge_write(input int channel, input logic [ADDR_BITS-1:0] address, input bucket_t data);
    logic [ADDR_BITS-1:0]  base;
    logic [INDEX_BITS-1:0] index;
    int                    id;
    query_t                query;
    if (!judging) begin
      return -1;
    end
    writes_judged++;
    if (!place_of(address, base, index) || !update_of.exists(index)) begin
      fail($sformatf("stale write on channel %0d: bucket %s, which no open update changes", channel,
                     place_text(address)));
      return -1;
    end
    id = update_of[index];
    query = queries[id];
    if (!query.read_seen) begin
      fail($sformatf("channel %0d wrote %s for the %s, whose read has not been seen", channel, place_text(address),
                     query_text(query)));
      return id;
    end
    if (!query.outcome.written) begin
      fail($sformatf("channel %0d wrote %s for the %s, which changes nothing (status %0d)", channel,
                     place_text(address), query_text(query), query.outcome.status));
    end else if (query.written[channel]) begin
      fail($sformatf("channel %0d wrote %s a second time for the %s", channel, place_text(address),
                     query_text(query)));
    end else if (address != query.read_address) begin
      fail($sformatf("channel %0d wrote %s for the %s, which read its bucket at BASE %08h (%08h on channel %0d): read at one BASE, written at another; expected the write at %08h",
                     channel, place_text(address), query_text(query), query.read_base, query.read_address,
                     query.read_channel, query.read_address));
    end else if (data !== query.outcome.bucket) begin
      fail($sformatf("channel %0d wrote %s with %s for the %s, expected %s", channel, place_text(address),
                     bucket_text(data), query_text(query), bucket_text(query.outcome.bucket)));
    end
    queries[id].written[channel] = 1'b1;
    queries[id].write_address = address;
    return id;
  endfunction

  function automatic void note_acknowledged(input int channel, input int id);
    if (id >= 0 && queries.exists(id)) begin
      queries[id].acknowledged[channel] = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------
  // AXI memory of each replica
  // Reads and writes are answered in order, one R beat and one B response a
  // cycle. In the replay every answer comes REPLAY_LATENCY clk_mem cycles
  // after its request and every ready is 1. In the random phase each request
  // draws its own latency and the readies are random. A write takes effect
  // with its B response, and a read returns the store as its R beat leaves.

  typedef struct {
    logic [ADDR_BITS-1:0] address;
    longint               due;
  } read_request_t;

  typedef struct {
    logic [ADDR_BITS-1:0] address;
    bucket_t              data;
    longint               due;
    int                   id;
  } write_request_t;

  bit                   memory_random = 0;
  int                   ready_percent = 100;
  longint               mem_cycle = 0;
  read_request_t        read_queue [4][$];
  logic [ADDR_BITS-1:0] aw_queue [4][$];
  bucket_t              w_queue [4][$];
  write_request_t       write_queue [4][$];
  longint               last_read_due [4] = '{default: 0};
  longint               last_write_due [4] = '{default: 0};

  function automatic longint due_after(input longint last);
    longint due;
    due = mem_cycle - 1 + (memory_random ? longint'($urandom_range(LATENCY_MAX, LATENCY_MIN)) : longint'(REPLAY_LATENCY));
    return (due < last) ? last : due;
  endfunction

  always @(posedge clk_mem) begin
    if (rst_mem_n) begin
      logic           next_rvalid [4];
      bucket_t        next_rdata [4];
      logic           next_bvalid [4];
      read_request_t  read;
      write_request_t write;
      mem_cycle++;
      for (int channel = 0; channel < 4; channel++) begin
        if (axi_arvalid[channel] === 1'b1 && axi_arready[channel]) begin
          judge_read(channel, axi_araddr[channel]);
          last_read_due[channel] = due_after(last_read_due[channel]);
          read_queue[channel].push_back('{address: axi_araddr[channel], due: last_read_due[channel]});
        end
        if (axi_awvalid[channel] === 1'b1 && axi_awready[channel]) begin
          aw_queue[channel].push_back(axi_awaddr[channel]);
        end
        if (axi_wvalid[channel] === 1'b1 && axi_wready[channel]) begin
          w_queue[channel].push_back(axi_wdata[channel]);
        end
        while (aw_queue[channel].size() > 0 && w_queue[channel].size() > 0) begin
          write.address = aw_queue[channel].pop_front();
          write.data = w_queue[channel].pop_front();
          last_write_due[channel] = due_after(last_write_due[channel]);
          write.due = last_write_due[channel];
          write.id = judge_write(channel, write.address, write.data);
          write_queue[channel].push_back(write);
        end

        next_rvalid[channel] = axi_rvalid[channel] && axi_rready[channel] !== 1'b1;
        next_rdata[channel] = axi_rdata[channel];
        if (!next_rvalid[channel] && read_queue[channel].size() > 0 && read_queue[channel][0].due <= mem_cycle) begin
          read = read_queue[channel].pop_front();
          next_rvalid[channel] = 1'b1;
          next_rdata[channel] = stored(channel, read.address);
        end
        next_bvalid[channel] = axi_bvalid[channel] && axi_bready[channel] !== 1'b1;
        if (!next_bvalid[channel] && write_queue[channel].size() > 0 && write_queue[channel][0].due <= mem_cycle) begin
          write = write_queue[channel].pop_front();
          store[{2'(channel), write.address}] = write.data;
          note_acknowledged(channel, write.id);
          next_bvalid[channel] = 1'b1;
        end
      end

      #(period_ns / 4.0);
      for (int channel = 0; channel < 4; channel++) begin
        axi_arready[channel] = $urandom_range(99) < ready_percent;
        axi_awready[channel] = $urandom_range(99) < ready_percent;
        axi_wready[channel] = $urandom_range(99) < ready_percent;
        axi_rvalid[channel] = next_rvalid[channel];
        axi_rdata[channel] = next_rdata[channel];
        axi_rresp[channel] = 2'b00;
        axi_bvalid[channel] = next_bvalid[channel];
        axi_bresp[channel] = 2'b00;
      end
    end
  end

  // ------------------------------------------------------------------
  // Host streams
  // Scripted queries go first; random traffic runs while host_on is 1.

  bit                    host_on = 0;
  int                    update_percent = 40;
  int                    offer_percent = 100;
  int                    result_ready_percent = 100;
  logic [INDEX_BITS-1:0] buckets [$];
  logic [KEY_BITS-1:0]   keys [4][$];
  int                    table_number = 0;
  logic [TAG_BITS-1:0]   next_tag [4] = '{default: '0};
  logic [VALUE_BITS-1:0] value_counter = 56'd1;
  query_t                script [4][$];
  int                    offered_id [4];

  function automatic logic [VALUE_BITS-1:0] next_value();
    logic [VALUE_BITS-1:0] value;
    value = value_counter * 56'h9E_3779_B97F_4A7D;
    value_counter++;
    return value;
  endfunction

  function automatic logic [KEY_BITS-1:0] some_key();
    if (keys[table_number].size() > 0 && $urandom_range(99) < 75) begin
      return keys[table_number][$urandom_range(keys[table_number].size() - 1)];
    end
    return key_for(buckets[$urandom_range(buckets.size() - 1)]);
  endfunction

  // An update whose bucket is busy waits for it on its engine, and no new
  // query of that bucket is offered meanwhile. Without this the searches,
  // which are short and many, would keep the updates out of the buckets.
  query_t                held_update [4];
  bit                    holding [4] = '{default: 0};
  int                    reserved [logic [INDEX_BITS-1:0]];

  function automatic bit choose(input int engine, output query_t query);
    bit update;
    update = $urandom_range(99) < update_percent;
    query.engine = engine;
    query.value = '0;
    if (update) begin
      query.op = ($urandom_range(99) < 30) ? OP_DELETE : OP_INSERT;
      if (query.op == OP_INSERT) begin
        query.value = next_value();
      end
    end else begin
      query.op = OP_SEARCH;
    end
    query.key = some_key();
    query.index = hash_index(query.key);
    if (reserved.exists(query.index)) begin
      return 0;
    end
    if (query.op == OP_INSERT && keys[table_number].size() < 2000) begin
      keys[table_number].push_back(query.key);
    end
    if (!free_for(update, engine, query.index)) begin
      if (update && !holding[engine]) begin
        held_update[engine] = query;
        holding[engine] = 1;
        reserved[query.index] = engine;
      end
      return 0;
    end
    return 1;
  endfunction

  task automatic script_query(input int engine, input logic [OP_BITS-1:0] op, input logic [KEY_BITS-1:0] key,
                              input logic [VALUE_BITS-1:0] value);
    query_t query;
    query.engine = engine;
    query.op = op;
    query.key = key;
    query.value = value;
    query.index = hash_index(key);
    script[engine].push_back(query);
  endtask

  function automatic void take(input int engine);
    int id;
    id = offered_id[engine];
    queries[id].taken = cycle;
    queries[id].first_base = base_in_force();
  endfunction

  function automatic void judge_result(input int engine, input logic [RESULT_BITS-1:0] data);
    logic [STATUS_BITS-1:0] status;
    logic [TAG_BITS-1:0]    tag;
    logic [VALUE_BITS-1:0]  value;
    logic [KEY_BITS-1:0]    key;
    query_t                 query;
    int                     id;
    {status, tag, value, key} = data;
    results_judged++;
    status_count[status]++;
    if (!by_tag[engine].exists(tag) || queries[by_tag[engine][tag]].key !== key ||
        queries[by_tag[engine][tag]].taken < 0) begin
      fail($sformatf("engine %0d gave a result (status %0d) for tag %02h key %016h, which is not open", engine,
                     status, tag, key));
      return;
    end
    id = by_tag[engine][tag];
    query = queries[id];
    if (query.op == OP_SEARCH && base_waiting) begin
      searches_in_wait++;
    end
    if (is_update(query.op) && query.read_seen && base_requested >= 0 &&
        base_request_cycle[base_requested] > query.read_cycle) begin
      spanning++;
    end
    if (!query.read_seen) begin
      fail($sformatf("engine %0d answered the %s (status %0d) before its read was seen on channel %0d", engine,
                     query_text(query), status, query.channel));
    end else if (status !== query.outcome.status || value !== query.outcome.value) begin
      fail($sformatf("engine %0d %s: status %0d value %014h, expected status %0d value %014h from %s as read on channel %0d",
                     engine, query_text(query), status, value, query.outcome.status, query.outcome.value,
                     place_text(query.read_address), query.read_channel));
    end else if (query.outcome.written && query.acknowledged != 4'hF) begin
      fail($sformatf("engine %0d answered the %s before every replica had acknowledged its write of %s (channels %b written, %b acknowledged)",
                     engine, query_text(query), place_text(query.read_address), query.written,
                     query.acknowledged));
    end else if (!query.outcome.written && query.written != 4'h0) begin
      fail($sformatf("engine %0d answered the %s, which changes nothing, after writes on channels %b", engine,
                     query_text(query), query.written));
    end
    close_id(id);
  endfunction

  always @(posedge clk_core) begin
    bit taken [4];
    // cfg_ack moves on a clk_cfg edge, so the first core edge that samples
    // it at 1 follows the edge at which it rose.
    if (judging && base_waiting && cfg_ack === 1'b1 && base_ack_cycle[base_requested] < 0) begin
      base_ack_cycle[base_requested] = cycle - 1;
    end
    for (int engine = 0; engine < 4; engine++) begin
      taken[engine] = 0;
      if (judging && res_valid[engine] === 1'b1 && res_ready[engine]) begin
        judge_result(engine, res_data[engine]);
      end
      if (judging && qry_valid[engine] && qry_ready[engine] === 1'b1) begin
        take(engine);
        taken[engine] = 1;
      end
    end
    #(period_ns / 4.0);
    for (int engine = 0; engine < 4; engine++) begin
      res_ready[engine] = $urandom_range(99) < result_ready_percent;
      if (taken[engine]) begin
        qry_valid[engine] = 1'b0;
      end
      if (judging && !qry_valid[engine] && !by_tag[engine].exists(next_tag[engine])) begin
        query_t query;
        bit     ready;
        ready = 0;
        if (script[engine].size() > 0) begin
          query = script[engine].pop_front();
          ready = 1;
        end else if (holding[engine] && !open_on_index.exists(held_update[engine].index)) begin
          query = held_update[engine];
          holding[engine] = 0;
          reserved.delete(query.index);
          ready = 1;
        end else if (host_on && $urandom_range(99) < offer_percent) begin
          for (int attempt = 0; attempt < 8 && !ready; attempt++) begin
            ready = choose(engine, query);
          end
        end
        if (ready) begin
          query.tag = next_tag[engine];
          offered_id[engine] = open_id(query);
          by_tag[engine][next_tag[engine]] = offered_id[engine];
          qry_data[engine] = {query.op, next_tag[engine], query.value, query.key};
          qry_valid[engine] = 1'b1;
          next_tag[engine]++;
        end
      end
    end
  end

  // watchdog on open queries and on the run
  always @(posedge clk_core) begin
    if (judging && cycle % 256 == 0) begin
      foreach (queries[id]) begin
        if (queries[id].taken >= 0 && cycle - queries[id].taken > longint'(OPEN_LIMIT)) begin
          fail($sformatf("watchdog: the %s has been open for more than %0d cycles", query_text(queries[id]),
                         OPEN_LIMIT));
          finish_run();
        end
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: run longer than its cycle limit");
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // Register host on clk_cfg

  int     cfg_accesses = 0;
  int     cfg_acks = 0;
  longint base_wait_least = -1;
  longint base_wait_most = 0;

  always @(posedge clk_cfg) begin
    if (judging) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        fail($sformatf("cfg_ack is %b", cfg_ack));
      end else if (cfg_ack === 1'b1 && cfg_req !== 1'b1) begin
        fail("cfg_ack at 1 while cfg_req is 0, expected exactly one cfg_ack for each access");
      end else if (cfg_ack === 1'b1) begin
        cfg_acks++;
      end
    end
  end

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    longint start;
    int     limit;
    bit     base_write;
    bit     acked;
    base_write = write && address == REG_BASE;
    limit = base_write ? BASE_ACK_LIMIT : CFG_ACK_LIMIT;
    @(posedge clk_cfg);
    #(period_ns / 4.0);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_accesses++;
    if (base_write) begin
      note_base({data[31:6], 6'b0});
      base_waiting = 1;
    end
    start = cycle;
    acked = 0;
    while (!acked && cycle - start <= longint'(limit)) begin
      @(posedge clk_cfg);
      acked = cfg_ack === 1'b1;
    end
    if (!acked) begin
      if (base_write) begin
        fail($sformatf("no cfg_ack for the write of BASE %08h within %0d cycles of its request (%0d queries open)",
                       {data[31:6], 6'b0}, limit, queries.size()));
      end else begin
        fail($sformatf("no cfg_ack for the %s of register %04h within %0d cycles", write ? "write" : "read",
                       address, limit));
      end
      finish_run();
    end
    if (base_write) begin
      if (base_ack_cycle[base_requested] < 0) begin
        fail($sformatf("cfg_ack of the write of BASE %08h seen on clk_cfg but at no core edge before",
                       {data[31:6], 6'b0}));
        base_ack_cycle[base_requested] = cycle;
      end
      base_waiting = 0;
      if (base_wait_least < 0 || cycle - start < base_wait_least) begin
        base_wait_least = cycle - start;
      end
      if (cycle - start > base_wait_most) begin
        base_wait_most = cycle - start;
      end
    end
    read_data = cfg_rdata;
    #(period_ns / 4.0);
    cfg_req = 1'b0;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_expect(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== want) begin
      fail($sformatf("%s read %08h, expected %08h", what, value, want));
    end
  endtask

  // The low six bits are written at random, since BASE ignores them.
  task automatic write_base(input logic [ADDR_BITS-1:0] base);
    cfg_write(REG_BASE, base | 32'($urandom_range(63)));
  endtask

  // ------------------------------------------------------------------
  // Sequences

  int regions [$];
  int replays_old = 0;
  int replays_new = 0;

  // a BASE in a region of its own
  function automatic logic [ADDR_BITS-1:0] new_base();
    int region;
    region = regions.pop_front();
    return {8'(region), 24'h0} + {8'h0, 24'($urandom_range(24'hC0_0000 / 64 - 1)) << 6};
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit offering();
    for (int engine = 0; engine < 4; engine++) begin
      if (qry_valid[engine] || script[engine].size() > 0 || holding[engine]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic quiesce(input string when);
    longint start;
    host_on = 0;
    start = cycle;
    while ((offering() || queries.size() > 0) && cycle - start < longint'(WAIT_LIMIT)) begin
      @(posedge clk_core);
    end
    if (offering() || queries.size() > 0) begin
      fail($sformatf("%s: %0d queries still open after %0d cycles", when, queries.size(), WAIT_LIMIT));
      finish_run();
    end
    wait_cycles(40);
  endtask

  task automatic bring_up();
    wait_cycles(6);
    #(period_ns / 4.0);
    div_sync = 1'b1;
    sync_edge = cycle + 1;
    divided_running = 1;
    wait_cycles(1);
    #(period_ns / 4.0);
    div_sync = 1'b0;
    wait_cycles(40);
    #(period_ns * 0.6);
    rst_mem_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    judging = 1;
    wait_cycles(16);
    cfg_expect(REG_ID, ID_VALUE, "ID");
    for (int row = 0; row < 64; row++) begin
      matrix[row] = INDEX_BITS'(1) << (row % INDEX_BITS);
      cfg_write(REG_MATRIX + 16'(row * 4), {8'($urandom), matrix[row]});
    end
  endtask

  // One update of the replay. BASE is B0 and the bucket of key at B0 is
  // empty. At B1 the bucket holds other_key in slot 0 of every replica. The
  // INSERT is taken at cycle 0, its owner reads at B0 a few cycles later,
  // and the host writes B1 to BASE at cycle 20, while the read is in flight.
  task automatic replay(input int number, input int engine, input int owner);
    logic [ADDR_BITS-1:0]  old_base;
    logic [ADDR_BITS-1:0]  new_base_value;
    logic [INDEX_BITS-1:0] index;
    logic [KEY_BITS-1:0]   key;
    logic [KEY_BITS-1:0]   other_key;
    int                    id;
    longint                start;
    string                 applied;
    int                    change;
    query_t                update;

    old_base = new_base();
    new_base_value = new_base();
    index = {8'h0, 14'($urandom), 2'(owner)};
    key = key_for(index);
    other_key = key_for(index);
    bases_known.push_back(old_base);
    bases_known.push_back(new_base_value);
    preload(new_base_value + {2'b0, index, 6'b0}, {384'h0, TAG_USED, 56'h5555, other_key});
    write_base(old_base);
    wait_cycles(8);

    script_query(engine, OP_INSERT, key, 56'h1234);
    start = cycle;
    while (script[engine].size() > 0 || qry_valid[engine]) begin
      @(posedge clk_core);
      if (cycle - start > longint'(WAIT_LIMIT)) begin
        fail($sformatf("replay %0d: engine %0d never took the INSERT", number, engine));
        finish_run();
      end
    end
    id = offered_id[engine];
    while (cycle < queries[id].taken + 20) begin
      @(posedge clk_core);
    end
    write_base(new_base_value);
    change = base_requested;
    cfg_expect(REG_BASE, new_base_value, $sformatf("replay %0d: BASE", number));
    start = cycle;
    while (queries.exists(id) && cycle - start < longint'(WAIT_LIMIT)) begin
      @(posedge clk_core);
    end
    update = last_closed[engine];

    // searches of both keys on every engine, all after cfg_ack
    for (int other = 0; other < 4; other++) begin
      script_query(other, OP_SEARCH, key, '0);
    end
    quiesce($sformatf("replay %0d, searches of the new key", number));
    for (int other = 0; other < 4; other++) begin
      script_query(other, OP_SEARCH, other_key, '0);
    end
    quiesce($sformatf("replay %0d, searches of the key at B1", number));
    check_tables($sformatf("replay %0d", number));
    applied = "neither";
    if (update.read_base == old_base) begin
      applied = "B0";
      replays_old++;
    end else if (update.read_base == new_base_value) begin
      applied = "B1";
      replays_new++;
    end
    $display("replay %0d: INSERT of key %016h on engine %0d, owner %0d, B0 %08h, B1 %08h: read at %08h (%s) %0d cycles after the take, written at %08h; BASE write requested %0d cycles after the take and acknowledged %0d cycles later",
             number, key, engine, owner, old_base, new_base_value, update.read_address, applied,
             update.read_cycle - update.taken, update.write_address, base_request_cycle[change] - update.taken,
             base_ack_cycle[change] - base_request_cycle[change]);
  endtask

  // random traffic with BASE writes among the given tables
  task automatic random_phase();
    logic [ADDR_BITS-1:0] tables [4];
    logic [ADDR_BITS-1:0] current;
    logic [ADDR_BITS-1:0] next;
    int                   first_write;

    // tables and buckets
    for (int number = 0; number < 4; number++) begin
      tables[number] = new_base();
      bases_known.push_back(tables[number]);
    end
    while (buckets.size() < BUCKETS) begin
      logic [INDEX_BITS-1:0] index;
      bit                    used;
      index = {8'h0, 14'($urandom), 2'(buckets.size() % 4)};
      used = 0;
      foreach (buckets[number]) begin
        if (buckets[number] == index) begin
          used = 1;
        end
      end
      if (!used) begin
        buckets.push_back(index);
      end
    end

    // 200 keys in each table, so the tables differ
    foreach (tables[number]) begin
      repeat (200) begin
        logic [KEY_BITS-1:0]  key;
        logic [ADDR_BITS-1:0] address;
        outcome_t             outcome;
        key = key_for(buckets[$urandom_range(BUCKETS - 1)]);
        address = tables[number] + {2'b0, hash_index(key), 6'b0};
        outcome = apply(OP_INSERT, next_value(), key, expected_bucket(address));
        if (outcome.written) begin
          preload(address, outcome.bucket);
          keys[number].push_back(key);
        end
      end
    end
    write_base(tables[0]);
    current = tables[0];
    first_write = base_requested;
    table_number = 0;

    // traffic
    memory_random = 1;
    ready_percent = 85;
    result_ready_percent = 60;
    update_percent = 45;
    offer_percent = 30;
    host_on = 1;
    for (int count = 0; count < BASE_WRITES; count++) begin
      wait_cycles($urandom_range(1000, 200));
      if (count < 3) begin
        table_number = count + 1;
      end else begin
        do begin
          table_number = $urandom_range(3);
        end while (tables[table_number] == current);
      end
      next = tables[table_number];
      write_base(next);
      current = next;
      result_ready_percent = $urandom_range(100, 30);
      if (count % 3 == 2) begin
        cfg_expect(REG_BASE, current, $sformatf("BASE after random-phase write %0d", count));
      end
    end
    wait_cycles(800);
    quiesce("random phase");
    check_tables("end of the random phase");
    $display("random phase: %0d BASE writes among 4 tables", base_requested - first_write);
    $display("%0d updates had read their bucket when a BASE write was requested; %0d were taken before a BASE write that came before their read, %0d of these read at the old BASE; %0d searches answered while a BASE write waited",
             spanning, straddled, straddled_old, searches_in_wait);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0;
    $display("BASE switch bench, seed %0d, clk_core period %0.6f ns", seed, period_ns);
    for (int region = 0; region < 256; region++) begin
      regions.push_back(region);
    end
    regions.shuffle();
    bring_up();

    // replay of the BASE switch, two updates for each owner, the first
    // four taken by the owner itself and the others by its neighbour
    for (int number = 0; number < 8; number++) begin
      replay(number, (number % 4 + number / 4) % 4, number % 4);
    end

    $display("replay: %0d updates read at B0 and %0d at B1", replays_old, replays_new);
    random_phase();

    if (cfg_acks != cfg_accesses) begin
      fail($sformatf("%0d cfg_ack pulses for %0d register accesses", cfg_acks, cfg_accesses));
    end
    $display("%0d BASE writes, cfg_ack after %0d to %0d cycles; judged %0d results (OK %0d, MISS %0d, FULL %0d, ERROR %0d), %0d reads, %0d writes in %0d cycles",
             base_requested + 1, base_wait_least, base_wait_most, results_judged, status_count[0], status_count[1],
             status_count[2], status_count[3], reads_judged, writes_judged, cycle);
    finish_run();
  end

endmodule
