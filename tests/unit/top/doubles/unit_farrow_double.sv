// ----------------------------------------------------------------------------
// unit_farrow_double.sv : resampler ratio register of the test double
// ----------------------------------------------------------------------------
module unit_farrow_double (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] ratio_in
);

  logic [17:0] ratio_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_q <= '0;
    end else begin
      ratio_q <= ratio_in;
    end
  end

endmodule
