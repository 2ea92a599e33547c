// ----------------------------------------------------------------------------
// rx_ring_tb.sv : unit testbench of the register ring crossing
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module rx_ring_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int         RING_HALF      = 20000;
  localparam int         RING_PERIOD    = 2 * RING_HALF;
  localparam int         CLK_PERIOD     = 8000;
  localparam int         RESET_MIN      = 4 * RING_PERIOD;
  localparam int         WORD_BITS      = 43;
  localparam int         SWEEP_CYCLES   = 18;
  localparam int         SWEEP_OFFSETS  = 10;

  localparam logic [1:0] STATUS_BUSY    = 2'b00;
  localparam logic [1:0] STATUS_DONE    = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_ABORTED = 2'b11;

  localparam int         PHASE_REQUEST_UP   = 0;
  localparam int         PHASE_ACK_UP       = 1;
  localparam int         PHASE_REQUEST_DOWN = 2;
  localparam int         PHASE_ACK_DOWN     = 3;
  localparam int         PHASE_HOLD         = 4;
  localparam int         PHASE_OTHER        = 5;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        ring_si    = 1'b0;
  logic        ring_en    = 1'b0;
  logic        ring_upd   = 1'b0;
  logic        ring_so;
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

  int          errors;
  string       test_name;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk runs at 8.0 ns. ring_clk gets a random jitter of up to 30 ps a half
  // period, so the phase between them drifts.
  initial begin
    #($urandom_range(CLK_PERIOD - 1, 0));
    forever begin
      #4000 clk = ~clk;
      #4000 clk = ~clk;
    end
  end

  initial begin
    #($urandom_range(RING_PERIOD - 1, 0));
    forever begin
      #(RING_HALF + $urandom_range(60, 0) - 30) ring_clk = ~ring_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  rx_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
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

  rx_ring_cdc u_cdc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  // --------------------------------------------------------------------------
  // Register responder
  // --------------------------------------------------------------------------
  // A write takes effect in the cycle in which acc_valid and acc_done are both
  // high. The registers clear with the core reset, as rx_regs does.
  logic [31:0] registers [256];
  logic        responder_busy;
  int          responder_wait;
  int          delay_min = 0;
  int          delay_max = 20;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (registers[i]) begin
        registers[i] <= '0;
      end
      acc_done       <= 1'b0;
      acc_rdata      <= '0;
      responder_busy <= 1'b0;
      responder_wait <= 0;
    end else begin
      acc_done <= 1'b0;
      if (!acc_valid) begin
        responder_busy <= 1'b0;
      end else if (acc_done) begin
        if (acc_write) begin
          registers[acc_addr] <= acc_wdata;
        end
        responder_busy <= 1'b0;
      end else if (!responder_busy) begin
        responder_busy <= 1'b1;
        responder_wait <= $urandom_range(delay_max, delay_min);
      end else if (responder_wait == 0) begin
        acc_done  <= 1'b1;
        acc_rdata <= registers[acc_addr];
      end else begin
        responder_wait <= responder_wait - 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset history
  // --------------------------------------------------------------------------
  time core_reset_start [$];
  time core_reset_end   [$];
  time ring_reset_end = 0;

  initial begin
    core_reset_start.push_back(0);
    core_reset_end.push_back(0);
  end

  function automatic bit core_reset_within(time from_time, time to_time);
    time end_time;
    foreach (core_reset_start[i]) begin
      end_time = (core_reset_end[i] == 0) ? $time : core_reset_end[i];
      if (core_reset_start[i] <= to_time && end_time >= from_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_started_within(time from_time, time to_time);
    foreach (core_reset_start[i]) begin
      if (core_reset_start[i] >= from_time && core_reset_start[i] <= to_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Expected register contents
  // --------------------------------------------------------------------------
  logic [31:0] expected [256];
  logic        known    [256];

  initial begin
    foreach (expected[i]) begin
      expected[i] = '0;
      known[i]    = 1'b1;
    end
  end

  always @(negedge rst_n) begin
    foreach (expected[i]) begin
      expected[i] = '0;
      known[i]    = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Access monitor
  // --------------------------------------------------------------------------
  // Follows every accepted word to its report and checks the outcome against
  // the resets that overlapped it.
  logic                 access_open;
  logic [WORD_BITS-1:0] access_word;
  logic [WORD_BITS-1:0] issued_word;
  logic [WORD_BITS-1:0] last_report;
  time                  access_update_time;
  time                  access_hold_time;
  time                  access_ready_time;
  int                   reports_done;
  int                   reports_aborted;
  int                   reports_lost;
  int                   latency_min = 1000;
  int                   latency_max = 0;

  initial begin
    access_open     = 1'b0;
    reports_done    = 0;
    reports_aborted = 0;
    reports_lost    = 0;
    errors          = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps %s: %s", $time, test_name, message);
  endtask

  task automatic check_report(input logic [WORD_BITS-1:0] report);
    logic [1:0]  status;
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
    int          latency;

    status = report[1:0];
    write  = report[42];
    addr   = report[41:34];
    data   = report[33:2];

    if (!access_open) begin
      fail("report without an accepted access");
      return;
    end
    access_open = 1'b0;
    last_report = report;

    if (report[42:34] != access_word[42:34]) begin
      fail($sformatf("report fields %h differ from the accepted word %h", report, access_word));
    end

    case (status)
      STATUS_DONE: begin
        reports_done++;
        latency = int'((access_ready_time - access_update_time + RING_PERIOD / 2) / RING_PERIOD) + 1;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (!core_reset_within(access_update_time - RESET_MIN, $time) && ring_reset_end < access_update_time
            && latency > 14 + (answer_cycles * CLK_PERIOD + RING_PERIOD - 1) / RING_PERIOD) begin
          fail($sformatf("report after %0d cycles for an answer in %0d", latency, answer_cycles));
        end
        if (core_reset_within(access_update_time, access_hold_time)) begin
          fail("done reported for an access that a core reset overlapped");
        end
        if (write) begin
          if (data != access_word[33:2]) begin
            fail("write report does not echo the write data");
          end
          if (core_reset_started_within(access_update_time, $time)) begin
            known[addr] = 1'b0;
          end else begin
            expected[addr] = data;
            known[addr]    = 1'b1;
          end
        end else if (known[addr] && !core_reset_started_within(access_update_time, $time)) begin
          if (data != expected[addr]) begin
            fail($sformatf("read of %0d returned %h, expected %h", addr, data, expected[addr]));
          end
        end
      end

      STATUS_ABORTED: begin
        reports_aborted++;
        if (!core_reset_within(access_update_time - 4 * RING_PERIOD, $time)) begin
          fail("aborted without a core reset");
        end
        // An aborted write either landed before the core reset cleared it or
        // never lands, so the expected value stays the reset value.
        if (!write && data != 32'd0) begin
          fail("aborted read carries data");
        end
      end

      default: begin
        fail($sformatf("report status %0d", status));
      end
    endcase
  endtask

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (u_ring.accept) begin
        access_open        = 1'b1;
        access_word        = u_ring.shift_q;
        issued_word        = u_ring.shift_q;
        access_update_time = $time;
        access_hold_time   = $time;
      end
      if (u_ring.state_q == u_ring.RELEASE && !u_ring.ack_sync) begin
        access_hold_time = $time;
      end
      if (u_ring.state_q == u_ring.HOLD && u_ring.hold_count_q == u_ring.HOLD_LAST) begin
        access_ready_time = $time;
      end
      if (u_ring.state_q == u_ring.REPORT && !ring_en && !ring_upd) begin
        check_report(u_ring.report_word);
      end
    end
  end

  // A ring reset forgets the access, so a write in flight may or may not land.
  always @(negedge ring_rst_n) begin
    if (access_open) begin
      reports_lost++;
      if (access_word[42]) begin
        known[access_word[41:34]] = 1'b0;
      end
      access_open = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing checks
  // --------------------------------------------------------------------------
  logic [40:0] held_previous;
  logic        req_previous   = 1'b0;
  logic        ack_previous   = 1'b0;
  logic [31:0] rdata_previous;
  logic        valid_previous = 1'b0;
  logic [40:0] access_previous;

  int answer_count  = 0;
  int answer_cycles = 0;
  int answer_min    = 1000;
  int answer_max    = 0;

  always @(posedge clk) begin
    if (acc_valid) begin
      answer_count++;
      if (acc_done) begin
        answer_cycles = answer_count;
        if (answer_count < answer_min) answer_min = answer_count;
        if (answer_count > answer_max) answer_max = answer_count;
      end
    end else begin
      answer_count = 0;
    end
    if ((req_previous || ack_previous) && {ring_write, ring_addr, ring_wdata} != held_previous) begin
      fail("held word changed while the request or acknowledge was up");
    end
    if (ack_previous && core_ack && core_rdata != rdata_previous) begin
      fail("core_rdata changed while core_ack was up");
    end
    if (valid_previous && acc_valid && {acc_write, acc_addr, acc_wdata} != access_previous) begin
      fail("acc word changed while acc_valid was up");
    end
    if (!valid_previous && acc_valid && {acc_write, acc_addr, acc_wdata} != issued_word[42:2]) begin
      fail($sformatf("core took %h, ring issued %h", {acc_write, acc_addr, acc_wdata}, issued_word[42:2]));
    end
    held_previous   = {ring_write, ring_addr, ring_wdata};
    req_previous    = ring_req;
    ack_previous    = core_ack;
    rdata_previous  = core_rdata;
    valid_previous  = acc_valid;
    access_previous = {acc_write, acc_addr, acc_wdata};
  end

  always @(posedge ring_req) begin
    if (core_ack) begin
      fail("request raised while the acknowledge was still up");
    end
  end

  // --------------------------------------------------------------------------
  // Host
  // --------------------------------------------------------------------------
  // The host drives on the falling edge. Every task starts and ends on one,
  // so ring_upd follows the last shift without an idle cycle between.
  task automatic shift_word(input logic [WORD_BITS-1:0] word_in, output logic [WORD_BITS-1:0] word_out,
                            input bit do_update);
    for (int i = 0; i < WORD_BITS; i++) begin
      word_out[i] = ring_so;
      ring_si     = word_in[i];
      ring_en     = 1'b1;
      @(negedge ring_clk);
    end
    ring_en  = 1'b0;
    ring_upd = do_update;
    if (do_update) begin
      @(negedge ring_clk);
      ring_upd = 1'b0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  function automatic logic [WORD_BITS-1:0] make_word(input bit write, input int addr, input logic [31:0] data);
    return {write, addr[7:0], data, STATUS_BUSY};
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    return make_word(1'($urandom), $urandom_range(7, 0), $urandom);
  endfunction

  // Shift out until the report replaces the busy word.
  task automatic poll_report(input logic [WORD_BITS-1:0] word, output logic [WORD_BITS-1:0] report);
    logic [WORD_BITS-1:0] seen;
    for (int poll = 0; poll < 200; poll++) begin
      idle(4);
      shift_word('0, seen, 1'b0);
      if (seen[1:0] != STATUS_BUSY) begin
        report = seen;
        if (seen != last_report) begin
          fail($sformatf("ring_so gave %h, the ring reported %h", seen, last_report));
        end
        return;
      end
    end
    fail("no report after 200 polls");
    report = '0;
  endtask

  // Start an access and wait for its report; refused updates are retried.
  task automatic host_access(input logic [WORD_BITS-1:0] word, output logic [WORD_BITS-1:0] report,
                             input int max_tries);
    logic [WORD_BITS-1:0] seen;
    for (int attempt = 0; attempt < max_tries; attempt++) begin
      shift_word(word, seen, 1'b1);
      shift_word('0, seen, 1'b0);
      if (seen[1:0] == STATUS_BUSY) begin
        if (seen[42:2] != word[42:2]) begin
          fail("busy word does not hold the accepted fields");
        end
        poll_report(word, report);
        return;
      end
      if (seen[1:0] != STATUS_REFUSED) begin
        fail($sformatf("update answered with status %0d", seen[1:0]));
      end
      idle(2);
    end
    fail($sformatf("update refused %0d times", max_tries));
    report = '0;
  endtask

  task automatic expect_done(input logic [WORD_BITS-1:0] word, input int max_tries);
    logic [WORD_BITS-1:0] report;
    host_access(word, report, max_tries);
    if (report[1:0] != STATUS_DONE) begin
      fail($sformatf("access %h reported status %0d", word, report[1:0]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Both are asserted at any time and released just after an edge of their
  // own clock, as the reset synchronizers of the top release them.
  task automatic ring_reset_pulse();
    logic [40:0] held;
    held       = {ring_write, ring_addr, ring_wdata};
    ring_rst_n = 1'b0;
    fork
      begin
        #(5 * CLK_PERIOD);
        if (acc_valid || (core_ack && rst_n)) begin
          fail("core did not abandon the access after a ring reset");
        end
      end
    join_none
    #(RESET_MIN);
    @(posedge ring_clk);
    #100;
    ring_rst_n     = 1'b1;
    ring_reset_end = $time;
    if ({ring_write, ring_addr, ring_wdata} != held) begin
      fail("ring reset changed the held word");
    end
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_reset_start.push_back($time);
    core_reset_end.push_back(0);
    #1;
    if (acc_valid || core_ack || !core_in_reset) begin
      fail("core side not cleared by rst_n");
    end
    #(RESET_MIN - 1);
    @(posedge clk);
    #100;
    rst_n = 1'b1;
    core_reset_end[core_reset_end.size() - 1] = $time;
  endtask

  function automatic int phase_now();
    if (ring_req && !core_ack) return PHASE_REQUEST_UP;
    if (ring_req && core_ack) return PHASE_ACK_UP;
    if (!ring_req && core_ack) return PHASE_REQUEST_DOWN;
    if (u_ring.state_q == u_ring.RELEASE) return PHASE_ACK_DOWN;
    if (u_ring.state_q == u_ring.HOLD) return PHASE_HOLD;
    return PHASE_OTHER;
  endfunction

  // Update in the first ring_clk cycle after the reset ends: refused.
  task automatic first_cycle_update();
    logic [WORD_BITS-1:0] seen;
    ring_upd = 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_upd = 1'b0;
    shift_word('0, seen, 1'b0);
    if (seen[1:0] != STATUS_REFUSED) begin
      fail($sformatf("update in the first cycle after reset gave status %0d", seen[1:0]));
    end
  endtask

  task automatic wait_quiet();
    int cycles;
    cycles = 0;
    while ((u_ring.state_q != u_ring.IDLE || access_open) && cycles < 400) begin
      idle(1);
      cycles++;
    end
    if (cycles >= 400) begin
      fail("ring side never returned to idle");
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_normal();
    logic [WORD_BITS-1:0] report;
    test_name = "normal";
    for (int n = 0; n < 60; n++) begin
      expect_done(random_word(), 1);
    end
    delay_min = 0;
    delay_max = 0;
    for (int n = 0; n < 10; n++) begin
      expect_done(random_word(), 1);
    end
    delay_max = 20;
    for (int addr = 0; addr < 8; addr++) begin
      host_access(make_word(1'b0, addr, '0), report, 1);
    end
    $display("FIGURE ring_access_cycles_min %0d", latency_min);
    $display("FIGURE ring_access_cycles_max %0d", latency_max);
    $display("FIGURE ring_answer_cycles_min %0d", answer_min);
    $display("FIGURE ring_answer_cycles_max %0d", answer_max);
  endtask

  task automatic test_refused();
    logic [WORD_BITS-1:0] word_first;
    logic [WORD_BITS-1:0] word_second;
    logic [WORD_BITS-1:0] seen;
    logic [WORD_BITS-1:0] report;
    test_name = "refused";

    // prepare both addresses
    expect_done(make_word(1'b1, 3, 32'h1111_0003), 1);
    expect_done(make_word(1'b1, 4, 32'h1111_0004), 1);

    // second word while the first is pending
    delay_min   = 400;
    delay_max   = 400;
    word_first  = make_word(1'b1, 3, 32'hA5A5_0003);
    word_second = make_word(1'b1, 4, 32'h5A5A_0004);
    shift_word(word_first, seen, 1'b1);
    shift_word(word_second, seen, 1'b1);
    shift_word('0, seen, 1'b0);
    if (seen != {word_second[42:2], STATUS_REFUSED}) begin
      fail($sformatf("second update gave %h", seen));
    end
    poll_report(word_first, report);
    if (report != {word_first[42:2], STATUS_DONE}) begin
      fail($sformatf("first access reported %h", report));
    end

    // update held for two cycles
    shift_word(make_word(1'b0, 3, '0), seen, 1'b0);
    ring_upd = 1'b1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_upd = 1'b0;
    shift_word('0, seen, 1'b0);
    if (seen != {1'b0, 8'd3, 32'd0, STATUS_REFUSED}) begin
      fail($sformatf("repeated update gave %h", seen));
    end
    poll_report(make_word(1'b0, 3, '0), report);
    if (report != {1'b0, 8'd3, 32'hA5A5_0003, STATUS_DONE}) begin
      fail($sformatf("read after refusal reported %h", report));
    end

    // ring_upd during a shift does nothing
    delay_min = 0;
    delay_max = 20;
    for (int i = 0; i < WORD_BITS; i++) begin
      ring_si  = 1'b1;
      ring_en  = 1'b1;
      ring_upd = 1'b1;
      @(negedge ring_clk);
    end
    ring_en  = 1'b0;
    ring_upd = 1'b0;
    idle(20);
    if (ring_req || access_open) begin
      fail("ring_upd with ring_en started an access");
    end

    // the refused write never landed
    host_access(make_word(1'b0, 4, '0), report, 1);
    if (report[33:2] != 32'h1111_0004) begin
      fail("refused write changed the register");
    end
  endtask

  // After a ring reset the first two updates are refused and the third starts.
  task automatic check_refusal_window();
    logic [WORD_BITS-1:0] report;
    wait_quiet();
    ring_reset_pulse();
    ring_upd = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (ring_req != (edge_count == 3)) begin
        fail($sformatf("update at edge %0d after a ring reset: request %0d", edge_count, ring_req));
      end
    end
    ring_upd = 1'b0;
    poll_report('0, report);
    if (report[1:0] != STATUS_DONE) begin
      fail("update at the third edge after a ring reset did not complete");
    end
  endtask

  // Start an access, then reset one side at each ring_clk cycle and sub-cycle
  // offset of the handshake.
  task automatic test_reset_sweep(input bit ring_side);
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] seen;
    int                   hits [6];
    int                   phase;
    test_name = ring_side ? "ring_reset" : "core_reset";
    foreach (hits[i]) hits[i] = 0;
    if (ring_side) begin
      check_refusal_window();
    end

    for (int cycle = 0; cycle < SWEEP_CYCLES; cycle++) begin
      for (int slot = 0; slot < SWEEP_OFFSETS; slot++) begin
        delay_min = 0;
        delay_max = 6;
        wait_quiet();
        word = random_word();
        shift_word(word, seen, 1'b1);
        if (!ring_req && !access_open) begin
          fail("sweep access was not accepted");
        end
        idle(cycle);
        #(slot * (RING_PERIOD / SWEEP_OFFSETS) + $urandom_range(RING_PERIOD / SWEEP_OFFSETS - 1, 0));
        phase = phase_now();
        hits[phase]++;
        if (ring_side) begin
          ring_reset_pulse();
        end else begin
          core_reset_pulse();
        end
        first_cycle_update();
        expect_done(make_word(1'b0, int'(word[41:34]), '0), 10);
        expect_done(random_word(), 1);
      end
    end

    $display("%s phases: request up %0d, acknowledge up %0d, request down %0d, acknowledge down %0d, hold %0d, other %0d",
             test_name, hits[0], hits[1], hits[2], hits[3], hits[4], hits[5]);
    for (int i = PHASE_REQUEST_UP; i <= PHASE_HOLD; i++) begin
      if (hits[i] == 0) begin
        fail($sformatf("handshake phase %0d never reset", i));
      end
    end
  endtask

  // Core reset alone with the ring idle, then two accesses in a row. The
  // first may be refused until the ring sees the reset end.
  task automatic test_core_idle();
    logic [31:0] data;
    int          addr;
    test_name = "core_idle";
    for (int round = 0; round < 20; round++) begin
      delay_min = 0;
      delay_max = 6;
      wait_quiet();
      idle($urandom_range(SWEEP_CYCLES, 0));
      #($urandom_range(RING_PERIOD - 1, 0));
      core_reset_pulse();
      idle($urandom_range(3, 0));
      addr = $urandom_range(7, 0);
      data = $urandom;
      expect_done(make_word(1'b1, addr, data), 10);
      expect_done(make_word(1'b0, addr, '0), 1);
      if (last_report[33:2] != data) begin
        fail($sformatf("read after the core reset gave %h, written %h", last_report[33:2], data));
      end
    end
  endtask

  // Both resets from a random point of traffic, in either order.
  task automatic test_both();
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] seen;
    int                   spacing;
    test_name = "both";
    for (int round = 0; round < 40; round++) begin
      delay_min = 0;
      delay_max = 10;
      wait_quiet();
      word = random_word();
      shift_word(word, seen, 1'b1);
      idle($urandom_range(SWEEP_CYCLES, 0));
      #($urandom_range(RING_PERIOD - 1, 0));
      spacing = $urandom_range(2 * RESET_MIN, 0) - RESET_MIN;
      fork
        begin
          if (spacing > 0) #(spacing);
          ring_reset_pulse();
        end
        begin
          if (spacing < 0) #(-spacing);
          core_reset_pulse();
        end
      join
      first_cycle_update();
      expect_done(make_word(1'b0, int'(word[41:34]), '0), 10);
      expect_done(random_word(), 1);
      expect_done(make_word(1'b0, $urandom_range(7, 0), '0), 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end

    // power-on reset from a random state, released in a random order
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    fork
      begin
        #($urandom_range(100000, 0));
        @(posedge ring_clk);
        #100;
        ring_rst_n = 1'b1;
      end
      begin
        #($urandom_range(100000, 0));
        @(posedge clk);
        #100;
        rst_n = 1'b1;
        core_reset_end[0] = $time;
      end
    join
    idle(6);

    case (test_name)
      "normal":     test_normal();
      "refused":    test_refused();
      "ring_reset": test_reset_sweep(1'b1);
      "core_reset": test_reset_sweep(1'b0);
      "both":       test_both();
      "core_idle":  test_core_idle();
      default: begin
        test_normal();
        test_refused();
        test_reset_sweep(1'b1);
        test_reset_sweep(1'b0);
        test_both();
        test_core_idle();
      end
    endcase
    wait_quiet();

    $display("reports: done %0d, aborted %0d, lost to ring reset %0d", reports_done, reports_aborted, reports_lost);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "ring unit test failed");
    end
  end

  // watchdog
  initial begin
    #(64'd200_000_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
