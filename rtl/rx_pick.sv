// ----------------------------------------------------------------------------
// rx_pick.sv : larger of two windows, left wins a tie
// ----------------------------------------------------------------------------
module rx_pick (
  input  logic        left_valid,
  input  logic [31:0] left_sum,
  input  logic [8:0]  left_bin,
  input  logic        right_valid,
  input  logic [31:0] right_sum,
  input  logic [8:0]  right_bin,
  output logic        out_valid,
  output logic [31:0] out_sum,
  output logic [8:0]  out_bin
);

  logic take_right;

  assign take_right = right_valid && (!left_valid || (right_sum > left_sum));

  assign out_valid = left_valid || right_valid;
  assign out_sum   = take_right ? right_sum : left_sum;
  assign out_bin   = take_right ? right_bin : left_bin;

endmodule
