// Decision: best pair, best full set, margin rule and hysteresis filter
//
// The throughputs stream in hypothesis order. We keep the best eligible pair (0 to 11) and the best
// eligible full set (12 to 15) as they pass, replacing a best only on a higher throughput or on an
// equal one at a lower rank, which leaves ties with the lower rank and then the lower index. The
// full set wins when its throughput reaches the best pair's plus MARGIN. The hysteresis filter then
// moves the decided hypothesis only after HYST_COUNT equal winners in a row.
module rae_decide (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cfg_margin,
  input  logic [3:0]  cfg_hyst,

  input  logic        in_valid,
  input  logic [3:0]  in_hyp,
  input  logic        in_eligible,
  input  logic [31:0] in_tput,

  output logic        decision_valid,
  output logic [3:0]  decided,
  output logic [3:0]  winner,
  output logic [3:0]  hyst_count,
  output logic [3:0]  branch_en,
  output logic [2:0]  rank_cap
);

  function automatic logic [2:0] hyp_rank(input logic [3:0] hyp);
    if (hyp < 4'd12) begin
      return {2'd0, hyp[0]} + 3'd1;
    end
    return 3'(hyp - 4'd11);
  endfunction

  // Branch enables by h div 2: pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), then the full set
  function automatic logic [3:0] hyp_branches(input logic [2:0] pair);
    case (pair)
      3'd0: return 4'b0011;
      3'd1: return 4'b0101;
      3'd2: return 4'b1001;
      3'd3: return 4'b0110;
      3'd4: return 4'b1010;
      3'd5: return 4'b1100;
      default: return 4'b1111;
    endcase
  endfunction

  // Running bests
  logic [31:0] pair_tput;
  logic [3:0]  pair_hyp;
  logic [31:0] full_tput;
  logic [3:0]  full_hyp;
  logic [2:0]  in_rank;
  logic        is_pair;
  logic        pair_better;
  logic        full_better;

  assign in_rank = hyp_rank(in_hyp);
  assign is_pair = in_hyp < 4'd12;
  assign pair_better = (in_tput > pair_tput) | ((in_tput == pair_tput) & (in_rank < hyp_rank(pair_hyp)));
  assign full_better = (in_tput > full_tput) | ((in_tput == full_tput) & (in_rank < hyp_rank(full_hyp)));

  // Hypotheses 0 and 12 are rank 1 and always eligible, so they open each search. Each best
  // throughput is therefore loaded before anything compares against it, and it has no reset. The
  // best hypotheses keep theirs, since one of them becomes the winner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_hyp <= '0;
      full_hyp <= 4'd12;
    end else if (in_valid & in_eligible) begin
      if (in_hyp == 4'd0 || (is_pair && pair_better)) begin
        pair_hyp <= in_hyp;
      end
      if (in_hyp == 4'd12 || (!is_pair && full_better)) begin
        full_hyp <= in_hyp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_eligible) begin
      if (in_hyp == 4'd0 || (is_pair && pair_better)) begin
        pair_tput <= in_tput;
      end
      if (in_hyp == 4'd12 || (!is_pair && full_better)) begin
        full_tput <= in_tput;
      end
    end
  end

  // Margin rule
  // The pair's best is settled four beats before the last one, so its sum with MARGIN is formed
  // ahead in a register of its own and the last beat needs only the compare.
  logic [32:0] pair_with_margin;
  logic        last_beat;
  logic [3:0]  grid_winner;
  logic        winner_valid;

  always_ff @(posedge clk) pair_with_margin <= {1'b0, pair_tput} + {1'b0, cfg_margin};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat <= 1'b0;
      grid_winner <= 4'd15;
      winner_valid <= 1'b0;
    end else begin
      last_beat <= in_valid & (in_hyp == 4'd15);
      winner_valid <= last_beat;
      if (last_beat) begin
        grid_winner <= ({1'b0, full_tput} >= pair_with_margin) ? full_hyp : pair_hyp;
      end
    end
  end

  // Hysteresis filter
  logic [3:0] candidate;
  logic [3:0] hyst_target;
  logic [4:0] count_step;
  logic       same_as_decided;
  logic       switch_now;
  logic [3:0] next_decided;

  assign hyst_target = (cfg_hyst == 4'd0) ? 4'd1 : cfg_hyst;
  assign same_as_decided = grid_winner == decided;
  assign count_step = (grid_winner == candidate) ? {1'b0, hyst_count} + 5'd1 : 5'd1;
  assign switch_now = !same_as_decided && (count_step >= {1'b0, hyst_target});
  assign next_decided = switch_now ? grid_winner : decided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 4'd15;
      candidate <= 4'd15;
      hyst_count <= '0;
      winner <= 4'd15;
      decision_valid <= 1'b0;
      branch_en <= 4'b1111;
      rank_cap <= 3'd4;
    end else begin
      decision_valid <= winner_valid;
      if (winner_valid) begin
        winner <= grid_winner;
        decided <= next_decided;
        branch_en <= hyp_branches(next_decided[3:1]);
        rank_cap <= hyp_rank(next_decided);
        if (same_as_decided || switch_now) begin
          hyst_count <= '0;
        end else begin
          hyst_count <= count_step[3:0];
        end
        if (!same_as_decided) begin
          candidate <= grid_winner;
        end
      end
    end
  end

endmodule
