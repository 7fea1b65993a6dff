#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flush_bench.py : level part of the flush testbench, from the chains
# ---------------------------------------------------------------------------
"""Writes the ports, clocks, chain table and cell probes of one level."""

import argparse
import re
import sys

# Free-running periods in ns of the base grade (Bayamo-DPD specification,
# section 4.1). Another speed grade gives its own with --period.
PERIODS = {"tx_clk": 0.90422, "orx_clk": 1.80844, "hclk": 2.5}

LATCHES = ("DLL", "DHL")


# ===========================================================================
# Inputs
# ===========================================================================

def read_chains(path):
    chains = []
    for line in open(path):
        head = re.match(r"^chain (\d+) +(\S+) +(\S+) +cells (\d+) +lockups (\d+) +parity (\d) +clocks (\S+)", line)
        if head:
            index, port_in, port_out, cells, lockups, parity, clocks = head.groups()
            chains.append({"index": int(index), "in": port_in, "out": port_out, "cells": int(cells),
                           "lockups": int(lockups), "parity": int(parity), "clocks": clocks.split(","),
                           "list": []})
            continue
        cell = re.match(r"^ +\d+ +(\S+) +(\S+) +(\S+) +(\d)$", line)
        if cell:
            name, master, clock, inversion = cell.groups()
            chains[-1]["list"].append({"name": name, "master": master, "clock": clock,
                                       "inversion": int(inversion)})
    return chains


def read_netlist(path):
    """Module name, ports as (direction, range, name), and instances as (master, name)."""
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    body = text[:text.index("endmodule")]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    ports = [(direction, width.strip(), name) for direction, width, name in ports]
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances]
    return module, ports, instances


def port_bit(port):
    match = re.match(r"^\w+\[(\d+)\]$", port)
    if not match:
        sys.exit(f"flush_bench: port {port} is no bit of a bus")
    return int(match.group(1))


# ===========================================================================
# Checks of the chain file
# ===========================================================================

def file_faults(chain):
    flops = [cell for cell in chain["list"] if not cell["master"].startswith(LATCHES)]
    latches = len(chain["list"]) - len(flops)
    faults = []
    if len(flops) != chain["cells"]:
        faults.append(f"the header gives {chain['cells']} cells, the list {len(flops)}")
    if latches != chain["lockups"]:
        faults.append(f"the header gives {chain['lockups']} lockups, the list {latches}")
    if chain["list"]:
        last = chain["list"][-1]
        parity = last["inversion"] ^ (0 if last["master"].startswith(LATCHES) else 1)
        if parity != chain["parity"]:
            faults.append(f"the header gives parity {chain['parity']}, the list {parity}")
    return faults


def read_spares(path):
    """Names of the cells on a spare list."""
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}


def coverage(chains, instances, blocks, spares, block_spares):
    """Scan flops of the netlists, spares aside, that are on no chain, and chain cells twice listed."""
    flops = {name for master, name in instances if master.startswith("SDFH") and name not in spares}
    for block_module, block_instances in blocks.items():
        block_flops = [name for master, name in block_instances
                       if master.startswith("SDFH") and name not in block_spares]
        for master, name in instances:
            if master == block_module:
                flops.update(f"{name}/{flop}" for flop in block_flops)
    listed = [cell["name"] for chain in chains for cell in chain["list"]
              if not cell["master"].startswith(LATCHES)]
    twice = len(listed) - len(set(listed))
    return len(flops), sorted(flops - set(listed)), sorted(set(listed) - flops), twice


# ===========================================================================
# Testbench part
# ===========================================================================

def reference(name):
    return "dut." + ".".join(f"\\{part} " for part in name.split("/"))


def column(values, per_line=16):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append("    " + ", ".join(values[start:start + per_line]))
    return "'{\n" + ",\n".join(lines) + "\n  }"


def title(out, name):
    out.append("// " + "=" * 74)
    out.append(f"// {name}")
    out.append("// " + "=" * 74)
    out.append("")


def write_bench(path, module, ports, chains, periods):
    names = {name for _, _, name in ports}
    controllers = "scan_clk" in names
    out = []

    title(out, "Ports and design")
    if not controllers:
        out.append(f"logic {'':8s} scan_clk = 1'b0;")
    for direction, width, name in ports:
        if direction == "output":
            out.append(f"wire  {width:8s} {name};")
        elif name in PERIODS and not controllers:
            out.append(f"wire  {width:8s} {name} = scan_clk;")
        else:
            out.append(f"logic {width:8s} {name} = '0;")
    out.append("")
    out.append(f"{module} dut (.*);")
    out.append("")

    # The controllers' synchronizers need their free-running clocks
    if controllers:
        title(out, "Free-running clocks")
        for name, period in periods.items():
            if name in names:
                out.append(f"always #({period / 2:.5f}) {name} = ~{name};")
        out.append("")

    title(out, "Chains")
    longest = max(max(chain["cells"], len(chain["list"])) for chain in chains)
    lengths = [str(chain["cells"]) for chain in chains]
    lockups = [str(chain["lockups"]) for chain in chains]
    parities = [str(chain["parity"]) for chain in chains]
    bits_in = [str(port_bit(chain["in"])) for chain in chains]
    bits_out = [str(port_bit(chain["out"])) for chain in chains]
    file_ok = ["0" if file_faults(chain) else "1" for chain in chains]
    out.append(f"localparam int CHAINS  = {len(chains)};")
    out.append(f"localparam int LONGEST = {longest};")
    out.append("")
    out.append(f"int chain_length  [CHAINS] = {column(lengths)};")
    out.append(f"int chain_lockups [CHAINS] = {column(lockups)};")
    out.append(f"bit chain_parity  [CHAINS] = {column(parities)};")
    out.append(f"int bit_in        [CHAINS] = {column(bits_in)};")
    out.append(f"int bit_out       [CHAINS] = {column(bits_out)};")
    out.append(f"bit file_ok       [CHAINS] = {column(file_ok)};")
    out.append("")

    # A flop's QN is the complement of the bit it took, a latch's Q the
    # bit itself. A latch mirrors the flop ahead of it, so a latch at the
    # head of a chain has nothing to be compared with and is left out.
    probes = []
    for number, chain in enumerate(chains):
        flops = 0
        for cell in chain["list"]:
            if cell["master"].startswith(LATCHES):
                if flops > 0:
                    probes.append((number, flops - 1, cell["inversion"], cell["name"], "Q"))
            else:
                probes.append((number, flops, cell["inversion"] ^ 1, cell["name"], "QN"))
                flops += 1

    title(out, "Cell probes")
    out.append(f"localparam int PROBES = {len(probes)};")
    out.append("")
    out.append(f"int    probe_chain [PROBES] = {column([str(probe[0]) for probe in probes])};")
    out.append(f"int    probe_bit   [PROBES] = {column([str(probe[1]) for probe in probes])};")
    out.append(f"bit    probe_flip  [PROBES] = {column([str(probe[2]) for probe in probes])};")
    out.append(f"string probe_name  [PROBES] = {column([chr(34) + probe[3] + chr(34) for probe in probes], 4)};")
    out.append("")
    out.append("logic probe_value [PROBES];")
    out.append("")
    out.append("task sample_probes;")
    for number, probe in enumerate(probes):
        out.append(f"  probe_value[{number}] = {reference(probe[3])}.{probe[4]};")
    out.append("endtask")
    out.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(out))
    return len(probes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True, help="the level's spare list, cells on no chain")
    parser.add_argument("--block-spares", help="the blocks' spare list")
    parser.add_argument("--out", required=True, help="the level part, included by the testbench")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="a free-running clock's period, in place of the base grade's")
    args = parser.parse_args()
    periods = dict(PERIODS)
    for entry in args.period:
        name, _, value = entry.partition("=")
        if name not in PERIODS:
            sys.exit(f"flush_bench: no free-running clock {name}")
        periods[name] = float(value)
    spares = read_spares(args.spares)
    block_spares = read_spares(args.block_spares) if args.block else set()

    module, ports, instances = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if not chains:
        sys.exit(f"flush_bench: no chain in {args.chains}")
    blocks = {}
    for path in args.block:
        block_module, _, block_instances = read_netlist(path)
        blocks[block_module] = block_instances

    probes = write_bench(args.out, module, ports, chains, periods)

    for chain in chains:
        for fault in file_faults(chain):
            print(f"FILE chain {chain['index']}: {fault}")
    flops, missing, unknown, twice = coverage(chains, instances, blocks, spares, block_spares)
    print(f"COVER {flops} scan flops in the netlist, {len(missing)} on no chain, "
          f"{len(unknown)} listed cells not in the netlist, {twice} listed twice")
    for name in (missing + unknown)[:5]:
        print(f"COVER   {name}")
    print(f"flush_bench: {module}, {len(chains)} chains, {probes} cell probes")


if __name__ == "__main__":
    main()
