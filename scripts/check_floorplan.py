#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACROS = {
    # wrapper: (orientation in DEF, edge of the core it sits on, or None for the middle row)
    "u_line_buf": ("N", "north"),
    "u_recon_p4": ("N", "north"),
    "u_ctx_p4": ("FS", None),
    "u_ctx_p8": ("N", None),
    "u_src_buf": ("FS", "south"),
    "u_recon_p8": ("FS", "south"),
    "u_nbr_info": ("W", "west"),
    "u_coef_out": ("E", "east"),
    "u_coef_cand": ("E", "east"),
}
PIN_EDGE = {"N": "south", "FS": "north", "W": "east", "E": "west"}
MINIMUM_CORE_WIDTH = 1768.0
GAP = 40.0
FACING_GAP = 80.0
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
FIRST_STAGE = re.compile(r"(^|[./])meta(\$|$)")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "rows": [], "tracks": {}, "components": {}, "pins": {},
              "blockages": [], "nets": {}, "special_layers": set(), "pin_directions": {}}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, _, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start) / scale, int(step) / scale)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*?)(?:\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?\s*$",
                          entry.strip(), re.S)
        if match:
            name, master, _, status, x, y, orient = match.groups()
            location = (int(x) / scale, int(y) / scale) if x else None
            design["components"][unescape(name)] = (master, status, location, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if name and direction:
            design["pin_directions"][unescape(name.group(1))] = direction.group(1)
        if name and layer and placed and "+ SPECIAL" not in entry:
            x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
            box = [int(value) / scale for value in layer.groups()[1:]]
            center = (x + (box[0] + box[2]) / 2, y + (box[1] + box[3]) / 2)
            design["pins"][unescape(name.group(1))] = (layer.group(1), center)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        rect = re.search(r"PLACEMENT \+ SOFT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rect:
            design["blockages"].append(tuple(int(value) / scale for value in rect.groups()))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            # the connections stand before the first property, ahead of any routed wire's points
            connections = entry.split(" + ", 1)[0].split("\n+", 1)[0]
            design["nets"][unescape(name.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            self.failures += 1


def macro_box(design, sizes, name):
    master, _, (x, y), orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_settings(checker, settings):
    checker.check(settings.get("CORE_UTILIZATION") == "52", "flow setting CORE_UTILIZATION is 52")
    checker.check(abs(float(settings.get("CORE_ASPECT_RATIO", 0)) - 1 / 1.6) < 1e-6, "flow setting CORE_ASPECT_RATIO is 1/1.6")
    checker.check(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                  "signal routing on Metal2 to Metal5")


def check_outline(checker, design, sizes, netlist):
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + sizes["CoreSite"][1])
    width, height = core[2] - core[0], core[3] - core[1]
    checker.check(abs(width / height - 1.6) < 0.016, "core %.1f x %.1f um, ratio %.3f" % (width, height, width / height))
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values()
                     if master.startswith("RM_"))
    placed_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values()
                      if master in sizes and not master.startswith("RM_")
                      and not re.match(r"sg13g2_(fill|decap)_", master))
    if netlist:
        cells = re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", open(netlist).read(), re.M)
        synth_area = sum(sizes[cell][0] * sizes[cell][1] for cell in cells)
        utilisation = 100 * (synth_area + macro_area) / (width * height)
        checker.check(abs(utilisation - 52) <= 1.0, "starting utilisation %.1f %% (synthesized cells and macros)" % utilisation)
    print("info  placed utilisation %.1f %% with scan, repair and tie cells, without fill" %
          (100 * (placed_area + macro_area) / (width * height)))
    return core


def check_macros(checker, design, sizes, core):
    boxes = {}
    for wrapper, (orient, edge) in MACROS.items():
        found = [name for name, (master, *_) in design["components"].items()
                 if master.startswith("RM_") and re.search(re.escape(wrapper) + r".*u_macro$", name)]
        if len(found) != 1:
            checker.check(False, "%s: %d macro instances" % (wrapper, len(found)))
            continue
        name = found[0]
        _, status, _, placed = design["components"][name]
        box = macro_box(design, sizes, name)
        boxes[wrapper] = (box, PIN_EDGE.get(placed))
        checker.check(status in ("FIXED", "FIRM"), "%s is fixed" % wrapper)
        checker.check(placed == orient, "%s orientation %s, pins face %s" % (wrapper, placed, PIN_EDGE.get(placed)))
        inside = core[0] - 1e-3 <= box[0] and core[1] - 1e-3 <= box[1] and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        checker.check(inside, "%s inside the core" % wrapper)
        fallback = wrapper == "u_recon_p4" and core[2] - core[0] < MINIMUM_CORE_WIDTH
        if edge and not fallback:
            distance = {"north": core[3] - box[3], "south": box[1] - core[1],
                        "west": box[0] - core[0], "east": core[2] - box[2]}[edge]
            checker.check(distance < 4.0, "%s on the %s edge (%.2f um off)" % (wrapper, edge, distance))

    # spacing, and a soft blockage over every channel
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            (a, a_pins), (b, b_pins) = boxes[names[first]], boxes[names[second]]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                checker.check(False, "%s overlaps %s" % (names[first], names[second]))
                continue
            if overlap_x > 0:
                lower, upper = (a, b) if a[1] < b[1] else (b, a)
                lower_pins, upper_pins = (a_pins, b_pins) if a[1] < b[1] else (b_pins, a_pins)
                gap = upper[1] - lower[3]
                facing = lower_pins == "north" and upper_pins == "south"
                channel = (max(a[0], b[0]), lower[3], min(a[2], b[2]), upper[1])
            elif overlap_y > 0:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                left_pins, right_pins = (a_pins, b_pins) if a[0] < b[0] else (b_pins, a_pins)
                gap = right[0] - left[2]
                facing = left_pins == "east" and right_pins == "west"
                channel = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
            else:
                continue
            least = FACING_GAP if facing else GAP
            if gap <= FACING_GAP:
                checker.check(gap >= least - 1e-3, "%s to %s: %.2f um, at least %.0f" % (names[first], names[second], gap, least))
                middle = ((channel[0] + channel[2]) / 2, (channel[1] + channel[3]) / 2)
                covered = any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in design["blockages"])
                checker.check(covered, "soft blockage over the channel %s to %s" % (names[first], names[second]))
    return boxes


def check_keepouts(checker, design, sizes, boxes):
    intruders = 0
    for name, (master, status, location, orient) in design["components"].items():
        if master.startswith("RM_") or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        for box, _ in boxes.values():
            if location[0] < box[2] and box[0] < location[0] + width and location[1] < box[3] and box[1] < location[1] + height:
                intruders += 1
    checker.check(intruders == 0, "no standard cell over a macro (%d found)" % intruders)


def check_pins(checker, design):
    die = design["die"]
    wrong_side, off_track, high_layer = [], [], []
    for name, (layer, (x, y)) in design["pins"].items():
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        expected = "west" if name.startswith("src_") else "east" if name.startswith("enc_") else "south"
        if side != expected:
            wrong_side.append("%s on the %s edge" % (name, side))
        if layer not in SIGNAL_LAYERS:
            high_layer.append("%s on %s" % (name, layer))
        axis, value = ("Y", y) if side in ("west", "east") else ("X", x)
        start, step = design["tracks"].get((layer, axis), (0.0, 0.0))
        if step and abs((value - start) / step - round((value - start) / step)) > 1e-3:
            off_track.append(name)
    checker.check(not wrong_side, "pins by edge (source west, link east, the rest south)%s" % (
        ": " + ", ".join(wrong_side[:8]) if wrong_side else ""))
    checker.check(not off_track, "pins on routing tracks%s" % (": " + ", ".join(off_track[:8]) if off_track else ""))
    checker.check(not high_layer, "pins on Metal2 to Metal5%s" % (": " + ", ".join(high_layer[:8]) if high_layer else ""))
    checker.check("TopMetal2" not in design["special_layers"], "nothing of the grid on TopMetal2")


def check_chains(checker, design, directions, chain_count):
    components = design["components"]
    by_pin = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            by_pin[terminal] = net

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if design["pin_directions"].get(pin) == "INPUT":
                    return ("PIN", pin)
            elif directions.get((components[inst][0], pin)) == "OUTPUT":
                return (inst, pin)
        return None

    def source(net, depth=0):
        # the port or cell output behind buffers, inverters and clock gates
        found = driver(net)
        while found and found[0] != "PIN" and depth < 64:
            master = components[found[0]][0]
            through = "CLK" if "lgcp" in master else "A" if re.match(r"sg13g2_(buf|inv|dlygate)", master) else None
            if through is None:
                return found
            found = driver(by_pin.get((found[0], through)))
            depth += 1
        return found

    def loads(net, inverted=False, depth=0):
        # scan data inputs reached from this net through buffers and inverters, with the polarity
        reached = []
        for inst, pin in design["nets"].get(net, []) if depth < 64 else []:
            if inst == "PIN":
                reached.append(("PIN", pin, inverted))
                continue
            master = components[inst][0]
            if pin == "SCD":
                reached.append((inst, pin, inverted))
            elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                reached.extend(loads(by_pin.get((inst, "X")), inverted, depth + 1))
            elif re.match(r"sg13g2_inv", master) and pin == "A":
                reached.extend(loads(by_pin.get((inst, "Y")), not inverted, depth + 1))
        return reached

    flops = {name for name, (master, *_) in components.items() if master.startswith("sg13g2_sdf")}
    plain = [name for name, (master, *_) in components.items() if re.match(r"sg13g2_dfr", master)]
    checker.check(not plain, "every flop is a scan flop (%d plain)" % len(plain))
    seen = set()
    for chain in range(chain_count):
        net = by_pin.get(("PIN", "scan_in[%d]" % chain))
        members, ending, inversions = [], None, 0
        reached = [terminal for terminal in loads(net) if terminal[0] != "PIN"] if net else []
        while len(reached) == 1:
            flop, _, inverted = reached[0]
            if flop in members:
                break
            members.append(flop)
            inversions += inverted
            next_reached = loads(by_pin.get((flop, "Q")))
            ending = [terminal for terminal in next_reached if terminal[0] == "PIN"]
            reached = [terminal for terminal in next_reached if terminal[0] != "PIN"]
        seen.update(members)
        scan_outputs = [pin for _, pin, _ in ending or [] if pin.startswith("scan_out")]
        closed = scan_outputs == ["scan_out[%d]" % chain]
        checker.check(bool(members) and closed and not reached,
                      "chain %d: %d flops from scan_in[%d] to scan_out[%d]%s" % (
                          chain, len(members), chain, chain,
                          "" if not (reached or scan_outputs) or closed and not reached else ", then %s" % ", ".join(
                              sorted({terminal[0] for terminal in reached} | set(scan_outputs))[:4])))
        checker.check(inversions == 0, "chain %d shifts without inversion" % chain)
        clocks = {(source(by_pin.get((flop, "CLK"))) or ("", "none"))[1] for flop in members}
        expected = "hclk" if chain == chain_count - 1 else "core_clk"
        checker.check(clocks == {expected}, "chain %d clocked by %s only (%s)" % (chain, expected, ", ".join(sorted(clocks))))
        if members:
            checker.check(not FIRST_STAGE.search(members[-1]), "chain %d does not end on a synchroniser's first stage" % chain)
        enables = {(source(by_pin.get((flop, "SCE"))) or ("", "none"))[1] for flop in members}
        checker.check(enables == {"scan_en"}, "chain %d shifts on scan_en (%s)" % (chain, ", ".join(sorted(enables))))
    checker.check(seen == flops, "every scan flop on one chain (%d of %d)" % (len(seen & flops), len(flops)))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilisation")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, "RM_IHPSG13_1P_%s_c2_bm_bist.lef" % size) for size in ("256x64", "256x32", "64x64")]
    sizes, directions = read_lef(lefs)
    settings = read_config(arguments.config)
    design = read_def(arguments.def_file)
    checker = Checker()

    check_settings(checker, settings)
    core = check_outline(checker, design, sizes, arguments.netlist)
    boxes = check_macros(checker, design, sizes, core)
    check_keepouts(checker, design, sizes, boxes)
    check_pins(checker, design)
    check_chains(checker, design, directions, int(settings["SCAN_CHAINS"]))

    print("%d failed" % checker.failures if checker.failures else "floorplan and scan targets met")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
