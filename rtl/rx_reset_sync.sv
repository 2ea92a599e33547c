// ----------------------------------------------------------------------------
// rx_reset_sync.sv : asynchronous assert, synchronous release of a reset
// ----------------------------------------------------------------------------
module rx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  rx_sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Scan mode hands the pin straight to the flops so the tester controls it.
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
