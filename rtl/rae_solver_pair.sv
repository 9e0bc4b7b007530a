// Exact 2 x 2 determinant and SINR numerators of three pairs, one pair every three slots.
//
// Slot 3k, 3k+1 and 3k+2 multiply g00*g11, re^2 and im^2 of pair k, and the accumulator forms
// det = g00*g11 - re^2 - im^2 one slot behind. In slot 3k+4 the numerators det + g00 and det + g11
// (Q16) are formed and clamped at zero, and the next two slots convert them to floats, so y carries
// pn0 from slot 3k+6 and pn1 from slot 3k+7 (pair 2 wraps into slots 1 and 2 of the next frame).
module rae_solver_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [3:0]   slot,
  input  logic [71:0]  g00,
  input  logic [71:0]  g11,
  input  logic [71:0]  re_mag,
  input  logic [71:0]  im_mag,
  output logic [32:0]  y
);

  logic        run_en;
  logic        run_clk;
  logic        num_en;
  logic        num_clk;
  logic        out_en;
  logic        out_clk;

  logic [10:0] phase;
  logic [23:0] mult_a;
  logic [23:0] mult_b;
  logic [47:0] product;
  logic [48:0] det;
  logic [23:0] num_g00;
  logic [23:0] num_g11;
  logic [48:0] sum0;
  logic [48:0] sum1;
  logic [46:0] num0;
  logic [46:0] num1;
  logic [46:0] conv_in;
  logic [5:0]  top;
  logic [46:0] conv_norm;

  logic [6:0]  y_exp;
  logic [23:0] y_mant;

  assign run_en = advance | ~rst_n;

  rae_clock_gate u_run_gate (
    .clk     (clk),
    .en      (run_en),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // The slot is kept one-hot in phase, registered one slot ahead, so the multiplexers and loads below
  // switch straight from flops; after slot 10 the next active slot is 0.
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      phase <= 11'd1;
    end else if (slot >= 4'd10) begin
      phase <= 11'd1;
    end else begin
      phase <= 11'(12'd1 << (slot + 4'd1));
    end
  end

  // product operands
  always_comb begin
    case (1'b1)
      phase[0]: {mult_a, mult_b} = {g00[0 +: 24], g11[0 +: 24]};
      phase[1]: {mult_a, mult_b} = {re_mag[0 +: 24], re_mag[0 +: 24]};
      phase[2]: {mult_a, mult_b} = {im_mag[0 +: 24], im_mag[0 +: 24]};
      phase[3]: {mult_a, mult_b} = {g00[24 +: 24], g11[24 +: 24]};
      phase[4]: {mult_a, mult_b} = {re_mag[24 +: 24], re_mag[24 +: 24]};
      phase[5]: {mult_a, mult_b} = {im_mag[24 +: 24], im_mag[24 +: 24]};
      phase[6]: {mult_a, mult_b} = {g00[48 +: 24], g11[48 +: 24]};
      phase[7]: {mult_a, mult_b} = {re_mag[48 +: 24], re_mag[48 +: 24]};
      phase[8]: {mult_a, mult_b} = {im_mag[48 +: 24], im_mag[48 +: 24]};
      default:  {mult_a, mult_b} = {24'd0, 24'd0};
    endcase
  end

  // Product, then accumulate one slot later. The accumulator needs no reset, because the first
  // product of each pair loads it (slots 1, 4 and 7) before the numerators read it.
  always_ff @(posedge run_clk) begin
    product <= mult_a * mult_b;
    if (phase[1] || phase[4] || phase[7]) begin
      det <= {1'b0, product};
    end else begin
      det <= det - {1'b0, product};
    end
  end

  // numerators, clamped at zero
  always_comb begin
    case (1'b1)
      phase[4]: {num_g00, num_g11} = {g00[0 +: 24], g11[0 +: 24]};
      phase[7]: {num_g00, num_g11} = {g00[24 +: 24], g11[24 +: 24]};
      default:  {num_g00, num_g11} = {g00[48 +: 24], g11[48 +: 24]};
    endcase
  end

  assign sum0   = det + {17'd0, num_g00, 8'd0};
  assign sum1   = det + {17'd0, num_g11, 8'd0};
  assign num_en = advance & (phase[4] | phase[7] | phase[10]);

  rae_clock_gate u_num_gate (
    .clk     (clk),
    .en      (num_en),
    .scan_en (scan_en),
    .gclk    (num_clk)
  );

  always_ff @(posedge num_clk) begin
    num0 <= sum0[48] ? 47'd0 : sum0[46:0];
    num1 <= sum1[48] ? 47'd0 : sum1[46:0];
  end

  // conversion to float, value = num * 2^-16
  assign conv_in = (phase[5] | phase[8] | phase[0]) ? num0 : num1;

  always_comb begin
    top = 6'd0;
    for (int i = 0; i < 47; i++) begin
      if (conv_in[i]) begin
        top = 6'(i);
      end
    end
  end

  assign conv_norm = conv_in << (6'd46 - top);
  assign out_en    = advance & (phase[5] | phase[6] | phase[8] | phase[9] | phase[0] | phase[1]);

  rae_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_en),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // The exponent top - 16 is registered in seven bits, because an eighth would only repeat the sign
  // and synthesis would merge it.
  always_ff @(posedge out_clk) begin
    if (conv_in == 47'd0) begin
      y_exp  <= '0;
      y_mant <= '0;
    end else begin
      y_exp  <= 7'(top) - 7'd16;
      y_mant <= conv_norm[46:23];
    end
  end

  assign y = {1'b0, y_exp[6], y_exp, y_mant};

endmodule
