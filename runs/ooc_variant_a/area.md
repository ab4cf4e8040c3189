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
