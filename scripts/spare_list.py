# ---------------------------------------------------------------------------
# spare_list.py : reader of a level's spare cell list
# ---------------------------------------------------------------------------
"""Reads build/LEVEL/spares.txt, as the layout stage writes it."""

import re

KINDS = ("INV", "BUF", "BUF4", "DLY1", "DLY4", "NAND2", "NOR2", "AOI21", "OAI21", "AOI22", "OAI22",
         "XOR2", "XNOR2", "AO22", "DFF", "TIELO", "TIEHI")
TIES = {"TIELO": "L", "TIEHI": "H"}
FLOP_PINS = ("CLK", "D", "SE", "SI")


def read(path):
    """Cells by name: kind, master, cluster, x, y (um, centre) and tied {pin: net}.
    Raises OSError for a missing file and ValueError for a malformed line."""
    cells = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(words) != 7:
            raise ValueError(f"{where}: {len(words)} columns, not 7")
        name, kind, master, cluster, x, y, tied = words
        if kind not in KINDS:
            raise ValueError(f"{where}: unknown kind {kind}")
        if name in cells:
            raise ValueError(f"{where}: {name} listed twice")
        pins = {}
        if tied != "-":
            for pair in tied.split(","):
                pin, _, net = pair.partition("=")
                if not pin or not net:
                    raise ValueError(f"{where}: tied pin {pair} is not pin=net")
                pins[pin] = net
        names = [name] + list(pins.values())
        if any(not re.match(r"^spare_\S+$", each) for each in names):
            raise ValueError(f"{where}: a cell or tie net without the spare_ prefix")
        if (kind in TIES) != (tied == "-"):
            raise ValueError(f"{where}: tied pins {tied} do not suit a {kind}")
        cells[name] = {"kind": kind, "master": master, "cluster": cluster,
                       "x": float(x), "y": float(y), "tied": pins}
    if not cells:
        raise ValueError(f"{path}: no spare cell listed")
    return cells
