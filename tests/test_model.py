import pathlib
import re
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cpc_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ("workload", "extremes", "shifts")
CASE_FILES = ("weights_n3.hex", "weights_n4.hex", "weights_n5.hex", "beats.hex", "records.hex", "meta.txt")

SPEC_KNOTS = (0, 0, 1, 2, 5, 12, 30, 69, 128, 186, 225, 243, 250, 253, 254, 255, 255)


def luma_lanes(luma, costs=None):
    lanes = np.zeros((model.BEATS_PER_CTU, 8), dtype=np.int64)
    for b in range(2048):
        for j in range(8):
            lanes[b, j] = luma[b // 16, 8 * (b % 16) + j]
    if costs is not None:
        for b in range(2048, 2304):
            for j in range(8):
                entry = 8 * ((b - 2048) % 128) + j
                lanes[b, j] = costs[(b - 2048) // 128][entry // 32][entry % 32]
    return lanes


def random_parameters(seed):
    rng = np.random.RandomState(seed)
    params = model.zero_parameters()
    params.weights = [rng.randint(-128, 128, size=(16, inputs, 9)) for inputs in model.LAYER_INPUTS]
    params.bias = rng.randint(-32768, 32768, size=(4, 16))
    params.scale = rng.randint(0, 65536, size=(4, 16))
    params.shift = rng.randint(0, 32, size=(4, 16))
    params.head_weights = rng.randint(-128, 128, size=(4, 5, 16))
    params.head_bias = rng.randint(-32768, 32768, size=(4, 5))
    params.head_scale = rng.randint(0, 65536, size=(4, 5))
    params.head_shift = rng.randint(0, 32, size=(4, 5))
    return params


# sigmoid

def test_sigmoid_knots_match_specification():
    assert model.SIGMOID_KNOTS == SPEC_KNOTS


def test_sigmoid_interpolation():
    logits = [-128, -100, -1, 0, 4, 8, 100, 127]
    assert model.sigmoid(logits).tolist() == [0, 1, 124, 128, 143, 157, 254, 255]


# requantizer

def test_requantize_shift_zero_has_no_rounding():
    assert model.requantize(70, 3, 0) == 210
    assert model.requantize(100, 3, 0) == 255
    assert model.requantize(-5, 3, 0) == 0
    assert model.requantize(1, 1, 0) == 1


def test_requantize_rounds_half_up():
    assert model.requantize(3, 1, 1) == 2
    assert model.requantize(5, 1, 2) == 1
    assert model.requantize(6, 1, 2) == 2


def test_requantize_negative_accumulators():
    assert model.requantize(-3, 1, 1, -128, 127) == -1
    assert model.requantize(-6, 1, 2, -128, 127) == -1
    assert model.requantize(-7, 1, 2, -128, 127) == -2
    assert model.requantize(-1000, 1, 0, -128, 127) == -128
    assert model.requantize(1000, 1, 0, -128, 127) == 127
    assert model.requantize(-(1 << 23), 65535, 24, -128, 127) == -128


def test_requantize_full_range():
    # (2^23 - 1) * 65535 / 2^31 is just above 256
    assert model.requantize((1 << 23) - 1, 65535, 31) == 255
    assert model.requantize((1 << 23) - 1, 65535, 31, -(1 << 20), 1 << 20) == 256


def test_requantize_rejects_out_of_range_operands():
    with pytest.raises(ValueError):
        model.requantize(1 << 23, 1, 0)
    with pytest.raises(ValueError):
        model.requantize(1, 1 << 16, 0)
    with pytest.raises(ValueError):
        model.requantize(1, 1, 32)


# downsampler

def test_downsample_full_scale_clamps():
    luma = np.full((128, 128), 1023)
    assert luma[:4, :4].sum() == 16368
    ctu_map = model.downsample(luma_lanes(luma), 0)
    assert (ctu_map[0] == 255).all()


def test_downsample_rounding_and_junk():
    luma = np.zeros((128, 128), dtype=np.int64)
    luma[0, 0:2] = (16, 16)
    luma[0, 4] = 31
    luma[4, 0:16] = 1023
    luma[5, 0:15] = 1023
    luma[5, 15] = 1023 - 64
    luma[4:8, 16:20] = 1022
    luma[8:12, 0:4] = 1002
    junk = (np.arange(128 * 128).reshape(128, 128) % 64) << 10
    ctu_map = model.downsample(luma_lanes(luma | junk), 0)

    assert ctu_map[0, 0, 0] == 1
    assert ctu_map[0, 0, 1] == 0
    # blocks 0 and 3 of block row 1 sum to 8184 and 8120
    assert ctu_map[0, 1, 0] == 128
    assert ctu_map[0, 1, 3] == 127
    # 16 * 1022 = 16352 rounds to 256
    assert ctu_map[0, 1, 4] == 255
    # 16 * 1002 = 16032 gives 250.5, rounded up
    assert ctu_map[0, 2, 0] == 251


def test_downsample_costs():
    costs = np.zeros((2, 32, 32), dtype=np.int64)
    costs[0, 0, 0] = 0xFFFF
    costs[0, 0, 1] = 0x1FE0
    costs[0, 0, 2] = 0x2000
    costs[0, 31, 31] = 7
    costs[1, 0, 0] = 0xFFFF
    costs[1, 5, 9] = 0x1FFF
    lanes = luma_lanes(np.zeros((128, 128), dtype=np.int64), costs)

    by_shift = {shift: model.downsample(lanes, shift) for shift in (0, 5, 15)}
    assert by_shift[15][1, 0, 0] == 1
    assert by_shift[5][1, 0, 1] == 255
    assert by_shift[5][1, 0, 2] == 255
    assert by_shift[0][1, 31, 31] == 7
    assert by_shift[0][1, 0, 0] == 255
    assert by_shift[0][2, 0, 0] == 255
    assert by_shift[5][2, 5, 9] == 255
    assert by_shift[15][2, 5, 9] == 0
    assert by_shift[5][1, 0, 3] == 0


# framing

def ctu_beats(tag, last_at=2303, length=2304):
    return [((tag, b), b == last_at) for b in range(length)]


def test_framing_accepts_a_whole_ctu():
    accepted, errors = model.frame(ctu_beats("a"))
    assert errors == 0
    assert accepted == [[("a", b) for b in range(2304)]]


def test_framing_early_last():
    accepted, errors = model.frame(ctu_beats("early", last_at=99, length=100) + ctu_beats("b"))
    assert errors == 1
    assert [ctu[0][0] for ctu in accepted] == ["b"]


def test_framing_late_last():
    accepted, errors = model.frame(ctu_beats("late", last_at=2308, length=2309) + ctu_beats("b"))
    assert errors == 1
    assert [ctu[0][0] for ctu in accepted] == ["b"]


def test_framing_missing_last_takes_the_next_ctu():
    beats = ctu_beats("missing", last_at=None) + ctu_beats("lost") + ctu_beats("c")
    accepted, errors = model.frame(beats)
    assert errors == 1
    assert [ctu[0][0] for ctu in accepted] == ["c"]


def test_framing_back_to_back_last():
    beats = ctu_beats("a") + [(("extra", 0), True)] + ctu_beats("b")
    accepted, errors = model.frame(beats)
    assert errors == 1
    assert [ctu[0][0] for ctu in accepted] == ["a", "b"]
    assert all(len(ctu) == 2304 for ctu in accepted)


def test_framing_counts_a_late_ctu_at_its_beat_2303():
    accepted, errors = model.frame(ctu_beats("late", last_at=None))
    assert errors == 1
    assert accepted == []


def test_framing_ignores_an_unfinished_ctu():
    accepted, errors = model.frame(ctu_beats("a") + ctu_beats("open", length=1000))
    assert errors == 0
    assert len(accepted) == 1


# halt on frame error

def bench_figure(name):
    text = (ROOT / "tb" / "cpc_tb.sv").read_text()
    match = re.search(rf"localparam int {name} = (\d+);", text)
    assert match, f"the testbench has no {name}"
    return int(match[1])


def test_halt_starts_three_edges_after_the_deciding_beat():
    assert model.halt_open_edges(range(95, 112), drops=[100], halt=True) == list(range(95, 104))


def test_halt_clear_lets_every_beat_0_in():
    edges = range(95, 112)
    assert model.halt_open_edges(edges, drops=[100]) == list(edges)
    assert model.halt_open_edges(edges, drops=[100], halt=True, control_writes=[(90, False)]) == list(edges)


def test_halt_released_by_status_write():
    assert model.first_open_edge(104, drops=[100], status_clears=[200], halt=True) == 203


def test_halt_released_by_control_write():
    assert model.first_open_edge(104, drops=[100], control_writes=[(200, False)], halt=True) == 202


def test_halt_set_over_a_frame_error_already_set():
    assert model.halt_open_edges(range(195, 206), control_writes=[(200, True)], flag=True) == list(range(195, 202))


@pytest.mark.parametrize("clear, first", [(98, None), (99, None), (100, None), (101, None), (102, 105), (103, 106)])
def test_halt_clear_against_the_setting_edge(clear, first):
    assert model.first_open_edge(104, drops=[100], status_clears=[clear], halt=True) == first


def test_halt_drop_inside_an_open_stream():
    edges = range(100, 120)
    assert model.halt_open_edges(edges, drops=[100, 110], status_clears=[105], halt=True) == [100, 101, 102, 103, 108, 109, 110, 111, 112, 113]


def test_halt_cleared_by_core_reset():
    assert model.first_open_edge(104, drops=[100], core_resets=range(150, 154), halt=True) == 152


def test_halt_figures_in_the_bench():
    last_start = max(offset for offset in range(1, 12) if 100 + offset in model.halt_open_edges(range(101, 112), drops=[100], halt=True))
    status_release = model.first_open_edge(104, drops=[100], status_clears=[200], halt=True) - 200
    control_release = model.first_open_edge(104, drops=[100], control_writes=[(200, False)], halt=True) - 200
    assert (last_start, status_release, control_release) == (3, 3, 2)
    assert bench_figure("HALT_LAST_START") == last_start
    assert bench_figure("STATUS_RELEASE") == status_release
    assert bench_figure("CTRL_RELEASE") == control_release


# convolution

def test_convolution_by_hand():
    activations = np.array([[10 * r + c for c in range(4)] for r in range(4)])[None]
    weights = np.zeros((2, 1, 9), dtype=np.int64)
    weights[0, 0, :] = 1
    weights[1, 0, 1] = 1
    weights[1, 0, 8] = 2
    acc = model.convolve(activations, weights, [5, -7])
    assert acc[0].tolist() == [[27, 47], [128, 203]]
    assert acc[1].tolist() == [[15, 19], [65, 71]]


def test_convolution_worst_case_fits_accumulator():
    activations = np.full((16, 4, 4), 255)
    weights = np.full((16, 16, 9), -128)
    acc = model.convolve(activations, weights, np.full(16, -32768))
    assert acc.min() == -128 * 255 * 144 - 32768
    with pytest.raises(ValueError):
        model.convolve(activations, np.full((16, 16, 9), 128), np.zeros(16))


def test_network_plumbing_and_records():
    params = model.zero_parameters()
    params.bias[:] = 100
    params.scale[:] = 1
    params.bias[3, 2] = 70
    params.head_weights[:, :, 2] = 1
    params.head_scale[:] = 3
    for depth in range(4):
        for k in range(5):
            params.head_bias[depth, k] = 16 * k - 8 * depth - 110
    lanes = luma_lanes(np.zeros((128, 128), dtype=np.int64))
    records = model.ctu_records(lanes, 0, params, 16385)

    assert len(records) == 85
    fields = [((word >> 40) & 0x7F, (word >> 47) & 3, (word >> 49) & 1, word >> 50) for word in records]
    assert [f[0] for f in fields] == list(range(21, 85)) + list(range(5, 21)) + [1, 2, 3, 4, 0]
    assert [f[1] for f in fields] == [3] * 64 + [2] * 16 + [1] * 4 + [0]
    assert [f[2] for f in fields] == [0] * 84 + [1]
    assert {f[3] for f in fields} == {1}

    # the heads see channel 2 (100, or 70 in L4 and the pool), logit 3 (input + 16 k - 8 d - 110)
    logits = {3: [-102, -54, -6, 42, 90], 2: [-78, -30, 18, 66, 114], 1: [-128, -96, -48, 0, 48],
              0: [-120, -72, -24, 24, 72]}
    depth_of = [3] * 64 + [2] * 16 + [1] * 4 + [0]
    for word, depth in zip(records, depth_of):
        probabilities = [(word >> (8 * k)) & 0xFF for k in range(5)]
        assert probabilities == model.sigmoid(logits[depth]).tolist()


def test_record_layout():
    word = model.pack_record([1, 2, 3, 4, 5], 84, 3, False, (1 << 14) + 5)
    assert word == 0x0015D40504030201
    assert model.pack_record([0] * 5, 0, 0, True, 0) == 1 << 49



def direct_records(lanes, cost_shift, params, sequence):
    lanes = [[int(v) for v in row] for row in lanes]

    def requantize(acc, scale, shift, low, high):
        rounding = 1 << (shift - 1) if shift else 0
        return max(low, min(high, (acc * scale + rounding) >> shift))

    def sample(a, i, y, x):
        inside = 0 <= y < len(a[i]) and 0 <= x < len(a[i][0])
        return a[i][y][x] if inside else 0

    luma = [[lanes[16 * y + x // 8][x % 8] & 0x3FF for x in range(128)] for y in range(128)]
    maps = [[[min((sum(luma[4 * by + i][4 * bx + j] for i in range(4) for j in range(4)) + 32) >> 6, 255)
              for bx in range(32)] for by in range(32)]]
    for plane in range(2):
        entries = [lanes[2048 + 128 * plane + e // 8][e % 8] for e in range(1024)]
        maps.append([[min(entries[32 * y + x] >> cost_shift, 255) for x in range(32)] for y in range(32)])

    outputs = []
    a = maps
    for layer in range(4):
        w = params.weights[layer].tolist()
        size = len(a[0]) // 2
        out = []
        for o in range(16):
            plane = []
            for y in range(size):
                row = []
                for x in range(size):
                    acc = int(params.bias[layer][o])
                    for i in range(len(a)):
                        for ky in range(3):
                            for kx in range(3):
                                acc += w[o][i][3 * ky + kx] * sample(a, i, 2 * y + ky - 1, 2 * x + kx - 1)
                    row.append(requantize(acc, int(params.scale[layer][o]), int(params.shift[layer][o]), 0, 255))
                plane.append(row)
            out.append(plane)
        outputs.append(out)
        a = out

    nodes = []
    for depth, source in ((3, outputs[1]), (2, outputs[2]), (1, outputs[3])):
        size = len(source[0])
        first = {3: 21, 2: 5, 1: 1}[depth]
        for y in range(size):
            for x in range(size):
                nodes.append((depth, first + size * y + x, [source[c][y][x] for c in range(16)]))
    pooled = [(sum(outputs[3][c][y][x] for y in range(2) for x in range(2)) + 2) >> 2 for c in range(16)]
    nodes.append((0, 0, pooled))

    records = []
    for position, (depth, node, features) in enumerate(nodes):
        word = 0
        for k in range(5):
            acc = int(params.head_bias[depth][k]) + sum(
                int(params.head_weights[depth][k][c]) * features[c] for c in range(16))
            logit = requantize(acc, int(params.head_scale[depth][k]), int(params.head_shift[depth][k]), -128, 127)
            u = logit + 128
            j, f = u >> 4, u & 15
            probability = SPEC_KNOTS[j] + (((SPEC_KNOTS[j + 1] - SPEC_KNOTS[j]) * f + 8) >> 4)
            word |= probability << (8 * k)
        word |= node << 40 | depth << 47 | (position == 84) << 49 | (sequence % 16384) << 50
        records.append(word)
    return records


@pytest.mark.parametrize("name, index", [("workload", 1), ("extremes", 2)])
def test_model_matches_direct_loops(name, index):
    folder = CASES / name
    _, shifts = model.read_meta(folder)
    params = model.parse_weight_image(model.read_hex(folder / "weights_n4.hex"), 4)
    lanes = model.read_case_ctu(folder, index)
    assert model.ctu_records(lanes, shifts[index], params, 7) == direct_records(lanes, shifts[index], params, 7)


# weight image

@pytest.mark.parametrize("columns", [3, 4, 5])
def test_weight_image_round_trip(columns):
    params = random_parameters(columns)
    image = model.weight_image(params, columns)
    assert len(image) == 512
    assert all(0 <= word < 1 << 128 for word in image)
    assert model.parse_weight_image(image, columns).same_as(params)

    other = 3 if columns != 3 else 4
    assert not model.parse_weight_image(image, other).same_as(params)


@pytest.mark.parametrize("columns", [3, 4, 5])
def test_weight_image_word_counts(columns):
    image = model.weight_image(random_parameters(10 + columns), columns)
    used = [w for w, word in enumerate(image) if word]
    assert len(used) == 507
    assert sum(w < 256 for w in used) == 255
    assert sum(w >= 256 for w in used) == 252
    for unused in (255, 256 + 252, 256 + 253, 256 + 254, 256 + 255):
        assert image[unused] == 0
    assert image[256 + 246] >> 64 == 0
    assert image[256 + 251] >> 32 == 0


def test_weight_image_placement():
    params = model.zero_parameters()
    params.weights[1][5, 2, 6] = -3
    params.weights[0][15, 0, 4] = 127
    params.bias[2, 9] = -2
    params.shift[3, 14] = 31
    params.head_weights[2, 1, 11] = -128
    params.head_scale[3, 4] = 0xBEEF
    params.head_shift[3, 4] = 17
    image = model.weight_image(params, 4)

    # kernel 5 tap 6 is W1 word 21; channel 5 sits at position 5 for four columns
    assert image[256 + 21] == 0xFD << 40
    # kernel 0 tap 4, channel 15 at position 15
    assert image[4] == 0x7F << 120
    # L3 biases, channel 9 at position 6
    assert image[256 + 228] == 0xFFFE << 96
    # L4 shifts, channel 14 at position 11
    assert image[256 + 243] == 31 << 88
    # depth 2 logit 1, channel order
    assert image[256 + 215] == 0x80 << 88
    # head 19 is lane 3 of the third scale word and byte 3 of the second shift word
    assert image[256 + 249] == 0xBEEF << 48
    assert image[256 + 251] == 17 << 24


def test_channel_positions():
    assert model.channel_positions(5) == [0, 4, 7, 10, 13, 1, 5, 8, 11, 14, 2, 6, 9, 12, 15, 3]
    assert model.channel_positions(3) == [0, 6, 11, 1, 7, 12, 2, 8, 13, 3, 9, 14, 4, 10, 15, 5]
    assert model.channel_positions(4) == [4 * (o % 4) + o // 4 for o in range(16)]


# schedule

def test_schedule_matches_specification():
    assert model.schedule(3) == [4608, 6144, 1536, 768]
    assert model.schedule(4) == [3072, 4096, 1024, 512]
    assert model.schedule(5) == [3072, 4096, 1024, 512]
    assert [sum(model.schedule(n)) for n in (3, 4, 5)] == [13056, 8704, 8704]


# generated cases

def test_cases_are_current(tmp_path):
    gen_cases.generate(tmp_path)
    for name in CASE_NAMES:
        produced = sorted(path.name for path in (tmp_path / name).iterdir())
        committed = sorted(path.name for path in (CASES / name).iterdir())
        assert produced == sorted(CASE_FILES)
        assert committed == produced, f"{name} holds other files than the generator writes"
        for file in CASE_FILES:
            assert (tmp_path / name / file).read_bytes() == (CASES / name / file).read_bytes(), \
                f"tests/cases/{name}/{file} is stale, rerun the generator"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_records_follow_from_its_files(name):
    folder = CASES / name
    ctus, shifts = model.read_meta(folder)
    beats = model.read_hex(folder / "beats.hex")
    records = model.read_hex(folder / "records.hex")
    assert len(beats) == ctus * 2304
    assert len(records) == ctus * 85

    images = [model.parse_weight_image(model.read_hex(folder / f"weights_n{n}.hex"), n) for n in (3, 4, 5)]
    assert images[0].same_as(images[1]) and images[0].same_as(images[2])

    expected = []
    for index in range(ctus):
        lanes = model.words_to_lanes(beats[index * 2304:(index + 1) * 2304])
        expected += model.ctu_records(lanes, shifts[index], images[1], index)
    assert records == expected


def test_extremes_drive_every_clamp():
    folder = CASES / "extremes"
    ctus, shifts = model.read_meta(folder)
    params = model.parse_weight_image(model.read_hex(folder / "weights_n4.hex"), 4)
    totals = {}
    for index in range(ctus):
        trace = model.trace_ctu(model.read_case_ctu(folder, index), shifts[index], params)
        for key, count in trace.clamps.items():
            totals[key] = totals.get(key, 0) + count
    assert len(totals) == 12
    assert all(count > 0 for count in totals.values()), totals


def test_shifts_case_shows_the_cost_shift():
    records = model.read_hex(CASES / "shifts" / "records.hex")
    beats = model.read_hex(CASES / "shifts" / "beats.hex")
    assert beats[:2304] == beats[2304:]
    assert model.read_meta(CASES / "shifts")[1] == [2, 5]
    probabilities = [word & ((1 << 40) - 1) for word in records]
    assert sum(a != b for a, b in zip(probabilities[:85], probabilities[85:])) > 40


def test_luma_lanes_carry_junk():
    beats = model.read_hex(CASES / "workload" / "beats.hex")
    lanes = model.words_to_lanes(beats[:2048])
    assert (lanes >> 10).any()
