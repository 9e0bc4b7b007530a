// Estimate link ingress: hold register, sideband check and sample placement
//
// Every accepted word is compared with the place that the grid order expects next. That place is
// kept in running counters (sample, port, carrier, partition, local address), so no divider is
// needed. A word with sample 0 and port 0 starts a grid in any state. It is held here until the
// configuration snapshot for the new grid has returned, and is then checked and released. We decide
// est_ready from the word in its own handshake cycle, so the link closes in the very next cycle
// after a grid start or after the last word of a complete grid.
module rae_est_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         est_valid,
  input  logic [127:0] est_data,
  input  logic [15:0]  est_side,
  output logic         est_ready,

  input  logic [1:0]   cfg_carriers,
  input  logic [2:0]   cfg_ports,
  output logic         snap_request,
  input  logic         snap_done,
  input  logic         rf_done,

  output logic         word_valid,
  output logic [2:0]   word_part,
  output logic [7:0]   word_addr,
  output logic [1:0]   word_port,
  output logic [127:0] word_data,
  output logic         grid_complete,
  output logic         grid_reject
);

  typedef enum logic [2:0] {
    BOOT = 3'd0,
    IDLE = 3'd1,
    SNAP = 3'd2,
    RECV = 3'd3,
    FAIL = 3'd4,
    DONE = 3'd5
  } state_t;

  state_t state;
  logic   ready;

  logic [10:0] sample_count;
  logic [1:0]  port_count;
  logic [1:0]  carrier_count;
  logic [9:0]  carrier_sample;
  logic [2:0]  part_count;
  logic [7:0]  addr_count;
  logic        sample_final;

  logic first_ok;
  logic first_last;

  // Handshake and word class
  logic handshake;
  logic grid_start;
  logic word_last;

  assign est_ready = ready;
  assign handshake = est_valid & est_ready;
  assign grid_start = est_side[12:0] == 13'd0;
  assign word_last = est_side[15];

  // Expected place
  logic        port_final;
  logic        expect_last;
  logic [15:0] expect_side;
  logic        side_match;

  assign port_final = {1'b0, port_count} == cfg_ports - 3'd1;
  assign expect_last = sample_final & port_final;
  assign expect_side = {expect_last, carrier_count, port_count, sample_count};
  assign side_match = est_side == expect_side;

  logic in_recv;
  logic in_fail;
  logic in_idle;
  logic in_snap;
  logic release_first;
  logic advance;
  logic accept_word;
  logic complete_word;

  assign in_recv = state == RECV;
  assign in_fail = state == FAIL;
  assign in_idle = state == IDLE;
  assign in_snap = state == SNAP;
  assign release_first = in_snap & snap_done;
  assign accept_word = in_recv & handshake & side_match;
  assign complete_word = accept_word & expect_last;
  assign advance = (in_recv & handshake & ~grid_start) | (release_first & first_ok);

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BOOT;
      ready <= 1'b0;
    end else begin
      case (state)
        BOOT: begin
          if (snap_done) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        SNAP: begin
          if (snap_done) begin
            ready <= 1'b1;
            if (first_ok) begin
              state <= RECV;
            end else if (first_last) begin
              state <= IDLE;
            end else begin
              state <= FAIL;
            end
          end
        end
        DONE: begin
          if (rf_done) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
          if (handshake) begin
            if (grid_start) begin
              state <= SNAP;
              ready <= 1'b0;
            end else if (complete_word) begin
              state <= DONE;
              ready <= 1'b0;
            end else if (accept_word) begin
              state <= RECV;
            end else if (word_last) begin
              state <= IDLE;
            end else begin
              state <= FAIL;
            end
          end
        end
      endcase
    end
  end

  // First word of a grid
  // Its sample and port are zero by definition, so only the carrier and last bits can be wrong.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_ok <= 1'b0;
      first_last <= 1'b0;
    end else if (handshake & grid_start) begin
      first_ok <= est_side[15:13] == 3'd0;
      first_last <= word_last;
    end
  end

  // Place counters
  always_ff @(posedge clk) begin
    if (!rst_n || (handshake && grid_start)) begin
      sample_count <= '0;
      port_count <= '0;
      carrier_count <= '0;
      carrier_sample <= '0;
      part_count <= '0;
      addr_count <= '0;
      sample_final <= 1'b0;
    end else if (advance) begin
      if (port_final) begin
        port_count <= '0;
        sample_count <= sample_count + 11'd1;
        sample_final <= (carrier_sample == 10'd544) & (carrier_count == cfg_carriers - 2'd1);
        if (carrier_sample == 10'd545) begin
          carrier_sample <= '0;
          carrier_count <= carrier_count + 2'd1;
        end else begin
          carrier_sample <= carrier_sample + 10'd1;
        end
        if (addr_count == 8'd204) begin
          addr_count <= '0;
          part_count <= part_count + 3'd1;
        end else begin
          addr_count <= addr_count + 8'd1;
        end
      end else begin
        port_count <= port_count + 2'd1;
      end
    end
  end

  // Outgoing word
  // word_part keeps its reset because the fan-out shifts word_valid by it, and an unknown shift
  // amount would make every write enable unknown in simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_part <= '0;
    end else begin
      word_valid <= accept_word | (release_first & first_ok);
      if (handshake) begin
        word_part <= grid_start ? 3'd0 : part_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      word_addr <= grid_start ? 8'd0 : addr_count;
      word_port <= grid_start ? 2'd0 : port_count;
    end
  end

  logic data_clk;

  rae_clock_gate u_data_gate (
    .clk     (clk),
    .en      (handshake),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) word_data <= est_data;

  // Grid events
  logic reject_now;

  assign reject_now = (handshake & grid_start & (in_recv | in_fail))
                    | (handshake & ~grid_start & word_last & (in_idle | in_fail | (in_recv & ~side_match)))
                    | (release_first & ~first_ok & first_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_complete <= 1'b0;
      grid_reject <= 1'b0;
      snap_request <= 1'b0;
    end else begin
      grid_complete <= complete_word;
      grid_reject <= reject_now;
      snap_request <= handshake & grid_start;
    end
  end

endmodule
