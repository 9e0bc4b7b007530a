// MI map and hypothesis sums against a copy whose MI map loads its data registers in every cycle
module map_data_gate_miter (
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            code_valid,
  input  logic [28*8-1:0] codes,
  input  logic            clear,
  input  logic            sum_read
);

  // clock from the solver's time step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) clk <= !clk;

  // The inputs come from clk flops in rae_part, so they change only just after a rising edge.
  always_ff @(posedge step) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(scan_en));
      assume ($stable(code_valid));
      assume ($stable(codes));
      assume ($stable(clear));
      assume ($stable(sum_read));
    end
  end

  logic        even_valid [2];
  logic [2:0]  even_index [2];
  logic [12:0] even_value [2];
  logic        odd_valid [2];
  logic [2:0]  odd_index [2];
  logic [13:0] odd_value [2];
  logic        sample_done [2];
  logic        readout_valid [2];
  logic [3:0]  readout_hyp [2];
  logic [23:0] readout_value [2];

  // map_reset_n and accum_reset_n of rae_part are copies of one register, so one reset feeds both.
  rae_mi_map u_gold_map (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .code_valid  (code_valid),
    .codes       (codes),
    .even_valid  (even_valid[0]),
    .even_index  (even_index[0]),
    .even_value  (even_value[0]),
    .odd_valid   (odd_valid[0]),
    .odd_index   (odd_index[0]),
    .odd_value   (odd_value[0]),
    .sample_done (sample_done[0])
  );

  rae_mi_map_mutant u_mutant_map (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .code_valid  (code_valid),
    .codes       (codes),
    .even_valid  (even_valid[1]),
    .even_index  (even_index[1]),
    .even_value  (even_value[1]),
    .odd_valid   (odd_valid[1]),
    .odd_index   (odd_index[1]),
    .odd_value   (odd_value[1]),
    .sample_done (sample_done[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_accum
    rae_hyp_accum u_accum (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .clear         (clear),
      .even_valid    (even_valid[copy]),
      .even_index    (even_index[copy]),
      .even_value    (even_value[copy]),
      .odd_valid     (odd_valid[copy]),
      .odd_index     (odd_index[copy]),
      .odd_value     (odd_value[copy]),
      .sum_read      (sum_read),
      .readout_valid (readout_valid[copy]),
      .readout_hyp   (readout_hyp[copy]),
      .readout_value (readout_value[copy])
    );
  end

  // Both copies power up in any state, so nothing is compared before the first edge that takes rst_n.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // These are the only outputs of the pair that leave it in rae_part.
  always_comb begin
    if (reset_seen) begin
      assert (sample_done[0] == sample_done[1]);
      assert (readout_valid[0] == readout_valid[1]);
      assert (readout_hyp[0] == readout_hyp[1]);
      assert (readout_value[0] == readout_value[1]);
    end
  end

endmodule
