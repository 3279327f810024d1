// Bench of hte_top: a memory reset while every channel owes writes an
// acknowledgement, then traffic after it. It drives and watches the top's
// ports only.
module hte_memory_reset_tb;
  import hte_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_ID     = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_BASE   = 16'h0008;
  localparam logic [15:0] REG_MATRIX = 16'h0100;
  localparam logic [31:0] ID_VALUE   = 32'h4854_0001;
  // STATUS after a memory reset: MEM_RESET and every STALE bit
  localparam logic [31:0] STATUS_AFTER_MEM_RESET = 32'h0000_00F2;

  localparam int  MEMORY_LATENCY = 6;
  localparam int  CORE_RESET_CYCLES = 40;
  localparam int  WAIT_LIMIT = 6000;
  localparam int  OPEN_LIMIT = 4000;
  localparam longint CYCLE_LIMIT = 120000;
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
    bucket_t                old_bucket;
    bit                     held;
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
  // judging is 1 from the end of the power-up resets, so no output is
  // judged before a reset has acted.

  bit      judging = 0;
  query_t  open_queries [4][logic [TAG_BITS-1:0]];
  int      busy [logic [ADDR_BITS-1:0]];
  bit      update_busy [logic [ADDR_BITS-1:0]];
  bucket_t expected_writes [logic [ADDR_BITS+1:0]];
  int      acknowledged [logic [ADDR_BITS-1:0]];
  int      held_open = 0;
  int      results_judged = 0;
  int      error_results = 0;
  int      writes_judged = 0;
  int      reads_judged = 0;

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
  // It answers reads and writes in order after MEMORY_LATENCY clk_mem
  // cycles, one R beat and one B response per cycle. A write takes effect
  // with its B response. While hold_b is 1 no B response is given, so the
  // writes taken stay owed an acknowledgement. The memory controller is
  // reset with rst_mem_n, and the writes it has not answered are lost.

  typedef struct {
    logic [ADDR_BITS-1:0] address;
    longint               due;
  } read_request_t;

  typedef struct {
    logic [ADDR_BITS-1:0] address;
    bucket_t              data;
    longint               due;
  } write_request_t;

  bit                   hold_b = 0;
  longint               mem_cycle = 0;
  int                   mem_open_edges = 0;
  read_request_t        read_queue [4][$];
  logic [ADDR_BITS-1:0] aw_queue [4][$];
  bucket_t              w_queue [4][$];
  write_request_t       write_queue [4][$];
  int                   owed_at_reset [4];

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
      fail($sformatf("stale write on channel %0d: bucket %08h, which no open update changes", channel, address));
    end else if (data !== expected_writes[place]) begin
      fail($sformatf("channel %0d wrote bucket %08h with data that differs from the update's", channel, address));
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

  always @(negedge rst_mem_n) begin
    mem_open_edges = 0;
    for (int channel = 0; channel < 4; channel++) begin
      owed_at_reset[channel] = write_queue[channel].size();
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
      mem_open_edges++;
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
        if (!next_bvalid[channel] && !hold_b && write_queue[channel].size() > 0 &&
            write_queue[channel][0].due <= mem_cycle) begin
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
  // AXI ports in and out of the memory reset (interface document, section
  // Resets): from the moment rst_mem_n is asserted no channel offers or
  // accepts a transfer, and rready and bready are 1 outside reset.

  function automatic void check_closed(input string when);
    for (int channel = 0; channel < 4; channel++) begin
      if (axi_arvalid[channel] !== 1'b0 || axi_awvalid[channel] !== 1'b0 || axi_wvalid[channel] !== 1'b0 ||
          axi_rready[channel] !== 1'b0 || axi_bready[channel] !== 1'b0) begin
        fail($sformatf("channel %0d %s with rst_mem_n at 0: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       channel, when, axi_arvalid[channel], axi_awvalid[channel], axi_wvalid[channel],
                       axi_rready[channel], axi_bready[channel]));
      end
    end
  endfunction

  always @(negedge rst_mem_n) begin
    if (judging) begin
      #0.01;
      check_closed("just after the reset fell");
    end
  end

  always @(posedge clk_core) begin
    if (judging && rst_mem_n === 1'b0) begin
      check_closed("at a core edge");
    end
    if (judging && rst_mem_n === 1'b1 && mem_open_edges >= 4) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (axi_rready[channel] !== 1'b1 || axi_bready[channel] !== 1'b1) begin
          fail($sformatf("channel %0d: rready %b bready %b, four clk_mem cycles after the reset ended",
                         channel, axi_rready[channel], axi_bready[channel]));
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Host streams
  // A bucket with an open update is offered nothing else, and an update only
  // to a bucket with nothing open, so that every result and every write has
  // one right value. Scripted queries go first; random traffic runs while
  // host_on is 1.

  bit                    host_on = 0;
  int                    update_percent = 50;
  logic [KEY_BITS-1:0]   keys [$];
  logic [TAG_BITS-1:0]   next_tag [4] = '{default: '0};
  logic [VALUE_BITS-1:0] value_counter = 56'd1;
  query_t                script [4][$];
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

  function automatic bit choose(output query_t query);
    bit update;
    update = $urandom_range(99) < update_percent;
    query.value = '0;
    query.held = 0;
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
    make_busy(query.address, update);
    return 1;
  endfunction

  // An update that writes its bucket, to a free bucket of the given owner
  // (-1: any), for the script of one engine.
  function automatic bit script_update(input int engine, input int owner);
    query_t   query;
    outcome_t outcome;
    for (int attempt = 0; attempt < 200; attempt++) begin
      int roll;
      roll = $urandom_range(99);
      query.value = '0;
      query.held = 0;
      if (roll < 25 && keys.size() > 0) begin
        query.op = OP_DELETE;
        query.key = keys[$urandom_range(keys.size() - 1)];
      end else begin
        query.op = OP_INSERT;
        query.value = next_value();
        query.key = (roll < 40 && keys.size() > 0) ? keys[$urandom_range(keys.size() - 1)] : {$urandom, $urandom};
      end
      query.address = address_of(query.key);
      if (owner >= 0 && hash_index(query.key) % 4 != owner) begin
        continue;
      end
      if (busy.exists(query.address)) begin
        continue;
      end
      outcome = apply(query.op, query.value, query.key, table_bucket(query.address));
      if (!outcome.written) begin
        continue;
      end
      make_busy(query.address, 1);
      script[engine].push_back(query);
      return 1;
    end
    fail($sformatf("no writing update found for owner %0d", owner));
    return 0;
  endfunction

  function automatic int script_count();
    int count;
    count = 0;
    for (int engine = 0; engine < 4; engine++) begin
      count += script[engine].size() + (qry_valid[engine] ? 1 : 0);
    end
    return count;
  endfunction

  // outcome and writes fixed at the take
  function automatic void take(input int engine);
    query_t query;
    query = offered[engine];
    query.old_bucket = table_bucket(query.address);
    query.outcome = apply(query.op, query.value, query.key, query.old_bucket);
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

  function automatic string kind_of(input query_t query);
    if (query.held) begin
      return "update owed at the memory reset,";
    end
    return "query";
  endfunction

  function automatic void judge_result(input int engine, input logic [RESULT_BITS-1:0] data);
    logic [STATUS_BITS-1:0] status;
    logic [TAG_BITS-1:0]    tag;
    logic [VALUE_BITS-1:0]  value;
    logic [KEY_BITS-1:0]    key;
    query_t                 query;
    {status, tag, value, key} = data;
    results_judged++;
    if (status === STATUS_ERROR) begin
      error_results++;
    end
    if (!open_queries[engine].exists(tag) || open_queries[engine][tag].key !== key) begin
      fail($sformatf("engine %0d gave a result (status %0d) for tag %02h key %016h, which is not open",
                     engine, status, tag, key));
      return;
    end
    query = open_queries[engine][tag];
    open_queries[engine].delete(tag);
    if (status !== query.outcome.status || value !== query.outcome.value) begin
      fail($sformatf("engine %0d %s op %0d key %016h: status %0d value %014h, expected status %0d value %014h",
                     engine, kind_of(query), query.op, key, status, value, query.outcome.status,
                     query.outcome.value));
    end
    if (query.held) begin
      held_open--;
    end
    if (query.outcome.written) begin
      if (!acknowledged.exists(query.address) || acknowledged[query.address] != 4) begin
        fail($sformatf("engine %0d answered the update of %08h before all four replicas had acknowledged its write",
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
      if (judging && !qry_valid[engine] && !open_queries[engine].exists(next_tag[engine])) begin
        query_t query;
        bit     ready;
        ready = 0;
        if (script[engine].size() > 0) begin
          query = script[engine].pop_front();
          ready = 1;
        end else if (host_on) begin
          ready = choose(query);
        end
        if (ready) begin
          query.offered = cycle;
          offered[engine] = query;
          offered_tag[engine] = next_tag[engine];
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
      for (int engine = 0; engine < 4; engine++) begin
        query_t waiting [logic [TAG_BITS-1:0]];
        waiting = open_queries[engine];
        foreach (waiting[tag]) begin
          if (cycle - waiting[tag].offered > OPEN_LIMIT) begin
            fail($sformatf("watchdog: engine %0d %s tag %02h open for more than %0d cycles", engine,
                           kind_of(waiting[tag]), tag, OPEN_LIMIT));
            finish_run();
          end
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
      fail($sformatf("%s read %08h, expected %08h", what, value, expected));
    end
  endtask

  task automatic clear_status(input string when);
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
    cfg_expect(REG_STATUS, 32'h0, $sformatf("STATUS cleared %s", when));
  endtask

  task automatic configure();
    base = $urandom;
    cfg_expect(REG_ID, ID_VALUE, "ID");
    cfg_write(REG_BASE, base);
    for (int row = 0; row < 64; row++) begin
      matrix[row] = 24'($urandom);
      cfg_write(REG_MATRIX + 16'(row * 4), {8'($urandom), matrix[row]});
    end
    cfg_expect(REG_BASE, {base[31:6], 6'b0}, "BASE");
    clear_status("after power-up");
  endtask

  // table of count keys in all four replicas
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

  function automatic bit offering();
    for (int engine = 0; engine < 4; engine++) begin
      if (qry_valid[engine] || script[engine].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // traffic off, everything open must end
  task automatic quiesce(input string when);
    longint start;
    host_on = 0;
    start = cycle;
    while ((offering() || open_count() > 0 || expected_writes.size() > 0) && cycle - start < WAIT_LIMIT) begin
      @(posedge clk_core);
    end
    if (offering() || open_count() > 0 || expected_writes.size() > 0) begin
      fail($sformatf("%s: %0d queries and %0d writes still open after %0d cycles", when, open_count(),
                     expected_writes.size(), WAIT_LIMIT));
    end
    wait_cycles(40);
  endtask

  // replicas against the table
  function automatic void check_replicas(input string when);
    int differ;
    differ = 0;
    foreach (store[place]) begin
      if (store[place] !== table_bucket(place[ADDR_BITS-1:0])) begin
        differ++;
        if (differ <= 3) begin
          fail($sformatf("%s: replica %0d holds another bucket at %08h", when, place[ADDR_BITS+1:ADDR_BITS],
                         place[ADDR_BITS-1:0]));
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

  // a core reset alone with nothing open, which starts the write sides'
  // counts from zero
  task automatic core_reset();
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    wait_cycles(16);
    clear_status("after a core reset");
  endtask

  // One round: sequential updates, then held updates, the memory reset and
  // traffic after it.
  //   sequential  updates offered one at a time, each answered by every
  //               replica before the next
  //   per_owner   held updates for each owner
  //   reset_mem   clk_mem cycles of the memory reset
  //   exact       1: the reset asserts and releases 0.3 core periods after
  //               a clk_mem edge; 0: at a random time in a core cycle
  int rounds_done = 0;

  task automatic memory_reset_round(input int sequential, input int per_owner, input int reset_mem, input bit exact);
    int     held;
    longint start;
    longint released;
    int     results_before;
    int     errors_before;
    real    offset;

    // updates one at a time, B answered
    for (int count = 0; count < sequential; count++) begin
      void'(script_update($urandom_range(3), -1));
      quiesce($sformatf("round %0d, sequential update %0d", rounds_done, count));
    end

    // updates whose writes stay owed: per_owner for each owner, from all
    // four engines
    hold_b = 1;
    held = 0;
    for (int count = 0; count < per_owner; count++) begin
      for (int owner = 0; owner < 4; owner++) begin
        if (script_update((owner + count) % 4, owner)) begin
          held++;
        end
      end
    end
    start = cycle;
    while ((offering() || expected_writes.size() > 0) && cycle - start < WAIT_LIMIT) begin
      @(posedge clk_core);
    end
    if (offering() || expected_writes.size() > 0) begin
      fail($sformatf("round %0d: %0d updates not taken and %0d writes not seen after %0d cycles with B held",
                     rounds_done, script_count(), expected_writes.size(), WAIT_LIMIT));
    end
    wait_cycles(20);
    if (open_count() != held) begin
      fail($sformatf("round %0d: %0d queries open with B held, expected the %0d held updates", rounds_done,
                     open_count(), held));
    end

    // the memory reset alone, with the core running
    @(posedge clk_mem);
    offset = exact ? period_ns * 0.3 : period_ns * 0.05 * real'($urandom_range(1, 19));
    #(offset);
    results_before = results_judged;
    errors_before = error_results;
    rst_mem_n = 1'b0;
    hold_b = 0;
    // Every update open now is waiting on its four writes. It must finish
    // with ERROR and value 0, and its writes are lost with the memory
    // controller's reset, so the table keeps the bucket from before it.
    for (int engine = 0; engine < 4; engine++) begin
      foreach (open_queries[engine][tag]) begin
        open_queries[engine][tag].held = 1;
        open_queries[engine][tag].outcome.status = STATUS_ERROR;
        open_queries[engine][tag].outcome.value = '0;
        open_queries[engine][tag].outcome.written = 1'b0;
        table_data[open_queries[engine][tag].address] = open_queries[engine][tag].old_bucket;
        held_open++;
      end
    end
    #0.02;
    for (int channel = 0; channel < 4; channel++) begin
      if (owed_at_reset[channel] != held) begin
        fail($sformatf("round %0d: channel %0d owed %0d writes at the memory reset, expected %0d", rounds_done,
                       channel, owed_at_reset[channel], held));
      end
    end
    repeat (reset_mem) @(posedge clk_mem);
    #(exact ? period_ns * 0.3 : period_ns * 0.05 * real'($urandom_range(1, 19)));
    rst_mem_n = 1'b1;
    released = cycle;

    // traffic resumes at once
    update_percent = 50;
    host_on = 1;
    start = cycle;
    while (held_open > 0 && cycle - start < WAIT_LIMIT) begin
      @(posedge clk_core);
    end
    if (held_open > 0) begin
      fail($sformatf("round %0d: %0d of the %0d updates owed at the memory reset never finished", rounds_done,
                     held_open, held));
    end
    $display("round %0d: %0d sequential, %0d updates held (%0d owed writes on each channel), reset of %0d clk_mem cycles; all ERROR by %0d cycles after the release",
             rounds_done, sequential, held, owed_at_reset[0], reset_mem, cycle - released);
    wait_cycles(20);
    cfg_expect(REG_STATUS, STATUS_AFTER_MEM_RESET, $sformatf("round %0d: STATUS after the memory reset", rounds_done));
    clear_status($sformatf("in round %0d", rounds_done));

    wait_cycles(1200);
    quiesce($sformatf("round %0d, traffic after the memory reset", rounds_done));
    check_replicas($sformatf("round %0d", rounds_done));
    cfg_expect(REG_STATUS, 32'h0, $sformatf("round %0d: STATUS after the traffic that followed the reset",
                                             rounds_done));
    $display("round %0d: %0d results, %0d of them ERROR, after the memory reset", rounds_done,
             results_judged - results_before, error_results - errors_before);
    rounds_done++;
  endtask

  initial begin
    int reset_mem;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0;
    $display("memory reset bench, seed %0d, clk_core period %0.6f ns", seed, period_ns);
    bring_up();

    // Rounds 0 and 1 start from write-side counts of zero (power-up, then a
    // core reset) and differ only in the parity of the acknowledgements
    // before the held writes, with the same reset.
    reset_mem = 8 + $urandom_range(4);
    memory_reset_round(1, 6 + $urandom_range(2), reset_mem, 1);
    core_reset();
    memory_reset_round(2, 6 + $urandom_range(2), reset_mem, 1);

    // Round 2: random traffic first, then every owner full with 16 held
    // updates, and a reset of random length and timing.
    update_percent = 40;
    host_on = 1;
    wait_cycles(800);
    quiesce("traffic before round 2");
    check_replicas("before round 2");
    memory_reset_round(0, 16, 8 + $urandom_range(32), 0);

    $display("%0d memory resets; judged %0d results (%0d ERROR), %0d reads, %0d writes in %0d cycles", rounds_done,
             results_judged, error_results, reads_judged, writes_judged, cycle);
    finish_run();
  end

endmodule
