// ----------------------------------------------------------------
// macro_stubs.v    Port-only SRAM macros for the shift test
// ----------------------------------------------------------------

// Scan shift never reads an SRAM, so outputs are held at zero.
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);
  assign rd_out = 64'd0;
endmodule

module fakeram7_64x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
  assign rd_out = 256'd0;
endmodule
