// ----------------------------------------------------------------
// async_flop_model.v    Four-state model of the kit's set-reset flip-flop
// ----------------------------------------------------------------

// The kit's own model drives its function from specify-block delayed
// nets, which Icarus leaves floating, so this model stands in. Both
// asynchronous inputs low give QN low, as in the Liberty view.
module DFFASRHQNx1_ASAP7_75t_L (QN, D, CLK, RESETN, SETN);
  output QN;
  input  D;
  input  CLK;
  input  RESETN;
  input  SETN;

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b0;
    end else if (!RESETN) begin
      state <= 1'b1;
    end else begin
      state <= !D;
    end
  end

  assign QN = state;
endmodule
