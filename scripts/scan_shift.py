#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate netlist.

Each chain is traced from scan_in[i] to scan_out[i] with test_mode and scan_en held at 1, through
scan flops, lockup latches, sub-blocks and any gate that the held inputs leave transparent, which
gives its length and its polarity (an ASAP7 scan flop drives QN, so each flop inverts). A
testbench then shifts a known pattern into every chain on the test clock and checks that it
emerges at scan_out after exactly the chain's length, in the expected polarity. The inputs named
by --toggle take new random values on every shift cycle, so that a pattern that still emerges
whole shows that in shift no scan flop samples them: the shift mode's constraints cut the
checks on those paths on that ground.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import shlex
import subprocess
import sys


class Failure(Exception):
    pass


# Spare cells, which stay out of the chains until a metal change stitches one in
SPARE_PREFIX = 'spare_'


# Verilog netlist
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE)


def tokens(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f'{path}:{line}: cannot read {text[position:position + 30]!r}')
        kind = match.lastgroup
        value = match.group(kind)
        if kind != 'space':
            if kind == 'escaped':
                value = value[1:]
                kind = 'name'
            found.append((kind, value, line))
        line += value.count('\n') if kind == 'space' else 0
        position = match.end()
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise Failure(f'{self.path}: unexpected end of file')
        kind, value, line = self.items[self.index]
        if expected is not None and value != expected:
            raise Failure(f'{self.path}:{line}: expected {expected!r}, found {value!r}')
        self.index += 1
        return value

    def where(self):
        return f'{self.path}:{self.items[min(self.index, len(self.items) - 1)][2]}'

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take('module')
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == '#':
            raise Failure(f'{self.where()}: parameterized module {module.name}')
        self.take('(')
        while self.peek() != ')':
            word = self.take()
            if word in ('input', 'output', 'inout'):
                raise Failure(f'{self.where()}: ANSI port list in {module.name}')
            if word != ',':
                module.port_order.append(word)
        self.take(')')
        self.take(';')
        while True:
            word = self.peek()
            if word == 'endmodule':
                self.take()
                return module
            if word in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
                self.declaration(module)
            elif word == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    raise Failure(f'{self.where()}: assign of {len(right)} bits to {len(left)}')
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        width = None
        if self.peek() == '[':
            self.take('[')
            msb = int(self.take())
            self.take(':')
            lsb = int(self.take())
            self.take(']')
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                module.widths[name] = width
            if kind in ('input', 'output', 'inout'):
                module.ports[name] = kind
            if kind in ('supply0', 'supply1'):
                module.assigns.append((name, "1'b1" if kind == 'supply1' else "1'b0"))
            if self.peek() == ',':
                self.take()
                continue
            self.take(';')
            return

    def expression(self, module):
        word = self.take()
        if word == '{':
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == '}':
                    return bits
        if re.fullmatch(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+", word):
            return constant_bits(word, self.where())
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{word}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{word}[{high}]']
        return module.bits(word)

    def instance(self, module):
        master = self.take()
        if self.peek() == '#':
            raise Failure(f'{self.where()}: parameters on an instance of {master}')
        name = self.take()
        self.take('(')
        pins = {}
        while self.peek() != ')':
            if self.peek() == ',':
                self.take()
                continue
            if self.peek() != '.':
                raise Failure(f'{self.where()}: positional connection on {name}')
            self.take('.')
            pin = self.take()
            self.take('(')
            pins[pin] = [] if self.peek() == ')' else self.expression(module)
            self.take(')')
        self.take(')')
        self.take(';')
        module.instances.append((master, name, pins))


def constant_bits(word, where):
    size, _, rest = word.partition("'")
    base = rest.lstrip('sS')[0].lower()
    digits = rest.lstrip('sS')[1:].replace('_', '')
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(format(int(digit, 16), '04b') if digit not in 'xXzZ' else digit * 4 for digit in digits)
    elif base == 'o':
        bits = ''.join(format(int(digit, 8), '03b') for digit in digits)
    else:
        bits = format(int(digits), 'b')
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, '0')[-width:]
    values = []
    for bit in bits:
        if bit in '01':
            values.append(f"1'b{bit}")
        else:
            values.append("1'bx")
    return values


# Liberty functions
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None          # (state variable, complement variable, next state or data)
        self.latch = False


GROUP = re.compile(r'(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)')
ATTRIBUTE = re.compile(r'(direction|function|next_state|data_in)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            for line in stream:
                text = line.strip()
                group = GROUP.match(text)
                if group:
                    kind, name = group.groups()
                    if kind == 'cell':
                        cell = cells.setdefault(name, Cell(name))
                        pin = None
                    elif cell is None:
                        continue
                    elif kind in ('pin', 'bus'):
                        pin = name
                    else:
                        names = [part.strip() for part in name.split(',')]
                        cell.state = [names[0], names[1] if len(names) > 1 else '', None]
                        cell.latch = kind == 'latch'
                        pin = None
                    continue
                attribute = ATTRIBUTE.match(text)
                if not attribute or cell is None:
                    continue
                key, value = attribute.groups()
                if key in ('next_state', 'data_in'):
                    if cell.state and pin is None:
                        cell.state[2] = value.strip()
                elif pin is not None and key == 'direction':
                    cell.directions[pin] = value.strip()
                elif pin is not None and key == 'function':
                    cell.functions[pin] = value.strip()
    return cells


EXPRESSION = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    items = []
    position = 0
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise Failure(f'cannot read the function {text!r}')
        items.append(match.group(1))
        position = match.end()
    items.append(None)
    index = [0]

    def peek():
        return items[index[0]]

    def take():
        index[0] += 1
        return items[index[0] - 1]

    def parse_or():
        node = parse_and()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == '^':
            take()
            node = ('xor', node, parse_unary())
        return node

    def parse_unary():
        word = take()
        if word == '!':
            node = ('not', parse_unary())
        elif word == '(':
            node = parse_or()
            if take() != ')':
                raise Failure(f'unbalanced function {text!r}')
        elif word in ('0', '1'):
            node = ('const', int(word))
        elif word is None or word in ('+', '|', '*', '&', '^', ')', "'"):
            raise Failure(f'cannot read the function {text!r}')
        else:
            node = ('pin', word)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise Failure(f'cannot read the function {text!r}')
    return tree


def evaluate(tree, values):
    """Three-valued: 0, 1 or None for unknown."""
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'pin':
        return values.get(tree[1])
    if kind == 'not':
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == 'or':
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


def net_value(values, net):
    if net.startswith("1'b"):
        return {"1'b0": 0, "1'b1": 1}.get(net)
    return values.get(net)


# Chains
class Design:
    def __init__(self, modules, cells, scan_in, scan_out, held):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.held = held
        self.trees = {}
        self.summaries = {}

    def tree(self, text):
        if text not in self.trees:
            self.trees[text] = parse_function(text)
        return self.trees[text]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin)
        cell = self.cells.get(master)
        return cell.directions.get(pin) if cell else None

    def is_scan_flop(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell.state and not cell.latch and 'SI' in cell.directions)

    def scan_flops(self, module_name, spares=False):
        """Scan flops of a module and its blocks: the spare ones if spares, else all others."""
        module = self.modules[module_name]
        count = 0
        for master, name, _ in module.instances:
            if master in self.modules:
                count += self.scan_flops(master, spares)
            elif self.is_scan_flop(master) and name.lstrip('\\').startswith(SPARE_PREFIX) == spares:
                count += 1
        return count

    def constants(self, module):
        """Net values in shift: the held ports and the tie cells, carried through combinational cells."""
        values = {}
        for port, value in self.held.items():
            if port in module.ports:
                for bit in module.bits(port):
                    values[bit] = value
        readers = {}
        for number, (master, name, pins) in enumerate(module.instances):
            for nets in pins.values():
                for net in nets:
                    readers.setdefault(net, []).append(number)
        sources = {}
        for left, right in module.assigns:
            sources[left] = right
            readers.setdefault(right, []).append(left)

        queue = list(range(len(module.instances))) + list(sources)
        while queue:
            item = queue.pop()
            changed = []
            if isinstance(item, str):
                value = net_value(values, sources[item])
                if value is not None and values.get(item) is None:
                    values[item] = value
                    changed.append(item)
            else:
                master, name, pins = module.instances[item]
                cell = self.cells.get(master)
                if cell is None or cell.state is not None:
                    continue
                inputs = {pin: net_value(values, nets[0]) for pin, nets in pins.items() if len(nets) == 1}
                for pin, function in cell.functions.items():
                    nets = pins.get(pin)
                    if not nets or values.get(nets[0]) is not None:
                        continue
                    value = evaluate(self.tree(function), inputs)
                    if value is not None:
                        values[nets[0]] = value
                        changed.append(nets[0])
            for net in changed:
                queue.extend(readers.get(net, []))
        return values

    def summary(self, module_name):
        """The chains of a module: {scan_in bit: (scan_out bit, flops, inverted, flop names)}."""
        if module_name in self.summaries:
            return self.summaries[module_name]
        module = self.modules[module_name]
        values = self.constants(module)

        loads = {}
        for number, (master, name, pins) in enumerate(module.instances):
            for pin, nets in pins.items():
                if self.direction(master, pin) not in ('input', 'inout'):
                    continue
                for position, net in enumerate(nets):
                    loads.setdefault(net, []).append((number, pin, position))
        aliases = {}
        for left, right in module.assigns:
            aliases.setdefault(right, []).append(left)
        ends = set(module.bits(self.scan_out)) if module.ports.get(self.scan_out) == 'output' else set()

        def through_block(master, name, pins, position):
            inner = self.summary(master)
            bit = self.modules[master].bits(self.scan_in)[position]
            if bit not in inner:
                raise Failure(f'{module_name}: {name}/{bit} starts no chain')
            end, flops, inverted, names = inner[bit]
            position = self.modules[master].bits(self.scan_out).index(end)
            nets = pins.get(self.scan_out, [])
            if position >= len(nets):
                raise Failure(f'{module_name}: {name}/{end} is not connected')
            return nets[position], flops, inverted, [f'{name}/{flop}' for flop in names]

        def steps(net):
            """Where the bit on a net goes next: (next net or end port, flops, inversions, flop names)."""
            found = []
            queue = [(net, 0)]
            seen = set()
            while queue:
                current, inverted = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in ends:
                    found.append((current, 0, inverted, []))
                for alias in aliases.get(current, []):
                    queue.append((alias, inverted))
                for number, pin, position in loads.get(current, []):
                    master, name, pins = module.instances[number]
                    if master in self.modules:
                        if pin == self.scan_in:
                            target, flops, flipped, names = through_block(master, name, pins, position)
                            found.append((target, flops, inverted + flipped, names))
                        continue
                    cell = self.cells.get(master)
                    if cell is None:
                        continue
                    inputs = {other: net_value(values, nets[0]) for other, nets in pins.items() if len(nets) == 1}
                    if cell.state:
                        state, complement, text = cell.state
                        if not text:
                            continue
                        low = evaluate(self.tree(text), {**inputs, pin: 0})
                        high = evaluate(self.tree(text), {**inputs, pin: 1})
                        if low is None or high is None or low == high:
                            continue
                        for output, function in cell.functions.items():
                            if not pins.get(output):
                                continue
                            zero = evaluate(self.tree(function), {state: 0, complement: 1})
                            if zero is None:
                                continue
                            flipped = inverted + low + zero
                            if cell.latch:
                                queue.append((pins[output][0], flipped))
                            else:
                                found.append((pins[output][0], 1, flipped, [name]))
                        continue
                    for output, function in cell.functions.items():
                        if not pins.get(output):
                            continue
                        low = evaluate(self.tree(function), {**inputs, pin: 0})
                        high = evaluate(self.tree(function), {**inputs, pin: 1})
                        if low is not None and high is not None and low != high:
                            queue.append((pins[output][0], inverted + low))
            return found

        if module.ports.get(self.scan_in) != 'input':
            raise Failure(f'{module_name} has no input {self.scan_in}')
        chains = {}
        for start in module.bits(self.scan_in):
            net, flops, inversions, names = start, 0, 0, []
            visited = set()
            while True:
                found = steps(net)
                if len(found) != 1:
                    where = f'after {names[-1]}' if names else 'at its input'
                    raise Failure(f'{module_name}: the chain from {start} {"forks" if found else "stops"} {where} '
                                  f'({flops} flops, {len(found)} ways on)')
                target, length, inverted, passed = found[0]
                flops += length
                inversions += inverted
                names.extend(passed)
                if target in ends:
                    chains[start] = (target, flops, inversions % 2, names)
                    break
                if target in visited:
                    raise Failure(f'{module_name}: the chain from {start} loops at {names[-1]}')
                visited.add(target)
                net = target
        self.summaries[module_name] = chains
        return chains


# Testbench
def pattern(chain, length):
    """0011 for both transitions, then the chain's own pseudo-random bits."""
    generator = random.Random(1000 + chain)
    return [0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(length - 4)]


def bit_index(name):
    return int(name[name.index('[') + 1:-1]) if '[' in name else None


def write_bench(path, module, clock, held, chains, scan_in, scan_out, pattern_length, period_ns, toggled=()):
    count = len(chains)
    longest = max(length for _, _, length, _ in chains)
    bits = [pattern(index, pattern_length) for index in range(count)]
    vectors = ', '.join(f"{pattern_length}'b{''.join(str(bit) for bit in reversed(chain))}" for chain in bits)

    lines = ['`timescale 1ns/1ps', '', 'module scan_shift_tb;', '',
             f'  localparam int CHAINS = {count};',
             f'  localparam int PATTERN = {pattern_length};',
             f'  localparam int CYCLES = {longest + pattern_length + 2};',
             f"  localparam int IN_BIT [CHAINS] = '{{{', '.join(str(bit_index(start)) for start, _, _, _ in chains)}}};",
             f"  localparam int OUT_BIT [CHAINS] = '{{{', '.join(str(bit_index(end)) for _, end, _, _ in chains)}}};",
             f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for _, _, length, _ in chains)}}};",
             f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(inverted) for *_, inverted in chains)}}};",
             f"  localparam logic [PATTERN-1:0] BITS [CHAINS] = '{{{vectors}}};", '']
    connections = []
    for port in module.port_order:
        width = module.widths.get(port)
        vector = f'[{width[0]}:{width[1]}] ' if width else ''
        if module.ports.get(port) == 'input':
            lines.append(f"  logic {vector}{port} = '{held.get(port, 0)};" if width else
                         f"  logic {port} = 1'b{held.get(port, 0)};")
        else:
            lines.append(f'  wire {vector}{port};')
        connections.append(f'    .{port} ({port})')
    lines += ['', f'  {module.name} dut (', ',\n'.join(connections), '  );', '',
              f'  always #{period_ns / 2:g} {clock} = ~{clock};', '',
              '  int errors = 0;',
              '  int compared = 0;', '',
              '  initial begin',
              '    for (int cycle = 0; cycle < CYCLES; cycle++) begin',
              '      for (int chain = 0; chain < CHAINS; chain++) begin',
              f"        {scan_in}[IN_BIT[chain]] = cycle < PATTERN ? BITS[chain][cycle] : 1'b0;",
              '      end',
              *[f"      {port} = {toggle_value(module, port)};" for port in toggled],
              f'      @(posedge {clock});',
              f'      @(negedge {clock});',
              '      for (int chain = 0; chain < CHAINS; chain++) begin',
              '        int position;',
              '        position = cycle + 1 - LENGTH[chain];',
              '        if (position < 0 || position >= PATTERN) continue;',
              '        compared++;',
              f'        if ({scan_out}[OUT_BIT[chain]] !== (BITS[chain][position] ^ INVERTED[chain])) begin',
              '          errors++;',
              f'          if (errors <= 20) $error("{scan_out}[%0d] is %b after %0d shifts, expected bit %0d of the '
              'pattern%s", OUT_BIT[chain], ' + f'{scan_out}[OUT_BIT[chain]], cycle + 1, position, '
              'INVERTED[chain] ? " inverted" : "");',
              '        end',
              '      end',
              '    end',
              '    $display("scan_shift: %0d chains, %0d bits compared, %0d wrong", CHAINS, compared, errors);',
              '    if (errors == 0 && compared == CHAINS * PATTERN) $display("scan_shift: PASS");',
              '    $finish;',
              '  end', '', 'endmodule']
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def toggle_value(module, port):
    """A new random value for every bit of an input."""
    width = module.widths.get(port)
    bits = abs(width[0] - width[1]) + 1 if width else 1
    words = (bits + 31) // 32
    return '{' + ', '.join(['$urandom'] * words) + '}' if words > 1 else '$urandom'


# Cell models
def flavour_models(models, flavours, folder):
    """Copies of the kit's RVT models under each other flavour's names, without the shared primitives."""
    written = []
    for flavour in sorted(flavours):
        for model in models:
            text = open(model).read()
            text = re.sub(r'^\s*primitive\b.*?^\s*endprimitive\b', '', text, flags=re.S | re.M)
            text = re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavour}', text)
            path = os.path.join(folder, f'{flavour}_{os.path.basename(model)}')
            with open(path, 'w') as stream:
                stream.write(text)
            written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', nargs='+', required=True, help='gate netlists; sub-blocks in their own files')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--cell-models', nargs='+', required=True, help="the kit's RVT cell models")
    parser.add_argument('--macro-models', nargs='*', default=[])
    parser.add_argument('--clock', required=True, help='test clock port')
    parser.add_argument('--hold', nargs='*', default=['test_mode=1', 'scan_en=1'])
    parser.add_argument('--toggle', nargs='*', default=[],
                        help='inputs (glob patterns) that take random values on every shift cycle')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--period-ns', type=float, default=10.0)
    parser.add_argument('--pattern', type=int, default=64)
    parser.add_argument('--simulator', required=True, help='command taking TOP FILELIST LOG')
    parser.add_argument('--work', required=True, help='folder for the bench, the models and the log')
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        modules = {}
        for path in args.netlist:
            if not os.path.isfile(path):
                raise Failure(f'no netlist {path}')
            for name, module in Parser(path).modules().items():
                # A netlist that refers to a block may carry an empty stub of it.
                if name in modules and modules[name].instances and not module.instances:
                    continue
                if name in modules and module.instances and modules[name].instances:
                    raise Failure(f'{name} is defined twice with contents')
                modules[name] = module
        if args.top not in modules:
            raise Failure(f'no module {args.top} in {" ".join(args.netlist)}')
        held = {}
        for item in args.hold:
            port, _, value = item.partition('=')
            held[port] = int(value)
        top = modules[args.top]
        for port in [args.clock, args.scan_in, args.scan_out, *held]:
            if port not in top.ports:
                raise Failure(f'{args.top} has no port {port}')

        toggled = []
        for pattern_text in args.toggle:
            matched = [port for port in top.port_order if top.ports.get(port) == 'input'
                       and fnmatch.fnmatchcase(port, pattern_text)]
            if not matched:
                raise Failure(f'{args.top} has no input like {pattern_text}')
            for port in matched:
                if port in held or port in (args.clock, args.scan_in):
                    raise Failure(f'{port} is held, the clock or the scan input, and cannot toggle')
                if port not in toggled:
                    toggled.append(port)

        cells = read_liberty(args.liberty)
        design = Design(modules, cells, args.scan_in, args.scan_out, held)
        used = {master for module in modules.values() for master, _, _ in module.instances}
        unknown = sorted(master for master in used if master not in modules and master not in cells)
        if unknown:
            raise Failure(f'no Liberty view of {", ".join(unknown[:5])}')

        summary = design.summary(args.top)
        chains = []
        in_chains = 0
        print(f'{"chain":<14} {"ends at":<14} {"flops":>6}  polarity')
        for start in top.bits(args.scan_in):
            end, flops, inverted, names = summary[start]
            if bit_index(end) != bit_index(start):
                raise Failure(f'the chain from {start} ends at {end}')
            print(f'{start:<14} {end:<14} {flops:>6}  {"inverted" if inverted else "true"}')
            chains.append((start, end, flops, inverted))
            in_chains += flops
        total = design.scan_flops(args.top)
        print(f'scan flops in chains: {in_chains} of {total}; spare scan flops, outside the chains: '
              f'{design.scan_flops(args.top, spares=True)}')
        if in_chains != total:
            raise Failure(f'{total - in_chains} scan flops are in no chain')
        if in_chains == 0:
            raise Failure('no scan flop in any chain')

        flavours = {match.group(1) for master in used
                    for match in [re.search(r'_ASAP7_75t_(\w+)$', master)] if match and match.group(1) != 'R'}
        models = list(args.cell_models) + flavour_models(args.cell_models, flavours, args.work)
        bench = os.path.join(args.work, 'scan_shift_tb.sv')
        write_bench(bench, top, args.clock, held, chains, args.scan_in, args.scan_out, args.pattern, args.period_ns,
                    toggled)
        if toggled:
            print(f'toggled on every shift cycle: {" ".join(toggled)}')
        files = os.path.join(args.work, 'files.f')
        with open(files, 'w') as stream:
            stream.write('\n'.join(models + list(args.macro_models) + list(args.netlist) + [bench]) + '\n')

        log = os.path.join(args.work, 'sim.log')
        status = subprocess.run(shlex.split(args.simulator) + ['scan_shift_tb', files, log]).returncode
        lines = open(log).read().splitlines() if os.path.exists(log) else []
        for line in lines:
            if line.startswith(('scan_shift:', 'ERROR')):
                print(line)
        if status != 0:
            raise Failure(f'the simulation ended with status {status} (see {log})')
        if 'scan_shift: PASS' not in lines:
            raise Failure(f'the simulation did not pass (see {log})')
    except Failure as failure:
        print(f'FAIL scan_shift: {failure}')
        sys.exit(1)
    print(f'PASS scan_shift: {len(chains)} chains of {", ".join(str(flops) for _, _, flops, _ in chains)} flops')


if __name__ == '__main__':
    main()
