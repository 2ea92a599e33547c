// ----------------------------------------------------------------------------
// rx_ring.sv : register ring shift register and request side
// ----------------------------------------------------------------------------
module rx_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_en,
  input  logic        ring_upd,
  output logic        ring_so,
  output logic        ring_req,
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_in_reset
);

  // --------------------------------------------------------------------------
  // Word format
  // --------------------------------------------------------------------------
  localparam int unsigned WORD_BITS      = 43;

  localparam logic [1:0]  STATUS_BUSY    = 2'b00;
  localparam logic [1:0]  STATUS_DONE    = 2'b01;
  localparam logic [1:0]  STATUS_REFUSED = 2'b10;
  localparam logic [1:0]  STATUS_ABORTED = 2'b11;

  localparam logic [1:0]  HOLD_LAST      = 2'd2;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    REQUEST = 3'd1,
    RELEASE = 3'd2,
    HOLD    = 3'd3,
    REPORT  = 3'd4
  } state_t;

  logic [WORD_BITS-1:0] shift_q;
  logic [WORD_BITS-1:0] report_word;
  logic [31:0]          report_data;
  logic [31:0]          rdata_q;
  logic [1:0]           hold_count_q;
  logic                 aborted_q;
  logic                 ack_sync;
  logic                 core_reset_sync;
  logic                 update;
  logic                 accept;
  logic                 pending;
  state_t               state_q;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  rx_sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // Resets to 1, so updates are refused until the core has been seen out of reset.
  rx_sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  // --------------------------------------------------------------------------
  // Update decode
  // --------------------------------------------------------------------------
  assign update  = ring_upd && !ring_en;
  assign accept  = update && (state_q == IDLE) && !ack_sync && !core_reset_sync;
  assign pending = (state_q == REQUEST) || (state_q == RELEASE) || (state_q == HOLD);

  // report word
  assign report_data = ring_write ? ring_wdata : (aborted_q ? 32'd0 : rdata_q);
  assign report_word = {ring_write, ring_addr, report_data, aborted_q ? STATUS_ABORTED : STATUS_DONE};

  // --------------------------------------------------------------------------
  // Shift register
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_q <= '0;
    end else if (ring_en) begin
      shift_q <= {ring_si, shift_q[WORD_BITS-1:1]};
    end else if (accept) begin
      shift_q[1:0] <= STATUS_BUSY;
    end else if (update) begin
      shift_q[1:0] <= STATUS_REFUSED;
    end else if (state_q == REPORT) begin
      shift_q <= report_word;
    end
  end

  assign ring_so = shift_q[0];

  // --------------------------------------------------------------------------
  // Held word
  // --------------------------------------------------------------------------
  // These flops have no reset. A ring reset must leave the word unchanged
  // because the core can still be capturing it while its synchronized
  // request has not yet fallen.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      ring_write <= shift_q[42];
      ring_addr  <= shift_q[41:34];
      ring_wdata <= shift_q[33:2];
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state_q      <= IDLE;
      ring_req     <= 1'b0;
      rdata_q      <= '0;
      hold_count_q <= '0;
      aborted_q    <= 1'b0;
    end else begin
      if (pending && core_reset_sync) begin
        aborted_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (accept) begin
            ring_req  <= 1'b1;
            aborted_q <= 1'b0;
            state_q   <= REQUEST;
          end
        end

        // Withdraw the request on a core reset, so the core never starts it
        // after leaving reset.
        REQUEST: begin
          if (core_reset_sync) begin
            ring_req <= 1'b0;
            state_q  <= RELEASE;
          end else if (ack_sync) begin
            rdata_q  <= core_rdata;
            ring_req <= 1'b0;
            state_q  <= RELEASE;
          end
        end

        RELEASE: begin
          if (!ack_sync) begin
            hold_count_q <= '0;
            state_q      <= HOLD;
          end
        end

        // A core reset just before the capture clears core_rdata, but its
        // flag needs up to three edges to arrive, so the result waits here.
        HOLD: begin
          hold_count_q <= hold_count_q + 2'd1;
          if (hold_count_q == HOLD_LAST) begin
            state_q <= REPORT;
          end
        end

        REPORT: begin
          if (!ring_en && !ring_upd) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
