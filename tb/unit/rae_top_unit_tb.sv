// Unit bench of rae_top with behavioural partitions, played from a command file
//
// tb/unit/run_top_unit.py writes the commands, runs this bench and checks its log against
// model/rae_top_model.py. Commands, one a line, numbers in hex:
//   W side data     offer one estimate word and wait for its handshake
//   AW addr data    APB write          AR addr       APB read
//   RPT mode        rpt_ready: 0 low, 1 high, 2 random
//   RST cycles      rst_n low          PRST cycles   presetn low (pclk cycles)
//   RSTLOW          rst_n low until    RSTHIGH
//   PRSTBG cycles   presetn low in the background, so that the next access meets it
//   WAITC cycles    wait on clk        WAITRF count  wait until count RF strobes in all
module rae_top_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.625 clk = ~clk;

  // pclk is slightly off 100 MHz so that its phase drifts against clk
  initial begin
    #2.1;
    forever #5.0037 pclk = ~pclk;
  end

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         est_valid = 1'b0;
  logic [127:0] est_data = '0;
  logic [15:0]  est_side = '0;
  logic         est_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_ready = 1'b1;
  logic         rf_valid;
  logic [3:0]   rf_branch_en;
  logic [2:0]   rf_rank_cap;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [35:0]  scan_out;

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  int log_file;
  longint cycle = 0;
  int rf_count = 0;
  int ready_mode = 1;
  logic last_ready = 1'b0;
  logic word_taken = 1'b0;
  logic apb_done = 1'b0;
  logic [31:0] apb_data = '0;
  logic apb_error = 1'b0;

  // Monitors. The bench drives its inputs on falling edges only, so the rising edge sees them
  // settled and no driver races the design's flops.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    word_taken <= est_valid && est_ready;
    if (est_valid && est_ready) begin
      if (est_side[15]) begin
        $fdisplay(log_file, "LAST %0d", cycle);
      end
      if (est_side[12:0] == 13'd0) begin
        $fdisplay(log_file, "START %0d", cycle);
      end
    end
    if (est_ready !== last_ready) begin
      $fdisplay(log_file, "RDY %0d %0d", cycle, est_ready);
      last_ready <= est_ready;
    end
    if (rf_valid) begin
      $fdisplay(log_file, "RF %0d %h %h", cycle, rf_branch_en, rf_rank_cap);
      rf_count <= rf_count + 1;
    end
    if (rpt_valid && rpt_ready) begin
      $fdisplay(log_file, "BEAT %0d %h %0d", cycle, rpt_data, rpt_last);
    end
  end

  always @(negedge clk) begin
    if (ready_mode == 2) begin
      rpt_ready = 1'($urandom_range(0, 1));
    end else begin
      rpt_ready = ready_mode[0];
    end
  end

  always @(posedge pclk) begin
    apb_done <= psel && penable && pready;
    apb_data <= prdata;
    apb_error <= pslverr;
  end

  // Link and APB drivers
  task automatic send_word(input logic [15:0] side, input logic [127:0] data);
    int waited;
    waited = 0;
    est_valid = 1'b1;
    est_side = side;
    est_data = data;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        $fdisplay(log_file, "ERROR word %h not accepted", side);
        $fatal(1, "word not accepted");
      end
    end while (!word_taken);
    est_valid = 1'b0;
  endtask

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (!apb_done);
    $fdisplay(log_file, "APB %s %h %h %0d", write ? "W" : "R", addr, write ? data : apb_data, apb_error);
    psel = 1'b0;
    penable = 1'b0;
    @(negedge clk);
  endtask

  // Command player
  initial begin
    string stim_name;
    string log_name;
    string line;
    string command;
    int stim;
    longint unsigned first;
    logic [127:0] second;

    if (!$value$plusargs("stim=%s", stim_name)) begin
      $fatal(1, "no +stim");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log");
    end
    stim = $fopen(stim_name, "r");
    log_file = $fopen(log_name, "w");

    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    while ($fgets(line, stim) > 0) begin
      command = "";
      first = 0;
      second = '0;
      void'($sscanf(line, "%s %h %h", command, first, second));
      case (command)
        "W": begin
          send_word(16'(first), second);
        end
        "AW": begin
          apb(1'b1, 12'(first), 32'(second));
        end
        "AR": begin
          apb(1'b0, 12'(first), 32'd0);
        end
        "RPT": begin
          ready_mode = int'(first);
        end
        "RST": begin
          rst_n = 1'b0;
          $fdisplay(log_file, "RST %0d", cycle);
          repeat (int'(first)) @(negedge clk);
          rst_n = 1'b1;
        end
        "RSTLOW": begin
          rst_n = 1'b0;
          $fdisplay(log_file, "RST %0d", cycle);
        end
        "RSTHIGH": begin
          rst_n = 1'b1;
        end
        "PRSTBG": begin
          @(negedge pclk);
          presetn = 1'b0;
          $fdisplay(log_file, "PRST %0d", cycle);
          fork
            begin
              repeat (int'(first)) @(negedge pclk);
              presetn = 1'b1;
            end
          join_none
        end
        "PRST": begin
          @(negedge pclk);
          presetn = 1'b0;
          $fdisplay(log_file, "PRST %0d", cycle);
          repeat (int'(first)) @(negedge pclk);
          presetn = 1'b1;
          @(negedge clk);
        end
        "WAITC": begin
          repeat (int'(first)) @(negedge clk);
        end
        "WAITRF": begin
          for (int waited = 0; rf_count < int'(first); waited++) begin
            if (waited > 100000) begin
              $fdisplay(log_file, "ERROR no RF strobe %0d", first);
              $fatal(1, "no RF strobe");
            end
            @(negedge clk);
          end
        end
        default: begin
        end
      endcase
    end
    repeat (20) @(negedge clk);
    $fdisplay(log_file, "END %0d", cycle);
    $fclose(log_file);
    $finish;
  end

  // Ports closed and the RF command at its reset value after the third edge of rst_n
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3) begin
      assert (!est_ready && !rpt_valid && !rf_valid && rf_branch_en == 4'b1111 && rf_rank_cap == 3'd4)
        else $error("ports open after the third edge of rst_n");
    end
  end

endmodule
