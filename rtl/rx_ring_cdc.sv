// ----------------------------------------------------------------------------
// rx_ring_cdc.sv : register ring acknowledge side in clk
// ----------------------------------------------------------------------------
module rx_ring_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_in_reset,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic req_sync;

  // --------------------------------------------------------------------------
  // Core-in-reset flag
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  rx_sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (req_sync)
  );

  // --------------------------------------------------------------------------
  // Access and acknowledge
  // --------------------------------------------------------------------------
  logic take_word;
  logic take_answer;

  assign take_word   = req_sync && !acc_valid && !core_ack;
  assign take_answer = req_sync && acc_valid && acc_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      core_ack  <= 1'b0;
    end else if (!req_sync) begin
      acc_valid <= 1'b0;
      core_ack  <= 1'b0;
    end else if (take_word) begin
      acc_valid <= 1'b1;
    end else if (take_answer) begin
      acc_valid <= 1'b0;
      core_ack  <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Access word
  // --------------------------------------------------------------------------
  // The held word is copied when the synchronized request rises. It has been
  // stable since the ring_clk edge that raised the request, at least two clk
  // periods earlier.
  logic word_clk;

  rx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_write <= 1'b0;
      acc_addr  <= '0;
      acc_wdata <= '0;
    end else begin
      acc_write <= ring_write;
      acc_addr  <= ring_addr;
      acc_wdata <= ring_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic answer_clk;

  rx_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (take_answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= acc_rdata;
    end
  end

endmodule
