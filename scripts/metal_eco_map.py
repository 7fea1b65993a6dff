#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_eco_map.py : patch of a routed level onto its spare kinds
# ---------------------------------------------------------------------------
"""Writes the patch of a metal-only change and the two netlists of its proof.

The old side is the layout's own netlist and the new side is the changed
RTL synthesized onto the spare cells' masters. Endpoints are compared by
their function of the leaves, as scripts/eco_patch.py does for a patch
with new cells, whose readers, simulation and netlist writer serve here
too. A changed endpoint either takes a copy of its new cone, or keeps its
old net and takes a correction where that needs fewer spares: old XOR the
difference, old OR an addition, or old AND a mask.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
from eco_patch import Design, Simulator, read_liberty, read_netlist, signal, tcl, write_patched  # noqa: E402

# ===========================================================================
# Netlists
# ===========================================================================


def statements(text):
    """Module header, declarations and instances of a flat netlist"""
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);', text, re.S)
    body = text[module.end():text.rindex('endmodule')]
    return module, [part.strip() for part in re.split(r';\s*\n', body) if part.strip()]


def net_text(net):
    return net if not net.startswith('\\') else net.rstrip() + ' '


def write_netlist(path, name, ports, declarations, instances):
    """A netlist in synthesis's own layout, which eco_patch.py reads"""
    with open(path, 'w') as out:
        out.write(f'module {name} (' + ', '.join(ports) + ');\n')
        for line in declarations:
            out.write(f'  {line} ;\n')
        for master, inst, pins in instances:
            parts = []
            for pin, nets, bus in pins:
                if bus:
                    parts.append(f'    .{pin}({{ ' + ', '.join(net_text(n) for n in nets) + ' })')
                else:
                    parts.append(f'    .{pin}({net_text(nets[0])})')
            out.write(f'  {master} {net_text(inst)} (\n' + ',\n'.join(parts) + '\n  );\n')
        out.write('endmodule\n')


def read_instances(text, cells, drop_pins, dropped, layout_only, tie_low, skipped):
    """Cells with a Liberty view, as (master, name, [(pin, nets, bus)]).
    The bits of a dropped port become plain nets of their own, and the
    layout's own registers (the chains' lockup latches) become ties, since
    the checker refuses an open net even where scan_en masks it. Masters
    without a view go to skipped."""
    module, parts = statements(text)
    ports = [port.strip() for port in module.group(2).split(',') if port.strip()]
    declarations, instances = [], []
    renamed = set()

    def rename(net):
        match = re.fullmatch(r'(\w+)\[(\d+)\]', net)
        if match and match.group(1) in dropped:
            net = f'dropped_{match.group(1)}_{match.group(2)}'
            renamed.add(net)
        return net

    for part in parts:
        if part.startswith(('input', 'output', 'wire')):
            declarations.append(' '.join(part.split()))
            continue
        if part.startswith('assign'):
            sys.exit(f'metal_eco_map: assign statements are not handled: {part[:60]}')
        head = re.match(r'(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$', part, re.S)
        if not head:
            continue
        master, name, body = head.groups()
        if master not in cells:
            skipped.add(master)
            continue
        pins = []
        for pin, connection in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
            connection = connection.strip()
            if (master, pin) in drop_pins or not connection:
                continue
            if connection.startswith('{'):
                nets = [net if net.startswith('\\') else net.strip()
                        for net in re.findall(r'\\\S+\s|[^\s,{}]+', connection[1:-1] + ' ')]
                pins.append((pin, [rename(net) for net in nets], True))
            else:
                pins.append((pin, [rename(connection)], False))
        if name.lstrip('\\').startswith(layout_only):
            outputs = [(pin, nets, bus) for pin, nets, bus in pins if cells[master]['pins'].get(pin) == 'output']
            instances.append((tie_low, name, [('L', *outputs[0][1:])]))
            continue
        instances.append((master, name, pins))
    declarations += [f'wire {net}' for net in sorted(renamed)]
    return module.group(1), ports, declarations, instances


def without_ports(ports, declarations, dropped):
    """Port list and declarations with the named buses taken out"""
    kept = [port for port in ports if port.lstrip('\\').split('[')[0].strip() not in dropped]
    lines = []
    for line in declarations:
        if line.startswith('wire'):
            lines.append(line)
            continue
        names = [name.strip() for name in re.sub(r'^(input|output)\s*(\[\d+:\d+\])?', '', line).split(',')]
        if any(name in dropped for name in names):
            names = [name for name in names if name not in dropped]
            if not names:
                continue
            line = re.match(r'^(input|output)\s*(\[\d+:\d+\])?', line).group(0) + ' ' + ', '.join(names)
        lines.append(line)
    return kept, lines


# ===========================================================================
# Patch
# ===========================================================================


class Patch:
    """Changed endpoints of two netlists and the cells that mend them"""

    def __init__(self, old, new, cells, standing, forced_names, prefix, masters):
        self.old, self.new, self.cells, self.prefix, self.masters = old, new, cells, prefix, masters
        self.old_sim, self.new_sim = Simulator(old), Simulator(new)
        self.mask = (1 << eco_patch.WORDS) - 1
        self.old_ends, self.new_ends = old.endpoints(), new.endpoints()

        self.forced = set()
        for end in self.new_ends:
            name = end[1] if end[0] == 'port' else end[1].split('$')[0]
            if name in forced_names or end[1] in forced_names:
                self.forced.add(end)
        self.changed = [end for end, net in sorted(self.new_ends.items())
                        if end in self.forced or end not in self.old_ends
                        or self.old_sim.value(self.old_ends[end]) != self.new_sim.value(net)]

        # Functions that a standing gate of the layout already gives
        self.old_nets = {}
        for net, source in old.driver.items():
            if source[0] != 'pin' or source[1] not in standing:
                continue
            value = self.old_sim.value(net)
            if value not in (0, self.mask):
                self.old_nets.setdefault(value, (source[1], source[2]))
        self.reuse = {}

        # The cones of forced endpoints are copied whole, since a net taken
        # from the layout by its simulated function may be the cause
        self.whole = set()
        pending = [self.new_ends[end] for end in self.forced]
        while pending:
            net = pending.pop()
            if new.leaf(net) is not None or net in self.whole:
                continue
            self.whole.add(net)
            pending.extend(self.inputs(net))
        self.extra = []

    def inputs(self, net):
        master, pins = self.new.netlist['instances'][self.new.driver[net][1]]
        return [source for pin, source in pins.items() if self.new.direction(master, pin) != 'output']

    def find_reuse(self, net):
        if net in self.reuse or self.new.leaf(net) is not None or net in self.whole:
            return
        match = self.old_nets.get(self.new_sim.value(net))
        if match:
            self.reuse[net] = match

    def cone(self, net):
        """Gates that a net of the new netlist needs, and the nets on the way"""
        gates, nets, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            if current in self.reuse or self.new.leaf(current) is not None:
                continue
            self.find_reuse(current)
            if current in self.reuse:
                continue
            gates.add(self.new.driver[current][1])
            stack.extend(self.inputs(current))
        return gates, nets

    def old_source(self, end):
        """The old net of an endpoint, ahead of an output's port buffer"""
        source = self.old.driver.get(self.old_ends[end])
        if end[0] == 'port' and source and source[0] == 'pin':
            master, pins = self.old.netlist['instances'][source[1]]
            if master.startswith('BUF') and not re.search(r'_\d+_$', source[1]) and 'A' in pins:
                source = self.old.driver.get(pins['A'])
        if source is None:
            return None
        return ['port', source[1]] if source[0] == 'port' else ['pin', source[1], source[2]]

    def candidates(self, net):
        """Nets that may serve in a correction, as (value, name, gates), a
        standing gate's output among them"""
        found = []
        for candidate in sorted(self.cone(net)[1]):
            found.append((self.new_sim.value(candidate), candidate, len(self.cone(candidate)[0])))
        return found

    def standing(self, value):
        if value not in self.old_nets:
            return None
        name = f'{self.prefix}old_{len(self.reuse)}'
        self.reuse[name] = self.old_nets[value]
        return name

    def correction(self, end):
        """The cheapest correction of an endpoint at its old net, or None:
        (gates, form, [nets with their inversion])"""
        old_value = self.old_sim.value(self.old_ends[end])
        new_value = self.new_sim.value(self.new_ends[end])
        added = new_value & ~old_value & self.mask
        dropped = old_value & ~new_value & self.mask
        pool = self.candidates(self.new_ends[end])
        best = None

        def offer(cost, form, nets):
            nonlocal best
            if best is None or cost < best[0]:
                best = (cost, form, nets)

        # new = old ^ x
        for value, net, cost in pool:
            if value == added | dropped:
                offer(cost + 1, 'xor', [(net, False)])
            elif value == (added | dropped) ^ self.mask:
                offer(cost + 1, 'xnor', [(net, False)])
        for value, form in ((added | dropped, 'xor'), ((added | dropped) ^ self.mask, 'xnor')):
            net = self.standing(value)
            if net:
                offer(1, form, [(net, False)])
        # new = old | (a & b), old & (a | ~b) and the like, each input taken
        # plain or through an inverter
        if not dropped or not added:
            signed = [(value, net, cost, False) for value, net, cost in pool]
            signed += [(value ^ self.mask, net, cost + 1, True) for value, net, cost in pool]
            fits = (lambda value: value & added == added and value & ~new_value & self.mask == 0) if not dropped \
                else (lambda value: value & new_value == new_value and value & old_value == new_value)
            form = 'or' if not dropped else 'and'
            for value, net, cost, inverted in signed:
                if fits(value):
                    offer(cost + 1, form, [(net, inverted)])
            if not dropped:
                useful = [entry for entry in signed if entry[0] & added]
                for index, (value_a, net_a, cost_a, inv_a) in enumerate(useful):
                    for value_b, net_b, cost_b, inv_b in useful[index + 1:]:
                        if fits(value_a & value_b):
                            offer(cost_a + cost_b + 1, 'or', [(net_a, inv_a), (net_b, inv_b)])
        return best

    def build(self):
        roots = {end: self.new_ends[end] for end in self.changed}
        corrections = {}
        for end in self.changed:
            if end in self.forced or end not in self.old_ends:
                continue
            whole = len(self.cone(self.new_ends[end])[0])
            source = self.old_source(end)
            if source is None or whole <= 1:
                continue
            best = self.correction(end)
            if best and best[0] < whole:
                corrections[end] = (source, best)
                roots[end] = None
                print(f'metal_eco_map: {end[1]} corrected at its old net ({best[1]}), '
                      f'{best[0]} cells for {whole}')
            else:
                print(f'metal_eco_map: {end[1]} takes its new cone, {whole} cells')

        pending = [net for net in roots.values() if net]
        for source, (cost, form, nets) in corrections.values():
            pending.extend(net for net, inverted in nets)
        gates = set()
        while pending:
            net = pending.pop()
            if self.new.leaf(net) is not None or net in self.reuse:
                continue
            self.find_reuse(net)
            if net in self.reuse:
                continue
            name = self.new.driver[net][1]
            if name in gates:
                continue
            gates.add(name)
            pending.extend(self.inputs(net))

        created = {}
        for name in gates:
            master, pins = self.new.netlist['instances'][name]
            for pin, net in pins.items():
                if self.new.direction(master, pin) == 'output':
                    created[net] = self.prefix + 'net_' + re.sub(r'[^\w]', '_', net)
        patch_gates = []
        for name in sorted(gates):
            master, pins = self.new.netlist['instances'][name]
            connections = {}
            for pin, net in sorted(pins.items()):
                if self.new.direction(master, pin) == 'output':
                    connections[pin] = ['net', created[net]]
                else:
                    connections[pin] = signal(self.new, net, created, self.reuse)
            path, _, leaf = name.rpartition('.')
            leaf = self.prefix + leaf.strip('_')
            patch_gates.append({'name': f'{path}.{leaf}' if path else leaf, 'master': master, 'pins': connections})

        def gate(master, pins):
            name = f'{self.prefix}fix_{len(patch_gates)}'
            pins = dict(pins, Y=['net', name + '_net'])
            patch_gates.append({'name': name, 'master': master, 'pins': pins})
            return ['net', name + '_net']

        def operand(net, inverted):
            plain = signal(self.new, net, created, self.reuse)
            return gate(self.masters['INV'], {'A': plain}) if inverted else plain

        endpoints = []
        for end in self.changed:
            if end in corrections:
                old_signal, (cost, form, nets) = corrections[end]
                operands = [operand(net, inverted) for net, inverted in nets]
                if form in ('xor', 'xnor'):
                    source = gate(self.masters['XOR2' if form == 'xor' else 'XNOR2'],
                                  {'A': old_signal, 'B': operands[0]})
                elif form == 'or':
                    second = operands[1] if len(operands) > 1 else operands[0]
                    source = gate(self.masters['AO22'], {'A1': operands[0], 'A2': second,
                                                         'B1': old_signal, 'B2': old_signal})
                else:
                    source = gate(self.masters['AO22'], {'A1': old_signal, 'A2': operands[0],
                                                         'B1': old_signal, 'B2': operands[0]})
            else:
                source = signal(self.new, self.new_ends[end], created, self.reuse)
            if end[0] == 'port':
                endpoints.append({'port': end[1], 'signal': source})
            else:
                endpoints.append({'inst': end[1], 'pin': end[2], 'signal': source})
        return patch_gates, endpoints

    def registers(self):
        """New registers, each with a register of its clock, and those that go"""
        new, cells = self.new, self.cells
        old_regs = {n for n, (m, _) in self.old.netlist['instances'].items() if not self.old.combinational(m)}
        new_regs = {n for n, (m, _) in new.netlist['instances'].items() if not new.combinational(m)}
        clock_peers = defaultdict(list)
        for name in sorted(new_regs & old_regs):
            master, pins = new.netlist['instances'][name]
            if cells[master].get('macro'):
                continue
            for pin in cells[master]['clocks']:
                if pin in pins:
                    clock_peers[pins[pin]].append(name)
        added = []
        for name in sorted(new_regs - old_regs):
            master, pins = new.netlist['instances'][name]
            if cells[master].get('macro'):
                sys.exit(f'metal_eco_map: a new macro or block ({name}) is beyond a metal-only change')
            clock_net = next(pins[p] for p in cells[master]['clocks'] if p in pins)
            peers = clock_peers.get(clock_net)
            if not peers:
                sys.exit(f'metal_eco_map: new register {name} has no existing register on its clock')
            unit = name.rpartition('.')[0]
            near = [peer for peer in peers if peer.rpartition('.')[0] == unit] or peers
            added.append({'name': name, 'master': master, 'clock_peer': near[0],
                          'outputs': sorted(p for p in pins if new.direction(master, p) == 'output')})
        return added, sorted(old_regs - new_regs)


# ===========================================================================
# Main
# ===========================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', required=True, help="the layout's netlist (final.v)")
    parser.add_argument('--new', required=True, help='the changed RTL synthesized onto the spare masters')
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--macro-lib', action='append', default=[])
    parser.add_argument('--kinds', required=True, help='the spare kinds as KIND=MASTER,..')
    parser.add_argument('--register', required=True, help='the master of new registers in the new netlist')
    parser.add_argument('--spares', required=True, help="the layout's spare list")
    parser.add_argument('--drop-ports', default='', help='output buses that the chains drive, left out of both')
    parser.add_argument('--drop-block-pins', default='', help='MASTER/PIN of blocks, left open in both')
    parser.add_argument('--layout-only', default='scan_lockup_',
                        help='start of the names of registers that only the layout has')
    parser.add_argument('--prefix', default='metal_', help='start of the names of the patch')
    parser.add_argument('--physical', default='FILLER,TAPCELL,DECAP',
                        help='starts of the names of masters without logic, which need no Liberty view')
    parser.add_argument('--force', help='endpoints that the proof found changed')
    parser.add_argument('--work', required=True, help='folder of the netlists and the patch')
    parser.add_argument('--golden', required=True, help='new netlist for the proof')
    parser.add_argument('--candidate', required=True, help='old netlist with the patch, for the proof')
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
    kinds = dict(entry.split('=') for entry in args.kinds.split(','))
    kind_of = {master: kind for kind, master in kinds.items()}
    kind_of[args.register] = 'DFF'
    dropped = set(filter(None, args.drop_ports.split(',')))
    drop_pins = {tuple(entry.split('/')) for entry in args.drop_block_pins.split(',') if entry}
    spares = {line.split()[0] for line in open(args.spares) if line.strip() and not line.startswith('#')}

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    # A master of logic without a view (a threshold left out of the
    # libraries) would drop its cells from both sides unseen
    physical = tuple(filter(None, args.physical.split(',')))
    for side, source in (('old', args.layout), ('new', args.new)):
        skipped = set()
        name, ports, declarations, instances = read_instances(open(source).read(), cells, drop_pins, dropped,
                                                              args.layout_only, kinds['TIELO'], skipped)
        lost = sorted(master for master in skipped if not master.startswith(physical))
        if lost:
            sys.exit(f'metal_eco_map: {len(lost)} masters of {source} have no Liberty view '
                     f'({", ".join(lost[:3])}{", .." if len(lost) > 3 else ""})')
        ports, declarations = without_ports(ports, declarations, dropped)
        write_netlist(work / f'{side}.v', name, ports, declarations, instances)
        if side == 'old':
            standing = {inst.lstrip('\\').strip() for _, inst, _ in instances}
    Path(args.golden).write_text((work / 'new.v').read_text())

    old = Design(read_netlist(str(work / 'old.v'), cells), cells)
    new = Design(read_netlist(str(work / 'new.v'), cells), cells)
    forced = set()
    if args.force:
        forced = {line.strip() for line in open(args.force) if line.strip()}
    patch = Patch(old, new, cells, standing, forced, args.prefix, kinds)
    gates, endpoints = patch.build()
    registers, removed = patch.registers()
    removed = [name for name in removed if name not in spares]
    if removed:
        sys.exit(f'metal_eco_map: the change removes {len(removed)} registers ({removed[0]}), '
                 'which a metal-only change cannot')

    write_patched(old, new, gates, registers, endpoints, args.candidate)
    with open(work / 'patch.txt', 'w') as handle:
        for key, value in (('gates', gates), ('registers', registers), ('removed_registers', []),
                           ('endpoints', endpoints)):
            handle.write(f'{key} {tcl(value)}\n')

    # Every cell of the patch must be one of the spare kinds
    masters = Counter(gate['master'] for gate in gates) + Counter(register['master'] for register in registers)
    strange = sorted(master for master in masters if master not in kind_of)
    if strange:
        sys.exit(f'metal_eco_map: cells without a spare kind in the patch: {", ".join(strange)}')
    needed = Counter()
    for master, count in masters.items():
        needed[kind_of[master]] += count
    print(f'metal_eco_map: {len(patch.old_ends)} endpoints before, {len(patch.new_ends)} after, '
          f'{len(patch.changed)} changed or new ({len(patch.forced)} forced by the proof)')
    print(f'metal_eco_map: {len(gates)} gates and {len(registers)} registers, '
          f'{len(patch.reuse)} nets taken from the layout')
    print('metal_eco_map: spares needed by kind: ' +
          ', '.join(f'{kind} {count}' for kind, count in sorted(needed.items())))


if __name__ == '__main__':
    main()
