import random
from pathlib import Path

import pytest

import make_cases
import rld_model as model

HALF = (2048, 0, 0, 0)
UNITY = (2048, 1024, 0, 0)
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def kernel(z, y, x):
    return list(z) + list(y) + list(x)


def brick_of(depth, value):
    return [[[value(z, y, x) for x in range(32)] for y in range(32)] for z in range(depth)]


def constant(depth, value):
    return brick_of(depth, lambda z, y, x: value)


def random_word(rng):
    return sum(rng.getrandbits(rng.randrange(17)) << (16 * k) for k in range(4))


def random_coefs(rng):
    coefs = [rng.choice((0, rng.randrange(1024), rng.randrange(4096))) for _ in range(12)]
    for centre in (0, 4, 8):
        coefs[centre] = rng.randrange(1, 4096)
    coefs[rng.choice((1, 2, 3, 5, 6, 7, 9, 10, 11))] = 0
    return coefs


# rounding

@pytest.mark.parametrize("value, expected", [
    (0x2800, 2), (0x3800, 4), (0x1800, 2),
    (0x27FF, 2), (0x2801, 3), (0x37FF, 3), (0x3801, 4),
])
def test_round_half_even(value, expected):
    assert model.round_half_even(value) == expected


@pytest.mark.parametrize("taps, acc, expected", [
    ([0, 0, 3, 6, 3, 0, 0], 0x1800, 2),
    ([0, 0, 5, 10, 5, 0, 0], 0x2800, 2),
    ([0, 0, 2, 6, 3, 0, 0], 0x17E8, 1),
    ([0, 0, 3, 6, 4, 0, 0], 0x1818, 2),
])
def test_axis_sum_rounding(taps, acc, expected):
    coefs = (1000, 24, 0, 0)
    assert model.accumulate(taps, coefs) == acc
    assert model.axis_result(taps, coefs) == expected


# the other axes halve an even value or pass a constant unchanged, so only the tested axis rounds
@pytest.mark.parametrize("axis, value, expected", [
    ("z", 5, 2), ("z", 7, 4),
    ("y", 10, 2), ("y", 14, 4),
    ("x", 20, 2), ("x", 28, 4),
])
def test_tie_at_each_axis(axis, value, expected):
    coefs = {
        "z": kernel(HALF, UNITY, UNITY),
        "y": kernel(HALF, HALF, UNITY),
        "x": kernel(HALF, HALF, HALF),
    }[axis]
    events = {}
    result = model.blur(constant(1, value), coefs, events)
    assert result[0][16][16] == expected
    assert events.get(axis + "_tie")


# saturation

def test_axis_saturation():
    assert model.axis_result([0xFFFF] * 7, (4095,) * 4) == 0xFFFF
    taps = [0, 0, 3557, 0xFFFF, 0, 0, 0]
    assert model.accumulate(taps, (4095, 19, 0, 0)) == 0xFFFF800
    assert model.round_half_even(0xFFFF800) == 0x10000
    assert model.axis_result(taps, (4095, 19, 0, 0)) == 0xFFFF


def test_z_saturates_before_y():
    result = model.blur(constant(3, 0xFFFF), kernel((4095, 4095, 0, 0), HALF, HALF))
    assert result == constant(3, 16384)


def test_y_saturation():
    result = model.blur(constant(1, 0xFFFF), kernel(HALF, (4095, 4095, 0, 0), HALF))
    assert result[0][0] == [32760] * 32
    assert result[0][31] == [32760] * 32
    assert all(result[0][y] == [32768] * 32 for y in range(1, 31))


def test_x_saturation():
    result = model.blur(constant(1, 0xFFFF), kernel(HALF, HALF, (4095, 4095, 4095, 0)))
    row = [49140, 65520] + [0xFFFF] * 28 + [65520, 49140]
    assert all(result[0][y] == row for y in range(32))


# divider and multiplier

@pytest.mark.parametrize("raw, blur, expected", [
    (1, 8192, 0), (3, 8192, 2), (5, 8192, 2), (7, 8192, 4),
    (1, 3, 1365), (2, 3, 2731), (0, 5, 0), (65535, 65535, 4096),
    (0, 0, 0xFFFF), (100, 0, 0xFFFF),
    (16, 1, 0xFFFF), (15, 1, 61440),
    (16000, 1000, 0xFFFF), (15999, 1000, 65532),
    (65535, 4096, 65535), (65535, 4095, 0xFFFF),
])
def test_divide(raw, blur, expected):
    assert model.divide(raw, blur) == expected


def test_divide_never_rounds_past_full_scale():
    events = {}
    for blur in range(1, 0x10000):
        model.divide(min(16 * blur - 1, 0xFFFF), blur, events)
    assert "divide_saturate" not in events
    # a 17-bit raw reaches the clamp that a 16-bit raw cannot
    assert model.divide(131071, 8192, events) == 0xFFFF
    assert events["divide_saturate"] == 1


@pytest.mark.parametrize("estimate, correction, expected", [
    (1, 2048, 0), (3, 2048, 2), (5, 2048, 2), (7, 2048, 4),
    (0, 0xFFFF, 0), (1000, 4096, 1000), (4095, 0xFFFF, 65519),
    (0xFFFF, 4096, 0xFFFF), (0xFFFF, 4097, 0xFFFF), (0xFFFF, 0xFFFF, 0xFFFF),
    (4100, 65472, 0xFFFF),
])
def test_multiply(estimate, correction, expected):
    assert model.multiply(estimate, correction) == expected


def test_zero_blur_gives_full_scale():
    rng = random.Random(7)
    raw = brick_of(2, lambda z, y, x: rng.getrandbits(16))
    raw[0][0][0] = 0
    result = model.sweep(constant(2, 0), raw, random_coefs(rng), model.FORWARD)
    assert result == constant(2, 0xFFFF)


# taps outside the brick

def test_x_edges():
    brick = brick_of(1, lambda z, y, x: 100 * (x + 1))
    result = model.blur(brick, kernel(HALF, HALF, (0, 0, 0, 2048)))
    expected = {0: 50, 1: 62, 2: 75, 3: 100, 28: 725, 29: 338, 30: 350, 31: 362}
    for y in (0, 5, 31):
        assert {x: result[0][y][x] for x in expected} == expected


def test_y_edges():
    brick = brick_of(1, lambda z, y, x: 400 * (y + 1))
    result = model.blur(brick, kernel(HALF, (0, 0, 2048, 0), HALF))
    expected = {0: 150, 1: 200, 2: 300, 29: 3000, 30: 1450, 31: 1500}
    for x in (0, 13, 31):
        assert {y: result[0][y][x] for y in expected} == expected


def test_z_edges():
    brick = brick_of(5, lambda z, y, x: 400 * (z + 1))
    result = model.blur(brick, kernel((0, 2048, 0, 0), HALF, HALF))
    assert [result[z][0][0] for z in range(5)] == [100, 200, 300, 400, 200]
    assert [result[z][31][17] for z in range(5)] == [100, 200, 300, 400, 200]


@pytest.mark.parametrize("impulse, response", [
    ((0, 0, 0), (1, 2, 3)),
    ((1, 31, 31), (0, 29, 28)),
])
def test_corner_impulse(impulse, response):
    brick = constant(2, 0)
    z, y, x = impulse
    brick[z][y][x] = 0x8000
    expected = constant(2, 0)
    z, y, x = response
    expected[z][y][x] = 4096
    coefs = kernel((0, 2048, 0, 0), (0, 0, 2048, 0), (0, 0, 0, 2048))
    assert model.blur(brick, coefs) == expected


# short bricks

def test_depth_one():
    coefs = kernel((2048, 4095, 4095, 4095), HALF, HALF)
    assert model.blur(constant(1, 1000), coefs) == constant(1, 125)


def test_depth_two():
    brick = brick_of(2, lambda z, y, x: (1000, 3000)[z])
    coefs = kernel((2048, 1024, 4095, 4095), HALF, HALF)
    assert model.blur(brick, coefs) == brick_of(2, lambda z, y, x: (312, 438)[z])


# lanes and slots

def test_slot_numbering():
    assert model.output_offset(4) == 1049
    assert model.output_offset(2) == 2098
    assert model.slot_count(1, 4) == 1305
    assert model.slot_count(1, 2) == 2610
    assert model.slot_count(1024, 4) == 1028 * 256 + 25


@pytest.mark.parametrize("depth, mode, seed", [
    (1, model.FORWARD, 11), (1, model.BACK, 12),
    (2, model.FORWARD, 13), (2, model.BACK, 14),
    (3, model.FORWARD, 15), (3, model.BACK, 16),
    (4, model.FORWARD, 17), (5, model.BACK, 18),
    (9, model.FORWARD, 19), (9, model.BACK, 20),
])
def test_lanes_match_direct_model(depth, mode, seed):
    rng = random.Random(seed)
    coefs = random_coefs(rng)
    window = [random_word(rng) for _ in range(depth * 256)]
    companion = [random_word(rng) for _ in range(depth * 256)]
    direct = model.sweep_words(window, companion, coefs, mode)
    assert len({word & 0xFFFF for word in direct}) > 50
    assert model.emulate_lanes(window, companion, coefs, mode, 4, stale_seed=seed) == direct
    assert model.emulate_lanes(window, companion, coefs, mode, 2, stale_seed=seed + 1) == direct


def test_three_lanes_rejected():
    with pytest.raises(ValueError):
        model.output_offset(3)


# streams

def test_stream_packing():
    brick = constant(2, 0)
    brick[1][2][5] = 0xBEEF
    words = model.brick_to_words(brick)
    assert len(words) == 512
    assert [(n, w) for n, w in enumerate(words) if w] == [(273, 0xBEEF << 16)]


def test_stream_round_trip():
    rng = random.Random(3)
    words = [rng.getrandbits(64) for _ in range(3 * 256)]
    brick = model.words_to_brick(words)
    assert len(brick) == 3
    assert model.brick_to_words(brick) == words


@pytest.mark.parametrize("coefs, brick", [
    ([4096] + [0] * 11, constant(1, 0)),
    ([0] * 11, constant(1, 0)),
    ([0] * 12, constant(1, 0x10000)),
    ([0] * 12, []),
])
def test_bad_input_rejected(coefs, brick):
    with pytest.raises(ValueError):
        model.blur(brick, coefs)


# testbench vectors

@pytest.mark.parametrize("name, mode, depth, seed", make_cases.CASES)
def test_case_file(name, mode, depth, seed):
    path = CASES_DIR / f"{name}.memh"
    assert path.read_text() == make_cases.render(name, make_cases.build_case(mode, depth, seed), seed)
    case = make_cases.read_case(path)
    assert (case.depth, case.mode) == (depth, mode)
    assert model.sweep_words(case.window, case.companion, case.coefs, mode) == case.expected
    for lanes in (2, 4):
        assert model.emulate_lanes(case.window, case.companion, case.coefs, mode, lanes) == case.expected
