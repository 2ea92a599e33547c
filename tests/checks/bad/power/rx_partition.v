// ----------------------------------------------------------------------------
// rx_partition.v : flop clocked from an undriven net
// ----------------------------------------------------------------------------
module rx_partition (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire loose;

  sg13g2_buf_8 clkbuf_leaf_0 (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 first_q (.D(d), .CLK(clk_leaf), .RESET_B(d), .Q(q));
  sg13g2_dfrbpq_1 second_q (.D(d), .CLK(loose), .RESET_B(d), .Q(q));
endmodule
