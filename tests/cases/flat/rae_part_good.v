// rae_part reduced to one register and an inverter
module rae_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n;

  DFFHQNx1_ASAP7_75t_R pin_d (.CLK(clk), .D(d), .QN(n));
  INVx1_ASAP7_75t_R u_inv (.A(n), .Y(q));
endmodule
