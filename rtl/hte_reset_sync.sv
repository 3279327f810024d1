// Reset synchronizer: asserted asynchronously, released on the last stage
module hte_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = stages[STAGES-1];

endmodule

// Reset copy for logic that the reset does not clear. The first stages are
// asserted asynchronously, so that no pulse is missed, and the last two
// sample them, so that the copy changes only at a clock edge. It asserts two
// edges after the pin and releases STAGES edges after it.
module hte_reset_carry #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic [STAGES-3:0] held;
  logic [1:0]        sampled;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      held <= '0;
    end else begin
      held <= (held << 1) | (STAGES-2)'(1);
    end
  end

  always_ff @(posedge clk) begin
    sampled <= {sampled[0], held[STAGES-3]};
  end

  assign rst_n = sampled[1];

endmodule
