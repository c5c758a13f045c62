#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SRAM_MODELS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "--coverage-line",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-Wno-SPECIFYIGN",
]


def run_name(plusargs):
    return "_".join(item.lstrip("+").replace("=", "_") for item in plusargs.split())


# build once with coverage, then every bench run

def runs(arguments):
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    work = Path(arguments.work).resolve()
    binary = work / "obj" / f"V{bench['top']}"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [str(sram / name) for name in SRAM_MODELS] + ["scripts/coverage_cells.sv"]
    sources += design["files"] + bench["files"]
    includes = [f"-I{folder}" for folder in sorted({str(Path(path).parent) for path in sources})]
    command = ["verilator", *VERILATOR_OPTIONS, "-j", str(arguments.jobs), "--Mdir", str(work / "obj"),
               "--top-module", bench["top"], *includes, *sources,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    work.mkdir(parents=True, exist_ok=True)
    print(" ".join(shlex.quote(item) for item in command))
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"error: the coverage build failed, see {work / 'build.log'}")
            return 1

    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    failed = []
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        data = work / f"{name}.dat"
        data.unlink(missing_ok=True)
        command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}",
                   f"+verilator+coverage+file+{data}"]
        with open(work / f"{name}.log", "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=4 * bench.get("seconds", 30))
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        lines = (work / f"{name}.log").read_text().splitlines()
        passed = code == 0 and any(line.startswith("BENCH PASS") for line in lines) and data.exists()
        print(f"{plusargs:<28} {'passed' if passed else f'FAILED ({code})'}")
        if not passed:
            failed.append(plusargs)
    if failed:
        print(f"error: {len(failed)} bench runs failed: {', '.join(failed)}")
        return 1
    return 0


# merged figures

def read_points(paths, sources):
    points = defaultdict(int)
    for path in paths:
        for line in Path(path).read_text(encoding="latin-1").splitlines():
            if not line.startswith("C '"):
                continue
            body, count = line[3:].rsplit("' ", 1)
            fields = dict(item.split("\x02", 1) for item in body.split("\x01") if item)
            if fields["f"] not in sources:
                continue
            key = (fields["f"], int(fields["l"]), int(fields.get("n", 0)), fields["t"], fields.get("o", ""),
                   fields.get("S", fields["l"]))
            points[key] += int(count)
    return points


def span(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def report(arguments):
    design = json.loads(Path(arguments.design).read_text())
    sources = set(design["files"])
    work = Path(arguments.work)
    chosen = arguments.run or design["bench"]["plusargs"]
    expected = [work / f"{run_name(plusargs)}.dat" for plusargs in chosen]
    missing = [str(path) for path in expected if not path.exists()]
    if missing:
        print(f"error: coverage data missing: {', '.join(missing)}")
        return 1
    points = read_points(expected, sources)
    if not points:
        print("error: no coverage points of the RTL in the data")
        return 1
    text = {path: Path(path).read_text().splitlines() for path in sources}

    exclusions = tomllib.loads(Path(arguments.exclusions).read_text()).get("exclude", [])
    used = [0] * len(exclusions)
    bodies = {}
    for index, item in enumerate(exclusions):
        if "function" in item:
            bodies[index] = function_lines(text, item["module"], item["function"])

    def excluded(path, line):
        module = Path(path).stem
        for index, item in enumerate(exclusions):
            if item["module"] != module:
                continue
            if "function" in item:
                hit = line in bodies[index]
            else:
                hit = "text" not in item or item["text"] in text[path][line - 1]
            if hit:
                used[index] += 1
                return True
        return False

    # a line counts once, reached when any point that spans it was reached
    lines = defaultdict(int)
    branches = {}
    for (path, line, column, kind, comment, extent), count in points.items():
        if kind == "line":
            for number in span(extent):
                lines[(path, number)] = max(lines[(path, number)], count)
        if kind == "branch" or comment == "case":
            branches[(path, line, column, comment)] = branches.get((path, line, column, comment), 0) + count

    figures = defaultdict(lambda: [0, 0, 0, 0, 0])
    uncovered = []
    for (path, number), count in sorted(lines.items()):
        module = Path(path).stem
        if excluded(path, number):
            figures[module][4] += 1
            continue
        figures[module][0] += 1
        figures[module][1] += count > 0
        if count == 0:
            uncovered.append(f"{path}:{number}: line: {text[path][number - 1].strip()}")
    for (path, number, column, comment), count in sorted(branches.items()):
        module = Path(path).stem
        if excluded(path, number):
            figures[module][4] += 1
            continue
        figures[module][2] += 1
        figures[module][3] += count > 0
        if count == 0:
            uncovered.append(f"{path}:{number}:{column}: branch {comment}: {text[path][number - 1].strip()}")

    print(f"{'module':<24} {'lines':>13} {'%':>6} {'branches':>13} {'%':>6} {'excluded':>9}")
    totals = [0, 0, 0, 0, 0]
    for module in sorted(figures):
        row = figures[module]
        totals = [total + value for total, value in zip(totals, row)]
        print(f"{module:<24} {row[1]:>6}/{row[0]:<6} {percent(row[1], row[0]):>6} "
              f"{row[3]:>6}/{row[2]:<6} {percent(row[3], row[2]):>6} {row[4]:>9}")
    print(f"{'design':<24} {totals[1]:>6}/{totals[0]:<6} {percent(totals[1], totals[0]):>6} "
          f"{totals[3]:>6}/{totals[2]:<6} {percent(totals[3], totals[2]):>6} {totals[4]:>9}")

    bare = sorted(Path(path).stem for path in sources if Path(path).stem not in figures)
    if bare:
        print(f"without procedural lines or branches, so not counted: {', '.join(bare)}")
    listing = Path(arguments.uncovered or work / "uncovered.txt")
    listing.write_text("\n".join(uncovered) + "\n")
    print(f"{len(expected)} bench runs merged, {len(uncovered)} items not reached, listed in {listing}")
    failures = []
    for index, item in enumerate(exclusions):
        if not used[index]:
            failures.append(f"exclusion of {item['module']} {item.get('text', item.get('function', ''))!r} matches nothing")
        if not item.get("reason"):
            failures.append(f"exclusion of {item['module']} {item.get('text', item.get('function', ''))!r} has no reason")
    line_share = 100.0 * totals[1] / max(totals[0], 1)
    branch_share = 100.0 * totals[3] / max(totals[2], 1)
    if line_share < arguments.minimum:
        failures.append(f"line coverage {line_share:.1f} % is below {arguments.minimum} %")
    if branch_share < arguments.minimum:
        failures.append(f"branch coverage {branch_share:.1f} % is below {arguments.minimum} %")
    for line in failures:
        print(f"error: {line}")
    print("COVERAGE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# the lines of a function, from its header to its end
def function_lines(text, module, name):
    for path, lines in text.items():
        if Path(path).stem != module:
            continue
        header = re.compile(r"\bfunction\b.*\b" + re.escape(name) + r"\s*\(")
        for number, line in enumerate(lines, 1):
            if header.search(line):
                end = next(index for index in range(number, len(lines) + 1) if "endfunction" in lines[index - 1])
                return set(range(number, end + 1))
    return set()


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("runs")
    runner.add_argument("--design", default="design.json")
    runner.add_argument("--work", required=True)
    runner.add_argument("--jobs", type=int, default=1)
    reporter = commands.add_parser("report")
    reporter.add_argument("--design", default="design.json")
    reporter.add_argument("--work", required=True)
    reporter.add_argument("--exclusions", required=True)
    reporter.add_argument("--minimum", type=float, default=90.0)
    reporter.add_argument("--run", action="append", help="plusargs of one bench run, instead of all")
    reporter.add_argument("--uncovered", help="where the items not reached are listed")
    arguments = parser.parse_args()
    return runs(arguments) if arguments.command == "runs" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())
