// ----------------------------------------------------------------------------
// eco.v : spare flop 0 joined to chain 2 by the edits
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

  wire [7:0] first_q;
  wire eco_q;
  wire eco_q5;

  sg13g2_sdfrbpq_1 chain0_0 (.Q(first_q[0]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain0_1 (.Q(scan_out[0]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain1_0 (.Q(first_q[1]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain1_1 (.Q(scan_out[1]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain2_0 (.Q(first_q[2]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain2_1 (.Q(scan_out[2]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(eco_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain3_0 (.Q(first_q[3]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain3_1 (.Q(scan_out[3]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain4_0 (.Q(first_q[4]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain4_1 (.Q(scan_out[4]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain5_0 (.Q(first_q[5]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain5_1 (.Q(scan_out[5]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[5]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain6_0 (.Q(first_q[6]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain6_1 (.Q(scan_out[6]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain7_0 (.Q(first_q[7]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain7_1 (.Q(scan_out[7]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q[7]), .SCE(scan_en));

  wire spare_r00_low_4;
  wire spare_r00_low_5;
  wire spare_r00_gclk;

  sg13g2_tielo spare_r00_tie_4 (.L_LO(spare_r00_low_4));
  sg13g2_tielo spare_r00_tie_5 (.L_LO(spare_r00_low_5));
  sg13g2_slgcp_1 spare_r00_gate_0 (.GATE(spare_r00_low_5), .SCE(scan_en), .CLK(clk), .GCLK(spare_r00_gclk));
  sg13g2_sdfrbpq_1 spare_r00_flop_0 (.Q(eco_q), .CLK(spare_r00_gclk), .D(spare_r00_low_4), .RESET_B(rst_n), .SCD(first_q[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 spare_r00_flop_1 (.Q(), .CLK(spare_r00_gclk), .D(spare_r00_low_5), .RESET_B(spare_r00_low_5), .SCD(spare_r00_low_5), .SCE(spare_r00_low_5));

  assign bin_valid  = 1'b0;
  assign bin_last   = 1'b0;
  assign bin_energy = 32'd0;
  assign bin_index  = 9'd0;

endmodule
