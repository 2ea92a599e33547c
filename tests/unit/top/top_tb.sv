// ----------------------------------------------------------------------------
// top_tb.sv : rx_top symbol path, loop latency and read-back vs the model
// ----------------------------------------------------------------------------
module top_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [255:0] smp_data = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;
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
    .res_ready  (res_ready),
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

  // ==========================================================================
  // Expected values
  // ==========================================================================
  int          symbols;
  int          config_window [$];
  int          config_step [$];
  int          config_kp [$];
  int          config_ki [$];
  longint      config_threshold [$];
  int          config_ratio [$];
  logic [63:0] expect_beat [$];
  int          expect_ratio [$];
  bit          expect_kept [$];
  int          held;
  int          reset_after;
  int          decision_symbol = -1;
  int          decision_writes;
  int          lost_expected;
  logic [31:0] expect_mem [$];
  int          errors;
  longint      cycle;

  initial begin
    string path;
    string op;
    int    file;
    int    code;
    logic [63:0] word;
    int    a, b, c, d, f;
    longint e;
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "no +expect");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    code = $fgets(op, file);
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", op);
      if (code != 1) break;
      if (op == "C") begin
        code = $fscanf(file, "%d %d %d %d %d %d\n", a, b, c, d, e, f);
        config_window.push_back(a);
        config_step.push_back(b);
        config_kp.push_back(c);
        config_ki.push_back(d);
        config_threshold.push_back(e);
        config_ratio.push_back(f);
      end else if (op == "E") begin
        code = $fscanf(file, "%h %d %d\n", word, a, b);
        if (b != 0) expect_beat.push_back(word);
        if (b == 0) lost_expected++;
        expect_ratio.push_back(a);
      end else if (op == "M") begin
        code = $fscanf(file, "%h\n", word);
        expect_mem.push_back(word[31:0]);
      end else if (op == "H") begin
        code = $fscanf(file, "%d\n", held);
      end else if (op == "T") begin
        code = $fscanf(file, "%d\n", reset_after);
      end else if (op == "W") begin
        code = $fscanf(file, "%d\n", decision_symbol);
      end else begin
        code = $fscanf(file, "%d\n", a);
      end
    end
    symbols = config_window.size();
  end

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Register access through the crossing's access port
  // ==========================================================================
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(negedge clk);
    dut.u_ring_cdc.drive_write = write;
    dut.u_ring_cdc.drive_addr  = addr;
    dut.u_ring_cdc.drive_wdata = data;
    dut.u_ring_cdc.drive_valid = 1'b1;
    do @(posedge clk); while (!dut.acc_done);
    rdata = dut.acc_rdata;
    @(negedge clk);
    dut.u_ring_cdc.drive_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic configure(int s);
    write_reg(8'h06, 32'(config_window[s]));
    write_reg(8'h02, 32'(config_step[s]));
    write_reg(8'h08, 32'(config_kp[s]));
    write_reg(8'h09, 32'(config_ki[s]));
    write_reg(8'h07, 32'(config_threshold[s]));
    if (config_ratio[s] >= 0 && s != decision_symbol) write_reg(8'h0A, 32'(config_ratio[s]));
  endtask

  // RATIO write taken by rx_regs in the cycle of the start decision
  task automatic write_at_decision(input logic [31:0] data);
    @(negedge clk);
    while (!(dut.u_seq.start_ready && (dut.u_regs.phase_q == 2'd0))) @(negedge clk);
    dut.u_ring_cdc.drive_write = 1'b1;
    dut.u_ring_cdc.drive_addr  = 8'h0A;
    dut.u_ring_cdc.drive_wdata = data;
    dut.u_ring_cdc.drive_valid = 1'b1;
    #1;
    if (dut.u_regs.take && dut.u_seq.start_ready) decision_writes++;
    do @(posedge clk); while (!dut.acc_done);
    @(negedge clk);
    dut.u_ring_cdc.drive_valid = 1'b0;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Beats, one every 96 cycles
  // ==========================================================================
  bit feeding = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (feeding) begin
        smp_valid = 1'b1;
        smp_data  = {8{$urandom()}};
        @(negedge clk);
        smp_valid = 1'b0;
        repeat (94) @(negedge clk);
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  int results;

  // held low until the given number of results has formed
  always @(negedge clk) begin
    res_ready = ($urandom_range(0, 9) < 7) && (held == 0 || 32'(dut.u_regs.symbols_q) >= held);
  end

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (results >= expect_beat.size()) begin
        errors++;
        $display("extra result %h", res_data);
      end else if (res_data != expect_beat[results]) begin
        errors++;
        $display("result %0d: %h, expected %h", results, res_data, expect_beat[results]);
      end
      results <= results + 1;
    end
  end

  // no unknown control value once reset has acted (four-state simulators)
  always @(posedge clk) begin
    if (rst_n && cycle > 30) begin
      if ($isunknown({res_valid, ring_so, scan_out, dut.seq_wr_en, dut.bcast_start_q,
                      dut.comb_rd_en, dut.comb_wr_en, dut.prof_men, dut.acc_done}) ||
          (res_valid && $isunknown(res_data))) begin
        errors++;
        if (errors < 10) $display("unknown control value at cycle %0d", cycle);
      end
    end
  end

  // ratio after each symbol, checked when its loop has finished
  int checked;

  always @(posedge clk) begin
    if (rst_n && dut.loop_done) begin
      if (32'(dut.u_loop.ratio) != expect_ratio[checked]) begin
        errors++;
        $display("ratio after symbol %0d: %0d, expected %0d", checked, dut.u_loop.ratio,
                 expect_ratio[checked]);
      end
      checked <= checked + 1;
    end
  end

  // ==========================================================================
  // Loop latency and start order
  // ==========================================================================
  longint      last_bin_cycle;
  logic [17:0] ratio_before;
  bit          timing;
  int          latency_max;
  int          latency_count;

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
      timing = 1'b0;
      latency_count++;
      if (int'(cycle - last_bin_cycle) > latency_max) latency_max = int'(cycle - last_bin_cycle);
    end
    if (rst_n && dut.u_part0.start_q && (dut.u_part0.u_farrow.ratio_q != dut.u_loop.ratio)) begin
      errors++;
      $display("symbol started before the ratio reached the resampler");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int starts;

  always @(posedge clk) begin
    if (rst_n && dut.bcast_start_q) starts <= starts + 1;
  end

  initial begin
    logic [31:0] value;
    int          s;
    int          limit;
    repeat (20) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    configure(0);
    feeding = 1'b1;

    // a core reset in the middle of a symbol, then an access in the first
    // cycle after the release
    if (reset_after > 0) begin
      wait (results == reset_after);
      wait (starts == reset_after + 1);
      repeat (3000) @(negedge clk);
      rst_n = 1'b0;
      repeat (20) @(negedge clk);
      rst_n = 1'b1;
      wait (dut.core_rst_n);
      configure(0);
      symbols = 0;
    end

    // next symbol's settings are written while the current one runs
    for (s = 1; s < symbols; s++) begin
      wait (starts == s);
      repeat (3000) @(negedge clk);
      if (s == 2) begin
        write_reg(8'h20, 32'd5);
        access(1'b0, 8'h21, 32'd0, value);
        write_reg(8'h20, 32'h205);
        access(1'b0, 8'h21, 32'd0, value);
      end
      configure(s);
      if (s == decision_symbol) write_at_decision(32'(config_ratio[s]));
    end

    limit = 0;
    while (results < expect_beat.size() && limit < 400000) begin
      @(negedge clk);
      limit++;
    end
    write_reg(8'h01, 32'd1);
    if (results < expect_beat.size()) begin
      errors++;
      $display("only %0d of %0d results", results, expect_beat.size());
    end
    wait (!dut.u_seq.running);
    repeat (20) @(negedge clk);

    for (int i = 0; i < 1024; i++) begin
      write_reg(8'h20, 32'(i));
      access(1'b0, 8'h21, 32'd0, value);
      if (value != expect_mem[i]) begin
        errors++;
        if (errors < 20) $display("%s word %0d: %h, expected %h", i < 512 ? "u_comb" : "u_prof",
                                  i % 512, value, expect_mem[i]);
      end
    end

    access(1'b0, 8'h17, 32'd0, value);
    if (value != 32'(lost_expected)) begin
      errors++;
      $display("lost counter %0d, expected %0d", value, lost_expected);
    end

    access(1'b0, 8'h14, 32'd0, value);
    if (value != 32'(config_window.size())) begin
      errors++;
      $display("symbol counter %0d, expected %0d", value, config_window.size());
    end

    if (decision_symbol >= 0 && decision_writes != 1) begin
      errors++;
      $display("RATIO write missed the start decision of symbol %0d", decision_symbol);
    end

    $display("FIGURE loop_cycles %0d", latency_max);
    if ($test$plusargs("need_latency") && latency_count == 0) begin
      errors++;
      $display("no loop update was timed");
    end
    if (latency_max > 14) begin
      errors++;
      $display("loop latency %0d cycles, limit 14", latency_max);
    end
    $display("top_tb: %0d results, %0d ratio checks, %0d latency samples, %0d errors",
             results, checked, latency_count, errors);
    if (errors != 0) $fatal(1, "top_tb FAILED");
    $display("top_tb PASSED");
    $finish;
  end

endmodule
