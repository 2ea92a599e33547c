// ----------------------------------------------------------------------------
// extra_read.sv : needless reads of u_work1 in stage 8
// ----------------------------------------------------------------------------
`define F rx_partition_tb.dut.u_fft
module fault_extra_read;
  // Stage 8 of the first pass reads u_work0 alone, so reads of u_work1 there
  // change no result.
  initial begin
    do @(negedge rx_partition_tb.clk); while (!`F.pass_begin);
    repeat (2600) @(negedge rx_partition_tb.clk);
    force `F.wk1_men = 1'b1;
    force `F.wk1_ren = 1'b1;
    @(negedge rx_partition_tb.clk);
    release `F.wk1_men;
    release `F.wk1_ren;
  end
endmodule
bind rx_partition_tb fault_extra_read u_fault_extra_read();
