// Write master of one channel. A bucket from the engine is collected in a
// core-side buffer and moved at a clk_mem edge into the AW and W registers,
// which are offered together, and each B response comes back to the engine
// as a one-cycle acknowledgement. Writes open at a core reset are counted and
// their B responses dropped, and a memory reset answers every write still
// owed an acknowledgement with the error bit.
module hte_channel_write
  import hte_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_mem,
  input  logic                    rst_n,
  input  logic                    mem_rst_n,
  input  logic                    core_reset_mem,
  input  logic                    mem_reset_core,
  input  logic                    first_half,
  input  logic                    test_enable,

  // bucket address of index 0
  input  logic [ADDR_BITS-7:0]    base_bucket,

  // replica write from the engine
  input  logic                    wr_valid,
  input  logic                    wr_first,
  input  logic [INDEX_BITS-1:0]   wr_index,
  input  logic [HALF_BITS-1:0]    wr_data,
  output logic                    wr_ready,

  // acknowledgement and error event
  output logic                    wack_valid,
  output logic                    wack_error,
  output logic                    write_error,

  // AXI4 AW, W and B
  output logic [ADDR_BITS-7:0]    aw_bucket,
  output logic                    aw_valid,
  input  logic                    awready,
  output logic [BUCKET_BITS-1:0]  w_data,
  output logic                    w_valid,
  input  logic                    wready,
  input  logic                    bresp_error,
  input  logic                    bvalid
);

  localparam int COUNT_BITS = 7;

  // core side
  logic [HALF_BITS-1:0]  low_half;
  logic [HALF_BITS-1:0]  high_half;
  logic [INDEX_BITS-1:0] index;
  logic                  partial;
  logic                  full;
  logic                  partial_next;
  logic                  full_next;
  logic                  first_beat;
  logic                  second_beat;
  logic                  take;
  logic                  take_now;
  logic                  flushing;
  logic                  acknowledge;
  logic                  flush_answer;
  logic [COUNT_BITS-1:0] flush_count;
  logic [COUNT_BITS-1:0] owed;
  logic [COUNT_BITS-1:0] owed_up;
  logic [COUNT_BITS-1:0] owed_down;
  logic [COUNT_BITS-1:0] owed_next;

  // gated clocks of the register banks
  logic                  low_clk;
  logic                  high_clk;
  logic                  word_clk;

  // clk_mem side
  logic                  accept;
  logic                  b_valid;
  logic                  b_error;
  logic [COUNT_BITS-1:0] open_count;
  logic [COUNT_BITS-1:0] open_up;
  logic [COUNT_BITS-1:0] open_down;
  logic [COUNT_BITS-1:0] open_next;
  logic [COUNT_BITS-1:0] drop_count;

  assign first_beat = wr_valid && wr_first;
  assign second_beat = wr_valid && !wr_first;

  // The move is decided on clk_core state and AXI registers only, because
  // the AXI inputs arrive too late in the clk_mem cycle for a core register.
  // It also waits while the clk_mem side still sees a core reset, or the
  // write would be counted as stale and never acknowledged. A move in the
  // first core cycles of a memory reset is lost with the AW register, and the
  // flush answers that write like any other that is owed.
  assign take = full && !aw_valid && !w_valid && !core_reset_mem && !flushing;
  assign take_now = take && !first_half;

  // collect buffer
  // Each bank loads whole beats only, so a clock gate on the bank takes the
  // place of an enable multiplexer on every bit. In shift the gates pass the
  // clock through their test enable, like the dividers.
  hte_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (first_beat),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  hte_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (second_beat),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= wr_data;
    index    <= wr_index;
  end

  always_ff @(posedge high_clk) begin
    high_half <= wr_data;
  end

  assign partial_next = first_beat || (partial && !second_beat);
  assign full_next = !mem_reset_core && (second_beat || (full && !take_now));

  // Every write taken up to the end of a memory reset is answered with an
  // error, one per clk_mem cycle, while B responses are ignored. Writes taken
  // after it wait in the buffer until those answers are out.
  assign flushing = mem_reset_core || flush_count != '0;
  assign flush_answer = first_half && flush_count != '0;
  assign acknowledge = flush_answer || (first_half && !flushing && b_valid);

  // The counts step by one at most, so both neighbours are formed from the
  // register alone and the late events (the memory reset through
  // acknowledge and take) only select among them, after the carry chains.
  assign owed_up   = owed + 1'b1;
  assign owed_down = owed - 1'b1;
  assign owed_next = second_beat == acknowledge ? owed : second_beat ? owed_up : owed_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial     <= 1'b0;
      full        <= 1'b0;
      wr_ready    <= 1'b0;
      owed        <= '0;
      flush_count <= '0;
      wack_valid  <= 1'b0;
      write_error <= 1'b0;
    end else begin
      partial     <= partial_next;
      full        <= full_next;
      wr_ready    <= !partial_next && !full_next && !aw_valid && !w_valid && !take_now;
      owed        <= owed_next;
      if (mem_reset_core) begin
        flush_count <= owed_next;
      end else if (flush_answer) begin
        flush_count <= flush_count - 1'b1;
      end
      wack_valid  <= acknowledge;
      write_error <= acknowledge && !flushing && b_error;
    end
  end

  always_ff @(posedge clk) begin
    wack_error <= flushing || b_error;
  end

  // AW and W registers
  hte_clock_gate u_word_gate (
    .clk         (clk_mem),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    w_data    <= {high_half, low_half};
    aw_bucket <= base_bucket + (ADDR_BITS-6)'(index);
  end

  assign accept = bvalid;
  assign open_up   = open_count + 1'b1;
  assign open_down = open_count - 1'b1;
  assign open_next = take == accept ? open_count : take ? open_up : open_down;

  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      aw_valid   <= 1'b0;
      w_valid    <= 1'b0;
      open_count <= '0;
      drop_count <= '0;
      b_valid    <= 1'b0;
    end else begin
      aw_valid   <= take || (aw_valid && !awready);
      w_valid    <= take || (w_valid && !wready);
      open_count <= open_next;
      if (core_reset_mem) begin
        drop_count <= open_next;
      end else if (accept && drop_count != '0) begin
        drop_count <= drop_count - 1'b1;
      end
      b_valid    <= accept && drop_count == '0 && !core_reset_mem;
    end
  end

  always_ff @(posedge clk_mem) begin
    b_error <= bresp_error;
  end

endmodule
