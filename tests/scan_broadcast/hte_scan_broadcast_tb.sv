// Bench of hte_top: scan shift in the middle of a broadcast, then the resets
module hte_scan_broadcast_tb;
  import hte_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_ID     = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_BASE   = 16'h0008;
  localparam logic [15:0] REG_MATRIX = 16'h0100;
  localparam logic [31:0] ID_VALUE   = 32'h4854_0001;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int  MEMORY_LATENCY = 6;
  localparam int  RESET_CYCLES = 48;
  localparam int  ROUNDS = 4;
  localparam int  MORE_ROUNDS = 4;
  localparam int  WAIT_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam logic [TAG_BITS-1:0] TAG_USED = 8'h01;

  typedef logic [BUCKET_BITS-1:0] bucket_t;

  typedef struct packed {
    logic [STATUS_BITS-1:0] status;
    logic [VALUE_BITS-1:0]  value;
    logic                   written;
    bucket_t                bucket;
  } outcome_t;

  typedef struct {
    logic [OP_BITS-1:0]     op;
    logic [VALUE_BITS-1:0]  value;
    logic [KEY_BITS-1:0]    key;
    logic [ADDR_BITS-1:0]   address;
    outcome_t               outcome;
    longint                 offered;
  } query_t;

  // ------------------------------------------------------------------
  // Run state

  int     seed = 1;
  real    period_ns = 0.888889;
  longint cycle = 0;
  int     failures = 0;
  string  first_failure = "";

  function automatic void fail(input string reason);
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("cycle %0d: %s", cycle, reason);
    end
    if (failures <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, reason);
    end
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_failure, failures);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Clocks and pins

  logic   clk_core = 1'b0;
  logic   clk_scan = 1'b0;
  logic   clk_mem = 1'b0;
  logic   clk_cfg = 1'b0;
  longint sync_edge = 0;
  bit     divided_running = 0;
  int     scan_rises = 0;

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

  // clk_mem and clk_cfg are the bench's copies of the divided clocks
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

  // clk_scan runs from the start; it is used only while scan_mode is 1
  initial begin
    #3.3;
    forever begin
      scan_rises++;
      clk_scan = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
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
  // Reference model

  logic [INDEX_BITS-1:0] matrix [64];
  logic [ADDR_BITS-1:0]  base = '0;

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

  function automatic logic [ADDR_BITS-1:0] address_of(input logic [KEY_BITS-1:0] key);
    return {base[31:6], 6'b0} + {hash_index(key), 6'b0};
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

  // host's table, and the replicas keyed by {channel, address}
  bucket_t table_data [logic [ADDR_BITS-1:0]];
  bucket_t store [logic [ADDR_BITS+1:0]];

  function automatic bucket_t table_bucket(input logic [ADDR_BITS-1:0] address);
    if (table_data.exists(address)) begin
      return table_data[address];
    end
    return '0;
  endfunction

  function automatic bucket_t stored(input int channel, input logic [ADDR_BITS-1:0] address);
    if (store.exists({2'(channel), address})) begin
      return store[{2'(channel), address}];
    end
    return '0;
  endfunction

  // ------------------------------------------------------------------
  // Judged state
  // judging is 0 from the entry into scan mode until the resets end.

  bit      judging = 0;
  query_t  open_queries [4][logic [TAG_BITS-1:0]];
  int      busy [logic [ADDR_BITS-1:0]];
  bit      update_busy [logic [ADDR_BITS-1:0]];
  bucket_t expected_writes [logic [ADDR_BITS+1:0]];
  int      acknowledged [logic [ADDR_BITS-1:0]];
  int      results_judged = 0;
  int      writes_judged = 0;
  int      reads_judged = 0;

  function automatic void forget_traffic();
    for (int engine = 0; engine < 4; engine++) begin
      open_queries[engine].delete();
    end
    busy.delete();
    update_busy.delete();
    expected_writes.delete();
    acknowledged.delete();
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    for (int engine = 0; engine < 4; engine++) begin
      count += open_queries[engine].size();
    end
    return count;
  endfunction

  // ------------------------------------------------------------------
  // AXI memory of each replica
  // The latency is short so that the owners finish updates fast enough to
  // keep the broadcast bus busy. A write takes effect with its B response.

  typedef struct {
    logic [ADDR_BITS-1:0] address;
    longint               due;
  } read_request_t;

  typedef struct {
    logic [ADDR_BITS-1:0] address;
    bucket_t              data;
    longint               due;
  } write_request_t;

  longint               mem_cycle = 0;
  read_request_t        read_queue [4][$];
  logic [ADDR_BITS-1:0] aw_queue [4][$];
  bucket_t              w_queue [4][$];
  write_request_t       write_queue [4][$];

  function automatic void judge_read(input int channel, input logic [ADDR_BITS-1:0] address);
    if (!judging) begin
      return;
    end
    reads_judged++;
    if (!busy.exists(address)) begin
      fail($sformatf("channel %0d read %08h, which no open query needs", channel, address));
    end
  endfunction

  function automatic void judge_write(input int channel, input logic [ADDR_BITS-1:0] address, input bucket_t data);
    logic [ADDR_BITS+1:0] place;
    if (!judging) begin
      return;
    end
    writes_judged++;
    place = {2'(channel), address};
    if (!expected_writes.exists(place)) begin
      fail($sformatf("stale write on channel %0d: bucket %08h, which no open update changes (data %h...)",
                     channel, address, data[BUCKET_BITS-1 -: 64]));
    end else if (data !== expected_writes[place]) begin
      fail($sformatf("channel %0d wrote bucket %08h with data that differs from the update's in bits %h",
                     channel, address, data ^ expected_writes[place]));
      expected_writes.delete(place);
    end else begin
      expected_writes.delete(place);
    end
  endfunction

  function automatic void note_acknowledged(input logic [ADDR_BITS-1:0] address);
    if (!judging) begin
      return;
    end
    if (acknowledged.exists(address)) begin
      acknowledged[address]++;
    end else begin
      acknowledged[address] = 1;
    end
  endfunction

  // reset with the channels
  always @(negedge rst_mem_n) begin
    for (int channel = 0; channel < 4; channel++) begin
      read_queue[channel].delete();
      aw_queue[channel].delete();
      w_queue[channel].delete();
      write_queue[channel].delete();
      axi_arready[channel] = 1'b0;
      axi_awready[channel] = 1'b0;
      axi_wready[channel] = 1'b0;
      axi_rvalid[channel] = 1'b0;
      axi_bvalid[channel] = 1'b0;
    end
  end

  always @(posedge clk_mem) begin
    if (rst_mem_n) begin
      logic                 next_rvalid [4];
      bucket_t              next_rdata [4];
      logic                 next_bvalid [4];
      read_request_t        read;
      write_request_t       write;
      mem_cycle++;
      for (int channel = 0; channel < 4; channel++) begin
        if (axi_arvalid[channel] === 1'b1 && axi_arready[channel]) begin
          judge_read(channel, axi_araddr[channel]);
          read_queue[channel].push_back('{address: axi_araddr[channel], due: mem_cycle + MEMORY_LATENCY - 1});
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
          write.due = mem_cycle + MEMORY_LATENCY - 1;
          judge_write(channel, write.address, write.data);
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
          note_acknowledged(write.address);
          next_bvalid[channel] = 1'b1;
        end
      end

      #(period_ns / 4.0);
      if (rst_mem_n) begin
        for (int channel = 0; channel < 4; channel++) begin
          axi_arready[channel] = 1'b1;
          axi_awready[channel] = 1'b1;
          axi_wready[channel] = 1'b1;
          axi_rvalid[channel] = next_rvalid[channel];
          axi_rdata[channel] = next_rdata[channel];
          axi_rresp[channel] = 2'b00;
          axi_bvalid[channel] = next_bvalid[channel];
          axi_bresp[channel] = 2'b00;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Host streams
  // A bucket with an open update is offered nothing else, and an update only
  // to a bucket with nothing open, so that every result and every write has
  // one right value. A query is open from its offer on.

  bit                    host_on = 0;
  int                    update_percent = 50;
  logic [KEY_BITS-1:0]   keys [$];
  logic [TAG_BITS-1:0]   next_tag [4] = '{default: '0};
  logic [VALUE_BITS-1:0] value_counter = 56'd1;
  query_t                offered [4];
  logic [TAG_BITS-1:0]   offered_tag [4];

  function automatic logic [VALUE_BITS-1:0] next_value();
    logic [VALUE_BITS-1:0] value;
    value = value_counter * 56'h9E_3779_B97F_4A7D;
    value_counter++;
    return value;
  endfunction

  function automatic void make_busy(input logic [ADDR_BITS-1:0] address, input bit update);
    if (busy.exists(address)) begin
      busy[address]++;
    end else begin
      busy[address] = 1;
    end
    if (update) begin
      update_busy[address] = 1;
    end
  endfunction

  function automatic void make_free(input logic [ADDR_BITS-1:0] address);
    busy[address]--;
    if (busy[address] == 0) begin
      busy.delete(address);
      update_busy.delete(address);
    end
  endfunction

  function automatic bit choose(input int engine, output query_t query, output logic [TAG_BITS-1:0] tag);
    int  roll;
    bit  update;
    roll = $urandom_range(99);
    update = roll < update_percent;
    query.value = '0;
    if (update) begin
      if ($urandom_range(99) < 25 && keys.size() > 0) begin
        query.op = OP_DELETE;
        query.key = keys[$urandom_range(keys.size() - 1)];
      end else begin
        query.op = OP_INSERT;
        query.value = next_value();
        query.key = ($urandom_range(99) < 20 && keys.size() > 0) ? keys[$urandom_range(keys.size() - 1)]
                                                                   : {$urandom, $urandom};
      end
    end else begin
      query.op = OP_SEARCH;
      query.key = ($urandom_range(99) < 75 && keys.size() > 0) ? keys[$urandom_range(keys.size() - 1)]
                                                                 : {$urandom, $urandom};
    end
    query.address = address_of(query.key);
    if (update_busy.exists(query.address) || (update && busy.exists(query.address))) begin
      return 0;
    end
    tag = next_tag[engine];
    if (open_queries[engine].exists(tag)) begin
      return 0;
    end
    next_tag[engine]++;
    query.offered = cycle;
    make_busy(query.address, update);
    return 1;
  endfunction

  // outcome and writes fixed at the take
  function automatic void take(input int engine);
    query_t query;
    query = offered[engine];
    query.outcome = apply(query.op, query.value, query.key, table_bucket(query.address));
    if (query.outcome.written) begin
      table_data[query.address] = query.outcome.bucket;
      for (int channel = 0; channel < 4; channel++) begin
        expected_writes[{2'(channel), query.address}] = query.outcome.bucket;
      end
      if (query.op == OP_INSERT) begin
        keys.push_back(query.key);
      end
    end
    open_queries[engine][offered_tag[engine]] = query;
  endfunction

  function automatic void judge_result(input int engine, input logic [RESULT_BITS-1:0] data);
    logic [STATUS_BITS-1:0] status;
    logic [TAG_BITS-1:0]    tag;
    logic [VALUE_BITS-1:0]  value;
    logic [KEY_BITS-1:0]    key;
    query_t                 query;
    {status, tag, value, key} = data;
    results_judged++;
    if (!open_queries[engine].exists(tag) || open_queries[engine][tag].key !== key) begin
      fail($sformatf("engine %0d gave a result for tag %02h key %016h, which is not open", engine, tag, key));
      return;
    end
    query = open_queries[engine][tag];
    open_queries[engine].delete(tag);
    if (status !== query.outcome.status || value !== query.outcome.value) begin
      fail($sformatf("engine %0d op %0d key %016h: status %0d value %014h, expected status %0d value %014h",
                     engine, query.op, key, status, value, query.outcome.status, query.outcome.value));
    end
    if (query.outcome.written) begin
      if (!acknowledged.exists(query.address) || acknowledged[query.address] != 4) begin
        fail($sformatf("engine %0d answered the update of %08h before all four replicas had its write",
                       engine, query.address));
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (expected_writes.exists({2'(channel), query.address})) begin
          fail($sformatf("channel %0d never wrote %08h for the update answered on engine %0d",
                         channel, query.address, engine));
          expected_writes.delete({2'(channel), query.address});
        end
      end
      acknowledged.delete(query.address);
    end
    make_free(query.address);
  endfunction

  always @(posedge clk_core) begin
    bit taken [4];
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
      if (taken[engine]) begin
        qry_valid[engine] = 1'b0;
      end
      if (host_on && judging && !qry_valid[engine]) begin
        query_t              query;
        logic [TAG_BITS-1:0] tag;
        if (choose(engine, query, tag)) begin
          offered[engine] = query;
          offered_tag[engine] = tag;
          qry_data[engine] = {query.op, tag, query.value, query.key};
          qry_valid[engine] = 1'b1;
        end
      end
    end
  end

  // watchdog on open queries
  always @(posedge clk_core) begin
    if (judging && cycle % 1024 == 0) begin
      for (int engine = 0; engine < 4; engine++) begin
        query_t waiting [logic [TAG_BITS-1:0]];
        waiting = open_queries[engine];
        foreach (waiting[tag]) begin
          if (cycle - waiting[tag].offered > 4000) begin
            fail($sformatf("engine %0d query tag %02h open for more than 4000 cycles", engine, tag));
            finish_run();
          end
        end
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("run longer than its cycle limit");
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // Register host on clk_cfg

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge clk_cfg);
    #(period_ns / 4.0);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("no cfg_ack for register %04h", address));
        break;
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

  task automatic cfg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("register %s read %08h, expected %08h", what, value, expected));
    end
  endtask

  // A new BASE and matrix each time, because shift changes every register
  // on the chains.
  task automatic configure();
    base = $urandom;
    cfg_expect(REG_ID, ID_VALUE, "ID");
    cfg_write(REG_BASE, base);
    for (int row = 0; row < 64; row++) begin
      matrix[row] = 24'($urandom);
      cfg_write(REG_MATRIX + 16'(row * 4), {8'($urandom), matrix[row]});
    end
    cfg_expect(REG_BASE, {base[31:6], 6'b0}, "BASE");
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
    cfg_expect(REG_STATUS, 32'h0, "STATUS");
  endtask

  // new table in all four replicas
  function automatic void write_table(input int count);
    table_data.delete();
    store.delete();
    keys.delete();
    repeat (count) begin
      logic [KEY_BITS-1:0]  key;
      logic [ADDR_BITS-1:0] address;
      outcome_t             outcome;
      key = {$urandom, $urandom};
      address = address_of(key);
      outcome = apply(OP_INSERT, next_value(), key, table_bucket(address));
      table_data[address] = outcome.bucket;
      keys.push_back(key);
    end
    foreach (table_data[address]) begin
      for (int channel = 0; channel < 4; channel++) begin
        store[{2'(channel), address}] = table_data[address];
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Sequences

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic scan_cycles(input int count);
    repeat (count) @(negedge clk_scan);
    #(SCAN_PERIOD_NS / 4.0);
  endtask

  // traffic off, everything open must end
  function automatic bit offering();
    for (int engine = 0; engine < 4; engine++) begin
      if (qry_valid[engine]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic quiesce();
    longint start;
    host_on = 0;
    start = cycle;
    while ((offering() || open_count() > 0 || expected_writes.size() > 0) && cycle - start < WAIT_LIMIT) begin
      @(posedge clk_core);
    end
    if (open_count() > 0 || expected_writes.size() > 0) begin
      fail($sformatf("%0d queries and %0d writes still open after %0d cycles", open_count(),
                     expected_writes.size(), WAIT_LIMIT));
    end
    wait_cycles(60);
  endtask

  // replicas against the table
  function automatic void check_replicas(input string when);
    int differ;
    differ = 0;
    foreach (store[place]) begin
      bucket_t expected;
      expected = table_bucket(place[ADDR_BITS-1:0]);
      if (store[place] !== expected) begin
        differ++;
        if (differ <= 3) begin
          fail($sformatf("%s: replica %0d holds %h... at %08h, expected %h...", when, place[ADDR_BITS+1:ADDR_BITS],
                         store[place][BUCKET_BITS-1 -: 64], place[ADDR_BITS-1:0], expected[BUCKET_BITS-1 -: 64]));
        end
      end
    end
    foreach (table_data[address]) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (stored(channel, address) !== table_data[address]) begin
          differ++;
          if (differ <= 3) begin
            fail($sformatf("%s: replica %0d lacks bucket %08h", when, channel, address));
          end
        end
      end
    end
    if (differ > 3) begin
      fail($sformatf("%s: %0d buckets differ in all", when, differ));
    end
  endfunction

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
    configure();
    write_table(256);
  endtask

  // ------------------------------------------------------------------
  // Scan shift
  // RTL has no chains, so the bench stands in for them. Just after every
  // clk_tree edge with scan_en at 1 it loads random values into the
  // registers of the broadcast path, as the chains of a netlist would: the
  // engines' broadcast outputs, the arbiter, both bus registers with their
  // valid and first bits, the acknowledgement registers and every
  // remote-update queue. The last edge of a shift loads bc_in_valid with 1,
  // so each shift ends with a bucket of arbitrary data on the bus. Other
  // registers keep their state.

  bit  last_shift_edge = 0;
  bit  shifting = 0;
  int  side_hits [2] = '{0, 0};
  int  beat_hits [2] = '{0, 0};
  int  shifts = 0;
  int  shifts_on_bus = 0;
  int  window_arrivals = 0;

  // bus state between edges, with the grant that loaded it
  logic               bus_valid_now = 1'b0;
  logic               bus_first_now = 1'b0;
  logic [ENGINES-1:0] grant_now = '0;
  logic [ENGINES-1:0] loaded_by = '0;

  always @(negedge dut.clk_tree) begin
    loaded_by = grant_now;
    grant_now = dut.u_crossbar.bc_grant;
    bus_valid_now = dut.u_crossbar.bc_in_valid;
    bus_first_now = dut.u_crossbar.bc_in_first;
  end

`define LOAD_ENGINE(n) \
    dut.u_engine``n.u_bucket_modify.bc_valid_q = 1'($urandom); \
    dut.u_engine``n.u_bucket_modify.bc_first_q = 1'($urandom); \
    dut.u_engine``n.u_bucket_modify.bc_index_q = 24'($urandom); \
    dut.u_engine``n.u_bucket_modify.bc_entry_q = 4'($urandom); \
    dut.u_engine``n.u_bucket_modify.bc_data_q = {8{$urandom}}; \
    dut.u_engine``n.u_bucket_modify.bc_high_q = {8{$urandom}}; \
    for (int entry = 0; entry < 4; entry++) begin \
      dut.u_engine``n.u_remote_queue.index_q[entry] = 24'($urandom); \
      dut.u_engine``n.u_remote_queue.owner_q[entry] = 2'($urandom); \
      dut.u_engine``n.u_remote_queue.entry_q[entry] = 4'($urandom); \
      dut.u_engine``n.u_remote_queue.low_q[entry] = {8{$urandom}}; \
      dut.u_engine``n.u_remote_queue.high_q[entry] = {8{$urandom}}; \
    end \
    for (int entry = 0; entry < 64; entry++) begin \
      dut.u_engine``n.u_remote_queue.issued_owner_q[entry] = 2'($urandom); \
      dut.u_engine``n.u_remote_queue.issued_entry_q[entry] = 4'($urandom); \
    end \
    dut.u_engine``n.u_remote_queue.complete_q = 4'($urandom); \
    dut.u_engine``n.u_remote_queue.fill_q = 2'($urandom); \
    dut.u_engine``n.u_remote_queue.drain_q = 2'($urandom); \
    dut.u_engine``n.u_remote_queue.held_q = 3'($urandom); \
    dut.u_engine``n.u_remote_queue.ready_q = 1'($urandom); \
    dut.u_engine``n.u_remote_queue.wr_valid_q = 1'($urandom); \
    dut.u_engine``n.u_remote_queue.wr_first_q = 1'($urandom); \
    dut.u_engine``n.u_remote_queue.wr_index_q = 24'($urandom); \
    dut.u_engine``n.u_remote_queue.wr_data_q = {8{$urandom}}; \
    dut.u_engine``n.u_remote_queue.issued_fill_q = 6'($urandom); \
    dut.u_engine``n.u_remote_queue.issued_drain_q = 6'($urandom); \
    dut.u_engine``n.u_remote_queue.ack_valid_q = 1'($urandom); \
    dut.u_engine``n.u_remote_queue.ack_owner_q = 2'($urandom); \
    dut.u_engine``n.u_remote_queue.ack_entry_q = 4'($urandom); \
    dut.u_engine``n.u_remote_queue.ack_error_q = 1'($urandom);

  task automatic load_shifted(input bit last);
    `LOAD_ENGINE(0)
    `LOAD_ENGINE(1)
    `LOAD_ENGINE(2)
    `LOAD_ENGINE(3)
    dut.u_crossbar.u_bc_arbiter.grant = 4'($urandom);
    dut.u_crossbar.u_bc_arbiter.first = 1'($urandom);
    dut.u_crossbar.u_bc_arbiter.second = 1'($urandom);
    dut.u_crossbar.u_bc_arbiter.after_last = 4'($urandom);
    dut.u_crossbar.bc_west_q = {$urandom, $urandom, {8{$urandom}}};
    dut.u_crossbar.bc_east_q = {$urandom, $urandom, {8{$urandom}}};
    dut.u_crossbar.bc_west_owner_q = 1'($urandom);
    dut.u_crossbar.bc_east_owner_q = 2'($urandom);
    dut.u_crossbar.bc_in_valid = last ? 1'b1 : 1'($urandom);
    dut.u_crossbar.bc_in_first = 1'($urandom);
    dut.u_crossbar.ack_in_valid = 16'($urandom);
    dut.u_crossbar.ack_in_entry = 16'($urandom);
    dut.u_crossbar.ack_in_error = 4'($urandom);
  endtask

`undef LOAD_ENGINE

  // bus at the first shift edge
  always @(posedge dut.clk_tree) begin
    if (scan_en === 1'b1) begin
      if (!shifting) begin
        int source;
        shifting = 1;
        shifts++;
        source = -1;
        for (int engine = 0; engine < 4; engine++) begin
          if (loaded_by[engine]) begin
            source = engine;
          end
        end
        if (bus_valid_now === 1'b1 && source >= 0) begin
          shifts_on_bus++;
          side_hits[source / 2]++;
          beat_hits[bus_first_now]++;
        end
        $display("cycle %0d: shift %0d starts with bc_in_valid %b, bc_in_first %b, bucket of engine %0d in the %s bus register",
                 cycle, shifts, bus_valid_now, bus_first_now, source,
                 source < 0 ? "no" : (source < 2 ? "west" : "east"));
      end
      #0.05;
      load_shifted(last_shift_edge);
    end else begin
      shifting = 0;
    end
  end

  // bus beats taken between shift and reset
  always @(posedge dut.clk_tree) begin
    if (!judging && scan_en !== 1'b1 && dut.core_rst_n === 1'b1 && dut.u_crossbar.bc_in_valid === 1'b1) begin
      window_arrivals++;
    end
  end

  // rst_mem_n falls with scan_mode rather than before clk_scan starts, as the
  // integration notes have it, because the traffic must still run. scan_en
  // rises at least four clk_scan cycles later, once an edge has left a
  // bucket on the bus. Exit and resets follow the integration notes.
  task automatic scan_round(input int round);
    int  mode_rise;
    int  waited;
    int  shift_cycles;
    bit  aimed;

    update_percent = 85;
    host_on = 1;
    wait_cycles(800);

    // scan_mode rises while clk_scan is low and the bus holds a bucket
    waited = 0;
    forever begin
      @(posedge clk_core);
      #(period_ns * 0.3);
      waited++;
      if (clk_scan === 1'b0 && dut.u_crossbar.bc_in_valid === 1'b1 && dut.u_crossbar.u_bc_arbiter.first === 1'b1) begin
        break;
      end
      if (waited > 2000) begin
        fail("the broadcast bus never carried a bucket in 2000 cycles of update traffic");
        break;
      end
    end
    host_on = 0;
    judging = 0;
    for (int engine = 0; engine < 4; engine++) begin
      qry_valid[engine] = 1'b0;
    end
    forget_traffic();
    rst_mem_n = 1'b0;
    scan_mode = 1'b1;
    mode_rise = scan_rises;

    aimed = 0;
    waited = 0;
    while (!aimed && waited < 12) begin
      scan_cycles(1);
      waited++;
      aimed = scan_rises - mode_rise >= 4 && bus_valid_now === 1'b1 && bus_first_now === 1'(round % 2 == 0);
    end
    if (!aimed) begin
      while (scan_rises - mode_rise < 4) begin
        scan_cycles(1);
      end
    end
    scan_en = 1'b1;
    shift_cycles = 20 + $urandom_range(12);
    for (int count = 1; count <= shift_cycles; count++) begin
      scan_in = 16'($urandom);
      last_shift_edge = count == shift_cycles;
      scan_cycles(1);
    end
    last_shift_edge = 0;
    if (dut.u_crossbar.bc_in_valid !== 1'b1) begin
      fail("the bus register's valid is not 1 after the shift, so the load of shifted data had no effect");
    end
    $display("cycle %0d: shift %0d ends after %0d clk_scan cycles with bc_in_valid %b, bc_in_first %b, owner %0d",
             cycle, shifts, shift_cycles, dut.u_crossbar.bc_in_valid, dut.u_crossbar.bc_in_first,
             dut.u_crossbar.bc_in_owner);
    scan_en = 1'b0;
    window_arrivals = 0;
    scan_cycles(4);
    scan_mode = 1'b0;
    scan_cycles(4);

    // resets with no new div_sync
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("cycle %0d: core reset after %0d bus beats were taken between shift and reset", cycle,
             window_arrivals);
    wait_cycles(RESET_CYCLES);
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_cfg_n = 1'b1;
    judging = 1;
    wait_cycles(16);
    configure();
    write_table(256);

    // traffic after the resets
    update_percent = 40;
    host_on = 1;
    wait_cycles(2500);
    quiesce();
    check_replicas($sformatf("round %0d", round));
  endtask

  initial begin
    int rounds;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0;
    $display("scan broadcast bench, seed %0d, clk_core period %0.6f ns", seed, period_ns);
    bring_up();

    // traffic before any shift
    update_percent = 40;
    host_on = 1;
    wait_cycles(1500);
    quiesce();
    check_replicas("before the first shift");

    rounds = 0;
    while (rounds < ROUNDS || ((side_hits[0] == 0 || side_hits[1] == 0 || beat_hits[0] == 0 || beat_hits[1] == 0) &&
                               rounds < ROUNDS + MORE_ROUNDS)) begin
      scan_round(rounds);
      rounds++;
    end
    $display("%0d shifts, %0d of them started with a bucket on the bus: %0d from the west bus register, %0d from the east, %0d on a first beat, %0d on a second",
             shifts, shifts_on_bus, side_hits[0], side_hits[1], beat_hits[1], beat_hits[0]);
    $display("judged: %0d results, %0d reads, %0d writes", results_judged, reads_judged,
             writes_judged);
    if (side_hits[0] == 0 || side_hits[1] == 0) begin
      fail("no shift started with a bucket in each side's bus register");
    end
    if (beat_hits[0] == 0 || beat_hits[1] == 0) begin
      fail("no shift started on each beat of a bucket");
    end
    finish_run();
  end

endmodule
