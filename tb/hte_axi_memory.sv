// AXI4 memory of one replica: 300 ns reads and writes, in order, full bandwidth
module hte_axi_memory
  import hte_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rvalid,
  input  logic         rready,

  input  logic [31:0]  awaddr,
  input  logic         awvalid,
  output logic         awready,
  input  logic [511:0] wdata,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  // bucket and version behind the beat on R, for the scoreboard
  output logic [31:0]  read_address,
  output int           read_version
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [31:0] address;
    longint      due;
  } read_request_t;

  typedef struct {
    logic [31:0] address;
    bucket_t     data;
    longint      due;
  } write_request_t;

  longint         cycle = 0;
  read_request_t  read_queue [$];
  logic [31:0]    aw_queue [$];
  bucket_t        w_queue [$];
  write_request_t write_queue [$];

  // previous edge, for the hold checks
  bit          ar_waiting = 0;
  logic [31:0] ar_waiting_address = '0;
  bit          aw_waiting = 0;
  logic [31:0] aw_waiting_address = '0;
  bit          w_waiting = 0;
  bucket_t     w_waiting_data = '0;

  // next outputs
  logic        next_arready = 0;
  logic        next_awready = 0;
  logic        next_wready = 0;
  logic        next_rvalid = 0;
  bucket_t     next_rdata = '0;
  logic [1:0]  next_rresp = '0;
  logic        next_bvalid = 0;
  logic [1:0]  next_bresp = '0;
  logic [31:0] next_read_address = '0;
  int          next_read_version = 0;

  initial begin
    arready = 0;
    awready = 0;
    wready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = '0;
    bvalid = 0;
    bresp = '0;
    read_address = '0;
    read_version = 0;
  end

  function automatic bit stalled(real from_ns, real to_ns);
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction

  function automatic logic ready_roll(real from_ns, real to_ns);
    hte_memory_control control;
    control = memory_control[CHANNEL];
    if (stalled(from_ns, to_ns))
      return 1'b0;
    if (control.ready_percent >= 100)
      return 1'b1;
    return $urandom_range(99) < control.ready_percent;
  endfunction

  function automatic bucket_t garbage();
    bucket_t word;
    for (int part = 0; part < 16; part++)
      word[32*part +: 32] = $urandom;
    return word;
  endfunction

  function automatic void protocol_checks();
    if (ar_waiting && (arvalid !== 1'b1 || araddr !== ar_waiting_address))
      scoreboard.fail($sformatf("channel %0d dropped or changed a read address before arready", CHANNEL));
    if (aw_waiting && (awvalid !== 1'b1 || awaddr !== aw_waiting_address))
      scoreboard.fail($sformatf("channel %0d dropped or changed a write address before awready", CHANNEL));
    if (w_waiting && (wvalid !== 1'b1 || wdata !== w_waiting_data))
      scoreboard.fail($sformatf("channel %0d dropped or changed write data before wready", CHANNEL));
    ar_waiting = arvalid === 1'b1 && !arready;
    ar_waiting_address = araddr;
    aw_waiting = awvalid === 1'b1 && !awready;
    aw_waiting_address = awaddr;
    w_waiting = wvalid === 1'b1 && !wready;
    w_waiting_data = wdata;
  endfunction

  function automatic void next_read_beat();
    hte_memory_control control;
    read_request_t request;
    bit error;

    control = memory_control[CHANNEL];
    next_rvalid = rvalid && rready !== 1'b1;
    if (next_rvalid || read_queue.size() == 0 || read_queue[0].due > cycle)
      return;
    request = read_queue.pop_front();
    error = control.r_error_address.exists(request.address);
    if (control.r_error_countdown > 0) begin
      control.r_error_countdown--;
      if (control.r_error_countdown == 0)
        error = 1;
    end
    next_rvalid = 1'b1;
    next_read_address = request.address;
    next_read_version = replicas[CHANNEL].version_of(request.address);
    if (error) begin
      control.r_errors++;
      next_rdata = garbage();
      next_rresp = 2'b10;
    end else begin
      next_rdata = replicas[CHANNEL].read(request.address);
      next_rresp = 2'b00;
    end
  endfunction

  // a write takes effect when its response is given
  function automatic void next_write_response();
    hte_memory_control control;
    write_request_t request;
    bit error;

    control = memory_control[CHANNEL];
    next_bvalid = bvalid && bready !== 1'b1;
    if (next_bvalid || write_queue.size() == 0 || write_queue[0].due > cycle)
      return;
    request = write_queue.pop_front();
    error = control.b_error_address.exists(request.address);
    if (control.b_error_countdown > 0) begin
      control.b_error_countdown--;
      if (control.b_error_countdown == 0)
        error = 1;
    end
    if (error)
      control.b_errors++;
    replicas[CHANNEL].write(request.address, request.data, error);
    next_bvalid = 1'b1;
    next_bresp = error ? 2'b10 : 2'b00;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      write_queue.delete();
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
      arready = 0;
      awready = 0;
      wready = 0;
      rvalid = 0;
      bvalid = 0;
    end else begin
      hte_memory_control control;
      control = memory_control[CHANNEL];
      cycle++;

      protocol_checks();
      if (arvalid === 1'b1 && arready)
        read_queue.push_back('{address: araddr, due: cycle + longint'(memory_latency_cycles) - 1});
      if (awvalid === 1'b1 && awready)
        aw_queue.push_back(awaddr);
      if (wvalid === 1'b1 && wready)
        w_queue.push_back(wdata);
      while (aw_queue.size() > 0 && w_queue.size() > 0)
        write_queue.push_back('{address: aw_queue.pop_front(), data: w_queue.pop_front(),
                                due: cycle + longint'(memory_latency_cycles) - 1});

      next_read_beat();
      next_write_response();
      next_arready = ready_roll(control.ar_stall_from_ns, control.ar_stall_to_ns);
      next_awready = ready_roll(control.aw_stall_from_ns, control.aw_stall_to_ns);
      next_wready = ready_roll(control.w_stall_from_ns, control.w_stall_to_ns);

      #(drive_delay_ns);
      if (rst_n) begin
        arready = next_arready;
        awready = next_awready;
        wready = next_wready;
        rvalid = next_rvalid;
        if (next_rvalid) begin
          rdata = next_rdata;
          rresp = next_rresp;
          read_address = next_read_address;
          read_version = next_read_version;
        end else begin
          rdata = {16{cycle[31:0] ^ 32'h5A5A_C3C3}};
          rresp = cycle[1:0];
        end
        bvalid = next_bvalid;
        bresp = next_bvalid ? next_bresp : cycle[2:1];
      end
    end
  end

endmodule
