import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import trellis as model_trellis
from cabac import RateTables
from numerics import distortion_increments
from tables import SIG8_INC, LAST8_INC

import trellis_ref as ref


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 300
    table = ref.default_rate_table()
    assert table == RateTables(table).table
    rates = RateTables(table)
    mismatches = 0
    for i in range(count):
        block8 = rng.random() < 0.3
        size = 8 if block8 else 4
        n = size * size
        quantised = []
        weights = []
        for p in range(n):
            r = rng.random()
            q = 0 if r < 0.4 else rng.randint(1, 3) if r < 0.7 else rng.randint(4, 20) if r < 0.93 else rng.randint(21, 3000)
            quantised.append((q, rng.randint(-128, 127)))
            weights.append(rng.randint(0, 65535) if rng.random() < 0.1 else rng.randint(0, 2000))
        states = [rng.randint(0, 62) | (rng.randint(0, 1) << 6) for _ in range(41)]
        sig, last, level, cbf = states[0:15], states[15:30], states[30:40], states[40]
        if block8:
            sig_pos = [sig[SIG8_INC[p]] for p in range(63)]
            last_pos = [last[LAST8_INC[p]] for p in range(63)]
        else:
            sig_pos, last_pos = sig, last
        result = model_trellis.run(rates, size, quantised, weights, sig_pos, last_pos, level, None if block8 else cbf)
        beats = []
        for p in range(n - 1, -1, -1):
            q, delta = quantised[p]
            inc = distortion_increments(weights[p], q, delta)
            dd0 = inc[0]
            dd1 = inc.get(q - 1, 0) if q >= 2 else dd0
            beats.append((p, q, 0, dd1, dd0))
        mine = ref.trellis(table, block8, sig, last, level, cbf, beats)
        if block8:
            sig_map = [SIG8_INC[p] for p in range(63)]
            last_map = [15 + LAST8_INC[p] for p in range(63)]
            start_map, exact_map = model_trellis.map_rates(rates, result["magnitudes"], sig + last, sig_map, last_map)
            result["rate"] += exact_map - start_map
        magnitudes = [0 if c == 0 else (quantised[p][0] - 1 if c == 1 else quantised[p][0]) for p, c in enumerate(mine["choice"])]
        same = magnitudes == result["magnitudes"] and mine["rate"] == result["rate"] and mine["level_ctx"] == result["level_contexts"]
        if not same:
            mismatches += 1
            if mismatches < 4:
                print("block", i, "size", size, magnitudes == result["magnitudes"], mine["rate"], result["rate"],
                      mine["level_ctx"] == result["level_contexts"])
    print("mismatches", mismatches, "of", count)
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
