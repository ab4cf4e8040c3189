#!/usr/bin/env python3
"""Check a nextpnr-ecp5 report and routing log of the whole design against the clock plan."""
import json
import re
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

# the timing report that closes a routing log: critical paths, one line per clock, a slack
# histogram of 20 bins, the message count (absent when there is no warning) and the closing line
ROUTED = "Info: Routing complete."
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+) MHz "
                  r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
HISTOGRAM = "Info: Slack histogram:"
BIN = re.compile(r"^Info: \[ *-?\d+, *-?\d+\) \|")
BINS = 20
COUNT = re.compile(r"^\d+ warnings?, \d+ errors?$")
CLOSING = "Info: Program finished normally."
# nextpnr prints the hold check only when a path violates it
HOLD = re.compile(r"Hold/min time violation")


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


def read_log(path):
    """Return the routed Fmax of every clock from the closing timing report of a routing log."""
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"{path}: {error}")

    holds = [line for line in lines if HOLD.search(line)]
    if holds:
        fail(f"{path}: hold violations: " + " | ".join(line.strip() for line in holds[:5]))
    errors = [line for line in lines if line.startswith("ERROR:")]

    routed = [number for number, line in enumerate(lines) if line == ROUTED]
    if not routed:
        fail(f"{path}: no '{ROUTED}' line")
    tail = [line for line in lines[routed[-1] + 1:] if line.strip()]
    if not tail or tail[-1] != CLOSING:
        fail(f"{path}: the log does not end with '{CLOSING}'")
    end = -2 if len(tail) > 1 and COUNT.match(tail[-2]) else -1
    if HISTOGRAM not in tail:
        fail(f"{path}: no slack histogram after routing")
    start = tail.index(HISTOGRAM)
    bins = tail[start + 3:end]
    if len(bins) != BINS or not all(BIN.match(line) for line in bins):
        fail(f"{path}: slack histogram after routing has {len(bins)} lines, expected {BINS} bins")

    fmax = {}
    for line in tail[:start]:
        match = FMAX.match(line)
        if match:
            fmax[match.group(1)] = float(match.group(2))
        elif "Max frequency for clock" in line:
            fail(f"{path}: unparsed line '{line}'")
    if not fmax:
        fail(f"{path}: no Fmax line after routing")
    return fmax, errors


def main(argv):
    if len(argv) != 3:
        fail("usage: check_timing.py REPORT_JSON ROUTE_LOG")
    path = argv[1]
    logged, errors = read_log(argv[2])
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
        if clock not in logged or abs(logged[clock] - achieved) > 0.006:
            fail(f"{path}: {clock} at {achieved:.2f} MHz in the report and "
                 f"{logged.get(clock, 'nothing')} in {argv[2]}")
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

    misses += [f"{argv[2]}: {line}" for line in errors if "Max frequency for clock" not in line]

    if misses:
        fail(f"{path}: " + "; ".join(misses))
    print(f"check_timing: PASS: {path}")


if __name__ == "__main__":
    main(sys.argv)
