// ----------------------------------------------------------------------------
// rx_partition.sv : test double replaying bin energies from a file
// ----------------------------------------------------------------------------
module rx_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] smp_data,
  input  logic [1:0]  ctl_wr_en,
  input  logic [8:0]  ctl_wr_addr0,
  input  logic [8:0]  ctl_wr_addr1,
  input  logic        ctl_start,
  input  logic        ctl_rbuf,
  input  logic [15:0] ctl_phase,
  input  logic [17:0] ctl_ratio,
  input  logic [8:0]  cfg_step,
  input  logic [23:0] cfg_chirp_freq,
  input  logic [17:0] cfg_chirp_rate,
  input  logic [4:0]  cfg_shift,
  output logic        bin_valid,
  output logic [31:0] bin_energy,
  output logic [8:0]  bin_index,
  output logic        bin_last,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ratio path as in the real partition: port register, then resampler
  logic [17:0] ctl_ratio_q;
  logic        start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_ratio_q <= '0;
      start_q     <= 1'b0;
    end else begin
      ctl_ratio_q <= ctl_ratio;
      start_q     <= ctl_start;
    end
  end

  unit_farrow_double u_farrow (
    .clk      (clk),
    .rst_n    (rst_n),
    .ratio_in (ctl_ratio_q)
  );

  // energies[symbol][pass][partition][bin], one word a line
  localparam int WORDS = 8 * 16 * 4 * 512;

  logic [31:0] energies [WORDS];
  int          index;
  int          symbol;
  int          pass;
  int          bin;
  int          pause;
  bit          active;
  logic [17:0] taken_ratio [$];

  initial begin
    string name;
    string path;
    name  = $sformatf("%m");
    index = -1;
    for (int i = 0; i + 6 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_part") index = name.getc(i + 6) - "0";
    end
    if (index < 0 || index > 3) $fatal(1, "no partition index in %s", name);
    if (!$value$plusargs("energies=%s", path)) $fatal(1, "no +energies");
    $readmemh(path, energies);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid  <= 1'b0;
      bin_energy <= '0;
      bin_index  <= '0;
      bin_last   <= 1'b0;
      active     <= 1'b0;
      symbol     <= 0;
    end else begin
      bin_valid <= 1'b0;
      bin_last  <= 1'b0;
      if (start_q && !active) begin
        active <= 1'b1;
        pass   <= 0;
        bin    <= 0;
        pause  <= 20;
        taken_ratio.push_back(u_farrow.ratio_q);
      end else if (active) begin
        if (pause > 0) begin
          pause <= pause - 1;
        end else begin
          bin_valid  <= 1'b1;
          bin_index  <= 9'(bin);
          bin_energy <= energies[((symbol * 16 + pass) * 4 + index) * 512 + bin];
          bin_last   <= (pass == 15) && (bin == 511);
          // a gap now and then, as a real pass may have
          if ((bin % 97) == 40 && (pass % 3) == 1) pause <= 2;
          if (bin == 511) begin
            bin   <= 0;
            pause <= 30;
            if (pass == 15) begin
              active <= 1'b0;
              symbol <= symbol + 1;
            end else begin
              pass <= pass + 1;
            end
          end else begin
            bin <= bin + 1;
          end
        end
      end
    end
  end

  assign scan_out = '0;

endmodule
