package rld_ref_pkg;

  localparam int PLANE_PIXELS = 1024;
  localparam int PLANE_WORDS = 256;

  typedef bit [63:0] word_t;
  typedef word_t word_array_t[];
  typedef int unsigned pixel_array_t[];

  // drop twelve bits with round half to even, then saturate
  function automatic int unsigned round_shift(longint unsigned value);
    longint unsigned quotient;
    longint unsigned dropped;

    quotient = value >> 12;
    dropped = value & 64'hFFF;
    if (dropped > 'h800 || (dropped == 'h800 && quotient[0]))
      quotient++;
    return (quotient > 'hFFFF) ? 'hFFFF : int'(quotient);
  endfunction

  function automatic int unsigned divide_ratio(int unsigned raw, int unsigned blur);
    longint unsigned numerator;
    longint unsigned quotient;
    longint unsigned remainder;

    if (blur == 0 || longint'(raw) >= 16 * longint'(blur))
      return 'hFFFF;
    numerator = longint'(raw) << 12;
    quotient = numerator / blur;
    remainder = numerator - quotient * blur;
    if (2 * remainder > blur || (2 * remainder == blur && quotient[0]))
      quotient++;
    return (quotient > 'hFFFF) ? 'hFFFF : int'(quotient);
  endfunction

  function automatic int unsigned multiply_estimate(int unsigned estimate, int unsigned correction);
    return round_shift(longint'(estimate) * longint'(correction));
  endfunction

  // words past the end of a short stream read as zero, words past the depth are ignored
  function automatic pixel_array_t unpack_words(word_t words[], int depth);
    pixel_array_t pixels;

    pixels = new[depth * PLANE_PIXELS];
    foreach (pixels[i])
      pixels[i] = (i / 4 < words.size()) ? int'(words[i / 4][16 * (i % 4) +: 16]) : 0;
    return pixels;
  endfunction

  // axis 0 is z over planes, 1 is y over rows, 2 is x over columns
  function automatic pixel_array_t convolve_axis(pixel_array_t source, int depth, int axis,
                                                 int unsigned coef[4]);
    pixel_array_t result;
    int stride;
    int extent;
    int position;
    longint unsigned acc;
    longint unsigned pair;

    result = new[source.size()];
    stride = (axis == 0) ? PLANE_PIXELS : (axis == 1) ? 32 : 1;
    extent = (axis == 0) ? depth : 32;
    foreach (result[i]) begin
      position = (i / stride) % extent;
      acc = longint'(coef[0]) * source[i];
      for (int k = 1; k <= 3; k++) begin
        pair = 0;
        if (position - k >= 0)
          pair += source[i - k * stride];
        if (position + k < extent)
          pair += source[i + k * stride];
        acc += longint'(coef[k]) * pair;
      end
      result[i] = round_shift(acc);
    end
    return result;
  endfunction

  function automatic word_array_t sweep(bit mode, int depth, int unsigned coef[12],
                                        word_t window[], word_t companion[]);
    pixel_array_t blurred;
    pixel_array_t other;
    word_array_t result;
    int unsigned axis_coef[4];
    int unsigned value;

    blurred = unpack_words(window, depth);
    other = unpack_words(companion, depth);

    // z, then y, then x
    for (int axis = 0; axis < 3; axis++) begin
      for (int k = 0; k < 4; k++)
        axis_coef[k] = coef[4 * axis + k];
      blurred = convolve_axis(blurred, depth, axis, axis_coef);
    end

    // forward divides the raw image by the blur, back multiplies the estimate by the correction
    result = new[depth * PLANE_WORDS];
    foreach (result[w])
      for (int k = 0; k < 4; k++) begin
        if (mode)
          value = multiply_estimate(other[4 * w + k], blurred[4 * w + k]);
        else
          value = divide_ratio(other[4 * w + k], blurred[4 * w + k]);
        result[w][16 * k +: 16] = value[15:0];
      end
    return result;
  endfunction

endpackage
