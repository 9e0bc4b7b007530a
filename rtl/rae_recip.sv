// Pipelined reciprocal of a solver float, or of 1 + g for a Q8 Gram entry g; one result per cycle.
//
// The input is normalised first (an integer input needs a leading-one search). Bits 22:18 of the
// mantissa pick a linear segment of the seed table and bits 17:8 the position in it, which gives a
// 16-bit seed y0 of 1/f to about 2^-12. One Newton step y0 + y0 * (1 - f * y0) then reaches about
// 2^-23. The refined value always has its leading one at bit 24, so the exponent is -e - 1. With
// EARLY set, the integer input is also given one cycle ahead on g_next, and 1 + g and its leading
// one go into registers then, which keeps the add and the leading-one search out of the operand
// select cycle.
module rae_recip #(
  parameter bit EARLY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        go,
  input  logic        int_mode,
  input  logic [32:0] x,
  input  logic [24:0] g,
  input  logic [24:0] g_next,
  output logic [32:0] y
);

  logic        run_en;
  logic        run_clk;
  logic        out_en;
  logic        out_clk;

  logic [24:0] g_one;
  logic [4:0]  g_top;
  logic [24:0] g_norm;

  logic [4:0]  valid;
  logic        zero_a;
  logic        sign_a;
  logic [7:0]  exp_a;
  logic [23:0] mant_a;

  logic [23:0] mant_next;
  logic [15:0] seed_base;
  logic [10:0] seed_slope;
  logic [15:0] base_a;
  logic [10:0] slope_a;
  logic [25:0] seed_total;
  logic        zero_b;
  logic        sign_b;
  logic [7:0]  exp_b;
  logic [23:0] mant_b;
  logic [15:0] seed_b;

  logic [16*28-1:0] fy_rows;
  logic [27:0]      fy_sum;
  logic [27:0]      fy_carry;
  logic        zero_c;
  logic        sign_c;
  logic [7:0]  exp_c;
  logic [15:0] seed_c;
  logic [27:0] fy_sum_c;
  logic [27:0] fy_carry_c;

  logic [27:0] miss;
  logic        zero_d;
  logic        sign_d;
  logic [7:0]  exp_d;
  logic [15:0] seed_d;
  logic [15:0] error_d;

  logic        zero_e;
  logic        sign_e;
  logic [7:0]  exp_e;
  logic [15:0] seed_e;
  logic [15:0]      seed_neg;
  logic [17*32-1:0] corr_rows;
  logic [31:0]      corr_sum;
  logic [31:0]      corr_carry;
  logic [31:0] corr_sum_e;
  logic [31:0] corr_carry_e;
  logic [31:0] correction;
  logic [13:0] corr;

  logic [25:0] refined;

  assign run_en = advance | ~rst_n;

  rae_clock_gate u_run_gate (
    .clk     (clk),
    .en      (run_en),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // normalise; 1 + g is at least 1.0, so an integer input is never zero
  if (EARLY) begin : g_early
    logic [24:0] next_one;
    logic [16:0] next_high;
    logic [4:0]  next_length;
    logic        next_ones;

    // The leading one of 1 + g comes from g itself, beside the add: with x = g[24:8] it sits at
    // 7 + (bit length of x), one higher when x is all ones below its top (x = 2^k - 1, also x = 0).
    assign next_one  = g_next + 25'd256;
    assign next_high = g_next[24:8];

    always_comb begin
      next_length = 5'd0;
      for (int i = 0; i < 17; i++) begin
        if (next_high[i]) begin
          next_length = 5'(i + 1);
        end
      end
      next_ones = 1'b1;
      for (int i = 0; i < 16; i++) begin
        next_ones = next_ones & (~next_high[i + 1] | next_high[i]);
      end
    end

    // These follow g_next in every cycle, reset included, so they hold 1 + g whenever g is read.
    always_ff @(posedge clk) begin
      g_one <= next_one;
      g_top <= 5'd7 + next_length + 5'(next_ones);
    end
  end else begin : g_late
    assign g_one = g + 25'd256;

    always_comb begin
      g_top = 5'd0;
      for (int i = 0; i < 25; i++) begin
        if (g_one[i]) begin
          g_top = 5'(i);
        end
      end
    end
  end

  assign g_norm    = g_one << (5'd24 - g_top);
  assign mant_next = int_mode ? g_norm[24:1] : x[23:0];

  // The segment's line is looked up in this stage already, which has the time for it, so that the
  // seed stage starts from registers.
  rae_recip_seed u_seed (
    .index (mant_next[22:18]),
    .base  (seed_base),
    .slope (seed_slope)
  );

  // valid bits
  always_ff @(posedge run_clk) begin
    if (!rst_n) valid <= '0;
    else        valid <= {valid[3:0], go};
  end

  always_ff @(posedge run_clk) begin
    if (int_mode) begin
      zero_a <= 1'b0;
      sign_a <= 1'b0;
      exp_a  <= 8'(g_top) - 8'd8;
    end else begin
      zero_a <= ~x[23];
      sign_a <= x[32];
      exp_a  <= x[31:24];
    end
    mant_a  <= mant_next;
    base_a  <= seed_base;
    slope_a <= seed_slope;
  end

  // Seed. base - floor(slope * p / 1024) is the same as the top 16 of the 26 bits of
  // 1024 * base + 1023 - slope * p, which needs one carry-propagate add instead of two.
  assign seed_total = {base_a, 10'd1023} - 26'(slope_a * mant_a[17:8]);

  always_ff @(posedge run_clk) begin
    zero_b <= zero_a;
    sign_b <= sign_a;
    exp_b  <= exp_a;
    mant_b <= mant_a;
    seed_b <= seed_total[25:10];
  end

  // f * y0 as a carry-save pair; only the low 28 bits of the product matter below
  for (genvar i = 0; i < 16; i++) begin : g_fy_row
    assign fy_rows[28 * i +: 28] = {4'd0, mant_b & {24{seed_b[i]}}} << i;
  end

  rae_solver_csa #(
    .ROWS  (16),
    .WIDTH (28)
  ) u_fy_tree (
    .rows  (fy_rows),
    .sum   (fy_sum),
    .carry (fy_carry)
  );

  always_ff @(posedge run_clk) begin
    zero_c     <= zero_b;
    sign_c     <= sign_b;
    exp_c      <= exp_b;
    seed_c     <= seed_b;
    fy_sum_c   <= fy_sum;
    fy_carry_c <= fy_carry;
  end

  // 2^39 - f * y0 in units of 2^-27 is below 2^15 in magnitude, so 16 bits of it, taken modulo 2^28,
  // hold it exactly
  assign miss = 28'd0 - fy_sum_c - fy_carry_c;

  always_ff @(posedge run_clk) begin
    zero_d  <= zero_c;
    sign_d  <= sign_c;
    exp_d   <= exp_c;
    seed_d  <= seed_c;
    error_d <= miss[27:12];
  end

  // y0 * (1 - f * y0) modulo 2^32 as a carry-save pair: the error is taken as unsigned, and a last
  // row subtracts its sign weight
  assign seed_neg = 16'd0 - seed_d;

  for (genvar i = 0; i < 16; i++) begin : g_corr_row
    assign corr_rows[32 * i +: 32] = {16'd0, seed_d & {16{error_d[i]}}} << i;
  end

  assign corr_rows[32 * 16 +: 32] = error_d[15] ? {seed_neg, 16'd0} : 32'd0;

  rae_solver_csa #(
    .ROWS  (17),
    .WIDTH (32)
  ) u_corr_tree (
    .rows  (corr_rows),
    .sum   (corr_sum),
    .carry (corr_carry)
  );

  always_ff @(posedge run_clk) begin
    zero_e       <= zero_d;
    sign_e       <= sign_d;
    exp_e        <= exp_d;
    seed_e       <= seed_d;
    corr_sum_e   <= corr_sum;
    corr_carry_e <= corr_carry;
  end

  // Newton step; only the bits from 18 up of the correction are kept, which is the arithmetic shift
  // rounding toward minus infinity
  assign correction = corr_sum_e + corr_carry_e;
  assign corr       = correction[31:18];
  assign refined    = {1'b0, seed_e, 9'd0} + {{12{corr[13]}}, corr};

  assign out_en = advance & valid[4];

  rae_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_en),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // a zero input gives the largest value
  always_ff @(posedge out_clk) begin
    if (zero_e) begin
      y <= {1'b0, 8'd127, 24'hffffff};
    end else begin
      y <= {sign_e, ~exp_e, refined[24:1]};
    end
  end

endmodule
