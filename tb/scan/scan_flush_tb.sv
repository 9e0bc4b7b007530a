// Scan flush bench: applies one stimulus word a cycle to every scan input and records the outputs
`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int CHAINS = 4;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift clock of 10 ns on every clock port
  always #5 clock = ~clock;

  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Outputs are read and inputs changed on the falling edge, half a period from the shift edge,
  // so response line k holds what the chains show after stimulus words 0 to k-1 went in.
  initial begin
    string             stimulus_file;
    string             response_file;
    int                stimulus;
    int                response;
    int                cycles = 0;
    logic [CHAINS-1:0] word;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "usage: +stimulus=FILE +response=FILE");
    end
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_file, response_file);
    end

    while ($fscanf(stimulus, "%h\n", word) == 1) begin
      @(negedge clock);
      $fwrite(response, "%h\n", scan_out);
      scan_in = word;
      cycles++;
    end

    $fwrite(response, "end %0d %0d\n", CHAINS, cycles);
    $fclose(response);
    $finish;
  end

endmodule
