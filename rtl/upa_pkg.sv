package upa_pkg;

  // transform word, 13 to 16
  localparam int FFT_WIDTH = 13;

  localparam int SAMPLE_WIDTH = 12;
  localparam int FFT_POINTS = 2048;
  localparam int FFT_STAGES = 11;
  // registered copies of the slot bit for the transform, one per group of stages
  localparam int FFT_SLOT_COPIES = 4;
  localparam int INPUT_SHIFT = FFT_WIDTH - 13;

  // window
  localparam int ROLLOFF_MAX = 224;
  localparam int WINDOW_COEF_WIDTH = 11;

  // frame settings
  localparam int PREFIX_WIDTH = 10;
  localparam int PREFIX_MIN = 96;
  localparam int PREFIX_MAX = 640;
  localparam int SYMBOLS_WIDTH = 6;
  localparam int SYMBOLS_MIN = 6;
  localparam int SYMBOLS_MAX = 36;

  // minislots and modems
  localparam int MINISLOTS = 256;
  localparam int MODEMS = 64;
  localparam int OWNER_WIDTH = 6;
  localparam int PILOT_MASK_WIDTH = 8;

  // sums and dropped LSBs
  localparam int SIGNAL_SUM_WIDTH = 25;
  localparam int PILOT_SUM_WIDTH = 24;
  localparam int ERROR_SUM_WIDTH = 16;
  localparam int SLOPE_SUM_WIDTH = 16;
  localparam int POWER_DROP = 2 * FFT_WIDTH - 24;
  localparam int ERROR_DROP = 2 * FFT_WIDTH - 20;
  localparam int SLOPE_DROP = FFT_WIDTH - 10;

  // bank word fields
  localparam int BANK_ALLOC_BIT = 63;
  localparam int BANK_OWNER_LSB = 57;
  localparam int BANK_MASK_LSB = 49;
  localparam int BANK_SIGNAL_LSB = 24;
  localparam int BANK_PILOT_LSB = 0;

  // ranging offset, 1/16 sample
  localparam int OFFSET_WIDTH = 12;
  localparam int OFFSET_FRACTION = 4;
  localparam int STEP_WIDTH = 8;
  localparam int DEADBAND_WIDTH = 16;
  localparam int THRESHOLD_WIDTH = 24;

  // settings and position that travel with each symbol
  typedef struct packed {
    logic                       first_symbol;
    logic                       last_symbol;
    logic                       page;
    logic [THRESHOLD_WIDTH-1:0] threshold;
    logic [STEP_WIDTH-1:0]      step;
    logic [DEADBAND_WIDTH-1:0]  deadband;
  } symbol_tag_t;

endpackage
