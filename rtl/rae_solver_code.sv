// SINR code of a solver float, or of the float minus one, two cycles.
module rae_solver_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        go,
  input  logic [32:0] a,
  input  logic        minus_one,
  output logic [7:0]  y
);

  logic        run_en;
  logic        run_clk;
  logic        out_en;
  logic        out_clk;

  logic        a_zero;
  logic [23:0] one_at;
  logic        valid_1;
  logic        zero_1;
  logic        large_1;
  logic [7:0]  exp_1;
  logic [23:0] mant_1;

  logic [4:0]  top;
  logic [23:0] mant_norm;
  logic [9:0]  exp_norm;

  assign run_en = advance | ~rst_n;

  rae_clock_gate u_run_gate (
    .clk     (clk),
    .en      (run_en),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // Subtracting 1.0 is exact for a >= 1, because 1.0 falls on the grid of the mantissa. A value of
  // 2^24 or more keeps its exponent, so it goes straight to the top code.
  assign a_zero = ~a[23];
  assign one_at = 24'h800000 >> a[28:24];

  always_ff @(posedge run_clk) begin
    if (!rst_n) valid_1 <= 1'b0;
    else        valid_1 <= go;
  end

  always_ff @(posedge run_clk) begin
    exp_1 <= a[31:24];
    if (minus_one) begin
      zero_1  <= a[32] | a_zero | a[31];
      large_1 <= ~a[31] & (a[30:24] > 7'd23);
      mant_1  <= a[23:0] - one_at;
    end else begin
      zero_1  <= a[32] | a_zero;
      large_1 <= 1'b0;
      mant_1  <= a[23:0];
    end
  end

  // leading one of the mantissa gives the exponent of the SINR
  always_comb begin
    top = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (mant_1[i]) begin
        top = 5'(i);
      end
    end
  end

  assign mant_norm = mant_1 << (5'd23 - top);
  assign exp_norm  = {{2{exp_1[7]}}, exp_1} - 10'd23 + {5'd0, top};

  assign out_en = advance & valid_1;

  rae_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_en),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (zero_1) begin
      y <= 8'd0;
    end else if (large_1) begin
      y <= 8'd129;
    end else if (mant_1 == 24'd0 || $signed(exp_norm) < -10'sd8) begin
      y <= 8'd0;
    end else if ($signed(exp_norm) > 10'sd7) begin
      y <= 8'd129;
    end else begin
      y <= 8'd1 + {exp_norm[4:0] + 5'd8, 3'b000} + {5'd0, mant_norm[22:20]};
    end
  end

endmodule
