// Gram unit: per-sample Hermitian sums of the branch outer products on GRAM_MULTS multipliers.
//
// The 128 real products of a sample form a fixed sequence in which the products of one sum are
// adjacent, and lane m takes positions m*CYCLES to m*CYCLES+CYCLES-1 of it, one per cycle. A lane
// selects its operands, multiplies, and adds the product into the register of its sum, so every
// sum register is its own accumulator. A sum cut by a lane boundary is finished by two lanes one
// after the other. Ports 0 and 1 are summed per branch, and the pair and full-set entries of those
// ports are formed by adders at the output. All slot decodes are registered from slot_next, and the
// outputs are registered at the end of slot 2, so the solver samples them in slot 3.
module rae_gram #(
  parameter int GRAM_MULTS = 10
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           active,
  input  logic [3:0]     slot_next,
  input  logic [3:0]     port_enable,
  input  logic [511:0]   sample,
  output logic [4*25-1:0] full_diag,
  output logic [6*26-1:0] full_re,
  output logic [6*26-1:0] full_im,
  output logic [6*24-1:0] pair_g00,
  output logic [6*24-1:0] pair_g11,
  output logic [6*25-1:0] pair_re,
  output logic [6*25-1:0] pair_im
);

  localparam int CYCLES  = (128 + GRAM_MULTS - 1) / GRAM_MULTS;
  localparam int SUMS    = 28;
  localparam int WIDE    = 35;

  // fields of a product
  localparam int SOURCE_A = 0;
  localparam int SOURCE_B = 1;
  localparam int TARGET   = 2;
  localparam int SUBTRACT = 3;
  localparam int TOP_PORT = 4;

  // Sum registers: 0-4 real and 5-9 imaginary parts of g(2,0), g(2,1), g(3,0), g(3,1), g(3,2),
  // 10-11 diagonal g22 and g33, then for branch b from 12+4b: |h(b,0)|^2, |h(b,1)|^2 and the
  // real and imaginary parts of h(b,1)*conj(h(b,0)).
  function automatic int sum_width(int t);
    if (t < 5)  return 35;
    if (t < 12) return 34;
    case ((t - 12) % 4)
      2:       return 33;
      default: return 32;
    endcase
  endfunction

  function automatic bit sum_signed(int t);
    if (t < 10) return 1'b1;
    if (t < 12) return 1'b0;
    return ((t - 12) % 4) >= 2;
  endfunction

  // Product p of the sample sequence. A source is the 16-bit value 8*port + 2*branch + part of
  // the sample, with part 1 for I and 0 for Q. The 32 squares come last, so that the lanes that
  // hold nothing else can use a squarer instead of a multiplier.
  function automatic int product_field(int p, int field);
    int high, low, branch, r, q;
    int source_a, source_b, target, subtract, top_port;
    if (p < 80) begin
      // g(i,j) block: real part Ii*Ij + Qi*Qj, then imaginary part Qi*Ij - Ii*Qj
      high = (p < 32) ? 2 : 3;
      case (p / 16)
        0, 2:    low = 0;
        1, 3:    low = 1;
        default: low = 2;
      endcase
      q        = p % 16;
      branch   = (q % 8) / 2;
      r        = q % 2;
      source_b = 8 * low + 2 * branch + 1 - r;
      top_port = high;
      if (q < 8) begin
        source_a = 8 * high + 2 * branch + 1 - r;
        target   = p / 16;
        subtract = 0;
      end else begin
        source_a = 8 * high + 2 * branch + r;
        target   = 5 + p / 16;
        subtract = r;
      end
    end else if (p < 96) begin
      // ports 0 and 1 of one branch: real part I1*I0 + Q1*Q0, imaginary part Q1*I0 - I1*Q0
      branch   = (p - 80) / 4;
      top_port = 1;
      case (p % 4)
        0: begin
          source_a = 8 + 2 * branch + 1;
          source_b = 2 * branch + 1;
        end
        1: begin
          source_a = 8 + 2 * branch;
          source_b = 2 * branch;
        end
        2: begin
          source_a = 8 + 2 * branch;
          source_b = 2 * branch + 1;
        end
        default: begin
          source_a = 8 + 2 * branch + 1;
          source_b = 2 * branch;
        end
      endcase
      target   = (p % 4 < 2) ? 14 + 4 * branch : 15 + 4 * branch;
      subtract = (p % 4 == 3) ? 1 : 0;
    end else begin
      // squares, port by port: |h(b,0)|^2 and |h(b,1)|^2 per branch, then g22 and g33
      high     = (p - 96) / 8;
      branch   = ((p - 96) % 8) / 2;
      source_a = 8 * high + 2 * branch + 1 - p % 2;
      source_b = source_a;
      target   = (high < 2) ? 12 + high + 4 * branch : 8 + high;
      subtract = 0;
      top_port = high;
    end
    case (field)
      SOURCE_A: return source_a;
      SOURCE_B: return source_b;
      TARGET:   return target;
      SUBTRACT: return subtract;
      default:  return top_port;
    endcase
  endfunction

  // select slots in which lane m takes source v as operand a (which = SOURCE_A) or b
  function automatic logic [15:0] source_slots(int m, int v, int which);
    logic [15:0] mask;
    int p;
    mask = '0;
    for (int s = 0; s < CYCLES; s++) begin
      p = m * CYCLES + s;
      if (p < 128 && product_field(p, which) == v) mask[s] = 1'b1;
    end
    return mask;
  endfunction

  // select slot in which sum t gets its first product of a sample
  function automatic int start_slot(int t);
    int first;
    first = CYCLES;
    for (int p = 0; p < 128; p++) begin
      if (product_field(p, TARGET) == t && (p % CYCLES) < first) first = p % CYCLES;
    end
    return first;
  endfunction

  // Slots in which lane m adds into sum t, counted at the accumulate stage. There the product
  // register holds the product selected two slots earlier, so bit s stands for select slot s - 2.
  // With starts set the mask keeps the slot that starts the sum from zero, otherwise the slots
  // that continue it.
  function automatic logic [15:0] sum_slots(int m, int t, bit starts);
    logic [15:0] mask;
    int u, p;
    mask = '0;
    for (int s = 0; s < CYCLES; s++) begin
      u = (s + CYCLES - 2) % CYCLES;
      p = m * CYCLES + u;
      if (p < 128 && product_field(p, TARGET) == t && ((u == start_slot(t)) == starts)) mask[s] = 1'b1;
    end
    return mask;
  endfunction

  // slots in which lane m inverts its product, counted at the accumulate stage like sum_slots
  function automatic logic [15:0] subtract_slots(int m);
    logic [15:0] mask;
    int p;
    mask = '0;
    for (int s = 0; s < CYCLES; s++) begin
      p = (s + CYCLES - 2) % CYCLES + m * CYCLES;
      if (p < 128 && product_field(p, SUBTRACT) != 0) mask[s] = 1'b1;
    end
    return mask;
  endfunction

  // lanes that add into sum t, in lane order
  function automatic int writer(int t, int which);
    int found, p;
    bit hit;
    found = 0;
    for (int m = 0; m < GRAM_MULTS; m++) begin
      hit = 1'b0;
      for (int u = 0; u < CYCLES; u++) begin
        p = m * CYCLES + u;
        if (p < 128 && product_field(p, TARGET) == t) hit = 1'b1;
      end
      if (hit) begin
        if (found == which) return m;
        found++;
      end
    end
    return -1;
  endfunction

  logic            pipe_clk;
  logic [WIDE-1:0] sum_value [SUMS];
  logic [WIDE-1:0] lane_sum  [GRAM_MULTS];

  // Reset copies, one for each lane, each sum and the output slot decode, so that no register
  // resets the whole unit. Only the slot decodes take a reset. Every sum starts each sample from
  // zero, and the output registers are read only with the solver strobe, so the datapath needs none.

  // operand and product registers run only during a walk
  rae_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (active),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  for (genvar m = 0; m < GRAM_MULTS; m++) begin : g_lane
    logic lane_rst_n;

    (* keep *) always_ff @(posedge clk) lane_rst_n <= rst_n;

    logic [CYCLES-1:0] keep;
    logic [CYCLES-1:0] subtract;
    logic [31:0]       product;
    logic [WIDE-1:0]   read_term [SUMS];
    logic [WIDE-1:0]   accumulated;
    logic [WIDE-1:0]   addend;

    // Operand select, as an AND-OR over the sources that the lane uses. Idle slots and masked
    // ports select nothing and give zero.
    logic [15:0] select_a [32];
    logic [15:0] select_b [32];
    logic [15:0] chosen_a;
    logic [15:0] chosen_b;
    logic        keep_now;
    logic        subtract_now;

    // Every slot decode of the lane is a register loaded from slot_next, one per select, to keep
    // the slot counter's fan-out out of the operand and accumulate paths. The keep attribute stops
    // synthesis from merging equal decodes of different lanes into one register of large fan-out.
    for (genvar v = 0; v < 32; v++) begin : g_source
      localparam logic [15:0] SLOTS_A = source_slots(m, v, SOURCE_A);
      localparam logic [15:0] SLOTS_B = source_slots(m, v, SOURCE_B);
      logic take_a;
      logic take_b;

      if (SLOTS_A != 0) begin : g_take_a
        (* keep *) always_ff @(posedge clk) begin
          if (!lane_rst_n) take_a <= 1'b0;
          else        take_a <= SLOTS_A[slot_next];
        end
      end else begin : g_skip_a
        assign take_a = 1'b0;
      end

      if (SLOTS_B != 0) begin : g_take_b
        (* keep *) always_ff @(posedge clk) begin
          if (!lane_rst_n) take_b <= 1'b0;
          else        take_b <= SLOTS_B[slot_next];
        end
      end else begin : g_skip_b
        assign take_b = 1'b0;
      end

      assign select_a[v] = take_a ? sample[16*v +: 16] : '0;
      assign select_b[v] = take_b ? sample[16*v +: 16] : '0;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!lane_rst_n) keep_now <= 1'b0;
      else        keep_now <= keep[slot_next];
    end

    if (subtract_slots(m) != 0) begin : g_subtract
      (* keep *) always_ff @(posedge clk) begin
        if (!lane_rst_n) subtract_now <= 1'b0;
        else        subtract_now <= subtract[slot_next];
      end
    end else begin : g_add_only
      assign subtract_now = 1'b0;
    end

    always_comb begin
      chosen_a = '0;
      chosen_b = '0;
      for (int v = 0; v < 32; v++) begin
        chosen_a = chosen_a | select_a[v];
        chosen_b = chosen_b | select_b[v];
      end
    end

    for (genvar s = 0; s < CYCLES; s++) begin : g_slot
      localparam int P  = m * CYCLES + s;
      localparam int PA = (P + CYCLES - 2) % CYCLES + m * CYCLES;
      assign keep[s]     = (P < 128) && port_enable[product_field((P < 128) ? P : 0, TOP_PORT)];
      assign subtract[s] = (PA < 128) && (product_field((PA < 128) ? PA : 0, SUBTRACT) != 0);
    end

    if (m * CYCLES >= 96) begin : g_square
      // a lane of squares only: one magnitude register and a squarer
      logic [15:0] selected;
      logic [15:0] magnitude;
      logic [30:0] square;

      assign selected = chosen_a;

      always_ff @(posedge pipe_clk) begin
        if (!keep_now) magnitude <= '0;
        else           magnitude <= selected[15] ? 16'(-selected) : selected;
      end

      rae_gram_square u_square (
        .magnitude (magnitude),
        .square    (square)
      );

      always_ff @(posedge pipe_clk) product <= {1'b0, square};
    end else begin : g_multiply
      logic [15:0] operand_a;
      logic [15:0] operand_b;
      logic [31:0] full_product;

      always_ff @(posedge pipe_clk) begin
        if (!keep_now) begin
          operand_a <= '0;
          operand_b <= '0;
        end else begin
          operand_a <= chosen_a;
          operand_b <= chosen_b;
        end
      end

      rae_gram_mult u_mult (
        .multiplicand (operand_a),
        .multiplier   (operand_b),
        .product      (full_product)
      );

      always_ff @(posedge pipe_clk) product <= full_product;
    end

    // accumulate
    for (genvar t = 0; t < SUMS; t++) begin : g_read
      localparam logic [15:0] CONTINUES = sum_slots(m, t, 1'b0);
      if (CONTINUES != 0) begin : g_used
        logic continues;

        (* keep *) always_ff @(posedge clk) begin
          if (!lane_rst_n) continues <= 1'b0;
          else        continues <= CONTINUES[slot_next];
        end

        assign read_term[t] = continues ? sum_value[t] : '0;
      end else begin : g_unused
        assign read_term[t] = '0;
      end
    end

    always_comb begin
      accumulated = '0;
      for (int t = 0; t < SUMS; t++) accumulated = accumulated | read_term[t];
    end

    assign addend      = {{(WIDE - 32){product[31]}}, product} ^ {WIDE{subtract_now}};
    assign lane_sum[m] = accumulated + addend + WIDE'(subtract_now);
  end

  for (genvar t = 0; t < SUMS; t++) begin : g_sum
    localparam int          WIDTH  = sum_width(t);
    localparam int          FIRST  = writer(t, 0);
    localparam int          SECOND = writer(t, 1);
    localparam logic [15:0] FIRST_SLOTS = sum_slots(FIRST, t, 1'b0) | sum_slots(FIRST, t, 1'b1);
    localparam logic [15:0] SECOND_SLOTS =
      (SECOND < 0) ? 16'd0 : (sum_slots(SECOND, t, 1'b0) | sum_slots(SECOND, t, 1'b1));
    logic             load;
    logic [WIDE-1:0]  next;
    logic [WIDTH-1:0] value;
    logic             sum_clk;

    logic             writes;
    logic             sum_rst_n;

    (* keep *) always_ff @(posedge clk) sum_rst_n <= rst_n;

    (* keep *) always_ff @(posedge clk) begin
      if (!sum_rst_n) writes <= 1'b0;
      else        writes <= FIRST_SLOTS[slot_next] || SECOND_SLOTS[slot_next];
    end

    assign load = active && writes;

    if (SECOND < 0) begin : g_one_writer
      assign next = lane_sum[FIRST];
    end else begin : g_two_writers
      logic second;

      (* keep *) always_ff @(posedge clk) begin
        if (!sum_rst_n) second <= 1'b0;
        else        second <= SECOND_SLOTS[slot_next];
      end

      assign next = second ? lane_sum[SECOND] : lane_sum[FIRST];
    end

    rae_clock_gate u_sum_gate (
      .clk     (clk),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) value <= next[WIDTH-1:0];

    if (sum_signed(t)) begin : g_sign
      assign sum_value[t] = {{(WIDE - WIDTH){value[WIDTH-1]}}, value};
    end else begin : g_zero
      assign sum_value[t] = {{(WIDE - WIDTH){1'b0}}, value};
    end
  end

  logic [4*25-1:0] final_full_diag;
  logic [6*26-1:0] final_full_re;
  logic [6*26-1:0] final_full_im;
  logic [6*24-1:0] final_pair_g00;
  logic [6*24-1:0] final_pair_g11;
  logic [6*25-1:0] final_pair_re;
  logic [6*25-1:0] final_pair_im;

  // pair sums from the per-branch values of ports 0 and 1
  function automatic int pair_branch(int q, bit high);
    case (q)
      0:       return high ? 1 : 0;
      1:       return high ? 2 : 0;
      2:       return high ? 3 : 0;
      3:       return high ? 2 : 1;
      4:       return high ? 3 : 1;
      default: return high ? 3 : 2;
    endcase
  endfunction

  logic [32:0] pair_sum_g00 [6];
  logic [32:0] pair_sum_g11 [6];
  logic [33:0] pair_sum_re  [6];
  logic [32:0] pair_sum_im  [6];

  for (genvar q = 0; q < 6; q++) begin : g_pair
    localparam int B0 = 12 + 4 * pair_branch(q, 1'b0);
    localparam int B1 = 12 + 4 * pair_branch(q, 1'b1);
    assign pair_sum_g00[q] = sum_value[B0][32:0] + sum_value[B1][32:0];
    assign pair_sum_g11[q] = sum_value[B0 + 1][32:0] + sum_value[B1 + 1][32:0];
    assign pair_sum_re[q]  = sum_value[B0 + 2][33:0] + sum_value[B1 + 2][33:0];
    assign pair_sum_im[q]  = sum_value[B0 + 3][32:0] + sum_value[B1 + 3][32:0];

    assign final_pair_g00[24*q +: 24] = pair_sum_g00[q][32:9];
    assign final_pair_g11[24*q +: 24] = pair_sum_g11[q][32:9];
    assign final_pair_re[25*q +: 25]  = pair_sum_re[q][33:9];
    assign final_pair_im[25*q +: 25]  = {pair_sum_im[q][32], pair_sum_im[q][32:9]};
  end

  // full set: ports 0 and 1 from pairs (0,1) and (2,3), the rest from the sum registers
  logic [33:0] full_sum_g00;
  logic [33:0] full_sum_g11;
  logic [34:0] full_sum_re;
  logic [33:0] full_sum_im;

  assign full_sum_g00 = {1'b0, pair_sum_g00[0]} + {1'b0, pair_sum_g00[5]};
  assign full_sum_g11 = {1'b0, pair_sum_g11[0]} + {1'b0, pair_sum_g11[5]};
  assign full_sum_re  = {pair_sum_re[0][33], pair_sum_re[0]} + {pair_sum_re[5][33], pair_sum_re[5]};
  assign full_sum_im  = {pair_sum_im[0][32], pair_sum_im[0]} + {pair_sum_im[5][32], pair_sum_im[5]};

  assign final_full_diag[0 +: 25]  = full_sum_g00[33:9];
  assign final_full_diag[25 +: 25] = full_sum_g11[33:9];
  assign final_full_diag[50 +: 25] = sum_value[10][33:9];
  assign final_full_diag[75 +: 25] = sum_value[11][33:9];

  assign final_full_re[0 +: 26] = full_sum_re[34:9];
  assign final_full_im[0 +: 26] = {full_sum_im[33], full_sum_im[33:9]};
  for (genvar o = 1; o < 6; o++) begin : g_full
    assign final_full_re[26*o +: 26] = sum_value[o - 1][34:9];
    assign final_full_im[26*o +: 26] = sum_value[o + 4][34:9];
  end

  // output registers, loaded as the sums complete
  logic at_two;
  logic out_clk;
  logic out_rst_n;

  (* keep *) always_ff @(posedge clk) out_rst_n <= rst_n;

  (* keep *) always_ff @(posedge clk) begin
    if (!out_rst_n) at_two <= 1'b0;
    else        at_two <= (slot_next == 4'd2);
  end

  rae_clock_gate u_out_gate (
    .clk     (clk),
    .en      (active & at_two),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // The top two bits of every imaginary lane are equal, so one of them is stored and copied on the
  // way out. As two registers, synthesis merged them and the netlist lost one of the RTL's names.
  logic [6*25-1:0] full_im_low;
  logic [6*24-1:0] pair_im_low;

  always_ff @(posedge out_clk) begin
    full_diag <= final_full_diag;
    full_re   <= final_full_re;
    pair_g00  <= final_pair_g00;
    pair_g11  <= final_pair_g11;
    pair_re   <= final_pair_re;
    for (int lane = 0; lane < 6; lane++) begin
      full_im_low[25*lane +: 25] <= final_full_im[26*lane +: 25];
      pair_im_low[24*lane +: 24] <= final_pair_im[25*lane +: 24];
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_im_sign
    assign full_im[26*lane +: 26] = {full_im_low[25*lane + 24], full_im_low[25*lane +: 25]};
    assign pair_im[25*lane +: 25] = {pair_im_low[24*lane + 23], pair_im_low[24*lane +: 24]};
  end

endmodule
