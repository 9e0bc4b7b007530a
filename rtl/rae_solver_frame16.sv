// Hermitian solver on a 16-slot frame, used at CYCLES = 16.
//
// The same graph of operations as the 11-slot solver runs on fewer units, each busy in more of the
// slots: seven float multipliers, three float adders, one converter, two reciprocals, two code units and
// one Gram code unit. The pair products are made on the last two multipliers in integer mode, and the
// pair unit only subtracts them and forms the numerators. A sample stays STAGES frames, and a result
// read after its unit's next result moves to a hold register, or on through copy registers when it
// lives past a frame.
module rae_solver_frame16 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [99:0]  full_diag,
  input  logic [155:0] full_re,
  input  logic [155:0] full_im,
  input  logic [143:0] pair_g00,
  input  logic [143:0] pair_g11,
  input  logic [149:0] pair_re,
  input  logic [149:0] pair_im,
  output logic         out_valid,
  output logic [223:0] out_code
);

  localparam int SLOTS = 16;
  localparam int STAGES = 6;
  localparam int OUT_SLOT = 4;
  localparam int MULS = 7;
  localparam int ADDS = 3;
  localparam int SLOT_COPIES = 20;

  logic [3:0]        slot;
  logic              frame_end;
  logic [STAGES-1:0] stage_valid;
  logic              busy;
  logic [SLOTS-1:0]  at;

  logic              frame_rst_n;
  logic              cvt_rst_n;

  logic              in_en;
  logic              in_clk;
  logic [24:0]       fd_q [4];
  logic [25:0]       fre_q [6];
  logic [25:0]       fim_q [6];
  logic [23:0]       g00_q [6];
  logic [23:0]       g11_q [6];
  logic [23:0]       re_q [6];
  logic [23:0]       im_q [6];

  logic              mul_go [MULS];
  logic              mul_int [MULS];
  logic [32:0]       mul_a [MULS];
  logic [32:0]       mul_b [MULS];
  logic [32:0]       mul_y [MULS];
  logic [47:0]       mul_p [MULS];
  logic              add_go [ADDS];
  logic              add_neg_a [ADDS];
  logic              add_neg_b [ADDS];
  logic [32:0]       add_a [ADDS];
  logic [32:0]       add_b [ADDS];
  logic [32:0]       add_y [ADDS];
  logic              cvt_go [1];
  logic              cvt_plus [1];
  logic [25:0]       cvt_x [1];
  logic [32:0]       cvt_y [1];
  logic              rcp_go [2];
  logic              rcp_int [2];
  logic [32:0]       rcp_x [2];
  logic [24:0]       rcp_g [2];
  logic [24:0]       rcp_g_next [2];
  logic [32:0]       rcp_y [2];
  logic              code_go [2];
  logic              code_m1 [2];
  logic [32:0]       code_a [2];
  logic [7:0]        code_y [2];
  logic              icode_go;
  logic [24:0]       icode_x;
  logic [7:0]        icode_y;
  logic [32:0]       pair_y [1];
  logic [143:0]      det_g00;
  logic [143:0]      det_g11;

  // hold and copy registers, with the values that pass through them
  logic [32:0] add0_hold0;  // a1_22
  logic [32:0] add0_hold1;  // a1_32r
  logic [32:0] add0_hold2;  // a1_33
  logic [32:0] add0_hold3;  // a1_22_u, det23
  logic [32:0] add0_hold4;  // q21, a2_33
  logic [32:0] add0_hold5;  // a1_32_ur, a1_31i, a1_31_ur
  logic [32:0] add0_hold6;  // M20r
  logic [32:0] add1_hold0;  // M30r, s03
  logic [32:0] add1_hold1;  // a1_32i
  logic [32:0] add1_hold2;  // a1_21i, q32
  logic [32:0] add1_hold3;  // z30_r, y30_i
  logic [32:0] add1_hold4;  // a2_32i
  logic [32:0] add2_hold0;  // a1_31r
  logic [32:0] add2_hold1;  // a1_21r, y30_r
  logic [32:0] add2_hold2;  // z30_i, M20i
  logic [32:0] add2_hold3;  // x20_i, x30_r, M30i
  logic [7:0] code0_hold0;  // fc2
  logic [7:0] code0_hold1;  // pc2_4
  logic [7:0] code0_hold2;  // pc3_1
  logic [7:0] code0_hold3;  // pc2_1
  logic [7:0] code0_hold4;  // pc3_0
  logic [7:0] code0_hold5;  // fc5
  logic [7:0] code0_hold6;  // fc1
  logic [7:0] code0_hold7;  // fc4
  logic [7:0] code0_hold8;  // fc9
  logic [7:0] code0_hold9;  // fc3
  logic [7:0] code0_hold10;  // fc7
  logic [7:0] code1_hold0;  // pc3_4
  logic [7:0] code1_hold1;  // pc3_2
  logic [7:0] code1_hold2;  // pc2_3
  logic [7:0] code1_hold3;  // pc2_0
  logic [7:0] code1_hold4;  // pc3_5
  logic [7:0] code1_hold5;  // pc2_5
  logic [7:0] code1_hold6;  // pc3_3
  logic [7:0] code1_hold7;  // pc2_2
  logic [7:0] code1_hold8;  // fc8
  logic [32:0] cvt0_hold0;  // B20i
  logic [32:0] cvt0_hold1;  // B10i
  logic [32:0] cvt0_hold2;  // B20r
  logic [32:0] cvt0_hold3;  // B10r
  logic [32:0] cvt0_hold4;  // B21i
  logic [32:0] cvt0_hold5;  // B30r, B31i
  logic [32:0] cvt0_hold6;  // A1
  logic [32:0] cvt0_hold7;  // B31r, B32i
  logic [32:0] cvt0_hold8;  // B30i
  logic [7:0] icode0_hold0;  // fc0
  logic [7:0] icode0_hold1;  // pc1_5
  logic [7:0] icode0_hold2;  // pc1_4
  logic [7:0] icode0_hold3;  // pc1_3
  logic [7:0] icode0_hold4;  // pc1_2
  logic [7:0] icode0_hold5;  // pc1_1
  logic [7:0] icode0_hold6;  // pc1_0
  logic [32:0] mul0_hold0;  // l30r
  logic [32:0] mul0_hold1;  // l30i
  logic [32:0] mul0_hold2;  // w30_ii, h14
  logic [32:0] mul0_hold3;  // h02
  logic [32:0] mul0_hold4;  // z30, a1_33_rr
  logic [32:0] mul0_hold5;  // q10_i
  logic [32:0] mul0_hold6;  // c21_ri
  logic [32:0] mul1_hold0;  // l20r
  logic [32:0] mul1_hold1;  // z32, c32_ri, a1_22_rr, p12
  logic [32:0] mul1_hold2;  // k32r, z20
  logic [32:0] mul1_hold3;  // c21_ii
  logic [32:0] mul2_hold0;  // l20i
  logic [32:0] mul2_hold1;  // s02
  logic [32:0] mul2_hold2;  // h24
  logic [32:0] mul2_hold3;  // k32i, ps0_2, a1_22_ii
  logic [32:0] mul2_hold4;  // a1_32_ii, ps1_0, c32_rr, y23_i
  logic [32:0] mul2_hold5;  // l21r
  logic [32:0] mul3_hold0;  // l10i
  logic [32:0] mul3_hold1;  // l10r
  logic [32:0] mul3_hold2;  // ps0_5, q32_r, a1_31_ri
  logic [32:0] mul3_hold3;  // w30_rr, ps0_1, l31i
  logic [32:0] mul4_hold0;  // a2_33_rr, ps1_3, y23_r, a1_32_rr
  logic [32:0] mul4_hold1;  // w32_ir, y23_d
  logic [32:0] mul4_hold2;  // w30_ir, ps1_1
  logic [32:0] mul4_hold3;  // a1_33_ii
  logic [32:0] mul5_hold0;  // w30_ri
  logic [32:0] mul5_hold1;  // w20_ii
  logic [32:0] mul6_hold0;  // q32_i, a1_32_ri
  logic [32:0] mul6_hold1;  // w32_ii, q20_i, l32i
  logic [32:0] mul6_hold2;  // w20_rr
  logic [32:0] pair0_hold0;  // pn0_0
  logic [32:0] pair0_hold1;  // pn0_5, pn1_0
  logic [32:0] pair0_hold2;  // pn0_1
  logic [32:0] pair0_hold3;  // pn0_2
  logic [32:0] pair0_hold4;  // pn1_1
  logic [32:0] pair0_hold5;  // pn0_3
  logic [32:0] pair0_hold6;  // pn1_2
  logic [32:0] pair0_hold7;  // pn1_3
  logic [32:0] pair0_hold8;  // pn0_4
  logic [32:0] rcp0_hold0;  // r1
  logic [32:0] rcp0_hold1;  // pr0_5
  logic [32:0] rcp0_hold2;  // pr0_0
  logic [32:0] rcp0_hold3;  // pr0_4, pr1_4
  logic [32:0] rcp0_hold4;  // pr1_5
  logic [32:0] rcp0_hold5;  // r3, r0, pr1_1
  logic [32:0] rcp1_hold0;  // r2
  logic [32:0] rcp1_hold1;  // pr0_3
  logic [32:0] rcp1_hold2;  // pr1_2
  logic [32:0] rcp1_hold3;  // pr0_2
  logic [32:0] rcp1_hold4;  // pr1_3
  logic [32:0] rcp1_hold5;  // pr0_1
  logic [32:0] a1_22_copy1;
  logic [7:0] fc1_copy1;
  logic [7:0] fc1_copy2;
  logic [7:0] fc2_copy1;
  logic [7:0] fc2_copy2;
  logic [7:0] fc2_copy3;
  logic [7:0] fc4_copy1;
  logic [7:0] fc5_copy1;
  logic [7:0] fc5_copy2;
  logic [7:0] fc5_copy3;
  logic [7:0] fc9_copy1;
  logic [7:0] pc2_1_copy1;
  logic [7:0] pc2_1_copy2;
  logic [7:0] pc2_1_copy3;
  logic [7:0] pc2_4_copy1;
  logic [7:0] pc2_4_copy2;
  logic [7:0] pc2_4_copy3;
  logic [7:0] pc3_0_copy1;
  logic [7:0] pc3_0_copy2;
  logic [7:0] pc3_0_copy3;
  logic [7:0] pc3_1_copy1;
  logic [7:0] pc3_1_copy2;
  logic [7:0] pc3_1_copy3;
  logic [7:0] pc2_0_copy1;
  logic [7:0] pc2_0_copy2;
  logic [7:0] pc2_0_copy3;
  logic [7:0] pc2_2_copy1;
  logic [7:0] pc2_2_copy2;
  logic [7:0] pc2_2_copy3;
  logic [7:0] pc2_3_copy1;
  logic [7:0] pc2_3_copy2;
  logic [7:0] pc2_3_copy3;
  logic [7:0] pc2_5_copy1;
  logic [7:0] pc2_5_copy2;
  logic [7:0] pc2_5_copy3;
  logic [7:0] pc3_2_copy1;
  logic [7:0] pc3_2_copy2;
  logic [7:0] pc3_2_copy3;
  logic [7:0] pc3_3_copy1;
  logic [7:0] pc3_3_copy2;
  logic [7:0] pc3_3_copy3;
  logic [7:0] pc3_4_copy1;
  logic [7:0] pc3_4_copy2;
  logic [7:0] pc3_4_copy3;
  logic [7:0] pc3_5_copy1;
  logic [7:0] pc3_5_copy2;
  logic [7:0] pc3_5_copy3;
  logic [7:0] fc0_copy1;
  logic [7:0] fc0_copy2;
  logic [7:0] fc0_copy3;
  logic [7:0] fc0_copy4;
  logic [7:0] pc1_0_copy1;
  logic [7:0] pc1_0_copy2;
  logic [7:0] pc1_0_copy3;
  logic [7:0] pc1_1_copy1;
  logic [7:0] pc1_1_copy2;
  logic [7:0] pc1_1_copy3;
  logic [7:0] pc1_1_copy4;
  logic [7:0] pc1_2_copy1;
  logic [7:0] pc1_2_copy2;
  logic [7:0] pc1_2_copy3;
  logic [7:0] pc1_2_copy4;
  logic [7:0] pc1_3_copy1;
  logic [7:0] pc1_3_copy2;
  logic [7:0] pc1_3_copy3;
  logic [7:0] pc1_3_copy4;
  logic [7:0] pc1_4_copy1;
  logic [7:0] pc1_4_copy2;
  logic [7:0] pc1_4_copy3;
  logic [7:0] pc1_4_copy4;
  logic [7:0] pc1_5_copy1;
  logic [7:0] pc1_5_copy2;
  logic [7:0] pc1_5_copy3;
  logic [7:0] pc1_5_copy4;
  logic [32:0] l30i_copy1;
  logic [32:0] l30r_copy1;
  logic [32:0] l20r_copy1;
  logic [32:0] h24_copy1;
  logic [32:0] l20i_copy1;
  logic [32:0] s02_copy1;
  logic [32:0] l10i_copy1;
  logic [32:0] l10r_copy1;
  logic [32:0] r1_copy1;

  // clocks of the hold and copy registers, one per set of load slots
  logic load_clk_0;
  logic load_clk_1;
  logic load_clk_2;
  logic load_clk_3;
  logic load_clk_4;
  logic load_clk_5;
  logic load_clk_6;
  logic load_clk_7;
  logic load_clk_8;
  logic load_clk_9;
  logic load_clk_10;
  logic load_clk_11;
  logic load_clk_12;
  logic load_clk_13;
  logic load_clk_14;
  logic load_clk_15;
  logic load_clk_0_1;
  logic load_clk_0_8;
  logic load_clk_1_3;
  logic load_clk_1_4;
  logic load_clk_1_5;
  logic load_clk_1_8;
  logic load_clk_1_9;
  logic load_clk_1_10;
  logic load_clk_3_10;
  logic load_clk_3_15;
  logic load_clk_5_13;
  logic load_clk_6_10;
  logic load_clk_9_12;
  logic load_clk_9_14;
  logic load_clk_11_12;
  logic load_clk_11_13;
  logic load_clk_0_4_13;
  logic load_clk_1_6_13;
  logic load_clk_1_7_12;
  logic load_clk_2_8_15;
  logic load_clk_3_14_15;
  logic load_clk_4_6_11;
  logic load_clk_5_11_12;
  logic load_clk_0_8_9_12;
  logic load_clk_2_4_8_11;
  logic load_clk_3_8_12_15;

  // Reset copies for the frame timing and for each unit with valid bits (those of the generated units
  // sit in their generate blocks). The input, hold and copy registers, the Gram code unit and the
  // determinant unit hold only data and have no reset. Each copy is a scalar register with keep,
  // because synthesis merged copies kept in a vector or an array into one.
  (* keep *) always_ff @(posedge clk) begin
    frame_rst_n <= rst_n;
    cvt_rst_n   <= rst_n;
  end

  // frame timing; in_valid starts a frame, so the first sample of a walk sets the phase
  assign frame_end = in_valid | (slot == 4'(SLOTS - 1));

  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      slot        <= '0;
      stage_valid <= '0;
    end else if (frame_end) begin
      slot        <= '0;
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end else begin
      slot        <= slot + 4'd1;
    end
  end

  assign busy = |stage_valid;

  // Copies of the slot counter, one for each operand case, the determinant unit and the load
  // decode. They are kept apart in synthesis, so that each drives only its own unit. Each copy is a
  // register of its own generate block, because Yosys reads an array written in a loop as a memory
  // and renames its flops.
  for (genvar k = 0; k < SLOT_COPIES; k++) begin : g_slot_copy
    logic [3:0] copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!frame_rst_n)   copy <= '0;
      else if (frame_end) copy <= '0;
      else                copy <= copy + 4'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      at[s] = busy & (g_slot_copy[19].copy == 4'(s));
    end
  end

  // input capture; the pair off-diagonal is only squared, so its magnitude is kept
  assign in_en = in_valid;

  rae_clock_gate u_in_gate (
    .clk     (clk),
    .en      (in_en),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    for (int k = 0; k < 4; k++) begin
      fd_q[k] <= full_diag[25 * k +: 25];
    end
    for (int o = 0; o < 6; o++) begin
      fre_q[o] <= full_re[26 * o +: 26];
      fim_q[o] <= full_im[26 * o +: 26];
      g00_q[o] <= pair_g00[24 * o +: 24];
      g11_q[o] <= pair_g11[24 * o +: 24];
      re_q[o]  <= magnitude(pair_re[25 * o +: 25]);
      im_q[o]  <= magnitude(pair_im[25 * o +: 25]);
    end
  end

  // |x| of an s25 entry, at most 2^23
  function automatic logic [23:0] magnitude(input logic [24:0] x);
    logic [24:0] negated;
    negated = -x;
    return x[24] ? negated[23:0] : x[23:0];
  endfunction

  // units; the last two multipliers also make the pair products
  for (genvar u = 0; u < MULS; u++) begin : g_mul
    logic unit_rst_n;

    (* keep *) always_ff @(posedge clk) unit_rst_n <= rst_n;

    rae_solver_fmul #(
      .INTEGER (u >= MULS - 2)
    ) u_mul (
      .clk      (clk),
      .rst_n    (unit_rst_n),
      .scan_en  (scan_en),
      .advance  (busy),
      .go       (mul_go[u]),
      .int_mode (mul_int[u]),
      .a        (mul_a[u]),
      .b        (mul_b[u]),
      .y        (mul_y[u]),
      .p        (mul_p[u])
    );
  end

  for (genvar u = 0; u < ADDS; u++) begin : g_add
    logic unit_rst_n;

    (* keep *) always_ff @(posedge clk) unit_rst_n <= rst_n;

    rae_solver_fadd u_add (
      .clk     (clk),
      .rst_n   (unit_rst_n),
      .scan_en (scan_en),
      .advance (busy),
      .go      (add_go[u]),
      .a       (add_a[u]),
      .b       (add_b[u]),
      .neg_a   (add_neg_a[u]),
      .neg_b   (add_neg_b[u]),
      .y       (add_y[u])
    );
  end

  for (genvar u = 0; u < 2; u++) begin : g_rcp
    logic rcp_rst_n;
    logic code_rst_n;

    (* keep *) always_ff @(posedge clk) begin
      rcp_rst_n  <= rst_n;
      code_rst_n <= rst_n;
    end

    rae_recip #(
      .EARLY (1'b1)
    ) u_rcp (
      .clk      (clk),
      .rst_n    (rcp_rst_n),
      .scan_en  (scan_en),
      .advance  (busy),
      .go       (rcp_go[u]),
      .int_mode (rcp_int[u]),
      .x        (rcp_x[u]),
      .g        (rcp_g[u]),
      .g_next   (rcp_g_next[u]),
      .y        (rcp_y[u])
    );

    rae_solver_code u_code (
      .clk       (clk),
      .rst_n     (code_rst_n),
      .scan_en   (scan_en),
      .advance   (busy),
      .go        (code_go[u]),
      .a         (code_a[u]),
      .minus_one (code_m1[u]),
      .y         (code_y[u])
    );
  end

  rae_solver_cvt u_cvt (
    .clk      (clk),
    .rst_n    (cvt_rst_n),
    .scan_en  (scan_en),
    .advance  (busy),
    .go       (cvt_go[0]),
    .x        (cvt_x[0]),
    .plus_one (cvt_plus[0]),
    .y        (cvt_y[0])
  );

  rae_solver_icode u_icode (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (busy),
    .go      (icode_go),
    .x       (icode_x),
    .y       (icode_y)
  );

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      det_g00[24 * q +: 24] = g00_q[q];
      det_g11[24 * q +: 24] = g11_q[q];
    end
  end

  rae_solver_det u_det (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (busy),
    .slot    (g_slot_copy[18].copy),
    .g00     (det_g00),
    .g11     (det_g11),
    .prod_a  (mul_p[MULS-2]),
    .prod_b  (mul_p[MULS-1]),
    .y       (pair_y[0])
  );

  // Operand selection, one case on the slot per unit. Each line issues the operation in its comment;
  // the schedule and the register of every operand come from model/solver_schedule.py.
  // converter 0
  always_comb begin
    case (g_slot_copy[0].copy)
      4'd1:    {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fim_q[1]};  // B20i = float(fim1)
      4'd2:    {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fim_q[0]};  // B10i = float(fim0)
      4'd3:    {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fre_q[1]};  // B20r = float(fre1)
      4'd4:    {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fre_q[3]};  // B30r = float(fre3)
      4'd5:    {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fre_q[0]};  // B10r = float(fre0)
      4'd6:    {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fim_q[2]};  // B21i = float(fim2)
      4'd7:    {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fre_q[4]};  // B31r = float(fre4)
      4'd8:    {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fim_q[4]};  // B31i = float(fim4)
      4'd9:    {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b1, {1'd0, fd_q[1]}};  // A1 = float(fd1) + 1
      4'd10:   {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fim_q[3]};  // B30i = float(fim3)
      4'd11:   {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b1, {1'd0, fd_q[2]}};  // A2 = float(fd2) + 1
      4'd12:   {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fim_q[5]};  // B32i = float(fim5)
      4'd13:   {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fre_q[5]};  // B32r = float(fre5)
      4'd14:   {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b0, fre_q[2]};  // B21r = float(fre2)
      4'd15:   {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b1, 1'b1, {1'd0, fd_q[3]}};  // A3 = float(fd3) + 1
      default: {cvt_go[0], cvt_plus[0], cvt_x[0]} = {1'b0, 1'b0, 26'd0};
    endcase
  end

  // Gram entry codes
  always_comb begin
    case (g_slot_copy[1].copy)
      4'd9:    {icode_go, icode_x} = {1'b1, fd_q[0]};  // fc0 = code(fd0)
      4'd10:   {icode_go, icode_x} = {1'b1, {1'd0, g00_q[5]}};  // pc1_5 = code(g00_5)
      4'd11:   {icode_go, icode_x} = {1'b1, {1'd0, g00_q[4]}};  // pc1_4 = code(g00_4)
      4'd12:   {icode_go, icode_x} = {1'b1, {1'd0, g00_q[3]}};  // pc1_3 = code(g00_3)
      4'd13:   {icode_go, icode_x} = {1'b1, {1'd0, g00_q[2]}};  // pc1_2 = code(g00_2)
      4'd14:   {icode_go, icode_x} = {1'b1, {1'd0, g00_q[1]}};  // pc1_1 = code(g00_1)
      4'd15:   {icode_go, icode_x} = {1'b1, {1'd0, g00_q[0]}};  // pc1_0 = code(g00_0)
      default: {icode_go, icode_x} = {1'b0, 25'd0};
    endcase
  end

  // Integer reciprocal inputs of the next slot, which the reciprocals normalise a cycle early. At
  // a frame end the next slot is 0 and its inputs are the next values of the input registers.
  always_comb begin
    if (frame_end) begin
      rcp_g_next[0] = in_valid ? full_diag[24:0] : fd_q[0];  // r0 = 1 / (1 + fd0)
    end else begin
      case (g_slot_copy[16].copy)
        4'd0:    rcp_g_next[0] = {1'd0, g11_q[5]};  // pr0_5 = 1 / (1 + g11_5)
        4'd1:    rcp_g_next[0] = {1'd0, g00_q[4]};  // pr1_4 = 1 / (1 + g00_4)
        4'd4:    rcp_g_next[0] = {1'd0, g11_q[0]};  // pr0_0 = 1 / (1 + g11_0)
        4'd5:    rcp_g_next[0] = {1'd0, g00_q[5]};  // pr1_5 = 1 / (1 + g00_5)
        4'd6:    rcp_g_next[0] = {1'd0, g00_q[1]};  // pr1_1 = 1 / (1 + g00_1)
        4'd7:    rcp_g_next[0] = {1'd0, g11_q[4]};  // pr0_4 = 1 / (1 + g11_4)
        default: rcp_g_next[0] = 25'd0;
      endcase
    end
  end

  always_comb begin
    if (frame_end) begin
      rcp_g_next[1] = 25'd0;
    end else begin
      case (g_slot_copy[17].copy)
        4'd0:    rcp_g_next[1] = {1'd0, g00_q[2]};  // pr1_2 = 1 / (1 + g00_2)
        4'd1:    rcp_g_next[1] = {1'd0, g11_q[3]};  // pr0_3 = 1 / (1 + g11_3)
        4'd4:    rcp_g_next[1] = {1'd0, g11_q[2]};  // pr0_2 = 1 / (1 + g11_2)
        4'd5:    rcp_g_next[1] = {1'd0, g00_q[3]};  // pr1_3 = 1 / (1 + g00_3)
        4'd6:    rcp_g_next[1] = {1'd0, g11_q[1]};  // pr0_1 = 1 / (1 + g11_1)
        4'd7:    rcp_g_next[1] = {1'd0, g00_q[0]};  // pr1_0 = 1 / (1 + g00_0)
        default: rcp_g_next[1] = 25'd0;
      endcase
    end
  end

  // reciprocal 0
  always_comb begin
    case (g_slot_copy[2].copy)
      4'd0:    {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b1, 33'd0, fd_q[0]};  // r0 = 1 / (1 + fd0)
      4'd1:    {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b1, 33'd0, {1'd0, g11_q[5]}};  // pr0_5 = 1 / (1 + g11_5)
      4'd2:    {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b1, 33'd0, {1'd0, g00_q[4]}};  // pr1_4 = 1 / (1 + g00_4)
      4'd3:    {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b0, add_y[0], 25'd0};  // r1 = 1 / a1_11
      4'd4:    {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b0, mul_y[1], 25'd0};  // i14 = 1 / s14
      4'd5:    {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b1, 33'd0, {1'd0, g11_q[0]}};  // pr0_0 = 1 / (1 + g11_0)
      4'd6:    {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b1, 33'd0, {1'd0, g00_q[5]}};  // pr1_5 = 1 / (1 + g00_5)
      4'd7:    {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b1, 33'd0, {1'd0, g00_q[1]}};  // pr1_1 = 1 / (1 + g00_1)
      4'd8:    {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b1, 33'd0, {1'd0, g11_q[4]}};  // pr0_4 = 1 / (1 + g11_4)
      4'd11:   {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b0, add_y[0], 25'd0};  // r3 = 1 / a3_33
      4'd12:   {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b0, add_y[1], 25'd0};  // i03 = 1 / s03
      4'd14:   {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b1, 1'b0, mul_y[2], 25'd0};  // i02 = 1 / s02
      default: {rcp_go[0], rcp_int[0], rcp_x[0], rcp_g[0]} = {1'b0, 1'b0, 33'd0, 25'd0};
    endcase
  end

  // reciprocal 1
  always_comb begin
    case (g_slot_copy[3].copy)
      4'd0:    {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b0, add_y[1], 25'd0};  // r2 = 1 / a2_22
      4'd1:    {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b1, 33'd0, {1'd0, g00_q[2]}};  // pr1_2 = 1 / (1 + g00_2)
      4'd2:    {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b1, 33'd0, {1'd0, g11_q[3]}};  // pr0_3 = 1 / (1 + g11_3)
      4'd3:    {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b0, mul_y[2], 25'd0};  // i13 = 1 / s13
      4'd4:    {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b0, mul_y[0], 25'd0};  // i24 = 1 / s24
      4'd5:    {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b1, 33'd0, {1'd0, g11_q[2]}};  // pr0_2 = 1 / (1 + g11_2)
      4'd6:    {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b1, 33'd0, {1'd0, g00_q[3]}};  // pr1_3 = 1 / (1 + g00_3)
      4'd7:    {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b1, 33'd0, {1'd0, g11_q[1]}};  // pr0_1 = 1 / (1 + g11_1)
      4'd8:    {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b1, 33'd0, {1'd0, g00_q[0]}};  // pr1_0 = 1 / (1 + g00_0)
      4'd12:   {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b1, 1'b0, add_y[2], 25'd0};  // i04 = 1 / s04
      default: {rcp_go[1], rcp_int[1], rcp_x[1], rcp_g[1]} = {1'b0, 1'b0, 33'd0, 25'd0};
    endcase
  end

  // multiplier 0
  always_comb begin
    case (g_slot_copy[4].copy)
      4'd0:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, add0_hold3, mul1_hold1};  // h14 = det23 * p12
      4'd1:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, h24_copy1, rcp_y[0]};  // s24 = h24 * r3
      4'd2:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, add_y[2], rcp0_hold5};  // z30 = q30 * r3
      4'd3:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, add_y[2], add_y[2]};  // q21_r = a1_21r * a1_21r
      4'd4:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, cvt_y[0], cvt_y[0]};  // q10_i = B10i * B10i
      4'd5:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, cvt_y[0], cvt0_hold1};  // c21_ri = B20r * B10i
      4'd6:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, cvt_y[0], rcp_y[0]};  // l30r = B30r * r0
      4'd7:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, cvt0_hold2, cvt_y[0]};  // c21_rr = B20r * B10r
      4'd8:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, add_y[0], add2_hold1};  // c32_ir = a1_31i * a1_21r
      4'd9:    {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, mul_y[0], cvt0_hold3};  // a1_31_rr = l30r * B10r
      4'd10:   {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, mul0_hold0, cvt0_hold5};  // a1_33_rr = l30r * B30r
      4'd11:   {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, cvt_y[0], rcp0_hold5};  // h02 = A1 * r0
      4'd12:   {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, cvt_y[0], rcp0_hold5};  // l30i = B30i * r0
      4'd13:   {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, add_y[2], rcp0_hold5};  // k21i = c21i * r0
      4'd14:   {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, mul3_hold3, l10i_copy1};  // w30_ii = l31i * l10i
      4'd15:   {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b1, 1'b0, mul_y[0], cvt0_hold3};  // a1_31_ir = l30i * B10r
      default: {mul_go[0], mul_int[0], mul_a[0], mul_b[0]} = {1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // multiplier 1
  always_comb begin
    case (g_slot_copy[5].copy)
      4'd0:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, rcp1_hold0, add1_hold2};  // z32 = q32 * r2
      4'd1:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, mul0_hold2, rcp_y[0]};  // s14 = h14 * r3
      4'd2:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, rcp1_hold0, add_y[1]};  // z20 = q20 * r2
      4'd3:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, add_y[1], add_y[1]};  // q21_i = a1_21i * a1_21i
      4'd4:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, cvt0_hold0, cvt_y[0]};  // c21_ii = B20i * B10i
      4'd5:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, add_y[2], add1_hold2};  // c32_ri = a1_31r * a1_21i
      4'd6:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, cvt0_hold2, rcp_y[0]};  // l20r = B20r * r0
      4'd7:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, cvt_y[0], cvt_y[0]};  // q10_r = B10r * B10r
      4'd8:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, add_y[0], add1_hold2};  // c32_ii = a1_31i * a1_21i
      4'd9:    {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, cvt0_hold2, mul_y[1]};  // a1_22_rr = l20r * B20r
      4'd10:   {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, add0_hold4, rcp0_hold0};  // z21 = q21 * r1
      4'd11:   {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, add1_hold2, rcp0_hold0};  // l21i = a1_21i * r1
      4'd12:   {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, rcp1_hold0, r1_copy1};  // p12 = r1 * r2
      4'd13:   {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, add_y[0], rcp0_hold5};  // k21r = c21r * r0
      4'd14:   {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, add_y[1], rcp0_hold0};  // k32r = c32r * r1
      4'd15:   {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b1, 1'b0, cvt0_hold2, mul_y[0]};  // a1_32_ir = l30i * B20r
      default: {mul_go[1], mul_int[1], mul_a[1], mul_b[1]} = {1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // multiplier 2
  always_comb begin
    case (g_slot_copy[6].copy)
      4'd0:    {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, a1_22_copy1, mul1_hold1};  // s13 = a1_22 * p12
      4'd1:    {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, pair0_hold1, rcp_y[1]};  // ps1_0 = pn1_0 * pr1_0
      4'd2:    {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, pair0_hold8, rcp0_hold3};  // ps0_4 = pn0_4 * pr0_4
      4'd3:    {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, pair0_hold3, rcp1_hold3};  // ps0_2 = pn0_2 * pr0_2
      4'd5:    {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, add_y[2], add2_hold1};  // c32_rr = a1_31r * a1_21r
      4'd6:    {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, cvt0_hold0, rcp_y[0]};  // l20i = B20i * r0
      4'd7:    {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, cvt0_hold0, cvt_y[0]};  // c21_ir = B20i * B10r
      4'd8:    {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, add_y[1], add_y[1]};  // y23_i = a1_32i * a1_32i
      4'd9:    {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, cvt0_hold0, mul_y[2]};  // a1_22_ii = l20i * B20i
      4'd10:   {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, rcp0_hold0, add2_hold1};  // l21r = a1_21r * r1
      4'd11:   {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, rcp0_hold0, mul0_hold3};  // s02 = h02 * r1
      4'd12:   {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, add_y[0], rcp1_hold0};  // h24 = a2_33 * r2
      4'd13:   {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, add_y[1], rcp0_hold5};  // z10 = q10 * r0
      4'd14:   {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, rcp0_hold0, add_y[0]};  // k32i = c32i * r1
      4'd15:   {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b1, 1'b0, cvt0_hold0, mul_y[0]};  // a1_32_ii = l30i * B20i
      default: {mul_go[2], mul_int[2], mul_a[2], mul_b[2]} = {1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // multiplier 3
  always_comb begin
    case (g_slot_copy[7].copy)
      4'd0:    {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, pair_y[0], rcp0_hold3};  // ps1_4 = pn1_4 * pr1_4
      4'd1:    {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, pair0_hold2, rcp1_hold5};  // ps0_1 = pn0_1 * pr0_1
      4'd2:    {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, pair0_hold1, rcp0_hold1};  // ps0_5 = pn0_5 * pr0_5
      4'd3:    {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, pair_y[0], rcp0_hold4};  // ps1_5 = pn1_5 * pr1_5
      4'd6:    {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, cvt0_hold1, rcp_y[0]};  // l10i = B10i * r0
      4'd7:    {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, cvt_y[0], rcp0_hold5};  // l10r = B10r * r0
      4'd8:    {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, add_y[2], add_y[2]};  // q32_r = a2_32r * a2_32r
      4'd9:    {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, cvt0_hold1, mul_y[0]};  // a1_31_ri = l30r * B10i
      4'd10:   {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, add0_hold5, rcp0_hold0};  // l31i = a1_31i * r1
      4'd11:   {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, mul_y[4], add2_hold2};  // w32_ri = l32r * M20i
      4'd12:   {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, add1_hold0, add1_hold0};  // q30_r = M30r * M30r
      4'd13:   {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, mul_y[4], l10r_copy1};  // w30_rr = l31r * l10r
      4'd14:   {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, mul_y[1], l10r_copy1};  // w20_ir = l21i * l10r
      4'd15:   {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b1, 1'b0, cvt0_hold1, mul_y[0]};  // a1_31_ii = l30i * B10i
      default: {mul_go[3], mul_int[3], mul_a[3], mul_b[3]} = {1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // multiplier 4
  always_comb begin
    case (g_slot_copy[8].copy)
      4'd0:    {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, mul6_hold1, add0_hold6};  // w32_ir = l32i * M20r
      4'd1:    {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, pair0_hold4, rcp0_hold5};  // ps1_1 = pn1_1 * pr1_1
      4'd2:    {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, pair0_hold5, rcp1_hold1};  // ps0_3 = pn0_3 * pr0_3
      4'd3:    {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, pair0_hold7, rcp1_hold4};  // ps1_3 = pn1_3 * pr1_3
      4'd6:    {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, add_y[0], add_y[0]};  // y23_r = a1_32r * a1_32r
      4'd7:    {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, add0_hold0, add_y[0]};  // y23_d = a1_22 * a1_33
      4'd8:    {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, add_y[2], rcp1_hold0};  // l32r = a2_32r * r2
      4'd9:    {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, mul_y[0], cvt0_hold2};  // a1_32_rr = l30r * B20r
      4'd10:   {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, add2_hold0, rcp0_hold0};  // l31r = a1_31r * r1
      4'd11:   {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, mul_y[4], add0_hold6};  // w32_rr = l32r * M20r
      4'd12:   {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, add0_hold6, add0_hold6};  // q20_r = M20r * M20r
      4'd13:   {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, add2_hold0, mul_y[4]};  // a2_33_rr = l31r * a1_31r
      4'd14:   {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, mul3_hold3, l10r_copy1};  // w30_ir = l31i * l10r
      4'd15:   {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b1, 1'b0, mul_y[0], cvt0_hold8};  // a1_33_ii = l30i * B30i
      default: {mul_go[4], mul_int[4], mul_a[4], mul_b[4]} = {1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // multiplier 5
  always_comb begin
    case (g_slot_copy[9].copy)
      4'd0:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, g00_q[0]}, {9'd0, g11_q[0]}};  // dp_0 = g00_0 * g11_0 (integer)
      4'd1:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, im_q[0]}, {9'd0, im_q[0]}};  // di_0 = im_0 * im_0 (integer)
      4'd2:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, g00_q[1]}, {9'd0, g11_q[1]}};  // dp_1 = g00_1 * g11_1 (integer)
      4'd3:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, im_q[1]}, {9'd0, im_q[1]}};  // di_1 = im_1 * im_1 (integer)
      4'd4:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, g00_q[2]}, {9'd0, g11_q[2]}};  // dp_2 = g00_2 * g11_2 (integer)
      4'd5:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, im_q[2]}, {9'd0, im_q[2]}};  // di_2 = im_2 * im_2 (integer)
      4'd6:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, g00_q[3]}, {9'd0, g11_q[3]}};  // dp_3 = g00_3 * g11_3 (integer)
      4'd7:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, im_q[3]}, {9'd0, im_q[3]}};  // di_3 = im_3 * im_3 (integer)
      4'd8:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, g00_q[4]}, {9'd0, g11_q[4]}};  // dp_4 = g00_4 * g11_4 (integer)
      4'd9:    {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, im_q[4]}, {9'd0, im_q[4]}};  // di_4 = im_4 * im_4 (integer)
      4'd10:   {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, g00_q[5]}, {9'd0, g11_q[5]}};  // dp_5 = g00_5 * g11_5 (integer)
      4'd11:   {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b1, {9'd0, im_q[5]}, {9'd0, im_q[5]}};  // di_5 = im_5 * im_5 (integer)
      4'd12:   {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b0, add2_hold3, add2_hold3};  // q30_i = M30i * M30i
      4'd13:   {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b0, mul_y[4], l10i_copy1};  // w30_ri = l31r * l10i
      4'd14:   {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b0, mul_y[1], l10i_copy1};  // w20_ii = l21i * l10i
      4'd15:   {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b1, 1'b0, mul3_hold3, add0_hold5};  // a2_33_ii = l31i * a1_31i
      default: {mul_go[5], mul_int[5], mul_a[5], mul_b[5]} = {1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // multiplier 6
  always_comb begin
    case (g_slot_copy[10].copy)
      4'd0:    {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b1, {9'd0, re_q[0]}, {9'd0, re_q[0]}};  // dr_0 = re_0 * re_0 (integer)
      4'd1:    {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b0, pair0_hold6, rcp1_hold2};  // ps1_2 = pn1_2 * pr1_2
      4'd2:    {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b1, {9'd0, re_q[1]}, {9'd0, re_q[1]}};  // dr_1 = re_1 * re_1 (integer)
      4'd3:    {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b0, pair0_hold0, rcp0_hold2};  // ps0_0 = pn0_0 * pr0_0
      4'd4:    {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b1, {9'd0, re_q[2]}, {9'd0, re_q[2]}};  // dr_2 = re_2 * re_2 (integer)
      4'd6:    {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b1, {9'd0, re_q[3]}, {9'd0, re_q[3]}};  // dr_3 = re_3 * re_3 (integer)
      4'd7:    {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b0, add1_hold4, add1_hold4};  // q32_i = a2_32i * a2_32i
      4'd8:    {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b1, {9'd0, re_q[4]}, {9'd0, re_q[4]}};  // dr_4 = re_4 * re_4 (integer)
      4'd9:    {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b0, mul_y[0], cvt0_hold0};  // a1_32_ri = l30r * B20i
      4'd10:   {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b1, {9'd0, re_q[5]}, {9'd0, re_q[5]}};  // dr_5 = re_5 * re_5 (integer)
      4'd11:   {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b0, add2_hold2, add2_hold2};  // q20_i = M20i * M20i
      4'd12:   {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b0, add1_hold4, rcp1_hold0};  // l32i = a2_32i * r2
      4'd13:   {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b0, mul_y[2], l10r_copy1};  // w20_rr = l21r * l10r
      4'd14:   {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b0, mul2_hold5, l10i_copy1};  // w20_ri = l21r * l10i
      4'd15:   {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b1, 1'b0, mul_y[6], add2_hold2};  // w32_ii = l32i * M20i
      default: {mul_go[6], mul_int[6], mul_a[6], mul_b[6]} = {1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // adder 0
  always_comb begin
    case (g_slot_copy[11].copy)
      4'd0:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, cvt0_hold6, mul_y[2]};  // a1_11 = A1 - z10
      4'd1:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, add0_hold3, mul2_hold3};  // a1_22 = a1_22_u - a1_22_ii
      4'd2:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, cvt0_hold5, mul_y[0]};  // a1_31_ui = B31i - a1_31_ir
      4'd3:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, add0_hold5, mul2_hold4};  // a1_32r = a1_32_ur - a1_32_ii
      4'd4:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, add_y[1], mul4_hold3};  // a1_33 = a1_33_u - a1_33_ii
      4'd5:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b0, add_y[0], mul3_hold2};  // a1_31i = a1_31_ui + a1_31_ri
      4'd6:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b0, mul_y[0], mul_y[1]};  // q21 = q21_r + q21_i
      4'd7:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, add_y[2], l20r_copy1};  // M20r = x20_r - l20r
      4'd8:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, add0_hold4, mul1_hold1};  // a3_33 = a2_33 - z32
      4'd9:    {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, add_y[1], mul_y[5]};  // a2_33 = a2_33_u - a2_33_ii
      4'd10:   {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b0, mul_y[0], mul1_hold3};  // c21r = c21_rr + c21_ii
      4'd11:   {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, mul_y[0], mul1_hold1};  // c32i = c32_ir - c32_ri
      4'd12:   {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, cvt0_hold7, mul_y[0]};  // a1_31_ur = B31r - a1_31_rr
      4'd13:   {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, cvt_y[0], mul1_hold1};  // a1_22_u = A2 - a1_22_rr
      4'd14:   {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, add_y[2], mul2_hold4};  // det23 = e23 - y23_i
      4'd15:   {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b1, 1'b0, 1'b1, cvt_y[0], mul4_hold0};  // a1_32_ur = B32r - a1_32_rr
      default: {add_go[0], add_neg_a[0], add_neg_b[0], add_a[0], add_b[0]} = {1'b0, 1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // adder 1
  always_comb begin
    case (g_slot_copy[12].copy)
      4'd0:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b1, cvt0_hold4, mul_y[0]};  // a1_21i = B21i - k21i
      4'd1:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b1, cvt_y[0], mul0_hold4};  // a1_33_u = A3 - a1_33_rr
      4'd2:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b1, cvt0_hold7, mul_y[1]};  // a1_32_ui = B32i - a1_32_ir
      4'd3:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b1, add1_hold1, mul2_hold3};  // a2_32i = a1_32i - k32i
      4'd4:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b0, mul5_hold0, mul4_hold2};  // x30_i = w30_ri + w30_ir
      4'd5:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b0, add_y[1], mul6_hold0};  // a1_32i = a1_32_ui + a1_32_ri
      4'd6:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b1, add0_hold2, mul4_hold0};  // a2_33_u = a1_33 - a2_33_rr
      4'd7:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b1, add_y[1], l30i_copy1};  // y30_i = x30_i - l30i
      4'd8:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b0, add1_hold3, mul6_hold1};  // M30r = z30_r + w32_ii
      4'd9:    {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b0, s02_copy1, mul1_hold2};  // s03 = s02 + z20
      4'd10:   {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b0, mul_y[1], mul0_hold5};  // q10 = q10_r + q10_i
      4'd11:   {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b0, mul2_hold4, mul_y[1]};  // c32r = c32_rr + c32_ii
      4'd12:   {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b0, mul3_hold2, mul6_hold0};  // q32 = q32_r + q32_i
      4'd13:   {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b1, add0_hold0, mul_y[1]};  // a2_22 = a1_22 - z21
      4'd14:   {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b1, add2_hold1, mul_y[4]};  // z30_r = y30_r - w32_rr
      4'd15:   {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b1, 1'b0, 1'b0, mul_y[4], mul6_hold1};  // q20 = q20_r + q20_i
      default: {add_go[1], add_neg_a[1], add_neg_b[1], add_a[1], add_b[1]} = {1'b0, 1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // adder 2
  always_comb begin
    case (g_slot_copy[13].copy)
      4'd0:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, cvt_y[0], mul_y[1]};  // a1_21r = B21r - k21r
      4'd1:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b0, mul_y[6], mul_y[3]};  // x20_i = w20_ri + w20_ir
      4'd2:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, add0_hold5, mul_y[3]};  // a1_31r = a1_31_ur - a1_31_ii
      4'd3:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, mul3_hold3, mul0_hold2};  // x30_r = w30_rr - w30_ii
      4'd4:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, mul6_hold2, mul5_hold1};  // x20_r = w20_rr - w20_ii
      4'd5:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, add0_hold1, mul1_hold2};  // a2_32r = a1_32r - k32r
      4'd6:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, add2_hold3, l20i_copy1};  // M20i = x20_i - l20i
      4'd7:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, add2_hold3, l30r_copy1};  // y30_r = x30_r - l30r
      4'd8:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, add2_hold2, mul4_hold1};  // M30i = z30_i - w32_ir
      4'd9:    {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b0, add1_hold0, mul0_hold4};  // s04 = s03 + z30
      4'd10:   {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, mul_y[2], mul0_hold6};  // c21i = c21_ir - c21_ri
      4'd11:   {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, mul4_hold1, mul4_hold0};  // e23 = y23_d - y23_r
      4'd14:   {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b1, add1_hold3, mul_y[3]};  // z30_i = y30_i - w32_ri
      4'd15:   {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b1, 1'b0, 1'b0, mul_y[3], mul_y[5]};  // q30 = q30_r + q30_i
      default: {add_go[2], add_neg_a[2], add_neg_b[2], add_a[2], add_b[2]} = {1'b0, 1'b0, 1'b0, 33'd0, 33'd0};
    endcase
  end

  // code 0
  always_comb begin
    case (g_slot_copy[14].copy)
      4'd0:    {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b1, add_y[1]};  // fc5 = code(a2_22 - 1)
      4'd2:    {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b1, rcp_y[0]};  // fc3 = code(i03 - 1)
      4'd3:    {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b1, add_y[0]};  // fc2 = code(a1_11 - 1)
      4'd4:    {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b1, rcp_y[0]};  // fc1 = code(i02 - 1)
      4'd5:    {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b0, mul_y[2]};  // pc2_4 = code(ps0_4)
      4'd6:    {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b0, mul4_hold2};  // pc3_1 = code(ps1_1)
      4'd7:    {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b0, mul3_hold3};  // pc2_1 = code(ps0_1)
      4'd8:    {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b0, mul2_hold4};  // pc3_0 = code(ps1_0)
      4'd9:    {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b1, rcp_y[1]};  // fc4 = code(i13 - 1)
      4'd10:   {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b1, rcp_y[0]};  // fc7 = code(i14 - 1)
      4'd11:   {code_go[0], code_m1[0], code_a[0]} = {1'b1, 1'b1, add_y[0]};  // fc9 = code(a3_33 - 1)
      default: {code_go[0], code_m1[0], code_a[0]} = {1'b0, 1'b0, 33'd0};
    endcase
  end

  // code 1
  always_comb begin
    case (g_slot_copy[15].copy)
      4'd2:    {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b1, rcp_y[1]};  // fc6 = code(i04 - 1)
      4'd3:    {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b0, mul_y[3]};  // pc3_4 = code(ps1_4)
      4'd4:    {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b0, mul_y[6]};  // pc3_2 = code(ps1_2)
      4'd5:    {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b0, mul_y[4]};  // pc2_3 = code(ps0_3)
      4'd6:    {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b0, mul_y[6]};  // pc2_0 = code(ps0_0)
      4'd7:    {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b0, mul_y[3]};  // pc3_5 = code(ps1_5)
      4'd8:    {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b0, mul3_hold2};  // pc2_5 = code(ps0_5)
      4'd9:    {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b0, mul4_hold0};  // pc3_3 = code(ps1_3)
      4'd10:   {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b1, rcp_y[1]};  // fc8 = code(i24 - 1)
      4'd11:   {code_go[1], code_m1[1], code_a[1]} = {1'b1, 1'b0, mul2_hold3};  // pc2_2 = code(ps0_2)
      default: {code_go[1], code_m1[1], code_a[1]} = {1'b0, 1'b0, 33'd0};
    endcase
  end

  // Hold and copy registers, with a clock gate for each set of load slots. A hold register loads from
  // its unit in the last slot before the unit's next result; a copy loads from the register before it
  // in the same slot, one frame later.
  rae_clock_gate u_load_gate_0 (
    .clk     (clk),
    .en      (at[0]),
    .scan_en (scan_en),
    .gclk    (load_clk_0)
  );

  always_ff @(posedge load_clk_0) begin
    mul5_hold0 <= mul_y[5];
    mul6_hold2 <= mul_y[6];
  end

  rae_clock_gate u_load_gate_1 (
    .clk     (clk),
    .en      (at[1]),
    .scan_en (scan_en),
    .gclk    (load_clk_1)
  );

  always_ff @(posedge load_clk_1) begin
    code0_hold8 <= code_y[0];
    mul5_hold1  <= mul_y[5];
    fc9_copy1   <= code0_hold8;
  end

  rae_clock_gate u_load_gate_2 (
    .clk     (clk),
    .en      (at[2]),
    .scan_en (scan_en),
    .gclk    (load_clk_2)
  );

  always_ff @(posedge load_clk_2) begin
    mul4_hold3 <= mul_y[4];
  end

  rae_clock_gate u_load_gate_3 (
    .clk     (clk),
    .en      (at[3]),
    .scan_en (scan_en),
    .gclk    (load_clk_3)
  );

  always_ff @(posedge load_clk_3) begin
    code0_hold5 <= code_y[0];
    code1_hold7 <= code_y[1];
    cvt0_hold0  <= cvt_y[0];
    fc5_copy1   <= code0_hold5;
    fc5_copy2   <= fc5_copy1;
    fc5_copy3   <= fc5_copy2;
    pc2_2_copy1 <= code1_hold7;
    pc2_2_copy2 <= pc2_2_copy1;
    pc2_2_copy3 <= pc2_2_copy2;
  end

  rae_clock_gate u_load_gate_4 (
    .clk     (clk),
    .en      (at[4]),
    .scan_en (scan_en),
    .gclk    (load_clk_4)
  );

  always_ff @(posedge load_clk_4) begin
    add0_hold0  <= add_y[0];
    code0_hold9 <= code_y[0];
    cvt0_hold1  <= cvt_y[0];
    a1_22_copy1 <= add0_hold0;
  end

  rae_clock_gate u_load_gate_5 (
    .clk     (clk),
    .en      (at[5]),
    .scan_en (scan_en),
    .gclk    (load_clk_5)
  );

  always_ff @(posedge load_clk_5) begin
    add2_hold0  <= add_y[2];
    code0_hold0 <= code_y[0];
    code1_hold0 <= code_y[1];
    cvt0_hold2  <= cvt_y[0];
    fc2_copy1   <= code0_hold0;
    fc2_copy2   <= fc2_copy1;
    fc2_copy3   <= fc2_copy2;
    pc3_4_copy1 <= code1_hold0;
    pc3_4_copy2 <= pc3_4_copy1;
    pc3_4_copy3 <= pc3_4_copy2;
  end

  rae_clock_gate u_load_gate_6 (
    .clk     (clk),
    .en      (at[6]),
    .scan_en (scan_en),
    .gclk    (load_clk_6)
  );

  always_ff @(posedge load_clk_6) begin
    add0_hold1  <= add_y[0];
    add1_hold4  <= add_y[1];
    code0_hold6 <= code_y[0];
    code1_hold1 <= code_y[1];
    rcp1_hold0  <= rcp_y[1];
    fc1_copy1   <= code0_hold6;
    fc1_copy2   <= fc1_copy1;
    pc3_2_copy1 <= code1_hold1;
    pc3_2_copy2 <= pc3_2_copy1;
    pc3_2_copy3 <= pc3_2_copy2;
  end

  rae_clock_gate u_load_gate_7 (
    .clk     (clk),
    .en      (at[7]),
    .scan_en (scan_en),
    .gclk    (load_clk_7)
  );

  always_ff @(posedge load_clk_7) begin
    add0_hold2  <= add_y[0];
    code0_hold1 <= code_y[0];
    code1_hold2 <= code_y[1];
    cvt0_hold3  <= cvt_y[0];
    mul0_hold5  <= mul_y[0];
    mul1_hold3  <= mul_y[1];
    pair0_hold0 <= pair_y[0];
    rcp0_hold1  <= rcp_y[0];
    rcp1_hold2  <= rcp_y[1];
    pc2_4_copy1 <= code0_hold1;
    pc2_4_copy2 <= pc2_4_copy1;
    pc2_4_copy3 <= pc2_4_copy2;
    pc2_3_copy1 <= code1_hold2;
    pc2_3_copy2 <= pc2_3_copy1;
    pc2_3_copy3 <= pc2_3_copy2;
  end

  rae_clock_gate u_load_gate_8 (
    .clk     (clk),
    .en      (at[8]),
    .scan_en (scan_en),
    .gclk    (load_clk_8)
  );

  always_ff @(posedge load_clk_8) begin
    add1_hold1  <= add_y[1];
    code0_hold2 <= code_y[0];
    code1_hold3 <= code_y[1];
    cvt0_hold4  <= cvt_y[0];
    mul0_hold6  <= mul_y[0];
    rcp1_hold1  <= rcp_y[1];
    pc3_1_copy1 <= code0_hold2;
    pc3_1_copy2 <= pc3_1_copy1;
    pc3_1_copy3 <= pc3_1_copy2;
    pc2_0_copy1 <= code1_hold3;
    pc2_0_copy2 <= pc2_0_copy1;
    pc2_0_copy3 <= pc2_0_copy2;
  end

  rae_clock_gate u_load_gate_9 (
    .clk     (clk),
    .en      (at[9]),
    .scan_en (scan_en),
    .gclk    (load_clk_9)
  );

  always_ff @(posedge load_clk_9) begin
    code0_hold3  <= code_y[0];
    code1_hold4  <= code_y[1];
    icode0_hold6 <= icode_y;
    mul0_hold0   <= mul_y[0];
    mul1_hold0   <= mul_y[1];
    mul2_hold0   <= mul_y[2];
    mul3_hold0   <= mul_y[3];
    pair0_hold2  <= pair_y[0];
    rcp0_hold0   <= rcp_y[0];
    pc2_1_copy1  <= code0_hold3;
    pc2_1_copy2  <= pc2_1_copy1;
    pc2_1_copy3  <= pc2_1_copy2;
    pc3_5_copy1  <= code1_hold4;
    pc3_5_copy2  <= pc3_5_copy1;
    pc3_5_copy3  <= pc3_5_copy2;
    pc1_0_copy1  <= icode0_hold6;
    pc1_0_copy2  <= pc1_0_copy1;
    pc1_0_copy3  <= pc1_0_copy2;
    l30r_copy1   <= mul0_hold0;
    l20r_copy1   <= mul1_hold0;
    l20i_copy1   <= mul2_hold0;
    l10i_copy1   <= mul3_hold0;
    r1_copy1     <= rcp0_hold0;
  end

  rae_clock_gate u_load_gate_10 (
    .clk     (clk),
    .en      (at[10]),
    .scan_en (scan_en),
    .gclk    (load_clk_10)
  );

  always_ff @(posedge load_clk_10) begin
    add0_hold6   <= add_y[0];
    code0_hold4  <= code_y[0];
    code1_hold5  <= code_y[1];
    icode0_hold0 <= icode_y;
    mul3_hold1   <= mul_y[3];
    pair0_hold4  <= pair_y[0];
    pc3_0_copy1  <= code0_hold4;
    pc3_0_copy2  <= pc3_0_copy1;
    pc3_0_copy3  <= pc3_0_copy2;
    pc2_5_copy1  <= code1_hold5;
    pc2_5_copy2  <= pc2_5_copy1;
    pc2_5_copy3  <= pc2_5_copy2;
    fc0_copy1    <= icode0_hold0;
    fc0_copy2    <= fc0_copy1;
    fc0_copy3    <= fc0_copy2;
    fc0_copy4    <= fc0_copy3;
    l10r_copy1   <= mul3_hold1;
  end

  rae_clock_gate u_load_gate_11 (
    .clk     (clk),
    .en      (at[11]),
    .scan_en (scan_en),
    .gclk    (load_clk_11)
  );

  always_ff @(posedge load_clk_11) begin
    code0_hold7  <= code_y[0];
    code1_hold6  <= code_y[1];
    cvt0_hold6   <= cvt_y[0];
    icode0_hold1 <= icode_y;
    pair0_hold3  <= pair_y[0];
    rcp0_hold2   <= rcp_y[0];
    rcp1_hold3   <= rcp_y[1];
    fc4_copy1    <= code0_hold7;
    pc3_3_copy1  <= code1_hold6;
    pc3_3_copy2  <= pc3_3_copy1;
    pc3_3_copy3  <= pc3_3_copy2;
    pc1_5_copy1  <= icode0_hold1;
    pc1_5_copy2  <= pc1_5_copy1;
    pc1_5_copy3  <= pc1_5_copy2;
    pc1_5_copy4  <= pc1_5_copy3;
  end

  rae_clock_gate u_load_gate_12 (
    .clk     (clk),
    .en      (at[12]),
    .scan_en (scan_en),
    .gclk    (load_clk_12)
  );

  always_ff @(posedge load_clk_12) begin
    code0_hold10 <= code_y[0];
    code1_hold8  <= code_y[1];
    cvt0_hold8   <= cvt_y[0];
    icode0_hold2 <= icode_y;
    pair0_hold6  <= pair_y[0];
    rcp0_hold4   <= rcp_y[0];
    rcp1_hold4   <= rcp_y[1];
    pc1_4_copy1  <= icode0_hold2;
    pc1_4_copy2  <= pc1_4_copy1;
    pc1_4_copy3  <= pc1_4_copy2;
    pc1_4_copy4  <= pc1_4_copy3;
  end

  rae_clock_gate u_load_gate_13 (
    .clk     (clk),
    .en      (at[13]),
    .scan_en (scan_en),
    .gclk    (load_clk_13)
  );

  always_ff @(posedge load_clk_13) begin
    icode0_hold3 <= icode_y;
    mul2_hold5   <= mul_y[2];
    pair0_hold5  <= pair_y[0];
    rcp1_hold5   <= rcp_y[1];
    pc1_3_copy1  <= icode0_hold3;
    pc1_3_copy2  <= pc1_3_copy1;
    pc1_3_copy3  <= pc1_3_copy2;
    pc1_3_copy4  <= pc1_3_copy3;
  end

  rae_clock_gate u_load_gate_14 (
    .clk     (clk),
    .en      (at[14]),
    .scan_en (scan_en),
    .gclk    (load_clk_14)
  );

  always_ff @(posedge load_clk_14) begin
    icode0_hold4 <= icode_y;
    mul0_hold3   <= mul_y[0];
    mul2_hold1   <= mul_y[2];
    pair0_hold7  <= pair_y[0];
    pc1_2_copy1  <= icode0_hold4;
    pc1_2_copy2  <= pc1_2_copy1;
    pc1_2_copy3  <= pc1_2_copy2;
    pc1_2_copy4  <= pc1_2_copy3;
    s02_copy1    <= mul2_hold1;
  end

  rae_clock_gate u_load_gate_15 (
    .clk     (clk),
    .en      (at[15]),
    .scan_en (scan_en),
    .gclk    (load_clk_15)
  );

  always_ff @(posedge load_clk_15) begin
    icode0_hold5 <= icode_y;
    mul0_hold1   <= mul_y[0];
    mul2_hold2   <= mul_y[2];
    pair0_hold8  <= pair_y[0];
    pc1_1_copy1  <= icode0_hold5;
    pc1_1_copy2  <= pc1_1_copy1;
    pc1_1_copy3  <= pc1_1_copy2;
    pc1_1_copy4  <= pc1_1_copy3;
    l30i_copy1   <= mul0_hold1;
    h24_copy1    <= mul2_hold2;
  end

  rae_clock_gate u_load_gate_0_1 (
    .clk     (clk),
    .en      (at[0] | at[1]),
    .scan_en (scan_en),
    .gclk    (load_clk_0_1)
  );

  always_ff @(posedge load_clk_0_1) begin
    add0_hold3 <= add_y[0];
  end

  rae_clock_gate u_load_gate_0_8 (
    .clk     (clk),
    .en      (at[0] | at[8]),
    .scan_en (scan_en),
    .gclk    (load_clk_0_8)
  );

  always_ff @(posedge load_clk_0_8) begin
    rcp0_hold3 <= rcp_y[0];
  end

  rae_clock_gate u_load_gate_1_3 (
    .clk     (clk),
    .en      (at[1] | at[3]),
    .scan_en (scan_en),
    .gclk    (load_clk_1_3)
  );

  always_ff @(posedge load_clk_1_3) begin
    mul0_hold2 <= mul_y[0];
  end

  rae_clock_gate u_load_gate_1_4 (
    .clk     (clk),
    .en      (at[1] | at[4]),
    .scan_en (scan_en),
    .gclk    (load_clk_1_4)
  );

  always_ff @(posedge load_clk_1_4) begin
    mul4_hold2 <= mul_y[4];
  end

  rae_clock_gate u_load_gate_1_5 (
    .clk     (clk),
    .en      (at[1] | at[5]),
    .scan_en (scan_en),
    .gclk    (load_clk_1_5)
  );

  always_ff @(posedge load_clk_1_5) begin
    mul1_hold2 <= mul_y[1];
  end

  rae_clock_gate u_load_gate_1_8 (
    .clk     (clk),
    .en      (at[1] | at[8]),
    .scan_en (scan_en),
    .gclk    (load_clk_1_8)
  );

  always_ff @(posedge load_clk_1_8) begin
    pair0_hold1 <= pair_y[0];
  end

  rae_clock_gate u_load_gate_1_9 (
    .clk     (clk),
    .en      (at[1] | at[9]),
    .scan_en (scan_en),
    .gclk    (load_clk_1_9)
  );

  always_ff @(posedge load_clk_1_9) begin
    add2_hold2 <= add_y[2];
  end

  rae_clock_gate u_load_gate_1_10 (
    .clk     (clk),
    .en      (at[1] | at[10]),
    .scan_en (scan_en),
    .gclk    (load_clk_1_10)
  );

  always_ff @(posedge load_clk_1_10) begin
    add1_hold3 <= add_y[1];
  end

  rae_clock_gate u_load_gate_3_10 (
    .clk     (clk),
    .en      (at[3] | at[10]),
    .scan_en (scan_en),
    .gclk    (load_clk_3_10)
  );

  always_ff @(posedge load_clk_3_10) begin
    add2_hold1 <= add_y[2];
    mul4_hold1 <= mul_y[4];
  end

  rae_clock_gate u_load_gate_3_15 (
    .clk     (clk),
    .en      (at[3] | at[15]),
    .scan_en (scan_en),
    .gclk    (load_clk_3_15)
  );

  always_ff @(posedge load_clk_3_15) begin
    add1_hold2 <= add_y[1];
  end

  rae_clock_gate u_load_gate_5_13 (
    .clk     (clk),
    .en      (at[5] | at[13]),
    .scan_en (scan_en),
    .gclk    (load_clk_5_13)
  );

  always_ff @(posedge load_clk_5_13) begin
    mul0_hold4 <= mul_y[0];
  end

  rae_clock_gate u_load_gate_6_10 (
    .clk     (clk),
    .en      (at[6] | at[10]),
    .scan_en (scan_en),
    .gclk    (load_clk_6_10)
  );

  always_ff @(posedge load_clk_6_10) begin
    cvt0_hold5 <= cvt_y[0];
  end

  rae_clock_gate u_load_gate_9_12 (
    .clk     (clk),
    .en      (at[9] | at[12]),
    .scan_en (scan_en),
    .gclk    (load_clk_9_12)
  );

  always_ff @(posedge load_clk_9_12) begin
    add0_hold4 <= add_y[0];
  end

  rae_clock_gate u_load_gate_9_14 (
    .clk     (clk),
    .en      (at[9] | at[14]),
    .scan_en (scan_en),
    .gclk    (load_clk_9_14)
  );

  always_ff @(posedge load_clk_9_14) begin
    cvt0_hold7 <= cvt_y[0];
  end

  rae_clock_gate u_load_gate_11_12 (
    .clk     (clk),
    .en      (at[11] | at[12]),
    .scan_en (scan_en),
    .gclk    (load_clk_11_12)
  );

  always_ff @(posedge load_clk_11_12) begin
    add1_hold0 <= add_y[1];
  end

  rae_clock_gate u_load_gate_11_13 (
    .clk     (clk),
    .en      (at[11] | at[13]),
    .scan_en (scan_en),
    .gclk    (load_clk_11_13)
  );

  always_ff @(posedge load_clk_11_13) begin
    mul6_hold0 <= mul_y[6];
  end

  rae_clock_gate u_load_gate_0_4_13 (
    .clk     (clk),
    .en      (at[0] | at[4] | at[13]),
    .scan_en (scan_en),
    .gclk    (load_clk_0_4_13)
  );

  always_ff @(posedge load_clk_0_4_13) begin
    mul3_hold3 <= mul_y[3];
  end

  rae_clock_gate u_load_gate_1_6_13 (
    .clk     (clk),
    .en      (at[1] | at[6] | at[13]),
    .scan_en (scan_en),
    .gclk    (load_clk_1_6_13)
  );

  always_ff @(posedge load_clk_1_6_13) begin
    rcp0_hold5 <= rcp_y[0];
  end

  rae_clock_gate u_load_gate_1_7_12 (
    .clk     (clk),
    .en      (at[1] | at[7] | at[12]),
    .scan_en (scan_en),
    .gclk    (load_clk_1_7_12)
  );

  always_ff @(posedge load_clk_1_7_12) begin
    mul2_hold3 <= mul_y[2];
  end

  rae_clock_gate u_load_gate_2_8_15 (
    .clk     (clk),
    .en      (at[2] | at[8] | at[15]),
    .scan_en (scan_en),
    .gclk    (load_clk_2_8_15)
  );

  always_ff @(posedge load_clk_2_8_15) begin
    add0_hold5 <= add_y[0];
  end

  rae_clock_gate u_load_gate_3_14_15 (
    .clk     (clk),
    .en      (at[3] | at[14] | at[15]),
    .scan_en (scan_en),
    .gclk    (load_clk_3_14_15)
  );

  always_ff @(posedge load_clk_3_14_15) begin
    mul6_hold1 <= mul_y[6];
  end

  rae_clock_gate u_load_gate_4_6_11 (
    .clk     (clk),
    .en      (at[4] | at[6] | at[11]),
    .scan_en (scan_en),
    .gclk    (load_clk_4_6_11)
  );

  always_ff @(posedge load_clk_4_6_11) begin
    add2_hold3 <= add_y[2];
  end

  rae_clock_gate u_load_gate_5_11_12 (
    .clk     (clk),
    .en      (at[5] | at[11] | at[12]),
    .scan_en (scan_en),
    .gclk    (load_clk_5_11_12)
  );

  always_ff @(posedge load_clk_5_11_12) begin
    mul3_hold2 <= mul_y[3];
  end

  rae_clock_gate u_load_gate_0_8_9_12 (
    .clk     (clk),
    .en      (at[0] | at[8] | at[9] | at[12]),
    .scan_en (scan_en),
    .gclk    (load_clk_0_8_9_12)
  );

  always_ff @(posedge load_clk_0_8_9_12) begin
    mul4_hold0 <= mul_y[4];
  end

  rae_clock_gate u_load_gate_2_4_8_11 (
    .clk     (clk),
    .en      (at[2] | at[4] | at[8] | at[11]),
    .scan_en (scan_en),
    .gclk    (load_clk_2_4_8_11)
  );

  always_ff @(posedge load_clk_2_4_8_11) begin
    mul2_hold4 <= mul_y[2];
  end

  rae_clock_gate u_load_gate_3_8_12_15 (
    .clk     (clk),
    .en      (at[3] | at[8] | at[12] | at[15]),
    .scan_en (scan_en),
    .gclk    (load_clk_3_8_12_15)
  );

  always_ff @(posedge load_clk_3_8_12_15) begin
    mul1_hold1 <= mul_y[1];
  end

  // codes at the output, in layer order
  assign out_code[0 +: 8] = pc1_0_copy3;  // pc1_0
  assign out_code[8 +: 8] = pc2_0_copy3;  // pc2_0
  assign out_code[16 +: 8] = pc3_0_copy3;  // pc3_0
  assign out_code[24 +: 8] = pc1_1_copy4;  // pc1_1
  assign out_code[32 +: 8] = pc2_1_copy3;  // pc2_1
  assign out_code[40 +: 8] = pc3_1_copy3;  // pc3_1
  assign out_code[48 +: 8] = pc1_2_copy4;  // pc1_2
  assign out_code[56 +: 8] = pc2_2_copy3;  // pc2_2
  assign out_code[64 +: 8] = pc3_2_copy3;  // pc3_2
  assign out_code[72 +: 8] = pc1_3_copy4;  // pc1_3
  assign out_code[80 +: 8] = pc2_3_copy3;  // pc2_3
  assign out_code[88 +: 8] = pc3_3_copy3;  // pc3_3
  assign out_code[96 +: 8] = pc1_4_copy4;  // pc1_4
  assign out_code[104 +: 8] = pc2_4_copy3;  // pc2_4
  assign out_code[112 +: 8] = pc3_4_copy3;  // pc3_4
  assign out_code[120 +: 8] = pc1_5_copy4;  // pc1_5
  assign out_code[128 +: 8] = pc2_5_copy3;  // pc2_5
  assign out_code[136 +: 8] = pc3_5_copy3;  // pc3_5
  assign out_code[144 +: 8] = fc0_copy4;  // fc0
  assign out_code[152 +: 8] = fc1_copy2;  // fc1
  assign out_code[160 +: 8] = fc2_copy3;  // fc2
  assign out_code[168 +: 8] = code0_hold9;  // fc3
  assign out_code[176 +: 8] = fc4_copy1;  // fc4
  assign out_code[184 +: 8] = fc5_copy3;  // fc5
  assign out_code[192 +: 8] = code_y[1];  // fc6
  assign out_code[200 +: 8] = code0_hold10;  // fc7
  assign out_code[208 +: 8] = code1_hold8;  // fc8
  assign out_code[216 +: 8] = fc9_copy1;  // fc9

  assign out_valid = stage_valid[STAGES-1] & at[OUT_SLOT];

endmodule
