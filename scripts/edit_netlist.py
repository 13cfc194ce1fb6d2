#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\(")


def pins_of(text):
    return dict(re.findall(r"\.(\w+)\(([^()]*)\)", text))


def set_pin(text, pin, value):
    result, count = re.subn(r"(\." + pin + r"\()[^()]*(\))", lambda m: m.group(1) + value + m.group(2), text)
    if count != 1:
        raise ValueError(f"pin {pin} found {count} times")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("case", help="one edit a line: 'cell INSTANCE CELL', 'tie INSTANCE PIN VALUE' "
                        "or 'bypass INSTANCE', where the scan flop fed by INSTANCE takes INSTANCE's SI net")
    parser.add_argument("output")
    args = parser.parse_args()

    edits = []
    with open(args.case) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words:
                edits.append(words)

    with open(args.netlist) as stream:
        statements = stream.read().split(";")

    where = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match:
            where[match.group(2).strip()] = index

    def find(name):
        if name not in where:
            raise ValueError(f"no instance {name}")
        return where[name]

    try:
        for edit in edits:
            kind, name = edit[0], edit[1]
            index = find(name)
            statement = statements[index]
            if kind == "cell":
                match = INSTANCE.match(statement)
                statements[index] = statement[:match.start(1)] + edit[2] + statement[match.end(1):]
            elif kind == "tie":
                statements[index] = set_pin(statement, edit[2], edit[3])
            elif kind == "bypass":
                pins = pins_of(statement)
                output, scan_in = pins["QN"].strip(), pins["SI"].strip()
                takers = [i for i, s in enumerate(statements)
                          if INSTANCE.match(s) and pins_of(s).get("SI", "").strip() == output]
                # A hold buffer may stand between the flop and the next one in the chain
                if not takers:
                    buffered = [pins_of(s)["Y"].strip() for s in statements
                                if INSTANCE.match(s) and INSTANCE.match(s).group(1).startswith("BUF")
                                and pins_of(s).get("A", "").strip() == output]
                    takers = [i for i, s in enumerate(statements)
                              if INSTANCE.match(s) and pins_of(s).get("SI", "").strip() in buffered]
                if len(takers) != 1:
                    raise ValueError(f"{len(takers)} scan flops take {output} on SI")
                statements[takers[0]] = set_pin(statements[takers[0]], "SI", scan_in)
            else:
                raise ValueError(f"unknown edit {kind}")
            print(f"edited: {' '.join(edit)}")
    except (ValueError, KeyError) as error:
        print(f"edit_netlist: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as stream:
        stream.write(";".join(statements))
    return 0


if __name__ == "__main__":
    sys.exit(main())
