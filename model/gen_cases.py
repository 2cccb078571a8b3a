import argparse
import pathlib
import sys

import numpy as np

import cpc_model as model

SEED = 5417
CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

CALIBRATION_CTUS = 20
CALIBRATION_COST_SHIFT = 3
ACTIVATION_LOW_PERCENT = 15
ACTIVATION_HIGH_PERCENT = 97
LOGIT_LOW_PERCENT = 3
LOGIT_HIGH_PERCENT = 97
BIAS_TARGET = 30000

Y, X = np.mgrid[0:128, 0:128].astype(np.int64)


def stream(purpose):
    # legacy generator, because its stream is fixed across numpy releases
    return np.random.RandomState([SEED, purpose])


# luma content, integer arithmetic only so the cases are exact on any host

def gradient(rng):
    level = rng.randint(250, 775)
    gx, gy = rng.randint(-3, 4, size=2)
    return level + (3 * (gx * (X - 64) + gy * (Y - 64))) // 2


def smooth(rng, amplitude, cell):
    n = 128 // cell + 1
    grid = rng.randint(-amplitude, amplitude + 1, size=(n, n))
    cy, fy = Y // cell, Y % cell
    cx, fx = X // cell, X % cell
    value = (grid[cy, cx] * (cell - fy) * (cell - fx) + grid[cy, cx + 1] * (cell - fy) * fx
             + grid[cy + 1, cx] * fy * (cell - fx) + grid[cy + 1, cx + 1] * fy * fx)
    return value // (cell * cell)


def half_planes(rng, count, step):
    out = np.zeros((128, 128), dtype=np.int64)
    for _ in range(count):
        dx, dy = rng.randint(-8, 9, size=2)
        if dx == 0 and dy == 0:
            dx = 1
        x0, y0 = rng.randint(0, 128, size=2)
        out += np.where(dx * (X - x0) + dy * (Y - y0) > 0, rng.randint(-step, step + 1), 0)
    return out


def region(rng):
    y0, y1 = np.sort(rng.randint(0, 129, size=2))
    x0, x1 = np.sort(rng.randint(0, 129, size=2))
    return (Y >= y0) & (Y < y1) & (X >= x0) & (X < x1)


def rectangles(rng, count, step):
    out = np.zeros((128, 128), dtype=np.int64)
    for _ in range(count):
        out += np.where(region(rng), rng.randint(-step, step + 1), 0)
    return out


def stripes(rng, amplitude):
    period = rng.randint(2, 17)
    fx, fy = rng.randint(-2, 3, size=2)
    if fx == 0 and fy == 0:
        fx = 1
    phase = (fx * X + fy * Y) % (2 * period)
    return amplitude * np.abs(phase - period) // period - amplitude // 2


def checker(rng, amplitude):
    size = 1 << rng.randint(0, 4)
    return ((X // size + Y // size) & 1) * amplitude - amplitude // 2


def noise(rng, amplitude):
    return rng.randint(-amplitude, amplitude + 1, size=(128, 128))


def quadrant(index):
    return ((Y >= 64) == bool(index & 2)) & ((X >= 64) == bool(index & 1))


def workload_luma(rng, style):
    base = gradient(rng)
    if style == "gradient":
        return base + smooth(rng, 80, 32) + noise(rng, 6)
    if style == "edges":
        return base // 2 + 256 + half_planes(rng, 4, 250) + rectangles(rng, 3, 300) + noise(rng, 10)
    if style == "texture":
        parts = [stripes(rng, 400), stripes(rng, 200), checker(rng, 300), smooth(rng, 150, 8)]
        textured = sum(np.where(quadrant(q), part, 0) for q, part in enumerate(parts))
        return base + textured + noise(rng, 8)
    if style == "noise":
        return base + smooth(rng, 200, 16) + np.where(X < 64, noise(rng, 250), noise(rng, 40))
    raise ValueError(style)


def mixed_luma(rng):
    luma = gradient(rng)
    if rng.randint(2):
        luma += smooth(rng, rng.randint(20, 200), 1 << rng.randint(3, 6))
    if rng.randint(2):
        luma += half_planes(rng, rng.randint(1, 6), 300)
    if rng.randint(2):
        luma += rectangles(rng, rng.randint(1, 5), 300)
    if rng.randint(2):
        luma += np.where(region(rng), stripes(rng, rng.randint(50, 500)), 0)
    if rng.randint(2):
        luma += np.where(region(rng), checker(rng, rng.randint(50, 500)), 0)
    return luma + noise(rng, rng.randint(2, 120))


# cost maps from the luma: block activity (map A) and a motion residual (map B)

def block_sum(values):
    return values.reshape(32, 4, 32, 4).sum(axis=(1, 3))


def cost_maps(rng, luma, gain):
    right = np.abs(np.diff(luma, axis=1, append=luma[:, -1:]))
    down = np.abs(np.diff(luma, axis=0, append=luma[-1:, :]))
    dy, dx = rng.randint(-3, 4, size=2)
    moved = np.roll(luma, (dy, dx), axis=(0, 1))
    activity = block_sum(right + down) * 3 * gain // 16 + rng.randint(0, 48, size=(32, 32))
    residual = block_sum(np.abs(luma - moved)) * gain // 16 + rng.randint(0, 48, size=(32, 32))
    return np.clip(np.stack([activity, residual]), 0, 0xFFFF)


def pack_beats(rng, luma, costs):
    luma = np.clip(luma, 0, 1023)
    junk = rng.randint(0, 64, size=(128, 128)) << 10
    lanes = np.zeros((model.BEATS_PER_CTU, model.LANES), dtype=np.int64)
    lanes[:model.LUMA_BEATS] = (luma | junk).reshape(model.LUMA_BEATS, model.LANES)
    lanes[model.LUMA_BEATS:] = costs.reshape(-1, model.LANES)
    return lanes.astype(np.uint16)


def natural_ctu(rng, luma, gain):
    luma = np.clip(luma, 0, 1023)
    return pack_beats(rng, luma, cost_maps(rng, luma, gain))


# calibration

def pick(values, percent):
    ordered = np.sort(values, axis=-1)
    return ordered[..., (values.shape[-1] - 1) * percent // 100]


def draw_raw(rng, shape):
    raw = sum(rng.randint(-256, 257, size=shape) for _ in range(3))
    taps = int(np.prod(shape[1:]))
    axes = tuple(range(1, len(shape)))
    # pull most of the kernel sum out, so the bias can reach the response
    fraction = rng.randint(4, 9, size=shape[0])
    offset = raw.sum(axis=axes) * fraction // (8 * taps)
    return raw - offset.reshape((-1,) + (1,) * (len(shape) - 1))


def fit(raw, anchor):
    axes = tuple(range(1, raw.ndim))
    peak = np.maximum(np.abs(raw).max(axis=axes), 1)
    anchor = np.maximum(np.abs(anchor), 1)
    by_peak = 127 * anchor <= BIAS_TARGET * peak
    numerator = np.where(by_peak, 127, BIAS_TARGET)
    denominator = np.where(by_peak, peak, anchor)
    shape = (-1,) + (1,) * (raw.ndim - 1)
    numerator = numerator.reshape(shape)
    denominator = denominator.reshape(shape)
    return np.clip((2 * raw * numerator + denominator) // (2 * denominator), -128, 127)


def gain_parameters(rng, span, levels):
    shifts = []
    scales = []
    for width in span:
        width = max(int(width), 1)
        top = 31
        while top > 0 and (2 * levels * (1 << top) + width) // (2 * width) > 0xFFFF:
            top -= 1
        shift = max(0, top - rng.randint(0, 4))
        shifts.append(shift)
        scales.append(max(1, min(0xFFFF, (2 * levels * (1 << shift) + width) // (2 * width))))
    return np.array(scales, dtype=np.int64), np.array(shifts, dtype=np.int64)


def layer_responses(maps, weights):
    return np.concatenate(
        [np.einsum("oit,ityx->oyx", weights, model.conv_windows(m)).reshape(model.CHANNELS, -1) for m in maps],
        axis=1)


def calibrate(rng, calibration_ctus):
    params = model.zero_parameters()
    maps = [model.downsample(lanes, CALIBRATION_COST_SHIFT) for lanes in calibration_ctus]
    outputs = []

    for layer, inputs in enumerate(model.LAYER_INPUTS):
        raw = draw_raw(rng, (model.CHANNELS, inputs, 9))
        weights = fit(raw, pick(layer_responses(maps, raw), ACTIVATION_LOW_PERCENT))

        # full-scale weights on two channels of every layer
        weights[0, 0, 0] = -128
        weights[1, inputs - 1, 8] = 127

        responses = layer_responses(maps, weights)
        low = pick(responses, ACTIVATION_LOW_PERCENT)
        high = pick(responses, ACTIVATION_HIGH_PERCENT)
        params.weights[layer] = weights
        params.bias[layer] = np.clip(-low, -32768, 32767)
        params.scale[layer], params.shift[layer] = gain_parameters(rng, high - low, 255)

        maps = [
            model.requantize(model.convolve(m, weights, params.bias[layer]),
                             params.scale[layer][:, None, None], params.shift[layer][:, None, None])
            for m in maps
        ]
        outputs.append(maps)

    features = {
        3: np.concatenate([m.reshape(model.CHANNELS, -1) for m in outputs[1]], axis=1),
        2: np.concatenate([m.reshape(model.CHANNELS, -1) for m in outputs[2]], axis=1),
        1: np.concatenate([m.reshape(model.CHANNELS, -1) for m in outputs[3]], axis=1),
        0: np.stack([(m.reshape(model.CHANNELS, 4).sum(axis=1) + 2) >> 2 for m in outputs[3]], axis=1),
    }

    for depth in range(model.DEPTHS):
        samples = features[depth].astype(np.int64)
        raw = draw_raw(rng, (model.LOGITS, model.CHANNELS))
        responses = raw @ samples
        middle = (pick(responses, LOGIT_LOW_PERCENT) + pick(responses, LOGIT_HIGH_PERCENT)) // 2
        weights = fit(raw, middle)
        weights[0, 0] = -128
        weights[1, model.CHANNELS - 1] = 127

        responses = weights @ samples
        low = pick(responses, LOGIT_LOW_PERCENT)
        high = pick(responses, LOGIT_HIGH_PERCENT)
        params.head_weights[depth] = weights
        params.head_bias[depth] = np.clip(-((low + high) // 2), -32768, 32767)
        params.head_scale[depth], params.head_shift[depth] = gain_parameters(rng, high - low, 255)

    params.check()
    return params


# cases

def workload_ctus():
    rng = stream(1)
    styles = ("gradient", "edges", "texture", "noise")
    return [natural_ctu(rng, workload_luma(rng, style), 5) for style in styles]


def extreme_ctus():
    rng = stream(2)
    full = np.full((128, 128), 1023, dtype=np.int64)
    empty = np.zeros((128, 128), dtype=np.int64)
    board = ((X + Y) & 1) * 1023
    cost_board = ((np.arange(32)[:, None] + np.arange(32)[None, :]) & 1) * 0xFFFF
    return [
        pack_beats(rng, full, np.full((2, 32, 32), 0xFFFF, dtype=np.int64)),
        pack_beats(rng, empty, np.zeros((2, 32, 32), dtype=np.int64)),
        pack_beats(rng, board, np.stack([cost_board, 0xFFFF - cost_board])),
    ]


def shift_ctus():
    rng = stream(3)
    lanes = natural_ctu(rng, mixed_luma(rng), 4)
    return [lanes, lanes.copy()]


def calibration_ctus():
    rng = stream(4)
    return [natural_ctu(rng, mixed_luma(rng), 5) for _ in range(CALIBRATION_CTUS)]


def build_cases():
    workload = workload_ctus()
    params = calibrate(stream(5), workload + calibration_ctus())
    cases = {
        "workload": (workload, [3, 3, 3, 3]),
        "extremes": (extreme_ctus(), [0, 15, 4]),
        "shifts": (shift_ctus(), [2, 5]),
    }
    return params, cases


def write_case(folder, ctus, shifts, params):
    folder.mkdir(parents=True, exist_ok=True)
    for columns in model.COLUMN_CHOICES:
        model.write_hex(folder / f"weights_n{columns}.hex", model.weight_image(params, columns), 32)

    words = [word for lanes in ctus for word in model.lanes_to_words(lanes)]
    model.write_hex(folder / "beats.hex", words, 32)

    records = []
    clamps = {}
    for index, (lanes, shift) in enumerate(zip(ctus, shifts)):
        trace = model.trace_ctu(lanes, shift, params)
        records += model.trace_records(trace, index)
        for key, count in trace.clamps.items():
            clamps[key] = clamps.get(key, 0) + count
    model.write_hex(folder / "records.hex", records, 16)

    meta = f"ctus {len(ctus)}\ncost_shift {' '.join(str(shift) for shift in shifts)}\n"
    (folder / "meta.txt").write_text(meta)
    return clamps


def generate(output):
    params, cases = build_cases()
    summary = {}
    for name, (ctus, shifts) in cases.items():
        summary[name] = write_case(pathlib.Path(output) / name, ctus, shifts, params)
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases of the testbench.")
    parser.add_argument("output", nargs="?", default=str(CASES_FOLDER),
                        help=f"folder for the cases (default {CASES_FOLDER})")
    args = parser.parse_args(argv)

    summary = generate(args.output)
    for name, clamps in summary.items():
        print(name, " ".join(f"{key.replace(' ', '_')}={count}" for key, count in clamps.items()))


if __name__ == "__main__":
    sys.exit(main())
