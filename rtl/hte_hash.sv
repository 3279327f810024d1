// H3 hash: 64 x 24 matrix registers and the AND-XOR of all rows.
module hte_hash
  import hte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // matrix row writes
  input  logic                  cfg_valid,
  input  logic [5:0]            cfg_row,
  input  logic [INDEX_BITS-1:0] cfg_data,

  // key in, bucket index out
  input  logic [KEY_BITS-1:0]   key,
  output logic [INDEX_BITS-1:0] index
);

  logic                  write_q;
  logic [5:0]            row_q;
  logic [INDEX_BITS-1:0] data_q;
  logic [INDEX_BITS-1:0] matrix_q [KEY_BITS];

  // write port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_q  <= cfg_row;
    data_q <= cfg_data;
  end

  // matrix rows, kept through reset
  for (genvar row = 0; row < KEY_BITS; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (write_q && row_q == 6'(row)) begin
        matrix_q[row] <= data_q;
      end
    end
  end

  // one XOR tree for each index bit
  for (genvar bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin : g_bit
    logic [KEY_BITS-1:0] column;
    for (genvar row = 0; row < KEY_BITS; row++) begin : g_term
      assign column[row] = matrix_q[row][bit_index] & key[row];
    end
    assign index[bit_index] = ^column;
  end

endmodule
