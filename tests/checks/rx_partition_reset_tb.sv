// ----------------------------------------------------------------------------
// rx_partition_reset_tb.sv : partition control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module rx_partition_reset_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real RESET_NS   = 160.0;
  localparam int  AFTER      = 40;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic        bin_valid;
  logic [31:0] bin_energy;
  logic [8:0]  bin_index;
  logic        bin_last;
  logic [7:0]  scan_out;

  // Every input idles at a legal value, with the ratio at unity.
  rx_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  task automatic sample(string phase);
    $display("SAMPLE %0t %s bin_valid=%b bin_last=%b", $realtime, phase, bin_valid, bin_last);
  endtask

  // Reset of the shortest legal length, then release after a rising edge as
  // the top's synchronizer does
  initial begin
    #(RESET_NS);
    sample("reset");
    @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (AFTER) begin
      @(negedge clk);
      sample("run");
    end
    $display("RESET DONE");
    $finish;
  end

endmodule
