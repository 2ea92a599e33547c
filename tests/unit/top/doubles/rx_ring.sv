// ----------------------------------------------------------------------------
// rx_ring.sv : test double of the ring side, idle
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

  assign ring_so    = 1'b0;
  assign ring_req   = 1'b0;
  assign ring_write = 1'b0;
  assign ring_addr  = '0;
  assign ring_wdata = '0;

endmodule
