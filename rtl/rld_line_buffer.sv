module rld_line_buffer
  import rld_pkg::*;
(
  input  logic                         clk,
  input  logic                         shift,
  input  logic [PIXEL_W-1:0]           z_result,
  input  logic [$clog2(ROWS)-1:0]      row,
  output logic [TAPS-1:0][PIXEL_W-1:0] taps,
  output logic [TAPS-1:0]              tap_enable
);

  localparam int LINES = TAPS - 1;
  localparam int DEPTH = LINES * GROUPS_PER_ROW;

  logic [DEPTH-1:0][PIXEL_W-1:0] line;

  // one z result per valid slot, so entry n * GROUPS_PER_ROW - 1 is n rows back
  always_ff @(posedge clk) begin
    if (shift) begin
      line <= {line[DEPTH-2:0], z_result};
    end
  end

  // taps from the oldest row to the newest
  always_comb begin
    taps[TAPS-1] = z_result;
    for (int n = 1; n <= LINES; n++) begin
      taps[TAPS-1-n] = line[n*GROUPS_PER_ROW-1];
    end
  end

  // zero rows outside the brick
  // the centre row lags the slot row by three, so rows 0 to 2 of a plane
  // finish rows 29 to 31 of the plane before it
  always_comb begin
    int centre;
    int position;
    centre = (int'(row) + ROWS - 3) % ROWS;
    for (int t = 0; t < TAPS; t++) begin
      position = centre + t - 3;
      tap_enable[t] = position >= 0 && position < ROWS;
    end
  end

endmodule
