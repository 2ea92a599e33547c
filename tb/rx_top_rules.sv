// ----------------------------------------------------------------------------
// rx_top_rules.sv : contention rules of the receiver top
// ----------------------------------------------------------------------------

// Each checker is bound into one RTL unit and names its rules by their
// section of the interface document. A checker counts how often its case
// occurred and prints the counts at the end of the run. Netlists and the
// flattened mutant copies have no such units, so there the binds fall away.

// ============================================================================
// Register accesses (5.1, 5.2.3, 5.5.3)
// ============================================================================
module rx_regs_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         acc_valid,
  input logic         acc_write,
  input logic [7:0]   acc_addr,
  input logic [31:0]  acc_wdata,
  input logic         acc_done,
  input logic [31:0]  acc_rdata,
  input logic         take,
  input logic         write_now,
  input logic         config_write,
  input logic         load,
  input logic [123:0] config_value,
  input logic [123:0] shadow_value,
  input logic         freeze,
  input logic         ratio_pending,
  input logic [17:0]  ratio_value,
  input logic [9:0]   mem_addr_q,
  input logic [31:0]  last_low_q,
  input logic [31:0]  last_sum_q,
  input logic [15:0]  symbols_q,
  input logic [15:0]  dropped_q,
  input logic [15:0]  overruns_q,
  input logic [15:0]  lost_q,
  input logic         result_valid,
  input logic [31:0]  result_low,
  input logic [31:0]  result_sum,
  input logic         dropped_event,
  input logic         overrun_event,
  input logic         lost_event,
  input logic         running,
  input logic [1:0]   buffer_full,
  input logic [17:0]  ratio,
  input logic [1:0]   phase_q,
  input logic         mem_free
);

  localparam logic [7:0]  ADDR_RATIO    = 8'h0A;
  localparam logic [7:0]  ADDR_STATUS   = 8'h10;
  localparam logic [7:0]  ADDR_LOST     = 8'h17;
  localparam logic [7:0]  ADDR_MEM_DATA = 8'h21;
  localparam logic [1:0]  PHASE_IDLE    = 2'd0;
  localparam logic [1:0]  PHASE_MEM     = 2'd1;
  localparam logic [1:0]  PHASE_READ    = 2'd2;
  localparam logic [17:0] RATIO_MIN     = 18'd64226;
  localparam logic [17:0] RATIO_MAX     = 18'd66846;

  bit          seen_reset = 1'b0;
  bit          was_checking = 1'b0;

  // state of the previous cycle
  bit          load_before;
  bit          config_at_load;
  logic [123:0] config_before;
  bit          ratio_written;
  bit          ratio_written_at_load;
  logic [17:0] ratio_expected;
  bit          status_read;
  logic [31:0] status_expected;
  logic [7:0]  status_address;
  bit          valid_before;
  logic [123:0] held_config;
  bit          held_freeze;
  logic [17:0] held_ratio_value;
  logic [9:0]  held_mem_addr;
  logic [15:0] symbols_before;
  logic [15:0] dropped_before;
  logic [15:0] overruns_before;
  logic [15:0] lost_before;
  bit          result_before;
  bit          dropped_event_before;
  bit          overrun_event_before;
  bit          lost_event_before;
  logic [31:0] low_before;
  logic [31:0] sum_before;
  logic [31:0] result_low_before;
  logic [31:0] result_sum_before;
  bit          withdrawn;
  bit          mem_waited;

  int unsigned config_at_load_count   = 0;
  int unsigned ratio_at_load_count    = 0;
  int unsigned status_meet_count      = 0;
  int unsigned status_read_count      = 0;
  int unsigned read_only_write_count  = 0;
  int unsigned comb_wait_count        = 0;
  int unsigned prof_wait_count        = 0;
  int unsigned withdrawn_count        = 0;
  int unsigned idle_cycle_count       = 0;

  function automatic logic [17:0] clamp_ratio(input logic [17:0] value);
    if (value < RATIO_MIN) begin
      return RATIO_MIN;
    end else if (value > RATIO_MAX) begin
      return RATIO_MAX;
    end
    return value;
  endfunction

  function automatic logic [31:0] status_value(input logic [7:0] address);
    case (address)
      8'h10:   return {27'd0, buffer_full, freeze, ratio_pending, running};
      8'h11:   return {14'd0, ratio};
      8'h12:   return last_low_q;
      8'h13:   return last_sum_q;
      8'h14:   return {16'd0, symbols_q};
      8'h15:   return {16'd0, dropped_q};
      8'h16:   return {16'd0, overruns_q};
      default: return {16'd0, lost_q};
    endcase
  endfunction

  always @(posedge clk) begin
    bit checking;

    if (!rst_n) begin
      seen_reset = 1'b1;
    end
    checking = seen_reset && rst_n;

    if (checking && was_checking) begin
      // 5.1.1 configuration write in the cycle of load
      if (load_before) begin
        rule_5_1_1 : assert (shadow_value == config_before)
          else $error("rule 5.1.1: shadows took %h, expected the value before the write %h",
                      shadow_value, config_before);
      end

      // 5.1.2 RATIO write in the cycle of load
      if (ratio_written || load_before) begin
        rule_5_1_2 : assert (ratio_pending == ratio_written &&
                             (!ratio_written || ratio_value == ratio_expected))
          else $error("rule 5.1.2: pending %b value %0d after a load or a RATIO write, expected %b and %0d",
                      ratio_pending, ratio_value, ratio_written, ratio_expected);
      end

      // 5.1.5 status and counter reads against their update
      if (status_read) begin
        rule_5_1_5 : assert (acc_done && acc_rdata == status_expected)
          else $error("rule 5.1.5: read returned %h, expected %h from the cycle of the take",
                      acc_rdata, status_expected);
      end

      // 5.1.6 read-only registers change only with the core's own events
      rule_5_1_6 : assert (symbols_q  == symbols_before  + 16'(result_before) &&
                           dropped_q  == dropped_before  + 16'(dropped_event_before) &&
                           overruns_q == overruns_before + 16'(overrun_event_before) &&
                           lost_q     == lost_before     + 16'(lost_event_before) &&
                           last_low_q == (result_before ? result_low_before : low_before) &&
                           last_sum_q == (result_before ? result_sum_before : sum_before))
        else $error("rule 5.1.6: a status or counter register changed without its event");

      // 5.5.3 nothing changes in a cycle without a request
      if (!valid_before) begin
        rule_5_5_3 : assert (config_value == held_config && freeze == held_freeze &&
                                   ratio_value == held_ratio_value && mem_addr_q == held_mem_addr)
          else $error("rule 5.5.3: a register changed in a cycle without acc_valid");
      end

      // 5.2.3 a read withdrawn while it waits ends without an answer
      if (withdrawn) begin
        rule_5_2_3 : assert (!acc_done && phase_q == PHASE_IDLE)
          else $error("rule 5.2.3: a withdrawn memory read still answered");
      end
    end

    // case counts
    if (checking) begin
      if (config_write && load) begin
        config_at_load_count++;
      end
      if (write_now && acc_addr == ADDR_RATIO && load) begin
        ratio_at_load_count++;
      end
      if (take && !acc_write && acc_addr >= ADDR_STATUS && acc_addr <= ADDR_LOST) begin
        status_read_count++;
      end
      if (write_now && (acc_addr == 8'h00 || (acc_addr >= ADDR_STATUS && acc_addr <= ADDR_LOST) ||
                        acc_addr == ADDR_MEM_DATA)) begin
        read_only_write_count++;
      end
      if (phase_q == PHASE_MEM && acc_valid && !mem_free && !mem_waited) begin
        if (mem_addr_q[9]) begin
          prof_wait_count++;
        end else begin
          comb_wait_count++;
        end
      end
      if (!acc_valid) begin
        idle_cycle_count++;
      end
    end

    // the register moved at the edge that answered the read
    if (status_read && checking && was_checking &&
        status_value(status_address) != status_expected) begin
      status_meet_count++;
    end

    // this cycle, for the next
    load_before           = load;
    config_before         = config_value;
    ratio_written         = write_now && acc_addr == ADDR_RATIO;
    ratio_expected        = clamp_ratio(acc_wdata[17:0]);
    status_read           = take && !acc_write && acc_addr >= ADDR_STATUS && acc_addr <= ADDR_LOST;
    status_expected       = status_value(acc_addr);
    status_address        = acc_addr;
    valid_before          = acc_valid;
    held_config           = config_value;
    held_freeze           = freeze;
    held_ratio_value      = ratio_value;
    held_mem_addr         = mem_addr_q;
    symbols_before        = symbols_q;
    dropped_before        = dropped_q;
    overruns_before       = overruns_q;
    lost_before           = lost_q;
    result_before         = result_valid;
    dropped_event_before  = dropped_event;
    overrun_event_before  = overrun_event;
    lost_event_before     = lost_event;
    low_before            = last_low_q;
    sum_before            = last_sum_q;
    result_low_before     = result_low;
    result_sum_before     = result_sum;
    withdrawn             = (phase_q == PHASE_MEM || phase_q == PHASE_READ) && !acc_valid;
    if (withdrawn && checking) begin
      withdrawn_count++;
    end
    mem_waited            = (phase_q == PHASE_MEM) && acc_valid && !mem_free;
    if (phase_q != PHASE_MEM) begin
      mem_waited = 1'b0;
    end
    was_checking          = checking;
  end

  final begin
    $display("RULE 5.1.1 configuration write at load:        %0d", config_at_load_count);
    $display("RULE 5.1.2 RATIO write at load:                %0d", ratio_at_load_count);
    $display("RULE 5.1.5 status or counter read at update:   %0d of %0d reads", status_meet_count,
             status_read_count);
    $display("RULE 5.1.6 write to a read-only register:      %0d", read_only_write_count);
    $display("RULE 5.2.1 u_comb read that waited:            %0d", comb_wait_count);
    $display("RULE 5.2.2 u_prof read that waited:            %0d", prof_wait_count);
    $display("RULE 5.2.3 memory read withdrawn:              %0d", withdrawn_count);
    $display("RULE 5.5.3 cycles without a request:           %0d", idle_cycle_count);
  end

endmodule

// ============================================================================
// Ratio load and loop update (5.1.3, 5.1.4)
// ============================================================================
module rx_loop_rules (
  input logic               clk,
  input logic               rst_n,
  input logic               load,
  input logic               load_first,
  input logic               ratio_apply,
  input logic [17:0]        ratio_value,
  input logic               c8_q,
  input logic               update8_q,
  input logic [17:0]        ratio,
  input logic [17:0]        ratio_next,
  input logic signed [23:0] integrator_q,
  input logic signed [23:0] integrator_next
);

  bit                seen_reset = 1'b0;
  bit                was_checking = 1'b0;
  bit                apply_before = 1'b0;
  bit                update_before = 1'b0;
  bit                loaded_before = 1'b0;
  bit                both_before = 1'b0;
  logic [17:0]       ratio_expected;
  logic signed [23:0] integrator_expected;

  int unsigned decision_write_count = 0;
  int unsigned applied_count        = 0;
  int unsigned update_write_count   = 0;
  int unsigned pending_update_count = 0;

  always @(posedge clk) begin
    bit checking;
    bit update;
    bit apply;

    if (!rst_n) begin
      seen_reset = 1'b1;
    end
    checking = seen_reset && rst_n;
    update   = c8_q && update8_q;
    apply    = load && ratio_apply;

    if (checking && was_checking) begin
      // 5.1.3 RATIO write in the cycle of the start decision
      if (apply) begin
        applied_count++;
        if (!apply_before) begin
          decision_write_count++;
        end
        rule_5_1_3 : assert (load_first)
          else $error("rule 5.1.3: a symbol that applies a RATIO write is not a first symbol");
      end

      // 5.1.4 RATIO write against a loop update
      if (update_before || loaded_before) begin
        rule_5_1_4 : assert (!both_before && ratio == ratio_expected &&
                             integrator_q == integrator_expected)
          else $error("rule 5.1.4: ratio %0d integrator %0d, expected %0d and %0d (load and update met %b)",
                      ratio, integrator_q, ratio_expected, integrator_expected, both_before);
      end
      if (ratio_apply && !apply_before && update_before) begin
        update_write_count++;
      end
      if (ratio_apply && update) begin
        pending_update_count++;
      end
    end

    loaded_before = apply;
    update_before = update && !apply;
    both_before   = update && apply;
    if (apply) begin
      ratio_expected      = ratio_value;
      integrator_expected = $signed({2'b00, ratio_value, 4'd0});
    end else begin
      ratio_expected      = ratio_next;
      integrator_expected = integrator_next;
    end
    apply_before = ratio_apply;
    was_checking = checking;
  end

  final begin
    $display("RULE 5.1.3 RATIO write at the start decision:  %0d of %0d applied writes",
             decision_write_count, applied_count);
    $display("RULE 5.1.4 RATIO write at a loop update:       %0d, pending over an update %0d",
             update_write_count, pending_update_count);
  end

endmodule

// ============================================================================
// Combined-spectrum read-back (5.2.1)
// ============================================================================
module rx_combiner_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        readback,
  input logic [8:0]  readback_addr,
  input logic [31:0] readback_data,
  input logic [3:0]  pass_q,
  input logic        comb_wr_en,
  input logic [8:0]  comb_wr_addr,
  input logic [31:0] comb_wr_data
);

  // The memory has no reset, so its model keeps every write.
  logic [31:0] memory [512];
  bit          written [512] = '{default: 1'b0};

  bit          seen_reset = 1'b0;
  bit          expect_now = 1'b0;
  bit          expect_next = 1'b0;
  bit          known_now;
  bit          known_next;
  logic [31:0] word_now;
  logic [31:0] word_next;

  int unsigned readback_count = 0;
  int unsigned compared_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset  = 1'b1;
      expect_now  = 1'b0;
      expect_next = 1'b0;
    end

    if (seen_reset && rst_n) begin
      if (expect_now && known_now) begin
        compared_count++;
        rule_5_2_1_word : assert (readback_data == word_now)
          else $error("rule 5.2.1: u_comb read-back gave %h, the memory holds %h", readback_data,
                      word_now);
      end

      if (readback) begin
        readback_count++;
        rule_5_2_1 : assert (!pass_q[0] && !comb_wr_en)
          else $error("rule 5.2.1: a u_comb read-back met the pipeline (B pass %b, write %b)",
                      pass_q[0], comb_wr_en);
      end
    end

    expect_now  = expect_next;
    known_now   = known_next;
    word_now    = word_next;
    expect_next = readback && rst_n;
    known_next  = written[readback_addr];
    word_next   = memory[readback_addr];

    if (comb_wr_en) begin
      memory[comb_wr_addr]  = comb_wr_data;
      written[comb_wr_addr] = 1'b1;
    end
  end

  final begin
    $display("RULE 5.2.1 u_comb read-back:                   %0d, %0d compared", readback_count,
             compared_count);
  end

endmodule

// ============================================================================
// Profile read-back (5.2.2)
// ============================================================================
module rx_profile_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        readback,
  input logic [31:0] readback_data,
  input logic        stream_write,
  input logic        tail_run_q,
  input logic        prof_men,
  input logic        prof_wen,
  input logic        prof_ren,
  input logic [8:0]  prof_addr,
  input logic [31:0] prof_din
);

  logic [31:0] memory [512];
  bit          written [512] = '{default: 1'b0};

  bit          seen_reset = 1'b0;
  bit          expect_now = 1'b0;
  bit          expect_next = 1'b0;
  bit          known_now;
  bit          known_next;
  logic [31:0] word_now;
  logic [31:0] word_next;

  int unsigned readback_count = 0;
  int unsigned compared_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset  = 1'b1;
      expect_now  = 1'b0;
      expect_next = 1'b0;
    end

    if (seen_reset && rst_n) begin
      if (expect_now && known_now) begin
        compared_count++;
        rule_5_2_2_word : assert (readback_data == word_now)
          else $error("rule 5.2.2: u_prof read-back gave %h, the memory holds %h", readback_data,
                      word_now);
      end

      if (readback) begin
        readback_count++;
        rule_5_2_2 : assert (!stream_write && !tail_run_q)
          else $error("rule 5.2.2: a u_prof read-back met a window write");
      end
    end

    // the read command at the macro gives its word two cycles later
    expect_now  = expect_next;
    known_now   = known_next;
    word_now    = word_next;
    expect_next = prof_men && prof_ren && !prof_wen && rst_n;
    known_next  = written[prof_addr];
    word_next   = memory[prof_addr];

    if (prof_men && prof_wen) begin
      memory[prof_addr]  = prof_din;
      written[prof_addr] = 1'b1;
    end
  end

  final begin
    $display("RULE 5.2.2 u_prof read-back:                   %0d, %0d compared", readback_count,
             compared_count);
  end

endmodule

// ============================================================================
// Buffers and symbol starts (5.3, 5.6.1)
// ============================================================================
module rx_seq_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       smp_valid,
  input logic       beat_q,
  input logic       frame_start,
  input logic       alloc_ok,
  input logic       alloc_buffer,
  input logic [1:0] state0,
  input logic [1:0] state1,
  input logic       old_done,
  input logic       new_done,
  input logic       old_write_buffer,
  input logic       new_write_buffer,
  input logic [1:0] mode_q,
  input logic       start_ready,
  input logic       start_buffer,
  input logic       load,
  input logic       freeze,
  input logic       leave_loop,
  input logic       read_buffer_q,
  input logic [1:0] ctl_wr_en,
  input logic       dropped_event
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] BUSY = 2'd3;
  localparam logic [1:0] IDLE = 2'd0;

  bit          seen_reset = 1'b0;
  bit          was_checking = 1'b0;
  bit          reset_before = 1'b1;
  bit          beat_expected = 1'b0;
  bit          drop_expected = 1'b0;
  bit          drop_check = 1'b0;
  bit          choice_right = 1'b1;
  bit          completed_before = 1'b0;
  bit          completed_buffer;
  bit          decided_before = 1'b0;
  logic [1:0]  state_before [2];
  bit          older_model = 1'b0;

  int unsigned free_meet_count      = 0;
  int unsigned completion_count     = 0;
  int unsigned freeze_meet_count    = 0;
  int unsigned both_full_count [2]  = '{default: 0};
  int unsigned write_during_read    = 0;
  int unsigned first_beat_count     = 0;
  int unsigned reset_beat_count     = 0;

  always @(posedge clk) begin
    bit         checking;
    logic [1:0] state [2];
    bit         completed;

    state[0] = state0;
    state[1] = state1;
    if (!rst_n) begin
      seen_reset = 1'b1;
      if (smp_valid) begin
        reset_beat_count++;
      end
    end
    checking  = seen_reset && rst_n;
    completed = old_done || new_done;

    if (checking && was_checking) begin
      // 5.6.1 beat in the first cycle after the core reset
      if (beat_expected) begin
        rule_5_6_1 : assert (beat_q)
          else $error("rule 5.6.1: a beat in the first cycle after reset was not taken");
      end

      // 5.3.1 first beat of a frame in the cycle a buffer is freed
      if (drop_check) begin
        rule_5_3_1 : assert (choice_right && dropped_event == drop_expected)
          else $error("rule 5.3.1: a frame met the freeing of its buffer: allocation right %b, dropped %b",
                      choice_right, dropped_event);
      end
      if (frame_start && leave_loop) begin
        free_meet_count++;
      end

      // 5.3.2 frame completion at the start decision
      if (completed_before) begin
        rule_5_3_2 : assert (state[completed_buffer] == FULL)
          else $error("rule 5.3.2: a frame started in the cycle in which it completed");
      end

      // 5.3.3 freeze against the start decision
      rule_5_3_3 : assert (load == decided_before)
        else $error("rule 5.3.3: load %b after a start decision %b", load, decided_before);
      if (decided_before && freeze) begin
        freeze_meet_count++;
      end

      // 5.3.4 both buffers full, the older frame starts first
      if (start_ready && mode_q == IDLE && state[0] == FULL && state[1] == FULL) begin
        both_full_count[older_model]++;
        rule_5_3_4 : assert (start_buffer == older_model)
          else $error("rule 5.3.4: buffer %0d started, buffer %0d holds the older frame",
                      start_buffer, older_model);
      end

      // 5.3.5 no write command to the buffer a symbol reads
      for (int b = 0; b < 2; b++) begin
        rule_5_3_5 : assert (!(ctl_wr_en[b] && state[b] == BUSY))
          else $error("rule 5.3.5: write command to buffer %0d while a symbol reads it", b);
        if (ctl_wr_en[b] && state[!b] == BUSY) begin
          write_during_read++;
        end
      end
    end

    // the order in which the buffers became full
    if (checking && was_checking) begin
      for (int b = 0; b < 2; b++) begin
        if (state[b] == FULL && state_before[b] != FULL) begin
          older_model = (state[!b] == FULL && state_before[!b] == FULL) ? !b : b;
        end
      end
    end

    beat_expected = rst_n && reset_before && smp_valid;
    if (beat_expected && seen_reset) begin
      first_beat_count++;
    end
    drop_check       = frame_start && leave_loop;
    drop_expected    = state[!read_buffer_q] != FREE;
    choice_right     = alloc_ok == (state[!read_buffer_q] == FREE) &&
                       (!alloc_ok || alloc_buffer == !read_buffer_q);
    completed_before = completed && mode_q == IDLE && !freeze &&
                       state[0] != FULL && state[1] != FULL;
    completed_buffer = old_done ? old_write_buffer : new_write_buffer;
    if (completed_before && checking) begin
      completion_count++;
    end
    decided_before  = start_ready && mode_q == IDLE;
    state_before[0] = state[0];
    state_before[1] = state[1];
    reset_before    = !rst_n;
    was_checking    = checking;
  end

  final begin
    $display("RULE 5.3.1 frame start as a buffer is freed:   %0d", free_meet_count);
    $display("RULE 5.3.2 frame completion while idle:        %0d", completion_count);
    $display("RULE 5.3.3 freeze write at a start decision:   %0d", freeze_meet_count);
    $display("RULE 5.3.4 both buffers full, older 0 and 1:   %0d and %0d", both_full_count[0],
             both_full_count[1]);
    $display("RULE 5.3.5 writes while the other buffer reads: %0d", write_during_read);
    $display("RULE 5.6.1 beats in reset, in the first cycle: %0d and %0d", reset_beat_count,
             first_beat_count);
  end

endmodule

// ============================================================================
// Result queue (5.4)
// ============================================================================
module rx_result_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        push,
  input logic        pop,
  input logic        full,
  input logic [2:0]  count_q,
  input logic [63:0] beat,
  input logic [63:0] head,
  input logic [63:0] tail,
  input logic        lost_event,
  input logic        dropped_event,
  input logic        overrun_event,
  input logic        dropped_q,
  input logic        overrun_q,
  input logic        lost_q
);

  bit          seen_reset = 1'b0;
  bit          was_checking = 1'b0;
  bit          lost_before = 1'b0;
  bit          kept_before = 1'b0;
  bit          event_before = 1'b0;
  bit          flags_check = 1'b0;
  logic [63:0] head_before;
  logic [63:0] beat_before;
  logic [2:0]  flags_expected;

  int unsigned lost_count  = 0;
  int unsigned kept_count  = 0;
  int unsigned flags_count = 0;

  always @(posedge clk) begin
    bit checking;
    bit accepted;

    if (!rst_n) begin
      seen_reset = 1'b1;
    end
    checking = seen_reset && rst_n;
    accepted = push && !full;

    if (checking && was_checking) begin
      // 5.4.1 result to a full queue
      if (lost_before) begin
        rule_5_4_1 : assert (event_before && count_q == 3'd4 && head == head_before)
          else $error("rule 5.4.1: a result to a full queue changed the queue or was not counted");
      end
      if (push && count_q == 3'd4 && !pop) begin
        lost_count++;
      end

      // 5.4.2 result to a full queue while the head leaves
      if (kept_before) begin
        rule_5_4_2 : assert (!event_before && count_q == 3'd4 && tail == beat_before)
          else $error("rule 5.4.2: a result offered as the head left was not kept");
      end
      if (push && count_q == 3'd4 && pop) begin
        kept_count++;
      end

      // 5.4.3 events in the cycle of a push go to the next beat
      if (flags_check) begin
        rule_5_4_3 : assert ({lost_q, overrun_q, dropped_q} == flags_expected)
          else $error("rule 5.4.3: flags %b after an event at a push, expected %b",
                      {lost_q, overrun_q, dropped_q}, flags_expected);
      end
      if (accepted && (dropped_event || overrun_event)) begin
        flags_count++;
      end
    end

    event_before   = lost_event;
    lost_before    = push && count_q == 3'd4 && !pop;
    kept_before    = push && count_q == 3'd4 && pop;
    head_before    = head;
    beat_before    = beat;
    flags_check    = accepted;
    flags_expected = {push && full, overrun_event, dropped_event};
    was_checking   = checking;
  end

  final begin
    $display("RULE 5.4.1 result to a full queue:             %0d", lost_count);
    $display("RULE 5.4.2 result to a full queue at a pop:    %0d", kept_count);
    $display("RULE 5.4.3 frame event at a push:              %0d", flags_count);
  end

endmodule

// ============================================================================
// Last result registers (5.1.7)
// ============================================================================
// LAST_LOW lives in rx_regs and the beat in rx_result, so this checker is
// bound into rx_top and runs on the RTL alone.
module rx_last_result_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        push,
  input logic        full,
  input logic [63:0] beat,
  input logic [31:0] last_low_q,
  input logic [31:0] last_sum_q
);

  bit          seen_reset = 1'b0;
  bit          was_checking = 1'b0;
  bit          offered_before = 1'b0;
  logic [63:0] beat_before;

  int unsigned offered_count = 0;
  int unsigned lost_count    = 0;
  int unsigned class_count [8] = '{default: 0};

  always @(posedge clk) begin
    bit checking;

    if (!rst_n) begin
      seen_reset = 1'b1;
    end
    checking = seen_reset && rst_n;

    if (checking && was_checking) begin
      // 5.1.7 LAST_LOW and LAST_SUM take every beat offered, lost or not,
      // with bits 6:4 of LAST_LOW at zero
      if (offered_before) begin
        rule_5_1_6_beat : assert (last_low_q == {beat_before[31:7], 3'd0, beat_before[3:0]} &&
                                  last_sum_q == beat_before[63:32])
          else $error("rule 5.1.7: LAST_LOW %h and LAST_SUM %h after the beat %h was offered",
                      last_low_q, last_sum_q, beat_before);
      end
      rule_5_1_6_zero : assert (last_low_q[6:4] == 3'd0)
        else $error("rule 5.1.7: LAST_LOW %h has bits 6:4 set", last_low_q);

      if (push) begin
        offered_count++;
        class_count[beat[9:7]]++;
        if (full) begin
          lost_count++;
        end
      end
    end

    offered_before = push;
    beat_before    = beat;
    was_checking   = checking;
  end

  final begin
    $display("RULE 5.1.7 beats offered to LAST_LOW:          %0d, %0d of them lost", offered_count,
             lost_count);
    $display("RULE 5.1.7 classes 0 to 7 offered:             %0d %0d %0d %0d %0d %0d %0d %0d",
             class_count[0], class_count[1], class_count[2], class_count[3], class_count[4],
             class_count[5], class_count[6], class_count[7]);
  end

endmodule

// ============================================================================
// Ring side of the handshake (5.5.1, 5.5.2, 5.6.2)
// ============================================================================
module rx_ring_rules (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_en,
  input logic        update,
  input logic        accept,
  input logic        pending,
  input logic [2:0]  state_q,
  input logic [42:0] shift_q,
  input logic        ring_req,
  input logic        core_ack,
  input logic        ack_sync,
  input logic        core_reset_sync,
  input logic [40:0] held_word,
  input logic        aborted_q
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] REPORT = 3'd4;

  bit          seen_reset = 1'b0;
  bit          was_checking = 1'b0;
  bit          refused_before = 1'b0;
  bit          holding_before = 1'b0;
  bit          reset_during_access = 1'b0;
  logic [40:0] held_before;
  logic [2:0]  state_before;

  int unsigned refused_pending = 0;
  int unsigned refused_report  = 0;
  int unsigned refused_ack     = 0;
  int unsigned refused_reset   = 0;
  int unsigned ignored_count   = 0;
  int unsigned accepted_count  = 0;
  int unsigned aborted_count   = 0;

  always @(posedge ring_clk) begin
    bit checking;

    if (!ring_rst_n) begin
      seen_reset          = 1'b1;
      reset_during_access = 1'b0;
    end
    checking = seen_reset && ring_rst_n;

    if (checking && was_checking) begin
      // 5.5.1 update against a pending access or a waiting report
      if (refused_before) begin
        rule_5_5_1 : assert (shift_q[1:0] == 2'b10 && held_word == held_before &&
                             (state_before != IDLE || state_q == IDLE))
          else $error("rule 5.5.1: a refused update started something or was not marked");
      end

      // 5.5.2 held word stable while the handshake holds it
      if (holding_before) begin
        rule_5_5_2 : assert (held_word == held_before)
          else $error("rule 5.5.2: the held word changed while ring_req or core_ack was high");
      end

      // 5.6.2 an access overlapped by a core reset is reported aborted
      if (state_q == REPORT && state_before != REPORT) begin
        if (aborted_q) begin
          aborted_count++;
        end
        rule_5_6_2 : assert (aborted_q == reset_during_access)
          else $error("rule 5.6.2: report aborted %b, core reset seen during the access %b",
                      aborted_q, reset_during_access);
      end
    end

    if (checking) begin
      if (update && ring_en) begin
        ignored_count++;
      end
      if (accept) begin
        accepted_count++;
      end
      if (update && !ring_en && !accept) begin
        if (core_reset_sync) begin
          refused_reset++;
        end else if (pending) begin
          refused_pending++;
        end else if (state_q == REPORT) begin
          refused_report++;
        end else begin
          refused_ack++;
        end
      end
    end

    if (accept) begin
      reset_during_access = 1'b0;
    end else if (pending && core_reset_sync) begin
      reset_during_access = 1'b1;
    end
    refused_before = update && !ring_en && !accept;
    holding_before = ring_req || core_ack;
    held_before    = held_word;
    state_before   = state_q;
    was_checking   = checking;
  end

  final begin
    $display("RULE 5.5.1 updates accepted, ignored in a shift: %0d and %0d", accepted_count,
             ignored_count);
    $display("RULE 5.5.1 refused while pending, at a report, over an acknowledge: %0d, %0d and %0d",
             refused_pending, refused_report, refused_ack);
    $display("RULE 5.6.2 refused in core reset, reported aborted: %0d and %0d", refused_reset,
             aborted_count);
  end

endmodule

// ============================================================================
// Core side of the handshake (5.5.2, 5.5.3)
// ============================================================================
module rx_ring_cdc_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        req_sync,
  input logic        acc_valid,
  input logic        acc_done,
  input logic        core_ack,
  input logic [31:0] core_rdata
);

  bit          seen_reset = 1'b0;
  bit          was_checking = 1'b0;
  bit          ack_before = 1'b0;
  bit          withdrawn_before = 1'b0;
  logic [31:0] rdata_before;

  int unsigned ack_cycles      = 0;
  int unsigned withdrawn_count = 0;
  int unsigned withdrawn_done  = 0;

  always @(posedge clk) begin
    bit checking;

    if (!rst_n) begin
      seen_reset = 1'b1;
    end
    checking = seen_reset && rst_n;

    if (checking && was_checking) begin
      if (ack_before && core_ack) begin
        ack_cycles++;
        rule_5_5_2 : assert (core_rdata == rdata_before)
          else $error("rule 5.5.2: core_rdata changed while core_ack was high");
      end

      // 5.5.3 request withdrawn in the cycle of completion
      if (withdrawn_before) begin
        rule_5_5_3 : assert (!acc_valid && !core_ack)
          else $error("rule 5.5.3: the core kept an access whose request fell");
      end
      if (!req_sync && acc_valid) begin
        withdrawn_count++;
        if (acc_done) begin
          withdrawn_done++;
        end
      end
    end

    ack_before       = core_ack;
    rdata_before     = core_rdata;
    withdrawn_before = !req_sync;
    was_checking     = checking;
  end

  final begin
    $display("RULE 5.5.2 cycles with core_ack held:          %0d", ack_cycles);
    $display("RULE 5.5.3 access withdrawn, at its completion: %0d and %0d", withdrawn_count,
             withdrawn_done);
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind rx_regs rx_regs_rules u_rules (
  .clk            (clk),
  .rst_n          (rst_n),
  .acc_valid      (acc_valid),
  .acc_write      (acc_write),
  .acc_addr       (acc_addr),
  .acc_wdata      (acc_wdata),
  .acc_done       (acc_done),
  .acc_rdata      (acc_rdata),
  .take           (take),
  .write_now      (write_now),
  .config_write   (config_write),
  .load           (load),
  .config_value   ({step_q, chirp_freq_q, chirp_rate_q, shift_q, window_q, threshold_q, kp_q, ki_q}),
  .shadow_value   ({cfg_step, cfg_chirp_freq, cfg_chirp_rate, cfg_shift, cfg_window, cfg_threshold,
                    cfg_kp, cfg_ki}),
  .freeze         (freeze),
  .ratio_pending  (ratio_pending),
  .ratio_value    (ratio_value),
  .mem_addr_q     (mem_addr_q),
  .last_low_q     (last_low_q),
  .last_sum_q     (last_sum_q),
  .symbols_q      (symbols_q),
  .dropped_q      (dropped_q),
  .overruns_q     (overruns_q),
  .lost_q         (lost_q),
  .result_valid   (result_valid),
  .result_low     (result_low),
  .result_sum     (result_sum),
  .dropped_event  (dropped_event),
  .overrun_event  (overrun_event),
  .lost_event     (lost_event),
  .running        (running),
  .buffer_full    (buffer_full),
  .ratio          (ratio),
  .phase_q        (phase_q),
  .mem_free       (mem_free)
);

bind rx_doppler_loop rx_loop_rules u_rules (
  .clk             (clk),
  .rst_n           (rst_n),
  .load            (load),
  .load_first      (load_first),
  .ratio_apply     (ratio_apply),
  .ratio_value     (ratio_value),
  .c8_q            (c8_q),
  .update8_q       (update8_q),
  .ratio           (ratio),
  .ratio_next      (ratio_next),
  .integrator_q    (integrator_q),
  .integrator_next (integrator_next)
);

bind rx_combiner rx_combiner_rules u_rules (
  .clk           (clk),
  .rst_n         (rst_n),
  .readback      (readback),
  .readback_addr (readback_addr),
  .readback_data (readback_data),
  .pass_q        (pass_q),
  .comb_wr_en    (comb_wr_en),
  .comb_wr_addr  (comb_wr_addr),
  .comb_wr_data  (comb_wr_data)
);

bind rx_profile rx_profile_rules u_rules (
  .clk           (clk),
  .rst_n         (rst_n),
  .readback      (readback),
  .readback_data (readback_data),
  .stream_write  (stream_write),
  .tail_run_q    (tail_run_q),
  .prof_men      (prof_men),
  .prof_wen      (prof_wen),
  .prof_ren      (prof_ren),
  .prof_addr     (prof_addr),
  .prof_din      (prof_din)
);

bind rx_seq rx_seq_rules u_rules (
  .clk              (clk),
  .rst_n            (rst_n),
  .smp_valid        (smp_valid),
  .beat_q           (beat_q),
  .frame_start      (frame_start),
  .alloc_ok         (alloc_ok),
  .alloc_buffer     (alloc_buffer),
  .state0           (state_q[0]),
  .state1           (state_q[1]),
  .old_done         (old_done),
  .new_done         (new_done),
  .old_write_buffer (old_write_buffer),
  .new_write_buffer (new_write_buffer),
  .mode_q           (mode_q),
  .start_ready      (start_ready),
  .start_buffer     (start_buffer),
  .load             (load),
  .freeze           (freeze),
  .leave_loop       (leave_loop),
  .read_buffer_q    (read_buffer_q),
  .ctl_wr_en        (ctl_wr_en),
  .dropped_event    (dropped_event)
);

bind rx_result rx_result_rules u_rules (
  .clk           (clk),
  .rst_n         (rst_n),
  .push          (push),
  .pop           (pop),
  .full          (full),
  .count_q       (count_q),
  .beat          (beat),
  .head          (entry[0]),
  .tail          (entry[3]),
  .lost_event    (lost_event),
  .dropped_event (dropped_event),
  .overrun_event (overrun_event),
  .dropped_q     (dropped_q),
  .overrun_q     (overrun_q),
  .lost_q        (lost_q)
);

bind rx_top rx_last_result_rules u_last_result_rules (
  .clk        (clk),
  .rst_n      (core_rst_n),
  .push       (u_result.push),
  .full       (u_result.full),
  .beat       (u_result.beat),
  .last_low_q (u_regs.last_low_q),
  .last_sum_q (u_regs.last_sum_q)
);

bind rx_ring rx_ring_rules u_rules (
  .ring_clk        (ring_clk),
  .ring_rst_n      (ring_rst_n),
  .ring_en         (ring_en),
  .update          (update),
  .accept          (accept),
  .pending         (pending),
  .state_q         (state_q),
  .shift_q         (shift_q),
  .ring_req        (ring_req),
  .core_ack        (core_ack),
  .ack_sync        (ack_sync),
  .core_reset_sync (core_reset_sync),
  .held_word       ({ring_write, ring_addr, ring_wdata}),
  .aborted_q       (aborted_q)
);

bind rx_ring_cdc rx_ring_cdc_rules u_rules (
  .clk        (clk),
  .rst_n      (rst_n),
  .req_sync   (req_sync),
  .acc_valid  (acc_valid),
  .acc_done   (acc_done),
  .core_ack   (core_ack),
  .core_rdata (core_rdata)
);
