#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_eco_report.py : verdict of a metal-only change
# ---------------------------------------------------------------------------
"""Sums up the spares used, the routed nets and the timing of the touched
paths in every mode and corner, and fails on a negative slack, a slew over
its limit, a repair that was not mapped, a spare flop over the insertion
cap, or a session that timed a port clock at other than its grade's
period."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

GRADES = Path(__file__).resolve().parent.parent / 'constraints' / 'grade.sdc'


def lines(path):
    return [line.split() for line in open(path) if line.strip() and not line.startswith('#')]


def grade_periods(grade):
    """tx_clk and orx_clk periods of a speed grade, in ps"""
    text = GRADES.read_text()
    block = re.search(r'^\s*' + re.escape(grade) + r'\s*\{(.*?)^\s*\}', text, re.S | re.M)
    if not block:
        sys.exit(f'metal_eco_report: no speed grade {grade} in {GRADES}')
    periods = {}
    for clock, name in (('tx_clk', 'grade_tx_period'), ('orx_clk', 'grade_orx_period')):
        value = re.search(r'set\s+' + name + r'\s+([\d.]+)', block.group(1))
        if not value:
            sys.exit(f'metal_eco_report: grade {grade} sets no {name}')
        periods[clock] = float(value.group(1))
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--cap', type=float, required=True, help='insertion cap of a spare flop, ps')
    parser.add_argument('--reach', type=float, required=True, help='distance bar of the spares, um')
    parser.add_argument('--grade', required=True, help='speed grade of the base (constraints/grade.sdc)')
    parser.add_argument('--report', help='verdict file, metal_eco.rpt in the folder if not given')
    args = parser.parse_args()
    folder = Path(args.folder)
    periods = grade_periods(args.grade)

    used = lines(folder / 'spares_used.txt')
    nets = lines(folder / 'metal_nets.txt')
    repairs = {tuple(line) for line in lines(folder / 'repairs.txt')}
    out = [f'# metal-only change in {folder}', '']
    kinds = Counter(line[2] for line in used)
    out.append('spares used by kind: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))
    out += [line.rstrip() for line in open(folder / 'spares_left.rpt') if line.startswith('spares')]
    out.append(f'farthest spare {max(float(line[4]) for line in used):.1f} um from its target '
               f'(bar {args.reach:.1f} um); nets routed {len(nets)}')
    out.append('grade ' + args.grade + ': ' + ', '.join(f'{clock} {period:.2f} ps' for clock, period in periods.items()))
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
            timed = {}
            for line in lines(path):
                if line[0] == 'period':
                    timed[line[1]] = float(line[2])
                elif line[0] in figures:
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
            for clock, period in periods.items():
                if clock not in timed:
                    failures.append(f'{mode} {corner}: no period of {clock} in {path.name}')
                elif abs(timed[clock] - period) > 0.005:
                    failures.append(f'{mode} {corner}: {clock} timed at {timed[clock]:.2f} ps, '
                                    f'not the {period:.2f} ps of grade {args.grade}')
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
    Path(args.report or folder / 'metal_eco.rpt').write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
