// Reset synchronizer: the raw reset enters the first flop only, so that the domain enters reset
// two edges after the pin falls and leaves it two edges after the pin rises
module rae_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Only stage1 samples the raw pin. stage2 takes stage1 alone, so a pin that changes inside
  // stage1's setup and hold window is given a full cycle to settle before the domain sees it,
  // on entry as on release.
  always_ff @(posedge clk) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
