// Estimate fan-out against its copy with tap 2 loading in every cycle, from the first reset edge
module fanout_tap_load_miter (
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [2:0]   word_part,
  input  logic [7:0]   word_addr,
  input  logic [1:0]   word_port,
  input  logic [127:0] word_data,
  input  logic         walk_start,
  input  logic [1:0]   cfg_carriers,
  input  logic [2:0]   cfg_ports
);

  // clock from the solver's time step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) clk <= !clk;

  // The inputs come from clk flops in rae_top, so they change only just after a rising edge.
  always_ff @(posedge step) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(scan_en));
      assume ($stable(word_valid));
      assume ($stable(word_part));
      assume ($stable(word_addr));
      assume ($stable(word_port));
      assume ($stable(word_data));
      assume ($stable(walk_start));
      assume ($stable(cfg_carriers));
      assume ($stable(cfg_ports));
    end
  end

  logic [3:0]         valid_north [2];
  logic [3:0]         valid_south [2];
  logic [3:0][7:0]    addr [2];
  logic [3:0][1:0]    port [2];
  logic [3:0][127:0]  data [2];
  logic [3:0]         walk [2];
  logic [3:0][7:0]    samples_north [2];
  logic [3:0][7:0]    samples_south [2];
  logic [3:0][2:0]    ports [2];

  rae_est_fanout u_gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_part         (word_part),
    .word_addr         (word_addr),
    .word_port         (word_port),
    .word_data         (word_data),
    .walk_start        (walk_start),
    .cfg_carriers      (cfg_carriers),
    .cfg_ports         (cfg_ports),
    .tap_valid_north   (valid_north[0]),
    .tap_valid_south   (valid_south[0]),
    .tap_addr          (addr[0]),
    .tap_port          (port[0]),
    .tap_data          (data[0]),
    .tap_walk_start    (walk[0]),
    .tap_samples_north (samples_north[0]),
    .tap_samples_south (samples_south[0]),
    .tap_ports         (ports[0])
  );

  rae_est_fanout_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_part         (word_part),
    .word_addr         (word_addr),
    .word_port         (word_port),
    .word_data         (word_data),
    .walk_start        (walk_start),
    .cfg_carriers      (cfg_carriers),
    .cfg_ports         (cfg_ports),
    .tap_valid_north   (valid_north[1]),
    .tap_valid_south   (valid_south[1]),
    .tap_addr          (addr[1]),
    .tap_port          (port[1]),
    .tap_data          (data[1]),
    .tap_walk_start    (walk[1]),
    .tap_samples_north (samples_north[1]),
    .tap_samples_south (samples_south[1]),
    .tap_ports         (ports[1])
  );

  // Both copies power up in any state, so nothing is compared before the first edge that takes rst_n.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // A partition takes a tap's word only with its valid bit, so the word is compared only then.
  always_comb begin
    if (reset_seen) begin
      assert (valid_north[0] == valid_north[1]);
      assert (valid_south[0] == valid_south[1]);
      assert (walk[0] == walk[1]);
      assert (samples_north[0] == samples_north[1]);
      assert (samples_south[0] == samples_south[1]);
      assert (ports[0] == ports[1]);
      for (int column = 0; column < 4; column++) begin
        if (valid_north[0][column] || valid_south[0][column]) begin
          assert (addr[0][column] == addr[1][column]);
          assert (port[0][column] == port[1][column]);
          assert (data[0][column] == data[1][column]);
        end
      end
    end
  end

endmodule
