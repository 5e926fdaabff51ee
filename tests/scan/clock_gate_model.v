// ----------------------------------------------------------------
// clock_gate_model.v    Behaviour of an ASAP7 integrated clock gate
// ----------------------------------------------------------------

// The Liberty view gives no function for the clock gates, so this
// model stands in for each one. run_shift.sh copies it under the name
// of every ICG cell in the netlist.
module ICG_MODEL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
