import random
import sys

import trellis_ref as ref

RECORD = 512


def main():
    out = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 200
    block8_share = float(sys.argv[3]) if len(sys.argv) > 3 else 0.3
    rng = random.Random(7)
    table = ref.default_rate_table()
    if len(sys.argv) > 4:
        table_rng = random.Random(int(sys.argv[4]))
        table = [table_rng.randint(0, 255) for _ in range(128)]
    with open(f"{out}/rate.hex", "w") as f:
        for v in table:
            f.write(f"{v:02x}\n")
    words = []
    for i in range(count):
        block8 = rng.random() < block8_share
        beats, states = ref.random_block(rng, block8, qp_low=(i % 3 == 0))
        sig, last, level, cbf = states[0:15], states[15:30], states[30:40], states[40]
        result = ref.trellis(table, block8, sig, last, level, cbf, beats)
        record = [0] * RECORD
        record[0] = int(block8)
        record[1:42] = states
        record[42] = len(beats)
        for b, (position, q, sign, dd1, dd0) in enumerate(beats):
            record[43 + 3 * b] = (position << 13) | (sign << 12) | q
            record[44 + 3 * b] = dd1
            record[45 + 3 * b] = dd0
        record[256] = result["rate"]
        record[257] = result["nonzero"]
        record[258:258 + len(result["choice"])] = result["choice"]
        record[322:332] = result["level_ctx"]
        record[332:347] = result["sig_ctx"]
        record[347:362] = result["last_ctx"]
        record[362] = result["cbf_ctx"]
        words.extend(record)
    with open(f"{out}/blocks.hex", "w") as f:
        for w in words:
            f.write(f"{w:08x}\n")
    print(count)


if __name__ == "__main__":
    main()
