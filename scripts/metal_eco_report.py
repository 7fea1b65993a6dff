#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_eco_report.py : verdict of a metal-only change
# ---------------------------------------------------------------------------
"""Sums up the spares used, the routed nets and the timing of the touched
paths in every mode and corner, and fails on a negative slack, a slew over
its limit, a repair that was not mapped, or a spare flop over the
insertion cap."""

import argparse
import sys
from collections import Counter
from pathlib import Path


def lines(path):
    return [line.split() for line in open(path) if line.strip() and not line.startswith('#')]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--cap', type=float, required=True, help='insertion cap of a spare flop, ps')
    parser.add_argument('--reach', type=float, required=True, help='distance bar of the spares, um')
    args = parser.parse_args()
    folder = Path(args.folder)

    used = lines(folder / 'spares_used.txt')
    nets = lines(folder / 'metal_nets.txt')
    repairs = {tuple(line) for line in lines(folder / 'repairs.txt')}
    out = [f'# metal-only change in {folder}', '']
    kinds = Counter(line[2] for line in used)
    out.append('spares used by kind: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))
    out += [line.rstrip() for line in open(folder / 'spares_left.rpt') if line.startswith('spares')]
    out.append(f'farthest spare {max(float(line[4]) for line in used):.1f} um from its target '
               f'(bar {args.reach:.1f} um); nets routed {len(nets)}')
    out.append('')

    failures = []
    out.append(f'{"mode":8} {"corner":6} {"setup ps":>9} {"hold ps":>9}  insertion ps (late)')
    for mode in ('func', 'shift', 'capture'):
        for corner in ('SS', 'FF'):
            path = folder / f'timing_{mode}_{corner}.txt'
            if not path.exists():
                failures.append(f'{path.name} is missing')
                continue
            figures = {'setup': None, 'hold': None}
            insertions = []
            for line in lines(path):
                if line[0] in figures:
                    figures[line[0]] = float(line[1])
                    if float(line[1]) < 0:
                        failures.append(f'{mode} {corner}: {line[0]} {line[1]} ps, {line[2]} to {line[3]}')
                elif line[0] == 'insertion':
                    insertions.append(f'{line[1]} {line[2]} {line[4]}')
                    if float(line[4]) > args.cap:
                        failures.append(f'{mode} {corner}: {line[1]} on {line[2]} at {line[4]} ps, '
                                        f'over the cap of {args.cap:.0f} ps')
                elif line[0] == 'slew':
                    failures.append(f'{mode} {corner}: slew {line[2]} ps at {line[1]} over {line[3]} ps')
                elif line[0] == 'repair' and (line[1], line[2]) not in repairs \
                        and not any(repair[0] == line[1] for repair in repairs):
                    failures.append(f'{mode} {corner}: {line[1]} needs a repair ({line[2]}) that was not mapped')
            setup = 'none' if figures['setup'] is None else f'{figures["setup"]:.1f}'
            hold = 'none' if figures['hold'] is None else f'{figures["hold"]:.1f}'
            out.append(f'{mode:8} {corner:6} {setup:>9} {hold:>9}  {"; ".join(insertions) or "-"}')
    if repairs:
        out.append('')
        out.append('repairs mapped: ' + ', '.join(f'{pin} {kind}' for pin, kind in sorted(repairs)))

    out.append('')
    for failure in failures:
        out.append(f'FAIL {failure}')
    out.append('METAL ECO ' + ('FAIL' if failures else 'PASS'))
    text = '\n'.join(out) + '\n'
    (folder / 'metal_eco.rpt').write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
