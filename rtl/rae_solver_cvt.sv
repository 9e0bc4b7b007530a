// Q8 Gram entry to solver float, two cycles; plus_one adds 1.0 for a diagonal entry of I + G.
module rae_solver_cvt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        go,
  input  logic [25:0] x,
  input  logic        plus_one,
  output logic [32:0] y
);

  logic        run_en;
  logic        run_clk;
  logic        out_en;
  logic        out_clk;

  logic        valid_1;
  logic        sign_1;
  logic [25:0] mag_1;

  logic [4:0]  top;
  logic [25:0] mag_norm;

  logic        y_sign;
  logic [5:0]  y_exp;
  logic [23:0] y_mant;

  assign run_en = advance | ~rst_n;

  rae_clock_gate u_run_gate (
    .clk     (clk),
    .en      (run_en),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // magnitude; a diagonal entry is unsigned and never above 2^24, so the sum fits 26 bits
  always_ff @(posedge run_clk) begin
    if (!rst_n) valid_1 <= 1'b0;
    else        valid_1 <= go;
  end

  always_ff @(posedge run_clk) begin
    sign_1 <= ~plus_one & x[25];
    if (plus_one) begin
      mag_1 <= x + 26'd256;
    end else if (x[25]) begin
      mag_1 <= -x;
    end else begin
      mag_1 <= x;
    end
  end

  // leading one to bit 25
  always_comb begin
    top = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (mag_1[i]) begin
        top = 5'(i);
      end
    end
  end

  assign mag_norm = mag_1 << (5'd25 - top);

  assign out_en = advance & valid_1;

  rae_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_en),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // The value is mag * 2^-8, so the exponent is top - 8, which lies in -8 to 23. Only its low six
  // bits are registered, because two more flops would only repeat the sign and synthesis would
  // merge them.
  always_ff @(posedge out_clk) begin
    if (mag_1 == 26'd0) begin
      y_sign <= 1'b0;
      y_exp  <= '0;
      y_mant <= '0;
    end else begin
      y_sign <= sign_1;
      y_exp  <= 6'(top) - 6'd8;
      y_mant <= mag_norm[25:2];
    end
  end

  assign y = {y_sign, {2{y_exp[5]}}, y_exp, y_mant};

endmodule
