#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chain_fault.py : faulty layouts for the chain check's fault targets
# ---------------------------------------------------------------------------
"""Writes a copy of a level's DEF with one chain changed, and a chain file
and spare list that match it, so that a single rule of check_chains.py
must fail."""

import argparse
import re
import sys

import check_chains
import spare_list


# ===========================================================================
# DEF nets as text
# ===========================================================================

class Nets:
    def __init__(self, text):
        self.head, rest = re.split(r"(?m)^(?=NETS \d+ ;)", text, maxsplit=1)
        start = rest.index("\n") + 1
        end = rest.index("END NETS")
        self.tail = rest[end:]
        self.entries = [entry for entry in rest[start:end].split(";") if entry.strip()]
        self.index = {}
        for number, entry in enumerate(self.entries):
            self.index[check_chains.unescape(re.search(r"-\s+(\S+)", entry).group(1))] = number

    def terms(self, net):
        entry = self.entries[self.index[net]]
        return [(check_chains.unescape(inst), check_chains.unescape(pin), f"( {inst} {pin} )")
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]

    def edit(self, net, remove=(), add=()):
        entry = self.entries[self.index[net]]
        for inst, pin, raw in self.terms(net):
            if (inst, pin) in remove:
                entry = entry.replace(f" {raw}", "", 1)
        name = re.search(r"-\s+\S+", entry)
        entry = entry[:name.end()] + "".join(f" {raw}" for raw in add) + entry[name.end():]
        self.entries[self.index[net]] = entry

    def create(self, net, raws):
        self.index[net] = len(self.entries)
        self.entries.append(f"\n    - {net} " + " ".join(raws) + " + USE SIGNAL ")

    def text(self):
        return f"{self.head}NETS {len(self.entries)} ;\n" + ";".join(self.entries) + ";\n" + self.tail


def raw_name(nets, net, inst):
    return next(raw for name, _, raw in nets.terms(net) if name == inst).split()[1]


# ===========================================================================
# Chain file
# ===========================================================================

def rewrite_chain(lines, index, cells, parity, masters, clocks):
    """Chain INDEX of the file lines replaced by the traced CELLS."""
    out, skip = [], False
    for line in lines:
        head = re.match(r"^chain (\d+) ", line)
        if head:
            skip = int(head.group(1)) == index
            if skip:
                flops = sum(1 for _, kind, _ in cells if kind == "flop")
                line = re.sub(r"cells \d+", f"cells {flops}", line)
                line = re.sub(r"parity \d", f"parity {parity}", line)
                out.append(line)
                for position, (name, _, inversion) in enumerate(cells):
                    out.append(f"  {position:5d}  {name}  {masters[name]}  {clocks[name]}  {inversion}\n")
                continue
        if skip and re.match(r"^ +\d+ +\S+ +\S+ +\S+ +\d$", line):
            continue
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("drop-flop", "use-spare"),
                        help="drop-flop: the last flop of a chain taken out of it, its SI left open; "
                             "use-spare: a listed spare flop clocked and put last on a chain, its SE still "
                             "tied, and taken off the list")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True, help="folder for final.def, scan_chains.txt and spares.txt")
    args = parser.parse_args()

    text = open(args.def_file).read()
    masters, _, net_of = check_chains.read_def(args.def_file)
    chains = check_chains.read_chains(args.chains)
    spares = spare_list.read(args.spares)
    clocks = {name: clock for chain in chains for name, _, clock, _ in chain["list"]}
    listed = {name: master for chain in chains for name, master, _, _ in chain["list"]}

    # The first chain that ends on two flops of the level itself
    index = next(number for number, chain in enumerate(chains)
                 if all(masters.get(cell[0], "").startswith("SDFH") for cell in chain["list"][-2:]))
    last = chains[index]["list"][-1][0]
    nets = Nets(text)
    scan_out = net_of[(last, "QN")]

    if args.fault == "drop-flop":
        scan_in = net_of[(last, "SI")]
        loads = [raw for inst, pin, raw in nets.terms(scan_out) if (inst, pin) != (last, "QN")]
        nets.edit(scan_out, remove=[(inst, pin) for inst, pin, _ in nets.terms(scan_out) if (inst, pin) != (last, "QN")])
        nets.edit(scan_in, remove=[(last, "SI")], add=loads)
        changed = last
    else:
        spare = next(name for name, cell in sorted(spares.items()) if cell["kind"] == "DFF")
        raw = raw_name(nets, spares[spare]["tied"]["CLK"], spare)
        for pin in ("CLK", "SI"):
            nets.edit(spares[spare]["tied"][pin], remove=[(spare, pin)])
        nets.edit(net_of[(last, "CLK")], add=[f"( {raw} CLK )"])
        loads = [raw_term for inst, pin, raw_term in nets.terms(scan_out) if (inst, pin) != (last, "QN")]
        nets.edit(scan_out, remove=[(inst, pin) for inst, pin, _ in nets.terms(scan_out) if (inst, pin) != (last, "QN")],
                  add=[f"( {raw} SI )"])
        nets.create(f"{spare}_scan", [f"( {raw} QN )"] + loads)
        clocks[spare] = clocks[last]
        del spares[spare]
        changed = spare

    open(f"{args.out}/final.def", "w").write(nets.text())
    masters, pins, net_of = check_chains.read_def(f"{args.out}/final.def")
    cells, _, parity = check_chains.trace(masters, pins, net_of, {}, chains[index]["in"])
    masters.update(listed)
    lines = rewrite_chain(open(args.chains).readlines(), index, cells, parity, masters, clocks)
    open(f"{args.out}/scan_chains.txt", "w").writelines(lines)
    with open(args.spares) as source, open(f"{args.out}/spares.txt", "w") as target:
        target.writelines(line for line in source if line.split()[:1] != [changed])
    print(f"chain_fault: {args.fault} on chain {index}: {changed}, "
          f"{sum(1 for _, kind, _ in cells if kind == 'flop')} flops traced")


if __name__ == "__main__":
    sys.exit(main())
