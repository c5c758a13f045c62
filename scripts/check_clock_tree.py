#!/usr/bin/env python3
"""Check the clock trees of a layout against the project's bounds.

Reads the figures that flow/clock_figures.tcl writes, one file a corner, prints
them as a table and exits 1 when a figure is missing or out of bounds.
"""

import argparse
import sys
from pathlib import Path


def read_figures(paths):
    figures = {}
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected corner, clock, key and value: {line!r}")
            corner, clock, key, value = fields
            try:
                figures[(corner, clock, key)] = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: value is not a number: {line!r}") from None
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", nargs="+", help="figure files, one a corner")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "hclk"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--sram-clock", default="core_clk", help="clock whose SRAM pins sit on the early branch")
    parser.add_argument("--sram-corner", default="slow", help="corner at which the SRAM offset is bounded")
    parser.add_argument("--sram-offset", type=float, nargs=2, default=[0.75, 1.05], metavar=("LOW", "HIGH"),
                        help="SRAM clock pins ahead of the registers' mean, ns")
    parser.add_argument("--sram-count", type=int, default=9)
    parser.add_argument("--port-share", type=float, default=0.02,
                        help="largest gap of a port register from the mean, as a share of the period")
    parser.add_argument("--max-fanout", type=int, default=8)
    args = parser.parse_args()

    try:
        figures = read_figures(args.figures)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []

    def get(corner, clock, key):
        value = figures.get((corner, clock, key))
        if value is None:
            failures.append(f"{corner} {clock}: {key} missing")
        return value

    for corner in args.corners:
        if figures.get((corner, "all", "tree_built")) != 1.0:
            failures.append(f"{corner}: the layout has no clock tree, its clocks were timed as ideal")

    rows = []
    for corner in args.corners:
        for clock in args.clocks:
            period = get(corner, clock, "period")
            sinks = get(corner, clock, "sinks")
            low, mean, high = (get(corner, clock, key) for key in ("insertion_min", "insertion_mean", "insertion_max"))
            port_registers = get(corner, clock, "port_registers")
            port_skew = get(corner, clock, "port_skew")
            leaf = get(corner, clock, "leaf_fanout")
            tree = get(corner, clock, "tree_fanout")
            sram_pins = figures.get((corner, clock, "sram_pins"), 0)
            offset_low = figures.get((corner, clock, "sram_offset_min"))
            offset_high = figures.get((corner, clock, "sram_offset_max"))
            sram_hold = figures.get((corner, clock, "sram_hold_wns"))

            if sinks is not None and sinks == 0:
                failures.append(f"{corner} {clock}: no register clock pins")
            if low is not None and high is not None and high <= 0.0:
                failures.append(f"{corner} {clock}: insertion delay {high:.3f} ns, the clock has no tree")
            if port_registers is not None and port_registers == 0:
                failures.append(f"{corner} {clock}: no port registers found")
            if period is not None and port_skew is not None:
                bound = args.port_share * period
                if port_skew > bound:
                    failures.append(f"{corner} {clock}: port registers {port_skew:.3f} ns from the mean, bound {bound:.3f}")
            for key, value in (("leaf", leaf), ("tree", tree)):
                if value is not None and value > args.max_fanout:
                    failures.append(f"{corner} {clock}: {key} fanout {value:.0f} over {args.max_fanout}")
                if value is not None and value == 0:
                    failures.append(f"{corner} {clock}: {key} fanout 0, no clock nets traced")

            if clock == args.sram_clock:
                if sram_pins != args.sram_count:
                    failures.append(f"{corner} {clock}: {sram_pins:.0f} SRAM clock pins clocked, expected {args.sram_count}")
                if offset_low is None or offset_high is None:
                    failures.append(f"{corner} {clock}: SRAM offset missing")
                elif corner == args.sram_corner:
                    first, last = args.sram_offset
                    if offset_low < first or offset_high > last:
                        failures.append(f"{corner} {clock}: SRAM pins {offset_low:.3f} to {offset_high:.3f} ns ahead, "
                                        f"bounds {first:.2f} to {last:.2f}")
            elif sram_pins:
                failures.append(f"{corner} {clock}: {sram_pins:.0f} SRAM clock pins on a clock without SRAMs")

            rows.append((corner, clock, period, sinks, low, mean, high, port_registers, port_skew,
                         offset_low, offset_high, sram_hold, leaf, tree))

    def cell(value, digits=3):
        if value is None:
            return "-"
        return f"{value:.{digits}f}" if digits else f"{value:.0f}"

    header = ("corner", "clock", "period", "sinks", "ins min", "ins mean", "ins max", "port regs", "port skew",
              "SRAM ahead min", "SRAM ahead max", "SRAM hold", "leaf fo", "tree fo")
    print("\t".join(header))
    for row in rows:
        corner, clock, period, sinks, *rest = row
        print("\t".join([corner, clock, cell(period, 2), cell(sinks, 0)]
                        + [cell(value) for value in rest[:3]] + [cell(rest[3], 0)]
                        + [cell(value) for value in rest[4:8]] + [cell(value, 0) for value in rest[8:]]))
    for corner in args.corners:
        setup, tns, hold = (figures.get((corner, "all", key)) for key in ("setup_wns", "setup_tns", "hold_wns"))
        print(f"{corner}: setup WNS {cell(setup)} ns, TNS {cell(tns, 1)} ns, hold WNS {cell(hold)} ns")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS clock trees within bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
