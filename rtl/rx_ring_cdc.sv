// ----------------------------------------------------------------------------
// rx_ring_cdc.sv : register ring acknowledge side in clk
// ----------------------------------------------------------------------------
module rx_ring_cdc (
  input  logic        clk,
  input  logic        rst_n,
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
  // The held word is copied when the synchronized request rises. It has been
  // stable since the ring_clk edge that raised the request, at least two clk
  // periods earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid  <= 1'b0;
      acc_write  <= 1'b0;
      acc_addr   <= '0;
      acc_wdata  <= '0;
      core_ack   <= 1'b0;
      core_rdata <= '0;
    end else if (!req_sync) begin
      acc_valid <= 1'b0;
      core_ack  <= 1'b0;
    end else if (!acc_valid && !core_ack) begin
      acc_valid <= 1'b1;
      acc_write <= ring_write;
      acc_addr  <= ring_addr;
      acc_wdata <= ring_wdata;
    end else if (acc_valid && acc_done) begin
      acc_valid  <= 1'b0;
      core_ack   <= 1'b1;
      core_rdata <= acc_rdata;
    end
  end

endmodule
