// Budgie-TDCR package

package tdcr_pkg;

  // tile size
  localparam int PIXELS = 128;
  localparam int PHASE_BITS = 3;
  localparam int LANES = 12;
  localparam int GROUPS = 8;
  localparam int GROUP_PIXELS = PIXELS / GROUPS;
  localparam int PIXEL_INDEX_BITS = 7;
  localparam int LANE_INDEX_BITS = $clog2(LANES);
  localparam int COUNT_BITS = 10;
  localparam int QUEUE_DEPTH = 4;
  localparam int DROP_BITS = 16;

  // stripe size
  localparam int TILES = 8;
  localparam int TILE_INDEX_BITS = 3;
  localparam int SCAN_CHAINS = 8;

  // Core and link edges after a test input falls before a reset starts the
  // design's assertions again. The deepest reset path holds 6 registers
  // (synchroniser, tree and the tile's pin register), and their shifted bits
  // must be out first.
  localparam int CHECK_FLUSH_CYCLES = 8;

  // time base
  localparam int COARSE_BITS = 16;
  localparam int TIME_BITS = COARSE_BITS + PHASE_BITS;
  localparam int TB_DEPTH = 6;
  localparam int CAPTURE_STAGE = 5;
  localparam int REBIND_CYCLES = 36;
  localparam int MIN_MARKER_SPACING = 256;

  // event word
  localparam int EVENT_BITS = 28;
  localparam int EV_KIND = 27;
  localparam int EV_PARITY = 26;
  localparam int EV_PIXEL_LSB = 19;
  localparam int STATUS_UNBOUND = 18;
  localparam int STATUS_SPANS_BLANK = 17;
  localparam int STATUS_OVERRUN = 16;

  // output link
  localparam int SLOT_BITS = 32;
  localparam int SLOTS = 4;
  localparam int LINK_BITS = SLOT_BITS * SLOTS;
  localparam int OUT_FIFO_DEPTH = 8;

  // configuration
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_DATA_BITS = 32;
  localparam logic [7:0] CFG_SYNC = 8'hA5;
  localparam int CFG_MAX_LENGTH = 16;
  localparam int CFG_FIFO_DEPTH = 8;
  localparam logic [7:0] ADDR_MASK0 = 8'h00;
  localparam logic [7:0] ADDR_MASK1 = 8'h01;
  localparam logic [7:0] ADDR_MASK2 = 8'h02;
  localparam logic [7:0] ADDR_MASK3 = 8'h03;
  localparam logic [7:0] ADDR_BIND_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_WINDOW = 8'h05;
  localparam logic [7:0] ADDR_COMMIT = 8'hFF;
  localparam logic [7:0] ADDR_FLUSH_TIMEOUT = 8'h00;
  localparam logic [9:0] BIND_THRESHOLD_DEFAULT = 10'd1;
  localparam logic [15:0] WINDOW_DEFAULT = 16'hFFFF;
  localparam logic [7:0] FLUSH_TIMEOUT_DEFAULT = 8'd16;

endpackage
