// MI map: layer codes to mutual information, summed into the 16 hypothesis values of a sample.
//
// The 28 codes of a sample are held while four table lookups a cycle step through them in nine
// steps. In step k < 7 the lookups read layers 3k, 3k+1 and 3k+2, which give even hypothesis 2k
// (one layer) and odd hypothesis 2k+1 (two layers). Step 7 reads layers 21 to 23 for hypothesis
// 14, and step 8 reads layers 24 to 27 for hypothesis 15. Each step leaves at most one even and
// one odd value, so the accumulators need one adder for each parity.
module rae_mi_map (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           code_valid,
  input  logic [28*8-1:0] codes,
  output logic           even_valid,
  output logic [2:0]     even_index,
  output logic [12:0]    even_value,
  output logic           odd_valid,
  output logic [2:0]     odd_index,
  output logic [13:0]    odd_value,
  output logic           sample_done
);

  logic [28*8-1:0]  code_hold;
  logic             code_clk;
  logic             data_clk;
  logic             busy;
  logic [3:0]       step;
  logic             lookup_valid;
  logic [3:0]       lookup_step;
  logic [7:0]       lookup_code [4];
  logic [3:0][11:0] mi_value;
  logic [3:0][11:0] mi_hold;
  logic [12:0]      middle_pair;

  // code register
  rae_clock_gate u_code_gate (
    .clk     (clk),
    .en      (code_valid),
    .scan_en (scan_en),
    .gclk    (code_clk)
  );

  always_ff @(posedge code_clk) code_hold <= codes;

  // step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (code_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 4'd8);
      step <= (step == 4'd8) ? 4'd0 : step + 4'd1;
    end
  end

  // table lookups
  always_comb begin
    for (int r = 0; r < 3; r++) lookup_code[r] = code_hold[8 * (3 * step + r) +: 8];
    lookup_code[3] = code_hold[8 * 27 +: 8];
  end

  for (genvar r = 0; r < 4; r++) begin : g_rom
    rae_mi_rom u_rom (
      .code  (lookup_code[r]),
      .value (mi_value[r])
    );
  end

  // Data registers load only while a sample is in flight and have no reset. The valid flags and
  // indices below stay ungated and reset.
  rae_clock_gate u_data_gate (
    .clk     (clk),
    .en      (busy | lookup_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) mi_hold <= mi_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_step  <= '0;
    end else begin
      lookup_valid <= busy;
      lookup_step  <= step;
    end
  end

  // hypothesis values
  assign middle_pair = {1'b0, mi_hold[1]} + {1'b0, mi_hold[2]};

  always_ff @(posedge data_clk) begin
    even_value <= {1'b0, mi_hold[0]} + ((lookup_step == 4'd7) ? middle_pair : 13'd0);
    odd_value  <= {1'b0, middle_pair} +
                  ((lookup_step == 4'd8) ? {2'b0, mi_hold[0]} + {2'b0, mi_hold[3]} : 14'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid  <= 1'b0;
      odd_valid   <= 1'b0;
      even_index  <= '0;
      odd_index   <= '0;
      sample_done <= 1'b0;
    end else begin
      even_valid  <= lookup_valid && (lookup_step != 4'd8);
      odd_valid   <= lookup_valid && (lookup_step != 4'd7);
      even_index  <= lookup_step[2:0];
      odd_index   <= (lookup_step == 4'd8) ? 3'd7 : lookup_step[2:0];
      sample_done <= lookup_valid && (lookup_step == 4'd8);
    end
  end

endmodule
