// Unit testbench of rae_part: writes and walks the cases of tests/cases/part, checks every Gram
// strobe against a reference in the bench and the 16 sums against the partition model.
`timescale 1ns / 1ps

module rae_part_tb;

  parameter int GRAM_MULTS = 10;
  localparam int CYCLES = (128 + GRAM_MULTS - 1) / GRAM_MULTS;
  localparam int DRAIN_LIMIT = 200;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         est_valid;
  logic [7:0]   est_addr;
  logic [1:0]   est_port;
  logic [127:0] est_data;
  logic         walk_start;
  logic         walk_done;
  logic         sum_read;
  logic         sum_valid;
  logic [3:0]   sum_hyp;
  logic [23:0]  sum_value;
  logic [7:0]   cfg_samples;
  logic [2:0]   cfg_ports;
  logic [3:0]   scan_out;

  always #0.625 clk = ~clk;

  rae_part #(
    .GRAM_MULTS (GRAM_MULTS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .est_valid   (est_valid),
    .est_addr    (est_addr),
    .est_port    (est_port),
    .est_data    (est_data),
    .walk_start  (walk_start),
    .walk_done   (walk_done),
    .sum_read    (sum_read),
    .sum_valid   (sum_valid),
    .sum_hyp     (sum_hyp),
    .sum_value   (sum_value),
    .cfg_samples (cfg_samples),
    .cfg_ports   (cfg_ports),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out)
  );

  int           watchdog_cycles = 400000;
  int           passed = 0;
  int           failed = 0;
  int           cycle = 0;
  logic [127:0] shadow [4][256];

  // walk bookkeeping, written by the stimulus and the monitor
  int     walk_samples;
  int     walk_ports;
  int     start_cycle;
  int     done_cycle;
  int     done_pulses;
  int     strobes;
  int     last_strobe;
  int     first_strobe;
  int     spacing_errors;
  int     gram_errors;
  int     beats;
  int     beat_errors;
  int     read_cycle;
  int     first_code;
  int     codes_seen;
  int     first_beat_cycle;
  int     last_beat_cycle;
  logic [23:0] beat_value [16];

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Gram reference
  longint ref_diag [4];
  longint ref_re [6];
  longint ref_im [6];
  longint ref_g00 [6];
  longint ref_g11 [6];
  longint ref_pair_re [6];
  longint ref_pair_im [6];

  // entry o of the off-diagonal order and branch pair q, as 4-bit fields
  localparam logic [23:0] OFF_HIGH = 24'h333221;
  localparam logic [23:0] OFF_LOW  = 24'h210100;
  localparam logic [23:0] PAIR_A   = 24'h211000;
  localparam logic [23:0] PAIR_B   = 24'h332321;

  task automatic gram_reference(input int address);
    longint in_phase [4][4];
    longint quadrature [4][4];
    longint real_sum;
    longint imag_sum;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        in_phase[b][p]   = (p < walk_ports) ? longint'($signed(shadow[p][address][32*b+16 +: 16])) : 0;
        quadrature[b][p] = (p < walk_ports) ? longint'($signed(shadow[p][address][32*b +: 16])) : 0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      real_sum = 0;
      for (int b = 0; b < 4; b++) real_sum += in_phase[b][k] * in_phase[b][k] + quadrature[b][k] * quadrature[b][k];
      ref_diag[k] = real_sum >>> 9;
    end
    for (int o = 0; o < 6; o++) begin
      real_sum = 0;
      imag_sum = 0;
      for (int b = 0; b < 4; b++) begin
        real_sum += in_phase[b][OFF_HIGH[4*o +: 4]] * in_phase[b][OFF_LOW[4*o +: 4]] +
                    quadrature[b][OFF_HIGH[4*o +: 4]] * quadrature[b][OFF_LOW[4*o +: 4]];
        imag_sum += quadrature[b][OFF_HIGH[4*o +: 4]] * in_phase[b][OFF_LOW[4*o +: 4]] -
                    in_phase[b][OFF_HIGH[4*o +: 4]] * quadrature[b][OFF_LOW[4*o +: 4]];
      end
      ref_re[o] = real_sum >>> 9;
      ref_im[o] = imag_sum >>> 9;
    end
    for (int q = 0; q < 6; q++) begin
      ref_g00[q] = 0;
      ref_g11[q] = 0;
      real_sum = 0;
      imag_sum = 0;
      for (int n = 0; n < 2; n++) begin
        automatic int b = (n == 0) ? PAIR_A[4*q +: 4] : PAIR_B[4*q +: 4];
        ref_g00[q] += in_phase[b][0] * in_phase[b][0] + quadrature[b][0] * quadrature[b][0];
        ref_g11[q] += in_phase[b][1] * in_phase[b][1] + quadrature[b][1] * quadrature[b][1];
        real_sum   += in_phase[b][1] * in_phase[b][0] + quadrature[b][1] * quadrature[b][0];
        imag_sum   += quadrature[b][1] * in_phase[b][0] - in_phase[b][1] * quadrature[b][0];
      end
      ref_g00[q]     = ref_g00[q] >>> 9;
      ref_g11[q]     = ref_g11[q] >>> 9;
      ref_pair_re[q] = real_sum >>> 9;
      ref_pair_im[q] = imag_sum >>> 9;
    end
  endtask

  function automatic int gram_mismatches();
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (longint'(dut.full_diag[25*k +: 25]) != ref_diag[k]) count++;
    end
    for (int o = 0; o < 6; o++) begin
      if (longint'($signed(dut.full_re[26*o +: 26])) != ref_re[o]) count++;
      if (longint'($signed(dut.full_im[26*o +: 26])) != ref_im[o]) count++;
    end
    for (int q = 0; q < 6; q++) begin
      if (longint'(dut.pair_g00[24*q +: 24]) != ref_g00[q]) count++;
      if (longint'(dut.pair_g11[24*q +: 24]) != ref_g11[q]) count++;
      if (longint'($signed(dut.pair_re[25*q +: 25])) != ref_pair_re[q]) count++;
      if (longint'($signed(dut.pair_im[25*q +: 25])) != ref_pair_im[q]) count++;
    end
    return count;
  endfunction

  // monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (walk_start) start_cycle = cycle;
    if (walk_done) begin
      done_pulses++;
      done_cycle = cycle;
    end
    if (dut.solver_valid) begin
      if (strobes == 0) first_strobe = cycle;
      else if (cycle - last_strobe != CYCLES) spacing_errors++;
      last_strobe = cycle;
      if (strobes < walk_samples) begin
        gram_reference(strobes);
        if (gram_mismatches() == 0) begin
          passed++;
        end else begin
          failed++;
          gram_errors++;
          if (gram_errors <= 3) $display("FAIL Gram sample %0d of a walk of %0d samples at %0d ports: %0d fields differ",
                                         strobes, walk_samples, walk_ports, gram_mismatches());
        end
      end
      strobes++;
    end
    if (dut.code_valid) begin
      if (codes_seen == 0) first_code = cycle;
      codes_seen++;
    end
    if (sum_read) read_cycle = cycle;
    if (sum_valid) begin
      if (beats == 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (beats < 16) begin
        if (sum_hyp != 4'(beats)) beat_errors++;
        beat_value[beats] = sum_value;
      end
      beats++;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("FAIL watchdog at cycle %0d", cycle);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // stimulus
  initial begin
    int           file;
    int           walks;
    int           words;
    int           address;
    int           port;
    logic [127:0] data;
    logic [23:0]  expected [16];
    string        path;
    string        header;
    int           wait_limit;
    int           latency;
    int           drain;
    bit           sums_ok;

    rst_n       = 1'b0;
    est_valid   = 1'b0;
    est_addr    = '0;
    est_port    = '0;
    est_data    = '0;
    walk_start  = 1'b0;
    sum_read    = 1'b0;
    cfg_samples = '0;
    cfg_ports   = 3'd4;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/part/part_cases.txt";
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $display("BENCH FAIL");
      $finish;
    end
    void'($fgets(header, file));
    void'($fscanf(file, "%d", walks));
    $display("GRAM_MULTS %0d, CYCLES %0d, %0d walks from %s", GRAM_MULTS, CYCLES, walks, path);
    $display("  samples ports  start-to-done  first-strobe  solver  drain");

    for (int w = 0; w < walks; w++) begin
      void'($fscanf(file, "%d %d %d", walk_samples, walk_ports, words));
      cfg_samples = 8'(walk_samples);
      cfg_ports   = 3'(walk_ports);

      // writes, with an idle cycle now and then
      for (int n = 0; n < words; n++) begin
        void'($fscanf(file, "%d %d %h", address, port, data));
        shadow[port][address] = data;
        if (n % 97 == 13) begin
          @(negedge clk);
          est_valid = 1'b0;
        end
        @(negedge clk);
        est_valid = 1'b1;
        est_addr  = 8'(address);
        est_port  = 2'(port);
        est_data  = data;
      end
      for (int h = 0; h < 16; h++) void'($fscanf(file, "%h", expected[h]));

      // walk right behind the last write
      strobes        = 0;
      codes_seen     = 0;
      done_pulses    = 0;
      spacing_errors = 0;
      gram_errors    = 0;
      beats          = 0;
      beat_errors    = 0;
      @(negedge clk);
      est_valid  = 1'b0;
      walk_start = 1'b1;
      @(negedge clk);
      walk_start = 1'b0;
      wait_limit = walk_samples * CYCLES + 2000;
      for (int c = 0; c < wait_limit && done_pulses == 0; c++) @(negedge clk);
      repeat (20) @(negedge clk);

      latency = done_cycle - start_cycle;
      drain   = latency - walk_samples * CYCLES;
      $display("  %7d %5d  %13d  %12d  %6d  %5d", walk_samples, walk_ports, latency,
               (walk_samples > 0) ? first_strobe - start_cycle : 0,
               (walk_samples > 0) ? first_code - first_strobe : 0, drain);
      check(done_pulses == 1, $sformatf("walk %0d: %0d walk_done pulses", w, done_pulses));
      check(strobes == walk_samples && codes_seen == walk_samples,
            $sformatf("walk %0d: %0d solver strobes and %0d results for %0d samples", w, strobes, codes_seen, walk_samples));
      check(spacing_errors == 0, $sformatf("walk %0d: %0d strobes not %0d cycles apart", w, spacing_errors, CYCLES));
      check(walk_samples == 0 ? latency <= 4 : drain <= DRAIN_LIMIT,
            $sformatf("walk %0d: start to done %0d cycles, drain %0d", w, latency, drain));

      // readout
      @(negedge clk);
      sum_read = 1'b1;
      @(negedge clk);
      sum_read = 1'b0;
      repeat (24) @(negedge clk);
      check(beats == 16 && beat_errors == 0 && last_beat_cycle - first_beat_cycle == 15,
            $sformatf("walk %0d: %0d sum beats over %0d cycles, %0d out of order", w, beats,
                      last_beat_cycle - first_beat_cycle + 1, beat_errors));
      check(first_beat_cycle - read_cycle == 3,
            $sformatf("walk %0d: first sum beat %0d cycles after sum_read", w, first_beat_cycle - read_cycle));
      sums_ok = 1'b1;
      for (int h = 0; h < 16; h++) begin
        if (beat_value[h] !== expected[h]) begin
          sums_ok = 1'b0;
          $display("  walk %0d hypothesis %0d: sum %06x, model %06x", w, h, beat_value[h], expected[h]);
        end
      end
      check(sums_ok, $sformatf("walk %0d: sums against the model (%0d samples, %0d ports)", w, walk_samples, walk_ports));
      repeat (10) @(negedge clk);
    end
    $fclose(file);

    // Saturation: legal walks stay far below 2^24, so the hypothesis values are forced to their
    // largest codes until every sum must have reached the cap, and a walk of no samples clears it.
    for (int index = 0; index < 8; index++) begin
      @(negedge clk);
      force dut.even_valid = 1'b1;
      force dut.odd_valid  = 1'b1;
      force dut.even_index = 3'(index);
      force dut.odd_index  = 3'(index);
      force dut.even_value = 13'h1fff;
      force dut.odd_value  = 14'h3fff;
      repeat (2100) @(negedge clk);
    end
    release dut.even_valid;
    release dut.odd_valid;
    release dut.even_index;
    release dut.odd_index;
    release dut.even_value;
    release dut.odd_value;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        cfg_samples = '0;
        walk_start  = 1'b1;
        @(negedge clk);
        walk_start = 1'b0;
        repeat (10) @(negedge clk);
      end
      beats = 0;
      @(negedge clk);
      sum_read = 1'b1;
      @(negedge clk);
      sum_read = 1'b0;
      repeat (24) @(negedge clk);
      sums_ok = (beats == 16);
      for (int h = 0; h < 16; h++) begin
        if (beat_value[h] !== ((round == 0) ? 24'hffffff : 24'h0)) sums_ok = 1'b0;
      end
      check(sums_ok, (round == 0) ? "sums saturate at 2^24-1" : "walk_start clears the saturated sums");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
