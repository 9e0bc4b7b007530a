// Throughput map: tput = min(2^32 - 1, (total * TPUT_SCALE) >> 8), one hypothesis a cycle
//
// The 27 x 16 product is too wide for one cycle, so the total is cut into four slices of 7, 7, 7
// and 6 bits. The slice products are formed in the first stage and added in pairs in the next two,
// dropping the eight fraction bits as early as they can no longer carry. An ineligible hypothesis
// leaves as zero.
module rae_tput_map (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cfg_scale,
  input  logic [2:0]  cfg_ports,

  input  logic        in_valid,
  input  logic [3:0]  in_hyp,
  input  logic [26:0] in_total,

  output logic        out_valid,
  output logic [3:0]  out_hyp,
  output logic        out_eligible,
  output logic [26:0] out_total,
  output logic [31:0] out_tput
);

  // Local copy of the scale
  // It only changes between grids, and the copy keeps the long wire and its buffers out of the
  // multiplier's cycle.
  logic [15:0] scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale <= 16'h0100;
    end else begin
      scale <= cfg_scale;
    end
  end

  // Eligibility: rank at most the configured ports
  // The mask is applied at the output to keep the compare out of the multiplier's cycle.
  logic [2:0]  in_rank;
  logic        in_eligible;

  assign in_rank = (in_hyp < 4'd12) ? {2'd0, in_hyp[0]} + 3'd1 : 3'(in_hyp - 4'd11);
  assign in_eligible = in_rank <= cfg_ports;

  // Slice products
  logic [22:0] product_0;
  logic [22:0] product_1;
  logic [22:0] product_2;
  logic [21:0] product_3;
  logic        slice_valid;
  logic [3:0]  slice_hyp;
  logic        slice_eligible;
  logic [26:0] slice_total;

  // Valid, tag and eligibility reset in every stage, the products and totals in none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_hyp <= '0;
      slice_eligible <= 1'b0;
    end else begin
      slice_valid <= in_valid;
      slice_hyp <= in_hyp;
      slice_eligible <= in_eligible;
    end
  end

  always_ff @(posedge clk) begin
    product_0 <= in_total[6:0] * scale;
    product_1 <= in_total[13:7] * scale;
    product_2 <= in_total[20:14] * scale;
    product_3 <= in_total[26:21] * scale;
    slice_total <= in_total;
  end

  // Slice pairs
  // Bits 7:0 of the lower pair sit below every other term and cannot carry, so they are not kept.
  logic [29:0] lower_full;
  logic [21:0] lower_pair;
  logic [28:0] upper_pair;
  logic        pair_valid;
  logic [3:0]  pair_hyp;
  logic        pair_eligible;
  logic [26:0] pair_total;

  assign lower_full = {7'd0, product_0} + {product_1, 7'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_hyp <= '0;
      pair_eligible <= 1'b0;
    end else begin
      pair_valid <= slice_valid;
      pair_hyp <= slice_hyp;
      pair_eligible <= slice_eligible;
    end
  end

  always_ff @(posedge clk) begin
    lower_pair <= lower_full[29:8];
    upper_pair <= {6'd0, product_2} + {product_3, 7'd0};
    pair_total <= slice_total;
  end

  // Product shifted right by 8
  logic [34:0] scaled;
  logic        scaled_valid;
  logic [3:0]  scaled_hyp;
  logic        scaled_eligible;
  logic [26:0] scaled_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_hyp <= '0;
      scaled_eligible <= 1'b0;
    end else begin
      scaled_valid <= pair_valid;
      scaled_hyp <= pair_hyp;
      scaled_eligible <= pair_eligible;
    end
  end

  always_ff @(posedge clk) begin
    scaled <= {13'd0, lower_pair} + {upper_pair, 6'd0};
    scaled_total <= pair_total;
  end

  // Saturation and eligibility
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_hyp <= '0;
      out_eligible <= 1'b0;
    end else begin
      out_valid <= scaled_valid;
      out_hyp <= scaled_hyp;
      out_eligible <= scaled_eligible;
    end
  end

  always_ff @(posedge clk) begin
    if (!scaled_eligible) begin
      out_tput <= '0;
      out_total <= '0;
    end else begin
      out_tput <= (|scaled[34:32]) ? 32'hffff_ffff : scaled[31:0];
      out_total <= scaled_total;
    end
  end

endmodule
