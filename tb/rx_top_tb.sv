// ----------------------------------------------------------------------------
// rx_top_tb.sv : self-checking testbench of the receiver top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rx_top_tb;

  `include "top/commands.svh"
  `include "top/ring_word.svh"

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real RING_PERIOD_NS  = 40.0;
  localparam real RING_OFFSET_NS  = 13.0407;
  localparam real RESET_LENGTH_NS = 160.0;
  localparam int  STALL_LIMIT     = 160000;
  localparam int  ERROR_LIMIT     = 5;
  localparam int  DRAIN_CYCLES    = 400;

  // reset phases
  localparam longint RESET_LENGTH_PS   = 160000;
  localparam longint RELEASE_OFFSET_PS = 1300;
  localparam longint SWEEP_STEP_PS     = 8000;
  localparam int     SWEEP_POINTS      = 81;
  localparam longint WRITE_LANDED_PS   = 51000;
  localparam longint ABORTED_BEFORE_PS = 240000;
  localparam longint DONE_FROM_PS      = 560000;
  localparam int     RESULT_QUIET      = 512;
  localparam int     RESULT_WAIT_LIMIT = 200000;
  localparam int     HOST_POLL_GAP     = 8;
  localparam int     HOST_POLL_LIMIT   = 16;
  localparam int     EDGE_COUNT_CAP    = 1 << 30;

  real    period_ns;
  string  test_name;
  string  case_dir;
  int     seed;
  int     ready_pct;
  bit     debug;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         smp_valid;
  logic [255:0] smp_data;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_si;
  logic         ring_en;
  logic         ring_upd;
  logic         ring_so;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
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
    .ring_si    (ring_si),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_so    (ring_so),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = '0;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [255:0]            beats          [BEAT_WORDS];
  logic [COMMAND_BITS-1:0] stream_script  [COMMAND_WORDS];
  logic [COMMAND_BITS-1:0] ring_script    [COMMAND_WORDS];
  logic [127:0]            expected       [RESULT_WORDS];

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  // Initial values are given in the declarations, so that a run from a random
  // start state judges nothing before the bench has set itself up.
  bit      checking            = 1'b0;
  int      error_count         = 0;
  longint  cycle               = 0;
  longint  last_progress       = 0;
  int      beats_sent          = 0;
  int      results_seen        = 0;
  int      results_expected    = RESULT_WORDS;
  int      stream_done_count   = 0;
  int      ring_done_count     = 0;
  int      ready_mode          = READY_RANDOM;
  longint  frame_end_cycle [RESULT_WORDS];
  longint  result_rise_cycle   = 0;
  longint  symbol_cycles_max   = 0;
  int      symbol_cycles_count = 0;
  int      class_count [8]     = '{default: 0};

  function automatic void fail(input string message);
    error_count++;
    $error("at %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish(0);
    end
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    real half_period_ns;

    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", half_period_ns)) begin
      half_period_ns = 8.333;
    end
    half_period_ns = half_period_ns / 2.0;
    forever begin
      #(half_period_ns) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      cycle <= cycle + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Mask bit 0 is the core reset (rst_n), bit 1 the ring reset (ring_rst_n).
  task automatic pulse_reset(input logic [1:0] mask, input longint length_ps);
    if (mask[0]) begin
      rst_n = 1'b0;
    end
    if (mask[1]) begin
      ring_rst_n = 1'b0;
    end
    #(real'(length_ps) / 1000.0);
    if (mask[0]) begin
      rst_n = 1'b1;
    end
    if (mask[1]) begin
      ring_rst_n = 1'b1;
    end
  endtask

  // Armed resets run in processes of their own, one for each reset, so that a
  // ring access can go on while its reset waits. No fork is used, because the
  // simulator's split of large functions loses a fork's join state.
  event   core_reset_armed;
  event   ring_reset_armed;
  longint core_reset_delay_ps;
  longint ring_reset_delay_ps;
  longint armed_length_ps;

  always begin
    @(core_reset_armed);
    #(real'(core_reset_delay_ps) / 1000.0);
    pulse_reset(2'b01, armed_length_ps);
  end

  always begin
    @(ring_reset_armed);
    #(real'(ring_reset_delay_ps) / 1000.0);
    pulse_reset(2'b10, armed_length_ps);
  end

  // --------------------------------------------------------------------------
  // Reset monitors
  // --------------------------------------------------------------------------
  // Each count is 0 while its reset pin is low and 1 at the first rising edge
  // after the release. The pins pass two-flop synchronizers, so the logic
  // behind a pin is still in reset at edges 1 and 2.
  int      clk_edges_after_core  = 0;
  int      ring_edges_after_core = 0;
  int      ring_edges_after_ring = 0;
  bit      first_release_done    = 1'b0;

  // beat model
  bit      beat_model_seen       = 1'b0;
  int      last_beat_edge        = 0;
  int      overruns_model        = 0;

  always @(negedge rst_n) begin
    clk_edges_after_core  = 0;
    ring_edges_after_core = 0;
    beat_model_seen       = 1'b0;
    overruns_model        = 0;
  end

  always @(negedge ring_rst_n) begin
    ring_edges_after_ring = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && ring_edges_after_ring < EDGE_COUNT_CAP) begin
      ring_edges_after_ring++;
    end
    if (rst_n === 1'b1 && ring_edges_after_core < EDGE_COUNT_CAP) begin
      ring_edges_after_core++;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (clk_edges_after_core < EDGE_COUNT_CAP) begin
        clk_edges_after_core++;
      end
      if (clk_edges_after_core >= 3 && smp_valid === 1'b1) begin
        if (beat_model_seen && clk_edges_after_core - last_beat_edge < 96) begin
          overruns_model = (overruns_model + 1) & 16'hFFFF;
        end
        beat_model_seen = 1'b1;
        last_beat_edge  = clk_edges_after_core;
      end
    end
  end

  // ring_so comes from the cleared shift register until the first shift
  always @(negedge ring_clk) begin
    if (first_release_done && (ring_rst_n !== 1'b1 || ring_edges_after_ring <= 2)
        && ring_so !== 1'b0) begin
      fail($sformatf("ring_so is %b while the ring side is in reset (edge %0d after release)",
                     ring_so, ring_edges_after_ring));
    end
  end

  // --------------------------------------------------------------------------
  // Result checker
  // --------------------------------------------------------------------------
  // Every bench process acts at the falling edge of its clock: it drives the
  // inputs that the design samples at the next rising edge and reads outputs
  // that changed after the last one. This keeps the bench free of races with
  // the design's own edge in every simulator.
  logic        held_valid;
  logic [63:0] held_data;
  bit          reset_seen;
  bit          results_free  = 1'b0;
  bit          results_quiet = 1'b0;
  int          free_results  = 0;
  logic [63:0] free_last     = '0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_LOW: res_ready = 1'b0;
      default:   res_ready = (($urandom % 100) < ready_pct);
    endcase

    if (!checking || cycle == 0) begin
      held_valid = 1'b0;
    end else if (!rst_n) begin
      if (res_valid !== 1'b0) begin
        fail("res_valid is not low during the core reset");
      end
      held_valid = 1'b0;
    end else if (clk_edges_after_core < RESULT_QUIET || results_quiet) begin
      // No frame of 512 beats can have ended since the core reset.
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b %0d cycles after the core reset, with no frame since",
                       res_valid, clk_edges_after_core));
      end
      held_valid = 1'b0;
    end else begin
      if ($isunknown(res_valid)) begin
        fail("res_valid is unknown");
      end

      // stable while waiting
      if (held_valid && !reset_seen) begin
        if (res_valid !== 1'b1) begin
          fail("res_valid fell before the beat was taken");
        end else if (res_data !== held_data) begin
          fail($sformatf("res_data changed while waiting: %h then %h", held_data, res_data));
        end
      end

      if (res_valid === 1'b1 && !held_valid) begin
        result_rise_cycle = cycle;
      end

      // transfer at the coming rising edge
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        check_result(res_data);
        held_valid = 1'b0;
      end else begin
        held_valid = (res_valid === 1'b1);
      end
      held_data = res_data;
    end
    reset_seen = 1'b0;
  end

  task automatic check_result(input logic [63:0] data);
    logic [63:0] mask;
    logic [63:0] value;
    longint      span;

    progress();
    if (results_free) begin
      free_results++;
      free_last = data;
      return;
    end
    if (results_seen >= results_expected) begin
      fail($sformatf("result %0d is one more than expected: %h", results_seen, data));
      results_seen++;
      return;
    end

    {mask, value} = expected[results_seen];
    if (((data ^ value) & mask) !== 64'd0) begin
      fail($sformatf("result %0d is %h, expected %h (mask %h)", results_seen, data, value, mask));
    end else begin
      $display("result %0d %h at cycle %0d", results_seen, data, cycle);
    end
    if (!$isunknown(data[9:7])) begin
      class_count[data[9:7]]++;
    end

    if (frame_end_cycle[results_seen] > 0) begin
      span = result_rise_cycle - frame_end_cycle[results_seen];
      symbol_cycles_count++;
      if (span > symbol_cycles_max) begin
        symbol_cycles_max = span;
      end
    end
    results_seen++;
  endtask

  // --------------------------------------------------------------------------
  // Stream script
  // --------------------------------------------------------------------------
  // The first beat goes out lead cycles after the current falling edge, or at
  // once for a lead of zero or less, which places a beat at the first rising
  // edge after a reset release. A beat is held until the falling edge that
  // follows the rising edge that takes it.
  task automatic send_beats(input int first, input int count, input int period,
                            input int lead, input int mark);
    if (lead > 0) begin
      repeat (lead) @(negedge clk);
    end

    for (int index = 0; index < count; index++) begin
      if (index > 0) begin
        repeat (period - 1) @(negedge clk);
      end
      smp_valid = 1'b1;
      smp_data  = beats[first + index];
      @(posedge clk);
      @(negedge clk);
      smp_valid = 1'b0;
      beats_sent++;
      progress();
      if (index == count - 1 && mark > 0) begin
        frame_end_cycle[mark - 1] = cycle;
      end
    end
  endtask

  task automatic run_stream();
    logic [COMMAND_BITS-1:0] command;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] f;
    int          pointer;

    pointer = 0;
    forever begin
      command = stream_script[pointer];
      {op, a, b, c, d, e, f} = command;
      pointer++;

      case (op)
        OP_END: begin
          results_expected = int'(a);
          return;
        end
        OP_SEND: begin
          send_beats(int'(a), int'(b), int'(c), int'($signed(d)), int'(e));
        end
        OP_WAIT_RESULTS: begin
          wait (results_seen >= int'(a));
          @(negedge clk);
        end
        OP_IDLE: begin
          repeat (int'(a)) @(negedge clk);
        end
        OP_WAIT_RING: begin
          wait (ring_done_count >= int'(a));
          @(negedge clk);
        end
        OP_RESET: begin
          #(real'(b) / 1000.0);
          pulse_reset(a[1:0], longint'(c));
          progress();
        end
        OP_READY: begin
          ready_mode = int'(a);
        end
        default: begin
          fail($sformatf("stream script word %0d has an unknown code %h", pointer - 1, op));
          return;
        end
      endcase
      stream_done_count++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring driver
  // --------------------------------------------------------------------------

  // Each bit is read from ring_so before the rising edge that shifts it out.
  // With start_now the first bit is driven at once, so that a shift right
  // after a reset release begins at the first rising edge after it.
  task automatic ring_shift(input logic [RING_WORD_BITS-1:0] word_in, input bit start_now,
                            output logic [RING_WORD_BITS-1:0] word_out);
    for (int bit_index = 0; bit_index < RING_WORD_BITS; bit_index++) begin
      if (!(start_now && bit_index == 0)) begin
        @(negedge ring_clk);
      end
      ring_bit_out(word_out, bit_index, ring_so);
      ring_en = 1'b1;
      ring_si = ring_bit_in(word_in, bit_index);
      if (start_now && bit_index == 0) begin
        @(posedge ring_clk);
      end
    end
    @(negedge ring_clk);
    ring_en = 1'b0;
    ring_si = 1'b0;
  endtask

  // Armed resets count from the rising edge that takes ring_upd.
  task automatic ring_update(input logic [1:0] reset_mask, input longint ring_delay_ps,
                             input longint core_delay_ps, input longint reset_length_ps);
    ring_upd = 1'b1;
    @(posedge ring_clk);
    armed_length_ps     = reset_length_ps;
    ring_reset_delay_ps = ring_delay_ps;
    core_reset_delay_ps = core_delay_ps;
    if (reset_mask[1]) begin
      -> ring_reset_armed;
    end
    if (reset_mask[0]) begin
      -> core_reset_armed;
    end
    @(negedge ring_clk);
    ring_upd = 1'b0;
  endtask

  // One access: shift the word in, update, then poll with blank words until the
  // report is no longer busy. An armed reset is held for the minimum length,
  // and the ring's next shift starts in the first cycle after the release. A
  // ring reset clears the report, so such an access returns an all-zero word.
  bit ring_start_now;

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                             input logic [1:0] reset_mask, input longint ring_delay_ps,
                             input longint core_delay_ps,
                             output int status, output logic [31:0] rdata, output logic [8:0] name);
    logic [RING_WORD_BITS-1:0] shifted_out;
    logic [RING_WORD_BITS-1:0] answer;
    int                        polls;

    ring_shift(ring_pack(write, address, wdata), ring_start_now, shifted_out);
    ring_start_now = 1'b0;
    ring_update(reset_mask, ring_delay_ps, core_delay_ps, longint'(RESET_LENGTH_NS * 1000.0));

    if (reset_mask != 2'b00) begin
      #(real'(ring_delay_ps > core_delay_ps ? ring_delay_ps : core_delay_ps) / 1000.0 + 1.0);
      wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
      if (reset_mask[1]) begin
        ring_start_now = 1'b1;
        status = RING_STATUS_BUSY;
        rdata  = '0;
        name   = '0;
        return;
      end
      ring_start_now = 1'b1;
    end else begin
      repeat (RING_SETTLE_CYCLES) @(negedge ring_clk);
    end

    polls = 0;
    forever begin
      ring_shift(ring_blank_word(), ring_start_now, answer);
      ring_start_now = 1'b0;
      status = ring_status(answer);
      polls++;
      if (status != RING_STATUS_BUSY || polls >= RING_POLL_LIMIT) begin
        break;
      end
      repeat (RING_POLL_GAP) @(negedge ring_clk);
      progress();
    end
    rdata = ring_rdata(answer);
    name  = ring_name(answer);
  endtask

  task automatic run_ring();
    logic [COMMAND_BITS-1:0] command;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] f;
    int          pointer;
    int          status;
    logic [31:0] rdata;
    logic [7:0]  flags;
    logic [7:0]  allowed;
    logic [8:0]  name;
    bit          data_ok;

    pointer = 0;
    @(negedge ring_clk);
    forever begin
      command = ring_script[pointer];
      {op, a, b, c, d, e, f} = command;
      pointer++;

      case (op)
        OP_END: begin
          return;
        end
        OP_ACCESS: begin
          flags   = a[23:16];
          allowed = a[15:8];
          ring_access(f[31], a[7:0], b, f[30:29], longint'(f[28:0]),
                      flags[FLAG_SPLIT] ? longint'(e[28:0]) : longint'(f[28:0]), status, rdata, name);
          progress();
          if (debug) begin
            $display("ring access %0d to %h: status %0d, data %h, reset %b at %0d ps", pointer - 1,
                     a[7:0], status, rdata, f[30:29], f[28:0]);
          end

          // status and the access that the report names
          if (status < 0 || status > 3 || !allowed[status]) begin
            fail($sformatf("ring access %0d to %h: status %0d, allowed set %b",
                           pointer - 1, a[7:0], status, allowed));
          end else if (status != RING_STATUS_BUSY && name !== {f[31], a[7:0]}) begin
            fail($sformatf("ring access %0d to %h: the report names %h", pointer - 1, a[7:0], name));
          end

          // read data, either of two values where the outcome is open
          data_ok = ((rdata ^ c) & d) == 32'd0;
          if (flags[FLAG_EITHER]) begin
            data_ok = data_ok || (((rdata ^ e) & d) == 32'd0);
          end
          if (!data_ok) begin
            fail($sformatf("ring access %0d to %h: read %h, expected %h (mask %h)",
                           pointer - 1, a[7:0], rdata, c, d));
          end
        end
        OP_WAIT_BEATS: begin
          wait (beats_sent >= int'(a));
          @(negedge ring_clk);
        end
        OP_RING_WAIT_RESULTS: begin
          wait (results_seen >= int'(a));
          @(negedge ring_clk);
        end
        OP_WAIT_STREAM: begin
          wait (stream_done_count >= int'(a));
          @(negedge ring_clk);
        end
        default: begin
          fail($sformatf("ring script word %0d has an unknown code %h", pointer - 1, op));
          return;
        end
      endcase
      ring_done_count++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Background beats
  // --------------------------------------------------------------------------
  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_LEGAL  = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_FLOOD  = 3;

  int traffic_mode      = TRAFFIC_OFF;
  int traffic_wait      = 0;
  bit flood_on_reset    = 1'b0;
  bit flood_seen_reset  = 1'b0;

  function automatic int traffic_gap();
    if (traffic_mode == TRAFFIC_RANDOM && $urandom_range(99, 0) < 85) begin
      return $urandom_range(4, 1);
    end
    return $urandom_range(127, 96);
  endfunction

  // A flood sends a beat in every cycle until the fourth clk edge after the
  // next core reset, so that beats meet the reset, both synchronizer edges
  // and the first two edges that take them.
  always @(negedge clk) begin
    if (traffic_mode != TRAFFIC_OFF) begin
      if (rst_n !== 1'b1 && (traffic_mode == TRAFFIC_FLOOD || flood_on_reset)) begin
        traffic_mode     = TRAFFIC_FLOOD;
        flood_seen_reset = 1'b1;
      end
      if (traffic_mode == TRAFFIC_FLOOD && flood_seen_reset && rst_n === 1'b1
          && clk_edges_after_core >= 4) begin
        traffic_mode     = TRAFFIC_OFF;
        flood_seen_reset = 1'b0;
        flood_on_reset   = 1'b0;
      end

      smp_valid = 1'b0;
      if (traffic_mode == TRAFFIC_FLOOD) begin
        smp_valid = 1'b1;
      end else if (traffic_mode != TRAFFIC_OFF) begin
        if (traffic_wait > 0) begin
          traffic_wait--;
        end else begin
          smp_valid    = 1'b1;
          traffic_wait = traffic_gap() - 1;
        end
      end
      if (smp_valid) begin
        smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  task automatic stop_traffic();
    traffic_mode   = TRAFFIC_OFF;
    flood_on_reset = 1'b0;
    @(negedge clk);
    smp_valid = 1'b0;
    @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDRESS_RATIO     = 8'h0A;
  localparam logic [7:0] ADDRESS_OVERRUNS  = 8'h16;
  localparam logic [7:0] ADDRESS_MEM_ADDR  = 8'h20;
  localparam logic [31:0] ID_VALUE         = 32'h52580001;

  localparam int LISTED_SIZE = 20;
  localparam int MAP_SIZE    = 27;
  localparam logic [7:0] MAP_ADDRESS [MAP_SIZE] = '{
    8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A,
    8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h20,
    8'h0B, 8'h0F, 8'h18, 8'h1F, 8'h22, 8'h80, 8'hFF
  };

  function automatic bit register_writable(input logic [7:0] address);
    return (address >= 8'h01 && address <= 8'h0A) || address == ADDRESS_MEM_ADDR;
  endfunction

  function automatic logic [31:0] register_reset(input logic [7:0] address);
    case (address)
      8'h00:        return ID_VALUE;
      8'h06:        return 32'h1;
      8'h0A, 8'h11: return 32'h10000;
      default:      return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_written(input logic [7:0] address, input logic [31:0] data);
    case (address)
      8'h01:   return data & 32'h1;
      8'h02:   return data & 32'h1FF;
      8'h03:   return data & 32'hFFFFFF;
      8'h04:   return data & 32'h3FFFF;
      8'h05:   return data & 32'h1F;
      8'h06:   return data & 32'hF;
      8'h08,
      8'h09:   return data & 32'hFFFF;
      8'h0A: begin
        if (data[17:0] < 18'd64226) begin
          return 32'd64226;
        end
        if (data[17:0] > 18'd66846) begin
          return 32'd66846;
        end
        return {14'd0, data[17:0]};
      end
      8'h20:   return data & 32'h3FF;
      default: return data;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Host steps
  // --------------------------------------------------------------------------
  // Every step starts and ends just after a falling ring_clk edge, so the
  // first bit or update of the next step is taken at the next rising edge.
  task automatic host_shift(input logic [RING_WORD_BITS-1:0] word_in,
                            output logic [RING_WORD_BITS-1:0] word_out);
    for (int bit_index = 0; bit_index < RING_WORD_BITS; bit_index++) begin
      ring_bit_out(word_out, bit_index, ring_so);
      ring_en = 1'b1;
      ring_si = ring_bit_in(word_in, bit_index);
      @(negedge ring_clk);
    end
    ring_en = 1'b0;
    ring_si = 1'b0;
  endtask

  task automatic host_poll(input int settle, output int status, output logic [31:0] rdata,
                           output logic [8:0] name);
    logic [RING_WORD_BITS-1:0] answer;
    int                        polls;

    repeat (settle) @(negedge ring_clk);
    polls = 0;
    forever begin
      host_shift(ring_blank_word(), answer);
      status = ring_status(answer);
      polls++;
      progress();
      if (status != RING_STATUS_BUSY || polls >= HOST_POLL_LIMIT) begin
        break;
      end
      repeat (HOST_POLL_GAP) @(negedge ring_clk);
    end
    rdata = ring_rdata(answer);
    name  = ring_name(answer);
  endtask

  task automatic host_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                             output int status, output logic [31:0] rdata, output logic [8:0] name);
    logic [RING_WORD_BITS-1:0] shifted_out;

    host_shift(ring_pack(write, address, wdata), shifted_out);
    ring_update(2'b00, 0, 0, 0);
    host_poll(RING_SETTLE_CYCLES, status, rdata, name);
  endtask

  // Updates at the first edge that must be accepted: edge 5 after a ring
  // reset (two synchronizer edges, then two refused edges while the
  // core_in_reset synchronizer restarts at 1) and edge 4 after a core reset.
  task automatic host_update_first();
    while (!(rst_n === 1'b1 && ring_rst_n === 1'b1 && ring_edges_after_ring >= 4
             && ring_edges_after_core >= 3)) begin
      @(negedge ring_clk);
    end
    ring_update(2'b00, 0, 0, 0);
  endtask

  function automatic void check_report(input string what, input int status, input logic [31:0] rdata,
                                       input logic [8:0] name, input logic [3:0] allowed,
                                       input logic write, input logic [7:0] address,
                                       input logic [31:0] expected, input logic [31:0] mask);
    if (status < 0 || !allowed[status]) begin
      fail($sformatf("%s: status %0d, allowed set %b", what, status, allowed));
    end else if (name !== {write, address}) begin
      fail($sformatf("%s: the report names %h, expected %h", what, name, {write, address}));
    end else if (((rdata ^ expected) & mask) !== 32'd0) begin
      fail($sformatf("%s: data %h, expected %h (mask %h)", what, rdata, expected, mask));
    end
  endfunction

  function automatic logic [3:0] status_set(input int code);
    return 4'b0001 << code;
  endfunction

  // Both pulses are armed at a rising ring_clk edge and released 1.3 ns after
  // one. The task returns at the falling edge before edge 1.
  task automatic reset_at_ring_edge(input logic [1:0] mask, input bit scramble);
    @(posedge ring_clk);
    armed_length_ps     = RESET_LENGTH_PS;
    ring_reset_delay_ps = RELEASE_OFFSET_PS;
    core_reset_delay_ps = RELEASE_OFFSET_PS;
    if (mask[1]) begin
      -> ring_reset_armed;
    end
    if (mask[0]) begin
      -> core_reset_armed;
    end
    #(real'(RELEASE_OFFSET_PS) / 1000.0 + 0.1);
    while (rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      @(negedge ring_clk);
      if (scramble && ring_rst_n !== 1'b1) begin
        {ring_en, ring_si, ring_upd} = 3'($urandom);
      end
    end
    ring_en  = 1'b0;
    ring_si  = 1'b0;
    ring_upd = 1'b0;
  endtask

  task automatic wait_armed_resets(input longint ring_delay_ps, input longint core_delay_ps);
    #(real'(ring_delay_ps > core_delay_ps ? ring_delay_ps : core_delay_ps) / 1000.0 + 1.0);
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    @(negedge ring_clk);
  endtask

  // --------------------------------------------------------------------------
  // Ring reset phases
  // --------------------------------------------------------------------------
  task automatic ring_first_access();
    logic [RING_WORD_BITS-1:0] answer;
    logic [RING_WORD_BITS-1:0] model;
    logic [RING_WORD_BITS-1:0] word;
    logic                      shift_en;
    logic                      shift_bit;
    int                        status;
    logic [31:0]               rdata;
    logic [8:0]                name;
    logic [31:0]               value;

    // updates at edges 1 to 5 with the cleared word, a read of ID
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      reset_at_ring_edge(2'b10, 1'b1);
      repeat (edge_index - 1) @(negedge ring_clk);
      ring_update(2'b00, 0, 0, 0);
      if (edge_index <= 4) begin
        host_shift(ring_blank_word(), answer);
        if (answer !== (edge_index <= 2 ? 43'd0 : 43'(RING_STATUS_REFUSED))) begin
          fail($sformatf("update at edge %0d after a ring reset leaves the word %h", edge_index, answer));
        end
      end else begin
        host_poll(RING_SETTLE_CYCLES, status, rdata, name);
        check_report("update at edge 5 after a ring reset", status, rdata, name,
                     status_set(RING_STATUS_DONE), 1'b0, ADDRESS_ID, ID_VALUE, 32'hFFFFFFFF);
      end
      progress();
    end

    // shifts from edge 1, of which edges 1 and 2 must be lost, then a write
    value = $urandom;
    word  = ring_pack(1'b1, ADDRESS_THRESHOLD, value);
    model = '0;
    reset_at_ring_edge(2'b10, 1'b1);
    for (int edge_index = 1; edge_index <= 2 + 2 * RING_WORD_BITS; edge_index++) begin
      if (edge_index <= 2) begin
        shift_en  = 1'b1;
        shift_bit = 1'b1;
      end else if (edge_index <= 2 + RING_WORD_BITS) begin
        shift_en  = ($urandom_range(3, 0) != 0);
        shift_bit = 1'($urandom);
      end else begin
        shift_en  = 1'b1;
        shift_bit = word[edge_index - 3 - RING_WORD_BITS];
      end
      if (ring_so !== model[0]) begin
        fail($sformatf("ring_so is %b before edge %0d after a ring reset, expected %b",
                       ring_so, edge_index, model[0]));
      end
      ring_en = shift_en;
      ring_si = shift_bit;
      @(posedge ring_clk);
      if (shift_en && edge_index >= 3) begin
        model = {shift_bit, model[RING_WORD_BITS-1:1]};
      end
      @(negedge ring_clk);
    end
    ring_en = 1'b0;
    ring_si = 1'b0;
    ring_update(2'b00, 0, 0, 0);
    host_poll(RING_SETTLE_CYCLES, status, rdata, name);
    check_report("write shifted in from edge 3 after a ring reset", status, rdata, name,
                 status_set(RING_STATUS_DONE), 1'b1, ADDRESS_THRESHOLD, value, 32'hFFFFFFFF);
    host_access(1'b0, ADDRESS_THRESHOLD, 0, status, rdata, name);
    check_report("read after the first write", status, rdata, name, status_set(RING_STATUS_DONE),
                 1'b0, ADDRESS_THRESHOLD, value, 32'hFFFFFFFF);
  endtask

  // Ring resets of the minimum length from every 8 ns of a write access,
  // which hits each clk and ring_clk cycle of the crossing.
  task automatic ring_reset_sweep();
    int          status;
    logic [31:0] rdata;
    logic [8:0]  name;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    longint      delay_ps;
    logic [RING_WORD_BITS-1:0] shifted_out;

    old_value = 32'h6000;
    host_access(1'b1, ADDRESS_THRESHOLD, old_value, status, rdata, name);
    check_report("sweep start", status, rdata, name, status_set(RING_STATUS_DONE), 1'b1,
                 ADDRESS_THRESHOLD, old_value, 32'hFFFFFFFF);

    for (int point = 0; point < SWEEP_POINTS; point++) begin
      delay_ps  = point * SWEEP_STEP_PS + 300;
      new_value = 32'h6100 + point;
      host_shift(ring_pack(1'b1, ADDRESS_THRESHOLD, new_value), shifted_out);
      ring_update(2'b10, delay_ps, 0, RESET_LENGTH_PS);
      wait_armed_resets(delay_ps, 0);

      host_update_first();
      host_poll(RING_SETTLE_CYCLES, status, rdata, name);
      check_report($sformatf("first update after a ring reset at %0d ps", delay_ps), status, rdata,
                   name, status_set(RING_STATUS_DONE), 1'b0, ADDRESS_ID, ID_VALUE, 32'hFFFFFFFF);

      // The write may or may not land until the core has surely completed it.
      host_access(1'b0, ADDRESS_THRESHOLD, 0, status, rdata, name);
      expected = new_value;
      if (delay_ps < WRITE_LANDED_PS && rdata === old_value) begin
        expected = old_value;
      end
      check_report($sformatf("write cut by a ring reset at %0d ps", delay_ps), status, rdata, name,
                   status_set(RING_STATUS_DONE), 1'b0, ADDRESS_THRESHOLD, expected, 32'hFFFFFFFF);
      old_value = rdata;
      progress();
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset phases
  // --------------------------------------------------------------------------
  task automatic core_first_access();
    logic [RING_WORD_BITS-1:0] answer;
    logic [RING_WORD_BITS-1:0] shifted_out;
    int                        status;
    logic [31:0]               rdata;
    logic [8:0]                name;
    logic [31:0]               value;

    // Beats flood the port from before the reset to edge 4, so OVERRUNS
    // counts 1 only if edges 3 and 4 took beats and nothing earlier did.
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      host_shift(ring_pack(1'b0, ADDRESS_OVERRUNS, 0), shifted_out);
      traffic_mode = TRAFFIC_FLOOD;
      reset_at_ring_edge(2'b01, 1'b0);
      results_quiet = 1'b1;
      repeat (edge_index - 1) @(negedge ring_clk);
      ring_update(2'b00, 0, 0, 0);
      if (edge_index <= 2) begin
        host_shift(ring_blank_word(), answer);
        status = ring_status(answer);
        check_report($sformatf("update at edge %0d after a core reset", edge_index), status,
                     ring_rdata(answer), ring_name(answer), status_set(RING_STATUS_REFUSED), 1'b0,
                     ADDRESS_OVERRUNS, 0, 32'hFFFFFFFF);
      end else begin
        host_poll(RING_SETTLE_CYCLES, status, rdata, name);
        check_report("update at edge 3 after a core reset", status, rdata, name,
                     status_set(RING_STATUS_DONE), 1'b0, ADDRESS_OVERRUNS, 1, 32'hFFFFFFFF);
      end
      progress();
    end

    // Updates at edges 1 to 4 of a core reset. The core_in_reset flag needs
    // up to three edges to reach the ring side, so an earlier update may be
    // taken and must then be aborted, and one at edge 4 must be refused.
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      value = 32'h6400 + edge_index;
      host_shift(ring_pack(1'b1, ADDRESS_THRESHOLD, value), shifted_out);
      @(posedge ring_clk);
      armed_length_ps     = RESET_LENGTH_PS;
      core_reset_delay_ps = RELEASE_OFFSET_PS;
      -> core_reset_armed;
      repeat (edge_index) @(negedge ring_clk);
      ring_update(2'b00, 0, 0, 0);
      wait (rst_n === 1'b1);
      @(negedge ring_clk);
      host_poll(0, status, rdata, name);
      check_report($sformatf("update at edge %0d of a core reset", edge_index), status, rdata, name,
                   edge_index < 4 ? status_set(RING_STATUS_REFUSED) | status_set(RING_STATUS_ABORTED)
                                  : status_set(RING_STATUS_REFUSED),
                   1'b1, ADDRESS_THRESHOLD, value, 32'hFFFFFFFF);
      $display("update at edge %0d of a core reset: status %0d", edge_index, status);
      host_access(1'b0, ADDRESS_THRESHOLD, 0, status, rdata, name);
      check_report($sformatf("read after an update at edge %0d of a core reset", edge_index), status,
                   rdata, name, status_set(RING_STATUS_DONE), 1'b0, ADDRESS_THRESHOLD, 0, 32'hFFFFFFFF);
    end

    // A write at edge 3, after an update at the last edge of the reset. The
    // update must be refused, because core_in_reset has had four edges to
    // reach the ring side, and an accepted one would be aborted.
    value = $urandom;
    host_access(1'b1, ADDRESS_THRESHOLD, ~value, status, rdata, name);
    host_shift(ring_pack(1'b1, ADDRESS_THRESHOLD, value), shifted_out);
    @(posedge ring_clk);
    armed_length_ps     = RESET_LENGTH_PS;
    core_reset_delay_ps = RELEASE_OFFSET_PS;
    -> core_reset_armed;
    repeat (4) @(negedge ring_clk);
    ring_update(2'b00, 0, 0, 0);
    while (rst_n !== 1'b1 || ring_edges_after_core != 2) begin
      @(negedge ring_clk);
    end
    ring_update(2'b00, 0, 0, 0);
    host_poll(RING_SETTLE_CYCLES, status, rdata, name);
    check_report("write at edge 3 after a core reset", status, rdata, name,
                 status_set(RING_STATUS_DONE), 1'b1, ADDRESS_THRESHOLD, value, 32'hFFFFFFFF);
    host_access(1'b0, ADDRESS_THRESHOLD, 0, status, rdata, name);
    check_report("read after the write at edge 3", status, rdata, name, status_set(RING_STATUS_DONE),
                 1'b0, ADDRESS_THRESHOLD, value, 32'hFFFFFFFF);
    results_quiet = 1'b0;
  endtask

  // Core resets of the minimum length from every 8 ns of a write access. The
  // access is aborted if the reset can reach the ring side before the
  // decision (at least nine ring_clk edges after the update), and done if
  // it comes after the longest access time.
  task automatic core_reset_sweep();
    int          status;
    logic [31:0] rdata;
    logic [8:0]  name;
    logic [31:0] new_value;
    logic [3:0]  allowed;
    longint      delay_ps;
    logic [RING_WORD_BITS-1:0] shifted_out;

    for (int point = 0; point < SWEEP_POINTS; point++) begin
      delay_ps  = point * SWEEP_STEP_PS + 300;
      new_value = 32'h6200 + point;
      if (delay_ps < ABORTED_BEFORE_PS) begin
        allowed = status_set(RING_STATUS_ABORTED);
      end else if (delay_ps >= DONE_FROM_PS) begin
        allowed = status_set(RING_STATUS_DONE);
      end else begin
        allowed = status_set(RING_STATUS_DONE) | status_set(RING_STATUS_ABORTED);
      end
      host_shift(ring_pack(1'b1, ADDRESS_THRESHOLD, new_value), shifted_out);
      ring_update(2'b01, 0, delay_ps, RESET_LENGTH_PS);
      wait_armed_resets(0, delay_ps);

      host_poll(0, status, rdata, name);
      check_report($sformatf("write with a core reset at %0d ps", delay_ps), status, rdata, name,
                   allowed, 1'b1, ADDRESS_THRESHOLD, new_value, 32'hFFFFFFFF);
      host_access(1'b0, ADDRESS_THRESHOLD, 0, status, rdata, name);
      check_report($sformatf("read after a core reset at %0d ps", delay_ps), status, rdata, name,
                   status_set(RING_STATUS_DONE), 1'b0, ADDRESS_THRESHOLD, 0, 32'hFFFFFFFF);
      progress();
    end
  endtask

  // Both resets of the minimum length, the first from every 8 ns of a write
  // access and the second up to 160 ns later, in turn released together,
  // core first and ring first.
  task automatic both_reset_sweep();
    int          status;
    logic [31:0] rdata;
    logic [8:0]  name;
    longint      start_ps;
    longint      apart_ps;
    longint      ring_delay_ps;
    longint      core_delay_ps;
    logic [RING_WORD_BITS-1:0] shifted_out;

    for (int point = 0; point < SWEEP_POINTS; point++) begin
      start_ps      = point * SWEEP_STEP_PS + 300;
      apart_ps      = longint'($urandom_range(159000, 1000));
      ring_delay_ps = start_ps + (point % 3 == 1 ? apart_ps : 0);
      core_delay_ps = start_ps + (point % 3 == 2 ? apart_ps : 0);
      host_shift(ring_pack(1'b1, ADDRESS_THRESHOLD, 32'h6300 + point), shifted_out);
      ring_update(2'b11, ring_delay_ps, core_delay_ps, RESET_LENGTH_PS);
      wait_armed_resets(ring_delay_ps, core_delay_ps);

      host_update_first();
      host_poll(RING_SETTLE_CYCLES, status, rdata, name);
      check_report($sformatf("first update after ring and core resets at %0d and %0d ps",
                             ring_delay_ps, core_delay_ps), status, rdata, name,
                   status_set(RING_STATUS_DONE), 1'b0, ADDRESS_ID, ID_VALUE, 32'hFFFFFFFF);
      host_access(1'b0, ADDRESS_THRESHOLD, 0, status, rdata, name);
      check_report($sformatf("read after ring and core resets at %0d and %0d ps",
                             ring_delay_ps, core_delay_ps), status, rdata, name,
                   status_set(RING_STATUS_DONE), 1'b0, ADDRESS_THRESHOLD, 0, 32'hFFFFFFFF);
      progress();
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset from a random state
  // --------------------------------------------------------------------------
  logic [31:0] register_value [256];
  logic [31:0] register_other [256];
  bit          register_either[256];

  task automatic random_write(input logic [1:0] reset_mask, input longint ring_delay_ps,
                              input longint core_delay_ps, output logic [7:0] address,
                              output logic [31:0] value);
    logic [RING_WORD_BITS-1:0] shifted_out;
    int                        status;
    logic [31:0]               rdata;
    logic [8:0]                name;

    do begin
      address = MAP_ADDRESS[$urandom_range(LISTED_SIZE - 1, 1)];
    end while (!register_writable(address));
    value = $urandom;
    if (address == ADDRESS_CONTROL) begin
      value = ($urandom_range(3, 0) == 0);
    end else if (address == ADDRESS_RATIO) begin
      value = $urandom_range(67000, 64000);
    end
    host_shift(ring_pack(1'b1, address, value), shifted_out);
    ring_update(reset_mask, ring_delay_ps, core_delay_ps, RESET_LENGTH_PS);
    if (reset_mask == 2'b00) begin
      host_poll(RING_SETTLE_CYCLES, status, rdata, name);
      check_report("random write", status, rdata, name, status_set(RING_STATUS_DONE), 1'b1, address,
                   value, 32'hFFFFFFFF);
      register_value[address]  = register_written(address, value);
      register_either[address] = 1'b0;
    end
  endtask

  task automatic random_read();
    int          status;
    logic [31:0] rdata;
    logic [8:0]  name;
    logic [7:0]  address;
    logic [31:0] mask;

    address = MAP_ADDRESS[$urandom_range(MAP_SIZE - 1, 0)];
    mask    = (register_writable(address) || address == ADDRESS_ID) ? 32'hFFFFFFFF : 32'h0;
    host_access(1'b0, address, 0, status, rdata, name);
    check_report("random read", status, rdata, name, status_set(RING_STATUS_DONE), 1'b0, address,
                 address == ADDRESS_ID ? ID_VALUE : register_value[address], mask);
  endtask

  task automatic read_every_register(input string what, input bit core_was_reset);
    int          status;
    logic [31:0] rdata;
    logic [8:0]  name;
    logic [7:0]  address;
    logic [31:0] expected;
    logic [31:0] mask;

    for (int index = 0; index < MAP_SIZE; index++) begin
      address = MAP_ADDRESS[index];
      host_access(1'b0, address, 0, status, rdata, name);
      expected = register_reset(address);
      mask     = 32'hFFFFFFFF;
      if (core_was_reset) begin
        if (address == ADDRESS_OVERRUNS) begin
          expected = 1;
        end
      end else if (address == ADDRESS_OVERRUNS) begin
        expected = overruns_model;
      end else if (register_writable(address)) begin
        expected = register_value[address];
        if (register_either[address] && rdata === register_other[address]) begin
          expected = register_other[address];
        end
      end else if (index < LISTED_SIZE && address != ADDRESS_ID) begin
        mask = 32'h0;
      end
      check_report($sformatf("%s, register %h", what, address), status, rdata, name,
                   status_set(RING_STATUS_DONE), 1'b0, address, expected, mask);
    end
  endtask

  // Random beats, writes, reads and ready, then the reset of reset_mask at a
  // random point of one more write, and every register and output checked.
  task automatic random_state_reset(input logic [1:0] reset_mask, input int min_cycles,
                                    input int max_cycles, input int max_ready_pct);
    int          status;
    logic [31:0] rdata;
    logic [8:0]  name;
    logic [7:0]  address;
    logic [31:0] value;
    longint      round_end;
    longint      ring_delay_ps;
    longint      core_delay_ps;
    longint      start_ps;
    longint      apart_ps;

    $display("random state, reset mask %b, at cycle %0d", reset_mask, cycle);
    ready_pct  = $urandom_range(max_ready_pct, 0);
    ready_mode = READY_RANDOM;
    for (int index = 0; index < 256; index++) begin
      register_value[index]  = register_reset(8'(index));
      register_either[index] = 1'b0;
    end
    for (int index = 1; index < LISTED_SIZE; index++) begin
      if (register_writable(MAP_ADDRESS[index])) begin
        address = MAP_ADDRESS[index];
        value   = $urandom;
        if (address == ADDRESS_CONTROL) begin
          value = 0;
        end
        host_access(1'b1, address, value, status, rdata, name);
        check_report("random start", status, rdata, name, status_set(RING_STATUS_DONE), 1'b1, address,
                     value, 32'hFFFFFFFF);
        register_value[address] = register_written(address, value);
      end
    end

    traffic_mode = TRAFFIC_RANDOM;
    round_end    = cycle + $urandom_range(max_cycles, min_cycles);
    while (cycle < round_end) begin
      if ($urandom_range(2, 0) != 0) begin
        random_write(2'b00, 0, 0, address, value);
      end else begin
        random_read();
      end
    end

    // With max_ready_pct at 0 the round goes on until a result waits on the
    // port, so that the reset meets a full queue. The freeze bit is cleared
    // first, because a random write may have set it.
    if (max_ready_pct == 0) begin
      host_access(1'b1, ADDRESS_CONTROL, 0, status, rdata, name);
      register_value[ADDRESS_CONTROL] = 0;
      round_end = cycle + RESULT_WAIT_LIMIT;
      while (res_valid !== 1'b1 && cycle < round_end) begin
        random_read();
      end
      if (res_valid !== 1'b1) begin
        fail($sformatf("no result formed in %0d cycles of random beats", RESULT_WAIT_LIMIT));
      end
    end

    // the reset
    start_ps      = longint'($urandom_range(700000, 0));
    apart_ps      = longint'($urandom_range(160000, 0));
    ring_delay_ps = start_ps + ($urandom_range(1, 0) ? apart_ps : 0);
    core_delay_ps = start_ps + (ring_delay_ps == start_ps ? apart_ps : 0);
    if (reset_mask == 2'b10) begin
      core_delay_ps = 0;
    end else if (reset_mask == 2'b01) begin
      ring_delay_ps = 0;
    end
    flood_on_reset = reset_mask[0];
    random_write(reset_mask, ring_delay_ps, core_delay_ps, address, value);
    $display("reset at %0d ps (ring) and %0d ps (core) into a write of %h to %h, res_valid %b",
             ring_delay_ps, core_delay_ps, value, address, res_valid);
    if (!reset_mask[0]) begin
      register_other[address]  = register_written(address, value);
      register_either[address] = 1'b1;
    end
    wait_armed_resets(ring_delay_ps, core_delay_ps);

    // first access
    if (reset_mask[1]) begin
      host_update_first();
      host_poll(RING_SETTLE_CYCLES, status, rdata, name);
      check_report("first update after the reset", status, rdata, name, status_set(RING_STATUS_DONE),
                   1'b0, ADDRESS_ID, ID_VALUE, 32'hFFFFFFFF);
    end else begin
      host_poll(0, status, rdata, name);
      check_report("write cut by the core reset", status, rdata, name,
                   status_set(RING_STATUS_DONE) | status_set(RING_STATUS_ABORTED), 1'b1, address,
                   value, 32'hFFFFFFFF);
    end

    if (reset_mask[0]) begin
      wait (traffic_mode == TRAFFIC_OFF);
      results_quiet = 1'b1;
    end
    stop_traffic();
    read_every_register(reset_mask[0] ? "after a core reset from a random state"
                                      : "after a ring reset from a random state", reset_mask[0]);
    results_quiet = 1'b0;
    ready_mode    = READY_RANDOM;
  endtask

  // --------------------------------------------------------------------------
  // Ratio write at the start decision
  // --------------------------------------------------------------------------
  // After a core reset frame f holds beats 512f to 512f + 511 at both sweep
  // ratios, because 65537 moves the frame start by 1/128 beat a frame only.
  // With STEP, LOOP_KP and LOOP_KI at their reset value of 0 the loop never
  // moves the ratio, so CUR_RATIO after a result is the ratio of that symbol.
  // The offsets fall from early to late writes, because a write that waits
  // for the next symbol would mark that symbol first for another reason.
  localparam int         DECISION_FIRST_OFFSET = 4;
  localparam int         DECISION_OFFSETS      = 5;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h10;
  localparam logic [7:0] ADDRESS_CUR_RATIO     = 8'h11;
  localparam logic [7:0] ADDRESS_LAST_LOW      = 8'h12;

  bit     feeder_on       = 1'b0;
  int     feeder_beats    = 0;
  int     feeder_wait     = 0;
  int     feeder_hold_at  = -1;
  bit     feeder_armed    = 1'b0;
  int     feeder_target   = 0;
  int     rises_since_arm = 0;
  realtime last_rise_ns   = 0.0;
  realtime rise_period_ns = 0.0;

  always @(posedge clk) begin
    if (last_rise_ns > 0.0) begin
      rise_period_ns = $realtime - last_rise_ns;
    end
    last_rise_ns = $realtime;
    rises_since_arm++;
  end

  // One beat every 96 cycles. The beat numbered feeder_hold_at waits until
  // it is armed and then goes out at rising edge feeder_target after the arm.
  always @(negedge clk) begin
    if (feeder_on) begin
      smp_valid = 1'b0;
      if (feeder_wait > 0) begin
        feeder_wait--;
      end
      if (feeder_wait == 0 && (feeder_beats != feeder_hold_at
                               || (feeder_armed && rises_since_arm == feeder_target - 1))) begin
        smp_valid    = 1'b1;
        smp_data     = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        if (debug && feeder_armed) begin
          $display("held beat %0d at the rising edge of %0.3f ns", feeder_beats, $realtime + rise_period_ns / 2.0);
        end
        feeder_armed = 1'b0;
        feeder_beats++;
        feeder_wait  = 96;
        progress();
      end
    end
  end

  // The update is taken at the second rising ring_clk edge after the arm,
  // 60 ns later. The held beat goes out offset rising clk edges after that
  // edge, or before it for an offset of 0 or less.
  task automatic arm_update(input int offset);
    realtime update_ns;
    realtime next_rise_ns;
    int      rises_before;

    update_ns    = $realtime + 1.5 * RING_PERIOD_NS;
    next_rise_ns = last_rise_ns + rise_period_ns;
    rises_before = int'($floor((update_ns - next_rise_ns) / rise_period_ns)) + 1;
    rises_since_arm = 0;
    feeder_target   = rises_before + offset;
    feeder_armed    = 1'b1;
    @(negedge ring_clk);
    ring_upd = 1'b1;
    @(posedge ring_clk);
    if (debug) begin
      $display("update at %0.3f ns, %0d rising edges after the arm, held beat at edge %0d",
               $realtime, rises_before, feeder_target);
    end
    @(negedge ring_clk);
    ring_upd = 1'b0;
  endtask

  task automatic ratio_decision_sweep();
    int          status;
    logic [31:0] rdata;
    logic [8:0]  name;
    logic [31:0] value;
    logic [31:0] last_ratio;
    logic [31:0] ratio;
    logic [31:0] status_word;
    logic [31:0] last_low;
    logic [RING_WORD_BITS-1:0] shifted_out;
    int          frame;
    int          offset;
    int          held_count;
    int          applied_count;

    $display("ratio write at the start decision: from cycle %0d", cycle);
    results_free  = 1'b1;
    ready_mode    = READY_RANDOM;
    held_count    = 0;
    applied_count = 0;
    pulse_reset(2'b01, RESET_LENGTH_PS);
    repeat (4) @(negedge clk);
    last_ratio     = 32'd65536;
    feeder_beats   = 0;
    feeder_wait    = 0;
    feeder_hold_at = 2 * 512 - 1;
    feeder_on      = 1'b1;

    for (int index = 0; index < DECISION_OFFSETS; index++) begin
      frame  = index + 1;
      offset = DECISION_FIRST_OFFSET - index;
      value  = (index % 2 == 0) ? 32'd65537 : 32'd65536;

      // word in place while the frame's last beat waits
      wait (feeder_beats >= feeder_hold_at - 3);
      @(negedge ring_clk);
      host_shift(ring_pack(1'b1, ADDRESS_RATIO, value), shifted_out);
      while (!(feeder_beats == feeder_hold_at && feeder_wait == 0)) begin
        @(negedge ring_clk);
      end
      arm_update(offset);
      host_poll(RING_SETTLE_CYCLES, status, rdata, name);
      check_report($sformatf("ratio write at offset %0d", offset), status, rdata, name,
                   status_set(RING_STATUS_DONE), 1'b1, ADDRESS_RATIO, value, 32'hFFFFFFFF);
      wait (feeder_beats > feeder_hold_at);
      feeder_hold_at = (frame + 2) * 512 - 1;

      // result of the frame's symbol, then the ratio that it ran at
      wait (free_results >= frame + 1);
      host_access(1'b0, ADDRESS_STATUS, 0, status, status_word, name);
      host_access(1'b0, ADDRESS_CUR_RATIO, 0, status, ratio, name);

      // LAST_LOW holds the beat just taken, bits 6:4 read as zero
      host_access(1'b0, ADDRESS_LAST_LOW, 0, status, last_low, name);
      check_report($sformatf("LAST_LOW after the ratio write at offset %0d", offset), status, last_low,
                   name, status_set(RING_STATUS_DONE), 1'b0, ADDRESS_LAST_LOW,
                   {free_last[31:7], 3'd0, free_last[3:0]}, 32'hFFFFFFFF);
      $display("ratio write %0d at offset %0d: ratio %0d to %0d, pending %b, result %h",
               value, offset, last_ratio, ratio, status_word[1], free_last);
      if (status_word[1]) begin
        held_count++;
      end else begin
        applied_count++;
      end
      if (ratio !== last_ratio && free_last[2] !== 1'b1) begin
        fail($sformatf("ratio write at offset %0d: the symbol applied ratio %0d without the first mark (result %h)",
                       offset, ratio, free_last));
      end
      last_ratio = ratio;
    end

    if (held_count == 0 || applied_count == 0) begin
      fail($sformatf("the ratio writes do not straddle the start decision (%0d held, %0d applied)",
                     held_count, applied_count));
    end
    feeder_on = 1'b0;
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Combined-energy memory at a core reset
  // --------------------------------------------------------------------------
  // The same symbol is cut twice by a core reset in one clk cycle, once in
  // each half of it, and with other samples the second time. The early cut
  // comes 5 ns after a falling edge and the late one 1 ns after the next.
  // Every memory write is taken at a rising clk edge, so both cuts must
  // leave the same words of u_comb written. The count places the cuts among
  // the bins of the first A pass, and the window holds the last bin written.
  localparam int     CUT_CYCLES       = 2652;
  localparam int     CUT_WINDOW_FIRST = 253;
  localparam int     CUT_WINDOW_SIZE  = 7;
  localparam longint CUT_EARLY_PS     = 5000;
  localparam longint CUT_LATE_PS      = 1000;
  localparam logic [7:0] ADDRESS_MEM_DATA = 8'h21;

  task automatic read_comb_window(output logic [31:0] words [CUT_WINDOW_SIZE]);
    int          status;
    logic [31:0] rdata;
    logic [8:0]  name;

    for (int index = 0; index < CUT_WINDOW_SIZE; index++) begin
      host_access(1'b1, ADDRESS_MEM_ADDR, CUT_WINDOW_FIRST + index, status, rdata, name);
      host_access(1'b0, ADDRESS_MEM_DATA, 0, status, words[index], name);
      check_report("u_comb read-back", status, words[index], name, status_set(RING_STATUS_DONE),
                   1'b0, ADDRESS_MEM_DATA, 0, 32'h0);
    end
  endtask

  // A core reset, one frame of small samples at one beat a cycle, and a
  // second core reset delay_ps after the falling clk edge that ends the
  // count of cycles.
  task automatic cut_symbol(input int cycles, input longint delay_ps);
    pulse_reset(2'b01, RESET_LENGTH_PS);
    wait (clk_edges_after_core >= 4);
    @(negedge clk);
    for (int index = 0; index < 512; index++) begin
      smp_valid = 1'b1;
      for (int lane = 0; lane < 16; lane++) begin
        smp_data[16 * lane +: 16] = 16'($signed($urandom_range(400, 0)) - 200);
      end
      @(negedge clk);
    end
    smp_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    #(real'(delay_ps) / 1000.0);
    pulse_reset(2'b01, RESET_LENGTH_PS);
    repeat (8) @(negedge ring_clk);
    progress();
  endtask

  task automatic comb_write_at_reset();
    logic [31:0] prior  [CUT_WINDOW_SIZE];
    logic [31:0] late   [CUT_WINDOW_SIZE];
    logic [31:0] early  [CUT_WINDOW_SIZE];
    int          late_count;
    int          early_count;
    bit          same;

    $display("u_comb at a core reset: from cycle %0d", cycle);
    results_quiet = 1'b1;
    read_comb_window(prior);
    cut_symbol(CUT_CYCLES, CUT_LATE_PS);
    read_comb_window(late);
    cut_symbol(CUT_CYCLES - 1, CUT_EARLY_PS);
    read_comb_window(early);
    results_quiet = 1'b0;

    late_count  = 0;
    early_count = 0;
    same        = 1'b1;
    for (int index = 0; index < CUT_WINDOW_SIZE; index++) begin
      if (debug) begin
        $display("u_comb word %0d: %h, %h after the late cut, %h after the early cut",
                 CUT_WINDOW_FIRST + index, prior[index], late[index], early[index]);
      end
      late_count  += (late[index] !== prior[index]);
      early_count += (early[index] !== late[index]);
      same &= ((late[index] !== prior[index]) == (early[index] !== late[index]));
    end
    $display("u_comb at a core reset: %0d words of the window written by the late cut, %0d by the early cut",
             late_count, early_count);
    if (late_count == 0 || late_count == CUT_WINDOW_SIZE) begin
      fail($sformatf("the last write before the late cut is outside words %0d to %0d",
                     CUT_WINDOW_FIRST, CUT_WINDOW_FIRST + CUT_WINDOW_SIZE - 1));
    end else if (!same) begin
      fail("u_comb: the cuts at both halves of one clk cycle leave different words written");
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset runs
  // --------------------------------------------------------------------------
  task automatic run_reset_phases();
    results_free   = 1'b1;
    ring_start_now = 1'b0;
    ring_en        = 1'b0;
    ring_upd       = 1'b0;
    @(negedge ring_clk);

    if (test_name == "reset_ring") begin
      $display("ring reset: first access at cycle %0d", cycle);
      traffic_mode = TRAFFIC_LEGAL;
      ring_first_access();
      $display("ring reset: sweep at cycle %0d", cycle);
      ring_reset_sweep();
      stop_traffic();
      @(negedge ring_clk);
      random_state_reset(2'b10, 8000, 40000, 100);
    end else if (test_name == "reset_core") begin
      $display("core reset: first access at cycle %0d", cycle);
      ready_mode = READY_RANDOM;
      ready_pct  = 100;
      core_first_access();
      traffic_mode = TRAFFIC_LEGAL;
      ready_pct    = 50;
      $display("core reset: sweep at cycle %0d", cycle);
      core_reset_sweep();
      $display("both resets: sweep at cycle %0d", cycle);
      both_reset_sweep();
      stop_traffic();
      @(negedge ring_clk);
      random_state_reset(2'b01, 20000, 40000, 0);
      @(negedge ring_clk);
      random_state_reset(2'b11, 5000, 60000, 100);
      @(negedge ring_clk);
      comb_write_at_reset();
    end
    $display("reset phases end at cycle %0d, %0d results taken", cycle, free_results);
  endtask

  // --------------------------------------------------------------------------
  // Script threads
  // --------------------------------------------------------------------------
  bit threads_go      = 1'b0;
  bit stream_finished = 1'b0;
  bit ring_finished   = 1'b0;

  initial begin
    wait (threads_go);
    run_stream();
    stream_finished = 1'b1;
  end

  initial begin
    wait (threads_go);
    run_ring();
    ring_finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (checking && cycle - last_progress > longint'(STALL_LIMIT)) begin
      $display("ERROR at %0.1f ns: no progress for %0d cycles (beats %0d, results %0d of %0d)",
               $realtime, STALL_LIMIT, beats_sent, results_seen, results_expected);
      $display("BENCH FAIL (watchdog)");
      $finish(0);
    end
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/top";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready_pct=%d", ready_pct)) begin
      ready_pct = 100;
    end
    debug = $test$plusargs("debug");
    void'($urandom(seed));

    // idle levels
    ring_start_now = 1'b0;
    held_valid     = 1'b0;
    reset_seen     = 1'b0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    smp_valid      = 1'b0;
    smp_data       = '0;
    res_ready      = 1'b0;
    ring_si        = 1'b0;
    ring_en        = 1'b0;
    ring_upd       = 1'b0;
    for (int index = 0; index < RESULT_WORDS; index++) begin
      frame_end_cycle[index] = 0;
      expected[index] = '0;
    end
    for (int index = 0; index < COMMAND_WORDS; index++) begin
      stream_script[index] = '0;
      ring_script[index] = '0;
    end

    // vectors
    $display("test %s from %s, clk %0.3f ns", test_name, case_dir, period_ns);
    $readmemh({case_dir, "/", test_name, ".beats.hex"}, beats);
    $readmemh({case_dir, "/", test_name, ".stream.hex"}, stream_script);
    $readmemh({case_dir, "/", test_name, ".ring.hex"}, ring_script);
    $readmemh({case_dir, "/", test_name, ".results.hex"}, expected);
    if (stream_script[0] === 'x || stream_script[0] == '0) begin
      fail($sformatf("no stream script for test %s", test_name));
      $display("BENCH FAIL");
      $finish(0);
    end

    // first reset, both domains
    checking = 1'b1;
    #(200.0);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    first_release_done = 1'b1;

    threads_go = 1'b1;
    wait (stream_finished && ring_finished);

    // drain, bounded by the watchdog
    wait (results_seen >= results_expected);
    repeat (DRAIN_CYCLES) @(negedge clk);
    run_reset_phases();
    if (test_name == "config") begin
      ratio_decision_sweep();
    end

    if (results_seen != results_expected) begin
      fail($sformatf("%0d results seen, %0d expected", results_seen, results_expected));
    end
    if (symbol_cycles_count > 0) begin
      $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
    end
    $display("classes 0 to 7 of the checked results: %0d %0d %0d %0d %0d %0d %0d %0d",
             class_count[0], class_count[1], class_count[2], class_count[3], class_count[4],
             class_count[5], class_count[6], class_count[7]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish(0);
  end

endmodule
