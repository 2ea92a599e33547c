// ----------------------------------------------------------------------------
// rx_partition.sv : two-hydrophone resample, dechirp and transform partition
// ----------------------------------------------------------------------------
module rx_partition #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] smp_data,
  input  logic [1:0]  ctl_wr_en,
  input  logic [8:0]  ctl_wr_addr0,
  input  logic [8:0]  ctl_wr_addr1,
  input  logic        ctl_start,
  input  logic        ctl_rbuf,
  input  logic [15:0] ctl_phase,
  input  logic [17:0] ctl_ratio,
  input  logic [8:0]  cfg_step,
  input  logic [23:0] cfg_chirp_freq,
  input  logic [17:0] cfg_chirp_rate,
  input  logic [4:0]  cfg_shift,

  output logic        bin_valid,
  output logic [31:0] bin_energy,
  output logic [8:0]  bin_index,
  output logic        bin_last,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Cycles from the resampler's chirp step to its output point
  localparam int CHIRP_LATENCY = 3;

  // --------------------------------------------------------------------------
  // Input port registers
  // --------------------------------------------------------------------------
  // The word registers have no load condition, so each group is clocked on a
  // change of its inputs and holds the values of a free-running register.
  // ctl_ratio_q resets to 1.0 like the resampler's ratio register.
  logic [63:0] smp_data_q;
  logic [1:0]  ctl_wr_en_q;
  logic [8:0]  ctl_wr_addr0_q;
  logic [8:0]  ctl_wr_addr1_q;
  logic        ctl_start_q;
  logic        ctl_rbuf_q;
  logic [15:0] ctl_phase_q;
  logic [17:0] ctl_ratio_q;
  logic [8:0]  cfg_step_q;
  logic [23:0] cfg_chirp_freq_q;
  logic [17:0] cfg_chirp_rate_q;
  logic [4:0]  cfg_shift_q;

  logic        sample_change;
  logic        sample_changed_q;
  logic        address_change;
  logic        setting_change;

  assign sample_change  = smp_data != smp_data_q;
  assign address_change = ctl_wr_addr0 != ctl_wr_addr0_q || ctl_wr_addr1 != ctl_wr_addr1_q;
  assign setting_change = ctl_rbuf != ctl_rbuf_q
                       || ctl_phase != ctl_phase_q
                       || ctl_ratio != ctl_ratio_q
                       || cfg_step != cfg_step_q
                       || cfg_chirp_freq != cfg_chirp_freq_q
                       || cfg_chirp_rate != cfg_chirp_rate_q
                       || cfg_shift != cfg_shift_q;

  // Strobes and change flag
  // sample_changed_q resets to 1, so that the beat delay registers are
  // clocked in reset and also leave it cleared in a simulation that starts
  // with reset already asserted. The extra loads change no value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_wr_en_q      <= '0;
      ctl_start_q      <= 1'b0;
      sample_changed_q <= 1'b1;
    end else begin
      ctl_wr_en_q      <= ctl_wr_en;
      ctl_start_q      <= ctl_start;
      sample_changed_q <= sample_change;
    end
  end

  // Sample word
  logic sample_clk;

  rx_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_change),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data_q <= '0;
    end else begin
      smp_data_q <= smp_data;
    end
  end

  // Write addresses
  logic address_clk;

  rx_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_change),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_wr_addr0_q <= '0;
      ctl_wr_addr1_q <= '0;
    end else begin
      ctl_wr_addr0_q <= ctl_wr_addr0;
      ctl_wr_addr1_q <= ctl_wr_addr1;
    end
  end

  // Symbol settings
  logic setting_clk;

  rx_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_change),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_rbuf_q       <= 1'b0;
      ctl_phase_q      <= '0;
      ctl_ratio_q      <= 18'd65536;
      cfg_step_q       <= '0;
      cfg_chirp_freq_q <= '0;
      cfg_chirp_rate_q <= '0;
      cfg_shift_q      <= '0;
    end else begin
      ctl_rbuf_q       <= ctl_rbuf;
      ctl_phase_q      <= ctl_phase;
      ctl_ratio_q      <= ctl_ratio;
      cfg_step_q       <= cfg_step;
      cfg_chirp_freq_q <= cfg_chirp_freq;
      cfg_chirp_rate_q <= cfg_chirp_rate;
      cfg_shift_q      <= cfg_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Sample buffer
  // --------------------------------------------------------------------------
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

  rx_sample_buffer u_sample_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat         (smp_data_q),
    .beat_changed (sample_changed_q),
    .wr_en        (ctl_wr_en_q),
    .wr_addr0     (ctl_wr_addr0_q),
    .wr_addr1     (ctl_wr_addr1_q),
    .rd_en        (rd_en),
    .rd_buf       (rbuf),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .sbuf0_men    (sbuf0_men),
    .sbuf0_wen    (sbuf0_wen),
    .sbuf0_ren    (sbuf0_ren),
    .sbuf0_addr   (sbuf0_addr),
    .sbuf0_din    (sbuf0_din),
    .sbuf0_dout   (sbuf0_dout),
    .sbuf1_men    (sbuf1_men),
    .sbuf1_wen    (sbuf1_wen),
    .sbuf1_ren    (sbuf1_ren),
    .sbuf1_addr   (sbuf1_addr),
    .sbuf1_din    (sbuf1_din),
    .sbuf1_dout   (sbuf1_dout)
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

  // --------------------------------------------------------------------------
  // Pass sequencer
  // --------------------------------------------------------------------------
  logic        pass_start;
  logic        pass_done;
  logic [17:0] common_ratio;
  logic [17:0] pass_ratio;
  logic        lane;
  logic [15:0] phase;
  logic [23:0] chirp_freq;
  logic [17:0] chirp_rate;
  logic [4:0]  shift;
  logic        final_pass;
  logic        bin_end;

  rx_pass_ctrl u_pass_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (ctl_start_q),
    .rbuf_in       (ctl_rbuf_q),
    .phase_in      (ctl_phase_q),
    .ratio_in      (common_ratio),
    .step_in       (cfg_step_q),
    .chirp_freq_in (cfg_chirp_freq_q),
    .chirp_rate_in (cfg_chirp_rate_q),
    .shift_in      (cfg_shift_q),
    .pass_done     (pass_done),
    .bin_end       (bin_end),
    .pass_start    (pass_start),
    .pass_ratio    (pass_ratio),
    .lane          (lane),
    .rbuf          (rbuf),
    .phase         (phase),
    .chirp_freq    (chirp_freq),
    .chirp_rate    (chirp_rate),
    .shift         (shift),
    .final_pass    (final_pass)
  );

  // --------------------------------------------------------------------------
  // Resampler and chirp reference
  // --------------------------------------------------------------------------
  logic        chirp_step;
  logic        ld_valid;
  logic [15:0] ld_i;
  logic [15:0] ld_q;
  logic [15:0] ld_ci;
  logic [15:0] ld_cq;

  rx_farrow #(
    .TAPS (TAPS),
    .LEAD (CHIRP_LATENCY)
  ) u_farrow (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ratio_in   (ctl_ratio_q),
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
    .scan_en (scan_en),
    .start   (pass_start),
    .freq    (chirp_freq),
    .rate    (chirp_rate),
    .advance (chirp_step),
    .out_i   (ld_ci),
    .out_q   (ld_cq)
  );

  // --------------------------------------------------------------------------
  // Transform
  // --------------------------------------------------------------------------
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
  logic        fft_valid;
  logic [15:0] fft_i;
  logic [15:0] fft_q;
  logic [8:0]  fft_index;
  logic [3:0]  fft_exp;

  rx_fft_ctrl u_fft (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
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
    .out_valid  (fft_valid),
    .out_i      (fft_i),
    .out_q      (fft_q),
    .out_index  (fft_index),
    .out_exp    (fft_exp),
    .pass_done  (pass_done)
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

  // --------------------------------------------------------------------------
  // Power stage
  // --------------------------------------------------------------------------
  logic        power_valid;
  logic [31:0] power_energy;
  logic [8:0]  power_index;

  rx_power u_power (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (fft_valid),
    .in_i       (fft_i),
    .in_q       (fft_q),
    .in_index   (fft_index),
    .in_exp     (fft_exp),
    .cfg_shift  (shift),
    .out_valid  (power_valid),
    .out_energy (power_energy),
    .out_index  (power_index)
  );

  assign bin_end = power_valid && (power_index == 9'd511);

  // --------------------------------------------------------------------------
  // Output port registers
  // --------------------------------------------------------------------------
  logic        bin_valid_q;
  logic [31:0] bin_energy_q;
  logic [8:0]  bin_index_q;
  logic        bin_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_q <= 1'b0;
      bin_last_q  <= 1'b0;
    end else begin
      bin_valid_q <= power_valid;
      bin_last_q  <= bin_end && final_pass;
    end
  end

  // The power stage's result changes only at the edge that raises its
  // out_valid, so power_valid covers every change of the bin word.
  logic bin_clk;

  rx_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_energy_q <= '0;
      bin_index_q  <= '0;
    end else begin
      bin_energy_q <= power_energy;
      bin_index_q  <= power_index;
    end
  end

  assign bin_valid  = bin_valid_q;
  assign bin_energy = bin_energy_q;
  assign bin_index  = bin_index_q;
  assign bin_last   = bin_last_q;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
