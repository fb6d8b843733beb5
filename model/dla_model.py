"""Bit-exact reference model of the Leery-DLA lane array."""

from dataclasses import dataclass

# Values and sizes
VALUE_BITS = 128
VALUE_MASK = (1 << VALUE_BITS) - 1
VALUE_MIN = -(1 << 127)
VALUE_MAX = (1 << 127) - 1
MAX_SCALE = 38
MAX_K = 38

LANES = 8
ENTRIES = 256
TILE_ROWS = LANES * ENTRIES
QUARTERS = 4
BEAT_BITS = QUARTERS * VALUE_BITS
MAX_STREAM_BEATS = 2 * ENTRIES

# Tiles
TILE_A = 0
TILE_B = 1
TILE_R = 2
TILE_T = 3
TILE_NAMES = ("A", "B", "R", "T")

# Operation codes
OP_ADD = 0
OP_SUB = 1
OP_CMP = 2
OP_ALIGN = 3
OP_MUL = 4
OP_RESCALE = 5
OP_MULR = 6
OP_DIV = 7
OP_MOD = 8
OP_LOAD = 9
OP_STORE = 10
OP_NAMES = ("ADD", "SUB", "CMP", "ALIGN", "MUL", "RESCALE", "MULR", "DIV", "MOD", "LOAD", "STORE")

ARITHMETIC_OPS = frozenset(range(OP_ADD, OP_MOD + 1))
TWO_SOURCE_OPS = frozenset({OP_ADD, OP_SUB, OP_CMP, OP_MUL, OP_MULR, OP_DIV, OP_MOD})
TABLE_OPS = frozenset({OP_ALIGN, OP_RESCALE, OP_MULR})

# FLAGS register bits
FLAG_OVF = 1 << 0
FLAG_DBZ = 1 << 1
FLAG_ILLEGAL = 1 << 2
FLAG_LOAD_SHORT = 1 << 3
FLAG_LOAD_LONG = 1 << 4
FLAG_CMD_LOST = 1 << 5

TABLE_POWER = 0
TABLE_RECIPROCAL = 64
TABLE_SHIFT = 128


def to_signed(word):
    word &= VALUE_MASK
    return word - (1 << VALUE_BITS) if word >> 127 else word


def to_unsigned(value):
    return value & VALUE_MASK


def in_range(value):
    return VALUE_MIN <= value <= VALUE_MAX


def _check_value(value):
    if not isinstance(value, int) or not in_range(value):
        raise ValueError(f"operand {value!r} is not a signed 128-bit value")


def _check_k(k):
    if not 0 <= k <= MAX_K:
        raise ValueError(f"K = {k} is outside 0..{MAX_K}")


# Table T

def table_shift(k):
    _check_k(k)
    if k == 0:
        return 127
    return 127 + (10 ** k).bit_length()


def table_reciprocal(k):
    # K = 0 is special because the general formula would give 2^128, one bit too wide
    if k == 0:
        return 1 << 127
    return (1 << table_shift(k)) // 10 ** k


def table_entries():
    entries = {}
    for k in range(MAX_K + 1):
        entries[TABLE_POWER + k] = 10 ** k
        entries[TABLE_RECIPROCAL + k] = table_reciprocal(k)
        entries[TABLE_SHIFT + k] = table_shift(k)
    return entries


# Exact arithmetic

def round_magnitude(n, d):
    quotient, remainder = divmod(n, d)
    if 2 * remainder >= d:
        return quotient + 1
    return quotient


def rescale_value(value, k):
    magnitude = round_magnitude(abs(value), 10 ** k)
    return -magnitude if value < 0 else magnitude


def _result(value):
    if in_range(value):
        return value, False, False
    return 0, True, False


def op_add(x, y):
    _check_value(x)
    _check_value(y)
    return _result(x + y)


def op_sub(x, y):
    _check_value(x)
    _check_value(y)
    return _result(x - y)


def op_cmp(x, y):
    _check_value(x)
    _check_value(y)
    difference = x - y
    return (difference > 0) - (difference < 0), False, False


def op_align(x, k):
    _check_value(x)
    _check_k(k)
    return _result(x * 10 ** k)


def op_mul(x, y):
    _check_value(x)
    _check_value(y)
    return _result(x * y)


def op_rescale(x, k):
    _check_value(x)
    _check_k(k)
    return _result(rescale_value(x, k))


def op_mulr(x, y, k):
    _check_value(x)
    _check_value(y)
    _check_k(k)
    return _result(rescale_value(x * y, k))


def op_div(x, y):
    _check_value(x)
    _check_value(y)
    if y == 0:
        return 0, False, True
    quotient = abs(x) // abs(y)
    if (x < 0) != (y < 0):
        quotient = -quotient
    return _result(quotient)


def op_mod(x, y):
    _check_value(x)
    _check_value(y)
    if y == 0:
        return 0, False, True
    remainder = abs(x) % abs(y)
    return (-remainder if x < 0 else remainder), False, False


def apply_op(op, x, y=None, k=0):
    if op == OP_ALIGN:
        return op_align(x, k)
    if op == OP_RESCALE:
        return op_rescale(x, k)
    if op == OP_MULR:
        return op_mulr(x, y, k)
    two_source = {
        OP_ADD: op_add,
        OP_SUB: op_sub,
        OP_CMP: op_cmp,
        OP_MUL: op_mul,
        OP_DIV: op_div,
        OP_MOD: op_mod,
    }
    if op not in two_source:
        raise ValueError(f"op {op} is not arithmetic")
    return two_source[op](x, y)


# Quotient through table T, as the lane forms it

def quotient_through_table(n, k, table=None):
    """Return (quotient, remainder, tie, above) of n / 10^K after one correction."""
    if table is None:
        table = _TABLE
    power = table[TABLE_POWER + k]
    reciprocal = table[TABLE_RECIPROCAL + k]
    shift = table[TABLE_SHIFT + k] & 0xFF

    estimate = (n * reciprocal) >> shift
    remainder = n - estimate * power
    if remainder >= power:
        estimate += 1
        remainder -= power

    tie = 2 * remainder == power
    above = 2 * remainder > power
    return estimate, remainder, tie, above


def rescale_through_table(value, k, table=None):
    if table is None:
        table = _TABLE
    negative = value < 0
    quotient, remainder, tie, above = quotient_through_table(abs(value), k, table)
    magnitude = quotient + (1 if above or tie else 0)

    # A remainder still at or above 10^K after the one correction can only
    # come from an operand beyond (2^127 + 1) * 10^K, so the true result is out
    # of range even when the truncated estimate looks small.
    unresolved = remainder >= table[TABLE_POWER + k]
    limit = 1 << 127 if negative else (1 << 127) - 1
    if unresolved or magnitude > limit:
        return 0, True, False
    return (-magnitude if negative else magnitude), False, False


def op_rescale_hw(x, k):
    _check_value(x)
    _check_k(k)
    return rescale_through_table(x, k)


def op_mulr_hw(x, y, k):
    _check_value(x)
    _check_value(y)
    _check_k(k)
    return rescale_through_table(x * y, k)


# Commands

@dataclass(frozen=True)
class Command:
    op: int
    src_x: int
    src_y: int
    dst: int
    k: int
    count: int
    rsvd: int = 0

    def __str__(self):
        name = OP_NAMES[self.op] if self.op < len(OP_NAMES) else f"OP{self.op}"
        return (f"{name} x={TILE_NAMES[self.src_x]} y={TILE_NAMES[self.src_y]} "
                f"dst={TILE_NAMES[self.dst]} k={self.k} count={self.count} rsvd={self.rsvd}")


_FIELDS = (
    ("op", 0, 4),
    ("rsvd", 4, 1),
    ("src_x", 5, 2),
    ("src_y", 7, 2),
    ("dst", 9, 2),
    ("k", 11, 6),
    ("count", 17, 12),
)


def encode_cmd(op, src_x, src_y, dst, k, count, rsvd=0):
    values = {"op": op, "rsvd": rsvd, "src_x": src_x, "src_y": src_y, "dst": dst, "k": k, "count": count}
    word = 0
    for name, low, width in _FIELDS:
        value = values[name]
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


def decode_cmd(word):
    fields = {name: (word >> low) & ((1 << width) - 1) for name, low, width in _FIELDS}
    return Command(**fields)


def _destination_scale(op, scale_x, scale_y, k):
    if op in (OP_ADD, OP_SUB, OP_MOD):
        return scale_x if scale_x == scale_y else None
    if op == OP_CMP:
        return 0 if scale_x == scale_y else None
    if op == OP_ALIGN:
        return scale_x + k
    if op == OP_MUL:
        return scale_x + scale_y
    if op == OP_RESCALE:
        return scale_x - k
    if op == OP_MULR:
        return scale_x + scale_y - k
    return scale_x - scale_y


def legal(cmd, scales):
    """Return (is_legal, new scale of the written tile), the scale being None when none changes."""
    if isinstance(cmd, int):
        cmd = decode_cmd(cmd)
    op = cmd.op
    illegal = (False, None)

    if op > OP_STORE or cmd.rsvd:
        return illegal

    if op == OP_LOAD:
        limit = ENTRIES if cmd.dst == TILE_T else MAX_STREAM_BEATS
        if not 1 <= cmd.count <= limit or cmd.k > MAX_K:
            return illegal
        return True, cmd.k

    # A STORE of T sends 256 entries in 512 beats, the same as the other tiles
    if op == OP_STORE:
        if not 1 <= cmd.count <= MAX_STREAM_BEATS:
            return illegal
        return True, None

    if not 1 <= cmd.count <= TILE_ROWS:
        return illegal
    if cmd.dst == TILE_T or cmd.dst == cmd.src_x:
        return illegal
    if op in TWO_SOURCE_OPS and cmd.src_y in (cmd.src_x, cmd.dst):
        return illegal
    if op in TABLE_OPS and cmd.src_x == TILE_T:
        return illegal
    if op == OP_MULR and cmd.src_y == TILE_T:
        return illegal
    if op in TABLE_OPS and cmd.k > MAX_K:
        return illegal

    scale = _destination_scale(op, scales[cmd.src_x], scales[cmd.src_y], cmd.k)
    if scale is None or not 0 <= scale <= MAX_SCALE:
        return illegal
    return True, scale


# Row and stream layout

def lane_entry(row):
    return row % LANES, row // LANES


def row_of(lane, entry):
    return entry * LANES + lane


def lane_plan(count):
    """Return (entries per lane, per-lane enable of the last entry) for COUNT rows."""
    entries = -(-count // LANES)
    partial = count % LANES
    return entries, [partial == 0 or lane < partial for lane in range(LANES)]


def pack_beat(quarters):
    beat = 0
    for quarter, value in enumerate(quarters):
        beat |= to_unsigned(value) << (VALUE_BITS * quarter)
    return beat


def unpack_beat(beat):
    return [to_signed(beat >> (VALUE_BITS * quarter)) for quarter in range(QUARTERS)]


def load_beats(tile, rows):
    """Beats of a LOAD, from rows in order (A, B, R) or table entries in order (T)."""
    if tile == TILE_T:
        if isinstance(rows, dict):
            rows = [rows.get(entry, 0) for entry in range(max(rows) + 1)]
        return [pack_beat([value] * QUARTERS) for value in rows]

    padded = list(rows) + [0] * (-len(rows) % QUARTERS)
    return [pack_beat(padded[start:start + QUARTERS]) for start in range(0, len(padded), QUARTERS)]


def store_beats(tile_contents, count):
    """Beats of a STORE, None for a beat that carries an unknown row."""
    beats = []
    for beat in range(count):
        quarters = tile_contents[QUARTERS * beat:QUARTERS * (beat + 1)]
        beats.append(None if None in quarters else pack_beat(quarters))
    return beats


# Array

class Array:
    def __init__(self):
        self.tiles = [[None] * TILE_ROWS for _ in TILE_NAMES]
        self.scales = [0] * len(TILE_NAMES)
        self.flags = 0
        self.done_count = 0

    def core_reset(self, dropped=0):
        self.scales = [0] * len(TILE_NAMES)
        if dropped:
            self.flags |= FLAG_CMD_LOST

    def fabric_reset(self):
        self.flags = 0
        self.done_count = 0

    def clear_flags(self, bits):
        self.flags &= ~bits

    def _complete(self, flags):
        self.flags |= flags
        self.done_count = (self.done_count + 1) & 0xFFFF
        return flags

    def _operand(self, tile, row):
        value = self.tiles[tile][row]
        if value is None:
            raise ValueError(f"row {row} of tile {TILE_NAMES[tile]} is unknown")
        return value

    def execute(self, word):
        """Run one arithmetic or illegal command and return its flags."""
        cmd = decode_cmd(word)
        is_legal, scale = legal(cmd, self.scales)
        if not is_legal:
            return self._complete(FLAG_ILLEGAL)
        if cmd.op not in ARITHMETIC_OPS:
            raise ValueError(f"{cmd} needs load() or store()")

        uses_y = cmd.op in TWO_SOURCE_OPS
        destination = self.tiles[cmd.dst]
        entries, last_enable = lane_plan(cmd.count)
        flags = 0
        for entry in range(entries):
            for lane in range(LANES):
                if entry == entries - 1 and not last_enable[lane]:
                    continue
                row = row_of(lane, entry)
                x = self._operand(cmd.src_x, row)
                y = self._operand(cmd.src_y, row) if uses_y else None
                value, ovf, dbz = apply_op(cmd.op, x, y, cmd.k)
                destination[row] = value
                if ovf:
                    flags |= FLAG_OVF
                if dbz:
                    flags |= FLAG_DBZ

        self.scales[cmd.dst] = scale
        return self._complete(flags)

    def load(self, word, beats, tlast=None):
        """Run a LOAD on a packet whose tlast is on beat index tlast (default the last beat).

        Returns the number of beats taken from the stream.
        """
        cmd = decode_cmd(word)
        if cmd.op != OP_LOAD:
            raise ValueError(f"{cmd} is not a LOAD")
        is_legal, scale = legal(cmd, self.scales)
        if not is_legal:
            self._complete(FLAG_ILLEGAL)
            return 0

        if tlast is None:
            tlast = len(beats) - 1
        if not 0 <= tlast < len(beats):
            raise ValueError("the packet ends without tlast")

        flags = 0
        if tlast < cmd.count - 1:
            flags = FLAG_LOAD_SHORT
        elif tlast > cmd.count - 1:
            flags = FLAG_LOAD_LONG

        tile = self.tiles[cmd.dst]
        for index in range(min(tlast + 1, cmd.count)):
            if not 0 <= beats[index] < 1 << BEAT_BITS:
                raise ValueError(f"beat {index} is not a {BEAT_BITS}-bit word")
            quarters = unpack_beat(beats[index])
            if cmd.dst == TILE_T:
                for lane in range(LANES):
                    tile[row_of(lane, index)] = quarters[lane % QUARTERS]
            else:
                tile[QUARTERS * index:QUARTERS * (index + 1)] = quarters

        self.scales[cmd.dst] = scale
        self._complete(flags)
        return tlast + 1

    def store(self, word):
        """Run a STORE and return its beats (None for a beat with an unknown row)."""
        cmd = decode_cmd(word)
        if cmd.op != OP_STORE:
            raise ValueError(f"{cmd} is not a STORE")
        is_legal, _ = legal(cmd, self.scales)
        if not is_legal:
            self._complete(FLAG_ILLEGAL)
            return []

        beats = store_beats(self.tiles[cmd.src_x], cmd.count)
        self._complete(0)
        return beats


_TABLE = table_entries()
