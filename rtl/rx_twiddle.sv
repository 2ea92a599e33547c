// ----------------------------------------------------------------------------
// rx_twiddle.sv : transform twiddle factors from an octant table
// ----------------------------------------------------------------------------
module rx_twiddle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         exponent,
  output logic signed [15:0] twiddle_i,
  output logic signed [15:0] twiddle_q
);

  // --------------------------------------------------------------------------
  // Octant table
  // --------------------------------------------------------------------------
  // Entry g holds round(32768 cos(pi g / 256)) and round(32768 sin(pi g / 256)),
  // with the cosine of g = 0 held at 32767.
  function automatic logic [29:0] octant_entry(input logic [6:0] index);
    logic [29:0] entry;
    case (index)
      7'd0  : entry = {15'd32767, 15'd0    };
      7'd1  : entry = {15'd32766, 15'd402  };
      7'd2  : entry = {15'd32758, 15'd804  };
      7'd3  : entry = {15'd32746, 15'd1206 };
      7'd4  : entry = {15'd32729, 15'd1608 };
      7'd5  : entry = {15'd32706, 15'd2009 };
      7'd6  : entry = {15'd32679, 15'd2411 };
      7'd7  : entry = {15'd32647, 15'd2811 };
      7'd8  : entry = {15'd32610, 15'd3212 };
      7'd9  : entry = {15'd32568, 15'd3612 };
      7'd10 : entry = {15'd32522, 15'd4011 };
      7'd11 : entry = {15'd32470, 15'd4410 };
      7'd12 : entry = {15'd32413, 15'd4808 };
      7'd13 : entry = {15'd32352, 15'd5205 };
      7'd14 : entry = {15'd32286, 15'd5602 };
      7'd15 : entry = {15'd32214, 15'd5998 };
      7'd16 : entry = {15'd32138, 15'd6393 };
      7'd17 : entry = {15'd32058, 15'd6787 };
      7'd18 : entry = {15'd31972, 15'd7180 };
      7'd19 : entry = {15'd31881, 15'd7571 };
      7'd20 : entry = {15'd31786, 15'd7962 };
      7'd21 : entry = {15'd31686, 15'd8351 };
      7'd22 : entry = {15'd31581, 15'd8740 };
      7'd23 : entry = {15'd31471, 15'd9127 };
      7'd24 : entry = {15'd31357, 15'd9512 };
      7'd25 : entry = {15'd31238, 15'd9896 };
      7'd26 : entry = {15'd31114, 15'd10279};
      7'd27 : entry = {15'd30986, 15'd10660};
      7'd28 : entry = {15'd30853, 15'd11039};
      7'd29 : entry = {15'd30715, 15'd11417};
      7'd30 : entry = {15'd30572, 15'd11793};
      7'd31 : entry = {15'd30425, 15'd12167};
      7'd32 : entry = {15'd30274, 15'd12540};
      7'd33 : entry = {15'd30118, 15'd12910};
      7'd34 : entry = {15'd29957, 15'd13279};
      7'd35 : entry = {15'd29792, 15'd13646};
      7'd36 : entry = {15'd29622, 15'd14010};
      7'd37 : entry = {15'd29448, 15'd14373};
      7'd38 : entry = {15'd29269, 15'd14733};
      7'd39 : entry = {15'd29086, 15'd15091};
      7'd40 : entry = {15'd28899, 15'd15447};
      7'd41 : entry = {15'd28707, 15'd15800};
      7'd42 : entry = {15'd28511, 15'd16151};
      7'd43 : entry = {15'd28311, 15'd16500};
      7'd44 : entry = {15'd28106, 15'd16846};
      7'd45 : entry = {15'd27897, 15'd17190};
      7'd46 : entry = {15'd27684, 15'd17531};
      7'd47 : entry = {15'd27467, 15'd17869};
      7'd48 : entry = {15'd27246, 15'd18205};
      7'd49 : entry = {15'd27020, 15'd18538};
      7'd50 : entry = {15'd26791, 15'd18868};
      7'd51 : entry = {15'd26557, 15'd19195};
      7'd52 : entry = {15'd26320, 15'd19520};
      7'd53 : entry = {15'd26078, 15'd19841};
      7'd54 : entry = {15'd25833, 15'd20160};
      7'd55 : entry = {15'd25583, 15'd20475};
      7'd56 : entry = {15'd25330, 15'd20788};
      7'd57 : entry = {15'd25073, 15'd21097};
      7'd58 : entry = {15'd24812, 15'd21403};
      7'd59 : entry = {15'd24548, 15'd21706};
      7'd60 : entry = {15'd24279, 15'd22006};
      7'd61 : entry = {15'd24008, 15'd22302};
      7'd62 : entry = {15'd23732, 15'd22595};
      7'd63 : entry = {15'd23453, 15'd22884};
      7'd64 : entry = {15'd23170, 15'd23170};
      default: entry = '0;
    endcase
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Exponent register
  // --------------------------------------------------------------------------
  logic [7:0] exponent_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_reg <= '0;
    end else begin
      exponent_reg <= exponent;
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------
  logic [6:0]  fraction;
  logic        mirrored;
  logic [6:0]  octant_index;
  logic [29:0] entry;
  logic [14:0] cosine_next;
  logic [14:0] sine_next;

  assign fraction = exponent_reg[6:0];
  assign mirrored = fraction > 7'd64;
  assign octant_index = mirrored ? 7'(8'd128 - {1'b0, fraction}) : fraction;
  assign entry = octant_entry(octant_index);
  assign cosine_next = mirrored ? entry[14:0] : entry[29:15];
  assign sine_next = mirrored ? entry[29:15] : entry[14:0];

  logic [14:0] cosine;
  logic [14:0] sine;
  logic        second_quadrant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
      second_quadrant <= 1'b0;
    end else begin
      cosine <= cosine_next;
      sine <= sine_next;
      second_quadrant <= exponent_reg[7];
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant signs
  // --------------------------------------------------------------------------
  logic signed [15:0] cosine_neg;
  logic signed [15:0] sine_neg;

  assign cosine_neg = 16'sd0 - signed'({1'b0, cosine});
  assign sine_neg = 16'sd0 - signed'({1'b0, sine});
  assign twiddle_i = second_quadrant ? sine_neg : signed'({1'b0, cosine});
  assign twiddle_q = second_quadrant ? cosine_neg : sine_neg;

endmodule
