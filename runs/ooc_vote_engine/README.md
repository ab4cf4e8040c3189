# Vote engine, out-of-context timing

The vote engine of one quadrant is placed and routed alone on the LFE5U-85F-8BG554 with a 120 MHz target on `clk`, a third above the 90 MHz of `clk_core`, to leave room for the full device. Every figure below comes from

    make -f flow/ooc/ooc.mk ooc UNIT=vote_engine BUILD=build

which synthesizes with `synth_ecp5` (yosys 0.69, wide LUTs enabled) and runs nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static --threads 1` on seeds 1, 2 and 3 side by side. `flow/ooc/check_report.py` reads each report and fails when a clock is below the target or a section is missing. The reports of the final run are kept here as `seed1.json` to `seed3.json`. Other rows of the table name their own commands.

## Result

The final run has the row tag in the accumulator (run 5 below). Before is run 4, rerun on the sources without the tag with `BUILD=build/vote_rtl/rowrule/before`, which gave the recorded figures exactly.

| Resource | Before | After | Budget |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 3,242 | 3,298 | about 4,200 LUTs |
| TRELLIS_FF | 2,726 | 3,050 | |
| DP16KD | 16 | 16 | 16 |
| MULT18X18D | 12 | 12 | 12 |

| Seed | Fmax `clk` before (MHz) | Fmax `clk` after (MHz) | Target (MHz) | Check after |
|---|---|---|---|---|
| 1 | 164.34 | 174.67 | 120 | pass |
| 2 | 176.06 | 169.72 | 120 | pass |
| 3 | 175.93 | 176.65 | 120 | pass |

Worst paths of the final run, from the nextpnr logs of seeds 1 and 2:

    clk-to-q  0.40  0.40 Source lane[6].lane.sine_3_TRELLIS_FF_Q_12.Q
     routing  1.17  1.57 Net lane[6].lane.sine_3[7] (77,62) -> (73,58)
       logic  3.07  4.64 Source lane[6].lane.sine_3_MULT18X18D_B9.P28
     routing  1.09  5.72 Net lane[6].lane.sine_3_MULT18X18D_B9_P9[28] (73,58) -> (73,59)
       setup  0.00  5.72 Source lane[6].lane.product_4_TRELLIS_FF_Q_7.M

    clk-to-q  4.26  4.26 Source accumulator.bank[3].page[0].ram.memory.0.0.DOB15
     routing  1.63  5.89 Net accumulator.bank[3].page[0].read_data[15] (73,22) -> (73,41)
       setup  0.00  5.89 Source accumulator.bank[3].stored[0]_TRELLIS_FF_Q_10.M

Seeds 1 and 3 end on a multiplier. Yosys maps each product to a MULT18X18D with its input and output registers unused, so such a path is fabric register, 3.07 ns of multiplier and the fabric register behind it. Seed 2 ends on a block RAM read into its register, with no logic between them, so the 4.26 ns clock-to-output of the DP16KD sets it. No seed reports the tag compare or the count increment as its worst path.

## Runs and fixes

The first synthesis placed the four row and sine tables in block RAM, giving 26 DP16KD against a budget of 16. Each sine table drove its multiplier straight from the RAM output, and every seed failed:

    clk-to-q  4.10  4.10 Source lane[7].lane.sine_3_DP16KD_DOA9.DOA0
     routing  1.80  5.90 Net lane[7].lane.sine_3[0] (64,46) -> (69,34)
       logic  3.07  8.97 Source lane[7].lane.sine_3_MULT18X18D_B9.P31
    ERROR: Max frequency for clock 'clk': 101.57 MHz (FAIL at 120.00 MHz)

The generated table package now marks every table `rom_style = "logic"`, so the block RAMs hold only votes and the sine value reaches the multiplier from a fabric register. That run is row 1 below. It was reproduced for this record with a copy of the table package that lacks the attribute, through `yosys -p "read_slang <sources> --top vote_engine; synth_ecp5 -top vote_engine -json vote_engine.json"` and the nextpnr command above.

After the pad range rule was added (a cluster whose pad lies beyond its row casts no vote), seeds 1 and 2 fell to 158.9 and 155.6 MHz. The register after the first multiplier had been placed next to the second multiplier, 22 rows away from the first:

       logic  3.07  4.41 Source map.gain_3_MULT18X18D_A9.P22
     routing  1.88  6.29 Net map.gain_3_MULT18X18D_A9_P9[22] (62,34) -> (62,56)

In the full device the three multiplier rows are 24 rows apart, and the multipliers of one engine can land in different rows. A second register stage now follows each product that feeds another multiplier, so the row-to-row hop is register to register. The map pipeline grows from 11 to 13 cycles, which only delays the end of an event's votes and is covered by the drain count. The gain of the final run over row 3 is within the spread between seeds, because the placer works only against the 120 MHz target and leaves paths with slack where they fall.

| Run | Command difference | LUT | FF | DP16KD | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| 1. tables in block RAM | table package without the attribute | 1,791 | 2,466 | 26 | 101.57, 101.53, 100.15 (fail) |
| 2. tables in LUTs | none | 3,183 | 2,605 | 16 | 176.74, 176.03, 175.35 |
| 3. pad range rule added | none | 3,234 | 2,614 | 16 | 158.93, 155.62, 176.68 |
| 4. register after chained products | none | 3,242 | 2,726 | 16 | 164.34, 176.06, 175.93 |
| 4 with `-nowidelut` | `OOC_SYNTH_OPTIONS=-nowidelut` | 3,407 | 2,726 | 16 | 175.16, 176.24, 169.98 |
| 5. row tag in the accumulator | none | 3,298 | 3,050 | 16 | 174.67, 169.72, 176.65 |

Wide LUTs stay enabled, because they save 165 LUTs (5 %) on the same sources and both settings meet the target on every seed.

The vote rule then changed so that a cell counts the rows that voted for it, not the clusters. Every cell now holds a 17-bit word, the 11-bit count in bits 10:0 and a 6-bit row tag (local row + 1, 0 after a clear) in bits 16:11, which still fits one DP16KD in its 1,024 × 18 mode. The local row leaves the map as the tag and travels with every vote through the lanes and the accumulator stages, beside the page bit. The tag compare drives the carry-in of the count increment in the stage that held the plain increment, so the write-back still follows the read by four cycles and the drain count is unchanged. A vote from the row already in the tag is written back unchanged rather than skipped. This keeps every block RAM read paired with its write, which the testbench monitor requires within seven cycles. The run adds 324 flip-flops and 56 LUTs to run 4. The scan port still delivers the 11 count bits per bank, and the scan and the clear write the whole word to zero.

## Simulation

`make -f tb/unit/vote_engine/vote.mk vote-test BUILD=build` passed 17 of its 18 runs on the final sources. Every page equalled the reference model, write-back came at most four cycles after the read on every bank, and both planted faults were caught. The same testbench, built by hand on the sources of run 4 and run as `nominal` on quadrant 1 and `stage_cycles` on quadrant 0, found 0 of 16 pages equal to the model in each (1,249 of 8,192 cells differ in the first page of quadrant 1), so it separates the two vote rules.

The failing run is `verilator-stage_cycles_q0`:

    FAIL: 16 of 16 pages ready up to 6 cycles after the vote stage's 8N + 20

It fails by the same six cycles on the sources of run 4, so the row tag did not cause it. The vote map grew from 11 to 13 stages in run 4, and a page is ready up to 26 cycles after the last cluster's slots. Either the stage budget of 20 cycles or the pipeline depth must change. This is open.

## Not covered

The ports are unconstrained out of context, so the input handshake (`in_ready` follows `in_end` through one LUT) and the scan outputs are timed only in the full build. The clock is routed as an ordinary net here, not on the global network. The nextpnr log reports no hold analysis and no reset recovery, so neither is checked by this flow. Placement congestion from the other quadrants and the pinned shell is absent, so these figures are an upper bound for the full device. The peak threshold register and its reset value of 30 lie outside this unit and are not part of these runs.

## After the front-end area change

The accumulator's clear and scan share one address counter, and its read port zeroes the cells it
sweeps, so the write port serves the votes alone (commit 6f520a7). On those sources
`make -f flow/ooc/ooc.mk ooc UNIT=vote_engine OOC_SEEDS="1 2"` gave 2,179 `TRELLIS_COMB`, 2,228
flip-flops, 17 EBRs and 12 multipliers, and 159.21 and 167.06 MHz against 120 MHz. The vote engine
testbench passes 18 of 18 with the hazard assertion.

## Fewer logic cells

Variant A fills 92 % of the device's logic cells, so the vote engine was reduced again with every
output and cycle count kept. Each step was synthesized alone with `flow/ooc/synth.tcl` and packed
with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only`. The final
sources were then run with `make -f flow/ooc/ooc.mk ooc UNIT=vote_engine OOC_SEEDS="1 2"`. The
starting point is main at fe0a57e, which packs to the 2,179 cells and 2,228 flip-flops of the
section above.

Most cells were in the six lanes that formed S[m] in logic, about 150 each for the 129-entry
deficit table, the magnitude negation and the final adder, and in the map's row tables, which
forced entry 0 for rows outside the quadrant and so depended on seven inputs instead of six.

The sine block RAM now serves lanes 0 to 3, a pair of lanes two angle bins apart on each port.
The word at address m holds E[m] = 128 m − S[m] in 11 bits and the step E[m] − E[m − 2] (0 to 31)
in 5 bits, so each lane forms its S with one 15-bit subtraction from a registered word. The
address is presented one stage earlier than before, so the lane latency is unchanged. The table
has 512 words because the second lane of a pair still votes when its neighbour's m is 128 or 129,
and it remains one DP16KD. Of the logic lanes, lanes 5 and 7 drop their deficit tables and add a
5-bit step table, addressed by their own m, to the signed deficit of lanes 4 and 6.

The map now reads its row tables by local row alone, and the entries of rows outside the quadrant
repeat the last row, because such a row casts no vote. It forms t3 = (t2 × t) >> 16 in one
multiplier, since t2 is at most 2,037 for a cluster that votes, which removes the split product
and its 37-bit adder. The atan terms work on 12 bits, phi on 16, and the + 63 of J moved into the
lanes' index adder, which already had a constant operand. A cluster that casts no vote can give
a different base and slope than before, but neither is ever used.

A compare written as `a <= b` or `a > b` is built by yosys with an extra equality term. Sixteen
11-bit compares packed to 436 cells written as `a > b` and to 242 written as `b < a` (a test
module outside the repository). The map's pad check is written as a less-than for this reason.

| Step | `TRELLIS_COMB` | FF |
|---|---|---|
| main at fe0a57e | 2,179 | 2,228 |
| pad check as a less-than | 2,155 | 2,228 |
| four lanes on the sine block RAM | 1,936 | 2,232 |
| t3 in one multiplier, narrower map adders | 1,883 | 2,207 |
| step tables in lanes 5 and 7 | 1,799 | 2,177 |
| row tables by local row | 1,616 | 2,174 |

Two further steps cost cells and were dropped. Lanes 5, 6 and 7 all built on lane 4 with steps of
two, four and six bins packed to 1,816 instead of 1,799, and a deficit table addressed by the
unclamped 8-bit magnitude packed to 1,636 instead of 1,616.

| Resource or seed | main at fe0a57e | This change |
|---|---|---|
| `TRELLIS_COMB` | 2,179 | 1,616 |
| TRELLIS_FF | 2,228 | 2,174 |
| DP16KD | 17 | 17 |
| MULT18X18D | 12 | 12 |
| Fmax `clk`, seed 1 | 159.21 MHz | 155.67 MHz |
| Fmax `clk`, seed 2 | 167.06 MHz | 156.42 MHz |

Both seeds pass the 120 MHz check. Seed 1 ends on a lane multiplier:

    clk-to-q  0.40  0.40 Source lane[4].lane.slope_4_TRELLIS_FF_Q_11.Q
       logic  3.07  5.54 Source lane[5].lane.sine_4_MULT18X18D_B9.P27
       setup  0.00  6.42 Source lane[5].lane.product_5_TRELLIS_FF_Q_7.M

`make vote-test` passed 18 of 18 on the final sources, with the hazard assertion and both planted
faults caught. The same Verilator build ran the `nominal` test of every quadrant on 1,000 events
from `vote_vectors --events 1000` (the `vote-long` vectors), and each passed 15 of 15 with every
page equal to the model, write-back at most four cycles after the read and every page ready at
most 0 cycles after 8N + 26. The accumulator, its banks and its assertions are unchanged. The full
`vote-long` target was not run.

Over the three units this is 1,045 fewer logic cells per quadrant out of context (vote engine 563,
peak finder 427, hit list 55, in the peak finder record). Variant A built from these sources with
`make -f flow/flow.mk pack VARIANT=A` packs to 73,077 `TRELLIS_COMB`, 61,052 flip-flops, 184
DP16KD and 96 MULT18X18D, and `check_pack` passes. The whole-design record lists 77,073 logic
cells for commit 09f2a68. Main at fe0a57e was not packed for this record, so not all of that
difference is this change.
