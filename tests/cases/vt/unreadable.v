// A statement the netlist reader does not know; it must fail, not skip the line
module vt_top (input a, output y);
  always @(a) y = a;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
endmodule
