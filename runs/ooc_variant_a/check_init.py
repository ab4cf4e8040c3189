#!/usr/bin/env python3
"""Check the row constants that yosys puts into the initial contents of the fit's prediction table."""
import os
import re
import subprocess
import sys
import tempfile

ROWS = 38
WORDS = 512
WIDTH = 108


def fail(message):
    print(f"check_init: FAIL: {message}")
    sys.exit(1)


def case_table(path, name):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f" {name}(input int")
    if start < 0:
        fail(f"{path}: no function {name}")
    body = text[start:text.index("endfunction", start)]
    table = {int(index): int(value) for index, value in re.findall(rf"(\d+): {name} = \d+'d(\d+);", body)}
    if len(table) != 4 * ROWS:
        fail(f"{path}: {name} has {len(table)} entries, expected {4 * ROWS}")
    return table


def constants_address(row):
    return (row >> 5 & 1) << 8 | 0b11 << 6 | (row & 15) << 2 | (row >> 4 & 1) << 1


def memory_init(sources, quadrant):
    with tempfile.TemporaryDirectory() as scratch:
        dump = os.path.join(scratch, "table.il")
        script = (f"read_slang {' '.join(sources)} --top a_fit -G QUADRANT={quadrant}; proc; memory_collect; "
                  f"tee -q -o {dump} dump a_fit/table_memory")
        try:
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                    env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"yosys did not run for quadrant {quadrant}: {error}")
        if result.returncode != 0:
            fail(f"yosys failed for quadrant {quadrant}: {result.stderr.strip()[-400:]}")
        with open(dump) as handle:
            text = handle.read()
    match = re.search(r"parameter \\INIT \d+'([01xz]+)", text)
    if not match or len(match.group(1)) != WORDS * WIDTH:
        fail(f"quadrant {quadrant}: no initial contents of {WORDS} x {WIDTH} in the table memory")
    return match.group(1)


def main(argv):
    list_path = argv[1] if len(argv) > 1 else "flow/ooc/a_fit.f"
    try:
        with open(list_path) as handle:
            sources = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(str(error))
    pads = case_table("rtl/core/vote_tables.sv", "pad_count")
    inverse = case_table("rtl/core/a_tables.sv", "inverse_a")
    scale = case_table("rtl/core/a_tables.sv", "pad_scale")
    radius = case_table("rtl/core/a_tables.sv", "radius_q4")

    wrong = 0
    for quadrant in range(4):
        bits = memory_init(sources, quadrant)
        for row in range(ROWS):
            line = ROWS * quadrant + row
            address = constants_address(row)
            word = bits[len(bits) - WIDTH * (address + 1):len(bits) - WIDTH * address]
            expected = pads[line] << 45 | radius[line] << 29 | scale[line] << 16 | inverse[line]
            if not set(word) <= {"0", "1"} or int(word, 2) != expected:
                wrong += 1
                if wrong <= 5:
                    print(f"check_init: quadrant {quadrant} row {row}: {word[-53:]} against {expected:053b}")
    if wrong:
        fail(f"{wrong} of {4 * ROWS} rows wrong")
    print(f"check_init: PASS: {4 * ROWS} rows of row constants in the table's initial contents")


if __name__ == "__main__":
    main(sys.argv)
