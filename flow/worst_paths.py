#!/usr/bin/env python3
"""Summarize the worst path of every clock pair in a nextpnr-ecp5 JSON report."""
import json
import sys


def fail(message):
    print(f"worst_paths: FAIL: {message}")
    sys.exit(1)


def endpoint(step, side):
    point = step.get(side) or {}
    cell = point.get("cell")
    port = point.get("port")
    if cell is None or port is None:
        fail(f"path step without {side} cell or port")
    return f"{cell}.{port}"


def main(argv):
    if len(argv) != 2:
        fail("usage: worst_paths.py REPORT_JSON")
    try:
        with open(argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{argv[1]}: {error}")

    paths = report.get("critical_paths")
    if not paths:
        fail(f"{argv[1]}: section 'critical_paths' missing or empty")

    print("| From | To | Total ns | Logic ns | Routing ns | Steps | Start | End |")
    print("|---|---|---|---|---|---|---|---|")
    for entry in paths:
        steps = entry.get("path")
        if not steps or "from" not in entry or "to" not in entry:
            fail("critical path entry without clocks or steps")
        logic = 0.0
        routing = 0.0
        for step in steps:
            try:
                delay = float(step["delay"])
            except (KeyError, TypeError, ValueError):
                fail("path step without a delay")
            if step.get("type") == "routing":
                routing += delay
            else:
                logic += delay
        start = endpoint(steps[0], "from")
        end = endpoint(steps[-1], "to")
        print(f"| {entry['from']} | {entry['to']} | {logic + routing:.2f} | {logic:.2f} | {routing:.2f} | "
              f"{len(steps)} | `{start}` | `{end}` |")


if __name__ == "__main__":
    main(sys.argv)
