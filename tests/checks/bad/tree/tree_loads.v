// ----------------------------------------------------------------------------
// tree_loads.v : three reset loads for the tree builder
// ----------------------------------------------------------------------------
module tree_loads (
  input  clk,
  input  reset_in,
  input  d,
  output q0,
  output q1,
  output q2
);

  wire rst_n;

  sg13g2_buf_1 reset_driver (.A(reset_in), .X(rst_n));

  sg13g2_dfrbpq_1 first_reg  (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(q0));
  sg13g2_dfrbpq_1 second_reg (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(q1));
  sg13g2_dfrbpq_1 third_reg  (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(q2));

endmodule
