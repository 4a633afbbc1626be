// Obstacle extractor constants

package obstacle_pkg;

  // labeling lanes, cells per clock
  localparam int LANES = 2;

  // disparity map and stripes
  localparam int STRIPES = 4;
  localparam int STRIPE_COLUMNS = 480;
  localparam int FRAME_LINES = 1080;
  localparam int BIN_WIDTH = 32;
  localparam int BINS_PER_STRIPE = 15;
  localparam int MAP_COLUMNS = 60;
  localparam int MAP_ROWS = 128;

  // histogram banks
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 512;
  localparam int COUNT_MAX = 1023;

  // framing time-out in clocks without a valid pixel
  localparam int IDLE_TIMEOUT = 4096;

  // labeling, merge table labels and record slots
  // Four lanes allocate faster than the output frees slots, and need four more slots to keep the list latency.
  localparam int LABELS = 128;
  localparam int RECORD_SLOTS = LANES > 3 ? 40 : 36;

  // scan regions, four partitions and the top
  localparam int REGIONS = 5;
  localparam int CHAINS_PER_REGION = 4;

endpackage
