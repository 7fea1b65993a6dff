#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_chains.py : scan chains traced in the final layout
# ---------------------------------------------------------------------------
"""Scan chains of a routed level, traced in its DEF against its chain file."""

import argparse
import fnmatch
import os
import re
import sys

import spare_list

CHAINS = {"bayamo_dpd": 16, "dpd_branch": 4}
BALANCE = 0.10
FIRST_STAGE = ["*.stage1*"]
ORDER = ["tx_clk", "orx_clk", "hclk"]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = {unescape(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = unescape(name.group(1))
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            pins.setdefault(net, []).append((unescape(inst), unescape(pin)))
    net_of = {}
    for net, terms in pins.items():
        for term in terms:
            net_of[term] = net
    return masters, pins, net_of


def read_chains(path):
    chains = []
    for line in open(path):
        head = re.match(r"^chain (\d+) +(\S+) +(\S+) +cells (\d+) +lockups (\d+) +parity (\d) +clocks (\S+)", line)
        if head:
            index, port_in, port_out, cells, lockups, parity, clocks = head.groups()
            chains.append({"in": port_in, "out": port_out, "cells": int(cells), "lockups": int(lockups),
                           "parity": int(parity), "clocks": clocks.split(","), "list": []})
            continue
        cell = re.match(r"^ +\d+ +(\S+) +(\S+) +(\S+) +(\d)$", line)
        if cell:
            chains[-1]["list"].append(cell.groups())
    return chains


def read_sdc_table(path):
    """The chain-end table of the constraints: {first|last: {chain: clock}}."""
    table = {}
    for line in open(path):
        found = re.match(r"^set chain_(first|last)\s+\{(.*)\}\s*$", line)
        if not found:
            continue
        entries = {}
        for clock, numbers in re.findall(r"(\w+)\s+\{([\d\s]*)\}", found.group(2)):
            for number in numbers.split():
                entries[int(number)] = clock
        table[found.group(1)] = entries
    if set(table) != {"first", "last"}:
        raise ValueError(f"{path}: no chain_first and chain_last table")
    return table


def trace(masters, pins, net_of, blocks, port_in):
    """Cells from a scan-in port to the scan-out port: (name, kind, inversion)."""
    found = []
    net = net_of[("PIN", port_in)]
    inversion = 0
    for _ in range(100000):
        targets = []
        queue = [(net, inversion)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in pins.get(current, []):
                master = masters.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    targets.append(("port", pin, parity))
                elif master.startswith("SDFH") and pin == "SI":
                    targets.append(("flop", inst, parity))
                elif master.startswith("DLL") and pin == "D":
                    targets.append(("lockup", inst, parity))
                elif master in blocks and pin.startswith("scan_in"):
                    targets.append(("segment", (inst, pin), parity))
                elif re.match(r"^(BUF|HB)", master) and pin == "A":
                    queue.append((net_of[(inst, "Y")], parity))
                elif master.startswith("INV") and pin == "A":
                    queue.append((net_of[(inst, "Y")], 1 - parity))
        if len(targets) != 1:
            raise ValueError(f"{port_in}: {len(targets)} scan loads after {len(found)} cells")
        kind, name, inversion = targets[0]
        if kind == "port":
            return found, name, inversion
        if kind == "segment":
            inst, pin = name
            segment = blocks[masters[inst]][int(re.search(r"\[(\d+)\]", pin).group(1))]
            for cell, master, clock, cell_inversion in segment["list"]:
                found.append((f"{inst}/{cell}", "lockup" if master.startswith("DLL") else "flop",
                              inversion ^ int(cell_inversion)))
            inversion ^= segment["parity"]
            net = net_of[(inst, segment["out"])]
            continue
        found.append((name, kind, inversion))
        if kind == "flop":
            net = net_of[(name, "QN")]
            inversion = 1 - inversion
        else:
            net = net_of[(name, "Q")]
    raise ValueError(f"{port_in}: no end")


def spare_ties(masters, pins, net_of, spares):
    """Failures where a listed spare is not in the layout exactly as listed."""
    failures = []
    connected = {}
    for (inst, pin), net in net_of.items():
        connected.setdefault(inst, {})[pin] = net
    for name, spare in sorted(spares.items()):
        if masters.get(name) != spare["master"]:
            failures.append(f"spare {name}: {masters.get(name, 'not in the layout')}, "
                            f"listed as {spare['master']}")
            continue
        found = connected.get(name, {})
        if spare["kind"] in spare_list.TIES:
            output = spare_list.TIES[spare["kind"]]
            if set(found) - {output}:
                failures.append(f"spare {name}: pins {sorted(set(found) - {output})} connected")
            continue
        if found != spare["tied"]:
            extra = sorted(f"{pin}={net}" for pin, net in found.items() if spare["tied"].get(pin) != net)
            missing = sorted(f"{pin}={net}" for pin, net in spare["tied"].items() if found.get(pin) != net)
            failures.append(f"spare {name}: in the layout {extra or 'nothing more'}, "
                            f"listed {missing or 'nothing more'}")
            continue
        if spare["kind"] == "DFF" and sorted(found) != sorted(spare_list.FLOP_PINS):
            failures.append(f"spare {name}: a flop with {','.join(sorted(found))} tied, not CLK, D, SE and SI")
        for pin, net in sorted(found.items()):
            ties = [(inst, tie_pin) for inst, tie_pin in pins.get(net, [])
                    if spares.get(inst, {}).get("kind") in spare_list.TIES
                    and tie_pin == spare_list.TIES[spares[inst]["kind"]]]
            ports = [tie_pin for inst, tie_pin in pins.get(net, []) if inst == "PIN"]
            if len(ties) != 1 or ports:
                failures.append(f"spare {name}: {pin} on {net}, which no single listed tie cell drives")
            elif spare["kind"] == "DFF" and spares[ties[0][0]]["kind"] != "TIELO":
                failures.append(f"spare {name}: {pin} tied high")
    return failures


def scan_enable(masters, pins, net_of, blocks, spares):
    """Failures where a scan flop's SE or a block's scan_en is not the scan_en port, buffered."""
    reached = {}
    queue = [(net_of[("PIN", "scan_en")], 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in pins.get(net, []):
            master = masters.get(inst, "")
            if re.match(r"^(BUF|HB)", master) and pin == "A":
                queue.append((net_of[(inst, "Y")], parity))
            elif master.startswith("INV") and pin == "A":
                queue.append((net_of[(inst, "Y")], 1 - parity))
            elif (master.startswith("SDFH") and pin == "SE") or (master in blocks and pin == "scan_en"):
                reached[inst] = parity
    failures = []
    loads = [inst for inst, master in masters.items()
             if (master.startswith("SDFH") and inst not in spares) or master in blocks]
    for inst in loads:
        if inst not in reached:
            failures.append(f"scan_en does not reach {inst} through buffers")
        elif reached[inst]:
            failures.append(f"scan_en reaches {inst} inverted")
    return len(loads), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the level's build folder")
    parser.add_argument("--block", required=True, choices=sorted(CHAINS))
    parser.add_argument("--branch-results", default="build/dpd_branch")
    parser.add_argument("--sdc", help="the constraints' chain-end table (default: the level's ports_test.sdc)")
    parser.add_argument("--def", dest="def_file", help="the layout (default: final.def of the level)")
    parser.add_argument("--chains", help="the chain file (default: scan_chains.txt of the level)")
    parser.add_argument("--spares", required=True, help="the level's spare list, whose cells stay off the chains")
    args = parser.parse_args()
    try:
        spares = spare_list.read(args.spares)
    except (OSError, ValueError) as error:
        print(f"FAIL no spare list: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    sdc_table = read_sdc_table(args.sdc or os.path.join("constraints", args.block, "ports_test.sdc"))

    masters, pins, net_of = read_def(args.def_file or os.path.join(args.results, "final.def"))
    chains = read_chains(args.chains or os.path.join(args.results, "scan_chains.txt"))
    blocks = {}
    if args.block == "bayamo_dpd":
        blocks["dpd_branch"] = read_chains(os.path.join(args.branch_results, "scan_chains.txt"))

    failures = []
    if len(chains) != CHAINS[args.block]:
        failures.append(f"{len(chains)} chains, not {CHAINS[args.block]}")

    lengths = []
    traced = set()
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'parity':>6}  clocks")
    for index, chain in enumerate(chains):
        try:
            cells, port_out, parity = trace(masters, pins, net_of, blocks, chain["in"])
        except (KeyError, ValueError) as error:
            failures.append(f"chain {index}: trace broken: {error}")
            continue
        names = [name for name, _, _ in cells]
        traced.update(names)
        recorded = [cell[0] for cell in chain["list"]]
        flops = sum(1 for _, kind, _ in cells if kind == "flop")
        lockups = len(cells) - flops
        lengths.append(flops)
        print(f"{index:5d} {flops:6d} {lockups:7d} {parity:6d}  {','.join(chain['clocks'])}")
        if port_out != chain["out"]:
            failures.append(f"chain {index} ends on {port_out}, not {chain['out']}")
        if names != recorded:
            first = next(k for k, (a, b) in enumerate(zip(names + [""], recorded + [""])) if a != b)
            failures.append(f"chain {index}: the layout departs from the chain file at position {first}")
        if parity != chain["parity"]:
            failures.append(f"chain {index}: parity {parity} in the layout, {chain['parity']} in the file")
        inversions = [inversion for _, _, inversion in cells]
        if inversions != [int(cell[3]) for cell in chain["list"]]:
            failures.append(f"chain {index}: a cell's inversion differs from the file")

        # Clock order, and a lockup latch at every change of clock
        clocks = [cell[2] for cell in chain["list"]]
        ranks = [ORDER.index(clock) for clock in clocks]
        if ranks != sorted(ranks):
            failures.append(f"chain {index}: clocks out of order")
        for position in range(1, len(clocks)):
            if clocks[position] != clocks[position - 1]:
                if not chain["list"][position - 1][1].startswith("DLLx1"):
                    failures.append(f"chain {index}: no lockup latch where {clocks[position - 1]} "
                                    f"meets {clocks[position]}")
        # The constraints time each scan port against the clock of the flop
        # that it meets
        for end, clock in (("first", chain["clocks"][0]), ("last", chain["clocks"][-1])):
            timed = sdc_table[end].get(index)
            if timed != clock:
                failures.append(f"chain {index}: its {end} clock is {clock}, the constraints time its port "
                                f"against {timed}")
        last = names[-1] if names else ""
        if any(fnmatch.fnmatchcase(last.split("/")[-1], pattern) for pattern in FIRST_STAGE):
            failures.append(f"chain {index} ends on a synchronizer's first stage, {last}")

    # In shift, scan_en holds every scan flop on SI, which the shift
    # constraints rely on when they cut hold into the flops' D pins from the
    # other trees: each SE pin, and each block's scan_en, hangs on the port
    # through buffers alone
    loads, enable_failures = scan_enable(masters, pins, net_of, blocks, spares)
    print(f"scan_en reaches {loads - len(enable_failures)} of {loads} scan flops and blocks, not inverted")
    failures += enable_failures[:20]
    if len(enable_failures) > 20:
        failures.append(f"and {len(enable_failures) - 20} more loads off scan_en")

    # Every scan flop but the listed spares is on a chain, and every spare
    # is tied as listed, so it is clocked by nothing and on no chain
    flops = [inst for inst, master in masters.items() if master.startswith("SDFH")]
    listed = [inst for inst in flops if inst in spares]
    loose = sorted(inst for inst in flops if inst not in spares and inst not in traced)
    print(f"scan flops {len(flops)}: {len(listed)} listed spares, {len(flops) - len(listed) - len(loose)} "
          f"on the chains, {len(loose)} on no chain")
    failures += [f"scan flop {inst} is on no chain and not a listed spare" for inst in loose[:20]]
    if len(loose) > 20:
        failures.append(f"and {len(loose) - 20} more scan flops on no chain")
    tie_failures = spare_ties(masters, pins, net_of, spares)
    wrong = {failure.split(":")[0] for failure in tie_failures}
    print(f"spares listed {len(spares)}, {len(spares) - len(wrong)} as listed in the layout")
    failures += tie_failures[:20]
    if len(tie_failures) > 20:
        failures.append(f"and {len(tie_failures) - 20} more spares not as listed")

    if lengths:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print(f"flops {sum(lengths)}, shortest {min(lengths)}, longest {max(lengths)}, "
              f"spread {100 * spread:.1f}% of the shortest")
        if spread > BALANCE:
            failures.append(f"chains differ by {100 * spread:.1f}%, over {100 * BALANCE:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
