#!/usr/bin/env python3
# ============================================================================
# picture.py  --  the 1.4 top's north edge with the hold-off marked, as PNG
# ============================================================================
"""Usage: picture.py DEF TABLE OUT.png LEF...

Draws the window around the spares in use: macros (green), standard cells
but fill (grey), spares still tied (blue), spares in use (red), the wires
of the hold-off's new nets (yellow) and of the nets it taps (orange).
"""

import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("picture", os.path.join(HERE, "..", "eco", "picture.py"))
picture = importlib.util.module_from_spec(spec)
spec.loader.exec_module(picture)

WIDTH = 1200
MARGIN = 8.0


def read_table(path):
    used, tapped = set(), set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("# port") and " taps " in line:
                tapped.update(word.split("=", 1)[1] for word in line.split(" taps ", 1)[1].split())
            elif re.match(r"^\d+\s", line):
                used.add(line.split()[2])
    return used, tapped


def read_wires(path, wanted):
    """Segments of the routed nets named, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    segments = {}
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0].replace("\\", "")
        if name not in wanted:
            continue
        lines = []
        for statement in re.split(r"\+ ROUTED|NEW", block):
            points, last = [], None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                last = (x, y)
                points.append(last)
            lines.extend(zip(points, points[1:]))
        segments[name] = lines
    return segments


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    def_path, table_path, out_path = sys.argv[1:4]
    sizes = picture.macro_sizes(sys.argv[4:])
    die, cells, _ = picture.read_def(def_path)
    used, tapped = read_table(table_path)
    places = {name: (x, y) for name, _, x, y, _ in cells}
    missing = sorted(name for name in used if name not in places)
    if not used or missing:
        raise SystemExit(f"picture: FAIL: {len(used)} spares in use, {len(missing)} not in the DEF: {missing[:3]}")
    xs = [places[name][0] for name in used]
    ys = [places[name][1] for name in used]
    window = (min(xs) - MARGIN, min(ys) - MARGIN, max(xs) + MARGIN, max(ys) + MARGIN)
    scale = WIDTH / (window[2] - window[0])
    width, height = WIDTH + 1, int((window[3] - window[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - window[0]) * scale))
        right = min(width - 1, int((x1 - window[0]) * scale))
        top = max(0, int((window[3] - y1) * scale))
        bottom = min(height - 1, int((window[3] - y0) * scale))
        for row in range(top, bottom + 1):
            base = row * width * 3
            for column in range(left, right + 1):
                pixels[base + column * 3:base + column * 3 + 3] = colour

    for name, master, x, y, orient in cells:
        if not (window[0] - 10 < x < window[2] and window[1] - 10 < y < window[3]):
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master in sizes and (sizes[master][0] > 5 or sizes[master][1] > 5):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x, y, x + w, y + h, (90, 150, 70))
        elif name.startswith("spare_"):
            if name not in used:
                fill(x, y, x + 0.6, y + 0.27, (60, 110, 230))
        else:
            fill(x, y, x + 0.4, y + 0.27, (110, 110, 110))

    text = open(def_path).read()
    holdoff = set(re.findall(r"\n\s*- (holdoff\d+_\S+)", text))
    segments = read_wires(def_path, holdoff | tapped)
    line = 0.06
    for name, pairs in segments.items():
        colour = (240, 220, 40) if name in holdoff else (240, 140, 30)
        for (x0, y0), (x1, y1) in pairs:
            fill(min(x0, x1) - line, min(y0, y1) - line, max(x0, x1) + line, max(y0, y1) + line, colour)
    for name in used:
        x, y = places[name]
        fill(x - 0.1, y - 0.1, x + 0.7, y + 0.37, (230, 40, 40))
    picture.write_png(out_path, width, height, pixels)
    print(f"picture: window {window[0]:.1f} {window[1]:.1f} {window[2]:.1f} {window[3]:.1f} um, {len(used)} spares "
          f"in use, {len(holdoff)} new nets and {len(tapped & set(segments))} tapped nets drawn in {out_path}")


if __name__ == "__main__":
    main()
