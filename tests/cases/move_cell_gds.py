#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

LOGIC = re.compile(r"^(?!FILLER|TAPCELL|DECAP).*_ASAP7_75t_(R|L|SL)$")
INSTANCE_NAME = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--step", type=float, required=True, help="move to the right in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.source} has no cell {args.top}")

    # The lowest, then leftmost logic cell, so that the case repeats
    candidates = [instance for instance in top.each_inst() if LOGIC.match(instance.cell.name)]
    if not candidates:
        sys.exit(f"{args.source}: no logic cell under {args.top}")
    instance = min(candidates, key=lambda candidate: (candidate.bbox().bottom, candidate.bbox().left))
    name = instance.property(INSTANCE_NAME) or "?"
    where = instance.dbbox()
    step = round(args.step / layout.dbu)
    instance.transform(db.Trans(step, 0))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    top.write(args.target, options)
    print(f"moved {name} ({instance.cell.name}) at ({where.left:g}, {where.bottom:g}) by {step * layout.dbu:g} um")


if __name__ == "__main__":
    main()
