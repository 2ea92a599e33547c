// ----------------------------------------------------------------------------
// rx_combiner.sv : sum of the eight hydrophones for every bin
// ----------------------------------------------------------------------------
module rx_combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   bin_valid,
  input  logic [127:0] bin_energy,
  input  logic [35:0]  bin_index,
  input  logic [3:0]   bin_last,

  output logic         total_valid,
  output logic [31:0]  total,
  output logic [8:0]   total_index,
  output logic         total_first,
  output logic         total_b_pass,
  output logic [2:0]   total_hypothesis,
  output logic         total_symbol_last,
  output logic         symbol_done,
  output logic         upstream_busy,

  output logic         comb_rd_en,
  output logic [8:0]   comb_rd_addr,
  input  logic [31:0]  comb_rd_data,
  output logic         comb_wr_en,
  output logic [8:0]   comb_wr_addr,
  output logic [31:0]  comb_wr_data,

  input  logic         readback,
  input  logic [8:0]   readback_addr,
  output logic [31:0]  readback_data,
  output logic         comb_free
);

  // ==========================================================================
  // Input register (cycle 0)
  // ==========================================================================
  logic         in_valid_q;
  logic [127:0] in_energy_q;
  logic [8:0]   in_index_q;
  logic         in_last_q;
  logic         in_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_last_q  <= 1'b0;
    end else begin
      in_valid_q <= bin_valid[0];
      in_last_q  <= bin_valid[0] && bin_last[0];
    end
  end

  // The partitions load their bin word only with its valid, so the word is
  // taken on bin_valid[0] alone.
  rx_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (bin_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_energy_q <= '0;
      in_index_q  <= '0;
    end else begin
      in_energy_q <= bin_energy;
      in_index_q  <= bin_index[8:0];
    end
  end

  // The partitions run in lockstep, so partition 0 speaks for all four.
  lockstep_valid : assert property (@(posedge clk) disable iff (!rst_n)
    bin_valid == {4{bin_valid[0]}});
  lockstep_index : assert property (@(posedge clk) disable iff (!rst_n)
    !bin_valid[0] || ((bin_index == {4{bin_index[8:0]}}) && (bin_last == {4{bin_last[0]}})));
  held_word : assert property (@(posedge clk) disable iff (!rst_n)
    $changed({bin_energy, bin_index[8:0]}) |-> bin_valid[0]);

  // ==========================================================================
  // Pass counter
  // ==========================================================================
  logic [3:0] pass_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= '0;
    end else if (in_valid_q && (in_index_q == 9'd511)) begin
      pass_q <= in_last_q ? 4'd0 : pass_q + 4'd1;
    end
  end

  // ==========================================================================
  // Stored-energy read, issued one bin ahead
  // ==========================================================================
  // The macro samples the next expected bin at every edge of a B pass, so
  // the word for bin k is already read when bin k reaches the input register.
  logic [8:0]  expect_q;
  logic [8:0]  expect_next;
  logic [31:0] stored_q;
  logic        expect_clk;

  assign expect_next = in_valid_q ? in_index_q + 9'd1 : expect_q;

  rx_clock_gate u_expect_gate (
    .clk         (clk),
    .enable      (in_valid_q),
    .test_enable (scan_en),
    .gated_clk   (expect_clk)
  );

  always_ff @(posedge expect_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_q <= '0;
    end else begin
      expect_q <= expect_next;
    end
  end

  // Word 0 of a B pass is read at the edge that ends its A pass, and the
  // macro holds it until bin 0 arrives, so a read-back must not fall in that
  // window. The edge that ends a B pass reads nothing.
  assign comb_rd_en   = readback || (in_valid_q && (pass_q[0] != (in_index_q == 9'd511)));
  assign comb_rd_addr = readback ? readback_addr : expect_next;

  word_zero_held : assert property (@(posedge clk) disable iff (!rst_n)
    readback |-> !pass_q[0] && !(in_valid_q && (in_index_q == 9'd511)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q <= '0;
    end else begin
      stored_q <= comb_rd_data;
    end
  end

  assign readback_data = stored_q;

  // ==========================================================================
  // Sum of four partitions (cycle 1)
  // ==========================================================================
  logic [33:0] four_sum;
  logic [31:0] sum_q;
  logic        v1_q;
  logic [8:0]  index1_q;
  logic [3:0]  pass1_q;
  logic        last1_q;
  logic        sum_clk;

  assign four_sum = {2'b00, in_energy_q[31:0]}  + {2'b00, in_energy_q[63:32]} +
                    {2'b00, in_energy_q[95:64]} + {2'b00, in_energy_q[127:96]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1_q    <= 1'b0;
      last1_q <= 1'b0;
    end else begin
      v1_q    <= in_valid_q;
      last1_q <= in_last_q;
    end
  end

  // pass_q moves at the edge that ends bin 511, so v1_q covers it.
  rx_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (in_valid_q || v1_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q    <= '0;
      index1_q <= '0;
      pass1_q  <= '0;
    end else begin
      sum_q    <= (four_sum[33:32] != 2'b00) ? 32'hFFFF_FFFF : four_sum[31:0];
      index1_q <= in_index_q;
      pass1_q  <= pass_q;
    end
  end

  assign symbol_done   = last1_q;
  assign upstream_busy = in_valid_q || v1_q;

  // ==========================================================================
  // Add the stored hydrophone-A energy (cycle 2)
  // ==========================================================================
  logic [32:0] pair_sum;
  logic        total_clk;

  assign pair_sum = {1'b0, sum_q} + {1'b0, pass1_q[0] ? stored_q : 32'd0};

  // total_first stays free-running because it leaves its reset value at the
  // first edge. stored_q moves only in the cycle after a read, and a read
  // of the pass is issued with in_valid_q, so v1_q or total_valid covers it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid       <= 1'b0;
      total_first       <= 1'b0;
      total_symbol_last <= 1'b0;
    end else begin
      total_valid       <= v1_q;
      total_first       <= (index1_q == 9'd0);
      total_symbol_last <= last1_q;
    end
  end

  rx_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (v1_q || total_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total            <= '0;
      total_index      <= '0;
      total_b_pass     <= 1'b0;
      total_hypothesis <= '0;
    end else begin
      total            <= pair_sum[32] ? 32'hFFFF_FFFF : pair_sum[31:0];
      total_index      <= index1_q;
      total_b_pass     <= pass1_q[0];
      total_hypothesis <= pass1_q[3:1];
    end
  end

  // ==========================================================================
  // Write-back (cycle 3)
  // ==========================================================================
  logic write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_wr_en <= 1'b0;
    end else begin
      comb_wr_en <= total_valid;
    end
  end

  rx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (total_valid || comb_wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_wr_addr <= '0;
      comb_wr_data <= '0;
    end else begin
      comb_wr_addr <= total_index;
      comb_wr_data <= total;
    end
  end

  // ==========================================================================
  // Read-back window
  // ==========================================================================
  // Free only between passes while the next one is an A pass, because a
  // B pass keeps the read port from the end of its A pass on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_free <= 1'b0;
    end else begin
      comb_free <= !(in_valid_q || v1_q || total_valid || comb_wr_en || pass_q[0]);
    end
  end

endmodule
