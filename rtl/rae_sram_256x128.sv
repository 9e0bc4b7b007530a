// Wrapper of the 256 x 128 kit SRAM with a held read word.
//
// A read (ce) and a write (we) are separate requests here, and the macro is enabled for either.
// The macro also reads on a write cycle and leaves rd_out undefined after an idle cycle, so the
// word of the last read is kept in a gated register that loads in the cycle after the read. rdata
// is therefore valid from the second cycle after a read and holds until the next one.
module rae_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         read_pending;
  logic [127:0] read_word;
  logic         hold_clk;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce | we),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (read_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) read_pending <= 1'b0;
    else        read_pending <= ce;
  end

  rae_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (read_pending | ~rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) rdata <= '0;
    else        rdata <= read_word;
  end

  // request check, from the first cycle after the partition has been in reset: before that, rst_n
  // and the requests hold whatever their flops powered up with
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(ce && we)) else $error("rae_sram_256x128: read and write in one cycle");
    end
  end

endmodule
