from dataclasses import dataclass

SLICES = 4
GROUPS = 2
CHANNELS = 8
TILE_PIXELS = 64
ROWS = 8
COLUMNS = 8
STEP_MAX = 31
LEVEL_MAX = 127
MANTISSA = (1024, 861, 724, 609)
BURST_BEATS = 16
PAGE_BYTES = 4096
ADDRESS_MASK = (1 << 40) - 1
OFFSET_MASK = (1 << 24) - 1

# REGISTER MAP
REG_WEIGHT = 0x000
REG_BUDGET = 0x020
REG_STEP_INIT = 0x021
REG_BASE_LO = 0x022
REG_BASE_HI = 0x023
REG_COMMIT = 0x024
REG_STATUS = 0x025
REG_INDEX = 0x100


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def bitlen(value):
    return value.bit_length()


# MIXING

def mix_direct(matrices, pixel):
    """matrices[g][i][j] are one slice's weights, pixel holds its 8 signed channels."""
    out = []
    for g in range(GROUPS):
        for i in range(4):
            out.append(sum(matrices[g][i][j] * pixel[4 * g + j] for j in range(4)))
    return out


def build_tables(matrices):
    """Subset sums of each output's four weights, indexed by a 4-bit channel mask."""
    tables = []
    for g in range(GROUPS):
        for i in range(4):
            row = matrices[g][i]
            tables.append([sum(row[j] for j in range(4) if mask >> j & 1) for mask in range(16)])
    return tables


def mix_table(tables, pixel):
    out = []
    for o in range(GROUPS * 4):
        g = o // 4
        channels = [pixel[4 * g + j] & 0xFF for j in range(4)]
        total = 0
        for b in range(8):
            mask = sum((channels[j] >> b & 1) << j for j in range(4))
            term = tables[o][mask] << b
            # Bit 7 carries weight -128 in two's complement, so its term is subtracted.
            total += -term if b == 7 else term
        out.append(total)
    return out


# RATE ESTIMATE AND QUANTIZER

def row_planes(largest_bitlen, step):
    return min(7, max(0, largest_bitlen - 3 - (step >> 2)))


def row_cost(largest_bitlen, step, row):
    return 1 + row_planes(largest_bitlen, step) + (1 if row == 0 else 0)


def next_step(step, cost_sum, budget, row):
    share = budget * (row + 1)
    if 8 * cost_sum > share:
        step += 1
    elif 8 * cost_sum < share:
        step -= 1
    return min(STEP_MAX, max(0, step))


def quantize_level(magnitude, step):
    shift = 13 + (step >> 2)
    return min(LEVEL_MAX, (magnitude * MANTISSA[step & 3] + (1 << (shift - 2))) >> shift)


def quantize(y, step):
    level = quantize_level(abs(y), step)
    sign = 1 if y < 0 and level != 0 else 0
    return sign << 7 | level


# PACKING

def make_header(steps, top_plane, length):
    header = 0
    for r, step in enumerate(steps):
        header |= (step & 0x1F) << (5 * r)
    return header | (top_plane & 0x7) << 40 | (length & 0x7F) << 48


HEADER_FIELDS = (1 << 43) - 1 | 0x7F << 48


def split_header(header):
    return {
        "steps": [header >> (5 * r) & 0x1F for r in range(ROWS)],
        "top_plane": header >> 40 & 0x7,
        "length": header >> 48 & 0x7F,
        "spare": header & ~HEADER_FIELDS & (1 << 64) - 1,
    }


def cut_length(top_plane, budget):
    return min(17 + 8 * top_plane, budget)


@dataclass
class SliceTile:
    steps: list
    coefficients: list  # [row][column][output]
    codes: list         # [row][column][output]
    planes: list        # [row][plane]
    top_plane: int
    words: list


class SliceCodec:
    """One slice: its weights, budget and the step index carried from tile to tile."""

    def __init__(self, matrices, budget, step_init, mixing="table"):
        self.matrices = matrices
        self.budget = budget
        self.step = step_init
        self.tables = build_tables(matrices)
        self.mixing = mixing

    def mix(self, pixel):
        if self.mixing == "direct":
            return mix_direct(self.matrices, pixel)
        return mix_table(self.tables, pixel)

    def encode(self, pixels):
        steps, coefficients, codes = [], [], []
        cost_sum = 0
        for r in range(ROWS):
            step = self.step
            row = [self.mix(pixels[COLUMNS * r + c]) for c in range(COLUMNS)]
            largest = max(bitlen(abs(y)) for pixel in row for y in pixel)
            cost_sum += row_cost(largest, step, r)
            steps.append(step)
            coefficients.append(row)
            codes.append([[quantize(y, step) for y in pixel] for pixel in row])
            self.step = next_step(step, cost_sum, self.budget, r)

        planes = []
        for r in range(ROWS):
            words = []
            for b in range(8):
                word = 0
                for c in range(COLUMNS):
                    for o in range(CHANNELS):
                        word |= (codes[r][c][o] >> b & 1) << (8 * c + o)
                words.append(word)
            planes.append(words)

        top_plane = 0
        for b in range(6, -1, -1):
            if any(planes[r][b] for r in range(ROWS)):
                top_plane = b
                break

        length = cut_length(top_plane, self.budget)
        stream = [make_header(steps, top_plane, length)]
        stream += [planes[r][7] for r in range(ROWS)]
        for b in range(top_plane, -1, -1):
            stream += [planes[r][b] for r in range(ROWS)]
        return SliceTile(steps, coefficients, codes, planes, top_plane, stream[:length])


# CONFIGURATION

@dataclass
class Config:
    weights: list      # [slice][group][output][channel], signed
    budget: int = 32   # words per slice tile, 1 to 32
    step_init: int = 0
    base: int = 0      # byte address, bits 3:0 zero

    def register_writes(self):
        writes = []
        for s in range(SLICES):
            for g in range(GROUPS):
                for i in range(4):
                    data = 0
                    for j in range(4):
                        data |= (self.weights[s][g][i][j] & 0xFF) << (8 * j)
                    writes.append((REG_WEIGHT + 8 * s + 4 * g + i, data))
        writes.append((REG_BUDGET, (self.budget - 1) & 0x1F))
        writes.append((REG_STEP_INIT, self.step_init & 0x1F))
        writes.append((REG_BASE_LO, self.base & 0xFFFFFFF0))
        writes.append((REG_BASE_HI, self.base >> 32 & 0xFF))
        return writes

    @classmethod
    def from_register_writes(cls, writes):
        registers = {}
        for address, data in writes:
            registers[address] = data
        weights = [[[[0] * 4 for _ in range(4)] for _ in range(GROUPS)] for _ in range(SLICES)]
        for s in range(SLICES):
            for g in range(GROUPS):
                for i in range(4):
                    data = registers.get(REG_WEIGHT + 8 * s + 4 * g + i, 0)
                    for j in range(4):
                        weights[s][g][i][j] = signed8(data >> (8 * j))
        budget = (registers.get(REG_BUDGET, 0) & 0x1F) + 1
        step_init = registers.get(REG_STEP_INIT, 0) & 0x1F
        base = (registers.get(REG_BASE_HI, 0) & 0xFF) << 32 | registers.get(REG_BASE_LO, 0) & 0xFFFFFFF0
        return cls(weights, budget, step_init, base)


# TILES IN MEMORY

def tile_beats(words):
    """Pairs of words as (data128, strb16), the lower word first."""
    beats = []
    for w in range(0, len(words), 2):
        if w + 1 < len(words):
            beats.append((words[w + 1] << 64 | words[w], 0xFFFF))
        else:
            beats.append((words[w], 0x00FF))
    return beats


def split_bursts(address, beats):
    """Burst lengths in beats from a 16-byte aligned start address."""
    bursts = []
    while beats:
        to_page = (PAGE_BYTES - address % PAGE_BYTES) // 16
        length = min(BURST_BEATS, beats, to_page)
        bursts.append((address, length))
        address = (address + 16 * length) & ADDRESS_MASK
        beats -= length
    return bursts


@dataclass
class Tile:
    number: int
    slices: list       # SliceTile per slice
    offset: int        # O_n in 16-byte units
    address: int

    @property
    def words(self):
        return [word for part in self.slices for word in part.words]

    @property
    def word_count(self):
        return sum(len(part.words) for part in self.slices)

    @property
    def index_entry(self):
        return (self.word_count & 0xFF) << 24 | self.offset & OFFSET_MASK

    def beats(self):
        return tile_beats(self.words)

    def bursts(self):
        return split_bursts(self.address, len(self.beats()))


# LAYER

class Layer:
    """State of the block from one accepted commit onward."""

    def __init__(self, config, mixing="table"):
        self.config = config
        self.codecs = [SliceCodec(config.weights[s], config.budget, config.step_init, mixing)
                       for s in range(SLICES)]
        self.tiles = []
        self.offset = 0
        self.framing_errors = 0
        self.pending = []
        self.dropping = False

    def feed_beats(self, beats):
        """Beats are (data256, last). Returns the tiles completed by these beats."""
        done = []
        for data, last in beats:
            if self.dropping:
                if last:
                    self.dropping = False
                continue

            self.pending.append(data)
            if len(self.pending) == TILE_PIXELS:
                if not last:
                    self.framing_errors += 1
                    self.dropping = True
                done.append(self._close_tile())
            elif last:
                self.framing_errors += 1
                self.pending += [0] * (TILE_PIXELS - len(self.pending))
                done.append(self._close_tile())
        return done

    def _close_tile(self):
        pixels = self.pending
        self.pending = []
        parts = []
        for s, codec in enumerate(self.codecs):
            lane = [[signed8(data >> (64 * s + 8 * c)) for c in range(CHANNELS)] for data in pixels]
            parts.append(codec.encode(lane))
        address = (self.config.base + 16 * self.offset) & ADDRESS_MASK
        tile = Tile(len(self.tiles), parts, self.offset, address)
        self.offset = (self.offset + (tile.word_count + 1) // 2) & OFFSET_MASK
        self.tiles.append(tile)
        return tile


# AXI STREAM

def aw_list(tiles):
    """Write addresses as (len, addr), len being beats minus one."""
    return [(length - 1, address) for tile in tiles for address, length in tile.bursts()]


def w_list(tiles):
    """W beats as (last, strb, data)."""
    out = []
    for tile in tiles:
        beats = tile.beats()
        position = 0
        for _, length in tile.bursts():
            for k in range(length):
                data, strb = beats[position + k]
                out.append((1 if k == length - 1 else 0, strb, data))
            position += length
    return out


def index_list(tiles):
    return [tile.index_entry for tile in tiles]
