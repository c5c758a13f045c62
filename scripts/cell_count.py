#!/usr/bin/env python3
"""Placed standard cells of a layout against the specification's planned size.

Counts the standard cells of a DEF, leaving out fill cells, and fails where the count lies more than the
tolerance away from the target. Prints the count by kind of cell as well.

usage: cell_count.py --def LAYOUT.def --target 32000 [--tolerance 0.10]
"""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--target", type=int, required=True)
    parser.add_argument("--tolerance", type=float, default=0.10)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("FAIL  no COMPONENTS section in %s" % arguments.def_file)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit("FAIL  read %d components where the section names %d" % (len(masters), int(section.group(1))))
    kinds = collections.Counter()
    for master in masters:
        if master.startswith("RM_"):
            kinds["macros"] += 1
        elif re.match(r"sg13g2_(fill|decap)_", master):
            kinds["fill"] += 1
        elif re.match(r"sg13g2_sdf", master):
            kinds["scan flops"] += 1
        elif re.match(r"sg13g2_(buf|inv|dly)", master):
            kinds["buffers and inverters"] += 1
        elif master.startswith("sg13g2_"):
            kinds["other cells"] += 1
        else:
            sys.exit("FAIL  unknown master %s" % master)
    cells = sum(count for kind, count in kinds.items() if kind not in ("macros", "fill"))
    for kind in sorted(kinds):
        print("info  %-22s %8d" % (kind, kinds[kind]))
    ratio = cells / arguments.target
    ok = abs(ratio - 1) <= arguments.tolerance
    print("%s  %d placed standard cells against %d (%.2f times, tolerance %.0f %%)" %
          ("pass" if ok else "FAIL", cells, arguments.target, ratio, 100 * arguments.tolerance))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
