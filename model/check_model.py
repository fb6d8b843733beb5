#!/usr/bin/env python3
"""Self-check of the Leery-DLA reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dla_model as model
from dla_model import (
    TILE_A, TILE_B, TILE_R, TILE_T,
    OP_ADD, OP_SUB, OP_CMP, OP_ALIGN, OP_MUL, OP_RESCALE, OP_MULR, OP_DIV, OP_MOD, OP_LOAD, OP_STORE,
    FLAG_OVF, FLAG_DBZ, FLAG_ILLEGAL, FLAG_LOAD_SHORT, FLAG_LOAD_LONG, FLAG_CMD_LOST,
    encode_cmd, decode_cmd, legal,
)

TOP = 1 << 127
MAX = TOP - 1
MIN = -TOP

passed = 0
failed = 0


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def rounded_reference(value, k):
    # Independent form of half-up on the magnitude: floor(n / d + 1/2)
    d = 10 ** k
    magnitude = (2 * abs(value) + d) // (2 * d)
    return -magnitude if value < 0 else magnitude


def edge_values():
    values = [0, 1, -1, 2, -2, MAX, MIN, MAX - 1, MIN + 1, 1 << 64, -(1 << 64), (1 << 63) - 1]
    for k in (1, 10, 19, 37, 38):
        values += [10 ** k, -10 ** k, 5 * 10 ** (k - 1), -5 * 10 ** (k - 1), 10 ** k - 1]
    return values


def random_value(rng):
    bits = rng.randint(1, 128)
    value = rng.getrandbits(bits)
    if rng.random() < 0.5:
        value = -value
    return max(MIN, min(MAX, value))


# Table T

def check_table():
    table = model.table_entries()
    check("table size", len(table), 3 * 39)
    check("S_0", table[128], 127)
    check("M_0", table[64], 1 << 127)
    check("S_1", table[128 + 1], 131)
    check("M_1", table[64 + 1], int("C" * 32, 16))

    for k in range(39):
        d = 10 ** k
        shift = table[128 + k]
        reciprocal = table[64 + k]
        check(f"T[{k}]", table[k], d)
        check(f"S_{k} fits bits 7:0", shift >> 8, 0)
        check(f"M_{k} in [2^127, 2^128)", (1 << 127) <= reciprocal < (1 << 128), True)
        if k > 0:
            b = d.bit_length()
            check(f"S_{k}", shift, 127 + b)
            check(f"M_{k} is floor(2^S/10^K)", reciprocal * d <= (1 << shift) < (reciprocal + 1) * d, True)


def check_one_correction(rng):
    table = model.table_entries()
    for k in range(39):
        d = 10 ** k
        reciprocal = table[64 + k]
        shift = table[128 + k]
        bound = (TOP + 1) * d

        samples = [0, 1, d - 1, d, d + 1, 2 * d - 1, TOP - 1, TOP, TOP + 1, TOP * d - 1, TOP * d,
                   TOP * d + d // 2, bound - d, bound - 1]
        samples += [rng.randrange(bound) for _ in range(3000)]
        samples += [rng.randrange(1, TOP + 2) * d - rng.randrange(2) for _ in range(300)]
        samples += [rng.randrange(1 << rng.randint(1, bound.bit_length())) % bound for _ in range(300)]

        first_error = None
        for n in samples:
            exact = n // d
            estimate = (n * reciprocal) >> shift
            quotient, remainder, tie, above = model.quotient_through_table(n, k, table)
            good = (estimate in (exact, exact - 1)) and quotient == exact and remainder == n - exact * d
            good = good and tie == (2 * remainder == d) and above == (2 * remainder > d)
            if not good and first_error is None:
                first_error = n
        check(f"one correction at K={k}", first_error, None)

        if k > 0:
            check(f"correction used at K={k}, n=10^K", (d * reciprocal) >> shift, 0)


# Rounding

def check_rounding():
    table_rows = [(15, 2), (-15, -2), (25, 3), (-25, -3), (5, 1), (-5, -1), (14, 1), (-14, -1)]
    for value, expected in table_rows:
        check(f"RESCALE {value} K=1", model.op_rescale(value, 1), (expected, False, False))
        check(f"RESCALE hw {value} K=1", model.op_rescale_hw(value, 1), (expected, False, False))

    halves = [(5, 1), (15, 2), (25, 3)]
    for k in (1, 38):
        scale = 10 ** (k - 1)
        for tenths, expected in halves:
            for sign in (1, -1):
                value = sign * tenths * scale
                want = (sign * expected, False, False)
                if model.in_range(value):
                    check(f"RESCALE {sign * tenths / 10} K={k}", model.op_rescale(value, k), want)
                    check(f"RESCALE hw {sign * tenths / 10} K={k}", model.op_rescale_hw(value, k), want)
                check(f"MULR {sign * tenths / 10} K={k}", model.op_mulr(sign * tenths, scale, k), want)
                check(f"MULR hw {sign * tenths / 10} K={k}", model.op_mulr_hw(sign * tenths, scale, k), want)

    check("RESCALE -2^127 K=0", model.op_rescale(MIN, 0), (MIN, False, False))
    check("RESCALE -2^127 K=38", model.op_rescale(MIN, 38), (-2, False, False))
    check("RESCALE 2^127-1 K=38", model.op_rescale(MAX, 38), (2, False, False))


# Directed cases

def check_directed():
    check("CMP 2^127-1, -1", model.op_cmp(MAX, -1), (1, False, False))
    check("CMP -2^127, 2^127-1", model.op_cmp(MIN, MAX), (-1, False, False))
    check("CMP equal", model.op_cmp(MIN, MIN), (0, False, False))

    check("ADD overflow", model.op_add(MAX, 1), (0, True, False))
    check("ADD to -2^127", model.op_add(MIN + 1, -1), (MIN, False, False))
    check("SUB overflow", model.op_sub(MIN, 1), (0, True, False))
    check("SUB 0 - -2^127", model.op_sub(0, MIN), (0, True, False))
    check("ALIGN overflow", model.op_align(MAX // 10 + 1, 1), (0, True, False))
    check("ALIGN in range", model.op_align(-(TOP // 10 ** 38), 38), (-(TOP // 10 ** 38) * 10 ** 38, False, False))
    check("ALIGN 10^29 K=10", model.op_align(10 ** 29, 10), (0, True, False))
    check("MUL overflow", model.op_mul(1 << 64, 1 << 63), (0, True, False))
    check("MUL to -2^127", model.op_mul(-(1 << 64), 1 << 63), (MIN, False, False))
    check("MUL -2^127 * -1", model.op_mul(MIN, -1), (0, True, False))
    check("MUL 10^29 * 10^10", model.op_mul(10 ** 29, 10 ** 10), (0, True, False))

    # MULR near the range limit at K = 0, 10 and 38
    check("MULR 10^29 * 10^10 K=10", model.op_mulr(10 ** 29, 10 ** 10, 10), (10 ** 29, False, False))
    check("MULR 2^64 * 2^63 K=0", model.op_mulr(1 << 64, 1 << 63, 0), (0, True, False))
    check("MULR -2^64 * 2^63 K=0", model.op_mulr(-(1 << 64), 1 << 63, 0), (MIN, False, False))
    check("MULR -2^127 * -1 K=0", model.op_mulr(MIN, -1, 0), (0, True, False))
    check("MULR -2^127 * -2^127 K=0", model.op_mulr(MIN, MIN, 0), (0, True, False))
    third = ((1 << 128) - 1) // 3
    for k in (10, 38):
        d = 10 ** k
        # third * 1.5 * 10^K is exactly (2^127 - 1/2) * 10^K, a tie at the limit
        tie_factor = 3 * 5 ** k * 2 ** (k - 1)
        check(f"MULR max * 10^K K={k}", model.op_mulr(MAX, d, k), (MAX, False, False))
        check(f"MULR min * 10^K K={k}", model.op_mulr(MIN, d, k), (MIN, False, False))
        check(f"MULR max * -10^K K={k}", model.op_mulr(MAX, -d, k), (-MAX, False, False))
        check(f"MULR min * -10^K K={k}", model.op_mulr(MIN, -d, k), (0, True, False))
        check(f"MULR tie to 2^127 K={k}", model.op_mulr(third, tie_factor, k), (0, True, False))
        check(f"MULR tie to -2^127 K={k}", model.op_mulr(-third, tie_factor, k), (MIN, False, False))
        below = model.op_mulr(third, tie_factor - 1, k)
        check(f"MULR just below tie K={k}", below[1], False)
        check(f"MULR -2^127 * -2^127 K={k}", model.op_mulr(MIN, MIN, k), (0, True, False))
    check("MULR tie - 1 K=38", model.op_mulr(third, 3 * 5 ** 38 * 2 ** 37 - 1, 38), (TOP - 2, False, False))

    check("DIV -2^127 / -1", model.op_div(MIN, -1), (0, True, False))
    check("MOD -2^127 / -1", model.op_mod(MIN, -1), (0, False, False))
    check("DIV -2^127 / 1", model.op_div(MIN, 1), (MIN, False, False))
    check("DIV 7 / -2", model.op_div(7, -2), (-3, False, False))
    check("DIV -7 / 2", model.op_div(-7, 2), (-3, False, False))
    check("MOD 7 / -2", model.op_mod(7, -2), (1, False, False))
    check("MOD -7 / 2", model.op_mod(-7, 2), (-1, False, False))
    check("MOD -2^127 / 10", model.op_mod(MIN, 10), (-(TOP % 10), False, False))
    check("DIV 5 / 0", model.op_div(5, 0), (0, False, True))
    check("DIV 0 / 0", model.op_div(0, 0), (0, False, True))
    check("MOD -5 / 0", model.op_mod(-5, 0), (0, False, True))
    check("DIV -2^127 / 0", model.op_div(MIN, 0), (0, False, True))


# Random cases

def check_random(rng):
    values = edge_values()
    pairs = [(x, y) for x in values for y in values]
    pairs += [(random_value(rng), random_value(rng)) for _ in range(4000)]

    mismatches = {name: None for name in ("ADD", "SUB", "CMP", "MUL", "DIV", "MOD", "ALIGN", "RESCALE", "MULR",
                                          "RESCALE hw", "MULR hw")}

    def note(name, case, got, expected):
        if got != expected and mismatches[name] is None:
            mismatches[name] = (case, got, expected)

    def expect(value):
        return (value, False, False) if model.in_range(value) else (0, True, False)

    for x, y in pairs:
        k = rng.randint(0, 38)
        note("ADD", (x, y), model.op_add(x, y), expect(x + y))
        note("SUB", (x, y), model.op_sub(x, y), expect(x - y))
        note("CMP", (x, y), model.op_cmp(x, y), ((x > y) - (x < y), False, False))
        note("MUL", (x, y), model.op_mul(x, y), expect(x * y))
        note("ALIGN", (x, k), model.op_align(x, k), expect(x * 10 ** k))
        note("RESCALE", (x, k), model.op_rescale(x, k), expect(rounded_reference(x, k)))
        note("MULR", (x, y, k), model.op_mulr(x, y, k), expect(rounded_reference(x * y, k)))
        note("RESCALE hw", (x, k), model.op_rescale_hw(x, k), model.op_rescale(x, k))
        note("MULR hw", (x, y, k), model.op_mulr_hw(x, y, k), model.op_mulr(x, y, k))

        if y != 0:
            quotient, ovf_div, _ = model.op_div(x, y)
            remainder, ovf_mod, _ = model.op_mod(x, y)
            exact = quotient if not ovf_div else TOP
            good = x == exact * y + remainder and abs(remainder) < abs(y) and not ovf_mod
            good = good and (remainder == 0 or (remainder < 0) == (x < 0)) and abs(exact * y) <= abs(x)
            note("DIV", (x, y), ovf_div, (x, y) == (MIN, -1))
            note("MOD", (x, y), good, True)

    for name, mismatch in mismatches.items():
        check(f"random {name}", mismatch, None)

    # MULR around the range limit for every K, through both implementations
    first_error = None
    outcomes = set()
    for k in range(39):
        d = 10 ** k
        for target in (MAX - 1, MAX, TOP, TOP + 1):
            for _ in range(10):
                x = rng.choice((1, -1)) * rng.randrange(3 * TOP // 4, TOP)
                base = target * d // abs(x)
                for y in [sign * y for y in range(base - 2, base + 3) for sign in (1, -1)]:
                    if not model.in_range(y):
                        continue
                    exact = model.op_mulr(x, y, k)
                    outcomes.add(exact[1])
                    if exact != model.op_mulr_hw(x, y, k) or exact != expect(rounded_reference(x * y, k)):
                        first_error = first_error or (x, y, k)
        for _ in range(40):
            x = rng.choice((1, -1)) * rng.randrange(TOP // 2, TOP)
            y = rng.choice((1, -1)) * rng.randrange(d // 4 + 1, 3 * d + 1)
            y = max(MIN, min(MAX, y))
            if model.op_mulr(x, y, k) != model.op_mulr_hw(x, y, k):
                first_error = first_error or (x, y, k)
    check("MULR limit sweep reaches both sides", outcomes, {False, True})
    check("MULR limit sweep, exact against table", first_error, None)


# Commands and legality

def check_commands():
    check("encode ADD", encode_cmd(OP_ADD, TILE_A, TILE_B, TILE_R, 0, 2048), 0x10000480)
    check("encode LOAD T", encode_cmd(OP_LOAD, 0, 0, TILE_T, 0, 167), (167 << 17) | (3 << 9) | 9)
    word = encode_cmd(OP_MULR, TILE_B, TILE_A, TILE_R, 38, 4095, rsvd=1)
    check("decode", decode_cmd(word), model.Command(OP_MULR, TILE_B, TILE_A, TILE_R, 38, 4095, 1))
    check("decode ignores 31:29", decode_cmd(word | 0xE0000000), decode_cmd(word))

    scales = [2, 2, 0, 0]

    def verdict(op, x, y, dst, k, count, rsvd=0, tile_scales=scales):
        return legal(encode_cmd(op, x, y, dst, k, count, rsvd), tile_scales)

    # legal commands and their scales
    check("legal ADD", verdict(OP_ADD, TILE_A, TILE_B, TILE_R, 0, 2048), (True, 2))
    check("legal CMP scale", verdict(OP_CMP, TILE_A, TILE_B, TILE_R, 0, 1), (True, 0))
    check("legal ALIGN", verdict(OP_ALIGN, TILE_A, TILE_A, TILE_R, 36, 8), (True, 38))
    check("legal ALIGN ignores SRC_Y", verdict(OP_ALIGN, TILE_A, TILE_R, TILE_R, 3, 8), (True, 5))
    check("legal MUL", verdict(OP_MUL, TILE_A, TILE_B, TILE_R, 0, 8), (True, 4))
    check("legal RESCALE", verdict(OP_RESCALE, TILE_A, TILE_B, TILE_R, 2, 8), (True, 0))
    check("legal MULR", verdict(OP_MULR, TILE_A, TILE_B, TILE_R, 4, 8), (True, 0))
    check("legal DIV", verdict(OP_DIV, TILE_A, TILE_R, TILE_B, 0, 8), (True, 2))
    check("legal MOD", verdict(OP_MOD, TILE_A, TILE_B, TILE_R, 0, 8), (True, 2))
    check("legal ADD from T", verdict(OP_ADD, TILE_T, TILE_R, TILE_A, 0, 8, tile_scales=[0, 0, 0, 0]), (True, 0))
    check("legal LOAD T", verdict(OP_LOAD, 0, 0, TILE_T, 0, 256), (True, 0))
    check("legal LOAD A", verdict(OP_LOAD, 0, 0, TILE_A, 38, 512), (True, 38))
    check("legal STORE", verdict(OP_STORE, TILE_R, 0, 0, 0, 512), (True, None))
    check("legal STORE T", verdict(OP_STORE, TILE_T, 0, 0, 0, 512), (True, None))
    check("legal MULR at 38", verdict(OP_MULR, TILE_A, TILE_B, TILE_R, 0, 8, tile_scales=[19, 19, 0, 0]), (True, 38))

    # one case for each rule
    illegal = (False, None)
    for op in range(11, 16):
        check(f"illegal OP {op}", verdict(op, TILE_A, TILE_B, TILE_R, 0, 8), illegal)
    check("illegal RSVD", verdict(OP_ADD, TILE_A, TILE_B, TILE_R, 0, 8, rsvd=1), illegal)
    check("illegal RSVD on STORE", verdict(OP_STORE, TILE_A, 0, 0, 0, 8, rsvd=1), illegal)
    check("illegal COUNT 0 ADD", verdict(OP_ADD, TILE_A, TILE_B, TILE_R, 0, 0), illegal)
    check("illegal COUNT 0 LOAD", verdict(OP_LOAD, 0, 0, TILE_A, 0, 0), illegal)
    check("illegal COUNT 0 STORE", verdict(OP_STORE, TILE_A, 0, 0, 0, 0), illegal)
    check("illegal COUNT 2049", verdict(OP_ADD, TILE_A, TILE_B, TILE_R, 0, 2049), illegal)
    check("illegal LOAD A 513", verdict(OP_LOAD, 0, 0, TILE_A, 0, 513), illegal)
    check("illegal STORE R 513", verdict(OP_STORE, TILE_R, 0, 0, 0, 513), illegal)
    check("illegal LOAD T 257", verdict(OP_LOAD, 0, 0, TILE_T, 0, 257), illegal)
    check("illegal DST T", verdict(OP_ADD, TILE_A, TILE_B, TILE_T, 0, 8), illegal)
    check("illegal DST = SRC_X", verdict(OP_RESCALE, TILE_A, TILE_B, TILE_A, 0, 8), illegal)
    check("illegal SRC_Y = SRC_X", verdict(OP_SUB, TILE_A, TILE_A, TILE_R, 0, 8), illegal)
    check("illegal SRC_Y = DST", verdict(OP_MOD, TILE_A, TILE_R, TILE_R, 0, 8), illegal)
    check("illegal ALIGN from T", verdict(OP_ALIGN, TILE_T, TILE_B, TILE_R, 0, 8, tile_scales=[0] * 4), illegal)
    check("illegal RESCALE from T", verdict(OP_RESCALE, TILE_T, TILE_B, TILE_R, 0, 8, tile_scales=[0] * 4), illegal)
    check("illegal MULR SRC_X T", verdict(OP_MULR, TILE_T, TILE_B, TILE_R, 0, 8, tile_scales=[0] * 4), illegal)
    check("illegal MULR SRC_Y T", verdict(OP_MULR, TILE_A, TILE_T, TILE_R, 0, 8, tile_scales=[0] * 4), illegal)
    check("illegal ALIGN K 39", verdict(OP_ALIGN, TILE_A, TILE_B, TILE_R, 39, 8, tile_scales=[0] * 4), illegal)
    check("illegal RESCALE K 39", verdict(OP_RESCALE, TILE_A, TILE_B, TILE_R, 39, 8, tile_scales=[38] * 4), illegal)
    check("illegal MULR K 39", verdict(OP_MULR, TILE_A, TILE_B, TILE_R, 39, 8, tile_scales=[20] * 4), illegal)
    check("illegal LOAD K 39", verdict(OP_LOAD, 0, 0, TILE_A, 39, 8), illegal)
    check("illegal ADD scales", verdict(OP_ADD, TILE_A, TILE_R, TILE_B, 0, 8), illegal)
    check("illegal SUB scales", verdict(OP_SUB, TILE_A, TILE_R, TILE_B, 0, 8), illegal)
    check("illegal CMP scales", verdict(OP_CMP, TILE_A, TILE_R, TILE_B, 0, 8), illegal)
    check("illegal MOD scales", verdict(OP_MOD, TILE_A, TILE_R, TILE_B, 0, 8), illegal)
    check("illegal ALIGN scale", verdict(OP_ALIGN, TILE_A, TILE_B, TILE_R, 37, 8), illegal)
    check("illegal MUL scale", verdict(OP_MUL, TILE_A, TILE_B, TILE_R, 0, 8, tile_scales=[20, 19, 0, 0]), illegal)
    check("illegal RESCALE scale", verdict(OP_RESCALE, TILE_A, TILE_B, TILE_R, 3, 8), illegal)
    check("illegal MULR K", verdict(OP_MULR, TILE_A, TILE_B, TILE_R, 5, 8), illegal)
    check("illegal MULR result", verdict(OP_MULR, TILE_A, TILE_B, TILE_R, 0, 8, tile_scales=[20, 19, 0, 0]), illegal)
    check("illegal DIV scales", verdict(OP_DIV, TILE_R, TILE_A, TILE_B, 0, 8), illegal)

    # unused fields are ignored
    check("K field unused by ADD", verdict(OP_ADD, TILE_A, TILE_B, TILE_R, 63, 8), (True, 2))
    check("LOAD SRC fields unused", verdict(OP_LOAD, TILE_T, TILE_T, TILE_R, 1, 8), (True, 1))


# Layout, array and streams

def filled_array(rng, tiles=(TILE_A, TILE_B, TILE_R)):
    array = model.Array()
    for tile in tiles:
        rows = [random_value(rng) for _ in range(model.TILE_ROWS)]
        array.load(encode_cmd(OP_LOAD, 0, 0, tile, 0, 512), model.load_beats(tile, rows))
    return array


def check_layout(rng):
    check("lane_entry 0", model.lane_entry(0), (0, 0))
    check("lane_entry 13", model.lane_entry(13), (5, 1))
    check("lane_entry 2047", model.lane_entry(2047), (7, 255))
    check("lane_plan 13", model.lane_plan(13), (2, [True] * 5 + [False] * 3))
    check("lane_plan 16", model.lane_plan(16), (2, [True] * 8))
    check("lane_plan 1", model.lane_plan(1), (1, [True] + [False] * 7))
    check("lane_plan 2048", model.lane_plan(2048), (256, [True] * 8))

    rows = [random_value(rng) for _ in range(model.TILE_ROWS)]
    beats = model.load_beats(TILE_A, rows)
    check("LOAD beats", len(beats), 512)
    layout_ok = True
    for beat_index, beat in enumerate(beats):
        quarters = model.unpack_beat(beat)
        entry = beat_index // 2
        for quarter in range(4):
            lane = quarter + 4 * (beat_index % 2)
            field = (beat >> (128 * quarter)) & model.VALUE_MASK
            layout_ok = layout_ok and quarters[quarter] == rows[model.row_of(lane, entry)]
            layout_ok = layout_ok and field == model.to_unsigned(rows[model.row_of(lane, entry)])
    check("beat 2n lanes 0-3, 2n+1 lanes 4-7", layout_ok, True)

    array = model.Array()
    taken = array.load(encode_cmd(OP_LOAD, 0, 0, TILE_B, 7, 512), beats)
    check("LOAD takes 512 beats", taken, 512)
    check("LOAD rows", array.tiles[TILE_B], rows)
    check("LOAD scale", array.scales[TILE_B], 7)
    check("LOAD flags", array.flags, 0)
    check("STORE round trip", array.store(encode_cmd(OP_STORE, TILE_B, 0, 0, 0, 512)), beats)
    check("STORE partial", array.store(encode_cmd(OP_STORE, TILE_B, 0, 0, 0, 5)), beats[:5])
    check("STORE of unknown rows", array.store(encode_cmd(OP_STORE, TILE_A, 0, 0, 0, 2)), [None, None])
    check("LOAD pads the last beat", model.load_beats(TILE_R, [1, -1]), [model.pack_beat([1, -1, 0, 0])])

    table = model.table_entries()
    table_beats = model.load_beats(TILE_T, table)
    check("T beats", len(table_beats), 167)
    check("T beat in four quarters", model.unpack_beat(table_beats[65]), [model.to_signed(table[65])] * 4)
    array.load(encode_cmd(OP_LOAD, 0, 0, TILE_T, 0, len(table_beats)), table_beats)
    t_ok = all(array.tiles[TILE_T][model.row_of(lane, entry)] == model.to_signed(table.get(entry, 0))
               for entry in range(167) for lane in range(8))
    check("T entry n in every lane", t_ok, True)
    check("T row beyond the packet unknown", array.tiles[TILE_T][167 * 8], None)
    mixed = model.pack_beat([10, 11, 12, 13])
    array.load(encode_cmd(OP_LOAD, 0, 0, TILE_T, 0, 1), [mixed])
    check("T lane l takes quarter l mod 4", array.tiles[TILE_T][0:8], [10, 11, 12, 13, 10, 11, 12, 13])
    check("STORE T layout", array.store(encode_cmd(OP_STORE, TILE_T, 0, 0, 0, 2)),
          [mixed, mixed])


def check_packets(rng):
    rows = [random_value(rng) for _ in range(64)]
    beats = model.load_beats(TILE_A, rows)

    array = model.Array()
    old = list(range(model.TILE_ROWS))
    array.tiles[TILE_A] = list(old)
    taken = array.load(encode_cmd(OP_LOAD, 0, 0, TILE_A, 3, 8), beats[:8], tlast=2)
    check("short LOAD takes up to tlast", taken, 3)
    check("short LOAD flag", array.flags, FLAG_LOAD_SHORT)
    check("short LOAD rows written", array.tiles[TILE_A][:12], rows[:12])
    check("short LOAD rows kept", array.tiles[TILE_A][12:], old[12:])
    check("short LOAD scale", array.scales[TILE_A], 3)

    array = model.Array()
    array.tiles[TILE_A] = list(old)
    taken = array.load(encode_cmd(OP_LOAD, 0, 0, TILE_A, 0, 4), beats[:11])
    check("long LOAD takes up to tlast", taken, 11)
    check("long LOAD flag", array.flags, FLAG_LOAD_LONG)
    check("long LOAD rows written", array.tiles[TILE_A][:16], rows[:16])
    check("long LOAD drops the rest", array.tiles[TILE_A][16:], old[16:])

    array = model.Array()
    taken = array.load(encode_cmd(OP_LOAD, 0, 0, TILE_A, 0, 4), beats[:10], tlast=3)
    check("exact LOAD leaves later beats", (taken, array.flags), (4, 0))

    taken = array.load(encode_cmd(OP_LOAD, 0, 0, TILE_A, 40, 4), beats[:4])
    check("illegal LOAD takes no beat", (taken, array.flags), (0, FLAG_ILLEGAL))
    check("illegal LOAD keeps scale", array.scales[TILE_A], 0)
    check("done count", array.done_count, 2)


def check_array(rng):
    # masked last entry
    array = filled_array(rng)
    before = [list(tile) for tile in array.tiles]
    count = 13
    array.tiles[TILE_B][count:] = [0] * (model.TILE_ROWS - count)
    array.tiles[TILE_B][:count] = [value or 1 for value in array.tiles[TILE_B][:count]]
    flags = array.execute(encode_cmd(OP_DIV, TILE_A, TILE_B, TILE_R, 0, count))
    check("masked zero divisor raises no DBZ", flags, 0)
    check("rows beyond COUNT kept", array.tiles[TILE_R][count:], before[TILE_R][count:])
    expected = [model.op_div(x, y)[0] for x, y in zip(array.tiles[TILE_A][:count], array.tiles[TILE_B][:count])]
    check("rows below COUNT written", array.tiles[TILE_R][:count], expected)
    flags = array.execute(encode_cmd(OP_DIV, TILE_A, TILE_B, TILE_R, 0, count + 1))
    check("zero divisor in COUNT raises DBZ", flags, FLAG_DBZ)

    # unknown rows beyond COUNT are never read
    array = model.Array()
    array.load(encode_cmd(OP_LOAD, 0, 0, TILE_A, 0, 3), model.load_beats(TILE_A, list(range(12))))
    array.load(encode_cmd(OP_LOAD, 0, 0, TILE_B, 0, 3), model.load_beats(TILE_B, [2] * 12))
    array.execute(encode_cmd(OP_MUL, TILE_A, TILE_B, TILE_R, 0, 11))
    check("MUL over 11 rows", array.tiles[TILE_R][:12], [2 * value for value in range(11)] + [None])

    # in-order sequence with scales, flags and done count
    array = model.Array()
    load = encode_cmd(OP_LOAD, 0, 0, TILE_A, 2, 1)
    array.load(load, model.load_beats(TILE_A, [1234, -1250, MAX, 5]))
    array.load(encode_cmd(OP_LOAD, 0, 0, TILE_B, 1, 1), model.load_beats(TILE_B, [20, 10, 2, 0]))
    check("MUL flags", array.execute(encode_cmd(OP_MUL, TILE_A, TILE_B, TILE_R, 0, 4)), FLAG_OVF)
    check("MUL rows", array.tiles[TILE_R][:4], [24680, -12500, 0, 0])
    check("MUL scale", array.scales[TILE_R], 3)
    check("RESCALE flags", array.execute(encode_cmd(OP_RESCALE, TILE_R, 0, TILE_A, 2, 4)), 0)
    check("RESCALE sees MUL", array.tiles[TILE_A][:4], [247, -125, 0, 0])
    check("RESCALE scale", array.scales[TILE_A], 1)
    check("illegal ADD", array.execute(encode_cmd(OP_ADD, TILE_A, TILE_R, TILE_B, 0, 4)), FLAG_ILLEGAL)
    check("illegal ADD writes nothing", array.tiles[TILE_B][:4], [20, 10, 2, 0])
    check("DIV by zero", array.execute(encode_cmd(OP_DIV, TILE_R, TILE_B, TILE_A, 0, 4)), FLAG_DBZ)
    check("DIV rows", array.tiles[TILE_A][:4], [1234, -1250, 0, 0])
    check("DIV scale", array.scales[TILE_A], 2)
    check("sticky flags", array.flags, FLAG_OVF | FLAG_ILLEGAL | FLAG_DBZ)
    check("done count", array.done_count, 6)
    array.clear_flags(FLAG_OVF | FLAG_DBZ)
    check("FLAGS W1C", array.flags, FLAG_ILLEGAL)

    array.core_reset(dropped=2)
    check("core reset scales", array.scales, [0, 0, 0, 0])
    check("core reset keeps tiles", array.tiles[TILE_A][:4], [1234, -1250, 0, 0])
    check("CMD_LOST", array.flags, FLAG_ILLEGAL | FLAG_CMD_LOST)
    array.fabric_reset()
    check("fabric reset", (array.flags, array.done_count), (0, 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--fault", choices=["half-even"],
                        help="swap in a wrong rounding to show that the check catches it")
    args = parser.parse_args()

    if args.fault == "half-even":
        def round_half_even(n, d):
            quotient, remainder = divmod(n, d)
            if 2 * remainder > d or (2 * remainder == d and quotient % 2):
                return quotient + 1
            return quotient
        model.round_magnitude = round_half_even
        print("fault injected: RESCALE and MULR round half to even")

    rng = random.Random(args.seed)
    check_table()
    check_one_correction(rng)
    check_rounding()
    check_directed()
    check_random(rng)
    check_commands()
    check_layout(rng)
    check_packets(rng)
    check_array(rng)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
