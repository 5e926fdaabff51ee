// ----------------------------------------------------------------
// scan_shift_tb.sv    Shift test through every scan chain
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 10.0;

  // chain_length(), MAX_LENGTH and SCAN_PORTS for this netlist
  `include "scan_setup.svh"

  localparam int CYCLES = MAX_LENGTH + 64;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  iguana_sre dut (
    `SCAN_PORTS
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // Both clocks shift together. SDFH has only an inverted output, so a
  // bit leaves a chain of odd length inverted.
  logic pattern [CHAINS][CYCLES];
  int   checked [CHAINS];
  int   errors  [CHAINS];
  int   seed;
  int   active;
  int   length;
  logic expected;
  int   passed;
  int   failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // +active=K drives random bits into chain K alone and zeros into
    // the others; without it every chain takes random bits. Every
    // chain's output is checked either way, so a bit that crosses from
    // one chain into another is seen in both cases.
    if (!$value$plusargs("active=%d", active)) begin
      active = -1;
    end
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < CYCLES; t++) begin
        pattern[k][t] = $random(seed) & 1;
        if (active >= 0 && k != active) begin
          pattern[k][t] = 1'b0;
        end
      end
    end

    // A bit driven after falling edge t leaves the chain LENGTH rising
    // edges later, so it is seen at falling edge t + LENGTH.
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        length = chain_length(k);
        if (t >= length) begin
          expected = pattern[k][t - length] ^ (length % 2);
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", k, t, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
        scan_in[k] = pattern[k][t];
      end
    end

    passed = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flip-flops, %0d bits checked, %0d wrong",
               k, chain_length(k), checked[k], errors[k]);
      if (chain_length(k) > 0 && checked[k] >= 64 && errors[k] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
