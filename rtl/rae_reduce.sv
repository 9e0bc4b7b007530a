// Sum reduction: column pairs in the channel, then a two-level tree to the 27-bit total
module rae_reduce (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      sum_valid,
  input  logic [7:0][3:0] sum_hyp,
  input  logic [7:0][23:0] sum_value,

  output logic            total_valid,
  output logic [3:0]      total_hyp,
  output logic [26:0]     total
);

  // The eight partitions answer in the same cycles, so partition 0 carries the beat framing.
  // The check starts once rst_n has been low at three edges in a row. Before the pin's reset has
  // passed the two synchronizer flops, rst_n shows what they powered up with, which can be low for
  // an edge and high again; three low edges in a row include at least one that the pin drove, and
  // the pin's reset then lasts long enough to reach every partition.
  logic [1:0] reset_edges = 2'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= (reset_edges == 2'd3) ? 2'd3 : reset_edges + 2'd1;
      if (reset_edges == 2'd2) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_edges <= 2'd0;
    end
    if (rst_n && reset_seen) begin
      assert (sum_valid == 8'h00 || sum_valid == 8'hff)
        else $error("sum beats out of step: sum_valid %b", sum_valid);
      for (int part = 1; part < 8; part++) begin
        assert (!sum_valid[0] || sum_hyp[part] == sum_hyp[0])
          else $error("sum beats out of step: partition %0d hypothesis %0d", part, sum_hyp[part]);
      end
    end
  end

  // Column pairs
  logic [3:0][24:0] column_sum;
  logic             column_valid;
  logic [3:0]       column_hyp;

  // The hypothesis tags keep their reset with the valid bits, because the decision compares them.
  // The sums have none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_hyp <= '0;
    end else begin
      column_valid <= sum_valid[0];
      column_hyp <= sum_hyp[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      column_sum[column] <= {1'b0, sum_value[column]} + {1'b0, sum_value[column + 4]};
    end
  end

  // Column pair sums
  logic [1:0][25:0] half_sum;
  logic             half_valid;
  logic [3:0]       half_hyp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_hyp <= '0;
    end else begin
      half_valid <= column_valid;
      half_hyp <= column_hyp;
    end
  end

  always_ff @(posedge clk) begin
    half_sum[0] <= {1'b0, column_sum[0]} + {1'b0, column_sum[1]};
    half_sum[1] <= {1'b0, column_sum[2]} + {1'b0, column_sum[3]};
  end

  // Total
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_hyp <= '0;
    end else begin
      total_valid <= half_valid;
      total_hyp <= half_hyp;
    end
  end

  always_ff @(posedge clk) total <= {1'b0, half_sum[0]} + {1'b0, half_sum[1]};

endmodule
