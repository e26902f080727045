// Mallorca-DUC package

package duc_pkg;

  // Sizing
  localparam int COMPOSITE_TAPS = 19;
  localparam int COMPOSITE_UNIQUE = (COMPOSITE_TAPS + 1) / 4;
  localparam int HALFBAND_1_UNIQUE = 6;
  localparam int HALFBAND_2_UNIQUE = 3;

  typedef logic signed [11:0] coef_t;

  // Halfband coefficients, outermost first, from the reference model's design
  localparam coef_t HALFBAND_1_COEF [HALFBAND_1_UNIQUE] = '{-12'sd1, 12'sd10, -12'sd43, 12'sd129, -12'sd340, 12'sd1269};
  localparam coef_t HALFBAND_2_COEF [HALFBAND_2_UNIQUE] = '{12'sd4, -12'sd147, 12'sd1167};

  localparam coef_t COMPOSITE_19_COEF [5] = '{12'sd1, -12'sd18, 12'sd88, -12'sd300, 12'sd1253};
  localparam coef_t COMPOSITE_23_COEF [6] = '{-12'sd1, 12'sd10, -12'sd43, 12'sd129, -12'sd340, 12'sd1269};
  localparam coef_t COMPOSITE_27_COEF [7] = '{12'sd1, -12'sd6, 12'sd25, -12'sd68, 12'sd159, -12'sd365, 12'sd1278};
  localparam coef_t COMPOSITE_31_COEF [8] = '{-12'sd1, 12'sd4, -12'sd15, 12'sd40, -12'sd88, 12'sd180, -12'sd381, 12'sd1285};

  function automatic coef_t composite_coef(input int index);
    case (COMPOSITE_TAPS)
      19: return COMPOSITE_19_COEF[index];
      27: return COMPOSITE_27_COEF[index];
      31: return COMPOSITE_31_COEF[index];
      default: return COMPOSITE_23_COEF[index];
    endcase
  endfunction

  // Rotator
  localparam int ROTATOR_WIDTH = 18;
  localparam int ROTATOR_STEPS = 16;
  localparam logic [23:0] ROTATOR_ANGLE [ROTATOR_STEPS] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050, 24'd166669, 24'd83416, 24'd41718, 24'd20860,
    24'd10430, 24'd5215, 24'd2608, 24'd1304, 24'd652, 24'd326, 24'd163, 24'd81
  };
  localparam logic [15:0] ROTATOR_GAIN_INVERSE = 16'd19898;

  // Slot timing, in core cycles from the slot boundary
  localparam int NCO_LATENCY = 21;
  localparam int SUM_LATENCY = 33;
  localparam int DAC_LATENCY = 45;
  localparam int LOAD_CYCLES = 5;
  localparam int FILL_CYCLES = 192;
  localparam int BAND_FILL_CYCLES = 128;

  // Registers
  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;

endpackage
