// Top-level testbench of hte_top
module hte_tb;
  import hte_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_ID     = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_BASE   = 16'h0008;
  localparam logic [15:0] REG_MATRIX = 16'h0100;
  localparam logic [31:0] ID_VALUE   = 32'h4854_0001;

  // clocks; clk_mem and clk_cfg are the testbench's copies of the divided clocks
  real    period_ns = 0.888889;
  logic   clk_core = 1'b0;
  logic   clk_scan = 1'b0;
  logic   clk_mem = 1'b0;
  logic   clk_cfg = 1'b0;
  longint cycle = 0;
  longint sync_edge = 0;
  bit     divided_running = 0;
  bit     mem_edge = 0;
  bit     cfg_edge = 0;
  bit     last_mem_edge = 0;
  bit     last_cfg_edge = 0;

  // times of the edges that may move the divided clocks' ports
  localparam real SCAN_PERIOD_NS = 10.0;
  realtime mem_edge_time = -1.0;
  realtime cfg_edge_time = -1.0;
  realtime scan_edge_time = -1.0;
  bit      scan_clock_on = 0;
  int      scan_rises = 0;

  // resets and test control
  logic        rst_core_n = 1'b1;
  logic        rst_mem_n = 1'b1;
  logic        rst_cfg_n = 1'b1;

  // power-on
  // The resets fall just after time 0, before the first clock edge, so that
  // registers with an asynchronous clear see the edge in every simulator.
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_cfg_n = 1'b0;
  end
  logic        div_sync = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // register port
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // query and result streams
  logic         qry_valid [4] = '{default: 1'b0};
  logic [130:0] qry_data [4] = '{default: '0};
  logic         qry_ready [4];
  logic         res_valid [4];
  logic [129:0] res_data [4];
  logic         res_ready [4] = '{default: 1'b0};

  // AXI channels
  logic [31:0]  axi_araddr [4];
  logic         axi_arvalid [4];
  logic         axi_arready [4];
  logic [511:0] axi_rdata [4];
  logic [1:0]   axi_rresp [4];
  logic         axi_rvalid [4];
  logic         axi_rready [4];
  logic [31:0]  axi_awaddr [4];
  logic         axi_awvalid [4];
  logic         axi_awready [4];
  logic [511:0] axi_wdata [4];
  logic         axi_wvalid [4];
  logic         axi_wready [4];
  logic [1:0]   axi_bresp [4];
  logic         axi_bvalid [4];
  logic         axi_bready [4];
  logic [31:0]  read_address [4];
  int           read_version [4];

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

  for (genvar channel = 0; channel < 4; channel++) begin : replica
    hte_axi_memory #(.CHANNEL(channel)) u_memory (
      .clk          (clk_mem),
      .rst_n        (rst_mem_n),
      .araddr       (axi_araddr[channel]),
      .arvalid      (axi_arvalid[channel]),
      .arready      (axi_arready[channel]),
      .rdata        (axi_rdata[channel]),
      .rresp        (axi_rresp[channel]),
      .rvalid       (axi_rvalid[channel]),
      .rready       (axi_rready[channel]),
      .awaddr       (axi_awaddr[channel]),
      .awvalid      (axi_awvalid[channel]),
      .awready      (axi_awready[channel]),
      .wdata        (axi_wdata[channel]),
      .wvalid       (axi_wvalid[channel]),
      .wready       (axi_wready[channel]),
      .bresp        (axi_bresp[channel]),
      .bvalid       (axi_bvalid[channel]),
      .bready       (axi_bready[channel]),
      .read_address (read_address[channel]),
      .read_version (read_version[channel])
    );
  end

  // Clocks. clk_mem and clk_cfg rise together at core edge n + 2 after
  // div_sync was 1 at edge n, then every second and fourth core edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      last_mem_edge = mem_edge;
      last_cfg_edge = cfg_edge;
      mem_edge = divided_running && cycle >= sync_edge + 2 && (cycle - sync_edge) % 2 == 0;
      cfg_edge = divided_running && cycle >= sync_edge + 2 && (cycle - sync_edge - 2) % 4 == 0;
      if (mem_edge)
        mem_edge_time = $realtime;
      if (cfg_edge)
        cfg_edge_time = $realtime;
      clk_core = 1'b1;
      if (divided_running && cycle >= sync_edge + 2) begin
        clk_mem = mem_edge;
        clk_cfg = (cycle - sync_edge - 2) % 4 < 2;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // clk_scan at 100 MHz while a test runs it, rising first as it starts
  initial begin
    forever begin
      wait (scan_clock_on);
      scan_rises++;
      scan_edge_time = $realtime;
      clk_scan = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Host state

  request_t     host_queue [4][$];
  bit           generate_on [4] = '{default: 0};
  bit           took [4] = '{default: 0};
  logic         ready_before [4] = '{default: 1'b0};
  bit           reset_before = 0;
  bit           scan_window = 0;
  bit           result_waiting [4] = '{default: 0};
  logic [129:0] result_last [4] = '{default: '0};
  logic [7:0]   tag_next [4] = '{default: 8'h00};
  longint       last_take [4] = '{default: 0};
  longint       first_take [4] = '{default: -1};
  int           searches_taken [4] = '{default: 0};
  longint       takes_from = 0;

  // traffic mix
  int offer_percent = 100;
  int update_percent = 0;
  int delete_percent = 30;
  int reserved_percent = 0;
  int hot_percent = 0;
  int preload_percent = 0;
  int pool_percent = 0;
  int hot_update_limit = 1000;
  int restrict_bit = -1;
  int result_ready_percent [4] = '{default: 100};
  bit follow_updates = 0;

  logic [63:0] pool [$];
  logic [63:0] hot_keys [$];
  logic [63:0] preload_keys [$];
  logic [55:0] value_counter = 56'd1;

  // reset and phase bookkeeping
  int           core_up_edges = 0;
  int           mem_up_edges = 0;
  int           cfg_up_edges = 0;
  logic [31:0]  axi_last_araddr [4] = '{default: '0};
  logic [31:0]  axi_last_awaddr [4] = '{default: '0};
  logic [511:0] axi_last_wdata [4] = '{default: '0};
  logic [4:0]   axi_last_controls [4] = '{default: '0};
  logic         cfg_last_ack = 1'b0;
  logic [31:0]  cfg_last_rdata = '0;

  // throughput window
  longint window_from = -1;
  longint window_to = -1;
  int     window_reads [4] = '{default: 0};

  // update reads of flood buckets in flight on each owner's channel
  bit     flood_watch = 0;
  bit     flood_bucket [logic [31:0]];
  bit     flood_reads [4][$];
  int     flood_in_flight [4] = '{default: 0};
  int     flood_peak [4] = '{default: 0};

  // latency probes
  typedef struct {
    int          engine;
    int          kind;
    longint      taken;
    int          channel_a;
    int          channel_b;
    logic [31:0] address;
  } probe_t;
  probe_t probes [$];
  bit     probing = 0;
  int     latency_max [5][2] = '{default: '{default: -1}};

  // end of run
  longint first_failure_cycle = -1;
  longint cycle_limit = 200000;
  int     hang_cycles = 20000;
  string  test_name = "";

  // ------------------------------------------------------------------
  // Traffic generation

  function automatic logic [63:0] random_key();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] pick(ref logic [63:0] keys [$]);
    return keys[$urandom_range(keys.size() - 1)];
  endfunction

  // A counter times an odd constant, so INSERT values stay unique and every
  // bit of the value field toggles, the high bits that cross the crossbar in
  // the first beat included.
  function automatic logic [55:0] next_value();
    logic [55:0] value;
    value = value_counter * 56'h9E_3779_B97F_4A7D;
    value_counter++;
    return value;
  endfunction

  function automatic request_t random_request();
    request_t request;
    int roll;
    roll = $urandom_range(99);
    request.value = 56'({$urandom, $urandom});
    if (roll < reserved_percent) begin
      request.op = 3'(3 + $urandom_range(4));
    end else if (roll < reserved_percent + update_percent) begin
      request.op = ($urandom_range(99) < delete_percent) ? OP_DELETE : OP_INSERT;
      if (request.op == OP_INSERT)
        request.value = next_value();
    end else begin
      request.op = OP_SEARCH;
    end

    roll = $urandom_range(99);
    if (roll < hot_percent && hot_keys.size() > 0)
      request.key = pick(hot_keys);
    else if (roll < hot_percent + preload_percent && preload_keys.size() > 0)
      request.key = pick(preload_keys);
    else if (roll < hot_percent + preload_percent + pool_percent && pool.size() > 0)
      request.key = pick(pool);
    else
      request.key = random_key();
    return request;
  endfunction

  function automatic bit request_allowed(ref request_t request);
    logic [31:0] address;
    if (restrict_bit >= 0)
      request.key[restrict_bit] = 1'b0;
    address = scoreboard.address_of(request.key);
    if (scoreboard.unknown.exists(address))
      return 0;
    if (is_update(request.op) && scoreboard.open_update_count_at(address) >= hot_update_limit)
      request.op = OP_SEARCH;
    return 1;
  endfunction

  function automatic bit next_request(int engine, output request_t request);
    request = '{op: OP_SEARCH, value: '0, key: '0};
    if (host_queue[engine].size() > 0) begin
      request = host_queue[engine].pop_front();
      return 1;
    end
    if (!generate_on[engine])
      return 0;
    if (offer_percent < 100 && $urandom_range(99) >= offer_percent)
      return 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      request = random_request();
      if (request_allowed(request))
        return 1;
    end
    return 0;
  endfunction

  function automatic void present(int engine);
    request_t request;
    if (next_request(engine, request)) begin
      for (int attempt = 0; attempt < 256; attempt++) begin
        logic [7:0] tag;
        tag = tag_next[engine];
        tag_next[engine]++;
        if (!scoreboard.key_open(engine, tag, request.key)) begin
          qry_valid[engine] = 1'b1;
          qry_data[engine] = {request.op, tag, request.value, request.key};
          return;
        end
      end
      host_queue[engine].push_front(request);
    end
    qry_valid[engine] = 1'b0;
    qry_data[engine] = {3'(cycle), {4{cycle[31:0] ^ 32'h3C96_A50F}}};
  endfunction

  function automatic void push(int engine, logic [2:0] op, logic [63:0] key);
    request_t request;
    request.op = op;
    request.key = key;
    request.value = 56'({$urandom, $urandom});
    if (op == OP_INSERT)
      request.value = next_value();
    host_queue[engine].push_back(request);
  endfunction

  function automatic bit key_busy(logic [63:0] key);
    if (scoreboard.open_with_key(key) > 0)
      return 1;
    for (int engine = 0; engine < 4; engine++) begin
      if (qry_valid[engine] && qry_data[engine][63:0] == key)
        return 1;
      foreach (host_queue[engine][position])
        if (host_queue[engine][position].key == key)
          return 1;
    end
    return 0;
  endfunction

  // key bit that no query offered, queued or (unless lost to a reset) open uses
  function automatic bit row_in_flight(int row, bit open_too = 1);
    if (open_too && scoreboard.open_with_key_bit(row) > 0)
      return 1;
    for (int engine = 0; engine < 4; engine++) begin
      if (qry_valid[engine] && qry_data[engine][row])
        return 1;
      foreach (host_queue[engine][position])
        if (host_queue[engine][position].key[row])
          return 1;
    end
    return 0;
  endfunction

  function automatic int free_row(bit open_too);
    for (int attempt = 0; attempt < 64; attempt++) begin
      int row;
      row = $urandom_range(63);
      if (!row_in_flight(row, open_too))
        return row;
    end
    for (int row = 0; row < 64; row++)
      if (!row_in_flight(row, open_too))
        return row;
    scoreboard.fail("testbench: every key bit is in use");
    return 0;
  endfunction

  function automatic bit streams_idle();
    for (int engine = 0; engine < 4; engine++)
      if (host_queue[engine].size() > 0 || qry_valid[engine])
        return 0;
    return scoreboard.open_queries() == 0;
  endfunction

  // A key whose bucket index is target. The hash is linear over GF(2), so
  // a random key is corrected by a combination of key bits found by
  // elimination over the matrix rows.
  function automatic logic [63:0] key_for_index(logic [23:0] target);
    logic [23:0] basis [24];
    logic [63:0] combination [24];
    bit          present_bit [24];
    logic [63:0] key;
    logic [23:0] delta;

    for (int position = 0; position < 24; position++) begin
      basis[position] = '0;
      combination[position] = '0;
      present_bit[position] = 0;
    end
    for (int row = 0; row < 64; row++) begin
      logic [23:0] vector;
      logic [63:0] mix;
      vector = scoreboard.matrix[row];
      mix = 64'd1 << row;
      for (int position = 23; position >= 0; position--)
        if (vector[position]) begin
          if (present_bit[position]) begin
            vector ^= basis[position];
            mix ^= combination[position];
          end else begin
            basis[position] = vector;
            combination[position] = mix;
            present_bit[position] = 1;
            break;
          end
        end
    end

    key = random_key();
    delta = scoreboard.index_of(key) ^ target;
    for (int position = 23; position >= 0; position--)
      if (delta[position]) begin
        if (!present_bit[position]) begin
          scoreboard.fail($sformatf("testbench: hash matrix cannot reach index %06h", target));
          return key;
        end
        delta ^= basis[position];
        key ^= combination[position];
      end
    return key;
  endfunction

  function automatic logic [23:0] index_for_owner(int owner);
    logic [23:0] index;
    index = 24'($urandom);
    index[1:0] = owner[1:0];
    return index;
  endfunction

  // ------------------------------------------------------------------
  // Checks of every cycle

  function automatic void check_resets_and_phase();
    for (int engine = 0; engine < 4; engine++) begin
      if (rst_core_n !== 1'b1) begin
        if (qry_ready[engine] !== 1'b0 || res_valid[engine] !== 1'b0)
          scoreboard.fail($sformatf("engine %0d qry_ready %b res_valid %b during the core reset", engine,
                                    qry_ready[engine], res_valid[engine]));
      end else if (core_up_edges > 2) begin
        if ($isunknown(qry_ready[engine]) || $isunknown(res_valid[engine]))
          scoreboard.fail($sformatf("engine %0d qry_ready or res_valid unknown", engine));
        else if (res_valid[engine] && $isunknown(res_data[engine]))
          scoreboard.fail($sformatf("engine %0d res_data unknown while res_valid", engine));
      end
    end
    core_up_edges = (rst_core_n === 1'b1) ? core_up_edges + 1 : 0;

    // the scan run's short memory-reset releases follow clk_scan, not these edges
    if (mem_edge)
      mem_up_edges = (rst_mem_n === 1'b1 && !scan_window) ? mem_up_edges + 1 : 0;
    else if (rst_mem_n !== 1'b1)
      mem_up_edges = 0;
    for (int channel = 0; channel < 4; channel++) begin
      logic [4:0] controls;
      controls = {axi_arvalid[channel], axi_awvalid[channel], axi_wvalid[channel], axi_rready[channel],
                  axi_bready[channel]};
      if (rst_mem_n !== 1'b1) begin
        if (controls !== 5'b0)
          scoreboard.fail($sformatf("channel %0d arvalid awvalid wvalid rready bready = %b during the memory reset",
                                    channel, controls));
      end else if (mem_up_edges >= 4) begin
        if ($isunknown(controls))
          scoreboard.fail($sformatf("channel %0d control outputs unknown: %b", channel, controls));
        else if (controls[1:0] !== 2'b11)
          scoreboard.fail($sformatf("channel %0d rready %b bready %b outside reset", channel, controls[1],
                                    controls[0]));
        if (axi_arvalid[channel] === 1'b1 && $isunknown(axi_araddr[channel]))
          scoreboard.fail($sformatf("channel %0d araddr unknown", channel));
        if (axi_awvalid[channel] === 1'b1 && $isunknown(axi_awaddr[channel]))
          scoreboard.fail($sformatf("channel %0d awaddr unknown", channel));
        if (axi_wvalid[channel] === 1'b1 && $isunknown(axi_wdata[channel]))
          scoreboard.fail($sformatf("channel %0d wdata unknown", channel));
      end
      // outputs of the clk_mem domain change only after a clk_mem edge
      if (divided_running && !last_mem_edge && rst_mem_n === 1'b1 && mem_up_edges > 0 &&
          (controls !== axi_last_controls[channel] || axi_araddr[channel] !== axi_last_araddr[channel] ||
           axi_awaddr[channel] !== axi_last_awaddr[channel] || axi_wdata[channel] !== axi_last_wdata[channel]))
        scoreboard.fail($sformatf("channel %0d AXI outputs changed after core edge %0d, which is no clk_mem edge",
                                  channel, cycle - 1));
      axi_last_controls[channel] = controls;
      axi_last_araddr[channel] = axi_araddr[channel];
      axi_last_awaddr[channel] = axi_awaddr[channel];
      axi_last_wdata[channel] = axi_wdata[channel];
    end

    if (rst_cfg_n !== 1'b1) begin
      if (cfg_ack !== 1'b0)
        scoreboard.fail($sformatf("cfg_ack %b during the register-port reset", cfg_ack));
    end else if (cfg_up_edges > 2) begin
      if ($isunknown(cfg_ack))
        scoreboard.fail("cfg_ack unknown");
      if (cfg_edge && cfg_ack === 1'b1 && cfg_req !== 1'b1)
        scoreboard.fail("cfg_ack while cfg_req is 0");
      if (divided_running && !last_cfg_edge && !scan_window &&
          (cfg_ack !== cfg_last_ack || cfg_rdata !== cfg_last_rdata))
        scoreboard.fail($sformatf("register port outputs changed after core edge %0d, which is no clk_cfg edge",
                                  cycle - 1));
    end
    if (cfg_edge)
      cfg_up_edges = (rst_cfg_n === 1'b1) ? cfg_up_edges + 1 : 0;
    else if (rst_cfg_n !== 1'b1)
      cfg_up_edges = 0;
    cfg_last_ack = cfg_ack;
    cfg_last_rdata = cfg_rdata;
  endfunction

  function automatic void watch_axi();
    for (int channel = 0; channel < 4; channel++) begin
      if (rst_mem_n !== 1'b1)
        continue;
      if (axi_bvalid[channel] && axi_bready[channel] === 1'b1)
        scoreboard.b(channel, axi_bresp[channel]);
      if (axi_awvalid[channel] === 1'b1 && axi_awready[channel])
        scoreboard.aw(channel, axi_awaddr[channel]);
      if (axi_wvalid[channel] === 1'b1 && axi_wready[channel])
        scoreboard.w(channel, axi_wdata[channel]);
      if (axi_rvalid[channel] && axi_rready[channel] === 1'b1) begin
        scoreboard.r(channel, axi_rdata[channel], axi_rresp[channel], read_version[channel],
                     read_address[channel]);
        if (flood_watch && flood_reads[channel].size() > 0 && flood_reads[channel].pop_front())
          flood_in_flight[channel]--;
      end
      if (axi_arvalid[channel] === 1'b1 && axi_arready[channel]) begin
        scoreboard.ar(channel, axi_araddr[channel]);
        if (cycle >= window_from && cycle < window_to)
          window_reads[channel]++;
        if (flood_watch)
          count_flood_read(channel, axi_araddr[channel]);
      end
    end
  endfunction

  function automatic void count_flood_read(int channel, logic [31:0] address);
    bit flood;
    flood = flood_bucket.exists(address);
    flood_reads[channel].push_back(flood);
    if (!flood)
      return;
    flood_in_flight[channel]++;
    if (flood_in_flight[channel] > flood_peak[channel])
      flood_peak[channel] = flood_in_flight[channel];
    if (flood_in_flight[channel] > 16)
      scoreboard.fail($sformatf("owner %0d has %0d updates of different buckets reading at once, at most 16 may be in flight",
                                channel, flood_in_flight[channel]));
  endfunction

  // acceptance edge to the clk_mem edge after which arvalid is 1
  function automatic void watch_latency();
    for (int position = probes.size() - 1; position >= 0; position--) begin
      probe_t probe;
      int channel;
      int latency;
      int parity;
      probe = probes[position];
      channel = -1;
      if (axi_arvalid[probe.channel_a] === 1'b1)
        channel = probe.channel_a;
      else if (axi_arvalid[probe.channel_b] === 1'b1)
        channel = probe.channel_b;
      if (channel < 0)
        continue;
      latency = int'(cycle - 1 - probe.taken);
      parity = int'((probe.taken - sync_edge) % 2);
      if (axi_araddr[channel] !== probe.address)
        scoreboard.fail($sformatf("engine %0d latency probe: channel %0d read %08h, expected %08h", probe.engine,
                                  channel, axi_araddr[channel], probe.address));
      if (latency > 8)
        scoreboard.fail($sformatf("engine %0d kind %0d: %0d core cycles from acceptance to arvalid, limit 8",
                                  probe.engine, probe.kind, latency));
      if (latency > latency_max[probe.kind][parity])
        latency_max[probe.kind][parity] = latency;
      probes.delete(position);
    end
  endfunction

  function automatic void add_probe(int engine, logic [130:0] data);
    probe_t probe;
    logic [23:0] index;
    index = scoreboard.index_of(data[63:0]);
    probe.engine = engine;
    probe.taken = cycle;
    probe.address = scoreboard.address_of(data[63:0]);
    case (data[130:128])
      OP_SEARCH: probe.kind = 0;
      OP_INSERT: probe.kind = 1;
      OP_DELETE: probe.kind = 2;
      default:   probe.kind = (data[130:128] == 3'd3) ? 3 : 4;
    endcase
    probe.channel_a = (data[130:128] == OP_SEARCH) ? engine : int'(index[1:0]);
    probe.channel_b = (data[130:128] == OP_SEARCH || is_update(data[130:128])) ? probe.channel_a : engine;
    probes.push_back(probe);
  endfunction

  function automatic void watch_streams();
    if (scan_window)
      return;
    for (int engine = 0; engine < 4; engine++) begin
      took[engine] = 0;
      if (qry_valid[engine] && qry_ready[engine] === 1'b1) begin
        scoreboard.take(engine, qry_data[engine]);
        took[engine] = 1;
        last_take[engine] = cycle;
        if (first_take[engine] < 0 && cycle >= takes_from)
          first_take[engine] = cycle;
        if (cycle >= takes_from && qry_data[engine][130:128] == OP_SEARCH)
          searches_taken[engine]++;
        if (probing)
          add_probe(engine, qry_data[engine]);
      end
    end
    for (int engine = 0; engine < 4; engine++) begin
      if (result_waiting[engine] && rst_core_n === 1'b1 &&
          (res_valid[engine] !== 1'b1 || res_data[engine] !== result_last[engine]))
        scoreboard.fail($sformatf("engine %0d dropped or changed a result before res_ready", engine));
      if (res_valid[engine] === 1'b1 && res_ready[engine]) begin
        scoreboard.result(engine, res_data[engine]);
        if (follow_updates && scoreboard.last_matched && is_update(scoreboard.last_op) &&
            scoreboard.last_status == ST_OK)
          for (int other = 0; other < 4; other++)
            host_queue[other].push_front('{op: OP_SEARCH, value: 56'({$urandom, $urandom}),
                                           key: res_data[engine][63:0]});
      end
      result_waiting[engine] = res_valid[engine] === 1'b1 && !res_ready[engine];
      result_last[engine] = res_data[engine];
    end
  endfunction

  function automatic void housekeeping();
    if (scoreboard.failures > 0 && first_failure_cycle < 0)
      first_failure_cycle = cycle;
    if (first_failure_cycle >= 0 && (cycle - first_failure_cycle > 300 || scoreboard.failures >= 10))
      end_run();
    if (cycle > cycle_limit) begin
      scoreboard.fail($sformatf("watchdog: test %s still running at core cycle %0d", test_name, cycle));
      end_run();
    end
    if (cycle % 1024 == 0) begin
      longint oldest;
      oldest = scoreboard.oldest_taken();
      if (cycle - oldest > longint'(hang_cycles)) begin
        scoreboard.fail($sformatf("watchdog: a query taken at cycle %0d has had no result for %0d cycles",
                                  oldest, cycle - oldest));
        end_run();
      end
      scoreboard.prune(oldest);
    end
  endfunction

  function automatic void drive_streams();
    reset_before = rst_core_n;
    for (int engine = 0; engine < 4; engine++) begin
      ready_before[engine] = qry_ready[engine];
      if (!qry_valid[engine] || took[engine])
        present(engine);
      res_ready[engine] = !scan_window && (result_ready_percent[engine] >= 100 ||
                                           $urandom_range(99) < result_ready_percent[engine]);
    end
  endfunction

  // qry_ready comes from a register, so a new qry_valid must not move it
  function automatic void check_ready_steady();
    if (rst_core_n !== 1'b1 || reset_before !== 1'b1 || core_up_edges < 3 || scan_window)
      return;
    for (int engine = 0; engine < 4; engine++)
      if (qry_ready[engine] !== ready_before[engine])
        scoreboard.fail($sformatf("engine %0d qry_ready changed between clock edges", engine));
  endfunction

  // Port changes of the divided domains, judged by the time at which they
  // happen rather than at core edges, so that a pulse on a wrong core edge or
  // between edges is seen even while a port is not handshaking. A change may
  // come on an edge of its domain, on a clk_scan edge while the scan clock may
  // drive the tree, as its reset pin changes, or as scan_mode or scan_en
  // change (the netlist's test logic).
  bit      edge_watch = 0;
  realtime mem_reset_time = -1.0;
  realtime cfg_reset_time = -1.0;
  realtime scan_control_time = -1.0;
  int      scan_mode_rise_count = -100;
  int      scan_mode_fall_count = -100;
  int      shift_changes = 0;
  int      judged_changes = 0;
  int      mem_trials = 0;

  always @(posedge rst_mem_n or negedge rst_mem_n)
    mem_reset_time = $realtime;

  always @(posedge rst_cfg_n or negedge rst_cfg_n)
    cfg_reset_time = $realtime;

  always @(posedge scan_mode or negedge scan_mode or posedge scan_en or negedge scan_en)
    scan_control_time = $realtime;

  // The switch has both clocks settled within four clk_scan cycles of a
  // scan_mode change, so each clock may move the ports for that long.
  task automatic judge_change(input string port, input bit memory_side);
    realtime at;
    bit scan_allowed;
    bit core_allowed;
    bit shifting;
    at = $realtime;
    scan_allowed = scan_mode === 1'b1 || scan_rises - scan_mode_fall_count <= 4;
    core_allowed = scan_mode !== 1'b1 || scan_rises - scan_mode_rise_count < 4;
    shifting = scan_en === 1'b1;
    // the other processes of this time step record their edges first
    #0.001;
    judged_changes++;
    if (at == scan_control_time || at == (memory_side ? mem_reset_time : cfg_reset_time))
      return;
    if (scan_allowed && at == scan_edge_time) begin
      if (shifting && !memory_side)
        shift_changes++;
      return;
    end
    if (core_allowed && at == (memory_side ? mem_edge_time : cfg_edge_time))
      return;
    scoreboard.fail($sformatf("%s changed at %0.3f ns, on no %s edge (scan_mode %b)", port, at,
                              memory_side ? "clk_mem" : "clk_cfg", scan_mode));
  endtask

  always @(cfg_ack or cfg_rdata)
    if (edge_watch)
      judge_change("register port", 0);

  for (genvar channel = 0; channel < 4; channel++) begin : axi_edges
    always @(axi_arvalid[channel] or axi_araddr[channel] or axi_rready[channel] or axi_awvalid[channel] or
             axi_awaddr[channel] or axi_wvalid[channel] or axi_wdata[channel] or axi_bready[channel])
      if (edge_watch)
        judge_change($sformatf("channel %0d", channel), 1);
  end

  always @(posedge clk_core) begin
    scoreboard.now = cycle;
    check_resets_and_phase();
    if (mem_edge)
      watch_axi();
    watch_latency();
    watch_streams();
    housekeeping();
    #(period_ns / 4.0);
    drive_streams();
    #(period_ns / 4.0);
    check_ready_steady();
  end

  // ------------------------------------------------------------------
  // Register host on clk_cfg

  bit     cfg_hold = 0;
  longint cfg_ack_cycle = 0;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit keep_request = 0, input int limit = 300);
    int waited;
    if (!(cfg_hold && cfg_req)) begin
      @(posedge clk_cfg);
      #(period_ns / 4.0);
    end
    cfg_hold = 0;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    read_data = '0;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > limit) begin
        scoreboard.fail($sformatf("no cfg_ack for %s of %04h after %0d clk_cfg cycles", write ? "write" : "read",
                                  address, limit));
        break;
      end
    end
    read_data = cfg_rdata;
    cfg_ack_cycle = cycle;
    if (!write && $isunknown(read_data))
      scoreboard.fail($sformatf("cfg_rdata unknown for %04h", address));
    #(period_ns / 4.0);
    if (keep_request) begin
      cfg_hold = 1;
    end else begin
      cfg_req = 1'b0;
      cfg_we = cycle[3];
      cfg_addr = 16'(cycle * 16'h2C4D);
      cfg_wdata = 32'(cycle * 32'h9E37_79B9);
    end
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data, input bit keep_request = 0);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored, keep_request);
  endtask

  task automatic cfg_expect(input logic [15:0] address, input logic [31:0] expected, input string what,
                            input bit keep_request = 0);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value, keep_request);
    if (value !== expected)
      scoreboard.fail($sformatf("register %04h (%s) read %08h, expected %08h", address, what, value, expected));
  endtask

  task automatic cfg_set_row(input int row, input logic [23:0] value);
    cfg_write(REG_MATRIX + 16'(row * 4), {8'(row * 37 + 1), value});
    scoreboard.set_row(row, value);
  endtask

  task automatic cfg_set_base(input logic [31:0] value);
    cfg_write(REG_BASE, value);
    scoreboard.set_base(value);
  endtask

  // ------------------------------------------------------------------
  // Sequences shared by the tests

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle(input int limit = 30000);
    longint start;
    start = cycle;
    while (!streams_idle() && cycle - start < longint'(limit))
      @(posedge clk_core);
    if (!streams_idle())
      scoreboard.fail($sformatf("%0d queries still open after %0d cycles", scoreboard.open_queries(), limit));
  endtask

  task automatic traffic(input bit on);
    for (int engine = 0; engine < 4; engine++)
      generate_on[engine] = on;
  endtask

  task automatic quiesce();
    traffic(0);
    wait_idle();
    wait_cycles(40);
    scoreboard.quiesce_check();
  endtask

  task automatic fill_pool(input int count);
    pool.delete();
    repeat (count)
      pool.push_back(random_key());
  endtask

  // half the pool stands in the table before traffic, as if inserted earlier
  function automatic void preload_pool();
    foreach (pool[position]) begin
      logic [31:0] address;
      bucket_t bucket;
      outcome_t outcome;
      logic [63:0] key;
      if (position % 2 == 1)
        continue;
      key = pool[position];
      address = scoreboard.address_of(key);
      if (scoreboard.writes.exists(address))
        continue;
      bucket = '0;
      if (scoreboard.initial_data.exists(address))
        bucket = scoreboard.initial_data[address];
      outcome = bucket_apply(OP_INSERT, next_value(), key, bucket);
      if (outcome.written) begin
        bucket = outcome.bucket;
        scoreboard.preload(address, bucket);
      end
    end
  endfunction

  // div_sync during the resets, then configuration
  task automatic bring_up(input logic [31:0] base, input bit vector_matrix = 0);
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
    wait_cycles(16);
    configure(base, vector_matrix);
  endtask

  // BASE, every hash row, and STATUS cleared
  task automatic configure(input logic [31:0] base, input bit vector_matrix = 0);
    cfg_expect(REG_ID, ID_VALUE, "ID");
    cfg_set_base(base);
    for (int row = 0; row < 64; row++)
      cfg_set_row(row, vector_matrix ? hash_words[96 + row][23:0] : 24'($urandom));
    cfg_expect(REG_BASE, {base[31:6], 6'b0}, "BASE");
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
    cfg_expect(REG_STATUS, 32'h0, "STATUS after clearing");
  endtask

  function automatic logic [31:0] random_base();
    return 32'hF000_0000 | 32'($urandom & 32'h0FFF_FFFF);
  endfunction

  function automatic real read_interval(int channel, int length);
    if (window_reads[channel] == 0)
      return 1.0e9;
    return real'(length) / real'(window_reads[channel]);
  endfunction

  task automatic measure_reads(input int start_delay, input int length, output real worst);
    wait_cycles(start_delay);
    for (int channel = 0; channel < 4; channel++)
      window_reads[channel] = 0;
    window_from = cycle + 1;
    window_to = cycle + 1 + longint'(length);
    wait_cycles(length + 1);
    worst = 0.0;
    for (int channel = 0; channel < 4; channel++)
      if (read_interval(channel, length) > worst)
        worst = read_interval(channel, length);
  endtask

  // ------------------------------------------------------------------
  // Self-check of the testbench's hash and bucket functions

  logic [87:0]   hash_words [0:HASH_SETS*96];
  logic [1211:0] bucket_words [0:BUCKET_CASES];

  task automatic check_vectors();
    logic [23:0] matrix [64];
    int mismatches;
    mismatches = 0;
    for (int word = 0; word <= HASH_SETS * 96; word++)
      hash_words[word] = '0;
    for (int word = 0; word <= BUCKET_CASES; word++)
      bucket_words[word] = '0;
    $readmemh("tests/cases/hash_vectors.hex", hash_words);
    $readmemh("tests/cases/bucket_vectors.hex", bucket_words);
    if (hash_words[HASH_SETS*96] !== 88'(HASH_SETS * 96))
      scoreboard.fail("tests/cases/hash_vectors.hex is missing or has the wrong length");
    if (bucket_words[BUCKET_CASES] !== 1212'(BUCKET_CASES))
      scoreboard.fail("tests/cases/bucket_vectors.hex is missing or has the wrong length");
    for (int set = 0; set < HASH_SETS; set++) begin
      for (int row = 0; row < 64; row++)
        matrix[row] = hash_words[set*96 + row][23:0];
      for (int number = 0; number < HASH_KEYS; number++) begin
        logic [63:0] key;
        logic [23:0] index;
        key = hash_words[set*96 + 64 + number][87:24];
        index = hash_words[set*96 + 64 + number][23:0];
        if (h3_index(key, matrix) !== index) begin
          mismatches++;
          scoreboard.fail($sformatf("hash of %016h is %06h, the reference model gives %06h", key,
                                    h3_index(key, matrix), index));
        end
      end
    end
    for (int number = 0; number < BUCKET_CASES; number++) begin
      logic [1211:0] word;
      logic [2:0]    op;
      logic [63:0]   key;
      logic [55:0]   value;
      bucket_t       bucket;
      outcome_t      outcome;
      // fields copied out first: wide part-selects as arguments are not safe in every simulator
      word = bucket_words[number];
      op = word[1210:1208];
      key = word[1207:1144];
      value = word[1143:1088];
      bucket = word[1087:576];
      outcome = bucket_apply(op, value, key, bucket);
      if (outcome.status !== word[573:572] || outcome.value !== word[571:516] || outcome.written !== word[512] ||
          outcome.bucket !== word[511:0]) begin
        mismatches++;
        scoreboard.fail($sformatf("bucket vector %0d: %s of key %016h differs from the reference model", number,
                                  op_name(op), key));
      end
    end
    if (mismatches == 0)
      $display("vectors: %0d hash and %0d bucket cases agree with the reference model", HASH_SETS * HASH_KEYS,
               BUCKET_CASES);
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic steady_traffic(input int updates, input int pool_share);
    offer_percent = 100;
    update_percent = updates;
    delete_percent = 30;
    pool_percent = pool_share;
    traffic(1);
  endtask

  // sustained search-mostly mix; the throughput figure and the activity for power
  task automatic test_workload();
    real worst;
    real from_ns;
    bring_up(random_base());
    fill_pool(1024);
    preload_pool();
    steady_traffic(2, 80);
    wait_cycles(2500);
    from_ns = $realtime;
    measure_reads(0, 4000, worst);
    for (int channel = 0; channel < 4; channel++)
      $display("channel %0d: %0d reads in 4000 cycles, %0.3f cycles each", channel, window_reads[channel],
               read_interval(channel, 4000));
    $display("FIGURE read_interval_cycles %0.2f", worst);
    $display("FIGURE power_from_ns %0d", longint'(from_ns));
    $display("FIGURE power_to_ns %0d", longint'($realtime));
    if (worst > 2.02)
      scoreboard.fail($sformatf("an engine issued a bucket read every %0.2f core cycles, bound 2.0", worst));
    quiesce();
  endtask

  // hot buckets updated from every engine, full buckets, preloaded tags, reserved ops
  task automatic test_mixed();
    bring_up(random_base());
    fill_pool(256);
    preload_pool();
    for (int owner = 0; owner < 4; owner++) begin
      logic [23:0] index;
      index = index_for_owner(owner);
      repeat (8)
        hot_keys.push_back(key_for_index(index));
    end
    for (int owner = 0; owner < 4; owner++) begin
      logic [23:0] index;
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;
      bucket_t bucket;
      index = index_for_owner(owner);
      first = key_for_index(index);
      second = key_for_index(index);
      third = key_for_index(index);
      // a used slot with a foreign tag, an empty slot holding the second key,
      // the second key in use, and the first key again in a higher slot
      bucket[127:0] = make_slot(8'h5A, next_value(), first);
      bucket[255:128] = make_slot(8'h00, next_value(), second);
      bucket[383:256] = make_slot(8'h01, next_value(), second);
      bucket[511:384] = make_slot(8'h80, next_value(), first);
      scoreboard.preload(scoreboard.address_of(first), bucket);
      preload_keys.push_back(first);
      preload_keys.push_back(second);
      preload_keys.push_back(third);
    end
    for (int lane = 0; lane < 4; lane++) begin
      memory_control[lane].ready_percent = 80;
      result_ready_percent[lane] = 70;
    end
    offer_percent = 35;
    update_percent = 40;
    delete_percent = 30;
    reserved_percent = 4;
    hot_percent = 45;
    preload_percent = 20;
    pool_percent = 25;
    hot_update_limit = 3;
    traffic(1);
    // now and then a read or a write answered with SLVERR
    repeat (10) begin
      wait_cycles(700);
      if ($urandom_range(1) == 0)
        memory_control[$urandom_range(3)].r_error_countdown = 1 + $urandom_range(20);
      else
        memory_control[$urandom_range(3)].b_error_countdown = 1 + $urandom_range(5);
    end
    quiesce();
    for (int channel = 0; channel < 4; channel++) begin
      memory_control[channel].r_error_countdown = 0;
      memory_control[channel].b_error_countdown = 0;
    end
  endtask

  task automatic report_activity(input int reports, input int spacing);
    int taken [4];
    int reads [4];
    repeat (reports) begin
      for (int lane = 0; lane < 4; lane++) begin
        taken[lane] = scoreboard.taken_count[lane];
        reads[lane] = scoreboard.ar_count[lane];
      end
      wait_cycles(spacing);
      $display("cycle %0d: taken %0d %0d %0d %0d, reads %0d %0d %0d %0d, ready %b%b%b%b, offered op %0d %0d %0d %0d, %0d updates open",
               cycle, scoreboard.taken_count[0] - taken[0], scoreboard.taken_count[1] - taken[1],
               scoreboard.taken_count[2] - taken[2], scoreboard.taken_count[3] - taken[3],
               scoreboard.ar_count[0] - reads[0], scoreboard.ar_count[1] - reads[1],
               scoreboard.ar_count[2] - reads[2], scoreboard.ar_count[3] - reads[3], qry_ready[0], qry_ready[1],
               qry_ready[2], qry_ready[3], qry_data[0][130:128], qry_data[1][130:128], qry_data[2][130:128],
               qry_data[3][130:128], scoreboard.open_update_count());
    end
  endtask

  // updates far above the bound; searches still flow behind waiting updates
  task automatic test_update_heavy();
    real worst;
    int backlog;
    longint start;
    bring_up(random_base());
    fill_pool(512);
    preload_pool();
    steady_traffic(100, 70);
    wait_cycles(300);

    // An engine may hold qry_ready at 0 behind the update it took beyond
    // its full queue, and its skid buffer takes one more query first, so
    // the window opens once every engine has taken eight searches.
    update_percent = 0;
    start = cycle;
    watch_first_takes(cycle);
    fork
      report_activity(12, 50);
      begin
        for (int engine = 0; engine < 4; engine++)
          while (searches_taken[engine] < 8 && cycle - start < 5000)
            @(posedge clk_core);
        $display("searches taken on every engine %0d cycles after the switch, %0d updates open",
                 cycle - start, scoreboard.open_update_count());
        measure_reads(50, 400, worst);
      end
    join
    backlog = scoreboard.open_update_count();
    for (int channel = 0; channel < 4; channel++)
      $display("channel %0d: %0d reads in 400 cycles with updates waiting", channel, window_reads[channel]);
    $display("read interval with %0d updates still open: %0.2f cycles", backlog, worst);
    if (backlog == 0)
      scoreboard.fail("the update backlog drained before the measurement ended");
    if (worst > 2.1)
      scoreboard.fail($sformatf("searches behind waiting updates read every %0.2f cycles, expected 2.0", worst));
    update_percent = 40;
    wait_cycles(2000);
    quiesce();

    for (int engine = 0; engine < 4; engine++)
      result_ready_percent[engine] = 30;
    update_flood(24);
    for (int engine = 0; engine < 4; engine++)
      result_ready_percent[engine] = 100;
    quiesce();
    turnover_stall(1);
    quiesce();
    turnover_stall(0);
    quiesce();
  endtask

  // arready low on every channel while each owner's table turns over, so
  // that the reads pending at an owner leave oldest first with entry 13
  // between entry 12 and every low entry in the age order. Entry 12 is the
  // oldest of them with twelve_oldest, and the youngest otherwise, because
  // the DELETEs in entries 0 to 11 and 13 miss and free their entries early.
  task automatic turnover_stall(input bit twelve_oldest);
    logic [63:0] first [4][2];
    int          reads_from [4];
    int          unchained;
    real         stall_from;
    longint      start;

    for (int channel = 0; channel < 4; channel++)
      reads_from[channel] = scoreboard.ar_count[channel];

    // entries 0 to 11
    for (int number = 0; number < 12; number++)
      for (int owner = 0; owner < 4; owner++) begin
        logic [63:0] key;
        key = fresh_key(owner);
        if (number < 2)
          first[owner][number] = key;
        push((owner + number) % 4, twelve_oldest ? OP_INSERT : OP_DELETE, key);
      end
    wait_queues_taken();

    // entries 12 and 13, behind entries 0 and 1 from the same engine or on
    // buckets of their own
    for (int number = 0; number < 2; number++) begin
      for (int owner = 0; owner < 4; owner++)
        if (twelve_oldest)
          push((owner + number) % 4, OP_DELETE, first[owner][number]);
        else
          push((owner + number) % 4, number == 0 ? OP_INSERT : OP_DELETE, fresh_key(owner));
      wait_queues_taken();
    end

    // entries 14 and 15
    for (int number = 0; number < 2; number++)
      for (int owner = 0; owner < 4; owner++)
        push((owner + number + 2) % 4, OP_INSERT, fresh_key(owner));
    wait_queues_taken();

    // The stall starts once every owner has read the buckets of its
    // unchained entries, well before entries 0 and 1 can release. Searches
    // then fill the AR queues, so that no read leaves an owner until the
    // stall ends.
    unchained = twelve_oldest ? 14 : 16;
    start = cycle;
    for (int channel = 0; channel < 4; channel++) begin
      while (scoreboard.ar_count[channel] - reads_from[channel] < unchained && cycle - start < 300)
        @(posedge clk_core);
      if (scoreboard.ar_count[channel] - reads_from[channel] < unchained)
        scoreboard.fail($sformatf("owner %0d read %0d of its %0d unchained buckets before the stall", channel,
                                  scoreboard.ar_count[channel] - reads_from[channel], unchained));
    end
    stall_from = $realtime;
    for (int channel = 0; channel < 4; channel++) begin
      memory_control[channel].ar_stall_from_ns = stall_from;
      memory_control[channel].ar_stall_to_ns = stall_from + 1200.0;
    end
    for (int engine = 0; engine < 4; engine++)
      repeat (4)
        push(engine, OP_SEARCH, random_key());

    // a new update for every entry that is freed during the stall
    for (int number = 0; number < unchained; number++)
      for (int owner = 0; owner < 4; owner++)
        push((owner + number + 2) % 4, OP_INSERT, fresh_key(owner));
    steady_traffic(0, 0);

    while ($realtime < stall_from + 1500.0 && cycle - start < 5000)
      @(posedge clk_core);
    traffic(0);
    wait_idle();
  endtask

  // every queued query taken, and time for the updates to reach their owners
  task automatic wait_queues_taken();
    longint start;
    start = cycle;
    while (!queues_taken() && cycle - start < 1000)
      @(posedge clk_core);
    if (!queues_taken())
      scoreboard.fail("queued queries not taken within 1000 cycles");
    wait_cycles(20);
  endtask

  function automatic bit queues_taken();
    for (int engine = 0; engine < 4; engine++)
      if (host_queue[engine].size() > 0 || qry_valid[engine])
        return 0;
    return 1;
  endfunction

  // a key of a bucket of owner that no test has used, marked as a flood bucket
  function automatic logic [63:0] fresh_key(int owner);
    logic [63:0] key;
    logic [31:0] address;
    do begin
      key = key_for_index(index_for_owner(owner));
      address = scoreboard.address_of(key);
    end while (flood_bucket.exists(address) || scoreboard.initial_data.exists(address) ||
               scoreboard.writes.exists(address));
    flood_bucket[address] = 1;
    return key;
  endfunction

  // A slot of a key that is not in the flood
  function automatic logic [127:0] foreign_slot();
    return make_slot(8'(1 + $urandom_range(254)), next_value(), random_key());
  endfunction

  // More than sixteen updates of distinct buckets at every owner at once,
  // with searches in between. The read of an update's bucket on its owner's
  // channel falls inside the life of its in-flight entry, so the flood reads
  // in flight together count entries that are busy together, and all sixteen
  // of each owner must be seen busy at once before they are reused.
  task automatic update_flood(input int buckets);
    logic [63:0] keys [4][$];
    int          kinds [4][$];
    longint      start;

    for (int channel = 0; channel < 4; channel++) begin
      flood_reads[channel].delete();
      flood_in_flight[channel] = 0;
      flood_peak[channel] = 0;
    end
    for (int owner = 0; owner < 4; owner++)
      for (int number = 0; number < buckets; number++) begin
        logic [63:0] key;
        logic [31:0] address;
        bucket_t bucket;
        key = fresh_key(owner);
        address = scoreboard.address_of(key);
        keys[owner].push_back(key);
        kinds[owner].push_back(number % 6);
        bucket = '0;
        case (number % 6)
          // the key stored, to be deleted (1) or replaced (3)
          1, 3: begin
            bucket[127:0] = foreign_slot();
            bucket[128*(1 + number % 3) +: 128] = make_slot(8'h01, next_value(), key);
          end
          // full of other keys, so the INSERT returns FULL
          2: for (int slot = 0; slot < 4; slot++)
            bucket[128*slot +: 128] = foreign_slot();
          default: ;
        endcase
        if (bucket != '0)
          scoreboard.preload(address, bucket);
      end

    // One update of each owner from every engine in turn, a search after
    // each. A second update of a bucket would wait in its own entry without
    // a read, so the DELETEs that follow INSERTs (kind 4) come last.
    for (int number = 0; number < buckets; number++)
      for (int owner = 0; owner < 4; owner++) begin
        int engine;
        engine = (owner + number) % 4;
        case (kinds[owner][number])
          1, 5:    push(engine, OP_DELETE, keys[owner][number]);
          default: push(engine, OP_INSERT, keys[owner][number]);
        endcase
        push(engine, OP_SEARCH, random_key());
      end
    for (int number = 0; number < buckets; number++)
      for (int owner = 0; owner < 4; owner++)
        if (kinds[owner][number] == 4)
          push((owner + number + 1) % 4, OP_DELETE, keys[owner][number]);

    flood_watch = 1;
    start = cycle;
    while ((host_queue[0].size() + host_queue[1].size() + host_queue[2].size() + host_queue[3].size() > 0 ||
            scoreboard.open_queries() > 0) && cycle - start < 20000)
      @(posedge clk_core);
    flood_watch = 0;
    for (int owner = 0; owner < 4; owner++) begin
      $display("owner %0d: at most %0d flood updates reading at once, in %0d cycles", owner, flood_peak[owner],
               cycle - start);
      if (flood_peak[owner] < 16)
        scoreboard.fail($sformatf("owner %0d never had all 16 in-flight entries busy at once (at most %0d)", owner,
                                  flood_peak[owner]));
    end
  endtask

  // acceptance to arvalid on an idle block, every kind, both clk_mem phases
  task automatic test_latency();
    logic [63:0] inserted [4];
    string kind_names [5];
    kind_names = '{"SEARCH", "INSERT", "DELETE", "OP3", "OP7"};
    bring_up(random_base(), 1);
    for (int phase = 0; phase < 2; phase++)
      for (int kind = 0; kind < 5; kind++) begin
        wait_idle();
        wait_cycles(30);
        while ((cycle + 1 - sync_edge) % 2 != longint'(phase))
          @(posedge clk_core);
        probing = 1;
        for (int engine = 0; engine < 4; engine++) begin
          logic [87:0] vector;
          case (kind)
            0: begin
              // keys and indices typed by the reference model
              vector = hash_words[96 + 64 + engine + 4 * phase];
              if (scoreboard.address_of(vector[87:24]) != scoreboard.base + {2'b00, vector[23:0], 6'b0})
                scoreboard.fail("testbench hash differs from the reference model's vector");
              push(engine, OP_SEARCH, vector[87:24]);
            end
            1: begin
              inserted[engine] = key_for_index(index_for_owner((engine + 1) % 4));
              push(engine, OP_INSERT, inserted[engine]);
            end
            2: push(engine, OP_DELETE, inserted[engine]);
            default: push(engine, kind == 3 ? 3'd3 : 3'd7, key_for_index(index_for_owner(engine)));
          endcase
        end
        wait_cycles(20);
        if (probes.size() != 0)
          scoreboard.fail($sformatf("%s: %0d queries raised no arvalid within 20 cycles", kind_names[kind],
                                    probes.size()));
        probes.delete();
        probing = 0;
      end
    wait_idle();
    for (int kind = 0; kind < 5; kind++) begin
      $display("latency %-6s: %0d cycles accepted on a clk_mem edge, %0d between", kind_names[kind],
               latency_max[kind][0], latency_max[kind][1]);
      if (latency_max[kind][0] < 0 || latency_max[kind][1] < 0)
        scoreboard.fail($sformatf("%s was not measured at both clk_mem phases", kind_names[kind]));
    end
    quiesce();
  endtask

  task automatic visibility_lane(input int lane);
    logic [63:0] key;
    key = key_for_index(index_for_owner((lane + 2) % 4));
    push(lane, OP_INSERT, key);
    wait_cycles(2);
    while (key_busy(key))
      @(posedge clk_core);
    push((lane + 1) % 4, OP_DELETE, key);
    wait_cycles(2);
    while (key_busy(key))
      @(posedge clk_core);
  endtask

  task automatic release_meets_arrival(input int trial);
    logic [23:0] index;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] address;
    longint start;
    index = index_for_owner(trial % 4);
    first = key_for_index(index);
    second = key_for_index(index);
    address = scoreboard.address_of(first);
    push((trial + 1) % 4, OP_INSERT, first);
    start = cycle;
    while (!scoreboard.write_acked(address, 1) && cycle - start < 5000)
      @(posedge clk_core);
    wait_cycles(trial);
    push((trial + 2) % 4, OP_INSERT, second);
    push((trial + 3) % 4, OP_DELETE, first);
    wait_cycles(2);
    while (key_busy(first) || key_busy(second))
      @(posedge clk_core);
  endtask

  // searches after update results; release and arrival of one bucket together
  task automatic test_visibility();
    logic [63:0] stream_keys [12][3];
    longint start;
    bring_up(random_base());

    follow_updates = 1;
    repeat (2)
      fork
        visibility_lane(0);
        visibility_lane(1);
        visibility_lane(2);
        visibility_lane(3);
      join
    follow_updates = 0;
    wait_idle();

    fork
      release_meets_arrival(0);
      release_meets_arrival(1);
      release_meets_arrival(2);
      release_meets_arrival(3);
      release_meets_arrival(4);
      release_meets_arrival(5);
      release_meets_arrival(6);
      release_meets_arrival(7);
      release_meets_arrival(8);
      release_meets_arrival(9);
      release_meets_arrival(10);
      release_meets_arrival(11);
    join
    wait_idle();

    // a stream of updates of twelve buckets from all engines, more than
    // sixteen for each owner, with searches of the same keys in between
    for (int bucket = 0; bucket < 12; bucket++) begin
      logic [23:0] index;
      index = index_for_owner(bucket % 4);
      for (int number = 0; number < 3; number++) begin
        stream_keys[bucket][number] = key_for_index(index);
        hot_keys.push_back(stream_keys[bucket][number]);
      end
    end
    for (int engine = 0; engine < 4; engine++)
      for (int step = 0; step < 18; step++)
        push(engine, $urandom_range(2) == 0 ? OP_DELETE : OP_INSERT,
             stream_keys[$urandom_range(11)][$urandom_range(2)]);
    offer_percent = 25;
    update_percent = 0;
    hot_percent = 100;
    traffic(1);
    start = cycle;
    while ((host_queue[0].size() + host_queue[1].size() + host_queue[2].size() + host_queue[3].size() > 0 ||
            scoreboard.open_update_count() > 0) && cycle - start < 20000)
      @(posedge clk_core);
    quiesce();
  endtask

  task automatic assert_core_reset();
    int offered;
    @(posedge clk_core);
    #(period_ns * 0.6);
    offered = 0;
    for (int engine = 0; engine < 4; engine++)
      offered += qry_valid[engine];
    rst_core_n = 1'b0;
    scoreboard.core_reset();
    #(period_ns * 0.1);
    for (int engine = 0; engine < 4; engine++)
      if (qry_ready[engine] !== 1'b0 || res_valid[engine] !== 1'b0)
        scoreboard.fail($sformatf("engine %0d handshake outputs not 0 right after rst_core_n fell", engine));
    $display("core reset asserted at cycle %0d with queries offered on %0d engines", cycle, offered);
  endtask

  task automatic release_core_reset(output longint release_cycle);
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    release_cycle = cycle + 1;
    watch_first_takes(release_cycle);
  endtask

  function automatic void watch_first_takes(input longint from_cycle);
    takes_from = from_cycle;
    for (int engine = 0; engine < 4; engine++) begin
      first_take[engine] = -1;
      searches_taken[engine] = 0;
    end
  endfunction

  // the query offered in the first cycle after a reset; within limit cycles if limit > 0
  task automatic check_first_takes(input longint release_cycle, input int limit);
    int span;
    span = limit > 0 ? limit : 4000;
    while (cycle < release_cycle + longint'(span))
      @(posedge clk_core);
    for (int engine = 0; engine < 4; engine++)
      if (first_take[engine] < 0)
        scoreboard.fail($sformatf("engine %0d took no query in the %0d cycles after the reset ended", engine,
                                  span));
      else
        $display("engine %0d took its first query %0d cycles after the reset ended", engine,
                 first_take[engine] - release_cycle);
  endtask

  // the core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] base;
    logic [31:0] value;
    longint release_cycle;
    longint base_ack;
    longint row_ack;
    int row;
    logic [31:0] other_base;
    logic [23:0] new_row;
    base = random_base();
    bring_up(base);
    fill_pool(512);
    preload_pool();
    steady_traffic(3, 70);
    wait_cycles(1500);

    // a short pulse in full traffic
    assert_core_reset();
    wait_cycles(40);
    release_core_reset(release_cycle);
    check_first_takes(release_cycle, 16);
    wait_cycles(1500);

    // A long one, with register accesses during it. The hash row written
    // during the reset must take effect once the write is acknowledged.
    // the queries open now are lost to the reset, so only offered ones count
    row = free_row(0);
    restrict_bit = row;
    assert_core_reset();
    base_ack = 0;
    row_ack = 0;
    fork
      begin
        wait_cycles(8);
        cfg_expect(REG_ID, ID_VALUE, "ID during the core reset");
        if (rst_core_n !== 1'b0)
          scoreboard.fail("ID was not answered during the core reset");
        cfg_access(1'b0, REG_STATUS, '0, value);
        if (rst_core_n !== 1'b0)
          scoreboard.fail("STATUS was not answered during the core reset");
        cfg_set_row(row, 24'($urandom));
        row_ack = cfg_ack_cycle;
        restrict_bit = -1;
        for (int engine = 0; engine < 4; engine++)
          push(engine, OP_SEARCH, random_key() | (64'd1 << row));
        cfg_write(REG_BASE, base);
        base_ack = cfg_ack_cycle;
      end
      begin
        wait_cycles(160);
        release_core_reset(release_cycle);
        check_first_takes(release_cycle, 16);
      end
    join
    if (row_ack < release_cycle)
      scoreboard.fail($sformatf("MATRIX write acknowledged at cycle %0d, during the core reset", row_ack));
    if (base_ack < release_cycle)
      scoreboard.fail($sformatf("BASE write acknowledged at cycle %0d, during the core reset", base_ack));
    wait_cycles(2000);
    cfg_expect(REG_STATUS, 32'h1, "STATUS after core resets");
    cfg_write(REG_STATUS, 32'h1);
    cfg_expect(REG_STATUS, 32'h0, "STATUS cleared");
    scoreboard.rewrite_unknown(0);
    wait_cycles(1000);
    quiesce();

    // A new BASE written while the core reset holds, with the streams
    // quiet, is acknowledged after the reset and used from then on.
    other_base = random_base();
    assert_core_reset();
    fork
      begin
        wait_cycles(8);
        cfg_write(REG_BASE, other_base);
        base_ack = cfg_ack_cycle;
      end
      begin
        wait_cycles(100);
        release_core_reset(release_cycle);
      end
    join
    if (base_ack < release_cycle)
      scoreboard.fail($sformatf("BASE write acknowledged at cycle %0d, during the core reset", base_ack));
    scoreboard.set_base(other_base);
    cfg_expect(REG_STATUS, 32'h1, "STATUS after a core reset with the streams quiet");

    // a BASE read waits for the end of the core reset too
    assert_core_reset();
    fork
      begin
        wait_cycles(8);
        cfg_expect(REG_BASE, {other_base[31:6], 6'b0}, "BASE read during a core reset");
        base_ack = cfg_ack_cycle;
      end
      begin
        wait_cycles(60);
        release_core_reset(release_cycle);
      end
    join
    if (base_ack < release_cycle)
      scoreboard.fail($sformatf("BASE read acknowledged at cycle %0d, during the core reset", base_ack));

    // A MATRIX write that waits for the core reset and is dropped by a
    // register-port reset never takes effect, so the old row stays in use.
    row = free_row(1);
    new_row = scoreboard.matrix[row] ^ 24'(1 + $urandom_range(24'hFF_FFFE));
    assert_core_reset();
    wait_cycles(8);
    @(posedge clk_cfg);
    #(period_ns / 4.0);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = REG_MATRIX + 16'(row * 4);
    cfg_wdata = {8'h00, new_row};
    repeat (12) begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1)
        scoreboard.fail("MATRIX write acknowledged during the core reset");
    end
    @(posedge clk_core);
    #(period_ns * 0.35);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    wait_cycles(40);
    #(period_ns * 0.35);
    rst_cfg_n = 1'b1;
    cfg_expect(REG_ID, ID_VALUE, "ID during a core reset, after a register-port reset");
    cfg_access(1'b0, REG_STATUS, '0, value);
    if (rst_core_n !== 1'b0)
      scoreboard.fail("ID and STATUS were not answered during the core reset");
    release_core_reset(release_cycle);
    wait_cycles(40);
    for (int engine = 0; engine < 4; engine++) begin
      repeat (3)
        push(engine, OP_SEARCH, random_key() | (64'd1 << row));
      push(engine, OP_INSERT, random_key() | (64'd1 << row));
    end
    wait_idle();
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
    cfg_expect(REG_STATUS, 32'h0, "STATUS cleared after the register-port reset");
    steady_traffic(3, 70);
    wait_cycles(1000);
    quiesce();
  endtask

  // the memory reset alone in mid-traffic
  task automatic test_mem_reset();
    longint release_cycle;
    bring_up(random_base());
    fill_pool(512);
    preload_pool();
    steady_traffic(3, 70);
    wait_cycles(1500);

    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_mem_n = 1'b0;
    scoreboard.memory_reset_begin();
    #(period_ns * 0.1);
    for (int channel = 0; channel < 4; channel++)
      if ({axi_arvalid[channel], axi_awvalid[channel], axi_wvalid[channel], axi_rready[channel],
           axi_bready[channel]} !== 5'b0)
        scoreboard.fail($sformatf("channel %0d handshake outputs not 0 right after rst_mem_n fell", channel));
    // Reads already at a channel come back as ERROR. Reads that reach a
    // channel during the reset wait for its end, so the engines may stop
    // taking queries once their queues are full.
    fork
      wait_cycles(400);
      report_activity(8, 50);
    join
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_mem_n = 1'b1;
    release_cycle = cycle + 1;
    watch_first_takes(release_cycle);
    wait_cycles(24);
    scoreboard.memory_reset_end();
    cfg_expect(REG_STATUS, 32'hF2, "STATUS after a memory reset");
    cfg_write(REG_STATUS, 32'hF2);
    cfg_expect(REG_STATUS, 32'h0, "STATUS cleared");
    check_first_takes(release_cycle, 0);
    wait_cycles(2000);
    scoreboard.rewrite_unknown(0);
    wait_cycles(1000);
    quiesce();
  endtask

  task automatic inject_write_error(input int channel);
    int errors_before;
    longint start;
    errors_before = memory_control[channel].b_errors;
    memory_control[channel].b_error_countdown = 1;
    start = cycle;
    while (memory_control[channel].b_errors == errors_before && cycle - start < 10000)
      @(posedge clk_core);
    if (memory_control[channel].b_errors == errors_before)
      scoreboard.fail("testbench: no write reached the channel with the armed error");
    wait_cycles(400);
  endtask

  // register map, configuration during traffic, register-port reset
  task automatic test_cfg_reset();
    logic [31:0] base;
    logic [31:0] other_base;
    logic [15:0] unmapped [9];
    unmapped = '{16'h000C, 16'h0010, 16'h0080, 16'h00FC, 16'h0200, 16'h0204, 16'h1000, 16'h8008, 16'hFFFC};
    base = random_base();
    bring_up(base);

    cfg_write(REG_ID, 32'hFFFF_FFFF);
    cfg_expect(REG_ID, ID_VALUE, "ID after a write");
    foreach (unmapped[position]) begin
      cfg_write(unmapped[position], 32'hFFFF_FFFF);
      cfg_expect(unmapped[position], 32'h0, "unmapped");
    end
    cfg_expect(REG_BASE, {base[31:6], 6'b0}, "BASE after writes elsewhere");
    cfg_expect(REG_MATRIX, 32'h0, "MATRIX[0]");
    cfg_expect(REG_MATRIX + 16'h14, 32'h0, "MATRIX[5]");
    cfg_expect(REG_MATRIX + 16'hFC, 32'h0, "MATRIX[63]");
    cfg_expect(16'h000B, {base[31:6], 6'b0}, "BASE at byte address 000B");
    other_base = random_base();
    cfg_write(16'h0009, other_base, 1);
    scoreboard.set_base(other_base);
    cfg_expect(REG_BASE, {other_base[31:6], 6'b0}, "BASE written at 0009", 1);
    cfg_expect(REG_ID, ID_VALUE, "ID back to back", 1);
    cfg_write(REG_BASE, base, 1);
    scoreboard.set_base(base);
    cfg_expect(REG_BASE, {base[31:6], 6'b0}, "BASE back to back");

    // hash rows rewritten during traffic
    fill_pool(512);
    preload_pool();
    steady_traffic(3, 60);
    wait_cycles(800);
    repeat (3) begin
      int row;
      longint start;
      row = $urandom_range(63);
      restrict_bit = row;
      start = cycle;
      while (row_in_flight(row) && cycle - start < 10000)
        @(posedge clk_core);
      cfg_set_row(row, 24'($urandom));
      restrict_bit = -1;
      for (int engine = 0; engine < 4; engine++)
        push(engine, OP_SEARCH, random_key() | (64'd1 << row));
      wait_cycles(600);
    end

    // a second div_sync at the same phase changes nothing
    @(posedge clk_core);
    while ((cycle + 1 - sync_edge) % 4 != 0)
      @(posedge clk_core);
    #(period_ns / 4.0);
    div_sync = 1'b1;
    wait_cycles(1);
    #(period_ns / 4.0);
    div_sync = 1'b0;
    wait_cycles(300);

    // STATUS bits are cleared only by writing 1
    inject_write_error(2);
    cfg_expect(REG_STATUS, 32'h40, "STATUS after a write error on channel 2");
    cfg_write(REG_STATUS, 32'hFFFF_FF0F);
    cfg_expect(REG_STATUS, 32'h40, "STATUS after writing 0 to STALE[2]");
    cfg_write(REG_STATUS, 32'h40);
    cfg_expect(REG_STATUS, 32'h0, "STATUS cleared");

    // register-port reset with a read in progress, then an access at once
    inject_write_error(1);
    cfg_expect(REG_STATUS, 32'h20, "STATUS after a write error on channel 1");
    @(posedge clk_cfg);
    #(period_ns / 4.0);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = REG_STATUS;
    wait_cycles(1);
    #(period_ns * 0.35);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    wait_cycles(24);
    #(period_ns * 0.35);
    rst_cfg_n = 1'b1;
    cfg_expect(REG_ID, ID_VALUE, "ID in the first cycle after the register-port reset");
    cfg_expect(REG_STATUS, 32'h0, "STATUS after the register-port reset");
    cfg_expect(REG_BASE, {base[31:6], 6'b0}, "BASE after the register-port reset");
    wait_cycles(600);

    // a new BASE with the streams quiet
    traffic(0);
    wait_idle();
    other_base = random_base();
    cfg_set_base(other_base);
    traffic(1);
    wait_cycles(1500);
    quiesce();
  endtask

  // R10: read and write errors
  task automatic test_axi_errors();
    int owner;
    int bad;
    int mask;
    int errors_before [4];
    logic [23:0] index;
    logic [63:0] key;
    logic [63:0] other;
    logic [63:0] third;
    logic [31:0] address;
    bring_up(random_base());

    // reads of one bucket fail on its owner's replica
    owner = $urandom_range(3);
    index = index_for_owner(owner);
    key = key_for_index(index);
    other = key_for_index(index);
    address = scoreboard.address_of(key);
    push((owner + 1) % 4, OP_INSERT, key);
    push((owner + 2) % 4, OP_INSERT, other);
    wait_idle();
    memory_control[owner].r_error_address[address] = 1;
    for (int engine = 0; engine < 4; engine++)
      push(engine, OP_SEARCH, key);
    push((owner + 1) % 4, OP_INSERT, key);
    push((owner + 2) % 4, OP_DELETE, other);
    wait_idle();
    memory_control[owner].r_error_address.delete(address);
    for (int engine = 0; engine < 4; engine++) begin
      push(engine, OP_SEARCH, key);
      push(engine, OP_SEARCH, other);
    end
    wait_idle();
    if (scoreboard.writes[address].size() != 2)
      scoreboard.fail($sformatf("bucket %08h was written %0d times, expected 2 (failed updates write nothing)",
                                address, scoreboard.writes[address].size()));

    // read errors at random in traffic
    fill_pool(512);
    preload_pool();
    steady_traffic(5, 70);
    repeat (8) begin
      wait_cycles(300);
      memory_control[$urandom_range(3)].r_error_countdown = 1 + $urandom_range(30);
    end
    wait_cycles(600);
    traffic(0);
    wait_idle();

    // a write fails on one replica that is not the owner's
    owner = $urandom_range(3);
    bad = (owner + 1) % 4;
    index = index_for_owner(owner);
    key = key_for_index(index);
    address = scoreboard.address_of(key);
    memory_control[bad].b_error_address[address] = 1;
    push(owner, OP_INSERT, key);
    wait_idle();
    memory_control[bad].b_error_address.delete(address);
    for (int engine = 0; engine < 4; engine++)
      push(engine, OP_SEARCH, key);
    wait_idle();
    wait_cycles(100);
    cfg_expect(REG_STATUS, 32'h1 << (4 + bad), "STATUS after a write error");
    cfg_write(REG_STATUS, 32'hF0);

    // a write fails on the owner's replica, then the bucket is updated again
    owner = $urandom_range(3);
    index = index_for_owner(owner);
    key = key_for_index(index);
    other = key_for_index(index);
    third = key_for_index(index);
    address = scoreboard.address_of(key);
    push(owner, OP_INSERT, third);
    wait_idle();
    memory_control[owner].b_error_address[address] = 1;
    push((owner + 3) % 4, OP_INSERT, key);
    wait_idle();
    memory_control[owner].b_error_address.delete(address);
    push((owner + 1) % 4, OP_INSERT, other);
    wait_idle();
    for (int engine = 0; engine < 4; engine++) begin
      push(engine, OP_SEARCH, key);
      push(engine, OP_SEARCH, other);
      push(engine, OP_SEARCH, third);
    end
    wait_idle();
    wait_cycles(100);
    cfg_expect(REG_STATUS, 32'h1 << (4 + owner), "STATUS after a write error on the owner's replica");
    cfg_write(REG_STATUS, 32'hF0);

    // write errors at random in traffic
    for (int channel = 0; channel < 4; channel++)
      errors_before[channel] = memory_control[channel].b_errors;
    steady_traffic(5, 70);
    repeat (6) begin
      wait_cycles(300);
      memory_control[$urandom_range(3)].b_error_countdown = 1 + $urandom_range(3);
    end
    wait_cycles(600);
    quiesce();
    mask = 0;
    for (int channel = 0; channel < 4; channel++) begin
      memory_control[channel].b_error_countdown = 0;
      memory_control[channel].r_error_countdown = 0;
      if (memory_control[channel].b_errors != errors_before[channel])
        mask |= 1 << (4 + channel);
    end
    cfg_expect(REG_STATUS, 32'(mask), "STATUS after write errors in traffic");
  endtask

  // one channel's wready low for 1 us in mid-traffic
  task automatic test_write_stall();
    real worst;
    bring_up(random_base());
    fill_pool(1024);
    preload_pool();
    steady_traffic(2, 60);
    wait_cycles(2000);
    memory_control[3].w_stall_from_ns = $realtime;
    memory_control[3].w_stall_to_ns = $realtime + 1000.0;
    wait_cycles(int'($ceil(1000.0 / period_ns)));
    measure_reads(1500, 1000, worst);
    $display("read interval 1.5 us after the write stall: %0.2f cycles", worst);
    if (worst > 2.1)
      scoreboard.fail($sformatf("engines read every %0.2f cycles after the write stall, expected 2.0", worst));

    // At 600 ns of read latency the 256 read credits run out before the
    // memory answers, so reads must stop at 256 outstanding.
    scoreboard.max_outstanding_reads = 0;
    memory_latency_cycles = 2 * memory_latency_cycles;
    measure_reads(1000, 1000, worst);
    $display("at 600 ns read latency: most reads outstanding %0d, a read every %0.2f cycles",
             scoreboard.max_outstanding_reads, worst);
    if (scoreboard.max_outstanding_reads < 250)
      scoreboard.fail($sformatf("only %0d reads outstanding at 600 ns latency, the read credits were not used up",
                                scoreboard.max_outstanding_reads));
    memory_latency_cycles = memory_latency_cycles / 2;
    quiesce();
  endtask

  // scan_mode, scan_en and scan_in change in the middle of a clk_scan low phase
  task automatic scan_cycles(input int count);
    repeat (count)
      @(negedge clk_scan);
    #(SCAN_PERIOD_NS / 4.0);
  endtask

  // one entry into scan shift and one exit, four clk_scan cycles at least
  // between changes of scan_mode
  task automatic scan_shift_once(input int shift_cycles);
    scan_cycles(1);
    scan_mode = 1'b1;
    scan_mode_rise_count = scan_rises;
    scan_cycles(5);
    scan_en = 1'b1;
    shift_changes = 0;
    repeat (shift_cycles) begin
      scan_in = 16'($urandom);
      scan_cycles(1);
    end
    scan_en = 1'b0;
    $display("cycle %0d: %0d clk_scan cycles of shift, the register port moved on %0d of them", cycle,
             shift_cycles, shift_changes);
    if (shift_changes != shift_cycles)
      scoreboard.fail($sformatf("the register port moved on %0d of %0d clk_scan edges in shift, so clk_cfg missed some",
                                shift_changes, shift_cycles));
    scan_cycles(1);
    scan_memory_clock(4);
    scan_cycles(1);
    scan_mode = 1'b0;
    scan_mode_fall_count = scan_rises;
    scan_cycles(6);
  endtask

  // clk_mem in scan mode, seen from rready and bready
  // Every clk_scan edge must reach the clk_mem registers. The memory reset is
  // released for two clk_scan edges, after which its two-stage synchronizer
  // must have opened rready and bready on every channel, and is asserted
  // again before a third edge. No other clk_mem register leaves reset, so
  // the channels offer nothing from shifted data. The enable of the clk_mem
  // gate runs on clk_core through scan mode, so a gate that relied on it
  // would pass about half of the edges. Each trial lasts three clk_scan
  // cycles, which moves it by 7/8 of a clk_mem period against that enable.
  task automatic scan_memory_clock(input int trials);
    int opened;
    repeat (trials) begin
      rst_mem_n = 1'b1;
      @(posedge clk_scan);
      #(SCAN_PERIOD_NS / 4.0);
      opened = 0;
      for (int channel = 0; channel < 4; channel++)
        if (axi_rready[channel] !== 1'b0 || axi_bready[channel] !== 1'b0)
          opened++;
      if (opened > 0)
        scoreboard.fail($sformatf("%0d channels open one clk_scan edge after the memory reset in scan mode", opened));
      @(posedge clk_scan);
      #(SCAN_PERIOD_NS / 4.0);
      opened = 0;
      for (int channel = 0; channel < 4; channel++)
        if (axi_rready[channel] === 1'b1 && axi_bready[channel] === 1'b1)
          opened++;
      if (opened < 4)
        scoreboard.fail($sformatf("%0d of 4 channels open two clk_scan edges after the memory reset in scan mode, so clk_mem missed a clk_scan edge",
                                  opened));
      scan_cycles(1);
      rst_mem_n = 1'b0;
      mem_trials++;
      scan_cycles(1);
    end
  endtask

  // Scan shift with the streams quiet. The memory side is held in reset
  // so that no AXI transfer is offered while registers hold shifted data.
  // rst_core_n stays high, because the core reset also holds the scan side
  // of the clock switch. The register port reads ID back to back, so its
  // outputs move on every clk_cfg edge, also as the clocks switch. The
  // resets follow with no new div_sync.
  task automatic scan_window_round(input int round);
    real offsets [3];
    offsets = '{0.101, 0.307, 0.523};
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_mem_n = 1'b0;
    scoreboard.memory_reset_begin();
    scan_window = 1;
    for (int engine = 0; engine < 4; engine++)
      result_waiting[engine] = 0;
    wait_cycles(24);

    @(posedge clk_cfg);
    #(period_ns / 4.0);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = REG_ID;
    wait_cycles(40);

    // clk_scan starts at another offset from a core edge in every round
    @(posedge clk_core);
    #(offsets[round % 3]);
    scan_clock_on = 1;
    scan_cycles(6);
    scan_shift_once(20 + 6 * round);
    scan_shift_once(31 - 5 * round);
    scan_clock_on = 0;
    wait_cycles(80);

    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    scoreboard.core_reset();
    wait_cycles(48);
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_cfg_n = 1'b1;
    scan_window = 0;
    scoreboard.memory_reset_end();
    wait_cycles(16);
  endtask

  // R9 and S3 from the ports: scan shift in mid-operation, then resets and a
  // new configuration with the divider phase that the first div_sync set
  task automatic test_scan_shift();
    bring_up(random_base());
    edge_watch = 1;
    fill_pool(512);
    preload_pool();
    for (int round = 0; round < 3; round++) begin
      steady_traffic(5, 70);
      wait_cycles(1200);
      quiesce();
      scan_window_round(round);
      // shift may have changed every register on a chain, BASE and MATRIX included
      configure(random_base());
    end
    steady_traffic(5, 70);
    wait_cycles(1500);
    quiesce();
    $display("%0d changes of the AXI and register ports judged against their clock edges", judged_changes);
    $display("%0d memory-reset releases in scan mode judged against clk_scan edges", mem_trials);
  endtask

  // ------------------------------------------------------------------
  // Run control

  function automatic void end_run();
    $display("summary: taken %0d %0d %0d %0d, results OK %0d MISS %0d FULL %0d ERROR %0d, lost to resets %0d",
             scoreboard.taken_count[0], scoreboard.taken_count[1], scoreboard.taken_count[2],
             scoreboard.taken_count[3], scoreboard.status_count[0], scoreboard.status_count[1],
             scoreboard.status_count[2], scoreboard.status_count[3], scoreboard.lost);
    $display("summary: reads %0d %0d %0d %0d, writes %0d %0d %0d %0d, most reads outstanding %0d",
             scoreboard.ar_count[0], scoreboard.ar_count[1], scoreboard.ar_count[2], scoreboard.ar_count[3],
             scoreboard.write_pairs[0], scoreboard.write_pairs[1], scoreboard.write_pairs[2],
             scoreboard.write_pairs[3], scoreboard.max_outstanding_reads);
    $display("FIGURE cycles %0d", cycle);
    if (scoreboard.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", scoreboard.failures, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  initial begin
    int seed;
    seed = 1;
    scoreboard = new();
    for (int channel = 0; channel < 4; channel++) begin
      replicas[channel] = new();
      memory_control[channel] = new();
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0;
    drive_delay_ns = period_ns / 4.0;
    memory_latency_cycles = int'($ceil(300.0 / (2.0 * period_ns)));
    $display("test %s, seed %0d, clk_core period %0.6f ns", test_name, seed, period_ns);

    check_vectors();
    case (test_name)
      "workload":     test_workload();
      "mixed":        test_mixed();
      "update_heavy": test_update_heavy();
      "latency":      test_latency();
      "visibility":   test_visibility();
      "core_reset":   test_core_reset();
      "mem_reset":    test_mem_reset();
      "cfg_reset":    test_cfg_reset();
      "axi_errors":   test_axi_errors();
      "write_stall":  test_write_stall();
      "scan_shift":   test_scan_shift();
      default:        scoreboard.fail($sformatf("unknown test '%s'", test_name));
    endcase
    // a failed read may have been a reserved op's, which answers ERROR anyway
    if (scoreboard.live_read_errors + scoreboard.failed_writes() < scoreboard.error_results ||
        scoreboard.live_read_errors + scoreboard.failed_writes() >
        scoreboard.error_results + scoreboard.reserved_error_reads)
      scoreboard.fail($sformatf("%0d ERROR results, but %0d reads and %0d writes were answered with an error",
                                scoreboard.error_results, scoreboard.live_read_errors,
                                scoreboard.failed_writes()));
    end_run();
  end

endmodule
