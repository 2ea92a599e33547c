// ----------------------------------------------------------------------------
// tb_transform.sv : transform and power stage unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_transform;

  localparam int PASSES = 8;
  localparam int POINTS = 512;
  localparam int WATCHDOG = 40000;
  localparam int WRITES0 = 128 + 4 * 256;
  localparam int WRITES1 = 4 * 256;
  localparam int POWER_CASES = 4096;

  // --------------------------------------------------------------------------
  // Clock, reset and vectors
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #4.0 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [71:0] stimulus [PASSES * POINTS];
  logic [63:0] expected [PASSES * POINTS];
  logic [15:0] passes [PASSES];
  logic [71:0] writes0 [PASSES * WRITES0];
  logic [71:0] writes1 [PASSES * WRITES1];
  logic [79:0] power_cases [POWER_CASES];
  string       vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/transform/vectors";
    end
    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/passes.hex"}, passes);
    $readmemh({vectors, "/writes0.hex"}, writes0);
    $readmemh({vectors, "/writes1.hex"}, writes1);
    $readmemh({vectors, "/power.hex"}, power_cases);
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        pass_start = 1'b0;
  logic        ld_valid = 1'b0;
  logic [15:0] ld_i = '0;
  logic [15:0] ld_q = '0;
  logic [15:0] ld_ci = '0;
  logic [15:0] ld_cq = '0;
  logic [4:0]  cfg_shift = '0;

  // Stimulus leaves through a register, as it does from the resampler
  logic        next_start = 1'b0;
  logic        next_valid = 1'b0;
  logic [63:0] next_point = '0;

  logic        extra_start = 1'b0;

  always @(posedge clk) begin
    pass_start <= next_start || extra_start;
    ld_valid <= next_valid;
    {ld_i, ld_q, ld_ci, ld_cq} <= next_point;
  end

  logic        wk0_men;
  logic        wk0_wen;
  logic        wk0_ren;
  logic [7:0]  wk0_addr;
  logic [63:0] wk0_din;
  logic [63:0] wk0_bm;
  logic [63:0] wk0_dout;
  logic        wk1_men;
  logic        wk1_wen;
  logic        wk1_ren;
  logic [7:0]  wk1_addr;
  logic [63:0] wk1_din;
  logic [63:0] wk1_bm;
  logic [63:0] wk1_dout;

  logic        bin_valid;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic [8:0]  bin_index;
  logic [3:0]  bin_exp;
  logic        pass_done;
  logic        energy_valid;
  logic [31:0] energy;
  logic [8:0]  energy_index;

  rx_fft_ctrl dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .pass_start (pass_start),
    .ld_valid   (ld_valid),
    .ld_i       (ld_i),
    .ld_q       (ld_q),
    .ld_ci      (ld_ci),
    .ld_cq      (ld_cq),
    .wk0_men    (wk0_men),
    .wk0_wen    (wk0_wen),
    .wk0_ren    (wk0_ren),
    .wk0_addr   (wk0_addr),
    .wk0_din    (wk0_din),
    .wk0_bm     (wk0_bm),
    .wk0_dout   (wk0_dout),
    .wk1_men    (wk1_men),
    .wk1_wen    (wk1_wen),
    .wk1_ren    (wk1_ren),
    .wk1_addr   (wk1_addr),
    .wk1_din    (wk1_din),
    .wk1_bm     (wk1_bm),
    .wk1_dout   (wk1_dout),
    .out_valid  (bin_valid),
    .out_i      (bin_i),
    .out_q      (bin_q),
    .out_index  (bin_index),
    .out_exp    (bin_exp),
    .pass_done  (pass_done)
  );

  rx_power u_power (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (bin_valid),
    .in_i       (bin_i),
    .in_q       (bin_q),
    .in_index   (bin_index),
    .in_exp     (bin_exp),
    .cfg_shift  (cfg_shift),
    .out_valid  (energy_valid),
    .out_energy (energy),
    .out_index  (energy_index)
  );

  rx_sram_256x64 u_work0 (
    .clk  (clk),
    .men  (wk0_men),
    .wen  (wk0_wen),
    .ren  (wk0_ren),
    .addr (wk0_addr),
    .din  (wk0_din),
    .bm   (wk0_bm),
    .dout (wk0_dout)
  );

  rx_sram_256x64 u_work1 (
    .clk  (clk),
    .men  (wk1_men),
    .wen  (wk1_wen),
    .ren  (wk1_ren),
    .addr (wk1_addr),
    .din  (wk1_din),
    .bm   (wk1_bm),
    .dout (wk1_dout)
  );

  // A second power stage takes direct cases alongside the passes
  logic        case_valid = 1'b0;
  logic [15:0] case_i = '0;
  logic [15:0] case_q = '0;
  logic [8:0]  case_index = '0;
  logic [3:0]  case_exp = '0;
  logic [4:0]  case_shift = '0;
  logic        case_out_valid;
  logic [31:0] case_energy;
  logic [8:0]  case_out_index;
  int          case_number = 0;
  int          cases_checked = 0;
  logic        cases_run = 1'b0;

  rx_power u_power_cases (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (case_valid),
    .in_i       (case_i),
    .in_q       (case_q),
    .in_index   (case_index),
    .in_exp     (case_exp),
    .cfg_shift  (case_shift),
    .out_valid  (case_out_valid),
    .out_energy (case_energy),
    .out_index  (case_out_index)
  );

  always @(posedge clk) begin
    if (rst_n && cases_run && case_number < POWER_CASES) begin
      case_valid <= 1'b1;
      {case_i, case_q} <= power_cases[case_number][79:48];
      case_exp <= power_cases[case_number][43:40];
      case_shift <= power_cases[case_number][36:32];
      case_index <= 9'(case_number);
      case_number <= case_number + 1;
    end else begin
      case_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int pass_number = 0;
  int bins_seen = 0;
  int energies_seen = 0;
  int start_cycle = 0;
  int done_seen = 0;
  int pass_cycles [PASSES];
  int writes0_seen = 0;
  int writes1_seen = 0;

  task automatic report(input string what, input int index, input logic [31:0] got, input logic [31:0] want);
    errors++;
    if (errors <= 12) begin
      $display("MISMATCH pass %0d %s %0d: got %h, expected %h", pass_number, what, index, got, want);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && case_out_valid) begin
      if (case_out_index != 9'(cases_checked) || case_energy != power_cases[cases_checked][31:0]) begin
        report("power case", cases_checked, case_energy, power_cases[cases_checked][31:0]);
      end
      cases_checked++;
    end
  end

  // Every working-memory write against the word layout, stage by stage
  always @(posedge clk) begin
    if (rst_n && wk0_men && wk0_wen) begin
      if (writes0_seen >= WRITES0) begin
        report("extra work0 write", writes0_seen, 32'(wk0_addr), 32'd0);
      end else if ({wk0_addr, wk0_din} != writes0[pass_number * WRITES0 + writes0_seen]) begin
        report("work0 write", writes0_seen, {wk0_addr, wk0_din[55:32]}, writes0[pass_number * WRITES0 + writes0_seen][71:40]);
      end
      writes0_seen++;
    end
    if (rst_n && wk1_men && wk1_wen) begin
      if (writes1_seen >= WRITES1) begin
        report("extra work1 write", writes1_seen, 32'(wk1_addr), 32'd0);
      end else if ({wk1_addr, wk1_din} != writes1[pass_number * WRITES1 + writes1_seen]) begin
        report("work1 write", writes1_seen, {wk1_addr, wk1_din[55:32]}, writes1[pass_number * WRITES1 + writes1_seen][71:40]);
      end
      writes1_seen++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && bin_valid) begin
      if (bin_index != 9'(bins_seen)) begin
        report("bin order", bins_seen, 32'(bin_index), 32'(bins_seen));
      end
      if ({bin_i, bin_q} != expected[pass_number * POINTS + bins_seen][63:32]) begin
        report("bin", bins_seen, {bin_i, bin_q}, expected[pass_number * POINTS + bins_seen][63:32]);
      end
      if (bin_exp != passes[pass_number][3:0]) begin
        report("exponent", bins_seen, 32'(bin_exp), 32'(passes[pass_number][3:0]));
      end
      bins_seen++;
    end
    if (rst_n && pass_done) begin
      done_seen++;
    end
    if (rst_n && energy_valid) begin
      if (energy_index != 9'(energies_seen)) begin
        report("energy order", energies_seen, 32'(energy_index), 32'(energies_seen));
      end
      if (energy != expected[pass_number * POINTS + energies_seen][31:0]) begin
        report("energy", energies_seen, energy, expected[pass_number * POINTS + energies_seen][31:0]);
      end
      energies_seen++;
      if (energies_seen == POINTS) begin
        pass_cycles[pass_number] = cycle - start_cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // A pass cut short by reset in stage 5, its writes so far checked
    next_start = 1'b1;
    @(posedge clk);
    #1;
    next_start = 1'b0;
    for (int n = 0; n < POINTS; n++) begin
      next_valid = 1'b1;
      next_point = stimulus[n][63:0];
      @(posedge clk);
      #1;
    end
    next_valid = 1'b0;
    repeat (1100) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    cases_run = 1'b1;

    for (int p = 0; p < PASSES; p++) begin
      pass_number = p;
      bins_seen = 0;
      energies_seen = 0;
      writes0_seen = 0;
      writes1_seen = 0;
      done_seen = 0;
      cfg_shift <= passes[p][12:8];
      next_start = 1'b1;
      @(posedge clk);
      start_cycle = cycle;
      #1;
      next_start = 1'b0;
      for (int n = 0; n < POINTS; n++) begin
        logic [71:0] word;
        word = stimulus[p * POINTS + n];
        if (word[71:64] != 0) begin
          repeat (int'(word[71:64])) @(posedge clk);
          #1;
        end
        next_valid = 1'b1;
        next_point = word[63:0];
        @(posedge clk);
        #1;
        next_valid = 1'b0;
      end

      // Points past the 512th and a start in mid-pass are ignored
      if (p == 3) begin
        next_valid = 1'b1;
        next_point = '1;
        repeat (3) @(posedge clk);
        #1;
        next_valid = 1'b0;
        repeat (1000) @(posedge clk);
        #1;
        extra_start = 1'b1;
        @(posedge clk);
        #1;
        extra_start = 1'b0;
      end

      while (energies_seen < POINTS) begin
        @(posedge clk);
      end
      if (writes0_seen != WRITES0 || writes1_seen != WRITES1) begin
        report("write count", writes0_seen, 32'(writes0_seen), 32'(WRITES0));
      end
      if (done_seen != 1) begin
        report("pass_done pulses", 0, 32'(done_seen), 32'd1);
      end
      $display("pass %0d: exponent %0d, %0d cycles from pass_start to the last energy", p, passes[p][3:0], pass_cycles[p]);
      repeat (3) @(posedge clk);
    end
    if (cases_checked != POWER_CASES) begin
      report("power cases checked", 0, 32'(cases_checked), 32'(POWER_CASES));
    end
    $display("FIGURE pass_cycles %0d", pass_cycles[0]);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $fatal(1, "transform unit bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG * PASSES * 8.0);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "transform unit bench timed out");
  end

endmodule
