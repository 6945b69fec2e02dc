// ============================================================================
// ars_pkg.sv : resampler sizes, widths and fixed timing
// ============================================================================

package ars_pkg;

  // sizing
  localparam int TAPS      = 6;
  localparam int LEFT      = (TAPS - 1) / 2;
  localparam int RIGHT     = TAPS / 2;
  localparam int LANES     = 4;
  localparam int BANKS     = 12;
  localparam int MAX_SPAN  = TAPS + 3;

  // widths
  localparam int PIX_W     = 8;
  localparam int OUT_W     = 10;
  localparam int COEF_W    = 10;
  localparam int POS_W     = 40;
  localparam int POS_FRAC  = 28;
  localparam int PHASE_W   = 7;
  localparam int DELTA_W   = 32;
  localparam int ROW_W     = 11;
  localparam int WORD_AW   = 8;
  localparam int COLS_W    = 10;
  localparam int ROWS_W    = 12;

  // window
  localparam int WIN_WORDS = 5;
  localparam int WIN_PIX   = 4 * WIN_WORDS;

  // lane timing, in edges after the lane captures row_go
  localparam int POS_START = 16;
  localparam int READ_LAG  = 4;
  localparam int LANE_LAT  = 12;

  // top timing
  localparam int GRID      = 16;
  localparam int GO_STAGES = 3;
  localparam int DST_STAGES = 3;
  localparam int STRIP_GAP = 32;

endpackage
