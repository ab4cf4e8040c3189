#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 JSON netlist into a small PNG."""
import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 5

# first matching prefix of the cell name gives the colour
GROUPS = [
    ("core quadrant 0", "core.g_quadrant[0].", (230, 80, 60)),
    ("core quadrant 1", "core.g_quadrant[1].", (240, 160, 40)),
    ("core quadrant 2", "core.g_quadrant[2].", (60, 170, 80)),
    ("core quadrant 3", "core.g_quadrant[3].", (60, 120, 220)),
    ("core registers", "core.", (150, 150, 150)),
    ("link receivers", "g_link[", (170, 80, 200)),
    ("event builder", "merge.", (120, 60, 30)),
    ("memory side", ("crossing.", "writer.", "reader.", "controller.", "sdram_io."), (20, 20, 20)),
    ("mac and registers", "mac.", (0, 170, 170)),
]
OTHER = ("other", (200, 200, 120))
BACKGROUND = (255, 255, 255)
GRID = (235, 235, 235)

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def colour_of(name):
    for _, prefix, colour in GROUPS:
        if name.startswith(prefix):
            return colour
    return OTHER[1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum(row, ())) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_json")
    parser.add_argument("png")
    arguments = parser.parse_args()

    try:
        with open(arguments.placed_json) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"placement_png: FAIL: {error}")
        return 1

    cells = []
    for module in design.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            match = BEL.match(bel) if isinstance(bel, str) else None
            if match:
                cells.append((int(match.group(1)), int(match.group(2)), name))
    if not cells:
        print("placement_png: FAIL: no placed cell in the netlist")
        return 1

    columns = max(x for x, _, _ in cells) + 1
    rows = max(y for _, y, _ in cells) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[GRID if (x // SCALE + y // SCALE) % 2 else BACKGROUND for x in range(width)] for y in range(height)]

    # later cells of a tile overwrite earlier ones, the core is drawn last
    counts = {}
    for x, y, name in sorted(cells, key=lambda cell: cell[2].startswith("core.")):
        colour = colour_of(name)
        counts[colour] = counts.get(colour, 0) + 1
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour

    write_png(arguments.png, width, height, pixels)
    for label, _, colour in GROUPS + [(OTHER[0], "", OTHER[1])]:
        print(f"{label:20s} rgb{colour} {counts.get(colour, 0)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
