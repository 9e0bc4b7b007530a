// One SLVT inverter in a leaf module placed twice; check_vt must reject it
module vt_leaf (input a, output y);
  wire n;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n));
  INVx1_ASAP7_75t_SL u_inv_fast (.A(n), .Y(y));
endmodule

module vt_top (input a, input b, output y, output z);
  wire p;
  vt_leaf u_leaf_0 (.a(a), .y(p));
  vt_leaf u_leaf_1 (.a(b), .y(z));
  BUFx2_ASAP7_75t_R u_buf (.A(p), .Y(y));
endmodule
