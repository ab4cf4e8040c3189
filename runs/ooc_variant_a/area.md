# Variant A fit area

The fit of one quadrant (`a_fit` with its reader, solver, product unit and divider) took 7,496
`TRELLIS_COMB` and 6,655 flip-flops after the first reduction (run 13). The target for this
reduction was at most 5,000 `TRELLIS_COMB` and 4,500 flip-flops with the same 12 multipliers and at
most one more EBR. After the changes below the fit takes 4,973 `TRELLIS_COMB` and 4,366 flip-flops,
with 9 EBRs and 12 multipliers (packing of the out-of-context run below). The variant A unit
testbench, which compares every fragment with the model, passes on these sources.

## Measurement

Every change was synthesized on a copy of the sources and packed by nextpnr, whose
`TRELLIS_COMB` count is final at packing. The last run was placed with the flow of `flow/ooc/`:

```
yosys -p "read_slang <sources of flow/ooc/a_fit.f> --top a_fit; synth_ecp5 -top a_fit -json a_fit.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only --json a_fit.json
make -f flow/ooc/ooc.mk ooc UNIT=a_fit OOC_SEEDS="1 2" BUILD=build/area_fit/final
UNIT=a_fit_solve OUT=build/area_fit/units yosys -q -c runs/ooc_variant_a/unit_stat.tcl
python3 runs/ooc_variant_a/breakdown.py build/area_fit/final/ooc/a_fit/a_fit.json
```

The packed netlist explains the count exactly. A `TRELLIS_COMB` is a LUT4, half a `CCU2C`, a
quarter of a `TRELLIS_DPR16X4` or one of its two write-port cells, so a distributed RAM of 16 x 4
costs 6. `PFUMX` and `L6MUX21` cost nothing. nextpnr adds one `CCU2C` to every carry chain that
starts from a constant carry-in and one to every chain whose carry-out is used as a signal, which
made 296 extra cells in run 13 and 174 in the last run. A compare or a short counter therefore
costs about four cells more than its LUTs suggest, and a distributed RAM delay line saves
flip-flops only, at 6 cells per 4 bits.

| Submodule, synthesized alone | LUT4 before | CCU2C before | FF before | LUT4 after | CCU2C after | FF after |
|---|---|---|---|---|---|---|
| `a_fit_solve` with product unit and divider | 923 | 365 | 1,070 | 825 | 187 | 799 |
| of it `a_fit_divider` | 536 | 137 | 306 | 162 | 39 | 125 |
| of it `a_fit_product` | 83 | 37 | 278 | 83 | 37 | 278 |
| `a_fit_reader` | 59 | 12 | 97 | 59 | 12 | 97 |

Split of the flat netlist of the last run by `breakdown.py` (yosys cells before packing):

| Structure | LUT4 | CCU2C | FF | RAM |
|---|---|---|---|---|
| solver | 655 | 170 | 799 | - |
| window compares and sums of pass 1 and the time fit | 459 | 186 | 265 | 36 TRELLIS_DPR16X4 |
| pass 2 nearest-track selection | 293 | 94 | 260 | - |
| fine prediction | 210 | 60 | 1438 | - |
| pass 2 pick store | 236 | 23 | 178 | 3 DP16KD |
| multiplier operands | 271 | 1 | 267 | - |
| sequence, track registers, other | 208 | 23 | 115 | - |
| track parameters and record port | 193 | 3 | 52 | 22 TRELLIS_DPR16X4 |
| time fit sweeps | 127 | 28 | 262 | - |
| prediction table ports | 103 | 16 | 86 | 6 DP16KD |
| pass 1 conformal point | 52 | 26 | 487 | - |
| reader | 50 | 13 | 56 | 9 TRELLIS_DPR16X4 |
| final times | 63 | 7 | 101 | - |
| total | 2919 | 651 | 4366 | |

## Track record port

The fit no longer exports the sixteen records as 1,328 flip-flops. The coder reads one record a
cycle by track.

| Signal | Direction | Meaning |
|---|---|---|
| `record_track[3:0]` | coder to fit | track whose record is read |
| `record_data[82:0]` | fit to coder | record of the track addressed in the previous cycle: peak 82:70, C1 69:52, K 51:34, B 33:16, Z 15:0 |

`record_data` is a register behind three distributed RAMs that the fit already needs: the peak
words (loaded one a cycle during pass 1, while the window store still holds them), the conformal
lines and the time lines. A time line that no solve has written reads as zero, as the cleared
registers did. From `tracks_valid` until `tracks_release` no phase of the fit uses the read
addresses, so every cycle answers the address of the cycle before, and the content for every
track below T equals the old `track_records[t]`. For an event that is not fitted (more than 16
peaks or none) the records are not defined. The old port read all peak registers, including
those of such events, but the coder sends no records then.

## Changes

Every change keeps the arithmetic of the variant A chapter. The runs are numbered on from
run 13 (run 14 is run 13 again).

1. Record port as above (run 15).
2. The divider gives one quotient bit a cycle (run 16). The first of its 21 steps compares
   dividend bits 63:20 with the divisor and is the overflow test, so the prepare cycle and the
   multiples of the divisor are gone. A division takes 10 cycles more, about 80 cycles per track.
3. The fallback slope by angle and offset by curvature are initial contents of picks words whose
   row field (48 to 63) no row uses, and the fit reads them during the solve's first products.
   Pass 2 compares four tracks a cycle, so a cluster takes four cycles instead of two when the
   event has more than eight tracks. Long pipelines went into distributed RAM delay lines (run 17,
   the row scale's line mapped in run 19). Runs 25 and 26 put them back into flip-flops, because
   each RAM of 16 x 4 costs 6 cells and the flip-flops were below their target by then.
4. The time fit keeps one set of sums (run 18). A first sweep of round 0 sums the rows with one
   pick. With fewer than three of them the track is swept again over every picked row, which is
   the sum that round 0 falls back to.
5. The prediction writes each entry's arc length and pad bits 11:9 into a second half of the picks
   word (run 20, one more EBR). The time fit and the final times read them there by track and row,
   so the eight arc-length lanes, their table words, the lane selects and the look-ahead of the
   final times are gone.
6. The window test `|pad - center| <= half` is `0 <= pad + half - center <= 2 half`, with the sum
   shared by the eight lanes (run 21). Pass 1 takes the row's pad count, gain and scale from
   further spare picks words instead of three tables in logic, one pipeline stage earlier.
7. Clamps test the sign bits instead of comparing (run 22), and the solver's offset product
   takes the constant centre row as the chunked operand, one chunk long.
8. The time-fit picks go through the adders and word 0 of the pass 1 sums memory (run 23), which
   the solver reads in both phases. A sweep marks the word fresh as it begins.
9. The sweeps and the final times share the time-line registers, multiplier 7 and the time clamp,
   and the solver's two differences share one subtractor (run 24).
10. Pass 1 starts reading one cycle after the start, from the event registers (run 26). Small
    compares are written on bits (run 27). The pad window is applied to the best two keys only,
    together with the pick window, because the tracks within it come first in the key order
    (run 28).
11. The solver's start and the sweep sequence no longer wait on a read of the sums memory: the
    pick count up to three is a register of its own (runs 29 and 30).

Two attempts were dropped. A registered sums address let yosys merge the register into the
memory's read port, and the bypass logic it added cost 436 cells. Reading pass 2's pad count from
the table was not tried, because pass 2 uses the table port every cycle.

## Results

Out-of-context runs (`make -f flow/ooc/ooc.mk ooc UNIT=a_fit OOC_SEEDS="1 2"`, nextpnr at 120 MHz,
`--placer static`). The first row is the area reduction above, the second the timing changes
below (run 33):

| Unit | Sources | `TRELLIS_COMB` | FF | EBR | Mult | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| `a_fit` | area reduction | 4,973 | 4,366 | 9 | 12 | 111.86 MHz, missed | 104.77 MHz, missed |
| `a_fit` | pass 1 decisions from registers | 5,048 | 4,363 | 9 | 12 | 123.53 MHz, met | 120.48 MHz, met |
| `a_coder` | area reduction | 3,504 | 1,932 | 4 | 0 | 125.98 MHz, met | 134.99 MHz, met |

The worst path of the area-reduced fit (seed 2, 9.55 ns, of it 6.97 ns routing) ran from
`update_mask` through the carry chain of `update_mask & (update_mask - 1)` and five LUT levels
back into the pass 1 pipeline. `select_advance` was computed from that test in the same cycle
and enables every pass 1 register, ten multiplier outputs, the picks memory port and the reader.
It is now a register, decided a cycle ahead from registers only. The window compare moved from
stage 9 to stage 8 (the window store is read two stages ahead), stage 9 holds its hits in
`window_hits`, and the one- and two-bit tests on the masks are LUT logic. The next worst path
was the read-modify-write of the sums memory behind its address multiplexer (run 32, 105.12 and
104.52 MHz), so `sums_address` is now a register as well (run 33). The sums and their order are unchanged, and the testbench
prints the same stage cycles as before in every case (nominal: 120 events, mean 3,603, longest
8,073).

```
seed 1: sums_address_TRELLIS_FF_Q.Q -> sums.0.19$DPRAM_COMB1.WD    8.10 ns (1.99 logic, 6.11 routing)
seed 2: last_address_TRELLIS_FF_Q_1.Q -> picks_memory.0.0.DIA14    8.30 ns (2.48 logic, 5.83 routing)
```

Two attempts were dropped. Run 31 decided `select_advance` from the stage 9 compare itself,
which chained three carry chains into a 16-bit bit count and reached 86.58 and 87.89 MHz.
Run 34 compared the pass 2 pick store's bypass addresses a cycle ahead. It took 5,280 cells and
reached 115.39 and 117.32 MHz, so its change was reverted.

The fit now meets 120 MHz on both seeds, with 0.4 % margin on seed 2. It takes 75 cells more
(1.5 %) and so exceeds the reduction's target of 5,000 `TRELLIS_COMB` by 48. A simulation check
in `a_fit` compares `select_advance` with `compare_done && update_free` in every cycle of pass 1.
With the two-bit test replaced by the one-bit test in a copy of the sources, it reported 2,531
mismatches in the nominal case. On run 33's sources the variant A unit testbench passes 25 of 25
and the lint of the whole design is clean. The top-level runs of variant A and seeds other than
1 and 2 were not run on these sources. The per-run table of the area runs (13 to 30) was kept in
a build folder that did not survive and is not reproduced here.

## Cycles

The radix-2 divider adds 10 cycles to each of the two divisions of every solve, four solves a
track. Four tracks a cycle in pass 2 add 2N cycles to events with more than eight tracks. The
cycle table of the variant A chapter and the stage occupancy figures of the stages chapter were
restated from the RTL after this reduction.

## Verification

The variant A unit testbench (`make variant-a-test`, 25 of 25 with its planted runs) passes on the
final sources, with the fit's timing change, and compares every fragment with the model. The
top-level runs of variant A (nominal, rare residual, lost table switch, busy during a full event)
are reported in the top-level testbench record. An event-by-event comparison
harness for the fit alone, with a directed fallback case, was used while the changes were made;
it was not committed and is not part of this record. `check_init.py` checks the prediction
table's initial rows. Verilator `--lint-only -Wall` of the whole design is clean.

## Open

Not checked: the picks memory's spare words rely on the block RAM's initial contents, like the
row constants, and no gate-level simulation or board ran. Reset in mid-event is covered only by
the unit testbench's reset case (the top-level core reset cases also reset the stage). The
block RAM count per quadrant (13 with the coder) is above the budgets chapter's plan, which has
not been restated.

The next reductions, largest first:

| Structure | Now (cells) | Reduction | Cost |
|---|---|---|---|
| solver datapath (magnitudes, dividend select, clamps) | about 1,000 with divider and product unit | signed non-restoring division would drop both magnitudes and the quotient negation | a proof that it truncates toward zero as the model does |
| pass 1 sums, mask and eight window compares | about 800 | four compares a cycle | N more cycles on events with more than four tracks |
| multiplier operands of pass 1 and the prediction | about 270 | none found without a register stage in pass 1 | |
| peak loading, a 16-to-1 select of 13 bits | about 110 | a read port by track on the window store | a change of the window store's interface |
| prediction constants in flip-flops | 444 FFs | the table's spare words through the picks port at stage 11 | 2 of them per 8 bits would stay in a delay line |

## Second reduction (runs 35 to 48)

The fit of one quadrant now packs into 4,443 `TRELLIS_COMB` and 4,397 flip-flops, 605 cells
(12.0 %) fewer than the 5,048 of run 33's sources, with 9 EBRs and 20 multipliers. It meets
120 MHz out of context on seeds 1 and 2, and the variant A testbench prints the same stage cycles
as before in every case. The aim was about 15 %, so about 150 cells are still missing. Every
change keeps the arithmetic of the variant A chapter, and the window read and compare of pass 1
(`window_row`, `compare_half`, `window_reach`, `in_window`) are untouched.

| Sources | `TRELLIS_COMB` | FF | EBR | Mult | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| run 33 (before) | 5,048 | 4,363 | 9 | 12 | 123.53 MHz, met | 120.48 MHz, met |
| run 48 (after) | 4,443 | 4,397 | 9 | 20 | 123.27 MHz, met | 123.12 MHz, met |

```
seed 1: picks_memory.0.1.DOB12 -> s_point_TRELLIS_FF_Q_2.DI    8.11 ns (5.47 logic, 2.64 routing)
seed 2: m_address_TRELLIS_FF_Q_1.Q -> picks_memory.0.1.DIA0    8.12 ns (2.47 logic, 5.65 routing)
```

The worst path of seed 1 starts at the picks memory's output (4.26 ns clock to output) and ends at
the pass 1 test of the row's last pad. The one of seed 2 runs from the pick store's address to the
write port of the picks memory.

### Changes

1. Pass 1 has seven multipliers of its own, so no operand of multipliers 0 to 6 needs a phase
   select, and the prediction's products run without an enable.
2. The time fit sends its arc length and time through the last two stages of pass 1 (`s_du`,
   `s_v` and the update registers), so multipliers 5 and 6 of pass 1 form its squares and the
   registers in front of the sums adders take one source instead of two. One multiplier of its own
   gives the time on the line to the sweeps and the final times, which also share the delayed
   centre `f_center`, because a sweep loads its line three cycles before its first read.
3. A negative dividend goes into the divider as its ones' complement, which is its magnitude less
   one, so the 54-bit and 32-bit negations in front of the divider are gone. With M = |dividend| - 1,
   floor((M + 1) / D) is floor(M / D) plus one when M mod D = D - 1. A step of the restoring divider
   leaves the remainder D - 1 exactly when its difference is -1, or when the remainder was D - 1
   already and the step shifts in a one, so one flag (`last_below`) follows it. The quotient is then
   m ^ sign plus one unless the flag is set, because -(m + 1) = ~m, and a saturated quotient stays
   at 2^20 - 1. The slope's dividend takes numerator bits 47:0, as before. For a numerator of 2^48
   or more, which the model's 64-bit product of numerator and 65536 cannot hold, the two forms would
   differ only when its magnitude is a multiple of 2^48.
4. The time line's centre is 4 y - 4 (p >> 16) divided by 4 n, which is exact and shares the
   conformal solve's difference 4 y - (p >> 14). The product unit clears its sum a cycle before
   the first term instead of selecting zero, and the top bits of operand a of a short product come
   from another operand.
5. The final times go over the rows of one track after the other on the sweep counters, so the
   picks read address has one source less. Pass 2 compares the keys without their track field,
   because the first key of every compare has the lower track.
6. Timing. The best key of each pair is registered (`p_low`, `p_high`), because the two compares
   of the top-two selection in one stage missed 120 MHz on seed 2 (run 39). Pass 2 still ends in
   the cycle it ended before: `picks_done` tests each stage for the work that would have been one
   stage further on without the pair stage, and the last pick is written in the cycle that ends
   pass 2, two cycles before the first sweep reads the picks. In SOLVE the move to the prediction
   no longer waits on `solve_start`, which cannot be set once every track is solved, and the issue
   counters are cleared throughout. That path from the solver state to the enable of
   `predict_issue_row` missed on seed 1 in runs 41 and 42.

| Run | Sources | `TRELLIS_COMB` | FF | Mult | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| 35 | run 33 again, pack only | 5,048 | 4,363 | 12 | | |
| 36 | change 1 | 4,952 | 4,480 | 19 | | |
| 37 | and three multipliers of the time fit, the time line's centre and the key compares | 4,761 | 4,539 | 22 | | |
| 38 | changes 1 and 2 with the time line's centre | 4,706 | 4,365 | 20 | | |
| 39 | and the key compares and the operand bits | 4,622 | 4,365 | 20 | 117.56 MHz, missed | 115.19 MHz, missed |
| 40 | and the final times on the sweep counters and the delayed centre | 4,800 | 4,338 | 20 | | |
| 41 | and the trim bounds and the pair stage | 4,823 | 4,413 | 20 | 113.96 MHz, missed | 125.90 MHz, met |
| 42 | trim bounds reverted, and the product clear and one shared row increment of the prediction | 4,632 | 4,396 | 20 | 119.60 MHz, missed | 124.46 MHz, met |
| 43 | and the SOLVE move | 4,647 | 4,396 | 20 | 122.13 MHz, met | 125.27 MHz, met |
| 44 | and the divider of change 3 | 4,393 | 4,397 | 20 | 120.74 MHz, met | 123.20 MHz, met |
| 45 | and a drained flag of the reader for `taken` | 4,394 | 4,386 | 20 | 118.46 MHz, missed | 114.44 MHz, missed |
| 46 | run 44 without the pair stage | 4,397 | 4,338 | 20 | 119.18 MHz, missed | 114.56 MHz, missed |
| 47 | run 44 with the last pick written as pass 2 ends | 4,443 | 4,397 | 20 | 121.05 MHz, met | 132.31 MHz, met |
| 48 | run 44 with the `picks_done` of change 6 | 4,443 | 4,397 | 20 | 123.27 MHz, met | 123.12 MHz, met |

The `LUT4` count after ABC moves by up to about 100 cells between netlists that differ in
unrelated places, while the `CCU2C` count does not. In run 40 the delayed centre alone gave 4,564
cells and the sweep counters alone 4,604, but both together 4,800, and run 48 differs from run 44
by a few gates of `picks_done` but packs into 50 cells more. The figures of single changes above
carry that spread, and only the last row is a result. The split by `breakdown.py` of run 48
counts the new registers `point_p`, `p_low` and `p_high` under "sequence, track registers, other",
because its patterns were not extended.

Run 44 was the smallest, but its pair stage made pass 2 up to one cycle longer. The nominal mean
of the stage cycles rose from 3,603 to 3,615, and in the 600-event run (`variant-a-long`) the
longest event rose from 12,392 to 12,805 cycles. Writing the last pick as pass 2 ends (run 47) left
the nominal mean at 3,615, because a last cluster without an access still took the extra cycle.
Run 48 keeps the pair stage and ends pass 2 in the old cycle. Three attempts were dropped. Testing the later rounds' trim as two bounds formed a stage
ahead (run 41) kept the carry chains side by side but took 144 `LUT4` and 37 `CCU2C` more in the
time fit sweeps of the split. Writing the constant 65536 of `s5_cosine` as a flip of bit 16 left
the `CCU2C` count as it was. The drained flag of run 45 saved nothing and missed timing. Run 37 gave
the time fit three multipliers of its own, and change 2 then took two of them back.

### Multipliers

The fit uses 20 multipliers per quadrant instead of 12, 32 more in the device, which takes
variant A from 96 to 128 of the 156 multipliers.

### Cycles

The variant A testbench prints the same stage cycles as on run 33's sources in every case, for
example 120 events, mean 3,603, longest 8,073 in the nominal case. The 600-event run
(`make -f tb/unit/variant_a/variant_a.mk variant-a-long`) gives 2,400 events, mean 3,637, longest
12,392 on both sources. The cycle table and the stage formula of the variant A chapter are
unchanged. Its final times row now reads one row per cycle, and its multiplier paragraph gives the
new split.

### Verification

On run 48's sources the variant A unit testbench (`make variant-a-test`) passes 25 of 25, the
600-event run passes 2 of 2 (the testbench run and its host decoding) and
`make -f flow/flow.mk lint` is clean. The divider was also checked against truncating division in
a Python model of both dividers, kept in the build area and not committed: 922,626 cases (random
operands, quotients near 0, 2^20 - 1 and 2^20, every centre dividend from -5,000 to 5,000 and every
slope numerator from -300 to 300 for divisors 1 to 69) gave no mismatch. The same model without
the added one gave 39,309 mismatches, and without the saturation guard 5,678. The top-level runs
of variant A, seeds other than 1 and 2, the cycle monitor that the variant A chapter describes and
a gate-level simulation were not run on these sources.

### Open

| Structure | Cells now | Note |
|---|---|---|
| zero select of fresh sums words | 143 `LUT4` in front of the sums adders | no form found that needs neither the select nor a bypass of the write |
| peak loading, a 16-to-1 select of 13 bits | about 110 | as in the list above |
| timing margin | 123 MHz on both seeds | without the pair stage (run 46) control paths from `count` to `sums_address` and from the solver to `sweep_track` missed, so the margin depends on placement |

The 8 multipliers more per quadrant come out of the 15 spare ones, which other units may also
want.

## Window store in block RAM

The window store of `track_windows` held one 14-bit centre per peak slot and row in 192
`TRELLIS_DPR16X4` per quadrant and answered a whole row (16 centres) per cycle. Variant B's check
needs the whole row, but variant A's fit compares eight tracks per cycle. With the parameter
`HALF_ROW` (set by `quadrant_pipeline` for variant A only) the store is one block RAM word per row
and half: word `{row, half}` holds the centres of slots 8 half to 8 half + 7, two slots in each
36-bit EBR, each written through its own byte enables. yosys infers four `DP16KD` per quadrant
from it. The fit gives the row and, on the new port `window_upper` (through `variant_a`), the half
of its next compare, one cycle ahead as before. `quadrant_pipeline` shows the eight centres in
both halves of the fit's 16-centre port, so the fit still selects
`window_centers[{compare_half, j}]` and the variant A unit testbench, which answers whole rows,
runs unchanged. Variant B builds exactly the old store (the
store alone synthesizes to the same cells with and without the parameter).

A centre now arrives 4.26 ns after the clock (the `DP16KD` clock-to-output in nextpnr's model), so
the window test of pass 1 was rewritten. `pad - half <= center <= pad + half` is tested as the
signs of `center - (pad - half)` and `(pad + half) - center` in 15 bits, with both bounds from
registers, so the centre meets one carry chain whose sign is a sum output, where the old test
chained the subtraction and the compare. `window_hits` is written as AND-OR terms of the sign
tests, the lane enables and the held low half.
`window_bounds.py` compares the old and the new decision for every 12-bit pad, 9-bit half width
and 14-bit centre (34,359,738,368 cases, no mismatch). With the high bound made exclusive
(`--plant`) it reports 2,097,152 mismatches.

Packed out of context (`nextpnr-ecp5 --out-of-context --pack-only`). `windows_fit` is
`track_windows` and `a_fit` of one variant A quadrant, wired as in `quadrant_pipeline`
(`windows_fit.sv`, run by a script `windows_fit.sh` with the per-seed nextpnr command of
`flow/ooc/ooc.mk`; the script has since given way to that target, `make -f flow/ooc/ooc.mk ooc
UNIT=windows_fit OOC_SEEDS="1 2"`, with the file list in `flow/ooc/windows_fit.f`). Its "before" row is the same wrapper
on the previous sources, with the 16-centre store:

| Unit | Store | `TRELLIS_COMB` | `TRELLIS_RAMW` | FF | EBR |
|---|---|---|---|---|---|
| `track_windows` | 16 centres per row, distributed RAM (variant B, and A before) | 2,046 | 192 | 1,006 | 1 |
| `track_windows` | half a row per read, block RAM (variant A) | 613 | 0 | 782 | 5 |
| `a_fit` | before | 5,048 | 67 | 4,363 | 9 |
| `a_fit` | after | 5,130 | 67 | 4,363 | 9 |
| `windows_fit` | before | 7,254 | 259 | 5,369 | 10 |
| `windows_fit` | after | 5,714 | 67 | 5,145 | 14 |

Per quadrant the store change saves 1,433 `TRELLIS_COMB` and 192 `TRELLIS_RAMW` (a RAMW counts as
two logic cells in the floorplan chapter's check) for four EBRs, 5,732 and 768 in the device.
The fit's count moves within the scatter of synthesis: the previous `a_fit` with nothing but the
new output port added packed to 5,152. The variant A core of four quadrants
(`make -f flow/flow.mk core-pack VARIANT=A`, no shell, packed) changes as follows:

| Core, variant A | `TRELLIS_COMB` | `TRELLIS_RAMW` | FF | EBR | Mult |
|---|---|---|---|---|---|
| previous sources | 62,503 | 1,308 | 48,950 | 164 | 96 |
| half-row store | 56,557 | 540 | 48,054 | 180 | 96 |

That is 5,946 `TRELLIS_COMB` and 768 `TRELLIS_RAMW` fewer for 16 more EBRs. The whole device
was not synthesized on these sources. The shell's memories are unchanged, so it takes 16 EBRs
more than before.

Timing at 120 MHz, `--placer static`, seeds 1 and 2:

| Run | Seed 1 | Seed 2 |
|---|---|---|
| `make -f flow/ooc/ooc.mk ooc UNIT=a_fit`, before | 123.53 MHz, met | 120.48 MHz, met |
| same, after | 123.05 MHz, met | 125.14 MHz, met |
| `make -f flow/ooc/ooc.mk ooc UNIT=track_windows` (variant B store, after) | 141.76 MHz, met | 142.09 MHz, met |
| `windows_fit.sh`, before | 116.05 MHz, missed | 100.15 MHz, missed |
| `windows_fit.sh`, after | 113.47 MHz, missed | 113.78 MHz, missed |
| `make -f flow/ooc/ooc.mk ooc UNIT=windows_fit`, commit 457238a with the second fit reduction | 106.88 MHz, missed | 115.25 MHz, missed |

The wrapper misses 120 MHz on both seeds. On the sources with the second fit reduction its seed 1
path is inside the fit (`m_address` into the picks memory's write data, 9.36 ns, 6.59 ns routing). On seed 1 the worst path is the new one: the EBR output
(4.26 ns), 1.13 ns of routing into the carry chain of a sign test, and two LUT levels with 2.2 ns
of routing into `window_hits` (8.81 ns). The mapper keeps the sign test as a LUT of its own,
shared by `low_in_window` and `window_hits`, so two LUT levels follow the chain where one would
do. On seed 2 it is the read-modify-write of the fit's sums memory (8.79 ns). The wrapper on the
previous sources missed as well, on the sums memory (seed 1, 8.62 ns) and on the solver's start
(seed 2, 9.98 ns).

```
seed 1: windows.store.g_half_row.memory.0.0.DOB4 -> fit.window_hits_TRELLIS_FF_Q_8.DI   8.81 ns
seed 2: fit.sums_address_TRELLIS_FF_Q.Q -> fit.sums.0.9$DPRAM_COMB1.WD                8.79 ns
```

Equivalent forms of the pass 1 compare placed as below, so the fit's margin at 120 MHz, not only
that of the new path, lies within the scatter of placement. The sources keep the fourth form,
the only one with which `a_fit` meets 120 MHz on both seeds.

| Pass 1 form | `a_fit` seed 1 | `a_fit` seed 2 | `windows_fit` seed 1 | `windows_fit` seed 2 |
|---|---|---|---|---|
| compares with the two bounds, `compare_half` loaded from `window_upper` | 123.32 | 111.58 | 104.85 | 101.45 |
| sign tests, as above | 115.30 | 114.84 | 117.72 | 112.78 |
| sign tests, `compare_half` as before and `window_upper` beside it | 120.83 | 117.51 | 119.70 | 119.05 |
| as above, `window_hits` as AND-OR terms (final) | 123.05 | 125.14 | 113.47 | 113.78 |
| as above, early terms of `window_hits` kept as nets (`keep`) | 116.24 | 117.73 | 116.73 | 117.48 |

With the two compares the worst path of the wrapper was the window test (9.54 ns), because the
carry-out of each compare leaves through a `CCU2C` that nextpnr adds. The kept nets did not
remove the second LUT level. Removing it, or reading the store two cycles ahead into the EBR's
output register, is the open step for this path.

Tests on the final sources: `make variant-a-test` passes 25 of 25. Its fragment dumps are byte
for byte those of the previous sources, and every case prints the same stage cycles (nominal: 120
events, mean 3,603, longest 8,073). That testbench answers whole rows and ignores `window_upper`,
so a simulation check in `a_fit` compares the half read in each cycle with the compare half of
the next. With `s_valid[8]` put in place of `two_halves` in `window_upper` (a copy of the
sources) it reported 2,678 errors in the nominal case. `make top-smoke` runs the whole design with
the half-row store and passes (A and B smoke, and the planted comparison fails as it must).
`make core-units-test` passes 40 of 40 runs. The track windows testbench has a half-row build
(`track_windows_half`, the testbench with `HALF_ROW=1`), which reads every half of every row in a
random order and checks the eight centres of each read. Its planted `window_center` fault is
reported, and with the store's read address given the half bit only on odd rows (a copy of the
sources) it reported centre errors. `make variant-b-test` passes 17 of 17 and
`make -f flow/flow.mk lint` is clean for both variants.

Not run: the place and route of the whole design, and seeds other than 1 and 2.

## Fit and coder overlapped

The overlap of the fit and the coder (variant A chapter, Stage sequence and cycles) adds to
`variant_a` the record buffer (16 x 83 bits in distributed RAM), the coder's copy of the event,
the copy counter and the read-port turn, and to the hit list a free pointer and a second read of
its boundary queue. The fit gains the wait for the prediction table and the coder its last-read
signal. One quadrant was synthesized and packed as in the first section, from a checkout of
commit fb6eb32 and from the sources of this change:

```
yosys -p "read_slang <rtl/lib/ram_dp.sv, vote_tables, a_*.sv, variant_a.sv> --top variant_a; synth_ecp5 -top variant_a -json variant_a.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only --json variant_a.json
```

| Packed, one quadrant | fb6eb32 | This change |
|---|---|---|
| `variant_a` TRELLIS_COMB | 7,644 | 7,840 |
| `variant_a` TRELLIS_FF | 6,198 | 6,369 |
| `variant_a` TRELLIS_RAMW | 107 | 128 |
| `variant_a` DP16KD | 13 | 13 |
| `variant_a` MULT18X18D | 21 | 21 |
| `hit_list` TRELLIS_COMB | 595 | 640 |
| `hit_list` TRELLIS_FF | 301 | 317 |

The four quadrants grow by about 960 `TRELLIS_COMB`, with no block RAM and no multiplier added.
The whole core packed alone (`make -f flow/flow.mk core-pack floorplan-check VARIANT=A
CORE_LOG=build/core/A/pack.log`) needs 50,425 logic cells, 55,468 with a tenth against the core
region's 56,424 (pass), and 180 EBRs and 132 multipliers, which fail the region's 176 and 140 as
before. The whole of variant A packs at 64,481 `TRELLIS_COMB` (77 %), 200 DP16KD and 132
MULT18X18D (`pack-A` of `make test`).

Out of context (`make -f flow/ooc/ooc.mk ooc UNIT=... OOC_SEEDS="1 2"`), against 120 MHz:

| Unit | fb6eb32, seeds 1 and 2 | This change, seeds 1 and 2 |
|---|---|---|
| `a_fit` | 112.63 and 114.46 MHz, both missed | 124.81 and 118.61 MHz, seed 2 missed |
| `a_coder` | 122.01 and 124.27 MHz | 133.17 and 119.19 MHz, seed 2 missed |
| `hit_list` | not run | 161.79 and 160.28 MHz |
| `windows_fit` | not run (106.9 and 115.3 MHz on 457238a) | 113.58 and 118.95 MHz, both missed |

The fit packs at 4,516 `TRELLIS_COMB` against 4,384. Its seed 2 path runs from pass 2's candidate
register (`c_valid`) through the access key and the solver's update into the sums address (8.43 ns,
6.58 ns of it routing), and the coder's seed 2 path lies in the table rebuild's state and count
logic (8.39 ns, 6.01 ns routing). The coder's path lies in the rebuild, which this change does
not touch. The fit's path crosses the solve sequencing, whose move to the prediction now also
waits for the table, and the fit missed 120 MHz on both seeds before this change.

## Block RAMs and multipliers

Variant A's core packed alone needed 180 EBRs and 132 multipliers, 45 and 33 per quadrant, and
the floorplan check asks for at most 160 and 127 so that the core region holds them with a tenth
(floorplan run record). The changes below take one EBR and two multipliers from the fit, one
multiplier from the coder and one EBR from A's window store, per quadrant, with the same output
bits and stage cycles. A's core now needs 172 EBRs and 120 multipliers. The multipliers pass with
their tenth, and the EBRs are still 12 over the 160.

| Per quadrant, packed alone | EBR before | EBR after | Mult before | Mult after |
|---|---|---|---|---|
| vote engine | 17 | 17 | 12 | 12 |
| peak finder | 2 | 2 | 0 | 0 |
| hit list | 8 | 8 | 0 | 0 |
| track windows, A's store | 5 | 4 | 0 | 0 |
| fit | 9 | 8 | 20 | 18 |
| coder | 4 | 4 | 1 | 0 |
| quadrant | 45 | 43 | 33 | 30 |

The fit's EBRs were measured with `breakdown.py` as in the first section. Its prediction table
takes 6 and the pick store 3. The table must deliver eight pads and eight times (208 bits) to the
coder in one cycle, so it cannot take fewer than six EBRs of 36 bits, although it uses 256 of their
512 words. The pick store held 54 bits per track and row (count, distance and time of the pick,
arc length and pad bits 11:9), so it took three EBRs of 18 bits.

### Changes

1. The time of a track's nearest pick moved from the pick store to the prediction table, into its
   track's lane of word {1, row, h}, which no other word uses. Pass 2 writes it in the cycle that
   writes the count and distance, with the byte enables of that lane, because the table's write
   port is free in pass 2. The time fit reads the word one cycle ahead of the pick store (row 0
   while no sweep runs, else the next row) and registers the time of its track's lane, so the
   time meets the pick word in the cycle it did before. The pick store keeps count, distance, arc
   length and pad bits 11:9 in 36 bits and takes two EBRs. Its constant words hold the gain and
   scale of pass 1 in 29 bits, and the pad count of pass 1 is registered from the count that pass
   2 already forms from the cluster's row.
2. The prediction's first product (K / A[row]) runs on multiplier 0 of pass 1 and the square of e
   on multiplier 5 of pass 1, which also forms the time fit's square of the arc length. Pass 1,
   the prediction and the time fit never run at the same time. The operand select is a register
   that follows the phase one cycle late (`predicting`), because the prediction's first operands
   are ready one cycle after it begins. Each select costs one LUT per operand bit (31 and 18).
3. The packer shifts each code to its place in logic instead of multiplying it by a power of two.
4. A's window store keeps each centre in 13 bits and saturates it at 6,143 and -2,048, more than a
   half width (at most 511) outside every 12-bit pad, so every window decision stays as it was. Bit
   13 of the centre read is bit 12 AND bit 11 of the code. Eight codes share 104 bits of three EBRs,
   so the store reads a centre's word one cycle ahead, at the window stage's term stage
   (`ahead_enable`, `ahead_row`, `ahead_upper`), replaces the lane and writes the word back one
   cycle after the centre. The fit never reads the store during a walk, and a word is written again
   only one peak (38 rows) later. The last centre is in the store at the end of the cycle before
   `out_valid` rises, one cycle later than before.
5. Timing. `taken == count` ends both passes. It is now a register decided a cycle ahead
   (`all_taken`), which takes out the path from `count` to `sums_address` of run 49, seed 1. The
   pick store's two address compares with the writes in flight are made a stage early
   (`m_last_hit`, `m_older_hit`).

### Runs

The runs are numbered on from run 48. Each was synthesized and placed with
`make -f flow/ooc/ooc.mk ooc UNIT=a_fit OOC_SEEDS="1 2"` at 120 MHz. The baseline is the fit of
commit fb6eb32, whose core sources equal those of commit 426e595, and the other runs are the
sources of this change at each step.

| Run | Sources | `TRELLIS_COMB` | FF | EBR | Mult | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| baseline | fb6eb32 | 4,384 | 4,397 | 9 | 20 | 112.63 MHz, missed | 114.46 MHz, missed |
| 49 | changes 1 and 2, the time lane selected behind the table's output | 4,524 | 4,364 | 8 | 18 | 114.60 MHz, missed | 123.37 MHz, met |
| 50 | and `all_taken` | 4,556 | 4,365 | 8 | 18 | 112.83 MHz, missed | 120.18 MHz, met |
| 51 | and the early address compares | 4,628 | 4,356 | 8 | 18 | 116.25 MHz, missed | 111.48 MHz, missed |
| 52 | and the time read ahead, registered (final) | 4,571 | 4,355 | 8 | 18 | 116.89 MHz, missed | 121.33 MHz, met |

The baseline placed on seeds 3 and 4 gave 96.60 and 113.84 MHz, and run 50 gave 114.63 and
115.74 MHz. The fit's margin at 120 MHz lies within the scatter of placement, as the second
reduction found, and the figures of 123 MHz on seeds 1 and 2 in that section were not reproduced
on the baseline sources with the present tools.

```
baseline seed 1: solver.multiply.index -> solver.multiply.partial_high   8.88 ns (4.75 routing)
baseline seed 2: m_address -> picks_memory DIA14                         8.74 ns (6.14 routing)
run 51 seed 1:   table_memory DOB3 -> sweep_time lane select -> s_v[8]   8.61 ns (3.61 routing)
run 52 seed 1:   conformal_track -> solve_start -> sweep_track           8.56 ns (6.15 routing)
run 52 seed 2:   time_expected -> w_all                                  8.24 ns (5.32 routing)
```

Run 51's seed 1 path was new, the table's output through the 8-to-1 lane select into the time
fit, and run 52 registers that select. Run 52's seed 1 path is the solve sequencing into the
sweep counter, which none of the changes touches. The fit still misses 120 MHz on seed 1, by
0.22 ns, and it meets on seed 2. The baseline missed on both.

The other changed units, packed and placed with the same target (`UNIT=a_coder` and
`UNIT=windows_fit`, seeds 1 and 2). `make -f flow/ooc/ooc.mk ooc UNIT=track_windows` builds
variant B's store, which none of the changes touches, so A's store is timed inside
`windows_fit` only.

| Unit | Sources | `TRELLIS_COMB` | FF | EBR | Mult | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| `a_coder` | fb6eb32 | 3,190 | 1,896 | 4 | 1 | not run | not run |
| `a_coder` | this change | 3,262 | 1,883 | 4 | 0 | 127.80 MHz, met | 124.30 MHz, met |
| `windows_fit` | fb6eb32 | 4,894 | 5,179 | 14 | 20 | 106.88 MHz, missed | 115.25 MHz, missed |
| `windows_fit` | this change | 5,179 | 5,249 | 12 | 18 | 116.54 MHz, missed | 112.21 MHz, missed |

The packer's shifter costs 72 cells where the multiplier stood. The window store's
read-modify-write costs about 110 cells (the `windows_fit` difference less the fit's 187). On both
seeds the wrapper's path now runs from the store's output through the LUT that forms bit 13 of a
centre into the window test (8.58 and 8.92 ns, 5.32 and 5.49 ns of it logic), one LUT level more
than the path of the window store change.

```
seed 1: windows.store.g_half_row.memory.0.1.DOA15 -> fit.window_hits_TRELLIS_FF_Q_10.DI   8.58 ns
seed 2: windows.store.g_half_row.memory.0.2.DOB0 -> fit.window_hits_TRELLIS_FF_Q_13.DI    8.92 ns
```

A first form of the store, which read the word in the cycle of the centre and wrote it two cycles
later, packed the wrapper into 5,206 cells and reached 112.66 and 114.38 MHz. It wrote the last
centre in the cycle in which `out_valid` rises, so it was replaced by the read one cycle ahead.

### Verification

On the final sources `make variant-a-test` passes 25 of 25, with the stage cycles of every case
as before (nominal: 120 events, mean 3,603, longest 8,073), and `make core-units-test` passes
40 of 40. In the half-row build of the track windows testbench 1,403, 4,106 and 7,143 centres
of quadrants 1 to 3 saturate at the new bounds, and every one covers the same pads as the model's
window. `make -f flow/flow.mk lint` is clean for both variants, and `make -f tb/top/top.mk
top-smoke` passes 3 of 3 (A and B smoke, and the planted comparison fails as it must).

The new simulation checks in `a_fit` and `window_store` and the testbenches were each shown to
fail on a planted copy of the sources (kept in the build area, not committed):

| Planted copy | Run | Result |
|---|---|---|
| time lane of the track plus one | variant A, nominal | 2,307 fragment failures, `variant_a_tb: 10 passed, 1 failed` |
| pick time read ahead for the issuing row instead of the next | variant A, nominal | 41,952 `a_fit: pick time of word ... read ahead for row ...`, `variant_a_tb: 10 passed, 1 failed` |
| `predicting` one cycle late in the prediction and set in the time fit, `all_taken` against the old count | variant A, nominal | 228 `prediction operands while the shared multipliers serve pass 1 or the time fit`, 90,602 `shared multipliers on the prediction during pass 1 or the time fit`, and 114 `all_taken ... does not match` |
| store written without its neighbours' codes | track windows, half-row model | 16 `window_center` failures, `model: 29 passed, 8 failed` |
| read ahead for the next row | track windows, half-row model | 75,924 `window_store: word ... read ahead for word ...` and `window_center` failures |
| every centre walked on row 0 | track windows, half-row model | 75,562 `window_store: word ... read while its previous write is pending` |

A first build of change 1 wrote only bytes 1 to 3 of the pick store in the prediction, so the
counts of the previous event stayed in place. The variant A testbench failed 7 of 25 runs
(fragment failures from the first event of quadrant 1 on), and the prediction now clears byte 0.

### Open

| Item | Note |
|---|---|
| 12 EBRs over the 160 that pass | 43 per quadrant against 40, and 37 in the budgets chapter |
| vote engine's sine table in logic | one EBR per quadrant for 378 `LUT4` and 8 `CCU2C` more (the engine synthesized with all eight lanes on logic tables, 1,402 against 1,024 `LUT4`), more than the 416 logic cells that A's core has left under its tenth, so it was not built |
| coder's fourth EBR | the code lengths (2,048 x 4) beside the code table and histogram, not changed here |
| walk table of the window stage | could share the store's EBRs only with a byte-aligned store of four EBRs, because the read-modify-write takes the read port during a walk |
| fit timing | 116.89 MHz on seed 1, on the solve sequencing, where the baseline missed on both seeds |
| `windows_fit` timing | 116.54 and 112.21 MHz, on the store's bit 13 into the window test. A store saturated at 4,095 and -4,096 would need no LUT for bit 13 and would keep every decision of a pad within its row (at most 138 x 16 = 2,208), but not of every 12-bit pad, so the track windows testbench would have to compare windows within the row's pads |

Not run: the place and route of the whole design, a gate-level simulation, and the coder's
baseline placement.

## Prediction table in three EBRs

Variant A's core needed 172 EBRs, 43 per quadrant, and the floorplan check passes at most 160 so
that the core region's 176 hold them with a tenth. The fit's prediction table took 6 of them as
256 words of 216 bits, of which it used 256 of 512 words, because the coder reads the pads and
times of eight tracks (208 bits) of one {row, half} word in one cycle.

### Read width of an EBR

A `DP16KD` reads at most 36 bits per cycle. In true dual-port mode each of its two ports is at
most 18 bits wide (1,024 x 18), and the 36-bit width exists only with one read and one write port
(512 x 36). The memory library of yosys states the same widths (`$__DP16KD_` with 1 to 18 bits per
port, `$__PDPW16KD_` with 36 on its read port only), so three EBRs read at most 108 bits per cycle
however the word is split over their ports, and a read of 208 bits needs six. Four small memories
were synthesized alone with `synth_ecp5` to confirm how yosys maps them (sources kept in the
build area, not committed):

| Memory | Ports | DP16KD |
|---|---|---|
| 256 x 216, 24 byte enables | one write, two reads of 216 bits | 12 |
| 512 x 108, 12 byte enables | one write, two reads of 108 bits | 6 |
| 512 x 108, 12 byte enables | one write, one read of 108 bits | 3 |
| 256 x 216, without `no_rw_check` | two ports that each read and write | none, 55,728 flip-flops and 248,951 `LUT4` |

The coder's read can therefore not come from three EBRs in one cycle, and no mapping of the
table's readers onto two ports of three EBRs keeps every cycle count.

### Change

The table is now 512 words of 108 bits in three `DP16KD` of 512 x 36 (one read and one write
port, twelve byte enables). Word {0, row, g} holds the pads and times of tracks 4g to 4g + 3,
word {1, row, g} their pick times, and the row constants sit at row fields 48 to 63 as before.
A lane keeps its three bytes of 27 bits. Every reader and writer maps as follows:

| Access | Phase | Port | Word before | Word now | Cycles |
|---|---|---|---|---|---|
| row constants | SOLVE with `table_free`, PREDICT | read | constants word, one per cycle | the same, new address | unchanged |
| predicted pads (bytes 0 and 1 of each lane) | PREDICT | write | {0, row, h} as each group of 8 tracks ends | {0, row, g} as each group of 4 ends | unchanged |
| pads of pass 2 | PICKS | read | {0, row, step bit 1} in every step, 4 lanes used | {0, row, step} in every step | unchanged |
| time of a nearer pick (bytes 1 and 2 of one lane) | PICKS | write | {1, row, h} | {1, row, g} | unchanged |
| pick time of the track, a row ahead | TIME_FIT | read | {1, row, h} | {1, row, g} | unchanged |
| final time and pad bits 11:9 (bytes 1 and 2 of one lane) | TIMES | write | {0, row, h} | {0, row, g} | unchanged |
| assignment of the coder (pass 3, the raw repeat and the forwarding pass) | SOLVE before `table_free`, IDLE, SELECT, READY | read | {0, row, h}, b words per cluster | {0, row, g}, q = ceil(T / 4) words per cluster | q - b more per cluster |

The write port serves the prediction, pass 2 and the final times, which never write in the same
cycle, and the read port serves one reader per phase, as before. Two group writes of the
prediction can now fall in consecutive cycles (tracks 3 and 4 of five), which the registered
write allows. The coder compares four tracks per beat, holds the best two of the earlier beats
and merges them with each later beat, and a gap counter keeps the next cluster read behind the
q beats of the one before. Its pair and merge stages keep their registers, so a cluster's
latency through the coder is as before.

The cost is the coder's reads. Up to 4 tracks nothing changes. From 5 to 8 tracks pass 3 takes
2N cycles of reads where it took N, so at f = 0.25 (1.75 N cycles of coding) it becomes limited
by its reads. Above 8 tracks it takes 3N or 4N instead of 2N. The variant A chapter (Stage
sequence and cycles) derives the effect on the event period, at most 0.25 N from 5 to 8 tracks
and 769 cycles at 16 tracks and 1,024 clusters. The stage model of the reference model
(`a_stage_cycles`) now counts pass 3 with q, and its unit test checks 2N at 8 tracks and 4N at
16.

### Results

The fit out of context (`make -f flow/ooc/ooc.mk ooc UNIT=a_fit OOC_SEEDS="1 2"`, 120 MHz,
`--placer static`). The "before" row is the final row of the last section.

| Sources | `TRELLIS_COMB` | FF | EBR | Mult | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| before (run 52) | 4,571 | 4,355 | 8 | 18 | 116.89 MHz, missed | 121.33 MHz, met |
| this change | 4,488 | 4,261 | 5 | 18 | 121.92 MHz, met | 122.13 MHz, met |

```
seed 1: sums_address_TRELLIS_FF_Q_2.Q -> sums.0.26$DPRAM_COMB1.WD   8.20 ns (2.35 logic, 5.85 routing)
seed 2: sums_address_TRELLIS_FF_Q_1.Q -> sums.0.25$DPRAM_COMB3.WD   8.19 ns (2.46 logic, 5.73 routing)
```

Both worst paths are the read-modify-write of the sums memory, which this change does not touch.
The fit now meets 120 MHz on seed 1 as well, but the margin of 1.6 % lies within the scatter of
placement that the earlier sections found, so it is not a timing fix.

The coder out of context (`make -f flow/ooc/ooc.mk ooc UNIT=a_coder OOC_SEEDS="1 2"`), on an
export of commit 75af798 and on the sources of this change:

| Sources | `TRELLIS_COMB` | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| 75af798 | 3,249 | 1,883 | 4 | 129.70 MHz, met | 128.52 MHz, met |
| this change | 2,977 | 1,581 | 4 | 131.16 MHz, met | 133.07 MHz, met |

```
seed 1: assign_pass.read_pointer -> read_valid register     7.62 ns (2.23 logic, 5.40 routing)
seed 2: rebuild.count_index -> rebuild.top_codes WD         7.51 ns (2.57 logic, 4.95 routing)
```

The coder loses 272 cells and 302 flip-flops per quadrant, because it compares and carries four
tracks per beat instead of eight.

`make -f flow/ooc/ooc.mk ooc UNIT=windows_fit OOC_SEEDS="1 2"` (the track windows and the fit of
one quadrant) needed its wrapper's port changed to `predict_group`. It packs into 5,109
`TRELLIS_COMB`, 5,154 flip-flops and 9 EBRs (5,179, 5,249 and 12 on the sources of the last
section) and still misses 120 MHz on the known path, the window store's output through bit 13 of
the centre into the window test:

```
seed 1: windows.store.g_half_row.memory.0.0.DOB7  -> fit.window_hits_TRELLIS_FF_Q_8.DI    8.57 ns, 116.71 MHz
seed 2: windows.store.g_half_row.memory.0.1.DOA14 -> fit.window_hits_TRELLIS_FF_Q_10.DI   8.70 ns, 114.89 MHz
``` A's core packed alone (`make -f flow/flow.mk core-pack
floorplan-check VARIANT=A`) needs 160 EBRs and 50,702 logic cells against 172 and 52,352 on
commit 75af798 and passes the floorplan check (floorplan run record). The whole of variant A
(`make pack-A`, synthesis and packing of `tmc_top`) packs as follows:

| Whole design, variant A | `TRELLIS_COMB` | FF | `TRELLIS_RAMW` | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 75af798 | 66,869 (79 %) | 61,831 | 682 | 193 (92 %) | 120 |
| this change | 65,141 (77 %) | 60,243 | 682 | 181 (87 %) | 120 |

### Verification

`make variant-a-test` passes 25 of 25 on the sources of this change, its planted runs included,
and `make -f tb/unit/variant_a/variant_a.mk variant-a-long` passes 2 of 2. The same targets were
run on an export of commit 75af798 with the same vectors. Every fragment dump of the seven cases
and of the 600-event run holds the same fragments on both sources (2,401 in the long run). The
dumps list the fragments as they finish, so they were compared with their lines sorted, because
the order of the quadrants' fragments moves with the cycles. The stage cycles that the testbench
prints (its own pacing, not full pace) move as follows:

| Case | Stage cycles, 75af798 | Stage cycles, this change | Interval, 75af798 | Interval, this change |
|---|---|---|---|---|
| nominal | 4,225 and 8,449 | 4,256 and 8,540 | 2,974 and 7,138 | 2,986 and 6,345 |
| switch | 4,209 and 10,493 | 4,245 and 10,645 | 3,067 and 9,454 | 3,085 and 9,626 |
| peaks | 6,765 and 10,175 | 7,047 and 10,456 | 4,433 and 4,560 | 4,434 and 4,514 |
| limits | 12,749 and 127,129 | 12,831 and 127,129 | 8,290 and 72,751 | 8,325 and 71,458 |
| 600 events | 4,262 and 12,884 | 4,304 and 12,580 | 3,045 and 11,846 | 3,062 and 11,389 |

The full-pace runs of the variant A chapter were repeated on both sources and are given there. The
simulation check of the pick times read ahead now compares the 9-bit word address and reported
nothing. With the time fit's read given only track bit 3 as its group (a copy of `a_fit.sv`) it
reported 4,446 `a_fit: pick time of word ... read ahead for row ...` in the nominal case, whose
fragments then failed (`variant_a_tb: 10 passed, 1 failed`). `check_init.py` now reads the table
as 512 words of 108 bits and passes (152 rows). With the constants address taking row bit 4 one
place lower in a copy of `a_fit.sv` it reported `64 of 152 rows wrong` and failed. The stage
model's unit test passes 34 of 34, and compiled against the model library of commit 75af798 it
fails its two checks of pass 3 (`pass 3 at 16 tracks is read-limited`, `pass 3 at 8 tracks reads
each cluster twice`). `make model-test` passes 7 of 7 and `make tables-check` 6 of 6.
`make -f flow/flow.mk lint` is clean for both variants, `make -f tb/top/top.mk top-smoke` passes
3 of 3 (A and B smoke, and the planted comparison fails as it must), and `make pack-A` passes.

Not run on these sources: the top-level `top-long` cases, `make test` as a whole, the place and
route of the whole design, seeds other than 1 and 2 of the fit and the coder, and a gate-level
simulation. The table's initial contents are checked after yosys reads them, not in a netlist.
With the tenth, A's core now needs exactly the region's 176 EBRs, so any further EBR in the core
fails the floorplan check.
