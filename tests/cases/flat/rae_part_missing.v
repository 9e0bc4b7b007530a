// rae_part reduced to one register and one module that no netlist defines
module rae_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n;

  DFFHQNx1_ASAP7_75t_R pin_d (.CLK(clk), .D(d), .QN(n));
  rae_missing u_missing (.A(n), .Y(q));
endmodule
