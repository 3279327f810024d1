// One-hot entry vector to entry number
module hte_owner_encode
  import hte_pkg::*;
(
  input  logic [ENTRIES-1:0]    onehot,
  output logic [ENTRY_BITS-1:0] number
);

  always_comb begin
    for (int b = 0; b < ENTRY_BITS; b++) begin
      logic [ENTRIES-1:0] mask;
      for (int e = 0; e < ENTRIES; e++) begin
        mask[e] = e[b];
      end
      number[b] = |(onehot & mask);
    end
  end

endmodule
