// Allocation order of the in-flight entries and the oldest of two request sets.
// One bit per pair of entries says which of the two was allocated first, and
// every allocation makes its entry the youngest. The oldest request of a set
// is the one that no other request of the set is older than.
module hte_owner_age
  import hte_pkg::*;
(
  input  logic               clk,

  input  logic [ENTRIES-1:0] alloc,

  input  logic [ENTRIES-1:0] read_request,
  output logic [ENTRIES-1:0] read_oldest,

  input  logic [ENTRIES-1:0] result_request,
  output logic [ENTRIES-1:0] result_oldest
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // bit of pair (low, high), low < high
  function automatic int pair(input int low, input int high);
    return low * ENTRIES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // 1 when the lower-numbered entry of the pair is the older
  logic [PAIRS-1:0] low_older_q;

  // elder[i][j]: entry j was allocated before entry i
  logic [ENTRIES-1:0] elder [ENTRIES];

  // pair update
  always_ff @(posedge clk) begin
    for (int low = 0; low < ENTRIES - 1; low++) begin
      for (int high = low + 1; high < ENTRIES; high++) begin
        if (alloc[high]) begin
          low_older_q[pair(low, high)] <= 1'b1;
        end else if (alloc[low]) begin
          low_older_q[pair(low, high)] <= 1'b0;
        end
      end
    end
  end

  // full matrix
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          elder[i][j] = low_older_q[pair(j, i)];
        end else if (j > i) begin
          elder[i][j] = !low_older_q[pair(i, j)];
        end else begin
          elder[i][j] = 1'b0;
        end
      end
    end
  end

  // oldest of each set
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_oldest[i] = read_request[i] && !(|(read_request & elder[i]));
      result_oldest[i] = result_request[i] && !(|(result_request & elder[i]));
    end
  end

endmodule
