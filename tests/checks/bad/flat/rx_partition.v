// ----------------------------------------------------------------------------
// rx_partition.v : one-flop partition stand-in without memories
// ----------------------------------------------------------------------------
module rx_partition (
  input         clk,
  input         rst_n,
  input  [63:0] smp_data,
  input  [1:0]  ctl_wr_en,
  input  [8:0]  ctl_wr_addr0,
  input  [8:0]  ctl_wr_addr1,
  input         ctl_start,
  input         ctl_rbuf,
  input  [15:0] ctl_phase,
  input  [17:0] ctl_ratio,
  input  [8:0]  cfg_step,
  input  [23:0] cfg_chirp_freq,
  input  [17:0] cfg_chirp_rate,
  input  [4:0]  cfg_shift,
  output        bin_valid,
  output [31:0] bin_energy,
  output [8:0]  bin_index,
  output        bin_last,
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  wire leaf_clk;
  wire valid_q;
  wire valid_d;

  sg13g2_buf_8     clk_leaf  (.X(leaf_clk), .A(clk));
  sg13g2_inv_1     toggle    (.Y(valid_d), .A(valid_q));
  sg13g2_dfrbpq_1  valid_reg (.Q(valid_q), .CLK(leaf_clk), .D(valid_d), .RESET_B(rst_n));

  assign bin_valid  = valid_q;
  assign bin_last   = 1'b0;
  assign bin_energy = 32'd0;
  assign bin_index  = 9'd0;
  assign scan_out   = 8'd0;

endmodule
