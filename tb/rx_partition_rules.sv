// ----------------------------------------------------------------------------
// rx_partition_rules.sv : contention rules of the receiver partition
// ----------------------------------------------------------------------------

// Each checker is bound into one RTL unit and names its rules by their
// section of the interface document. Netlists and the flattened mutant
// copies have no such units, so there the binds fall away.

// ============================================================================
// Starts, settings and reset (5.7.1, 5.7.2, 5.7.5)
// ============================================================================
module rx_pass_ctrl_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        take,
  input logic [1:0]  state_q,
  input logic [3:0]  pass_q,
  input logic [4:0]  bins_q,
  input logic        pass_start,
  input logic        bin_end,
  input logic [90:0] inputs,
  input logic [90:0] shadows
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PREPARE = 2'd1;
  localparam logic [1:0] DRAIN   = 2'd3;
  localparam logic [8:0] STEP_MAX = 9'd327;

  bit          seen_reset = 1'b0;
  bit          was_checking = 1'b0;
  bit          taken_before = 1'b0;
  bit          taken_since_reset = 1'b0;
  logic [1:0]  state_before = IDLE;
  logic [1:0]  state_earlier = IDLE;
  logic [90:0] inputs_before;
  logic [90:0] shadows_before;

  int unsigned ignored_count [4] = '{default: 0};
  int unsigned with_last_count   = 0;
  int unsigned after_last_count  = 0;
  int unsigned changed_count     = 0;
  int unsigned reset_count       = 0;
  int unsigned bin_end_count     = 0;

  // the step is clamped as the shadow loads it
  function automatic logic [90:0] loaded(input logic [90:0] value);
    logic [90:0] result;

    result = value;
    if (value[55:47] > STEP_MAX) begin
      result[55:47] = STEP_MAX;
    end
    return result;
  endfunction

  always @(posedge clk) begin
    bit checking;

    if (!rst_n) begin
      seen_reset        = 1'b1;
      taken_since_reset = 1'b0;
      if (state_before != IDLE) begin
        reset_count++;
      end
    end
    checking = seen_reset && rst_n;

    if (checking && was_checking) begin
      // 5.7.1 start while a symbol runs
      if (taken_before) begin
        rule_5_7_1 : assert (state_q == PREPARE && pass_q == 4'd0 && bins_q == 5'd0 &&
                             shadows == loaded(inputs_before))
          else $error("rule 5.7.1: a start taken while idle did not begin pass 0 with its settings");
      end
      if (start && state_q != IDLE) begin
        ignored_count[state_q]++;
      end
      // the port register delays a start by one cycle
      if (take && state_before == DRAIN) begin
        with_last_count++;
      end
      if (take && state_before == IDLE && state_earlier == DRAIN) begin
        after_last_count++;
      end

      // 5.7.2 settings that change during a symbol
      if (!taken_before) begin
        rule_5_7_2 : assert (shadows == shadows_before)
          else $error("rule 5.7.2: symbol settings changed without a start");
      end
      if (state_q != IDLE && inputs != inputs_before) begin
        changed_count++;
      end

      // 5.7.5 reset during a symbol
      if (pass_start) begin
        rule_5_7_5 : assert (taken_since_reset)
          else $error("rule 5.7.5: a pass started after reset without a new start");
      end
    end

    // Bin 511 of a pass reaches the sequencer only while its symbol runs.
    // The proof that bins_toggle_idle.patch changes no output assumes this.
    if (checking) begin
      idle_bin_end : assert (!(bin_end && state_q == IDLE))
        else $error("a bin 511 reached the pass sequencer while it was idle");
      if (bin_end) begin
        bin_end_count++;
      end
    end

    if (take) begin
      taken_since_reset = 1'b1;
    end
    taken_before   = take && checking;
    inputs_before  = inputs;
    shadows_before = shadows;
    state_earlier  = state_before;
    state_before   = rst_n ? state_q : IDLE;
    was_checking   = checking;
  end

  final begin
    $display("RULE 5.7.1 start ignored in prepare, run and drain: %0d, %0d and %0d",
             ignored_count[1], ignored_count[2], ignored_count[3]);
    $display("RULE 5.7.1 start taken with bin_last, in the cycle after: %0d and %0d",
             with_last_count, after_last_count);
    $display("RULE 5.7.2 setting changes during a symbol:    %0d", changed_count);
    $display("RULE 5.7.5 resets during a symbol:             %0d", reset_count);
    $display("RULE idle  bin 511 ends while a symbol runs:   %0d", bin_end_count);
  end

endmodule

// ============================================================================
// Sample buffer writes (5.7.3, 5.7.4)
// ============================================================================
module rx_sample_buffer_rules (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] beat,
  input logic [1:0]  wr_en,
  input logic [8:0]  wr_addr0,
  input logic [8:0]  wr_addr1,
  input logic        rd_en,
  input logic        rd_buf,
  input logic [8:0]  rd_addr,
  input logic [1:0]  macro_wen,
  input logic [1:0]  macro_ren,
  input logic [8:0]  macro_addr0,
  input logic [8:0]  macro_addr1,
  input logic [63:0] din_q
);

  bit          seen_reset = 1'b0;
  bit          was_checking = 1'b0;
  bit          running_1 = 1'b0;
  bit          running_2 = 1'b0;
  logic [63:0] beat_1;
  logic [63:0] beat_2;
  bit          write_before = 1'b0;
  logic [63:0] din_expected;
  bit          read_before [2] = '{default: 1'b0};
  logic [1:0]  wr_en_before;
  logic [8:0]  rd_addr_before;
  logic [8:0]  wr_addr_before [2];

  int unsigned lost_write_count [2] = '{default: 0};
  int unsigned other_write_count    = 0;
  int unsigned early_write_count    = 0;

  always @(posedge clk) begin
    bit         checking;
    logic [8:0] macro_addr [2];
    logic [8:0] wr_addr [2];

    macro_addr[0] = macro_addr0;
    macro_addr[1] = macro_addr1;
    wr_addr[0]    = wr_addr0;
    wr_addr[1]    = wr_addr1;
    if (!rst_n) begin
      seen_reset = 1'b1;
    end
    checking = seen_reset && rst_n;

    if (seen_reset && !rst_n) begin
      rule_5_7_4 : assert ((|macro_wen) !== 1'b1)
        else $error("rule 5.7.4: a sample buffer was written during reset");
    end

    if (checking && was_checking) begin
      // 5.7.3 write command to the buffer being read
      for (int b = 0; b < 2; b++) begin
        if (read_before[b]) begin
          rule_5_7_3 : assert (macro_ren[b] && !macro_wen[b] && macro_addr[b] == rd_addr_before &&
                               (!wr_en_before[!b] ||
                                (macro_wen[!b] && macro_addr[!b] == wr_addr_before[!b])))
            else $error("rule 5.7.3: a read of buffer %0d lost its cycle or the other buffer's write", b);
        end
      end

      // 5.7.4 write commands at the end of reset
      if (write_before) begin
        rule_5_7_4_data : assert (din_q == din_expected)
          else $error("rule 5.7.4: wrote %h, expected %h", din_q, din_expected);
      end
    end

    if (checking) begin
      for (int b = 0; b < 2; b++) begin
        if (rd_en && rd_buf == 1'(b) && wr_en[b]) begin
          lost_write_count[b]++;
        end
      end
      if (rd_en && wr_en[!rd_buf]) begin
        other_write_count++;
      end
      if (wr_en != 2'b00 && !(running_1 && running_2)) begin
        early_write_count++;
      end
    end

    // the beat of two cycles back, or zero if it met the reset
    write_before   = checking && wr_en != 2'b00;
    din_expected   = (running_1 && running_2) ? beat_2 : 64'd0;
    read_before[0] = rd_en && !rd_buf;
    read_before[1] = rd_en && rd_buf;
    wr_en_before   = wr_en;
    rd_addr_before = rd_addr;
    wr_addr_before = wr_addr;
    beat_2         = beat_1;
    beat_1         = beat;
    running_2      = running_1;
    running_1      = rst_n;
    was_checking   = checking;
  end

  final begin
    $display("RULE 5.7.3 write to the buffer being read, 0 and 1: %0d and %0d, to the other buffer %0d",
             lost_write_count[0], lost_write_count[1], other_write_count);
    $display("RULE 5.7.4 write commands in the first two cycles after reset: %0d", early_write_count);
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind rx_pass_ctrl rx_pass_ctrl_rules u_rules (
  .clk        (clk),
  .rst_n      (rst_n),
  .start      (start),
  .take       (take),
  .state_q    (state_q),
  .pass_q     (pass_q),
  .bins_q     (bins_q),
  .pass_start (pass_start),
  .bin_end    (bin_end),
  .inputs     ({rbuf_in, phase_in, ratio_in, step_in, chirp_freq_in, chirp_rate_in, shift_in}),
  .shadows    ({rbuf_q, phase_q, ratio_q, step_q, chirp_freq_q, chirp_rate_q, shift_q})
);

bind rx_sample_buffer rx_sample_buffer_rules u_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .beat        (beat),
  .wr_en       (wr_en),
  .wr_addr0    (wr_addr0),
  .wr_addr1    (wr_addr1),
  .rd_en       (rd_en),
  .rd_buf      (rd_buf),
  .rd_addr     (rd_addr),
  .macro_wen   ({wen1_q, wen0_q}),
  .macro_ren   ({ren1_q, ren0_q}),
  .macro_addr0 (addr0_q),
  .macro_addr1 (addr1_q),
  .din_q       (din_q)
);
