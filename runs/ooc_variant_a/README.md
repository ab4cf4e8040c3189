# Variant A fit out of context

The fit half of the variant A stage (`a_fit` with its reader, solver, product unit and divider)
was synthesized and placed alone at 120 MHz with the flow of `flow/ooc/` and the source list
`flow/ooc/a_fit.f`. Seeds 1 and 2 ran side by side. The commands are in `run.sh` in this
directory:

```
runs/ooc_variant_a/run.sh
make -f flow/ooc/ooc.mk ooc UNIT=a_fit BUILD=build/a_fit_rtl OOC_SEEDS="1 2"
```

with yosys 0.69, nextpnr-ecp5 (`--85k --package CABGA554 --speed 8 --out-of-context
--placer static`) and Verilator 5.046. `run.sh` lints, checks the generated tables and places
both seeds. It ends with an error because neither seed reaches 120 MHz, and it reproduced the
figures of run 5 below exactly. The area work that followed run 5 has its own record in
`area.md`, with the breakdown of the fit by submodule and structure.

## Design

The design below is that of the sources after the area work of `area.md`. Where that work
removed a structure that runs 1 to 13 had, the replacement is named.

`a_fit` runs one event at a time. Pass 1 reads the event from the hit list, maps every cluster
conformally, compares its pad with eight windows per cycle and adds the point to the sums of
every track whose window holds it. The sums (count 11 bits, u and v 26, uu and uv 40) sit in
distributed RAM. The solver then fits each track with a product unit of two multipliers, which
takes 17-bit chunks of the wide operands, and a radix-2 divider that gives one quotient bit per
cycle over 21 steps, the first of which is the overflow test. It replaced the radix-4 divider of
runs 3 to 13, which gave two bits per cycle after a cycle that prepared the multiples of the
divisor. The fine prediction runs row by row over the tracks through ten shared multipliers, one
entry per cycle. It collects the pads of eight tracks in lane registers and writes them as one
table word. The arc length and pad bits 11:9 of every entry go into a second half of that
track's picks word as they come out, which replaced the arc-length words of the table and their
eight lanes. Pass 2 reads the event again, finds the two nearest tracks of every cluster from
the table (four per cycle, so two cycles per cluster or four above eight tracks, where runs 1 to
13 compared eight) and updates the picks in block RAM. The three rounds of the time fit sweep
the picks of one track while the solver works on the previous one. The time fit keeps one set of
sums, in word 0 of the sums memory of pass 1. Runs 1 to 13 kept the sums of all picks and of
single picks side by side in registers, with a copy for the solver. A sweep marks the word fresh
as it begins, after the solver has taken the previous sums. A first sweep of round 0 with fewer
than three rows of one pick is followed by a second sweep of the same track over every picked
row. A last sweep computes the predicted times one track a cycle through one multiplier and
writes each into its own lane, with the arc length and pad bits taken from the picks memory.
Multipliers 0 to 6 serve pass 1 and the prediction, 7 to 9 the prediction, the time fit and the
final times, and the product unit has two of its own.

The coder reads the track records one track a cycle through `record_track` and `record_data`.
The port reads the distributed RAMs of the peak words, the conformal lines and the time lines,
which the prediction, the sweeps and the final times also read by track. It replaced the 1,328
flip-flops of the record registers that runs 1 to 13 exported as `track_records`.

A table lane is 27 bits in three bytes of 9, and the block RAM writes each byte on its own
enable. The prediction writes the first two bytes of every lane of a word. The final times
write the last two bytes of one lane, so they carry pad bits 11:9 but no other pad bits. The
row constants of the prediction are initial contents of words whose row field (48 to 63) the
quadrant never writes, and the prediction reads the next row's word one cycle ahead. The initial
block copies a parameter, because yosys evaluates the table functions to zero when an initial
block calls them. `check_init.py` compares the synthesized contents of the four quadrants with
the tables (`runs/ooc_variant_a/check_init.py`, from the top of the checkout).

| Memory | Blocks | Contents |
|---|---|---|
| prediction table | 3 EBRs, 512 x 108 | word {0, row, g}: pad (11:0) and time (25:12) of tracks 4g..4g+3 on a row, lane j at bit 27 j, word {1, row, g}: pick times |
| row constants | in the prediction table | word {r5, 11, r3..r0, r4, 0} for row r: `inverse_a` 15:0, `pad_scale` 28:16, `radius_q4` 44:29, `pad_count` 52:45 |
| picks | 3 EBRs, 1,024 x 54 | count 21:20, distance 19:14, time 13:0, arc length 44:27, pad bits 11:9 at 47:45, address track x 64 + row |
| spare picks words | in the picks memory | row field 48 to 63, word {i7..i4, 11, i3..i0} for index i: fallback slope by angle (0 to 63), pad count 36:29, gain 28:16 and scale 15:0 of pass 1 by local row (64 to 101), fallback offset by curvature (128 to 255) |
| sums | 36 distributed RAMs of 16 x 4 | one 143-bit entry per track, word 0 also the time fit's sums |
| track parameters | 22 distributed RAMs of 16 x 4 | peak word (13 bits), C1 and K (36), B and Z (34) per track |
| reader buffer | 9 distributed RAMs of 16 x 4 | four cluster words |

## Coder interface

The table is read four tracks at a time, so the coder's port has a group select. An EBR reads at
most 36 bits per cycle, so eight tracks per read would take six EBRs and all sixteen twelve.

| Signal | Direction | Meaning |
|---|---|---|
| `tracks_valid` | fit to coder | fit, prediction and time fit done for the current event |
| `tracks_release` | coder to fit | the coder no longer needs the records or the table |
| `track_count[4:0]` | fit to coder | T, the peaks kept |
| `record_track[3:0]` | coder to fit | track whose record is read |
| `record_data[82:0]` | fit to coder | record of the track addressed in the cycle before: peak 82:70, C1 69:52, K 51:34, B 33:16, Z 15:0 |
| `predict_row[5:0]`, `predict_group[1:0]` | coder to fit | local row and tracks 4 x group .. 4 x group + 3 |
| `predict_pad[3:0][11:0]`, `predict_time[3:0][13:0]` | fit to coder | block RAM output, one cycle after the address |

Lanes of tracks at or above T hold stale values and must be ignored. For an event with more
than 16 peaks or without peaks the fit sets `tracks_valid` at once and leaves the records and
the table untouched. The table output comes straight from the block RAM (4.26 ns clock to
output), so the coder must register it before any logic. The table's read port belongs to the
fit until `tracks_valid`.

`variant_a` starts the fit once per event, when the event, its windows and an idle fit meet. It
passes the coder a copy of the peak count and the overflow bit taken at that start, because the
window store can take the next peak list as soon as pass 1 releases it. The hit-list port
belongs to the fit from its start until `tracks_valid` and to the coder otherwise.

## Results

| Run | Change | LUTs | FFs | EBRs | Multipliers | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 1 | first placement | 12,099 | 7,354 | 8 | 13 | 74.63 MHz | 72.71 MHz |
| 2 | product and table read pipelined, clamps narrowed | 11,346 | 7,540 | 8 | 12 | 88.00 MHz | 85.85 MHz |
| 3 | divider at two bits a cycle, sums add one cycle later | 10,973 | 7,799 | 8 | 12 | 95.66 MHz | 97.41 MHz |
| 4 | nearest-track tree split over two cycles | 10,927 | 7,860 | 8 | 12 | 96.44 MHz | 89.81 MHz |
| 5 | reader head and picks word registered | 11,056 | 7,965 | 8 | 12 | 99.89 MHz | 99.19 MHz |
| 13 | area cuts of `area.md` (runs 6 to 12 there) | 7,496 | 6,655 | 8 | 12 | 103.49 MHz | 107.31 MHz |

LUTs are the `TRELLIS_COMB` cells of the nextpnr report, which include the distributed RAM.
The 120 MHz target is met by neither seed of any run. Both seeds of run 5 close the 90 MHz of
`clk_core` with about 10 % to spare, and those of run 13 with 15.0 % and 19.2 %, which is less
than the third that the out-of-context target asks for.

## Timing fixes

In run 1 the product unit added each partial product with a shift chosen by the chunk index, so
a barrel shifter stood in front of an 87-bit adder (13.40 ns). The chunks are now taken from the
top down, the running sum shifts by a fixed 17 bits, and the partial products are summed in a
stage of their own. Seed 2 of run 1 failed on the table RAM, whose output went straight into the
distance subtractors of pass 2 (13.75 ns including 4.26 ns clock to output). Pass 2 now registers
the word first.

Run 2 was limited by the divider and by the sums. Two chained radix-4 digits with their
subtractors and selects took more than 11 ns, and the start cycle also compared the dividend
with the divisor. The divider then produced one digit (two quotient bits) per cycle after a
cycle that prepared the multiples and the overflow check. The radix-2 divider of run 16 in
`area.md` has replaced it. The sums were read at an address that came from the priority encoder
over the window mask, with 8.97 ns of routing to the 45 RAMs. The add now runs one cycle behind
the choice of track.

Run 3 failed on the best-two tree over eight keys (10.45 ns, 6.69 ns of it routing). The tree is
split after the groups of four. Run 4 then failed on two other paths. The picks word went from the
block RAM output through the forwarding multiplexer and the distance compare back into the RAM's
write data (10.37 ns). The word is now registered first, and the forwarding covers the last two
writes. The reader's four-word buffer fed the row table and the pad compare of pass 1 through its
read multiplexer (11.13 ns, 8.20 ns routing). The oldest word now waits in a register of its own.
Run 5 is limited by the sums of pass 1. Both its worst paths are mostly routing, one through the
read and add of the distributed RAM, the other through the mask that picks the next track. Both
can take one more register stage, which has not been tried. Run 13 is limited by the same two
paths.

```
run 3 seed 1  clk-to-q 0.40 r_keys[0] ... setup t_second                3.76 ns logic, 6.69 ns routing
run 4 seed 1  clk-to-q 4.26 picks.memory DOB15 ... setup picks.memory DIA0  5.96 ns logic, 4.41 ns routing
run 4 seed 2  clk-to-q 0.40 reader.read_slot ... setup s_point           2.93 ns logic, 8.20 ns routing
run 5 seed 1  clk-to-q 0.40 fresh ... setup sums DPRAM WD             3.58 ns logic, 6.44 ns routing
run 5 seed 2  clk-to-q 0.40 update_mask ... setup update_mask           2.74 ns logic, 7.34 ns routing
```

## Budget

The specification's budget for the fit and residuals is 2,200 LUTs, 2 EBRs plus the six of the
prediction table, and 12 multipliers per quadrant. Up to run 13 the EBRs and multipliers were
met, and the LUTs were not, by a factor of 3.4 (7,496). After the area work of `area.md` the fit
takes 4,973 `TRELLIS_COMB` (2.3 times the budget), 9 EBRs (one over, for the arc lengths in the
picks words) and 12 multipliers. The largest remaining parts are the solver with its divider and
product unit, the eight window comparisons and sum updates of pass 1, and the nearest-track
selection of pass 2. `area.md` gives the breakdown and the next reductions.

## Comparison with the model

A Verilator harness, not committed, drove `a_fit` with events of the nominal mix (seed 1), their
peaks and windows from the model, and a hit list that refused one read in five. It compared the
track records and the whole prediction table with `a_fragment` of the model. The figures below
are from the RTL of run 13, one Verilator model per quadrant (`-GQUADRANT`), 150 events each from
event 0 with the default registers, and two runs with the peak threshold lowered to 11 to reach
events with more than eight tracks.

| Quadrant | Events | Tracks | Events with more than 8 tracks | Mismatches | Mean cycles | Model steps 1 to 4 | Max cycles |
|---|---|---|---|---|---|---|---|
| 0 | 150 | 601 | 5 | 0 | 2,750 | 1,910 | 6,115 |
| 1 | 150 | 505 | 2 | 0 | 2,546 | 1,927 | 5,587 |
| 2 | 150 | 409 | 0 | 0 | 2,305 | 1,849 | 6,331 |
| 3 | 150 | 383 | 0 | 0 | 2,199 | 1,829 | 4,709 |
| 0, peak threshold 11 | 36 of 40, 4 overflowed | 384 | 25 | 0 | 4,995 | 2,253 | 7,382 |
| 3, peak threshold 11, events 300 to 339 | 40 | 298 | 14 | 0 | 3,879 | 2,090 | 5,821 |

Cycles run from the start to `tracks_valid` and include the refused reads. The model's figure
is the sum of the first four rows of its cycle table. A planted fault (every window one Q4 pad
wider in the harness's window model) gave 491 mismatches in 10 events of quadrant 1, and the run
failed. Two faults planted in copies of the run 12 RTL failed as well (`area.md`).
`gen_a_tables --check` failed on a copy of `rtl/core/a_tables.sv` with one entry changed.

## Not checked

The overflow path was seen only through events with more than 16 peaks at a lowered threshold.
Reset in mid-event, back-to-back events in `variant_a`, and the coder side of the interface were
not simulated. Lint covers `variant_a` with the coder's files as they stood. With the sources of
run 13 the fit took about 44 % more cycles than the first four rows of the specification's cycle
table on the nominal mix (2,750 against 1,910 in quadrant 0), mainly because the divider gave
two bits a cycle, the time fit read one pick per cycle where the table assumes four, and the
final times took one track a cycle. The solver's fallback path is not reached on the nominal
mix, so the harness does not cover it. The row constants in the prediction table rely on the
block RAM's initial contents, which were checked in Verilator and in the yosys memory before
mapping only. `run.sh` does not run `check_init.py`, and the top-level `tables-check` target now
runs it and `gen_a_tables --check`. The stage cycles of the sources after `area.md` are counted
in the variant A chapter, and the stage occupancy figures of the pipeline stages chapter were
rerun with them.
