import argparse
import random
import sys
from collections import namedtuple
from pathlib import Path

import rld_model as model

CASES = (
    ("forward_depth3", model.FORWARD, 3, 3),
    ("back_depth2", model.BACK, 2, 2),
    ("forward_depth1", model.FORWARD, 1, 1),
)

HEADER_WORDS = 13
COMMAND = "python3 model/make_cases.py"

Case = namedtuple("Case", "depth mode coefs window companion expected")

# (y, x) of the pixels tuned for ties, eight apart so that tuning one leaves the sums of the others alone
TIE_PIXELS = {
    ("z", 0): (3, 16), ("z", 1): (3, 24),
    ("y", 0): (16, 3), ("y", 1): (16, 11),
    ("x", 0): (16, 16), ("x", 1): (16, 24),
    ("final", 0): (27, 3), ("final", 1): (27, 11),
}
ZERO_BLOCK = (range(0, 12), range(0, 12))
LARGE_RAW_BLOCK = (range(0, 16), range(0, 16))
FULL_SCALE_BLOCK = (range(20, 32), range(20, 32))
LARGE_ESTIMATE_BLOCK = (range(16, 32), range(16, 32))


def random_coefs(rng):
    while True:
        coefs = []
        for _ in range(3):
            coefs += [rng.randrange(2049, 4096, 2), rng.randrange(2048, 4096),
                      rng.choice((0, rng.randrange(1, 4096))),
                      rng.choice((0, rng.randrange(1, 4096)))]
        if 0 in coefs:
            return coefs


def random_pixel(rng):
    return rng.getrandbits(rng.randrange(17))


def fill(brick, block, value):
    rows, columns = block
    for plane in brick:
        for y in rows:
            for x in columns:
                plane[y][x] = value() if callable(value) else value


# axis sums and blur at one pixel against that pixel's own value
def pixel_chain(brick, coefs, z0, y0, x0):
    z_coefs, y_coefs, x_coefs = model.split_coefs(coefs)
    depth = len(brick)
    span = range(-model.REACH, model.REACH + 1)

    def inside(y, x):
        return 0 <= y < model.ROWS and 0 <= x < model.ROW_PIXELS

    def z_taps(y, x):
        return [brick[z0 + d][y][x] if 0 <= z0 + d < depth and inside(y, x) else 0 for d in span]

    centre_taps = z_taps(y0, x0)
    centre_taps[model.REACH] = 0
    z_rest = model.accumulate(centre_taps, z_coefs)

    z_grid = {(j, k): model.axis_result(z_taps(y0 + j, x0 + k), z_coefs)
              for j in span for k in span if (j, k) != (0, 0)}

    def y_result(k):
        taps = [z_grid[j, k] if inside(y0 + j, x0 + k) else 0 for j in span]
        return model.axis_result(taps, y_coefs)

    y_taps = [0 if j == 0 else z_grid[j, 0] if inside(y0 + j, x0) else 0 for j in span]
    y_rest = model.accumulate(y_taps, y_coefs)
    x_taps = [0 if k == 0 else y_result(k) if inside(y0, x0 + k) else 0 for k in span]
    x_rest = model.accumulate(x_taps, x_coefs)

    def chain(value):
        z_acc = z_coefs[0] * value + z_rest
        z_value = min(model.round_half_even(z_acc), model.PIXEL_MAX)
        y_acc = y_coefs[0] * z_value + y_rest
        y_value = min(model.round_half_even(y_acc), model.PIXEL_MAX)
        x_acc = x_coefs[0] * y_value + x_rest
        blur = min(model.round_half_even(x_acc), model.PIXEL_MAX)
        return {"z": z_acc, "y": y_acc, "x": x_acc, "blur": blur}

    return chain


def tune(brick, pixel, rng, accept):
    z, y, x = pixel
    start = rng.randrange(model.PIXEL_MAX + 1)
    for step in range(model.PIXEL_MAX + 1):
        value = (start + step) & model.PIXEL_MAX
        if accept(value):
            brick[z][y][x] = value
            return value
    raise RuntimeError(f"no pixel value at {pixel} meets the condition")


def is_tie(acc, parity):
    return acc & 0xFFF == 0x800 and (acc >> 12) & 1 == parity


def build_case(mode, depth, seed):
    rng = random.Random(seed)
    coefs = random_coefs(rng)
    window = [[[random_pixel(rng) for _ in range(32)] for _ in range(32)] for _ in range(depth)]
    companion = [[[random_pixel(rng) for _ in range(32)] for _ in range(32)] for _ in range(depth)]

    # regions that force zero blur, overflow and saturation
    fill(window, ZERO_BLOCK, 0)
    fill(window, FULL_SCALE_BLOCK, model.PIXEL_MAX)
    if mode == model.FORWARD:
        fill(companion, LARGE_RAW_BLOCK, lambda: rng.randrange(0x8000, 0x10000))
    else:
        fill(companion, LARGE_ESTIMATE_BLOCK, lambda: rng.randrange(0xC000, 0x10000))

    # axis ties of both parities in the middle plane
    z0 = depth // 2
    for axis in ("z", "y", "x"):
        for parity in (0, 1):
            y0, x0 = TIE_PIXELS[axis, parity]
            chain = pixel_chain(window, coefs, z0, y0, x0)
            tune(window, (z0, y0, x0), rng,
                 lambda value: is_tie(chain(value)[axis], parity))

    # ties in the divider or the multiplier
    for parity in (0, 1):
        y0, x0 = TIE_PIXELS["final", parity]
        if mode == model.FORWARD:
            # a divider tie needs a blur that is a multiple of 8192, which small neighbours keep in reach
            near = (range(y0 - model.REACH, y0 + model.REACH + 1),
                    range(x0 - model.REACH, x0 + model.REACH + 1))
            fill(window, near, lambda: rng.randrange(64))
        chain = pixel_chain(window, coefs, z0, y0, x0)
        if mode == model.FORWARD:
            tune(window, (z0, y0, x0), rng,
                 lambda value: chain(value)["blur"] % 8192 == 0 and chain(value)["blur"] > 0)
            blur = chain(window[z0][y0][x0])["blur"]
            tune(companion, (z0, y0, x0), rng,
                 lambda raw: raw < 16 * blur and 2 * ((raw << 12) % blur) == blur
                 and ((raw << 12) // blur) & 1 == parity)
        else:
            correction = chain(window[z0][y0][x0])["blur"]
            tune(companion, (z0, y0, x0), rng,
                 lambda estimate: is_tie(estimate * correction, parity))

    events = {}
    expected = model.sweep(window, companion, coefs, mode, events)
    wanted = ["z_tie", "y_tie", "x_tie", "y_saturate", "x_saturate"]
    if depth > 1:
        wanted.append("z_saturate")
    if mode == model.FORWARD:
        wanted += ["divide_tie", "divide_zero_blur", "divide_overflow"]
    else:
        wanted += ["multiply_tie", "multiply_saturate"]
    missing = [name for name in wanted if not events.get(name)]
    if missing:
        raise RuntimeError(f"seed {seed} gives no {', '.join(missing)}")

    return Case(depth, mode, coefs, model.brick_to_words(window),
                model.brick_to_words(companion), model.brick_to_words(expected))


def case_words(case):
    return ([case.depth | case.mode << 16] + list(case.coefs)
            + case.window + case.companion + case.expected)


def render(name, case, seed):
    sweep = "forward" if case.mode == model.FORWARD else "back"
    lines = [f"// generated by model/make_cases.py with: {COMMAND}",
             f"// {name}: {sweep} sweep, depth {case.depth}, seed {seed}"]
    lines += [f"{word:016x}" for word in case_words(case)]
    return "\n".join(lines) + "\n"


def read_case(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    depth = words[0] & 0x7FF
    mode = (words[0] >> 16) & 1
    size = depth * model.WORDS_PER_PLANE
    if len(words) != HEADER_WORDS + 3 * size:
        raise ValueError(f"{path}: {len(words)} words for depth {depth}")
    body = words[HEADER_WORDS:]
    return Case(depth, mode, [word & 0xFFF for word in words[1:HEADER_WORDS]],
                body[:size], body[size:2 * size], body[2 * size:])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    for name, mode, depth, seed in CASES:
        path = args.out / f"{name}.memh"
        path.write_text(render(name, build_case(mode, depth, seed), seed))
        print(f"wrote {path}")


if __name__ == "__main__":
    sys.exit(main())
