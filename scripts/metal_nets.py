#!/usr/bin/env python3
import argparse
import random
import re
import sys

from eco_covers import Cone, pack, python_expression, read_functions, read_netlist, near, tcl_word

FAMILIES = 4
TS_LO = 48
TS_W = 48
VECTORS = 6000
REVISION_BITS = (0, 1, 8)


class Cones(Cone):
    """The gates behind several register inputs at once."""

    def __init__(self, instances, functions, roots):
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
        for root in roots:
            self.walk(root)

    def support(self, net):
        """Leaf nets that reach net."""
        found = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in self.leaves:
                found.add(current)
                continue
            name, pin = self.drivers[current]
            cell, pins = self.instances[name]
            for input_pin in re.findall(r'\b[A-Za-z_]\w*\b', self.functions[cell][pin]):
                stack.append(pins[input_pin])
        return found


def register(instances, prefix, base, bit=None):
    pattern = re.escape(prefix + base) + (r'\[%d\]' % bit if bit is not None else '') + r'\$'
    names = [name for name in instances if re.match(pattern, name)]
    if len(names) != 1:
        raise SystemExit(f'FAIL  {len(names)} registers match {prefix}{base}{"" if bit is None else f"[{bit}]"}')
    return names[0]


def simulate(instances, functions, cone, leaf_word):
    mask = (1 << VECTORS) - 1
    values = {}
    for net, driver in cone.leaves.items():
        word = leaf_word(net, driver)
        values[net] = (~word) & mask if driver is not None and driver[1] == 'QN' else word
    for net in cone.gates:
        name, pin = cone.drivers[net]
        cell, pins = instances[name]
        v = {input_pin: values[input_net] for input_pin, input_net in pins.items() if input_net in values}
        values[net] = eval(python_expression(functions[cell][pin])) & mask
    return values


def matches(cone, values, reference, allowed=None):
    """Gate nets equal to reference, then those equal to its complement; support limited to allowed leaves."""
    mask = (1 << VECTORS) - 1
    found = {0: [], 1: []}
    for net in cone.gates:
        for inverted, word in ((0, reference), (1, (~reference) & mask)):
            if values[net] == word and (allowed is None or cone.support(net) <= allowed):
                found[inverted].append(net)
    return found


# RESOLVERS
# The expiry compare feeds the put-live register. A net of that cone that equals
# (threshold != 0) && ts < threshold, in either polarity, on biased random
# timestamps and depends only on them, is the compare's result.
def find_expiry(instances, functions, family, rng):
    prefix = f'g_family[{family}].u_resolver.'
    put_live = register(instances, prefix, 's1_put_live')
    keep = register(instances, prefix, 's1_keep_delete')
    cone = Cones(instances, functions, [instances[put_live][1]['D']])

    thresholds = [0 if rng.random() < 0.1 else rng.getrandbits(TS_W) for _ in range(VECTORS)]
    stamps = [near(threshold, rng) if threshold else rng.getrandbits(TS_W) for threshold in thresholds]
    compare_leaves = set()

    def leaf_word(net, driver):
        if driver is not None:
            match = re.match(re.escape(f'g_family[{family}].u_lane.sel_desc[') + r'(\d+)\]', driver[0])
            if match and TS_LO <= int(match.group(1)) < TS_LO + TS_W:
                compare_leaves.add(net)
                bit = int(match.group(1)) - TS_LO
                return pack([(stamp >> bit) & 1 for stamp in stamps])
            match = re.match(re.escape(f'u_row_seq.threshold_q[{family}][') + r'(\d+)\]', driver[0])
            if match:
                compare_leaves.add(net)
                bit = int(match.group(1))
                return pack([(threshold >> bit) & 1 for threshold in thresholds])
        return rng.getrandbits(VECTORS)

    values = simulate(instances, functions, cone, leaf_word)
    if len(compare_leaves) != 2 * TS_W:
        raise SystemExit(f'FAIL  family {family}: {len(compare_leaves)} timestamp and threshold bits reach '
                         f'{put_live}/D, not {2 * TS_W}')
    expired = pack([threshold != 0 and stamp < threshold for stamp, threshold in zip(stamps, thresholds)])
    found = matches(cone, values, expired, compare_leaves)
    # The complement is taken first, since the AND with the keep input wants it
    if found[1]:
        net, inverted = found[1][0], 1
    elif found[0]:
        net, inverted = found[0][0], 0
    else:
        raise SystemExit(f'FAIL  family {family}: no net in the cone of {put_live}/D carries the expiry compare')
    return {'keep_register': keep, 'keep_d': instances[keep][1]['D'], 'expired': net, 'expired_inverted': inverted,
            'driver': cone.drivers[net][0], 'cone': len(cone.gates)}


# RING
# Address 0x07 is decoded from the registered frame address. The search takes
# the address bits by query and looks for the partial decodes and the read
# strobe that the read path already has.
def find_ring(instances, functions, rng):
    prefix = 'u_ring.'
    outputs = {bit: register(instances, prefix, 'ring_out_data', bit) for bit in REVISION_BITS}
    address = {bit: register(instances, prefix, 'frame_address', bit) for bit in range(8)}
    for name in address.values():
        if 'QN' not in instances[name][1]:
            raise SystemExit(f'FAIL  ring: {name} has no QN')
    roots = [pins['D'] for name, (cell, pins) in instances.items() if name.startswith(prefix) and 'D' in pins]
    cone = Cones(instances, functions, roots)

    bias = {'data_phase': 0.8, 'frame_taken': 0.8, 'frame_write': 0.3, 'rst_local_n': 0.8}
    address_bias = [0.7, 0.7, 0.7, 0.2, 0.2, 0.2, 0.2, 0.2]
    words = {}

    def bernoulli(probability):
        return pack([rng.random() < probability for _ in range(VECTORS)])

    def leaf_word(net, driver):
        if driver is None:
            key = net
            word = bernoulli(0.8 if net == 'ring_in_valid' else 0.5)
        else:
            key = re.sub(r'\$.*', '', driver[0])
            match = re.match(r'u_ring\.frame_address\[(\d)\]$', key)
            if match:
                word = bernoulli(address_bias[int(match.group(1))])
            elif key.startswith(prefix) and key[len(prefix):] in bias:
                word = bernoulli(bias[key[len(prefix):]])
            else:
                word = rng.getrandbits(VECTORS)
        words[key] = word
        return word

    values = simulate(instances, functions, cone, leaf_word)
    mask = (1 << VECTORS) - 1
    for key in ('ring_in_valid', 'u_ring.data_phase', 'u_ring.frame_taken', 'u_ring.frame_write', 'u_ring.rst_local_n'):
        if key not in words:
            raise SystemExit(f'FAIL  ring: {key} does not reach the ring registers')
    bit = [words[f'u_ring.frame_address[{index}]'] for index in range(8)]
    clear = [(~word) & mask for word in bit]
    access_read = words['ring_in_valid'] & words['u_ring.data_phase'] & words['u_ring.frame_taken'] \
        & (~words['u_ring.frame_write']) & mask
    targets = {
        'low_two': (bit[0] & bit[1], 1),
        'top_two_clear': (clear[6] & clear[7], 0),
        'read_strobe': (access_read & words['u_ring.rst_local_n'], 0),
    }
    result = {'outputs': {index: instances[name][1]['D'] for index, name in outputs.items()},
              'address_n': {index: instances[name][1]['QN'] for index, name in address.items()}}
    for label, (reference, want) in targets.items():
        found = matches(cone, values, reference)
        if not found[want]:
            polarity = 'inverted' if want else 'direct'
            raise SystemExit(f'FAIL  ring: no net carries the {label} term {polarity}')
        result[label] = found[want][0]
        result[label + '_driver'] = cone.drivers[found[want][0]][0]
    result['cone'] = len(cone.gates)
    return result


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
    lines = ['set metal_expiry [dict create]']
    for family in range(FAMILIES):
        entry = find_expiry(instances, functions, family, rng)
        polarity = '!expired' if entry['expired_inverted'] else 'expired'
        print(f'family {family}: cone of the put-live input has {entry["cone"]} gates; {polarity} on '
              f'{entry["expired"]} from {entry["driver"]} ({instances[entry["driver"]][0]}); '
              f'keep-delete input {entry["keep_d"]}')
        fields = ' '.join(f'{key} {tcl_word(str(entry[key]))}' for key in
                          ('keep_register', 'keep_d', 'expired', 'expired_inverted'))
        lines.append(f'dict set metal_expiry {family} [dict create {fields}]')

    ring = find_ring(instances, functions, rng)
    print(f'ring: {ring["cone"]} gates behind the ring registers')
    for label in ('low_two', 'top_two_clear', 'read_strobe'):
        print(f'  {label} on {ring[label]} from {ring[label + "_driver"]} ({instances[ring[label + "_driver"]][0]})')
    print('  read data inputs ' + ', '.join(f'bit {index} {net}' for index, net in ring['outputs'].items()))
    lines.append('set metal_ring [dict create]')
    for label in ('low_two', 'top_two_clear', 'read_strobe'):
        lines.append(f'dict set metal_ring {label} {tcl_word(ring[label])}')
    for index, net in ring['address_n'].items():
        lines.append(f'dict set metal_ring address_n {index} {tcl_word(net)}')
    for index, net in ring['outputs'].items():
        name = register(instances, 'u_ring.', 'ring_out_data', index)
        lines.append(f'dict set metal_ring outputs {index} [dict create register {tcl_word(name)} d {tcl_word(net)}]')

    with open(arguments.out, 'w') as handle:
        handle.write('# Generated by scripts/metal_nets.py from ' + arguments.netlist + '\n')
        handle.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
