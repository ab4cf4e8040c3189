#!/usr/bin/env python3

import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CLOSING = re.compile(r"^(?:[\w.-]+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")


def execute(name, command, log_dir):
    log_path = os.path.join(log_dir, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        completed = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    return completed.returncode, time.time() - start


def report_suite(name, log_dir, returncode, seconds):
    log_path = os.path.join(log_dir, name + ".log")
    passed = failed = None
    with open(log_path) as log:
        for line in log:
            match = CLOSING.match(line.strip())
            if match:
                passed, failed = int(match.group(1)), int(match.group(2))
    if passed is None:
        print(f"{name}: no closing line, exit {returncode} ({seconds:.0f} s, log {log_path})")
        return 0, 1
    if returncode != 0 and failed == 0:
        print(f"{name}: exit {returncode} with no failed check ({seconds:.0f} s, log {log_path})")
        return passed, 1
    print(f"{name}: {passed} passed, {failed} failed ({seconds:.0f} s)")
    if failed:
        with open(log_path) as log:
            lines = [l.rstrip() for l in log if "FAIL" in l or "MISS" in l or "error" in l.lower()]
        for line in lines[:20]:
            print("    " + line)
    return passed, failed


def read_known_misses(path):
    known = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: expected suite, count and reason separated by tabs")
            known[fields[0]] = (int(fields[1]), fields[2])
    return known


def main():
    args = sys.argv[1:]
    jobs = 1
    if args and args[0].startswith("--jobs="):
        jobs = int(args.pop(0).split("=", 1)[1])
    log_dir, known_path = args[0], args[1]
    suites = [suite.split("=", 1) for suite in args[2:]]
    os.makedirs(log_dir, exist_ok=True)
    known = read_known_misses(known_path)

    # suites run side by side, their results are reported in the order given
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(execute, name, command, log_dir) for name, command in suites]
        outcomes = [future.result() for future in futures]

    total_passed = total_failed = total_known = 0
    for (name, command), (returncode, seconds) in zip(suites, outcomes):
        passed, failed = report_suite(name, log_dir, returncode, seconds)
        expected, reason = known.get(name, (0, ""))
        if expected and failed == expected:
            print(f"    {failed} known misses: {reason}")
            total_known += failed
            failed = 0
        elif expected:
            print(f"    {expected} known misses listed, {failed} failed: the list is out of date")
            failed = max(failed, 1)
        total_passed += passed
        total_failed += failed
    print(f"known misses: {total_known}, listed in {known_path}")
    print(f"test: {total_passed} passed, {total_failed} failed")
    return 0 if total_failed == 0 and total_passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
