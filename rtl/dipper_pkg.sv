// Dipper-SIEL design package

package dipper_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int CHANNELS = 4;

  // samples and beats
  localparam int SAMPLE_BITS = 8;
  localparam int BEAT_SAMPLES = 8;
  localparam int BEAT_BITS = SAMPLE_BITS * BEAT_SAMPLES;

  // record store: 16,384 samples in eight 256x64 banks
  localparam int RING_WORDS = 2048;
  localparam int WORD_BITS = 11;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;

  // interpolator
  localparam int TAPS = 12;
  localparam int TAPS_BEFORE = 5;
  localparam int PHASES = 64;
  localparam int PHASE_BITS = 6;
  localparam int COEF_BITS = 10;
  localparam int COEF_WORD_BITS = 256;
  localparam int PASSES = 4;
  localparam int PASS_CYCLES = 10;
  localparam int FRAC_BITS = 12;
  localparam int SLOPE_BITS = 14;
  localparam int RECIP_INDEX_BITS = 7;
  localparam int RECIP_BITS = 16;
  localparam int LANE_INPUT_DEPTH = 2;

  // formatter entries, one for each candidate between dispatch and its record
  // Three lanes keep up to 49 edges in flight between dispatch and the formatter.
  localparam int FORMAT_ENTRIES = (LANES > 2) ? 64 : 32;
  localparam int TAG_BITS = $clog2(FORMAT_ENTRIES);

  // times at the top: sample index and fraction
  localparam int INDEX_BITS = 32;
  localparam int TIME_BITS = INDEX_BITS + FRAC_BITS;
  localparam int DESKEW_BITS = 28;

  // edge record fields
  localparam int REC_INDEX_LSB = 0;
  localparam int REC_FRAC_LSB = 32;
  localparam int REC_SLOPE_LSB = 44;
  localparam int REC_CHANNEL_LSB = 58;
  localparam int REC_RISING = 60;
  localparam int REC_CLAMPED = 61;
  localparam int REC_PADDED = 62;
  localparam int REC_SET_END = 63;

  // partition edge stream tags (edge_tuser)
  localparam logic [1:0] TAG_EDGE = 2'd0;
  localparam logic [1:0] TAG_MARK = 2'd1;
  localparam logic [1:0] TAG_END = 2'd2;

  // configuration link: request headers
  localparam logic [7:0] LINK_READ = 8'h00;
  localparam logic [7:0] LINK_WRITE = 8'h80;

  // configuration link: response headers
  localparam logic [7:0] LINK_WRITE_DONE = 8'h01;
  localparam logic [7:0] LINK_READ_DATA = 8'h02;
  localparam logic [7:0] LINK_RESET_DONE = 8'h03;

  // top registers (word addresses)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_INFO = 16'h0001;
  localparam logic [15:0] REG_CONTROL = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_DESKEW0 = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h5349_454C;

  // channel registers at {4'h1, channel, offset}; channel 0xF broadcasts a write
  localparam logic [3:0] REG_CHANNEL_REGION = 4'h1;
  localparam logic [3:0] REG_BROADCAST = 4'hF;

  // channel register offsets
  localparam logic [7:0] CH_LEVEL = 8'h00;
  localparam logic [7:0] CH_STATUS = 8'h01;
  localparam logic [7:0] CH_EDGE_COUNT = 8'h02;
  localparam logic [7:0] CH_COEF_DATA0 = 8'h08;
  localparam logic [7:0] CH_COEF_WRITE = 8'h10;

endpackage
