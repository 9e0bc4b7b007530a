// Simulation model of the kit SRAM fakeram_256x128 with plain writes.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // The kit model corrupts the whole array on an unknown write enable or address; so do we.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 256; j++) mem[j] <= 'x;
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x128", we_in, addr_in);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
