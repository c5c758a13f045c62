#!/usr/bin/env python3
"""Draw a global-route congestion report as a heat map in PNG.

Each bin of the map sums the overflow of the gcell edges reported in it,
brighter for more. The map is drawn with the die's lower left corner at the
lower left, and nothing of the layout itself is drawn.
"""

import argparse
import re
import struct
import sys
import zlib


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("picture")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--bin", type=float, default=50.0, help="um")
    parser.add_argument("--scale", type=int, default=6, help="pixels a bin")
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin) + 1
    lines = int(args.die[1] / args.bin) + 1
    grid = [[0] * columns for _ in range(lines)]
    overflow = 0
    edges = 0
    with open(args.report) as report:
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", line)
            if found:
                x, y = float(found.group(1)), float(found.group(2))
                grid[min(lines - 1, int(y / args.bin))][min(columns - 1, int(x / args.bin))] += overflow
                edges += 1
    if not edges:
        print(f"no congested edges in {args.report}")
        return 1

    peak = max(max(row) for row in grid)
    rows = []
    for line in reversed(grid):
        row = []
        for value in line:
            level = int(255 * (value / peak) ** 0.5)
            row += [level, 0, 60 if value else 0] * args.scale
        rows += [row] * args.scale
    write_png(args.picture, rows)
    print(f"{edges} congested edges, {sum(map(sum, grid))} tracks over, busiest bin {peak}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
