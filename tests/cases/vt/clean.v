// Passing control: RVT and LVT only, 60% RVT, an SRAM and a hierarchical leaf placed twice
module \vt_leaf$vt_top.u_leaf (input a, output y);
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
endmodule

module vt_top (input clk, input a, output y);
  wire [2:0] n;
  \vt_leaf$vt_top.u_leaf  u_leaf_0 (.a(a), .y(n[0]));
  \vt_leaf$vt_top.u_leaf  u_leaf_1 (.a(n[0]), .y(n[1]));
  BUFx2_ASAP7_75t_R u_buf (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L u_fast_0 (.A(n[2]), .Y(y));
  BUFx2_ASAP7_75t_L u_fast_1 (.A(a), .Y());
  fakeram_256x128 u_ram (.clk(clk));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
