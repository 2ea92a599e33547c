// ----------------------------------------------------------------------------
// rx_chirp_gen.sv : conjugate chirp reference, quarter-wave table
// ----------------------------------------------------------------------------
module rx_chirp_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [23:0] freq,
  input  logic [17:0] rate,
  input  logic        advance,

  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // --------------------------------------------------------------------------
  // Quarter-wave table
  // --------------------------------------------------------------------------
  localparam int     ENTRIES      = 256;
  localparam int     ENTRY_BITS   = 15;
  localparam longint PI_SCALED    = 64'd3373259426;
  localparam longint TAYLOR_SCALE = 64'd1 << 30;

  // Entry i is round(32767 sin(pi (2i + 1) / 1024)), from a Taylor series in
  // 30-bit fixed point so that the model can repeat it exactly.
  function automatic logic [ENTRIES*ENTRY_BITS-1:0] sine_table();
    logic [ENTRIES*ENTRY_BITS-1:0] table_bits;
    longint x;
    longint term;
    longint total;
    for (int i = 0; i < ENTRIES; i++) begin
      x = (longint'(2 * i + 1) * PI_SCALED) / 1024;
      term = x;
      total = x;
      for (int k = 1; k < 8; k++) begin
        term = (term * x) / TAYLOR_SCALE;
        term = (term * x) / TAYLOR_SCALE / longint'((2 * k) * (2 * k + 1));
        if (k % 2 == 1) begin
          total = total - term;
        end else begin
          total = total + term;
        end
      end
      table_bits[i * ENTRY_BITS +: ENTRY_BITS] = ENTRY_BITS'((32767 * total + TAYLOR_SCALE / 2) / TAYLOR_SCALE);
    end
    return table_bits;
  endfunction

  localparam logic [ENTRIES*ENTRY_BITS-1:0] SINE = sine_table();

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------
  logic       chirp_clk;
  logic [1:0] valid_q;

  rx_clock_gate u_chirp_gate (
    .clk         (clk),
    .enable      (start || advance || (|valid_q)),
    .test_enable (scan_en),
    .gated_clk   (chirp_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], advance};
    end
  end

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------
  logic [23:0] phase_q;
  logic [23:0] freq_q;
  logic [9:0]  index_q;

  always_ff @(posedge chirp_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      freq_q  <= '0;
      index_q <= '0;
    end else if (start) begin
      phase_q <= '0;
      freq_q  <= freq;
    end else if (advance) begin
      phase_q <= phase_q + freq_q;
      freq_q  <= freq_q + {{6{rate[17]}}, rate};
      index_q <= phase_q[23:14];
    end
  end

  // --------------------------------------------------------------------------
  // Table look-up
  // --------------------------------------------------------------------------
  logic [7:0]            mirror;
  logic [ENTRY_BITS-1:0] sine_q;
  logic [ENTRY_BITS-1:0] cosine_q;
  logic [1:0]            quadrant_q;

  assign mirror = ~index_q[7:0];

  always_ff @(posedge chirp_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_q     <= '0;
      cosine_q   <= '0;
      quadrant_q <= '0;
    end else begin
      sine_q     <= SINE[index_q[7:0] * ENTRY_BITS +: ENTRY_BITS];
      cosine_q   <= SINE[mirror * ENTRY_BITS +: ENTRY_BITS];
      quadrant_q <= index_q[9:8];
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant folding
  // --------------------------------------------------------------------------
  // Output is (cos, -sin) of the phase: quadrants 1 and 3 swap the table
  // values, quadrants 1 and 2 negate I, quadrants 0 and 1 negate Q.
  logic [15:0] first;
  logic [15:0] second;
  logic [15:0] out_i_q;
  logic [15:0] out_q_q;

  assign first  = quadrant_q[0] ? {1'b0, sine_q} : {1'b0, cosine_q};
  assign second = quadrant_q[0] ? {1'b0, cosine_q} : {1'b0, sine_q};

  always_ff @(posedge chirp_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i_q <= '0;
      out_q_q <= '0;
    end else begin
      out_i_q <= (quadrant_q[1] ^ quadrant_q[0]) ? -first : first;
      out_q_q <= quadrant_q[1] ? second : -second;
    end
  end

  assign out_i = out_i_q;
  assign out_q = out_q_q;

endmodule
