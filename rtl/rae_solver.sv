// Hermitian solver: the 28 layer SINR codes of one sample from its Gram outputs.
//
// Two schedules of the same operations exist. At CYCLES = 16 every cycle of the frame is used, so
// fewer units suffice; below that the 11-slot schedule runs and the solver freezes for the rest of
// each frame.
module rae_solver #(
  parameter int CYCLES = 13
) (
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
  input  logic [149:0] pair_im,
  output logic         out_valid,
  output logic [223:0] out_code
);

  if (CYCLES >= 16) begin : g_frame16
    rae_solver_frame16 u_core (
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
  end else begin : g_frame11
    rae_solver_frame11 #(
      .CYCLES (CYCLES)
    ) u_core (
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
  end

endmodule
