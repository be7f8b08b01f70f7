import itertools
import random

import pytest

import fmc_model as fmc
import gen_cases


def matrices_from_rows(rows):
    return [[rows[4 * g + i] for i in range(4)] for g in range(fmc.GROUPS)]


def random_matrices(rng, low=-128, high=127):
    return [[[rng.randint(low, high) for _ in range(4)] for _ in range(4)] for _ in range(fmc.GROUPS)]


def config_with(matrices, budget=32, step_init=0, base=0):
    return fmc.Config([matrices] * fmc.SLICES, budget, step_init, base)


def tile_beats(pixels):
    return gen_cases.tile_of(pixels)


# MIXING

def test_table_equals_direct_random():
    rng = random.Random(1)
    for _ in range(50):
        matrices = random_matrices(rng)
        tables = fmc.build_tables(matrices)
        for _ in range(40):
            pixel = [rng.randint(-128, 127) for _ in range(8)]
            assert fmc.mix_table(tables, pixel) == fmc.mix_direct(matrices, pixel)


def test_table_equals_direct_extremes():
    extremes = (-128, -1, 0, 1, 127)
    weights = list(itertools.product(extremes, repeat=4))
    pixels = list(itertools.product(extremes, repeat=4))
    for first in range(0, len(weights), 8):
        rows = [weights[(first + k) % len(weights)] for k in range(8)]
        matrices = matrices_from_rows(rows)
        tables = fmc.build_tables(matrices)
        for half in pixels:
            pixel = list(half) * 2
            assert fmc.mix_table(tables, pixel) == fmc.mix_direct(matrices, pixel)


def test_full_scale_coefficients():
    matrices = matrices_from_rows([[-128] * 4] * 8)
    tables = fmc.build_tables(matrices)
    assert fmc.mix_table(tables, [-128] * 8) == [65536] * 8
    assert fmc.mix_table(tables, [127] * 8) == [-65024] * 8
    assert fmc.mix_direct(matrices, [127] * 8) == [-65024] * 8


def test_layer_mixing_methods_agree():
    config, beats = gen_cases.CASES["rand_b24"]()
    table = fmc.Layer(config, mixing="table").feed_beats(beats)
    direct = fmc.Layer(config, mixing="direct").feed_beats(beats)
    assert [tile.words for tile in table] == [tile.words for tile in direct]


# QUANTIZER

@pytest.mark.parametrize("magnitude, step, level", [
    (8, 0, 1),
    (5, 0, 0),
    (6, 0, 1),
    (13, 0, 1),
    (14, 0, 2),
    (1013, 0, 126),
    (1014, 0, 127),
    (65536, 0, 127),
    (14, 5, 0),
    (15, 5, 1),
    (1291, 31, 0),
    (1292, 31, 1),
    (65536, 31, 38),
    (0, 17, 0),
])
def test_quantize_level(magnitude, step, level):
    assert fmc.quantize_level(magnitude, step) == level


def test_quantize_sign():
    assert fmc.quantize(-5, 0) == 0x00
    assert fmc.quantize(-6, 0) == 0x81
    assert fmc.quantize(6, 0) == 0x01
    assert fmc.quantize(-65024, 0) == 0xFF
    assert fmc.quantize(65536, 0) == 0x7F
    assert fmc.quantize(0, 31) == 0x00


# RATE ESTIMATE

def test_row_planes_and_cost():
    assert fmc.row_planes(17, 0) == 7
    assert fmc.row_planes(6, 8) == 1
    assert fmc.row_planes(5, 8) == 0
    assert fmc.row_planes(0, 31) == 0
    assert fmc.row_cost(6, 8, 0) == 3
    assert fmc.row_cost(6, 8, 1) == 2


def test_next_step():
    assert fmc.next_step(10, 5, 32, 0) == 11
    assert fmc.next_step(10, 3, 32, 0) == 9
    assert fmc.next_step(10, 4, 32, 0) == 10
    assert fmc.next_step(31, 64, 1, 7) == 31
    assert fmc.next_step(0, 9, 32, 7) == 0


def test_step_carried_between_tiles_and_reset_by_commit():
    rng = random.Random(2)
    config = config_with(random_matrices(rng), budget=9, step_init=3)
    beats = []
    for _ in range(2):
        beats += tile_beats([gen_cases.random_pixel(rng, -128, 127) for _ in range(64)])
    layer = fmc.Layer(config)
    first, second = layer.feed_beats(beats)
    for s in range(fmc.SLICES):
        part = first.slices[s]
        assert part.steps[0] == 3
        cost_sum = 0
        step = 3
        for r in range(8):
            assert part.steps[r] == step
            largest = max(fmc.bitlen(abs(y)) for pixel in part.coefficients[r] for y in pixel)
            cost_sum += fmc.row_cost(largest, step, r)
            step = fmc.next_step(step, cost_sum, 9, r)
        assert second.slices[s].steps[0] == step
    again = fmc.Layer(config).feed_beats(beats[:64])
    assert again[0].slices[0].steps[0] == 3


# HEADER AND CUT

def test_header_fields():
    assert fmc.make_header([31] * 8, 5, 32) == 0x0020_05FF_FFFF_FFFF
    header = fmc.make_header([0, 1, 2, 3, 4, 5, 30, 31], 6, 25)
    assert header & 0x3FF == 1 << 5
    assert fmc.split_header(header) == {
        "steps": [0, 1, 2, 3, 4, 5, 30, 31], "top_plane": 6, "length": 25, "spare": 0}


def test_header_of_encoded_tile():
    config, beats = gen_cases.CASES["rand_b32"]()
    for tile in fmc.Layer(config).feed_beats(beats):
        for part in tile.slices:
            fields = fmc.split_header(part.words[0])
            assert fields["steps"] == part.steps
            assert fields["top_plane"] == part.top_plane
            assert fields["length"] == len(part.words)
            assert fields["spare"] == 0


@pytest.mark.parametrize("top_plane, budget, length", [
    (0, 32, 17), (1, 32, 25), (2, 32, 32), (6, 32, 32), (6, 9, 9), (0, 1, 1), (0, 16, 16),
])
def test_cut_length(top_plane, budget, length):
    assert fmc.cut_length(top_plane, budget) == length


def test_stream_order_uncut():
    matrices = matrices_from_rows([[1, 0, 0, 0], [0, 1, 0, 0], [0, 0, 1, 0], [0, 0, 0, 1]] * 2)
    pixels = [gen_cases.pack_pixel([-20 if c == 0 else 0 for c in range(32)])] + [0] * 63
    tile = fmc.Layer(config_with(matrices)).feed_beats(tile_beats(pixels))[0]
    part = tile.slices[0]

    # -20 at step 0 is level 2 (code 0x82), so the sign plane and plane 1 carry bit 0 of row 0
    assert part.top_plane == 1
    assert len(part.words) == 25
    assert part.words[1] == 1 and part.words[2:9] == [0] * 7
    assert part.words[9] == 1 and part.words[10:17] == [0] * 7
    assert part.words[17:25] == [0] * 8
    assert [len(other.words) for other in tile.slices[1:]] == [17, 17, 17]


# TILES, BEATS AND BURSTS

def odd_tile_config():
    rng = random.Random(3)
    return config_with(random_matrices(rng), budget=32, step_init=31, base=0x40), rng


def test_odd_word_count():
    config, rng = odd_tile_config()
    pixels = []
    for _ in range(64):
        channels = [rng.randint(-128, 127) for _ in range(32)]
        channels[24:] = [0] * 8
        pixels.append(gen_cases.pack_pixel(channels))
    layer = fmc.Layer(config)
    first, second = layer.feed_beats(tile_beats(pixels) * 2)

    assert [len(part.words) for part in first.slices] == [32, 32, 32, 17]
    assert first.word_count == 113
    beats = first.beats()
    assert len(beats) == 57
    assert all(strb == 0xFFFF for _, strb in beats[:-1])
    assert beats[-1] == (first.words[112], 0x00FF)
    assert first.index_entry == 0x7100_0000
    assert second.offset == 57
    assert second.address == 0x40 + 16 * 57
    assert second.index_entry == 0x7100_0039


def test_burst_split_at_4k():
    assert fmc.split_bursts(0xFC0, 10) == [(0xFC0, 4), (0x1000, 6)]
    assert fmc.split_bursts(0x0, 40) == [(0x0, 16), (0x100, 16), (0x200, 8)]
    assert fmc.split_bursts(0x1F00, 32) == [(0x1F00, 16), (0x2000, 16)]
    assert fmc.split_bursts(0xFF_FFFF_FFE0, 5) == [(0xFF_FFFF_FFE0, 2), (0x0, 3)]


def test_no_burst_spans_tiles():
    config, beats = gen_cases.CASES["page_split"]()
    tiles = fmc.Layer(config).feed_beats(beats)
    for tile in tiles:
        bursts = tile.bursts()
        assert bursts[0][0] == tile.address
        assert sum(length for _, length in bursts) == len(tile.beats())
        for address, length in bursts:
            assert 1 <= length <= 16
            assert address // 4096 == (address + 16 * length - 1) // 4096
    w = fmc.w_list(tiles)
    assert sum(last for last, _, _ in w) == len(fmc.aw_list(tiles))


# FRAMING

def test_early_last_pads_with_zeros():
    rng = random.Random(4)
    config = config_with(random_matrices(rng), budget=17)
    pixels = [gen_cases.random_pixel(rng, -128, 127) for _ in range(11)]
    short = [(data, 1 if p == 10 else 0) for p, data in enumerate(pixels)]
    layer = fmc.Layer(config)
    tiles = layer.feed_beats(short)
    reference = fmc.Layer(config).feed_beats(tile_beats(pixels + [0] * 53))
    assert layer.framing_errors == 1
    assert tiles[0].words == reference[0].words


def test_late_last_drops_beats():
    rng = random.Random(5)
    config = config_with(random_matrices(rng), budget=17)
    first = [gen_cases.random_pixel(rng, -128, 127) for _ in range(64)]
    extra = [gen_cases.random_pixel(rng, -128, 127) for _ in range(3)]
    second = [gen_cases.random_pixel(rng, -128, 127) for _ in range(64)]
    beats = [(data, 0) for data in first] + [(data, 1 if k == 2 else 0) for k, data in enumerate(extra)]
    beats += tile_beats(second)
    layer = fmc.Layer(config)
    tiles = layer.feed_beats(beats)
    reference = fmc.Layer(config).feed_beats(tile_beats(first) + tile_beats(second))
    assert layer.framing_errors == 1
    assert [tile.words for tile in tiles] == [tile.words for tile in reference]


# VECTOR FILES

def test_register_round_trip():
    rng = random.Random(6)
    config = fmc.Config(gen_cases.random_weights(rng), 7, 19, 0xAB_CDEF_0120)
    writes = config.register_writes()
    assert len(writes) == 36
    assert sorted(address for address, _ in writes) == list(range(0x20)) + [0x20, 0x21, 0x22, 0x23]
    assert dict(writes)[0x020] == 6
    assert fmc.Config.from_register_writes(writes) == config


def test_committed_cases_match_model():
    for name in gen_cases.CASES:
        directory = gen_cases.CASES_DIR / name
        assert gen_cases.check_case(directory) == [], name
        files, _, _ = gen_cases.build_case(name)
        for key in gen_cases.FILES:
            assert gen_cases.read_hex(directory / f"{key}.hex") == files[key], (name, key)


def test_wrong_expected_value_is_detected(tmp_path):
    files, _, _ = gen_cases.build_case("odd_words")
    gen_cases.write_case(tmp_path, files)
    assert gen_cases.check_case(tmp_path) == []

    line = files["w"][5]
    digit = "0" if line[-1] != "0" else "1"
    files["w"][5] = line[:-1] + digit
    gen_cases.write_case(tmp_path, files)
    mismatches = gen_cases.check_case(tmp_path)
    assert mismatches == [f"w.hex line 6: {files['w'][5]}, model gives {line}"]

    files["w"][5] = line
    del files["aw"][-1]
    gen_cases.write_case(tmp_path, files)
    assert any(message.startswith("aw.hex: ") for message in gen_cases.check_case(tmp_path))
