// ----------------------------------------------------------------
// sre_ring_models.sv    Cell stand-ins for the ring proof
// ----------------------------------------------------------------

// ----------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------

// As in the kit ICG, the enable passes a latch that is open while the
// clock is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// ----------------------------------------------------------------
// Store macro
// ----------------------------------------------------------------

// Kept as a black box. The proof script removes every instance and
// drives the read data of both rings from one free signal.
(* blackbox *)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
