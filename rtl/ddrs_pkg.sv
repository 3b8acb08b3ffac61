package ddrs_pkg;

  // word widths
  localparam int INPUT_W = 12;
  localparam int ROTATED_W = 16;
  localparam int BRANCH_W = 18;
  localparam int SUBBAND_W = 16;
  localparam int INVERSE_W = 18;
  localparam int SYNTH_W = 16;
  localparam int OUTPUT_W = 12;
  localparam int COEF_W = 12;

  // requantization shifts
  localparam int BAND_IN_SHIFT = 11;
  localparam int ANALYSIS_SHIFT = 8;
  localparam int FORWARD_SHIFT = 5;
  localparam int LAGRANGE_SHIFT = 14;
  localparam int ROTATOR_SHIFT = 15;
  localparam int SINCOS_SHIFT = 10;
  localparam int INVERSE_SHIFT = 1;
  localparam int SYNTHESIS_SHIFT = 10;
  localparam int BAND_OUT_SHIFT = 17;

  // twiddle of the 8-point transforms, rne(2^16 / sqrt(2))
  localparam int TWIDDLE = 46341;

  // delay accumulator
  localparam int DELAY_INT_W = 9;
  localparam int DELAY_FRAC_W = 32;
  localparam int DELAY_W = DELAY_INT_W + DELAY_FRAC_W;
  localparam int RATE_W = 18;
  localparam int PHASE_W = 32;
  localparam int CARRIER_W = 32;
  localparam int DELAY_INT_MAX = 505;
  localparam int READ_OFFSET = 3;

  // bank delay in input samples at zero programmed delay
  function automatic int bank_delay(input int taps);
    return 8 * taps + 12;
  endfunction

  // cycles from input slot 0 to output sample bank_delay: slot logic 1,
  // slots 0 to 3 take 6, analysis 21, subband path 20, synthesis 16 taps + 54
  function automatic int block_latency(input int taps);
    return 16 * taps + 104;
  endfunction

endpackage
