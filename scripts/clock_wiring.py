#!/usr/bin/env python3
# Compares the wiring of every clock net between the ECO's start and its result
import argparse
import re
import sys


def clock_nets(path):
    """Each net marked USE CLOCK in the DEF's NETS section, with its routing text."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        raise SystemExit(f'FAIL  {path} has no NETS section')
    for entry in text[start:end].split(';\n'):
        entry = entry.strip()
        if not entry.startswith('- ') or '+ USE CLOCK' not in entry:
            continue
        name = entry.split()[1]
        routed = entry.find('+ ROUTED')
        wiring = ' '.join(entry[routed:].split()) if routed >= 0 else ''
        wiring = re.sub(r'\+ USE CLOCK.*$', '', wiring).strip()
        nets[name] = wiring
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    arguments = parser.parse_args()

    before = clock_nets(arguments.before)
    after = clock_nets(arguments.after)
    if not before:
        print(f'FAIL  no clock net in {arguments.before}')
        return 1
    unrouted = [name for name, wiring in before.items() if not wiring]
    if unrouted:
        print(f'FAIL  {len(unrouted)} clock nets without wiring in {arguments.before}, such as {unrouted[0]}')
        return 1
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    print(f'clock wiring: {len(before)} clock nets before, {len(after)} after; '
          f'{len(changed)} rewired, {len(missing)} gone, {len(added)} new')
    for name in changed[:20]:
        print(f'  rewired {name}')
    if changed or missing or added:
        print('FAIL  the clock wiring differs between the two layouts')
        return 1
    print('pass  every clock net keeps its wiring')
    return 0


if __name__ == '__main__':
    sys.exit(main())
