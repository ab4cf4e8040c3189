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

## After the area reductions

Both cores were synthesized and packed again from commit `142243c`, whose RTL equals that of
`6c3e8df` (the area reductions of variant A, the front end and the link receiver). The two runs
went in parallel, with the flow's own targets:

    make BUILD=build/h_review floorplan-test
    make -f flow/flow.mk BUILD=build/h_review floorplan-check
    make -f flow/flow.mk BUILD=build/h_review VARIANT=A core-pack
    make -f flow/flow.mk BUILD=build/h_review VARIANT=B core-pack
    make -f flow/flow.mk BUILD=build/h_review floorplan-check CORE_LOG=build/h_review/core/A/pack.log
    make -f flow/flow.mk BUILD=build/h_review floorplan-check CORE_LOG=build/h_review/core/B/pack.log

Synthesis and packing took 574 s (A) and 304 s (B). `sdram_ctrl.sv`, `sdram_phy.sv` and
`tmc_top.sv` changed in the work tree while they ran, after yosys had read its sources, and none of
them is inside `core_top`. The self-test again ended with `test_floorplan: 14 passed, 0 failed`,
and the planned core still passes (`11 passed, 0 failed`).

Variant A's core, `12 passed, 2 failed`, exit 1:

    Info:         TRELLIS_COMB:   62450/  83640    74%
    Info:         TRELLIS_RAMW:    1308/  10455    12%
    floorplan: core logic cells                56424 sites, need 65066 + a tenth = 71573  FAIL
    floorplan: core flip-flops                 56424 sites, need 48954 + a tenth = 53850  PASS
    floorplan: core DP16KD                       176 sites, need 164 + a tenth = 181  FAIL
    floorplan: core MULT18X18D                   140 sites, need 96 + a tenth = 106  PASS

Variant B's core, `14 passed, 0 failed`:

    floorplan: core logic cells                56424 sites, need 43321 + a tenth = 47654  PASS
    floorplan: core flip-flops                 56424 sites, need 35474 + a tenth = 39022  PASS
    floorplan: core DP16KD                       176 sites, need 129 + a tenth = 142  PASS

| Core figure | A at `61867d6` | A at `142243c` | B at `61867d6` | B at `142243c` | Region |
|---|---|---|---|---|---|
| logic cells | 89,611 | 65,066 | 49,328 | 43,321 | 56,424 |
| with a tenth | 98,573, FAIL | 71,573, FAIL | 54,261, PASS | 47,654, PASS | |
| flip-flops | 71,428, FAIL | 48,954, PASS | 47,493, PASS | 35,474, PASS | 56,424 |
| DP16KD | 152, PASS | 164, FAIL | 125, PASS | 129, PASS | 176 |
| MULT18X18D | 96, PASS | 96, PASS | 48, PASS | 48, PASS | 140 |

A's logic cells fell by 27 % and its flip-flops by 31 %, so the flip-flops now fit. The logic cells
are still 1.7 times the planned 38,800 and 115 % of the region before the tenth. A's block RAMs
rose from 152 to 164, and with the tenth they now exceed the region's 176 as well. To pass, A's
core must come down to 51,294 logic cells (21 % fewer) and 160 EBRs. B's core keeps 8,770 logic
cells of the region unused after its tenth. The yosys statistics give 58,280 logic cells before
packing for A, already a shortfall, and 37,171 for B, which the check reports as undecided.

## After the second area reduction

Variant A's core was packed again from commit `426e595` (vote engine, peak finder, hit list, coder,
fit and a window store in block RAM) with the flow's own targets:

    make -f flow/flow.mk core-pack VARIANT=A BUILD=<folder>
    make -f flow/flow.mk floorplan-check BUILD=<folder> CORE_LOG=<folder>/core/A/pack.log

`12 passed, 2 failed`, exit 1:

    floorplan: core logic cells                56424 sites, need 49516 + a tenth = 54468  PASS
    floorplan: core flip-flops                 56424 sites, need 47293 + a tenth = 52023  PASS
    floorplan: core RAM write ports             7053 sites, need 540 + a tenth = 594  PASS
    floorplan: core DP16KD                       176 sites, need 180 + a tenth = 198  FAIL
    floorplan: core MULT18X18D                   140 sites, need 132 + a tenth = 146  FAIL

| Core figure of A | `142243c` | `426e595` | Region |
|---|---|---|---|
| logic cells | 65,066 | 49,516 | 56,424 |
| with a tenth | 71,573, FAIL | 54,468, PASS | |
| flip-flops | 48,954, PASS | 47,293, PASS | 56,424 |
| DP16KD | 164, FAIL | 180, FAIL | 176 |
| MULT18X18D | 96, PASS | 132, FAIL | 140 |

A's core now fits the region's logic cells with its tenth. The trade was logic cells for block
RAM and multipliers: the window store moved into 16 block RAMs and the fit and coder took 36 more
multipliers, so A now exceeds the region's block RAMs even before the tenth and its multipliers
with the tenth. The device still has room (200 of 208 block RAMs and 132 of 156 multipliers for
the whole of A), but only if the core takes block RAMs of row 82 or the shell strips beyond the
region.

## After the block RAM and multiplier reduction

Both cores were packed from the sources of this change, commit fb6eb32 with variant A's block RAM
and multiplier reduction (`runs/ooc_variant_a/area.md`, Block RAMs and multipliers). The core
sources of fb6eb32 equal those of `426e595`, so the figures of the last section are the "before".

    make -f flow/flow.mk core-pack VARIANT=A BUILD=<folder>
    make -f flow/flow.mk core-pack VARIANT=B BUILD=<folder>
    make -f flow/flow.mk floorplan-check BUILD=<folder> CORE_LOG=<folder>/core/A/pack.log
    make -f flow/flow.mk floorplan-check BUILD=<folder> CORE_LOG=<folder>/core/B/pack.log

Variant A's core, `13 passed, 1 failed`, exit 1:

    Info:         TRELLIS_COMB:   49798/  83640    59%
    Info:         TRELLIS_RAMW:     540/  10455     5%
    floorplan: core logic cells                56424 sites, need 50878 + a tenth = 55966  PASS
    floorplan: core flip-flops                 56424 sites, need 47523 + a tenth = 52276  PASS
    floorplan: core RAM write ports             7053 sites, need 540 + a tenth = 594  PASS
    floorplan: core DP16KD                       176 sites, need 172 + a tenth = 190  FAIL
    floorplan: core MULT18X18D                   140 sites, need 120 + a tenth = 132  PASS

Variant B's core, `14 passed, 0 failed`:

    floorplan: core logic cells                56424 sites, need 39026 + a tenth = 42929  PASS
    floorplan: core flip-flops                 56424 sites, need 34738 + a tenth = 38212  PASS
    floorplan: core DP16KD                       176 sites, need 129 + a tenth = 142  PASS
    floorplan: core MULT18X18D                   140 sites, need 48 + a tenth = 53  PASS

B's core was packed before the last revision of A's window store, which changed only the
half-row store that B does not build. It was also packed from commit fb6eb32 itself, with the
same targets run in an export of that commit.

| Core figure | A at `426e595` | A, this change | B at fb6eb32 | B, this change | Region |
|---|---|---|---|---|---|
| logic cells | 49,516 | 50,878 | 39,063 | 39,026 | 56,424 |
| with a tenth | 54,468, PASS | 55,966, PASS | 42,970, PASS | 42,929, PASS | |
| flip-flops | 47,293, PASS | 47,523, PASS | 34,738, PASS | 34,738, PASS | 56,424 |
| DP16KD | 180, FAIL | 172, FAIL | 129, PASS | 129, PASS | 176 |
| MULT18X18D | 132, FAIL | 120, PASS | 48, PASS | 48, PASS | 140 |

A's multipliers now fit the region with their tenth, with 8 to spare. Its block RAMs still do not,
because 172 with a tenth is 190 against 176, so the core must lose 12 more (three per quadrant) to
reach 160. The trade was 1,362 logic cells for 8 block RAMs and 12 multipliers, and A's logic cells now
leave 416 of the 51,294 that pass with a tenth. Variant B builds its own window store and none
of variant A's units, and its core moved by 37 logic cells, within the scatter of synthesis.

## Prediction table in three EBRs

Variant A's core was packed from the sources of the prediction table change (variant A chapter,
Memories and multipliers) and, for the "before" column, from an export of commit 75af798, on
which that change is based. Both runs used the flow's own targets, which now read the packed core
by themselves:

    make -f flow/flow.mk core-pack floorplan-check VARIANT=A

Synthesis and packing took 9 min 27 s on the sources of the change. On them the check ends with
`14 passed, 0 failed`:

    Info:         TRELLIS_COMB:   49414/  83640    59%
    Info:         TRELLIS_RAMW:     644/  10455     6%
    floorplan: core logic cells                56424 sites, need 50702 + a tenth = 55773  PASS
    floorplan: core flip-flops                 56424 sites, need 46955 + a tenth = 51651  PASS
    floorplan: core RAM write ports             7053 sites, need 644 + a tenth = 709  PASS
    floorplan: core DP16KD                       176 sites, need 160 + a tenth = 176  PASS
    floorplan: core MULT18X18D                   140 sites, need 120 + a tenth = 132  PASS

On commit 75af798 it ends with `12 passed, 2 failed`:

    floorplan: core logic cells                56424 sites, need 52352 + a tenth = 57588  FAIL
    floorplan: core DP16KD                       176 sites, need 172 + a tenth = 190  FAIL

| Core figure of A | 75af798 | This change | Region |
|---|---|---|---|
| `TRELLIS_COMB` | 51,064 | 49,414 | |
| logic cells | 52,352 | 50,702 | 56,424 |
| with a tenth | 57,588, FAIL | 55,773, PASS | |
| flip-flops | 48,543, PASS | 46,955, PASS | 56,424 |
| DP16KD | 172, FAIL | 160, PASS | 176 |
| MULT18X18D | 120, PASS | 120, PASS | 140 |

The commit before the change failed in logic cells as well. The overlap of the fit and the coder
and the timing changes had brought A's core from the 50,878 logic cells of the last section to
52,352, which no earlier record had packed. The change takes 1,650 logic cells and 1,588
flip-flops out of the core, mostly in the coder, which compares four tracks per beat instead of
eight and carries four predicted times through its pair and merge stages instead of eight. With
the tenth A's core now needs exactly the region's 176 EBRs, so no EBR is left to spare, and 651
logic cells.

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
strip. Variant A's core fits the region's logic cells and, on the sources of the block RAM and
multiplier reduction, its multipliers, but needs 14 more block RAMs than the region holds with its
tenth. With the prediction table in three EBRs it fits every resource with its tenth, the EBRs with
none to spare.
