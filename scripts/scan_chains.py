#!/usr/bin/env python3

import argparse
import re
import sys

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF[HL]")


def read_def(path):
    masters = {}
    nets = {}
    connections = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[1]] = statement[2]
            else:
                name = statement[1]
                terminals = []
                position = 2
                while position + 3 < len(statement) and statement[position] == "(":
                    inst, pin = statement[position + 1], statement[position + 2]
                    terminals.append((inst, pin))
                    connections.setdefault(inst, {})[pin] = name
                    position += 4
                nets[name] = terminals
            statement = []
    return masters, nets, connections


def trace(chain, masters, nets, connections):
    net = connections.get("PIN", {}).get(f"scan_out[{chain}]")
    if net is None:
        raise ValueError(f"scan_out[{chain}] has no net")
    start = ("PIN", f"scan_in[{chain}]")
    flops = []
    inverted = 0
    seen = set()
    while start not in nets[net]:
        if net in seen:
            raise ValueError(f"chain {chain} loops at net {net}")
        seen.add(net)
        inst = next((inst for inst, pin in nets[net] if inst != "PIN" and pin in ("Y", "QN")), None)
        if inst is None:
            raise ValueError(f"chain {chain}: net {net} has no driver and no scan_in")
        master = masters[inst]
        if SCAN_FLOPS.match(master):
            flops.append(inst)
            inverted ^= 1
            follow = "SI"
        elif BUFFERS.match(master):
            follow = "A"
        elif INVERTERS.match(master):
            inverted ^= 1
            follow = "A"
        else:
            raise ValueError(f"chain {chain}: {inst} ({master}) is on the scan path")
        net = connections[inst].get(follow)
        if net is None:
            raise ValueError(f"chain {chain}: {inst}/{follow} is unconnected")
    return flops, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", help="file for the lengths and polarities as plusargs")
    args = parser.parse_args()

    masters, nets, connections = read_def(args.def_file)

    lengths = []
    polarities = []
    on_chains = set()
    failed = False
    for chain in range(args.chains):
        try:
            flops, inverted = trace(chain, masters, nets, connections)
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        on_chains.update(flops)
        print(f"chain {chain:2d}  {len(flops):5d} flops  {'inverting' if inverted else 'true'}")
        lengths.append(str(len(flops)))
        polarities.insert(0, str(inverted))

    scan_flops = {inst for inst, master in masters.items() if SCAN_FLOPS.match(master)}
    off_chains = sorted(scan_flops - on_chains)
    print(f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains")
    for inst in off_chains[:10]:
        print(f"FAIL {inst} is on no chain")
    if failed or off_chains:
        return 1

    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            stream.write(f"+lengths={','.join(lengths)} +inverted={''.join(polarities)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
