// Unit bench of rae_solver against the codes of model/rae_solver_model.py.
//
// Samples come from tests/cases/solver/vectors.txt (written by model/gen_solver_cases.py). Within a walk
// in_valid pulses exactly CYCLES cycles apart, and every walk starts after the gap given in the file.
// The inputs carry random data outside the in_valid cycle. Every out_valid is checked against the next
// expected sample, and at the end every sample must have come out.
module rae_solver_tb;

  parameter int CYCLES = 13;
  parameter string VECTORS = "tests/cases/solver/vectors.txt";
  localparam int MAX_SAMPLES = 1024;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [99:0]  full_diag;
  logic [155:0] full_re;
  logic [155:0] full_im;
  logic [143:0] pair_g00;
  logic [143:0] pair_g11;
  logic [149:0] pair_re;
  logic [149:0] pair_im;
  logic         out_valid;
  logic [223:0] out_code;

  logic         v_first [MAX_SAMPLES];
  int           v_gap [MAX_SAMPLES];
  logic [99:0]  v_diag [MAX_SAMPLES];
  logic [155:0] v_re [MAX_SAMPLES];
  logic [155:0] v_im [MAX_SAMPLES];
  logic [143:0] v_g00 [MAX_SAMPLES];
  logic [143:0] v_g11 [MAX_SAMPLES];
  logic [149:0] v_pre [MAX_SAMPLES];
  logic [149:0] v_pim [MAX_SAMPLES];
  logic [223:0] v_code [MAX_SAMPLES];

  int samples;
  int received;
  int passed;
  int failed;
  int cycle;
  int first_in;
  int first_out;
  logic out_valid_d;

  rae_solver #(.CYCLES(CYCLES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .full_diag (full_diag),
    .full_re   (full_re),
    .full_im   (full_im),
    .pair_g00  (pair_g00),
    .pair_g11  (pair_g11),
    .pair_re   (pair_re),
    .pair_im   (pair_im),
    .out_valid (out_valid),
    .out_code  (out_code)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic load_vectors();
    int fd;
    int count;
    fd = $fopen(VECTORS, "r");
    if (fd == 0) begin
      $display("cannot open %s", VECTORS);
      $display("BENCH FAIL");
      $finish;
    end
    samples = 0;
    while (!$feof(fd) && samples < MAX_SAMPLES) begin
      count = $fscanf(fd, "%d %d %h %h %h %h %h %h %h %h\n", v_first[samples], v_gap[samples],
                      v_diag[samples], v_re[samples], v_im[samples], v_g00[samples], v_g11[samples],
                      v_pre[samples], v_pim[samples], v_code[samples]);
      if (count == 10) begin
        samples++;
      end
    end
    $fclose(fd);
  endtask

  task automatic drive_noise();
    full_diag <= {$urandom, $urandom, $urandom, $urandom};
    full_re   <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    full_im   <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    pair_g00  <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    pair_g11  <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    pair_re   <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    pair_im   <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // stimulus
  initial begin
    cycle = 0;
    first_in = -1;
    rst_n = 1'b0;
    in_valid = 1'b0;
    drive_noise();
    load_vectors();
    $display("CYCLES = %0d, %0d samples from %s", CYCLES, samples, VECTORS);
    repeat (8) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    for (int i = 0; i < samples; i++) begin
      if (v_first[i]) begin
        repeat (v_gap[i] - 1) begin
          @(posedge clk);
          #1;
          drive_noise();
        end
      end else begin
        repeat (CYCLES - 2) begin
          @(posedge clk);
          #1;
          drive_noise();
        end
      end
      @(posedge clk);
      #1;
      in_valid  <= 1'b1;
      full_diag <= v_diag[i];
      full_re   <= v_re[i];
      full_im   <= v_im[i];
      pair_g00  <= v_g00[i];
      pair_g11  <= v_g11[i];
      pair_re   <= v_pre[i];
      pair_im   <= v_pim[i];
      @(posedge clk);
      #1;
      in_valid <= 1'b0;
      drive_noise();
    end
    repeat (300) @(posedge clk);
    if (received != samples) begin
      $display("%0d of %0d samples came out", received, samples);
      failed += samples - received;
    end
    $display("latency from in_valid to out_valid: %0d cycles", first_out - first_in);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == samples) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // checker
  initial begin
    received = 0;
    passed = 0;
    failed = 0;
    first_out = -1;
  end

  always @(posedge clk) begin
    out_valid_d <= out_valid;
    if (in_valid && first_in < 0) begin
      first_in = cycle;
    end
    if (rst_n && out_valid) begin
      if (out_valid_d) begin
        $display("cycle %0d: out_valid high for two cycles", cycle);
        failed++;
      end
      if (first_out < 0) begin
        first_out = cycle;
      end
      if (received >= samples) begin
        $display("cycle %0d: unexpected out_valid", cycle);
        failed++;
      end else if (out_code === v_code[received]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("sample %0d: got %h", received, out_code);
          $display("sample %0d: exp %h", received, v_code[received]);
        end
      end
      received++;
    end
  end

endmodule
