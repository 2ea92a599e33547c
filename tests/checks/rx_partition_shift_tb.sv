// ----------------------------------------------------------------------------
// rx_partition_shift_tb.sv : random bits through the partition's chains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module rx_partition_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int         cycles = 1000;
  int         seed = 1;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  logic        bin_valid;
  logic [31:0] bin_energy;
  logic [8:0]  bin_index;
  logic        bin_last;

  // Reset stays released and the functional inputs idle.
  rx_partition dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .smp_data       (64'd0),
    .ctl_wr_en      (2'b00),
    .ctl_wr_addr0   (9'd0),
    .ctl_wr_addr1   (9'd0),
    .ctl_start      (1'b0),
    .ctl_rbuf       (1'b0),
    .ctl_phase      (16'd0),
    .ctl_ratio      (18'd65536),
    .cfg_step       (9'd0),
    .cfg_chirp_freq (24'd0),
    .cfg_chirp_rate (18'd0),
    .cfg_shift      (5'd0),
    .bin_valid      (bin_valid),
    .bin_energy     (bin_energy),
    .bin_index      (bin_index),
    .bin_last       (bin_last),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The check writes shift_spares, whose q holds the Q pin of every spare
  // flop behind a leading zero, and whose joined holds those of the flops
  // that an ECO joins to a chain.
  shift_spares spares ();

  // Each line holds the bits that the next rising edge takes and what the
  // chains put out before that edge. Every spare flop is held in reset.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    @(negedge clk);
    scan_in = 8'($urandom());
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD / 4);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      $display("SPARES %0d %b", cycle, spares.q);
      $display("JOINED %0d %b", cycle, spares.joined);
      @(negedge clk);
      scan_in = 8'($urandom());
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
