#!/usr/bin/env python3
# ============================================================================
# spare_count.py  --  cells of a netlist by kind, against a spare group
# ============================================================================
"""Usage: spare_count.py NETLIST.v TOP "SPARE CELLS" FLOP=SPARE_FLOP

Each FLOP takes one SPARE_FLOP. A kind that no spare gives fails."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
REGISTERS = ("DFF", "SDF", "DHL", "DLL")


def main():
    netlist, top, spares, flop_map = sys.argv[1:5]
    spares = spares.split()
    flop, spare_flop = flop_map.split("=")
    if spare_flop not in spares:
        sys.exit(f"spare_count.py: {spare_flop} is not among the spare cells")

    kinds = Counter()
    for line in open(netlist).read().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            kinds[match.group(1)] += 1

    status = 0
    needed = Counter()
    rows = []
    for kind in sorted(kinds):
        spare = spare_flop if kind == flop else kind
        if spare not in spares:
            spare = "none (not a spare kind)"
            status = 1
        else:
            needed[spare] += kinds[kind]
        rows.append((kind, kinds[kind], spare))

    registers = sum(count for kind, count in kinds.items() if kind.startswith(REGISTERS))

    print(f"# Cells of {top} synthesized alone, one decision port")
    print(f"# netlist {netlist}")
    print()
    print(f"{'cell':28s} {'count':>5s}  spare")
    for kind, count, spare in rows:
        print(f"{kind:28s} {count:5d}  {spare}")
    print(f"{'cells':28s} {sum(kinds.values()):5d}")
    print(f"{'registers':28s} {registers:5d}")
    print()
    print("# Spares by kind, one decision port")
    for spare in spares:
        print(f"{spare:28s} {needed[spare]:5d}")
    print(f"{'spares':28s} {sum(needed.values()):5d}")
    if status:
        print("FAIL: a cell kind is not a spare kind")
    sys.exit(status)


if __name__ == "__main__":
    main()
