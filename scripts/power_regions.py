#!/usr/bin/env python3

import argparse
import collections
import re
import sys

REGIONS = ["clock", "port", "hold", "compare", "ingest", "macro", "other"]
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeregfile")
OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_centres(path, sizes):
    centres = {}
    inside = False
    pending = None
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                pending = (words[1].replace("\\", ""), words[2])
            match = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match and pending:
                name, master = pending
                width, height = sizes.get(master, (0.0, 0.0))
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres[name] = (int(match.group(2)) / 1000 + width / 2, int(match.group(3)) / 1000 + height / 2)
                pending = None
    return centres


# Compare logic: the lanes' registers and the combinational cells of their fan-in cones
def compare_cells(path):
    drivers = {}
    inputs = collections.defaultdict(list)
    sequential = set()
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        if master.startswith(SEQUENTIAL):
            sequential.add(name)
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)", body):
            net = net.lstrip("\\")
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                inputs[name].append(net)
    found = {name for name in inputs if ".u_lane." in name and name in sequential}
    stack = [net for name in found for net in inputs[name]]
    while stack:
        cell = drivers.get(stack.pop())
        if cell is None or cell in found or cell in sequential:
            continue
        found.add(cell)
        stack.extend(inputs[cell])
    return found


def region(name, master, compare):
    if master.startswith("fakeregfile"):
        return "macro"
    if name.startswith("clkbuf_") or master.startswith("ICG"):
        return "clock"
    if name.startswith("port_buffer"):
        return "port"
    if name.startswith("hold"):
        return "hold"
    if name in compare:
        return "compare"
    if name.startswith("u_ingest."):
        return "ingest"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Virus power per region, over the die and around given points")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-mw", type=float, default=1.8)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--spot", action="append", default=[], help="NAME:X:Y, centre of a bin")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    centres = read_centres(args.def_file, read_sizes(args.lef))
    compare = compare_cells(args.netlist)
    spots = []
    for spot in args.spot:
        label, x, y = spot.split(":")
        spots.append((label, float(x), float(y)))

    total = collections.Counter()
    count = collections.Counter()
    bins = collections.defaultdict(collections.Counter)
    near = {label: collections.Counter() for label, _, _ in spots}
    largest = {label: [] for label, _, _ in spots}
    with open(args.power) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{args.power}: unexpected header")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            name, master, watts = fields[0], fields[1], float(fields[-1])
            mw = watts * 1e3 + (args.macro_mw if master.startswith("fakeregfile") else 0.0)
            if mw <= 0 or name not in centres:
                continue
            kind = region(name, master, compare)
            total[kind] += mw
            count[kind] += 1
            x, y = centres[name]
            bins[(int(x // args.bin), int(y // args.bin))][kind] += mw
            for label, spot_x, spot_y in spots:
                if abs(x - spot_x) <= args.bin / 2 and abs(y - spot_y) <= args.bin / 2:
                    near[label][kind] += mw
                    largest[label].append((mw, name, master, x, y))

    grand = sum(total.values())
    print(f"whole die: {grand:.2f} mW, each macro with {args.macro_mw} mW")
    for kind in REGIONS:
        print(f"  {kind:8s} {total[kind]:8.2f} mW {count[kind]:7d} cells {100 * total[kind] / grand:5.1f}%")
    cells = grand - total["macro"]
    print(f"  standard cells {cells:.2f} mW, {cells / len(bins):.3f} mW in a mean {args.bin:g} um bin")

    for label, x, y in spots:
        box = near[label]
        print(f"\n{label}: {args.bin:g} x {args.bin:g} um around ({x:.1f}, {y:.1f}), {sum(box.values()):.3f} mW")
        for kind in REGIONS:
            print(f"  {kind:8s} {box[kind]:7.3f} mW")
        for mw, name, master, cell_x, cell_y in sorted(largest[label], reverse=True)[:args.top]:
            print(f"  {mw:7.4f} mW {name:44s} {master:22s} ({cell_x:.1f}, {cell_y:.1f})")

    print(f"\ndensest {args.bin:g} um bins, standard cells only")
    ranked = sorted(bins.items(), key=lambda item: item[1]["macro"] - sum(item[1].values()))
    for (column, row), box in ranked[:args.top]:
        cells = sum(box.values()) - box["macro"]
        split = " ".join(f"{kind} {box[kind]:.3f}" for kind in REGIONS if kind != "macro")
        print(f"  x {column * args.bin:5.1f} to {(column + 1) * args.bin:5.1f}, y {row * args.bin:5.1f} to "
              f"{(row + 1) * args.bin:5.1f}: {cells:.3f} mW ({split})")


if __name__ == "__main__":
    main()
