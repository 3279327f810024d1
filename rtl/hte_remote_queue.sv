// Remote-update queue. Buckets from the broadcast bus are written into
// DEPTH entries as their halves arrive and leave in arrival order as
// two-beat writes to this engine's replica. The owner and entry of every
// write issued wait in a FIFO until the channel acknowledges the write,
// and the acknowledgement is then sent back to that owner.
module hte_remote_queue
  import hte_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // broadcast bus
  input  logic                  bc_in_valid,
  input  logic                  bc_in_first,
  input  logic [1:0]            bc_in_owner,
  input  logic [INDEX_BITS-1:0] bc_in_index,
  input  logic [ENTRY_BITS-1:0] bc_in_entry,
  input  logic [HALF_BITS-1:0]  bc_in_data,
  output logic                  bc_in_ready,

  // replica write
  output logic                  wr_valid,
  output logic                  wr_first,
  output logic [INDEX_BITS-1:0] wr_index,
  output logic [HALF_BITS-1:0]  wr_data,
  input  logic                  wr_ready,

  // write acknowledgement
  input  logic                  wack_valid,
  input  logic                  wack_error,
  output logic                  ack_out_valid,
  output logic [1:0]            ack_out_owner,
  output logic [ENTRY_BITS-1:0] ack_out_entry,
  output logic                  ack_out_error
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ISSUED_DEPTH = ENGINES * ENTRIES;
  localparam int ISSUED_POINTER_BITS = $clog2(ISSUED_DEPTH);

  // bucket entries
  logic [INDEX_BITS-1:0]   index_q [DEPTH];
  logic [1:0]              owner_q [DEPTH];
  logic [ENTRY_BITS-1:0]   entry_q [DEPTH];
  logic [HALF_BITS-1:0]    low_q [DEPTH];
  logic [HALF_BITS-1:0]    high_q [DEPTH];
  logic [DEPTH-1:0]        complete_q;
  logic [POINTER_BITS-1:0] fill_q;
  logic [POINTER_BITS-1:0] drain_q;
  logic [COUNT_BITS-1:0]   held_q;
  logic                    ready_q;
  logic                    arrive_low;
  logic                    arrive_high;
  logic                    start;
  logic                    finish;
  logic [COUNT_BITS-1:0]   held_next;

  assign arrive_low = bc_in_valid & bc_in_first;
  assign arrive_high = bc_in_valid & ~bc_in_first;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (arrive_low && fill_q == POINTER_BITS'(entry)) begin
        index_q[entry] <= bc_in_index;
        owner_q[entry] <= bc_in_owner;
        entry_q[entry] <= bc_in_entry;
        low_q[entry]   <= bc_in_data;
      end
      if (arrive_high && fill_q == POINTER_BITS'(entry)) begin
        high_q[entry]  <= bc_in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete_q[entry] <= 1'b0;
      end else if (arrive_high && fill_q == POINTER_BITS'(entry)) begin
        complete_q[entry] <= 1'b1;
      end else if (finish && drain_q == POINTER_BITS'(entry)) begin
        complete_q[entry] <= 1'b0;
      end
    end
  end

  // pointers and ready
  assign held_next = held_q + COUNT_BITS'(arrive_low) - COUNT_BITS'(finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q  <= '0;
      drain_q <= '0;
      held_q  <= '0;
      ready_q <= 1'b0;
    end else begin
      if (arrive_high) begin
        fill_q <= (fill_q == POINTER_BITS'(DEPTH - 1)) ? '0 : fill_q + 1'b1;
      end
      if (finish) begin
        drain_q <= (drain_q == POINTER_BITS'(DEPTH - 1)) ? '0 : drain_q + 1'b1;
      end
      held_q  <= held_next;
      ready_q <= (held_next <= COUNT_BITS'(DEPTH - 2));
    end
  end

  assign bc_in_ready = ready_q;

  // replica write output, first beat only after wr_ready
  logic                  wr_valid_q;
  logic                  wr_first_q;
  logic [INDEX_BITS-1:0] wr_index_q;
  logic [HALF_BITS-1:0]  wr_data_q;

  assign finish = wr_valid_q & wr_first_q;
  assign start = wr_ready & complete_q[drain_q] & ~finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_first_q <= 1'b0;
    end else begin
      wr_valid_q <= start | finish;
      wr_first_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      wr_index_q <= index_q[drain_q];
      wr_data_q  <= low_q[drain_q];
    end else if (finish) begin
      wr_data_q  <= high_q[drain_q];
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_first = wr_first_q;
  assign wr_index = wr_index_q;
  assign wr_data  = wr_data_q;

  // owner and entry of each write issued
  logic [1:0]                  issued_owner_q [ISSUED_DEPTH];
  logic [ENTRY_BITS-1:0]       issued_entry_q [ISSUED_DEPTH];
  logic [ISSUED_POINTER_BITS-1:0] issued_fill_q;
  logic [ISSUED_POINTER_BITS-1:0] issued_drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_fill_q  <= '0;
      issued_drain_q <= '0;
    end else begin
      if (start) begin
        issued_fill_q <= issued_fill_q + 1'b1;
      end
      if (wack_valid) begin
        issued_drain_q <= issued_drain_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issued_owner_q[issued_fill_q] <= owner_q[drain_q];
      issued_entry_q[issued_fill_q] <= entry_q[drain_q];
    end
  end

  // acknowledgement register
  logic                  ack_valid_q;
  logic [1:0]            ack_owner_q;
  logic [ENTRY_BITS-1:0] ack_entry_q;
  logic                  ack_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= wack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wack_valid) begin
      ack_owner_q <= issued_owner_q[issued_drain_q];
      ack_entry_q <= issued_entry_q[issued_drain_q];
      ack_error_q <= wack_error;
    end
  end

  assign ack_out_valid = ack_valid_q;
  assign ack_out_owner = ack_owner_q;
  assign ack_out_entry = ack_entry_q;
  assign ack_out_error = ack_error_q;

endmodule
