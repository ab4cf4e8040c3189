#!/usr/bin/env python3
"""Check a nextpnr-ecp5 report: every clock at or above the target and a utilization section."""
import json
import sys


def fail(message):
    print(f"check_report: FAIL: {message}")
    sys.exit(1)


def main(argv):
    if len(argv) != 3:
        fail("usage: check_report.py TARGET_MHZ REPORT_JSON")
    try:
        target = float(argv[1])
    except ValueError:
        fail(f"target '{argv[1]}' is not a number")
    path = argv[2]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")

    utilization = report.get("utilization")
    fmax = report.get("fmax")
    if not isinstance(utilization, dict) or not utilization:
        fail(f"{path}: no utilization section")
    if not isinstance(fmax, dict) or not fmax:
        fail(f"{path}: no fmax section")

    for cell, use in sorted(utilization.items()):
        try:
            used, available = int(use["used"]), int(use["available"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unreadable utilization entry for {cell}")
        if used:
            print(f"{cell:16s} {used:6d} of {available:6d}")

    misses = []
    for clock, figures in sorted(fmax.items()):
        try:
            achieved = float(figures["achieved"])
            constraint = float(figures["constraint"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unreadable fmax entry for {clock}")
        verdict = "met" if achieved >= target and constraint >= target else "MISSED"
        print(f"clock {clock}: {achieved:.2f} MHz against {target:.2f} MHz, {verdict}")
        if verdict != "met":
            misses.append(clock)

    if misses:
        fail(f"{path}: below {target:.2f} MHz: {', '.join(misses)}")
    print(f"check_report: PASS: {path}")


if __name__ == "__main__":
    main(sys.argv)
