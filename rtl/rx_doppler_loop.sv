// ----------------------------------------------------------------------------
// rx_doppler_loop.sv : best hypothesis, decision, drift and PI loop filter
// ----------------------------------------------------------------------------
module rx_doppler_loop (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic [17:0] ratio,
  output logic        loop_done,

  output logic        result_valid,
  output logic [31:0] result_sum,
  output logic [8:0]  result_bin,
  output logic [2:0]  result_hypothesis,
  output logic [6:0]  result_decision,
  output logic [2:0]  result_drift,
  output logic [3:0]  result_flags
);

  localparam logic [17:0] RATIO_MIN = 18'd64226;
  localparam logic [17:0] RATIO_MAX = 18'd66846;
  localparam logic [8:0]  STEP_MAX  = 9'd327;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q      <= 1'b0;
      best_sum_q        <= '0;
      best_hypothesis_q <= '0;
      decide_q          <= 1'b0;
    end else begin
      decide_q <= pass_valid && pass_symbol_last;
      if (pass_valid) begin
        best_valid_q      <= final_valid;
        best_sum_q        <= final_sum;
        best_hypothesis_q <= wins[0] ? best_hypothesis_q : pass_hypothesis;
      end
    end
  end

  // ==========================================================================
  // Peak of hypothesis 4 alone
  // ==========================================================================
  // The decision and drift use the common ratio's own window, because a
  // neighbouring hypothesis that wins on noise moves its peak by about
  // step / 256 bins.
  logic [2:0] pass_wins;
  logic [8:0] pass_bin;
  logic [8:0] common_bin_q;

  assign pass_wins[0] = keeps[1][2] && keeps[1][3];
  assign pass_wins[1] = !keeps[1][2] && keeps[2][3];
  assign pass_wins[2] = !keeps[1][3] && !keeps[2][3];

  always_comb begin
    pass_bin = '0;
    for (int i = 0; i < 3; i++) begin
      pass_bin = pass_bin | ({9{pass_wins[i]}} & cand_bin[9*i +: 9]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_bin_q <= '0;
    end else if (pass_valid && (pass_hypothesis == 3'd4)) begin
      common_bin_q <= pass_bin;
    end
  end

  // ==========================================================================
  // Decision, drift, threshold and filter products (cycle 7)
  // ==========================================================================
  // The drift is bits 1:0 of the peak bin read as {P[1], P[1:0]}, so the
  // products start from a register and share the stage with the decision.
  logic               first_q;
  logic               c7_q;
  logic               update7_q;
  logic [8:0]         step;
  logic [6:0]         decision;
  logic               detect;
  logic signed [2:0]  drift;
  logic signed [3:0]  hypothesis_offset;
  logic signed [13:0] offset7_q;
  logic signed [19:0] sum_product_q;
  logic signed [18:0] ki_product_q;
  logic signed [16:0] gain_sum_q;

  logic [2:0]         previous_hypothesis_q;
  logic               repeated;
  logic               neighbour;
  logic [8:0]         offset_step;

  assign step     = (cfg_step > STEP_MAX) ? STEP_MAX : cfg_step;
  assign decision = common_bin_q[8:2] + {6'd0, common_bin_q[1]};
  assign detect   = best_sum_q > cfg_threshold;
  assign drift    = $signed({common_bin_q[1], common_bin_q[1:0]});

  assign hypothesis_offset = $signed({1'b0, best_hypothesis_q}) - 4'sd4;

  // hypothesis offset rule
  assign repeated    = best_hypothesis_q == previous_hypothesis_q;
  assign neighbour   = (best_hypothesis_q == 3'd3) || (best_hypothesis_q == 3'd5);
  assign offset_step = neighbour ? {1'b0, step[8:1]} : step;

  // The shadows hold still during a symbol, so the gain sum is ready long
  // before the products need it.
  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c7_q              <= 1'b0;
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
      c7_q <= decide_q;
      if (decide_q) begin
        update7_q         <= detect && !first_q;
        // The zero must be signed, or the conditional turns the product unsigned.
        offset7_q         <= repeated ? hypothesis_offset * $signed({1'b0, offset_step}) : 14'sd0;
        sum_product_q     <= gain_sum_q * drift;
        ki_product_q      <= $signed(cfg_ki) * drift;
        result_sum        <= best_sum_q;
        result_bin        <= common_bin_q;
        result_hypothesis <= best_hypothesis_q;
        result_decision   <= decision;
        result_drift      <= drift;
        result_flags      <= {best_sum_q == 32'hFFFF_FFFF, first_q, detect && !first_q, detect};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_hypothesis_q <= 3'd4;
    end else if (decide_q) begin
      previous_hypothesis_q <= best_hypothesis_q;
    end
  end

  assign result_valid = c7_q;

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

  assign offset_wide = {{10{offset7_q[13]}}, offset7_q};
  assign both_wide   = {{4{sum_product_q[19]}}, sum_product_q};
  assign ki_wide     = {{5{ki_product_q[18]}}, ki_product_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c8_q      <= 1'b0;
      update8_q <= 1'b0;
      sum_i_q   <= '0;
      sum_p_q   <= '0;
    end else begin
      c8_q      <= c7_q;
      update8_q <= update7_q;
      sum_i_q   <= integrator_q + (offset_wide <<< 4) + ki_wide;
      sum_p_q   <= integrator_q + (offset_wide <<< 4) + both_wide;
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
    end
  end

  // ==========================================================================
  // Completion, once the ratio has reached the resamplers (cycle 12)
  // ==========================================================================
  logic [2:0] travel_q;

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
