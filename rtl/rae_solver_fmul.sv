// Solver float multiply, three cycles: operand registers, then the partial products reduced to a
// carry-save pair, then the final add, normalise and truncate. With INTEGER set, int_mode puts the
// plain 48-bit product of the two low 24-bit fields on p instead, and y keeps its value.
module rae_solver_fmul #(
  parameter bit INTEGER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        go,
  input  logic        int_mode,
  input  logic [32:0] a,
  input  logic [32:0] b,
  output logic [32:0] y,
  output logic [47:0] p
);

  logic        run_en;
  logic        run_clk;
  logic        out_en;
  logic        out_clk;

  logic        valid_0;
  logic        int_0;
  logic [32:0] a_0;
  logic [32:0] b_0;

  logic [24*48-1:0] partial;
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  logic        valid_1;
  logic        int_1;
  logic        zero_1;
  logic        sign_1;
  logic [8:0]  exp_sum;
  logic [47:0] sum_1;
  logic [47:0] carry_1;

  logic [47:0] product;
  logic [9:0]  exp_wide;
  logic [9:0]  exp_carry;
  logic        low_sum;
  logic        high_sum;
  logic        low_carry;
  logic        high_carry;
  logic        low;
  logic        high;
  logic [7:0]  exp_out;
  logic [23:0] mant_norm;

  // operand registers advance only in active cycles
  assign run_en = advance | ~rst_n;

  rae_clock_gate u_run_gate (
    .clk     (clk),
    .en      (run_en),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // The operands are registered first, because the solver's operand selection and a 24 x 24 product
  // do not fit one cycle together.
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      int_0   <= 1'b0;
    end else begin
      valid_0 <= go;
      int_0   <= INTEGER & int_mode;
    end
  end

  always_ff @(posedge run_clk) begin
    a_0 <= a;
    b_0 <= b;
  end

  // partial products into a carry-save pair
  for (genvar i = 0; i < 24; i++) begin : g_partial
    assign partial[48 * i +: 48] = {24'd0, a_0[23:0] & {24{b_0[i]}}} << i;
  end

  rae_solver_csa #(
    .ROWS  (24),
    .WIDTH (48)
  ) u_tree (
    .rows  (partial),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      int_1   <= 1'b0;
    end else begin
      valid_1 <= valid_0;
      int_1   <= int_0;
    end
  end

  // The sum of two 8-bit exponents fits 9 bits. A tenth bit would only repeat the sign, and synthesis
  // would merge it away.
  always_ff @(posedge run_clk) begin
    zero_1  <= ~a_0[23] | ~b_0[23];
    sign_1  <= a_0[32] ^ b_0[32];
    exp_sum <= {a_0[31], a_0[31:24]} + {b_0[31], b_0[31:24]};
    sum_1   <= tree_sum;
    carry_1 <= tree_carry;
  end

  // final add; both mantissas have bit 23 set, so the leading one is bit 47 or 46
  assign product   = sum_1 + carry_1;
  assign mant_norm = product[47] ? product[47:24] : product[46:23];

  // Range checks for both positions of the leading one run beside the product, so that bit 47
  // only drives the final selects.
  assign exp_wide   = {exp_sum[8], exp_sum};
  assign exp_carry  = exp_wide + 10'd1;
  assign low_sum    = $signed(exp_wide) < -10'sd128;
  assign high_sum   = $signed(exp_wide) > 10'sd127;
  assign low_carry  = $signed(exp_carry) < -10'sd128;
  assign high_carry = $signed(exp_carry) > 10'sd127;
  assign low        = product[47] ? low_carry : low_sum;
  assign high       = product[47] ? high_carry : high_sum;
  assign exp_out    = product[47] ? exp_carry[7:0] : exp_sum[7:0];

  // result holds until the next operation completes
  assign out_en = advance & valid_1 & ~int_1;

  rae_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_en),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (zero_1 || low) begin
      y <= '0;
    end else if (high) begin
      y <= {sign_1, 8'd127, 24'hffffff};
    end else begin
      y <= {sign_1, exp_out, mant_norm};
    end
  end

  // integer product, in a register of its own to keep the normalisation path short
  if (INTEGER) begin : g_integer
    logic int_en;
    logic int_clk;

    assign int_en = advance & int_1;

    rae_clock_gate u_int_gate (
      .clk     (clk),
      .en      (int_en),
      .scan_en (scan_en),
      .gclk    (int_clk)
    );

    always_ff @(posedge int_clk) begin
      p <= product;
    end
  end else begin : g_float
    assign p = '0;
  end

endmodule
