// Update queue and crossbar request output. A request goes straight into the
// output register when the queue is empty and the register is free, and
// otherwise waits in a four-entry queue. The output register presents the
// first beat until it is granted, then the second beat.
module hte_update_queue
  import hte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // requests from dispatch
  input  logic                      push,
  input  logic [XREQ_BITS-1:0]      request,
  output logic                      room,

  // crossbar request output
  output logic                      xreq_out_valid,
  output logic                      xreq_out_first,
  output logic [1:0]                xreq_out_dest,
  output logic [XREQ_BEAT_BITS-1:0] xreq_out_data,
  input  logic                      xreq_out_grant
);

  localparam int DEPTH = 4;
  localparam int SECOND_BITS = XREQ_BITS - XREQ_BEAT_BITS;
  localparam int DEST_LOW = XREQ_BITS - OP_BITS - INDEX_BITS;

  logic [XREQ_BITS-1:0]   entry_q [DEPTH];
  logic [1:0]             head_q;
  logic [1:0]             tail_q;
  logic [2:0]             count_q;
  logic                   valid_q;
  logic                   first_q;
  logic [1:0]             dest_q;
  logic [XREQ_BEAT_BITS-1:0] data_q;
  logic [SECOND_BITS-1:0] second_q;

  logic                   empty;
  logic                   output_free;
  logic                   first_granted;
  logic                   bypass;
  logic                   enqueue;
  logic                   dequeue;
  logic                   load;
  logic [XREQ_BITS-1:0]   next_request;

  assign empty = (count_q == 3'd0);
  assign room = (count_q != 3'(DEPTH));

  // The crossbar grants a second beat in the cycle it is presented, so the
  // register is free whenever it holds no first beat.
  assign first_granted = first_q & xreq_out_grant;
  assign output_free = ~first_q;

  assign bypass = push & empty & output_free;
  assign enqueue = push & ~bypass;
  assign dequeue = output_free & ~empty;
  assign load = bypass | dequeue;
  assign next_request = empty ? request : entry_q[head_q];

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= 2'd0;
      tail_q  <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (enqueue) begin
        tail_q <= tail_q + 2'd1;
      end
      if (dequeue) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(enqueue) - 3'(dequeue);
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry_q[tail_q] <= request;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
      first_q <= 1'b1;
    end else if (first_granted) begin
      first_q <= 1'b0;
    end else if (output_free) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dest_q   <= next_request[DEST_LOW +: 2];
      data_q   <= next_request[XREQ_BITS-1 -: XREQ_BEAT_BITS];
      second_q <= next_request[SECOND_BITS-1:0];
    end else if (first_granted) begin
      data_q   <= {1'b0, second_q};
    end
  end

`ifndef SYNTHESIS
  // Scan shift loads arbitrary data into the registers around the engine, so
  // these checks are off from the first edge of shift until the next reset,
  // and before the first one.
  logic checks_on = 1'b0;

  // A second beat not granted would be overwritten by the next request.
  always_ff @(posedge clk) begin
    if (hte_engine.scan_en) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on && valid_q && !first_q) begin
      second_beat_granted : assert (xreq_out_grant);
    end
  end
`endif

  assign xreq_out_valid = valid_q;
  assign xreq_out_first = first_q;
  assign xreq_out_dest  = dest_q;
  assign xreq_out_data  = data_q;

endmodule
