#!/usr/bin/env python3

import collections
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.dont_write_bytecode = True

import floorplan  # noqa: E402

with open(os.path.join(ROOT, "constraints", "floorplan.txt")) as handle:
    REGION = handle.read()

PACK_LOG = """Info: Device utilisation:
Info: \t          TRELLIS_IO:     600/    365   164%
Info: \t              DP16KD:     {ebr}/    208    60%
Info: \t          MULT18X18D:      96/    156    61%
Info: \t              ALU54B:       0/     78     0%
Info: \t          TRELLIS_FF:   {ff}/  83640    60%
Info: \t        TRELLIS_COMB:   {comb}/  83640    50%
Info: \t        TRELLIS_RAMW:     300/  10455     2%

Info: Program finished normally.
"""

YOSYS_STAT = """
3. Printing statistics.

=== core_top ===

   105338 cells
     7000   CCU2C
      120   DP16KD
    30000   LUT4
       48   MULT18X18D
     3000   PFUMX
      600   TRELLIS_DPR16X4
    40000   TRELLIS_FF
"""

BEL_DUMP = """
import json
bels = []
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"):
        loc = ctx.getBelLocation(bel)
        bels.append([kind, loc.x, loc.y])
with open("bels.json", "w") as handle:
    json.dump(bels, handle)
"""


def run(*arguments, region=None, core=None):
    with tempfile.TemporaryDirectory() as scratch:
        command = [sys.executable, os.path.join(ROOT, "flow", "floorplan.py"), *arguments]
        if region is not None:
            path = os.path.join(scratch, "floorplan.txt")
            with open(path, "w") as handle:
                handle.write(region)
            command += ["--region", path]
        if core is not None:
            path = os.path.join(scratch, "core.log")
            with open(path, "w") as handle:
                handle.write(core)
            command += ["--core", path]
        return subprocess.run(command, capture_output=True, text=True, timeout=120)


def edited(pattern, replacement):
    text, count = re.subn(pattern, replacement, REGION, count=1, flags=re.MULTILINE)
    assert count == 1, pattern
    return text


class CommittedRegion(unittest.TestCase):
    def test_planned_core_fits(self):
        result = run()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("specification's planned figures", result.stdout)
        self.assertIn("floorplan: 11 passed, 0 failed", result.stdout)

    def test_device_as_read(self):
        result = run()
        for line in ("127 columns x 96 rows, 10455 logic tiles, 41820 slices, 83640 LUT4",
                     "logic rows 2-93 except 10 22 34 46 58 70 82",
                     "DP16KD 208 in rows 22 46 70 82",
                     "MULT18X18D 156, ALU54B 78 in rows 10 34 58",
                     "pins left 80, right 80, top 72, bottom 27"):
            self.assertIn(line, result.stdout)

    def test_core_counts(self):
        result = run()
        for pattern in (r"core logic cells\s+56424 sites, need 38800 \+ a tenth = 42680\s+PASS",
                        r"core DP16KD\s+176 sites, need 148 \+ a tenth = 163\s+PASS",
                        r"core MULT18X18D\s+140 sites, need 96 \+ a tenth = 106\s+PASS",
                        r"core DP16KD by row: 22: 52, 46: 36, 70: 52, 82: 36",
                        r"shell bottom DP16KD\s+16 sites, need 14\s+PASS"):
            self.assertRegex(result.stdout, pattern)

    def test_sites_match_nextpnr(self):
        nextpnr = shutil.which("nextpnr-ecp5")
        self.assertIsNotNone(nextpnr, "nextpnr-ecp5 is not on the path")
        with tempfile.TemporaryDirectory() as scratch:
            with open(os.path.join(scratch, "dump.py"), "w") as handle:
                handle.write(BEL_DUMP)
            subprocess.run([nextpnr, "--85k", "--package", "CABGA554", "--run", "dump.py"], cwd=scratch,
                           capture_output=True, check=True, timeout=120)
            with open(os.path.join(scratch, "bels.json")) as handle:
                bels = json.load(handle)
        placer = collections.defaultdict(collections.Counter)
        for kind, column, row in bels:
            placer[kind][(column, row)] += 1

        device = floorplan.read_device(floorplan.DATABASE)
        for kind in ("DP16KD", "MULT18X18D", "ALU54B"):
            self.assertEqual(set(placer[kind]), device["sites"][kind], kind)
            self.assertEqual(set(placer[kind].values()), {1}, kind)
        slices = device["slices"].items()
        self.assertEqual(dict(placer["TRELLIS_COMB"]), {point: n * floorplan.LUTS_PER_SLICE for point, n in slices})
        self.assertEqual(dict(placer["TRELLIS_FF"]), {point: n * floorplan.FFS_PER_SLICE for point, n in slices})
        self.assertEqual(dict(placer["TRELLIS_RAMW"]), {point: 1 for point in device["slices"]})


class Shortfall(unittest.TestCase):
    cases = [
        ("core below the top multiplier row", (r"^(core\s+band\s+2-124\s+)10-85", r"\g<1>11-85"),
         r"core MULT18X18D\s+88 sites, need 96 \+ a tenth = 106\s+FAIL"),
        ("core without row 82", (r"^(core\s+band\s+2-124\s+)10-85", r"\g<1>10-81"),
         r"core DP16KD\s+140 sites, need 148 \+ a tenth = 163\s+FAIL"),
        ("bottom shell short of EBRs", (r"^(shell\s+bottom\s+)87-124(\s+82-85)", r"\g<1>105-124\2"),
         r"shell bottom DP16KD\s+8 sites, need 14\s+FAIL"),
    ]

    def test_each_shortfall_fails(self):
        for title, (pattern, replacement), message in self.cases:
            with self.subTest(title):
                result = run(region=edited(pattern, replacement))
                self.assertEqual(result.returncode, 1, title)
                self.assertRegex(result.stdout, message)
                self.assertRegex(result.stdout, r"floorplan: \d+ passed, [1-9]\d* failed")

    def test_core_over_the_region_fails(self):
        result = run(core=PACK_LOG.format(ebr=150, ff=60000, comb=90000))
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"core logic cells\s+56424 sites, need 90600 \+ a tenth = 99660\s+FAIL")
        self.assertRegex(result.stdout, r"core flip-flops\s+56424 sites, need 60000 \+ a tenth = 66000\s+FAIL")
        self.assertRegex(result.stdout, r"core DP16KD\s+176 sites, need 150 \+ a tenth = 165\s+PASS")

    def test_core_inside_the_region_passes(self):
        result = run(core=PACK_LOG.format(ebr=120, ff=40000, comb=45000))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("from nextpnr packing of", result.stdout)
        self.assertIn("floorplan: 14 passed, 0 failed", result.stdout)


class BadInput(unittest.TestCase):
    def check(self, result, message):
        self.assertEqual(result.returncode, 2)
        self.assertIn(message, result.stderr)
        self.assertIn("floorplan: 0 passed, 1 failed", result.stdout)

    def test_missing_database(self):
        self.check(run("--database", "/nonexistent"), "cannot read /nonexistent/tilegrid.json")

    def test_missing_region(self):
        self.check(run("--region", "/nonexistent/floorplan.txt"), "cannot read /nonexistent/floorplan.txt")

    def test_missing_core(self):
        self.check(run("--core", "/nonexistent/pack.log"), "cannot read /nonexistent/pack.log")

    def test_bad_regions(self):
        cases = [
            ("unparsed line", (r"^(core\s+band\s+2-124\s+10-85)", r"\1 extra"), "expected 'core|shell"),
            ("range outside the grid", (r"^(core\s+band\s+)2-124", r"\g<1>2-127"), "outside 0-126"),
            ("reversed range", (r"^(core\s+band\s+2-124\s+)10-85", r"\g<1>82-10"), "outside 0-95 or reversed"),
            ("shells overlap", (r"^(shell\s+link_left\s+2-21\s+)23-57", r"\g<1>9-57"), "shells link_left and top overlap"),
            ("shell without need", (r"^need\s+top.*$", ""), "shell top has no need line"),
            ("need without shell", (r"^(need\s+top.*)$", r"\1\nneed spare 10 0"), "need for shell spare"),
            ("no core", (r"^core.*$", ""), "no core rectangle"),
        ]
        for title, (pattern, replacement), message in cases:
            with self.subTest(title):
                self.check(run(region=edited(pattern, replacement)), message)

    def test_bad_core_files(self):
        cases = [
            ("empty log", "Info: Packing IOs..\n", "neither a nextpnr utilisation table nor yosys statistics"),
            ("table without EBRs", re.sub(r".*DP16KD.*\n", "", PACK_LOG.format(ebr=0, ff=1, comb=1)),
             "utilisation table lacks DP16KD"),
            ("statistics without LUTs", YOSYS_STAT.replace("LUT4", "LUT5"), "without LUT4 or TRELLIS_FF"),
            ("synthesis log with two statistics", YOSYS_STAT + YOSYS_STAT, "2 statistics sections"),
        ]
        for title, text, message in cases:
            with self.subTest(title):
                self.check(run(core=text), message)


class YosysStatistics(unittest.TestCase):
    def test_fit_is_undecided(self):
        result = run(core=YOSYS_STAT)
        self.assertEqual(result.returncode, 1)
        self.assertIn("yosys statistics", result.stdout)
        self.assertRegex(result.stdout, r"core logic cells\s+56424 sites, need 47600 \+ a tenth = 52360\s+UNDECIDED")
        self.assertRegex(result.stdout, r"core RAM write ports\s+7053 sites, need 600 \+ a tenth = 660\s+PASS")
        self.assertIn("floorplan: 13 passed, 1 failed", result.stdout)

    def test_shortfall_is_shown(self):
        result = run(core=YOSYS_STAT.replace("30000   LUT4", "60000   LUT4"))
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"core logic cells\s+56424 sites, need 77600 \+ a tenth = 85360\s+FAIL")


if __name__ == "__main__":
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    outcome = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len({test.id().split(" ")[0] for test, _ in outcome.failures + outcome.errors})
    print(f"test_floorplan: {outcome.testsRun - failed} passed, {failed} failed")
    sys.exit(0 if outcome.wasSuccessful() else 1)
