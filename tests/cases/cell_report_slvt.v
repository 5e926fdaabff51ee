// ----------------------------------------------------------------
// cell_report_slvt.v    Netlist over the SLVT share
// ----------------------------------------------------------------

module iguana_sre (clk_core, a, b, y);
  input clk_core;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_L u_buffer (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \u_out.q_reg (.CLK(clk_core), .D(n3), .QN(y));
  FILLER_ASAP7_75t_SL u_filler_0 ();
  FILLER_ASAP7_75t_SL u_filler_1 ();
  FILLER_ASAP7_75t_SL u_filler_2 ();
endmodule
