// ----------------------------------------------------------------------------
// rx_partition_skewed.v : one flop clocked through a delay line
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

  // The last flop's clock passes twelve delay cells, so its insertion and
  // its skew against the first flop are far over their limits.
  wire [12:0] late_clk;
  wire       valid_q;
  wire       last_q;

  assign late_clk[0] = clk;

  sg13g2_dlygate4sd3_1 delay0 (.X(late_clk[1]), .A(late_clk[0]));
  sg13g2_dlygate4sd3_1 delay1 (.X(late_clk[2]), .A(late_clk[1]));
  sg13g2_dlygate4sd3_1 delay2 (.X(late_clk[3]), .A(late_clk[2]));
  sg13g2_dlygate4sd3_1 delay3 (.X(late_clk[4]), .A(late_clk[3]));
  sg13g2_dlygate4sd3_1 delay4 (.X(late_clk[5]), .A(late_clk[4]));
  sg13g2_dlygate4sd3_1 delay5 (.X(late_clk[6]), .A(late_clk[5]));
  sg13g2_dlygate4sd3_1 delay6 (.X(late_clk[7]), .A(late_clk[6]));
  sg13g2_dlygate4sd3_1 delay7 (.X(late_clk[8]), .A(late_clk[7]));
  sg13g2_dlygate4sd3_1 delay8 (.X(late_clk[9]), .A(late_clk[8]));
  sg13g2_dlygate4sd3_1 delay9 (.X(late_clk[10]), .A(late_clk[9]));
  sg13g2_dlygate4sd3_1 delay10 (.X(late_clk[11]), .A(late_clk[10]));
  sg13g2_dlygate4sd3_1 delay11 (.X(late_clk[12]), .A(late_clk[11]));

  sg13g2_sdfrbpq_1 valid_reg (.Q(valid_q), .CLK(clk), .D(ctl_start), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 last_reg  (.Q(last_q), .CLK(late_clk[12]), .D(valid_q), .RESET_B(rst_n), .SCD(valid_q), .SCE(scan_en));

  assign bin_valid  = valid_q;
  assign bin_last   = last_q;
  assign bin_energy = 32'd0;
  assign bin_index  = 9'd0;
  assign scan_out   = {7'd0, last_q};

endmodule
