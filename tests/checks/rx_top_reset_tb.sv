// ----------------------------------------------------------------------------
// rx_top_reset_tb.sv : top-level control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module rx_top_reset_tb;

  localparam real CLK_PERIOD  = 8.333;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_NS    = 160.0;
  localparam int  AFTER       = 40;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  logic        res_valid;
  logic [63:0] res_data;
  logic        ring_so;
  logic [8:0]  scan_out;

  // Every input idles at a legal value, and the SoC is ready for results.
  rx_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (1'b0),
    .smp_data   (256'd0),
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
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  task automatic sample(string phase);
    $display("SAMPLE %0t %s res_valid=%b ring_so=%b", $realtime, phase, res_valid, ring_so);
  endtask

  // Both resets of the shortest legal length, released together. The release
  // is kept 1 ns off the ring clock's edge at 160 ns so that the simulator
  // does not order the synchronizer against it.
  initial begin
    #(RESET_NS);
    sample("reset");
    #1;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (AFTER) begin
      @(negedge clk);
      sample("run");
    end
    $display("RESET DONE");
    $finish;
  end

endmodule
