// ----------------------------------------------------------------------------
// faults_partition.sv : partition rules driven into violation by +fault
// ----------------------------------------------------------------------------
`define P rx_partition_tb.dut
module fault_partition;
  string name;
  initial begin
    if (!$value$plusargs("fault=%s", name)) name = "";
    if (name != "") $display("FAULT %s armed", name);
    case (name)
      "5_7_1": begin
        do @(negedge rx_partition_tb.clk); while (!`P.u_pass_ctrl.take);
        @(negedge rx_partition_tb.clk); force `P.u_pass_ctrl.pass_q = 4'd3;
      end
      "5_7_1_last": begin
        // a start at the port in the cycle of bin_last, which must be taken
        do @(negedge rx_partition_tb.clk); while (!`P.bin_last);
        force rx_partition_tb.ctl_start = 1'b1;
        $display("FAULT start with bin_last, %0t", $time);
        @(negedge rx_partition_tb.clk); release rx_partition_tb.ctl_start;
      end
      "5_7_2": begin
        do @(negedge rx_partition_tb.clk); while (`P.u_pass_ctrl.state_q != 2'd2);
        force `P.u_pass_ctrl.step_q = ~`P.u_pass_ctrl.step_q;
      end
      "5_7_3": begin
        do @(negedge rx_partition_tb.clk); while (!(`P.u_sample_buffer.rd_en && !`P.u_sample_buffer.rd_buf));
        @(negedge rx_partition_tb.clk); force `P.u_sample_buffer.ren0_q = 1'b0;
      end
      "5_7_3_meet": begin
        // a write command to the buffer being read
        do @(negedge rx_partition_tb.clk); while (!(`P.u_sample_buffer.rd_en && !`P.u_sample_buffer.rd_buf));
        force `P.ctl_wr_en_q = 2'b01;
        $display("FAULT write to buffer 0 while it is read, %0t", $time);
        @(negedge rx_partition_tb.clk); release `P.ctl_wr_en_q;
      end
      "5_7_4": begin
        #50; @(negedge rx_partition_tb.clk); force `P.u_sample_buffer.wen0_q = 1'b1;
      end
      "5_7_4_data": begin
        do @(negedge rx_partition_tb.clk); while (`P.u_sample_buffer.wr_en == 2'b00);
        @(negedge rx_partition_tb.clk); force `P.u_sample_buffer.din_q = ~`P.u_sample_buffer.din_q;
      end
      "5_7_5": begin
        do @(negedge rx_partition_tb.clk); while (!rx_partition_tb.rst_n);
        @(negedge rx_partition_tb.clk); force `P.u_pass_ctrl.pass_start_q = 1'b1;
      end
      "idle_bin_end": begin
        // bin 511 once more after the symbol has drained
        do @(negedge rx_partition_tb.clk); while (!`P.bin_last);
        do @(negedge rx_partition_tb.clk); while (`P.u_pass_ctrl.state_q != 2'd0);
        force `P.u_pass_ctrl.bin_end = 1'b1;
        $display("FAULT bin 511 while idle, %0t", $time);
        @(negedge rx_partition_tb.clk); release `P.u_pass_ctrl.bin_end;
      end
      default: ;
    endcase
  end
endmodule
bind rx_partition_tb fault_partition u_fault();
