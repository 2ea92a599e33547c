// ----------------------------------------------------------------------------
// rx_seq.sv : symbol sequencer, framing and sample-buffer ownership
// ----------------------------------------------------------------------------
module rx_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [17:0] ratio,
  input  logic        freeze,
  input  logic        ratio_pending,
  input  logic        symbol_done,
  input  logic        loop_done,

  output logic [1:0]  ctl_wr_en,
  output logic [8:0]  ctl_wr_addr0,
  output logic [8:0]  ctl_wr_addr1,
  output logic        ctl_start,
  output logic        ctl_rbuf,
  output logic [15:0] ctl_phase,

  output logic        load,
  output logic        load_first,
  output logic        running,
  output logic        dropped_event,
  output logic        overrun_event,
  output logic [1:0]  buffer_full
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] BUSY = 2'd3;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WAIT  = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;
  localparam logic [1:0] LOOP  = 2'd3;

  localparam int START_DELAY = 4;

  // ==========================================================================
  // Beat input register and rate check
  // ==========================================================================
  logic       beat_q;
  logic       beat_late_q;
  logic [6:0] gap_q;
  logic       had_beat_q;
  logic       beat_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q      <= 1'b0;
      beat_late_q <= 1'b0;
    end else begin
      beat_q      <= smp_valid;
      beat_late_q <= beat_q;
    end
  end

  rx_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q      <= '0;
      had_beat_q <= 1'b0;
    end else if (beat_q) begin
      gap_q      <= 7'd1;
      had_beat_q <= 1'b1;
    end else if (gap_q != 7'd127) begin
      gap_q <= gap_q + 7'd1;
    end
  end

  // ==========================================================================
  // Frame boundary
  // ==========================================================================
  logic        started_q;
  logic [9:0]  position_q;
  logic [15:0] fraction_q;
  logic [26:0] next_sum_q;

  // Registered one cycle behind the ratio, so a ratio change reaches the
  // comparison two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sum_q <= 27'd512 << 16;
    end else begin
      next_sum_q <= {11'd0, fraction_q} + {ratio, 9'd0};
    end
  end

  logic [10:0] next_offset;
  logic        frame_start;
  logic [15:0] next_fraction;

  assign next_offset   = next_sum_q[26:16];
  assign next_fraction = started_q ? next_sum_q[15:0] : 16'd0;
  assign frame_start   = beat_q && (!started_q || ({1'b0, position_q} >= next_offset));

  // ==========================================================================
  // Frames in flight
  // ==========================================================================
  logic [1:0] state_q [2];
  logic [15:0] phase_q [2];
  logic       older_q;

  logic       new_live_q;
  logic       new_buffer_q;
  logic       new_drop_q;
  logic       old_live_q;
  logic       old_buffer_q;
  logic       old_drop_q;
  logic [8:0] old_address_q;

  logic       alloc_ok;
  logic       alloc_buffer;

  assign alloc_ok     = (state_q[0] == FREE) || (state_q[1] == FREE);
  assign alloc_buffer = (state_q[0] == FREE) ? 1'b0 : 1'b1;

  // writers of this beat
  logic       old_write;
  logic       old_write_buffer;
  logic       old_write_drop;
  logic [8:0] old_write_address;
  logic       new_write;
  logic       new_write_buffer;
  logic       new_write_drop;
  logic [8:0] new_write_address;

  always_comb begin
    old_write         = 1'b0;
    old_write_buffer  = old_buffer_q;
    old_write_drop    = old_drop_q;
    old_write_address = old_address_q;
    new_write         = 1'b0;
    new_write_buffer  = new_buffer_q;
    new_write_drop    = new_drop_q;
    new_write_address = position_q[8:0];

    if (beat_q) begin
      if (frame_start) begin
        old_write         = new_live_q && !position_q[9];
        old_write_buffer  = new_buffer_q;
        old_write_drop    = new_drop_q;
        old_write_address = position_q[8:0];
        new_write         = 1'b1;
        new_write_buffer  = alloc_buffer;
        new_write_drop    = !alloc_ok;
        new_write_address = 9'd0;
      end else begin
        old_write = old_live_q;
        new_write = new_live_q && !position_q[9];
      end
    end
  end

  logic old_done;
  logic new_done;

  assign old_done = old_write && (old_write_address == 9'd511) && !old_write_drop;
  assign new_done = new_write && (new_write_address == 9'd511) && !new_write_drop;

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q     <= 1'b0;
      position_q    <= '0;
      fraction_q    <= '0;
      new_live_q    <= 1'b0;
      new_buffer_q  <= 1'b0;
      new_drop_q    <= 1'b0;
      old_live_q    <= 1'b0;
      old_buffer_q  <= 1'b0;
      old_drop_q    <= 1'b0;
      old_address_q <= '0;
    end else begin
      if (frame_start) begin
        started_q    <= 1'b1;
        fraction_q   <= next_fraction;
        position_q   <= 10'd1;
        new_live_q   <= 1'b1;
        new_buffer_q <= alloc_buffer;
        new_drop_q   <= !alloc_ok;
      end else if (position_q != 10'd1023) begin
        position_q <= position_q + 10'd1;
      end

      old_live_q    <= old_write && (old_write_address != 9'd511);
      old_buffer_q  <= old_write_buffer;
      old_drop_q    <= old_write_drop;
      old_address_q <= old_write_address + 9'd1;
    end
  end

  // ==========================================================================
  // Write command register
  // ==========================================================================
  logic address_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_wr_en <= '0;
    end else begin
      ctl_wr_en[0] <= (old_write && !old_write_drop && !old_write_buffer) ||
                      (new_write && !new_write_drop && !new_write_buffer);
      ctl_wr_en[1] <= (old_write && !old_write_drop && old_write_buffer) ||
                      (new_write && !new_write_drop && new_write_buffer);
    end
  end

  // Without a beat both addresses follow old_address_q, which moves only at
  // a beat, so the cycle after a beat is clocked as well.
  rx_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (beat_q || beat_late_q),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_wr_addr0 <= '0;
      ctl_wr_addr1 <= '0;
    end else begin
      ctl_wr_addr0 <= (new_write && !new_write_buffer) ? new_write_address : old_write_address;
      ctl_wr_addr1 <= (new_write && new_write_buffer) ? new_write_address : old_write_address;
    end
  end

  // ==========================================================================
  // Symbol control
  // ==========================================================================
  logic [1:0] mode_q;
  logic [2:0] delay_q;
  logic       read_buffer_q;
  logic       first_q;
  logic       first_mark_q;
  logic       start_buffer;
  logic       start_ready;
  logic       symbol_clk;

  assign start_ready  = (mode_q == IDLE) && !freeze &&
                        ((state_q[0] == FULL) || (state_q[1] == FULL));
  assign start_buffer = ((state_q[0] == FULL) && (state_q[1] == FULL)) ? older_q :
                        (state_q[1] == FULL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q    <= IDLE;
      load      <= 1'b0;
      ctl_start <= 1'b0;
      first_q   <= 1'b1;
    end else begin
      load      <= 1'b0;
      ctl_start <= 1'b0;

      if (freeze) begin
        first_q <= 1'b1;
      end

      case (mode_q)
        IDLE: begin
          if (start_ready) begin
            mode_q  <= WAIT;
            load    <= 1'b1;
            first_q <= 1'b0;
          end
        end
        WAIT: begin
          if (delay_q == 3'd1) begin
            mode_q    <= RUN;
            ctl_start <= 1'b1;
          end
        end
        RUN: begin
          if (symbol_done) begin
            mode_q <= LOOP;
          end
        end
        default: begin
          if (loop_done) begin
            mode_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Symbol words
  rx_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (start_ready || (mode_q == WAIT)),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q       <= '0;
      read_buffer_q <= 1'b0;
      first_mark_q  <= 1'b0;
      ctl_rbuf      <= 1'b0;
      ctl_phase     <= '0;
    end else if (mode_q == IDLE) begin
      delay_q       <= 3'(START_DELAY);
      read_buffer_q <= start_buffer;
      first_mark_q  <= first_q;
    end else begin
      if (delay_q == 3'd1) begin
        ctl_rbuf  <= read_buffer_q;
        ctl_phase <= phase_q[read_buffer_q];
      end
      delay_q <= delay_q - 3'd1;
    end
  end

  // ==========================================================================
  // Buffer states
  // ==========================================================================
  logic leave_loop;

  assign leave_loop = (mode_q == LOOP) && loop_done;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q[b] <= '0;
      end else if (frame_start && alloc_ok && (alloc_buffer == 1'(b))) begin
        phase_q[b] <= next_fraction;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q[b] <= FREE;
      end else begin
        if (frame_start && alloc_ok && (alloc_buffer == 1'(b))) begin
          state_q[b] <= FILL;
        end else if ((old_done && (old_write_buffer == 1'(b))) ||
                     (new_done && (new_write_buffer == 1'(b)))) begin
          state_q[b] <= FULL;
        end else if ((mode_q == IDLE) && start_ready && (start_buffer == 1'(b))) begin
          state_q[b] <= BUSY;
        end else if (leave_loop && (read_buffer_q == 1'(b))) begin
          state_q[b] <= FREE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_q <= 1'b0;
    end else if (old_done && (state_q[!old_write_buffer] != FULL)) begin
      older_q <= old_write_buffer;
    end else if (new_done && (state_q[!new_write_buffer] != FULL)) begin
      older_q <= new_write_buffer;
    end
  end

  // ==========================================================================
  // Events for the counters
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_event <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      dropped_event <= frame_start && !alloc_ok;
      overrun_event <= beat_q && had_beat_q && (gap_q < 7'd96);
    end
  end

  // The mark takes the pending bit in the load cycle, not at the decision,
  // so that a RATIO write taken in the decision cycle marks the symbol that
  // its load applies it to.
  assign load_first = first_mark_q || ratio_pending;

  assign running     = (mode_q != IDLE);
  assign buffer_full = {state_q[1] == FULL, state_q[0] == FULL};

endmodule
