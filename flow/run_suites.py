#!/usr/bin/env python3

import os
import re
import subprocess
import sys
import time

CLOSING = re.compile(r"^(?:[\w.-]+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")


def run_suite(name, command, log_dir):
    log_path = os.path.join(log_dir, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    passed = failed = None
    with open(log_path) as log:
        for line in log:
            match = CLOSING.match(line.strip())
            if match:
                passed, failed = int(match.group(1)), int(match.group(2))
    if passed is None:
        print(f"{name}: no closing line, exit {result.returncode} ({seconds:.0f} s, log {log_path})")
        return 0, 1
    if result.returncode != 0 and failed == 0:
        print(f"{name}: exit {result.returncode} with no failed check ({seconds:.0f} s, log {log_path})")
        return passed, 1
    print(f"{name}: {passed} passed, {failed} failed ({seconds:.0f} s)")
    if failed:
        with open(log_path) as log:
            lines = [l.rstrip() for l in log if "FAIL" in l or "MISS" in l or "error" in l.lower()]
        for line in lines[:20]:
            print("    " + line)
    return passed, failed


def main():
    log_dir = sys.argv[1]
    suites = sys.argv[2:]
    os.makedirs(log_dir, exist_ok=True)
    total_passed = total_failed = 0
    for suite in suites:
        name, command = suite.split("=", 1)
        passed, failed = run_suite(name, command, log_dir)
        total_passed += passed
        total_failed += failed
    print(f"test: {total_passed} passed, {total_failed} failed")
    return 0 if total_failed == 0 and total_passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
