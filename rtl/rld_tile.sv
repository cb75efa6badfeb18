module rld_tile
  import rld_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]       scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]       scan_out,
  input  logic [1:0]                        lane_id,
  input  logic                              cfg_load,
  input  logic [3*AXIS_COEFS*COEF_W-1:0]    cfg_coef,
  input  logic                              cfg_mode,
  input  logic                              in_valid,
  input  logic [$clog2(ROWS)-1:0]           in_row,
  input  logic [GROUP_W-1:0]                in_group,
  input  logic [TAPS*PIXEL_W-1:0]           in_taps,
  output logic [PIXEL_W-1:0]                y_out,
  input  logic [LANES*PIXEL_W-1:0]          y_lanes,
  input  logic [PIXEL_W-1:0]                cmp_pixel,
  output logic [PIXEL_W-1:0]                out_pixel,
  output logic                              out_valid
);

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("rld_tile supports 2 or 4 lanes, not %0d", LANES);
  end

  // scan chains are stitched by the flow
  logic unused_test;
  assign unused_test = ^{test_mode, scan_en, scan_in};
  assign scan_out = '0;

  // edges counted from the window read, the tile input register is edge 3
  localparam int FIRST = 3;
  localparam int Z_DONE = 7;
  localparam int EXCHANGE = 12;
  localparam int LAST = 23;

  // configuration
  logic [2:0][AXIS_COEFS-1:0][COEF_W-1:0] coef;
  logic mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef <= '0;
      mode <= 1'b0;
    end else if (cfg_load) begin
      coef <= cfg_coef;
      mode <= cfg_mode;
    end
  end

  // slot valid and position
  logic [LAST:FIRST] slot_valid;
  logic [$clog2(ROWS)-1:0] row [FIRST:Z_DONE];
  logic [GROUP_W-1:0] group [FIRST:EXCHANGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[LAST-1:FIRST], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    row[FIRST] <= in_row;
    for (int e = FIRST + 1; e <= Z_DONE; e++) begin
      row[e] <= row[e-1];
    end
    group[FIRST] <= in_group;
    for (int e = FIRST + 1; e <= EXCHANGE; e++) begin
      group[e] <= group[e-1];
    end
  end

  assign out_valid = slot_valid[LAST];

  // z axis
  logic [TAPS-1:0][PIXEL_W-1:0] z_taps;
  logic [PIXEL_W-1:0] z_result;

  always_ff @(posedge clk) begin
    z_taps <= in_taps;
  end

  rld_filter u_z (
    .clk        (clk),
    .taps       (z_taps),
    .tap_enable ('1),
    .coef       (coef[0]),
    .result     (z_result)
  );

  // y axis
  logic [TAPS-1:0][PIXEL_W-1:0] y_taps;
  logic [TAPS-1:0] y_enable;

  rld_line_buffer u_lines (
    .clk        (clk),
    .rst_n      (rst_n),
    .shift      (slot_valid[Z_DONE]),
    .z_result   (z_result),
    .row        (row[Z_DONE]),
    .taps       (y_taps),
    .tap_enable (y_enable)
  );

  rld_filter u_y (
    .clk        (clk),
    .taps       (y_taps),
    .tap_enable (y_enable),
    .coef       (coef[1]),
    .result     (y_out)
  );

  // x axis
  logic [TAPS-1:0][PIXEL_W-1:0] x_taps;
  logic [TAPS-1:0] x_enable;
  logic [PIXEL_W-1:0] x_result;

  rld_x_taps u_x_taps (
    .clk        (clk),
    .shift      (slot_valid[EXCHANGE]),
    .lane       (lane_id),
    .group      (group[EXCHANGE]),
    .y_lanes    (y_lanes),
    .taps       (x_taps),
    .tap_enable (x_enable)
  );

  rld_filter u_x (
    .clk        (clk),
    .taps       (x_taps),
    .tap_enable (x_enable),
    .coef       (coef[2]),
    .result     (x_result)
  );

  // divide or multiply
  logic [PIXEL_W-1:0] companion;

  always_ff @(posedge clk) begin
    companion <= cmp_pixel;
  end

  rld_divmul u_divmul (
    .clk    (clk),
    .mode   (mode),
    .factor (x_result),
    .pixel  (companion),
    .result (out_pixel)
  );

endmodule
