// Estimate fan-out: one stage in the top strip, then one register set per column tap
//
// The first stage decodes the partition into eight write enables. Each of the four taps in the
// interface channel then drives the two partitions of its column, u_part_c in the north row and
// u_part_(c+4) in the south row. The walk start and the partitions' configuration travel through
// the same two stages, so the walk start always arrives behind the grid's last word.
module rae_est_fanout (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 word_valid,
  input  logic [2:0]           word_part,
  input  logic [7:0]           word_addr,
  input  logic [1:0]           word_port,
  input  logic [127:0]         word_data,
  input  logic                 walk_start,
  input  logic [1:0]           cfg_carriers,
  input  logic [2:0]           cfg_ports,

  output logic [3:0]           tap_valid_north,
  output logic [3:0]           tap_valid_south,
  output logic [3:0][7:0]      tap_addr,
  output logic [3:0][1:0]      tap_port,
  output logic [3:0][127:0]    tap_data,
  output logic [3:0]           tap_walk_start,
  output logic [3:0][7:0]      tap_samples_north,
  output logic [3:0][7:0]      tap_samples_south,
  output logic [3:0][2:0]      tap_ports
);

  // Strip stage
  logic [7:0]   strip_valid;
  logic [7:0]   strip_addr;
  logic [1:0]   strip_port;
  logic [127:0] strip_data;
  logic         strip_walk_start;
  logic [1:0]   strip_carriers;
  logic [2:0]   strip_ports;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= '0;
      strip_walk_start <= 1'b0;
      strip_carriers <= 2'd3;
      strip_ports <= 3'd4;
    end else begin
      strip_valid <= {7'd0, word_valid} << word_part;
      strip_walk_start <= walk_start;
      strip_carriers <= cfg_carriers;
      strip_ports <= cfg_ports;
    end
  end

  // Word registers of both stages have no reset; the valid bits above qualify them.
  always_ff @(posedge clk) begin
    if (word_valid) begin
      strip_addr <= word_addr;
      strip_port <= word_port;
    end
  end

  logic strip_clk;

  rae_clock_gate u_strip_gate (
    .clk     (clk),
    .en      (word_valid),
    .scan_en (scan_en),
    .gclk    (strip_clk)
  );

  always_ff @(posedge strip_clk) strip_data <= word_data;

  // Samples owned by each partition, min(205, max(0, 546 * carriers - 205 p))
  function automatic logic [7:0] part_samples(input logic [1:0] carriers, input int part);
    logic [11:0] grid_size;
    int          remaining;
    grid_size = 12'd546 * {10'd0, carriers};
    remaining = int'(grid_size) - 205 * part;
    if (remaining <= 0) begin
      return 8'd0;
    end
    if (remaining >= 205) begin
      return 8'd205;
    end
    return 8'(remaining);
  endfunction

  // Column taps
  for (genvar column = 0; column < 4; column++) begin : g_tap
    logic         valid_north;
    logic         valid_south;
    logic [7:0]   addr;
    logic [1:0]   port;
    logic [127:0] data;
    logic         walk;
    logic [7:0]   samples_north;
    logic [7:0]   samples_south;
    logic [2:0]   ports;
    logic         load;
    logic         data_clk;

    assign load = strip_valid[column] | strip_valid[column + 4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_north <= 1'b0;
        valid_south <= 1'b0;
        walk <= 1'b0;
        samples_north <= part_samples(2'd3, column);
        samples_south <= part_samples(2'd3, column + 4);
        ports <= 3'd4;
      end else begin
        valid_north <= strip_valid[column];
        valid_south <= strip_valid[column + 4];
        walk <= strip_walk_start;
        samples_north <= part_samples(strip_carriers, column);
        samples_south <= part_samples(strip_carriers, column + 4);
        ports <= strip_ports;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        addr <= strip_addr;
        port <= strip_port;
      end
    end

    rae_clock_gate u_tap_gate (
      .clk     (clk),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) data <= strip_data;

    assign tap_valid_north[column] = valid_north;
    assign tap_valid_south[column] = valid_south;
    assign tap_addr[column] = addr;
    assign tap_port[column] = port;
    assign tap_data[column] = data;
    assign tap_walk_start[column] = walk;
    assign tap_samples_north[column] = samples_north;
    assign tap_samples_south[column] = samples_south;
    assign tap_ports[column] = ports;
  end

endmodule
