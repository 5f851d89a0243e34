// Netlist with a four-input NAND and an SLVT flop, both outside the approved cell list
module unapproved_cell (clk, a, b, c, d, q);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output q;
  wire n;

  NAND4xp75_ASAP7_75t_R u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n), .QN(q));
endmodule
