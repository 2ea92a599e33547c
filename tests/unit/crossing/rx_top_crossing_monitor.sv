// ----------------------------------------------------------------------------
// rx_top_crossing_monitor.sv : phase bins of the top's clock crossings
// ----------------------------------------------------------------------------

module rx_top_crossing_monitor #(
  parameter int PHASE_BINS = 16
) (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        ring_req,
  input logic        ring_write,
  input logic [7:0]  ring_addr,
  input logic [31:0] ring_wdata,
  input logic        core_ack,
  input logic        core_in_reset,
  input logic [31:0] core_rdata
);

  localparam int CROSSINGS = 7;

  localparam int REQUEST       = 0;
  localparam int WORD          = 1;
  localparam int ACKNOWLEDGE   = 2;
  localparam int CORE_IN_RESET = 3;
  localparam int READ_DATA     = 4;
  localparam int CORE_RELEASE  = 5;
  localparam int RING_RELEASE  = 6;

  localparam string NAMES [CROSSINGS] = '{
    "ring_req", "ring_word", "core_ack", "core_in_reset", "core_rdata", "rst_n_release", "ring_rst_n_release"
  };
  localparam string CAPTURE [CROSSINGS] = '{
    "clk", "clk", "ring_clk", "ring_clk", "ring_clk", "clk", "ring_clk"
  };

  int      hits       [CROSSINGS][PHASE_BINS];
  int      events     [CROSSINGS];
  realtime since_edge [CROSSINGS];
  realtime to_edge    [CROSSINGS];

  initial begin
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      events[crossing] = 0;
      since_edge[crossing] = 1.0e6;
      to_edge[crossing]    = 1.0e6;
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        hits[crossing][bin] = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Capturing clocks
  // --------------------------------------------------------------------------
  realtime clk_rise         = 0.0;
  realtime clk_period       = 0.0;
  realtime ring_rise        = 0.0;
  realtime ring_period      = 0.0;

  always @(posedge clk) begin
    if (clk_rise > 0.0) begin
      clk_period = $realtime - clk_rise;
    end
    clk_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_rise > 0.0) begin
      ring_period = $realtime - ring_rise;
    end
    ring_rise = $realtime;
  end

  // A change in the time step of a capturing edge lands in bin 0 whichever
  // process runs first, because an offset of one whole period wraps to 0.
  // The nearest approach to the last and to the next capturing edge is kept.
  function automatic void record(input int crossing, input bit in_clk);
    realtime rise;
    realtime period;
    realtime offset;
    int      bin;

    rise   = in_clk ? clk_rise : ring_rise;
    period = in_clk ? clk_period : ring_period;
    if (period <= 0.0) begin
      return;
    end
    offset = $realtime - rise;
    if (offset >= period) begin
      offset -= period;
    end
    bin = int'($floor(offset / period * PHASE_BINS)) % PHASE_BINS;
    if (offset < since_edge[crossing]) begin
      since_edge[crossing] = offset;
    end
    if (period - offset < to_edge[crossing]) begin
      to_edge[crossing] = period - offset;
    end
    hits[crossing][bin]++;
    events[crossing]++;
  endfunction

  // --------------------------------------------------------------------------
  // Sources into clk
  // --------------------------------------------------------------------------
  always @(ring_req) begin
    record(REQUEST, 1'b1);
  end

  // The held word has no reset, so its first load from unknown counts too.
  always @(ring_write or ring_addr or ring_wdata) begin
    if (!$isunknown({ring_write, ring_addr, ring_wdata})) begin
      record(WORD, 1'b1);
    end
  end

  always @(posedge rst_n) begin
    record(CORE_RELEASE, 1'b1);
  end

  // --------------------------------------------------------------------------
  // Sources into ring_clk
  // --------------------------------------------------------------------------
  always @(core_ack) begin
    record(ACKNOWLEDGE, 1'b0);
  end

  always @(core_in_reset) begin
    record(CORE_IN_RESET, 1'b0);
  end

  always @(core_rdata) begin
    record(READ_DATA, 1'b0);
  end

  always @(posedge ring_rst_n) begin
    record(RING_RELEASE, 1'b0);
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  final begin
    string counts;

    $display("CROSSING PERIODS clk %0.3f ring_clk %0.3f", clk_period, ring_period);
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      counts = "";
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        counts = {counts, $sformatf(" %0d", hits[crossing][bin])};
      end
      $display("CROSSING %s %s %0d %0.3f %0.3f%s", NAMES[crossing], CAPTURE[crossing], events[crossing],
               since_edge[crossing], to_edge[crossing], counts);
    end
  end

endmodule

bind rx_top rx_top_crossing_monitor u_crossing_monitor (
  .clk           (clk),
  .ring_clk      (ring_clk),
  .rst_n         (rst_n),
  .ring_rst_n    (ring_rst_n),
  .ring_req      (ring_req),
  .ring_write    (ring_write),
  .ring_addr     (ring_addr),
  .ring_wdata    (ring_wdata),
  .core_ack      (core_ack),
  .core_in_reset (core_in_reset),
  .core_rdata    (core_rdata)
);
