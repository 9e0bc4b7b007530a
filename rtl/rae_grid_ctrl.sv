// Grid control: walk start, readout request and the grid counters
//
// A complete grid starts the walk in all eight partitions one cycle behind its last word. Each
// partition reports walk_done once; when all eight have reported we send sum_read to all of them
// in one cycle, and their 16 sum beats then arrive in lock step.
module rae_grid_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grid_complete,
  input  logic        grid_reject,
  input  logic        report_drop,

  output logic        walk_start,
  input  logic [7:0]  walk_done,
  output logic        sum_read,

  output logic [31:0] grid_count,
  output logic [31:0] reject_count,
  output logic [31:0] drop_count
);

  logic [7:0] done_pin;
  logic [7:0] done_seen;
  logic [7:0] done_now;
  logic       walking;

  assign done_now = done_seen | done_pin;

  // Walk and readout
  // A walk_done outside a walk is ignored, and the seen flags clear before the walk starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_start <= 1'b0;
      done_pin <= '0;
      done_seen <= '0;
      walking <= 1'b0;
      sum_read <= 1'b0;
    end else begin
      walk_start <= grid_complete;
      done_pin <= walk_done;
      sum_read <= walking & (&done_now);
      if (grid_complete) begin
        walking <= 1'b1;
        done_seen <= '0;
      end else if (walking) begin
        done_seen <= done_now;
        if (&done_now) begin
          walking <= 1'b0;
        end
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_count <= '0;
      reject_count <= '0;
      drop_count <= '0;
    end else begin
      if (grid_complete) begin
        grid_count <= grid_count + 32'd1;
      end
      if (grid_reject) begin
        reject_count <= reject_count + 32'd1;
      end
      if (report_drop) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

endmodule
