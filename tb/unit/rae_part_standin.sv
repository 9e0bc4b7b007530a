// Behavioural stand-in for rae_part in the top-level unit bench
//
// It has the partition's ports and pin registers but replaces the Gram unit, solver and MI map by
// a weighted byte sum: the sum of hypothesis h adds byte h of every stored word of a configured
// port over the walked samples, times (port + 1) and (address mod 3 + 1), so that a word written to
// the wrong port or address changes the sums. The walk takes CYCLES per sample plus DRAIN cycles.
module rae_part_standin #(
  parameter int CYCLES = 13,
  parameter int DRAIN = 100
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         est_valid,
  input  logic [7:0]   est_addr,
  input  logic [1:0]   est_port,
  input  logic [127:0] est_data,
  input  logic         walk_start,
  output logic         walk_done,
  input  logic         sum_read,
  output logic         sum_valid,
  output logic [3:0]   sum_hyp,
  output logic [23:0]  sum_value,
  input  logic [7:0]   cfg_samples,
  input  logic [2:0]   cfg_ports,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         pin_est_valid;
  logic [7:0]   pin_est_addr;
  logic [1:0]   pin_est_port;
  logic [127:0] pin_est_data;
  logic         pin_walk_start;
  logic         pin_sum_read;
  logic [7:0]   pin_samples;
  logic [2:0]   pin_ports;

  logic [127:0] store [4][256];
  logic [23:0]  sums [16];
  int           walk_left;
  int           read_beat;
  logic         walking;

  assign scan_out = scan_in & {4{scan_en & test_mode}};

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_est_valid <= 1'b0;
      pin_walk_start <= 1'b0;
      pin_sum_read <= 1'b0;
      pin_est_addr <= '0;
      pin_est_port <= '0;
      pin_est_data <= '0;
      pin_samples <= '0;
      pin_ports <= '0;
    end else begin
      pin_est_valid <= est_valid;
      pin_walk_start <= walk_start;
      pin_sum_read <= sum_read;
      pin_est_addr <= est_addr;
      pin_est_port <= est_port;
      pin_est_data <= est_data;
      pin_samples <= cfg_samples;
      pin_ports <= cfg_ports;
    end
  end

  // Store, walk and readout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done <= 1'b0;
      sum_valid <= 1'b0;
      sum_hyp <= '0;
      sum_value <= '0;
      walk_left <= 0;
      read_beat <= 16;
      walking <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      sum_valid <= 1'b0;
      if (pin_est_valid) begin
        assert (!walking) else $error("%m: write during walk");
        store[pin_est_port][pin_est_addr] <= pin_est_data;
      end
      if (pin_walk_start) begin
        for (int hyp = 0; hyp < 16; hyp++) begin
          logic [23:0] total;
          total = '0;
          for (int addr = 0; addr < int'(pin_samples); addr++) begin
            for (int port = 0; port < int'(pin_ports); port++) begin
              total = total + 24'(store[port][addr][8 * hyp +: 8]) * 24'(port + 1) * 24'(addr % 3 + 1);
            end
          end
          sums[hyp] <= total;
        end
        walking <= 1'b1;
        walk_left <= (pin_samples == 8'd0) ? 1 : int'(pin_samples) * CYCLES + DRAIN;
        $display("WALK %0t %m", $time);
      end else if (walking) begin
        if (walk_left == 1) begin
          walking <= 1'b0;
          walk_done <= 1'b1;
          $display("DONE %0t %m", $time);
        end
        walk_left <= walk_left - 1;
      end
      if (pin_sum_read) begin
        read_beat <= 0;
      end else if (read_beat < 16) begin
        sum_valid <= 1'b1;
        sum_hyp <= 4'(read_beat);
        sum_value <= sums[read_beat];
        read_beat <= read_beat + 1;
      end
    end
  end

endmodule
