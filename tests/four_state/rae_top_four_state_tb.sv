// Four-state reset bench of rae_top for Icarus: no control output or APB read may be X after a reset
`timescale 1ns / 1ps

module rae_top_four_state_tb;

  // APB map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_DECISION = 12'h004;
  localparam logic [11:0] ADDR_GRID_COUNT = 12'h008;
  localparam logic [11:0] ADDR_REJECT_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_CFG_GRID = 12'h020;
  localparam logic [11:0] ADDR_CFG_SCALE = 12'h024;
  localparam logic [11:0] ADDR_CFG_MARGIN = 12'h028;
  localparam logic [11:0] ADDR_CFG_HYST = 12'h02C;
  localparam logic [11:0] ADDR_COMMIT = 12'h030;
  localparam logic [11:0] ADDR_ACT_GRID = 12'h040;
  localparam logic [11:0] ADDR_ACT_SCALE = 12'h044;
  localparam logic [11:0] ADDR_ACT_MARGIN = 12'h048;
  localparam logic [11:0] ADDR_ACT_HYST = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h5241_0001;
  localparam logic [31:0] RESET_DECISION = 32'h0000_4FFF;
  localparam logic [31:0] RESET_GRID = 32'h0000_0043;
  localparam logic [31:0] RESET_SCALE = 32'h0000_0100;
  localparam logic [31:0] RESET_MARGIN = 32'h0000_0000;
  localparam logic [31:0] RESET_HYST = 32'h0000_0002;

  // Three carriers at one port: every partition walks, and the SRAMs of ports 1 to 3 are never
  // written, so the port masking must keep their X out of the Gram sums.
  localparam int SAMPLES_PER_CARRIER = 546;
  localparam int SMALL_CARRIERS = 3;
  localparam int SMALL_PORTS = 1;
  localparam logic [31:0] SMALL_GRID = 32'h0000_0013;
  localparam int PARTIAL_WORDS = 128;

  localparam int RST_N_CYCLES = 8;
  localparam int PRESETN_CYCLES = 4;
  localparam int RESET_TAKEN = 3;
  localparam int STATUS_CYCLES = 24;
  localparam int IDLE_CYCLES = 300;
  localparam int WORD_TIMEOUT = 200;
  localparam int DECISION_TIMEOUT = 4000;
  localparam int BEATS = 17;
  localparam int MAX_FAILURES = 10;

  // Clocks. pclk is 0.07% slow, so its phase against clk moves through the run.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0035 pclk = ~pclk;
  end

  // Design
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         est_valid = 1'b0;
  logic [127:0] est_data = '0;
  logic [15:0]  est_side = '0;
  logic         rpt_ready = 1'b1;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  wire          est_ready;
  wire          rpt_valid;
  wire  [63:0]  rpt_data;
  wire          rpt_last;
  wire          rf_valid;
  wire  [3:0]   rf_branch_en;
  wire  [2:0]   rf_rank_cap;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [35:0]  scan_out;

  rae_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_side     (est_side),
    .est_ready    (est_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last),
    .rpt_ready    (rpt_ready),
    .rf_valid     (rf_valid),
    .rf_branch_en (rf_branch_en),
    .rf_rank_cap  (rf_rank_cap),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Verdict
  string phase = "power-up";
  longint clk_cycles = 0;
  longint pclk_cycles = 0;
  int failures = 0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int apb_reads = 0;
  int decisions = 0;
  int reports = 0;

  task automatic finish_run();
    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d clk and %0d pclk samples known, %0d APB reads, %0d grids decided",
               clk_samples, pclk_samples, apb_reads, decisions);
      $finish;
    end
    $fatal(1, "FOUR-STATE FAIL: %0d failures", failures);
  endtask

  task automatic fail(input string message);
    failures++;
    $display("FOUR-STATE FAIL [%s] at %0t, clk cycle %0d, pclk cycle %0d: %s", phase, $realtime,
             clk_cycles, pclk_cycles, message);
    if (failures >= MAX_FAILURES) begin
      finish_run();
    end
  endtask

  // Icarus 13 gives a wrong $isunknown for some expressions wider than 64 bits, so we reduce the
  // value to one bit ourselves. An X or Z anywhere makes the parity X.
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check_known(input string name, input logic [127:0] value);
    if (unknown(value)) begin
      fail($sformatf("%s is unknown (%h)", name, value));
    end
  endtask

  // Reset edges: rising edges seen with the pin low, as the design sees them
  int rst_edges = 0;
  int presetn_edges = 0;
  bit clk_judged = 1'b0;
  bit pclk_judged = 1'b0;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    rst_edges <= (rst_n === 1'b0) ? rst_edges + 1 : 0;
  end

  always @(posedge pclk) begin
    pclk_cycles <= pclk_cycles + 1;
    presetn_edges <= (presetn === 1'b0) ? presetn_edges + 1 : 0;
  end

  // The block takes a reset at the third edge after the pin falls, and from then on its outputs
  // must be known, at power-up as well.
  always @(negedge clk) begin
    if (rst_edges >= RESET_TAKEN) begin
      clk_judged = 1'b1;
      if (est_ready !== 1'b0 || rpt_valid !== 1'b0 || rf_valid !== 1'b0) begin
        fail($sformatf("rst_n low for %0d edges: est_ready %b, rpt_valid %b, rf_valid %b", rst_edges,
                       est_ready, rpt_valid, rf_valid));
      end
      if (rf_branch_en !== 4'b1111 || rf_rank_cap !== 3'd4) begin
        fail($sformatf("rst_n low for %0d edges: RF command %b rank %0d, expected 1111 rank 4",
                       rst_edges, rf_branch_en, rf_rank_cap));
      end
    end
    if (clk_judged) begin
      clk_samples++;
      check_known("est_ready", est_ready);
      check_known("rpt_valid", rpt_valid);
      check_known("rpt_last", rpt_last);
      check_known("rpt_data", rpt_data);
      check_known("rf_valid", rf_valid);
      check_known("rf_branch_en", rf_branch_en);
      check_known("rf_rank_cap", rf_rank_cap);
      check_known("scan_out", scan_out);
    end
  end

  always @(negedge pclk) begin
    if (presetn_edges >= RESET_TAKEN) begin
      pclk_judged = 1'b1;
      if (pready !== 1'b0) begin
        fail($sformatf("presetn low for %0d edges: pready is %b", presetn_edges, pready));
      end
    end
    if (pclk_judged) begin
      pclk_samples++;
      check_known("pready", pready);
      check_known("pslverr", pslverr);
      check_known("prdata", prdata);
    end
  end

  // RF command and report monitor
  int beat = 0;
  int grids_since_rst_n = 0;
  logic [3:0] rf_branch_seen = 4'b1111;
  logic [2:0] rf_rank_seen = 3'd4;
  logic [63:0] header = '0;
  int report_ports = 0;
  int report_carriers = 0;

  function automatic int hyp_rank(input int hyp);
    return (hyp < 12) ? 1 + hyp % 2 : hyp - 11;
  endfunction

  always @(negedge clk) begin
    if (rst_edges >= RESET_TAKEN) begin
      beat = 0;
    end
    if (clk_judged && rf_valid === 1'b1) begin
      decisions++;
      rf_branch_seen = rf_branch_en;
      rf_rank_seen = rf_rank_cap;
    end
    if (clk_judged && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (rpt_last !== (beat == BEATS - 1)) begin
        fail($sformatf("report beat %0d has rpt_last %b", beat, rpt_last));
      end
      if (beat == 0) begin
        header = rpt_data;
        if (rpt_data[63:48] !== 16'(grids_since_rst_n) || rpt_data[26:24] !== 3'(report_ports)
            || rpt_data[21:20] !== 2'(report_carriers)) begin
          fail($sformatf("report header %h: expected grid %0d, %0d ports, %0d carriers", rpt_data,
                         grids_since_rst_n, report_ports, report_carriers));
        end
        if (rpt_data[39:36] !== rf_branch_seen || rpt_data[34:32] !== rf_rank_seen) begin
          fail($sformatf("report header %h: decision differs from RF command %b rank %0d", rpt_data,
                         rf_branch_seen, rf_rank_seen));
        end
        if (rpt_data[35] !== 1'b0 || rpt_data[27] !== 1'b0 || rpt_data[23:22] !== 2'b0
            || rpt_data[19:0] !== 20'b0) begin
          fail($sformatf("report header %h: reserved bits set", rpt_data));
        end
      end else begin
        if (rpt_data[63:60] !== 4'(beat - 1)) begin
          fail($sformatf("report beat %0d is %h, expected hypothesis %0d", beat, rpt_data, beat - 1));
        end
        if (rpt_data[59] !== (hyp_rank(beat - 1) <= report_ports)) begin
          fail($sformatf("report beat %0d is %h: wrong eligibility at %0d ports", beat, rpt_data,
                         report_ports));
        end
        if (rpt_data[59] === 1'b0 && rpt_data[58:0] !== 59'd0) begin
          fail($sformatf("report beat %0d is %h: ineligible but not zero", beat, rpt_data));
        end
      end
      beat = (beat == BEATS - 1) ? 0 : beat + 1;
      if (beat == 0) begin
        reports++;
      end
    end
  end

  // APB master. An access is set up after a rising pclk edge and completes at the first edge
  // that sees pready high.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 20) begin
        fail($sformatf("pready %b for 20 cycles of an access to %h", pready, address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_read(input string name, input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, '0, value, error);
    apb_reads++;
    if (unknown(value) || error !== 1'b0) begin
      fail($sformatf("read of %s: prdata %h, pslverr %b", name, value, error));
    end
  endtask

  task automatic apb_expect(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(name, address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  task automatic apb_write(input string name, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    apb_access(1'b1, address, data, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %s: pslverr %b", data, name, error));
    end
  endtask

  task automatic expect_status(input logic [31:0] decision, input int grids);
    apb_expect("DECISION", ADDR_DECISION, decision);
    apb_expect("GRID_COUNT", ADDR_GRID_COUNT, grids);
    apb_expect("REJECT_COUNT", ADDR_REJECT_COUNT, 0);
    apb_expect("DROP_COUNT", ADDR_DROP_COUNT, 0);
  endtask

  // Right after a reset the status may still be the copy from before it, so it need only be known
  task automatic read_status(output logic [31:0] decision);
    logic [31:0] value;
    apb_read("DECISION", ADDR_DECISION, decision);
    apb_read("GRID_COUNT", ADDR_GRID_COUNT, value);
    apb_read("REJECT_COUNT", ADDR_REJECT_COUNT, value);
    apb_read("DROP_COUNT", ADDR_DROP_COUNT, value);
  endtask

  task automatic expect_config(input logic [31:0] grid);
    apb_expect("CFG_GRID", ADDR_CFG_GRID, grid);
    apb_expect("CFG_SCALE", ADDR_CFG_SCALE, RESET_SCALE);
    apb_expect("CFG_MARGIN", ADDR_CFG_MARGIN, RESET_MARGIN);
    apb_expect("CFG_HYST", ADDR_CFG_HYST, RESET_HYST);
    apb_expect("ACT_GRID", ADDR_ACT_GRID, grid);
    apb_expect("ACT_SCALE", ADDR_ACT_SCALE, RESET_SCALE);
    apb_expect("ACT_MARGIN", ADDR_ACT_MARGIN, RESET_MARGIN);
    apb_expect("ACT_HYST", ADDR_ACT_HYST, RESET_HYST);
  endtask

  // DECISION as the last report header gives it
  function automatic logic [31:0] header_decision();
    return {12'd0, header[31:28], 1'b0, header[34:32], header[39:36], header[47:44], header[43:40]};
  endfunction

  // Estimates: 12-bit values from a xorshift on the word's place, well above the noise of 256 LSB
  function automatic logic [127:0] estimate(input int sample, input int port);
    logic [31:0] state;
    logic [127:0] word;
    state = 32'h9E37_79B9 ^ (sample * 4 + port + 1) * 32'h0101_0101;
    for (int half = 0; half < 8; half++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      word[16 * half +: 16] = {{4{state[11]}}, state[11:0]};
    end
    return word;
  endfunction

  // Estimate link. A word is offered after a rising edge and moves at the first edge that sees
  // est_ready high.
  task automatic send_word(input int sample, input int port, input bit last);
    int waited;
    logic ready;
    est_valid <= 1'b1;
    est_data <= estimate(sample, port);
    est_side <= {last, 2'(sample / SAMPLES_PER_CARRIER), 2'(port), 11'(sample)};
    waited = 0;
    forever begin
      @(negedge clk);
      ready = est_ready;
      @(posedge clk);
      if (ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > WORD_TIMEOUT) begin
        fail($sformatf("sample %0d port %0d not accepted in %0d cycles", sample, port, WORD_TIMEOUT));
        break;
      end
    end
  endtask

  // The first words of a grid, or all of it, in the order of the grid
  task automatic send_grid(input int carriers, input int ports, input int words);
    int sent;
    report_ports = ports;
    report_carriers = carriers;
    sent = 0;
    $display("[%0t] %s: %0d words of a grid of %0d carriers and %0d ports", $realtime, phase, words,
             carriers, ports);
    @(posedge clk);
    for (int sample = 0; sample < SAMPLES_PER_CARRIER * carriers && sent < words; sample++) begin
      for (int port = 0; port < ports && sent < words; port++) begin
        send_word(sample, port, sample == SAMPLES_PER_CARRIER * carriers - 1 && port == ports - 1);
        sent++;
      end
    end
    est_valid <= 1'b0;
  endtask

  task automatic wait_decision();
    int decided;
    int waited;
    grids_since_rst_n++;
    decided = decisions;
    waited = 0;
    while ((decisions == decided || beat != 0 || reports < decisions) && waited < DECISION_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DECISION_TIMEOUT) begin
      fail($sformatf("no RF command and report within %0d cycles of the last word", DECISION_TIMEOUT));
    end else begin
      $display("[%0t] %s: RF command %b rank %0d, report header %h, %0d cycles after the last word",
               $realtime, phase, rf_branch_seen, rf_rank_seen, header, waited);
    end
  endtask

  task automatic idle_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Sequence: both resets from power-up with a complete grid, then presetn alone and rst_n alone
  // with the first words of a grid after each
  logic [31:0] first_read;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] power-up: both resets low from time zero", $realtime);
    fork
      begin
        repeat (RST_N_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (PRESETN_CYCLES) @(posedge pclk);
        presetn <= 1'b1;
      end
    join

    // Power-up reads: everything at its reset value, at once and after a status copy
    apb_expect("ID", ADDR_ID, ID_VALUE);
    expect_status(RESET_DECISION, 0);
    expect_config(RESET_GRID);
    repeat (STATUS_CYCLES) @(posedge pclk);
    expect_status(RESET_DECISION, 0);
    idle_clk(IDLE_CYCLES);

    apb_write("CFG_GRID", ADDR_CFG_GRID, SMALL_GRID);
    apb_write("COMMIT", ADDR_COMMIT, 32'd1);
    apb_expect("ACT_GRID", ADDR_ACT_GRID, SMALL_GRID);
    send_grid(SMALL_CARRIERS, SMALL_PORTS, SAMPLES_PER_CARRIER * SMALL_CARRIERS * SMALL_PORTS);
    wait_decision();
    repeat (STATUS_CYCLES) @(posedge pclk);
    expect_status(header_decision(), grids_since_rst_n);

    // presetn alone. DECISION gives its reset value or the clk side's decision until a copy
    // crosses, and the configuration is back at its reset values.
    phase = "presetn alone";
    $display("[%0t] %s", $realtime, phase);
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (PRESETN_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    read_status(first_read);
    if (first_read !== RESET_DECISION && first_read !== header_decision()) begin
      fail($sformatf("DECISION reads %h after presetn, expected %h or %h", first_read, RESET_DECISION,
                     header_decision()));
    end
    apb_expect("ID", ADDR_ID, ID_VALUE);
    expect_config(RESET_GRID);
    repeat (STATUS_CYCLES) @(posedge pclk);
    expect_status(header_decision(), grids_since_rst_n);
    send_grid(3, 4, PARTIAL_WORDS);
    idle_clk(IDLE_CYCLES);

    // rst_n alone, with that grid still open. The first read may show the copy from before.
    phase = "rst_n alone";
    $display("[%0t] %s", $realtime, phase);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (RST_N_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    grids_since_rst_n = 0;
    read_status(first_read);
    repeat (STATUS_CYCLES) @(posedge pclk);
    expect_status(RESET_DECISION, 0);
    expect_config(RESET_GRID);
    send_grid(3, 4, PARTIAL_WORDS);
    idle_clk(IDLE_CYCLES);

    if (decisions != 1 || reports != 1) begin
      fail($sformatf("%0d RF commands and %0d reports, expected one of each", decisions, reports));
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #100us;
    fail("watchdog: the run did not finish in 100 us");
    finish_run();
  end

endmodule
