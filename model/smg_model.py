#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

# SIZES
ANTENNAS = 8
TAPS = 128
CODES = 16
CHIPS_PER_CODE = 16
WINDOW_TAPS = 16
RESPONSE_CHIPS = 31
FACTOR_ELEMENTS = 28
FACTOR_BEATS = 9
TAP_BEATS = 2 * TAPS
SLOT_BEATS = FACTOR_BEATS + TAP_BEATS
LAG = 16

# NUMBER FORMATS
TAP_BITS = 16
FACTOR_BITS = 14
CONVOLVER_BITS = 21
SCALED_BITS = 16
SOLVER_ACC_BITS = 30
SOLVER_BITS = 18
SOLVED_BITS = 12
PRODUCT_BITS = 25
GRAM_ACC_BITS = 28
GRAM_BITS = 20

# CYCLE BUDGET
SLOT_LANE_CYCLES = 36000
GRAM_LISTS = {
    2: [[0, 15, 1, 14, 2, 13, 3, 12], [4, 11, 5, 10, 6, 9, 7, 8]],
    3: [[14, 15, 12, 10], [13, 11, 8, 9, 2], [0, 1, 3, 4, 5, 6, 7]],
    4: [[0, 15, 1, 14], [2, 13, 3, 12], [4, 11, 5, 10], [6, 9, 7, 8]],
    5: [[14, 10, 0], [15, 8, 2], [12, 13, 1], [11, 9, 6], [3, 4, 5, 7]],
}


# FIXED-POINT HELPERS
def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def limits(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def fits(x, bits):
    low, high = limits(bits)
    return low <= x <= high


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def unsigned(x, bits):
    return x & ((1 << bits) - 1)


def rotate(value, chip):
    re, im = value
    if chip == 0:
        return re, im
    if chip == 1:
        return -im, re
    if chip == 2:
        return -re, -im
    return im, -re


class Saturation:
    """Counts saturated parts (real and imaginary separately) per stage."""

    STAGES = ("bs", "s", "y")

    def __init__(self):
        self.high = dict.fromkeys(self.STAGES, 0)
        self.low = dict.fromkeys(self.STAGES, 0)
        self.total = dict.fromkeys(self.STAGES, 0)

    def clamp(self, stage, x, bits):
        low, high = limits(bits)
        self.total[stage] += 1
        if x > high:
            self.high[stage] += 1
            return high
        if x < low:
            self.low[stage] += 1
            return low
        return x

    def count(self, stage):
        return self.high[stage] + self.low[stage]

    def add(self, other):
        for stage in self.STAGES:
            self.high[stage] += other.high[stage]
            self.low[stage] += other.low[stage]
            self.total[stage] += other.total[stage]


def check_width(x, bits, what):
    if not fits(x, bits):
        raise ArithmeticError(f"{what} = {x} does not fit {bits} bits")


# INPUTS
@dataclass
class Slot:
    factor_l: list  # 28 (re, im), element e = i(i-1)/2 + j for L_ij
    factor_r: list  # 8 unsigned reciprocals
    taps: list  # taps[a][j] = (re, im)
    ignored: list = field(default_factory=lambda: [0] * FACTOR_BEATS)  # bits the block must ignore, per factor beat

    def l(self, i, j):
        return self.factor_l[i * (i - 1) // 2 + j]


@dataclass
class CodeTable:
    chips: list  # chips[k][m], 0 to 3
    windows: list  # windows[k], 0 to 127
    count: int


# CONVOLVER
def convolve(slot, chips, window):
    b = []
    for a in range(ANTENNAS):
        taps = slot.taps[a]
        row = []
        for n in range(RESPONSE_CHIPS):
            re = im = 0
            for j in range(max(0, n - (CHIPS_PER_CODE - 1)), min(WINDOW_TAPS - 1, n) + 1):
                term_re, term_im = rotate(taps[(window + j) % TAPS], chips[n - j])
                re += term_re
                im += term_im
            check_width(re, CONVOLVER_BITS, "b")
            check_width(im, CONVOLVER_BITS, "b")
            row.append((re, im))
        b.append(row)
    return b


def scale(b, saturation):
    return [[(saturation.clamp("bs", rnd(re, 4), SCALED_BITS),
              saturation.clamp("bs", rnd(im, 4), SCALED_BITS)) for re, im in row] for row in b]


# WHITENING SOLVER
def whiten_chip(slot, inputs, saturation):
    """Forward substitution across the antennas of one chip."""
    acc = []
    s = []
    y = []
    for i in range(ANTENNAS):
        acc_re = inputs[i][0] << 8
        acc_im = inputs[i][1] << 8
        for j in range(i):
            l_re, l_im = slot.l(i, j)
            y_re, y_im = y[j]
            acc_re -= l_re * y_re - l_im * y_im
            acc_im -= l_re * y_im + l_im * y_re
        check_width(acc_re, SOLVER_ACC_BITS, "acc")
        check_width(acc_im, SOLVER_ACC_BITS, "acc")
        s_re = saturation.clamp("s", rnd(acc_re, 8), SOLVER_BITS)
        s_im = saturation.clamp("s", rnd(acc_im, 8), SOLVER_BITS)
        r = slot.factor_r[i]
        acc.append((acc_re, acc_im))
        s.append((s_re, s_im))
        y.append((saturation.clamp("y", rnd(r * s_re, 17), SOLVED_BITS),
                  saturation.clamp("y", rnd(r * s_im, 17), SOLVED_BITS)))
    return acc, s, y


# GRAM ACCUMULATOR
def conj_product(first, second):
    """conj(first) * second, exact."""
    re = first[0] * second[0] + first[1] * second[1]
    im = first[0] * second[1] - first[1] * second[0]
    check_width(re, PRODUCT_BITS, "p")
    check_width(im, PRODUCT_BITS, "p")
    return re, im


def gram_entry(y, k, l, lag):
    acc_re = acc_im = 0
    for a in range(ANTENNAS):
        for n in range(lag, RESPONSE_CHIPS):
            re, im = conj_product(y[k][a][n], y[l][a][n - lag])
            acc_re += re >> 4
            acc_im += im >> 4
    check_width(acc_re, GRAM_ACC_BITS, "Gram acc")
    check_width(acc_im, GRAM_ACC_BITS, "Gram acc")
    entry = rnd(acc_re, 8), rnd(acc_im, 8)
    check_width(entry[0], GRAM_BITS, "Gram entry")
    check_width(entry[1], GRAM_BITS, "Gram entry")
    return entry


# CARRIER-SLOT
@dataclass
class Result:
    count: int
    b: list  # b[k][a][n]
    bs: list  # bs[k][a][n]
    acc: list  # acc[k][n][i]
    s: list  # s[k][n][i]
    y: list  # y[k][a][n]
    t0: list  # t0[k][l], l <= k
    t1: list  # t1[k][l], l < K
    saturation: Saturation


def compute(slot, table):
    count = table.count
    if not 1 <= count <= CODES:
        raise ValueError(f"code count {count} outside 1 to {CODES}")
    saturation = Saturation()
    b, bs, acc, s, y = [], [], [], [], []

    for k in range(count):
        code_b = convolve(slot, table.chips[k], table.windows[k])
        code_bs = scale(code_b, saturation)
        code_acc, code_s = [], []
        code_y = [[None] * RESPONSE_CHIPS for _ in range(ANTENNAS)]
        for n in range(RESPONSE_CHIPS):
            chip_acc, chip_s, chip_y = whiten_chip(slot, [code_bs[a][n] for a in range(ANTENNAS)], saturation)
            code_acc.append(chip_acc)
            code_s.append(chip_s)
            for a in range(ANTENNAS):
                code_y[a][n] = chip_y[a]
        b.append(code_b)
        bs.append(code_bs)
        acc.append(code_acc)
        s.append(code_s)
        y.append(code_y)

    t0 = [[gram_entry(y, k, l, 0) for l in range(k + 1)] for k in range(count)]
    t1 = [[gram_entry(y, k, l, LAG) for l in range(count)] for k in range(count)]
    return Result(count, b, bs, acc, s, y, t0, t1, saturation)


# OUTPUT BEATS
def pack_complex(value, bits):
    return unsigned(value[0], bits) | unsigned(value[1], bits) << bits


def gram_block(result, k):
    entries = result.t0[k] + result.t1[k]
    beats = []
    for beat in range((len(entries) + 2) // 3):
        word = k << 124 | beat << 120
        for place, entry in enumerate(entries[3 * beat:3 * beat + 3]):
            word |= pack_complex(entry, GRAM_BITS) << (40 * place)
        beats.append(word)
    return beats


def gram_beats(result):
    return [beat for k in range(result.count) for beat in gram_block(result, k)]


def response_beats(result):
    beats = []
    for pair in range((result.count + 1) // 2):
        for n in range(RESPONSE_CHIPS):
            group = 0
            for a in range(ANTENNAS):
                word = pack_complex(result.y[2 * pair][a][n], SOLVED_BITS)
                if 2 * pair + 1 < result.count:
                    word |= pack_complex(result.y[2 * pair + 1][a][n], SOLVED_BITS) << 24
                group |= word << (48 * a)
            beats.extend((group >> (128 * q)) & ((1 << 128) - 1) for q in range(3))
    return beats


# INPUT BEATS
def slot_beats(slot):
    beats = []
    for beat in range(7):
        word = slot.ignored[beat]
        for m in range(4):
            element = slot.factor_l[4 * beat + m]
            word |= (unsigned(element[0], FACTOR_BITS) | unsigned(element[1], FACTOR_BITS) << 16) << (32 * m)
        beats.append(word)
    for beat in (7, 8):
        word = slot.ignored[beat]
        for m in range(4):
            word |= unsigned(slot.factor_r[4 * (beat - 7) + m], FACTOR_BITS) << (32 * m)
        beats.append(word)
    for j in range(TAPS):
        for g in range(2):
            word = 0
            for m in range(4):
                word |= pack_complex(slot.taps[4 * g + m][j], TAP_BITS) << (32 * m)
            beats.append(word)
    return beats


def ignored_mask(beat):
    """Bits of a factor beat that the block must not use."""
    used = 0x3FFF3FFF if beat < 7 else 0x00003FFF
    return sum((0xFFFFFFFF ^ used) << (32 * m) for m in range(4))


def element(word, m):
    return (word >> (32 * m)) & 0xFFFFFFFF


def decode_slot(beats):
    if len(beats) != SLOT_BEATS:
        raise ValueError(f"{len(beats)} beats, expected {SLOT_BEATS}")
    factor_l = [(signed(element(beats[e // 4], e % 4), FACTOR_BITS),
                 signed(element(beats[e // 4], e % 4) >> 16, FACTOR_BITS)) for e in range(FACTOR_ELEMENTS)]
    factor_r = [element(beats[7 + i // 4], i % 4) & 0x3FFF for i in range(ANTENNAS)]
    taps = [[None] * TAPS for _ in range(ANTENNAS)]
    for j in range(TAPS):
        for a in range(ANTENNAS):
            word = element(beats[FACTOR_BEATS + 2 * j + a // 4], a % 4)
            taps[a][j] = (signed(word, TAP_BITS), signed(word >> 16, TAP_BITS))
    ignored = [beats[beat] & ignored_mask(beat) for beat in range(FACTOR_BEATS)]
    return Slot(factor_l, factor_r, taps, ignored)


# CODE TABLE WORDS
def table_words(table):
    code_words = [sum(chip << (2 * m) for m, chip in enumerate(chips)) for chips in table.chips]
    return code_words + list(table.windows) + [table.count]


def decode_table(words):
    if len(words) != 2 * CODES + 1:
        raise ValueError(f"{len(words)} table words, expected {2 * CODES + 1}")
    chips = [[(word >> (2 * m)) & 3 for m in range(CHIPS_PER_CODE)] for word in words[:CODES]]
    windows = [word & 0x7F for word in words[CODES:2 * CODES]]
    return CodeTable(chips, windows, words[2 * CODES] & 0x1F)


# HEX FILES
def read_hex(path):
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def write_hex(path, words, digits, header):
    with open(path, "w") as stream:
        stream.write(header + "\n")
        for word in words:
            stream.write(f"{word:0{digits}x}\n")


# CYCLE BUDGET
def gram_cycles(k, count):
    return 8 * (RESPONSE_CHIPS * ((k >> 1) + 1) + 15 * ((count + 1) // 2))


def front_end_code_cycles():
    """Convolver bound: two taps a cycle, eight antennas, every chip."""
    total = 0
    for n in range(RESPONSE_CHIPS):
        taps = min(WINDOW_TAPS - 1, n) - max(0, n - (CHIPS_PER_CODE - 1)) + 1
        total += (taps + 1) // 2
    return ANTENNAS * total


def budget(lanes, count=CODES):
    lists = GRAM_LISTS[lanes]
    if sorted(k for codes in lists for k in codes) != list(range(CODES)):
        raise ValueError(f"Gram lists for LANES = {lanes} do not hold every code once")
    gram = max(sum(gram_cycles(k, count) for k in codes if k < count) for codes in lists)
    codes_per_lane = max(sum(1 for k in range(count) if k % lanes == lane) for lane in range(lanes))
    front_end = front_end_code_cycles() * codes_per_lane
    return gram, front_end, SLOT_LANE_CYCLES // lanes


def print_budget():
    print(f"{'LANES':>5} {'Gram lane':>10} {'front end':>10} {'bound':>7} {'margin':>7}  result")
    failed = False
    for lanes in sorted(GRAM_LISTS):
        gram, front_end, bound = budget(lanes)
        margin = bound - max(gram, front_end)
        failed |= margin < 0
        print(f"{lanes:>5} {gram:>10,} {front_end:>10,} {bound:>7,} {margin:>7,}  {'ok' if margin >= 0 else 'MISSED'}")
    return not failed


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-exact model of the system-matrix generator.")
    parser.add_argument("--budget", action="store_true", help="print the cycle budget per LANES and check it")
    parser.add_argument("--slot", help="estimate beats of a carrier-slot (hex, one beat a line)")
    parser.add_argument("--table", help="code table words (hex, 33 lines)")
    parser.add_argument("--gram", help="write the expected Gram beats here")
    parser.add_argument("--resp", help="write the expected response beats here")
    args = parser.parse_args(argv)

    if args.budget:
        return 0 if print_budget() else 1
    if not (args.slot and args.table):
        parser.error("give --budget, or --slot and --table")

    result = compute(decode_slot(read_hex(args.slot)), decode_table(read_hex(args.table)))
    header = "// Expected by model/smg_model.py."
    if args.gram:
        write_hex(args.gram, gram_beats(result), 32, header)
    if args.resp:
        write_hex(args.resp, response_beats(result), 32, header)
    print(" ".join(f"{stage} {result.saturation.count(stage)}/{result.saturation.total[stage]}"
                   for stage in Saturation.STAGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
