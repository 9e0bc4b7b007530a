// SINR code of a non-negative Q8 Gram entry, one cycle.
module rae_solver_icode (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        go,
  input  logic [24:0] x,
  output logic [7:0]  y
);

  logic        out_en;
  logic        out_clk;
  logic [4:0]  top;
  logic [24:0] x_norm;

  always_comb begin
    top = 5'd0;
    for (int i = 0; i < 25; i++) begin
      if (x[i]) begin
        top = 5'(i);
      end
    end
  end

  assign x_norm = x << (5'd24 - top);

  assign out_en = advance & go;

  rae_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_en),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // the SINR exponent is top - 8, so the code is 1 + 8 * top + three mantissa bits up to top 15
  always_ff @(posedge out_clk) begin
    if (x == 25'd0) begin
      y <= 8'd0;
    end else if (top > 5'd15) begin
      y <= 8'd129;
    end else begin
      y <= 8'd1 + {top[3:0], 3'b000} + {5'd0, x_norm[23:21]};
    end
  end

endmodule
