// Round-robin arbiter of one crossbar destination. The grant for the next
// cycle is chosen at the end of this one from register outputs only and held
// in a register, which also drives the destination's multiplexer. A granted
// first beat locks the destination, so the sender's second beat is granted in
// the following cycle without condition.
module hte_arbiter
  import hte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // senders that show a first beat for this destination
  input  logic [ENGINES-1:0] request,
  input  logic               ready,

  // registered grant, for a first or for the locked second beat
  output logic [ENGINES-1:0] grant,
  output logic               first,
  output logic               second
);

  logic [ENGINES-1:0] after_last;
  logic [ENGINES-1:0] candidates;
  logic [ENGINES-1:0] later;
  logic [ENGINES-1:0] pool;
  logic [ENGINES-1:0] winner;
  logic [ENGINES-1:0] above_winner;
  logic               found;

  assign candidates = request & {ENGINES{ready}};

  // Round robin: the lowest candidate above the last winner, else the lowest
  // of all. after_last marks the senders above the last winner.
  assign later = candidates & after_last;
  assign pool = (|later) ? later : candidates;
  assign found = |candidates;

  always_comb begin
    for (int source = 0; source < ENGINES; source++) begin
      winner[source] = pool[source] & ~(|(pool & ((ENGINES'(1) << source) - ENGINES'(1))));
      above_winner[source] = |(winner & ((ENGINES'(1) << source) - ENGINES'(1)));
    end
  end

  // The grant of a first beat is held for the second beat, so that sender,
  // which shows its second beat next, cannot be chosen again meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      first <= 1'b0;
      second <= 1'b0;
      after_last <= '0;
    end else if (first) begin
      first <= 1'b0;
      second <= 1'b1;
    end else begin
      grant <= winner;
      first <= found;
      second <= 1'b0;
      if (found) begin
        after_last <= above_winner;
      end
    end
  end

endmodule
