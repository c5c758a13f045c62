#!/usr/bin/env python3
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import contexts as ctx
from cabac import default_rate_table, update
from coder import BinCoder
from engine import LAST8_MAP, SIG8_MAP, Engine, Header, Path
from numerics import clip_pixel, dequantise, inverse8
from tables import SCAN8

OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
NOTE = "// written by model/gen_cases.py, do not edit"

BANK_QP = [0x010, 0x018]
BANK_LAMBDA = [0x014, 0x01C]
RATE_TABLE = 0x100
WRITE = 1
READ = 2
OKAY = 0
ERROR = 1


def lambda_word(qp):
    factor = 32.0 / (0.85 * 2.0 ** ((qp - 12) / 3.0))
    exponent = 0
    while factor * 2 ** (exponent + 1) < 4096 and exponent < 31:
        exponent += 1
    mantissa = min(4095, int(factor * 2 ** exponent + 0.5))
    return (exponent << 16) | mantissa


def rate_table_words(table):
    return [sum(table[4 * i + j] << (8 * j) for j in range(4)) for i in range(32)]


# pictures

def picture(width, height, style, seed):
    generator = random.Random(seed)
    pixels = [[0] * (16 * width) for _ in range(16 * height)]
    for y in range(16 * height):
        for x in range(16 * width):
            if style == "gradient":
                value = (3 * x + 2 * y) % 256
            elif style == "smooth":
                value = 90 + int(40 * math.sin(x / 11.0) + 30 * math.cos(y / 9.0))
            elif style == "edges":
                value = 40 if (x // 7 + y // 11) % 2 else 200
            elif style == "flat":
                value = 128
            elif style == "noise":
                value = generator.randint(0, 255)
            elif style == "checker":
                value = 255 if (x + y) % 2 else 0
            elif style == "extreme":
                value = 255 if (x // 4 + y // 2) % 2 else 0
            else:
                value = (x * 5 + y * 3) % 256 ^ (generator.randint(0, 31))
            pixels[y][x] = max(0, min(255, value))
    return pixels


def textured(width, height, seed):
    generator = random.Random(seed)
    pixels = [[0] * (16 * width) for _ in range(16 * height)]
    for y in range(16 * height):
        for x in range(16 * width):
            base = 100 + int(50 * math.sin(x / 6.0 + y / 13.0))
            if (x // 16 + y // 16) % 3 == 0:
                base += 60 if (x // 3 + y // 5) % 2 else -60
            pixels[y][x] = max(0, min(255, base + generator.randint(-24, 24)))
    return pixels


# an 8x8 area on a flat picture that quantises to the given levels, keyed by scan position
def place_levels8(pixels, x0, y0, qp, levels):
    coefficients = [[0] * 8 for _ in range(8)]
    for position, level in levels.items():
        v, u = SCAN8[position]
        coefficients[v][u] = dequantise(8, qp, level, v, u)
    residual = inverse8(coefficients)
    for y in range(8):
        for x in range(8):
            pixels[y0 + y][x0 + x] = clip_pixel(128 + residual[y][x])


def block_of(pixels, mb_x, mb_y):
    return [row[16 * mb_x:16 * mb_x + 16] for row in pixels[16 * mb_y:16 * mb_y + 16]]


# records

def header(kind, slice_start, bank, avail, mb_x, mb_y, slice_qp=0):
    left, above, above_right, above_left = avail
    word = kind | (slice_start << 1) | (bank << 2)
    word |= (left << 4) | (above << 5) | (above_right << 6) | (above_left << 7)
    return word | (mb_x << 8) | (mb_y << 16) | (slice_qp << 24)


def decide_record(head, pixels, codes4, codes8):
    beats = [head]
    for slot in range(3):
        beats.append(sum(codes4[b][slot] << (4 * b) for b in range(16)))
    beats.append(sum((codes8[b][0] << (8 * b)) | (codes8[b][1] << (8 * b + 4)) for b in range(4)))
    for y in range(16):
        for half in range(2):
            beats.append(sum(pixels[y][8 * half + i] << (8 * i) for i in range(8)))
    return beats


STATES = 1 << 3
STATES_ONLY = 1 << 30


def update_record(head, pixels, flags, cbp, transform8, states=None):
    right = [pixels[y][15] for y in range(16)]
    bottom = list(pixels[15])
    beats = [head | (STATES if states is not None else 0)]
    beats.append(sum(right[y] << (8 * y) for y in range(8)))
    beats.append(sum(right[8 + y] << (8 * y) for y in range(8)))
    beats.append(sum(bottom[x] << (8 * x) for x in range(8)))
    beats.append(sum(bottom[8 + x] << (8 * x) for x in range(8)))
    beats.append(flags | (cbp << 16) | (transform8 << 20))
    if states is not None:
        beats += ctx.pack_slot(states)
    return beats


def states_record(slice_start, bank, states):
    return [1 | (slice_start << 1) | (bank << 2) | STATES | STATES_ONLY] + [0] * 5 + ctx.pack_slot(states)


class Layout:
    def __init__(self, width):
        self.width = width
        self.slice_of = {}

    def place(self, mb_x, mb_y, slice_id):
        self.slice_of[(mb_x, mb_y)] = slice_id
        mine = slice_id

        def same(x, y):
            return 1 if self.slice_of.get((x, y)) == mine else 0

        left = same(mb_x - 1, mb_y) if mb_x > 0 else 0
        above = same(mb_x, mb_y - 1) if mb_y > 0 else 0
        above_right = same(mb_x + 1, mb_y - 1) if mb_y > 0 and mb_x < self.width - 1 else 0
        above_left = same(mb_x - 1, mb_y - 1) if mb_x > 0 and mb_y > 0 else 0
        return left, above, above_right, above_left


def rotating_codes(generator, count4=3, count8=2):
    codes4 = []
    for _ in range(16):
        codes4.append(generator.sample(range(9), count4) + [15] * (3 - count4))
    codes8 = [generator.sample(range(9), count8) + [15] * (2 - count8) for _ in range(4)]
    return codes4, codes8


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.engine = Engine()
        self.ahb = []
        self.src = []
        self.enc = []
        self.part = 0

    def write(self, address, data, response=OKAY):
        self.ahb.append((self.part, WRITE, response, address, data))
        if response == OKAY:
            self.engine.write_register(address, data)

    def read(self, address, expected, response=OKAY):
        self.ahb.append((self.part, READ, response, address, expected))

    def configure(self, bank, qp, table=None):
        self.write(BANK_QP[bank], qp)
        self.write(BANK_LAMBDA[bank], lambda_word(qp))
        if table is not None:
            for index, word in enumerate(rate_table_words(table)):
                self.write(RATE_TABLE + 4 * index, word)

    def send(self, beats, process=True):
        for index, beat in enumerate(beats):
            self.src.append((self.part, 1 if index == 0 else 0, beat))
        if process:
            for beat in self.engine.process(beats):
                self.enc.append((self.part, beat))

    def save(self):
        with open(os.path.join(OUTPUT, self.name + ".ahb.hex"), "w") as handle:
            handle.write(NOTE + "\n")
            for part, op, response, address, data in self.ahb:
                handle.write("%016x\n" % ((part << 60) | (op << 56) | (response << 52) | (address << 32) | data))
        with open(os.path.join(OUTPUT, self.name + ".src.hex"), "w") as handle:
            handle.write(NOTE + "\n")
            for part, first, beat in self.src:
                handle.write("%018x\n" % ((part << 68) | (first << 64) | beat))
        with open(os.path.join(OUTPUT, self.name + ".enc.hex"), "w") as handle:
            handle.write(NOTE + "\n")
            for part, beat in self.enc:
                handle.write("%020x\n" % ((part << 76) | beat))


# a slice that starts without its own slice QP takes the QP of its bank
def slice_qp_of(case, slice_start, bank, slice_qp):
    if not slice_start:
        return 0
    return case.engine.banks[bank].qp if slice_qp is None else slice_qp


def decide_at(case, layout, pixels, mb_x, mb_y, slice_id, slice_start, bank, codes, slice_qp=None):
    avail = layout.place(mb_x, mb_y, slice_id)
    head = header(0, slice_start, bank, avail, mb_x, mb_y, slice_qp_of(case, slice_start, bank, slice_qp))
    case.send(decide_record(head, block_of(pixels, mb_x, mb_y), codes[0], codes[1]))


def update_at(case, layout, pixels, mb_x, mb_y, slice_id, slice_start, bank, flags, cbp, transform8, slice_qp=None,
              states=None):
    avail = layout.place(mb_x, mb_y, slice_id)
    head = header(1, slice_start, bank, avail, mb_x, mb_y, slice_qp_of(case, slice_start, bank, slice_qp))
    case.send(update_record(head, block_of(pixels, mb_x, mb_y), flags, cbp, transform8, states))


# the states that the coder leaves after an inter macroblock with 8x8 transforms, from the engine's committed
# state and neighbours: luma CBP bins, transform_size_8x8_flag, then the residual of each coded quadrant
def inter_states(engine, head, cbp, transform8, levels):
    header = Header(head)
    coder = BinCoder(engine.rates, engine.committed)
    path = Path(8, engine.committed)
    for quadrant in range(4):
        bit = (cbp >> quadrant) & 1
        coder.code(engine._cbp_context(header, path, quadrant), bit)
        path.cbp |= bit << quadrant
    if cbp:
        coder.code(engine._transform_context(header), transform8)
    for quadrant in range(4):
        if (cbp >> quadrant) & 1:
            coder.block(levels[quadrant], SIG8_MAP, LAST8_MAP, ctx.LEVEL8)
    return coder.states


def inter_at(case, layout, pixels, mb_x, mb_y, slice_id, bank, cbp, levels):
    avail = layout.place(mb_x, mb_y, slice_id)
    head = header(1, 0, bank, avail, mb_x, mb_y)
    transform8 = 1 if cbp else 0
    states = inter_states(case.engine, head, cbp, transform8, levels)
    flags = sum(((cbp >> (b // 4)) & 1) << b for b in range(16))
    case.send(update_record(head, block_of(pixels, mb_x, mb_y), flags, cbp, transform8, states))


def i16_flags(generator):
    flags = generator.getrandbits(16)
    return flags, 15 if flags else 0


# cases

def case_workload():
    case = Case("workload", "one slice at QP 28, an update row above two decide rows of width 8")
    case.configure(0, 28, default_rate_table())
    generator = random.Random(11)
    layout = Layout(8)
    pixels = textured(8, 3, 5)
    for x in range(8):
        flags, cbp = i16_flags(generator)
        update_at(case, layout, pixels, x, 0, 0, 1 if x == 0 else 0, 0, flags, cbp, 0)
    for y in (1, 2):
        for x in range(8):
            decide_at(case, layout, pixels, x, y, 0, 0, 0, rotating_codes(generator))
    return case


def case_r1():
    case = Case("r1", "QP 0 with levels of 15 and above, then an 8x8 block whose trellis drops a lone level")
    case.configure(0, 0, default_rate_table())
    case.configure(1, 12)
    generator = random.Random(21)
    layout = Layout(3)
    styles = ["checker", "extreme", "noise"]
    for x in range(3):
        pixels = picture(3, 1, styles[x], 30 + x)
        decide_at(case, layout, pixels, x, 0, 0, 1 if x == 0 else 0, 0, rotating_codes(generator))

    # the trellis drops the lone level 3 at scan position 60 and takes the DC level from node 0, while node 4's own
    # zero edge still beats the unreached nodes 1 to 3
    pixels = picture(3, 2, "flat", 0)
    place_levels8(pixels, 0, 16, 12, {0: 24, 60: 3})
    codes = ([[2, 15, 15]] * 16, [[2, 15]] * 4)
    decide_at(case, layout, pixels, 0, 1, 1, 1, 1, codes)
    return case


def case_r2():
    case = Case("r2", "decide and update records mixed over two rows")
    case.configure(0, 30, default_rate_table())
    generator = random.Random(31)
    layout = Layout(4)
    pixels = picture(4, 2, "mixed", 3)
    plan = [["d", "u", "d", "u"], ["u", "d", "u", "d"]]
    updates = [(0x0200, 0x4, 0), (0xFFFF, 0xF, 1), (0x0000, 0x0, 0), (0x00F0, 0x2, 0)]
    count = 0
    for y in range(2):
        for x in range(4):
            start = 1 if (x, y) == (0, 0) else 0
            if plan[y][x] == "d":
                decide_at(case, layout, pixels, x, y, 0, start, 0, rotating_codes(generator))
            else:
                flags, cbp, transform8 = updates[count % 4]
                count += 1
                update_at(case, layout, pixels, x, y, 0, start, 0, flags, cbp, transform8)
    return case


def winner_size(case, beats):
    trial = copy.deepcopy(case.engine)
    trial.process(beats)
    return trial.last_winner.size


def case_r3():
    case = Case("r3", "P4 wins, then P8, then P4 again within one slice")
    case.configure(0, 32, default_rate_table())
    generator = random.Random(41)
    layout = Layout(4)
    wanted = [4, 8, 4, 8]
    candidates = [("noise", 1), ("smooth", 2), ("edges", 3), ("gradient", 4), ("mixed", 5), ("flat", 6)]
    for x, size in enumerate(wanted):
        chosen = None
        for attempt in range(40):
            style, seed = candidates[attempt % len(candidates)]
            pixels = picture(4, 1, style, seed + 17 * attempt)
            codes = rotating_codes(random.Random(1000 + attempt))
            saved = dict(layout.slice_of)
            avail = layout.place(x, 0, 0)
            layout.slice_of = saved
            head = header(0, 1 if x == 0 else 0, 0, avail, x, 0, slice_qp_of(case, x == 0, 0, None))
            beats = decide_record(head, block_of(pixels, x, 0), codes[0], codes[1])
            if winner_size(case, beats) == size:
                chosen = (pixels, codes)
                break
        assert chosen is not None, ("r3", x)
        decide_at(case, layout, chosen[0], x, 0, 0, 1 if x == 0 else 0, 0, chosen[1])
    return case


def case_r5():
    case = Case("r5", "above macroblock with only block 9 coded, and P4 quadrants that end all zero")
    case.configure(0, 26, default_rate_table())
    generator = random.Random(51)
    layout = Layout(2)
    pixels = textured(2, 2, 9)
    for y in range(15, 32):
        for x in range(8):
            pixels[y][x] = 128
    update_at(case, layout, pixels, 0, 0, 0, 1, 0, 1 << 9, 0x4, 0)
    update_at(case, layout, pixels, 1, 0, 0, 0, 0, 1 << 15, 0x8, 0)
    west = [((b & 1) | ((b >> 1) & 2)) < 2 for b in range(16)]
    codes4 = [[2, 15, 15] if west[b] else [0, 1, 2] for b in range(16)]
    decide_at(case, layout, pixels, 0, 1, 0, 0, 0, (codes4, [[2, 15], [0, 1], [2, 15], [0, 1]]))
    decide_at(case, layout, pixels, 1, 1, 0, 0, 0, rotating_codes(generator))
    return case


def case_r10():
    case = Case("r10", "band start, slice start mid-row, last column, illegal and out-of-range codes")
    case.configure(0, 34, default_rate_table())
    generator = random.Random(61)
    layout = Layout(4)
    pixels = picture(4, 2, "edges", 7)
    illegal = ([[0, 1, 4]] * 16, [[5, 6], [0, 8]] * 2)
    out_of_range = ([[9, 12, 15]] * 16, [[15, 9], [10, 11]] * 2)
    repeats = ([[3, 3, 7], [1, 1, 1], [8, 2, 8], [0, 0, 0]] * 4, [[4, 4], [2, 2], [7, 7], [6, 6]])
    decide_at(case, layout, pixels, 0, 0, 0, 1, 0, illegal)
    decide_at(case, layout, pixels, 1, 0, 0, 0, 0, out_of_range)
    decide_at(case, layout, pixels, 2, 0, 1, 1, 0, illegal)
    decide_at(case, layout, pixels, 3, 0, 1, 0, 0, repeats)
    decide_at(case, layout, pixels, 0, 1, 1, 0, 0, rotating_codes(generator))
    decide_at(case, layout, pixels, 1, 1, 1, 0, 0, repeats)
    decide_at(case, layout, pixels, 2, 1, 1, 0, 0, rotating_codes(generator))
    decide_at(case, layout, pixels, 3, 1, 1, 0, 0, rotating_codes(generator))
    return case


def case_config():
    case = Case("config", "bank switch at slice starts, refused writes and a changed rate table")
    table = default_rate_table()
    case.configure(0, 24, table)
    case.configure(1, 40)
    case.read(BANK_QP[0], 24)
    case.read(BANK_LAMBDA[0], lambda_word(24))
    case.write(BANK_QP[1], 52, ERROR)
    case.read(BANK_QP[1], 40)
    case.read(RATE_TABLE, 0, ERROR)
    generator = random.Random(71)
    layout = Layout(6)
    pixels = textured(6, 1, 13)
    decide_at(case, layout, pixels, 0, 0, 0, 1, 0, rotating_codes(generator))
    decide_at(case, layout, pixels, 1, 0, 0, 0, 0, rotating_codes(generator))

    case.part = 1
    case.configure(1, 36)
    decide_at(case, layout, pixels, 2, 0, 1, 1, 1, rotating_codes(generator))
    decide_at(case, layout, pixels, 3, 0, 1, 0, 1, rotating_codes(generator))

    case.part = 2
    changed = list(table)
    for state in range(20, 40):
        changed[2 * state + 1] = min(255, changed[2 * state + 1] + 24)
        changed[2 * state] = max(0, changed[2 * state] - 1)
    for index, word in enumerate(rate_table_words(changed)):
        case.write(RATE_TABLE + 4 * index, word)
    decide_at(case, layout, pixels, 4, 0, 2, 1, 0, rotating_codes(generator))
    decide_at(case, layout, pixels, 5, 0, 2, 0, 0, rotating_codes(generator))
    return case


def case_reset():
    case = Case("reset", "core reset in the third record of part 0, then a new slice in part 1")
    case.configure(0, 28, default_rate_table())
    generator = random.Random(81)
    layout = Layout(4)
    pixels = textured(4, 6, 17)
    for x in range(4):
        decide_at(case, layout, pixels, x, 0, 0, 1 if x == 0 else 0, 0, rotating_codes(generator))

    case.part = 1
    banks = case.engine.banks
    case.engine = Engine(case.engine.rates.table)
    case.engine.banks = banks
    for x in range(3):
        decide_at(case, layout, pixels, x, 5, 1, 1 if x == 0 else 0, 0, rotating_codes(generator))
    return case


def case_reset_table():
    case = Case("reset_table", "a changed rate table kept over core resets, then a new slice")
    changed = default_rate_table()
    for state in range(64):
        changed[2 * state + 1] = max(1, changed[2 * state + 1] - 8 * (state % 4))
        changed[2 * state] = min(255, changed[2 * state] + 6)
    case.configure(0, 22, changed)
    generator = random.Random(91)
    layout = Layout(4)
    pixels = textured(4, 4, 23)
    for x in range(4):
        decide_at(case, layout, pixels, x, 0, 0, 1 if x == 0 else 0, 0, rotating_codes(generator))

    case.part = 1
    banks = case.engine.banks
    case.engine = Engine(case.engine.rates.table)
    case.engine.banks = banks
    for x in range(3):
        decide_at(case, layout, pixels, x, 3, 1, 1 if x == 0 else 0, 0, rotating_codes(generator))
    return case


def case_mix():
    case = Case("mix", "eight slices at QP 0 to 51 on alternating banks over four rows of width 8")
    case.configure(0, 0, default_rate_table())
    case.configure(1, 6)
    generator = random.Random(23)
    layout = Layout(8)
    qps = [0, 6, 14, 22, 30, 38, 46, 51]
    styles = ["noise", "textured", "smooth", "edges", "extreme", "gradient", "flat", "checker"]
    for slice_id in range(8):
        row = slice_id // 2
        half = slice_id % 2
        bank = slice_id % 2
        case.part = slice_id
        if slice_id >= 2:
            case.configure(bank, qps[slice_id])
        if styles[slice_id] == "textured":
            pixels = textured(8, 4, 7 + slice_id)
        else:
            pixels = picture(8, 4, styles[slice_id], 7 + slice_id)
        for x in range(4 * half, 4 * half + 4):
            start = 1 if x == 4 * half else 0
            if generator.random() < 0.2:
                flags, cbp = i16_flags(generator)
                update_at(case, layout, pixels, x, row, slice_id, start, bank, flags, cbp, generator.randint(0, 1))
            else:
                decide_at(case, layout, pixels, x, row, slice_id, start, bank, rotating_codes(generator))
    return case


def case_sweep(name, seed, half_mantissa=False):
    case = Case(name, "eight slices at random QPs, styles and candidate counts, seed %d" % seed)
    generator = random.Random(seed)
    qps = [generator.randint(0, 51) for _ in range(8)]
    case.configure(0, qps[0], default_rate_table())
    case.configure(1, qps[1])
    layout = Layout(8)
    styles = ["noise", "textured", "smooth", "edges", "extreme", "gradient", "flat", "checker", "mixed"]
    for slice_id in range(8):
        bank = slice_id % 2
        case.part = slice_id
        if slice_id >= 2:
            case.configure(bank, qps[slice_id])

        # a lambda factor with half the usual mantissa puts every trellis weight below 2048
        if half_mantissa:
            word = lambda_word(qps[slice_id])
            case.write(BANK_LAMBDA[bank], (word & ~0xFFF) | ((word & 0xFFF) >> 1))

        row = slice_id // 2
        half = slice_id % 2
        for x in range(4 * half, 4 * half + 4):
            style = generator.choice(styles)
            if style == "textured":
                pixels = textured(8, 4, generator.randint(0, 999))
            else:
                pixels = picture(8, 4, style, generator.randint(0, 999))
            start = 1 if x == 4 * half else 0
            if generator.random() < 0.25:
                flags = generator.getrandbits(16)
                update_at(case, layout, pixels, x, row, slice_id, start, bank, flags, generator.randint(0, 15),
                          generator.randint(0, 1))
            else:
                count4 = generator.choice([1, 2, 3, 3])
                count8 = generator.choice([1, 2, 2])
                decide_at(case, layout, pixels, x, row, slice_id, start, bank,
                          rotating_codes(generator, count4, count8))
    return case


def case_left_only():
    # the first two records of sweep seed 103, where the testbench and the model disagree (a known miss)
    full = case_sweep("sweep103", 103)
    case = Case("left_only", "two records of sweep seed 103 with only the left neighbour available")
    for part, op, response, address, data in full.ahb:
        if part == 0:
            case.ahb.append((part, op, response, address, data))
            if op == WRITE and response == OKAY:
                case.engine.write_register(address, data)
    records = []
    for part, first, beat in full.src:
        if part != 0:
            break
        if first:
            records.append([])
        records[-1].append(beat)
    for beats in records[:2]:
        case.send(beats)
    return case


def case_slice_qp():
    case = Case("slice_qp", "slice QPs that differ from the bank QP, and one above 51")
    case.configure(0, 24, default_rate_table())
    case.configure(1, 20)
    generator = random.Random(91)
    layout = Layout(4)
    pixels = textured(4, 3, 19)
    for x in range(4):
        decide_at(case, layout, pixels, x, 0, 0, 1 if x == 0 else 0, 0, rotating_codes(generator), 30)
    flags, cbp = i16_flags(generator)
    update_at(case, layout, pixels, 0, 1, 1, 1, 1, flags, cbp, 0, 63)
    for x in range(1, 4):
        decide_at(case, layout, pixels, x, 1, 1, 0, 1, rotating_codes(generator))
    for x in range(4):
        decide_at(case, layout, pixels, x, 2, 2, 1 if x == 0 else 0, 0, rotating_codes(generator), 0)
    return case


def case_inter(seed=114):
    case = Case("inter", "P slices started by states records, with inter macroblocks that carry their states")
    case.configure(0, 28, default_rate_table())
    generator = random.Random(seed)
    layout = Layout(4)
    pixels = textured(4, 2, 23)

    def dense_levels():
        levels = [0] * 64
        for position in generator.sample(range(64), generator.randint(24, 56)):
            levels[position] = generator.choice([1, -1, 2, -2, 3, -4, 6, 9, -14, 17, 40])
        return levels

    # the first slice starts from the states that its slice QP gives, which an engine without states records
    # also reaches, so that only the inter macroblocks tell the two apart
    head = states_record(1, 0, ctx.initial_states(28))
    case.send([head[0] | (28 << 24)] + head[1:])
    decide_at(case, layout, pixels, 0, 0, 0, 0, 0, rotating_codes(generator))
    inter_at(case, layout, pixels, 1, 0, 0, 0, 15, [dense_levels() for _ in range(4)])
    decide_at(case, layout, pixels, 2, 0, 0, 0, 0, rotating_codes(generator))
    inter_at(case, layout, pixels, 3, 0, 0, 0, 0, None)

    # any legal state can start a slice
    case.part = 1
    initial = [(generator.randint(0, 1) << 6) | generator.randint(0, 62) for _ in range(ctx.COUNT)]
    case.send(states_record(1, 0, initial))
    decide_at(case, layout, pixels, 0, 1, 1, 0, 0, rotating_codes(generator))
    update_at(case, layout, pixels, 1, 1, 1, 0, 0, 0, 15, 0)
    inter_at(case, layout, pixels, 2, 1, 1, 0, 9, [dense_levels() for _ in range(4)])
    decide_at(case, layout, pixels, 3, 1, 1, 0, 0, rotating_codes(generator))
    return case


def case_map8():
    case = Case("map8", "8x8 candidates whose exact significance-map rate changes the decision")
    case.configure(0, 44, default_rate_table())
    case.configure(1, 24)
    layout = Layout(2)

    # found by search: the block-start price of the map picks another P8 mode in (0, 0) and P4 instead of P8 in
    # (0, 1)
    pixels = textured(2, 1, 929)
    generator = random.Random(598)
    decide_at(case, layout, pixels, 0, 0, 0, 1, 0, rotating_codes(generator))
    decide_at(case, layout, pixels, 1, 0, 0, 0, 0, rotating_codes(generator))
    pixels = [[0] * 32 for _ in range(16)] + picture(2, 1, "checker", 985)
    generator = random.Random(384)
    decide_at(case, layout, pixels, 0, 1, 1, 1, 1, rotating_codes(generator))
    decide_at(case, layout, pixels, 1, 1, 1, 0, 1, rotating_codes(generator))
    return case


def case_states_p8(seed=0):
    case = Case("states_p8", "P8 wins right after a states record, so both paths must start from the carried states")
    case.configure(0, 28, default_rate_table())
    generator = random.Random(seed)
    layout = Layout(4)
    pixels = textured(4, 1, 500 + seed)

    # found by search: P8 wins (2, 0) after an inter macroblock with its states and (3, 0) after a states-only record
    decide_at(case, layout, pixels, 0, 0, 0, 1, 0, rotating_codes(generator))
    levels = []
    for _ in range(4):
        quadrant = [0] * 64
        for position in generator.sample(range(64), generator.randint(8, 40)):
            quadrant[position] = generator.choice([1, -1, 2, -3, 5, -8, 13])
        levels.append(quadrant)
    inter_at(case, layout, pixels, 1, 0, 0, 0, 15, levels)
    decide_at(case, layout, pixels, 2, 0, 0, 0, 0, rotating_codes(generator))
    initial = [(generator.randint(0, 1) << 6) | generator.randint(0, 62) for _ in range(ctx.COUNT)]
    case.send(states_record(1, 0, initial))
    decide_at(case, layout, pixels, 3, 0, 1, 0, 0, rotating_codes(generator))
    return case


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    builders = [case_workload, case_r1, case_r2, case_r3, case_r5, case_r10, case_config, case_reset, case_mix,
                lambda: case_sweep("sweep1", 121), lambda: case_sweep("sweep2", 312),
                lambda: case_sweep("sweep3", 207, True), case_left_only, case_slice_qp,
                case_inter, case_map8, case_reset_table, case_states_p8]
    for build in builders:
        case = build()
        case.save()
        print("%-10s %3d source beats %4d output beats  %s" % (case.name, len(case.src), len(case.enc),
                                                            case.description))


if __name__ == "__main__":
    main()
