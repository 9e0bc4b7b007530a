// Black boxes only, so there is no standard cell to judge
module vt_top (input clk, output [1:0] q);
  rae_part u_part_0 (.clk(clk), .done(q[0]));
  rae_part u_part_1 (.clk(clk), .done(q[1]));
endmodule
