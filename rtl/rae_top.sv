// Sennet-RAE top level: estimate ingress and fan-out, eight partitions, reduction and decision
//
// Words from the estimate link are checked against the grid order and written into the partition
// that owns their sample. A complete grid starts the walk in all eight partitions; their sums are
// read out in lock step, added, mapped to throughput and decided on. The RF command goes out as
// soon as the hysteresis filter has run, and the report follows on its own link.
module rae_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         est_valid,
  input  logic [127:0] est_data,
  input  logic [15:0]  est_side,
  output logic         est_ready,

  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,
  input  logic         rpt_ready,

  output logic         rf_valid,
  output logic [3:0]   rf_branch_en,
  output logic [2:0]   rf_rank_cap,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Resets
  logic rst_clk_n;
  logic rst_apb_n;

  rae_reset_sync u_clk_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_clk_n)
  );

  rae_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_apb_n)
  );

  // Configuration snapshot of the current grid
  logic [1:0]  snap_carriers;
  logic [2:0]  snap_ports;
  logic [15:0] snap_scale;
  logic [31:0] snap_margin;
  logic [3:0]  snap_hyst;
  logic        snap_request;
  logic        snap_done;

  // Ingress
  logic         word_valid;
  logic [2:0]   word_part;
  logic [7:0]   word_addr;
  logic [1:0]   word_port;
  logic [127:0] word_data;
  logic         grid_complete;
  logic         grid_reject;
  logic         decision_valid;

  rae_est_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_side      (est_side),
    .est_ready     (est_ready),
    .cfg_carriers  (snap_carriers),
    .cfg_ports     (snap_ports),
    .snap_request  (snap_request),
    .snap_done     (snap_done),
    .rf_done       (decision_valid),
    .word_valid    (word_valid),
    .word_part     (word_part),
    .word_addr     (word_addr),
    .word_port     (word_port),
    .word_data     (word_data),
    .grid_complete (grid_complete),
    .grid_reject   (grid_reject)
  );

  // Grid control
  logic        walk_start;
  logic [7:0]  walk_done;
  logic        sum_read;
  logic        report_drop;
  logic [31:0] grid_count;
  logic [31:0] reject_count;
  logic [31:0] drop_count;

  rae_grid_ctrl u_grid_ctrl (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .grid_complete (grid_complete),
    .grid_reject   (grid_reject),
    .report_drop   (report_drop),
    .walk_start    (walk_start),
    .walk_done     (walk_done),
    .sum_read      (sum_read),
    .grid_count    (grid_count),
    .reject_count  (reject_count),
    .drop_count    (drop_count)
  );

  // Fan-out to the column taps
  logic [3:0]        tap_valid_north;
  logic [3:0]        tap_valid_south;
  logic [3:0][7:0]   tap_addr;
  logic [3:0][1:0]   tap_port;
  logic [3:0][127:0] tap_data;
  logic [3:0]        tap_walk_start;
  logic [3:0][7:0]   tap_samples_north;
  logic [3:0][7:0]   tap_samples_south;
  logic [3:0][2:0]   tap_ports;

  rae_est_fanout u_fanout (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_part         (word_part),
    .word_addr         (word_addr),
    .word_port         (word_port),
    .word_data         (word_data),
    .walk_start        (walk_start),
    .cfg_carriers      (snap_carriers),
    .cfg_ports         (snap_ports),
    .tap_valid_north   (tap_valid_north),
    .tap_valid_south   (tap_valid_south),
    .tap_addr          (tap_addr),
    .tap_port          (tap_port),
    .tap_data          (tap_data),
    .tap_walk_start    (tap_walk_start),
    .tap_samples_north (tap_samples_north),
    .tap_samples_south (tap_samples_south),
    .tap_ports         (tap_ports)
  );

  // Partitions, north row u_part_0 to u_part_3, south row u_part_4 to u_part_7
  logic [7:0]       sum_valid;
  logic [7:0][3:0]  sum_hyp;
  logic [7:0][23:0] sum_value;

  rae_part u_part_0 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .est_valid   (tap_valid_north[0]),
    .est_addr    (tap_addr[0]),
    .est_port    (tap_port[0]),
    .est_data    (tap_data[0]),
    .walk_start  (tap_walk_start[0]),
    .walk_done   (walk_done[0]),
    .sum_read    (sum_read),
    .sum_valid   (sum_valid[0]),
    .sum_hyp     (sum_hyp[0]),
    .sum_value   (sum_value[0]),
    .cfg_samples (tap_samples_north[0]),
    .cfg_ports   (tap_ports[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  rae_part u_part_1 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .est_valid   (tap_valid_north[1]),
    .est_addr    (tap_addr[1]),
    .est_port    (tap_port[1]),
    .est_data    (tap_data[1]),
    .walk_start  (tap_walk_start[1]),
    .walk_done   (walk_done[1]),
    .sum_read    (sum_read),
    .sum_valid   (sum_valid[1]),
    .sum_hyp     (sum_hyp[1]),
    .sum_value   (sum_value[1]),
    .cfg_samples (tap_samples_north[1]),
    .cfg_ports   (tap_ports[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  rae_part u_part_2 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .est_valid   (tap_valid_north[2]),
    .est_addr    (tap_addr[2]),
    .est_port    (tap_port[2]),
    .est_data    (tap_data[2]),
    .walk_start  (tap_walk_start[2]),
    .walk_done   (walk_done[2]),
    .sum_read    (sum_read),
    .sum_valid   (sum_valid[2]),
    .sum_hyp     (sum_hyp[2]),
    .sum_value   (sum_value[2]),
    .cfg_samples (tap_samples_north[2]),
    .cfg_ports   (tap_ports[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  rae_part u_part_3 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .est_valid   (tap_valid_north[3]),
    .est_addr    (tap_addr[3]),
    .est_port    (tap_port[3]),
    .est_data    (tap_data[3]),
    .walk_start  (tap_walk_start[3]),
    .walk_done   (walk_done[3]),
    .sum_read    (sum_read),
    .sum_valid   (sum_valid[3]),
    .sum_hyp     (sum_hyp[3]),
    .sum_value   (sum_value[3]),
    .cfg_samples (tap_samples_north[3]),
    .cfg_ports   (tap_ports[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  rae_part u_part_4 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .est_valid   (tap_valid_south[0]),
    .est_addr    (tap_addr[0]),
    .est_port    (tap_port[0]),
    .est_data    (tap_data[0]),
    .walk_start  (tap_walk_start[0]),
    .walk_done   (walk_done[4]),
    .sum_read    (sum_read),
    .sum_valid   (sum_valid[4]),
    .sum_hyp     (sum_hyp[4]),
    .sum_value   (sum_value[4]),
    .cfg_samples (tap_samples_south[0]),
    .cfg_ports   (tap_ports[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  rae_part u_part_5 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .est_valid   (tap_valid_south[1]),
    .est_addr    (tap_addr[1]),
    .est_port    (tap_port[1]),
    .est_data    (tap_data[1]),
    .walk_start  (tap_walk_start[1]),
    .walk_done   (walk_done[5]),
    .sum_read    (sum_read),
    .sum_valid   (sum_valid[5]),
    .sum_hyp     (sum_hyp[5]),
    .sum_value   (sum_value[5]),
    .cfg_samples (tap_samples_south[1]),
    .cfg_ports   (tap_ports[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  rae_part u_part_6 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .est_valid   (tap_valid_south[2]),
    .est_addr    (tap_addr[2]),
    .est_port    (tap_port[2]),
    .est_data    (tap_data[2]),
    .walk_start  (tap_walk_start[2]),
    .walk_done   (walk_done[6]),
    .sum_read    (sum_read),
    .sum_valid   (sum_valid[6]),
    .sum_hyp     (sum_hyp[6]),
    .sum_value   (sum_value[6]),
    .cfg_samples (tap_samples_south[2]),
    .cfg_ports   (tap_ports[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  rae_part u_part_7 (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .est_valid   (tap_valid_south[3]),
    .est_addr    (tap_addr[3]),
    .est_port    (tap_port[3]),
    .est_data    (tap_data[3]),
    .walk_start  (tap_walk_start[3]),
    .walk_done   (walk_done[7]),
    .sum_read    (sum_read),
    .sum_valid   (sum_valid[7]),
    .sum_hyp     (sum_hyp[7]),
    .sum_value   (sum_value[7]),
    .cfg_samples (tap_samples_south[3]),
    .cfg_ports   (tap_ports[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );
  // Reduction and throughput
  logic        total_valid;
  logic [3:0]  total_hyp;
  logic [26:0] total;

  rae_reduce u_reduce (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .sum_valid   (sum_valid),
    .sum_hyp     (sum_hyp),
    .sum_value   (sum_value),
    .total_valid (total_valid),
    .total_hyp   (total_hyp),
    .total       (total)
  );

  logic        tput_valid;
  logic [3:0]  tput_hyp;
  logic        tput_eligible;
  logic [26:0] tput_total;
  logic [31:0] tput;

  rae_tput_map u_tput_map (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .cfg_scale    (snap_scale),
    .cfg_ports    (snap_ports),
    .in_valid     (total_valid),
    .in_hyp       (total_hyp),
    .in_total     (total),
    .out_valid    (tput_valid),
    .out_hyp      (tput_hyp),
    .out_eligible (tput_eligible),
    .out_total    (tput_total),
    .out_tput     (tput)
  );

  // Decision
  logic [3:0] decided;
  logic [3:0] winner;
  logic [3:0] hyst_count;

  rae_decide u_decide (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .cfg_margin     (snap_margin),
    .cfg_hyst       (snap_hyst),
    .in_valid       (tput_valid),
    .in_hyp         (tput_hyp),
    .in_eligible    (tput_eligible),
    .in_tput        (tput),
    .decision_valid (decision_valid),
    .decided        (decided),
    .winner         (winner),
    .hyst_count     (hyst_count),
    .branch_en      (rf_branch_en),
    .rank_cap       (rf_rank_cap)
  );

  assign rf_valid = decision_valid;

  // Report
  rae_report u_report (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .in_valid     (tput_valid),
    .in_eligible  (tput_eligible),
    .in_total     (tput_total),
    .in_tput      (tput),
    .capture      (decision_valid),
    .grid_count   (grid_count[15:0]),
    .winner       (winner),
    .decided      (decided),
    .branch_en    (rf_branch_en),
    .rank_cap     (rf_rank_cap),
    .hyst_count   (hyst_count),
    .cfg_ports    (snap_ports),
    .cfg_carriers (snap_carriers),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last),
    .rpt_ready    (rpt_ready),
    .drop         (report_drop)
  );

  // Registers and crossings
  logic [1:0]   active_carriers;
  logic [2:0]   active_ports;
  logic [15:0]  active_scale;
  logic [31:0]  active_margin;
  logic [3:0]   active_hyst;
  logic [115:0] status_live;
  logic [115:0] status_copy;

  assign status_live = {drop_count, reject_count, grid_count,
                        hyst_count, 1'b0, rf_rank_cap, rf_branch_en, winner, decided};

  rae_cfg_cdc u_cfg_cdc (
    .clk             (clk),
    .rst_clk_n       (rst_clk_n),
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .scan_en         (scan_en),
    .snap_request    (snap_request),
    .snap_done       (snap_done),
    .snap_carriers   (snap_carriers),
    .snap_ports      (snap_ports),
    .snap_scale      (snap_scale),
    .snap_margin     (snap_margin),
    .snap_hyst       (snap_hyst),
    .status_live     (status_live),
    .active_carriers (active_carriers),
    .active_ports    (active_ports),
    .active_scale    (active_scale),
    .active_margin   (active_margin),
    .active_hyst     (active_hyst),
    .status_copy     (status_copy)
  );

  rae_apb_regs u_apb_regs (
    .pclk            (pclk),
    .rst_n           (rst_apb_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .status_decision (status_copy[19:0]),
    .status_grids    (status_copy[51:20]),
    .status_rejects  (status_copy[83:52]),
    .status_drops    (status_copy[115:84]),
    .active_carriers (active_carriers),
    .active_ports    (active_ports),
    .active_scale    (active_scale),
    .active_margin   (active_margin),
    .active_hyst     (active_hyst)
  );

  // Top-level chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

endmodule
