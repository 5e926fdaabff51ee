// ----------------------------------------------------------------
// sre_reset_sync.sv    Core reset synchroniser with early ready reset
// ----------------------------------------------------------------

module sre_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset,
  output logic reset_ready
);

  logic released;

  // The stages are plain flip-flops because ASAP7 has no scan flip-flop
  // with an asynchronous reset, so assertion also waits for clock edges.
  sre_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (released)
  );

  // Ready reset leads and trails the domain reset
  always_ff @(posedge clk) begin
    reset_ready <= !released || reset;
    reset       <= !released && reset_ready;
  end

endmodule
