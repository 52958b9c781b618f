package rake_pkg;

  // branch size
  localparam int TAPS = 12;
  localparam int LANES = TAPS / 4;
  localparam int WORDS = TAPS / 2;

  // block timing
  localparam int CHIPS_PER_BLOCK = 256;
  localparam int CYCLES_PER_CHIP = 4;

  // number formats
  localparam int SAMPLE_BITS = 8;
  localparam int RAW_BITS = 16;
  localparam int SUM_BITS = 18;
  localparam int WEIGHT_ACC_BITS = 26;
  localparam int WEIGHT_BITS = 12;
  localparam int PSUM_BITS = 16;

endpackage
