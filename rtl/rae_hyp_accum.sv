// Hypothesis accumulators with saturating single-cycle adds and the readout of the 16 sums.
module rae_hyp_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        even_valid,
  input  logic [2:0]  even_index,
  input  logic [12:0] even_value,
  input  logic        odd_valid,
  input  logic [2:0]  odd_index,
  input  logic [13:0] odd_value,
  input  logic        sum_read,
  output logic        readout_valid,
  output logic [3:0]  readout_hyp,
  output logic [23:0] readout_value
);

  logic [23:0] total [16];
  logic        readout_active;
  logic [3:0]  beat;
  logic [2:0]  even_select;
  logic [2:0]  odd_select;
  logic [23:0] even_read;
  logic [23:0] odd_read;
  logic [24:0] even_sum;
  logic [24:0] odd_sum;
  logic [23:0] even_next;
  logic [23:0] odd_next;

  // readout sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      beat           <= '0;
    end else if (sum_read) begin
      readout_active <= 1'b1;
      beat           <= '0;
    end else if (readout_active) begin
      readout_active <= (beat != 4'd15);
      beat           <= beat + 4'd1;
    end
  end

  // The readout borrows the read ports of the two adders, which are idle after walk_done.
  assign even_select = readout_active ? beat[3:1] : even_index;
  assign odd_select  = readout_active ? beat[3:1] : odd_index;

  // saturating adds, one for each parity
  assign even_read = total[2 * even_select];
  assign odd_read  = total[2 * odd_select + 1];
  assign even_sum  = {1'b0, even_read} + 25'(even_value);
  assign odd_sum   = {1'b0, odd_read} + 25'(odd_value);
  assign even_next = even_sum[23:0] | {24{even_sum[24]}};
  assign odd_next  = odd_sum[23:0] | {24{odd_sum[24]}};

  for (genvar h = 0; h < 16; h++) begin : g_total
    logic        write;
    logic        total_clk;
    logic [23:0] value;

    if (h % 2 == 0) begin : g_even
      assign write = even_valid && (even_index == 3'(h / 2));
    end else begin : g_odd
      assign write = odd_valid && (odd_index == 3'(h / 2));
    end

    rae_clock_gate u_gate (
      .clk     (clk),
      .en      (write | clear | ~rst_n),
      .scan_en (scan_en),
      .gclk    (total_clk)
    );

    always_ff @(posedge total_clk) begin
      if (!rst_n || clear) value <= '0;
      else                 value <= (h % 2 == 0) ? even_next : odd_next;
    end

    assign total[h] = value;
  end

  assign readout_valid = readout_active;
  assign readout_hyp   = beat;
  assign readout_value = beat[0] ? odd_read : even_read;

endmodule
