#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_patch.py : functional patch between two synthesized netlists
# ---------------------------------------------------------------------------
"""Writes the patch that takes a routed database from one RTL to the next.

Both netlists are flat. Registers, memories, hardened blocks and ports
keep their names between them, gates do not, so every endpoint (a data
pin of a register, memory or block, or an output port) is compared by
its function of the leaves (register and macro outputs, input ports).
An endpoint whose function changed is cut from its old cone and driven
by a copy of its new cone, gate for gate as synthesis built it. Old
gates left without loads are swept in the layout.

The functions are compared by bit-parallel random simulation over every
leaf. The patched layout is then proved against the new RTL by the
sign-off equivalence check, which catches a difference that the
simulation missed.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

WORDS = 5 * 4096

# ===========================================================================
# Liberty
# ===========================================================================


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return index
    raise ValueError('unbalanced Liberty group')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        end = block_end(text, match.end() - 1)
        body = text[match.end():end]
        sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body)) \
            or 'clock_gating_integrated_cell' in body
        pins = {}
        functions = {}
        clocks = set()
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            pin_end = block_end(body, pin.end() - 1)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            if direction:
                pins[pin.group(2)] = direction.group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if function:
                functions[pin.group(2)] = function.group(1)
            if re.search(r'\bclock\s*:\s*true', pin_body):
                clocks.add(pin.group(2))
        cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential,
                       'clocks': clocks}


def compile_function(expression):
    # Liberty's operators as Python's, on integers of WORDS bits. A tie
    # cell's function names its supply pins.
    if expression.strip() in ('0', '1'):
        return compile('v["VDD"]' if expression.strip() == '1' else '0', expression, 'eval')
    text = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r"(\w+)'", r'~\1', text)
    text = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text)
    text = re.sub(r'\)\s+(?=v\[|\(|~)', ') & ', text)
    text = re.sub(r'\]\s+(?=v\[|\(|~)', '] & ', text)
    return compile(text.strip(), expression, "eval")


# ===========================================================================
# Netlists
# ===========================================================================


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return name


def split_nets(connection):
    connection = connection.strip()
    if connection.startswith('{'):
        parts = re.findall(r'\\\S+\s|[^\s,{}]+', connection[1:-1])
        return [clean(part) for part in parts if part.strip() not in ('', ',')]
    return [clean(connection)] if connection else []


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);', text, re.S)
    inputs, outputs = [], []
    for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(':'))
                bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == 'input' else outputs).extend(bits)
    instances = {}
    body = text[module.end():]
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w\[\]$.]*)\s*\((.*?)\n\s*\);', re.M | re.S)
    for match in pattern.finditer(body):
        master, name, ports = match.group(1), clean(match.group(2)), match.group(3)
        if master in ('input', 'output', 'wire', 'module', 'assign'):
            continue
        pins = {}
        for pin, connection in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', ports):
            nets = split_nets(connection)
            if len(nets) == 1 and not connection.strip().startswith('{'):
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f'{pin}[{bit}]'] = net
        instances[name] = (master, pins)
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit('eco_patch: assign statements are not handled')
    return {'inputs': inputs, 'outputs': outputs, 'instances': instances, 'path': path}


class Design:
    """A netlist with its drivers, loads and the kind of each instance"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.path = netlist['path']
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port in netlist['inputs']:
            self.driver[port] = ('port', port)
        for name, (master, pins) in netlist['instances'].items():
            for pin, net in pins.items():
                if self.direction(master, pin) == 'output':
                    self.driver[net] = ('pin', name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError(f'no Liberty view of {master}')
        base = pin.split('[')[0]
        return cell['pins'].get(pin, cell['pins'].get(base, 'input'))

    def combinational(self, master):
        cell = self.cells[master]
        return not cell['sequential'] and bool(cell['functions']) and not cell.get('macro')

    def leaf(self, net):
        """The name of the leaf that drives a net, or None for a gate"""
        source = self.driver.get(net)
        if source is None:
            return ('undriven', net)
        if source[0] == 'port':
            return source
        name, pin = source[1], source[2]
        master = self.netlist['instances'][name][0]
        if self.combinational(master):
            return None
        return ('pin', name, pin)

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.netlist['instances'].items():
            if self.combinational(master):
                continue
            clocks = self.cells[master]['clocks']
            for pin, net in pins.items():
                if self.direction(master, pin) != 'output' and pin not in clocks:
                    found[('pin', name, pin)] = net
        for port in self.netlist['outputs']:
            found[('port', port)] = port
        return found


# ===========================================================================
# Simulation
# ===========================================================================


# Each leaf is drawn in several segments, a 1 in half of its bits, then
# rarely and mostly. A condition on many leaves at once (an address of all
# zeros, a full count) then shows in the rare segments.
BIASES = [(1, 'and'), (3, 'and'), (3, 'or'), (6, 'and'), (6, 'or')]
SEGMENT = WORDS // len(BIASES)


def leaf_value(leaf):
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], 'little')
    draw = random.Random(seed)
    value = 0
    for index, (count, kind) in enumerate(BIASES):
        bits = draw.getrandbits(SEGMENT)
        for _ in range(count - 1):
            more = draw.getrandbits(SEGMENT)
            bits = bits & more if kind == 'and' else bits | more
        value |= bits << (index * SEGMENT)
    return value


class Simulator:
    def __init__(self, design):
        self.design = design
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        mask = (1 << WORDS) - 1
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.design.leaf(current)
            if leaf is not None:
                self.values[current] = 0 if leaf[0] == 'undriven' else leaf_value(leaf)
                stack.pop()
                continue
            _, name, pin = self.design.driver[current]
            master, pins = self.design.netlist['instances'][name]
            inputs = {p: n for p, n in pins.items() if self.design.direction(master, p) != 'output'}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.design.cells[master]['functions'][pin])
            v = {p: self.values[n] for p, n in inputs.items()}
            v['VDD'], v['VSS'] = mask, 0
            self.values[current] = eval(self.compiled[key], {}, {'v': v}) & mask
            stack.pop()
        return self.values[net]


# ===========================================================================
# Patch
# ===========================================================================


def new_name(name):
    path, _, leaf = name.rpartition('.')
    leaf = 'eco_' + leaf.strip('_')
    return f'{path}.{leaf}' if path else leaf


def signal(design, net, created, reuse):
    """How the layout finds a net of the new netlist"""
    if net in reuse:
        return ['pin', *reuse[net]]
    leaf = design.leaf(net)
    if leaf is None:
        return ['net', created[net]]
    if leaf[0] == 'port':
        return ['port', leaf[1]]
    if leaf[0] == 'undriven':
        sys.exit(f'eco_patch: net {net} of the new netlist has no driver')
    return ['pin', leaf[1], leaf[2]]


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', name) else '\\' + name + ' '


def write_patched(old, new, gates, registers, endpoints, path):
    """The old netlist with the patch applied, as the layout will hold it"""
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.netlist['instances'].items()}
    assigns = {}

    def net_of(signal):
        if signal[0] == 'net':
            return signal[1]
        if signal[0] == 'port':
            return signal[1]
        name, pin = signal[1], signal[2]
        if name not in instances:
            sys.exit(f'eco_patch: {name} is not in the patched netlist')
        pins = instances[name][1]
        if pin not in pins:
            pins[pin] = 'eco_open_' + re.sub(r'[^\w]', '_', name) + '_' + pin
        return pins[pin]

    for register in registers:
        master, pins = new.netlist['instances'][register['name']]
        peer = instances[register['clock_peer']][1]
        connections = {}
        for pin in new.cells[master]['clocks']:
            connections[pin] = peer[pin]
        for pin in register['outputs']:
            connections[pin] = 'eco_q_' + re.sub(r'[^\w]', '_', register['name'])
        instances[register['name']] = (master, connections)
    for gate in gates:
        instances[gate['name']] = (gate['master'], {})
    for gate in gates:
        instances[gate['name']] = (gate['master'], {pin: net_of(signal) for pin, signal in gate['pins'].items()})
    for end in endpoints:
        net = net_of(end['signal'])
        if 'port' in end:
            assigns[end['port']] = net
        else:
            instances[end['inst']][1][end['pin']] = net

    # An output port given a new source is driven by an assign, and its old
    # driver keeps a net of its own
    for port in assigns:
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net == port and old.direction(master, pin) == 'output':
                    pins[pin] = 'eco_old_' + re.sub(r'[^\w]', '_', port)

    ports = set(old.netlist['inputs']) | set(old.netlist['outputs'])
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    nets.update(assigns.values())
    with open(old.path) as handle:
        text = handle.read()
    module = re.search(r'\bmodule\s+\S+\s*\(.*?\);', text, re.S).group(0)
    declarations = re.findall(r'^\s*(?:input|output)\b[^;]*;', text, re.M)
    header = module + '\n' + '\n'.join(declarations)
    with open(path, 'w') as out:
        out.write(header.rstrip() + '\n')
        for net in sorted(nets - ports):
            if re.fullmatch(r'.*\[\d+\]', net) and net.split('[')[0] in {p.split('[')[0] for p in ports}:
                continue
            out.write(f'  wire {escaped(net)};\n')
        for port, net in sorted(assigns.items()):
            out.write(f'  assign {escaped(port)} = {escaped(net)};\n')
        for name, (master, pins) in instances.items():
            groups = defaultdict(dict)
            for pin, net in pins.items():
                match = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
                if match:
                    groups[match.group(1)][int(match.group(2))] = net
                else:
                    groups[pin][None] = net
            parts = []
            for pin, bits in groups.items():
                if None in bits:
                    parts.append(f'.{pin}({escaped(bits[None])})')
                else:
                    width = max(bits) + 1
                    if set(bits) != set(range(width)):
                        sys.exit(f'eco_patch: bus {name}.{pin} has gaps')
                    parts.append(f'.{pin}({{ ' + ', '.join(escaped(bits[b]) for b in reversed(range(width))) + ' })')
            out.write(f'  {master} {escaped(name)} (' + ', '.join(parts) + ');\n')
        out.write('endmodule\n')


def tcl(value):
    """A value as a Tcl word: lists and dicts as lists, strings in braces"""
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl(k)} {tcl(v)}' for k, v in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl(item) for item in value) + '}'
    text = str(value)
    if any(char in text for char in '{}\\'):
        sys.exit(f'eco_patch: {text!r} cannot be written as a Tcl word')
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist that the layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--lib', action='append', default=[], help='Liberty of cells')
    parser.add_argument('--macro-lib', action='append', default=[], help='Liberty of macros and blocks')
    parser.add_argument('--instances', required=True, help='instances of the layout, one a line')
    parser.add_argument('--force', help='endpoints that the equivalence check found changed: '
                        'a register or output port a line; their cones are copied whole')
    parser.add_argument('--netlist', help='the old netlist with the patch, for the equivalence check')
    parser.add_argument('--out', required=True, help='patch, as a Tcl dictionary')
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    for path in args.macro_lib:
        before = set(cells)
        read_liberty(path, cells)
        for name in set(cells) - before:
            cells[name]['macro'] = True
            cells[name]['sequential'] = True

    old = Design(read_netlist(args.old, cells), cells)
    new = Design(read_netlist(args.new, cells), cells)
    old_sim, new_sim = Simulator(old), Simulator(new)

    # Endpoints whose function changed, or that are new
    old_ends, new_ends = old.endpoints(), new.endpoints()
    forced = set()
    if args.force:
        with open(args.force) as handle:
            names = {line.strip() for line in handle if line.strip()}
        for end in new_ends:
            name = end[1] if end[0] == 'port' else end[1].split('$')[0]
            if name in names or end[1] in names:
                forced.add(end)
        found = {end[1] if end[0] == 'port' else end[1].split('$')[0] for end in forced}
        missing = {name for name in names if name not in found and not any(e[1] == name for e in forced)}
        if missing:
            sys.exit(f'eco_patch: forced endpoints not in the new netlist: {sorted(missing)[:5]}')
    changed = []
    for end, net in sorted(new_ends.items()):
        if end in forced or end not in old_ends or old_sim.value(old_ends[end]) != new_sim.value(net):
            changed.append(end)
    old_regs = {n for n, (m, _) in old.netlist['instances'].items() if not old.combinational(m)}
    new_regs = {n for n, (m, _) in new.netlist['instances'].items() if not new.combinational(m)}
    removed = sorted(old_regs - new_regs)
    added = sorted(new_regs - old_regs)
    for name in added:
        if cells[new.netlist['instances'][name][0]].get('macro'):
            sys.exit(f'eco_patch: a new macro or block ({name}) is beyond a patch')

    # A net of the new cones whose function a gate of the layout already
    # gives is taken from that gate, constants aside, which are cheaper to
    # tie again where they are needed
    standing = set()
    with open(args.instances) as handle:
        for line in handle:
            standing.add(line.strip().replace('\\', ''))
    mask = (1 << WORDS) - 1
    old_nets = {}
    for net, source in old.driver.items():
        if source[0] != 'pin' or source[1] not in standing:
            continue
        value = old_sim.value(net)
        if value not in (0, mask):
            old_nets.setdefault(value, (source[1], source[2]))

    reuse = {}
    def find_reuse(net):
        if net in reuse or new.leaf(net) is not None:
            return
        match = old_nets.get(new_sim.value(net))
        if match:
            reuse[net] = match

    # The cones of forced endpoints are copied whole, since a net taken
    # from the layout by its simulated function may be the cause
    whole = set()
    pending = [new_ends[end] for end in forced]
    while pending:
        net = pending.pop()
        if new.leaf(net) is not None or net in whole:
            continue
        whole.add(net)
        master, pins = new.netlist['instances'][new.driver[net][1]]
        for pin, source in pins.items():
            if new.direction(master, pin) != 'output':
                pending.append(source)

    gates = set()
    pending = [new_ends[end] for end in changed]
    while pending:
        net = pending.pop()
        if new.leaf(net) is not None or net in reuse:
            continue
        if net not in whole:
            find_reuse(net)
        if net in reuse:
            continue
        name = new.driver[net][1]
        if name in gates:
            continue
        gates.add(name)
        master, pins = new.netlist['instances'][name]
        for pin, source in pins.items():
            if new.direction(master, pin) != 'output':
                pending.append(source)
    created = {}
    for name in gates:
        master, pins = new.netlist['instances'][name]
        for pin, net in pins.items():
            if new.direction(master, pin) == 'output':
                created[net] = 'eco_net_' + re.sub(r'[^\w]', '_', net)
    patch_gates = []
    for name in sorted(gates):
        master, pins = new.netlist['instances'][name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == 'output':
                connections[pin] = ['net', created[net]]
            else:
                connections[pin] = signal(new, net, created, reuse)
        patch_gates.append({'name': new_name(name), 'master': master, 'pins': connections})

    # New registers, with a register of the same clock to find their tree
    clock_peers = defaultdict(list)
    for name in sorted(new_regs - set(added)):
        master, pins = new.netlist['instances'][name]
        if cells[master].get('macro'):
            continue
        for pin in cells[master]['clocks']:
            if pin in pins:
                clock_peers[pins[pin]].append(name)
    patch_registers = []
    for name in added:
        master, pins = new.netlist['instances'][name]
        clock_pins = cells[master]['clocks']
        clock_net = next(pins[p] for p in clock_pins if p in pins)
        peers = clock_peers.get(clock_net)
        if not peers:
            sys.exit(f'eco_patch: new register {name} has no existing register on its clock')
        outputs = sorted(p for p in pins if new.direction(master, p) == 'output')
        unit = name.rpartition('.')[0]
        near = [peer for peer in peers if peer.rpartition('.')[0] == unit] or peers
        patch_registers.append({'name': name, 'master': master, 'clock_peer': near[0],
                                'outputs': outputs})

    endpoints = []
    for end in changed:
        source = signal(new, new_ends[end], created, reuse)
        if end[0] == 'port':
            endpoints.append({'port': end[1], 'signal': source})
        else:
            endpoints.append({'inst': end[1], 'pin': end[2], 'signal': source})

    if args.netlist:
        write_patched(old, new, patch_gates, patch_registers, endpoints, args.netlist)

    patch = {'gates': patch_gates, 'registers': patch_registers, 'removed_registers': removed,
             'endpoints': endpoints}
    with open(args.out, 'w') as handle:
        for key, value in patch.items():
            handle.write(f'{key} {tcl(value)}\n')

    print(f'eco_patch: {len(old_ends)} endpoints before, {len(new_ends)} after')
    print(f'eco_patch: {len(changed)} endpoints changed or new, {len(patch_gates)} gates to add, '
          f'{len(added)} registers to add, {len(removed)} to remove, {len(reuse)} nets taken from the layout')
    by_unit = defaultdict(int)
    for end in changed:
        by_unit[end[1].rpartition('.')[0] if end[0] == 'pin' else '<port>'] += 1
    for unit, count in sorted(by_unit.items()):
        print(f'eco_patch:   {count:5d} endpoints in {unit or "<top>"}')


if __name__ == '__main__':
    main()
