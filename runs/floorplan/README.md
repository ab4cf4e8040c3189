# Floorplan capacity check

The core region and shell strips of `constraints/floorplan.txt` were counted from the Trellis
database of the LFE5U-85F by `flow/floorplan.py` and checked against the planned core of variant A
and against the cores of both variants as synthesized at commit `61867d6` (the RTL was unmodified
when both syntheses started and changed only afterwards). The cores were synthesized alone and
packed without constraints:

    yosys -q -l build/floorplan/V/yosys.log -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v \
      $(tr '\n' ' ' < flow/sources.f) --top core_top -G VARIANT=\"V\"; \
      synth_ecp5 -top core_top -json build/floorplan/V/core.json; tee -o build/floorplan/V/core_stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/floorplan/V/core.json --pack-only \
      --threads 1 --log build/floorplan/V/pack.log
    python3 flow/floorplan.py
    python3 flow/floorplan.py --core build/floorplan/A/pack.log
    python3 flow/floorplan.py --core build/floorplan/B/pack.log
    python3 flow/tests/test_floorplan.py

Synthesis took 673 s (A) and 337 s (B), packing about 13 s each. The packing of the core alone
shows its 734 port bits as 734 of 365 TRELLIS_IO, which the check ignores.

## Results

Planned core of variant A, `11 passed, 0 failed`:

    floorplan: core logic cells                56424 sites, need 38800 + a tenth = 42680  PASS
    floorplan: core DP16KD                       176 sites, need 148 + a tenth = 163  PASS
    floorplan: core MULT18X18D                   140 sites, need 96 + a tenth = 106  PASS

Variant A's core as built, `12 passed, 2 failed`, exit 1:

    Info:         TRELLIS_COMB:   87035/  83640   104%
    Info:         TRELLIS_RAMW:    1288/  10455    12%
    floorplan: core logic cells                56424 sites, need 89611 + a tenth = 98573  FAIL
    floorplan: core flip-flops                 56424 sites, need 71428 + a tenth = 78571  FAIL
    floorplan: core DP16KD                       176 sites, need 152 + a tenth = 168  PASS
    floorplan: core MULT18X18D                   140 sites, need 96 + a tenth = 106  PASS

Variant B's core as built, `14 passed, 0 failed`:

    floorplan: core logic cells                56424 sites, need 49328 + a tenth = 54261  PASS
    floorplan: core flip-flops                 56424 sites, need 47493 + a tenth = 52243  PASS
    floorplan: core DP16KD                       176 sites, need 125 + a tenth = 138  PASS

The self-test ended with `test_floorplan: 14 passed, 0 failed`. It compares every site that the
script reads with the bels that `nextpnr-ecp5 --85k` lists, and they agree.

## Region

The first region ended the core band at row 82 and gave the bottom strip rows 83 to 93. Variant B's
core then passed with 123 logic cells to spare. The bottom strip was only 37 % full, so it now
starts at row 86 and keeps rows 82 to 85 only in columns 87 to 124, where its 16 EBRs are.

| Figure | Bottom strip rows 83 to 93 | Rows 86 to 93, columns 87 to 124 from row 82 |
|---|---|---|
| core logic cells | 54,384 | 56,424 |
| B's need with a tenth | 54,261 | 54,261 |
| B's spare | 123 | 2,163 |
| bottom strip logic cells, fill | 10,824, 37 % | 8,784, 45 % |
| core EBRs, multipliers | 176, 140 | 176, 140 |

## Bad input

A synthesis log was at first taken as yosys statistics. It holds three statistics sections, which
the parser added up into a need of 129,102 logic cells and 500 EBRs. The parser now accepts exactly
one section and refuses the log:

    floorplan: FAIL: build/floorplan/B/yosys.log: 3 statistics sections, expected one flattened module
    floorplan: 0 passed, 1 failed

(exit 2). A region whose core band runs to row 96 is refused in the same way
(`range 10-96 is outside 0-95 or reversed`).

The yosys statistics of B's core give 43,034 logic cells before packing, which leaves the fit
undecided (`UNDECIDED, synthesis count is a lower bound`, `13 passed, 1 failed`). For A they give
80,087, already a shortfall.

## Not checked

The region is not a placement constraint yet, and no placement or route has used it. Whether the
strips route at their fill, and the fabric paths of the SDRAM pins in rows 71 to 86 that lie
beside the core region, are open. The strips' needs are out-of-context figures plus estimates
(registers 1,200, half of 900 per side), and the shell's boundary registers are counted in no
strip. Variant A's core must shrink by 43 % of its logic cells before it fits the region with its
tenth.
