// ----------------------------------------------------------------------------
// rx_sample_buffer.sv : sample buffer write and read ports
// ----------------------------------------------------------------------------
module rx_sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] beat,
  input  logic        beat_changed,
  input  logic [1:0]  wr_en,
  input  logic [8:0]  wr_addr0,
  input  logic [8:0]  wr_addr1,

  input  logic        rd_en,
  input  logic        rd_buf,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,

  output logic        sbuf0_men,
  output logic        sbuf0_wen,
  output logic        sbuf0_ren,
  output logic [8:0]  sbuf0_addr,
  output logic [63:0] sbuf0_din,
  input  logic [63:0] sbuf0_dout,

  output logic        sbuf1_men,
  output logic        sbuf1_wen,
  output logic        sbuf1_ren,
  output logic [8:0]  sbuf1_addr,
  output logic [63:0] sbuf1_din,
  input  logic [63:0] sbuf1_dout
);

  // --------------------------------------------------------------------------
  // Beat delay
  // --------------------------------------------------------------------------
  // The write command comes two cycles after its beat, so the beat waits in
  // two registers before it meets the command at the write register.
  // beat_changed is high in reset and in the cycle after each change of the
  // beat. A delay register can change only one edge after the register ahead
  // of it, so each one is gated by that flag, delayed once per stage.
  logic        beat_d1_clk;
  logic        beat_d2_clk;
  logic        beat_d1_changed_q;
  logic [63:0] beat_d1_q;
  logic [63:0] beat_d2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_d1_changed_q <= 1'b1;
    end else begin
      beat_d1_changed_q <= beat_changed;
    end
  end

  rx_clock_gate u_beat_d1_gate (
    .clk         (clk),
    .enable      (beat_changed),
    .test_enable (scan_en),
    .gated_clk   (beat_d1_clk)
  );

  rx_clock_gate u_beat_d2_gate (
    .clk         (clk),
    .enable      (beat_d1_changed_q),
    .test_enable (scan_en),
    .gated_clk   (beat_d2_clk)
  );

  always_ff @(posedge beat_d1_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_d1_q <= '0;
    end else begin
      beat_d1_q <= beat;
    end
  end

  always_ff @(posedge beat_d2_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_d2_q <= '0;
    end else begin
      beat_d2_q <= beat_d1_q;
    end
  end

  // --------------------------------------------------------------------------
  // Write data register
  // --------------------------------------------------------------------------
  logic        din_clk;
  logic [63:0] din_q;

  rx_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (|wr_en),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      din_q <= '0;
    end else begin
      din_q <= beat_d2_q;
    end
  end

  assign sbuf0_din = din_q;
  assign sbuf1_din = din_q;

  // --------------------------------------------------------------------------
  // Memory commands
  // --------------------------------------------------------------------------
  // A read of the symbol's buffer takes the cycle. The top never writes the
  // buffer that a running symbol reads, and a write that did would be lost.
  logic       read0;
  logic       read1;
  logic       men0_q;
  logic       wen0_q;
  logic       ren0_q;
  logic [8:0] addr0_q;
  logic       men1_q;
  logic       wen1_q;
  logic       ren1_q;
  logic [8:0] addr1_q;

  assign read0 = rd_en && !rd_buf;
  assign read1 = rd_en && rd_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men0_q  <= 1'b0;
      wen0_q  <= 1'b0;
      ren0_q  <= 1'b0;
      addr0_q <= '0;
      men1_q  <= 1'b0;
      wen1_q  <= 1'b0;
      ren1_q  <= 1'b0;
      addr1_q <= '0;
    end else begin
      men0_q  <= read0 || wr_en[0];
      wen0_q  <= !read0 && wr_en[0];
      ren0_q  <= read0;
      addr0_q <= read0 ? rd_addr : wr_addr0;
      men1_q  <= read1 || wr_en[1];
      wen1_q  <= !read1 && wr_en[1];
      ren1_q  <= read1;
      addr1_q <= read1 ? rd_addr : wr_addr1;
    end
  end

  assign sbuf0_men  = men0_q;
  assign sbuf0_wen  = wen0_q;
  assign sbuf0_ren  = ren0_q;
  assign sbuf0_addr = addr0_q;
  assign sbuf1_men  = men1_q;
  assign sbuf1_wen  = wen1_q;
  assign sbuf1_ren  = ren1_q;
  assign sbuf1_addr = addr1_q;

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------
  // Each macro has its own read register, loaded every cycle and clocked from
  // the macro's leaf, so that nothing sits between the macro output and the
  // register. The macro holds its output between reads.
  logic        read_buf_q;
  logic [63:0] rd0_q;
  logic [63:0] rd1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buf_q <= 1'b0;
      rd0_q      <= '0;
      rd1_q      <= '0;
    end else begin
      read_buf_q <= rd_buf;
      rd0_q      <= sbuf0_dout;
      rd1_q      <= sbuf1_dout;
    end
  end

  assign rd_data = read_buf_q ? rd1_q : rd0_q;

endmodule
