`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_setup::*;

  localparam int EXTRA = 16;            // bits beyond the chain's length
  localparam int SHOWN = 4;             // errors printed a chain

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (.clk, .scan_en, .scan_in, .scan_out);

  // PATTERNS
  // One xorshift stream a chain. Its first LENGTH + EXTRA bits are checked at scan_out, and the bits
  // after them only push the last of those through.
  int unsigned state [CHAINS];
  bit          pattern [CHAINS][$];

  function automatic bit draw(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][31];
  endfunction

  // SHIFT AND COMPARE
  initial begin
    automatic int unsigned seed = 1;
    automatic int          shifts = 0;
    automatic int          failed = 0;
    automatic int          total = 0;
    int                    wrong [CHAINS];
    int                    unknown [CHAINS];
    int                    compared [CHAINS];

    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;
      for (int index = 0; index < LENGTH[chain] + EXTRA; index++) begin
        pattern[chain].push_back(draw(chain));
      end
      if (2 * LENGTH[chain] + EXTRA > shifts) begin
        shifts = 2 * LENGTH[chain] + EXTRA;
      end
      wrong[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
    end

    // After k rising edges, scan_out of a chain of length L holds bit k - L of its pattern.
    for (int edges = 0; edges <= shifts; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edges - LENGTH[chain];
        if (index >= 0 && index < LENGTH[chain] + EXTRA) begin
          automatic logic expected = pattern[chain][index] ^ INVERT[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) unknown[chain]++;
            else wrong[chain]++;
            if (wrong[chain] + unknown[chain] <= SHOWN) begin
              $display("chain %0d bit %0d after %0d shifts: scan_out %b, expected %b",
                       chain, index, edges, scan_out[chain], expected);
            end
          end
        end
        if (edges < shifts) begin
          scan_in[chain] = edges < pattern[chain].size() ? pattern[chain][edges] : draw(chain);
        end
      end
      if (edges % 2000 == 0) begin
        $display("progress: %0d of %0d shifts", edges, shifts);
      end
      if (edges < shifts) begin
        #5 clk = 1'b1;
        #5 clk = 1'b0;
      end
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d cells, %0d bits compared, %0d wrong, %0d unknown",
               chain, LENGTH[chain], compared[chain], wrong[chain], unknown[chain]);
      total += compared[chain];
      failed += wrong[chain] + unknown[chain];
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared after %0d shifts", CHAINS, total, shifts);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong or unknown", failed, total);
    end
    $finish;
  end

endmodule
