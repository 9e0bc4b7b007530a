// Exact pair determinants and SINR numerators of the 16-slot solver, from products made on two
// multipliers in integer mode.
//
// Pair q has g00*g11 on prod_a and re^2 on prod_b in slot 2q + 3, and im^2 on prod_a in slot 2q + 4.
// We subtract in those two slots, form the numerators det + g00 and det + g11 (Q16, clamped at zero)
// in slots 2q + 5 and 2q + 6, and convert each to a float in the next slot. So y carries pn0 of pair q
// in slot 2q + 7 and pn1 in slot 2q + 8; pair 5 wraps into slots 0 to 2 of the next frame.
module rae_solver_det (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [3:0]   slot,
  input  logic [143:0] g00,
  input  logic [143:0] g11,
  input  logic [47:0]  prod_a,
  input  logic [47:0]  prod_b,
  output logic [32:0]  y
);

  logic        diff_en;
  logic        diff_clk;
  logic        det_en;
  logic        det_clk;
  logic        num_en;
  logic        num_clk;
  logic        out_en;
  logic        out_clk;

  logic [3:0]  slot_after;
  logic [2:0]  pair;
  logic [23:0] addend_after;
  logic [23:0] addend;
  logic [48:0] diff;
  logic [48:0] det;
  logic [48:0] sum;
  logic [46:0] num;
  logic [5:0]  top;
  logic [46:0] num_norm;

  logic [6:0]  y_exp;
  logic [23:0] y_mant;

  // g00*g11 - re^2 in the odd slots 3 to 13, minus im^2 in the even slots 4 to 14
  assign diff_en = advance & slot[0] & (slot >= 4'd3) & (slot <= 4'd13);
  assign det_en  = advance & ~slot[0] & (slot >= 4'd4) & (slot <= 4'd14);

  rae_clock_gate u_diff_gate (
    .clk     (clk),
    .en      (diff_en),
    .scan_en (scan_en),
    .gclk    (diff_clk)
  );

  rae_clock_gate u_det_gate (
    .clk     (clk),
    .en      (det_en),
    .scan_en (scan_en),
    .gclk    (det_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff <= {1'b0, prod_a} - {1'b0, prod_b};
  end

  always_ff @(posedge det_clk) begin
    det <= diff - {1'b0, prod_a};
  end

  // Numerators in slots 5 to 15 and 0, g00 of pair q in slot 2q + 5 and g11 in slot 2q + 6 (slot 0
  // for pair 5). The addend is picked a slot early into a register. A numerator slot always follows
  // its predecessor, so the early pick reads the right entry. This holds for slot 0 too, because its
  // pick is made in slot 15, before the input registers take the next sample.
  assign slot_after = slot + 4'd1;
  assign pair       = 3'((slot_after - 4'd5) >> 1);

  always_comb begin
    addend_after = '0;
    for (int q = 0; q < 6; q++) begin
      if (pair == 3'(q)) begin
        addend_after = slot_after[0] ? g00[24 * q +: 24] : g11[24 * q +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    addend <= addend_after;
  end

  assign sum    = det + {17'd0, addend, 8'd0};
  assign num_en = advance & ((slot >= 4'd5) | (slot == 4'd0));

  rae_clock_gate u_num_gate (
    .clk     (clk),
    .en      (num_en),
    .scan_en (scan_en),
    .gclk    (num_clk)
  );

  always_ff @(posedge num_clk) begin
    num <= sum[48] ? 47'd0 : sum[46:0];
  end

  // conversion to float in slots 6 to 15, 0 and 1, value = num * 2^-16
  always_comb begin
    top = 6'd0;
    for (int i = 0; i < 47; i++) begin
      if (num[i]) begin
        top = 6'(i);
      end
    end
  end

  assign num_norm = num << (6'd46 - top);
  assign out_en   = advance & ((slot >= 4'd6) | (slot <= 4'd1));

  rae_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_en),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // The exponent top - 16 is registered in seven bits, because an eighth would only repeat the sign
  // and synthesis would merge it.
  always_ff @(posedge out_clk) begin
    if (num == 47'd0) begin
      y_exp  <= '0;
      y_mant <= '0;
    end else begin
      y_exp  <= 7'(top) - 7'd16;
      y_mant <= num_norm[46:23];
    end
  end

  assign y = {1'b0, y_exp[6], y_exp, y_mant};

endmodule
