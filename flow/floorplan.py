#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F"
REGION = os.path.join(ROOT, "constraints", "floorplan.txt")

# variant A's core in the budgets chapter, used when no packing or synthesis figures are given
PLANNED_CORE = {"logic cells": 38800, "DP16KD": 148, "MULT18X18D": 96}

# an ECP5 slice holds two LUT4 and two flip-flops, and a logic tile one distributed-RAM write port
# whose slice C then has no LUT4 left for logic
LUTS_PER_SLICE = 2
LUTS_PER_RAMW = 2
FFS_PER_SLICE = 2

RESOURCES = ["logic cells", "flip-flops", "RAM write ports", "DP16KD", "MULT18X18D", "ALU54B"]

PACK_NAMES = {"TRELLIS_COMB": "logic cells", "TRELLIS_FF": "flip-flops", "TRELLIS_RAMW": "RAM write ports",
              "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D", "ALU54B": "ALU54B"}

TILE = re.compile(r"(?:^|_)R(\d+)C(\d+)$")
SLICE = re.compile(r"SLICE_[A-D]")
EBR = re.compile(r"EBR\d")
MULT = re.compile(r"MULT18_\d")
ALU = re.compile(r"ALU54_\d")


class InputError(Exception):
    pass


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")


def read_device(database):
    tilegrid = load_json(os.path.join(database, "tilegrid.json"))
    iodb = load_json(os.path.join(database, "iodb.json"))

    tiles = collections.defaultdict(set)
    slices = collections.Counter()
    sites = {name: set() for name in ("DP16KD", "MULT18X18D", "ALU54B")}
    for name, tile in tilegrid.items():
        match = TILE.search(name.split(":")[0])
        if not match or "type" not in tile or "sites" not in tile:
            raise InputError(f"tile grid entry {name} does not parse")
        row, column = int(match.group(1)), int(match.group(2))
        kind = tile["type"]
        tiles[(column, row)].add(kind)

        # block sites are listed by every tile they span, at the column of their own anchor
        for site in tile["sites"]:
            if kind == "PLC2" and SLICE.fullmatch(site["name"]):
                slices[(column, row)] += 1
            elif "EBR" in kind and EBR.fullmatch(site["name"]):
                sites["DP16KD"].add((int(site["pos_col"]), row))
            elif "DSP" in kind and MULT.fullmatch(site["name"]):
                sites["MULT18X18D"].add((int(site["pos_col"]), row))
            elif "DSP" in kind and ALU.fullmatch(site["name"]):
                sites["ALU54B"].add((int(site["pos_col"]), row))

    if not slices or not all(sites.values()):
        raise InputError(f"{database}: no logic or block sites found in the tile grid")
    columns = max(column for column, _ in tiles) + 1
    rows = max(row for _, row in tiles) + 1

    edges = collections.Counter()
    try:
        pins = iodb["packages"]["CABGA554"]
        for pin in pins.values():
            if pin["row"] == 0:
                edges["top"] += 1
            elif pin["row"] == rows - 1:
                edges["bottom"] += 1
            elif pin["col"] == 0:
                edges["left"] += 1
            elif pin["col"] == columns - 1:
                edges["right"] += 1
    except (KeyError, TypeError) as error:
        raise InputError(f"{database}/iodb.json: no CABGA554 pin table ({error})")

    clocks = collections.defaultdict(set)
    for (column, row), kinds in tiles.items():
        for kind in kinds:
            if kind.startswith("PLL"):
                clocks["PLL"].add((column, row))
            elif kind.startswith("ECLK_"):
                clocks["edge clock"].add((column, row))

    return {"columns": columns, "rows": rows, "slices": slices, "sites": sites,
            "edges": edges, "clocks": clocks}


def span(text, limit, where):
    match = re.fullmatch(r"(\d+)-(\d+)", text)
    if not match:
        raise InputError(f"{where}: range {text} is not FIRST-LAST")
    low, high = int(match.group(1)), int(match.group(2))
    if low > high or high >= limit:
        raise InputError(f"{where}: range {text} is outside 0-{limit - 1} or reversed")
    return low, high


def read_region(path, device):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    core, shells, needs = [], collections.defaultdict(list), {}
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{path}:{number}"
        if fields[0] in ("core", "shell") and len(fields) == 4:
            box = (span(fields[2], device["columns"], where), span(fields[3], device["rows"], where))
            (core if fields[0] == "core" else shells[fields[1]]).append(box)
        elif fields[0] == "need" and len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
            needs[fields[1]] = {"logic cells": int(fields[2]), "DP16KD": int(fields[3])}
        else:
            raise InputError(f"{where}: expected 'core|shell NAME COLUMNS ROWS' or "
                             f"'need NAME CELLS EBRS', got '{line.strip()}'")

    if not core:
        raise InputError(f"{path}: no core rectangle")
    names = sorted(shells)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            for (a0, a1), (b0, b1) in shells[name]:
                for (c0, c1), (d0, d1) in shells[other]:
                    if a0 <= c1 and c0 <= a1 and b0 <= d1 and d0 <= b1:
                        raise InputError(f"{path}: shells {name} and {other} overlap")
    for name in needs:
        if name not in shells:
            raise InputError(f"{path}: need for shell {name}, which has no rectangle")
    for name in shells:
        if name not in needs:
            raise InputError(f"{path}: shell {name} has no need line")
    return core, dict(shells), needs


def inside(point, boxes):
    column, row = point
    return any(c0 <= column <= c1 and r0 <= row <= r1 for (c0, c1), (r0, r1) in boxes)


def region_sites(device, boxes, cut):
    def keep(point):
        return inside(point, boxes) and not inside(point, cut)

    found = {"tiles": {point: count for point, count in device["slices"].items() if keep(point)}}
    for name, points in device["sites"].items():
        found[name] = {point for point in points if keep(point)}
    return found


def capacity(found):
    slices = sum(found["tiles"].values())
    counts = {"logic cells": slices * LUTS_PER_SLICE, "flip-flops": slices * FFS_PER_SLICE,
              "RAM write ports": len(found["tiles"])}
    for name in ("DP16KD", "MULT18X18D", "ALU54B"):
        counts[name] = len(found[name])
    return counts


def read_core(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    lines = text.splitlines()

    # nextpnr packing log
    if "Info: Device utilisation:" in lines:
        start = lines.index("Info: Device utilisation:")
        found = {}
        for line in lines[start + 1:]:
            match = re.match(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$", line)
            if not match:
                break
            if match.group(1) in PACK_NAMES:
                found[PACK_NAMES[match.group(1)]] = int(match.group(2))
        missing = [name for name in RESOURCES if name not in found]
        if missing:
            raise InputError(f"{path}: utilisation table lacks {', '.join(missing)}")
        found["logic cells"] += LUTS_PER_RAMW * found["RAM write ports"]
        return found, "nextpnr packing", True

    # yosys stat, converted the way nextpnr packs the cells
    headers = [number for number, line in enumerate(lines) if re.fullmatch(r"=== .+ ===", line.strip())]
    if headers:
        if len(headers) != 1:
            raise InputError(f"{path}: {len(headers)} statistics sections, expected one flattened module")
        cells, counting = {}, False
        for line in lines[headers[0] + 1:]:
            match = re.fullmatch(r"\s+(\d+)\s+(\S+)", line)
            if match and match.group(2) == "cells":
                counting = True
            elif match and counting:
                cells[match.group(2)] = int(match.group(1))
        if "LUT4" not in cells or "TRELLIS_FF" not in cells:
            raise InputError(f"{path}: yosys statistics without LUT4 or TRELLIS_FF cells")
        ramw = cells.get("TRELLIS_DPR16X4", 0)
        found = {"logic cells": cells["LUT4"] + 2 * cells.get("CCU2C", 0) + (4 + LUTS_PER_RAMW) * ramw,
                 "flip-flops": cells["TRELLIS_FF"],
                 "RAM write ports": ramw,
                 "DP16KD": cells.get("DP16KD", 0),
                 "MULT18X18D": cells.get("MULT18X18D", 0),
                 "ALU54B": cells.get("ALU54B", 0)}
        return found, "yosys statistics", False

    raise InputError(f"{path}: neither a nextpnr utilisation table nor yosys statistics")


def rows_of(points):
    return sorted({row for _, row in points})


def main(argv):
    parser = argparse.ArgumentParser(description="core region capacity against variant A's core")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--region", default=REGION)
    parser.add_argument("--core", help="nextpnr packing log or yosys statistics of the core alone")
    arguments = parser.parse_args(argv)

    try:
        device = read_device(arguments.database)
        core, shells, shell_needs = read_region(arguments.region, device)
        if arguments.core:
            need, source, packed = read_core(arguments.core)
            source = f"{source} of {arguments.core}"
        else:
            need, source, packed = dict(PLANNED_CORE), "the specification's planned figures, not a measured core", True
    except InputError as error:
        print(f"floorplan: FAIL: {error}", file=sys.stderr)
        print("floorplan: 0 passed, 1 failed")
        return 2

    # device as read
    slices = sum(device["slices"].values())
    slice_rows = rows_of(device["slices"])
    gaps = [row for row in range(slice_rows[0], slice_rows[-1] + 1) if row not in slice_rows]
    sites = device["sites"]
    print(f"floorplan: LFE5U-85F, {device['columns']} columns x {device['rows']} rows, "
          f"{len(device['slices'])} logic tiles, {slices} slices, {slices * LUTS_PER_SLICE} LUT4")
    print(f"floorplan: logic rows {slice_rows[0]}-{slice_rows[-1]} except {' '.join(map(str, gaps))}")
    print(f"floorplan: DP16KD {len(sites['DP16KD'])} in rows {' '.join(map(str, rows_of(sites['DP16KD'])))}")
    print(f"floorplan: MULT18X18D {len(sites['MULT18X18D'])}, ALU54B {len(sites['ALU54B'])} "
          f"in rows {' '.join(map(str, rows_of(sites['MULT18X18D'])))}")
    print("floorplan: pins " + ", ".join(f"{edge} {device['edges'][edge]}"
                                          for edge in ("left", "right", "top", "bottom")))
    for kind, points in sorted(device["clocks"].items()):
        print(f"floorplan: {kind} tiles at " + " ".join(f"C{c}R{r}" for c, r in sorted(points)))

    cut = [box for boxes in shells.values() for box in boxes]
    found = region_sites(device, core, cut)
    region = capacity(found)
    print(f"floorplan: core need from {source}")
    for name in ("DP16KD", "MULT18X18D"):
        per_row = collections.Counter(row for _, row in found[name])
        print(f"floorplan: core {name} by row: " + ", ".join(f"{row}: {per_row[row]}" for row in rows_of(sites[name])))

    passed = failed = 0

    # core against its need plus a tenth
    for name in RESOURCES:
        if name not in need:
            print(f"floorplan: {'core ' + name:<30} {region[name]:>6} sites, no planned figure, not checked")
            continue
        required = -(-need[name] * 11 // 10)
        verdict = "PASS" if region[name] >= required else "FAIL"

        # packing adds feed-through cells, so synthesis counts can prove a shortfall but not a fit
        if verdict == "PASS" and name == "logic cells" and not packed:
            verdict = "UNDECIDED, synthesis count is a lower bound"
        print(f"floorplan: {'core ' + name:<30} {region[name]:>6} sites, need {need[name]} + a tenth = {required}  {verdict}")
        passed, failed = (passed + 1, failed) if verdict == "PASS" else (passed, failed + 1)

    # shell strips against their own needs
    for name, boxes in shells.items():
        strip = capacity(region_sites(device, boxes, []))
        for resource in ("logic cells", "DP16KD"):
            required = shell_needs[name][resource]
            verdict = "PASS" if strip[resource] >= required else "FAIL"
            print(f"floorplan: {'shell ' + name + ' ' + resource:<30} {strip[resource]:>6} sites, need {required}  {verdict}")
            passed, failed = (passed + 1, failed) if verdict == "PASS" else (passed, failed + 1)

    print(f"floorplan: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
