// ----------------------------------------------------------------------------
// rx_partition_unreset.v : partition stand-in with an unreset valid flop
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

  wire last_q;
  wire valid_q;

  // bin_last is reset, bin_valid is not
  sg13g2_dfrbpq_1 last_reg  (.Q(last_q),  .CLK(clk), .D(1'b0), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 valid_reg (.Q(valid_q), .CLK(clk), .D(valid_q), .RESET_B(1'b1));

  assign bin_valid  = valid_q;
  assign bin_last   = last_q;
  assign bin_energy = 32'd0;
  assign bin_index  = 9'd0;
  assign scan_out   = 8'd0;

endmodule
