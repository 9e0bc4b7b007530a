// Mutant 18 of the top's draw: the converter's sign taken from bit 25 of its input for a diagonal
// entry as well. The mutant changes only the next value of sign_1, from ~plus_one & x[25] to x[25],
// so it differs from the original only in a cycle where the frame gives the converter plus_one and
// bit 25 together. This checks that no state and no input of the frame does that.
module cvt_plus_sign_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [99:0]  full_diag,
  input  logic [155:0] full_re,
  input  logic [155:0] full_im,
  input  logic [143:0] pair_g00,
  input  logic [143:0] pair_g11,
  input  logic [149:0] pair_re,
  input  logic [149:0] pair_im
);

  logic         out_valid;
  logic [223:0] out_code;

  rae_solver_frame16 u_frame (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .full_diag (full_diag),
    .full_re   (full_re),
    .full_im   (full_im),
    .pair_g00  (pair_g00),
    .pair_g11  (pair_g11),
    .pair_re   (pair_re),
    .pair_im   (pair_im),
    .out_valid (out_valid),
    .out_code  (out_code)
  );

  // Checked in every state, reachable or not, and for any inputs.
  always_comb begin
    assert (!(u_frame.cvt_plus[0] && u_frame.cvt_x[0][25]));
  end

endmodule
