// ----------------------------------------------------------------------------
// loop_tb.sv : Doppler loop latency through the real partitions
// ----------------------------------------------------------------------------
module loop_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [255:0] smp_data = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_so;
  logic [8:0]   scan_out;

  rx_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_si    (1'b0),
    .ring_en    (1'b0),
    .ring_upd   (1'b0),
    .ring_so    (ring_so),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #4 clk = !clk;
  always #20 ring_clk = !ring_clk;

  longint cycle;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Beats with a tone on every hydrophone, one every 96 cycles
  // ==========================================================================
  // The tone sits in bin 1, so the drift is 1 and every symbol after the
  // first tracks and moves the ratio.
  int  beat;
  real angle;

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n) begin
        smp_valid = 1'b1;
        angle = 2.0 * 3.141592653589793 * real'(beat) / 512.0;
        for (int h = 0; h < 8; h++) begin
          smp_data[32 * h +: 32] = {16'($rtoi(8000.0 * $cos(angle))), 16'($rtoi(8000.0 * $sin(angle)))};
        end
        beat++;
        @(negedge clk);
        smp_valid = 1'b0;
        repeat (94) @(negedge clk);
      end
    end
  end

  // ==========================================================================
  // Latency from the last bin in the input register to the resamplers
  // ==========================================================================
  longint      last_bin_cycle;
  logic [17:0] ratio_before;
  bit          timing;
  int          latency = -1;
  int          results;

  always @(posedge clk) begin
    #1;
    if (rst_n && dut.u_combiner.in_last_q) begin
      last_bin_cycle = cycle;
      ratio_before   = dut.u_loop.ratio;
      timing         = 1'b1;
    end else if (timing && (dut.u_loop.ratio != ratio_before) &&
                 (dut.u_part0.u_farrow.ratio_q == dut.u_loop.ratio) &&
                 (dut.u_part1.u_farrow.ratio_q == dut.u_loop.ratio) &&
                 (dut.u_part2.u_farrow.ratio_q == dut.u_loop.ratio) &&
                 (dut.u_part3.u_farrow.ratio_q == dut.u_loop.ratio)) begin
      timing  = 1'b0;
      latency = int'(cycle - last_bin_cycle);
    end
    if (rst_n && res_valid) results++;
  end

  initial begin
    repeat (20) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);

    // settings deposited in the configuration bank, as a ring write would
    dut.u_regs.step_q      = 9'd300;
    dut.u_regs.kp_q        = 16'd3000;
    dut.u_regs.ki_q        = 16'd1000;
    dut.u_regs.threshold_q = 32'd0;
    dut.u_regs.window_q    = 4'd4;

    while (latency < 0 && cycle < 400000) @(negedge clk);
    $display("loop_tb: %0d results, ratio %0d, %0d beats", results, dut.u_loop.ratio, beat);
    $display("FIGURE loop_cycles %0d", latency);
    if (latency < 0) $fatal(1, "loop_tb FAILED: no ratio update reached the resamplers");
    if (latency > 14) $fatal(1, "loop_tb FAILED: %0d cycles, limit 14", latency);
    $display("loop_tb PASSED");
    $finish;
  end

endmodule
