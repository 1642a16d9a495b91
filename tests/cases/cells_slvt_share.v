// Listed cells, two of seven SLVT, just over the 28% limit

module cells_slvt_share (input clk, input a, input b, output y, output q);
  wire n1, n2, n3, n4;
  NAND2x1_ASAP7_75t_SL u_gate_fast (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inverter_fast (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_L u_gate (.A(n2), .B(a), .Y(n3));
  INVx2_ASAP7_75t_L u_inverter (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buffer (.A(n4), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk), .D(n4), .QN(q));
  TIELOx1_ASAP7_75t_L u_tie_low ();
endmodule
