// Shift check of scan chains: run() shifts a pseudo-random pattern into every
// chain and checks that each output gives it back after exactly the chain's
// length, as read from +chains=N, +length<i>=L and +invert<i>=0 or 1.
`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int WINDOW = 160
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int   lengths[CHAINS];
  bit   inverts[CHAINS];
  bit   pattern[CHAINS][$];
  logic seen[CHAINS][$];

  initial begin
    scan_in = '0;
  end

  function automatic int plusarg(input string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $fatal(1, "plusarg +%s is missing", name);
    end
    return value;
  endfunction

  // first shift count at which the output matches the pattern for the whole
  // window, or -1
  function automatic int found_after(input int chain, input int cycles);
    for (int shifts = 0; shifts + WINDOW <= cycles; shifts++) begin
      int right;
      right = 0;
      for (int cycle = cycles - WINDOW + 1; cycle <= cycles; cycle++) begin
        if (cycle - shifts >= 0 && cycle - shifts < pattern[chain].size() &&
            seen[chain][cycle] === (pattern[chain][cycle - shifts] ^ inverts[chain])) begin
          right++;
        end
      end
      if (right == WINDOW) begin
        return shifts;
      end
    end
    return -1;
  endfunction

  task automatic run(output int errors);
    int          longest;
    int          cycles;
    int          wrong[CHAINS];
    int          first_wrong[CHAINS];
    logic [30:0] lfsr[CHAINS];

    errors = 0;
    if (plusarg("chains") != CHAINS) begin
      $fatal(1, "+chains=%0d, but the design has %0d", plusarg("chains"), CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = plusarg($sformatf("length%0d", chain));
      inverts[chain] = plusarg($sformatf("invert%0d", chain)) != 0;
      if (lengths[chain] < 1) begin
        $fatal(1, "chain %0d has length %0d", chain, lengths[chain]);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      lfsr[chain] = 31'h2545_F491 ^ (31'(chain) * 31'h0137_9A2B);
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      pattern[chain].delete();
      seen[chain].delete();
      seen[chain].push_back(1'bx);
    end
    cycles = longest + WINDOW;

    // Inputs change and outputs are read on the falling edge, after the
    // rising edge that shifted. After k rising edges the output of a chain
    // of length L shows the pattern's bit k - L.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) begin
          seen[chain].push_back(scan_out[chain]);
          if (cycle >= lengths[chain] &&
              scan_out[chain] !== (pattern[chain][cycle - lengths[chain]] ^ inverts[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        if (cycle < cycles) begin
          lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
          pattern[chain].push_back(lfsr[chain][0]);
          scan_in[chain] = lfsr[chain][0];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      checked = cycles - lengths[chain] + 1;
      if (wrong[chain] == 0) begin
        $display("chain %2d: length %5d, %0d of %0d bits right", chain, lengths[chain], checked, checked);
      end else begin
        int shifts;
        errors++;
        shifts = found_after(chain, cycles);
        $display("ERROR chain %2d: length %5d, %0d of %0d bits wrong from shift %0d, %s", chain,
                 lengths[chain], wrong[chain], checked, first_wrong[chain],
                 shifts < 0 ? "pattern not found at the output" :
                 $sformatf("pattern found after %0d shifts", shifts));
      end
    end
  endtask

endmodule
