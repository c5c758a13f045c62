#!/usr/bin/env python3
"""Report how much of the layout an ECO on the near-critical paths would touch.

Reads endpoints.tsv, cells.tsv and summary.tsv that flow/eco_exposure.tcl
writes, prints the counts and the share of standard-cell instances on paths
under the slack limit, and exits 1 when that share is over the budget or an
input is missing or malformed.
"""

import argparse
import collections
import sys
from pathlib import Path


def read_table(path, columns):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            raise ValueError(f"{path}:{number}: expected {columns} fields: {line!r}")
        rows.append(fields)
    return rows


def slack_of(text, path):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}: slack is not a number: {text!r}") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--slack", type=float, default=0.25, help="slack limit, ns")
    parser.add_argument("--budget", type=float, default=0.04, help="largest share of standard cells")
    args = parser.parse_args()

    try:
        summary = dict(read_table(args.folder / "summary.tsv", 2))
        endpoints = read_table(args.folder / "endpoints.tsv", 2)
        cells = read_table(args.folder / "cells.tsv", 3)
        standard = int(summary["standard_cells"])
        limit = float(summary["slack_limit"])
        end_slacks = [slack_of(slack, "endpoints.tsv") for _, slack in endpoints]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1
    if abs(limit - args.slack) > 1e-9:
        print(f"FAIL figures were taken at a slack limit of {limit} ns, not {args.slack}")
        return 1
    if standard <= 0:
        print("FAIL no standard cells counted")
        return 1

    failing = sum(1 for slack in end_slacks if slack < 0.0)
    share = len(cells) / standard
    masters = collections.Counter(master for _, master, _ in cells)
    groups = collections.Counter(".".join(name.split("/")[0].split(".")[:2]) for name, _ in endpoints)

    print(f"layout timed on {summary.get('parasitics', 'unknown')} parasitics, setup WNS {summary.get('setup_wns', '-')} ns")
    print(f"endpoints under {args.slack:.2f} ns: {len(endpoints)} ({failing} failing)")
    print(f"cells on those paths: {len(cells)} of {standard} standard cells, {100 * share:.2f} %"
          f" (budget {100 * args.budget:.1f} %)")
    print("endpoints by block: " + ", ".join(f"{name} {count}" for name, count in groups.most_common(8)))
    print("cells by kind: " + ", ".join(f"{name} {count}" for name, count in masters.most_common(8)))
    if share > args.budget:
        print(f"FAIL ECO exposure {100 * share:.2f} % over the budget of {100 * args.budget:.1f} %")
        return 1
    print("PASS ECO exposure within budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
