// Round-robin arbiter of one crossbar destination, held for the second beat
module hte_arbiter
  import hte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [ENGINES-1:0] request,
  input  logic [ENGINES-1:0] first,
  input  logic               ready,
  output logic [ENGINES-1:0] grant
);

  localparam int SOURCE_BITS = $clog2(ENGINES);

  logic                   locked;
  logic [SOURCE_BITS-1:0] locked_source;
  logic [SOURCE_BITS-1:0] pointer;
  logic [ENGINES-1:0]     candidates;
  logic                   found;
  logic [SOURCE_BITS-1:0] winner;

  assign candidates = request & first & {ENGINES{ready}};

  // first candidate at or after the pointer
  always_comb begin
    found = 1'b0;
    winner = pointer;
    for (int offset = 0; offset < ENGINES; offset++) begin
      if (!found && candidates[pointer + SOURCE_BITS'(offset)]) begin
        found = 1'b1;
        winner = pointer + SOURCE_BITS'(offset);
      end
    end
  end

  always_comb begin
    if (locked) begin
      grant = request & (ENGINES'(1) << locked_source);
    end else if (found) begin
      grant = ENGINES'(1) << winner;
    end else begin
      grant = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      pointer <= '0;
    end else if (locked) begin
      locked <= 1'b0;
    end else if (found) begin
      locked <= 1'b1;
      pointer <= winner + SOURCE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!locked && found) begin
      locked_source <= winner;
    end
  end

endmodule
