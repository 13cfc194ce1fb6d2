#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

FAMILIES = 4
TS_LO = 48
TS_W = 48
VECTORS = 6000


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    outputs[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = outputs
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = dict(re.findall(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', body, re.S))
        instances[name.lstrip('\\')] = (cell, pins)
    return instances


def python_expression(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)


def pack(bits):
    word = 0
    for index, bit in enumerate(bits):
        if bit:
            word |= 1 << index
    return word


class Cone:
    def __init__(self, instances, functions, root):
        self.instances = instances
        self.functions = functions
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or pin == 'QN':
                    self.drivers[net] = (name, pin)
        self.gates = []
        self.seen = set()
        self.leaves = {}
        self.pins = []
        self.walk(root)

    def is_register(self, name):
        return self.instances[name][0].startswith(('SDF', 'DFF'))

    def walk(self, net):
        if net in self.leaves or net in self.seen:
            return
        self.seen.add(net)
        driver = self.drivers.get(net)
        if driver is None or self.is_register(driver[0]):
            self.leaves[net] = driver
            return
        name, pin = driver
        cell, pins = self.instances[name]
        inputs = re.findall(r'\b[A-Za-z_]\w*\b', self.functions[cell][pin])
        for input_pin in inputs:
            self.pins.append((name, input_pin, pins[input_pin]))
            self.walk(pins[input_pin])
        self.gates.append(net)


def near(value, rng):
    """A timestamp equal to, one step off in one byte from, or unrelated to value."""
    draw = rng.random()
    if draw < 0.35:
        return value
    if draw < 0.75:
        byte = rng.randrange(TS_W // 8)
        field = ((value >> (8 * byte)) & 255) + rng.choice((-1, 1))
        if 0 <= field <= 255:
            return (value & ~(255 << (8 * byte))) | (field << (8 * byte))
        return value
    return rng.getrandbits(TS_W)


# Each gate of the cone runs its Liberty function on biased random register values, and a net
# carries a cover when it equals the RTL's expression, or its complement, on every vector.
def find_family(instances, functions, family, rng):
    prefix = f'g_family[{family}].u_resolver.'
    registers = {}
    for name in instances:
        match = re.match(re.escape(prefix) + r'(\w+)(?:\[(\d+)\])?\$', name)
        if match:
            registers[(match.group(1), int(match.group(2) or 0))] = name
    kept = registers.get(('s2_kept', 0))
    if kept is None:
        raise SystemExit(f'FAIL  family {family}: no s2_kept register')
    cone = Cone(instances, functions, instances[kept][1]['D'])

    # REGISTER VALUES
    mask = (1 << VECTORS) - 1
    s1_ts = [rng.getrandbits(TS_W) | 1 for _ in range(VECTORS)]
    state = {base: [near(ts, rng) for ts in s1_ts] for base in ('family_ts', 'column_ts', 'cell_ts')}
    flags = {base: [rng.random() < 0.6 for _ in range(VECTORS)] for base in ('family_set', 'column_set', 'cell_set')}
    flags.update({base: [rng.random() < 0.3 for _ in range(VECTORS)] for base in ('s1_first', 's1_new_column')})
    values = {}
    for net, driver in cone.leaves.items():
        if driver is None:
            values[net] = rng.getrandbits(VECTORS)
            continue
        match = re.match(re.escape(prefix) + r'(\w+)(?:\[(\d+)\])?\$', driver[0])
        base, bit = (match.group(1), int(match.group(2) or 0)) if match else (None, 0)
        if base == 's1_desc' and TS_LO <= bit < TS_LO + TS_W:
            word = pack([(ts >> (bit - TS_LO)) & 1 for ts in s1_ts])
        elif base in state:
            word = pack([(ts >> bit) & 1 for ts in state[base]])
        elif base in flags:
            word = pack(flags[base])
        else:
            word = rng.getrandbits(VECTORS)
        values[net] = (~word) & mask if driver[1] == 'QN' else word

    for net in cone.gates:
        name, pin = cone.drivers[net]
        cell, pins = instances[name]
        v = {input_pin: values[input_net] for input_pin, input_net in pins.items() if input_net in values}
        values[net] = eval(python_expression(functions[cell][pin])) & mask

    # COVERS FROM THE RTL
    covers = {
        'family': pack([not first and valid and not ts_state < ts for first, valid, ts_state, ts in
                        zip(flags['s1_first'], flags['family_set'], state['family_ts'], s1_ts)]),
        'column': pack([not new and valid and not ts_state < ts for new, valid, ts_state, ts in
                        zip(flags['s1_new_column'], flags['column_set'], state['column_ts'], s1_ts)]),
        'cell': pack([not new and valid and ts_state == ts for new, valid, ts_state, ts in
                      zip(flags['s1_new_column'], flags['cell_set'], state['cell_ts'], s1_ts)]),
    }
    found = {}
    for label, reference in covers.items():
        inverted = [net for net in cone.gates if values[net] == (~reference) & mask]
        direct = [net for net in cone.gates if values[net] == reference]
        # The complement is taken first, since the and-or wants the cover inverted
        if inverted:
            found[label] = (inverted[0], 1)
        elif direct:
            found[label] = (direct[0], 0)
        else:
            raise SystemExit(f'FAIL  family {family}: no net in the cone of {kept}/D carries the {label} cover')

    # REGISTERS OF THE TYPE DECODE
    outputs = {}
    for base in ('s1_family_load', 's1_column_load', 's1_cell_load', 's1_keep_delete'):
        name = registers.get((base, 0))
        if name is None or 'QN' not in instances[name][1]:
            raise SystemExit(f'FAIL  family {family}: no register {prefix}{base} with QN')
        outputs[base] = instances[name][1]['QN']

    # The keep-delete register enters the cone only as an OR term of s2_kept, so its pins in
    # the cone are the ones that the new term drives
    keep_pins = [(name, pin) for name, pin, net in cone.pins if net == outputs['s1_keep_delete']]
    if not keep_pins:
        raise SystemExit(f'FAIL  family {family}: s1_keep_delete does not reach {kept}/D')
    return kept, cone, found, outputs, keep_pins


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    rng = random.Random(arguments.seed)
    lines = []
    for family in range(FAMILIES):
        kept, cone, found, outputs, keep_pins = find_family(instances, functions, family, rng)
        print(f'family {family}: cone of {kept}/D has {len(cone.gates)} gates')
        for label, (net, inverted) in found.items():
            driver = cone.drivers[net]
            print(f'  {label} cover {"!" if inverted else ""}{net} from {driver[0]} ({instances[driver[0]][0]})')
        print(f'  keep-delete pins {keep_pins}')
        entry = [f'kept {tcl_word(kept)}']
        for label, (net, inverted) in found.items():
            entry.append(f'{label}_cover {tcl_word(net)} {label}_inverted {inverted}')
        for base, net in outputs.items():
            entry.append(f'{base}_n {tcl_word(net)}')
        entry.append('keep_pins {' + ' '.join('{' + f'{name} {pin}' + '}' for name, pin in keep_pins) + '}')
        lines.append(f'dict set eco_covers {family} [dict create {" ".join(entry)}]')

    with open(arguments.out, 'w') as handle:
        handle.write('# Generated by scripts/eco_covers.py from ' + arguments.netlist + '\n')
        handle.write('set eco_covers [dict create]\n')
        handle.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
