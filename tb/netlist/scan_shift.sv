`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 4,
  parameter int PATTERN = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  bit pattern [CHAINS][];
  logic [30:0] lfsr;
  int chains;
  int failures;

  initial begin
    scan_in = '0;
    failures = 0;

    // chain lengths and polarities traced from the netlist
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("NETSIM FAIL: +chains missing or not %0d", CHAINS);
      $error("no chain description");
      $finish;
    end
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1 ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        $display("NETSIM FAIL: no length or polarity for chain %0d", c);
        $error("no chain description");
        $finish;
      end
      invert[c] = value[0];
      if (length[c] > cycles)
        cycles = length[c];
    end
    cycles += PATTERN;

    // one pseudo-random sequence a chain
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[cycles];
      lfsr = 31'h1234_5678 ^ (31'h0123_4567 * (c + 1));
      for (int s = 0; s < cycles; s++) begin
        pattern[c][s] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
      checked[c] = 0;
      mismatches[c] = 0;
      early[c] = 0;
    end

    // drive after each falling edge and compare what left the chain
    // Every flop starts unknown, so a known scan_out before the pattern can have arrived means
    // that the chain is shorter than the netlist says.
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];
    for (int s = 1; s < cycles; s++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (s < length[c]) begin
          if (scan_out[c] !== 1'bx) begin
            if (early[c] == 0)
              $display("chain %0d: scan_out %b after %0d shifts, before the pattern can arrive", c, scan_out[c], s);
            early[c]++;
          end
        end else begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][s - length[c]] ^ invert[c])) begin
            if (mismatches[c] < 5)
              $display("chain %0d: scan_out %b after %0d shifts, expected %b", c, scan_out[c], s,
                       pattern[c][s - length[c]] ^ invert[c]);
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern[c][s];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0s, %0d bits compared, %0d wrong, %0d known before the pattern",
               c, length[c], invert[c] ? "inverting" : "non-inverting", checked[c], mismatches[c], early[c]);
      if (mismatches[c] != 0 || early[c] != 0 || checked[c] < PATTERN)
        failures++;
    end
    $display("shift cycles %0d", cycles - 1);
    if (failures == 0) begin
      $display("NETSIM PASS");
    end else begin
      $display("NETSIM FAIL: %0d chains", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
