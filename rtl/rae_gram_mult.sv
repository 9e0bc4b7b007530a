// 16 x 16 signed multiplier, radix-4 Booth with the sign extensions folded into one constant.
module rae_gram_mult (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  // Row j stands for digit j times the multiplicand with its sign bit inverted. The inversions and
  // the sign extensions of all eight rows come back as this constant, -sum of 2^(16+2j).
  localparam logic [31:0] SIGN_CORRECTION = 32'haaab_0000;

  logic [16:0] row [8];
  logic [7:0]  negative;

  // Booth digits
  always_comb begin
    logic [2:0]  group;
    logic [16:0] magnitude;
    for (int j = 0; j < 8; j++) begin
      group = {multiplier[2*j+1], multiplier[2*j], (j == 0) ? 1'b0 : multiplier[2*j-1]};
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[15], multiplicand};
        3'b011, 3'b100:                 magnitude = {multiplicand, 1'b0};
        default:                        magnitude = '0;
      endcase
      negative[j] = group[2];
      row[j]      = negative[j] ? ~magnitude : magnitude;
    end
  end

  // sum of the rows
  always_comb begin
    product = SIGN_CORRECTION;
    for (int j = 0; j < 8; j++) begin
      product = product + ({15'b0, ~row[j][16], row[j][15:0]} << (2 * j)) + (32'(negative[j]) << (2 * j));
    end
  end

endmodule
