// ----------------------------------------------------------------------------
// rx_fft_ctrl.sv : transform sequencing, working memories and dechirp
// ----------------------------------------------------------------------------
module rx_fft_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        ld_valid,
  input  logic [15:0] ld_i,
  input  logic [15:0] ld_q,
  input  logic [15:0] ld_ci,
  input  logic [15:0] ld_cq,
  output logic        wk0_men,
  output logic        wk0_wen,
  output logic        wk0_ren,
  output logic [7:0]  wk0_addr,
  output logic [63:0] wk0_din,
  output logic [63:0] wk0_bm,
  input  logic [63:0] wk0_dout,
  output logic        wk1_men,
  output logic        wk1_wen,
  output logic        wk1_ren,
  output logic [7:0]  wk1_addr,
  output logic [63:0] wk1_din,
  output logic [63:0] wk1_bm,
  input  logic [63:0] wk1_dout,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [8:0]  out_index,
  output logic [3:0]  out_exp,
  output logic        pass_done
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_LOAD = 2'd1;
  localparam logic [1:0] MODE_STAGE = 2'd2;

  localparam logic [1:0] A_OPERAND = 2'd0;
  localparam logic [1:0] A_PARTNER = 2'd1;
  localparam logic [1:0] A_ZERO = 2'd2;

  // Every write carries two whole points, so the bit mask stays open.
  assign wk0_bm = '1;
  assign wk1_bm = '1;

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------
  logic [1:0] mode;
  logic [3:0] stage;
  logic [9:0] arrivals;
  logic       reading;
  logic [8:0] read_count;
  logic       pipe_empty;
  logic       advance;
  logic       finish;
  logic [3:0] next_stage;
  logic       last_read;

  logic       ld_accept;

  assign ld_accept = ld_valid && mode == MODE_LOAD && !arrivals[9];
  assign next_stage = mode == MODE_LOAD ? 4'd1 : stage + 4'd1;
  assign advance = pipe_empty && !reading && ((mode == MODE_LOAD && arrivals[9]) || (mode == MODE_STAGE && stage != 4'd8));
  assign finish = pipe_empty && !reading && mode == MODE_STAGE && stage == 4'd8;
  assign last_read = stage == 4'd8 ? read_count == 9'd511 : read_count == 9'd255;

  // Block exponent
  logic       flag_medium;
  logic       flag_wide;
  logic [1:0] stage_shift;
  logic [1:0] shift_next;
  logic [3:0] exponent;

  // Decoded stage, registered because it selects every operand bit
  logic       stage_first;
  logic       stage_final;

  assign shift_next = flag_wide ? 2'd2 : (flag_medium ? 2'd1 : 2'd0);

  logic       pass_begin;
  logic       count_clk;

  assign pass_begin = mode == MODE_IDLE && pass_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      reading <= 1'b0;
      read_count <= '0;
    end else begin
      if (pass_begin) begin
        mode <= MODE_LOAD;
      end

      if (advance) begin
        mode <= MODE_STAGE;
        reading <= 1'b1;
        read_count <= 9'd1;
      end else if (reading) begin
        read_count <= read_count + 9'd1;
        if (last_read) begin
          reading <= 1'b0;
        end
      end

      if (finish) begin
        mode <= MODE_IDLE;
      end
    end
  end

  // Stage, exponent and arrival count
  rx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pass_begin || ld_accept || advance),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      arrivals <= '0;
      stage_shift <= '0;
      exponent <= '0;
      stage_first <= 1'b0;
      stage_final <= 1'b0;
    end else begin
      if (pass_begin) begin
        arrivals <= '0;
        exponent <= 4'd2;
      end

      if (ld_accept) begin
        arrivals <= arrivals + 10'd1;
      end

      if (advance) begin
        stage <= next_stage;
        stage_first <= next_stage == 4'd1;
        stage_final <= next_stage == 4'd8;
        stage_shift <= shift_next;
        exponent <= exponent + {2'b00, shift_next};
      end
    end
  end

  assign out_exp = exponent;

  // --------------------------------------------------------------------------
  // Stage read order
  // --------------------------------------------------------------------------
  logic       issue;
  logic [3:0] issue_stage;
  logic [8:0] issue_count;
  logic [7:0] issue_addr;
  logic       issue_on_work1;

  assign issue = advance || reading;
  assign issue_stage = advance ? next_stage : stage;
  assign issue_count = advance ? 9'd0 : read_count;
  assign issue_on_work1 = issue_stage[0];

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] result;
    for (int k = 0; k < 8; k++) begin
      result[k] = value[7 - k];
    end
    return result;
  endfunction

  always_comb begin
    if (issue_stage == 4'd1) begin
      issue_addr = {issue_count[1:0], issue_count[7:2]};
    end else if (issue_stage == 4'd8) begin
      issue_addr = reverse8(issue_count[7:0]);
    end else begin
      issue_addr = {issue_count[0], issue_count[7:1]};
    end
  end

  // Read tags, from the cycle the address is at the memory
  logic [4:0] tag_valid;
  logic [8:0] tag_count [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int k = 0; k < 5; k++) begin
        tag_count[k] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[3:0], issue};
      tag_count[0] <= issue_count;
      for (int k = 1; k < 5; k++) begin
        tag_count[k] <= tag_count[k - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load input registers
  // --------------------------------------------------------------------------
  logic        input_clk;
  logic        in_valid;
  logic [8:0]  in_index;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [15:0] in_ci;
  logic [15:0] in_cq;

  rx_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (ld_accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index <= '0;
      in_i <= '0;
      in_q <= '0;
      in_ci <= '0;
      in_cq <= '0;
    end else begin
      in_index <= arrivals[8:0];
      in_i <= ld_i;
      in_q <= ld_q;
      in_ci <= ld_ci;
      in_cq <= ld_cq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ld_accept;
    end
  end

  // Partner prefetch
  // Word j of u_work0 holds stored points 2j and 2j+1. It is read when point
  // 255 (j = 0) or odd point 255 + 2j arrives, ahead of its first partner.
  logic       partner_read;
  logic [7:0] partner_word;

  assign partner_word = arrivals[8:1] - 8'd127;
  assign partner_read = ld_accept && arrivals[8:0] >= 9'd255 && arrivals[8:0] <= 9'd509 && arrivals[0];

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------
  logic        read0_landing;
  logic        read1_landing;
  logic        read0_clk;
  logic        read1_clk;
  logic [63:0] read0;
  logic [63:0] read1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_landing <= 1'b0;
      read1_landing <= 1'b0;
    end else begin
      read0_landing <= wk0_men && wk0_ren && !wk0_wen;
      read1_landing <= wk1_men && wk1_ren && !wk1_wen;
    end
  end

  rx_clock_gate u_gate_read0 (
    .clk         (clk),
    .enable      (read0_landing),
    .test_enable (scan_en),
    .gated_clk   (read0_clk)
  );

  rx_clock_gate u_gate_read1 (
    .clk         (clk),
    .enable      (read1_landing),
    .test_enable (scan_en),
    .gated_clk   (read1_clk)
  );

  always_ff @(posedge read0_clk or negedge rst_n) begin
    if (!rst_n) begin
      read0 <= '0;
    end else begin
      read0 <= wk0_dout;
    end
  end

  always_ff @(posedge read1_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= '0;
    end else begin
      read1 <= wk1_dout;
    end
  end

  // Stage 1 delay line
  // Stage 1 butterflies take their points from four words read in a row, so
  // the read data is held for up to four cycles.
  logic        delay_clk;
  logic [63:0] delay1;
  logic [63:0] delay2;
  logic [31:0] delay3;
  logic [31:0] delay4;

  rx_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (mode == MODE_STAGE && stage == 4'd1),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1 <= '0;
      delay2 <= '0;
      delay3 <= '0;
      delay4 <= '0;
    end else begin
      delay1 <= read1;
      delay2 <= delay1;
      delay3 <= delay2[31:0];
      delay4 <= delay3;
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly operands
  // --------------------------------------------------------------------------
  logic        bf_valid;
  logic [8:0]  bf_count;
  logic [63:0] stage_word;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_w;
  logic [1:0]  operand_shift;
  logic [1:0]  operand_a_mode;
  logic        operand_lower;
  logic signed [15:0] twiddle_i;
  logic signed [15:0] twiddle_q;

  assign stage_word = stage[0] ? read1 : read0;

  always_comb begin
    if (mode == MODE_LOAD) begin
      bf_valid = in_valid;
      bf_count = in_index;
      operand_a = '0;
      operand_b = {in_i, in_q};
      operand_w = {in_ci, in_cq};
      operand_shift = in_index[8] ? 2'd2 : 2'd1;
      operand_a_mode = in_index[8] ? A_PARTNER : A_ZERO;
      operand_lower = 1'b0;
    end else begin
      bf_valid = stage_first ? tag_valid[4] : tag_valid[2];
      bf_count = stage_first ? tag_count[4] : tag_count[2];
      if (stage_first) begin
        operand_a = bf_count[1] ? delay4 : delay2[63:32];
        operand_b = bf_count[1] ? delay2[31:0] : read1[63:32];
      end else begin
        operand_a = stage_word[63:32];
        operand_b = stage_word[31:0];
      end
      operand_w = {twiddle_i, twiddle_q};
      operand_shift = stage_shift;
      operand_a_mode = A_OPERAND;
      operand_lower = stage_final && bf_count[8];
    end
  end

  // Twiddle exponent, two cycles ahead of the butterfly
  logic [7:0] ahead_count;
  logic [7:0] butterfly_index;
  logic [7:0] stage_mask;
  logic [7:0] twiddle_exponent;

  assign ahead_count = stage_first ? tag_count[2][7:0] : tag_count[0][7:0];
  assign butterfly_index = {ahead_count[0], ahead_count[7:1]};
  assign stage_mask = 8'((9'd1 << stage) - 9'd1);

  always_comb begin
    if (stage_first) begin
      twiddle_exponent = {ahead_count[1], 7'd0};
    end else if (stage_final) begin
      twiddle_exponent = ahead_count;
    end else begin
      twiddle_exponent = reverse8(butterfly_index & stage_mask);
    end
  end

  rx_twiddle u_twiddle (
    .clk       (clk),
    .rst_n     (rst_n),
    .exponent  (twiddle_exponent),
    .twiddle_i (twiddle_i),
    .twiddle_q (twiddle_q)
  );

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------
  logic        operand_valid;
  logic [8:0]  operand_count;
  logic        product_valid;
  logic [8:0]  product_count;
  logic        result_valid;
  logic [8:0]  result_count;
  logic [31:0] partner;
  logic [15:0] result_u_i;
  logic [15:0] result_u_q;
  logic [15:0] result_v_i;
  logic [15:0] result_v_q;

  assign partner = operand_count[0] ? read0[31:0] : read0[63:32];

  rx_butterfly u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_a_i    (operand_a[31:16]),
    .in_a_q    (operand_a[15:0]),
    .in_b_i    (operand_b[31:16]),
    .in_b_q    (operand_b[15:0]),
    .in_w_i    (operand_w[31:16]),
    .in_w_q    (operand_w[15:0]),
    .in_shift  (operand_shift),
    .in_a_mode (operand_a_mode),
    .in_lower  (operand_lower),
    .partner_i (partner[31:16]),
    .partner_q (partner[15:0]),
    .out_u_i   (result_u_i),
    .out_u_q   (result_u_q),
    .out_v_i   (result_v_i),
    .out_v_q   (result_v_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_count <= '0;
      product_valid <= 1'b0;
      product_count <= '0;
      result_valid <= 1'b0;
      result_count <= '0;
    end else begin
      operand_valid <= bf_valid;
      operand_count <= bf_count;
      product_valid <= operand_valid;
      product_count <= operand_count;
      result_valid <= product_valid;
      result_count <= product_count;
    end
  end

  // --------------------------------------------------------------------------
  // Block exponent flags
  // --------------------------------------------------------------------------
  function automatic logic outside(input logic [15:0] value, input int bits);
    logic result;
    result = 1'b0;
    for (int k = 14; k >= 0; k--) begin
      if (k >= bits && value[k] != value[15]) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  logic flag_update;
  logic medium_now;
  logic wide_now;

  assign flag_update = result_valid && (mode == MODE_STAGE || result_count[8]);
  assign medium_now = outside(result_u_i, 13) || outside(result_u_q, 13) || outside(result_v_i, 13) || outside(result_v_q, 13);
  assign wide_now = outside(result_u_i, 14) || outside(result_u_q, 14) || outside(result_v_i, 14) || outside(result_v_q, 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_medium <= 1'b0;
      flag_wide <= 1'b0;
    end else if (advance || pass_begin) begin
      flag_medium <= 1'b0;
      flag_wide <= 1'b0;
    end else if (flag_update) begin
      flag_medium <= flag_medium || medium_now;
      flag_wide <= flag_wide || wide_now;
    end
  end

  // --------------------------------------------------------------------------
  // Result packing
  // --------------------------------------------------------------------------
  // Stage outputs of butterflies 2m and 2m+1 share two words, sums first.
  // Stored points are written in pairs as well, and a pair that meets a
  // partner read waits one cycle in the hold register.
  logic [31:0] result_u;
  logic [31:0] result_v;
  logic [63:0] hold;
  logic        pending;
  logic        pending_work1;
  logic [7:0]  pending_addr;
  logic        store_item;
  logic        load_item;
  logic        stage_item;
  logic        store_deferred;
  logic        stage_work1;

  assign pipe_empty = !in_valid && tag_valid == '0 && !operand_valid && !product_valid && !result_valid && !pending;
  assign result_u = {result_u_i, result_u_q};
  assign result_v = {result_v_i, result_v_q};
  assign store_item = result_valid && mode == MODE_LOAD && !result_count[8];
  assign load_item = result_valid && mode == MODE_LOAD && result_count[8];
  assign stage_item = result_valid && mode == MODE_STAGE && stage != 4'd8;
  assign store_deferred = store_item && result_count[0] && partner_read;
  assign stage_work1 = !stage[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= store_deferred || (stage_item && result_count[0]);
    end
  end

  // Hold register and pending write
  logic hold_clk;

  rx_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (store_item || stage_item),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      pending_work1 <= 1'b0;
      pending_addr <= '0;
    end else begin
      if (store_item) begin
        if (!result_count[0]) begin
          hold[63:32] <= result_u;
        end else if (store_deferred) begin
          hold[31:0] <= result_u;
          pending_work1 <= 1'b0;
          pending_addr <= {1'b0, result_count[7:1]};
        end
      end
      if (stage_item) begin
        if (!result_count[0]) begin
          hold <= {result_u, result_v};
        end else begin
          hold <= {hold[31:0], result_v};
          pending_work1 <= stage_work1;
          pending_addr <= result_count[7:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------
  logic [1:0]  port0_op;
  logic [7:0]  port0_addr;
  logic [63:0] port0_data;
  logic [1:0]  port1_op;
  logic [7:0]  port1_addr;
  logic [63:0] port1_data;

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_READ = 2'd1;
  localparam logic [1:0] PORT_WRITE = 2'd2;

  always_comb begin
    port0_op = PORT_IDLE;
    port0_addr = '0;
    port0_data = '0;
    if (partner_read) begin
      port0_op = PORT_READ;
      port0_addr = partner_word;
    end else if (issue && !issue_on_work1) begin
      port0_op = PORT_READ;
      port0_addr = issue_addr;
    end else if (pending && !pending_work1) begin
      port0_op = PORT_WRITE;
      port0_addr = pending_addr;
      port0_data = hold;
    end else if (store_item && result_count[0]) begin
      port0_op = PORT_WRITE;
      port0_addr = {1'b0, result_count[7:1]};
      port0_data = {hold[63:32], result_u};
    end else if (stage_item && !stage_work1 && result_count[0]) begin
      port0_op = PORT_WRITE;
      port0_addr = {result_count[7:1], 1'b0};
      port0_data = {hold[63:32], result_u};
    end
  end

  always_comb begin
    port1_op = PORT_IDLE;
    port1_addr = '0;
    port1_data = '0;
    if (issue && issue_on_work1) begin
      port1_op = PORT_READ;
      port1_addr = issue_addr;
    end else if (pending && pending_work1) begin
      port1_op = PORT_WRITE;
      port1_addr = pending_addr;
      port1_data = hold;
    end else if (load_item) begin
      port1_op = PORT_WRITE;
      port1_addr = result_count[7:0];
      port1_data = {result_u, result_v};
    end else if (stage_item && stage_work1 && result_count[0]) begin
      port1_op = PORT_WRITE;
      port1_addr = {result_count[7:1], 1'b0};
      port1_data = {hold[63:32], result_u};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wk0_men <= 1'b0;
      wk0_wen <= 1'b0;
      wk0_ren <= 1'b0;
      wk0_addr <= '0;
      wk1_men <= 1'b0;
      wk1_wen <= 1'b0;
      wk1_ren <= 1'b0;
      wk1_addr <= '0;
    end else begin
      wk0_men <= port0_op != PORT_IDLE;
      wk0_wen <= port0_op == PORT_WRITE;
      wk0_ren <= port0_op == PORT_READ;
      wk0_addr <= port0_addr;
      wk1_men <= port1_op != PORT_IDLE;
      wk1_wen <= port1_op == PORT_WRITE;
      wk1_ren <= port1_op == PORT_READ;
      wk1_addr <= port1_addr;
    end
  end

  // Write data is loaded only for a write, because the memory ignores it
  // otherwise. Holding it keeps the data pins still during reads.
  logic write0_clk;
  logic write1_clk;

  rx_clock_gate u_write0_gate (
    .clk         (clk),
    .enable      (port0_op == PORT_WRITE),
    .test_enable (scan_en),
    .gated_clk   (write0_clk)
  );

  rx_clock_gate u_write1_gate (
    .clk         (clk),
    .enable      (port1_op == PORT_WRITE),
    .test_enable (scan_en),
    .gated_clk   (write1_clk)
  );

  always_ff @(posedge write0_clk or negedge rst_n) begin
    if (!rst_n) begin
      wk0_din <= '0;
    end else begin
      wk0_din <= port0_data;
    end
  end

  always_ff @(posedge write1_clk or negedge rst_n) begin
    if (!rst_n) begin
      wk1_din <= '0;
    end else begin
      wk1_din <= port1_data;
    end
  end

  // --------------------------------------------------------------------------
  // Bins
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      pass_done <= 1'b0;
    end else begin
      out_valid <= product_valid && mode == MODE_STAGE && stage == 4'd8;
      out_index <= product_count;
      pass_done <= out_valid && out_index == 9'd511;
    end
  end

  assign out_i = result_u_i;
  assign out_q = result_u_q;

endmodule
