// ----------------------------------------------------------------------------
// seq_tb.sv : framing and buffer ownership of rx_seq against the model
// ----------------------------------------------------------------------------
module seq_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [17:0] ratio = 18'd65536;
  logic        freeze = 1'b0;
  logic        symbol_done = 1'b0;
  logic        loop_done = 1'b0;

  logic [1:0]  ctl_wr_en;
  logic [8:0]  ctl_wr_addr0;
  logic [8:0]  ctl_wr_addr1;
  logic        ctl_start;
  logic        ctl_rbuf;
  logic [15:0] ctl_phase;
  logic        load;
  logic        load_first;
  logic        running;
  logic        dropped_event;
  logic        overrun_event;
  logic [1:0]  buffer_full;

  rx_seq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .smp_valid     (smp_valid),
    .ratio         (ratio),
    .freeze        (freeze),
    .ratio_pending (1'b0),
    .symbol_done   (symbol_done),
    .loop_done     (loop_done),
    .ctl_wr_en     (ctl_wr_en),
    .ctl_wr_addr0  (ctl_wr_addr0),
    .ctl_wr_addr1  (ctl_wr_addr1),
    .ctl_start     (ctl_start),
    .ctl_rbuf      (ctl_rbuf),
    .ctl_phase     (ctl_phase),
    .load          (load),
    .load_first    (load_first),
    .running       (running),
    .dropped_event (dropped_event),
    .overrun_event (overrun_event),
    .buffer_full   (buffer_full)
  );

  always #5 clk = !clk;

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int dropped;
  int overruns;
  int starts_seen;
  int starts_expected;
  int errors;
  int beats;
  bit finished;
  logic [16:0] start_log [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (dropped_event) dropped++;
      if (overrun_event) overruns++;
      if (ctl_start) start_log.push_back({ctl_rbuf, ctl_phase});
    end
  end

  task automatic tick(int n);
    repeat (n) @(negedge clk);
  endtask

  // ==========================================================================
  // Event replay
  // ==========================================================================
  initial begin
    int    file;
    int    code;
    int    a;
    int    b;
    string op;
    string path;
    logic [16:0] expected_starts [$];

    if (!$value$plusargs("events=%s", path)) $fatal(1, "no +events");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    code   = $fgets(op, file);
    errors = 0;
    beats  = 0;

    while (!finished && !$feof(file)) begin
      code = $fscanf(file, "%s %d %d\n", op, a, b);
      if (code != 3) break;
      case (op)
        "X": begin
          rst_n = 1'b1;
          dropped = 0;
          overruns = 0;
          start_log.delete();
          expected_starts.delete();
        end
        "R": begin
          ratio = 18'(a);
          tick(2);
        end
        "Z": begin
          rst_n = 1'b0;
          freeze = 1'b0;
          tick(3);
        end
        "F": begin
          freeze = a[0];
          tick(12);
        end
        "B": begin
          tick(a - 1);
          smp_valid = 1'b1;
          tick(1);
          smp_valid = 1'b0;
          @(posedge clk);
          #1;
          if ((ctl_wr_en != 2'(b >> 18)) ||
              (ctl_wr_en[0] && (ctl_wr_addr0 != 9'(b))) ||
              (ctl_wr_en[1] && (ctl_wr_addr1 != 9'(b >> 9)))) begin
            errors++;
            if (errors < 10) $display("beat %0d: wr %b %0d %0d, expected %b %0d %0d", beats,
                                      ctl_wr_en, ctl_wr_addr0, ctl_wr_addr1,
                                      2'(b >> 18), b & 511, (b >> 9) & 511);
          end
          beats++;
        end
        "S": begin
          expected_starts.push_back({a[0], b[15:0]});
        end
        "D": begin
          tick(2);
          symbol_done = 1'b1;
          tick(1);
          symbol_done = 1'b0;
          tick(3);
          loop_done = 1'b1;
          tick(1);
          loop_done = 1'b0;
          tick(12);
        end
        "E": begin
          tick(20);
          if (dropped != a || overruns != b) begin
            errors++;
            $display("counters: dropped %0d overruns %0d, expected %0d %0d", dropped, overruns, a, b);
          end
          if (start_log.size() != expected_starts.size()) begin
            errors++;
            $display("starts: %0d, expected %0d", start_log.size(), expected_starts.size());
          end else begin
            foreach (start_log[i]) begin
              if (start_log[i] != expected_starts[i]) begin
                errors++;
                $display("start %0d: %h, expected %h", i, start_log[i], expected_starts[i]);
              end
            end
          end
          starts_seen += start_log.size();
          $display("run: %0d beats so far, %0d starts, dropped %0d, overruns %0d", beats,
                   start_log.size(), dropped, overruns);
        end
        "Q": begin
          $display("seq_tb: %0d beats, %0d starts, %0d errors", beats, starts_seen, errors);
          if (errors != 0 || beats == 0) $fatal(1, "seq_tb FAILED");
          $display("seq_tb PASSED");
          finished = 1;
        end
        default: ;
      endcase
    end

    if (!finished) $fatal(1, "seq_tb: events file ended without Q");
    $finish;
  end

endmodule
