// ----------------------------------------------------------------------------
// rx_top.v : top stand-in with four partitions and one memory
// ----------------------------------------------------------------------------
module rx_top (
  input          clk,
  input          res_ready,
  output         res_valid,
  input          ring_clk,
  input          ring_en,
  input          ring_rst_n,
  input          ring_si,
  output         ring_so,
  input          ring_upd,
  input          rst_n,
  input          scan_en,
  input          scan_mode,
  input          smp_valid,
  output [63:0]  res_data,
  input  [8:0]   scan_in,
  output [8:0]   scan_out,
  input  [255:0] smp_data
);

  wire tree_clk;
  wire result_q;
  wire result_d;

  // Clock root
  sg13g2_buf_16 clk_root (.X(tree_clk), .A(clk));

  // Partitions
  rx_partition u_part0 (.clk(tree_clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode));
  rx_partition u_part1 (.clk(tree_clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode));
  rx_partition u_part2 (.clk(tree_clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode));
  rx_partition u_part3 (.clk(tree_clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode));

  // Profile memory
  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (.A_CLK(tree_clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0));

  // Result register
  sg13g2_inv_1    result_toggle (.Y(result_d), .A(result_q));
  sg13g2_dfrbpq_1 result_reg    (.Q(result_q), .CLK(tree_clk), .D(result_d), .RESET_B(rst_n));
  sg13g2_buf_1    result_out    (.X(res_valid), .A(result_q));

  assign res_data = 64'd0;
  assign ring_so  = 1'b0;
  assign scan_out = 9'd0;

endmodule
