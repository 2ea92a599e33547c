// ----------------------------------------------------------------------------
// rx_partition_access.sv : working memory accesses of each pass
// ----------------------------------------------------------------------------
module rx_fft_access (
  input logic clk,
  input logic rst_n,
  input logic pass_begin,
  input logic pass_done,
  input logic wk0_men,
  input logic wk0_wen,
  input logic wk0_ren,
  input logic wk1_men,
  input logic wk1_wen,
  input logic wk1_ren
);

  int unsigned passes;
  int unsigned outside;
  int unsigned work0_reads;
  int unsigned work0_writes;
  int unsigned work1_reads;
  int unsigned work1_writes;
  bit          in_pass;

  // Commands are taken as the macros take them, at the rising edge. A
  // command in the cycle of pass_done still counts to its pass.
  always @(posedge clk) begin
    if (rst_n) begin
      if (pass_begin) begin
        in_pass      = 1'b1;
        work0_reads  = 0;
        work0_writes = 0;
        work1_reads  = 0;
        work1_writes = 0;
      end
      if (!in_pass && (wk0_men || wk1_men)) begin
        outside++;
      end
      work0_reads  += wk0_men && wk0_ren;
      work0_writes += wk0_men && wk0_wen;
      work1_reads  += wk1_men && wk1_ren;
      work1_writes += wk1_men && wk1_wen;
      if (pass_done) begin
        passes++;
        in_pass = 1'b0;
        $display("ACCESS PASS %0d %0d %0d %0d %0d", passes, work0_reads, work0_writes, work1_reads, work1_writes);
      end
    end
  end

  final begin
    $display("ACCESS OUTSIDE %0d", outside);
    $display("ACCESS DONE %0d", passes);
  end

endmodule

bind rx_fft_ctrl rx_fft_access u_access (.*);
