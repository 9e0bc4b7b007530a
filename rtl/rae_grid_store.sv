// Estimate store of the partition: one SRAM per port, written from the estimate pins and read by the walk.
module rae_grid_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         est_valid,
  input  logic [7:0]   est_addr,
  input  logic [1:0]   est_port,
  input  logic [127:0] est_data,
  input  logic [2:0]   cfg_ports,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [3:0]   port_enable,
  output logic [511:0] sample
);

  logic [7:0] address;

  // Ports at or above cfg_ports are not read. Their stale words stay in the SRAM wrappers, and the
  // Gram unit zeroes every product that involves them.
  always_comb begin
    for (int p = 0; p < 4; p++) port_enable[p] = (cfg_ports > 3'(p));
  end

  assign address = est_valid ? est_addr : read_address;

  for (genvar p = 0; p < 4; p++) begin : g_port
    rae_sram_256x128 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (read_enable & port_enable[p]),
      .we      (est_valid & (est_port == 2'(p))),
      .addr    (address),
      .wdata   (est_data),
      .rdata   (sample[128*p +: 128])
    );
  end

  // The four SRAMs have one address, so a write must never meet a walk read on any port. The
  // check starts once the partition has been in reset: before that, rst_n and the walk state hold
  // whatever their flops powered up with.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(est_valid && read_enable)) else $error("rae_grid_store: write during a walk read");
    end
  end

endmodule
