// ----------------------------------------------------------------------------
// rx_power.sv : bin energy with block exponent and shift
// ----------------------------------------------------------------------------
module rx_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [8:0]  in_index,
  input  logic [3:0]  in_exp,
  input  logic [4:0]  cfg_shift,
  output logic        out_valid,
  output logic [31:0] out_energy,
  output logic [8:0]  out_index
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic [15:0] magnitude_i_next;
  logic [15:0] magnitude_q_next;

  assign magnitude_i_next = in_i[15] ? 16'd0 - in_i : in_i;
  assign magnitude_q_next = in_q[15] ? 16'd0 - in_q : in_q;

  logic        valid_0;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [8:0]  index_0;
  logic [3:0]  exp_0;
  logic [4:0]  shift_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  logic input_clk;

  rx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
      index_0 <= '0;
      exp_0 <= '0;
      shift_0 <= '0;
    end else begin
      magnitude_i <= magnitude_i_next;
      magnitude_q <= magnitude_q_next;
      index_0 <= in_index;
      exp_0 <= in_exp;
      shift_0 <= cfg_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Squares, first stage
  // --------------------------------------------------------------------------
  // Each magnitude is split into bytes h and l, and h^2, h l and l^2 of both
  // parts are summed; the second stage weights them by 2^16, 2^9 and 1.
  logic [7:0]  high_i;
  logic [7:0]  low_i;
  logic [7:0]  high_q;
  logic [7:0]  low_q;
  logic [15:0] high_high_next;
  logic [15:0] high_low_next;
  logic [16:0] low_low_next;
  logic [5:0]  amount_next;

  assign high_i = magnitude_i[15:8];
  assign low_i = magnitude_i[7:0];
  assign high_q = magnitude_q[15:8];
  assign low_q = magnitude_q[7:0];
  assign high_high_next = 16'(high_i * high_i) + 16'(high_q * high_q);
  assign high_low_next = 16'(high_i * low_i) + 16'(high_q * low_q);
  assign low_low_next = 17'(low_i * low_i) + 17'(low_q * low_q);

  // Right shift of the energy placed 30 bits up: 30 - 2 exp + cfg_shift
  assign amount_next = 6'd30 - {1'b0, exp_0, 1'b0} + {1'b0, shift_0};

  logic        valid_1;
  logic [15:0] high_high;
  logic [15:0] high_low;
  logic [16:0] low_low;
  logic [5:0]  amount_1;
  logic [8:0]  index_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  logic square_clk;

  rx_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (valid_0),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high <= '0;
      high_low <= '0;
      low_low <= '0;
      amount_1 <= '0;
      index_1 <= '0;
    end else begin
      high_high <= high_high_next;
      high_low <= high_low_next;
      low_low <= low_low_next;
      amount_1 <= amount_next;
      index_1 <= index_0;
    end
  end

  // --------------------------------------------------------------------------
  // Squares, second stage
  // --------------------------------------------------------------------------
  logic [31:0] magnitude_next;

  assign magnitude_next = {high_high, 16'd0} + {6'd0, high_low, 9'd0} + {15'd0, low_low};

  logic        valid_2;
  logic [31:0] magnitude;
  logic [5:0]  amount_2;
  logic [8:0]  index_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  logic magnitude_clk;

  rx_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      amount_2 <= '0;
      index_2 <= '0;
    end else begin
      magnitude <= magnitude_next;
      amount_2 <= amount_1;
      index_2 <= index_1;
    end
  end

  // --------------------------------------------------------------------------
  // Scaling and saturation
  // --------------------------------------------------------------------------
  // The result saturates when the leading one of the magnitude lands at bit
  // 26 or above, that is when its position plus 4 reaches the shift amount.
  logic [25:0] window;
  logic [5:0]  leading;
  logic        nonzero;
  logic        saturated;

  always_comb begin
    leading = '0;
    for (int k = 0; k < 32; k++) begin
      if (magnitude[k]) begin
        leading = 6'(k);
      end
    end
  end

  assign window = 26'({magnitude, 30'd0} >> amount_2);
  assign nonzero = magnitude != '0;
  assign saturated = nonzero && leading + 6'd4 >= amount_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  logic output_clk;

  rx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_energy <= '0;
      out_index <= '0;
    end else begin
      out_energy <= {6'd0, saturated ? 26'h3ffffff : window};
      out_index <= index_2;
    end
  end

endmodule
