#!/usr/bin/env python3
"""Fan-in cones of the ECO's registers, as a patch for the routed database.

The patched RTL is synthesized anew, and synthesis restructures far more than the change, so whole
netlists can't be compared. Instead each changed register's input cone is taken from the new netlist
and every net in it is matched by structure against the routed netlist: buffers and hold cells are
looked through, drive strengths and the order of like pins are ignored, and registers, ports and
macros are leaves by name. A matched net is reused as it stands. Everything else in the cone is
copied as new cells, and the registers that the routed design lacks are added.
"""
import argparse
import hashlib
import re
import sys


# netlists and Liberty

def read_outputs(paths):
    outputs = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                outputs.setdefault(cell, set())
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin and match.group(1) == 'output':
                outputs[cell].add(pin)
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        text = text[text.index('module '):]
        self.outputs = outputs
        self.ports = {}
        for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;', text, re.M):
            direction, bus, high, low, name = match.groups()
            if bus:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f'{name}[{bit}]'] = direction
            else:
                self.ports[name] = direction
        if re.search(r'^\s*assign\s', text, re.M):
            sys.exit(f'cones: {path} has assign statements, which this reader does not follow')
        self.cells = {}
        pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ('module', 'input', 'output', 'wire'):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', body, re.S):
                if pin.group(2):
                    pins[pin.group(1)] = unescape(pin.group(2))
            self.cells[unescape(name)] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs.get(master, ())}

    def signature(self, net):
        # iterative depth-first walk, since cones run deep
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, _ = self.cells[name]
            inputs = self.inputs(name)
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if is_buffer(master):
                self.memo[current] = self.memo[inputs['A']]
            else:
                parts = [function_of(master), pin] + canonical(master, {p: self.memo[n] for p, n in inputs.items()})
                self.memo[current] = hashlib.md5('|'.join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def leaf(self, net):
        if self.ports.get(net) == 'input':
            return 'port:' + net
        if net not in self.driver:
            return 'undriven:' + net
        name, pin = self.driver[net]
        master, _ = self.cells[name]
        if is_register(master):
            return f'register:{name}/{pin}'
        if is_tie(master):
            return 'tie:' + function_of(master) + '/' + pin
        return None


def is_register(master):
    return master.startswith(('sg13g2_df', 'sg13g2_sdf', 'sg13g2_slgcp', 'RM_IHPSG13'))


def is_buffer(master):
    return master.startswith(('sg13g2_buf', 'sg13g2_dlygate'))


def is_tie(master):
    return master.startswith('sg13g2_tie')


def is_physical(master):
    return master.startswith(('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna'))


def function_of(master):
    return master.rsplit('_', 1)[0]


SYMMETRIC = re.compile(r'sg13g2_(and|or|nand|nor|xor|xnor)\d_')
PAIRED = re.compile(r'sg13g2_[ao]\d+[ao]i?_')


def canonical(master, inputs):
    if SYMMETRIC.match(master) and all(len(pin) == 1 for pin in inputs):
        return sorted(inputs.values())
    if PAIRED.match(master) and all(re.fullmatch(r'[A-D]\d', pin) for pin in inputs):
        groups = {}
        for pin, value in inputs.items():
            groups.setdefault(pin[0], []).append(value)
        return ['/'.join(group) for group in sorted(tuple(sorted(g)) for g in groups.values())]
    return [f'{pin}={value}' for pin, value in sorted(inputs.items())]


def pattern_of(text):
    return re.compile('.*'.join(map(re.escape, text.split('*'))))


# the patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--registers', required=True, help='changed registers, one pattern a line')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--scan-twins', required=True, help='plain and scan flop pairs')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.lib)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    twins = dict(zip(*[iter(args.scan_twins.split())] * 2))

    patterns = []
    for line in open(args.registers):
        line = line.split('#')[0].strip()
        if line:
            patterns.append((line, pattern_of(line)))
    targets = []
    for text, pattern in patterns:
        matched = sorted(n for n, (m, _) in new.cells.items() if is_register(m) and pattern.fullmatch(n))
        if not matched:
            sys.exit(f'cones: {text} matches no register of the new netlist')
        targets.extend(matched)
    added_registers = [t for t in targets if t not in routed.cells]

    # routed nets by signature, the one that best takes new loads first
    by_signature = {}
    for net in routed.driver:
        if net in routed.ports:
            continue
        name, _ = routed.driver[net]
        master = routed.cells[name][0]
        if is_physical(master):
            continue
        key = routed.signature(net)
        rank = (is_buffer(master), -len(routed.loads.get(net, [])), net)
        if key not in by_signature or rank < by_signature[key][0]:
            by_signature[key] = (rank, net)

    cells = {}
    nets = {}
    connections = []
    reused = set()

    def resolve(net):
        if net in nets:
            return nets[net]
        key = new.signature(net)
        driver = new.driver.get(net)
        if driver and driver[0] in added_registers:
            reference = ('new', net)
        elif not key.startswith('tie:') and key in by_signature:
            reference = ('routed', by_signature[key][1])
            reused.add(by_signature[key][1])
        elif key.startswith('port:'):
            reference = ('routed', net)
        elif driver is None:
            sys.exit(f'cones: {net} has no driver and no match in the routed design')
        else:
            name, pin = driver
            master = new.cells[name][0]
            if is_register(master):
                sys.exit(f'cones: register {name} feeds the cone but is not in the routed design')
            reference = ('new', args.prefix + net)
            nets[net] = reference
            copy = args.prefix + name
            cells[copy] = master
            connections.append((copy, pin, reference))
            for input_pin, input_net in new.inputs(name).items():
                connections.append((copy, input_pin, resolve(input_net)))
            return reference
        nets[net] = reference
        return reference

    # added registers take their clock and reset from a register that shares them
    flops = []
    for name in added_registers:
        master, pins = new.cells[name]
        if master not in twins:
            sys.exit(f'cones: {name} ({master}) has no scan twin')
        nets[pins['Q']] = ('new', pins['Q'])
        flops.append((name, twins[master]))
        connections.append((name, 'Q', ('new', pins['Q'])))
        for pin in ('CLK', 'RESET_B'):
            siblings = [(n, p) for n, p in new.loads.get(pins[pin], [])
                        if n != name and p == pin and n in routed.cells and n not in added_registers]
            if not siblings:
                connections.append((name, pin, resolve(pins[pin])))
                continue
            sibling = sorted(siblings)[0][0]
            routed_net = routed.cells[sibling][1].get(pin)
            connections.append((name, pin, ('routed', routed_net)))
            if pin == 'CLK':
                flops[-1] = (name, twins[master], sibling)

    # data inputs of every changed register
    rewired = []
    for name in targets:
        reference = resolve(new.cells[name][1]['D'])
        if name in added_registers:
            connections.append((name, 'D', reference))
        else:
            rewired.append((name, 'D', reference))

    def tcl_word(text):
        return '{' + text + '}'

    with open(args.tcl, 'w') as out:
        out.write('# Generated by eco/cones.py from the patched netlist and the routed netlist: do not edit.\n')
        out.write('set ::eco_cells {\n')
        for name, master in sorted(cells.items()):
            out.write(f'    {{{tcl_word(name)} {master}}}\n')
        out.write('}\nset ::eco_flops {\n')
        for flop in flops:
            out.write('    {' + ' '.join(tcl_word(part) for part in flop) + '}\n')
        out.write('}\nset ::eco_connections {\n')
        for inst, pin, (kind, net) in connections:
            out.write(f'    {{{tcl_word(inst)} {pin} {kind} {tcl_word(net)}}}\n')
        out.write('}\nset ::eco_rewired {\n')
        for inst, pin, (kind, net) in rewired:
            out.write(f'    {{{tcl_word(inst)} {pin} {kind} {tcl_word(net)}}}\n')
        out.write('}\n')

    counts = {}
    for master in cells.values():
        counts[master] = counts.get(master, 0) + 1
    with open(args.report, 'w') as out:
        out.write(f'changed registers      {len(targets)} ({len(added_registers)} added: {", ".join(added_registers)})\n')
        out.write(f'cone cells copied      {len(cells)}\n')
        out.write(f'routed nets reused     {len(reused)}\n')
        out.write(f'new nets               {sum(1 for kind, _ in set(nets.values()) if kind == "new")}\n')
        out.write('copied by cell         ' + ', '.join(f'{m} {n}' for m, n in sorted(counts.items())) + '\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
