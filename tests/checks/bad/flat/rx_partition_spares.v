// ----------------------------------------------------------------------------
// rx_partition_spares.v : stand-in with a spare island and a loose flop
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

  // The register part of spare island r00 on the leaf, wired as the flow
  // inserts it
  wire spare_r00_low_0;
  wire spare_r00_gclk;

  sg13g2_tielo     spare_r00_tie_0  (.L_LO(spare_r00_low_0));
  sg13g2_slgcp_1   spare_r00_gate_0 (.GATE(spare_r00_low_0), .SCE(spare_r00_low_0), .CLK(leaf_clk),
                                     .GCLK(spare_r00_gclk));
  sg13g2_sdfrbpq_1 spare_r00_flop_0 (.CLK(spare_r00_gclk), .RESET_B(spare_r00_low_0), .SCD(spare_r00_low_0),
                                     .D(spare_r00_low_0), .SCE(spare_r00_low_0));
  sg13g2_sdfrbpq_1 spare_r00_flop_1 (.CLK(spare_r00_gclk), .RESET_B(spare_r00_low_0), .SCD(spare_r00_low_0),
                                     .D(spare_r00_low_0), .SCE(spare_r00_low_0));

  // A flop on the spare gate's clock that is no spare
  wire loose_q;

  sg13g2_sdfrbpq_1 loose_reg (.Q(loose_q), .CLK(spare_r00_gclk), .D(valid_q), .RESET_B(rst_n), .SCD(loose_q),
                              .SCE(scan_en));

  assign bin_valid  = valid_q;
  assign bin_last   = 1'b0;
  assign bin_energy = 32'd0;
  assign bin_index  = 9'd0;
  assign scan_out   = 8'd0;

endmodule
