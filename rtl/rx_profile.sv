// ----------------------------------------------------------------------------
// rx_profile.sv : circular window sums, window peaks and pass best
// ----------------------------------------------------------------------------
module rx_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  cfg_window,

  input  logic        total_valid,
  input  logic [31:0] total,
  input  logic [8:0]  total_index,
  input  logic        total_first,
  input  logic        total_b_pass,
  input  logic [2:0]  total_hypothesis,
  input  logic        total_symbol_last,
  input  logic        upstream_busy,

  output logic        pass_valid,
  output logic [2:0]  pass_hypothesis,
  output logic        pass_symbol_last,
  output logic [2:0]  cand_valid,
  output logic [95:0] cand_sum,
  output logic [26:0] cand_bin,
  output logic [40:0] pass_energy,

  output logic        prof_men,
  output logic        prof_wen,
  output logic        prof_ren,
  output logic [8:0]  prof_addr,
  output logic [31:0] prof_din,
  input  logic [31:0] prof_dout,

  input  logic        readback,
  input  logic [8:0]  readback_addr,
  output logic [31:0] readback_data,
  output logic        prof_free
);

  localparam logic [31:0] MAX = 32'hFFFF_FFFF;

  // ==========================================================================
  // Window size
  // ==========================================================================
  // The window is always slot 7. Slot 8 - M starts each chain, so slot j
  // holds the last j + M - 7 bins.
  logic [2:0] first_slot;
  logic [2:0] size_less_one;
  logic [7:1] chain_start;

  // The setting holds still during a symbol, so its decode is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot <= 3'd7;
    end else if (cfg_window == 4'd0) begin
      first_slot <= 3'd7;
    end else if (cfg_window > 4'd8) begin
      first_slot <= 3'd0;
    end else begin
      first_slot <= 3'(4'd8 - cfg_window);
    end
  end

  assign size_less_one = 3'd7 - first_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_start <= 7'h40;
    end else begin
      chain_start <= 7'((8'd1 << first_slot) >> 1);
    end
  end

  // ==========================================================================
  // Running sums and peaks (cycle 3)
  // ==========================================================================
  logic        b_valid;
  logic        pass_head;

  assign b_valid   = total_valid && total_b_pass;
  assign pass_head = total_first;

  logic [31:0] run_sum_q    [8];
  logic [31:0] run_energy_q [8];
  logic [8:0]  run_bin_q    [8];
  logic        slot_clk;

  rx_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  for (genvar n = 0; n < 8; n++) begin : g_slot
    logic [31:0] base_sum;
    logic        base_none;
    logic [31:0] base_energy;
    logic [8:0]  base_bin;
    logic [32:0] next_sum;
    logic        take_new;

    if (n == 0) begin : g_first
      assign base_sum    = 32'd0;
      assign base_none   = 1'b1;
      assign base_energy = 32'd0;
      assign base_bin    = 9'd0;
    end else begin : g_more
      assign base_none   = pass_head || chain_start[n];
      assign base_sum    = base_none ? 32'd0 : run_sum_q[n-1];
      assign base_energy = run_energy_q[n-1];
      assign base_bin    = run_bin_q[n-1];
    end

    assign next_sum = {1'b0, base_sum} + {1'b0, total};
    assign take_new = base_none || (total > base_energy);

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        run_sum_q[n]    <= '0;
        run_energy_q[n] <= '0;
        run_bin_q[n]    <= '0;
      end else begin
        run_sum_q[n]    <= next_sum[32] ? MAX : next_sum[31:0];
        run_energy_q[n] <= take_new ? total : base_energy;
        run_bin_q[n]    <= take_new ? total_index : base_bin;
      end
    end
  end

  // ==========================================================================
  // Pass energy
  // ==========================================================================
  // The sum is exact, so 512 saturated energies need 41 bits. The carry out
  // of the low word is added to the high bits one cycle later to keep the
  // adder as short as the slot sums. The total holds from the cycle after
  // the last bin of a B pass until the first bin of the next one.
  logic [31:0] energy_low_q;
  logic [8:0]  energy_high_q;
  logic        energy_carry_q;
  logic [32:0] energy_next;
  logic        carry_clk;

  assign energy_next = {1'b0, pass_head ? 32'd0 : energy_low_q} + {1'b0, total};

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_low_q <= '0;
    end else begin
      energy_low_q <= energy_next[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_carry_q <= 1'b0;
    end else begin
      energy_carry_q <= b_valid && energy_next[32];
    end
  end

  rx_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      ((b_valid && pass_head) || energy_carry_q),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_high_q <= '0;
    end else if (b_valid && pass_head) begin
      energy_high_q <= '0;
    end else begin
      energy_high_q <= energy_high_q + 9'd1;
    end
  end

  assign pass_energy = {energy_high_q, energy_low_q};

  // ==========================================================================
  // Current window (slot 7)
  // ==========================================================================
  logic        v3_q;
  logic [8:0]  index3_q;
  logic [2:0]  hypothesis3_q;
  logic        symbol_last3_q;
  logic [31:0] window_sum;
  logic [31:0] window_energy;
  logic [8:0]  window_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v3_q           <= 1'b0;
      index3_q       <= '0;
      hypothesis3_q  <= '0;
      symbol_last3_q <= 1'b0;
    end else begin
      v3_q           <= b_valid;
      index3_q       <= total_index;
      hypothesis3_q  <= total_hypothesis;
      symbol_last3_q <= total_symbol_last;
    end
  end

  assign window_sum    = run_sum_q[7];
  assign window_energy = run_energy_q[7];
  assign window_bin    = run_bin_q[7];

  // ==========================================================================
  // Heads of the wrapped windows
  // ==========================================================================
  // Wrapped window 6 - j ends at bin 6 - j, and its tail is slot j after
  // bin 511. Its head is the partial window at bin 6 - j, so it is kept
  // under j.
  logic [31:0] head_sum    [7];
  logic [31:0] head_energy [7];
  logic [2:0]  head_bin    [7];

  for (genvar j = 0; j < 7; j++) begin : g_head
    logic        head_take;
    logic        head_clk;
    logic [31:0] sum_q;
    logic [31:0] peak_q;
    logic [2:0]  bin_q;

    assign head_take = v3_q && (3'(j) >= first_slot) && (index3_q == 9'(6 - j));

    rx_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_take),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q    <= '0;
        peak_q   <= '0;
        bin_q    <= '0;
      end else begin
        sum_q    <= window_sum;
        peak_q   <= window_energy;
        bin_q    <= window_bin[2:0];
      end
    end

    assign head_sum[j]    = sum_q;
    assign head_energy[j] = peak_q;
    assign head_bin[j]    = bin_q;
  end

  // ==========================================================================
  // Wrapped windows (cycle 4)
  // ==========================================================================
  logic        pass_end;
  logic        wrap_clk;

  assign pass_end = v3_q && (index3_q == 9'd511);

  rx_clock_gate u_wrap_gate (
    .clk         (clk),
    .enable      (pass_end),
    .test_enable (scan_en),
    .gated_clk   (wrap_clk)
  );

  logic        wrap_valid_q [7];
  logic [31:0] wrap_sum_q   [7];
  logic [8:0]  wrap_bin_q   [7];

  for (genvar j = 0; j < 7; j++) begin : g_wrap
    logic [32:0] wide_sum;
    logic        use_tail;

    assign wide_sum = {1'b0, head_sum[j]} + {1'b0, run_sum_q[j]};
    assign use_tail = run_energy_q[j] > head_energy[j];

    always_ff @(posedge wrap_clk or negedge rst_n) begin
      if (!rst_n) begin
        wrap_valid_q[j] <= 1'b0;
        wrap_sum_q[j]   <= '0;
        wrap_bin_q[j]   <= '0;
      end else begin
        wrap_valid_q[j] <= (3'(j) >= first_slot);
        wrap_sum_q[j]   <= wide_sum[32] ? MAX : wide_sum[31:0];
        wrap_bin_q[j]   <= use_tail ? run_bin_q[j] : {6'd0, head_bin[j]};
      end
    end
  end

  // ==========================================================================
  // Best unwrapped window of the pass
  // ==========================================================================
  logic        full_window;
  logic        best_valid_q;
  logic [31:0] best_sum_q;
  logic [8:0]  best_bin_q;
  logic        best_clk;

  assign full_window = v3_q && (index3_q >= {6'd0, size_less_one}) && (index3_q != 9'd511);

  rx_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (v3_q),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
      best_sum_q   <= '0;
      best_bin_q   <= '0;
    end else if (v3_q && (index3_q == 9'd0) && !full_window) begin
      best_valid_q <= 1'b0;
    end else if (full_window && (!best_valid_q || (index3_q == 9'd0) || (window_sum > best_sum_q))) begin
      best_valid_q <= 1'b1;
      best_sum_q   <= window_sum;
      best_bin_q   <= window_bin;
    end
  end

  // ==========================================================================
  // Candidates of the pass, nine reduced to three (cycle 5)
  // ==========================================================================
  // Order is window order, so the left entry wins a tie: wrapped windows
  // 0..M-2, the best of windows M-1..510, then 511.
  logic        c_valid [9];
  logic [31:0] c_sum   [9];
  logic [8:0]  c_bin   [9];

  for (genvar j = 0; j < 7; j++) begin : g_cand
    assign c_valid[j] = wrap_valid_q[6-j];
    assign c_sum[j]   = wrap_sum_q[6-j];
    assign c_bin[j]   = wrap_bin_q[6-j];
  end

  assign c_valid[7] = best_valid_q;
  assign c_sum[7]   = best_sum_q;
  assign c_bin[7]   = best_bin_q;
  assign c_valid[8] = 1'b1;
  assign c_sum[8]   = window_sum;
  assign c_bin[8]   = window_bin;

  logic        l1_valid [5];
  logic [31:0] l1_sum   [5];
  logic [8:0]  l1_bin   [5];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    rx_pick u_pick (
      .left_valid  (c_valid[2*i]),
      .left_sum    (c_sum[2*i]),
      .left_bin    (c_bin[2*i]),
      .right_valid (c_valid[2*i+1]),
      .right_sum   (c_sum[2*i+1]),
      .right_bin   (c_bin[2*i+1]),
      .out_valid   (l1_valid[i]),
      .out_sum     (l1_sum[i]),
      .out_bin     (l1_bin[i])
    );
  end

  assign l1_valid[4] = c_valid[8];
  assign l1_sum[4]   = c_sum[8];
  assign l1_bin[4]   = c_bin[8];

  logic        l2_valid [3];
  logic [31:0] l2_sum   [3];
  logic [8:0]  l2_bin   [3];

  for (genvar i = 0; i < 2; i++) begin : g_level2
    rx_pick u_pick (
      .left_valid  (l1_valid[2*i]),
      .left_sum    (l1_sum[2*i]),
      .left_bin    (l1_bin[2*i]),
      .right_valid (l1_valid[2*i+1]),
      .right_sum   (l1_sum[2*i+1]),
      .right_bin   (l1_bin[2*i+1]),
      .out_valid   (l2_valid[i]),
      .out_sum     (l2_sum[i]),
      .out_bin     (l2_bin[i])
    );
  end

  assign l2_valid[2] = l1_valid[4];
  assign l2_sum[2]   = l1_sum[4];
  assign l2_bin[2]   = l1_bin[4];

  logic       pass_end_q;
  logic [2:0] end_hypothesis_q;
  logic       end_symbol_last_q;
  logic       result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_q <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      pass_end_q <= pass_end;
      pass_valid <= pass_end_q;
    end
  end

  rx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pass_end || pass_end_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_hypothesis_q  <= '0;
      end_symbol_last_q <= 1'b0;
    end else if (pass_end) begin
      end_hypothesis_q  <= hypothesis3_q;
      end_symbol_last_q <= symbol_last3_q;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_hypothesis  <= '0;
      pass_symbol_last <= 1'b0;
      cand_valid       <= '0;
      cand_sum         <= '0;
      cand_bin         <= '0;
    end else if (pass_end_q) begin
      pass_hypothesis  <= end_hypothesis_q;
      pass_symbol_last <= end_symbol_last_q;
      cand_valid       <= {l2_valid[2], l2_valid[1], l2_valid[0]};
      cand_sum         <= {l2_sum[2], l2_sum[1], l2_sum[0]};
      cand_bin         <= {l2_bin[2], l2_bin[1], l2_bin[0]};
    end
  end

  // ==========================================================================
  // Profile memory: stream, then wrapped windows, then read-back
  // ==========================================================================
  logic        tail_run_q;
  logic [2:0]  tail_slot_q;
  logic        stream_write;
  logic [31:0] tail_word;
  logic        port_clk;

  // wrapped window k is kept under 6 - k
  always_comb begin
    tail_word = '0;
    for (int j = 0; j < 7; j++) begin
      if (tail_slot_q == 3'(6 - j)) begin
        tail_word = wrap_sum_q[j];
      end
    end
  end

  assign stream_write = v3_q && (index3_q >= {6'd0, size_less_one});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_run_q  <= 1'b0;
      tail_slot_q <= '0;
    end else if (pass_end) begin
      tail_run_q  <= (size_less_one != 3'd0);
      tail_slot_q <= '0;
    end else if (tail_run_q) begin
      tail_run_q  <= (tail_slot_q + 3'd1 != size_less_one);
      tail_slot_q <= tail_slot_q + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_men <= 1'b0;
      prof_wen <= 1'b0;
      prof_ren <= 1'b0;
    end else if (stream_write || tail_run_q) begin
      prof_men <= 1'b1;
      prof_wen <= 1'b1;
      prof_ren <= 1'b0;
    end else if (readback) begin
      prof_men <= 1'b1;
      prof_wen <= 1'b0;
      prof_ren <= 1'b1;
    end else begin
      prof_men <= 1'b0;
      prof_wen <= 1'b0;
      prof_ren <= 1'b0;
    end
  end

  rx_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (stream_write || tail_run_q || readback),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_addr <= '0;
      prof_din  <= '0;
    end else if (stream_write) begin
      prof_addr <= index3_q;
      prof_din  <= window_sum;
    end else if (tail_run_q) begin
      prof_addr <= {6'd0, tail_slot_q};
      prof_din  <= tail_word;
    end else begin
      prof_addr <= readback_addr;
      prof_din  <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_data <= '0;
    end else begin
      readback_data <= prof_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_free <= 1'b0;
    end else begin
      prof_free <= !(upstream_busy || total_valid || v3_q || tail_run_q || (prof_men && prof_wen));
    end
  end

endmodule
