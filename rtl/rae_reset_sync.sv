// Reset synchronizer: enters reset on the first clock edge, leaves it two edges after release
module rae_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Both flops take the raw reset as their own synchronous reset, so the domain
  // enters reset one edge after the pin falls instead of two.
  always_ff @(posedge clk) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
