// Square of a magnitude of at most 2^15, from the products of bit pairs.
module rae_gram_square (
  input  logic [15:0] magnitude,
  output logic [30:0] square
);

  // Bit i alone weighs 2^(2i), and each pair i < j twice 2^(i+j). Bit 15 is set only for 2^15
  // itself, so it never pairs with another bit.
  always_comb begin
    logic [30:0] row;
    square = {magnitude[15], 30'b0};
    for (int i = 0; i < 15; i++) begin
      row = '0;
      row[2*i] = magnitude[i];
      for (int j = i + 1; j < 15; j++) row[i + j + 1] = magnitude[i] & magnitude[j];
      square = square + row;
    end
  end

endmodule
