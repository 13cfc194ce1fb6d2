#!/usr/bin/env python3

import argparse
import sys

KEYS = ("standard_cell_mw", "net_coverage_pct", "duration_ns", "unknown_nets")


def read_figures(path):
    figures = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) != 2 or words[0] not in KEYS:
            raise ValueError(f"{path}: unparsed line: {line}")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            raise ValueError(f"{path}: unparsed line: {line}")
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Idle against workload standard-cell power")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of nets with activity, percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        idle = read_figures(args.idle)
        workload = read_figures(args.workload)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    for name, figures in (("idle", idle), ("workload", workload)):
        if figures["net_coverage_pct"] < args.coverage:
            failures.append(f"FAIL {name} activity covers {figures['net_coverage_pct']:.2f}% of the nets, "
                            f"under {args.coverage:g}%")
    if workload["standard_cell_mw"] <= 0:
        failures.append("FAIL workload standard-cell power is not positive")
        ratio = float("inf")
    else:
        ratio = 100 * idle["standard_cell_mw"] / workload["standard_cell_mw"]
    if ratio > args.limit:
        failures.append(f"FAIL idle power is {ratio:.2f}% of the workload's, over {args.limit:g}%")

    verdict = "FAIL" if failures else "PASS"
    figures = [
        ("idle_mw", f"{idle['standard_cell_mw']:.3f}"),
        ("workload_mw", f"{workload['standard_cell_mw']:.3f}"),
        ("ratio_pct", f"{ratio:.2f}"),
        ("limit_pct", f"{args.limit:g}"),
        ("idle_unknown_nets", f"{idle['unknown_nets']:.0f}"),
        ("workload_unknown_nets", f"{workload['unknown_nets']:.0f}"),
        ("verdict", verdict),
    ]
    lines = [f"{name:<22} {value}" for name, value in figures]
    with open(args.out, "w") as file:
        file.write("\n".join(lines + failures) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
