import argparse
import pathlib
import random
import sys

import fmc_model as fmc

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FILES = ("config", "beats", "aw", "w", "index", "meta")


# DATA HELPERS

def pack_pixel(channels):
    data = 0
    for c, value in enumerate(channels):
        data |= (value & 0xFF) << (8 * c)
    return data


def random_pixel(rng, low, high):
    return pack_pixel([rng.randint(low, high) for _ in range(32)])


def random_weights(rng, low=-128, high=127):
    return [[[[rng.randint(low, high) for _ in range(4)] for _ in range(4)]
             for _ in range(fmc.GROUPS)] for _ in range(fmc.SLICES)]


def constant_weights(value):
    return [[[[value] * 4 for _ in range(4)] for _ in range(fmc.GROUPS)] for _ in range(fmc.SLICES)]


def tile_of(pixels):
    return [(data, 1 if p == fmc.TILE_PIXELS - 1 else 0) for p, data in enumerate(pixels)]


def random_tiles(rng, count, low=-128, high=127):
    beats = []
    for _ in range(count):
        beats += tile_of([random_pixel(rng, low, high) for _ in range(fmc.TILE_PIXELS)])
    return beats


def random_base(rng):
    return rng.getrandbits(36) << 4


# CASES

CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def varied_tiles(rng, ranges):
    beats = []
    for low, high in ranges:
        beats += random_tiles(rng, 1, low, high)
    return beats


def random_case(seed, budget):
    rng = random.Random(seed)
    config = fmc.Config(random_weights(rng), budget, rng.randint(0, 31), random_base(rng))
    return config, varied_tiles(rng, [(-128, 127), (-6, 5), (-40, 40), (-1, 1), (-128, 127)])


@case
def rand_b01():
    """Random weights at budget 1, with tiles from full scale down to near zero. Every slice stream
    is the header alone."""
    return random_case(101, 1)


@case
def rand_b09():
    """Random weights at budget 9, with tiles from full scale down to near zero."""
    return random_case(109, 9)


@case
def rand_b17():
    """Random weights at budget 17, with tiles from full scale down to near zero."""
    return random_case(117, 17)


@case
def rand_b24():
    """Random weights at budget 24, with tiles from full scale down to near zero."""
    return random_case(124, 24)


@case
def rand_b32():
    """Random weights at budget 32, with tiles from full scale down to near zero. The near-zero
    tile gives uncut 17-word streams."""
    return random_case(132, 32)


def negative_case(seed, budget):
    rng = random.Random(seed)
    config = fmc.Config(random_weights(rng, -1, 15), budget, 8, random_base(rng))
    return config, varied_tiles(rng, [(-1, 0), (-128, 6), (-3, 0), (-20, 1), (-128, 6)])


@case
def neg_b09():
    """Mostly negative coefficients at budget 9."""
    return negative_case(209, 9)


@case
def neg_b32():
    """Mostly negative coefficients at budget 32, with the top plane taken below the sign plane and
    uncut 25-word streams."""
    return negative_case(232, 32)


@case
def zero_tiles():
    """All-zero tiles, so every slice emits 17 words with a top plane of 0."""
    rng = random.Random(300)
    config = fmc.Config(random_weights(rng), 32, 12, 0x10_0000_0000)
    return config, tile_of([0] * 64) * 3


@case
def full_scale():
    """Weights of -128 with pixels of -128 and +127, giving y = 65536 and -65024."""
    low = pack_pixel([-128] * 32)
    high = pack_pixel([127] * 32)
    beats = tile_of([low] * 64)
    beats += tile_of([high] * 64)
    beats += tile_of([low if (p // 8 + p) % 2 else high for p in range(64)])
    beats += tile_of([pack_pixel([-128 if c % 2 else 127 for c in range(32)])] * 64)
    return fmc.Config(constant_weights(-128), 32, 0, 0x00_0000_2000), beats


@case
def step_climb():
    """STEP_INIT 0 with large data, so the step index climbs to 31 and clamps there."""
    rng = random.Random(400)
    config = fmc.Config(random_weights(rng, 64, 127), 9, 0, random_base(rng))
    return config, random_tiles(rng, 6, 64, 127)


@case
def step_fall():
    """STEP_INIT 31 with small data, so the step index falls to 0 and clamps there."""
    rng = random.Random(500)
    config = fmc.Config(random_weights(rng, -1, 1), 32, 31, random_base(rng))
    return config, random_tiles(rng, 5, -1, 1)


@case
def odd_words():
    """Slice 3 is empty, so tiles of 32+32+32+17 words end on a half-filled beat."""
    rng = random.Random(600)
    config = fmc.Config(random_weights(rng), 32, 31, 0x00_1234_5670)
    beats = []
    for kind in ("odd", "even", "odd", "odd"):
        pixels = []
        for _ in range(64):
            channels = [rng.randint(-128, 127) for _ in range(32)]
            if kind == "odd":
                channels[24:] = [0] * 8
            pixels.append(pack_pixel(channels))
        beats += tile_of(pixels)
    return config, beats


@case
def page_split():
    """Base 12 beats below a 4 KiB boundary, so bursts inside tiles 0 and 5 split at the
    boundaries."""
    rng = random.Random(700)
    config = fmc.Config(random_weights(rng), 24, 20, 0x00_8000_0F40)
    return config, random_tiles(rng, 6)


@case
def address_wrap():
    """Base 32 beats below the top of the 40-bit space, so the address wraps to zero."""
    rng = random.Random(750)
    config = fmc.Config(random_weights(rng), 32, 20, 0xFF_FFFF_FE00)
    return config, random_tiles(rng, 3)


@case
def last_early():
    """act_last on beat 10 of tile 1 and beat 0 of tile 3, so both are padded with zeros."""
    rng = random.Random(800)
    config = fmc.Config(random_weights(rng), 17, 16, random_base(rng))
    beats = random_tiles(rng, 1)
    beats += [(random_pixel(rng, -128, 127), 1 if p == 10 else 0) for p in range(11)]
    beats += random_tiles(rng, 1)
    beats += [(random_pixel(rng, -128, 127), 1)]
    beats += random_tiles(rng, 1)
    return config, beats


@case
def last_late():
    """act_last missing on beat 63 of tiles 1, 3 and 5, so 5, 70 and 1 beats up to the next
    act_last are dropped."""
    rng = random.Random(900)
    config = fmc.Config(random_weights(rng), 24, 16, random_base(rng))
    beats = random_tiles(rng, 1)
    beats += [(random_pixel(rng, -128, 127), 0) for _ in range(64)]
    beats += [(random_pixel(rng, -128, 127), 1 if k == 4 else 0) for k in range(5)]
    beats += random_tiles(rng, 1)
    beats += [(random_pixel(rng, -128, 127), 0) for _ in range(64)]
    beats += [(random_pixel(rng, -128, 127), 1 if k == 69 else 0) for k in range(70)]
    beats += random_tiles(rng, 1)
    beats += [(random_pixel(rng, -128, 127), 0) for _ in range(64)]
    beats += [(random_pixel(rng, -128, 127), 1)]
    beats += random_tiles(rng, 1)
    return config, beats


@case
def sustained_b32():
    """Budget 32 with large data in every slice, so every tile is 128 words (the throughput
    workload)."""
    rng = random.Random(1000)
    config = fmc.Config(random_weights(rng, 32, 127), 32, 0, 0x02_0000_0000)
    return config, random_tiles(rng, 64, 16, 127)


# COVERAGE CHECKS

def clamp_events(part, budget):
    """Rows whose update hit a clamp, as (row, 'high' or 'low')."""
    events = []
    cost_sum = 0
    for r in range(fmc.ROWS):
        step = part.steps[r]
        largest = max(fmc.bitlen(abs(y)) for pixel in part.coefficients[r] for y in pixel)
        cost_sum += fmc.row_cost(largest, step, r)
        if step == fmc.STEP_MAX and 8 * cost_sum > budget * (r + 1):
            events.append((r, "high"))
        if step == 0 and 8 * cost_sum < budget * (r + 1):
            events.append((r, "low"))
    return events


def check_coverage(name, layer, tiles):
    budget = layer.config.budget
    parts = [part for tile in tiles for part in tile.slices]
    lengths = [len(part.words) for part in parts]
    if name == "rand_b01":
        assert set(lengths) == {1}
    if name.startswith("neg_"):
        values = [y for part in parts for row in part.coefficients for pixel in row for y in pixel if y]
        assert sum(y < 0 for y in values) > 0.8 * len(values)
        assert sum(any(part.planes[r][7] for r in range(8)) for part in parts) >= len(parts) // 2
    if name == "rand_b32":
        assert any(len(part.words) < budget for part in parts)
    if name == "neg_b32":
        assert any(0 < part.top_plane and len(part.words) < budget for part in parts)
    if name == "zero_tiles":
        assert set(lengths) == {17} and all(part.top_plane == 0 for part in parts)
    if name == "full_scale":
        values = {y for part in parts for row in part.coefficients for pixel in row for y in pixel}
        assert {65536, -65024} <= values
    if name == "step_climb":
        assert any(event[1] == "high" for part in parts for event in clamp_events(part, budget))
    if name == "step_fall":
        assert any(event[1] == "low" for part in parts for event in clamp_events(part, budget))
    if name == "odd_words":
        counts = [tile.word_count for tile in tiles]
        assert counts[0] % 2 and counts[1] % 2 == 0 and counts[-1] % 2
        assert any(strb == 0x00FF for _, strb, _ in fmc.w_list(tiles))
    if name == "page_split":
        splits = [burst for tile in tiles for burst in tile.bursts()[:-1] if burst[1] < 16]
        assert len(splits) >= 2
    if name == "address_wrap":
        assert any(address == 0 for tile in tiles for address, _ in tile.bursts())
    if name in ("last_early", "last_late"):
        assert layer.framing_errors == {"last_early": 2, "last_late": 3}[name]
        assert not layer.pending and not layer.dropping
    if name == "sustained_b32":
        assert len(tiles) >= 64 and set(lengths) == {32}


# FILES

def run_model(config, beats):
    layer = fmc.Layer(config)
    tiles = layer.feed_beats(beats)
    return layer, tiles


def render(config, beats, layer, tiles):
    writes = config.register_writes()
    aw = fmc.aw_list(tiles)
    w = fmc.w_list(tiles)
    index = fmc.index_list(tiles)
    meta = [len(writes), len(beats), len(aw), len(w), len(tiles), layer.framing_errors, 0, 0]
    return {
        "config": [f"{address:03x}{data:08x}" for address, data in writes],
        "beats": [f"{last:01x}{data:064x}" for data, last in beats],
        "aw": [f"{length:02x}{address:010x}" for length, address in aw],
        "w": [f"{last:01x}{strb:04x}{data:032x}" for last, strb, data in w],
        "index": [f"{entry:08x}" for entry in index],
        "meta": [f"{value:08x}" for value in meta],
    }


def build_case(name):
    config, beats = CASES[name]()
    layer, tiles = run_model(config, beats)
    check_coverage(name, layer, tiles)
    return render(config, beats, layer, tiles), layer, tiles


def write_case(directory, files):
    directory.mkdir(parents=True, exist_ok=True)
    for key in FILES:
        (directory / f"{key}.hex").write_text("".join(line + "\n" for line in files[key]))


def read_hex(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def check_case(directory):
    """Run the model on a case's own config.hex and beats.hex and list every disagreement."""
    directory = pathlib.Path(directory)
    found = {key: read_hex(directory / f"{key}.hex") for key in FILES}

    writes = [(int(line[:3], 16), int(line[3:], 16)) for line in found["config"]]
    beats = [(int(line[1:], 16), int(line[0], 16) & 1) for line in found["beats"]]
    config = fmc.Config.from_register_writes(writes)
    layer, tiles = run_model(config, beats)
    expected = render(config, beats, layer, tiles)

    mismatches = []
    for key in FILES:
        want, got = expected[key], found[key]
        if len(want) != len(got):
            mismatches.append(f"{key}.hex: {len(got)} lines, model gives {len(want)}")
        for line, (a, b) in enumerate(zip(want, got), 1):
            if a.lower() != b.lower():
                mismatches.append(f"{key}.hex line {line}: {b}, model gives {a}")
    return mismatches


README = """Codec test vectors
==================

Each folder holds one case for the testbench. The files were made by
``python3 model/gen_cases.py`` from the reference model, and they must be made again with
that command whenever the model or a case changes. ``python3 model/gen_cases.py --check``
runs the model on every folder's own ``config.hex`` and ``beats.hex`` and compares the rest.

Every file is read with ``$readmemh``, one hex value per line.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``config.hex``
     - ``{{addr[11:0], data[31:0]}}``, written in order before the ``COMMIT`` write, which the
       testbench adds
   * - ``beats.hex``
     - ``{{3'b000, last, data[255:0]}}``
   * - ``aw.hex``
     - ``{{len[7:0], addr[39:0]}}``
   * - ``w.hex``
     - ``{{3'b000, wlast, strb[15:0], data[127:0]}}``
   * - ``index.hex``
     - Entry of tile ``n``, ``{{W_n[7:0], O_n[23:0]}}``
   * - ``meta.hex``
     - Counts of config writes, beats, AW, W beats, tiles and expected framing errors, then two
       zero lines

The framing error count is the number of misplaced ``act_last`` events. The block shows them
only as the sticky ``STATUS.framing_error`` bit, so a nonzero count means that the bit must be
set at the end of the case.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Budget
     - Tiles
     - Covers
{rows}
"""


def write_readme(summary):
    rows = []
    for name, budget, tiles, text in summary:
        rows.append(f"   * - ``{name}``\n     - {budget}\n     - {tiles}\n     - {text}")
    (CASES_DIR / "README.rst").write_text(README.format(rows="\n".join(rows)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the committed cases with the model")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    arguments = parser.parse_args()

    if arguments.check:
        failed = 0
        for name in CASES:
            mismatches = check_case(arguments.out / name)
            for line in mismatches[:10]:
                print(f"{name}: {line}")
            failed += bool(mismatches)
        print(f"{len(CASES) - failed} passed, {failed} failed")
        return 1 if failed else 0

    summary = []
    for name, function in CASES.items():
        files, layer, tiles = build_case(name)
        write_case(arguments.out / name, files)
        text = " ".join(function.__doc__.split())
        summary.append((name, layer.config.budget, len(tiles), text))
    if arguments.out == CASES_DIR:
        write_readme(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
