// Self-checking testbench of rae_top, driven by the vectors of model/gen_vectors.py
module rae_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam string CASES = "tests/cases/top/";
  localparam int WORDS_MAX = 16384;
  localparam int SEGMENTS_MAX = 64;
  localparam int REPORTS_MAX = 64;
  localparam int FIELDS = 16;
  localparam int BEATS = 17;

  // Segment fields, as written by the generator
  localparam int F_FIRST = 0;
  localparam int F_COUNT = 1;
  localparam int F_FLAGS = 2;
  localparam int F_GRID = 3;
  localparam int F_SCALE = 4;
  localparam int F_MARGIN = 5;
  localparam int F_HYST = 6;
  localparam int F_RF = 7;
  localparam int F_REPORT = 8;
  localparam int F_DECISION = 9;
  localparam int F_GRIDS = 10;
  localparam int F_REJECTS = 11;
  localparam int F_BAD_WORD = 12;

  localparam int FLAG_COMPLETE = 0;
  localparam int FLAG_LOST = 1;

  // APB map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_DECISION = 12'h004;
  localparam logic [11:0] A_GRID_COUNT = 12'h008;
  localparam logic [11:0] A_REJECT_COUNT = 12'h00C;
  localparam logic [11:0] A_DROP_COUNT = 12'h010;
  localparam logic [11:0] A_CFG_GRID = 12'h020;
  localparam logic [11:0] A_CFG_SCALE = 12'h024;
  localparam logic [11:0] A_CFG_MARGIN = 12'h028;
  localparam logic [11:0] A_CFG_HYST = 12'h02C;
  localparam logic [11:0] A_COMMIT = 12'h030;
  localparam logic [11:0] A_ACT_GRID = 12'h040;
  localparam logic [11:0] A_ACT_SCALE = 12'h044;
  localparam logic [11:0] A_ACT_MARGIN = 12'h048;
  localparam logic [11:0] A_ACT_HYST = 12'h04C;

  localparam logic [31:0] RESET_GRID = 32'h0000_0043;
  localparam logic [31:0] RESET_SCALE = 32'h0000_0100;
  localparam logic [31:0] RESET_MARGIN = 32'h0000_0000;
  localparam logic [31:0] RESET_HYST = 32'h0000_0002;
  localparam logic [31:0] RESET_DECISION = 32'h0000_4FFF;

  localparam int RST_N_CYCLES = 8;
  localparam int PRESETN_CYCLES = 4;

  // Clocks. pclk runs 0.07% slow so that its phase against clk drifts through a whole clk period
  // every 1.8 us, which moves the crossings through every alignment.
  real clk_half_ns = 0.625;
  real pclk_half_ns = 5.0035;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real period_ns;
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  // Design
  logic rst_n = 1'b0;
  logic est_valid = 1'b0;
  logic [127:0] est_data = '0;
  logic [15:0] est_side = '0;
  wire est_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire rpt_last;
  logic rpt_ready = 1'b1;
  wire rf_valid;
  wire [3:0] rf_branch_en;
  wire [2:0] rf_rank_cap;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  rae_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_side(est_side),
    .est_ready(est_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .rf_valid(rf_valid),
    .rf_branch_en(rf_branch_en),
    .rf_rank_cap(rf_rank_cap),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [143:0] words [WORDS_MAX];
  logic [31:0] segment_info [FIELDS * (SEGMENTS_MAX + 1)];
  logic [63:0] beats [BEATS * REPORTS_MAX];

  string test = "";
  int segments = 0;

  function automatic int field(input int segment, input int index);
    return int'(segment_info[FIELDS * (segment + 1) + index]);
  endfunction

  function automatic bit flag(input int segment, input int index);
    return segment_info[FIELDS * (segment + 1) + F_FLAGS][index];
  endfunction

  // Verdict
  longint cycle = 0;
  int errors = 0;
  int max_errors = 1;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at cycle %0d: %s", test, cycle, message);
    if (errors >= max_errors) begin
      finish_run();
    end
  endtask

  // Scoreboard state, shared by the drivers and the monitors. A segment on rf_expected is a grid
  // whose RF command is due, and with_report says whether its report is due too.
  int rf_expected[$];
  bit with_report[$];
  int rpt_expected[$];
  int reports_released = 0;
  int beat = 0;
  bit judged = 1'b0;
  bit walk_pending = 1'b0;
  bit rpt_stalled = 1'b0;
  logic [64:0] rpt_held = '0;
  logic [3:0] rf_branch_hold = 4'hF;
  logic [2:0] rf_rank_hold = 3'd4;
  int reset_age = 0;
  longint last_word_cycle = 0;
  longint worst_decision = 0;
  longint report_due = -1;
  int snapshot_wait = -1;
  bit presetn_dipped = 1'b0;
  int decisions = 0;
  int reports_received = 0;
  int words_moved = 0;

  // Marks that travel with the word on the link: the last word of a grid that must be accepted,
  // and words of a failed grid during which est_ready must stay high.
  logic est_final = 1'b0;
  logic est_no_stall = 1'b0;

  // The top takes rst_n at the third rising edge after the pin falls. Up to and at that edge the
  // ports work as before, and a beat that moves is checked as usual; the closed links and the RF
  // command's reset value show from the next edge. With test_mode high the synchronizer is bypassed,
  // and the reset is taken at the first edge.
  localparam int RESET_TAKEN = 3;
  localparam int RESET_TAKEN_TEST = 1;
  localparam int SNAPSHOT_CYCLES = 64;
  localparam int REPORT_LATENCY = 4;

  // Monitors of the clk domain
  always @(posedge clk) begin
    int segment;
    int report;
    int reset_taken;
    logic [31:0] expected_rf;
    logic [63:0] expected_beat;

    cycle <= cycle + 1;
    reset_taken = test_mode ? RESET_TAKEN_TEST : RESET_TAKEN;
    if (!presetn) begin
      presetn_dipped = 1'b1;
    end

    if (rst_n) begin
      reset_age = 0;
    end else if (reset_age < 1000000) begin
      reset_age++;
    end

    if (judged && reset_age <= reset_taken) begin
      // Estimate link
      if (walk_pending && est_ready) begin
        fail("est_ready high after the last word of a grid, before its RF command");
      end
      if (est_valid && !est_ready && est_no_stall && reset_age == 0) begin
        fail("est_ready low during a failed grid");
      end
      if (snapshot_wait == 0 && est_ready) begin
        fail("est_ready high in the cycle after a grid's first word");
      end
      if (snapshot_wait >= 0) begin
        if (est_ready) begin
          snapshot_wait = -1;
        end else begin
          snapshot_wait++;
          if (snapshot_wait > SNAPSHOT_CYCLES && !presetn_dipped && reset_age == 0) begin
            fail($sformatf("no snapshot %0d cycles after a grid's first word", SNAPSHOT_CYCLES));
            snapshot_wait = -1;
          end
        end
      end
      if (est_valid && est_ready) begin
        words_moved++;
        if (est_final) begin
          walk_pending = 1'b1;
          last_word_cycle = cycle;
        end
        if (est_side[12:0] == 13'd0) begin
          snapshot_wait = 0;
          presetn_dipped = !presetn;
        end
      end

      // RF command
      if (rf_valid) begin
        if (rf_expected.size() == 0) begin
          fail("rf_valid with no decision pending");
        end else begin
          segment = rf_expected.pop_front();
          expected_rf = field(segment, F_RF);
          if (rf_branch_en != expected_rf[3:0] || rf_rank_cap != expected_rf[6:4]) begin
            fail($sformatf("segment %0d: RF command %b/%0d, expected %b/%0d", segment, rf_branch_en,
                           rf_rank_cap, expected_rf[3:0], expected_rf[6:4]));
          end
          if (cycle - last_word_cycle > worst_decision) begin
            worst_decision = cycle - last_word_cycle;
          end
          decisions++;
          if (with_report.pop_front()) begin
            reports_released++;
            if (reports_released == 1 && beat == 0 && !rpt_valid) begin
              report_due = cycle + REPORT_LATENCY;
            end
          end
        end
        rf_branch_hold = rf_branch_en;
        rf_rank_hold = rf_rank_cap;
        walk_pending = 1'b0;
      end else if ((rf_branch_en != rf_branch_hold || rf_rank_cap != rf_rank_hold)
                   && !(reset_age > 0 && rf_branch_en == 4'hF && rf_rank_cap == 3'd4)) begin
        fail($sformatf("RF command moved to %b/%0d without rf_valid", rf_branch_en, rf_rank_cap));
      end

      // Report link
      if (rpt_stalled && reset_age == 0 && (!rpt_valid || {rpt_last, rpt_data} != rpt_held)) begin
        fail("report beat changed while rpt_ready was low");
      end
      if (rpt_valid) begin
        report_due = -1;
        if (reports_released == 0) begin
          fail($sformatf("report beat %h with no decision sent", rpt_data));
        end else begin
          report = rpt_expected[0];
          expected_beat = beats[BEATS * report + beat];
          if (rpt_data != expected_beat || rpt_last != (beat == BEATS - 1)) begin
            fail($sformatf("report %0d beat %0d: %h last %b, expected %h last %b", report, beat, rpt_data,
                           rpt_last, expected_beat, beat == BEATS - 1));
          end
          if (rpt_ready) begin
            beat++;
            if (beat == BEATS) begin
              beat = 0;
              void'(rpt_expected.pop_front());
              reports_released--;
              reports_received++;
            end
          end
        end
      end else if (report_due >= 0 && cycle >= report_due && reset_age == 0) begin
        fail($sformatf("report not offered %0d cycles after rf_valid", REPORT_LATENCY));
        report_due = -1;
      end
      rpt_stalled = rpt_valid && !rpt_ready;
      rpt_held = {rpt_last, rpt_data};
    end

    // What was expected is given up at the edge that takes the reset. From the next edge on, the
    // links are closed and the RF command is at its reset value.
    if (reset_age == reset_taken) begin
      rf_expected.delete();
      with_report.delete();
      rpt_expected.delete();
      reports_released = 0;
      beat = 0;
      walk_pending = 1'b0;
      rpt_stalled = 1'b0;
      report_due = -1;
      snapshot_wait = -1;
      rf_branch_hold = 4'hF;
      rf_rank_hold = 3'd4;
    end
    // These hold at power-up too. The report buffer is cleared, so rpt_data reads 0 even though
    // rpt_valid is low.
    if (reset_age > reset_taken) begin
      if (est_ready !== 1'b0) fail("est_ready not low during rst_n");
      if (rpt_valid !== 1'b0) fail("rpt_valid not low during rst_n");
      if (rf_valid !== 1'b0) fail("rf_valid not low during rst_n");
      if (rf_branch_en !== 4'hF || rf_rank_cap !== 3'd4) begin
        fail($sformatf("RF command %b/%0d during rst_n, expected 1111/4", rf_branch_en, rf_rank_cap));
      end
      if (rpt_data !== 64'd0 || rpt_last !== 1'b0) begin
        fail($sformatf("report beat %h last %b during rst_n, expected 0", rpt_data, rpt_last));
      end
    end

    if ((judged || reset_age > reset_taken)
        && $isunknown({est_ready, rpt_valid, rpt_data, rpt_last, rf_valid, rf_branch_en, rf_rank_cap})) begin
      fail($sformatf("a clk-domain output is unknown: est_ready %b rpt_valid %b rpt_data %h rpt_last %b rf %b %b/%0d",
                     est_ready, rpt_valid, rpt_data, rpt_last, rf_valid, rf_branch_en, rf_rank_cap));
    end
    if (judged && $isunknown({prdata, pready, pslverr, scan_out})) begin
      fail("an output is unknown");
    end
  end

  // Monitor of the pclk domain. pready is the synchronized presetn itself, so the edge that takes the
  // reset already sees it low.
  longint pclk_cycle = 0;
  int apb_reset_age = 0;

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    if (presetn) begin
      apb_reset_age = 0;
    end else if (apb_reset_age < 1000000) begin
      apb_reset_age++;
    end
    if (apb_reset_age >= (test_mode ? RESET_TAKEN_TEST : RESET_TAKEN)) begin
      if (pready !== 1'b0) fail("pready not low during presetn");
      if ($isunknown({prdata, pslverr})) fail("an APB output is unknown during presetn");
    end
  end

  // Estimate link driver. Inputs change on falling edges only, because Verilator lets a process
  // resumed at a rising edge write the design's inputs before the design samples them.
  bit abort_send = 1'b0;

  // With now, the first word goes out at once, as the caller stands on a falling edge. With follow,
  // est_valid stays high for the next segment's first word.
  task automatic send_segment(input int segment, input int gap_percent = 0, input bit expect_report = 1'b1,
                              input bit follow = 1'b0, input bit now = 1'b0);
    int first;
    int count;
    int bad;
    bit complete;
    logic [143:0] word;

    first = field(segment, F_FIRST);
    count = field(segment, F_COUNT);
    bad = field(segment, F_BAD_WORD);
    complete = flag(segment, FLAG_COMPLETE);
    if (complete) begin
      rf_expected.push_back(segment);
      with_report.push_back(expect_report);
      if (expect_report) begin
        rpt_expected.push_back(field(segment, F_REPORT));
      end
    end

    for (int i = 0; i < count; i++) begin
      if (gap_percent > 0) begin
        while ($urandom_range(99) < gap_percent) begin
          @(negedge clk);
          est_valid = 1'b0;
        end
      end
      if (!(now && i == 0)) begin
        @(negedge clk);
      end
      word = words[first + i];
      est_valid = 1'b1;
      est_side = word[143:128];
      est_data = word[127:0];
      est_final = (complete || flag(segment, FLAG_LOST)) && i == count - 1;
      est_no_stall = bad >= 0 && i > bad && i >= 64;
      do begin
        @(posedge clk);
      end while (!est_ready && !abort_send);
      if (abort_send) begin
        break;
      end
    end
    if (!follow || abort_send) begin
      @(negedge clk);
      est_valid = 1'b0;
      est_final = 1'b0;
      est_no_stall = 1'b0;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every expected RF command and report has arrived
  task automatic wait_idle(input int limit = 12000);
    int quiet;
    int pending;
    quiet = 0;
    pending = rf_expected.size() + rpt_expected.size();
    while (rf_expected.size() != 0 || rpt_expected.size() != 0) begin
      @(posedge clk);
      if (rf_expected.size() + rpt_expected.size() != pending) begin
        pending = rf_expected.size() + rpt_expected.size();
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > limit) begin
        fail($sformatf("%0d RF commands and %0d reports still missing", rf_expected.size(), rpt_expected.size()));
        return;
      end
    end
  endtask

  task automatic wait_ready(input int limit = 4000);
    int waited;
    waited = 0;
    while (!est_ready) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("est_ready does not return");
        return;
      end
    end
  endtask

  // APB driver, on the falling edges of pclk. pready may be low only while the pclk side is in
  // reset, so an access waits at most a few cycles after presetn. With now, the setup cycle starts
  // at once.
  localparam int APB_WAIT_LIMIT = 6;

  // The status reads after a reset run beside the test's own accesses, so each access holds the bus.
  // A plain flag does it, as no process yields between the test and the set.
  bit apb_busy = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit now = 1'b0);
    int waits;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    if (!now) begin
      @(negedge pclk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!pready) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("pready low for %0d cycles", waits));
        break;
      end
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    if ($isunknown({pslverr, write ? 32'd0 : prdata})) begin
      fail($sformatf("unknown %s of %h: data %h, pslverr %b", write ? "write" : "read", address, prdata, pslverr));
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("pslverr on a write of %h to %h", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("pslverr on a read of %h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if (data != value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(write, address, data, read_data, error);
    if (!error) fail($sformatf("no pslverr on a %s of %h", write ? "write" : "read", address));
  endtask

  // Status registers are copied from the clk domain continuously, and a copy is at most 16 pclk
  // cycles old, so they are read once, 20 pclk cycles after the event
  task automatic expect_status(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    repeat (20) @(posedge pclk);
    apb_read(address, data);
    if (data != value) fail($sformatf("status register %h reads %h, expected %h", address, data, value));
  endtask

  // Status reads after a reset: one at once and all four at the end of the window, beside whatever
  // the run does next. After power-up every read gives the reset values. After rst_n the old copy
  // may still show at first. After presetn alone DECISION gives its reset value or the clk side's
  // decision, which no grid changes inside the window.
  localparam int POWER_UP = 0;
  localparam int CLK_RESET = 1;
  localparam int APB_RESET = 2;
  localparam int STATUS_WINDOW = 20;

  task automatic watch_status(input int kind);
    logic [11:0] address [4];
    logic [31:0] reset_value [4];
    logic [31:0] data;
    logic [31:0] first_decision;
    longint started;
    string event_name;

    address = '{A_DECISION, A_GRID_COUNT, A_REJECT_COUNT, A_DROP_COUNT};
    reset_value = '{RESET_DECISION, 32'd0, 32'd0, 32'd0};
    event_name = kind == POWER_UP ? "power-up" : "rst_n";
    started = pclk_cycle;

    // At once
    foreach (address[i]) begin
      if (i > 0 && kind != POWER_UP) break;
      apb_read(address[i], data);
      if (kind == POWER_UP && data != reset_value[i]) begin
        fail($sformatf("status register %h reads %h after power-up, expected %h", address[i], data,
                       reset_value[i]));
      end
      if (i == 0) first_decision = data;
    end
    while (pclk_cycle - started < STATUS_WINDOW) @(negedge pclk);

    // End of the window
    foreach (address[i]) begin
      apb_read(address[i], data);
      if (kind != APB_RESET && data != reset_value[i]) begin
        fail($sformatf("status register %h reads %h %0d pclk cycles after %s, expected %h", address[i], data,
                       pclk_cycle - started, event_name, reset_value[i]));
      end
      if (kind == APB_RESET && i == 0 && first_decision != RESET_DECISION && first_decision != data) begin
        fail($sformatf("DECISION read %h after presetn, then %h", first_decision, data));
      end
    end
  endtask

  task automatic expect_segment_status(input int segment);
    expect_status(A_DECISION, field(segment, F_DECISION));
    expect_status(A_GRID_COUNT, field(segment, F_GRIDS));
    expect_status(A_REJECT_COUNT, field(segment, F_REJECTS));
  endtask

  // Active configuration as this bench last committed it
  logic [31:0] active_grid = RESET_GRID;
  logic [31:0] active_scale = RESET_SCALE;
  logic [31:0] active_margin = RESET_MARGIN;
  logic [31:0] active_hyst = RESET_HYST;

  // Stages the segment's configuration where it differs from the active set, and commits it
  task automatic configure(input int segment, input bit commit = 1'b1);
    logic [31:0] grid;
    logic [31:0] scale;
    logic [31:0] margin;
    logic [31:0] hyst;
    grid = field(segment, F_GRID);
    scale = field(segment, F_SCALE);
    margin = field(segment, F_MARGIN);
    hyst = field(segment, F_HYST);
    if (grid == active_grid && scale == active_scale && margin == active_margin && hyst == active_hyst) begin
      return;
    end
    if (grid != active_grid) apb_write(A_CFG_GRID, grid);
    if (scale != active_scale) apb_write(A_CFG_SCALE, scale);
    if (margin != active_margin) apb_write(A_CFG_MARGIN, margin);
    if (hyst != active_hyst) apb_write(A_CFG_HYST, hyst);
    if (commit) begin
      apb_write(A_COMMIT, 32'h1);
      active_grid = grid;
      active_scale = scale;
      active_margin = margin;
      active_hyst = hyst;
      expect_read(A_ACT_GRID, grid);
      expect_read(A_ACT_HYST, hyst);
    end
  endtask

  // Resets, asserted and released on falling edges. rst_n is held low for the given number of clk
  // rising edges, presetn for pclk rising edges.
  task automatic pulse_rst_n(input int cycles = RST_N_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      watch_status(CLK_RESET);
    join_none
  endtask

  task automatic release_presetn(input int cycles, input bit watch = 1'b1);
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    active_grid = RESET_GRID;
    active_scale = RESET_SCALE;
    active_margin = RESET_MARGIN;
    active_hyst = RESET_HYST;
    if (watch) begin
      fork
        watch_status(APB_RESET);
      join_none
    end
  endtask

  // presetn is asserted on a falling edge of clk, as the pin is asynchronous
  task automatic pulse_presetn(input int cycles = PRESETN_CYCLES);
    @(negedge clk);
    presetn = 1'b0;
    release_presetn(cycles);
  endtask

  // Both resets asserted in the same clk cycle, each held for its own minimum
  task automatic pulse_both();
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (RST_N_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      release_presetn(PRESETN_CYCLES, 1'b0);
    join
    fork
      watch_status(CLK_RESET);
    join_none
  endtask

  task automatic check_counts(input int segment, input int drops);
    expect_segment_status(segment);
    expect_status(A_DROP_COUNT, drops);
  endtask

  // Runs

  // Back-to-back full grids with both links always ready
  task automatic run_workload();
    longint started;
    started = cycle;
    for (int segment = 0; segment < segments; segment++) begin
      send_segment(segment, 0, 1'b1, segment < segments - 1);
    end
    wait_idle();
    $display("FIGURE decision_cycles %0d", worst_decision);
    $display("FIGURE cycles %0d", cycle - started);
    check_counts(segments - 1, 0);
  endtask

  // One grid at a time, each under its own configuration
  task automatic run_one_by_one();
    for (int segment = 0; segment < segments; segment++) begin
      configure(segment);
      send_segment(segment);
      wait_idle();
      expect_segment_status(segment);
    end
  endtask

  // Sideband errors, one grid at a time
  task automatic run_sideband();
    run_one_by_one();
    expect_status(A_DROP_COUNT, 0);
  endtask

  // The next grid's first word is offered in every cycle after the last word of the grid before
  task automatic run_back_to_back();
    configure(0);
    for (int segment = 0; segment < segments; segment++) begin
      send_segment(segment, 0, 1'b1, segment < segments - 1);
    end
    wait_idle();
    check_counts(segments - 1, 0);
  endtask

  // Configuration writes against the grid snapshot. Segment 1's configuration is written and
  // committed while segment 0 is received, segment 2's during segment 1's walk. For segment 3 one
  // staging write comes before segment 2's first word and the others after it, and segment 3 then
  // takes them with a new port count, its words back to back from the first.
  task automatic run_config();
    int moved;
    configure(0);

    fork
      send_segment(0);
      begin
        wait_cycles(200);
        configure(1);
      end
    join
    wait_idle();
    expect_segment_status(0);

    send_segment(1);
    wait_cycles(500);
    if (!walk_pending) fail("segment 1 is not being walked");
    configure(2);
    wait_idle();
    expect_segment_status(1);

    apb_write(A_CFG_SCALE, field(3, F_SCALE));
    moved = words_moved;
    fork
      send_segment(2);
      begin
        while (words_moved == moved) @(posedge clk);
        wait_cycles(40);
        apb_write(A_CFG_MARGIN, field(3, F_MARGIN));
        apb_write(A_CFG_GRID, field(3, F_GRID));
      end
    join
    wait_idle();
    expect_segment_status(2);
    expect_read(A_ACT_SCALE, field(2, F_SCALE));

    apb_write(A_COMMIT, 32'h1);
    active_grid = field(3, F_GRID);
    active_scale = field(3, F_SCALE);
    active_margin = field(3, F_MARGIN);
    for (int segment = 3; segment < segments; segment++) begin
      configure(segment);
      send_segment(segment);
      wait_idle();
      expect_segment_status(segment);
    end
  endtask

  // Report back-pressure across two decisions, and gaps on the estimate link
  task automatic run_stalls();
    int beats_taken;
    configure(0);

    // Five beats of the first report go out, then rpt_ready stays low over the next decision
    fork
      send_segment(0, 30);
      begin
        beats_taken = 0;
        while (beats_taken < 5) begin
          @(posedge clk);
          if (rpt_valid && rpt_ready) beats_taken++;
        end
        @(negedge clk);
        rpt_ready = 1'b0;
      end
    join
    while (walk_pending || rf_expected.size() != 0) @(posedge clk);
    send_segment(1, 30, 1'b0);
    while (rf_expected.size() != 0) @(posedge clk);
    wait_cycles(50);
    if (!rpt_valid) fail("the first report was given up while stalled");
    expect_status(A_DROP_COUNT, 1);
    @(negedge clk);
    rpt_ready = 1'b1;
    wait_idle();

    // Random back-pressure on both links
    fork
      send_segment(2, 30);
      begin
        while (rf_expected.size() != 0 || rpt_expected.size() != 0) begin
          @(negedge clk);
          rpt_ready = $urandom_range(99) < 50;
        end
      end
    join
    @(negedge clk);
    rpt_ready = 1'b1;
    wait_idle();
    check_counts(2, 1);
  endtask

  // Each reset alone and together, in mid-traffic and at its minimum length
  task automatic run_resets();
    logic [31:0] data;
    bit error;
    int offset;

    // Two writes, so that request toggles counting writes would be back where they started
    apb_write(A_CFG_GRID, field(0, F_GRID));
    apb_write(A_COMMIT, 32'h1);
    active_grid = field(0, F_GRID);
    send_segment(0);
    wait_idle();

    // rst_n alone in mid-grid, with the next grid's first word offered in the first cycle after it
    fork
      send_segment(1);
      begin
        wait_cycles(300);
        abort_send = 1'b1;
        pulse_rst_n();
      end
    join
    abort_send = 1'b0;
    send_segment(2, 0, 1'b1, 1'b0, 1'b1);
    wait_idle();
    expect_segment_status(2);

    // Three writes, then rst_n alone during a walk
    apb_write(A_CFG_SCALE, field(3, F_SCALE));
    apb_write(A_CFG_HYST, field(3, F_HYST));
    apb_write(A_COMMIT, 32'h1);
    active_scale = field(3, F_SCALE);
    active_hyst = field(3, F_HYST);
    send_segment(3);
    wait_idle();
    send_segment(4);
    wait_cycles(1000);
    if (!walk_pending) fail("segment 4 is not being walked");
    pulse_rst_n();
    send_segment(5);
    wait_idle();
    expect_segment_status(5);

    // presetn alone in mid-grid after an odd number of writes. The grid keeps its snapshot, and a
    // staging write in the first pclk cycle after the reset waits out the synchronizer and holds.
    fork
      send_segment(6);
      begin
        wait_cycles(400);
        pulse_presetn();
        apb_access(1'b1, A_CFG_MARGIN, 32'h0000_1234, data, error, 1'b1);
        if (error) fail("pslverr on a write in the first pclk cycle after presetn");
        expect_read(A_CFG_MARGIN, 32'h0000_1234);
        expect_read(A_ACT_MARGIN, RESET_MARGIN);
        expect_read(A_ACT_GRID, RESET_GRID);
      end
    join
    wait_idle();

    // A grid that starts during presetn waits for the reset to end and takes the reset values
    @(negedge clk);
    presetn = 1'b0;
    fork
      send_segment(7);
      release_presetn(12);
    join
    wait_idle();
    expect_segment_status(7);

    // presetn alone after an even number of writes; a 1-carrier grid after it must be rejected
    apb_write(A_CFG_GRID, field(8, F_GRID));
    apb_write(A_CFG_SCALE, field(8, F_SCALE));
    apb_write(A_CFG_HYST, field(8, F_HYST));
    apb_write(A_COMMIT, 32'h1);
    active_grid = field(8, F_GRID);
    active_scale = field(8, F_SCALE);
    active_hyst = field(8, F_HYST);
    fork
      send_segment(8);
      begin
        wait_cycles(300);
        pulse_presetn();
      end
    join
    wait_idle();
    send_segment(9);
    expect_segment_status(9);

    // Both resets together at a random point of a walk
    configure(10);
    send_segment(10);
    offset = $urandom_range(2000, 100);
    wait_cycles(offset);
    pulse_both();
    configure(11);
    send_segment(11);
    wait_idle();
    expect_segment_status(11);

    // rst_n alone while a report waits for rpt_ready: the report is given up
    @(negedge clk);
    rpt_ready = 1'b0;
    send_segment(12);
    while (rf_expected.size() != 0) @(posedge clk);
    wait_cycles(20);
    if (!rpt_valid) fail("no report offered");
    pulse_rst_n();
    rpt_ready = 1'b1;
    send_segment(13);
    wait_idle();
    check_counts(13, 0);

    // Under test_mode, rst_n in mid-grid after a pair decision, and presetn
    @(negedge clk);
    test_mode = 1'b1;
    configure(14);
    send_segment(14);
    wait_idle();
    fork
      send_segment(15);
      begin
        wait_cycles(300);
        abort_send = 1'b1;
        pulse_rst_n();
      end
    join
    abort_send = 1'b0;
    send_segment(16, 0, 1'b1, 1'b0, 1'b1);
    wait_idle();
    check_counts(16, 0);
    pulse_presetn();
    expect_read(A_ACT_GRID, RESET_GRID);
    expect_read(A_ACT_HYST, RESET_HYST);
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // A reset landing in a given cycle of the snapshot transfer at a grid start. Segment 0 is the grid
  // whose start is hit, under configuration C0, and segment 1 the grid under C1 that follows the
  // reset. Segment 1 must be accepted, which est_ready shows right after its last word. At full,
  // its decision and report are checked too, otherwise rst_n cuts its walk short.
  task automatic sweep_point(input int offset, input int kind, input bit full);
    configure(0);
    fork
      send_segment(0);
      begin
        do @(posedge clk); while (!(est_valid && est_ready));
        repeat (offset) @(posedge clk);
        abort_send = 1'b1;
        case (kind)
          0: pulse_rst_n();
          1: pulse_presetn();
          default: pulse_both();
        endcase
      end
    join
    abort_send = 1'b0;
    configure(1);
    wait_ready();
    send_segment(1, 0, full);
    if (full) begin
      wait_idle();
    end else begin
      wait_cycles(4);
      pulse_rst_n();
    end
  endtask

  task automatic run_reset_sweep();
    int window;
    int points;

    // Length of the transfer, from the first word's handshake to est_ready
    configure(0);
    fork
      send_segment(0);
      begin
        do @(posedge clk); while (!(est_valid && est_ready));
        window = 0;
        do begin
          @(posedge clk);
          window++;
        end while (!est_ready);
        abort_send = 1'b1;
      end
    join
    abort_send = 1'b0;
    pulse_rst_n();
    $display("snapshot transfer %0d cycles", window);
    if (window < 2 || window > 200) fail($sformatf("snapshot transfer of %0d cycles", window));

    // rst_n and presetn alone at every offset, both together at every third
    points = 0;
    for (int offset = 0; offset <= window + 2; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (kind < 2 || offset % 3 == 0) begin
          sweep_point(offset, kind, points % 24 == 0);
          points++;
        end
      end
    end
    configure(1);
    send_segment(1);
    wait_idle();
  endtask

  // The first edges of each reset against a decided, idle block. Each pin falls a quarter period
  // after a rising edge of its clock, away from both edges, and each port is sampled a quarter
  // period before the rising edges that follow, which is the value those edges see.
  task automatic run_reset_entry();
    logic [31:0] decided;
    logic [3:0] branches;
    logic [2:0] rank;
    logic ready;

    // Pair (2,3) decided at one port
    configure(0);
    send_segment(0);
    wait_idle();
    expect_segment_status(0);
    decided = field(0, F_RF);
    if (decided[3:0] == 4'hF || decided[6:4] == 3'd4) begin
      fail($sformatf("decided RF command %b/%0d shares a field with the reset value 1111/4", decided[3:0],
                     decided[6:4]));
    end
    @(negedge clk);
    if (rf_branch_en !== decided[3:0] || rf_rank_cap !== decided[6:4] || est_ready !== 1'b1) begin
      fail($sformatf("before rst_n: RF command %b/%0d, est_ready %b, expected %b/%0d and est_ready high",
                     rf_branch_en, rf_rank_cap, est_ready, decided[3:0], decided[6:4]));
    end

    // rst_n falls, and the decision holds up to the edge that takes it
    @(posedge clk);
    #(clk_half_ns / 2.0);
    rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= RESET_TAKEN; edge_number++) begin
      @(negedge clk);
      #(clk_half_ns / 2.0);
      branches = rf_branch_en;
      rank = rf_rank_cap;
      ready = est_ready;
      if (branches !== decided[3:0] || rank !== decided[6:4] || ready !== 1'b1) begin
        fail($sformatf("clk edge %0d after rst_n fell sees RF command %b/%0d, est_ready %b; expected %b/%0d, high",
                       edge_number, branches, rank, ready, decided[3:0], decided[6:4]));
      end
      @(posedge clk);
    end

    // presetn falls, and pready stays high at the two edges before the one that takes it
    @(posedge pclk);
    #(pclk_half_ns / 2.0);
    presetn = 1'b0;
    for (int edge_number = 1; edge_number < RESET_TAKEN; edge_number++) begin
      @(negedge pclk);
      #(pclk_half_ns / 2.0);
      ready = pready;
      if (ready !== 1'b1) begin
        fail($sformatf("pclk edge %0d after presetn fell sees pready %b, expected high", edge_number, ready));
      end
      @(posedge pclk);
    end

    // Both released
    @(negedge clk);
    rst_n = 1'b1;
    release_presetn(PRESETN_CYCLES, 1'b0);

    // pready back two edges after presetn, est_ready after the first snapshot
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    if (pready !== 1'b1) fail($sformatf("pready %b two pclk edges after presetn rose", pready));
    fork
      watch_status(CLK_RESET);
      wait_ready();
    join
    @(negedge clk);
    if (est_ready !== 1'b1 || rf_branch_en !== 4'hF || rf_rank_cap !== 3'd4) begin
      fail($sformatf("after both resets: est_ready %b, RF command %b/%0d, expected est_ready high and 1111/4",
                     est_ready, rf_branch_en, rf_rank_cap));
    end
    expect_read(A_ACT_GRID, RESET_GRID);
    expect_read(A_ACT_MARGIN, RESET_MARGIN);
    expect_read(A_ACT_HYST, RESET_HYST);
  endtask

  // Register map
  task automatic run_apb();
    logic [11:0] unmapped [12];
    logic [7:0] illegal_grid [8];
    logic [31:0] data;

    // Reset values
    expect_read(A_ID, 32'h5241_0001);
    expect_read(A_DECISION, RESET_DECISION);
    expect_read(A_GRID_COUNT, 32'h0);
    expect_read(A_REJECT_COUNT, 32'h0);
    expect_read(A_DROP_COUNT, 32'h0);
    expect_read(A_CFG_GRID, RESET_GRID);
    expect_read(A_CFG_SCALE, RESET_SCALE);
    expect_read(A_CFG_MARGIN, RESET_MARGIN);
    expect_read(A_CFG_HYST, RESET_HYST);
    expect_read(A_COMMIT, 32'h0);
    expect_read(A_ACT_GRID, RESET_GRID);
    expect_read(A_ACT_SCALE, RESET_SCALE);
    expect_read(A_ACT_MARGIN, RESET_MARGIN);
    expect_read(A_ACT_HYST, RESET_HYST);

    // Staging set, with the active set unchanged until COMMIT
    apb_write(A_CFG_GRID, 32'h11);
    apb_write(A_CFG_SCALE, 32'hA5C3);
    apb_write(A_CFG_MARGIN, 32'hFEDC_BA98);
    apb_write(A_CFG_HYST, 32'hF);
    expect_read(A_CFG_GRID, 32'h11);
    expect_read(A_CFG_SCALE, 32'hA5C3);
    expect_read(A_CFG_MARGIN, 32'hFEDC_BA98);
    expect_read(A_CFG_HYST, 32'hF);
    expect_read(A_ACT_GRID, RESET_GRID);
    expect_read(A_ACT_SCALE, RESET_SCALE);
    expect_read(A_ACT_MARGIN, RESET_MARGIN);
    expect_read(A_ACT_HYST, RESET_HYST);
    apb_write(A_COMMIT, 32'h1);
    expect_read(A_ACT_GRID, 32'h11);
    expect_read(A_ACT_SCALE, 32'hA5C3);
    expect_read(A_ACT_MARGIN, 32'hFEDC_BA98);
    expect_read(A_ACT_HYST, 32'hF);
    expect_read(A_COMMIT, 32'h0);

    // Every legal grid setting, and the later of two writes wins
    for (int carriers = 1; carriers <= 3; carriers++) begin
      for (int ports = 1; ports <= 4; ports++) begin
        apb_write(A_CFG_GRID, 32'(ports * 16 + carriers));
        expect_read(A_CFG_GRID, 32'(ports * 16 + carriers));
      end
    end
    apb_write(A_CFG_SCALE, 32'h0);
    apb_write(A_CFG_SCALE, 32'hFFFF);
    apb_write(A_CFG_MARGIN, 32'hFFFF_FFFF);
    apb_write(A_CFG_HYST, 32'h0);
    expect_read(A_CFG_SCALE, 32'hFFFF);
    expect_read(A_CFG_MARGIN, 32'hFFFF_FFFF);
    expect_read(A_CFG_HYST, 32'h0);
    apb_write(A_COMMIT, 32'h1);
    expect_read(A_ACT_GRID, 32'h43);
    expect_read(A_ACT_SCALE, 32'hFFFF);
    expect_read(A_ACT_MARGIN, 32'hFFFF_FFFF);
    expect_read(A_ACT_HYST, 32'h0);

    // Reserved bits are ignored and read as 0, and COMMIT without bit 0 does nothing
    apb_write(A_CFG_GRID, 32'hFFFF_FFAF);
    apb_write(A_CFG_SCALE, 32'hFFFF_1234);
    apb_write(A_CFG_HYST, 32'hFFFF_FFF5);
    expect_read(A_CFG_GRID, 32'h23);
    expect_read(A_CFG_SCALE, 32'h1234);
    expect_read(A_CFG_HYST, 32'h5);
    apb_write(A_COMMIT, 32'hFFFF_FFFE);
    expect_read(A_ACT_GRID, 32'h43);
    expect_read(A_ACT_SCALE, 32'hFFFF);
    expect_read(A_ACT_HYST, 32'h0);
    apb_write(A_COMMIT, 32'h1);
    expect_read(A_ACT_GRID, 32'h23);
    expect_read(A_ACT_SCALE, 32'h1234);
    expect_read(A_ACT_HYST, 32'h5);
    expect_read(A_ACT_MARGIN, 32'hFFFF_FFFF);
    apb_write(A_CFG_GRID, 32'h43);
    apb_write(A_CFG_SCALE, 32'hFFFF);
    apb_write(A_CFG_HYST, 32'h0);
    apb_write(A_COMMIT, 32'h1);

    // Illegal grid settings change nothing
    apb_write(A_CFG_GRID, 32'h22);
    illegal_grid = '{8'h00, 8'h02, 8'h20, 8'h40, 8'h51, 8'h63, 8'h73, 8'h03};
    foreach (illegal_grid[i]) begin
      expect_error(1'b1, A_CFG_GRID, 32'(illegal_grid[i]));
      expect_read(A_CFG_GRID, 32'h22);
    end

    // Read-only registers
    expect_error(1'b1, A_ID, 32'h0);
    expect_error(1'b1, A_DECISION, 32'h0);
    expect_error(1'b1, A_GRID_COUNT, 32'h5);
    expect_error(1'b1, A_REJECT_COUNT, 32'h5);
    expect_error(1'b1, A_DROP_COUNT, 32'h5);
    expect_error(1'b1, A_ACT_GRID, 32'h11);
    expect_error(1'b1, A_ACT_SCALE, 32'h1);
    expect_error(1'b1, A_ACT_MARGIN, 32'h1);
    expect_error(1'b1, A_ACT_HYST, 32'h1);
    expect_read(A_ID, 32'h5241_0001);
    expect_read(A_DECISION, RESET_DECISION);
    expect_read(A_GRID_COUNT, 32'h0);
    expect_read(A_ACT_GRID, 32'h43);
    expect_read(A_ACT_SCALE, 32'hFFFF);
    expect_read(A_ACT_MARGIN, 32'hFFFF_FFFF);
    expect_read(A_ACT_HYST, 32'h0);

    // Addresses not in the map
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h050, 12'h100, 12'h800, 12'hFFC,
                 12'h022, 12'h041};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 32'h0);
      expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    expect_read(A_CFG_GRID, 32'h22);
    expect_read(A_CFG_SCALE, 32'hFFFF);
    expect_read(A_CFG_MARGIN, 32'hFFFF_FFFF);
    expect_read(A_CFG_HYST, 32'h0);

    // presetn brings both sets back
    pulse_presetn();
    wait_cycles(40);
    expect_read(A_CFG_GRID, RESET_GRID);
    expect_read(A_CFG_SCALE, RESET_SCALE);
    expect_read(A_CFG_MARGIN, RESET_MARGIN);
    expect_read(A_CFG_HYST, RESET_HYST);
    expect_read(A_ACT_GRID, RESET_GRID);
    expect_read(A_ACT_SCALE, RESET_SCALE);
    expect_read(A_ACT_MARGIN, RESET_MARGIN);
    expect_read(A_ACT_HYST, RESET_HYST);
    apb_read(A_ID, data);
    if (data != 32'h5241_0001) fail("ID after presetn");
  endtask

  // Watchdog, in clk cycles of the run
  longint watchdog_cycles = 400000;

  initial begin
    @(posedge clk);
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // Main sequence
  initial begin
    string base;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    base = {CASES, test};
    $readmemh({base, "_words.hex"}, words);
    $readmemh({base, "_segments.hex"}, segment_info);
    $readmemh({base, "_reports.hex"}, beats);
    segments = int'(segment_info[0]);
    watchdog_cycles = longint'(segment_info[3]);
    if (segments < 0 || segments > SEGMENTS_MAX) begin
      fail($sformatf("segment count %0d in %s_segments.hex", segments, base));
    end

    // Both resets from the start, presetn released first
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    fork
      watch_status(POWER_UP);
    join_none
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    judged = 1'b1;

    case (test)
      "workload": run_workload();
      "small_grids": run_one_by_one();
      "sideband": run_sideband();
      "back_to_back": run_back_to_back();
      "config": run_config();
      "stalls": run_stalls();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "reset_entry": run_reset_entry();
      "ranks": run_one_by_one();
      "correlated": run_one_by_one();
      "apb": run_apb();
      default: fail({"unknown test ", test});
    endcase

    wait_idle();
    $display("%0d grids decided, %0d reports, %0d words, %0d cycles", decisions, reports_received, words_moved, cycle);
    finish_run();
  end
endmodule
