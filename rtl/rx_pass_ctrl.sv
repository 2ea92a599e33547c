// ----------------------------------------------------------------------------
// rx_pass_ctrl.sv : symbol shadow registers and pass sequencer
// ----------------------------------------------------------------------------
module rx_pass_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        rbuf_in,
  input  logic [15:0] phase_in,
  input  logic [17:0] ratio_in,
  input  logic [8:0]  step_in,
  input  logic [23:0] chirp_freq_in,
  input  logic [17:0] chirp_rate_in,
  input  logic [4:0]  shift_in,

  input  logic        pass_done,
  input  logic        bin_end,

  output logic        pass_start,
  output logic [17:0] pass_ratio,
  output logic        lane,
  output logic        rbuf,
  output logic [15:0] phase,
  output logic [23:0] chirp_freq,
  output logic [17:0] chirp_rate,
  output logic [4:0]  shift,
  output logic        final_pass
);

  localparam logic [17:0] RATIO_MIN = 18'd64226;
  localparam logic [17:0] RATIO_MAX = 18'd66846;
  localparam logic [8:0]  STEP_MAX  = 9'd327;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    RUN,
    DRAIN
  } state_t;

  state_t state_q;
  logic   take;

  assign take = start && (state_q == IDLE);

  // --------------------------------------------------------------------------
  // Symbol shadow registers
  // --------------------------------------------------------------------------
  logic        shadow_clk;
  logic        rbuf_q;
  logic [15:0] phase_q;
  logic [17:0] ratio_q;
  logic [8:0]  step_q;
  logic [23:0] chirp_freq_q;
  logic [17:0] chirp_rate_q;
  logic [4:0]  shift_q;

  rx_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      rbuf_q       <= 1'b0;
      phase_q      <= '0;
      ratio_q      <= '0;
      step_q       <= '0;
      chirp_freq_q <= '0;
      chirp_rate_q <= '0;
      shift_q      <= '0;
    end else begin
      rbuf_q       <= rbuf_in;
      phase_q      <= phase_in;
      ratio_q      <= ratio_in;
      step_q       <= (step_in > STEP_MAX) ? STEP_MAX : step_in;
      chirp_freq_q <= chirp_freq_in;
      chirp_rate_q <= chirp_rate_in;
      shift_q      <= shift_in;
    end
  end

  // --------------------------------------------------------------------------
  // Hypothesis ratio
  // --------------------------------------------------------------------------
  // The offset starts at -4 steps and grows by one step after each B pass.
  logic signed [11:0] offset_q;
  logic signed [19:0] ratio_sum;
  logic [17:0]        pass_ratio_q;

  assign ratio_sum = signed'({2'b00, ratio_q}) + 20'(offset_q);

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------
  logic [3:0] pass_q;
  logic [4:0] bins_q;
  logic       pass_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      pass_start_q <= 1'b0;
    end else begin
      pass_start_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (take) begin
            state_q <= PREPARE;
          end
        end

        PREPARE: begin
          pass_start_q <= 1'b1;
          state_q      <= RUN;
        end

        RUN: begin
          if (pass_done) begin
            if (pass_q == 4'd15) begin
              state_q <= DRAIN;
            end else begin
              state_q <= PREPARE;
            end
          end
        end

        default: begin
          if (bins_q == 5'd16) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Pass counters and hypothesis ratio
  logic sequence_clk;

  rx_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (take || bin_end || pass_done || state_q == PREPARE),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q       <= '0;
      bins_q       <= '0;
      offset_q     <= '0;
      pass_ratio_q <= '0;
    end else begin
      if (bin_end) begin
        bins_q <= bins_q + 5'd1;
      end

      if (take) begin
        pass_q   <= '0;
        bins_q   <= '0;
        offset_q <= -signed'({1'b0, (step_in > STEP_MAX) ? STEP_MAX : step_in, 2'b00});
      end

      if (state_q == PREPARE) begin
        if (ratio_sum < signed'({2'b00, RATIO_MIN})) begin
          pass_ratio_q <= RATIO_MIN;
        end else if (ratio_sum > signed'({2'b00, RATIO_MAX})) begin
          pass_ratio_q <= RATIO_MAX;
        end else begin
          pass_ratio_q <= ratio_sum[17:0];
        end
      end

      if (state_q == RUN && pass_done && pass_q != 4'd15) begin
        pass_q <= pass_q + 4'd1;
        if (pass_q[0]) begin
          offset_q <= offset_q + signed'({3'b000, step_q});
        end
      end
    end
  end

  assign pass_start = pass_start_q;
  assign pass_ratio = pass_ratio_q;
  assign lane       = pass_q[0];
  assign rbuf       = rbuf_q;
  assign phase      = phase_q;
  assign chirp_freq = chirp_freq_q;
  assign chirp_rate = chirp_rate_q;
  assign shift      = shift_q;
  assign final_pass = (bins_q == 5'd15);

endmodule
