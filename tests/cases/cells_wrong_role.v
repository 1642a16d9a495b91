// Listed cells in the wrong role

module cells_wrong_role (input clk, input a, output y, output q);
  wire clk_root, clk_leaf, a_buffered, a_delayed, n1, high;

  // Clock tree: a hold delay cell at the root and a tie cell on a leaf
  HB1xp67_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_root));
  BUFx12f_ASAP7_75t_L clkbuf_1_0_clk (.A(clk_root), .Y(clk_leaf));
  TIEHIx1_ASAP7_75t_L clkbuf_leaf_2_clk (.H(high));

  // Hold repair: a decap in place of a hold buffer, next to a right one
  BUFx2_ASAP7_75t_L input1 (.A(a), .Y(a_buffered));
  HB2xp67_ASAP7_75t_L hold13 (.A(a_buffered), .Y(a_delayed));
  DECAPx2_ASAP7_75t_L hold14 ();

  // Logic
  NAND2x1_ASAP7_75t_L u_gate (.A(a_delayed), .B(high), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk_leaf), .D(n1), .QN(q));
  INVx2_ASAP7_75t_L u_inverter (.A(n1), .Y(y));
endmodule
