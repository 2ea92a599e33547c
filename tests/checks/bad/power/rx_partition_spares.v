// ----------------------------------------------------------------------------
// rx_partition_spares.v : spare island with a loose flop on its clock
// ----------------------------------------------------------------------------
module rx_partition (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire spare_r00_low_0;
  wire spare_r00_gclk;
  wire loose;

  sg13g2_buf_8 clkbuf_leaf_0 (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 first_q (.D(d), .CLK(clk_leaf), .RESET_B(d), .Q(q));

  // The register part of spare island r00, wired as the flow inserts it
  sg13g2_tielo spare_r00_tie_0 (.L_LO(spare_r00_low_0));
  sg13g2_slgcp_1 spare_r00_gate_0 (.GATE(spare_r00_low_0), .SCE(spare_r00_low_0), .CLK(clk_leaf), .GCLK(spare_r00_gclk));
  sg13g2_sdfrbpq_1 spare_r00_flop_0 (.CLK(spare_r00_gclk), .RESET_B(spare_r00_low_0), .SCD(spare_r00_low_0),
                                     .D(spare_r00_low_0), .SCE(spare_r00_low_0));
  sg13g2_sdfrbpq_1 spare_r00_flop_1 (.CLK(spare_r00_gclk), .RESET_B(spare_r00_low_0), .SCD(spare_r00_low_0),
                                     .D(spare_r00_low_0), .SCE(spare_r00_low_0));

  // A flop on the spare gate's clock that is no spare
  sg13g2_sdfrbpq_1 loose_q (.CLK(spare_r00_gclk), .RESET_B(d), .SCD(d), .D(d), .SCE(d), .Q(loose));
endmodule
