// ----------------------------------------------------------------------------
// rx_doppler_loop.sv : best hypothesis, decision, drift and PI loop filter
// ----------------------------------------------------------------------------
module rx_doppler_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [8:0]  cfg_step,
  input  logic [15:0] cfg_kp,
  input  logic [15:0] cfg_ki,
  input  logic [31:0] cfg_threshold,

  input  logic        load,
  input  logic        load_first,
  input  logic        ratio_apply,
  input  logic [17:0] ratio_value,

  input  logic        pass_valid,
  input  logic [2:0]  pass_hypothesis,
  input  logic        pass_symbol_last,
  input  logic [2:0]  cand_valid,
  input  logic [95:0] cand_sum,
  input  logic [26:0] cand_bin,
  input  logic [40:0] pass_energy,

  output logic [17:0] ratio,
  output logic        loop_done,

  output logic        result_valid,
  output logic [31:0] result_sum,
  output logic [8:0]  result_bin,
  output logic [2:0]  result_hypothesis,
  output logic [6:0]  result_decision,
  output logic [2:0]  result_drift,
  output logic [3:0]  result_flags,
  output logic [2:0]  result_class
);

  localparam logic [17:0] RATIO_MIN = 18'd64226;
  localparam logic [17:0] RATIO_MAX = 18'd66846;
  localparam logic [8:0]  STEP_MAX  = 9'd327;
  localparam logic [10:0] SHARE_MIN = 11'd64;

  localparam logic signed [23:0] INTEGRATOR_MIN = 24'sd1027616;
  localparam logic signed [23:0] INTEGRATOR_MAX = 24'sd1069536;

  // ==========================================================================
  // Best of the eight hypotheses (cycle 6)
  // ==========================================================================
  logic        best_valid_q;
  logic [31:0] best_sum_q;
  logic [2:0]  best_hypothesis_q;

  // Four entries in order: the earlier hypotheses, then this pass's three.
  // All six comparisons run side by side, so the stage holds one compare and
  // one select.
  logic        entry_valid [4];
  logic [31:0] entry_sum   [4];
  logic        keeps       [4][4];
  logic [3:0]  wins;

  assign entry_valid[0] = best_valid_q && (pass_hypothesis != 3'd0);
  assign entry_sum[0]   = best_sum_q;

  for (genvar i = 1; i < 4; i++) begin : g_entry
    assign entry_valid[i] = cand_valid[i-1];
    assign entry_sum[i]   = cand_sum[32*i-1 -: 32];
  end

  // keeps[i][j]: entry i stays ahead of the later entry j
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        keeps[i][j] = 1'b0;
        if (i < j) begin
          keeps[i][j] = !entry_valid[j] || (entry_valid[i] && (entry_sum[i] >= entry_sum[j]));
        end
      end
    end
  end

  assign wins[0] = keeps[0][1] && keeps[0][2] && keeps[0][3];
  assign wins[1] = !keeps[0][1] && keeps[1][2] && keeps[1][3];
  assign wins[2] = !keeps[0][2] && !keeps[1][2] && keeps[2][3];
  assign wins[3] = !keeps[0][3] && !keeps[1][3] && !keeps[2][3];

  logic        final_valid;
  logic [31:0] final_sum;

  always_comb begin
    final_sum = '0;
    for (int i = 0; i < 4; i++) begin
      final_sum = final_sum | ({32{wins[i]}} & entry_sum[i]);
    end
  end

  assign final_valid = entry_valid[0] || entry_valid[1] || entry_valid[2] || entry_valid[3];

  logic decide_q;
  logic pass_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
      decide_q     <= 1'b0;
    end else begin
      decide_q <= pass_valid && pass_symbol_last;
      if (pass_valid) begin
        best_valid_q <= final_valid;
      end
    end
  end

  rx_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum_q        <= '0;
      best_hypothesis_q <= '0;
    end else begin
      best_sum_q        <= final_sum;
      best_hypothesis_q <= wins[0] ? best_hypothesis_q : pass_hypothesis;
    end
  end

  // ==========================================================================
  // Peak and window sum of this pass alone
  // ==========================================================================
  // The decision and drift use the common ratio's own window, because a
  // neighbouring hypothesis that wins on noise moves its peak by about
  // step / 256 bins.
  logic [2:0]  pass_wins;
  logic [8:0]  pass_bin;
  logic [31:0] pass_sum;
  logic [8:0]  common_bin_q;

  assign pass_wins[0] = keeps[1][2] && keeps[1][3];
  assign pass_wins[1] = !keeps[1][2] && keeps[2][3];
  assign pass_wins[2] = !keeps[1][3] && !keeps[2][3];

  always_comb begin
    pass_bin = '0;
    pass_sum = '0;
    for (int i = 0; i < 3; i++) begin
      pass_bin = pass_bin | ({9{pass_wins[i]}} & cand_bin[9*i +: 9]);
      pass_sum = pass_sum | ({32{pass_wins[i]}} & cand_sum[32*i +: 32]);
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      common_bin_q <= '0;
    end else if (pass_hypothesis == 3'd4) begin
      common_bin_q <= pass_bin;
    end
  end

  // ==========================================================================
  // Concentration of passes 0 to 6, one quotient bit a cycle
  // ==========================================================================
  // The window sum never exceeds the pass energy, so the first step gives
  // bit 10 and the remainder stays below the divisor. A pass without energy
  // would give 2047 and is forced to 0. The profile holds the pass energy
  // until the next B pass begins, so it is used in place as the divisor.
  logic [3:0]  divide_count_q;
  logic [2:0]  divide_hypothesis_q;
  logic        divide_zero_q;
  logic [41:0] remainder_q;
  logic [10:0] quotient_q;
  logic [41:0] difference;
  logic        quotient_bit;
  logic        divide_end_q;
  logic        divide_start;
  logic        divide_clk;

  // The remainder stays below twice the divisor, so bit 41 of the
  // difference is set exactly when the subtraction borrows.
  assign difference   = remainder_q - {1'b0, pass_energy};
  assign quotient_bit = !difference[41];

  assign divide_start = pass_valid && (pass_hypothesis != 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_end_q <= 1'b0;
    end else begin
      divide_end_q <= (divide_count_q == 4'd1);
    end
  end

  rx_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_start || (divide_count_q != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count_q      <= '0;
      divide_hypothesis_q <= '0;
      divide_zero_q       <= 1'b0;
      remainder_q         <= '0;
      quotient_q          <= '0;
    end else if (divide_start) begin
      divide_count_q      <= 4'd11;
      divide_hypothesis_q <= pass_hypothesis;
      divide_zero_q       <= (pass_energy == 41'd0);
      remainder_q         <= {10'd0, pass_sum};
      quotient_q          <= '0;
    end else if (divide_count_q != 4'd0) begin
      divide_count_q <= divide_count_q - 4'd1;
      remainder_q    <= {quotient_bit ? difference[40:0] : remainder_q[40:0], 1'b0};
      quotient_q     <= {quotient_q[9:0], quotient_bit};
    end
  end

  // ==========================================================================
  // Shares, target and common detection
  // ==========================================================================
  logic [10:0] share;
  logic        closer;
  logic [10:0] share_lower_q;
  logic [10:0] share_common_q;
  logic [10:0] share_upper_q;
  logic [2:0]  target_q;
  logic [10:0] target_share_q;
  logic        common_q;
  logic        settle_q;
  logic        share_clk;

  assign share = divide_zero_q ? 11'd0 : quotient_q;

  // tie order 4, 3, 5, 2, 6, 1, 0
  assign closer = (divide_hypothesis_q <= 3'd4) ||
                  (({1'b0, target_q} + {1'b0, divide_hypothesis_q}) < 4'd8);

  // The remainder still holds W in the first divider step.
  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      common_q <= 1'b0;
    end else if ((divide_count_q == 4'd11) && (divide_hypothesis_q == 3'd4)) begin
      common_q <= remainder_q[31:0] > cfg_threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 1'b0;
    end else begin
      settle_q <= divide_end_q;
    end
  end

  rx_clock_gate u_share_gate (
    .clk         (clk),
    .enable      (divide_end_q),
    .test_enable (scan_en),
    .gated_clk   (share_clk)
  );

  always_ff @(posedge share_clk or negedge rst_n) begin
    if (!rst_n) begin
      share_lower_q  <= '0;
      share_common_q <= '0;
      share_upper_q  <= '0;
      target_q       <= '0;
      target_share_q <= '0;
    end else begin
      if (divide_hypothesis_q == 3'd3) begin
        share_lower_q <= share;
      end
      if (divide_hypothesis_q == 3'd4) begin
        share_common_q <= share;
      end
      if (divide_hypothesis_q == 3'd5) begin
        share_upper_q <= share;
      end
      if ((divide_hypothesis_q == 3'd0) || (share > target_share_q) ||
          ((share == target_share_q) && closer)) begin
        target_q       <= divide_hypothesis_q;
        target_share_q <= share;
      end
    end
  end

  // ==========================================================================
  // Jump offset and early-late term, ready before cycle 0
  // ==========================================================================
  logic [8:0]         step;
  logic signed [3:0]  distance;
  logic signed [12:0] jump_offset;
  logic               far;
  logic [11:0]        margin;
  logic               jump_ready;
  logic               concentrated;
  logic [10:0]        gap;
  logic               settle_late_q;
  logic [10:0]        early_gap_q;
  logic               early_fall_q;
  logic               early_strong_q;
  logic [7:0]         early_size;
  logic signed [12:0] jump_offset_q;
  logic               jump_ready_q;
  logic               concentrated_q;
  logic signed [12:0] early_q;
  logic               early_clk;

  assign step = (cfg_step > STEP_MAX) ? STEP_MAX : cfg_step;

  // jump test
  assign distance     = $signed({1'b0, target_q}) - 4'sd4;
  assign jump_offset  = 13'(distance * $signed({1'b0, step}));
  assign far          = (jump_offset >= 13'sd256) || (jump_offset <= -13'sd256);
  assign margin       = {1'b0, share_common_q} + {4'd0, share_common_q[10:3]};
  assign concentrated = target_share_q >= SHARE_MIN;
  assign jump_ready   = far && concentrated && ({1'b0, target_share_q} > margin);

  // early-late gap, then its size one cycle later
  assign gap = (share_upper_q > share_lower_q) ? share_upper_q - share_lower_q : share_lower_q - share_upper_q;

  always_comb begin
    if ((early_gap_q > {4'd0, share_common_q[10:4]}) && early_strong_q) begin
      early_size = {2'd0, step[8:3]};
    end else if (early_gap_q > {3'd0, share_common_q[10:3]}) begin
      early_size = {3'd0, step[8:4]};
    end else begin
      early_size = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_late_q <= 1'b0;
    end else begin
      settle_late_q <= settle_q;
    end
  end

  rx_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (settle_q || settle_late_q),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_gap_q    <= '0;
      early_fall_q   <= 1'b0;
      early_strong_q <= 1'b0;
      early_q        <= '0;
      jump_ready_q   <= 1'b0;
      concentrated_q <= 1'b0;
      jump_offset_q  <= '0;
    end else begin
      if (settle_q && (divide_hypothesis_q == 3'd5)) begin
        early_gap_q    <= gap;
        early_fall_q   <= share_lower_q > share_upper_q;
        early_strong_q <= (share_lower_q > share_common_q) || (share_upper_q > share_common_q);
      end
      if (settle_late_q && (divide_hypothesis_q == 3'd5)) begin
        early_q <= early_fall_q ? -$signed({5'd0, early_size}) : $signed({5'd0, early_size});
      end
      if (settle_q && (divide_hypothesis_q == 3'd6)) begin
        jump_ready_q   <= jump_ready;
        concentrated_q <= concentrated;
        jump_offset_q  <= jump_offset;
      end
    end
  end

  // ==========================================================================
  // Decision, drift, detection and filter products (cycle 7)
  // ==========================================================================
  // A residual of 2 takes the sign of the last tracked drift, which a first
  // symbol treats as 0.
  logic               first_q;
  logic               c7_q;
  logic               update7_q;
  logic signed [2:0]  drift_q;
  logic signed [2:0]  last_drift;
  logic [1:0]         residual;
  logic               round_up;
  logic [6:0]         decision;
  logic               detect;
  logic               jump;
  logic               track;
  logic signed [2:0]  drift;
  logic signed [12:0] offset7_q;
  logic signed [19:0] sum_product_q;
  logic signed [18:0] ki_product_q;
  logic signed [16:0] gain_sum_q;
  logic               refresh_q;
  logic               gain_clk;
  logic               decide_clk;

  assign last_drift = first_q ? 3'sd0 : drift_q;
  assign residual   = common_bin_q[1:0];

  always_comb begin
    case (residual)
      2'd1:    drift = 3'sd1;
      2'd2:    drift = (last_drift > 3'sd0) ? 3'sd2 : (last_drift < 3'sd0) ? -3'sd2 : 3'sd0;
      2'd3:    drift = -3'sd1;
      default: drift = 3'sd0;
    endcase
  end

  assign round_up = (residual == 2'd3) || ((residual == 2'd2) && (last_drift <= 3'sd0));
  assign decision = common_bin_q[8:2] + {6'd0, round_up};

  assign detect = best_sum_q > cfg_threshold;
  assign jump   = detect && !first_q && jump_ready_q;
  assign track  = common_q && !first_q && !jump;

  // Set in reset and after every load. The shadows change only at an edge
  // with load high, and the filter sums leave their reset value at the first
  // edge, so both groups below are clocked in the cycle that follows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_q <= 1'b1;
    end else begin
      refresh_q <= load;
    end
  end

  // The shadows hold still during a symbol, so the gain sum is ready long
  // before the products need it.
  rx_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (refresh_q),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_sum_q <= '0;
    end else begin
      gain_sum_q <= $signed(cfg_kp) + $signed(cfg_ki);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b1;
    end else if (load) begin
      first_q <= load_first;
    end else if (c7_q) begin
      first_q <= 1'b0;
    end
  end

  rx_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_q),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_q <= '0;
    end else if (first_q) begin
      drift_q <= '0;
    end else if (track) begin
      drift_q <= drift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c7_q <= 1'b0;
    end else begin
      c7_q <= decide_q;
    end
  end

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      update7_q         <= 1'b0;
      offset7_q         <= '0;
      sum_product_q     <= '0;
      ki_product_q      <= '0;
      result_sum        <= '0;
      result_bin        <= '0;
      result_hypothesis <= '0;
      result_decision   <= '0;
      result_drift      <= '0;
      result_flags      <= '0;
    end else begin
      update7_q         <= jump || track;
      offset7_q         <= jump ? jump_offset_q : (track && concentrated_q) ? early_q : 13'sd0;
      // The zeros must be signed, or the conditional turns the products unsigned.
      sum_product_q     <= track ? gain_sum_q * drift : 20'sd0;
      ki_product_q      <= track ? $signed(cfg_ki) * drift : 19'sd0;
      result_sum        <= best_sum_q;
      result_bin        <= common_bin_q;
      result_hypothesis <= best_hypothesis_q;
      result_decision   <= decision;
      result_drift      <= drift;
      result_flags      <= {best_sum_q == 32'hFFFF_FFFF, first_q, jump || track, detect};
    end
  end

  assign result_valid = c7_q;

  // Q(4) stays in share_common_q until the next symbol's pass 4.
  assign result_class = share_common_q[10] ? 3'd7 : share_common_q[9:7];

  // ==========================================================================
  // Filter sums (cycle 8)
  // ==========================================================================
  logic signed [23:0] integrator_q;
  logic signed [23:0] offset_wide;
  logic signed [23:0] both_wide;
  logic signed [23:0] ki_wide;
  logic               c8_q;
  logic               update8_q;
  logic signed [23:0] sum_i_q;
  logic signed [23:0] sum_p_q;
  logic [2:0]         travel_q;
  logic               sum_clk;

  assign offset_wide = {{11{offset7_q[12]}}, offset7_q};
  assign both_wide   = {{4{sum_product_q[19]}}, sum_product_q};
  assign ki_wide     = {{5{ki_product_q[18]}}, ki_product_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c8_q      <= 1'b0;
      update8_q <= 1'b0;
    end else begin
      c8_q      <= c7_q;
      update8_q <= update7_q;
    end
  end

  // The sums follow the products, which load with c7_q rising, and the
  // integrator, which loads at an edge with c8_q or load high. Those edges
  // are followed by c7_q, travel_q[0] or refresh_q.
  rx_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (c7_q || travel_q[0] || refresh_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_p_q <= '0;
    end else begin
      sum_i_q <= integrator_q + (offset_wide <<< 4) + ki_wide;
      sum_p_q <= integrator_q + (offset_wide <<< 4) + both_wide;
    end
  end

  // ==========================================================================
  // Clamp and new ratio (cycle 9)
  // ==========================================================================
  logic signed [23:0] sum_p_ratio;
  logic [17:0]        ratio_next;
  logic signed [23:0] integrator_next;

  assign sum_p_ratio = sum_p_q >>> 4;

  always_comb begin
    if (sum_p_ratio < $signed({6'd0, RATIO_MIN})) begin
      ratio_next = RATIO_MIN;
    end else if (sum_p_ratio > $signed({6'd0, RATIO_MAX})) begin
      ratio_next = RATIO_MAX;
    end else begin
      ratio_next = sum_p_ratio[17:0];
    end

    if (sum_i_q < INTEGRATOR_MIN) begin
      integrator_next = INTEGRATOR_MIN;
    end else if (sum_i_q > INTEGRATOR_MAX) begin
      integrator_next = INTEGRATOR_MAX;
    end else begin
      integrator_next = sum_i_q;
    end
  end

  logic integrator_load;

  assign integrator_load = load && ratio_apply;

  // Kept on clk because the reset values are not zero. A two-state
  // simulation starts with the reset already low and sees no edge of it, so
  // a gated register would start at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio        <= 18'd65536;
      integrator_q <= 24'sd1048576;
    end else if (integrator_load) begin
      ratio        <= ratio_value;
      integrator_q <= $signed({2'b00, ratio_value, 4'd0});
    end else if (c8_q && update8_q) begin
      ratio        <= ratio_next;
      integrator_q <= integrator_next;
    end else if (c8_q) begin
      ratio <= integrator_q[21:4];
    end
  end

  // ==========================================================================
  // Completion, once the ratio has reached the resamplers (cycle 12)
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      travel_q  <= '0;
      loop_done <= 1'b0;
    end else begin
      travel_q  <= {travel_q[1:0], c8_q};
      loop_done <= travel_q[2];
    end
  end

endmodule
