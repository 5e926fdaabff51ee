// ----------------------------------------------------------------
// cell_report_banned.v    Netlist with cells the list bars
// ----------------------------------------------------------------

module iguana_sre (clk_core, a, b, c, y);
  input clk_core;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  AO333x1_ASAP7_75t_L u_wide (.A1(a), .A2(b), .A3(c), .B1(a), .B2(b), .B3(c), .C1(a), .C2(b), .C3(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_L u_weak (.A(n2), .B(c), .Y(n3));
  DHLx1_ASAP7_75t_L u_latch (.CLK(clk_core), .D(n3), .Q(n4));
  DFFHQNx1_ASAP7_75t_L \u_out.q_reg (.CLK(clk_core), .D(n4), .QN(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
