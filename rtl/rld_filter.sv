module rld_filter
  import rld_pkg::*;
(
  input  logic                              clk,
  input  logic [TAPS-1:0][PIXEL_W-1:0]      taps,
  input  logic [TAPS-1:0]                   tap_enable,
  input  logic [AXIS_COEFS-1:0][COEF_W-1:0] coef,
  output logic [PIXEL_W-1:0]                result
);

  localparam int SUM_W = PIXEL_W + 1;
  localparam int HALF_W = COEF_W / 2;
  localparam int CENTRE_W = PIXEL_W + HALF_W;
  localparam int PART_W = SUM_W + HALF_W;
  localparam int ACC_W = 31;
  localparam int ROUND_W = ACC_W - COEF_W + 1;

  logic [TAPS-1:0][PIXEL_W-1:0] masked;
  logic [PIXEL_W-1:0] centre;
  logic [AXIS_COEFS-1:1][SUM_W-1:0] pair_sum;
  logic [CENTRE_W-1:0] centre_low;
  logic [CENTRE_W-1:0] centre_high;
  logic [AXIS_COEFS-1:1][PART_W-1:0] low_part;
  logic [AXIS_COEFS-1:1][PART_W-1:0] high_part;
  logic [ACC_W-1:0] total;
  logic [ACC_W-1:0] acc;
  logic [ROUND_W-2:0] truncated;
  logic round_up;
  logic [ROUND_W-1:0] rounded;

  // pre-add of symmetric pairs
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      masked[t] = tap_enable[t] ? taps[t] : '0;
    end
  end

  always_ff @(posedge clk) begin
    centre <= masked[3];
    for (int k = 1; k < AXIS_COEFS; k++) begin
      pair_sum[k] <= SUM_W'(masked[3 - k]) + SUM_W'(masked[3 + k]);
    end
  end

  // split products
  // each coefficient is multiplied in two six-bit halves so that the
  // partial-product trees stay short, and the halves meet in the sum stage
  always_ff @(posedge clk) begin
    centre_low <= CENTRE_W'(centre) * CENTRE_W'(coef[0][HALF_W-1:0]);
    centre_high <= CENTRE_W'(centre) * CENTRE_W'(coef[0][COEF_W-1:HALF_W]);
    for (int k = 1; k < AXIS_COEFS; k++) begin
      low_part[k] <= PART_W'(pair_sum[k]) * PART_W'(coef[k][HALF_W-1:0]);
      high_part[k] <= PART_W'(pair_sum[k]) * PART_W'(coef[k][COEF_W-1:HALF_W]);
    end
  end

  // exact sum
  always_comb begin
    total = ACC_W'(centre_low) + (ACC_W'(centre_high) << HALF_W);
    for (int k = 1; k < AXIS_COEFS; k++) begin
      total = total + ACC_W'(low_part[k]) + (ACC_W'(high_part[k]) << HALF_W);
    end
  end

  always_ff @(posedge clk) begin
    acc <= total;
  end

  // round half to even, saturate
  assign truncated = acc[ACC_W-1:COEF_W];
  assign round_up = acc[COEF_W-1] & ((|acc[COEF_W-2:0]) | acc[COEF_W]);
  assign rounded = ROUND_W'(truncated) + ROUND_W'(round_up);

  always_ff @(posedge clk) begin
    if (|rounded[ROUND_W-1:PIXEL_W]) begin
      result <= '1;
    end else begin
      result <= rounded[PIXEL_W-1:0];
    end
  end

endmodule
