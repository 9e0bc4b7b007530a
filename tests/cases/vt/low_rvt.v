// Two RVT logic cells of ten; the RVT taps and fillers lift the share with physical cells to 56%,
// which must not rescue it
module vt_top (input a, output y);
  wire [8:0] n;
  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_R u_1 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_L u_2 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L u_3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L u_4 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_L u_5 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_L u_6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_7 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_L u_8 (.A(n[7]), .Y(n[8]));
  BUFx2_ASAP7_75t_L u_9 (.A(n[8]), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  FILLER_ASAP7_75t_R u_fill_0 ();
  FILLER_ASAP7_75t_R u_fill_1 ();
  FILLER_ASAP7_75t_R u_fill_2 ();
  FILLER_ASAP7_75t_R u_fill_3 ();
  DECAPx1_ASAP7_75t_R u_decap_0 ();
  DECAPx1_ASAP7_75t_R u_decap_1 ();
endmodule
