import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from numerics import forward4, forward8, quantise, weight, distortion_increments, position_class, dequantise
from tables import SCAN4, SCAN8

RECORD = 512


def main():
    out = sys.argv[1]
    count = int(sys.argv[2])
    share8 = float(sys.argv[3])
    rng = random.Random(3)
    words = []
    for i in range(count):
        size = 8 if rng.random() < share8 else 4
        qp = rng.choice([0, 1, 5, 11, 12, 17, 22, 28, 33, 40, 51]) if i % 4 else rng.randint(0, 51)
        mantissa = rng.randint(2048, 4095)
        exponent = rng.randint(0, 20)
        kind = rng.random()
        source = [[rng.randint(0, 255) for _ in range(size)] for _ in range(size)]
        if kind < 0.2:
            pred = [[255 - source[y][x] if (x + y) % 2 else source[y][x] for x in range(size)] for y in range(size)]
        elif kind < 0.4:
            pred = [[0 if source[y][x] > 127 else 255 for x in range(size)] for y in range(size)]
        else:
            pred = [[min(255, max(0, source[y][x] + rng.randint(-30, 30))) for x in range(size)] for y in range(size)]
        residual = [[source[y][x] - pred[y][x] for x in range(size)] for y in range(size)]
        coefficients = forward4(residual) if size == 4 else forward8(residual)
        scan = SCAN4 if size == 4 else SCAN8
        record = [0] * RECORD
        record[0] = int(size == 8)
        record[1] = qp
        record[2] = (exponent << 12) | mantissa
        for y in range(size):
            for x in range(size):
                record[3 + 8 * y + x] = (source[y][x] << 8) | pred[y][x]
        for p in range(len(scan) - 1, -1, -1):
            v, u = scan[p]
            q, delta = quantise(size, qp, coefficients[v][u], v, u)
            g = weight(size, qp, mantissa, exponent, position_class(size, v, u))
            inc = distortion_increments(g, q, delta)
            dd0 = inc[0]
            dd1 = ((g * (256 + 2 * delta)) >> 12) if q != 1 else dd0
            if q >= 2:
                dd1 = inc[q - 1]
            if q == 0:
                dd1 = min(65535, (g * (256 + 2 * delta)) >> 12)
            sign = 1 if coefficients[v][u] < 0 and q else 0
            level = -q if sign else q
            dq = dequantise(size, qp, level, v, u) if size == 4 else 0
            base = 80 + 4 * (len(scan) - 1 - p)
            record[base] = (p << 13) | (sign << 12) | q
            record[base + 1] = dd1
            record[base + 2] = dd0
            record[base + 3] = dq & 0xFFFF
        words.extend(record)
    with open(f"{out}/fwd.hex", "w") as f:
        for w in words:
            f.write(f"{w:08x}\n")


if __name__ == "__main__":
    main()
