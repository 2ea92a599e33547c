// ----------------------------------------------------------------------------
// rx_partition_tb.sv : self-checking testbench of rx_partition
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rx_partition_tb;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------
  localparam int          FRAME         = 512;
  localparam int          PASSES        = 16;
  localparam int          SYMBOL_BINS   = PASSES * FRAME;
  localparam int          SYMBOL_WORDS  = 8;
  localparam int          MAX_SYMBOLS   = 8;
  localparam int          MAX_BEATS     = 4 * FRAME;
  localparam logic [31:0] END_MARK      = 32'h5EB0_E4D0;
  localparam int          PASS_LIMIT    = 3000;
  localparam int          SYMBOL_LIMIT  = 48000;
  localparam int          STALL_LIMIT   = 6000;
  localparam int          RUN_LIMIT     = 420000;
  localparam int          RANDOM_LIMIT  = 800000;
  localparam real         RESET_NS      = 160.0;
  localparam int          RATIO_LEAD    = 12;
  localparam int          REPORT_LIMIT  = 8;
  localparam int          LATE_STARTS   = 16;
  localparam int          RANDOM_ROUNDS = 5;
  localparam int          TRAFFIC_LIMIT = 60000;

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------
  real         period_ns = 8.333;
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;

  logic [63:0] smp_data;
  logic [1:0]  ctl_wr_en;
  logic [8:0]  ctl_wr_addr0;
  logic [8:0]  ctl_wr_addr1;
  logic        ctl_start;
  logic        ctl_rbuf;
  logic [15:0] ctl_phase;
  logic [17:0] ctl_ratio;
  logic [8:0]  cfg_step;
  logic [23:0] cfg_chirp_freq;
  logic [17:0] cfg_chirp_rate;
  logic [4:0]  cfg_shift;
  logic        bin_valid;
  logic [31:0] bin_energy;
  logic [8:0]  bin_index;
  logic        bin_last;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  rx_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .ctl_wr_en      (ctl_wr_en),
    .ctl_wr_addr0   (ctl_wr_addr0),
    .ctl_wr_addr1   (ctl_wr_addr1),
    .ctl_start      (ctl_start),
    .ctl_rbuf       (ctl_rbuf),
    .ctl_phase      (ctl_phase),
    .ctl_ratio      (ctl_ratio),
    .cfg_step       (cfg_step),
    .cfg_chirp_freq (cfg_chirp_freq),
    .cfg_chirp_rate (cfg_chirp_rate),
    .cfg_shift      (cfg_shift),
    .bin_valid      (bin_valid),
    .bin_energy     (bin_energy),
    .bin_index      (bin_index),
    .bin_last       (bin_last),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  string       test_name;
  logic [63:0] beat_memory   [MAX_BEATS];
  logic [31:0] symbol_memory [MAX_SYMBOLS * SYMBOL_WORDS + 1];
  logic [31:0] energy_memory [MAX_SYMBOLS * SYMBOL_BINS];

  int          symbol_count;
  int          beat_count;
  int          first_beat    [MAX_SYMBOLS];
  logic        symbol_rbuf   [MAX_SYMBOLS];
  logic [17:0] symbol_ratio  [MAX_SYMBOLS];
  logic [15:0] symbol_phase  [MAX_SYMBOLS];
  logic [8:0]  symbol_step   [MAX_SYMBOLS];
  logic [23:0] symbol_freq   [MAX_SYMBOLS];
  logic [17:0] symbol_rate   [MAX_SYMBOLS];
  logic [4:0]  symbol_shift  [MAX_SYMBOLS];
  int          frame_owner   [MAX_SYMBOLS];

  // --------------------------------------------------------------------------
  // Run state shared by the processes
  // --------------------------------------------------------------------------
  int  cycle                    = 0;
  int  errors                   = 0;
  int  reported                 = 0;
  bit  reset_seen               = 0;
  bit  scramble                 = 0;
  bit  idle_noise               = 0;
  bit  in_reset                 = 0;
  bit  free_traffic             = 0;
  int  run_limit                = RUN_LIMIT;
  bit  symbol_done[MAX_SYMBOLS] = '{default: 0};
  int  ready_cycle[MAX_SYMBOLS] = '{default: 0};

  // monitor
  bit  active                   = 0;
  int  current_symbol           = 0;
  int  pass_number              = 0;
  int  next_bin                 = 0;
  int  start_cycle              = 0;
  int  pass_end_cycle           = 0;
  int  last_output_cycle        = 0;
  int  pass_cycles_max          = 0;
  int  symbol_cycles_max        = 0;
  int  completed                = 0;
  int  free_next_bin            = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    reported++;
  endtask

  // --------------------------------------------------------------------------
  // Port driver
  // --------------------------------------------------------------------------
  // Every process posts its request after a rising edge, and this block
  // drives it at the next falling edge, so inputs never move at a sampling
  // edge. A beat's write command is driven two cycles after its data.
  typedef struct packed {
    logic [1:0] en;
    logic [8:0] addr0;
    logic [8:0] addr1;
  } command_t;

  bit          beat_request    = 1'b0;
  logic [63:0] beat_data;
  command_t    beat_command;
  bit          command_request = 1'b0;
  command_t    raw_command;
  bit          start_request   = 1'b0;
  int          start_symbol    = -1;
  logic        start_rbuf;
  logic [15:0] start_phase;
  logic [8:0]  start_step;
  logic [23:0] start_freq;
  logic [17:0] start_rate;
  logic [4:0]  start_shift;
  logic [17:0] ratio_level;
  logic [63:0] held_data;
  int          driven_symbol   = -1;
  command_t    command_pipe [3];

  function automatic command_t idle_command();
    command_t command;
    command.en    = 2'b00;
    command.addr0 = idle_noise ? 9'($urandom) : 9'd0;
    command.addr1 = idle_noise ? 9'($urandom) : 9'd0;
    return command;
  endfunction

  initial begin
    smp_data       = '0;
    ctl_wr_en      = '0;
    ctl_wr_addr0   = '0;
    ctl_wr_addr1   = '0;
    ctl_start      = 1'b0;
    ctl_rbuf       = 1'b0;
    ctl_phase      = '0;
    ctl_ratio      = 18'd65536;
    cfg_step       = '0;
    cfg_chirp_freq = '0;
    cfg_chirp_rate = '0;
    cfg_shift      = '0;
    ratio_level    = 18'd65536;
    held_data      = '0;
    for (int i = 0; i < 3; i++) begin
      command_pipe[i] = '0;
    end
  end

  always @(negedge clk) begin
    // beat data and its command
    if (beat_request) begin
      smp_data        <= beat_data;
      held_data        = beat_data;
      command_pipe[2]  = beat_command;
      beat_request     = 1'b0;
    end else begin
      smp_data        <= idle_noise ? {$urandom, $urandom} : held_data;
      command_pipe[2]  = idle_command();
    end

    if (command_request) begin
      command_pipe[0] = raw_command;
      command_request = 1'b0;
    end

    ctl_wr_en       <= command_pipe[0].en;
    ctl_wr_addr0    <= command_pipe[0].addr0;
    ctl_wr_addr1    <= command_pipe[0].addr1;
    command_pipe[0]  = command_pipe[1];
    command_pipe[1]  = command_pipe[2];

    // symbol start and its values
    ctl_ratio <= ratio_level;
    if (start_request) begin
      ctl_start      <= 1'b1;
      ctl_rbuf       <= start_rbuf;
      ctl_phase      <= start_phase;
      cfg_step       <= start_step;
      cfg_chirp_freq <= start_freq;
      cfg_chirp_rate <= start_rate;
      cfg_shift      <= start_shift;
      driven_symbol  <= start_symbol;
      start_request   = 1'b0;
    end else begin
      ctl_start     <= 1'b0;
      driven_symbol <= -1;
      if (scramble) begin
        ctl_rbuf       <= 1'($urandom);
        ctl_phase      <= 16'($urandom);
        cfg_step       <= 9'($urandom);
        cfg_chirp_freq <= 24'($urandom);
        cfg_chirp_rate <= 18'($urandom);
        cfg_shift      <= 5'($urandom);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request tasks
  // --------------------------------------------------------------------------
  task automatic post_beat(input logic [63:0] data, input command_t command);
    @(posedge clk);
    beat_data    = data;
    beat_command = command;
    beat_request = 1'b1;
  endtask

  task automatic post_start(input int symbol);
    start_symbol  = symbol;
    start_rbuf    = symbol_rbuf[symbol];
    start_phase   = symbol_phase[symbol];
    start_step    = symbol_step[symbol];
    start_freq    = symbol_freq[symbol];
    start_rate    = symbol_rate[symbol];
    start_shift   = symbol_shift[symbol];
    start_request = 1'b1;
  endtask

  task automatic post_spurious_start();
    start_symbol  = -1;
    start_rbuf    = 1'($urandom);
    start_phase   = 16'($urandom);
    start_step    = 9'($urandom);
    start_freq    = 24'($urandom);
    start_rate    = 18'($urandom);
    start_shift   = 5'($urandom);
    start_request = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      if (reset_seen && (bin_valid !== 1'b0 || bin_last !== 1'b0)) begin
        fail("bin_valid or bin_last high in reset");
      end
      if (active) begin
        $display("NOTE cycle %0d: symbol %0d cut by reset in pass %0d at bin %0d",
                 cycle, current_symbol, pass_number, next_bin);
      end
      active        = 1'b0;
      reset_seen    = 1'b1;
      free_next_bin = 0;
    end else if (free_traffic) begin
      check_free_outputs();
    end else if (reset_seen) begin
      check_outputs();
      if (ctl_start === 1'b1 && !active) begin
        if (driven_symbol < 0) begin
          fail("a start was taken while the partition was idle");
        end
        active            = 1'b1;
        current_symbol    = driven_symbol;
        pass_number       = 0;
        next_bin          = 0;
        start_cycle       = cycle;
        pass_end_cycle    = cycle;
        last_output_cycle = cycle;
      end
      if (active && cycle - last_output_cycle > STALL_LIMIT) begin
        fail($sformatf("no bin for %0d cycles in pass %0d of symbol %0d",
                       STALL_LIMIT, pass_number, current_symbol));
        finish_run();
      end
    end
  end

  task automatic check_outputs();
    int          slot;
    logic [31:0] expected;

    if ($isunknown(bin_valid) || $isunknown(bin_last)) begin
      fail("bin_valid or bin_last unknown after reset");
      return;
    end
    if (bin_last && !bin_valid) begin
      fail("bin_last without bin_valid");
    end
    if (!bin_valid) begin
      return;
    end
    if (!active) begin
      fail($sformatf("bin %0d with no symbol running", bin_index));
      return;
    end
    last_output_cycle = cycle;

    if ($isunknown(bin_index) || $isunknown(bin_energy)) begin
      fail("bin_index or bin_energy unknown with bin_valid");
    end
    if (bin_index !== 9'(next_bin)) begin
      fail($sformatf("symbol %0d pass %0d: bin %0d where %0d was due",
                     current_symbol, pass_number, bin_index, next_bin));
    end
    if (bin_energy[31:26] !== 6'd0) begin
      fail($sformatf("symbol %0d pass %0d bin %0d: energy %h has bits 31:26 set",
                     current_symbol, pass_number, next_bin, bin_energy));
    end

    slot     = current_symbol * SYMBOL_BINS + pass_number * FRAME + next_bin;
    expected = energy_memory[slot];
    if (bin_energy !== expected) begin
      fail($sformatf("symbol %0d pass %0d (hypothesis %0d %s) bin %0d: energy %0d, expected %0d",
                     current_symbol, pass_number, pass_number / 2,
                     (pass_number % 2 == 1) ? "B" : "A", next_bin, bin_energy, expected));
    end

    if (bin_last !== (pass_number == PASSES - 1 && next_bin == FRAME - 1)) begin
      fail($sformatf("symbol %0d pass %0d bin %0d: bin_last is %b",
                     current_symbol, pass_number, next_bin, bin_last));
    end

    if (next_bin < FRAME - 1) begin
      next_bin++;
      return;
    end
    if (cycle - pass_end_cycle > pass_cycles_max) begin
      pass_cycles_max = cycle - pass_end_cycle;
    end
    pass_end_cycle = cycle;
    next_bin       = 0;
    pass_number++;
    if (pass_number < PASSES) begin
      return;
    end

    if (cycle - start_cycle > symbol_cycles_max) begin
      symbol_cycles_max = cycle - start_cycle;
    end
    $display("NOTE cycle %0d: symbol %0d done in %0d cycles", cycle, current_symbol,
             cycle - start_cycle);
    symbol_done[current_symbol] = 1'b1;
    completed++;
    active = 1'b0;
  endtask

  // Random traffic has no model, so only the bin order and the fixed bits
  // are checked. Its energies may be unknown, because it reads words that
  // were never written.
  task automatic check_free_outputs();
    if ($isunknown(bin_valid) || $isunknown(bin_last)) begin
      fail("bin_valid or bin_last unknown in random traffic");
      return;
    end
    if (bin_last && !bin_valid) begin
      fail("bin_last without bin_valid in random traffic");
    end
    if (!bin_valid) begin
      return;
    end
    if ($isunknown(bin_index)) begin
      fail("bin_index unknown with bin_valid in random traffic");
    end
    if (bin_index !== 9'(free_next_bin)) begin
      fail($sformatf("random traffic: bin %0d where %0d was due", bin_index, free_next_bin));
    end
    if (bin_energy[31:26] !== 6'd0) begin
      fail($sformatf("random traffic: energy %h has bits 31:26 set", bin_energy));
    end
    if (bin_last && bin_index !== 9'd511) begin
      fail($sformatf("random traffic: bin_last with bin %0d", bin_index));
    end
    free_next_bin = (free_next_bin + 1) % FRAME;
  endtask

  // outputs clear as soon as reset is asserted
  always @(negedge rst_n) begin
    #0.1;
    if (reset_seen && (bin_valid !== 1'b0 || bin_last !== 1'b0)) begin
      fail("bin_valid or bin_last still high after reset was asserted");
    end
  end

  // --------------------------------------------------------------------------
  // Vector loading
  // --------------------------------------------------------------------------
  task automatic load_vectors();
    string prefix;
    int    base;

    prefix = {"tests/cases/partition/", test_name};
    foreach (symbol_memory[i]) symbol_memory[i] = '0;
    foreach (energy_memory[i]) energy_memory[i] = '1;
    foreach (beat_memory[i])   beat_memory[i]   = 'x;
    $readmemh({prefix, "_symbols.hex"}, symbol_memory);
    $readmemh({prefix, "_beats.hex"}, beat_memory);
    $readmemh({prefix, "_energy.hex"}, energy_memory);

    symbol_count = -1;
    for (int s = 0; s <= MAX_SYMBOLS; s++) begin
      if (symbol_memory[s * SYMBOL_WORDS] === END_MARK) begin
        symbol_count = s;
        break;
      end
    end
    if (symbol_count < 1) begin
      fail({"no symbols read from ", prefix, "_symbols.hex"});
      finish_run();
    end

    beat_count = 0;
    for (int s = 0; s < symbol_count; s++) begin
      base            = s * SYMBOL_WORDS;
      first_beat[s]   = symbol_memory[base];
      symbol_rbuf[s]  = symbol_memory[base + 1][0];
      symbol_ratio[s] = symbol_memory[base + 2][17:0];
      symbol_phase[s] = symbol_memory[base + 3][15:0];
      symbol_step[s]  = symbol_memory[base + 4][8:0];
      symbol_freq[s]  = symbol_memory[base + 5][23:0];
      symbol_rate[s]  = symbol_memory[base + 6][17:0];
      symbol_shift[s] = symbol_memory[base + 7][4:0];
      if (first_beat[s] + FRAME > beat_count) begin
        beat_count = first_beat[s] + FRAME;
      end

      // a symbol shares the frame of an earlier one on the same beats and buffer
      frame_owner[s] = s;
      for (int earlier = 0; earlier < s; earlier++) begin
        if (first_beat[earlier] == first_beat[s] && symbol_rbuf[earlier] == symbol_rbuf[s]) begin
          frame_owner[s] = frame_owner[earlier];
          break;
        end
      end

      for (int i = 0; i < SYMBOL_BINS; i++) begin
        if (energy_memory[s * SYMBOL_BINS + i][31:26] != 6'd0) begin
          fail($sformatf("energy vector of symbol %0d incomplete at %0d", s, i));
          finish_run();
        end
      end
    end
    for (int i = 0; i < beat_count; i++) begin
      if ($isunknown(beat_memory[i])) begin
        fail($sformatf("beat vector incomplete at %0d", i));
        finish_run();
      end
    end
    $display("NOTE %s: %0d symbols, %0d beats", test_name, symbol_count, beat_count);
  endtask

  // --------------------------------------------------------------------------
  // Frame writer
  // --------------------------------------------------------------------------
  // Streams beats in order. A beat goes to every frame that holds it, and
  // waits until each target buffer is no longer read by an earlier symbol.
  function automatic bit buffer_free(input int owner);
    for (int s = 0; s < owner; s++) begin
      if (symbol_rbuf[s] == symbol_rbuf[owner] && frame_owner[s] != owner && !symbol_done[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic stream_frames(input int beat_interval, input int first, input int last);
    command_t command;
    bit       blocked;
    int       preload_end;

    preload_end = first_beat[0] + FRAME;
    for (int beat = first; beat < last; beat++) begin
      forever begin
        command.en    = 2'b00;
        command.addr0 = idle_noise ? 9'($urandom) : 9'd0;
        command.addr1 = idle_noise ? 9'($urandom) : 9'd0;
        blocked       = 1'b0;
        for (int s = 0; s < symbol_count; s++) begin
          if (frame_owner[s] != s || beat < first_beat[s] || beat >= first_beat[s] + FRAME) begin
            continue;
          end
          if (!buffer_free(s)) begin
            blocked = 1'b1;
          end
          command.en[symbol_rbuf[s]] = 1'b1;
          if (symbol_rbuf[s]) begin
            command.addr1 = 9'(beat - first_beat[s]);
          end else begin
            command.addr0 = 9'(beat - first_beat[s]);
          end
        end
        if (!blocked) begin
          break;
        end
        @(posedge clk);
      end

      post_beat(beat_memory[beat], command);

      // the last beat's command lands two cycles on
      for (int s = 0; s < symbol_count; s++) begin
        if (frame_owner[s] == s && beat == first_beat[s] + FRAME - 1) begin
          ready_cycle[s] = cycle + 3;
        end
      end
      if (beat + 1 >= preload_end) begin
        wait_cycles(beat_interval - 1);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Symbol sequencer
  // --------------------------------------------------------------------------
  // The ratio level is set RATIO_LEAD cycles ahead of the start, as the
  // Doppler loop does. With ratio_ready the level was set earlier and the
  // start follows bin_last at once.
  bit ratio_ready [MAX_SYMBOLS] = '{default: 0};

  task automatic run_symbols(input int first);
    for (int s = first; s < symbol_count; s++) begin
      if (s > first) begin
        wait (symbol_done[s - 1]);
      end
      while (ready_cycle[frame_owner[s]] == 0 || cycle < ready_cycle[frame_owner[s]]) begin
        @(posedge clk);
      end
      if (!ratio_ready[s]) begin
        @(posedge clk);
        ratio_level = symbol_ratio[s];
        wait_cycles(RATIO_LEAD);
      end
      post_start(s);
      @(posedge clk);
    end
    wait (symbol_done[symbol_count - 1]);
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // Asserted at an arbitrary point of the cycle, released at a falling edge
  // as from the top's synchronizer, after the minimum reset length.
  task automatic reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    #(RESET_NS);
    reset_release();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_stream(input int beat_interval);
    fork
      stream_frames(beat_interval, 0, beat_count);
      run_symbols(0);
    join
  endtask

  // Changes every configuration input while a symbol runs, sends a start
  // that must be ignored, and sets the next ratio during the last pass.
  task automatic disturb_symbol(input int symbol);
    int change;

    wait (active && current_symbol == symbol);
    wait_cycles(200);
    for (change = 0; change < 20 && !symbol_done[symbol]; change++) begin
      ratio_level = 18'($urandom_range(64226, 66846));
      if (change == 7) begin
        $display("NOTE cycle %0d: start sent in pass %0d", cycle, pass_number);
        post_spurious_start();
      end
      if (change == 9) begin
        ratio_level = 18'($urandom);
      end
      wait_cycles(1000 + $urandom_range(0, 400));
    end
    wait (pass_number == PASSES - 1 || symbol_done[symbol]);
    ratio_level = symbol_ratio[symbol + 1];
    ratio_ready[symbol + 1] = 1'b1;
  endtask

  task automatic run_config_change();
    scramble   = 1'b1;
    idle_noise = 1'b1;
    fork
      stream_frames(3, 0, beat_count);
      run_symbols(0);
      disturb_symbol(0);
      late_starts();
    join
  endtask

  // Sends a start in each of the last cycles before every bin_last. The
  // sequencer is still draining the power stage then, so all of them must be
  // ignored and each symbol must still end with bin_last on its own bin 511.
  task automatic late_starts();
    for (int s = 0; s < symbol_count; s++) begin
      wait (active && current_symbol == s && pass_number == PASSES - 1
            && next_bin >= FRAME - 1 - LATE_STARTS);
      while (active && next_bin < FRAME - 1) begin
        post_spurious_start();
        @(posedge clk);
        #1;
      end
    end
  endtask

  task automatic run_power_range();
    fork
      run_stream(2);
      late_starts();
    join
  endtask

  // Symbol 0 is cut by reset in its fifth pass while beats are written.
  // Garbage commands and starts during reset must change nothing. In the
  // first cycle after reset the partition gets symbol 1's start and the write
  // command of beat 0 of the next frame, whose data is the zero on smp_data
  // at the end of reset.
  task automatic run_reset_traffic();
    command_t command;
    int       next_frame;
    realtime  reset_time;

    idle_noise = 1'b1;
    next_frame = first_beat[2];

    // frame into buffer 0, garbage into buffer 1
    for (int beat = 0; beat < FRAME; beat++) begin
      command       = idle_command();
      command.en    = 2'b01;
      command.addr0 = 9'(beat);
      post_beat(beat_memory[beat], command);
    end
    for (int beat = 0; beat < FRAME; beat++) begin
      command       = idle_command();
      command.en    = 2'b10;
      command.addr1 = 9'(beat);
      post_beat({$urandom | 32'h1, $urandom}, command);
    end
    ready_cycle[0] = cycle + 3;

    fork
      run_symbols_until_reset();
      begin
        while (!(active && pass_number == 4 && next_bin >= 200)) begin
          command       = idle_command();
          command.en    = 2'b10;
          command.addr1 = 9'($urandom);
          post_beat({$urandom, $urandom}, command);
          wait_cycles(4);
        end
      end
    join_any
    wait (active && pass_number == 4 && next_bin >= 200);

    // reset at a point inside the cycle
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n      = 1'b0;
    in_reset   = 1'b1;
    reset_time = $realtime;
    forever begin
      @(posedge clk);
      if ($realtime + 4.5 * period_ns >= reset_time + RESET_NS) begin
        break;
      end
      raw_command.en    = 2'($urandom_range(1, 3)) | 2'b01;
      raw_command.addr0 = 9'($urandom);
      raw_command.addr1 = 9'($urandom);
      command_request   = 1'b1;
      ratio_level       = 18'($urandom);
      if (cycle % 3 == 0) begin
        post_spurious_start();
      end
    end

    // zero data and quiet inputs for the last cycles of reset
    idle_noise  = 1'b0;
    held_data   = '0;
    ratio_level = symbol_ratio[1];
    while ($realtime + 0.5 * period_ns < reset_time + RESET_NS) begin
      @(posedge clk);
    end

    // first cycle after reset
    raw_command.en    = 2'b10;
    raw_command.addr0 = 9'd0;
    raw_command.addr1 = 9'd0;
    command_request   = 1'b1;
    post_start(1);
    reset_release();
    in_reset = 1'b0;
    $display("NOTE reset held %0.3f ns", $realtime - reset_time);

    fork
      stream_frames(2, next_frame + 1, beat_count);
      begin
        wait (symbol_done[1]);
        run_symbols(2);
      end
    join
  endtask

  task automatic run_symbols_until_reset();
    wait (ready_cycle[0] != 0 && cycle >= ready_cycle[0]);
    @(posedge clk);
    ratio_level = symbol_ratio[0];
    wait_cycles(RATIO_LEAD);
    post_start(0);
    wait (in_reset);
  endtask

  // --------------------------------------------------------------------------
  // Minimum-length resets
  // --------------------------------------------------------------------------
  // Called at a rising edge, it asserts rst_n at a fraction of that cycle
  // and holds it for RESET_NS, with garbage commands, starts and ratios until
  // the last cycles. In the first cycle after it the partition gets the start
  // of first_symbol, unless that is negative, and a write command for word 0
  // of the other buffer, whose beat is the zero held on smp_data in reset.
  task automatic pulse_reset(input real phase, input int first_symbol);
    realtime reset_time;

    #(period_ns * phase);
    rst_n        = 1'b0;
    in_reset     = 1'b1;
    free_traffic = 1'b0;
    reset_time   = $realtime;
    idle_noise   = 1'b1;
    forever begin
      @(posedge clk);
      if ($realtime + 4.5 * period_ns >= reset_time + RESET_NS) begin
        break;
      end
      raw_command.en    = 2'($urandom_range(1, 3));
      raw_command.addr0 = 9'($urandom);
      raw_command.addr1 = 9'($urandom);
      command_request   = 1'b1;
      ratio_level       = 18'($urandom);
      if (cycle % 3 == 0) begin
        post_spurious_start();
      end
    end

    idle_noise = 1'b0;
    scramble   = 1'b0;
    held_data  = '0;
    while ($realtime + 0.5 * period_ns < reset_time + RESET_NS) begin
      @(posedge clk);
    end

    if (first_symbol >= 0) begin
      raw_command.en    = symbol_rbuf[first_symbol] ? 2'b01 : 2'b10;
      raw_command.addr0 = 9'd0;
      raw_command.addr1 = 9'd0;
      command_request   = 1'b1;
      post_start(first_symbol);
    end
    reset_release();
    in_reset = 1'b0;
    $display("NOTE cycle %0d: reset held %0.3f ns", cycle, $realtime - reset_time);
  endtask

  // The last beat is written at the fifth rising edge after it is posted,
  // so the task waits for that before a reset can cut it.
  task automatic write_frame(input int symbol);
    command_t command;

    for (int beat = 0; beat < FRAME; beat++) begin
      command       = idle_command();
      command.en    = symbol_rbuf[symbol] ? 2'b10 : 2'b01;
      command.addr0 = 9'(beat);
      command.addr1 = 9'(beat);
      post_beat(beat_memory[first_beat[symbol] + beat], command);
    end
    wait_cycles(5);
  endtask

  // Waits for a point of the running symbol, given as cycles after its start
  // or as the pass and bin that the monitor expects next.
  task automatic wait_point(input int offset, input int pass, input int bin);
    if (offset >= 0) begin
      wait (active && cycle >= start_cycle + offset);
    end else begin
      wait (active && (pass_number > pass || (pass_number == pass && next_bin >= bin)));
    end
  endtask

  task automatic wait_completed(input int count);
    wait (completed >= count);
  endtask

  // Both frames stay in the buffers, and every symbol after a reset starts
  // in its first cycle at the reset ratio. The points cover the start, the
  // load around the partner reads, every transform stage, the bins, the gap
  // between passes and bin_last itself.
  localparam int POINTS = 21;
  localparam int POINT_OFFSET [POINTS] = '{1, 2, 3, 4, 12, 200, 290, 520, 560, 800, 1100,
                                           1400, 1700, 2000, 2300, 2600, -1, -1, -1, -1, -1};
  localparam int POINT_PASS   [POINTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                           0, 0, 0, 0, 0, 0, 0, 1, 1, 15};
  localparam int POINT_BIN    [POINTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                           0, 0, 0, 0, 0, 1, 300, 0, 40, 511};
  localparam real PHASES [4] = '{0.37, 0.05, 0.62, 0.93};

  task automatic run_reset_points();
    int symbol;
    int done;

    for (int s = 0; s < 2; s++) begin
      write_frame(s);
    end

    // idle, then each point of a running symbol
    symbol = 0;
    @(posedge clk);
    pulse_reset(0.5, symbol);
    for (int point = 0; point < POINTS; point++) begin
      wait_point(POINT_OFFSET[point], POINT_PASS[point], POINT_BIN[point]);
      $display("NOTE cycle %0d: reset %0d cycles after start, pass %0d, bin %0d",
               cycle, cycle - start_cycle, pass_number, next_bin);
      symbol = 1 - symbol;
      pulse_reset(PHASES[point % 4], symbol);
    end

    // back to back, with a start in the one cycle between
    wait_point(700, 0, 0);
    symbol = 1 - symbol;
    pulse_reset(0.81, symbol);
    @(posedge clk);
    symbol = 1 - symbol;
    pulse_reset(0.25, symbol);
    done = completed;
    wait_completed(done + 1);

    // in the cycle after bin_last
    symbol = 1 - symbol;
    pulse_reset(0.4, symbol);
    ratio_level = 18'd65536;
    wait_completed(done + 2);

    // starts two and three cycles after bin_last, at the reset ratio
    for (int gap = 2; gap <= 3; gap++) begin
      wait_cycles(gap - 1);
      symbol = 1 - symbol;
      post_start(symbol);
      wait_completed(done + gap + 1);
    end
  endtask

  // Each round runs random traffic (random beats and write commands, starts
  // with random settings, random ratios) for a random time, resets at a
  // random point of the cycle, writes a symbol's frame again and checks that
  // symbol whole.
  task automatic run_reset_random();
    int  seed;
    int  length;
    int  symbol;
    int  done;
    real phase;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int round = 0; round < RANDOM_ROUNDS; round++) begin
      length        = $urandom_range(1, TRAFFIC_LIMIT);
      free_next_bin = 0;
      free_traffic  = 1'b1;
      idle_noise    = 1'b1;
      scramble      = 1'b1;
      for (int i = 0; i < length; i++) begin
        @(posedge clk);
        raw_command.en    = 2'($urandom);
        raw_command.addr0 = 9'($urandom);
        raw_command.addr1 = 9'($urandom);
        command_request   = 1'b1;
        if ($urandom_range(0, 499) == 0) begin
          ratio_level = 18'($urandom);
        end
        if ($urandom_range(0, 1999) == 0) begin
          post_spurious_start();
        end
      end

      phase = real'($urandom_range(1, 99)) / 100.0;
      $display("NOTE cycle %0d: round %0d reset at %0.2f of the cycle after %0d cycles of traffic",
               cycle, round, phase, length);
      pulse_reset(phase, -1);

      symbol = round % 2;
      write_frame(symbol);
      ratio_level = symbol_ratio[symbol];
      wait_cycles(RATIO_LEAD);
      done = completed;
      post_start(symbol);
      wait_completed(done + 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence and watchdog
  // --------------------------------------------------------------------------
  task automatic finish_run();
    if (errors == 0 && completed == 0) begin
      fail("no symbol completed");
    end
    if (pass_cycles_max > PASS_LIMIT) begin
      fail($sformatf("pass took %0d cycles, limit %0d", pass_cycles_max, PASS_LIMIT));
    end
    if (symbol_cycles_max > SYMBOL_LIMIT) begin
      fail($sformatf("symbol took %0d cycles, limit %0d", symbol_cycles_max, SYMBOL_LIMIT));
    end
    if (test_name == "workload") begin
      $display("FIGURE pass_cycles %0d", pass_cycles_max);
      $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
    end else begin
      $display("NOTE largest pass %0d cycles, symbol %0d cycles", pass_cycles_max,
               symbol_cycles_max);
    end
    $display("NOTE %0d symbols checked, %0d errors", completed, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_vectors();
    initial_reset();

    case (test_name)
      "workload":      run_stream(90);
      "config_change": run_config_change();
      "reset_traffic": run_reset_traffic();
      "power_range":   run_power_range();
      "reset_points":  run_reset_points();
      "reset_random":  begin
                         run_limit = RANDOM_LIMIT;
                         run_reset_random();
                       end
      "random_data":   begin
                         idle_noise = 1'b1;
                         scramble   = 1'b1;
                         run_stream(3);
                       end
      default:         run_stream(2);
    endcase

    // nothing may follow the last bin
    wait_cycles(300);
    for (int s = 0; s < symbol_count; s++) begin
      if (!symbol_done[s] && !(test_name == "reset_traffic" && s == 0)) begin
        fail($sformatf("symbol %0d not completed", s));
      end
    end
    finish_run();
  end

  initial begin
    wait (cycle >= run_limit);
    fail($sformatf("watchdog: run not finished after %0d cycles", run_limit));
    finish_run();
  end

endmodule
