// Control state of the 16 in-flight entries of the owner update unit.
// A new request takes the entry chosen a cycle before and is compared, in
// the same cycle, with every entry that stays live after this cycle's
// releases, so it either waits behind the youngest entry of its index or
// asks for its read at once. Releases come from registers, one cycle after
// the fourth acknowledgement or after a completion that wrote nothing, and
// wake the waiter behind the released entry. An entry keeps its number until
// its result has left, so the result queue is a set of entry numbers and
// cannot overflow.
module hte_inflight_table
  import hte_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // allocation
  input  logic                          alloc_valid,
  input  logic [INDEX_BITS-1:0]         alloc_index,
  output logic [ENTRIES-1:0]            alloc,
  output logic                          alloc_ready,

  // bucket reads
  output logic [ENTRIES-1:0]            read_pending,
  input  logic [ENTRIES-1:0]            read_taken,

  // compare stage
  input  logic                          done_valid,
  input  logic [ENTRY_BITS-1:0]         done_entry,
  input  logic                          done_written,

  // write acknowledgements, one lane for each replica
  input  logic [ENGINES-1:0]            ack_valid,
  input  logic [ENGINES*ENTRY_BITS-1:0] ack_entry,
  input  logic [ENGINES-1:0]            ack_error,

  // results
  output logic [ENTRIES-1:0]            result_pending,
  output logic [ENTRIES-1:0]            write_error,
  input  logic [ENTRIES-1:0]            send_start,
  output logic [ENTRIES-1:0]            sending,
  input  logic                          send_granted,

  // stored indexes, entry e at bits e*24 upward
  output logic [ENTRIES*INDEX_BITS-1:0] index
);

  // entry state, one-hot across the vectors
  logic [ENTRIES-1:0]    waiting_q;
  logic [ENTRIES-1:0]    read_pending_q;
  logic [ENTRIES-1:0]    reading_q;
  logic [ENTRIES-1:0]    acking_q;
  logic [ENTRIES-1:0]    result_pending_q;
  logic [ENTRIES-1:0]    sending_q;

  // chain and acknowledgements
  logic [ENTRIES-1:0]    youngest_q;
  logic [ENTRY_BITS-1:0] ahead_q [ENTRIES];
  logic [ENGINES-1:0]    acked_q [ENTRIES];
  logic [ENTRIES-1:0]    write_error_q;
  logic [INDEX_BITS-1:0] index_q [ENTRIES];

  logic [ENTRIES-1:0]    alloc_entry_q;

  logic [ENTRIES-1:0]    live;
  logic [ENTRIES-1:0]    free;
  logic [ENTRIES-1:0]    done;
  logic [ENTRIES-1:0]    release_now;
  logic [ENTRIES-1:0]    staying;
  logic [ENTRIES-1:0]    behind;
  logic                  chained;
  logic [ENTRY_BITS-1:0] behind_number;
  logic [ENTRIES-1:0]    wake;
  logic [ENGINES-1:0]    ack_hit [ENTRIES];

  assign live = waiting_q | read_pending_q | reading_q | acking_q;
  assign free = ~(live | result_pending_q | sending_q);

  // The next entry to allocate is the lowest one free after this cycle,
  // leaving out one freed in this cycle. Ready promises that it exists.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_entry_q <= (ENTRIES)'(1);
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [ENTRIES-1:0] lower;
        for (int k = 0; k < ENTRIES; k++) begin
          lower[k] = k < e;
        end
        alloc_entry_q[e] <= free[e] && !alloc[e] && !(|(free & ~alloc & lower));
      end
    end
  end

  assign alloc = alloc_valid ? alloc_entry_q : '0;

  // completion decode, apart from the owner's to keep the loads low
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      done[e] = done_valid && (done_entry == ENTRY_BITS'(e));
    end
  end

  // release
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      release_now[e] = acking_q[e] && (&acked_q[e]);
    end
  end

  assign staying = live & ~release_now;

  // index check against the entries that stay live
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      behind[e] = alloc_valid && youngest_q[e] && staying[e] && (index_q[e] == alloc_index);
    end
  end

  assign chained = |behind;

  hte_owner_encode u_behind (
    .onehot (behind),
    .number (behind_number)
  );

  // wake-up of the waiter behind a released entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [ENTRIES-1:0] ahead;
      for (int k = 0; k < ENTRIES; k++) begin
        ahead[k] = ahead_q[e] == ENTRY_BITS'(k);
      end
      wake[e] = waiting_q[e] && (|(release_now & ahead));
    end
  end

  // acknowledgement lanes
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int r = 0; r < ENGINES; r++) begin
        ack_hit[e][r] = ack_valid[r] && (ack_entry[r*ENTRY_BITS +: ENTRY_BITS] == ENTRY_BITS'(e));
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      read_pending_q <= '0;
      reading_q <= '0;
      acking_q <= '0;
      result_pending_q <= '0;
      sending_q <= '0;
    end else begin
      waiting_q <= (alloc & {ENTRIES{chained}}) | (waiting_q & ~wake);
      read_pending_q <= (alloc & {ENTRIES{!chained}}) | (read_pending_q & ~read_taken) | wake;
      reading_q <= (reading_q & ~done) | read_taken;
      acking_q <= (acking_q & ~release_now) | done;
      result_pending_q <= (result_pending_q & ~send_start) | release_now;
      sending_q <= (sending_q & ~{ENTRIES{send_granted}}) | send_start;
    end
  end

  // chain, acknowledgements, index
  always_ff @(posedge clk) begin
    youngest_q <= alloc | (youngest_q & ~behind);
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc[e]) begin
        ahead_q[e] <= behind_number;
        acked_q[e] <= '0;
        write_error_q[e] <= 1'b0;
        index_q[e] <= alloc_index;
      end else if (done[e] && !done_written) begin
        acked_q[e] <= '1;
      end else begin
        acked_q[e] <= acked_q[e] | ack_hit[e];
        write_error_q[e] <= write_error_q[e] || (|(ack_hit[e] & ack_error));
      end
    end
  end

  assign alloc_ready = alloc_valid && !chained;
  assign read_pending = read_pending_q;
  assign result_pending = result_pending_q;
  assign write_error = write_error_q;
  assign sending = sending_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      index[e*INDEX_BITS +: INDEX_BITS] = index_q[e];
    end
  end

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
      assert (!alloc_valid || (|(alloc_entry_q & free)));
      assert ((done & ~reading_q) == '0);
      assert ((read_taken & ~read_pending_q) == '0);
      assert ((send_start & ~result_pending_q) == '0);
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!(|ack_hit[e]) || reading_q[e] || acking_q[e]);
        assert ((ack_hit[e] & acked_q[e]) == '0);
      end
    end
  end
`endif

endmodule
