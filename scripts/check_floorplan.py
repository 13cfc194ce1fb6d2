#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

UTILIZATION_TARGET = 53.0
UTILIZATION_BAND = 3.0
MACRO_HALO = 2.0
PAIR_SPLIT_UM = 0.11             # the halves of a pair abut or stand up to two sites apart
NARROW_CHANNEL = 10.0
TOP_SIGNAL_LAYER = 7
SCAN_DOMAINS = ("clk_core",) * 15 + ("ring_clk",)    # by scan_in index, as the flow constraints time them
COLUMN_ORDER = ("lane0", "lane1", "row", "lane2", "lane3")
SOUTH_PORTS = ("clk_core", "rst_core_n", "ring_", "tck", "trst_n", "tms", "tdi", "tdo",
               "test_mode", "scan_en", "scan_in", "scan_out")
ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180",
           "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PINS_WEST = {"R0", "MX"}      # the macro's pins sit at its x = 0 edge
PINS_EAST = {"MY", "R180"}

Component = collections.namedtuple("Component", "name master x y orient status")
Pin = collections.namedtuple("Pin", "name net layer x y")


# LEF
def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


# DEF
def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, cells):
    with open(path) as handle:
        text = handle.read()
    design = {"scale": 1000.0, "components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        design["scale"] = float(match.group(1))
    scale = design["scale"]
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in match.groups())

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                             text, re.M):
        site = match.group(1)
        x, y, columns, rows, step_x = (int(value) for value in match.groups()[1:])
        height = cells[site]["size"][1] if site in cells else 0.0
        design["rows"].append((x / scale, y / scale, (x + columns * step_x) / scale, y / scale + max(rows, 1) * height))

    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        status, x, y, orient = None, 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                x, y = int(words[index + 2]) / scale, int(words[index + 3]) / scale
                orient = words[index + 5]
        design["components"][words[1]] = Component(words[1], words[2], x, y, orient, status)

    for words in statements(section(text, "PINS")):
        if words[0] != "-" or "POWER" in words or "GROUND" in words:
            continue
        net = words[words.index("NET") + 1] if "NET" in words else None
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        x = y = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]) / scale, int(words[index + 3]) / scale
        design["pins"][words[1]] = Pin(words[1], net, layer, x, y)

    for words in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" in words and "RECT" in words:
            index = words.index("RECT")
            box = [int(words[index + offset]) / scale for offset in (2, 3, 6, 7)]
            design["blockages"].append(("SOFT" in words, tuple(box)))

    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = terminals
    return design


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def box_of(component, cells):
    width, height = cells[component.master]["size"]
    if ORIENTS.get(component.orient, "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design):
    rows = design["rows"]
    if not rows:
        return design["die"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def check_utilization(report, design, cells):
    core = core_box(design)
    area = 0.0
    for component in design["components"].values():
        if component.master in cells:
            width, height = cells[component.master]["size"]
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report.item("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
                "%.1f%% at the floorplan, band %.0f%% to %.0f%% (core %.2f x %.2f um)" % (
                    utilization, UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND,
                    core[2] - core[0], core[3] - core[1]))


def find_macros(design, cells):
    pairs = {}
    for component in design["components"].values():
        if not component.master.startswith("fakeregfile"):
            continue
        name = component.name
        match = re.search(r"g_family\\?\[(\d)\\?\]\.g_sram\\?\[(\d)\\?\]", name)
        row = re.search(r"g_row_sram\\?\[(\d)\\?\]", name)
        if match:
            pairs.setdefault("lane" + match.group(1), {})[int(match.group(2))] = component
        elif row:
            pairs.setdefault("row", {})[int(row.group(1))] = component
        else:
            pairs.setdefault("unknown", {})[len(pairs.get("unknown", {}))] = component
    return pairs


def check_macros(report, design, cells):
    pairs = find_macros(design, cells)
    count = sum(len(halves) for halves in pairs.values())
    report.item("macro count", count == 10 and "unknown" not in pairs,
                "%d macros, pairs %s" % (count, " ".join(sorted(pairs))))

    bad = []
    for pair, halves in sorted(pairs.items()):
        for half, component in sorted(halves.items()):
            orient = ORIENTS.get(component.orient, component.orient)
            wanted = PINS_WEST if half == 0 else PINS_EAST
            if orient not in wanted:
                bad.append("%s half %d in %s" % (pair, half, orient))
    report.item("macro orientation", not bad,
                "; ".join(bad) if bad else "A halves face west and B halves east, all on a vertical edge")

    spans = {}
    back_to_back = []
    for pair, halves in pairs.items():
        if 0 in halves and 1 in halves:
            first, second = box_of(halves[0], cells), box_of(halves[1], cells)
            spans[pair] = (first[0], first[1], second[2], second[3])
            if not -0.001 <= second[0] - first[2] <= PAIR_SPLIT_UM or abs(first[1] - second[1]) > 0.001:
                back_to_back.append(pair)
    report.item("macro pairs", not back_to_back and len(spans) == 5,
                "not back to back: " + " ".join(back_to_back) if back_to_back else "%d pairs back to back" % len(spans))

    order = [pair for pair in COLUMN_ORDER if pair in spans]
    if len(order) == 5:
        lefts = {round(spans[pair][0], 3) for pair in order}
        descending = all(spans[order[index]][1] > spans[order[index + 1]][1] for index in range(4))
        if len(lefts) == 1 and descending:
            detail, passed = "one column, north to south " + " ".join(order), True
        else:
            lanes = ("lane0", "lane1", "lane2", "lane3")
            lane_lefts = {round(spans[pair][0], 3) for pair in lanes}
            lanes_descending = all(spans[lanes[index]][1] > spans[lanes[index + 1]][1] for index in range(3))
            row = spans["row"]
            centre = (row[1] + row[3]) / 2.0
            split = (len(lane_lefts) == 1 and lanes_descending and row[0] > spans["lane0"][2]
                     and spans["lane2"][3] <= centre <= spans["lane1"][1] + (row[3] - row[1]))
            passed = split
            detail = "lanes in a column, row-index pair east at the centre line" if split else \
                "order or alignment broken: " + ", ".join("%s at (%.2f, %.2f)" % (pair, spans[pair][0], spans[pair][1])
                                                         for pair in order)
    else:
        passed, detail = False, "pairs missing"
    report.item("column order", passed, detail)
    return pairs, spans


def check_keepouts(report, design, cells, pairs):
    core = core_box(design)
    boxes = [box_of(component, cells) for halves in pairs.values() for component in halves.values()]
    intruders = []
    outside = []
    for box in boxes:
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            outside.append(box)
        halo = (box[0] - MACRO_HALO + 0.001, box[1] - MACRO_HALO + 0.001,
                box[2] + MACRO_HALO - 0.001, box[3] + MACRO_HALO - 0.001)
        for component in design["components"].values():
            if component.master.startswith("fakeregfile") or component.master not in cells:
                continue
            if component.status and overlaps(box_of(component, cells), halo):
                intruders.append(component.name)
        for index, first in enumerate(boxes):
            for second in boxes[index + 1:]:
                if overlaps(first, second):
                    intruders.append("macro overlap")
    report.item("macro halos", not intruders and not outside,
                "%d cells inside a %.0f um halo, %d macros outside the core" % (len(intruders), MACRO_HALO, len(outside)))

    # A channel narrower than NARROW_CHANNEL beside a macro must carry a soft blockage
    open_channels = []
    for box in boxes:
        for side in ("north", "south"):
            if side == "north":
                limit = min([core[3]] + [other[1] for other in boxes if other[1] >= box[3] and overlaps(
                    (box[0], 0, box[2], 1), (other[0], 0, other[2], 1))])
                gap, channel = limit - box[3], (box[0], box[3] + MACRO_HALO, box[2], limit)
            else:
                limit = max([core[1]] + [other[3] for other in boxes if other[3] <= box[1] and overlaps(
                    (box[0], 0, box[2], 1), (other[0], 0, other[2], 1))])
                gap, channel = box[1] - limit, (box[0], limit, box[2], box[1] - MACRO_HALO)
            if MACRO_HALO + 0.01 < gap < NARROW_CHANNEL:
                covered = any(soft and blockage[0] <= channel[0] + 0.01 and blockage[2] >= channel[2] - 0.01
                              and blockage[1] <= channel[1] + 0.01 and blockage[3] >= channel[3] - 0.01
                              for soft, blockage in design["blockages"])
                if not covered:
                    open_channels.append("%.2f um %s of the macro at (%.2f, %.2f)" % (gap, side, box[0], box[1]))
    report.item("narrow channels", not open_channels,
                "; ".join(open_channels) if open_channels else "every channel under %.0f um is blocked" % NARROW_CHANNEL)


def pin_edge(pin, die):
    distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
    return min(distances, key=distances.get)


def check_pins(report, design, spans):
    die = design["die"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin.x is None]
    report.item("pins placed", not unplaced, "%d of %d unplaced" % (len(unplaced), len(pins)))
    placed = {name: pin for name, pin in pins.items() if pin.x is not None}

    wrong = []
    for name, pin in placed.items():
        base = name.split("[")[0]
        if base.startswith(("cin_", "rin_")):
            wanted = "west"
        elif base.startswith("fam"):
            wanted = "east"
        elif base.startswith(SOUTH_PORTS) or base in SOUTH_PORTS:
            wanted = "south"
        else:
            wanted = None
        edge = pin_edge(pin, die)
        if wanted and edge != wanted:
            wrong.append("%s on the %s edge" % (name, edge))
    report.item("pin sides", not wrong, "; ".join(wrong[:6]) + (" ..." if len(wrong) > 6 else "") if wrong else
                "cell and row-index inputs west, family outputs east, clock, reset, ring, TAP and scan south")

    centres = {}
    for family in range(4):
        ys = [pin.y for name, pin in placed.items() if name.startswith("fam%d_" % family)]
        centres[family] = sum(ys) / len(ys) if ys else None
    order_ok = all(centres[family] is not None for family in range(4)) and \
        all(centres[family] > centres[family + 1] for family in range(3))
    report.item("family order", order_ok, "east pin centres north to south: " + ", ".join(
        "fam%d %.1f" % (family, centres[family]) if centres[family] is not None else "fam%d none" % family
        for family in range(4)))

    beside = []
    for family in range(4):
        pair = spans.get("lane%d" % family)
        slot = [pin.y for name, pin in placed.items() if re.match(r"cin_t(data|keep)\[(\d+)\]", name) and
                int(re.match(r"cin_t(data|keep)\[(\d+)\]", name).group(2)) // (128 if "tdata" in name else 16) == family]
        if not pair or not slot:
            beside.append("slot %d has no lane or no pins" % family)
            continue
        if min(slot) < pair[1] - 1.0 or max(slot) > pair[3] + 1.0:
            beside.append("slot %d spans %.1f to %.1f, lane %.1f to %.1f" % (family, min(slot), max(slot), pair[1], pair[3]))
    report.item("cell slots", not beside, "; ".join(beside) if beside else "each cin slot lies beside its lane's macros")

    clock = placed.get("clk_core")
    centre = (die[0] + die[2]) / 2.0
    near = clock is not None and pin_edge(clock, die) == "south" and abs(clock.x - centre) < 0.05 * (die[2] - die[0])
    report.item("clock pin", near, "clk_core at x %.2f, south centre %.2f" % (clock.x if clock else -1, centre))

    high = [name for name, pin in placed.items() if pin.layer and int(re.sub(r"\D", "", pin.layer) or 0) > TOP_SIGNAL_LAYER]
    report.item("pin layers", not high, "; ".join(high[:6]) if high else "every signal pin on M%d or below" % TOP_SIGNAL_LAYER)


def check_settings(report, settings):
    found = []
    high = []
    for path in settings:
        with open(path) as handle:
            text = handle.read()
        for key, value in re.findall(r"^\s*set\s+(signal_layers|clock_layers|pin_layers_\w+)\s+\{?([^}\n;#]+)", text, re.M):
            found.append("%s %s" % (key, value.strip()))
            for layer in re.findall(r"M(\d+)", value):
                if int(layer) > TOP_SIGNAL_LAYER:
                    high.append("%s in %s" % (key, os.path.basename(path)))
    report.item("routing layers", bool(found) and not high,
                ("above M%d: %s" % (TOP_SIGNAL_LAYER, ", ".join(high))) if high else
                ("; ".join(found) if found else "no layer settings found"))


def check_scan(report, design, cells):
    components = design["components"]
    pin_net = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net

    def driver(net):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if pin in design["pins"] and not pin.startswith("scan_out"):
                    return ("PIN", pin)
            elif owner in components and cells.get(components[owner].master, {}).get("pins", {}).get(pin) == "OUTPUT":
                return (owner, pin)
        return None

    def domain(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            pins = cells[components[owner].master]["pins"]
            follow = "CLK" if "CLK" in pins else next((name for name, way in pins.items() if way == "INPUT"), None)
            net = pin_net.get((owner, follow))
        return None

    def is_repeater(master):
        return re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master) is not None

    def scan_loads(net, seen):
        reached, ports = [], []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    ports.append(pin)
                continue
            master = components[owner].master if owner in components else ""
            if master.startswith("SDFH") and pin == "SI":
                reached.append(owner)
            elif is_repeater(master) and owner not in seen and cells[master]["pins"].get(pin) == "INPUT":
                seen.add(owner)
                output = next((name for name, way in cells[master]["pins"].items() if way == "OUTPUT"), None)
                more_flops, more_ports = scan_loads(pin_net.get((owner, output)), seen)
                reached += more_flops
                ports += more_ports
        return reached, ports

    scan_flops = {name for name, component in components.items() if component.master.startswith("SDFH")}
    chained = set()
    problems = []
    lengths = []
    for index, wanted in enumerate(SCAN_DOMAINS):
        port = "scan_in[%d]" % index
        net = design["pins"].get(port).net if port in design["pins"] else None
        flops = []
        end_port = None
        while net:
            reached, ports = scan_loads(net, set())
            if ports and not reached:
                end_port = ports[0]
                break
            if len(reached) != 1:
                problems.append("chain %d breaks after %d flops (%d scan inputs reached)" % (index, len(flops), len(reached)))
                break
            flop = reached[0]
            if flop in chained:
                problems.append("chain %d loops at %s" % (index, flop))
                break
            chained.add(flop)
            flops.append(flop)
            net = pin_net.get((flop, "QN"))
        if end_port is None:
            if not any(problem.startswith("chain %d " % index) for problem in problems):
                problems.append("chain %d has no end" % index)
            continue
        if end_port != "scan_out[%d]" % index:
            problems.append("chain %d ends at %s" % (index, end_port))
        domains = {domain(flop) for flop in flops}
        if domains != {wanted}:
            problems.append("chain %d is on %s, not %s alone" % (index, ", ".join(sorted(str(d) for d in domains)), wanted))
        if flops and re.search(r"\.stage1(\$|_|\[|$)", flops[-1]):
            problems.append("chain %d ends on a synchronizer's first stage %s" % (index, flops[-1]))
        lengths.append((len(flops), domains.pop() if len(domains) == 1 else "mixed"))
    missing = scan_flops - chained
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    summary = []
    for clock in sorted({clock for _, clock in lengths}):
        counts = [count for count, owner in lengths if owner == clock]
        summary.append("%d on %s of %d to %d flops" % (len(counts), clock, min(counts), max(counts)))
    detail = "; ".join(problems[:6]) if problems else "%d chains: %s" % (len(lengths), ", ".join(summary))
    report.item("scan chains", not problems and len(lengths) == len(SCAN_DOMAINS), detail)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed DEF and the flow settings.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF at the floorplan, after the scan swap")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or glob, repeatable")
    parser.add_argument("--settings", action="append", required=True, help="flow settings file or glob")
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    settings = [path for pattern in args.settings for path in sorted(glob.glob(pattern))]
    report = Report()
    for path in [args.placed, args.floorplan_def] + lefs + settings:
        if not os.path.exists(path):
            report.item("inputs", False, "missing " + path)
            return 1
    if not lefs or not settings:
        report.item("inputs", False, "no LEF or no settings matched")
        return 1

    cells = read_lef(lefs)
    floorplan = read_def(args.floorplan_def, cells)
    placed = read_def(args.placed, cells)
    unknown = sorted({component.master for component in placed["components"].values()} - set(cells))
    report.item("cell views", not unknown, "masters without LEF: " + " ".join(unknown[:5]) if unknown else
                "%d components, all with LEF views" % len(placed["components"]))

    check_utilization(report, floorplan, cells)
    pairs, spans = check_macros(report, placed, cells)
    check_keepouts(report, placed, cells, pairs)
    check_pins(report, placed, spans)
    check_settings(report, settings)
    check_scan(report, placed, cells)

    print("floorplan check: %d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails, apart from a real miss
        print("ERROR floorplan check could not run: %r" % error)
        sys.exit(2)
