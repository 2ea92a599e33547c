// ----------------------------------------------------------------------------
// rx_top.sv : receiver top level with four partitions
// ----------------------------------------------------------------------------
module rx_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic [255:0] smp_data,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  input  logic         ring_en,
  input  logic         ring_upd,
  output logic         ring_so,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic ring_core_rst_n;

  rx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  rx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================
  logic        ring_req;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_in_reset;
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  rx_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_core_rst_n),
    .ring_si       (ring_si),
    .ring_en       (ring_en),
    .ring_upd      (ring_upd),
    .ring_so       (ring_so),
    .ring_req      (ring_req),
    .ring_write    (ring_write),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_in_reset (core_in_reset)
  );

  rx_ring_cdc u_ring_cdc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ring_req      (ring_req),
    .ring_write    (ring_write),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_in_reset (core_in_reset),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic        load;
  logic        load_first;
  logic        freeze;
  logic        ratio_pending;
  logic [17:0] ratio_value;
  logic [8:0]  cfg_step;
  logic [23:0] cfg_chirp_freq;
  logic [17:0] cfg_chirp_rate;
  logic [4:0]  cfg_shift;
  logic [3:0]  cfg_window;
  logic [31:0] cfg_threshold;
  logic [15:0] cfg_kp;
  logic [15:0] cfg_ki;
  logic        running;
  logic [1:0]  buffer_full;
  logic [17:0] ratio;
  logic        result_valid;
  logic [31:0] result_sum;
  logic [8:0]  result_bin;
  logic [2:0]  result_hypothesis;
  logic [6:0]  result_decision;
  logic [2:0]  result_drift;
  logic [3:0]  result_flags;
  logic [2:0]  result_class;
  logic        dropped_event;
  logic        overrun_event;
  logic        lost_event;
  logic        comb_free;
  logic        prof_free;
  logic        comb_readback;
  logic        prof_readback;
  logic [8:0]  readback_addr;
  logic [31:0] comb_readback_data;
  logic [31:0] prof_readback_data;

  rx_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata),
    .load               (load),
    .freeze             (freeze),
    .ratio_pending      (ratio_pending),
    .ratio_value        (ratio_value),
    .cfg_step           (cfg_step),
    .cfg_chirp_freq     (cfg_chirp_freq),
    .cfg_chirp_rate     (cfg_chirp_rate),
    .cfg_shift          (cfg_shift),
    .cfg_window         (cfg_window),
    .cfg_threshold      (cfg_threshold),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .running            (running),
    .buffer_full        (buffer_full),
    .ratio              (ratio),
    .result_valid       (result_valid),
    .result_sum         (result_sum),
    .result_low         ({result_bin, result_hypothesis, result_decision, result_drift,
                          result_class, 3'd0, result_flags}),
    .dropped_event      (dropped_event),
    .overrun_event      (overrun_event),
    .lost_event         (lost_event),
    .comb_free          (comb_free),
    .prof_free          (prof_free),
    .comb_readback      (comb_readback),
    .prof_readback      (prof_readback),
    .readback_addr      (readback_addr),
    .comb_readback_data (comb_readback_data),
    .prof_readback_data (prof_readback_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [1:0]  seq_wr_en;
  logic [8:0]  seq_wr_addr0;
  logic [8:0]  seq_wr_addr1;
  logic        seq_start;
  logic        seq_rbuf;
  logic [15:0] seq_phase;
  logic        symbol_done;
  logic        loop_done;

  rx_seq u_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .ratio         (ratio),
    .freeze        (freeze),
    .ratio_pending (ratio_pending),
    .symbol_done   (symbol_done),
    .loop_done     (loop_done),
    .ctl_wr_en     (seq_wr_en),
    .ctl_wr_addr0  (seq_wr_addr0),
    .ctl_wr_addr1  (seq_wr_addr1),
    .ctl_start     (seq_start),
    .ctl_rbuf      (seq_rbuf),
    .ctl_phase     (seq_phase),
    .load          (load),
    .load_first    (load_first),
    .running       (running),
    .dropped_event (dropped_event),
    .overrun_event (overrun_event),
    .buffer_full   (buffer_full)
  );

  // ==========================================================================
  // Broadcast register near the partition row (loop cycle 10)
  // ==========================================================================
  logic        bcast_start_q;
  logic        bcast_rbuf_q;
  logic [15:0] bcast_phase_q;
  logic [17:0] bcast_ratio_q;
  logic [8:0]  bcast_step_q;
  logic [23:0] bcast_chirp_freq_q;
  logic [17:0] bcast_chirp_rate_q;
  logic [4:0]  bcast_shift_q;

  // Start strobe and ratio
  // The ratio stays free-running because it carries loop cycles 10 to 12 and
  // changes in the cycle after the loop filter loads it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bcast_start_q <= 1'b0;
      bcast_ratio_q <= 18'd65536;
    end else begin
      bcast_start_q <= seq_start;
      bcast_ratio_q <= ratio;
    end
  end

  // Start words
  // The sequencer loads ctl_rbuf and ctl_phase only at the edge that raises
  // ctl_start, so seq_start is high in every cycle in which they differ from
  // the broadcast copy.
  logic start_clk;

  rx_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (seq_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bcast_rbuf_q  <= 1'b0;
      bcast_phase_q <= '0;
    end else begin
      bcast_rbuf_q  <= seq_rbuf;
      bcast_phase_q <= seq_phase;
    end
  end

  // Configuration words
  // The shadows change only at an edge with load high, so the copy is
  // clocked one cycle later, on load_late_q.
  logic load_late_q;
  logic bcast_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_late_q <= 1'b0;
    end else begin
      load_late_q <= load;
    end
  end

  rx_clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (load_late_q),
    .test_enable (scan_en),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bcast_step_q       <= '0;
      bcast_chirp_freq_q <= '0;
      bcast_chirp_rate_q <= '0;
      bcast_shift_q      <= '0;
    end else begin
      bcast_step_q       <= cfg_step;
      bcast_chirp_freq_q <= cfg_chirp_freq;
      bcast_chirp_rate_q <= cfg_chirp_rate;
      bcast_shift_q      <= cfg_shift;
    end
  end

  // ==========================================================================
  // Partitions, west to east
  // ==========================================================================
  logic [3:0]   bin_valid;
  logic [127:0] bin_energy;
  logic [35:0]  bin_index;
  logic [3:0]   bin_last;
  logic [31:0]  chain;

  rx_partition u_part0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .smp_data       ({smp_data[31:0], smp_data[63:32]}),
    .ctl_wr_en      (seq_wr_en),
    .ctl_wr_addr0   (seq_wr_addr0),
    .ctl_wr_addr1   (seq_wr_addr1),
    .ctl_start      (bcast_start_q),
    .ctl_rbuf       (bcast_rbuf_q),
    .ctl_phase      (bcast_phase_q),
    .ctl_ratio      (bcast_ratio_q),
    .cfg_step       (bcast_step_q),
    .cfg_chirp_freq (bcast_chirp_freq_q),
    .cfg_chirp_rate (bcast_chirp_rate_q),
    .cfg_shift      (bcast_shift_q),
    .bin_valid      (bin_valid[0]),
    .bin_energy     (bin_energy[31:0]),
    .bin_index      (bin_index[8:0]),
    .bin_last       (bin_last[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (chain[7:0])
  );

  rx_partition u_part1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .smp_data       ({smp_data[95:64], smp_data[127:96]}),
    .ctl_wr_en      (seq_wr_en),
    .ctl_wr_addr0   (seq_wr_addr0),
    .ctl_wr_addr1   (seq_wr_addr1),
    .ctl_start      (bcast_start_q),
    .ctl_rbuf       (bcast_rbuf_q),
    .ctl_phase      (bcast_phase_q),
    .ctl_ratio      (bcast_ratio_q),
    .cfg_step       (bcast_step_q),
    .cfg_chirp_freq (bcast_chirp_freq_q),
    .cfg_chirp_rate (bcast_chirp_rate_q),
    .cfg_shift      (bcast_shift_q),
    .bin_valid      (bin_valid[1]),
    .bin_energy     (bin_energy[63:32]),
    .bin_index      (bin_index[17:9]),
    .bin_last       (bin_last[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (chain[7:0]),
    .scan_out       (chain[15:8])
  );

  rx_partition u_part2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .smp_data       ({smp_data[159:128], smp_data[191:160]}),
    .ctl_wr_en      (seq_wr_en),
    .ctl_wr_addr0   (seq_wr_addr0),
    .ctl_wr_addr1   (seq_wr_addr1),
    .ctl_start      (bcast_start_q),
    .ctl_rbuf       (bcast_rbuf_q),
    .ctl_phase      (bcast_phase_q),
    .ctl_ratio      (bcast_ratio_q),
    .cfg_step       (bcast_step_q),
    .cfg_chirp_freq (bcast_chirp_freq_q),
    .cfg_chirp_rate (bcast_chirp_rate_q),
    .cfg_shift      (bcast_shift_q),
    .bin_valid      (bin_valid[2]),
    .bin_energy     (bin_energy[95:64]),
    .bin_index      (bin_index[26:18]),
    .bin_last       (bin_last[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (chain[15:8]),
    .scan_out       (chain[23:16])
  );

  rx_partition u_part3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .smp_data       ({smp_data[223:192], smp_data[255:224]}),
    .ctl_wr_en      (seq_wr_en),
    .ctl_wr_addr0   (seq_wr_addr0),
    .ctl_wr_addr1   (seq_wr_addr1),
    .ctl_start      (bcast_start_q),
    .ctl_rbuf       (bcast_rbuf_q),
    .ctl_phase      (bcast_phase_q),
    .ctl_ratio      (bcast_ratio_q),
    .cfg_step       (bcast_step_q),
    .cfg_chirp_freq (bcast_chirp_freq_q),
    .cfg_chirp_rate (bcast_chirp_rate_q),
    .cfg_shift      (bcast_shift_q),
    .bin_valid      (bin_valid[3]),
    .bin_energy     (bin_energy[127:96]),
    .bin_index      (bin_index[35:27]),
    .bin_last       (bin_last[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (chain[23:16]),
    .scan_out       (chain[31:24])
  );

  // ==========================================================================
  // Combiner and combined-spectrum memory
  // ==========================================================================
  logic        total_valid;
  logic [31:0] total;
  logic [8:0]  total_index;
  logic        total_first;
  logic        total_b_pass;
  logic [2:0]  total_hypothesis;
  logic        total_symbol_last;
  logic        comb_rd_en;
  logic [8:0]  comb_rd_addr;
  logic [31:0] comb_rd_data;
  logic        comb_wr_en;
  logic [8:0]  comb_wr_addr;
  logic [31:0] comb_wr_data;
  logic        upstream_busy;

  rx_combiner u_combiner (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bin_valid         (bin_valid),
    .bin_energy        (bin_energy),
    .bin_index         (bin_index),
    .bin_last          (bin_last),
    .total_valid       (total_valid),
    .total             (total),
    .total_index       (total_index),
    .total_first       (total_first),
    .total_b_pass      (total_b_pass),
    .total_hypothesis  (total_hypothesis),
    .total_symbol_last (total_symbol_last),
    .symbol_done       (symbol_done),
    .upstream_busy     (upstream_busy),
    .comb_rd_en        (comb_rd_en),
    .comb_rd_addr      (comb_rd_addr),
    .comb_rd_data      (comb_rd_data),
    .comb_wr_en        (comb_wr_en),
    .comb_wr_addr      (comb_wr_addr),
    .comb_wr_data      (comb_wr_data),
    .readback          (comb_readback),
    .readback_addr     (readback_addr),
    .readback_data     (comb_readback_data),
    .comb_free         (comb_free)
  );

  rx_sram_512x32_2p u_comb (
    .clk     (clk),
    .rd_en   (comb_rd_en),
    .rd_addr (comb_rd_addr),
    .rd_data (comb_rd_data),
    .wr_en   (comb_wr_en),
    .wr_addr (comb_wr_addr),
    .wr_data (comb_wr_data)
  );

  // ==========================================================================
  // Profile and profile memory
  // ==========================================================================
  logic        pass_valid;
  logic [2:0]  pass_hypothesis;
  logic        pass_symbol_last;
  logic [2:0]  cand_valid;
  logic [95:0] cand_sum;
  logic [26:0] cand_bin;
  logic [40:0] pass_energy;
  logic        prof_men;
  logic        prof_wen;
  logic        prof_ren;
  logic [8:0]  prof_addr;
  logic [31:0] prof_din;
  logic [31:0] prof_dout;

  rx_profile u_profile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_window        (cfg_window),
    .total_valid       (total_valid),
    .total             (total),
    .total_index       (total_index),
    .total_first       (total_first),
    .total_b_pass      (total_b_pass),
    .total_hypothesis  (total_hypothesis),
    .total_symbol_last (total_symbol_last),
    .upstream_busy     (upstream_busy),
    .pass_valid        (pass_valid),
    .pass_hypothesis   (pass_hypothesis),
    .pass_symbol_last  (pass_symbol_last),
    .cand_valid        (cand_valid),
    .cand_sum          (cand_sum),
    .cand_bin          (cand_bin),
    .pass_energy       (pass_energy),
    .prof_men          (prof_men),
    .prof_wen          (prof_wen),
    .prof_ren          (prof_ren),
    .prof_addr         (prof_addr),
    .prof_din          (prof_din),
    .prof_dout         (prof_dout),
    .readback          (prof_readback),
    .readback_addr     (readback_addr),
    .readback_data     (prof_readback_data),
    .prof_free         (prof_free)
  );

  rx_sram_512x32 u_prof (
    .clk  (clk),
    .men  (prof_men),
    .wen  (prof_wen),
    .ren  (prof_ren),
    .addr (prof_addr),
    .din  (prof_din),
    .bm   ({32{1'b1}}),
    .dout (prof_dout)
  );

  // ==========================================================================
  // Doppler loop
  // ==========================================================================
  rx_doppler_loop u_loop (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_step          (cfg_step),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_threshold     (cfg_threshold),
    .load              (load),
    .load_first        (load_first),
    .ratio_apply       (ratio_pending),
    .ratio_value       (ratio_value),
    .pass_valid        (pass_valid),
    .pass_hypothesis   (pass_hypothesis),
    .pass_symbol_last  (pass_symbol_last),
    .cand_valid        (cand_valid),
    .cand_sum          (cand_sum),
    .cand_bin          (cand_bin),
    .pass_energy       (pass_energy),
    .ratio             (ratio),
    .loop_done         (loop_done),
    .result_valid      (result_valid),
    .result_sum        (result_sum),
    .result_bin        (result_bin),
    .result_hypothesis (result_hypothesis),
    .result_decision   (result_decision),
    .result_drift      (result_drift),
    .result_flags      (result_flags),
    .result_class      (result_class)
  );

  // ==========================================================================
  // Result stream
  // ==========================================================================
  rx_result u_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .push          (result_valid),
    .window_sum    (result_sum),
    .peak_bin      (result_bin),
    .hypothesis    (result_hypothesis),
    .decision      (result_decision),
    .drift         (result_drift),
    .loop_flags    (result_flags),
    .reliability   (result_class),
    .dropped_event (dropped_event),
    .overrun_event (overrun_event),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .lost_event    (lost_event)
  );

  // stitched by the flow
  assign scan_out = '0;

endmodule
