#!/usr/bin/env python3
# ============================================================================
# picture.py  --  final layout with the ECO's cells marked, as a PNG
# ============================================================================
"""Usage: picture.py DEF OUT.png LEF...

Draws the die, the macros (green), every standard cell but fill (grey) and
the cells of the release 1.1 ECO (red squares), with the new pins (yellow).
PICTURE_MARK, if set, holds the pattern of the cells to mark in their place,
and no pin is marked.
"""
import os
import re
import struct
import sys
import zlib

ECO_PATTERNS = [r"^eco11_", r"sym_start\$", r"in_step\$", r"debit\$", r"control_out\[2\]\$"]
HEIGHT = 900


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    die = None
    units = 1000.0
    cells = []
    pins = []
    section = None
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(float, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    die = (x0 / units, y0 / units, x1 / units, y1 / units)
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    pin_text = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"\n\s*- (\S+) .*?\+ PLACED \( (-?\d+) (-?\d+) \)", pin_text, re.S):
        pins.append((match.group(1), float(match.group(2)) / units, float(match.group(3)) / units))
    del section
    return die, cells, pins


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_path, out_path = sys.argv[1], sys.argv[2]
    sizes = macro_sizes(sys.argv[3:])
    die, cells, pins = read_def(def_path)
    scale = HEIGHT / (die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = HEIGHT + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, int((x1 - die[0]) * scale))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, int((die[3] - y0) * scale))
        for row in range(top, bottom + 1):
            base = row * width * 3
            for column in range(left, right + 1):
                pixels[base + column * 3:base + column * 3 + 3] = colour

    pattern = os.environ.get("PICTURE_MARK", "")
    eco = re.compile(pattern or "|".join(ECO_PATTERNS))
    marked = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master in sizes and (sizes[master][0] > 5 or sizes[master][1] > 5):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x, y, x + w, y + h, (90, 150, 70))
        elif eco.search(name):
            marked.append((x, y))
        else:
            fill(x, y, x + 0.3, y + 0.27, (120, 120, 120))
    mark = 3 / scale
    for x, y in marked:
        fill(x - mark, y - mark, x + mark, y + mark, (230, 40, 40))
    for name, x, y in pins:
        if name == "debit" and not pattern:
            fill(x - 2 * mark, y - 2 * mark, x + 2 * mark, y + 2 * mark, (240, 220, 40))
    fill(die[0], die[1], die[2], die[1] + 1 / scale, (200, 200, 200))
    fill(die[0], die[3] - 1 / scale, die[2], die[3], (200, 200, 200))
    fill(die[0], die[1], die[0] + 1 / scale, die[3], (200, 200, 200))
    fill(die[2] - 1 / scale, die[1], die[2], die[3], (200, 200, 200))
    write_png(out_path, width, height, pixels)
    print(f"picture: {len(marked)} cells marked in {out_path}")


if __name__ == "__main__":
    main()
