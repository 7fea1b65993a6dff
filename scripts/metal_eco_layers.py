#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_eco_layers.py : layers of the nets of a metal-only change
# ---------------------------------------------------------------------------
"""Layers of the routed nets of a metal-only change, read from the DEFs.

'used' lists, for each net named, the highest routing layer that its wire
reaches in a DEF, vias included, which the route session takes as the top
of the net's range. 'check' compares the base DEF with the routed change:
for every net, the layers whose shapes differ, and so the masks that the
change touches, and it fails where a routed net has wire above the top of
the range that the route session gave it, or where a net that was not
routed has changed.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ===========================================================================
# Technology
# ===========================================================================


def read_tech(path):
    """Routing and cut layers bottom up, and the layers of each fixed via"""
    layers, vias = [], {}
    kind = {}
    current = None
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'LAYER' and via is None and current is None and len(words) == 2:
            current = words[1]
        elif current and words[0] == 'TYPE' and current not in kind:
            kind[current] = words[1]
            if words[1] in ('ROUTING', 'CUT'):
                layers.append(current)
        elif current and words[0] == 'END' and words[1:2] == [current]:
            current = None
        elif words[0] == 'VIA' and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == 'LAYER':
            vias[via].append(words[1].rstrip(';'))
        elif via and words[0] == 'END':
            via = None
    return layers, {name: kind[name] for name in layers}, vias


# ===========================================================================
# DEF
# ===========================================================================


def section(path, name):
    """Lines of one section of a DEF"""
    lines, inside = [], False
    for line in open(path):
        if line.startswith(name + ' '):
            inside = True
            continue
        if inside and line.startswith('END ' + name):
            break
        if inside:
            lines.append(line)
    return lines


def block_vias(path):
    """Layers of each via that the DEF defines itself"""
    vias = {}
    for statement in ' '.join(section(path, 'VIAS')).split(';'):
        words = statement.split()
        if len(words) < 2 or words[0] != '-':
            continue
        if 'LAYERS' in words:
            at = words.index('LAYERS')
            vias[words[1]] = words[at + 1:at + 4]
        else:
            vias[words[1]] = sorted({words[k + 1] for k, word in enumerate(words) if word == 'RECT'})
    return vias


def net_shapes(path, vias):
    """Shapes of each net by layer, as sorted tuples of text"""
    shapes = {}
    for statement in ''.join(section(path, 'NETS')).split(';'):
        tokens = re.findall(r'\(|\)|[^\s()]+', statement)
        if len(tokens) < 2 or tokens[0] != '-':
            continue
        name = tokens[1]
        by_layer = defaultdict(list)
        layer = None
        point = None
        k = 2
        while k < len(tokens):
            token = tokens[k]
            if token in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'NEW') and k + 1 < len(tokens):
                layer = tokens[k + 1]
                point = None
                k += 2
                continue
            if token == '+' or layer is None:
                if token == '+' and k + 1 < len(tokens) and tokens[k + 1] not in ('ROUTED', 'FIXED', 'COVER',
                                                                                'NOSHIELD'):
                    layer = None
                k += 1
                continue
            if token == '(':
                end = tokens.index(')', k)
                values = tokens[k + 1:end]
                if values and values[0] not in ('*',) and not re.fullmatch(r'-?\d+', values[0]):
                    # A connection of the header, not a point
                    k = end + 1
                    continue
                x = point[0] if values[0] == '*' and point else values[0]
                y = point[1] if len(values) > 1 and values[1] == '*' and point else (values[1] if len(values) > 1 else '')
                new_point = (x, y)
                if point is not None:
                    by_layer[layer].append(('wire',) + point + new_point)
                point = new_point
                k = end + 1
                continue
            if token == 'RECT' and point is not None:
                end = tokens.index(')', k)
                by_layer[layer].append(('patch',) + point + tuple(tokens[k + 2:end]))
                k = end + 1
                continue
            if token in ('MASK', 'STYLE', 'TAPERRULE'):
                k += 2
                continue
            if token in ('TAPER', 'VIRTUAL'):
                k += 1
                continue
            if point is not None and re.match(r'[A-Za-z]', token):
                for via_layer in vias.get(token, [layer]):
                    by_layer[via_layer].append(('via', token) + point)
            k += 1
        shapes[name] = {key: tuple(sorted(value)) for key, value in by_layer.items()}
    return shapes


# ===========================================================================
# Commands
# ===========================================================================


def highest(layers, kinds, used):
    routing = [layer for layer in layers if kinds[layer] == 'ROUTING']
    levels = [routing.index(layer) for layer in used if layer in routing]
    return routing[max(levels)] if levels else None


def used_command(args, layers, kinds, vias):
    names = [line.strip() for line in open(args.nets) if line.strip()]
    shapes = net_shapes(args.def_file, vias)
    for name in names:
        top = highest(layers, kinds, shapes.get(name, {}))
        if top:
            print(f'{name} {top}')


def check_command(args, layers, kinds, vias):
    routing = [layer for layer in layers if kinds[layer] == 'ROUTING']
    names = {line.strip() for line in open(args.nets) if line.strip()}
    ranges = {}
    for line in open(args.ranges):
        words = line.split()
        if len(words) == 3 and not line.startswith('#'):
            ranges[words[0]] = (words[1], words[2])
    before = net_shapes(args.base, block_vias(args.base) | vias)
    after = net_shapes(args.def_file, block_vias(args.def_file) | vias)

    failures = []
    changed_by_layer = defaultdict(set)
    rows = []
    bare = []
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name, {}), after.get(name, {})
        differ = [layer for layer in layers if old.get(layer, ()) != new.get(layer, ())]
        for layer in differ:
            changed_by_layer[layer].add(name)
        if name not in names:
            if differ and new:
                failures.append(f'{name} was not routed but differs on {",".join(differ)}')
            elif differ:
                bare.append(name)
            continue
        if name not in ranges:
            failures.append(f'{name} was routed without a range')
            continue
        low, high = ranges[name]
        over = [layer for layer in new if layer in routing and routing.index(layer) > routing.index(high)]
        if over:
            failures.append(f'{name} has wire on {",".join(over)}, above its range {low}-{high}')
        old_layers = ','.join(layer for layer in routing if layer in old) or '-'
        new_layers = ','.join(layer for layer in routing if layer in new) or '-'
        rows.append((name, old_layers, f'{low}-{high}', new_layers))
    missing = sorted(names - set(after))
    failures += [f'{name} is routed but not in the DEF' for name in missing]

    out = [f'# layers of the routed nets, {args.def_file} against {args.base}', '']
    width = max([len(row[0]) for row in rows] + [4])
    out.append(f'{"net":{width}}  {"before":20}  {"range":7}  after')
    for row in rows:
        out.append(f'{row[0]:{width}}  {row[1]:20}  {row[2]:7}  {row[3]}')
    out.append('')
    out.append(f'{"layer":6} nets changed')
    for layer in layers:
        out.append(f'{layer:6} {len(changed_by_layer[layer])}')
    touched = [layer for layer in layers if changed_by_layer[layer]]
    out.append('masks changed: ' + (', '.join(touched) or 'none'))
    above = sum(1 for row in rows if any(layer in row[3].split(',') for layer in routing[routing.index('M3') + 1:]))
    out.append(f'routed nets {len(rows)}, {above} with wire above M3; '
               f'nets left without wire {len(bare)}{" (" + ", ".join(bare) + ")" if bare else ""}')
    out.append('')
    out += [f'FAIL {failure}' for failure in failures]
    out.append('LAYERS ' + ('FAIL' if failures else 'PASS'))
    text = '\n'.join(out) + '\n'
    if args.report:
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True, help='technology LEF')
    commands = parser.add_subparsers(dest='command', required=True)
    used = commands.add_parser('used', help='highest layer of each named net in a DEF')
    used.add_argument('--def', dest='def_file', required=True)
    used.add_argument('--nets', required=True)
    check = commands.add_parser('check', help='the routed change against its base and ranges')
    check.add_argument('--base', required=True, help="the base's DEF")
    check.add_argument('--def', dest='def_file', required=True, help="the change's DEF")
    check.add_argument('--nets', required=True, help='the routed nets')
    check.add_argument('--ranges', required=True, help='net, lowest and highest layer, as routed')
    check.add_argument('--report')
    args = parser.parse_args()

    layers, kinds, vias = read_tech(args.lef)
    if args.command == 'used':
        used_command(args, layers, kinds, vias | block_vias(args.def_file))
    else:
        check_command(args, layers, kinds, vias)


if __name__ == '__main__':
    main()
