// Report buffer: 17 beats captured at the decision and sent on the valid/ready link
//
// The per-hypothesis fields are shifted into a staging register as the throughputs stream past.
// At the decision the staging register and the header are copied into the send buffer, unless the
// previous report is still going out, in which case the new one is dropped and counted. The send
// buffer shifts one slot towards the output register on every accepted beat, so rpt_data always
// comes straight from a flop.
module rae_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_eligible,
  input  logic [26:0] in_total,
  input  logic [31:0] in_tput,

  input  logic        capture,
  input  logic [15:0] grid_count,
  input  logic [3:0]  winner,
  input  logic [3:0]  decided,
  input  logic [3:0]  branch_en,
  input  logic [2:0]  rank_cap,
  input  logic [3:0]  hyst_count,
  input  logic [2:0]  cfg_ports,
  input  logic [1:0]  cfg_carriers,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  input  logic        rpt_ready,
  output logic        drop
);

  // Staging, filled in hypothesis order
  // No reset: all 16 entries are shifted in before the decision that captures them.
  logic [15:0][59:0] staging;
  logic              staging_clk;

  rae_clock_gate u_staging_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) staging <= {in_eligible, in_total, in_tput, staging[15:1]};

  // Send control
  logic       busy;
  logic [4:0] beat;
  logic       accept;
  logic       load;

  assign accept = rpt_valid & rpt_ready;
  assign load = capture & ~busy;
  assign rpt_valid = busy;
  assign rpt_last = beat == 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat <= '0;
      drop <= 1'b0;
    end else begin
      drop <= capture & busy;
      if (load) begin
        busy <= 1'b1;
        beat <= '0;
      end else if (accept) begin
        if (rpt_last) begin
          busy <= 1'b0;
        end
        beat <= beat + 5'd1;
      end
    end
  end

  // Send buffer
  // rpt_data resets because it drives the port, so the gate keeps its reset term. The slots have
  // no reset: they are loaded whole before the first beat is accepted.
  logic [15:0][59:0] slots;
  logic              send_clk;

  rae_clock_gate u_send_gate (
    .clk     (clk),
    .en      (load | accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (!rst_n) begin
      rpt_data <= '0;
    end else if (load) begin
      rpt_data <= {grid_count, winner, decided, branch_en, 1'b0, rank_cap,
                   hyst_count, 1'b0, cfg_ports, 2'd0, cfg_carriers, 20'd0};
    end else begin
      rpt_data <= {beat[3:0], slots[0]};
    end
  end

  always_ff @(posedge send_clk) begin
    if (load) slots <= staging;
    else      slots <= {60'd0, slots[15:1]};
  end

endmodule
