#!/usr/bin/env python3
"""Fail when a nextpnr-ecp5 log shows a resource used beyond the device, or has no utilisation table."""
import re
import sys

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$")


def main(argv):
    if len(argv) != 2:
        print("check_pack: FAIL: usage: check_pack.py NEXTPNR_LOG")
        return 1
    try:
        with open(argv[1]) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"check_pack: FAIL: {error}")
        return 1

    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        print(f"check_pack: FAIL: {argv[1]}: no utilisation table")
        return 1

    over = []
    rows = 0
    for line in lines[start + 1:]:
        match = LINE.match(line)
        if not match:
            break
        rows += 1
        cell, used, available = match.group(1), int(match.group(2)), int(match.group(3))
        if used > available:
            over.append(f"{cell} {used} of {available}")
    if rows == 0:
        print(f"check_pack: FAIL: {argv[1]}: empty utilisation table")
        return 1
    if over:
        print(f"check_pack: FAIL: {argv[1]}: over the device: " + ", ".join(over))
        return 1
    print(f"check_pack: PASS: {argv[1]}: {rows} resources within the device")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
