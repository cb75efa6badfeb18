`ifndef RLD_LANES
`define RLD_LANES 4
`endif

package rld_pkg;

  // brick and pixel format
  localparam int PIXEL_W = 16;
  localparam int COEF_W = 12;
  localparam int ROW_PIXELS = 32;
  localparam int ROWS = 32;
  localparam int BEAT_PIXELS = 4;
  localparam int BEATS_PER_ROW = ROW_PIXELS / BEAT_PIXELS;
  localparam int WORDS_PER_PLANE = ROWS * BEATS_PER_ROW;
  localparam int MAX_DEPTH = 1024;
  localparam int TAPS = 7;
  localparam int AXIS_COEFS = 4;

  // lanes: a 32-pixel row must split evenly into groups of LANES pixels
  localparam int LANES = `RLD_LANES;
  localparam int GROUPS_PER_ROW = ROW_PIXELS / LANES;
  localparam int GROUPS_PER_BEAT = BEAT_PIXELS / LANES;
  localparam int GROUP_W = $clog2(GROUPS_PER_ROW);
  localparam int X_REACH = (3 + LANES - 1) / LANES;

  // slots from the window read of a group's last tap to its completion
  localparam int OUTPUT_OFFSET = 4 * ROWS * GROUPS_PER_ROW + 3 * GROUPS_PER_ROW + X_REACH;
  localparam int COMPANION_LEAD = 511;
  localparam int LANE_LATENCY = 25;
  localparam int FIFO_DEPTH = 32;

  // test
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 22;

endpackage
