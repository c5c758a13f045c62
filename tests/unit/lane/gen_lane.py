import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import trellis
from cabac import RateTables, default_rate_table, update
from numerics import (clip_pixel, dequantise, forward4, forward8, inverse4, inverse8, position_class, quantise,
                      weight)
from tables import LAST8_INC, SCAN4, SCAN8, SIG8_INC

RECORD = 1024


def main():
    out = sys.argv[1]
    count = int(sys.argv[2])
    share8 = float(sys.argv[3])
    rng = random.Random(int(sys.argv[4]) if len(sys.argv) > 4 else 5)
    table = default_rate_table()
    rates = RateTables(table)
    with open(f"{out}/rate.hex", "w") as f:
        for v in table:
            f.write(f"{v:02x}\n")
    words = []
    for i in range(count):
        size = 8 if rng.random() < share8 else 4
        qp = rng.choice([0, 2, 6, 12, 18, 24, 28, 32, 36, 42, 51]) if i % 3 else rng.randint(0, 51)
        mantissa = rng.randint(2048, 4095)
        exponent = max(0, min(31, 12 + (qp - 28) // 3 + rng.randint(-3, 3)))
        source = [[rng.randint(0, 255) for _ in range(size)] for _ in range(size)]
        kind = rng.random()
        if kind < 0.25:
            pred = [[0 if (x + y) % 2 else 255 for x in range(size)] for y in range(size)]
        elif kind < 0.5:
            pred = [[rng.randint(0, 255) for x in range(size)] for y in range(size)]
        else:
            pred = [[min(255, max(0, source[y][x] + rng.randint(-20, 20))) for x in range(size)] for y in range(size)]
        states = [rng.randint(0, 62) | (rng.randint(0, 1) << 6) for _ in range(41)]
        residual = [[source[y][x] - pred[y][x] for x in range(size)] for y in range(size)]
        coefficients = forward4(residual) if size == 4 else forward8(residual)
        scan = SCAN4 if size == 4 else SCAN8
        quantised = [quantise(size, qp, coefficients[v][u], v, u) for v, u in scan]
        weights = [weight(size, qp, mantissa, exponent, position_class(size, v, u)) for v, u in scan]
        if size == 4:
            sig = states[0:15]
            last = states[15:30]
            level_states = states[30:40]
            flag = states[40]
            sig_map = list(range(15))
            last_map = list(range(15, 30))
        else:
            sig = [states[SIG8_INC[p]] for p in range(63)]
            last = [states[15 + LAST8_INC[p]] for p in range(63)]
            level_states = states[24:34]
            flag = None
            sig_map = [SIG8_INC[p] for p in range(63)]
            last_map = [15 + LAST8_INC[p] for p in range(63)]
        result = trellis.run(rates, size, quantised, weights, sig, last, level_states, flag)
        rate = result["rate"]
        if size == 8:
            start_map, exact_map = trellis.map_rates(rates, result["magnitudes"], states[:24], sig_map, last_map)
            rate += exact_map - start_map
        levels = []
        dequantised = [[0] * size for _ in range(size)]
        for p, (v, u) in enumerate(scan):
            magnitude = result["magnitudes"][p]
            level = -magnitude if coefficients[v][u] < 0 else magnitude
            levels.append(level)
            dequantised[v][u] = dequantise(size, qp, level, v, u)
        inverse = inverse4(dequantised) if size == 4 else inverse8(dequantised)
        recon = [[clip_pixel(pred[y][x] + inverse[y][x]) for x in range(size)] for y in range(size)]
        ssd = sum((source[y][x] - recon[y][x]) ** 2 for y in range(size) for x in range(size))
        nonzero = int(any(levels))
        final = list(states[:30] if size == 4 else states[:24])
        final = trellis.final_flag_contexts(size, result["magnitudes"], final, sig_map, last_map)
        if size == 4:
            ctx_out = final[0:30] + list(result["level_contexts"]) + [update(flag, nonzero)]
        else:
            ctx_out = final[0:24] + list(result["level_contexts"]) + [0] * 7
        record = [0] * RECORD
        record[0] = int(size == 8)
        record[1] = qp
        record[2] = (exponent << 12) | mantissa
        record[3:44] = states if size == 4 else states[:34] + [0] * 7
        for y in range(size):
            for x in range(size):
                record[64 + 8 * y + x] = (source[y][x] << 8) | pred[y][x]
        record[128] = rate
        record[129] = nonzero
        record[130] = ssd
        record[131:172] = ctx_out
        for p in range(size * size):
            record[192 + p] = levels[p] & 0xFFFF
        for y in range(size):
            for x in range(size):
                record[256 + 8 * y + x] = recon[y][x]
        words.extend(record)
    with open(f"{out}/lane.hex", "w") as f:
        for w in words:
            f.write(f"{w:08x}\n")


if __name__ == "__main__":
    main()
