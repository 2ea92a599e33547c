// ----------------------------------------------------------------------------
// partition_smoke_tb.sv : one rx_partition symbol against the model
// ----------------------------------------------------------------------------
module partition_smoke_tb #(
  parameter int TAPS = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POINTS = 512;
  localparam int PASSES = 16;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.0 clk = ~clk;

  // --------------------------------------------------------------------------
  // Partition
  // --------------------------------------------------------------------------
  logic [63:0] smp_data = '0;
  logic [1:0]  ctl_wr_en = '0;
  logic [8:0]  ctl_wr_addr0 = '0;
  logic [8:0]  ctl_wr_addr1 = '0;
  logic        ctl_start = 1'b0;
  logic        ctl_rbuf = 1'b0;
  logic [15:0] ctl_phase = '0;
  logic [17:0] ctl_ratio = '0;
  logic [8:0]  cfg_step = '0;
  logic [23:0] cfg_chirp_freq = '0;
  logic [17:0] cfg_chirp_rate = '0;
  logic [4:0]  cfg_shift = '0;
  logic        bin_valid;
  logic [31:0] bin_energy;
  logic [8:0]  bin_index;
  logic        bin_last;
  logic [7:0]  scan_out;

  rx_partition #(
    .TAPS (TAPS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .ctl_wr_en      (ctl_wr_en),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_start      (ctl_start),
    .ctl_rbuf       (ctl_rbuf),
    .ctl_phase      (ctl_phase),
    .ctl_ratio      (ctl_ratio),
    .cfg_step       (cfg_step),
    .cfg_chirp_freq (cfg_chirp_freq),
    .cfg_chirp_rate (cfg_chirp_rate),
    .cfg_shift      (cfg_shift),
    .bin_valid      (bin_valid),
    .bin_energy     (bin_energy),
    .bin_index      (bin_index),
    .bin_last       (bin_last),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [63:0] beats  [POINTS];
  logic [31:0] config_words [6];
  logic [31:0] energy [PASSES*POINTS];

  int  errors = 0;
  int  bin_count = 0;
  int  cycle = 0;
  int  start_cycle = 0;
  int  last_bin_cycle = 0;
  int  pass_cycles = 0;
  int  symbol_cycles = 0;
  bit  done = 1'b0;

  // --------------------------------------------------------------------------
  // Bin checker and cycle figures
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bin_valid) begin
      if (bin_index != 9'(bin_count % POINTS) || bin_energy !== energy[bin_count]) begin
        if (errors < 10) begin
          $display("MISMATCH pass %0d bin %0d: got %0d at index %0d, expected %0d",
                   bin_count / POINTS, bin_count % POINTS, bin_energy, bin_index, energy[bin_count]);
        end
        errors <= errors + 1;
      end
      if (bin_last != (bin_count == PASSES * POINTS - 1)) begin
        $display("bin_last wrong at bin %0d", bin_count);
        errors <= errors + 1;
      end
      if (bin_count % POINTS == POINTS - 1) begin
        if (cycle - last_bin_cycle > pass_cycles) begin
          pass_cycles <= cycle - last_bin_cycle;
        end
        last_bin_cycle <= cycle;
      end
      if (bin_last) begin
        symbol_cycles <= cycle - start_cycle;
        done          <= 1'b1;
      end
      bin_count <= bin_count + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    $readmemh("build/front/smoke/beats.hex", beats);
    $readmemh("build/front/smoke/config.hex", config_words);
    $readmemh("build/front/smoke/energy.hex", energy);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Buffer 1, each write command two cycles after its beat
    for (int n = 0; n < POINTS + 2; n++) begin
      smp_data     = (n < POINTS) ? beats[n] : '0;
      ctl_wr_en    = (n >= 2) ? 2'b10 : 2'b00;
      ctl_wr_addr1 = 9'(n - 2);
      ctl_wr_addr0 = 9'(POINTS - n);
      @(negedge clk);
    end
    ctl_wr_en = 2'b00;

    ctl_ratio      = config_words[0][17:0];
    ctl_phase      = config_words[1][15:0];
    cfg_step       = config_words[2][8:0];
    cfg_chirp_freq = config_words[3][23:0];
    cfg_chirp_rate = config_words[4][17:0];
    cfg_shift      = config_words[5][4:0];
    ctl_rbuf       = 1'b1;
    repeat (3) @(negedge clk);
    ctl_start   = 1'b1;
    start_cycle = cycle;
    last_bin_cycle = cycle;
    @(negedge clk);
    ctl_start = 1'b0;

    while (!done) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);

    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    if (bin_count != PASSES * POINTS) begin
      $display("%0d bins seen, %0d expected", bin_count, PASSES * POINTS);
      errors = errors + 1;
    end
    $display("%0d bins, %0d mismatches", bin_count, errors);
    if (errors != 0) begin
      $fatal(1, "partition differs from the model");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "watchdog: %0d bins seen", bin_count);
  end

endmodule
