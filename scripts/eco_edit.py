#!/usr/bin/env python3
# ============================================================================
# eco_edit.py
# Database edits of a functional ECO from its netlists
# ============================================================================

"""Writes the netlist edits of a functional ECO as a Tcl script for the router.

The changed endpoints come from eco_cones.py. In the layout's netlist each
changed pin is cut from its net, registers that the new netlist lacks are
removed, and the cells left without loads are swept, repeaters included but
no clock tree cell. The new netlist's cells of the changed cones are added
under names of their own, and their leaves are joined to the layout's nets:
a register or macro output by its instance, an input port at the nearest net
of its repeater tree that has the port's polarity, a constant by a new tie
cell. Scan chains keep their order: a new register that replaces a removed
one of the same name takes its place, a removed one is bridged. The clock,
scan enable and chain position of a new register are left to the next stage,
after placement.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, __import__('os').path.dirname(__file__))
import eco_cones  # noqa: E402


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def_places(path):
    places = {}
    ports = {}
    section = None
    pending = None
    with open(path) as source:
        for line in source:
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('END COMPONENTS'):
                section = None
                continue
            if line.startswith('PINS'):
                section = 'pins'
                continue
            if line.startswith('END PINS'):
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    places[match.group(1)] = \
                        (int(match.group(3)), int(match.group(4)))
            elif section == 'pins':
                match = re.match(r'\s*-\s+(\S+)\s+\+\s+NET', line)
                if match:
                    pending = match.group(1)
                match = re.search(r'\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match and pending:
                    ports[pending] = (int(match.group(1)), int(match.group(2)))
                    pending = None
    return places, ports


def base_name(register):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', register)


def tcl(text):
    return '{' + text + '}'


def read_chains(path):
    chains = []
    with open(path) as source:
        for line in source:
            if line.startswith('chain '):
                words = line.split()
                chains.append({'number': int(words[1]), 'clock': words[2], 'flops': []})
            elif line.strip():
                chains[-1]['flops'].append(line.strip())
    if not chains:
        raise SystemExit(f'FAIL eco_edit: no chain in {path}')
    return chains


# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--change', required=True, help='JSON of eco_cones.py')
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--layout', required=True, help="the start layout's netlist")
    parser.add_argument('--def', dest='def_file', required=True, help="the start layout's DEF")
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--scan-twin', action='append', default=[], help='PLAIN=SCAN master pair')
    parser.add_argument('--clock-port', action='append', default=['clk_core', 'clk_fabric'])
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--fanout-limit', type=int, default=8, help="the Liberty's fanout limit")
    parser.add_argument('--chains', required=True, help="the start layout's scan chains")
    parser.add_argument('--chains-out', required=True, help='the chains after the ECO')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    change = json.load(open(args.change))
    cells = eco_cones.read_liberty(args.liberty)
    new = eco_cones.Netlist(args.new, cells)
    layout = eco_cones.Netlist(args.layout, cells)
    places, port_places = read_def_places(args.def_file)
    twins = dict(pair.split('=') for pair in args.scan_twin)

    for name in layout.insts:
        if name not in places:
            raise SystemExit(f'FAIL eco_edit: {name} of the layout netlist has no place in the DEF')

    changed = change['changed_endpoints']
    removed = set(change['removed_registers'])
    added = change['added_registers']
    logic = change['logic']
    for name in removed:
        if name not in layout.insts:
            raise SystemExit(f'FAIL eco_edit: removed register {name} is not in the layout')

    # ------------------------------------------------------------------------
    # Clock tree cells stay, whatever loses its loads
    # ------------------------------------------------------------------------

    clock_cells = set()
    queue = deque(args.clock_port)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for load in layout.loads.get(net, []):
            if load[0] != 'pin':
                continue
            _, name, pin = load
            if layout.kind(name) in ('register', 'macro') and not layout.insts[name][0].startswith('sg13g2_slgcp'):
                continue
            clock_cells.add(name)
            for out_pin, out_net in layout.insts[name][1].items():
                if eco_cones.pin_direction(cells, layout.insts[name][0], out_pin) == 'output' and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)

    # The buffer of every port stays too, since the new cones take their
    # inputs from it
    for port, direction in layout.ports.items():
        if direction == 'input':
            clock_cells.update(load[1] for load in layout.loads.get(port, []) if load[0] == 'pin')
        else:
            source = layout.driver.get(port)
            if source and source[0] == 'pin':
                clock_cells.add(source[1])

    # ------------------------------------------------------------------------
    # Cut pins and sweep
    # ------------------------------------------------------------------------

    cut = set()
    for point in changed:
        if '/' not in point:
            raise SystemExit(f'FAIL eco_edit: output port {point} changed, which this edit does not handle')
        name, pin = point.rsplit('/', 1)
        if name in layout.insts and name not in removed:
            cut.add((name, pin))
    for name in removed:
        master, pins = layout.insts[name]
        for pin in pins:
            if eco_cones.pin_direction(cells, master, pin) != 'output':
                cut.add((name, pin))

    replacement = {}
    for name in removed:
        partner = [other for other in added if base_name(other) == base_name(name)]
        replacement[name] = partner[0] if len(partner) == 1 else None

    # A flop that follows a removed register in its chain gets a new scan
    # input, so the scan path's repeaters to it go with the register
    for chain in read_chains(args.chains):
        flops = chain['flops']
        for index in range(1, len(flops)):
            if flops[index - 1] in removed and flops[index] not in removed:
                cut.add((flops[index], 'SCD'))

    remaining = defaultdict(int)
    for net, loads in layout.loads.items():
        for load in loads:
            if load[0] == 'port' or (load[1], load[2]) not in cut:
                remaining[net] += 1

    swept = set()
    queue = deque(net for _, pins in (layout.insts[n] for n in removed) for pin, net in pins.items())
    queue.extend(layout.insts[name][1][pin] for name, pin in cut if pin in layout.insts[name][1])
    while queue:
        net = queue.popleft()
        if remaining[net] > 0:
            continue
        source = layout.driver.get(net)
        if source is None or source[0] != 'pin':
            continue
        name = source[1]
        if name in swept or name in removed or name in clock_cells:
            continue
        if layout.kind(name) not in ('logic', 'tie'):
            continue
        master, pins = layout.insts[name]
        outputs = [n for p, n in pins.items() if eco_cones.pin_direction(cells, master, p) == 'output']
        if any(remaining[n] > 0 for n in outputs):
            continue
        swept.add(name)
        for pin, input_net in pins.items():
            if eco_cones.pin_direction(cells, master, pin) != 'output':
                remaining[input_net] -= 1
                queue.append(input_net)

    # ------------------------------------------------------------------------
    # Places of the new cells
    # ------------------------------------------------------------------------

    new_cells = dict(logic)
    for name, cell in added.items():
        new_cells[name] = cell

    def known_place(leaf):
        kind = leaf[0]
        if kind == 'port':
            return port_places.get(leaf[1])
        name = leaf[1]
        if name in layout.insts and name not in removed:
            return places[name]
        return None

    fixed = {}
    for name in new_cells:
        if name in added:
            old = [other for other in removed if base_name(other) == base_name(name)]
            if old:
                fixed[name] = places[old[0]]
    core_cells = [places[n] for n in layout.insts if n.startswith('u_reset_control.')]
    centre = (sum(p[0] for p in core_cells) / len(core_cells), sum(p[1] for p in core_cells) / len(core_cells))
    position = {name: fixed.get(name, centre) for name in new_cells}

    neighbours = defaultdict(list)
    for name, cell in new_cells.items():
        for pin, net in cell['pins'].items():
            if pin in ('CLK',):
                continue
            source = new.driver.get(net)
            if source and source[0] == 'pin' and source[1] in new_cells:
                neighbours[name].append(('new', source[1]))
            elif source and source[0] == 'pin' and source[1] in layout.insts and source[1] not in removed:
                neighbours[name].append(('old', source[1]))
            for load in new.loads.get(net, []):
                if load[0] == 'pin' and load[1] in new_cells and load[1] != name:
                    neighbours[name].append(('new', load[1]))
                elif load[0] == 'pin' and load[1] in layout.insts and load[1] not in removed and \
                        f'{load[1]}/{load[2]}' in changed:
                    neighbours[name].append(('old', load[1]))
    for _ in range(40):
        for name in new_cells:
            if name in fixed:
                continue
            points = [places[other] if kind == 'old' else position[other] for kind, other in neighbours[name]]
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # ------------------------------------------------------------------------
    # Port trees: each net with the port's polarity, through repeaters
    # ------------------------------------------------------------------------

    def port_tree(port):
        found = []
        queue = deque([(port, 0)])
        visited = {port}
        while queue:
            net, parity = queue.popleft()
            if parity == 0:
                driver = layout.driver.get(net)
                where = port_places.get(port) if driver[0] == 'port' else places[driver[1]]
                found.append((net, where))
            for load in layout.loads.get(net, []):
                if load[0] != 'pin':
                    continue
                master = layout.insts[load[1]][0]
                if re.match(r'sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$', master) and load[1] not in swept:
                    out = layout.insts[load[1]][1].get('Y' if 'inv' in master else 'X')
                    if out and out not in visited:
                        visited.add(out)
                        queue.append((out, parity ^ (1 if 'inv' in master else 0)))
        return found

    trees = {}
    assigned = defaultdict(int)

    def live_loads(net):
        return sum(1 for load in layout.loads.get(net, [])
                   if load[0] == 'port' or (load[1], load[2]) not in cut and load[1] not in swept) + assigned[net]

    # The nearest net of the tree that still has room under the fanout limit,
    # so that the repair need not lengthen a reset's string of repeaters
    def port_net(port, where):
        if port not in trees:
            trees[port] = [entry for entry in port_tree(port) if entry[0] != port or len(port_tree(port)) == 1]
        ranked = sorted(trees[port], key=lambda entry: math.dist(entry[1], where))
        best = next((entry for entry in ranked if live_loads(entry[0]) < args.fanout_limit), ranked[0])
        assigned[best[0]] += 1
        return best[0]

    # ------------------------------------------------------------------------
    # Script
    # ------------------------------------------------------------------------

    prefix = args.prefix
    new_nets = {}
    lines = ['# Generated by scripts/eco_edit.py from the start layout and the new netlist',
             'set block [ord::get_db_block]']

    def layout_net(net, where):
        """The layout's net for a net of the new netlist, or a new net"""
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f'FAIL eco_edit: net {net} of the new netlist has no driver')
        if source[0] == 'port':
            if source[1] in args.clock_port:
                raise SystemExit(f'FAIL eco_edit: clock {source[1]} reaches a cone as data')
            return ('old', port_net(source[1], where))
        name, pin = source[1], source[2]
        if name in new_cells:
            return ('new', net)
        if new.kind(name) == 'tie':
            return ('tie', new.insts[name][0])
        if name not in layout.insts or name in removed:
            raise SystemExit(f'FAIL eco_edit: leaf {name}/{pin} is not in the layout')
        layout_pins = layout.insts[name][1]
        if pin not in layout_pins:
            raise SystemExit(f'FAIL eco_edit: {name} has no net on {pin} in the layout')
        return ('old', layout_pins[pin])

    def net_ref(kind, net):
        if kind == 'old':
            return f'[$block findNet {tcl(net)}]'
        if net not in new_nets:
            new_nets[net] = f'{prefix}net_{len(new_nets)}'
            lines.append(f'odb::dbNet_create $block {new_nets[net]}')
        return f'[$block findNet {new_nets[net]}]'

    ties = 0

    def connect(inst, pin, net, where):
        nonlocal ties
        kind, value = layout_net(net, where)
        if kind == 'tie':
            tie = f'{prefix}tie_{ties}'
            ties += 1
            tie_pin = 'L_HI' if 'tiehi' in value else 'L_LO'
            lines.append(f'eco_add_cell {tie} {value} {int(where[0])} {int(where[1])}')
            tie_net = f'{prefix}tie_net_{ties - 1}'
            lines.append(f'odb::dbNet_create $block {tie_net}')
            lines.append(f'[[$block findInst {tie}] findITerm {tie_pin}] connect [$block findNet {tie_net}]')
            lines.append(f'eco_connect {tcl(inst)} {pin} [$block findNet {tie_net}]')
            return
        lines.append(f'eco_connect {tcl(inst)} {pin} {net_ref(kind, value)}')

    lines.append('')
    lines.append('# Cut pins, removed registers and swept cells')
    for name, pin in sorted(cut):
        if name not in removed:
            lines.append(f'eco_cut {tcl(name)} {pin}')
    for name in sorted(removed):
        lines.append(f'eco_remove {tcl(name)}')
    for name in sorted(swept):
        lines.append(f'eco_remove {tcl(name)}')

    lines.append('')
    lines.append('# New cells')
    cell_names = {}
    for index, name in enumerate(sorted(new_cells)):
        cell = new_cells[name]
        master = cell['master']
        if name in added:
            if master not in twins:
                raise SystemExit(f'FAIL eco_edit: no scan twin for {master}')
            master = twins[master]
            cell_names[name] = name
        else:
            cell_names[name] = f'{prefix}cell_{index}'
        x, y = position[name]
        lines.append(f'eco_add_cell {tcl(cell_names[name])} {master} {int(x)} {int(y)}')

    lines.append('')
    lines.append('# Outputs of the new cells')
    for name in sorted(new_cells):
        cell = new_cells[name]
        for pin, net in sorted(cell['pins'].items()):
            if eco_cones.pin_direction(cells, cell['master'], pin) == 'output':
                lines.append(f'eco_connect {tcl(cell_names[name])} {pin} {net_ref("new", net)}')

    lines.append('')
    lines.append('# Inputs of the new cells')
    for name in sorted(new_cells):
        cell = new_cells[name]
        for pin, net in sorted(cell['pins'].items()):
            if eco_cones.pin_direction(cells, cell['master'], pin) == 'output' or pin == 'CLK':
                continue
            connect(cell_names[name], pin, net, position[name])

    lines.append('')
    lines.append('# Changed pins of kept registers and macros')
    for point, net in sorted(changed.items()):
        name, pin = point.rsplit('/', 1)
        if name in removed or name in added:
            continue
        connect(name, pin, net, places[name])

    # Chains: a replacement takes the place of its register, a new register
    # follows the nearest register of its clock's chains, never last
    chains = read_chains(args.chains)
    for chain in chains:
        chain['flops'] = [replacement.get(name) or name for name in chain['flops']
                          if name not in removed or replacement.get(name)]
    # Each new register goes to the shortest chain of its clock, so that the
    # chains stay balanced, after the register of that chain nearest to it
    for name in sorted(added):
        if name in replacement.values():
            continue
        clock = added[name]['pins'].get('CLK')
        own = [chain for chain in chains if chain['clock'] == clock]
        if not own:
            raise SystemExit(f'FAIL eco_edit: no chain of {clock} for {name}')
        shortest = min(len(chain['flops']) for chain in own)
        options = [(math.dist(places[flop], position[name]), chain, index)
                   for chain in own if len(chain['flops']) == shortest
                   for index, flop in enumerate(chain['flops']) if flop in places]
        if not options:
            raise SystemExit(f'FAIL eco_edit: no chain of {clock} for {name}')
        _, chain, index = min(options, key=lambda option: option[0])
        index = min(index + 1, len(chain['flops']) - 1)
        chain['flops'].insert(index, name)
    with open(args.chains_out, 'w') as out:
        for chain in chains:
            flops = chain['flops']
            out.write(f"chain {chain['number']} {chain['clock']}   {len(flops)} flops  "
                      f"first {flops[0]}  last {flops[-1]}\n")
            for flop in flops:
                out.write(f'  {flop}\n')

    with open(args.tcl, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    summary = {
        'removed_cells': sorted(removed | swept),
        'added_cells': sorted(cell_names[name] for name in new_cells) + [f'{prefix}tie_{i}' for i in range(ties)],
        'added_registers': {name: {'clock': next((p for p in args.clock_port
                                                  if added[name]['pins'].get('CLK') == p), None),
                                   'replaces': next((old for old in removed if replacement[old] == name), None)}
                            for name in added},
        'removed_registers': {name: replacement[name] for name in sorted(removed)},
        'cut_pins': sorted(f'{name}/{pin}' for name, pin in cut if name not in removed),
        'new_nets': len(new_nets),
    }
    with open(args.summary, 'w') as out:
        json.dump(summary, out, indent=1, sort_keys=True)
    print(f'eco_edit: {len(cut)} pins cut, {len(removed)} registers removed, {len(swept)} cells swept, '
          f'{len(new_cells)} cells added ({len(added)} registers, {ties} ties), {len(new_nets)} new nets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
