#!/usr/bin/env python3
"""Writes the vector files of the dla_lane testbench (tests/cases/vectors/lane_*.hex)."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import dla_model as model  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "vectors"

WORD_MASK = (1 << 128) - 1
INT_MIN = -(1 << 127)
INT_MAX = (1 << 127) - 1
ENTRIES = 256

# Both numbers are repeated in dla_lane_tb.sv.
VECTOR_MAGIC = 0x4C414E4556454354
VECTOR_WORDS = 65536

TILE_A, TILE_B, TILE_R, TILE_T = range(4)
TILE_NAMES = "ABRT"
ADD, SUB, CMP, ALIGN, MUL, RESCALE, MULR, DIV, MOD = range(9)
OP_NAMES = ["ADD", "SUB", "CMP", "ALIGN", "MUL", "RESCALE", "MULR", "DIV", "MOD",
            "OP9", "OP10", "OP11", "OP12", "OP13", "OP14", "OP15"]
ONE_SOURCE_OPS = {ALIGN, RESCALE}
TABLE_OPS = {ALIGN, RESCALE, MULR}

# Record kinds. A record is a 128-bit header word, with its kind in bits
# 127:120, followed by the data words that the kind needs.
#   WRITE, CHECK  tile 1:0, first entry 15:8, count 31:16, either-or pairs 32 (CHECK)
#   COMMAND       op with RSVD 4:0, SRC_X 6:5, SRC_Y 8:7, DST 10:9, K 16:11, entries 25:17,
#                 last_en 26, expected ovf 27, dbz 28 and illegal 29, mode 31:30
#   HAMMER        command fields as COMMAND, held on the port until st_done
#   RESET         command fields as COMMAND, cycles 47:32, cmd_valid in the reset 48
#   CLASH         tile 1:0, write entry 15:8, read entry 23:16
#   DUAL          write tile 1:0, read tile 3:2, write entry 15:8, read entry 23:16, count 47:32
#   IDLE          cycles 31:0
#   FIGURES       which figures to print, bits 2:0
REC_END, REC_WRITE, REC_CHECK, REC_COMMAND, REC_WAIT, REC_IDLE = range(6)
REC_HAMMER, REC_CLASH, REC_DUAL, REC_RESET, REC_FIGURES = range(6, 11)

# command modes
BLOCKING, BACKGROUND, IGNORED = range(3)

# FIGURES record bits
FIGURE_LATENCY, FIGURE_ADD_256, FIGURE_PER_ENTRY = 1, 2, 4

SPECIAL_VALUES = [
    0, 1, -1, 2, -2, INT_MAX, INT_MIN, INT_MAX - 1, INT_MIN + 1,
    1 << 64, -(1 << 64), (1 << 64) - 1, 1 << 126, -(1 << 126),
    10 ** 19, -(10 ** 19), 10 ** 38, -(10 ** 38),
    INT_MAX // 3, -(INT_MAX // 3), INT_MAX // 5 * 2, -(INT_MAX // 5 * 2), INT_MIN + (INT_MAX // 3),
]


class Either:
    """An entry that a reset may have caught before or after its write."""

    def __init__(self, old, new):
        self.old = old
        self.new = new


def signed(word):
    return model.to_signed(word)


def random_magnitude(rng, bits):
    if bits <= 0:
        return 0
    return rng.getrandbits(bits - 1) | (1 << (bits - 1))


def random_sign(rng, magnitude):
    return -magnitude if rng.random() < 0.5 else magnitude


def random_value(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice(SPECIAL_VALUES)
    if choice < 0.4:
        return signed(rng.getrandbits(128))
    return random_sign(rng, random_magnitude(rng, rng.randint(1, 127)))


def clamp(value):
    return max(INT_MIN, min(INT_MAX, value))


class Program:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.words = 1
        self.tiles = [[None] * ENTRIES for _ in range(4)]
        self.pending = None

    # Records

    def comment(self, text):
        self.lines.append("// " + text)

    def emit(self, word):
        self.lines.append(f"{word & WORD_MASK:032x}")
        self.words += 1

    def header(self, kind, fields=0):
        self.emit(kind << 120 | fields)

    @staticmethod
    def command_fields(op, sx, sy, dst, k, entries, last_en, rsvd):
        assert 0 <= op <= 15 and 1 <= entries <= ENTRIES and 0 <= k <= 63
        return ((op | rsvd << 4) | sx << 5 | sy << 7 | dst << 9 | k << 11
                | (entries & 0x1FF) << 17 | last_en << 26)

    def write(self, tile, base, values):
        assert base + len(values) <= ENTRIES
        self.guard(tile)
        self.header(REC_WRITE, tile | base << 8 | len(values) << 16)
        for offset, value in enumerate(values):
            self.emit(value)
            self.tiles[tile][base + offset] = value & WORD_MASK

    def check(self, tile, base, count):
        assert count > 0 and base + count <= ENTRIES
        self.guard(tile)
        expected = self.tiles[tile][base:base + count]
        if any(value is None for value in expected):
            raise ValueError(f"{self.name}: check of unknown entries in tile {TILE_NAMES[tile]}")
        either = any(isinstance(value, Either) for value in expected)
        self.header(REC_CHECK, tile | base << 8 | count << 16 | either << 32)
        for value in expected:
            if isinstance(value, Either):
                self.emit(value.old)
                self.emit(value.new)
            elif either:
                self.emit(value)
                self.emit(value)
            else:
                self.emit(value)

    def guard(self, tile):
        if self.pending and tile in self.pending["tiles"]:
            raise ValueError(f"{self.name}: port access to tile {TILE_NAMES[tile]} of a running command")

    def operand(self, tile, entry):
        value = self.tiles[tile][entry]
        if value is None or isinstance(value, Either):
            raise ValueError(f"{self.name}: operand {TILE_NAMES[tile]}[{entry}] is not known")
        return signed(value)

    def command(self, op, sx, sy, dst, k, entries, last_en=1, rsvd=0, mode=BLOCKING):
        assert self.pending is None
        legal = op <= MOD and rsvd == 0
        ovf = dbz = False
        old = list(self.tiles[dst][:entries])
        if legal:
            for entry in range(entries):
                if entry == entries - 1 and not last_en:
                    break
                x = self.operand(sx, entry)
                y = None if op in ONE_SOURCE_OPS else self.operand(sy, entry)
                result, entry_ovf, entry_dbz = model.apply_op(op, x, y, k)
                ovf |= bool(entry_ovf)
                dbz |= bool(entry_dbz)
                self.tiles[dst][entry] = model.to_unsigned(result)

        self.comment(f"{OP_NAMES[op]}{' rsvd' if rsvd else ''} {TILE_NAMES[sx]},{TILE_NAMES[sy]}"
                     f"->{TILE_NAMES[dst]} k={k} entries={entries} last_en={last_en}")
        fields = self.command_fields(op, sx, sy, dst, k, entries, last_en, rsvd)
        fields |= ovf << 27 | dbz << 28 | (not legal) << 29 | mode << 30
        self.header(REC_COMMAND, fields)
        if mode == BACKGROUND:
            used = {sx, dst} if op in ONE_SOURCE_OPS else {sx, sy, dst}
            if op in TABLE_OPS:
                used.add(TILE_T)
            self.pending = {"tiles": used if legal else set(), "dst": dst, "old": old}
        return ovf, dbz

    def ignored_command(self, op, sx, sy, dst, k, entries, last_en=1, rsvd=0):
        assert self.pending is not None
        self.comment(f"ignored {OP_NAMES[op]} while busy")
        fields = self.command_fields(op, sx, sy, dst, k, entries, last_en, rsvd)
        self.header(REC_COMMAND, fields | IGNORED << 30)

    def hammer(self, op, sx, sy, dst, k, entries, last_en=1, rsvd=0):
        assert self.pending is not None
        self.comment(f"cmd_valid held with {OP_NAMES[op]} until st_done")
        self.header(REC_HAMMER, self.command_fields(op, sx, sy, dst, k, entries, last_en, rsvd))

    def wait(self):
        assert self.pending is not None
        self.header(REC_WAIT)
        self.pending = None

    def idle(self, cycles):
        self.header(REC_IDLE, cycles)

    def reset(self, cycles=1, command=None):
        self.comment(f"core reset for {cycles} cycles")
        fields = cycles << 32
        if command is not None:
            fields |= self.command_fields(*command) | 1 << 48
        self.header(REC_RESET, fields)
        if self.pending:
            dst = self.pending["dst"]
            for entry, old in enumerate(self.pending["old"]):
                new = self.tiles[dst][entry]
                if new != old:
                    self.tiles[dst][entry] = Either(old, new)
            self.pending = None

    def clash(self, tile, write_addr, read_addr, value):
        self.guard(tile)
        self.comment(f"write and read of tile {TILE_NAMES[tile]} in one cycle")
        self.header(REC_CLASH, tile | write_addr << 8 | read_addr << 16)
        self.emit(value)
        self.tiles[tile][write_addr] = value & WORD_MASK

    def dual(self, write_tile, write_base, values, read_tile, read_base):
        assert write_tile != read_tile
        self.guard(write_tile)
        self.guard(read_tile)
        count = len(values)
        expected = self.tiles[read_tile][read_base:read_base + count]
        assert all(isinstance(value, int) for value in expected)
        self.header(REC_DUAL, write_tile | read_tile << 2 | write_base << 8 | read_base << 16
                    | count << 32)
        for value in values:
            self.emit(value)
        for value in expected:
            self.emit(value)
        for offset, value in enumerate(values):
            self.tiles[write_tile][write_base + offset] = value & WORD_MASK

    def figures(self, bits):
        self.header(REC_FIGURES, bits)

    # Helpers

    def fill(self, count):
        # Odd filler is never 0, so a row written as 0 always shows.
        return [signed(self.rng.getrandbits(128)) | 1 for _ in range(count)]

    def load_table(self):
        table = model.table_entries()
        values = [table.get(entry, self.rng.getrandbits(128)) for entry in range(ENTRIES)]
        self.comment("table T, with filler in the entries that are not read")
        self.write(TILE_T, 0, values)

    def pick_tiles(self, op):
        order = [TILE_A, TILE_B, TILE_R]
        self.rng.shuffle(order)
        sx, sy, dst = order
        if op in ONE_SOURCE_OPS:
            sy = self.rng.randrange(4)
        return sx, sy, dst

    def operate(self, op, xs, ys=None, k=0, last_en=1, tiles=None, rsvd=0, check_sources=False):
        entries = len(xs)
        sx, sy, dst = tiles or self.pick_tiles(op)
        self.write(sx, 0, xs)
        if ys is not None:
            assert len(ys) == entries
            self.write(sy, 0, ys)
        span = min(entries + 2, ENTRIES)
        self.write(dst, 0, self.fill(span))
        flags = self.command(op, sx, sy, dst, k, entries, last_en, rsvd)
        self.check_result(dst, entries, last_en, span)
        if check_sources:
            self.check(sx, 0, entries)
            if ys is not None:
                self.check(sy, 0, entries)
        return flags

    def check_result(self, dst, entries, last_en, span):
        # The last written entry is read first, in the cycle of st_done.
        last = entries - 1 if last_en else entries - 2
        if last >= 0:
            self.check(dst, last, 1)
        self.check(dst, 0, span)

    def flagged(self, op, normal, cases, k=0):
        """Runs each flag-raising case between two ordinary entries."""
        for case in cases:
            xs = [normal[0][0], case[0], normal[1][0]]
            if op in ONE_SOURCE_OPS:
                self.operate(op, xs, k=k)
            else:
                ys = [normal[0][1], case[1], normal[1][1]]
                self.operate(op, xs, ys, k=k)

    def save(self):
        self.header(REC_END)
        if self.words > VECTOR_WORDS:
            raise ValueError(f"{self.name}: {self.words} words do not fit in {VECTOR_WORDS}")
        path = OUTPUT / f"lane_{self.name}.hex"
        text = ["// Generated by tb/gen_lane_vectors.py from the reference model. Do not edit.",
                f"{VECTOR_MAGIC << 64 | self.words:032x}"]
        content = "\n".join(text + self.lines) + "\n"
        if CHECK_ONLY:
            fresh = path.exists() and path.read_text() == content
            print(f"{path.relative_to(ROOT)}: {'up to date' if fresh else 'STALE'}")
            return fresh
        path.write_text(content)
        print(f"{path.relative_to(ROOT)}: {self.words} words")
        return True


# Operand generators

def carry_chain_pair(rng, subtract):
    """Operands whose sum bits propagate a carry over long runs."""
    x = rng.getrandbits(128)
    low = x & ((1 << 64) - 1)
    pattern = ~x & WORD_MASK
    for _ in range(rng.randint(0, 3)):
        pattern ^= 1 << rng.randrange(128)
    if rng.random() < 0.6:
        # carry out of the low half
        pattern = (pattern >> 64 << 64) | ((1 << 64) - low if low else (1 << 64) - 1)
    y = ~pattern & WORD_MASK if subtract else pattern
    return signed(x), signed(y)


def add_pair(rng, op=ADD):
    choice = rng.random()
    if choice < 0.2:
        return carry_chain_pair(rng, op != ADD)
    if choice < 0.3:
        x = random_value(rng)
        return x, x
    if choice < 0.45:
        margin = rng.randint(0, 4)
        x = INT_MAX - margin if rng.random() < 0.5 else INT_MIN + margin
        y = random_sign(rng, rng.randint(0, 8))
        return x, y
    return random_value(rng), random_value(rng)


def align_operand(rng, k):
    limit = INT_MAX // 10 ** k
    low = (1 << 127) // 10 ** k
    choice = rng.random()
    if choice < 0.25:
        return clamp(limit + rng.randint(-2, 2))
    if choice < 0.45:
        return clamp(-low + rng.randint(-2, 2))
    if choice < 0.75:
        return rng.randint(-limit, limit)
    return random_value(rng)


def mul_pair(rng):
    choice = rng.random()
    if choice < 0.6:
        total = rng.randint(118, 132)
        x_bits = rng.randint(max(1, total - 127), min(127, total - 1))
        x = random_sign(rng, random_magnitude(rng, x_bits))
        y = random_sign(rng, random_magnitude(rng, total - x_bits))
        return x, y
    if choice < 0.8:
        return random_sign(rng, rng.getrandbits(60)), random_sign(rng, rng.getrandbits(60))
    return random_value(rng), random_value(rng)


def near_remainder(rng, power):
    """A remainder next to 0, 10^K / 2 or 10^K, where the rounding decisions lie."""
    anchor = rng.choice([0, power // 2, power])
    return min(max(anchor + rng.randint(-2, 2), 0), power - 1)


def low_estimate(rng, k, limit):
    """A magnitude whose quotient through table T comes out one low before correction.

    For K >= 1 every exact multiple of 10^K does, because 10^K * M_K < 2^S_K.
    """
    table = model.table_entries()
    power = 10 ** k
    magnitude = rng.randint(1, limit // power) * power
    assert (magnitude * table[64 + k]) >> table[128 + k] < magnitude // power
    return magnitude


def rescale_operand(rng, k):
    power = 10 ** k
    choice = rng.random()
    if choice < 0.3 and k > 0:
        quotient = rng.randint(0, ((1 << 127) - power) // power)
        return clamp(random_sign(rng, quotient * power + near_remainder(rng, power)))
    if choice < 0.45 and k > 0:
        return clamp(random_sign(rng, low_estimate(rng, k, 1 << 127)))
    if choice < 0.55:
        return rng.choice([INT_MAX, INT_MIN, INT_MAX - 1, INT_MIN + 1, 0])
    return random_value(rng)


def rounding_limit_pair(rng, k, limit, negative):
    """Operands whose product over 10^K lies in [limit - 1/2, limit), where
    table T gives a quotient of limit - 2, so correction and rounding add two.

    This needs K at which 10^K * M_K falls well short of 2^S_K, such as 6 or 9.
    """
    table = model.table_entries()
    power = 10 ** k
    low = limit * power - power // 2
    smallest = low // INT_MAX + 1
    while True:
        y = rng.randint(smallest, 4 * smallest)
        x = -(-low // y)
        product = x * y
        if product < limit * power and (product * table[64 + k]) >> table[128 + k] == limit - 2:
            x = random_sign(rng, x)
            y = y if (x < 0) == negative else -y
            return x, y


def mulr_pair(rng, k):
    power = 10 ** k
    choice = rng.random()
    if choice < 0.3:
        # Quotients near the range limit, or far past it where the product allows
        top = 253 - power.bit_length()
        if rng.random() < 0.6 or top < 129:
            quotient = rng.randint(1 << 126, (1 << 127) + (1 << 122))
        else:
            quotient = random_magnitude(rng, rng.randint(128, top))
        target = quotient * power
        y_bits = rng.randint(max(1, target.bit_length() - 126), 127)
        y = random_magnitude(rng, y_bits)
        x = min(INT_MAX, max(1, target // y))
        return random_sign(rng, x), random_sign(rng, y)
    if choice < 0.45 and k > 0:
        # Exact ties: (2q + 1) * 5^k * 2^(k-1) is (q + 1/2) * 10^k.
        y = 5 ** k * 2 ** (k - 1)
        x = 2 * random_magnitude(rng, rng.randint(1, 125)) + 1
        return random_sign(rng, x), random_sign(rng, y)
    if choice < 0.55 and k > 0:
        x = clamp(low_estimate(rng, k, 1 << 127) if rng.random() < 0.5
                  else rng.randint(0, INT_MAX // power) * power + near_remainder(rng, power))
        return random_sign(rng, x), rng.choice([1, -1])
    if choice < 0.75:
        total = rng.randint(1, 127 + power.bit_length())
        x_bits = rng.randint(max(1, total - 127), min(127, total))
        return (random_sign(rng, random_magnitude(rng, x_bits)),
                random_sign(rng, random_magnitude(rng, max(1, total - x_bits))))
    return random_value(rng), random_value(rng)


def band_divisor(rng):
    """A divisor at the top or bottom of one of the eight selection bands."""
    bits = rng.randint(4, 127)
    band = rng.randrange(8)
    fill = (1 << (bits - 4)) - 1 if rng.random() < 0.5 else 0
    fill ^= rng.getrandbits(max(0, min(bits - 4, rng.randint(0, 12))))
    return random_sign(rng, (8 + band) << (bits - 4) | fill)


def divide_pair(rng):
    x = random_value(rng)
    choice = rng.random()
    if choice < 0.3:
        return x, band_divisor(rng)
    choice = rng.random()
    if choice < 0.05:
        return x, 0
    if choice < 0.1:
        return x, rng.choice([1, -1])
    if choice < 0.15:
        return x, x if rng.random() < 0.5 else clamp(-x)
    if choice < 0.2:
        return x, rng.choice([INT_MIN, INT_MAX])
    if choice < 0.3:
        return random_sign(rng, random_magnitude(rng, rng.randint(1, 127))), \
            random_sign(rng, random_magnitude(rng, rng.randint(1, 8)))
    return x, random_sign(rng, random_magnitude(rng, rng.randint(1, 127)))


def random_pairs(op, rng, count, k=0):
    if op in (ADD, SUB, CMP):
        return [add_pair(rng, op) for _ in range(count)]
    if op == ALIGN:
        return [(align_operand(rng, k), 0) for _ in range(count)]
    if op == MUL:
        return [mul_pair(rng) for _ in range(count)]
    if op == RESCALE:
        return [(rescale_operand(rng, k), 0) for _ in range(count)]
    if op == MULR:
        return [mulr_pair(rng, k) for _ in range(count)]
    return [divide_pair(rng) for _ in range(count)]


def ordinary_pair(op, rng, k=0):
    """Operands that raise no flag."""
    while True:
        x, y = random_pairs(op, rng, 1, k)[0]
        _, ovf, dbz = model.apply_op(op, x, None if op in ONE_SOURCE_OPS else y, k)
        if not ovf and not dbz:
            return x, y


def run_random(program, op, commands, entries, k_values=(0,)):
    rng = program.rng
    for index in range(commands):
        k = k_values[index % len(k_values)]
        pairs = random_pairs(op, rng, entries, k)
        xs = [x for x, _ in pairs]
        ys = None if op in ONE_SOURCE_OPS else [y for _, y in pairs]
        program.comment(f"random {OP_NAMES[op]}")
        program.operate(op, xs, ys, k=k, check_sources=index % 4 == 0)


# Tests

def test_workload():
    program = Program("workload", 1)
    rng = program.rng
    program.load_table()

    # Prices and quantities at scale 2
    prices = [random_sign(rng, rng.randint(0, 10 ** 12)) if rng.random() < 0.2
              else rng.randint(0, 10 ** 10) for _ in range(ENTRIES)]
    quantities = [rng.randint(-10 ** 8, 10 ** 8) for _ in range(ENTRIES)]
    program.write(TILE_A, 0, prices)
    program.write(TILE_B, 0, quantities)

    for op in (ADD, SUB, CMP):
        program.command(op, TILE_A, TILE_B, TILE_R, 0, ENTRIES)
        program.check_result(TILE_R, ENTRIES, 1, ENTRIES)

    program.command(MUL, TILE_A, TILE_B, TILE_R, 0, 32)
    program.check_result(TILE_R, 32, 1, 32)
    program.command(MULR, TILE_A, TILE_B, TILE_R, 2, 16)
    program.check_result(TILE_R, 16, 1, 16)
    program.command(ALIGN, TILE_B, TILE_B, TILE_R, 4, 16)
    program.check_result(TILE_R, 16, 1, 16)
    program.command(RESCALE, TILE_A, TILE_A, TILE_R, 2, 8)
    program.check_result(TILE_R, 8, 1, 8)

    # Divide the aligned prices by the quantities
    program.command(ALIGN, TILE_A, TILE_A, TILE_R, 6, 8)
    program.check_result(TILE_R, 8, 1, 8)
    program.command(DIV, TILE_R, TILE_B, TILE_A, 0, 8)
    program.check_result(TILE_A, 8, 1, 8)
    program.command(MOD, TILE_R, TILE_B, TILE_A, 0, 4)
    program.check_result(TILE_A, 4, 1, 4)

    program.figures(FIGURE_ADD_256)
    return program


def test_ports():
    program = Program("ports", 2)
    rng = program.rng
    program.load_table()
    program.check(TILE_T, 0, ENTRIES)

    # Back-to-back and spaced reads
    for tile in (TILE_A, TILE_B, TILE_R):
        program.write(tile, 0, program.fill(ENTRIES))
    for tile in (TILE_R, TILE_A, TILE_B):
        program.check(tile, 0, ENTRIES)
    for gap in range(5):
        for tile in range(4):
            program.check(tile, rng.randrange(ENTRIES), 1)
            if gap:
                program.idle(gap)

    # Write, then read in the next cycle
    for tile in (TILE_A, TILE_B, TILE_R):
        for entry in (0, 255, rng.randrange(1, 255)):
            program.write(tile, entry, program.fill(1))
            program.check(tile, entry, 1)

    # Write and read of one tile in one cycle
    for tile in range(4):
        entry = rng.randrange(128, ENTRIES)
        program.clash(tile, entry, entry, program.fill(1)[0])
        other = rng.randrange(128)
        program.clash(tile, entry, other, program.fill(1)[0])
        program.check(tile, entry, 1)
        program.check(tile, other, 1)

    # Writes and reads of different tiles in one cycle
    for write_tile, read_tile in ((TILE_A, TILE_B), (TILE_B, TILE_R), (TILE_R, TILE_T), (TILE_T, TILE_A)):
        values = program.fill(64)
        if write_tile == TILE_T:
            values = [program.tiles[TILE_T][entry] for entry in range(192, 256)]
            program.dual(write_tile, 192, values, read_tile, 0)
        else:
            program.dual(write_tile, 0, values, read_tile, 64)
        program.check(write_tile, 0, ENTRIES)

    # Port traffic on T beside a running command
    xs = [mul_pair(rng) for _ in range(8)]
    program.write(TILE_A, 0, [x for x, _ in xs])
    program.write(TILE_B, 0, [y for _, y in xs])
    program.command(MUL, TILE_A, TILE_B, TILE_R, 0, 8, mode=BACKGROUND)
    program.write(TILE_T, 200, program.fill(48))
    program.check(TILE_T, 0, 200)
    program.wait()
    program.check_result(TILE_R, 8, 1, 10)

    pairs = [add_pair(rng) for _ in range(ENTRIES)]
    program.write(TILE_A, 0, [x for x, _ in pairs])
    program.write(TILE_B, 0, [y for _, y in pairs])
    program.command(ADD, TILE_A, TILE_B, TILE_R, 0, ENTRIES, mode=BACKGROUND)
    program.write(TILE_T, 168, program.fill(88))
    program.check(TILE_T, 0, ENTRIES)
    program.wait()
    program.check_result(TILE_R, ENTRIES, 1, ENTRIES)

    program.load_table()
    program.write(TILE_A, 0, [align_operand(rng, 9) for _ in range(6)])
    program.write(TILE_R, 0, program.fill(8))
    program.command(ALIGN, TILE_A, TILE_A, TILE_R, 9, 6, mode=BACKGROUND)
    program.write(TILE_B, 0, program.fill(40))
    program.check(TILE_B, 100, 40)
    program.wait()
    program.check_result(TILE_R, 6, 1, 8)
    program.check(TILE_B, 0, 40)

    pairs = [divide_pair(rng) for _ in range(3)]
    program.write(TILE_B, 0, [x for x, _ in pairs])
    program.write(TILE_R, 0, [y for _, y in pairs])
    program.write(TILE_A, 0, program.fill(4))
    program.command(DIV, TILE_B, TILE_R, TILE_A, 0, 3, mode=BACKGROUND)
    program.write(TILE_T, 64 + 39, program.fill(25))
    program.check(TILE_T, 0, 128)
    program.wait()
    program.check_result(TILE_A, 3, 1, 4)
    return program


def test_reset():
    program = Program("reset", 3)
    rng = program.rng
    program.load_table()

    def refill():
        pairs = [add_pair(rng) for _ in range(ENTRIES)]
        program.write(TILE_A, 0, [x for x, _ in pairs])
        program.write(TILE_B, 0, [y for _, y in pairs])
        program.write(TILE_R, 0, program.fill(ENTRIES))

    def after_reset(entries, quiet):
        # The first command goes in the cycle right after the reset. The idle
        # time covers the rest of the interrupted command, so a late st_done
        # from it shows up as one with no command running.
        program.command(SUB, TILE_A, TILE_B, TILE_R, 0, 1)
        program.idle(quiet)
        program.check(TILE_R, 0, entries)
        program.check(TILE_A, 0, ENTRIES)
        program.check(TILE_B, 0, ENTRIES)
        program.check(TILE_T, 0, ENTRIES)

    # ADD interrupted part way, with reads in flight
    refill()
    program.command(ADD, TILE_A, TILE_B, TILE_R, 0, ENTRIES, mode=BACKGROUND)
    program.idle(97)
    program.check(TILE_T, 0, 3)
    program.reset(1)
    after_reset(ENTRIES, 300)

    # Iterative operations interrupted in their second entry
    for op, k, delay, length in ((MUL, 0, 16, 1), (RESCALE, 5, 45, 1), (MULR, 20, 70, 2),
                                 (DIV, 0, 120, 1), (MOD, 0, 100, 3)):
        refill()
        pairs = random_pairs(op, rng, 4, k)
        program.write(TILE_A, 0, [x for x, _ in pairs])
        if op not in ONE_SOURCE_OPS:
            program.write(TILE_B, 0, [y for _, y in pairs])
        program.command(op, TILE_A, TILE_B, TILE_R, k, 4, mode=BACKGROUND)
        program.idle(delay)
        program.reset(length)
        after_reset(4, 400)

    # Reset in the cycle of cmd_valid and in the cycle after it
    refill()
    program.reset(1, command=(ADD, TILE_A, TILE_B, TILE_R, 0, 16, 1, 0))
    program.idle(40)
    program.check(TILE_R, 0, 16)
    program.command(DIV, TILE_A, TILE_B, TILE_R, 0, 2, mode=BACKGROUND)
    program.reset(1)
    after_reset(2, 200)
    return program


def test_addsub():
    program = Program("addsub", 4)
    rng = program.rng
    program.load_table()

    # CMP at both ends of the range, with no flag
    cases = [(INT_MAX, -1), (INT_MIN, 1), (INT_MIN, INT_MAX), (INT_MAX, INT_MIN), (INT_MAX, INT_MAX),
             (INT_MIN, INT_MIN), (0, 0), (-1, 0), (0, -1), (1 << 64, (1 << 64) - 1)]
    program.operate(CMP, [x for x, _ in cases], [y for _, y in cases])

    # ADD and SUB without overflow, and each overflow on its own
    quiet = [(INT_MAX, 0), (INT_MAX - 1, 1), (INT_MIN, 0), (INT_MIN + 1, -1), (INT_MAX, INT_MIN),
             (-1, -1), ((1 << 127) - (1 << 64), (1 << 64) - 1)]
    program.operate(ADD, [x for x, _ in quiet], [y for _, y in quiet])
    normal = [ordinary_pair(ADD, rng), ordinary_pair(ADD, rng)]
    program.flagged(ADD, normal, [(INT_MAX, 1), (INT_MIN, -1), (INT_MAX, INT_MAX), (INT_MIN, INT_MIN)])

    quiet = [(INT_MIN, 0), (INT_MIN + 1, 1), (INT_MAX, 0), (-1, INT_MAX), (0, INT_MAX), (-1, INT_MIN)]
    program.operate(SUB, [x for x, _ in quiet], [y for _, y in quiet])
    normal = [ordinary_pair(SUB, rng), ordinary_pair(SUB, rng)]
    program.flagged(SUB, normal, [(INT_MIN, 1), (INT_MAX, -1), (0, INT_MIN), (INT_MAX, INT_MIN)])

    for op in (ADD, SUB, CMP):
        run_random(program, op, 2, 96)

    # Operands from tile T
    program.write(TILE_A, 0, program.fill(64))
    program.write(TILE_R, 0, program.fill(66))
    program.command(ADD, TILE_T, TILE_A, TILE_R, 0, 64)
    program.check_result(TILE_R, 64, 1, 66)
    program.command(CMP, TILE_A, TILE_T, TILE_B, 0, 64)
    program.check_result(TILE_B, 64, 1, 64)
    return program


def test_mul():
    program = Program("mul", 5)
    rng = program.rng
    program.load_table()

    quiet = [(1 << 63, -(1 << 64)), (INT_MIN, 1), (INT_MAX, 1), (INT_MAX, -1), (-1, INT_MIN + 1),
             (3, (1 << 127) // 3), (0, INT_MIN), (10 ** 19, 10 ** 19), (-(10 ** 19), 10 ** 19)]
    program.operate(MUL, [x for x, _ in quiet], [y for _, y in quiet])
    normal = [ordinary_pair(MUL, rng), ordinary_pair(MUL, rng)]
    program.flagged(MUL, normal, [
        (1 << 64, 1 << 63), (INT_MIN, -1), (INT_MAX, INT_MAX), (INT_MIN, INT_MIN),
        (1 << 100, 1 << 28), ((1 << 64) + 1, 1 << 64), (-(1 << 64), (1 << 63) + 1), (2, 1 << 126)])
    run_random(program, MUL, 6, 24)

    for k in (0, 1, 19, 38):
        limit = INT_MAX // 10 ** k
        low = (1 << 127) // 10 ** k
        values = [limit, -limit, -low, 1, -1, 0, rng.randint(-limit, limit)]
        program.operate(ALIGN, values, k=k)
        if k:
            program.flagged(ALIGN, [(1, 0), (-1, 0)], [(limit + 1, 0), (-low - 1, 0)], k=k)
    program.flagged(ALIGN, [(1, 0), (-1, 0)], [(INT_MAX, 0), (INT_MIN, 0)], k=38)
    run_random(program, ALIGN, 39, 3, k_values=list(range(39)))
    return program


def test_rescale():
    program = Program("rescale", 6)
    program.load_table()

    # Rounding table, at K = 1 and scaled up to K = 38
    values = [5, -5, 15, -15, 25, -25, 14, -14, 4, -4, 6, -6, 0]
    program.operate(RESCALE, values, k=1)
    scaled = [5 * 10 ** 37, -5 * 10 ** 37, 15 * 10 ** 37, -15 * 10 ** 37, 14 * 10 ** 37,
              -14 * 10 ** 37, 5 * 10 ** 37 - 1, -5 * 10 ** 37 + 1, 15 * 10 ** 37 - 1,
              -15 * 10 ** 37 + 1, INT_MAX, INT_MIN, 0, 1, -1]
    program.operate(RESCALE, scaled, k=38)
    program.operate(RESCALE, [INT_MAX, INT_MIN, INT_MIN + 1, 1, -1, 0], k=0)
    for k in (1, 2, 19, 37):
        power = 10 ** k
        top = (INT_MAX // power) * power + power // 2
        values = [power // 2, -(power // 2), power // 2 - 1, -(power // 2) + 1, INT_MAX, INT_MIN,
                  clamp(top), clamp(-top)]
        program.operate(RESCALE, values, k=k)
    run_random(program, RESCALE, 39, 4, k_values=list(range(39)))
    return program


def test_mulr():
    program = Program("mulr", 7)
    rng = program.rng
    program.load_table()

    # 10^29 x 10^10 at K = 10, whose product alone would overflow
    program.operate(MULR, [10 ** 29, -(10 ** 29), 10 ** 10], [10 ** 10, 10 ** 10, -(10 ** 29)], k=10)

    # The range limit at K = 0, 10 and 38
    third = ((1 << 128) - 1) // 3
    for k in (0, 10, 38):
        power = 10 ** k
        if k:
            tie = 3 * 5 ** k * 2 ** (k - 1)
            quiet = [(INT_MAX, power), (-third, tie), (third - 1, tie), (INT_MIN, power),
                     (INT_MAX, power - 1)]
            flags = [(third, tie), (INT_MAX, power + 1), (INT_MIN, -power), (-third - 1, tie)]
        else:
            quiet = [(INT_MAX, 1), (INT_MIN, 1), (1 << 126, -2), (-(1 << 63), 1 << 64)]
            flags = [(1 << 126, 2), (INT_MIN, -1), (INT_MAX, INT_MAX)]
        program.operate(MULR, [x for x, _ in quiet], [y for _, y in quiet], k=k)
        normal = [ordinary_pair(MULR, rng, k), ordinary_pair(MULR, rng, k)]
        program.flagged(MULR, normal, flags, k=k)

    run_random(program, MULR, 39, 3, k_values=list(range(39)))

    # Quotients that reach the range limit only through correction and rounding
    for k in (6, 9):
        quiet = [rounding_limit_pair(rng, k, 1 << 127, True)]
        flags = [rounding_limit_pair(rng, k, 1 << 127, False),
                 rounding_limit_pair(rng, k, (1 << 127) + 1, True)]
        program.operate(MULR, [x for x, _ in quiet], [y for _, y in quiet], k=k)
        normal = [ordinary_pair(MULR, rng, k), ordinary_pair(MULR, rng, k)]
        program.flagged(MULR, normal, flags, k=k)
    return program


def test_divmod():
    program = Program("divmod", 8)
    rng = program.rng
    program.load_table()

    quiet = [(INT_MIN, 1), (INT_MIN, INT_MIN), (INT_MAX, INT_MIN), (INT_MIN, INT_MAX), (INT_MAX, -1),
             (-7, 2), (7, -2), (-7, -2), (0, 5), (1, INT_MAX), (INT_MIN, 2), (INT_MIN + 1, -1)]
    for op in (DIV, MOD):
        program.operate(op, [x for x, _ in quiet], [y for _, y in quiet])
    program.operate(MOD, [INT_MIN, 5, INT_MIN], [-1, 3, 1])

    # Divisors just under a power of two, where partial remainders reach the
    # digit-selection limits of the top band (found by search on a radix-4 divider)
    program.operate(DIV, [0x77B91CD030380FB6F93BAB4EC9743E77, 0x41BC1003E644D36E6834613049619276],
                    [0x1FFC55916CC42B0DA2088, -0x1FFFF2CA])
    program.operate(MOD, [-0x4ABBAAB2BDFFD80F44C342FBDA7879B2, -0x318403D6AAEA323033C995AAE9EC3CAD,
                          -0xEFF8BAD3D4D5759BE7C113C6117CC30, 0x77B91CD030380FB6F93BAB4EC9743E77],
                    [-0x3FFFFFFFFE2A, 0x1FFFFD52, -0x7FFFFFFD4, 0x1FFC55916CC42B0DA2088])

    normal = [ordinary_pair(DIV, rng), ordinary_pair(DIV, rng)]
    program.flagged(DIV, normal, [(INT_MIN, -1), (0, 0), (INT_MIN, 0), (INT_MAX, 0), (-1, 0)])
    normal = [ordinary_pair(MOD, rng), ordinary_pair(MOD, rng)]
    program.flagged(MOD, normal, [(0, 0), (INT_MIN, 0), (-5, 0)])

    run_random(program, DIV, 8, 16)
    run_random(program, MOD, 6, 16)

    # The largest quotient, the only one whose uncorrected value can be out of range
    program.operate(DIV, [INT_MAX, -INT_MAX], [1, -1])
    return program


def test_mask():
    program = Program("mask", 9)
    rng = program.rng
    program.load_table()

    flag_cases = {
        ADD: (INT_MAX, 1), SUB: (INT_MIN, 1), CMP: (INT_MAX, INT_MIN), ALIGN: (INT_MAX, 0),
        MUL: (INT_MAX, 2), RESCALE: (INT_MIN, 0), MULR: (INT_MAX, INT_MAX), DIV: (5, 0), MOD: (5, 0),
    }
    for op, case in flag_cases.items():
        k = 3 if op in TABLE_OPS else 0
        for entries, last_en in ((3, 0), (3, 1), (1, 0), (1, 1)):
            pairs = [ordinary_pair(op, rng, k) for _ in range(entries - 1)] + [case]
            xs = [x for x, _ in pairs]
            ys = None if op in ONE_SOURCE_OPS else [y for _, y in pairs]
            program.operate(op, xs, ys, k=k, last_en=last_en, check_sources=True)

    # Zero divisor in a masked last entry after a long command
    pairs = [ordinary_pair(DIV, rng) for _ in range(9)] + [(1, 0)]
    program.operate(DIV, [x for x, _ in pairs], [y for _, y in pairs], last_en=0)
    pairs = [add_pair(rng) for _ in range(ENTRIES - 1)] + [(INT_MIN, -1)]
    program.operate(ADD, [x for x, _ in pairs], [y for _, y in pairs], last_en=0)
    return program


def test_illegal():
    program = Program("illegal", 10)
    rng = program.rng
    program.load_table()

    # Data that would raise both flags if it were used
    pairs = [(INT_MAX, 0), (INT_MIN, -1)] + [add_pair(rng) for _ in range(ENTRIES - 2)]
    program.write(TILE_A, 0, [x for x, _ in pairs])
    program.write(TILE_B, 0, [y for _, y in pairs])
    program.write(TILE_R, 0, program.fill(ENTRIES))

    encodings = [(op, 1) for op in range(16)] + [(op, 0) for op in range(9, 16)]
    for index, (op, rsvd) in enumerate(encodings):
        order = [TILE_A, TILE_B, TILE_R, TILE_T]
        dst = order[index % 4]
        sx, sy = [tile for tile in order if tile != dst][:2]
        entries = ENTRIES if index % 5 == 0 else 8
        program.command(op, sx, sy, dst, 1 + index, entries, index % 2, rsvd)
        program.check(dst, 0, 10)
        if index % 3 == 0:
            program.command(ADD, TILE_A, TILE_B, TILE_R, 0, 8)
            program.check_result(TILE_R, 8, 1, 10)

    for tile in range(4):
        program.check(tile, 0, ENTRIES)
    return program


def test_timing():
    program = Program("timing", 11)
    rng = program.rng
    program.load_table()

    table_k = {ALIGN: 3, RESCALE: 7, MULR: 12}
    flag_cases = {ADD: (INT_MAX, 1), SUB: (INT_MIN, 1), CMP: (INT_MIN, INT_MAX), ALIGN: (INT_MAX, 0),
                  MUL: (INT_MIN, INT_MIN), RESCALE: (INT_MIN, 0), MULR: (INT_MAX, INT_MAX),
                  DIV: (INT_MIN, 0), MOD: (INT_MIN, -1)}
    for op in range(MOD + 1):
        k = table_k.get(op, 0)
        for entries in (1, 2, 4):
            pairs = [ordinary_pair(op, rng, k) for _ in range(entries)]
            xs = [x for x, _ in pairs]
            ys = None if op in ONE_SOURCE_OPS else [y for _, y in pairs]
            program.operate(op, xs, ys, k=k)

        # Same counts with flags and masks, which must not change the timing
        x, y = flag_cases[op]
        program.operate(op, [x], None if op in ONE_SOURCE_OPS else [y], k=k)
        pairs = [ordinary_pair(op, rng, k) for _ in range(3)] + [(x, y)]
        xs = [x for x, _ in pairs]
        ys = None if op in ONE_SOURCE_OPS else [y for _, y in pairs]
        program.operate(op, xs, ys, k=k, last_en=0)

    # Full-tile streaming
    pairs = [add_pair(rng) for _ in range(ENTRIES)]
    program.write(TILE_A, 0, [x for x, _ in pairs])
    program.write(TILE_B, 0, [y for _, y in pairs])
    for op in (ADD, SUB, CMP):
        program.command(op, TILE_A, TILE_B, TILE_R, 0, ENTRIES)
        program.check_result(TILE_R, ENTRIES, 1, ENTRIES)

    # cmd_valid while busy, from the next cycle up to st_done
    pairs = [ordinary_pair(DIV, rng) for _ in range(2)]
    program.write(TILE_A, 0, [x for x, _ in pairs])
    program.write(TILE_B, 0, [y for _, y in pairs])
    program.write(TILE_R, 0, program.fill(4))
    program.command(DIV, TILE_A, TILE_B, TILE_R, 0, 2, mode=BACKGROUND)
    program.ignored_command(ADD, TILE_B, TILE_A, TILE_T, 0, 8)
    program.idle(20)
    program.ignored_command(ADD, TILE_A, TILE_B, TILE_T, 0, ENTRIES)
    program.hammer(15, TILE_A, TILE_B, TILE_R, 0, 1)
    program.wait()
    program.check_result(TILE_R, 2, 1, 4)

    program.command(ADD, TILE_A, TILE_B, TILE_R, 0, ENTRIES, mode=BACKGROUND)
    program.hammer(SUB, TILE_B, TILE_A, TILE_T, 0, ENTRIES)
    program.wait()
    program.check_result(TILE_R, ENTRIES, 1, ENTRIES)
    program.check(TILE_T, 0, ENTRIES)

    program.figures(FIGURE_LATENCY | FIGURE_ADD_256 | FIGURE_PER_ENTRY)
    return program


TESTS = [test_workload, test_ports, test_reset, test_addsub, test_mul, test_rescale, test_mulr,
         test_divmod, test_mask, test_illegal, test_timing]


CHECK_ONLY = "--check" in sys.argv[1:]


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    results = [test().save() for test in TESTS]
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
