import argparse
import math
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

BEATS_PER_CTU = 2304
LUMA_BEATS = 2048
LANES = 8
RECORDS_PER_CTU = 85
CHANNELS = 16
LOGITS = 5
DEPTHS = 4
LAYERS = 4
LAYER_INPUTS = (3, CHANNELS, CHANNELS, CHANNELS)
LAYER_TILES = (32, 8, 2, 1)
SLOT_CYCLES = 8
COLUMN_CHOICES = (3, 4, 5)
SEQUENCE_BITS = 14

ACCUMULATOR_BITS = 24
PRODUCT_BITS = 41

IMAGE_WORDS = 512
MEMORY_WORDS = 256
W1_BASE = 256
KERNEL_BASE = (0, 3, 19, 35)
HEAD_WEIGHT_WORD = 204
BIAS_WORD = 224
SCALE_WORD = 232
SHIFT_WORD = 240
HEAD_BIAS_WORD = 244
HEAD_SCALE_WORD = 247
HEAD_SHIFT_WORD = 250
W0_WORDS_USED = 255
W1_WORDS_USED = 252


def sigmoid_knots():
    return tuple(math.floor(255 / (1 + math.exp(8 - j)) + 0.5) for j in range(17))


SIGMOID_KNOTS = sigmoid_knots()


def check_range(values, low, high, what):
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise ValueError(f"{what} outside {low}..{high}: {values.min()}..{values.max()}")


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


# beats and words

def lanes_to_words(lanes):
    lanes = np.asarray(lanes, dtype=np.uint16)
    return [int.from_bytes(row.astype("<u2").tobytes(), "little") for row in lanes]


def words_to_lanes(words):
    raw = b"".join(int(word).to_bytes(16, "little") for word in words)
    return np.frombuffer(raw, dtype="<u2").reshape(-1, LANES).astype(np.uint16)


def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def write_hex(path, words, digits):
    pathlib.Path(path).write_text("".join(f"{word:0{digits}x}\n" for word in words))


# ingest

def frame(beats):
    accepted = []
    errors = 0
    current = []
    dropping = False

    for data, last in beats:
        if dropping:
            dropping = not last
            continue

        current.append(data)
        if last:
            if len(current) == BEATS_PER_CTU:
                accepted.append(current)
            else:
                errors += 1
            current = []
        elif len(current) == BEATS_PER_CTU:
            # counted when beat 2303 arrives without last, before the closing last
            errors += 1
            current = []
            dropping = True

    return accepted, errors


# halt on frame error

def halt_open_edges(edges, drops=(), status_clears=(), control_writes=(), core_resets=(), halt=False, flag=False):
    """The clk edges among edges at which the halt lets a beat 0 in, with ENABLE set.

    drops are the edges that accept a beat deciding a drop, status_clears the cfg_clk edges that
    raise bvalid of a STATUS write clearing FRAME_ERROR, control_writes pairs of the cfg_clk edge
    that raises bvalid of a CTRL write and the HALT_ON_ERROR value written, and core_resets the
    edges at which the core is in reset. halt and flag are the values before the earliest of them.
    """
    edges = sorted(edges)
    sets = {drop + 2 for drop in drops}
    clears = {clear + 1 for clear in status_clears}
    writes = dict(control_writes)
    resets = set(core_resets)
    low = min([edges[0] - 2, *sets, *clears, *writes, *resets])

    # a set wins over a clear at the same edge
    halted = {}
    for edge in range(low, edges[-1] - 1):
        if edge in resets:
            flag = False
        elif edge in sets:
            flag = True
        elif edge in clears:
            flag = False
        halt = writes.get(edge, halt)
        halted[edge] = halt and flag

    return [edge for edge in edges if not halted[edge - 2]]


def first_open_edge(offered, limit=256, **events):
    open_edges = halt_open_edges(range(offered, offered + limit), **events)
    return open_edges[0] if open_edges else None


def _downsample_unclamped(lanes, cost_shift):
    lanes = np.asarray(lanes, dtype=np.int64)
    if lanes.shape != (BEATS_PER_CTU, LANES):
        raise ValueError(f"a CTU is {BEATS_PER_CTU} beats of {LANES} lanes, got {lanes.shape}")
    check_range(cost_shift, 0, 15, "cost shift")

    luma = (lanes[:LUMA_BEATS] & 0x3FF).reshape(128, 128)
    sums = luma.reshape(32, 4, 32, 4).sum(axis=(1, 3))
    luma_plane = (sums + 32) >> 6

    costs = lanes[LUMA_BEATS:].reshape(2, 32, 32)
    cost_planes = costs >> cost_shift
    return luma_plane, cost_planes


def downsample(lanes, cost_shift):
    luma_plane, cost_planes = _downsample_unclamped(lanes, cost_shift)
    planes = np.concatenate([luma_plane[None], cost_planes])
    return np.minimum(planes, 255).astype(np.uint8)


# convolution and requantizer

def conv_windows(activations):
    activations = np.asarray(activations, dtype=np.int64)
    inputs, height, width = activations.shape
    rows = height // 2
    cols = width // 2
    padded = np.pad(activations, ((0, 0), (1, 1), (1, 1)))
    taps = [padded[:, ky:ky + 2 * rows:2, kx:kx + 2 * cols:2] for ky in range(3) for kx in range(3)]
    return np.stack(taps, axis=1)


def convolve(activations, weights, bias):
    weights = np.asarray(weights, dtype=np.int64)
    bias = np.asarray(bias, dtype=np.int64)
    check_range(weights, -128, 127, "weight")
    check_range(bias, -32768, 32767, "bias")
    check_range(activations, 0, 255, "activation")

    acc = np.einsum("oit,ityx->oyx", weights, conv_windows(activations)) + bias[:, None, None]
    check_range(acc, *signed_range(ACCUMULATOR_BITS), "accumulator")
    return acc


def _scaled(acc, scale, shift):
    acc = np.asarray(acc, dtype=np.int64)
    scale = np.asarray(scale, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    check_range(acc, *signed_range(ACCUMULATOR_BITS), "accumulator")
    check_range(scale, 0, 0xFFFF, "scale")
    check_range(shift, 0, 31, "shift")

    product = acc * scale + ((np.int64(1) << shift) >> 1)
    check_range(product, *signed_range(PRODUCT_BITS), "scaled product")
    return product >> shift


def requantize(acc, scale, shift, low=0, high=255):
    return np.clip(_scaled(acc, scale, shift), low, high)


def sigmoid(logits):
    logits = np.asarray(logits, dtype=np.int64)
    check_range(logits, -128, 127, "logit")
    knots = np.array(SIGMOID_KNOTS, dtype=np.int64)
    u = logits + 128
    j = u >> 4
    f = u & 15
    return knots[j] + (((knots[j + 1] - knots[j]) * f + 8) >> 4)


# parameters

@dataclass
class Parameters:
    weights: list
    bias: np.ndarray
    scale: np.ndarray
    shift: np.ndarray
    head_weights: np.ndarray
    head_bias: np.ndarray
    head_scale: np.ndarray
    head_shift: np.ndarray

    def check(self):
        for layer, inputs in enumerate(LAYER_INPUTS):
            if np.shape(self.weights[layer]) != (CHANNELS, inputs, 9):
                raise ValueError(f"layer {layer + 1} weights have shape {np.shape(self.weights[layer])}")
            check_range(self.weights[layer], -128, 127, "weight")
        for name in ("bias", "scale", "shift"):
            if np.shape(getattr(self, name)) != (LAYERS, CHANNELS):
                raise ValueError(f"{name} has shape {np.shape(getattr(self, name))}")
        if np.shape(self.head_weights) != (DEPTHS, LOGITS, CHANNELS):
            raise ValueError(f"head weights have shape {np.shape(self.head_weights)}")
        for name in ("head_bias", "head_scale", "head_shift"):
            if np.shape(getattr(self, name)) != (DEPTHS, LOGITS):
                raise ValueError(f"{name} has shape {np.shape(getattr(self, name))}")
        check_range(self.bias, -32768, 32767, "bias")
        check_range(self.scale, 0, 0xFFFF, "scale")
        check_range(self.shift, 0, 31, "shift")
        check_range(self.head_weights, -128, 127, "head weight")
        check_range(self.head_bias, -32768, 32767, "head bias")
        check_range(self.head_scale, 0, 0xFFFF, "head scale")
        check_range(self.head_shift, 0, 31, "head shift")

    def same_as(self, other):
        fields = ("bias", "scale", "shift", "head_weights", "head_bias", "head_scale", "head_shift")
        if any(not np.array_equal(getattr(self, name), getattr(other, name)) for name in fields):
            return False
        return all(np.array_equal(a, b) for a, b in zip(self.weights, other.weights))


def zero_parameters():
    return Parameters(
        weights=[np.zeros((CHANNELS, inputs, 9), dtype=np.int64) for inputs in LAYER_INPUTS],
        bias=np.zeros((LAYERS, CHANNELS), dtype=np.int64),
        scale=np.zeros((LAYERS, CHANNELS), dtype=np.int64),
        shift=np.zeros((LAYERS, CHANNELS), dtype=np.int64),
        head_weights=np.zeros((DEPTHS, LOGITS, CHANNELS), dtype=np.int64),
        head_bias=np.zeros((DEPTHS, LOGITS), dtype=np.int64),
        head_scale=np.zeros((DEPTHS, LOGITS), dtype=np.int64),
        head_shift=np.zeros((DEPTHS, LOGITS), dtype=np.int64),
    )


# network

def record_nodes():
    nodes = []
    for depth in (3, 2, 1, 0):
        first = ((1 << (2 * depth)) - 1) // 3
        nodes += [(depth, first + n) for n in range(1 << (2 * depth))]
    return nodes


RECORD_NODES = record_nodes()


@dataclass
class Trace:
    ctu_map: np.ndarray
    accumulators: list
    layers: list
    pooled: np.ndarray
    head_accumulators: np.ndarray
    logits: np.ndarray
    probabilities: np.ndarray
    clamps: dict


def trace_ctu(lanes, cost_shift, params):
    params.check()
    clamps = {}

    luma_plane, cost_planes = _downsample_unclamped(lanes, cost_shift)
    clamps["luma high"] = int((luma_plane > 255).sum())
    clamps["cost high"] = int((cost_planes > 255).sum())
    ctu_map = downsample(lanes, cost_shift)

    accumulators = []
    layers = []
    activations = ctu_map
    for layer in range(LAYERS):
        acc = convolve(activations, params.weights[layer], params.bias[layer])
        scale = params.scale[layer][:, None, None]
        shift = params.shift[layer][:, None, None]
        unclamped = _scaled(acc, scale, shift)
        clamps[f"L{layer + 1} low"] = int((unclamped < 0).sum())
        clamps[f"L{layer + 1} high"] = int((unclamped > 255).sum())
        activations = np.clip(unclamped, 0, 255)
        accumulators.append(acc)
        layers.append(activations.astype(np.uint8))

    pooled = (layers[3].astype(np.int64).reshape(CHANNELS, 4).sum(axis=1) + 2) >> 2

    # node features in record order, one column per node
    features = np.concatenate([
        layers[1].reshape(CHANNELS, 64),
        layers[2].reshape(CHANNELS, 16),
        layers[3].reshape(CHANNELS, 4),
        pooled.reshape(CHANNELS, 1),
    ], axis=1).astype(np.int64)
    depths = np.array([depth for depth, _ in RECORD_NODES])

    weights = params.head_weights[depths]
    head_acc = np.einsum("nkc,cn->nk", weights, features) + params.head_bias[depths]
    check_range(head_acc, *signed_range(ACCUMULATOR_BITS), "head accumulator")
    unclamped = _scaled(head_acc, params.head_scale[depths], params.head_shift[depths])
    clamps["logit low"] = int((unclamped < -128).sum())
    clamps["logit high"] = int((unclamped > 127).sum())
    logits = np.clip(unclamped, -128, 127)

    return Trace(
        ctu_map=ctu_map,
        accumulators=accumulators,
        layers=layers,
        pooled=pooled,
        head_accumulators=head_acc,
        logits=logits,
        probabilities=sigmoid(logits),
        clamps=clamps,
    )


# output records

def pack_record(probabilities, node, depth, last, sequence):
    word = 0
    for k, p in enumerate(probabilities):
        word |= int(p) << (8 * k)
    word |= node << 40
    word |= depth << 47
    word |= int(last) << 49
    word |= (sequence % (1 << SEQUENCE_BITS)) << 50
    return word


def unpack_record(word):
    return {
        "probabilities": [(word >> (8 * k)) & 0xFF for k in range(LOGITS)],
        "node": (word >> 40) & 0x7F,
        "depth": (word >> 47) & 0x3,
        "last": (word >> 49) & 0x1,
        "sequence": word >> 50,
    }


def trace_records(trace, sequence):
    return [
        pack_record(trace.probabilities[position], node, depth, position == RECORDS_PER_CTU - 1, sequence)
        for position, (depth, node) in enumerate(RECORD_NODES)
    ]


def ctu_records(lanes, cost_shift, params, sequence):
    return trace_records(trace_ctu(lanes, cost_shift, params), sequence)


# weight image

def column_channels(columns):
    return [-(-(CHANNELS - c) // columns) for c in range(columns)]


def channel_positions(columns):
    if columns not in COLUMN_CHOICES:
        raise ValueError(f"MAC_COLUMNS must be one of {COLUMN_CHOICES}, got {columns}")
    counts = column_channels(columns)
    starts = [sum(counts[:c]) for c in range(columns)]
    return [starts[o % columns] + o // columns for o in range(CHANNELS)]


def kernel_word(kernel, tap):
    if tap < 5:
        return 5 * kernel + tap
    return W1_BASE + 4 * kernel + tap - 5


class _Image:
    def __init__(self):
        self.data = np.zeros((IMAGE_WORDS, 16), dtype=np.uint8)
        self.used = set()

    def put_byte(self, word, byte, value):
        self.data[word, byte] = value & 0xFF
        self.used.add(word)

    def put_lane(self, word, lane, value):
        self.put_byte(word, 2 * lane, value)
        self.put_byte(word, 2 * lane + 1, value >> 8)


def weight_image(params, columns):
    params.check()
    position = channel_positions(columns)
    image = _Image()

    # kernels
    for layer in range(LAYERS):
        for i in range(LAYER_INPUTS[layer]):
            kernel = KERNEL_BASE[layer] + i
            for tap in range(9):
                for o in range(CHANNELS):
                    image.put_byte(kernel_word(kernel, tap), position[o], int(params.weights[layer][o, i, tap]))

    # head weights, channel order
    for depth in range(DEPTHS):
        for k in range(LOGITS):
            for c in range(CHANNELS):
                image.put_byte(W1_BASE + HEAD_WEIGHT_WORD + 5 * depth + k, c, int(params.head_weights[depth, k, c]))

    # layer parameters, column order
    for layer in range(LAYERS):
        for o in range(CHANNELS):
            p = position[o]
            image.put_lane(W1_BASE + BIAS_WORD + 2 * layer + p // 8, p % 8, int(params.bias[layer, o]))
            image.put_lane(W1_BASE + SCALE_WORD + 2 * layer + p // 8, p % 8, int(params.scale[layer, o]))
            image.put_byte(W1_BASE + SHIFT_WORD + layer, p, int(params.shift[layer, o]))

    # head parameters
    for depth in range(DEPTHS):
        for k in range(LOGITS):
            m = 5 * depth + k
            image.put_lane(W1_BASE + HEAD_BIAS_WORD + m // 8, m % 8, int(params.head_bias[depth, k]))
            image.put_lane(W1_BASE + HEAD_SCALE_WORD + m // 8, m % 8, int(params.head_scale[depth, k]))
            image.put_byte(W1_BASE + HEAD_SHIFT_WORD + m // 16, m % 16, int(params.head_shift[depth, k]))

    w0_used = sorted(word for word in image.used if word < W1_BASE)
    w1_used = sorted(word - W1_BASE for word in image.used if word >= W1_BASE)
    if len(w0_used) > MEMORY_WORDS or len(w1_used) > MEMORY_WORDS:
        raise ValueError("weight image overflows a memory")
    if w0_used != list(range(W0_WORDS_USED)) or w1_used != list(range(W1_WORDS_USED)):
        raise ValueError("weight image does not fill the words of the specification")
    if len(image.used) != W0_WORDS_USED + W1_WORDS_USED:
        raise ValueError(f"weight image uses {len(image.used)} words")

    return [int.from_bytes(row.tobytes(), "little") for row in image.data]


def parse_weight_image(words, columns):
    if len(words) != IMAGE_WORDS:
        raise ValueError(f"a weight image is {IMAGE_WORDS} words, got {len(words)}")
    data = np.frombuffer(b"".join(int(word).to_bytes(16, "little") for word in words), dtype=np.uint8)
    data = data.reshape(IMAGE_WORDS, 16).astype(np.int64)
    signed_bytes = data - ((data & 0x80) << 1)
    lanes = data[:, 0::2] | (data[:, 1::2] << 8)
    signed_lanes = lanes - ((lanes & 0x8000) << 1)
    position = channel_positions(columns)
    params = zero_parameters()

    for layer in range(LAYERS):
        for i in range(LAYER_INPUTS[layer]):
            kernel = KERNEL_BASE[layer] + i
            for tap in range(9):
                for o in range(CHANNELS):
                    params.weights[layer][o, i, tap] = signed_bytes[kernel_word(kernel, tap), position[o]]

    for depth in range(DEPTHS):
        for k in range(LOGITS):
            params.head_weights[depth, k] = signed_bytes[W1_BASE + HEAD_WEIGHT_WORD + 5 * depth + k]

    # shift fields are bits 4:0, the upper bits are ignored as in the design
    for layer in range(LAYERS):
        for o in range(CHANNELS):
            p = position[o]
            params.bias[layer, o] = signed_lanes[W1_BASE + BIAS_WORD + 2 * layer + p // 8, p % 8]
            params.scale[layer, o] = lanes[W1_BASE + SCALE_WORD + 2 * layer + p // 8, p % 8]
            params.shift[layer, o] = data[W1_BASE + SHIFT_WORD + layer, p] & 0x1F

    for depth in range(DEPTHS):
        for k in range(LOGITS):
            m = 5 * depth + k
            params.head_bias[depth, k] = signed_lanes[W1_BASE + HEAD_BIAS_WORD + m // 8, m % 8]
            params.head_scale[depth, k] = lanes[W1_BASE + HEAD_SCALE_WORD + m // 8, m % 8]
            params.head_shift[depth, k] = data[W1_BASE + HEAD_SHIFT_WORD + m // 16, m % 16] & 0x1F

    return params


# schedule

def schedule(columns):
    passes = -(-CHANNELS // columns)
    return [tiles * inputs * passes * SLOT_CYCLES for tiles, inputs in zip(LAYER_TILES, LAYER_INPUTS)]


# memory images for debugging

def ctu_memory_words(ctu_map):
    data = np.zeros((192, 16), dtype=np.uint8)
    for plane in range(3):
        for y in range(32):
            for half in range(2):
                data[64 * plane + 2 * y + half] = ctu_map[plane, y, 16 * half:16 * half + 16]
    return [int.from_bytes(row.tobytes(), "little") for row in data]


def activation_memory_words(activations):
    """Words of one side as {(bank, address): word}."""
    channels, height, width = activations.shape
    flat = activations.reshape(channels, height * width)
    words = {}
    for c in range(channels):
        for start in range(0, height * width, 8):
            pixels = bytes(flat[c, start:start + 8].astype(np.uint8))
            words[(c // 8, 32 * (c % 8) + start // 8)] = int.from_bytes(pixels.ljust(8, b"\0"), "little")
    return words


def write_memory_hex(path, words, digits):
    lines = []
    expected = None
    for address in sorted(words):
        if address != expected:
            lines.append(f"@{address:02x}")
        lines.append(f"{words[address]:0{digits}x}")
        expected = address + 1
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def twos(value, bits):
    return int(value) & ((1 << bits) - 1)


# cases

def read_meta(folder):
    fields = {}
    for line in (pathlib.Path(folder) / "meta.txt").read_text().splitlines():
        key, *values = line.split()
        fields[key] = [int(value) for value in values]
    ctus = fields["ctus"][0]
    shifts = fields["cost_shift"]
    if len(shifts) != ctus:
        raise ValueError(f"meta.txt gives {len(shifts)} cost shifts for {ctus} CTUs")
    return ctus, shifts


def read_case_ctu(folder, index):
    words = read_hex(pathlib.Path(folder) / "beats.hex")
    return words_to_lanes(words[index * BEATS_PER_CTU:(index + 1) * BEATS_PER_CTU])


def dump_ctu(folder, index, columns, output):
    folder = pathlib.Path(folder)
    output = pathlib.Path(output)
    ctus, shifts = read_meta(folder)
    if not 0 <= index < ctus:
        raise ValueError(f"case {folder.name} has CTUs 0 to {ctus - 1}")

    params = parse_weight_image(read_hex(folder / f"weights_n{columns}.hex"), columns)
    trace = trace_ctu(read_case_ctu(folder, index), shifts[index], params)
    output.mkdir(parents=True, exist_ok=True)

    write_hex(output / "ctu_ram.hex", ctu_memory_words(trace.ctu_map), 32)
    for layer in range(LAYERS):
        name = f"layer{layer + 1}"
        words = activation_memory_words(trace.layers[layer])
        for bank in range(2):
            bank_words = {address: word for (b, address), word in words.items() if b == bank}
            write_memory_hex(output / f"{name}_bank{bank}.hex", bank_words, 16)
        acc = trace.accumulators[layer].reshape(-1)
        write_hex(output / f"{name}_acc.hex", [twos(value, ACCUMULATOR_BITS) for value in acc], 6)

    write_hex(output / "pooled.hex", [int.from_bytes(bytes(trace.pooled.astype(np.uint8)), "little")], 32)
    write_hex(output / "head_acc.hex",
              [sum(twos(value, ACCUMULATOR_BITS) << (24 * k) for k, value in enumerate(row))
               for row in trace.head_accumulators], 30)
    write_hex(output / "logits.hex",
              [sum(twos(value, 8) << (8 * k) for k, value in enumerate(row)) for row in trace.logits], 10)
    write_hex(output / "records.hex", trace_records(trace, index), 16)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Dump the intermediate results of one CTU of a test case as hex text.",
        epilog="ctu_ram.hex holds the CTU memory words. layerN_bankB.hex holds the activation words "
               "of layer N (with @address lines). layerN_acc.hex holds the 24-bit accumulators, channel "
               "by channel in raster order. head_acc.hex and logits.hex hold one line a record with "
               "logit k in field k (24 and 8 bits). records.hex holds the expected output records.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("ctu", type=int, help="CTU index within the case")
    parser.add_argument("output", help="folder for the dump")
    parser.add_argument("--columns", type=int, default=4, choices=COLUMN_CHOICES,
                        help="MAC_COLUMNS of the weight image to read (default 4)")
    args = parser.parse_args(argv)
    dump_ctu(args.case, args.ctu, args.columns, args.output)


if __name__ == "__main__":
    sys.exit(main())
