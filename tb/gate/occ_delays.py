#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# occ_delays.py : routed delays for the clock controller simulation
# ---------------------------------------------------------------------------
"""Fits the SDF of the routed top to the gate-level simulation of the clock
controllers, and can cut the netlist down to the controllers' cells and
their fan-in from the ports."""

import argparse
import glob
import os
import re
import sys

ROOTS = ("u_occ_tx.", "u_occ_orx.", "u_hclk_root.")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


# ===========================================================================
# Netlist
# ===========================================================================

def cell_outputs(kit):
    outputs = {}
    for path in glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")):
        text = open(path).read()
        for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            pins = set()
            for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in line.split(","))
            base = name.replace("_ASAP7_75t_R", "")
            for threshold in ("R", "L", "SL"):
                outputs[f"{base}_ASAP7_75t_{threshold}"] = pins
    return outputs


def read_netlist(path):
    text = open(path).read()
    head_end = text.index(");") + 2
    body = text[head_end:text.rindex("endmodule")]
    ports = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", body, re.M)
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances[name.lstrip("\\")] = (master, pins, match.group(0).strip("\n"))
    return text[:head_end], ports, instances


def fan_in(instances, outputs):
    """The controllers' cells and every cell that drives them from the ports."""
    driver = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = name

    cone = {name for name in instances if name.startswith(ROOTS)}
    if not cone:
        sys.exit("occ_delays: no controller cells in the netlist")
    stack = list(cone)
    while stack:
        master, pins, _ = instances[stack.pop()]
        if master not in outputs:
            sys.exit(f"occ_delays: the fan-in reaches {master}, which has no cell model")
        for pin, net in pins.items():
            if pin in outputs[master] or net not in driver:
                continue
            source = driver[net]
            if source not in cone:
                cone.add(source)
                stack.append(source)
    return cone


def write_cut(path, header, ports, instances, cone):
    port_names = set()
    for line in ports:
        port_names.update(re.findall(r"(\w+)\s*[,;]", line))
    nets = set()
    for name in cone:
        nets.update(net for net in instances[name][1].values() if net)

    with open(path, "w") as out:
        out.write(header + "\n")
        for line in ports:
            out.write(line.strip() + "\n")
        out.write("\n")
        for net in sorted(nets):
            if re.sub(r"\[\d+\]$", "", net) not in port_names:
                out.write(f" wire {net} ;\n")
        out.write("\n")
        for name in sorted(cone):
            out.write(" " + instances[name][2].strip() + "\n")
        out.write("endmodule\n")


# ===========================================================================
# Delays
# ===========================================================================

def split_cells(text):
    """Header of an SDF file and its CELL entries, in order."""
    cells = []
    position = text.index("(CELL")
    header = text[:position]
    while True:
        begin = text.find("(CELL", position)
        if begin < 0:
            break
        depth = 0
        index = begin
        while True:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        cells.append(text[begin:index + 1])
        position = index + 1
    return header, cells


def endpoint_timed(endpoint, timed):
    if "/" not in endpoint:
        return True
    return endpoint.rsplit("/", 1)[0].replace("\\", "") in timed


def fit_sdf(source, target, timed, checked, async_flops):
    header, cells = split_cells(open(source).read())
    written = 0
    dropped = 0
    with open(target, "w") as out:
        out.write(header)
        for cell in cells:
            instance = re.search(r"\(INSTANCE\s*([^)]*)\)", cell).group(1).strip()
            if instance == "":
                lines = []
                for line in cell.splitlines():
                    wire = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)", line)
                    if wire and not (endpoint_timed(wire.group(1), timed) and endpoint_timed(wire.group(2), timed)):
                        continue
                    lines.append(line)
                out.write("\n".join(lines) + "\n ")
                continue
            name = instance.replace("\\", "")
            if name not in timed:
                continue
            # A first synchronizer stage samples an asynchronous port by
            # design, so its setup and hold windows are dropped and the flop
            # takes the old or the new value instead of going unknown. The
            # rest of the top runs in reset with unknown data, and its checks
            # would only report that.
            if name not in checked or re.search(async_flops, name):
                cell = re.sub(r"\n\s*\(TIMINGCHECK.*?\n\s\s\)", "", cell, flags=re.S)
                dropped += name in checked
            out.write(cell + "\n ")
            written += 1
        out.write(")\n")
    return written, dropped


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed top netlist")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--cut", help="write the controllers' cut here and time it alone")
    parser.add_argument("--sdf", nargs=2, action="append", default=[], metavar=("IN", "OUT"),
                        help="delays of the routed top, and the fitted file")
    parser.add_argument("--async-flops", default=r"\.u_sync_mode\.stage1",
                        help="flops whose timing checks are dropped")
    args = parser.parse_args()

    outputs = cell_outputs(args.kit)
    header, ports, instances = read_netlist(args.netlist)
    cone = fan_in(instances, outputs)
    own = sum(1 for name in cone if name.startswith(ROOTS))
    print(f"occ_delays: {len(cone)} cells in the controllers and their fan-in, {own} of them their own")

    if args.cut:
        write_cut(args.cut, header, ports, instances, cone)
        timed = cone
        print(f"occ_delays: {args.cut} holds those cells alone")
    else:
        timed = {name for name, (master, _, _) in instances.items() if master in outputs}

    # Tie cells have no arcs
    with_arcs = [name for name in timed if set(instances[name][1]) - outputs[instances[name][0]]]
    for source, target in args.sdf:
        written, dropped = fit_sdf(source, target, timed, cone, args.async_flops)
        print(f"occ_delays: {target}: {written} cells timed, checks off on {dropped} first stages")
        if written != len(with_arcs):
            sys.exit(f"occ_delays: {len(with_arcs) - written} cells have no delays in {source}")


if __name__ == "__main__":
    main()
