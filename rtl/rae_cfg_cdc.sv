// Configuration snapshot and status copy between clk and pclk
//
// Both transfers are four-phase level handshakes through rae_sync, so a reset on either side can
// only drop a level and never leaves a toggle out of phase. For the snapshot the clk side raises
// config_request, the pclk side copies the active set into its hold register and raises
// config_ack, and the clk side takes the hold register once it sees the ack. The status copy runs
// the same way in the other direction and repeats for as long as both sides are out of reset.
module rae_cfg_cdc (
  input  logic         clk,
  input  logic         rst_clk_n,
  input  logic         pclk,
  input  logic         rst_apb_n,
  input  logic         scan_en,

  // clk side
  input  logic         snap_request,
  output logic         snap_done,
  output logic [1:0]   snap_carriers,
  output logic [2:0]   snap_ports,
  output logic [15:0]  snap_scale,
  output logic [31:0]  snap_margin,
  output logic [3:0]   snap_hyst,
  input  logic [115:0] status_live,

  // pclk side
  input  logic [1:0]   active_carriers,
  input  logic [2:0]   active_ports,
  input  logic [15:0]  active_scale,
  input  logic [31:0]  active_margin,
  input  logic [3:0]   active_hyst,
  output logic [115:0] status_copy
);

  localparam logic [56:0]  CONFIG_RESET = {2'd3, 3'd4, 16'h0100, 32'd0, 4'd2};
  localparam logic [115:0] STATUS_RESET = {96'd0, 20'h0_4fff};

  logic         config_request;
  logic         config_ack;
  logic         config_ack_sync;
  logic         config_request_sync;
  logic [56:0]  config_hold;

  logic         status_request;
  logic         status_ack;
  logic         status_ack_sync;
  logic         status_request_sync;
  logic [115:0] status_hold;

  // clk side: settle after reset
  // A request that the reset dropped can still be on its way through the pclk synchronizer, and
  // its ack can still come. We raise no request for 48 cycles (60 ns, six pclk periods) after the
  // reset, by which time the pclk side has seen the request low, dropped any ack and the ack
  // synchronizer shows it. Without the wait a stale ack and a new request can stay in flight
  // together, and the handshake then runs twice as fast with every answer one request late.
  logic [5:0] settle;
  logic       settled;

  assign settled = settle == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      settle <= 6'd47;
    end else if (!settled) begin
      settle <= settle - 6'd1;
    end
  end

  rae_sync u_config_ack_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  rae_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // clk side: snapshot request
  // A snapshot is pending from the end of reset and from every grid start.
  logic pending;
  logic raise_config;
  logic take_config;

  assign raise_config = pending & settled & ~config_request & ~config_ack_sync;
  assign take_config = config_request & config_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      pending <= 1'b1;
      config_request <= 1'b0;
      snap_done <= 1'b0;
    end else begin
      snap_done <= take_config;
      if (raise_config) begin
        config_request <= 1'b1;
        pending <= snap_request;
      end else begin
        pending <= pending | snap_request;
        if (take_config) begin
          config_request <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      {snap_carriers, snap_ports, snap_scale, snap_margin, snap_hyst} <= CONFIG_RESET;
    end else if (take_config) begin
      {snap_carriers, snap_ports, snap_scale, snap_margin, snap_hyst} <= config_hold;
    end
  end

  // clk side: status copy
  logic start_status;
  logic status_clk;

  assign start_status = settled & ~status_request & ~status_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      status_request <= 1'b0;
    end else if (start_status) begin
      status_request <= 1'b1;
    end else if (status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  rae_clock_gate u_status_hold_gate (
    .clk     (clk),
    .en      (start_status | ~rst_clk_n),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_clk_n) begin
      status_hold <= STATUS_RESET;
    end else begin
      status_hold <= status_live;
    end
  end

  // pclk side: snapshot answer
  // The clk side takes the hold register within three clk cycles of the ack, well inside one
  // pclk period, so a presetn that clears the hold register can never meet that capture.
  rae_sync u_config_request_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      config_ack <= 1'b0;
      config_hold <= CONFIG_RESET;
    end else if (config_request_sync & ~config_ack) begin
      config_ack <= 1'b1;
      config_hold <= {active_carriers, active_ports, active_scale, active_margin, active_hyst};
    end else if (~config_request_sync & config_ack) begin
      config_ack <= 1'b0;
    end
  end

  // pclk side: status copy
  // rst_n can clear the clk side's hold register in the very cycle that we sample it. So we
  // sample it once, compare the sample with the register one pclk cycle later, and only keep a
  // sample that was still equal, which is always a coherent copy.
  rae_sync u_status_request_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  logic [115:0] status_sample;
  logic         take_status;
  logic         check_sample;
  logic         sample_good;
  logic         sample_clk;
  logic         copy_clk;

  assign take_status = status_request_sync & ~status_ack;

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      status_ack <= 1'b0;
      check_sample <= 1'b0;
      sample_good <= 1'b0;
    end else begin
      check_sample <= take_status;
      sample_good <= check_sample & (status_sample == status_hold);
      if (take_status) begin
        status_ack <= 1'b1;
      end else if (~status_request_sync) begin
        status_ack <= 1'b0;
      end
    end
  end

  rae_clock_gate u_status_sample_gate (
    .clk     (pclk),
    .en      (take_status | ~rst_apb_n),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!rst_apb_n) begin
      status_sample <= STATUS_RESET;
    end else begin
      status_sample <= status_hold;
    end
  end

  rae_clock_gate u_status_copy_gate (
    .clk     (pclk),
    .en      (sample_good | ~rst_apb_n),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_apb_n) begin
      status_copy <= STATUS_RESET;
    end else begin
      status_copy <= status_sample;
    end
  end

endmodule
