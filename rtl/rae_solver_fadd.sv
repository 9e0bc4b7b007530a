// Solver float add, three cycles: order by magnitude, align and add, normalise.
module rae_solver_fadd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        go,
  input  logic [32:0] a,
  input  logic [32:0] b,
  input  logic        neg_a,
  input  logic        neg_b,
  output logic [32:0] y
);

  logic        run_en;
  logic        run_clk;
  logic        out_en;
  logic        out_clk;

  logic        a_zero;
  logic        b_zero;
  logic [31:0] a_key;
  logic [31:0] b_key;
  logic        a_first;
  logic [32:0] major;
  logic [32:0] minor;
  logic        major_sign;
  logic        minor_sign;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;

  logic        valid_1;
  logic        subtract_1;
  logic        sign_1;
  logic [7:0]  exp_1;
  logic [23:0] major_1;
  logic [23:0] minor_1;
  logic [4:0]  shift_1;

  logic [26:0] aligned;
  logic        valid_2;
  logic        sign_2;
  logic [7:0]  exp_2;
  logic [27:0] sum_2;

  logic [4:0]  lead_zeros;
  logic [27:0] sum_norm;
  logic [9:0]  exp_norm;

  assign run_en = advance | ~rst_n;

  rae_clock_gate u_run_gate (
    .clk     (clk),
    .en      (run_en),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // order by magnitude; the exponent is two's complement, so its sign bit flips for the compare
  assign a_zero     = ~a[23];
  assign b_zero     = ~b[23];
  assign a_key      = {~a[31], a[30:0]};
  assign b_key      = {~b[31], b[30:0]};
  assign a_first    = b_zero | (~a_zero & (a_key >= b_key));
  assign major      = a_first ? a : b;
  assign minor      = a_first ? b : a;
  assign major_sign = a_first ? a[32] ^ neg_a : b[32] ^ neg_b;
  assign minor_sign = a_first ? b[32] ^ neg_b : a[32] ^ neg_a;

  // Both exponent differences and their shifts are formed beside the compare, which then only
  // picks one. A difference from the wrong order is never picked.
  assign diff_ab    = a[31:24] - b[31:24];
  assign diff_ba    = b[31:24] - a[31:24];
  assign shift_ab   = (diff_ab > 8'd31) ? 5'd31 : diff_ab[4:0];
  assign shift_ba   = (diff_ba > 8'd31) ? 5'd31 : diff_ba[4:0];

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= go;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge run_clk) begin
    subtract_1 <= major_sign ^ minor_sign;
    sign_1     <= major_sign;
    exp_1      <= major[31:24];
    major_1    <= major[23:0];
    minor_1    <= minor[23] ? minor[23:0] : 24'd0;
    shift_1    <= a_first ? shift_ab : shift_ba;
  end

  // align with three guard bits and add
  assign aligned = {minor_1, 3'b000} >> shift_1;

  always_ff @(posedge run_clk) begin
    sign_2 <= sign_1;
    exp_2  <= exp_1;
    if (subtract_1) begin
      sum_2 <= {1'b0, major_1, 3'b000} - {1'b0, aligned};
    end else begin
      sum_2 <= {1'b0, major_1, 3'b000} + {1'b0, aligned};
    end
  end

  // normalise, leading one to bit 27
  always_comb begin
    lead_zeros = 5'd27;
    for (int i = 0; i < 28; i++) begin
      if (sum_2[i]) begin
        lead_zeros = 5'(27 - i);
      end
    end
  end

  assign sum_norm = sum_2 << lead_zeros;
  assign exp_norm = {{2{exp_2[7]}}, exp_2} + 10'd1 - {5'd0, lead_zeros};

  assign out_en = advance & valid_2;

  rae_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_en),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (sum_2 == 28'd0 || $signed(exp_norm) < -10'sd128) begin
      y <= '0;
    end else if ($signed(exp_norm) > 10'sd127) begin
      y <= {sign_2, 8'd127, 24'hffffff};
    end else begin
      y <= {sign_2, exp_norm[7:0], sum_norm[27:4]};
    end
  end

endmodule
