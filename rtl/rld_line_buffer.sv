module rld_line_buffer
  import rld_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         shift,
  input  logic [PIXEL_W-1:0]           z_result,
  input  logic [$clog2(ROWS)-1:0]      row,
  output logic [TAPS-1:0][PIXEL_W-1:0] taps,
  output logic [TAPS-1:0]              tap_enable
);

  localparam int LINES = TAPS - 1;
  localparam int POSITION_W = $clog2(GROUPS_PER_ROW);

  logic [LINES-1:0][GROUPS_PER_ROW-1:0][PIXEL_W-1:0] line;
  logic [POSITION_W-1:0] position;

  // write position, one group a valid slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (shift) begin
      position <= position == POSITION_W'(GROUPS_PER_ROW - 1) ? '0 : position + 1'b1;
    end
  end

  // Each row is written only at the current position, and the value that leaves one row enters
  // the next, so a slot clocks one group of registers in each row rather than the whole buffer.
  always_ff @(posedge clk) begin
    if (shift) begin
      line[0][position] <= z_result;
      for (int n = 1; n < LINES; n++) begin
        line[n][position] <= line[n-1][position];
      end
    end
  end

  // taps from the oldest row to the newest
  always_comb begin
    taps[TAPS-1] = z_result;
    for (int n = 1; n <= LINES; n++) begin
      taps[TAPS-1-n] = line[n-1][position];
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
