// Partition of the receive-antenna adaptation engine: estimate store, Gram unit, solver, MI map
// and hypothesis sums for one eighth of the band.
//
// Every functional pin has one register next to it, and the registered rst_n feeds one reset copy
// per unit. A walk reads one sample every CYCLES cycles from the four SRAMs, the Gram unit
// hands its sums to the solver in one cycle per frame, and the MI map adds the 28 layer values of
// each solved sample into the 16 hypothesis sums. The scan pins are left to the scan stitching
// after placement.
module rae_part #(
  parameter int GRAM_MULTS = 8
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

  localparam int CYCLES = (128 + GRAM_MULTS - 1) / GRAM_MULTS;

  logic           reset_n;
  logic           pin_reset_n;
  logic           walk_reset_n;
  logic           store_reset_n;
  logic           map_reset_n;
  logic           accum_reset_n;
  logic           pin_est_valid;
  logic [7:0]     pin_est_addr;
  logic [1:0]     pin_est_port;
  logic [127:0]   pin_est_data;
  logic           pin_walk_start;
  logic           pin_sum_read;
  logic [7:0]     pin_cfg_samples;
  logic [2:0]     pin_cfg_ports;

  logic           walk_active;
  logic [3:0]     slot;
  logic [3:0]     slot_next;
  logic           read_enable;
  logic [7:0]     read_address;
  logic           solver_valid;
  logic           done;
  logic [3:0]     port_enable;
  logic [511:0]   sample;

  logic [4*25-1:0] full_diag;
  logic [6*26-1:0] full_re;
  logic [6*26-1:0] full_im;
  logic [6*24-1:0] pair_g00;
  logic [6*24-1:0] pair_g11;
  logic [6*25-1:0] pair_re;
  logic [6*25-1:0] pair_im;
  logic            code_valid;
  logic [28*8-1:0] codes;

  logic            even_valid;
  logic [2:0]      even_index;
  logic [12:0]     even_value;
  logic            odd_valid;
  logic [2:0]      odd_index;
  logic [13:0]     odd_value;
  logic            sample_done;
  logic            readout_valid;
  logic [3:0]      readout_hyp;
  logic [23:0]     readout_value;

  // pin registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Reset copies. Each unit has its own, so that no register drives the whole partition; the Gram
  // unit and the solver make theirs themselves. Every register with a reset takes it through the
  // pin register and exactly one copy, so all of them leave reset in the same cycle.
  (* keep *) always_ff @(posedge clk) begin
    pin_reset_n   <= reset_n;
    walk_reset_n  <= reset_n;
    store_reset_n <= reset_n;
    map_reset_n   <= reset_n;
    accum_reset_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      pin_est_valid   <= 1'b0;
      pin_walk_start  <= 1'b0;
      pin_sum_read    <= 1'b0;
      pin_cfg_samples <= '0;
      pin_cfg_ports   <= '0;
      walk_done       <= 1'b0;
      sum_valid       <= 1'b0;
      sum_hyp         <= '0;
      sum_value       <= '0;
    end else begin
      pin_est_valid   <= est_valid;
      pin_walk_start  <= walk_start;
      pin_sum_read    <= sum_read;
      pin_cfg_samples <= cfg_samples;
      pin_cfg_ports   <= cfg_ports;
      walk_done       <= done;
      sum_valid       <= readout_valid;
      sum_hyp         <= readout_hyp;
      sum_value       <= readout_value;
    end
  end

  // estimate word, used only with pin_est_valid
  always_ff @(posedge clk) begin
    pin_est_addr <= est_addr;
    pin_est_port <= est_port;
    pin_est_data <= est_data;
  end

  assign scan_out = '0;

  // walk
  rae_walk_ctrl #(
    .CYCLES (CYCLES)
  ) u_walk_ctrl (
    .clk          (clk),
    .rst_n        (walk_reset_n),
    .walk_start   (pin_walk_start),
    .cfg_samples  (pin_cfg_samples),
    .sample_done  (sample_done),
    .active       (walk_active),
    .slot         (slot),
    .slot_next    (slot_next),
    .read_enable  (read_enable),
    .read_address (read_address),
    .solver_valid (solver_valid),
    .walk_done    (done)
  );

  rae_grid_store u_grid_store (
    .clk          (clk),
    .rst_n        (store_reset_n),
    .scan_en      (scan_en),
    .est_valid    (pin_est_valid),
    .est_addr     (pin_est_addr),
    .est_port     (pin_est_port),
    .est_data     (pin_est_data),
    .cfg_ports    (pin_cfg_ports),
    .read_enable  (read_enable),
    .read_address (read_address),
    .port_enable  (port_enable),
    .sample       (sample)
  );

  // Gram sums and solver
  rae_gram #(
    .GRAM_MULTS (GRAM_MULTS)
  ) u_gram (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .active      (walk_active),
    .slot_next   (slot_next),
    .port_enable (port_enable),
    .sample      (sample),
    .full_diag   (full_diag),
    .full_re     (full_re),
    .full_im     (full_im),
    .pair_g00    (pair_g00),
    .pair_g11    (pair_g11),
    .pair_re     (pair_re),
    .pair_im     (pair_im)
  );

  rae_solver #(
    .CYCLES (CYCLES)
  ) u_solver (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (solver_valid),
    .full_diag (full_diag),
    .full_re   (full_re),
    .full_im   (full_im),
    .pair_g00  (pair_g00),
    .pair_g11  (pair_g11),
    .pair_re   (pair_re),
    .pair_im   (pair_im),
    .out_valid (code_valid),
    .out_code  (codes)
  );

  // MI values and sums
  rae_mi_map u_mi_map (
    .clk         (clk),
    .rst_n       (map_reset_n),
    .scan_en     (scan_en),
    .code_valid  (code_valid),
    .codes       (codes),
    .even_valid  (even_valid),
    .even_index  (even_index),
    .even_value  (even_value),
    .odd_valid   (odd_valid),
    .odd_index   (odd_index),
    .odd_value   (odd_value),
    .sample_done (sample_done)
  );

  rae_hyp_accum u_hyp_accum (
    .clk           (clk),
    .rst_n         (accum_reset_n),
    .scan_en       (scan_en),
    .clear         (pin_walk_start),
    .even_valid    (even_valid),
    .even_index    (even_index),
    .even_value    (even_value),
    .odd_valid     (odd_valid),
    .odd_index     (odd_index),
    .odd_value     (odd_value),
    .sum_read      (pin_sum_read),
    .readout_valid (readout_valid),
    .readout_hyp   (readout_hyp),
    .readout_value (readout_value)
  );

endmodule
