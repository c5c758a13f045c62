#!/usr/bin/env python3
"""Writes prediction vectors from the reference model for imd_pred_model_tb.sv."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.predict import filter8, predict4, predict8  # noqa: E402

NEEDS = {0: "t", 1: "l", 2: "", 3: "t", 4: "tlc", 5: "tlc", 6: "tlc", 7: "t", 8: "l"}


def legal(mode, have_top, have_left, have_corner):
    need = NEEDS[mode]
    return ("t" not in need or have_top) and ("l" not in need or have_left) and ("c" not in need or have_corner)


def pack(values, width=8):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def sample(rng, style):
    if style == 0:
        return rng.randrange(256)
    if style == 1:
        return rng.choice((0, 255))
    return rng.randrange(250, 256) if style == 2 else rng.randrange(6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # block 0 takes every flag from the header, while 4x4 block 5 and 8x8 block 1 take the above-right one
    lines4 = []
    lines8 = []
    for number in range(args.count):
        style = number % 4
        avail = rng.randrange(16)
        top = [sample(rng, style) for _ in range(24)]
        left = [sample(rng, style) for _ in range(16)]
        corner = [sample(rng, style) for _ in range(4)]
        have_left_mb, have_above, have_above_right, have_above_left = [(avail >> bit) & 1 == 1 for bit in range(4)]

        for block in (0, 5):
            if block == 0:
                x0, have_top, have_left, have_corner, have_right = 0, have_above, have_left_mb, have_above_left, have_above
            else:
                x0, have_top, have_left, have_corner, have_right = 12, have_above, True, have_above, have_above_right
            refs_top = top[x0:x0 + 4] + (top[x0 + 4:x0 + 8] if have_right else [top[x0 + 3]] * 4)
            refs_left = left[0:4]
            refs_corner = corner[0]
            for mode in range(9):
                if not legal(mode, have_top, have_left, have_corner):
                    continue
                block_pred = predict4(mode, refs_top, refs_left, refs_corner, have_top, have_left)
                flat = [block_pred[y][x] for y in range(4) for x in range(4)]
                word = avail | (block << 4) | (mode << 8)
                word |= pack(top) << 12
                word |= pack(left) << (12 + 192)
                word |= pack(corner) << (12 + 320)
                word |= pack(flat) << (12 + 352)
                lines4.append(word)

        for block in (0, 1):
            if block == 0:
                x0, have_top, have_left, have_corner, have_right = 0, have_above, have_left_mb, have_above_left, have_above
            else:
                x0, have_top, have_left, have_corner, have_right = 8, have_above, True, have_above, have_above_right
            refs_top = top[x0:x0 + 8] + (top[x0 + 8:x0 + 16] if have_right else [top[x0 + 7]] * 8)
            refs_left = left[0:8]
            refs_corner = corner[0]
            ftop, fleft, fcorner = filter8(refs_top, refs_left, refs_corner, have_top, have_left, have_corner)
            for mode in range(9):
                if not legal(mode, have_top, have_left, have_corner):
                    continue
                block_pred = predict8(mode, ftop, fleft, fcorner, have_top, have_left)
                flat = [block_pred[y][x] for y in range(8) for x in range(8)]
                word = avail | (block << 4) | (mode << 8)
                word |= pack(top) << 12
                word |= pack(left) << (12 + 192)
                word |= pack(corner[:2]) << (12 + 320)
                word |= pack(flat) << (12 + 352)
                lines8.append(word)

    with open(os.path.join(args.out, "pred4.hex"), "w") as handle:
        handle.write("".join(f"{word:0128x}\n" for word in lines4))
    with open(os.path.join(args.out, "pred8.hex"), "w") as handle:
        handle.write("".join(f"{word:0256x}\n" for word in lines8))
    print(f"{len(lines4)} 4x4 and {len(lines8)} 8x8 vectors in {args.out}")


if __name__ == "__main__":
    main()
