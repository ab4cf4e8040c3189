#!/usr/bin/env python3
"""Run flow/reset_check.py on the small design of reset_probe.sv, built through the same netlist script
as the whole design: clean cases must pass, planted ones must fail with the expected finding."""
import io
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.join(os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build"))), "reset_check_test")
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.dont_write_bytecode = True

import reset_check  # noqa: E402

PLAN = reset_check.Plan(
    clocks={"clk_a": "clk_a", "clk_b": "clk_b"},
    domains={"alpha": ["clk_a"], "beta": ["clk_b"]},
    resets=[("reset_a", "alpha", "clk_a"), ("reset_b", "beta", "clk_b")],
    configuration=[],
    controls=[],
    clock_loss=[("request_a", "alpha", "request pin"), ("request_b", "beta", "request pin")],
)

# case, expected exit code, a line of the output that must start with this text
CASES = [
    ("clean", 0, "reset_check: PASS"),
    ("shared_reset", 0, "reset_check: PASS"),
    ("planted", 1, "VIOLATION sampled (1 of 1 bits) clock clk_b reset alpha: reset_a -> g_far.far_reset_sync.stable"),
    ("plain", 1, "VIOLATION g_plain.first (1 of 1 bits) clock clk_b reset alpha: reset_a -> level"),
    ("clock", 1, "reset_check: FAIL: unclassified clock of 1 registers (output of register g_clock.half): sampled"),
    ("reset_source", 1, "reset_check: FAIL: unclassified reset source input data at the asynchronous inputs of 1 "
                        "registers: sampled"),
    ("own_async", 1, "VIOLATION framed (1 of 1 bits) clock clk_a own reset reset_a: reset_a -> level"),
    ("own_sync", 0, "reset_check: PASS"),
    ("loss_count", 0, "reset_check: PASS"),
    ("loss_foreign", 1, "reset_check: FAIL: clock-loss source request_a clears lock_seen on clk_b, outside domain alpha"),
]

results = []


def record(name, passed, detail=""):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def netlist(case):
    path = os.path.join(WORK, f"{case}.json")
    environment = dict(os.environ, TOP="reset_probe", SOURCE_LIST=os.path.join(WORK, "sources.f"),
                       PARAMETER=f'CASE="{case}"', NETLIST=path)
    done = subprocess.run(["yosys", "-q", "-l", os.path.join(WORK, f"{case}.log"), "-c",
                           os.path.join(ROOT, "flow", "reset_netlist.tcl")],
                          cwd=ROOT, env=environment, capture_output=True, text=True)
    return path if done.returncode == 0 else None


def run(path, plan=PLAN, name=None):
    output = io.StringIO()
    code = reset_check.check(path, "reset_probe", plan, out=output)
    with open(os.path.join(WORK, (name or os.path.splitext(os.path.basename(path))[0]) + ".txt"), "w") as handle:
        handle.write(output.getvalue())
    return code, output.getvalue().splitlines()


def main():
    if shutil.which("yosys") is None:
        print("reset_check_test: yosys not found")
        print("reset_check_test: 0 passed, 1 failed")
        return 2
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    with open(os.path.join(WORK, "sources.f"), "w") as handle:
        handle.write(os.path.join(ROOT, "rtl", "lib", "sync_bit.sv") + "\n")
        handle.write(os.path.join(ROOT, "flow", "tests", "reset_probe.sv") + "\n")

    for case, expected_code, expected in CASES:
        path = netlist(case)
        if path is None:
            record(case, False, "synthesis failed")
            continue
        code, lines = run(path)
        found = next((line for line in lines if line.startswith(expected)), None)
        record(case, code == expected_code and found is not None,
               f"exit {code}, " + (found or "expected line missing, last: " + (lines[-1] if lines else "")))

    # clock-loss sources that are missing or assert no reset of their domain
    own_sync = os.path.join(WORK, "own_sync.json")
    if os.path.exists(own_sync):
        for name, extra, expected in [
            ("clock_loss_missing", ("lost_c", "alpha", "absent"),
             "reset_check: FAIL: clock-loss source lost_c of domain alpha not found as one bit"),
            ("clock_loss_idle", ("request_b", "alpha", "the other domain's request"),
             "reset_check: FAIL: clock-loss source request_b asserts no reset of domain alpha"),
        ]:
            plan = reset_check.Plan(PLAN.clocks, PLAN.domains, PLAN.resets, PLAN.configuration, PLAN.controls,
                                    PLAN.clock_loss + [extra])
            code, lines = run(own_sync, plan, name)
            found = next((line for line in lines if line.startswith(expected)), None)
            record(name, code == 1 and found is not None, found or "expected line missing")

    # the whole design's plan on the small design, and a netlist cut short
    clean = os.path.join(WORK, "clean.json")
    if os.path.exists(clean):
        code, lines = run(clean, reset_check.Plan(), "foreign_plan")
        found = next((line for line in lines if "clock clk_core: net clk_core not found" in line), None)
        record("foreign_plan", code == 1 and found is not None, found or "expected line missing")
        cut = os.path.join(WORK, "cut.json")
        with open(clean) as source, open(cut, "w") as handle:
            handle.write(source.read()[:5000])
        code, lines = run(cut)
        record("cut_netlist", code == 1 and lines[-1].startswith("reset_check: FAIL: cannot read"), lines[-1])

    passed = sum(results)
    print(f"reset_check_test: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
