#!/usr/bin/env python3
"""Check a nextpnr-ecp5 report of the whole design against the clock plan."""
import json
import sys

# clock plan, MHz; the nets are named as in the synthesized top level
PLAN = {
    "clk_core": 90.0,
    "clk_mem": 125.0,
    "clk_ctrl": 50.0,
    "rgmii_rxc": 125.0,
    "clk_link[0]": 100.0,
    "clk_link[1]": 100.0,
    "clk_link[2]": 100.0,
    "clk_link[3]": 100.0,
}

# clocks that only feed clock primitives and I/O cells need not appear in the report
# (clk_mem_shift clocks the SDRAM capture registers in the I/O cells alone)
OPTIONAL = {
    "clk_mem_shift": 125.0,
    "osc_25m": 25.0,
    "link_clk_p[0]": 200.0,
    "link_clk_p[1]": 200.0,
    "link_clk_p[2]": 200.0,
    "link_clk_p[3]": 200.0,
    "g_link[0].receiver.io.eclk": 200.0,
    "g_link[1].receiver.io.eclk": 200.0,
    "g_link[2].receiver.io.eclk": 200.0,
    "g_link[3].receiver.io.eclk": 200.0,
}

SECTIONS = ("utilization", "fmax", "critical_paths")


def plan_name(clock):
    # nextpnr names a clock after its global buffer net
    if clock.startswith("$glbnet$"):
        clock = clock[len("$glbnet$"):]
    if clock.endswith("$TRELLIS_IO_IN"):
        clock = clock[:-len("$TRELLIS_IO_IN")]
    return clock


def fail(message):
    print(f"check_timing: FAIL: {message}")
    sys.exit(1)


def main(argv):
    if len(argv) != 2:
        fail("usage: check_timing.py REPORT_JSON")
    path = argv[1]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")

    for section in SECTIONS:
        if not report.get(section):
            fail(f"{path}: section '{section}' missing or empty")

    for cell, use in sorted(report["utilization"].items()):
        try:
            used, available = int(use["used"]), int(use["available"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unreadable utilization entry for {cell}")
        if used:
            print(f"{cell:16s} {used:6d} of {available:6d}")

    misses = []
    reported = set()
    for clock, figures in sorted(report["fmax"].items()):
        try:
            achieved = float(figures["achieved"])
            constraint = float(figures["constraint"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unreadable fmax entry for {clock}")
        name = plan_name(clock)
        reported.add(name)
        required = PLAN.get(name, OPTIONAL.get(name))
        if required is None:
            misses.append(f"{clock} is not in the clock plan")
            continue
        verdict = "met" if achieved >= required and constraint >= required else "MISSED"
        print(f"clock {clock}: {achieved:.2f} MHz against {required:.2f} MHz "
              f"(constraint {constraint:.2f}), {verdict}")
        if verdict != "met":
            misses.append(f"{clock} at {achieved:.2f} MHz, constraint {constraint:.2f}, plan {required:.2f}")

    for clock in sorted(PLAN):
        if clock not in reported:
            misses.append(f"{clock} not reported")

    if misses:
        fail(f"{path}: " + "; ".join(misses))
    print(f"check_timing: PASS: {path}")


if __name__ == "__main__":
    main(sys.argv)
