import random
from collections import deque

PIXEL_MAX = 0xFFFF
COEF_MAX = 0xFFF
FRACTION_BITS = 12
ROW_PIXELS = 32
ROWS = 32
BEAT_PIXELS = 4
BEATS_PER_ROW = ROW_PIXELS // BEAT_PIXELS
WORDS_PER_PLANE = ROWS * BEATS_PER_ROW
MAX_DEPTH = 1024
REACH = 3
FORWARD = 0
BACK = 1
COMPANION_LEAD = 511
RING_READ_STAGE = 14
FLUSH_PLANES = 4


def round_half_even(value, bits=FRACTION_BITS):
    quotient = value >> bits
    remainder = value & ((1 << bits) - 1)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def _count(events, key):
    if events is not None:
        events[key] = events.get(key, 0) + 1


def accumulate(taps, coefs):
    c0, c1, c2, c3 = coefs
    return (c0 * taps[3] + c1 * (taps[2] + taps[4])
            + c2 * (taps[1] + taps[5]) + c3 * (taps[0] + taps[6]))


def axis_result(taps, coefs, events=None, axis="axis"):
    acc = accumulate(taps, coefs)
    if events is not None and acc & 0xFFF == 0x800:
        _count(events, axis + "_tie")
    result = round_half_even(acc)
    if result > PIXEL_MAX:
        _count(events, axis + "_saturate")
        result = PIXEL_MAX
    return result


def filter_line(line, coefs, events=None, axis="axis"):
    padded = [0] * REACH + list(line) + [0] * REACH
    return [axis_result(padded[p:p + 2 * REACH + 1], coefs, events, axis)
            for p in range(len(line))]


def split_coefs(coefs):
    coefs = list(coefs)
    if len(coefs) != 12 or any(not 0 <= c <= COEF_MAX for c in coefs):
        raise ValueError("twelve coefficients of 12 bits are expected")
    return coefs[0:4], coefs[4:8], coefs[8:12]


def check_brick(brick):
    depth = len(brick)
    if not 1 <= depth <= MAX_DEPTH:
        raise ValueError(f"depth {depth} is outside 1..{MAX_DEPTH}")
    for plane in brick:
        if len(plane) != ROWS or any(len(row) != ROW_PIXELS for row in plane):
            raise ValueError("a plane must be 32 rows of 32 pixels")
        for row in plane:
            if any(not 0 <= pixel <= PIXEL_MAX for pixel in row):
                raise ValueError("pixels must be 16-bit unsigned")
    return depth


def blur(brick, coefs, events=None):
    depth = check_brick(brick)
    z_coefs, y_coefs, x_coefs = split_coefs(coefs)

    # z over planes
    z_out = [[[0] * ROW_PIXELS for _ in range(ROWS)] for _ in range(depth)]
    for y in range(ROWS):
        for x in range(ROW_PIXELS):
            column = filter_line([brick[z][y][x] for z in range(depth)],
                                 z_coefs, events, "z")
            for z in range(depth):
                z_out[z][y][x] = column[z]

    # y over rows
    y_out = [[[0] * ROW_PIXELS for _ in range(ROWS)] for _ in range(depth)]
    for z in range(depth):
        for x in range(ROW_PIXELS):
            column = filter_line([z_out[z][y][x] for y in range(ROWS)],
                                 y_coefs, events, "y")
            for y in range(ROWS):
                y_out[z][y][x] = column[y]

    # x over columns
    return [[filter_line(y_out[z][y], x_coefs, events, "x") for y in range(ROWS)]
            for z in range(depth)]


def divide(raw, blur_value, events=None):
    if blur_value == 0:
        _count(events, "divide_zero_blur")
        return PIXEL_MAX
    if raw >= 16 * blur_value:
        _count(events, "divide_overflow")
        return PIXEL_MAX
    numerator = raw << FRACTION_BITS
    quotient, remainder = divmod(numerator, blur_value)
    if 2 * remainder > blur_value:
        quotient += 1
    elif 2 * remainder == blur_value:
        _count(events, "divide_tie")
        quotient += quotient & 1
    # unreachable for a 16-bit raw, kept to match the rule as written
    if quotient > PIXEL_MAX:
        _count(events, "divide_saturate")
        quotient = PIXEL_MAX
    return quotient


def multiply(estimate, correction, events=None):
    product = estimate * correction
    if events is not None and product & 0xFFF == 0x800:
        _count(events, "multiply_tie")
    result = round_half_even(product)
    if result > PIXEL_MAX:
        _count(events, "multiply_saturate")
        result = PIXEL_MAX
    return result


def sweep(window, companion, coefs, mode, events=None):
    if mode not in (FORWARD, BACK):
        raise ValueError("mode must be 0 (forward) or 1 (back)")
    depth = check_brick(companion)
    if depth != len(window):
        raise ValueError("window and companion differ in depth")
    blurred = blur(window, coefs, events)
    combine = divide if mode == FORWARD else multiply
    return [[[combine(companion[z][y][x], blurred[z][y][x], events)
              for x in range(ROW_PIXELS)]
             for y in range(ROWS)]
            for z in range(depth)]


def brick_to_words(brick):
    words = []
    for plane in brick:
        for row in plane:
            for beat in range(BEATS_PER_ROW):
                word = 0
                for k in range(BEAT_PIXELS):
                    word |= row[BEAT_PIXELS * beat + k] << (16 * k)
                words.append(word)
    return words


def words_to_brick(words):
    if len(words) % WORDS_PER_PLANE:
        raise ValueError("a brick is a whole number of 256-word planes")
    depth = len(words) // WORDS_PER_PLANE
    brick = []
    for z in range(depth):
        plane = []
        for y in range(ROWS):
            base = z * WORDS_PER_PLANE + y * BEATS_PER_ROW
            plane.append([(words[base + x // BEAT_PIXELS] >> (16 * (x % BEAT_PIXELS))) & PIXEL_MAX
                          for x in range(ROW_PIXELS)])
        brick.append(plane)
    return brick


def sweep_words(window_words, companion_words, coefs, mode, events=None):
    result = sweep(words_to_brick(window_words), words_to_brick(companion_words),
                   coefs, mode, events)
    return brick_to_words(result)


def lane_geometry(lanes):
    if lanes not in (2, 4):
        raise ValueError("lanes must be 2 or 4")
    groups_per_beat = BEAT_PIXELS // lanes
    groups_per_row = ROW_PIXELS // lanes
    x_reach = (REACH + lanes - 1) // lanes
    return groups_per_beat, groups_per_row, x_reach


def output_offset(lanes):
    _, groups_per_row, x_reach = lane_geometry(lanes)
    return (FLUSH_PLANES * ROWS + REACH) * groups_per_row + x_reach


def slot_count(depth, lanes):
    groups_per_beat, _, _ = lane_geometry(lanes)
    tail_words = REACH * BEATS_PER_ROW + 1
    return ((depth + FLUSH_PLANES) * WORDS_PER_PLANE + tail_words) * groups_per_beat


def emulate_lanes(window_words, companion_words, coefs, mode, lanes=4, stale_seed=None):
    groups_per_beat, groups_per_row, x_reach = lane_geometry(lanes)
    offset = output_offset(lanes)
    z_coefs, y_coefs, x_coefs = split_coefs(coefs)
    if mode not in (FORWARD, BACK):
        raise ValueError("mode must be 0 (forward) or 1 (back)")
    if len(window_words) != len(companion_words) or len(window_words) % WORDS_PER_PLANE:
        raise ValueError("both streams must carry the same whole planes")
    depth = len(window_words) // WORDS_PER_PLANE
    if not 1 <= depth <= MAX_DEPTH:
        raise ValueError(f"depth {depth} is outside 1..{MAX_DEPTH}")
    brick_words = depth * WORDS_PER_PLANE
    combine = divide if mode == FORWARD else multiply

    def companion_taken(slot):
        word = slot // groups_per_beat - COMPANION_LEAD
        if slot % groups_per_beat == 0 and 0 <= word < brick_words:
            return word
        return None

    # storage left over from an earlier brick
    stale = random.Random(stale_seed)

    def leftover(bits):
        return stale.getrandbits(bits) if stale_seed is not None else 0
    window_ring = [[leftover(64) for _ in range(WORDS_PER_PLANE)] for _ in range(8)]
    companion_ring = [[(None, leftover(64)) for _ in range(WORDS_PER_PLANE)] for _ in range(4)]
    line_buffer = [[[leftover(16) for _ in range(2 * REACH)] for _ in range(groups_per_row)]
                   for _ in range(lanes)]
    x_span = 2 * x_reach + 1
    x_array = deque(([leftover(16) for _ in range(lanes)] for _ in range(x_span)), maxlen=x_span)
    x_positions = deque([None] * x_span, maxlen=x_span)

    result = [0] * brick_words
    pixels_done = [0] * brick_words

    for slot in range(slot_count(depth, lanes)):
        word = slot // groups_per_beat
        plane, address = divmod(word, WORDS_PER_PLANE)
        row = address // BEATS_PER_ROW
        group = (address % BEATS_PER_ROW) * groups_per_beat + slot % groups_per_beat
        first_slot = slot % groups_per_beat == 0

        # window ring: write plane P, read planes P-7..P-1
        if first_slot and plane < depth:
            window_ring[plane % 8][address] = window_words[word]
        tap_words = []
        for tap in range(2 * REACH + 1):
            tap_plane = plane - 7 + tap
            inside = 0 <= tap_plane < depth
            tap_words.append(window_ring[tap_plane % 8][address] if inside else 0)

        # companion ring, addressed in words
        companion_word = companion_taken(slot)
        if companion_word is not None:
            companion_ring[(companion_word // WORDS_PER_PLANE) % 4][companion_word % WORDS_PER_PLANE] = (
                companion_word, companion_words[companion_word])

        # z and y per lane
        centre_row = (row - REACH) % ROWS
        y_results = []
        for lane in range(lanes):
            x = lanes * group + lane
            shift = 16 * (x % BEAT_PIXELS)
            z_value = axis_result([(w >> shift) & PIXEL_MAX for w in tap_words], z_coefs)
            column = line_buffer[lane][group] + [z_value]
            line_buffer[lane][group] = column[1:]
            y_taps = [value if 0 <= centre_row - REACH + j < ROWS else 0
                      for j, value in enumerate(column)]
            y_results.append(axis_result(y_taps, y_coefs))

        # x taps of every lane
        x_array.append(y_results)
        y_plane = plane - 1 - REACH - (1 if row < REACH else 0)
        x_positions.append((y_plane, centre_row))
        if slot < offset:
            continue
        centre_group = (group - x_reach) % groups_per_row
        centre_plane, centre_y = x_positions[x_reach]
        group_number = (centre_plane * ROWS + centre_y) * groups_per_row + centre_group
        if group_number != slot - offset:
            raise AssertionError(f"slot {slot} completes group {group_number}, not {slot - offset}")
        out_word = group_number // groups_per_beat
        read_ram = (out_word // WORDS_PER_PLANE) % 4
        stored_word, companion_data = companion_ring[read_ram][out_word % WORDS_PER_PLANE]
        if stored_word != out_word:
            raise AssertionError(f"slot {slot} reads companion word {stored_word}, not {out_word}")

        # the ring is read at stage 14 of this slot, so any of the next 14 slots may be writing it
        for later in range(slot, slot + RING_READ_STAGE + 1):
            written = companion_taken(later)
            if written is not None and (written // WORDS_PER_PLANE) % 4 == read_ram:
                raise AssertionError(f"slot {slot} reads the companion SRAM that slot {later} writes")

        flat = [value for entry in x_array for value in entry]
        for lane in range(lanes):
            x_centre = lanes * centre_group + lane
            x_taps = [flat[lane + k + lanes * x_reach] if 0 <= x_centre + k < ROW_PIXELS else 0
                      for k in range(-REACH, REACH + 1)]
            corrected = axis_result(x_taps, x_coefs)
            shift = 16 * (x_centre % BEAT_PIXELS)
            pixel = combine((companion_data >> shift) & PIXEL_MAX, corrected)
            result[out_word] |= pixel << shift
            pixels_done[out_word] += 1

    if any(count != BEAT_PIXELS for count in pixels_done):
        raise AssertionError("an output word was not completed exactly once per pixel")
    return result
