#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

CLOCK_PORTS = ("core_clk", "hclk")
UNKNOWN = None


# liberty functions

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in expression {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values.get(tree[1], UNKNOWN)
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return UNKNOWN if value is UNKNOWN else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else UNKNOWN
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else UNKNOWN
    if left is UNKNOWN or right is UNKNOWN:
        return UNKNOWN
    return left ^ right


def read_liberty(path):
    cells = {}
    cell = pin = group = None
    depth = 0
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            if depth == 1 and kind == "cell":
                cell = cells.setdefault(name, {"inputs": [], "outputs": {}, "ff": None, "gate": False, "test": []})
            elif depth == 2 and cell is not None and kind == "pin":
                pin = name
            elif depth == 2 and cell is not None and kind == "ff":
                group = {}
                cell["ff"] = group
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
        if attribute and cell is not None:
            key, value = attribute.groups()
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif depth == 3 and pin is not None and key == "direction":
                if value == "input":
                    cell["inputs"].append(pin)
                else:
                    cell["outputs"].setdefault(pin, None)
            elif depth == 3 and pin is not None and key == "clock_gate_test_pin" and value == "true":
                cell["test"].append(pin)
            elif depth == 3 and pin is not None and key == "function":
                cell["outputs"][pin] = parse_expression(value)
            elif depth == 3 and group is not None and key in ("clear", "preset", "clocked_on", "next_state"):
                group[key] = parse_expression(value)
        depth += line.count("{") - line.count("}")
        if depth <= 2:
            pin = None
            group = None
        if depth <= 1:
            cell = None
    return cells


# structural netlist

class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.cells = cells
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            ports = self.inputs if direction == "input" else self.outputs
            for name in (item.strip() for item in names.split(",")):
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports.add(name)
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.unknown_masters = set()
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
        for master, name, body in statement.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net.strip() for pin, net in connection.findall(body.strip())}
            self.masters[name] = master
            self.pins[name] = pins
            cell = cells.get(master)
            if cell is None:
                self.unknown_masters.add(master)
                continue
            for pin in cell["outputs"]:
                net = pins.get(pin)
                if net:
                    self.driver[net] = (name, pin)
        self.aliases = {target.strip(): value.strip() for target, value in
                        re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
        self.flops = [name for name, master in self.masters.items() if self.is_scan_flop(master)]

    def is_scan_flop(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell["ff"] and {"SCD", "SCE"} <= set(cell["inputs"]))

    def buffer_input(self, name):
        cell = self.cells.get(self.masters[name])
        if not cell or cell["ff"] or cell["gate"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None
        function = next(iter(cell["outputs"].values()))
        pin = cell["inputs"][0]
        if function == ("pin", pin):
            return pin, 0
        if function == ("not", ("pin", pin)):
            return pin, 1
        return None

    # the cell behind a net, through buffers and inverters
    def source(self, net):
        parity = 0
        for _ in range(1000):
            if net in self.inputs:
                return ("port", net, parity)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.driver:
                return ("undriven", net, parity)
            name, pin = self.driver[net]
            through = self.buffer_input(name)
            if through is None:
                return ("cell", name, parity)
            parity ^= through[1]
            net = self.pins[name].get(through[0], "")
        return ("loop", net, parity)


# chains from scan_out back to scan_in

def trace_chains(netlist):
    count = len([port for port in netlist.outputs if port.startswith("scan_out[")])
    chains = []
    for chain in range(count):
        flops = []
        problem = None
        kind, item, parity = netlist.source(f"scan_out[{chain}]")
        parities = [parity]
        seen = set()
        while True:
            if kind == "port" and item == f"scan_in[{chain}]":
                break
            if kind != "cell" or item not in netlist.pins or not netlist.is_scan_flop(netlist.masters[item]):
                problem = f"{'scan_out' if not flops else flops[-1]} is fed by {kind} {item}"
                break
            if item in seen:
                problem = f"{item} closes a loop"
                break
            seen.add(item)
            flops.append(item)
            kind, item, parity = netlist.source(netlist.pins[item].get("SCD", ""))
            parities.append(parity)
        flops.reverse()
        parities.reverse()
        chains.append({"flops": flops, "parities": parities, "problem": problem})
    return chains


def read_chain_report(path):
    lengths = {}
    for chain, length in re.findall(r"chain (\d+): (\d+) flops", Path(path).read_text()):
        lengths[int(chain)] = int(length)
    if not lengths:
        raise SystemExit(f"no chain lengths in {path}")
    return lengths


# capture prediction

class Capture:
    def __init__(self, netlist, held, inputs):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": 1, "": UNKNOWN, **inputs}
        for name, value in held.items():
            self.values[netlist.pins[name].get("Q", "")] = value

    def net(self, net):
        stack = [net]
        visiting = set()
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            alias = self.netlist.aliases.get(top)
            if alias is not None:
                if alias in self.values or top in visiting:
                    self.values[top] = self.values.get(alias, UNKNOWN)
                    stack.pop()
                else:
                    visiting.add(top)
                    stack.append(alias)
                continue
            driver = self.netlist.driver.get(top)
            cell = self.netlist.cells[self.netlist.masters[driver[0]]] if driver else None
            if not driver or cell["ff"] or cell["gate"] or cell["outputs"].get(driver[1]) is None:
                self.values[top] = UNKNOWN
                stack.pop()
                continue
            name, pin = driver
            nets = [self.netlist.pins[name].get(input, "") for input in cell["inputs"]]
            missing = [item for item in nets if item not in self.values]

            # a combinational loop leaves its nets unknown
            if missing and top not in visiting:
                visiting.add(top)
                stack.extend(missing)
                continue
            pins = {input: self.values.get(item, UNKNOWN) for input, item in zip(cell["inputs"], nets)}
            self.values[top] = evaluate(cell["outputs"][pin], pins)
            stack.pop()
        return self.values[net]

    # a flop clocks when its clock comes from a port, or from a gate with an enable input at 1
    def clocked(self, name):
        kind, item, _ = self.netlist.source(self.netlist.pins[name].get("CLK", ""))
        if kind == "port" and item in CLOCK_PORTS:
            return 1, item
        if kind == "cell" and self.netlist.cells.get(self.netlist.masters[item], {}).get("gate"):
            cell = self.netlist.cells[self.netlist.masters[item]]
            enables = [self.net(self.netlist.pins[item].get(pin, "")) for pin in cell["inputs"] if pin != "CLK"]
            if 1 in enables:
                return 1, item
            if all(value == 0 for value in enables):
                return 0, item
            return UNKNOWN, item
        return UNKNOWN, None

    def next_value(self, name, held):
        cell = self.netlist.cells[self.netlist.masters[name]]
        ff = cell["ff"]
        pins = {pin: self.net(self.netlist.pins[name].get(pin, "")) for pin in cell["inputs"]}
        clear = evaluate(ff["clear"], pins) if "clear" in ff else 0
        preset = evaluate(ff["preset"], pins) if "preset" in ff else 0
        clocked, gate = self.clocked(name)
        outcomes = set()
        if clear != 0:
            outcomes.add(0)
        if preset != 0:
            outcomes.add(1)
        if clear != 1 and preset != 1:
            if clocked != 0:
                outcomes.add(evaluate(ff["next_state"], pins))
            if clocked != 1:
                outcomes.add(held)
        value = outcomes.pop() if len(outcomes) == 1 else UNKNOWN
        return value, clocked, gate


def functional_inputs(netlist, seed):
    generator = random.Random(seed)
    values = {}
    for port in sorted(netlist.inputs):
        base = port.split("[")[0]
        if base in CLOCK_PORTS or base in ("scan_in", "scan_en", "scan_mode", "core_rst_n", "hresetn"):
            continue
        values[port] = generator.randint(0, 1)
    return values


def bus_literal(values, base):
    bits = sorted((int(port[len(base) + 1:-1]), value) for port, value in values.items() if port.startswith(base + "["))
    if not bits:
        return f"1'b{values[base]}"
    return f"{len(bits)}'b" + "".join(str(value) for _, value in reversed(bits))


# plan: stimulus, expected samples and the testbench sizes

def plan(arguments):
    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    netlist = Netlist(arguments.netlist, cells)
    chains = trace_chains(netlist)
    count = len(chains)
    if count == 0:
        raise SystemExit("the netlist has no scan_out ports")
    problems = [f"chain {index}: {chain['problem']}" for index, chain in enumerate(chains) if chain["problem"]]

    # the expected length is the flow's own count where its report is given
    lengths = [None if chain["problem"] else len(chain["flops"]) for chain in chains]
    if arguments.chain_report:
        reported = read_chain_report(arguments.chain_report)
        if sorted(reported) != list(range(count)):
            problems.append(f"the chain report names chains {sorted(reported)}, the netlist has {count}")
        for index, chain in enumerate(chains):
            if not chain["problem"] and reported.get(index) != len(chain["flops"]):
                problems.append(f"chain {index}: {len(chain['flops'])} flops traced, {reported.get(index)} reported")
            lengths[index] = reported.get(index, lengths[index])
    chained = sum(len(chain["flops"]) for chain in chains)
    if chained != len(netlist.flops):
        problems.append(f"{len(netlist.flops) - chained} of {len(netlist.flops)} scan flops are on no traced chain")
    # shift and the opening of the clock gates must follow scan_en alone
    strays = []
    for name, master in netlist.masters.items():
        cell = cells.get(master)
        if not cell:
            continue
        pins = cell["test"] if cell["gate"] else ["SCE"] if netlist.is_scan_flop(master) else []
        for pin in pins:
            source = netlist.source(netlist.pins[name].get(pin, ""))
            if source != ("port", "scan_en", 0):
                strays.append(f"{name} {pin} is driven by {source[0]} {source[1]}, not by scan_en")
    problems += strays[:5]
    if len(strays) > 5:
        problems.append(f"{len(strays)} scan enable and gate test pins in all are not driven by scan_en")
    if all(length is None for length in lengths):
        raise SystemExit("no chain could be traced and no chain report was given")

    longest = max(length for length in lengths if length is not None)
    load = longest + arguments.margin
    unload = longest + arguments.margin
    cycles = load + 1 + unload
    generator = random.Random(arguments.seed)
    stimulus = []
    for cycle in range(cycles):
        enable = 0 if cycle == load else 1
        stimulus.append((enable, [generator.randint(0, 1) for _ in range(count)]))

    inputs = functional_inputs(netlist, arguments.seed)
    capture_inputs = dict(inputs)
    capture_inputs.update({"scan_en": 0, "scan_mode": 1, "core_rst_n": 1, "hresetn": 1})
    for index in range(count):
        capture_inputs[f"scan_in[{index}]"] = stimulus[load][1][index]

    # flop contents after the load
    held = {}
    for index, chain in enumerate(chains):
        if chain["problem"]:
            continue
        for position, name in enumerate(chain["flops"]):
            if load - 1 - position >= 0:
                bit = stimulus[load - 1 - position][1][index]
                held[name] = bit ^ (sum(chain["parities"][:position + 1]) & 1)

    predictor = Capture(netlist, held, capture_inputs)
    expected = [[] for _ in range(cycles)]
    summary = []
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        length = lengths[index]
        traced = not chain["problem"] and length == len(flops)
        inverted = sum(chain["parities"]) & 1 if traced else 0
        captured = []
        tally = {"predicted": 0, "captured": 0, "held": 0, "either": 0, "unknown": 0}
        for name in flops if traced else []:
            value, clocked, _ = predictor.next_value(name, held.get(name, UNKNOWN))
            if value is UNKNOWN:
                tally["unknown"] += 1
            else:
                tally["predicted"] += 1
                tally[{1: "captured", 0: "held"}.get(clocked, "either")] += 1
            captured.append(value)
        for cycle in range(cycles):
            if length is None:
                character = "-"
            elif cycle < length:
                character = "x"
            elif cycle <= load:
                character = str(stimulus[cycle - length][1][index] ^ inverted)
            elif cycle - load - 1 < length:
                position = length - 1 - (cycle - load - 1)
                value = captured[position] if traced else UNKNOWN
                if value is UNKNOWN:
                    character = "-"
                else:
                    character = str(value ^ (sum(chain["parities"][position + 1:]) & 1))
            else:
                character = str(stimulus[cycle - length][1][index] ^ inverted)
            expected[cycle].append(character)
        summary.append({"chain": index, "length": length, "traced": len(flops), "inverted": inverted,
                        "problem": chain["problem"], **tally})

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "stimulus.txt", "w") as handle:
        for enable, bits in stimulus:
            handle.write(str(enable) + "".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(work / "expected.txt", "w") as handle:
        for row in expected:
            handle.write("".join(reversed(row)) + "\n")
    with open(work / "scan_shift_plan.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        for base in sorted({port.split("[")[0] for port in inputs}):
            literal = bus_literal(inputs, base)
            width = int(literal.split("'")[0])
            handle.write(f"localparam logic [{width - 1}:0] VALUE_{base.upper()} = {literal};\n")
    report = {"netlist": str(arguments.netlist), "flops": len(netlist.flops), "load_cycles": load,
              "unload_cycles": unload, "seed": arguments.seed, "problems": problems, "chains": summary,
              "unknown_masters": sorted(netlist.unknown_masters)}
    (work / "plan.json").write_text(json.dumps(report, indent=1) + "\n")
    for line in problems:
        print(f"problem: {line}")
    print(f"{len(netlist.flops)} scan flops, {count} chains, {cycles} cycles planned")
    return 0


# check: compare the simulated scan outputs with the plan

def check(arguments):
    work = Path(arguments.work)
    report = json.loads((work / "plan.json").read_text())
    expected = (work / "expected.txt").read_text().split()
    samples_path = work / "samples.txt"
    if not samples_path.exists():
        print(f"error: no samples in {samples_path}")
        print("SCAN SHIFT FAIL")
        return 1
    samples = samples_path.read_text().split()
    failures = list(report["problems"])
    if len(samples) != len(expected):
        failures.append(f"{len(samples)} samples for {len(expected)} cycles")
    count = len(report["chains"])
    load = report["load_cycles"]
    print(f"{'chain':>5} {'length':>7} {'flush':>7} {'miss':>5} {'capture':>8} {'held':>5} {'compared':>9} "
          f"{'miss':>5} {'unload':>7} {'miss':>5}")
    for entry in report["chains"]:
        index = entry["chain"]
        length = entry["length"] or 0
        column = count - 1 - index
        compared = {"flush": 0, "capture": 0, "unload": 0}
        missed = {"flush": 0, "capture": 0, "unload": 0}
        first = None
        for cycle, (want_row, got_row) in enumerate(zip(expected, samples)):
            want = want_row[column]
            if want == "-":
                continue
            got = got_row[column].lower()
            if cycle <= load:
                phase = "flush"
            elif cycle - load - 1 < length:
                phase = "capture"
            else:
                phase = "unload"
            compared[phase] += 1
            if got != want:
                missed[phase] += 1
                if first is None:
                    first = f"cycle {cycle} shows {got} where {want} is expected"
        if entry["length"] is None:
            failures.append(f"chain {index}: no expected length")
        elif sum(missed.values()):
            failures.append(f"chain {index}: {sum(missed.values())} mismatches, the first at {first}")
        print(f"{index:>5} {length:>7} {compared['flush']:>7} {missed['flush']:>5} {entry['predicted']:>8} "
              f"{entry['held']:>5} {compared['capture']:>9} {missed['capture']:>5} {compared['unload']:>7} "
              f"{missed['unload']:>5}")
    predicted = sum(entry["predicted"] for entry in report["chains"])
    print(f"capture predicted for {predicted} of {report['flops']} scan flops")
    for line in failures:
        print(f"error: {line}")
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# a copy of the netlist in which one flop takes its scan data from two places up the chain
def skip_link(arguments):
    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    netlist = Netlist(arguments.netlist, cells)
    chain = trace_chains(netlist)[arguments.chain]
    if chain["problem"] or not 2 <= arguments.position < len(chain["flops"]):
        raise SystemExit(f"chain {arguments.chain} has no link to skip at {arguments.position}")
    flop = chain["flops"][arguments.position]
    skipped = chain["flops"][arguments.position - 1]
    source = netlist.pins[chain["flops"][arguments.position - 2]]["Q"]
    text = Path(arguments.netlist).read_text()
    statement = re.search(r"^\s*\w+\s+" + re.escape(flop) + r"\s*\((.*?)\);\s*$", text, re.M | re.S)
    body = re.sub(r"\.SCD\s*\([^()]*\)", lambda match: f".SCD({source} )", statement.group(1), count=1)
    text = text[:statement.start(1)] + body + text[statement.end(1):]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"chain {arguments.chain}: {flop} now takes {source}, {skipped} is left out")
    return 0


# a copy of the netlist in which every clock gate takes its test input from another net
def move_gate_test(arguments):
    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    netlist = Netlist(arguments.netlist, cells)
    gates = {name: cells[master]["test"] for name, master in netlist.masters.items()
             if master in cells and cells[master]["gate"]}
    text = Path(arguments.netlist).read_text()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)

    def rewire(match):
        if match.group(2) not in gates:
            return match.group(0)
        body = match.group(3)
        for pin in gates[match.group(2)]:
            body = re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({arguments.net})", body)
        return match.group(0)[:match.start(3) - match.start(0)] + body + match.group(0)[match.end(3) - match.start(0):]

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(statement.sub(rewire, text))
    print(f"{len(gates)} clock gates take their test input from {arguments.net}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    planner = commands.add_parser("plan")
    planner.add_argument("--netlist", required=True)
    planner.add_argument("--liberty", action="append", required=True)
    planner.add_argument("--chain-report")
    planner.add_argument("--work", required=True)
    planner.add_argument("--seed", type=int, default=1)
    planner.add_argument("--margin", type=int, default=64)
    checker = commands.add_parser("check")
    checker.add_argument("--work", required=True)
    breaker = commands.add_parser("skip-link")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--liberty", action="append", required=True)
    breaker.add_argument("--chain", type=int, required=True)
    breaker.add_argument("--position", type=int, required=True)
    breaker.add_argument("--out", required=True)
    mover = commands.add_parser("move-gate-test")
    mover.add_argument("--netlist", required=True)
    mover.add_argument("--liberty", action="append", required=True)
    mover.add_argument("--net", required=True)
    mover.add_argument("--out", required=True)
    arguments = parser.parse_args()
    commands = {"plan": plan, "check": check, "skip-link": skip_link, "move-gate-test": move_gate_test}
    return commands[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
