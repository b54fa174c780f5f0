#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  --  supply bump points of the top for sign-off
# ============================================================================
"""Print the [power] source lists of the top's sign-off configuration.

Usage: bump_sources.py TOP_DEF

The die, the PLL placement and the M9 straps are read from the top's DEF
after the power grid stage. A source point stands only where a strap of its
net lies under the pad.
"""

import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
CORE_COLUMN = 12.5
STRAP_SPREAD = 4.0
VSS_SHIFT = 25.0
POINT_STEPS = (-6, -3, 0, 3, 6)
PLL_STRAP_PITCH = 7.5
PLL_STRAP_OFFSET = 1.0
PLL_STRAP_STEP = 3.75
PLL_POINTS = (4.0, 8.0, 12.0, 16.0)
PLL_GROUND_RISE = 18.0


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pll = re.search(r"- u_pll yice_pll .*?\( (-?\d+) (-?\d+) \)", text)
    pll_master = re.search(r"MACRO yice_pll.*?SIZE (\S+) BY (\S+)", open("views/yice_pll.lef").read(), re.S)
    straps = {}
    net = None
    for line in text[text.index("\nSPECIALNETS"):].splitlines():
        name = re.match(r"\s*- (\S+) ", line)
        if name:
            net = name.group(1)
        strap = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if strap and net:
            width, x0, y0, x1, y1 = (int(value) / units for value in strap.groups())
            if x0 == x1:
                straps.setdefault(net, []).append((x0, width / 2, min(y0, y1), max(y0, y1)))
    return (die[2], die[3], int(pll.group(1)) / units, int(pll.group(2)) / units,
            float(pll_master.group(1)), float(pll_master.group(2)), straps)


def number(value):
    value = round(value, 3)
    return str(int(value)) if value == int(value) else f"{value:g}"


def main():
    width, height, pll_x, pll_y, pll_width, pll_height, straps = read_def(sys.argv[1])
    half = PAD / 2

    def on_strap(net, x, y):
        return any(abs(x - centre) <= half_width and low <= y <= high
                   for centre, half_width, low, high in straps.get(net, []))

    def pad_centres(first_x, first_y):
        centres = []
        x = first_x
        while x + half <= width:
            y = first_y
            while y + half <= height:
                on_pll = (x + half > pll_x and x - half < pll_x + pll_width
                          and y + half > pll_y and y - half < pll_y + pll_height)
                if not on_pll:
                    centres.append((x, y))
                y += BUMP_PITCH
            x += BUMP_PITCH
        return centres

    # Core pads over each column's three straps
    sources = {"VDD": [], "VSS": [], "VDDPLL": []}
    rows = {}
    for net, shift in (("VDD", 0.0), ("VSS", VSS_SHIFT)):
        centres = pad_centres(CORE_COLUMN + shift, BUMP_PITCH / 2 + shift)
        rows[net] = sorted({y for _, y in centres})
        for x, y in centres:
            for spread in (-STRAP_SPREAD, 0.0, STRAP_SPREAD):
                sources[net] += [(x + spread, y + step) for step in POINT_STEPS]

    # Edge straps that no pad covers, on the rows of their own net
    for net in ("VDD", "VSS"):
        covered = {x for x, _ in sources[net]}
        columns = sorted({centre for centre, _, _, _ in straps.get(net, [])})
        for edge in (columns[0], columns[-1]):
            if all(abs(edge - x) > 0.01 for x in covered):
                points = [(edge, y + step) for y in rows[net] for step in POINT_STEPS]
                sources[net] = points + sources[net] if edge == columns[0] else sources[net] + points

    # PLL pads on the PLL's own straps
    pll_straps = [pll_x + PLL_STRAP_OFFSET + PLL_STRAP_PITCH + index * PLL_STRAP_STEP for index in range(4)]
    sources["VDDPLL"] = [(x, pll_y + rise) for x in pll_straps[0::2] for rise in PLL_POINTS]
    sources["VSS"] += [(x, pll_y + PLL_GROUND_RISE + rise) for x in pll_straps[1::2] for rise in PLL_POINTS]

    for net in ("VDD", "VSS", "VDDPLL"):
        kept = [(x, y) for x, y in sources[net] if on_strap(net, x, y)]
        print(f"sources.{net} = [")
        entries = [f'["M9", {number(x)}, {number(y)}]' for x, y in kept]
        for start in range(0, len(entries), 5):
            print("    " + ", ".join(entries[start:start + 5]) + ",")
        print("]")
        print(f"{net}: {len(kept)} of {len(sources[net])} points on straps", file=sys.stderr)


if __name__ == "__main__":
    main()
