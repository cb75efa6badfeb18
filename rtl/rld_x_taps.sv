module rld_x_taps
  import rld_pkg::*;
(
  input  logic                         clk,
  input  logic                         shift,
  input  logic [1:0]                   lane,
  input  logic [GROUP_W-1:0]           group,
  input  logic [LANES*PIXEL_W-1:0]     y_lanes,
  output logic [TAPS-1:0][PIXEL_W-1:0] taps,
  output logic [TAPS-1:0]              tap_enable
);

  localparam int SPAN = 2 * X_REACH + 1;
  localparam int HISTORY = (SPAN - 1) * LANES;
  localparam int CENTRE = X_REACH * LANES;

  logic [LANES-1:0][PIXEL_W-1:0] newest;
  logic [HISTORY-1:1][PIXEL_W-1:0] history;
  logic [SPAN*LANES-2:1][PIXEL_W-1:0] window;

  // exchange register
  always_ff @(posedge clk) begin
    newest <= y_lanes;
  end

  // pixel 0 of the window (the oldest slot, lane 0) is never a tap
  always_comb begin
    for (int p = 1; p < HISTORY; p++) begin
      window[p] = history[p];
    end
    for (int p = HISTORY; p < SPAN * LANES - 1; p++) begin
      window[p] = newest[p - HISTORY];
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int p = 1; p < HISTORY; p++) begin
        if (p + LANES < HISTORY) begin
          history[p] <= history[p + LANES];
        end else begin
          history[p] <= newest[p + LANES - HISTORY];
        end
      end
    end
  end

  // lane select
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      taps[t] = window[CENTRE + t - 3];
      for (int l = 1; l < LANES; l++) begin
        if (lane == 2'(l)) begin
          taps[t] = window[CENTRE + l + t - 3];
        end
      end
    end
  end

  // zero columns outside the brick
  always_comb begin
    int centre;
    int position;
    centre = ((int'(group) + GROUPS_PER_ROW - X_REACH) % GROUPS_PER_ROW) * LANES + int'(lane);
    for (int t = 0; t < TAPS; t++) begin
      position = centre + t - 3;
      tap_enable[t] = position >= 0 && position < ROW_PIXELS;
    end
  end

endmodule
