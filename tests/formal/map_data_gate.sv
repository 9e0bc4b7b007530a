// MI map and hypothesis sums against a copy whose MI map loads its data registers in every cycle
module map_data_gate_miter (
  input  logic            clk,
  input  logic            rst_n_in,
  input  logic            scan_en_in,
  input  logic            code_valid_in,
  input  logic [28*8-1:0] codes_in,
  input  logic            clear_in,
  input  logic            sum_read_in
);

  // The inputs come from clk flops in rae_part, so they are taken through flops here as well and
  // change only at a rising edge. The clock itself is free.
  logic            rst_n;
  logic            scan_en;
  logic            code_valid;
  logic [28*8-1:0] codes;
  logic            clear;
  logic            sum_read;

  always_ff @(posedge clk) begin
    rst_n      <= rst_n_in;
    scan_en    <= scan_en_in;
    code_valid <= code_valid_in;
    codes      <= codes_in;
    clear      <= clear_in;
    sum_read   <= sum_read_in;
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

  // The functional mode holds scan_en at 0 (specification, section Scan and test). With it high,
  // every clock gate opens and the sums load their unreset inputs outside a sample, which is the
  // counterexample that a free scan_en gives. It is free up to the edge that takes rst_n, so the
  // state that a scan load leaves is covered as any power-up state.
  always_comb begin
    if (reset_seen) assume (!scan_en);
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

  // Invariants that make the proof inductive, proved with it: the control registers and the sums
  // agree, and each data register agrees whenever the flag that qualifies it is set.
  always_comb begin
    if (reset_seen) begin
      assert (u_gold_map.busy == u_mutant_map.busy);
      assert (u_gold_map.step == u_mutant_map.step);
      assert (u_gold_map.step <= 4'd8);
      assert (u_gold_map.lookup_valid == u_mutant_map.lookup_valid);
      assert (u_gold_map.lookup_step == u_mutant_map.lookup_step);
      assert (u_gold_map.lookup_step <= 4'd8);
      assert (u_gold_map.even_valid == u_mutant_map.even_valid);
      assert (u_gold_map.odd_valid == u_mutant_map.odd_valid);
      assert (u_gold_map.even_index == u_mutant_map.even_index);
      assert (u_gold_map.odd_index == u_mutant_map.odd_index);
      assert (!(u_gold_map.busy || u_gold_map.lookup_valid) ||
              u_gold_map.code_hold == u_mutant_map.code_hold);
      assert (!u_gold_map.lookup_valid || u_gold_map.mi_hold == u_mutant_map.mi_hold);
      assert (!u_gold_map.even_valid || u_gold_map.even_value == u_mutant_map.even_value);
      assert (!u_gold_map.odd_valid || u_gold_map.odd_value == u_mutant_map.odd_value);
      assert (g_accum[0].u_accum.readout_active == g_accum[1].u_accum.readout_active);
      assert (g_accum[0].u_accum.beat == g_accum[1].u_accum.beat);
      for (int h = 0; h < 16; h++) begin
        assert (g_accum[0].u_accum.total[h] == g_accum[1].u_accum.total[h]);
      end
    end
  end

endmodule
