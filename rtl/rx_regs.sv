// ----------------------------------------------------------------------------
// rx_regs.sv : configuration, status, counters and memory read-back
// ----------------------------------------------------------------------------
module rx_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  input  logic        load,
  output logic        freeze,
  output logic        ratio_pending,
  output logic [17:0] ratio_value,
  output logic [8:0]  cfg_step,
  output logic [23:0] cfg_chirp_freq,
  output logic [17:0] cfg_chirp_rate,
  output logic [4:0]  cfg_shift,
  output logic [3:0]  cfg_window,
  output logic [31:0] cfg_threshold,
  output logic [15:0] cfg_kp,
  output logic [15:0] cfg_ki,

  input  logic        running,
  input  logic [1:0]  buffer_full,
  input  logic [17:0] ratio,
  input  logic        result_valid,
  input  logic [31:0] result_sum,
  input  logic [31:0] result_low,
  input  logic        dropped_event,
  input  logic        overrun_event,
  input  logic        lost_event,

  input  logic        comb_free,
  input  logic        prof_free,
  output logic        comb_readback,
  output logic        prof_readback,
  output logic [8:0]  readback_addr,
  input  logic [31:0] comb_readback_data,
  input  logic [31:0] prof_readback_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONTROL    = 8'h01;
  localparam logic [7:0] ADDR_STEP       = 8'h02;
  localparam logic [7:0] ADDR_CHIRP_FREQ = 8'h03;
  localparam logic [7:0] ADDR_CHIRP_RATE = 8'h04;
  localparam logic [7:0] ADDR_SHIFT      = 8'h05;
  localparam logic [7:0] ADDR_WINDOW     = 8'h06;
  localparam logic [7:0] ADDR_THRESHOLD  = 8'h07;
  localparam logic [7:0] ADDR_LOOP_KP    = 8'h08;
  localparam logic [7:0] ADDR_LOOP_KI    = 8'h09;
  localparam logic [7:0] ADDR_RATIO      = 8'h0A;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_CUR_RATIO  = 8'h11;
  localparam logic [7:0] ADDR_LAST_LOW   = 8'h12;
  localparam logic [7:0] ADDR_LAST_SUM   = 8'h13;
  localparam logic [7:0] ADDR_SYMBOLS    = 8'h14;
  localparam logic [7:0] ADDR_DROPPED    = 8'h15;
  localparam logic [7:0] ADDR_OVERRUNS   = 8'h16;
  localparam logic [7:0] ADDR_LOST       = 8'h17;
  localparam logic [7:0] ADDR_MEM_ADDR   = 8'h20;
  localparam logic [7:0] ADDR_MEM_DATA   = 8'h21;

  localparam logic [31:0] ID_VALUE = 32'h5258_0001;

  localparam logic [17:0] RATIO_MIN = 18'd64226;
  localparam logic [17:0] RATIO_MAX = 18'd66846;

  // ==========================================================================
  // Access sequencing
  // ==========================================================================
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] MEM  = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] HOLD = 2'd3;

  logic [1:0] phase_q;
  logic [1:0] wait_q;
  logic       take;
  logic       write_now;
  logic       mem_access;

  assign take       = (phase_q == IDLE) && acc_valid;
  assign write_now  = take && acc_write;
  assign mem_access = !acc_write && (acc_addr == ADDR_MEM_DATA);

  // ==========================================================================
  // Configuration bank, clocked only on a write
  // ==========================================================================
  logic        config_write;
  logic        config_clk;

  assign config_write = write_now && (acc_addr >= ADDR_STEP) && (acc_addr <= ADDR_LOOP_KI);

  rx_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  logic [8:0]  step_q;
  logic [23:0] chirp_freq_q;
  logic [17:0] chirp_rate_q;
  logic [4:0]  shift_q;
  logic [3:0]  window_q;
  logic [31:0] threshold_q;
  logic [15:0] kp_q;
  logic [15:0] ki_q;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q       <= '0;
      chirp_freq_q <= '0;
      chirp_rate_q <= '0;
      shift_q      <= '0;
      window_q     <= 4'd1;
      threshold_q  <= '0;
      kp_q         <= '0;
      ki_q         <= '0;
    end else begin
      case (acc_addr)
        ADDR_STEP:       step_q       <= acc_wdata[8:0];
        ADDR_CHIRP_FREQ: chirp_freq_q <= acc_wdata[23:0];
        ADDR_CHIRP_RATE: chirp_rate_q <= acc_wdata[17:0];
        ADDR_SHIFT:      shift_q      <= acc_wdata[4:0];
        ADDR_WINDOW:     window_q     <= acc_wdata[3:0];
        ADDR_THRESHOLD:  threshold_q  <= acc_wdata;
        ADDR_LOOP_KP:    kp_q         <= acc_wdata[15:0];
        ADDR_LOOP_KI:    ki_q         <= acc_wdata[15:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Shadows, loaded at each symbol start
  // ==========================================================================
  logic shadow_clk;

  rx_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step       <= '0;
      cfg_chirp_freq <= '0;
      cfg_chirp_rate <= '0;
      cfg_shift      <= '0;
      cfg_window     <= 4'd1;
      cfg_threshold  <= '0;
      cfg_kp         <= '0;
      cfg_ki         <= '0;
    end else begin
      cfg_step       <= step_q;
      cfg_chirp_freq <= chirp_freq_q;
      cfg_chirp_rate <= chirp_rate_q;
      cfg_shift      <= shift_q;
      cfg_window     <= window_q;
      cfg_threshold  <= threshold_q;
      cfg_kp         <= kp_q;
      cfg_ki         <= ki_q;
    end
  end

  // ==========================================================================
  // Control, ratio and memory address
  // ==========================================================================
  logic [9:0] mem_addr_q;
  logic       control_clk;

  rx_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze     <= 1'b0;
      mem_addr_q <= '0;
    end else begin
      if (acc_addr == ADDR_CONTROL) begin
        freeze <= acc_wdata[0];
      end

      if (acc_addr == ADDR_MEM_ADDR) begin
        mem_addr_q <= acc_wdata[9:0];
      end
    end
  end

  // The ratio stays on clk because its reset value is not zero. A two-state
  // simulation starts with the reset already low and sees no edge of it, so
  // a gated register would start at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_pending <= 1'b0;
      ratio_value   <= 18'd65536;
    end else if (write_now && (acc_addr == ADDR_RATIO)) begin
      ratio_pending <= 1'b1;
      if (acc_wdata[17:0] < RATIO_MIN) begin
        ratio_value <= RATIO_MIN;
      end else if (acc_wdata[17:0] > RATIO_MAX) begin
        ratio_value <= RATIO_MAX;
      end else begin
        ratio_value <= acc_wdata[17:0];
      end
    end else if (load) begin
      ratio_pending <= 1'b0;
    end
  end

  assign readback_addr = mem_addr_q[8:0];

  // ==========================================================================
  // Status and counters
  // ==========================================================================
  logic [31:0] last_low_q;
  logic [31:0] last_sum_q;
  logic [15:0] symbols_q;
  logic [15:0] dropped_q;
  logic [15:0] overruns_q;
  logic [15:0] lost_q;
  logic        status_clk;

  rx_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (result_valid || dropped_event || overrun_event || lost_event),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_low_q <= '0;
      last_sum_q <= '0;
      symbols_q  <= '0;
      dropped_q  <= '0;
      overruns_q <= '0;
      lost_q     <= '0;
    end else begin
      if (result_valid) begin
        last_low_q <= result_low;
        last_sum_q <= result_sum;
        symbols_q  <= symbols_q + 16'd1;
      end
      if (dropped_event) begin
        dropped_q <= dropped_q + 16'd1;
      end
      if (overrun_event) begin
        overruns_q <= overruns_q + 16'd1;
      end
      if (lost_event) begin
        lost_q <= lost_q + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    case (acc_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {31'd0, freeze};
      ADDR_STEP:       read_value = {23'd0, step_q};
      ADDR_CHIRP_FREQ: read_value = {8'd0, chirp_freq_q};
      ADDR_CHIRP_RATE: read_value = {14'd0, chirp_rate_q};
      ADDR_SHIFT:      read_value = {27'd0, shift_q};
      ADDR_WINDOW:     read_value = {28'd0, window_q};
      ADDR_THRESHOLD:  read_value = threshold_q;
      ADDR_LOOP_KP:    read_value = {16'd0, kp_q};
      ADDR_LOOP_KI:    read_value = {16'd0, ki_q};
      ADDR_RATIO:      read_value = {14'd0, ratio_value};
      ADDR_STATUS:     read_value = {27'd0, buffer_full, freeze, ratio_pending, running};
      ADDR_CUR_RATIO:  read_value = {14'd0, ratio};
      ADDR_LAST_LOW:   read_value = last_low_q;
      ADDR_LAST_SUM:   read_value = last_sum_q;
      ADDR_SYMBOLS:    read_value = {16'd0, symbols_q};
      ADDR_DROPPED:    read_value = {16'd0, dropped_q};
      ADDR_OVERRUNS:   read_value = {16'd0, overruns_q};
      ADDR_LOST:       read_value = {16'd0, lost_q};
      ADDR_MEM_ADDR:   read_value = {22'd0, mem_addr_q};
      default:         read_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Access state machine
  // ==========================================================================
  // A memory read waits for its memory to be free of the pipeline. The
  // profile's port is registered inside rx_profile, so its word arrives one
  // cycle later than that of u_comb.
  logic mem_free;

  assign mem_free = mem_addr_q[9] ? prof_free : comb_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= IDLE;
      wait_q        <= '0;
      acc_done      <= 1'b0;
      comb_readback <= 1'b0;
      prof_readback <= 1'b0;
    end else begin
      acc_done      <= 1'b0;
      comb_readback <= 1'b0;
      prof_readback <= 1'b0;

      case (phase_q)
        IDLE: begin
          if (take) begin
            if (mem_access) begin
              phase_q <= MEM;
            end else begin
              acc_done <= 1'b1;
              phase_q  <= HOLD;
            end
          end
        end
        MEM: begin
          if (!acc_valid) begin
            phase_q <= IDLE;
          end else if (mem_free) begin
            comb_readback <= !mem_addr_q[9];
            prof_readback <= mem_addr_q[9];
            wait_q        <= mem_addr_q[9] ? 2'd3 : 2'd2;
            phase_q       <= READ;
          end
        end
        READ: begin
          if (!acc_valid) begin
            phase_q <= IDLE;
          end else if (wait_q == 2'd0) begin
            acc_done <= 1'b1;
            phase_q  <= HOLD;
          end else begin
            wait_q <= wait_q - 2'd1;
          end
        end
        default: begin
          if (!acc_valid) begin
            phase_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic rdata_clk;

  rx_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (take || (phase_q == READ)),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rdata <= '0;
    end else if (take && !mem_access) begin
      acc_rdata <= acc_write ? 32'd0 : read_value;
    end else if ((phase_q == READ) && acc_valid && (wait_q == 2'd0)) begin
      acc_rdata <= mem_addr_q[9] ? prof_readback_data : comb_readback_data;
    end
  end

endmodule
