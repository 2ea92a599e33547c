// ----------------------------------------------------------------------------
// rx_result.sv : result beat and four-entry output queue
// ----------------------------------------------------------------------------
module rx_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] window_sum,
  input  logic [8:0]  peak_bin,
  input  logic [2:0]  hypothesis,
  input  logic [6:0]  decision,
  input  logic [2:0]  drift,
  input  logic [3:0]  loop_flags,
  input  logic [2:0]  reliability,
  input  logic        dropped_event,
  input  logic        overrun_event,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        lost_event
);

  // ==========================================================================
  // Events since the previous result
  // ==========================================================================
  logic dropped_q;
  logic overrun_q;
  logic lost_q;
  logic full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
      overrun_q <= 1'b0;
      lost_q    <= 1'b0;
    end else begin
      dropped_q <= dropped_event || (dropped_q && !(push && !full));
      overrun_q <= overrun_event || (overrun_q && !(push && !full));
      lost_q    <= (push && full) || (lost_q && !(push && !full));
    end
  end

  logic [63:0] beat;

  assign beat = {window_sum, peak_bin, hypothesis, decision, drift, reliability,
                 lost_q, overrun_q, dropped_q, loop_flags};

  // ==========================================================================
  // Queue, head entry drives the port
  // ==========================================================================
  logic [63:0] entry [4];
  logic [2:0]  count_q;
  logic        pop;
  logic [2:0]  kept;

  assign full = (count_q == 3'd4) && !pop;
  assign pop  = res_valid && res_ready;
  assign kept = count_q - {2'b00, pop};

  // Entries change about once a symbol, so each sits behind its own gate.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        fill;
    logic        entry_clk;
    logic [63:0] word_q;

    assign fill = push && !full && (kept == 3'(i));

    rx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill || pop),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else if (fill) begin
        word_q <= beat;
      end else begin
        word_q <= (i == 3) ? 64'd0 : entry[(i + 1) % 4];
      end
    end

    assign entry[i] = word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q   <= '0;
      res_valid <= 1'b0;
    end else begin
      count_q   <= kept + {2'b00, push && !full};
      res_valid <= (kept + {2'b00, push && !full}) != 3'd0;
    end
  end

  assign res_data   = entry[0];
  assign lost_event = push && full;

endmodule
