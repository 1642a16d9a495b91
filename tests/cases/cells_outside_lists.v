// Netlist with cells that the technology set-up bars

module cells_outside_lists (input clk, input a, input b, output y, output q);
  wire n1;
  NAND2xp33_ASAP7_75t_R u_regular_vt (.A(a), .B(b), .Y(n1));
  DFFHQx4_ASAP7_75t_L u_no_scan_twin (.CLK(clk), .D(n1), .Q(q));
  INVx2_ASAP7_75t_L u_allowed (.A(n1), .Y(y));
endmodule
