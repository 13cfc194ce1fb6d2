#!/usr/bin/env python3

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+(\\\S+|\w+)\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    with open(args.netlist) as stream:
        for line in stream:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[FLAVOURS[match.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {args.netlist} has no standard cell")
        return 1

    for flavour in FLAVOURS.values():
        print(f"{flavour:5s} {counts[flavour]:7d}  {100 * counts[flavour] / total:5.1f}%")
    share = 100 * counts["SLVT"] / total
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% of {total} cells, limit {args.limit:g}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
