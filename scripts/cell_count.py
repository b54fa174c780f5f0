#!/usr/bin/env python3
# ============================================================================
# cell_count.py  --  netlist cell count, buffers and ties aside
# ============================================================================
"""Usage: cell_count.py NETLIST.v"""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
SET_ASIDE = ("BUF", "TIE", "HB")
MACROS = ("fakeram_256x128", "yice_pll", "yice_chan")


def main():
    text = open(sys.argv[1]).read()
    masters = Counter()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters[match.group(1)] += 1

    cells = {name: count for name, count in masters.items() if "_ASAP7_75t_" in name}
    aside = sum(count for name, count in cells.items() if name.startswith(SET_ASIDE))
    registers = sum(count for name, count in cells.items() if name.startswith(("DFF", "SDF", "DHL", "DLL")))
    macros = {name: masters[name] for name in MACROS if masters[name]}

    print(f"{'cells, buffers and ties aside':32s} {sum(cells.values()) - aside:8d}")
    print(f"{'buffers and ties':32s} {aside:8d}")
    print(f"{'registers':32s} {registers:8d}")
    for name, count in macros.items():
        print(f"{name:32s} {count:8d}")


if __name__ == "__main__":
    main()
