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

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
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
  // Result checker
  // --------------------------------------------------------------------------
  // Every bench process acts at the falling edge of its clock: it drives the
  // inputs that the design samples at the next rising edge and reads outputs
  // that changed after the last one. This keeps the bench free of races with
  // the design's own edge in every simulator.
  logic        held_valid;
  logic [63:0] held_data;
  bit          reset_seen;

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

    threads_go = 1'b1;
    wait (stream_finished && ring_finished);

    // drain, bounded by the watchdog
    wait (results_seen >= results_expected);
    repeat (DRAIN_CYCLES) @(negedge clk);

    if (results_seen != results_expected) begin
      fail($sformatf("%0d results seen, %0d expected", results_seen, results_expected));
    end
    if (symbol_cycles_count > 0) begin
      $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish(0);
  end

endmodule
