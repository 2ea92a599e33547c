// ----------------------------------------------------------------------------
// front_tb.sv : front-end unit testbench against the model
// ----------------------------------------------------------------------------
module front_tb #(
  parameter int TAPS = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CASES = 64;
  localparam int POINTS    = 512;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // --------------------------------------------------------------------------
  // Front end under test
  // --------------------------------------------------------------------------
  logic [63:0] beat = '0;
  logic [1:0]  wr_en = '0;
  logic [8:0]  wr_addr = '0;
  logic        start = 1'b0;
  logic        rbuf_in = 1'b0;
  logic [15:0] phase_in = '0;
  logic [17:0] ratio_in = '0;
  logic [8:0]  step_in = '0;
  logic [23:0] freq_in = '0;
  logic [17:0] rate_in = '0;
  logic        pass_done = 1'b0;
  logic        bin_end = 1'b0;

  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [63:0] rd_data;
  logic        rbuf;
  logic        sbuf0_men;
  logic        sbuf0_wen;
  logic        sbuf0_ren;
  logic [8:0]  sbuf0_addr;
  logic [63:0] sbuf0_din;
  logic [63:0] sbuf0_dout;
  logic        sbuf1_men;
  logic        sbuf1_wen;
  logic        sbuf1_ren;
  logic [8:0]  sbuf1_addr;
  logic [63:0] sbuf1_din;
  logic [63:0] sbuf1_dout;
  logic        pass_start;
  logic [17:0] common_ratio;
  logic [17:0] pass_ratio;
  logic        lane;
  logic [15:0] phase;
  logic [23:0] chirp_freq;
  logic [17:0] chirp_rate;
  logic        busy;
  logic        chirp_step;
  logic        ld_valid;
  logic [15:0] ld_i;
  logic [15:0] ld_q;
  logic [15:0] ld_ci;
  logic [15:0] ld_cq;

  rx_sample_buffer u_sample_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .beat       (beat),
    .wr_en      (wr_en),
    .wr_addr0   (wr_addr),
    .wr_addr1   (wr_addr),
    .rd_en      (rd_en),
    .rd_buf     (rbuf),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .sbuf0_men  (sbuf0_men),
    .sbuf0_wen  (sbuf0_wen),
    .sbuf0_ren  (sbuf0_ren),
    .sbuf0_addr (sbuf0_addr),
    .sbuf0_din  (sbuf0_din),
    .sbuf0_dout (sbuf0_dout),
    .sbuf1_men  (sbuf1_men),
    .sbuf1_wen  (sbuf1_wen),
    .sbuf1_ren  (sbuf1_ren),
    .sbuf1_addr (sbuf1_addr),
    .sbuf1_din  (sbuf1_din),
    .sbuf1_dout (sbuf1_dout)
  );

  rx_sram_512x64 u_sbuf0 (
    .clk  (clk),
    .men  (sbuf0_men),
    .wen  (sbuf0_wen),
    .ren  (sbuf0_ren),
    .addr (sbuf0_addr),
    .din  (sbuf0_din),
    .bm   ({64{1'b1}}),
    .dout (sbuf0_dout)
  );

  rx_sram_512x64 u_sbuf1 (
    .clk  (clk),
    .men  (sbuf1_men),
    .wen  (sbuf1_wen),
    .ren  (sbuf1_ren),
    .addr (sbuf1_addr),
    .din  (sbuf1_din),
    .bm   ({64{1'b1}}),
    .dout (sbuf1_dout)
  );

  rx_pass_ctrl u_pass_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .rbuf_in       (rbuf_in),
    .phase_in      (phase_in),
    .ratio_in      (common_ratio),
    .step_in       (step_in),
    .chirp_freq_in (freq_in),
    .chirp_rate_in (rate_in),
    .shift_in      (5'd0),
    .pass_done     (pass_done),
    .bin_end       (bin_end),
    .pass_start    (pass_start),
    .pass_ratio    (pass_ratio),
    .lane          (lane),
    .rbuf          (rbuf),
    .phase         (phase),
    .chirp_freq    (chirp_freq),
    .chirp_rate    (chirp_rate),
    .shift         (),
    .final_pass    ()
  );

  assign busy = (u_pass_ctrl.state_q != 2'd0);

  rx_farrow #(
    .TAPS (TAPS),
    .LEAD (3)
  ) u_farrow (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .ratio_in   (ratio_in),
    .ratio      (common_ratio),
    .start      (pass_start),
    .pass_ratio (pass_ratio),
    .phase      (phase),
    .lane       (lane),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .lead_valid (chirp_step),
    .out_valid  (ld_valid),
    .out_i      (ld_i),
    .out_q      (ld_q)
  );

  rx_chirp_gen u_chirp (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (pass_start),
    .freq    (chirp_freq),
    .rate    (chirp_rate),
    .advance (chirp_step),
    .out_i   (ld_ci),
    .out_q   (ld_cq)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [63:0] samples  [2*POINTS];
  logic [95:0] cases    [MAX_CASES+1];
  logic [63:0] expected [MAX_CASES*16*POINTS];

  int case_count;
  int errors = 0;
  int checked = 0;
  int point = 0;
  int pass_cycles = 0;
  int load_cycles = 0;
  int worst_load = 0;
  int expect_base = 0;
  int countdown = 0;
  bit pass_done_d1 = 1'b0;
  bit pass_done_d2 = 1'b0;
  bit pass_done_d3 = 1'b0;

  // --------------------------------------------------------------------------
  // Transform stand-in and checker
  // --------------------------------------------------------------------------
  // Answers each pass with pass_done and the last-bin event a few cycles
  // after its 512th point, and compares every point with the model.
  always @(posedge clk) begin
    pass_done <= (countdown == 1);
    bin_end   <= pass_done_d3;
    pass_done_d1 <= pass_done;
    pass_done_d2 <= pass_done_d1;
    pass_done_d3 <= pass_done_d2;
    if (countdown != 0) begin
      countdown <= countdown - 1;
    end

    if (pass_start) begin
      point       <= 0;
      load_cycles <= 0;
    end else begin
      load_cycles <= load_cycles + 1;
    end

    if (ld_valid) begin
      if ({ld_i, ld_q, ld_ci, ld_cq} !== expected[expect_base + point]) begin
        if (errors < 10) begin
          $display("MISMATCH pass %0d point %0d: got %h expected %h", expect_base / POINTS, point,
                   {ld_i, ld_q, ld_ci, ld_cq}, expected[expect_base + point]);
        end
        errors <= errors + 1;
      end
      checked <= checked + 1;
      point   <= point + 1;
      if (point == POINTS - 1) begin
        if (load_cycles + 1 > worst_load) begin
          worst_load <= load_cycles + 1;
        end
        expect_base <= expect_base + POINTS;
        countdown   <= 8;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    $readmemh("build/front/unit/samples.hex", samples);
    $readmemh("build/front/unit/cases.hex", cases);
    $readmemh("build/front/unit/expected.hex", expected);
    case_count = int'(cases[0]);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Load both buffers, each command two cycles after its beat
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < POINTS + 2; n++) begin
        beat    = (n < POINTS) ? samples[b * POINTS + n] : '0;
        wr_en   = (n >= 2) ? (2'b01 << b) : 2'b00;
        wr_addr = 9'(n - 2);
        @(negedge clk);
      end
    end
    wr_en = 2'b00;
    repeat (4) @(negedge clk);

    for (int c = 1; c <= case_count; c++) begin
      ratio_in = cases[c][89:72];
      repeat (3) @(negedge clk);
      rbuf_in  = cases[c][90];
      phase_in = cases[c][71:56];
      step_in  = cases[c][50:42];
      freq_in  = cases[c][41:18];
      rate_in  = cases[c][17:0];
      start    = 1'b1;
      @(negedge clk);
      start    = 1'b0;
      rbuf_in  = ~rbuf_in;
      phase_in = ~phase_in;
      step_in  = ~step_in;
      freq_in  = ~freq_in;
      rate_in  = ~rate_in;
      ratio_in = 18'd70000;
      @(negedge clk);
      while (busy) begin
        @(negedge clk);
      end
    end

    repeat (4) @(negedge clk);
    $display("FIGURE load_cycles %0d", worst_load);
    if (checked != case_count * 16 * POINTS) begin
      $display("%0d points checked, %0d expected", checked, case_count * 16 * POINTS);
      errors = errors + 1;
    end
    $display("%0d cases, %0d points, %0d mismatches", case_count, checked, errors);
    if (errors != 0) begin
      $fatal(1, "front end differs from the model");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog: %0d points checked, pass %0d", checked, expect_base / POINTS);
  end

endmodule
