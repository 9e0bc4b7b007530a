// Walk sequencing: one SRAM read every CYCLES cycles, the frame slot, the solver strobe and walk_done.
//
// The frame slot counts the operand-select cycles of the Gram unit. A sample is read at slot
// CYCLES-2, reaches the SRAM hold registers one cycle later and is selected in slots 0 to
// CYCLES-1 of the next frame. Its Gram sums are complete at slot 2 of the frame after that and
// reach the Gram output registers in slot 3, which is when in_valid pulses. walk_done follows the
// accumulation of the last sample, counted from the MI map, so it does not depend on the latency
// of the solver.
module rae_walk_ctrl #(
  parameter int CYCLES = 13
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       walk_start,
  input  logic [7:0] cfg_samples,
  input  logic       sample_done,
  output logic       active,
  output logic [3:0] slot,
  output logic [3:0] slot_next,
  output logic       read_enable,
  output logic [7:0] read_address,
  output logic       solver_valid,
  output logic       walk_done
);

  logic       read_done;
  logic       frame_valid;
  logic       deliver_valid;
  logic [7:0] done_count;

  assign read_enable  = active && (slot == 4'(CYCLES - 2)) && (read_address < cfg_samples);
  assign solver_valid = active && (slot == 4'd3) && deliver_valid;

  // The Gram unit decodes slot_next into registered selects, so its operand muxes see no slot decode.
  always_comb begin
    if (walk_start)  slot_next = 4'(CYCLES - 2);
    else if (active) slot_next = (slot == 4'(CYCLES - 1)) ? 4'd0 : slot + 4'd1;
    else             slot_next = slot;
  end

  // read and frame sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      slot          <= '0;
      read_address  <= '0;
      read_done     <= 1'b0;
      frame_valid   <= 1'b0;
      deliver_valid <= 1'b0;
    end else if (walk_start) begin
      active        <= (cfg_samples != 8'd0);
      slot          <= slot_next;
      read_address  <= '0;
      read_done     <= 1'b0;
      frame_valid   <= 1'b0;
      deliver_valid <= 1'b0;
    end else if (active) begin
      slot        <= slot_next;
      read_done   <= read_enable;
      if (read_enable) read_address <= read_address + 8'd1;
      if (slot == 4'(CYCLES - 1)) begin
        frame_valid   <= read_done;
        deliver_valid <= frame_valid;
      end
      if (solver_valid && !frame_valid) active <= 1'b0;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) done_count <= '0;
    else if (sample_done)     done_count <= done_count + 8'd1;
  end

  assign walk_done = (walk_start && cfg_samples == 8'd0) ||
                     (sample_done && done_count == cfg_samples - 8'd1);

endmodule
