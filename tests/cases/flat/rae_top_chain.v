// rae_top reduced to its eight partition copies in a chain
module rae_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire [8:0] link;

  assign link[0] = d;
  assign q = link[8];
  rae_part u_part_0 (.clk(clk), .d(link[0]), .q(link[1]));
  rae_part u_part_1 (.clk(clk), .d(link[1]), .q(link[2]));
  rae_part u_part_2 (.clk(clk), .d(link[2]), .q(link[3]));
  rae_part u_part_3 (.clk(clk), .d(link[3]), .q(link[4]));
  rae_part u_part_4 (.clk(clk), .d(link[4]), .q(link[5]));
  rae_part u_part_5 (.clk(clk), .d(link[5]), .q(link[6]));
  rae_part u_part_6 (.clk(clk), .d(link[6]), .q(link[7]));
  rae_part u_part_7 (.clk(clk), .d(link[7]), .q(link[8]));
endmodule
