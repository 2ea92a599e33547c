// ----------------------------------------------------------------------------
// rx_top_shift_tb.sv : random bits through the top's chains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module rx_top_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;

  // Both clocks shift at the same period and in phase, so one clock serves
  // chains 0 to 7 and the ring chain 8.
  logic       clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  int         cycles = 1000;
  int         seed = 1;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  logic        res_valid;
  logic [63:0] res_data;
  logic        ring_so;

  // Test mode bypasses both reset synchronizers, and both resets stay
  // released.
  rx_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp_valid  (1'b0),
    .smp_data   (256'd0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .ring_si    (1'b0),
    .ring_en    (1'b0),
    .ring_upd   (1'b0),
    .ring_so    (ring_so),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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
    scan_in = 9'($urandom());
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD / 4);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      $display("SPARES %0d %b", cycle, spares.q);
      $display("JOINED %0d %b", cycle, spares.joined);
      @(negedge clk);
      scan_in = 9'($urandom());
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
