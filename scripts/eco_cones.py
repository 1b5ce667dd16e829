#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed register cones between two synthesized netlists
# ============================================================================

"""Compares the fan-in cones of every endpoint of two flat netlists.

An endpoint is an input pin of a register, clock gate or macro, or an output
port. Its cone is the combinational logic back to register outputs, macro
outputs, input ports and tie cells, simulated over random values of those
leaves, matched by name, so that gate and net names do not matter. Endpoints whose hash differs, and
registers that only one netlist has, are written as JSON for the layout
ECO, with the new netlist's cells and nets of those cones.
"""

import argparse
import hashlib
import json
import re
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus.group(2))
                if direction:
                    pins[bus.group(1)] = direction.group(1)
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or \
                'clock_gating_integrated_cell' in body
            macro = 'memory' in body or name.startswith('RM_')
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential, 'macro': macro}
    return cells


def pin_direction(cells, master, pin):
    if master not in cells:
        raise SystemExit(f'FAIL eco_cones: no Liberty cell {master}')
    pins = cells[master]['pins']
    if pin in pins:
        return pins[pin]
    base = re.sub(r'\[\d+\]$', '', pin)
    if base in pins:
        return pins[base]
    raise SystemExit(f'FAIL eco_cones: {master} has no pin {pin}')


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\d+\'[bhd][0-9a-fA-FxXzZ_]+|[().,;{}]')


def strip_name(token):
    """The database's form of a name: an escaped identifier keeps its
    brackets escaped, so that a bit of a bus and a name with brackets differ"""
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Netlist:
    def __init__(self, path, cells):
        self.insts = {}
        self.ports = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
        statements = body.split(';')
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output', 'inout'):
                rest = words[1].strip()
                width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
                if width:
                    high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                    for name in names.split(','):
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f'{strip_name(name.strip())}[{bit}]'] = words[0]
                else:
                    for name in rest.split(','):
                        self.ports[strip_name(name.strip())] = words[0]
                continue
            if words[0] in ('wire', 'assign'):
                if words[0] == 'assign':
                    raise SystemExit(f'FAIL eco_cones: {path} has an assign, which is not read')
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit(f'FAIL eco_cones: unparsed statement in {path}: {statement[:80]}')
            master, name, connections = match.group(1), strip_name(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)', connections):
                net = pin.group(2)
                if net is None:
                    continue
                net = net.strip()
                if net.startswith('{'):
                    # A concatenation lists the bus from its highest bit
                    bits = [bit.strip() for bit in net[1:-1].split(',')]
                    for index, bit in enumerate(bits):
                        if "'" in bit:
                            raise SystemExit(f'FAIL eco_cones: constant {bit} on {name}/{pin.group(1)}')
                        pins[f'{pin.group(1)}[{len(bits) - 1 - index}]'] = strip_name(bit)
                else:
                    pins[pin.group(1)] = strip_name(net)
            parsed = len(re.findall(r'\.\w+\s*\(', connections))
            if parsed != len({key.split('[')[0] for key in pins}) + \
                    len(re.findall(r'\.\w+\s*\(\s*\)', connections)):
                raise SystemExit(f'FAIL eco_cones: unparsed pins of {name} in {path}')
            self.insts[name] = (master, pins)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.loads[port].append(('port', port))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = pin_direction(cells, master, pin)
                if direction == 'output':
                    if net in self.driver:
                        raise SystemExit(f'FAIL eco_cones: net {net} has two drivers in {path}')
                    self.driver[net] = ('pin', name, pin)
                else:
                    self.loads[net].append(('pin', name, pin))

    def kind(self, name):
        master = self.insts[name][0]
        cell = self.cells[master]
        if cell['macro']:
            return 'macro'
        if cell['sequential']:
            return 'register'
        if master.startswith('sg13g2_tie'):
            return 'tie'
        return 'logic'

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.insts.items():
            if self.kind(name) not in ('register', 'macro'):
                continue
            for pin, net in pins.items():
                if pin_direction(self.cells, master, pin) != 'output':
                    points[f'{name}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[port] = port
        return points

    def cone_hash(self, net, memo, stack=()):
        if net in memo:
            return memo[net]
        source = self.driver.get(net)
        if source is None:
            value = 'undriven'
        elif source[0] == 'port':
            value = f'port:{source[1]}'
        else:
            _, name, pin = source
            kind = self.kind(name)
            master, pins = self.insts[name]
            if kind in ('register', 'macro'):
                value = f'{kind}:{name}/{pin}'
            elif kind == 'tie':
                value = f'tie:{pin}'
            else:
                if net in stack:
                    raise SystemExit(f'FAIL eco_cones: combinational loop through {net}')
                inputs = sorted((input_pin, self.cone_hash(input_net, memo, stack + (net,)))
                                for input_pin, input_net in pins.items()
                                if pin_direction(self.cells, master, input_pin) != 'output')
                value = hashlib.sha1(repr((master, pin, inputs)).encode()).hexdigest()
        memo[net] = value
        return value

    def signature(self, net, memo, rounds):
        """Values of a net over random leaf values, one integer a round"""
        if net in memo:
            return memo[net]
        source = self.driver.get(net)
        if source is None:
            value = tuple(0 for _ in range(rounds))
        elif source[0] == 'port':
            value = leaf_values(f'port:{source[1]}', rounds)
        else:
            _, name, pin = source
            kind = self.kind(name)
            master, pins = self.insts[name]
            if kind in ('register', 'macro'):
                value = leaf_values(f'{name}/{pin}', rounds)
            else:
                function = self.cells[master]['functions'].get(pin)
                if function is None:
                    raise SystemExit(f'FAIL eco_cones: {master}/{pin} has no function')
                memo[net] = None
                inputs = {input_pin: self.signature(input_net, memo, rounds)
                          for input_pin, input_net in pins.items()
                          if pin_direction(self.cells, master, input_pin) != 'output'}
                if any(values is None for values in inputs.values()):
                    raise SystemExit(f'FAIL eco_cones: combinational loop through {net}')
                value = tuple(evaluate(function, {key: values[index] for key, values in inputs.items()})
                              for index in range(rounds))
        memo[net] = value
        return value

    def leaves(self, net, memo):
        """Names of the leaves that a net's cone reads"""
        if net in memo:
            return memo[net]
        source = self.driver.get(net)
        if source is None:
            value = frozenset()
        elif source[0] == 'port':
            value = frozenset([f'port:{source[1]}'])
        else:
            _, name, pin = source
            kind = self.kind(name)
            master, pins = self.insts[name]
            if kind in ('register', 'macro'):
                value = frozenset([f'{name}/{pin}'])
            elif kind == 'tie':
                value = frozenset([f'tie:{pin}'])
            else:
                memo[net] = frozenset()
                value = frozenset().union(*(self.leaves(input_net, memo)
                                            for input_pin, input_net in pins.items()
                                            if pin_direction(self.cells, master, input_pin) != 'output'))
        memo[net] = value
        return value

    def cone_cells(self, net, found):
        source = self.driver.get(net)
        if source is None or source[0] == 'port':
            return
        _, name, _ = source
        if self.kind(name) != 'logic' or name in found:
            return
        found.add(name)
        master, pins = self.insts[name]
        for pin, input_net in pins.items():
            if pin_direction(self.cells, master, pin) != 'output':
                self.cone_cells(input_net, found)


# ----------------------------------------------------------------------------
# Random signatures
# ----------------------------------------------------------------------------

WORD = (1 << 64) - 1
EXPRESSIONS = {}


def random_word(name, index, part):
    return int.from_bytes(hashlib.sha256(f'{name}#{index}#{part}'.encode()).digest()[:8], 'little')


def leaf_values(name, rounds):
    """Random words of a leaf: a third of the rounds even, a third mostly ones
    and a third mostly zeros, so that wide conjunctions and disjunctions
    switch too"""
    values = []
    for index in range(rounds):
        word = random_word(name, index, 0)
        if index % 3 == 1:
            word |= random_word(name, index, 1) | random_word(name, index, 2)
        elif index % 3 == 2:
            word &= random_word(name, index, 1) & random_word(name, index, 2)
        values.append(word)
    return tuple(values)


def evaluate(function, values):
    code = EXPRESSIONS.get(function)
    if code is None:
        text = function.replace('!', '~').replace('*', '&').replace('+', '|')
        text = re.sub(r'\b0\b', '0', text)
        text = re.sub(r'\b1\b', 'WORD', text)
        code = compile(text, function, 'eval')
        EXPRESSIONS[function] = code
    return eval(code, {'WORD': WORD}, values) & WORD


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='netlist synthesized from the frozen RTL')
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--skip-pin', action='append', default=['CLK', 'A_CLK', 'B_CLK'],
                        help='endpoint pins left to the clock tree')
    parser.add_argument('--out', required=True, help='JSON of the change')
    parser.add_argument('--list', action='store_true', help='print the endpoints however many')
    parser.add_argument('--rounds', type=int, default=24, help='64-bit random words a leaf')
    parser.add_argument('--scope', action='append', default=[],
                        help='instance of a unit whose RTL the patch changes')
    parser.add_argument('--max-endpoints', type=int, default=2000,
                        help='fail above this many changed endpoints')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)

    if old.ports != new.ports:
        raise SystemExit('FAIL eco_cones: the ports of the two netlists differ')

    old_points = old.endpoints()
    new_points = new.endpoints()
    old_registers = {name for name in old.insts if old.kind(name) == 'register'}
    new_registers = {name for name in new.insts if new.kind(name) == 'register'}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)

    # Cones are compared by their function over random values of their
    # leaves, because synthesis restructures logic far from the change, and
    # by the registers of the changed units and the added and removed ones
    # that they read: a cone that reads another of those is changed even
    # where random values cannot tell, since a rare term may differ.
    # Registers elsewhere are left out of that comparison, since synthesis
    # merges equal registers differently from one run to the next.
    scoped = set(added) | set(removed)
    for name in old_registers | new_registers:
        if any(name.startswith(prefix + '.') for prefix in args.scope):
            scoped.add(name)

    def scoped_leaves(netlist, net, memo):
        return {leaf for leaf in netlist.leaves(net, memo) if leaf.rsplit('/', 1)[0] in scoped}

    old_memo = {}
    new_memo = {}
    old_leaves = {}
    new_leaves = {}
    changed = []
    for point, net in sorted(new_points.items()):
        if point.split('/')[-1] in args.skip_pin:
            continue
        if point not in old_points or \
                scoped_leaves(old, old_points[point], old_leaves) != scoped_leaves(new, net, new_leaves) or \
                old.signature(old_points[point], old_memo, args.rounds) != new.signature(net, new_memo, args.rounds):
            changed.append(point)

    for name in old.insts:
        if old.kind(name) == 'macro' and name not in new.insts:
            raise SystemExit(f'FAIL eco_cones: macro {name} is missing from the new netlist')

    if len(changed) > args.max_endpoints and not args.list:
        raise SystemExit(f'FAIL eco_cones: {len(changed)} changed endpoints, more than {args.max_endpoints}')

    # The new netlist's cells of every changed cone, and the nets they touch
    logic = set()
    for point in changed:
        new.cone_cells(new_points[point], logic)
    nets = set()
    for name in logic:
        nets.update(new.insts[name][1].values())

    change = {
        'changed_endpoints': {point: new_points[point] for point in changed},
        'removed_registers': removed,
        'added_registers': {name: {'master': new.insts[name][0], 'pins': new.insts[name][1]} for name in added},
        'logic': {name: {'master': new.insts[name][0], 'pins': new.insts[name][1]} for name in sorted(logic)},
        'drivers': {net: list(new.driver[net]) for net in sorted(nets) if net in new.driver},
    }
    with open(args.out, 'w') as out:
        json.dump(change, out, indent=1, sort_keys=True)

    print(f'eco_cones: {len(changed)} changed endpoints, {len(added)} registers added, '
          f'{len(removed)} removed, {len(logic)} cells in the new cones')
    for point in changed:
        print(f'  changed {point}')
    for name in removed:
        print(f'  removed {name}')
    for name in added:
        print(f'  added   {name} ({new.insts[name][0]})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
