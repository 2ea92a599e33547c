// ----------------------------------------------------------------------------
// rx_butterfly.sv : complex multiplier and radix-2 butterfly
// ----------------------------------------------------------------------------
module rx_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] in_a_i,
  input  logic signed [15:0] in_a_q,
  input  logic signed [15:0] in_b_i,
  input  logic signed [15:0] in_b_q,
  input  logic signed [15:0] in_w_i,
  input  logic signed [15:0] in_w_q,
  input  logic [1:0]         in_shift,
  input  logic [1:0]         in_a_mode,
  input  logic               in_lower,
  input  logic signed [15:0] partner_i,
  input  logic signed [15:0] partner_q,
  output logic signed [15:0] out_u_i,
  output logic signed [15:0] out_u_q,
  output logic signed [15:0] out_v_i,
  output logic signed [15:0] out_v_q
);

  localparam logic [1:0] A_OPERAND = 2'd0;
  localparam logic [1:0] A_PARTNER = 2'd1;

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  // The complex product takes three real products, w_i (b_i + b_q),
  // b_i (w_q - w_i) and b_q (w_i + w_q), so their sums are formed here.
  logic signed [16:0] b_sum_next;
  logic signed [16:0] w_difference_next;
  logic signed [16:0] w_sum_next;

  assign b_sum_next = 17'(in_b_i) + 17'(in_b_q);
  assign w_difference_next = 17'(in_w_q) - 17'(in_w_i);
  assign w_sum_next = 17'(in_w_i) + 17'(in_w_q);

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [16:0] b_sum;
  logic signed [15:0] w_i;
  logic signed [16:0] w_difference;
  logic signed [16:0] w_sum;
  logic [1:0]         shift_1;
  logic [1:0]         a_mode_1;
  logic               lower_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
      b_i <= '0;
      b_q <= '0;
      b_sum <= '0;
      w_i <= '0;
      w_difference <= '0;
      w_sum <= '0;
      shift_1 <= '0;
      a_mode_1 <= '0;
      lower_1 <= 1'b0;
    end else begin
      a_i <= in_a_i;
      a_q <= in_a_q;
      b_i <= in_b_i;
      b_q <= in_b_q;
      b_sum <= b_sum_next;
      w_i <= in_w_i;
      w_difference <= w_difference_next;
      w_sum <= w_sum_next;
      shift_1 <= in_shift;
      a_mode_1 <= in_a_mode;
      lower_1 <= in_lower;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier, first stage
  // --------------------------------------------------------------------------
  // Each sum operand is split into a signed upper part (bits 16:8) and an
  // unsigned lower byte, so that each partial product is 16 by 9 bits.
  logic signed [8:0]  b_sum_high;
  logic signed [8:0]  b_sum_low;
  logic signed [8:0]  w_difference_high;
  logic signed [8:0]  w_difference_low;
  logic signed [8:0]  w_sum_high;
  logic signed [8:0]  w_sum_low;

  assign b_sum_high = b_sum[16:8];
  assign b_sum_low = signed'({1'b0, b_sum[7:0]});
  assign w_difference_high = w_difference[16:8];
  assign w_difference_low = signed'({1'b0, w_difference[7:0]});
  assign w_sum_high = w_sum[16:8];
  assign w_sum_low = signed'({1'b0, w_sum[7:0]});

  logic signed [24:0] common_high_next;
  logic signed [24:0] common_low_next;
  logic signed [24:0] sum_high_next;
  logic signed [24:0] sum_low_next;
  logic signed [24:0] difference_high_next;
  logic signed [24:0] difference_low_next;

  assign common_high_next = 25'(w_i * b_sum_high);
  assign common_low_next = 25'(w_i * b_sum_low);
  assign sum_high_next = 25'(b_q * w_sum_high);
  assign sum_low_next = 25'(b_q * w_sum_low);
  assign difference_high_next = 25'(b_i * w_difference_high);
  assign difference_low_next = 25'(b_i * w_difference_low);

  logic signed [16:0] a_next_i;
  logic signed [16:0] a_next_q;

  always_comb begin
    case (a_mode_1)
      A_OPERAND: begin
        a_next_i = 17'(a_i);
        a_next_q = 17'(a_q);
      end
      A_PARTNER: begin
        a_next_i = {partner_i, 1'b0};
        a_next_q = {partner_q, 1'b0};
      end
      default: begin
        a_next_i = '0;
        a_next_q = '0;
      end
    endcase
  end

  // The six partial products are registered before any of them is summed,
  // because a partial product and a sum of two do not fit one cycle at the
  // slow corner with the aging derate. The pipeline keeps release 1.2's depth:
  // the sums of the partial products are formed with the butterfly's own sum,
  // in one carry-save tree for each output.
  logic signed [24:0] common_high;
  logic signed [24:0] common_low;
  logic signed [24:0] sum_high;
  logic signed [24:0] sum_low;
  logic signed [24:0] difference_high;
  logic signed [24:0] difference_low;
  logic signed [16:0] a_term_i;
  logic signed [16:0] a_term_q;
  logic [1:0]         shift_2;
  logic               lower_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_high <= '0;
      common_low <= '0;
      sum_high <= '0;
      sum_low <= '0;
      difference_high <= '0;
      difference_low <= '0;
      a_term_i <= '0;
      a_term_q <= '0;
      shift_2 <= '0;
      lower_2 <= 1'b0;
    end else begin
      common_high <= common_high_next;
      common_low <= common_low_next;
      sum_high <= sum_high_next;
      sum_low <= sum_low_next;
      difference_high <= difference_high_next;
      difference_low <= difference_low_next;
      a_term_i <= a_next_i;
      a_term_q <= a_next_q;
      shift_2 <= shift_1;
      lower_2 <= lower_1;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier second stage and butterfly
  // --------------------------------------------------------------------------
  // product_i = w_i (b_i + b_q) - b_q (w_i + w_q) and
  // product_q = w_i (b_i + b_q) + b_i (w_q - w_i), each from its high and
  // low parts. Every output is one sum of the base, the rounding constant and
  // the four parts of its product, reduced by carry-save adders to two words
  // before a single carry-propagate add. A subtracted part enters inverted,
  // and its +1 goes into the rounding constant.
  function automatic logic [69:0] compress(input logic [34:0] x, input logic [34:0] y, input logic [34:0] z);
    logic [34:0] sum;
    logic [34:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [34:0] add_six(input logic [34:0] p0, input logic [34:0] p1, input logic [34:0] p2,
                                          input logic [34:0] p3, input logic [34:0] p4, input logic [34:0] p5);
    logic [69:0] first;
    logic [69:0] second;
    logic [69:0] third;
    logic [69:0] fourth;
    first = compress(p0, p1, p2);
    second = compress(p3, p4, p5);
    third = compress(first[34:0], first[69:35], second[34:0]);
    fourth = compress(third[34:0], third[69:35], second[69:35]);
    return fourth[34:0] + fourth[69:35];
  endfunction

  logic [34:0] base_i;
  logic [34:0] base_q;
  logic [34:0] rounding;
  logic [34:0] common_h;
  logic [34:0] common_l;
  logic [34:0] sum_h;
  logic [34:0] sum_l;
  logic [34:0] difference_h;
  logic [34:0] difference_l;
  logic [34:0] total_sum_i;
  logic [34:0] total_sum_q;
  logic [34:0] total_difference_i;
  logic [34:0] total_difference_q;
  logic [17:0] sum_i;
  logic [17:0] sum_q;
  logic [17:0] difference_i;
  logic [17:0] difference_q;

  assign base_i = 35'(a_term_i) << 15;
  assign base_q = 35'(a_term_q) << 15;
  assign common_h = 35'(common_high) << 8;
  assign common_l = 35'(common_low);
  assign sum_h = 35'(sum_high) << 8;
  assign sum_l = 35'(sum_low);
  assign difference_h = 35'(difference_high) << 8;
  assign difference_l = 35'(difference_low);

  always_comb begin
    case (shift_2)
      2'd0: rounding = 35'd16383;
      2'd1: rounding = 35'd32767;
      default: rounding = 35'd65535;
    endcase
  end

  assign total_sum_i = add_six(base_i, common_h, common_l, ~sum_h, ~sum_l, rounding + 35'd2);
  assign total_sum_q = add_six(base_q, common_h, common_l, difference_h, difference_l, rounding);
  assign total_difference_i = add_six(base_i, ~common_h, ~common_l, sum_h, sum_l, rounding + 35'd2);
  assign total_difference_q = add_six(base_q, ~common_h, ~common_l, ~difference_h, ~difference_l, rounding + 35'd4);

  assign sum_i = total_sum_i[32:15];
  assign sum_q = total_sum_q[32:15];
  assign difference_i = total_difference_i[32:15];
  assign difference_q = total_difference_q[32:15];

  function automatic logic signed [15:0] scaled(input logic [17:0] value, input logic [1:0] shift);
    logic signed [15:0] result;
    case (shift)
      2'd0: result = value[15:0];
      2'd1: result = value[16:1];
      default: result = value[17:2];
    endcase
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_u_i <= '0;
      out_u_q <= '0;
      out_v_i <= '0;
      out_v_q <= '0;
    end else begin
      out_u_i <= lower_2 ? scaled(difference_i, shift_2) : scaled(sum_i, shift_2);
      out_u_q <= lower_2 ? scaled(difference_q, shift_2) : scaled(sum_q, shift_2);
      out_v_i <= scaled(difference_i, shift_2);
      out_v_q <= scaled(difference_q, shift_2);
    end
  end

endmodule
