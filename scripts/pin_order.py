#!/usr/bin/env python3

import argparse
import csv
import re
import sys

# Pin shape corners under each DEF orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGES = ("N", "E", "S", "W")


def read_pins(path):
    die = None
    units = 1000
    pins = []
    statement = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement.extend(words)
                if statement[-1] == ";":
                    pins.append(statement)
                    statement = []
    return die, units, pins


def parse_pin(statement):
    pin = {"name": statement[1], "direction": "", "use": "SIGNAL", "layer": None, "box": None, "place": None}
    for index, word in enumerate(statement):
        if word == "DIRECTION":
            pin["direction"] = statement[index + 1]
        elif word == "USE":
            pin["use"] = statement[index + 1]
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = statement[index + 1]
            corners = [int(statement[index + k]) for k in (3, 4, 7, 8)]
            pin["box"] = corners
        elif word in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
            pin["place"] = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
    return pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    die, units, statements = read_pins(args.def_file)
    if die is None:
        print(f"FAIL {args.def_file} has no DIEAREA")
        return 1

    rows = {edge: [] for edge in EDGES}
    taken = {}
    failures = []
    for statement in statements:
        pin = parse_pin(statement)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or pin["box"] is None:
            failures.append(f"{pin['name']} is not placed")
            continue
        x, y, orientation = pin["place"]
        turn = TURNS[orientation]
        corners = [turn(pin["box"][0], pin["box"][1]), turn(pin["box"][2], pin["box"][3])]
        left = x + min(c[0] for c in corners)
        right = x + max(c[0] for c in corners)
        bottom = y + min(c[1] for c in corners)
        top = y + max(c[1] for c in corners)
        touches = [edge for edge, hit in zip(EDGES, (top == die[3], right == die[2], bottom == die[1], left == die[0]))
                   if hit]
        if len(touches) != 1:
            failures.append(f"{pin['name']} at ({x / units:g}, {y / units:g}) is on "
                            f"{'no edge' if not touches else 'a corner'}")
            continue
        key = (pin["layer"], left, bottom, right, top)
        if key in taken:
            failures.append(f"{pin['name']} lies on {taken[key]}")
            continue
        taken[key] = pin["name"]
        rows[touches[0]].append((pin, x, y))

    for edge in ("W", "E", "N", "S"):
        print(f"{edge}  {len(rows[edge]):5d} pins")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    # West and east run from north to south, north and south from west to east
    order = {"N": lambda r: r[1], "S": lambda r: r[1], "W": lambda r: -r[2], "E": lambda r: -r[2]}
    with open(args.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["edge", "index", "pin", "direction", "layer", "x_um", "y_um"])
        for edge in ("W", "E", "N", "S"):
            for index, (pin, x, y) in enumerate(sorted(rows[edge], key=order[edge])):
                writer.writerow([edge, index, pin["name"], pin["direction"].lower(), pin["layer"],
                                 f"{x / units:.3f}", f"{y / units:.3f}"])
    print(f"pass {sum(len(r) for r in rows.values())} pins written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
