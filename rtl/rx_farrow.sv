// ----------------------------------------------------------------------------
// rx_farrow.sv : Farrow resampler with Lagrange coefficients
// ----------------------------------------------------------------------------
module rx_farrow #(
  parameter int TAPS = 4,
  parameter int LEAD = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [17:0] ratio_in,
  output logic [17:0] ratio,

  input  logic        start,
  input  logic [17:0] pass_ratio,
  input  logic [15:0] phase,
  input  logic        lane,

  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [63:0] rd_data,

  output logic        lead_valid,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // --------------------------------------------------------------------------
  // Interpolator constants
  // --------------------------------------------------------------------------
  localparam int OFFSET = (TAPS - 1) / 2;
  localparam int REACH  = TAPS - 1 - OFFSET;
  localparam int STEPS  = TAPS - 1;

  function automatic int log2_ceiling(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int node_denominator(input int j);
    int product;
    product = 1;
    for (int i = 0; i < TAPS; i++) begin
      if (i != j) begin
        product = product * (j - i);
      end
    end
    return product;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int common_denominator();
    int common;
    int a;
    int b;
    int rest;
    common = 1;
    for (int j = 0; j < TAPS; j++) begin
      a = common;
      b = magnitude(node_denominator(j));
      while (b != 0) begin
        rest = a % b;
        a = b;
        b = rest;
      end
      common = common * (magnitude(node_denominator(j)) / a);
    end
    return common;
  endfunction

  // Weight of tap j in the coefficient of mu**m, scaled by the common
  // denominator so that every weight is an integer.
  function automatic int weight(input int m, input int j);
    int poly [TAPS];
    int result;
    for (int k = 0; k < TAPS; k++) begin
      poly[k] = (k == 0) ? 1 : 0;
    end
    for (int i = 0; i < TAPS; i++) begin
      if (i != j) begin
        for (int k = TAPS - 1; k > 0; k--) begin
          poly[k] = poly[k - 1] - (i - OFFSET) * poly[k];
        end
        poly[0] = -(i - OFFSET) * poly[0];
      end
    end
    result = 0;
    for (int k = 0; k < TAPS; k++) begin
      if (k == m) begin
        result = poly[k] * (common_denominator() / node_denominator(j));
      end
    end
    return result;
  endfunction

  function automatic logic [TAPS*TAPS*16-1:0] weight_table();
    logic [TAPS*TAPS*16-1:0] table_bits;
    for (int m = 0; m < TAPS; m++) begin
      for (int j = 0; j < TAPS; j++) begin
        table_bits[(m * TAPS + j) * 16 +: 16] = 16'(weight(m, j));
      end
    end
    return table_bits;
  endfunction

  function automatic int weight_sum(input int m);
    int sum;
    sum = 0;
    for (int j = 0; j < TAPS; j++) begin
      sum = sum + magnitude(weight(m, j));
    end
    return sum;
  endfunction

  function automatic int largest_weight_sum();
    int largest;
    largest = 0;
    for (int m = 0; m < TAPS; m++) begin
      if (weight_sum(m) > largest) begin
        largest = weight_sum(m);
      end
    end
    return largest;
  endfunction

  function automatic int total_weight_sum();
    int total;
    total = 0;
    for (int m = 0; m < TAPS; m++) begin
      total = total + weight_sum(m);
    end
    return total;
  endfunction

  localparam logic [TAPS*TAPS*16-1:0] WEIGHTS = weight_table();

  localparam int DENOMINATOR   = common_denominator();
  localparam int FRACTION      = (DENOMINATOR >= 6) ? 0 : 2;
  localparam int SCALE_SHIFT   = 16 + log2_ceiling(DENOMINATOR);
  localparam int SCALE         = ((1 << (SCALE_SHIFT + 1)) / DENOMINATOR + 1) / 2;
  localparam int COEF_WIDTH    = 17 + log2_ceiling(largest_weight_sum());
  localparam int ACC_WIDTH     = 17 + log2_ceiling(total_weight_sum()) + FRACTION;
  localparam int PRODUCT_WIDTH = ACC_WIDTH + 9;
  localparam int SUM_WIDTH     = ACC_WIDTH + 18;
  localparam int SCALED_WIDTH  = ACC_WIDTH + 18;
  localparam int ROUND_SHIFT   = SCALE_SHIFT + FRACTION;

  localparam logic signed [SCALED_WIDTH-1:0] ROUND_HALF = SCALED_WIDTH'(1) <<< (ROUND_SHIFT - 1);

  // Pipeline stages counted from the position registers
  localparam int READ_STAGE   = 3;
  localparam int COEF_STAGE   = 5;
  localparam int SCALE_STAGE  = COEF_STAGE + 2 * STEPS + 1;
  localparam int LAST         = SCALE_STAGE + 1;

  typedef logic signed [COEF_WIDTH-1:0]    coef_t;
  typedef logic signed [ACC_WIDTH-1:0]     acc_t;
  typedef logic signed [PRODUCT_WIDTH-1:0] product_t;

  // --------------------------------------------------------------------------
  // Ratio register
  // --------------------------------------------------------------------------
  // Resets to 1.0, the top's reset ratio, so that a start in the first
  // cycles after reset runs at that ratio. It carries the Doppler loop, so
  // it is clocked on every change of its input and never on a start.
  logic        ratio_clk;
  logic [17:0] ratio_q;

  rx_clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (ratio_in != ratio_q),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_q <= 18'd65536;
    end else begin
      ratio_q <= ratio_in;
    end
  end

  assign ratio = ratio_q;

  // --------------------------------------------------------------------------
  // Position and window fill
  // --------------------------------------------------------------------------
  logic        running_q;
  logic [8:0]  count_q;
  logic [25:0] position_q;
  logic [9:0]  fill_q;
  logic [17:0] step_q;
  logic        lane_q;

  logic [9:0] top;
  logic       shift;
  logic       emit;

  // The position register runs REACH samples ahead, so its integer part is
  // the last sample that the window of point n needs.
  assign top   = position_q[25:16];
  assign shift = running_q && (fill_q <= top);
  assign emit  = running_q && (!shift || fill_q == top);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (emit) begin
      running_q <= (count_q != 9'd511);
    end
  end

  // Pass settings
  logic pass_clk;

  rx_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      lane_q <= 1'b0;
    end else begin
      step_q <= pass_ratio;
      lane_q <= lane;
    end
  end

  // Position and fill counters
  logic position_clk;

  rx_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (start || shift || emit),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q    <= '0;
      position_q <= '0;
      fill_q     <= '0;
    end else if (start) begin
      count_q    <= '0;
      position_q <= {10'(REACH), phase};
      fill_q     <= '0;
    end else begin
      if (shift) begin
        fill_q <= fill_q + 10'd1;
      end
      if (emit) begin
        position_q <= position_q + 26'(step_q);
        count_q    <= count_q + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read request and control pipeline
  // --------------------------------------------------------------------------
  logic               rd_en_q;
  logic [8:0]         rd_addr_q;
  logic [READ_STAGE:0] shift_q;
  logic [READ_STAGE:0] zero_q;
  logic [LAST:0]       valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q   <= 1'b0;
      rd_addr_q <= '0;
      shift_q   <= '0;
      zero_q    <= '0;
      valid_q   <= '0;
    end else begin
      rd_en_q   <= shift && !fill_q[9];
      rd_addr_q <= fill_q[8:0];
      shift_q   <= {shift_q[READ_STAGE-1:0], shift};
      zero_q    <= {zero_q[READ_STAGE-1:0], fill_q[9]};
      valid_q   <= {valid_q[LAST-1:0], emit};
    end
  end

  assign rd_en   = rd_en_q;
  assign rd_addr = rd_addr_q;

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------
  logic data_clk;

  rx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start || running_q || (|valid_q)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // --------------------------------------------------------------------------
  // Fraction pipeline
  // --------------------------------------------------------------------------
  logic [15:0] mu_q [SCALE_STAGE];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SCALE_STAGE; s++) begin
        mu_q[s] <= '0;
      end
    end else begin
      mu_q[0] <= position_q[15:0];
      for (int s = 1; s < SCALE_STAGE; s++) begin
        mu_q[s] <= mu_q[s-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap window
  // --------------------------------------------------------------------------
  logic [31:0]        lane_sample;
  logic signed [15:0] window_q [2][TAPS];

  assign lane_sample = lane_q ? rd_data[31:0] : rd_data[63:32];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        for (int j = 0; j < TAPS; j++) begin
          window_q[r][j] <= '0;
        end
      end
    end else if (start) begin
      for (int r = 0; r < 2; r++) begin
        for (int j = 0; j < TAPS; j++) begin
          window_q[r][j] <= '0;
        end
      end
    end else if (shift_q[READ_STAGE]) begin
      for (int r = 0; r < 2; r++) begin
        for (int j = 0; j < TAPS - 1; j++) begin
          window_q[r][j] <= window_q[r][j+1];
        end
      end
      window_q[0][TAPS-1] <= zero_q[READ_STAGE] ? 16'sd0 : lane_sample[31:16];
      window_q[1][TAPS-1] <= zero_q[READ_STAGE] ? 16'sd0 : lane_sample[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Polynomial coefficients
  // --------------------------------------------------------------------------
  coef_t coef_sum [2][TAPS];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int m = 0; m < TAPS; m++) begin
        coef_sum[r][m] = '0;
        for (int j = 0; j < TAPS; j++) begin
          coef_sum[r][m] = coef_sum[r][m]
                         + coef_t'(signed'(WEIGHTS[(m * TAPS + j) * 16 +: 16])) * coef_t'(window_q[r][j]);
        end
      end
    end
  end

  // coef_q[k] belongs to stage COEF_STAGE + k
  coef_t coef_q [2*STEPS+1][2][TAPS];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= 2 * STEPS; k++) begin
        for (int r = 0; r < 2; r++) begin
          for (int m = 0; m < TAPS; m++) begin
            coef_q[k][r][m] <= '0;
          end
        end
      end
    end else begin
      coef_q[0] <= coef_sum;
      for (int k = 1; k <= 2 * STEPS; k++) begin
        coef_q[k] <= coef_q[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Horner steps
  // --------------------------------------------------------------------------
  // Each step multiplies by mu in two halves in its first stage and adds the
  // halves, the next coefficient and the rounding constant in its second.
  product_t                    low_q     [1:STEPS][2];
  product_t                    high_q    [1:STEPS][2];
  acc_t                        acc_q     [1:STEPS][2];
  acc_t                        operand   [1:STEPS][2];
  logic signed [SUM_WIDTH-1:0] step_sum  [1:STEPS][2];

  always_comb begin
    for (int s = 1; s <= STEPS; s++) begin
      for (int r = 0; r < 2; r++) begin
        if (s == 1) begin
          operand[s][r] = acc_t'(coef_q[0][r][STEPS]) <<< FRACTION;
        end else begin
          operand[s][r] = acc_q[s-1][r];
        end
        step_sum[s][r] = (SUM_WIDTH'(high_q[s][r]) <<< 8)
                       + SUM_WIDTH'(low_q[s][r])
                       + (SUM_WIDTH'(coef_q[2*s-1][r][STEPS-s]) <<< (FRACTION + 16))
                       + SUM_WIDTH'(1 << 15);
      end
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STEPS; s++) begin
        for (int r = 0; r < 2; r++) begin
          low_q[s][r]  <= '0;
          high_q[s][r] <= '0;
          acc_q[s][r]  <= '0;
        end
      end
    end else begin
      for (int s = 1; s <= STEPS; s++) begin
        for (int r = 0; r < 2; r++) begin
          low_q[s][r]  <= product_t'(operand[s][r]) * product_t'(signed'({1'b0, mu_q[COEF_STAGE+2*s-2][7:0]}));
          high_q[s][r] <= product_t'(operand[s][r]) * product_t'(signed'({1'b0, mu_q[COEF_STAGE+2*s-2][15:8]}));
          acc_q[s][r]  <= acc_t'(step_sum[s][r] >>> 16);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Denominator scaling and output
  // --------------------------------------------------------------------------
  logic signed [SCALED_WIDTH-1:0] scaled_q  [2];
  logic signed [SCALED_WIDTH-1:0] rounded   [2];
  logic signed [15:0]             point_q   [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rounded[r] = (scaled_q[r] + ROUND_HALF) >>> ROUND_SHIFT;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        scaled_q[r] <= '0;
        point_q[r]  <= '0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        scaled_q[r] <= SCALED_WIDTH'(acc_q[STEPS][r]) * SCALED_WIDTH'(SCALE);
        if (rounded[r] > SCALED_WIDTH'(32767)) begin
          point_q[r] <= 16'sh7fff;
        end else if (rounded[r] < -SCALED_WIDTH'(32768)) begin
          point_q[r] <= -16'sh8000;
        end else begin
          point_q[r] <= rounded[r][15:0];
        end
      end
    end
  end

  assign lead_valid = valid_q[LAST - LEAD];
  assign out_valid  = valid_q[LAST];
  assign out_i      = point_q[0];
  assign out_q      = point_q[1];

endmodule
