#!/usr/bin/env python3
"""Checks that the nets the ECO taps compute what the patch takes them for.

Each net named in the patch's eco_nets table is evaluated from the routed netlist for every value of
the inputs it depends on, through the Liberty functions of its cells, and compared with the function
that the table names. With --list, every net of the netlist that computes one of the functions is
printed instead, which is how the table was chosen.
"""
import argparse
import re
import sys

WORD = [f'haddr[{bit}]' for bit in range(2, 12)]


def word_of(values):
    return sum(values.get(name, 0) << bit for bit, name in enumerate(WORD))


def is_staged(word):
    low = (word >> 4) & 7 == 0 and (word & 15 == 0 or 3 <= word & 15 <= 6)
    return word >> 7 == 0 and bool((word >> 6) & 1 or (word >> 4) & 7 == 1 or low)


FUNCTIONS = {
    'word_9_7_nonzero': lambda v: (word_of(v) >> 7) != 0,
    'word_6_4_nonzero': lambda v: (word_of(v) >> 4) & 7 != 0,
    'word_3_2_zero': lambda v: (word_of(v) >> 2) & 3 == 0,
    'word_1_0_is_1': lambda v: word_of(v) & 3 == 1,
    'word_1_0_is_2': lambda v: word_of(v) & 3 == 2,
    'not_hwrite': lambda v: not v.get('hwrite', 0),
    'not_staged': lambda v: not is_staged(word_of(v)),
    'take': lambda v: bool(v.get('hsel', 0) and v.get('hready', 0) and v.get('htrans[1]', 0)),
}
INPUTS = WORD + ['hwrite', 'hsel', 'hready', 'htrans[1]']


def read_liberty(path):
    functions, outputs, sequential = {}, {}, set()
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            functions[cell], outputs[cell] = {}, set()
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell and re.match(r'\s*(ff|latch)\s*\(', line):
            sequential.add(cell)
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin and match.group(1) == 'output':
            outputs[cell].add(pin)
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
    return functions, outputs, sequential


def read_netlist(path, outputs):
    text = open(path).read()
    text = text[text.index('module '):]
    driver = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', body, re.S):
            net = pin.group(2).strip()
            pins[pin.group(1)] = net[1:].strip() if net.startswith('\\') else net
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = (master, pin, pins)
    return driver


class Evaluator:
    def __init__(self, driver, functions, outputs, sequential):
        self.driver, self.functions = driver, functions
        self.outputs, self.sequential = outputs, sequential

    def leaf(self, net):
        if net not in self.driver:
            return net
        master, pin, _ = self.driver[net]
        if master in self.sequential or not self.functions.get(master, {}).get(pin):
            return f'{master}/{pin}:{net}'
        return None

    def support(self, net, limit=16):
        seen, leaves, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                leaves.add(current)
                if len(leaves) > limit:
                    return None
                continue
            master, pin, pins = self.driver[current]
            stack.extend(n for p, n in pins.items() if p not in self.outputs[master])
        return sorted(leaves)

    def table(self, net, leaves):
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {}
        for bit, name in enumerate(leaves):
            values[name] = sum(1 << row for row in range(size) if (row >> bit) & 1)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            master, pin, pins = self.driver[current]
            inputs = {p: n for p, n in pins.items() if p not in self.outputs[master]}
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                stack.extend(pending)
                continue
            values[current] = eval(self.functions[master][pin], {}, {p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return values[net], size


def reference(function, leaves, size):
    result = 0
    for row in range(size):
        if function({name: (row >> bit) & 1 for bit, name in enumerate(leaves)}):
            result |= 1 << row
    return result


def matches(evaluator, net, function):
    leaves = evaluator.support(net)
    if leaves is None or any(name not in INPUTS for name in leaves):
        return False
    value, size = evaluator.table(net, leaves)
    # the function must not depend on an input outside the net's support
    others = [name for name in INPUTS if name not in leaves]
    for trial in range(1 << min(len(others), 4)):
        fixed = {name: (trial >> (index % 4)) & 1 for index, name in enumerate(others)}
        if reference(lambda v: function({**fixed, **v}), leaves, size) != value:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', required=True)
    parser.add_argument('--check', help='Tcl file with the eco_nets table')
    parser.add_argument('--list', action='store_true')
    args = parser.parse_args()

    functions, outputs, sequential = read_liberty(args.lib)
    evaluator = Evaluator(read_netlist(args.netlist, outputs), functions, outputs, sequential)

    if args.list:
        for name, function in FUNCTIONS.items():
            found = [net for net in evaluator.driver if matches(evaluator, net, function)]
            print(f'{name:18} {" ".join(sorted(found)) or "none"}')
        return

    text = open(args.check).read()
    block = re.search(r'set eco_nets \{(.*?)\n\}', text, re.S)
    if not block:
        sys.exit(f'decode_nets: {args.check} has no eco_nets table')
    failures = 0
    for line in block.group(1).strip().splitlines():
        net, function = line.split()[:2]
        if function not in FUNCTIONS:
            sys.exit(f'decode_nets: no function {function}')
        good = net in evaluator.driver and matches(evaluator, net, FUNCTIONS[function])
        print(f'{net:12} {function:18} {"ok" if good else "WRONG"}')
        failures += not good
    if failures:
        sys.exit(f'decode_nets: FAIL, {failures} nets are not what the patch takes them for')
    print('decode_nets: PASS')


if __name__ == '__main__':
    main()
