// ----------------------------------------------------------------------------
// faults_top.sv : top rules driven into violation by +fault
// ----------------------------------------------------------------------------
`define D rx_top_tb.dut
module fault_top;
  string name;
  initial begin
    if (!$value$plusargs("fault=%s", name)) name = "";
    if (name != "") $display("FAULT %s armed", name);
    case (name)
      "5_1_1": begin
        do @(negedge rx_top_tb.clk); while (!`D.u_regs.load);
        @(negedge rx_top_tb.clk); force `D.u_regs.cfg_threshold = 32'hDEAD_BEEF;
      end
      "5_1_2": begin
        do @(negedge rx_top_tb.clk); while (!`D.u_regs.load);
        @(negedge rx_top_tb.clk); force `D.u_regs.ratio_pending = 1'b1;
      end
      "5_1_3": begin
        // a real RATIO write, taken by rx_regs in the cycle of a start decision:
        // the frame completes in cycle t, the decision falls in t + 1, and the
        // request is made to reach rx_regs in t + 1 as well
        do @(negedge rx_top_tb.clk);
        while (!((`D.u_seq.old_done || `D.u_seq.new_done) && `D.u_seq.mode_q == 2'd0 && !`D.u_seq.freeze &&
                 `D.u_seq.state_q[0] != 2'd2 && `D.u_seq.state_q[1] != 2'd2 && !`D.u_seq.first_q &&
                 !`D.u_regs.ratio_pending && `D.u_regs.phase_q == 2'd0 && !`D.u_ring_cdc.acc_valid &&
                 !`D.u_ring_cdc.core_ack));
        force `D.u_ring_cdc.u_req_sync.sync_q = 1'b1;
        force `D.u_ring.ring_write = 1'b1;
        force `D.u_ring.ring_addr  = 8'h0A;
        force `D.u_ring.ring_wdata = 32'd65600;
        @(negedge rx_top_tb.clk);
        $display("FAULT RATIO write taken %b with start decision %b, %0t", `D.u_regs.take && `D.u_regs.acc_write,
                 `D.u_seq.start_ready && `D.u_seq.mode_q == 2'd0, $time);
        @(negedge rx_top_tb.clk);
        release `D.u_ring_cdc.u_req_sync.sync_q;
        release `D.u_ring.ring_write; release `D.u_ring.ring_addr; release `D.u_ring.ring_wdata;
      end
      "5_1_4": begin
        do @(negedge rx_top_tb.clk); while (!(`D.u_loop.c8_q && `D.u_loop.update8_q));
        @(negedge rx_top_tb.clk); force `D.u_loop.ratio = 18'd64300;
      end
      "5_1_5": begin
        do @(negedge rx_top_tb.clk);
        while (!(`D.u_regs.take && !`D.u_regs.acc_write && `D.u_regs.acc_addr >= 8'h10 && `D.u_regs.acc_addr <= 8'h17));
        @(negedge rx_top_tb.clk); force `D.u_regs.acc_rdata = ~`D.u_regs.acc_rdata;
      end
      "5_1_6": begin
        #20000; @(negedge rx_top_tb.clk); force `D.u_regs.symbols_q = `D.u_regs.symbols_q + 16'd5;
      end
      "5_5_3_regs": begin
        #20000; do @(negedge rx_top_tb.clk); while (`D.u_regs.acc_valid);
        force `D.u_regs.freeze = !`D.u_regs.freeze;
      end
      "5_2_3": begin
        #20000; do @(negedge rx_top_tb.clk); while (`D.u_regs.acc_valid || `D.u_regs.phase_q != 2'd0);
        force `D.u_regs.phase_q = 2'd1;
        @(negedge rx_top_tb.clk); release `D.u_regs.phase_q; force `D.u_regs.acc_done = 1'b1;
      end
      "5_2_1": begin
        do @(negedge rx_top_tb.clk); while (!`D.u_combiner.pass_q[0]);
        force `D.u_regs.comb_readback = 1'b1;
      end
      "5_2_1_word": begin
        do @(negedge rx_top_tb.clk); while (!`D.u_regs.comb_readback);
        repeat (2) @(negedge rx_top_tb.clk); force `D.u_combiner.stored_q = 32'hBAD0_0001;
      end
      "5_2_2": begin
        do @(negedge rx_top_tb.clk); while (!`D.u_profile.stream_write);
        force `D.u_regs.prof_readback = 1'b1;
      end
      "5_2_2_word": begin
        do @(negedge rx_top_tb.clk); while (!(`D.u_profile.prof_men && `D.u_profile.prof_ren && !`D.u_profile.prof_wen));
        repeat (2) @(negedge rx_top_tb.clk); force `D.u_profile.readback_data = 32'hBAD0_0002;
      end
      "5_3_1": begin
        do @(negedge rx_top_tb.clk); while (!`D.u_seq.frame_start);
        force `D.u_seq.leave_loop = 1'b1;
        @(negedge rx_top_tb.clk); release `D.u_seq.leave_loop;
      end
      "5_3_2": begin
        do @(negedge rx_top_tb.clk);
        while (!((`D.u_seq.old_done || `D.u_seq.new_done) && `D.u_seq.mode_q == 2'd0 && !`D.u_seq.freeze &&
                 `D.u_seq.state_q[0] != 2'd2 && `D.u_seq.state_q[1] != 2'd2));
        @(negedge rx_top_tb.clk);
        force `D.u_seq.state_q[0] = 2'd3;
        force `D.u_seq.state_q[1] = 2'd3;
      end
      "5_3_3": begin
        do @(negedge rx_top_tb.clk); while (!(`D.u_seq.start_ready && `D.u_seq.mode_q == 2'd0));
        @(negedge rx_top_tb.clk); force `D.u_seq.load = 1'b0;
      end
      "5_3_4": begin
        do @(negedge rx_top_tb.clk); while (!(`D.u_seq.state_q[0] == 2'd2 && `D.u_seq.state_q[1] == 2'd2));
        force `D.u_seq.older_q = !`D.u_seq.older_q;
      end
      "5_3_5": begin
        do @(negedge rx_top_tb.clk); while (`D.u_seq.state_q[0] != 2'd3);
        force `D.u_seq.ctl_wr_en = 2'b01;
      end
      "5_4_1": begin
        do @(posedge rx_top_tb.clk); while (!(`D.u_result.push && `D.u_result.count_q == 3'd4 && !`D.u_result.pop));
        @(negedge rx_top_tb.clk); force `D.u_result.count_q = 3'd3;
      end
      "5_4_2": begin
        // a result offered to a full queue in the cycle its head leaves
        do begin @(negedge rx_top_tb.clk); #0.5; end
        while (!(`D.u_result.count_q == 3'd4 && `D.u_result.res_valid && rx_top_tb.res_ready && !`D.u_loop.c7_q));
        $display("FAULT push at a pop of a full queue, %0t", $time);
        force `D.u_loop.c7_q = 1'b1;
        @(negedge rx_top_tb.clk); release `D.u_loop.c7_q;
        if ($test$plusargs("break")) force `D.u_result.g_entry[3].word_q = 64'd0;
      end
      "5_4_3": begin
        do @(negedge rx_top_tb.clk); while (!(`D.u_result.push && !`D.u_result.full && !`D.u_result.dropped_event));
        @(negedge rx_top_tb.clk); force `D.u_result.dropped_q = 1'b1;
      end
      "5_5_1": begin
        do @(negedge rx_top_tb.ring_clk); while (`D.u_ring.state_q != 3'd1);
        $display("FAULT update during a pending access, %0t", $time);
        force rx_top_tb.ring_upd = 1'b1; force rx_top_tb.ring_en = 1'b0;
        @(negedge rx_top_tb.ring_clk); release rx_top_tb.ring_upd; release rx_top_tb.ring_en;
        if ($test$plusargs("break")) force `D.u_ring.shift_q = 43'd0;
      end
      "5_5_2_ring": begin
        do @(negedge rx_top_tb.ring_clk); while (!`D.u_ring.ring_req);
        @(negedge rx_top_tb.ring_clk);
        force `D.u_ring.ring_addr = ~`D.u_ring.ring_addr;
      end
      "5_6_2": begin
        do @(negedge rx_top_tb.ring_clk); while (`D.u_ring.state_q != 3'd3);
        force `D.u_ring.aborted_q = 1'b1;
      end
      "5_5_2_cdc": begin
        do @(negedge rx_top_tb.clk); while (!`D.u_ring_cdc.core_ack);
        @(negedge rx_top_tb.clk);
        force `D.u_ring_cdc.core_rdata = ~`D.u_ring_cdc.core_rdata;
      end
      "5_5_3_cdc": begin
        #20000; do @(negedge rx_top_tb.clk); while (`D.u_ring_cdc.req_sync);
        force `D.u_ring_cdc.acc_valid = 1'b1;
      end
      "5_6_1": begin
        bit low_before;
        bit found;
        low_before = 1'b0;
        found = 1'b0;
        while (!found) begin
          @(posedge rx_top_tb.clk);
          found = `D.u_seq.rst_n && low_before && `D.u_seq.smp_valid;
          low_before = !`D.u_seq.rst_n;
        end
        $display("FAULT beat in the first cycle after reset, %0t", $time);
        @(negedge rx_top_tb.clk); force `D.u_seq.beat_q = 1'b0;
      end
      default: ;
    endcase
  end
endmodule
bind rx_top_tb fault_top u_fault();
