#!/usr/bin/env python3
"""Tabulate how far the block RAMs and multipliers of each quadrant sit from the logic they connect to,
in a placed or routed nextpnr-ecp5 JSON netlist."""
import collections
import json
import re
import sys

BLOCKS = {"DP16KD": "EBR", "MULT18X18D": "multiplier"}
QUADRANT = re.compile(r"^core\.g_quadrant\[(\d)\]\.")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
# clocks, resets and enables with many loads go over global or long wires and say nothing about
# the block's neighbourhood
MOST_LOADS = 32


def fail(message):
    print(f"block_distance: FAIL: {message}")
    sys.exit(1)


def main(argv):
    if len(argv) != 2:
        fail("usage: block_distance.py PLACED_JSON")
    try:
        with open(argv[1]) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{argv[1]}: {error}")
    tops = [module for module in design["modules"].values() if module.get("cells")]
    if len(tops) != 1:
        fail(f"{argv[1]}: expected one module with cells, found {len(tops)}")
    cells = tops[0]["cells"]

    where = {}
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        where[name] = (int(match.group(1)), int(match.group(2)))
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    users[bit].append(name)
    if not where:
        fail(f"{argv[1]}: no placed cell")

    rows = collections.defaultdict(collections.Counter)
    distances = collections.defaultdict(list)
    for name, cell in cells.items():
        kind = BLOCKS.get(cell["type"])
        match = QUADRANT.match(name)
        if kind is None or match is None:
            continue
        if name not in where:
            fail(f"{name} is not placed")
        quadrant = int(match.group(1))
        x, y = where[name]
        rows[(quadrant, kind)][y] += 1
        farthest = 0
        for bits in cell["connections"].values():
            for bit in bits:
                if not isinstance(bit, int) or len(users[bit]) > MOST_LOADS:
                    continue
                for other in users[bit]:
                    if other != name and cells[other]["type"] not in BLOCKS and other in where:
                        ox, oy = where[other]
                        farthest = max(farthest, abs(ox - x) + abs(oy - y))
        distances[(quadrant, kind)].append(farthest)

    print("| Quadrant | Blocks | Rows (count) | Mean farthest | Largest farthest |")
    print("|---|---|---|---|---|")
    for quadrant, kind in sorted(distances):
        values = distances[(quadrant, kind)]
        placed_rows = ", ".join(f"{row} ({count})" for row, count in sorted(rows[(quadrant, kind)].items()))
        print(f"| {quadrant} | {len(values)} {kind}s | {placed_rows} | {sum(values) / len(values):.1f} | "
              f"{max(values)} |")


if __name__ == "__main__":
    main(sys.argv)
