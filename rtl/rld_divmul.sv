module rld_divmul
  import rld_pkg::*;
(
  input  logic               clk,
  input  logic               mode,
  input  logic [PIXEL_W-1:0] factor,
  input  logic [PIXEL_W-1:0] pixel,
  output logic [PIXEL_W-1:0] result
);

  localparam int W = PIXEL_W;
  localparam int STEPS = 6;
  localparam int HALF_W = W / 2;
  localparam int PRODUCT_W = 2 * W;
  localparam int ROUND_W = PRODUCT_W - COEF_W + 1;

  logic [W-1:0] start_remainder;
  logic [W-1:0] middle_remainder;
  logic first_digit;
  logic second_digit;
  logic [W+1:0] partial [2:STEPS];
  logic [W-1:0] step_remainder [2:STEPS];
  logic [2:0] step_digits [2:STEPS];

  logic [W-3:0] first_remainder;
  logic [1:0] pixel_low;
  logic [W-1:0] remainder [2:STEPS];
  logic [W-1:0] divisor [1:STEPS-1];
  logic [W+1:0] divisor3 [1:STEPS-1];
  logic saturate [1:STEPS];
  logic [1:0] quotient1;
  logic [4:0] quotient2;
  logic [7:0] quotient3;
  logic [10:0] quotient4;
  logic [13:0] quotient5;
  logic [16:0] quotient6;

  // first step, two radix-2 digits
  // the dividend is pixel * 4096 and pixel >= 16 * factor saturates, so the
  // quotient has 16 bits and the partial remainder starts at pixel / 16,
  // which is below the divisor
  assign start_remainder = W'(pixel[W-1:4]);

  always_comb begin
    first_digit = {start_remainder, pixel[3]} >= {1'b0, factor};
    middle_remainder = first_digit ? W'({start_remainder, pixel[3]} - {1'b0, factor}) : W'({start_remainder, pixel[3]});
    second_digit = {middle_remainder, pixel[2]} >= {1'b0, factor};
  end

  // radix-4 then radix-2 digit per step
  // the radix-4 digit compares against D, 2D and 3D in parallel, with 3D
  // formed beside the first step
  always_comb begin
    partial[2] = (W+2)'({first_remainder, pixel_low});
    for (int s = 3; s <= STEPS; s++) begin
      partial[s] = {remainder[s-1], 2'b00};
    end
  end

  always_comb begin
    for (int s = 2; s <= STEPS; s++) begin
      logic [W+2:0] minus1;
      logic [W+2:0] minus2;
      logic [W+2:0] minus3;
      logic [W-1:0] middle;
      logic [W+1:0] minus_last;
      minus1 = (W+3)'(partial[s]) - (W+3)'(divisor[s-1]);
      minus2 = (W+3)'(partial[s]) - (W+3)'({divisor[s-1], 1'b0});
      minus3 = (W+3)'(partial[s]) - (W+3)'(divisor3[s-1]);
      if (!minus3[W+2]) begin
        step_digits[s][2:1] = 2'd3;
        middle = minus3[W-1:0];
      end else if (!minus2[W+2]) begin
        step_digits[s][2:1] = 2'd2;
        middle = minus2[W-1:0];
      end else if (!minus1[W+2]) begin
        step_digits[s][2:1] = 2'd1;
        middle = minus1[W-1:0];
      end else begin
        step_digits[s][2:1] = 2'd0;
        middle = partial[s][W-1:0];
      end
      minus_last = {1'b0, middle, 1'b0} - (W+2)'(divisor[s-1]);
      step_digits[s][0] = !minus_last[W+1];
      step_remainder[s] = minus_last[W+1] ? {middle[W-2:0], 1'b0} : minus_last[W-1:0];
    end
  end

  // divider pipeline
  always_ff @(posedge clk) begin
    quotient1 <= {first_digit, second_digit};
    first_remainder <= second_digit ? (W-2)'({middle_remainder, pixel[2]} - {1'b0, factor}) : (W-2)'({middle_remainder, pixel[2]});
    pixel_low <= pixel[1:0];
    divisor[1] <= factor;
    divisor3[1] <= (W+2)'(factor) + (W+2)'({factor, 1'b0});
    saturate[1] <= W'(pixel[W-1:4]) >= factor;

    for (int s = 2; s <= STEPS; s++) begin
      remainder[s] <= step_remainder[s];
      saturate[s] <= saturate[s-1];
    end
    for (int s = 2; s < STEPS; s++) begin
      divisor[s] <= divisor[s-1];
      divisor3[s] <= divisor3[s-1];
    end
    quotient2 <= {quotient1, step_digits[2]};
    quotient3 <= {quotient2, step_digits[3]};
    quotient4 <= {quotient3, step_digits[4]};
    quotient5 <= {quotient4, step_digits[5]};
    quotient6 <= {quotient5, step_digits[6]};
  end

  // back sweep product, padded to the divider depth
  logic [W+HALF_W-1:0] low_product;
  logic [W+HALF_W-1:0] high_product;
  logic [PRODUCT_W-1:0] product;
  logic [ROUND_W-2:0] product_truncated;
  logic product_round_up;
  logic [ROUND_W-1:0] product_rounded;
  logic [W-1:0] scaled [3:STEPS];

  assign product_truncated = product[PRODUCT_W-1:COEF_W];
  assign product_round_up = product[COEF_W-1] & ((|product[COEF_W-2:0]) | product[COEF_W]);
  assign product_rounded = ROUND_W'(product_truncated) + ROUND_W'(product_round_up);

  always_ff @(posedge clk) begin
    low_product <= (W+HALF_W)'(pixel) * (W+HALF_W)'(factor[HALF_W-1:0]);
    high_product <= (W+HALF_W)'(pixel) * (W+HALF_W)'(factor[W-1:HALF_W]);
    product <= PRODUCT_W'(low_product) + (PRODUCT_W'(high_product) << HALF_W);
    if (|product_rounded[ROUND_W-1:W]) begin
      scaled[3] <= '1;
    end else begin
      scaled[3] <= product_rounded[W-1:0];
    end
    for (int s = 4; s <= STEPS; s++) begin
      scaled[s] <= scaled[s-1];
    end
  end

  // round the quotient half to even on its guard bit and remainder
  // the rounded quotient never passes 0xFFFF, because a quotient of 0xFFFF
  // without saturation needs pixel 0xFFFF over factor 0x1000, which leaves
  // no remainder
  logic [W-1:0] quotient;
  logic guard;
  logic quotient_up;
  logic [W-1:0] ratio;

  assign quotient = quotient6[W:1];
  assign guard = quotient6[0];
  assign quotient_up = guard & ((|remainder[STEPS]) | quotient[0]);
  assign ratio = quotient + W'(quotient_up);

  always_ff @(posedge clk) begin
    if (mode) begin
      result <= scaled[STEPS];
    end else if (saturate[STEPS]) begin
      result <= '1;
    end else begin
      result <= ratio;
    end
  end

endmodule
