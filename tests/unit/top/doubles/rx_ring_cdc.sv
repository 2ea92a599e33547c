// ----------------------------------------------------------------------------
// rx_ring_cdc.sv : test double, accesses driven by the testbench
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

  logic        drive_valid = 1'b0;
  logic        drive_write = 1'b0;
  logic [7:0]  drive_addr  = '0;
  logic [31:0] drive_wdata = '0;

  assign acc_valid     = drive_valid;
  assign acc_write     = drive_write;
  assign acc_addr      = drive_addr;
  assign acc_wdata     = drive_wdata;
  assign core_ack      = 1'b0;
  assign core_rdata    = '0;
  assign core_in_reset = !rst_n;

endmodule
