#!/usr/bin/env python3
import itertools
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import contexts as ctx
from cabac import RateTables, bypass_bits_suffix, default_rate_table, update
from numerics import (dequantise, distortion_increments, forward4, forward8, inverse4, inverse8, quantise)
from tables import L4, MF4, MF8, V4, V8
import trellis


def check_round_trip():
    generator = random.Random(1)
    for size, forward, inverse in ((4, forward4, inverse4), (8, forward8, inverse8)):
        for _ in range(200):
            residual = [[generator.randint(-255, 255) for _ in range(size)] for _ in range(size)]
            coefficients = forward(residual)
            dequantised = [[0] * size for _ in range(size)]
            for v in range(size):
                for u in range(size):
                    level, _ = quantise(size, 0, coefficients[v][u], v, u)
                    if coefficients[v][u] < 0:
                        level = -level
                    dequantised[v][u] = dequantise(size, 0, level, v, u)
            result = inverse(dequantised)
            worst = max(abs(result[v][u] - residual[v][u]) for v in range(size) for u in range(size))
            assert worst <= 1, (size, worst)


def check_hand_case():
    residual = [[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12], [13, 14, 15, 16]]
    coefficients = forward4(residual)
    assert coefficients[0][0] == 136
    assert coefficients[0][1] == -28 and coefficients[1][0] == -112
    assert coefficients[1][1] == 0 and coefficients[0][2] == 0 and coefficients[0][3] == -4
    level, delta = quantise(4, 28, 136, 0, 0)
    assert (level, delta) == (2, 32)
    assert dequantise(4, 28, 2, 0, 0) == 512
    flat = inverse4([[1024, 0, 0, 0], [0] * 4, [0] * 4, [0] * 4])
    assert all(value == 16 for row in flat for value in row)


def check_tables():
    scale4 = [Fraction(1, 16), Fraction(1, 25), Fraction(1, 20)]
    norms8 = [Fraction(64), Fraction(83521, 1024), Fraction(25), Fraction(289, 4), Fraction(40), Fraction(1445, 32)]
    for m in range(6):
        for c in range(3):
            assert abs(MF4[m][c] * V4[m][c] / (2 ** 21 * scale4[c]) - 1) < Fraction(1, 200)
        for c in range(6):
            assert abs(MF8[m][c] * V8[m][c] * norms8[c] / (64 * 2 ** 18) - 1) < Fraction(1, 200)
    assert L4[0] == [6400, 6400, 6760]
    table = default_rate_table()
    assert table[0] == 32 and table[1] == 32 and table[124] == 1 and table[125] == 181
    assert len(ctx.CONTEXT_INDEX) == 87
    states = ctx.initial_states(26)
    assert ctx.unpack_slot(ctx.pack_slot(states)) == states


def check_runs():
    rates = RateTables(default_rate_table())
    for context in range(127):
        if context & 63 == 63:
            continue
        for count in range(14):
            state = context
            cost = 0
            for _ in range(count):
                cost += rates.bin_cost(state, 1)
                state = update(state, 1)
            assert rates.prefix_run(context, count) == (cost, state)


def sequential_rate(rates, size, magnitudes, sig, last, level_states):
    count = size * size
    nonzero = [i for i in range(count) if magnitudes[i]]
    if not nonzero:
        return 0, list(level_states)
    last_position = nonzero[-1]
    rate = 0
    for position in range(min(last_position + 1, count - 1)):
        significant = 1 if magnitudes[position] else 0
        rate += rates.bin_cost(sig[position], significant)
        if significant:
            rate += rates.bin_cost(last[position], 1 if position == last_position else 0)
    states = list(level_states)
    ones = 0
    larger = 0
    for position in reversed(nonzero):
        level = magnitudes[position]
        first = 0 if larger else min(4, 1 + ones)
        rate += rates.bin_cost(states[first], 1 if level > 1 else 0)
        states[first] = update(states[first], 1 if level > 1 else 0)
        if level > 1:
            prefix = 5 + min(4, larger)
            priced = level_states[prefix]
            for bin_index in range(1, 14):
                value = 1 if bin_index < level - 1 else 0
                rate += rates.bin_cost(priced, value)
                priced = update(priced, value)
                states[prefix] = update(states[prefix], value)
                if value == 0:
                    break
            rate += 32 * bypass_bits_suffix(level)
            larger += 1
        else:
            ones += 1
        rate += 32
    return rate, states


def check_trellis_exhaustive():
    generator = random.Random(7)
    rates = RateTables(default_rate_table())
    for trial in range(300):
        size = 4
        count = 16
        quantised = [(0, 0)] * count
        positions = generator.sample(range(count), generator.randint(1, 5))
        for position in positions:
            quantised[position] = (generator.choice([1, 1, 2, 3, 4, 15, 16, 40]), generator.randint(-128, 127))
        weights = [generator.choice([40, 200, 900, 4000]) for _ in range(count)]
        sig = [generator.randint(0, 126) for _ in range(count)]
        last = [generator.randint(0, 126) for _ in range(count)]
        level_states = [generator.randint(0, 126) for _ in range(10)]
        sig = [s if s & 63 != 63 else 62 for s in sig]
        last = [s if s & 63 != 63 else 62 for s in last]
        level_states = [s if s & 63 != 63 else 62 for s in level_states]
        flag = generator.randint(0, 126) if trial % 2 else None
        if flag is not None and flag & 63 == 63:
            flag = 62
        result = trellis.run(rates, size, quantised, weights, sig, last, level_states, flag)

        options = []
        for position in range(count):
            q, delta = quantised[position]
            options.append(sorted(distortion_increments(weights[position], q, delta).items()))
        best = None
        for combination in itertools.product(*options):
            magnitudes = [level for level, _ in combination]
            distortion = sum(increment for _, increment in combination)
            rate, states = sequential_rate(rates, size, magnitudes, sig, last, level_states)
            if flag is not None:
                rate += rates.bin_cost(flag, 1 if any(magnitudes) else 0)
            cost = distortion + rate
            if best is None or cost < best[0]:
                best = (cost, rate, magnitudes, states)
        assert result["cost"] == best[0], (trial, result["cost"], best[0])
        rate, states = sequential_rate(rates, size, result["magnitudes"], sig, last, level_states)
        if flag is not None:
            rate += rates.bin_cost(flag, 1 if any(result["magnitudes"]) else 0)
        assert rate == result["rate"], (trial, rate, result["rate"])
        assert states == result["level_contexts"], trial


def check_map_order():
    # levels at scan positions 1 and 2 only: both last flags use one context at state 20 (valMPS 0), which moves to
    # 21 after the first and codes the second as an LPS there
    from engine import LAST8_MAP, SIG8_MAP
    rates = RateTables(default_rate_table())
    states = ctx.initial_states(26)
    states[LAST8_MAP[1]] = 20
    magnitudes = [0, 1, 1] + [0] * 61
    start, exact = trellis.map_rates(rates, magnitudes, states, SIG8_MAP, LAST8_MAP)
    assert LAST8_MAP[1] == LAST8_MAP[2]
    assert exact - start == rates.entry(21, 1) - rates.entry(20, 1) != 0


def check_block_rates():
    # the decision's rate of a candidate is the bin-by-bin CABAC rate unless context 9 codes two prefixes
    from coder import BinCoder
    from engine import LAST4_MAP, LAST8_MAP, SIG4_MAP, SIG8_MAP
    generator = random.Random(9)
    rates = RateTables(default_rate_table())
    for trial in range(400):
        size = 4 if trial % 2 else 8
        count = size * size
        sig_map, last_map, level_base = (SIG4_MAP, LAST4_MAP, ctx.LEVEL4) if size == 4 else (SIG8_MAP, LAST8_MAP,
                                                                                             ctx.LEVEL8)
        states = [(generator.randint(0, 1) << 6) | generator.randint(0, 62) for _ in range(ctx.COUNT)]
        quantised = [(0, 0)] * count
        for position in generator.sample(range(count), generator.randint(1, count // 2)):
            quantised[position] = (generator.choice([1, 1, 2, 3, 5, 16]), generator.randint(-128, 127))
        weights = [generator.choice([40, 200, 900, 4000]) for _ in range(count)]
        result = trellis.run(rates, size, quantised, weights, [states[i] for i in sig_map[:count - 1]] + [0],
                             [states[i] for i in last_map[:count - 1]] + [0], states[level_base:level_base + 10])
        magnitudes = result["magnitudes"]
        rate = result["rate"]
        start, exact = trellis.map_rates(rates, magnitudes, states, sig_map, last_map)
        if size == 4:
            assert start == exact, trial
        rate += exact - start
        coder = BinCoder(rates, states)
        coder.block(magnitudes, sig_map, last_map, level_base)
        if sum(1 for magnitude in magnitudes if magnitude > 1) < 6:
            assert rate == coder.rate, (trial, rate, coder.rate)
        states = trellis.final_flag_contexts(size, magnitudes, states, sig_map, last_map)
        states[level_base:level_base + 10] = result["level_contexts"]
        assert states == coder.states, trial


def decode_case(case):
    """decodes the link beats of a generated case from a picture of its own and compares with the model's winners"""
    from engine import BLOCK4_X, BLOCK4_Y, Engine, Header
    from predict import filter8, predict4, predict8
    from numerics import clip_pixel
    from tables import SCAN4, SCAN8

    block_at = {(BLOCK4_X[b], BLOCK4_Y[b]): b for b in range(16)}
    engine = Engine()
    picture = {}
    macroblocks = {}
    records = []
    for part, first, beat in case.src:
        if first:
            records.append((part, []))
        records[-1][1].append(beat)
    applied = set()
    for part, beats in records:
        if part not in applied:
            applied.add(part)
            for write_part, op, response, address, data in case.ahb:
                if write_part == part and op == 1 and response == 0:
                    engine.write_register(address, data)
        header = Header(beats[0])
        output = engine.process(beats)
        mb_x = header.mb_x
        mb_y = header.mb_y
        if header.states_only:
            continue
        if header.kind == 1:
            for i in range(16):
                picture[(16 * mb_x + 15, 16 * mb_y + i)] = (beats[1 + i // 8] >> (8 * (i % 8))) & 0xFF
                picture[(16 * mb_x + i, 16 * mb_y + 15)] = (beats[3 + i // 8] >> (8 * (i % 8))) & 0xFF
            macroblocks[(mb_x, mb_y)] = None
            continue

        neighbours = {(-1, 0): header.avail_left, (0, -1): header.avail_above,
                      (1, -1): header.avail_above_right, (-1, -1): header.avail_above_left}
        qp = (output[0] >> 16) & 0x3F
        cbp = (output[0] >> 24) & 0xF
        size = 8 if (output[0] >> 28) & 1 else 4
        levels = {}
        for beat in output[2:]:
            block = (beat >> 64) & 0xF
            for j in range(4):
                value = (beat >> (16 * j)) & 0xFFFF
                levels.setdefault(block, []).append(value - 65536 if value >= 32768 else value)
        modes = [None] * 16
        macroblocks[(mb_x, mb_y)] = modes
        decoded = {}

        def inside(px, py):
            return px // 16 == mb_x and py // 16 == mb_y

        def neighbour_mode(px, py):
            if inside(px, py):
                return True, modes[block_at[((px % 16) // 4, (py % 16) // 4)]]
            offset = (px // 16 - mb_x, py // 16 - mb_y)
            if px < 0 or py < 0 or not neighbours.get(offset):
                return False, 2
            other = macroblocks[(px // 16, py // 16)]
            if other is None:
                return True, 2
            return True, other[block_at[((px % 16) // 4, (py % 16) // 4)]]

        def pixel(px, py):
            if px < 0 or py < 0:
                return None
            if inside(px, py):
                return decoded.get((px, py))
            if not neighbours.get((px // 16 - mb_x, py // 16 - mb_y)):
                return None
            return picture[(px, py)]

        for block in range(16 if size == 4 else 4):
            if size == 4:
                x0 = 16 * mb_x + 4 * BLOCK4_X[block]
                y0 = 16 * mb_y + 4 * BLOCK4_Y[block]
            else:
                x0 = 16 * mb_x + 8 * (block & 1)
                y0 = 16 * mb_y + 8 * (block >> 1)
            have_a, mode_a = neighbour_mode(x0 - 1, y0)
            have_b, mode_b = neighbour_mode(x0, y0 - 1)
            predicted = min(mode_a, mode_b) if have_a and have_b else 2
            flag = (output[1] >> (4 * block + 3)) & 1
            remainder = (output[1] >> (4 * block)) & 7
            mode = predicted if flag else remainder if remainder < predicted else remainder + 1
            for sub in ([block] if size == 4 else range(4 * block, 4 * block + 4)):
                modes[sub] = mode

            top = [pixel(x0 + i, y0 - 1) for i in range(2 * size)]
            left = [pixel(x0 - 1, y0 + i) for i in range(size)]
            corner = pixel(x0 - 1, y0 - 1)
            have_top = top[0] is not None
            have_left = left[0] is not None
            if have_top and top[size] is None:
                top[size:] = [top[size - 1]] * size
            top = [value or 0 for value in top]
            left = [value or 0 for value in left]
            if size == 4:
                prediction = predict4(mode, top, left, corner or 0, have_top, have_left)
            else:
                filtered = filter8(top, left, corner or 0, have_top, have_left, corner is not None)
                prediction = predict8(mode, filtered[0], filtered[1], filtered[2], have_top, have_left)
            quadrant = block if size == 8 else block // 4
            coded = levels.get(block, [0] * (size * size)) if (cbp >> quadrant) & 1 else [0] * (size * size)
            dequantised = [[0] * size for _ in range(size)]
            for position, (v, u) in enumerate(SCAN4 if size == 4 else SCAN8):
                dequantised[v][u] = dequantise(size, qp, coded[position], v, u)
            residual = (inverse4 if size == 4 else inverse8)(dequantised)
            for y in range(size):
                for x in range(size):
                    decoded[(x0 + x, y0 + y)] = clip_pixel(prediction[y][x] + residual[y][x])

        for y in range(16):
            for x in range(16):
                value = decoded[(16 * mb_x + x, 16 * mb_y + y)]
                assert value == engine.last_winner.recon[y][x], (case.name, mb_x, mb_y, x, y)
                picture[(16 * mb_x + x, 16 * mb_y + y)] = value


def check_decoding():
    import gen_cases
    for build in (gen_cases.case_r2, gen_cases.case_r3, gen_cases.case_r5, gen_cases.case_r10, gen_cases.case_slice_qp,
                  gen_cases.case_inter, gen_cases.case_map8):
        decode_case(build())


def main():
    check_round_trip()
    check_hand_case()
    check_tables()
    check_runs()
    check_trellis_exhaustive()
    check_map_order()
    check_block_rates()
    check_decoding()
    print("model checks passed")


if __name__ == "__main__":
    main()
