#!/usr/bin/env python3
"""The new logic that feeds the registers whose next state changed, as data for the layout's ECO step.

The equivalence checker names the changed registers. Both netlists are flat and pair by
register name. Each net gets a structural signature, the driving cell's kind over the
signatures of its inputs, down to register outputs, macro outputs, ports and constants. A
changed register's fan-in cone in the new netlist is copied, and the copy stops wherever a
net of the cone has the signature of a net of the old synthesis whose driver the routed
database still holds: that cell's output is used as it is.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC)')
TIE = re.compile(r'^TIE(HI|LO)')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP|FILLERxp)')


def read_liberty_directions(paths):
    """Pin directions by cell, from Liberty files (buses by name)."""
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pending = None
        with opener(path, 'rt') as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell:
                    pending = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pending:
                    directions[cell].setdefault(pending, match.group(1))
                    pending = None
    return directions


def split_top(text):
    """Items of a comma list at the top level of braces."""
    items, depth, current = [], 0, ''
    for char in text:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        if char == ',' and depth == 0:
            items.append(current.strip())
            current = ''
        else:
            current += char
    if current.strip():
        items.append(current.strip())
    return items


def bits_of(expr):
    """Net names of a connection, most significant first."""
    expr = expr.strip()
    if expr.startswith('{'):
        bits = []
        for item in split_top(expr[1:-1]):
            bits.extend(bits_of(item))
        return bits
    match = re.match(r"^(\d+)'b([01]+)$", expr)
    if match:
        return ['1\'b' + bit for bit in match.group(2)]
    return [expr.lstrip('\\').strip()]


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.instances = {}
        self.ports = {}
        self.port_width = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        body = re.search(r'\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule', text, re.S).group(1)
        for kind, msb, lsb, names in re.findall(
                r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', body, re.M):
            for name in names.split(','):
                name = name.strip().lstrip('\\').strip()
                if msb:
                    for index in range(int(lsb), int(msb) + 1):
                        self.ports[f'{name}[{index}]'] = kind
                else:
                    self.ports[name] = kind
        for master, name, pins in re.findall(
                r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
            if master in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
                continue
            name = name.lstrip('\\')
            connections = {}
            for pin, expr in re.findall(r'\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)', pins):
                bits = bits_of(expr) if expr.strip() else []
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = bit
            self.instances[name] = (master, connections)
        if re.search(r'^\s*assign\b', body, re.M):
            sys.exit(f'{path}: assign statements are not read')
        for name, (master, connections) in self.instances.items():
            pins = directions.get(master)
            if pins is None:
                sys.exit(f'{path}: no Liberty cell for {master}')
            for pin, net in connections.items():
                base = pin.split('[')[0]
                direction = pins.get(pin, pins.get(base))
                if direction is None:
                    sys.exit(f'{path}: {master} has no pin {pin}')
                if direction == 'output':
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.macros = {name for name, (master, _) in self.instances.items() if master in MACROS}

    def is_leaf_cell(self, name):
        master = self.instances[name][0]
        return name in self.macros or bool(SEQUENTIAL.match(master)) or bool(TIE.match(master))

    def endpoints(self, directions):
        """Inputs of registers, clock gates and macros, and output ports."""
        points = {}
        for name, (master, connections) in self.instances.items():
            if not self.is_leaf_cell(name) or TIE.match(master):
                continue
            for pin, net in connections.items():
                base = pin.split('[')[0]
                if directions[master].get(pin, directions[master].get(base)) != 'output':
                    points[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == 'output':
                points[('port', port)] = port
        return points


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return 'const' + net[-1]
        driver = netlist.drivers.get(net)
        if driver is None:
            if netlist.ports.get(net) == 'input':
                return 'port:' + net
            return 'open'
        name, pin = driver
        master = netlist.instances[name][0]
        if TIE.match(master):
            return 'const' + ('1' if 'HI' in master else '0')
        if netlist.is_leaf_cell(name):
            return f'reg:{name}/{pin}'
        return None

    def of(self, net):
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
            name, pin = self.netlist.drivers[current]
            master, connections = self.netlist.instances[name]
            inputs = sorted((p, n) for p, n in connections.items() if n not in self.netlist.drivers
                            or self.netlist.drivers[n] != (name, p))
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = re.sub(r'_ASAP7_75t_\w+$', '', master)
            text = function + '/' + pin + '(' + ','.join(f'{p}={self.memo[n]}' for p, n in inputs) + ')'
            self.memo[current] = 'g:' + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def cell_function(master):
    """A cell's kind without its size and threshold flavour, for pairing with the routed one."""
    base = re.sub(r'_ASAP7_75t_\w+$', '', master)
    return re.sub(r'x\d+(p\d+)?f?$|xp\d+$', '', base)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='synthesized netlist of the frozen design')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--changed', required=True,
                        help='changed points, one "INSTANCE PIN" a line, from the equivalence check')
    parser.add_argument('--libs', nargs='+', required=True, help='Liberty files of every cell and macro')
    parser.add_argument('--macros', nargs='+', required=True, help='macro cell names')
    parser.add_argument('--prefix', required=True, help='prefix of new cells and nets')
    parser.add_argument('--tcl', required=True, help='cone data for the layout step')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    global MACROS
    MACROS = set(args.macros)
    directions = read_liberty_directions(args.libs)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)

    # Changed endpoints
    old_points = old.endpoints(directions)
    new_points = new.endpoints(directions)
    changed = []
    for line in open(args.changed):
        if not line.strip():
            continue
        name, pin = line.split()
        if (name, pin) not in new_points:
            sys.exit(f'{name}/{pin}: changed point not in the new netlist')
        if (name, pin) not in old_points or name not in routed.instances:
            sys.exit(f'{name}/{pin}: changed point without a register of the same name in the frozen design')
        changed.append((name, pin))
    if not changed:
        sys.exit(f'{args.changed}: no changed point')
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    if added or removed:
        sys.exit(f'registers, clock gates or macro pins added {added} or removed {removed}: '
                 'the ECO step copies cones into existing registers only')

    # Nets of the old synthesis by signature, where the routed database still holds the
    # driving cell with the same kind of cell on the same pin
    reusable = {}
    for net, (name, pin) in old.drivers.items():
        if name not in routed.instances or old.is_leaf_cell(name):
            continue
        if cell_function(routed.instances[name][0]) != cell_function(old.instances[name][0]):
            continue
        reusable.setdefault(old_signatures.of(net), (name, pin))

    # The new cones, copied from each changed endpoint back to leaves and reused nets
    cells = {}
    net_refs = {}
    counter = [0]

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        signature = new_signatures.of(net)
        if signature.startswith('const'):
            ref = ('const', signature[-1])
        elif signature.startswith('port:'):
            ref = ('port', signature[5:])
        elif signature.startswith('reg:'):
            name, pin = signature[4:].rsplit('/', 1)
            if name not in routed.instances:
                sys.exit(f'{name}: not in the routed database')
            ref = ('pin', name, pin)
        elif signature in reusable:
            ref = ('pin',) + reusable[signature]
        else:
            counter[0] += 1
            number = counter[0]
            ref = ('new', f'{args.prefix}_net{number}')
            name, pin = new.drivers[net]
            master, connections = new.instances[name]
            net_refs[net] = ref
            pins = {}
            for cell_pin, cell_net in connections.items():
                if cell_pin == pin:
                    pins[cell_pin] = ref
                elif new.drivers.get(cell_net) == (name, cell_pin):
                    sys.exit(f'{name}: more than one output pin')
                else:
                    pins[cell_pin] = reference(cell_net)
            cells[f'{args.prefix}_cell{number}'] = (master, name, pins)
            return ref
        net_refs[net] = ref
        return ref

    sys.setrecursionlimit(100000)
    rewired = []
    for point in changed:
        rewired.append((point, reference(new_points[point])))

    def tcl_word(text):
        return '{' + text + '}'

    def tcl_ref(ref):
        return '{' + ' '.join(tcl_word(part) for part in ref) + '}'

    with open(args.tcl, 'w') as out:
        out.write(f'# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n')
        out.write('set eco_cells {\n')
        for cell, (master, source, pins) in cells.items():
            pin_list = ' '.join(f'{tcl_word(pin)} {tcl_ref(ref)}' for pin, ref in sorted(pins.items()))
            out.write(f'  {{{tcl_word(cell)} {master} {tcl_word(source)} {{{pin_list}}}}}\n')
        out.write('}\n')
        out.write('set eco_endpoints {\n')
        for (name, pin), ref in rewired:
            out.write(f'  {{{tcl_word(name)} {tcl_word(pin)} {tcl_ref(ref)}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as out:
        out.write(f'old synthesis: {args.old}, {len(old.instances)} cells\n')
        out.write(f'new synthesis: {args.new}, {len(new.instances)} cells\n')
        out.write(f'routed database netlist: {args.routed}, {len(routed.instances)} cells\n')
        out.write(f'changed points, from the equivalence check: {len(changed)}\n')
        for (name, pin), ref in rewired:
            out.write(f'  {name}/{pin} <- {" ".join(ref)}\n')
        reused = sorted({ref for _, (_, _, pins) in cells.items() for ref in pins.values() if ref[0] != 'new'})
        out.write(f'cone inputs: {len(reused)}\n')
        for ref in reused:
            out.write(f'  {" ".join(ref)}\n')
        out.write(f'cells copied into the routed database: {len(cells)}\n')
        for cell, (master, source, pins) in cells.items():
            pin_text = ' '.join(f'{pin}={"/".join(ref[1:])}' for pin, ref in sorted(pins.items()))
            out.write(f'  {cell} {master} (from {source}) {pin_text}\n')
    print(open(args.report).read())


MACROS = set()

if __name__ == '__main__':
    main()
