# Variant A fit area

The fit of one quadrant (`a_fit` with its reader, solver, product unit and divider) took 11,056
`TRELLIS_COMB` against the 2,200 LUTs that the specification's budget allots to the fit and
residuals. After the changes below it takes 7,496 `TRELLIS_COMB` and 6,655 flip-flops, with the
same 8 EBRs and 12 multipliers. On every compared event its track records and prediction table
still equal the model's bit for bit, and it takes about 3 % more cycles on the nominal mix. The
budget is still missed by a factor of 3.4.

## Measurement

The unit was synthesized flat with the out-of-context flow, each submodule alone with
`unit_stat.tcl`, and the flat netlist was split by `breakdown.py`:

```
make -f flow/ooc/ooc.mk ooc-synth UNIT=a_fit BUILD=build/a_area/r8
UNIT=a_fit_solve OUT=build/a_area/units yosys -q -c runs/ooc_variant_a/unit_stat.tcl
python3 runs/ooc_variant_a/breakdown.py build/a_area/r8/ooc/a_fit/a_fit.json
```

`breakdown.py` follows every LUT4 and CCU2C cell forward to the registers, RAMs, multipliers
and ports whose input cones contain it, names each sink by the register's net, and groups the
names into the structures of the tables. A cell in the cones of several structures is split
evenly between them, so the structure figures are an attribution, not a partition of the
design. A `CCU2C` holds two bits of a carry chain and counts as two `TRELLIS_COMB` in nextpnr.
In these runs the nextpnr count is 890 to 990 above LUT4 plus twice CCU2C, for the distributed
RAMs and the cells that packing adds. The "before" column is the unchanged source (run 5 of
the README), whose yosys statistics match run 5 cell for cell.

| Submodule, synthesized alone | LUT4 before | CCU2C before | FF before | LUT4 after | CCU2C after | FF after |
|---|---|---|---|---|---|---|
| `a_fit_solve` with product unit and divider | 890 | 450 | 1,124 | 923 | 365 | 1,070 |
| of it `a_fit_divider` | 536 | 137 | 306 | 536 | 137 | 306 |
| of it `a_fit_product` | 116 | 53 | 311 | 83 | 37 | 278 |
| `a_fit_reader` (16 distributed RAMs alone, 9 in place) | 59 | 12 | 97 | 59 | 12 | 97 |
| `a_fit` itself, flat total less the rows above | 6,419 | 937 | 6,744 | 3,222 | 783 | 5,488 |
| flat total | 7,368 | 1,399 | 7,965 | 4,204 | 1,160 | 6,655 |

| Structure in the flat netlist | LUT4 before | CCU2C before | FF before | LUT4 after | CCU2C after | FF after | RAM after |
|---|---|---|---|---|---|---|---|
| solver, product unit, divider, fallback lookup | 1,210 | 325 | 1,073 | 1,371 | 304 | 1,038 | - |
| time fit sums and sweep | 1,195 | 178 | 810 | 114 | 179 | 511 | - |
| multiplier operands | 1,252 | 48 | 593 | 308 | 1 | 267 | - |
| fine prediction | 1,096 | 75 | 2,028 | 290 | 131 | 1,631 | - |
| pass 1 window compares and sum updates | 666 | 252 | 274 | 591 | 212 | 279 | 36 distributed |
| pass 2 nearest-track selection | 395 | 234 | 298 | 365 | 192 | 305 | - |
| prediction table ports | 741 | 50 | 658 | 249 | 8 | 73 | 6 EBR |
| sequence, track registers, other | 281 | 147 | 1,272 | 299 | 76 | 1,583 | 18 distributed |
| final times | 166 | 41 | 282 | 178 | 12 | 295 | - |
| pass 2 pick store | 169 | 13 | 179 | 155 | 7 | 152 | 2 EBR |
| pass 1 conformal point | 130 | 22 | 432 | 213 | 25 | 455 | - |
| reader | 67 | 13 | 66 | 70 | 13 | 66 | 9 distributed |

Before the changes the largest causes were the wide multiplexers, not the arithmetic. Ten
multipliers took operands from four phases, each with a forced zero outside them, and the final
times used eight of them with eight clamped adders. Five 16-to-1 multiplexers read track
parameters from registers (about 5 LUTs a bit). The time fit gated both 138-bit sums with its
restart and pick choice in front of the adders and kept a third copy for the solver. The
prediction table had a read-first bypass that yosys builds for a block RAM written and read in
one process, and the prediction assembled its table words in 864 lane and snapshot flip-flops.

## Changes

Every change keeps the arithmetic of the specification's variant A chapter. The order follows
the runs in the table further down.

1. The table memory carries `no_rw_check`, because no read in the fit meets a write of the same
   word. The pad and arc-length lanes are registers with enables and no snapshots. The pad word
   is written one cycle after a group ends and the arc lengths, one cycle later in their own
   lanes, the cycle after that, which works because group ends are at least two cycles apart.
   The conformal and time lines are copied into two distributed RAMs (`line_memory`,
   `time_memory`) that serve the reads by track. The registers stay for the coder's record port.
   The solver reads the time-fit sums in place, because the next sweep starts only after the
   solver has taken them.
2. A sweep clears its sums as it begins, and the pick choice is the adders' enable.
3. The final times run one track a cycle through one multiplier. The words of the next group
   are read during the last two tracks of a group, which every group has because the prediction
   already pads one-track groups. The table takes lane write enables. The time fit moved to
   multipliers 7 to 9, so multipliers 0 to 6 serve only pass 1 and the prediction, and no operand
   is forced to zero outside its phases.
4. The count checks of the time fit are flags kept beside the sums, because the worst path of
   run 8 ran through the combinational count compare. The pad window and pick window are below
   64 and the window half width below 512, so the magnitudes are taken on 7 and 10 bits after a
   range check. The solver's offset difference is 24 bits wide.
5. The solver's products and differences are 54 bits wide, because none exceeds 2^52.
6. The table lane is three 9-bit bytes (pad 8:0, pad 11:9 with time 5:0, time 13:6). The final
   times write only the last two bytes of one lane, so they need pad 11:9 and no pad select. The
   time fit reads its arc lengths one row ahead into the final times' word register and shares
   their lane select.
7. The prediction's row constants (`inverse_a`, `pad_scale`, `radius_q4`, `pad_count`) are
   initial contents of table words in rows 48 to 63, which the quadrant never writes. The
   prediction reads the next row's word one cycle ahead.
8. Run 12 filled those words in an initial block that called the table functions directly.
   Verilator gave the right contents, so the harness passed, but yosys (`read_slang`) evaluated
   the functions to zero there, and the netlist of run 12 holds zeros in every constant word.
   The initial block now copies a parameter that a constant function fills, and
   `check_init.py` compares the synthesized contents of all four quadrants with the case tables
   of the sources.

Run 10 also removed the product unit's operand copies. That put the solver's operand selection
in front of the multipliers, and the clock fell to 87.73 and 88.98 MHz, below the 90 MHz of
`clk_core`. Run 11 restored the copies.

## Results

LUTs are the `TRELLIS_COMB` cells of the nextpnr report. Runs 7 to 13 were placed with the
command below (nextpnr-ecp5 at 120 MHz, `--placer static`), N counting from 2 for run 7. Run 6
was synthesized only.

```
make -f flow/ooc/ooc.mk ooc UNIT=a_fit OOC_SEEDS="1 2" BUILD=build/a_area/rN
```

| Run | Change | LUTs | FFs | EBRs | Multipliers | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 5 | before | 11,056 | 7,965 | 8 | 12 | 99.89 MHz | 99.19 MHz |
| 6 | 1 (yosys: 5,800 LUT4, 1,367 CCU2C) | - | 6,808 | 8 | 12 | - | - |
| 7 | 1 and 2 | 8,976 | 6,806 | 8 | 12 | 96.92 MHz | 97.74 MHz |
| 8 | 3 | 8,297 | 6,688 | 8 | 12 | 102.29 MHz | 93.72 MHz |
| 9 | 4 | 7,825 | 6,676 | 8 | 12 | 107.53 MHz | 110.82 MHz |
| 10 | 5, operand copies removed | 7,792 | 6,573 | 8 | 12 | 87.73 MHz | 88.98 MHz |
| 11 | copies restored, 6 | 7,568 | 6,528 | 8 | 12 | 105.94 MHz | 107.17 MHz |
| 12 | 7, row constants zero in the netlist | 7,441 | 6,642 | 8 | 12 | 101.34 MHz | 105.70 MHz |
| 13 | 8 | 7,496 | 6,655 | 8 | 12 | 103.49 MHz | 107.31 MHz |

No run meets the 120 MHz target. Every placed run except run 10 closes the 90 MHz of `clk_core`, run 13
with 15.0 % to spare on seed 1. The worst paths of the last runs are in pass 1, between the
track mask, the window row and the sums, and are mostly routing:

```
run 8  seed 2  single_sums ... setup times_row CE               3.16 ns logic, 7.51 ns routing
run 9  seed 2  start ... setup sums DPRAM WD                    3.17 ns logic, 5.85 ns routing
run 10 seed 1  chunks ... setup multiply.partial_low            4.72 ns logic, 6.68 ns routing
run 12 seed 1  update_mask ... setup window_row CE              2.69 ns logic, 7.17 ns routing
run 13 seed 1  update_issue ... setup update_mask               3.37 ns logic, 6.30 ns routing
run 13 seed 2  update_mask ... setup mul_p[7] CE                2.28 ns logic, 7.04 ns routing
```

The comparison harness of the README (not committed) ran after every change on all four
quadrants with 0 mismatches. It runs the RTL in Verilator, so it cannot see a fault that only
synthesis brings in, such as the one of change 8. The final times take 38 P + 5 cycles for P
padded tracks, against 76 or 152 + 4 before, which is the whole change in cycles:

| Quadrant | Events | Mismatches | Mean cycles before | Mean cycles after | Max before | Max after |
|---|---|---|---|---|---|---|
| 0 | 150 | 0 | 2,672 | 2,750 | 5,849 | 6,115 |
| 1 | 150 | 0 | 2,487 | 2,546 | 5,358 | 5,587 |
| 2 | 150 | 0 | 2,267 | 2,305 | 6,058 | 6,331 |
| 3 | 150 | 0 | 2,164 | 2,199 | 4,548 | 4,709 |
| 0, peak threshold 11 | 36 | 0 | 4,716 | 4,995 | 6,925 | 7,382 |
| 3, peak threshold 11, events 300 to 339 | 40 | 0 | 3,690 | 3,879 | 5,515 | 5,821 |

Three planted faults failed the harness on 10 events of quadrant 1: the pad bits of the final
times taken one lane late (775 mismatches), the time fit's arc lengths read at the current row
instead of one row ahead (1,443), and every window one Q4 pad wider (491). `check_init.py`
passes on the final source (152 rows) and fails on the source of run 12 (152 of 152 rows wrong).
`breakdown.py` fails on a netlist without a top module and on a missing file. Verilator
`--lint-only -Wall` is clean for `a_fit` and for `variant_a` with the coder's files as they
stand.

## Open

The fit is 3.4 times its 2,200-LUT budget. Scaled by four quadrants, the changes take about
14,200 `TRELLIS_COMB` and 5,200 flip-flops off the whole design, which leaves variant A near
102,500 of 83,640 `TRELLIS_COMB`. This is arithmetic on the figures above, not a run of the
whole design. The next reductions, largest first:

| Structure | Now (LUTs) | Reduction | Cost |
|---|---|---|---|
| divider (three 51-bit subtractors and a 4-way select) | 810 alone | radix 2 saves about 350 | 10 cycles per division, about 80 per track |
| pass 2 eight distance compares and best-two tree | about 750 | four lanes a cycle | 2N more cycles on events with more than 8 tracks |
| pass 1 sums adder and fresh select | about 300 | none found without a second write per update | |
| solver input selection (conformal sums, time sums) | about 250 | the time sums held in the solver's own registers | a sweep waits for the solve |
| fallback slope table and peak select | about 250 | table in the unused rows of the picks RAM | the fallback is never taken on the nominal mix, so the harness does not cover it |
| track record registers | 1,328 FFs | a record read port by track, distributed RAM | a change of the coder's interface |
| prediction pipelines of row constants and partial results | about 900 FFs | delay lines in distributed RAM | flip-flops only |

Not checked: the row constants rely on the block RAM's initial contents. They were compared in
Verilator and in the yosys memory before mapping (`check_init.py`). The mapped netlist of run 13
has non-zero `INITVAL` rows in the two EBRs that hold bits 0 to 71, which were not decoded, and
no gate-level simulation or board ran. `check_init.py` is not yet part of any make target. The
fallback path of the solver, reset in mid-event and back-to-back events in `variant_a` were not
simulated, as before. The stage occupancy figures of the specification were not rerun with the
new cycle counts. The cycle table of the variant A chapter (final times and the rest) now
differs further from the RTL and has to be restated.
