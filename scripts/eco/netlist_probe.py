#!/usr/bin/env python3
# =============================================================================
# netlist_probe.py   Cones, placement and net search in a final netlist
# =============================================================================
"""Helps map a functional change onto spare cells.

  cone     fan-in of an instance pin or a net, with cells and places
  fanout   loads of a net, with places
  match    nets whose value equals, or is the complement of, an expression
           over registers, ports and nets, under random states
  spares   spare cells and their distance from a point or an instance
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------


def open_text(path):
    return gzip.open(path, 'rt') if str(path).endswith('.gz') else open(path)


def read_liberty(paths, wanted):
    """Pin directions and output functions of the cells in wanted."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        sequential = False
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and depth == 1:
                    name = match.group(1)
                    cell = name if name in wanted and name not in cells else None
                    if cell:
                        cells[cell] = {'inputs': [], 'outputs': {}, 'sequential': False}
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and cell:
                    pin = match.group(2)
                    pin_depth = depth
                if cell and re.match(r'(ff|latch|ff_bank|statetable)\s*\(', stripped):
                    cells[cell]['sequential'] = True
                if cell and pin:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        direction = match.group(1)
                        if direction == 'input':
                            cells[cell]['inputs'].append(pin)
                        elif direction in ('output', 'inout'):
                            cells[cell]['outputs'].setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        cells[cell]['outputs'][pin] = match.group(1)
                depth += stripped.count('{') - stripped.count('}')
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r"([A-Za-z_]\w*)'", r'~\1', expression)
    names = set(re.findall(r'[A-Za-z_]\w*', expression))
    unknown = names - set(inputs)
    if unknown:
        return None
    return compile(expression.strip(), text, 'eval')


# -----------------------------------------------------------------------------
# Netlist and placement
# -----------------------------------------------------------------------------


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';') + 1:]
    instances = {}
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', body, re.M):
        direction = match.group(1)
        for name in match.group(5).split(','):
            name = unescape(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ('input', 'output', 'inout', 'wire', 'module', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections):
            if net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M)
    return ports, instances, [(unescape(a), unescape(b)) for a, b in assigns]


def read_places(path):
    places = {}
    if not path:
        return places
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


# -----------------------------------------------------------------------------
# Design graph
# -----------------------------------------------------------------------------


class Design:
    def __init__(self, args):
        self.ports, self.instances, self.assigns = read_netlist(args.netlist)
        libraries = [line.strip() for line in open(Path(args.kit) / 'slow_lib.txt') if line.strip()]
        libraries += args.lib or []
        self.instances = {name: entry for name, entry in self.instances.items() if entry[1]}
        wanted = {cell for cell, _ in self.instances.values()}
        self.cells = read_liberty(libraries, wanted)
        missing = wanted - set(self.cells)
        if missing:
            sys.exit(f'netlist_probe: no Liberty for {sorted(missing)[:10]}')
        self.places = read_places(args.def_file)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            library = self.cells[cell]
            for pin, net in pins.items():
                if pin in library['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def edit(self, path):
        """Applies an edit list: connect INSTANCE PIN NET, disconnect INSTANCE PIN."""
        for line in open(path):
            words = line.split('#')[0].split()
            if not words:
                continue
            name = words[1].replace('\\', '')
            if name not in self.instances or words[0] not in ('connect', 'disconnect'):
                sys.exit(f'netlist_probe: bad edit {line.strip()}')
            cell, pins = self.instances[name]
            if words[0] == 'connect':
                pins[words[2]] = words[3]
            else:
                pins.pop(words[2], None)
        self.index()

    def place(self, name):
        spot = self.places.get(name.replace('\\', ''))
        return f'({spot[0]:.1f}, {spot[1]:.1f})' if spot else '(-)'

    def describe(self, net):
        if net in self.driver:
            name, pin = self.driver[net]
            return f'{net} <- {self.instances[name][0]} {name}/{pin} {self.place(name)}'
        if self.ports.get(net) == 'input':
            return f'{net} <- input port'
        return f'{net} <- (no driver)'

    def is_leaf(self, name):
        cell = self.instances[name][0]
        library = self.cells[cell]
        return library['sequential'] or any(function is None for function in library['outputs'].values())

    def register(self, name):
        """RTL register name of a flip-flop instance."""
        return re.sub(r'\$_\w+_$', '', name)

    # ---------------------------------------------------------------- simulation
    def simulate(self, width, settings, seed):
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = {}
        state = {}
        buses = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_leaf(name):
                continue
            library = self.cells[cell]
            register = self.register(name)
            if library['sequential'] and len(library['outputs']) >= 1:
                bus = re.sub(r'\[\d+\]$', '', register)
                buses.setdefault(bus, []).append(register)
        for port, direction in self.ports.items():
            if direction == 'input':
                buses.setdefault(re.sub(r'\[\d+\]$', '', port), []).append(port)
        for bus, choices in settings.items():
            if bus not in buses:
                sys.exit(f'netlist_probe: no register or port {bus}')
            bits = sorted(buses[bus], key=lambda name: int(re.search(r'\[(\d+)\]$', name).group(1))
                          if re.search(r'\[(\d+)\]$', name) else 0)
            words = [generator.choice(choices) for _ in range(width)]
            for position, bit_name in enumerate(bits):
                index = int(re.search(r'\[(\d+)\]$', bit_name).group(1)) if re.search(r'\[(\d+)\]$', bit_name) \
                    else position
                value = 0
                for vector, word in enumerate(words):
                    if word is None:
                        word = generator.getrandbits(64)
                    if (word >> index) & 1:
                        value |= 1 << vector
                state[bit_name] = value
        # Buses left to chance take a value below 16 in three vectors of
        # four, so that decodes of small addresses and counts near zero
        # are met: bits 3:0 stay uniform and the bits above are cleared.
        for bus, bits in buses.items():
            if bus in settings:
                continue
            chance = random.Random(f'{seed}:{bus}:wide')
            wide = chance.getrandbits(width) & chance.getrandbits(width)
            for bit_name in bits:
                found = re.search(r'\[(\d+)\]$', bit_name)
                value = random.Random(f'{seed}:{bit_name}').getrandbits(width)
                if found and int(found.group(1)) >= 4:
                    value &= wide
                state[bit_name] = value
        for name, (cell, pins) in self.instances.items():
            if not self.is_leaf(name):
                continue
            library = self.cells[cell]
            register = self.register(name)
            stored = state.get(register)
            if stored is None:
                stored = random.Random(f'{seed}:{register}').getrandbits(width)
                state[register] = stored
            for pin in library['outputs']:
                net = pins.get(pin)
                if net is None:
                    continue
                function = library['outputs'][pin]
                if library['sequential'] and function is not None and re.fullmatch(r'I?QN|!IQ', function.strip()):
                    values[net] = ~stored & mask
                elif library['sequential'] and function is not None and re.fullmatch(r'IQ', function.strip()):
                    values[net] = stored
                else:
                    values[net] = random.Random(f'{seed}:{name}/{pin}').getrandbits(width)
        for port, direction in self.ports.items():
            if direction == 'input':
                values[port] = state.get(port, random.Random(f'{seed}:{port}').getrandbits(width))
                state[port] = values[port]
        compiled = {}
        order = self.order()
        for name in order:
            cell, pins = self.instances[name]
            library = self.cells[cell]
            environment = {pin: values.get(net, 0) for pin, net in pins.items() if pin in library['inputs']}
            for pin in library['inputs']:
                environment.setdefault(pin, 0)
            for pin, function in library['outputs'].items():
                net = pins.get(pin)
                if net is None:
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, library['inputs'])
                if compiled[key] is None:
                    sys.exit(f'netlist_probe: {cell}/{pin} has a function of unknown pins: {function}')
                values[net] = eval(compiled[key], {}, environment) & mask
        for target, source in self.assigns:
            values[target] = values.get(source, 0)
        return values, state

    def order(self):
        pending = {}
        ready = []
        users = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_leaf(name):
                continue
            library = self.cells[cell]
            inputs = [net for pin, net in pins.items() if pin in library['inputs'] and net in self.driver
                      and not self.is_leaf(self.driver[net][0])]
            pending[name] = len(set(inputs))
            for net in set(inputs):
                users.setdefault(net, []).append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if pin in self.cells[cell]['outputs']:
                    for user in users.get(net, []):
                        pending[user] -= 1
                        if pending[user] == 0:
                            ready.append(user)
        if len(order) != len(pending):
            sys.exit('netlist_probe: combinational loop')
        return order


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------


def start_net(design, text):
    if '/' in text and text.rsplit('/', 1)[0] in design.instances:
        name, pin = text.rsplit('/', 1)
        return design.instances[name][1][pin]
    return text


def cone(design, args):
    seen = set()

    def walk(net, depth, indent):
        print('  ' * indent + design.describe(net))
        if depth == 0 or net in seen or net not in design.driver:
            return
        seen.add(net)
        name, _ = design.driver[net]
        if design.is_leaf(name):
            return
        cell, pins = design.instances[name]
        for pin in design.cells[cell]['inputs']:
            if pin in pins:
                print('  ' * (indent + 1) + f'{pin}:')
                walk(pins[pin], depth - 1, indent + 2)

    walk(start_net(design, args.target), args.depth, 0)


def fanout(design, args):
    net = start_net(design, args.target)
    print(design.describe(net))
    for name, pin in design.loads.get(net, []):
        print(f'  -> {design.instances[name][0]} {name}/{pin} {design.place(name)}')


def parse_settings(items):
    settings = {}
    for item in items or []:
        bus, _, text = item.partition('=')
        settings[bus] = [None if word == 'rand' else int(word, 0) for word in text.split(',')]
    return settings


def match(design, args):
    width = args.vectors
    values, state = design.simulate(width, parse_settings(args.set), args.seed)
    mask = (1 << width) - 1

    def bus(name):
        bits = {int(re.search(r'\[(\d+)\]$', key).group(1)): value for key, value in state.items()
                if re.sub(r'\[\d+\]$', '', key) == name and re.search(r'\[(\d+)\]$', key)}
        if not bits and name in state:
            bits = {0: state[name]}
        if not bits:
            sys.exit(f'netlist_probe: no register or port {name}')
        return bits

    def word(name, vector):
        return sum(((value >> vector) & 1) << index for index, value in bus(name).items())

    def net(name, vector):
        return (values[name] >> vector) & 1

    target = 0
    for vector in range(width):
        environment = {'reg': lambda name, v=vector: word(name, v), 'net': lambda name, v=vector: net(name, v)}
        if eval(args.expression, {}, environment):
            target |= 1 << vector
    ones = bin(target).count('1')
    print(f'target true in {ones} of {width} vectors')
    if ones in (0, width):
        sys.exit('netlist_probe: the expression is constant under these settings')
    found = 0
    for name, value in sorted(values.items()):
        if value == target or value == (~target & mask):
            sense = '' if value == target else 'complement '
            print(f'{sense}{design.describe(name)}')
            found += 1
            if found >= args.limit:
                break
    print(f'{found} nets found')


def check(design, args):
    """Compares the edited netlist with the original under the same states."""
    width = args.vectors
    settings = parse_settings(args.set)
    old_values, state = design.simulate(width, settings, args.seed)
    original = {name: (cell, dict(pins)) for name, (cell, pins) in design.instances.items()}
    design.edit(args.edits)
    values, new_state = design.simulate(width, settings, args.seed)
    design.instances = original
    design.index()
    mask = (1 << width) - 1
    failures = 0
    expectations = list(args.expect or [])
    if args.expect_file:
        for line in open(args.expect_file):
            line = line.split('#', 1)[0].strip() if line.lstrip().startswith('#') else line.strip()
            if line:
                expectations.append(line)
    if not expectations:
        sys.exit('netlist_probe: nothing to check')
    for item in expectations:
        target_net, _, expression = item.partition('=')
        target_net = start_net(design, target_net.strip())
        expected = 0
        for vector in range(width):
            def word(name, v=vector):
                bits = {int(re.search(r'\[(\d+)\]$', key).group(1)): value for key, value in state.items()
                        if re.sub(r'\[\d+\]$', '', key) == name and re.search(r'\[(\d+)\]$', key)}
                if not bits and name in state:
                    bits = {0: state[name]}
                if not bits:
                    sys.exit(f'netlist_probe: no register or port {name}')
                return sum(((value >> v) & 1) << index for index, value in bits.items())
            environment = {'reg': word, 'net': lambda name, v=vector: (values[name] >> v) & 1,
                           'old': lambda name, v=vector: (old_values[name] >> v) & 1}
            if eval(expression, {}, environment):
                expected |= 1 << vector
        got = values.get(target_net)
        if got is None:
            print(f'FAIL {target_net}: no such net after the edits')
            failures += 1
            continue
        differ = bin((got ^ expected) & mask).count('1')
        ones = bin(expected).count('1')
        verdict = 'PASS' if differ == 0 else 'FAIL'
        print(f'{verdict} {target_net}: {differ} of {width} vectors differ (expected true in {ones})')
        failures += differ != 0
    changed = [name for name in values if name in old_values and values[name] != old_values[name]]
    print(f'{len(changed)} nets change value under the edits')
    for name in sorted(changed)[:args.limit]:
        print(f'  {design.describe(name)}')
    sys.exit(1 if failures else 0)


def diff(design, args):
    """Registers whose next state differs between two netlists."""
    other_args = argparse.Namespace(**vars(args))
    other_args.netlist = args.other
    other_args.def_file = None
    other = Design(other_args)
    settings = parse_settings(args.set)
    sides = []
    for side in (design, other):
        values, _ = side.simulate(args.vectors, settings, args.seed)
        registers = {}
        for name, (cell, pins) in side.instances.items():
            if side.cells[cell]['sequential'] and 'D' in pins:
                registers[side.register(name)] = values.get(pins['D'], 0)
        sides.append(registers)
    first, second = sides
    for name in sorted(set(first) - set(second)):
        print(f'only in {args.netlist}: {name}')
    for name in sorted(set(second) - set(first)):
        print(f'only in {args.other}: {name}')
    changed = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    for name in changed:
        print(f'next state differs: {name}')
    print(f'{len(set(first) & set(second))} registers in both, {len(changed)} with a different next state, '
          f'{len(set(first) ^ set(second))} in one only')


def used(design, args):
    """Spare cells wired into the logic, with the registers they feed."""
    clusters = {}
    total = 0
    for name, (cell, pins) in sorted(design.instances.items()):
        if not name.startswith('spare_') or name.endswith('_tie'):
            continue
        total += 1
        library = design.cells[cell]
        outputs = [net for pin, net in pins.items() if pin in library['outputs']]
        if not outputs:
            continue
        reached = set()
        frontier = list(outputs)
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                if design.cells[design.instances[load][0]]['sequential']:
                    reached.add(load)
                else:
                    load_cell, load_pins = design.instances[load]
                    frontier += [n for p, n in load_pins.items() if p in design.cells[load_cell]['outputs']]
        x, y = design.places.get(name, (0.0, 0.0))
        rows = []
        for register in sorted(reached):
            rx, ry = design.places.get(register.replace('\\', ''), (x, y))
            rows.append(f'{register} {abs(rx - x) + abs(ry - y):.1f} um')
        cluster = re.match(r'spare_(\d+)_', name).group(1)
        clusters.setdefault(cluster, []).append(name)
        print(f'{name:22s} {cell:22s} ({x:.1f}, {y:.1f}) feeds {"; ".join(rows) or "no register"}')
    count = sum(len(names) for names in clusters.values())
    print(f'{count} spare cells used in {len(clusters)} clusters ({", ".join(sorted(clusters, key=int))}), '
          f'{total - count} of {total} left')


def spares(design, args):
    if args.target in design.places:
        x0, y0 = design.places[args.target]
    else:
        x0, y0 = (float(value) for value in args.target.split(','))
    rows = []
    for name, (cell, pins) in design.instances.items():
        if not name.startswith('spare_') or name.endswith('_tie'):
            continue
        x, y = design.places[name]
        tie = {net for pin, net in pins.items() if pin in design.cells[cell]['inputs'] and net.endswith('_low')}
        used = 'free' if tie or not any(pin in design.cells[cell]['inputs'] for pin in pins) else 'used'
        rows.append((abs(x - x0) + abs(y - y0), name, cell, x, y, used))
    for distance, name, cell, x, y, used in sorted(rows)[:args.limit]:
        print(f'{distance:8.1f} um  {name:28s} {cell:24s} ({x:.1f}, {y:.1f}) {used}')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--kit', required=True, help='approved cell list folder (slow_lib.txt)')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', help='placed DEF for the cells\' places')
    parser.add_argument('--lib', action='append', help='Liberty of macros and blocks')
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('cone')
    command.add_argument('target', help='INSTANCE/PIN or NET')
    command.add_argument('--depth', type=int, default=3)
    command = commands.add_parser('fanout')
    command.add_argument('target', help='INSTANCE/PIN or NET')
    command = commands.add_parser('match')
    command.add_argument('expression', help="Python over reg('bus') and net('name'), e.g. reg('u_csr.request_addr') == 4")
    command.add_argument('--set', action='append', help="BUS=V1,V2,rand: each vector takes one of the values")
    command.add_argument('--vectors', type=int, default=2048)
    command.add_argument('--seed', type=int, default=1)
    command.add_argument('--limit', type=int, default=40)
    command = commands.add_parser('check')
    command.add_argument('edits', help='edit list')
    command.add_argument('expect', nargs='*', help="NET=EXPRESSION over reg(), net() after and old() before")
    command.add_argument('--expect-file', help='file of NET = EXPRESSION lines')
    command.add_argument('--set', action='append')
    command.add_argument('--vectors', type=int, default=2048)
    command.add_argument('--seed', type=int, default=1)
    command.add_argument('--limit', type=int, default=40)
    command = commands.add_parser('diff')
    command.add_argument('other', help='second netlist of the same level')
    command.add_argument('--set', action='append')
    command.add_argument('--vectors', type=int, default=8192)
    command.add_argument('--seed', type=int, default=1)
    command = commands.add_parser('used')
    command = commands.add_parser('spares')
    command.add_argument('target', help='instance or X,Y in um')
    command.add_argument('--limit', type=int, default=20)
    args = parser.parse_args()
    design = Design(args)
    {'cone': cone, 'fanout': fanout, 'match': match, 'check': check, 'diff': diff, 'used': used, 'spares': spares}[args.command](design, args)


if __name__ == '__main__':
    main()
