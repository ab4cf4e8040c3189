# Peak finder, hit list and track windows out of context

The three units of the quadrant pipeline between the link FIFO and the variant stage were
synthesized and placed alone with the flow of `flow/ooc/`, at 120 MHz (a third above `clk_core`)
with the static placer. Each unit has its own source list (`flow/ooc/peak_finder.f`,
`hit_list.f`, `track_windows.f`). The commands were

```
make -f flow/ooc/ooc.mk ooc UNIT=peak_finder BUILD=build/peak_rtl OOC_SEEDS="1 2 3"
make -f flow/ooc/ooc.mk ooc UNIT=hit_list BUILD=build/peak_rtl OOC_SEEDS="1 2 3"
make -f flow/ooc/ooc.mk ooc UNIT=track_windows BUILD=build/peak_rtl OOC_SEEDS="1 2 3"
```

with yosys 0.69 and nextpnr-ecp5 (`--85k --package CABGA554 --speed 8 --out-of-context`).
Seeds 2 and 3 of the peak finder and the hit list were placed in a second call with
`OOC_SEEDS="2 3"` after seed 1 had passed.

## Results

| Unit | LUTs | FFs | EBRs | Distributed RAM | Fmax seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| Peak finder | 2,061 | 4,457 | 2 | none | 166.6 MHz | 170.8 MHz | 164.9 MHz |
| Hit list | 686 | 301 | 8 | 44 x 16 x 4 | 151.4 MHz | 155.9 MHz | 142.7 MHz |
| Track windows | 2,410 | 970 | 1 | 192 x 16 x 4 | 134.4 MHz | 124.6 MHz | 136.9 MHz |
| Sum | 5,157 | 5,728 | 11 | | | | |

LUTs are the `TRELLIS_COMB` cells of the nextpnr report, which include six cells for every
16 x 4 distributed RAM. The specification's budget for the peak finder and hit list is 1,800 LUTs
and 10 EBRs per quadrant, and the track windows have no line of their own.

Worst paths of seed 1:

```
peak_finder    clk-to-q 0.40 feed_position ... setup bank[7].maxima.pair        6.00 ns
hit_list       clk-to-q 4.26 clusters.memory DOB1 ... setup buffer_word[0]     6.61 ns
track_windows  clk-to-q 0.40 row ... setup rom.walk_table ADB8                  7.44 ns
```

## Timing fixes

The first placement missed the target twice. In the peak finder the block RAM of the group store
(4.26 ns clock to output without its output register) fed a comparator directly, so the unit
reached 115.8 MHz. The store is now read one stage early and its word registered before the
comparisons. In the track windows a `%` and a `/` on the row counter became dividers in front of
the second-difference adders (68.1 MHz). With the row decode turned into comparisons with
constants the unit reached 101.3 MHz, limited by the table RAM output going straight into the
adders. The table word is now registered, with the reads moved two rows ahead of use and a
preamble of four cycles per event.

| Unit | Before | After, seed 1 |
|---|---|---|
| Peak finder | 115.8 MHz | 166.6 MHz |
| Track windows | 68.1 MHz | 134.4 MHz |

## Budget

The units together take 5,157 LUTs and 11 EBRs against 1,800 LUTs and 10 EBRs, so the budget is
not met. Most of the excess is the window store. Sixteen windows of a row must be read in one
cycle, which takes 16 x 14 bits per row. In distributed RAM this costs about 1,800 LUTs (192 RAM
blocks of 16 x 4 plus the three-way read multiplexer, from a yosys run of `window_store` alone),
and in block RAM it would take seven EBRs because of the width, for 76 words used. The peak finder
itself needs about 2,000 LUTs for the separable maxima over 13 x 9 cells: four comparators per bank
for the column window, twelve for the prefix and suffix chains of a bank group and twenty for the
threshold and the comparisons with the stored group. The window tables fit one EBR because only
the start, the first step and 3-bit second differences along the rows are stored. That EBR is the
eleventh.

## Checks

Verilator 5.046 `--lint-only -Wall` is clean for each unit with its source list. The only waivers
are the unused done pulse of the scan port in the peak finder and the unused fields of the shared
row word in `window_rom`.

`gen_window_tables --check rtl/core/tables` decodes the committed tables with the walk of the
window stage and compares every TA, TK and H entry of the four quadrants with the model. It passes
on the committed files and fails on a copy with one word changed (`q2: FAIL`,
`gen_window_tables: 3 passed, 1 failed`, exit status 1).

A smoke simulation in Verilator, not committed, compared the RTL with the model. The peak finder
matched `find_peaks` on 1,200 synthetic pages (plateaus, ridges, blobs on the edges and on bank
group borders, thresholds of 0 to 300), 408 of them without overflow, with the list, the count of
found peaks and the overflow flag equal in every case. The peak stage took 1,176 cycles from scan
start to a valid list. The track windows matched `peak_window` for 300 peak lists in each quadrant
with margins of 0 to 255, and took at most 616 cycles for 16 peaks. The hit list passed 361 events
and 39 link-down markers with the vote and variant read-backs checked word by word while the
buffer ran full. These runs are not a testbench, and no coverage was measured.

## After the front-end area change

The peak finder, peak store, track windows and window store lost registers and compares (commit
6f520a7). The units were run again with the same flow (`make -f flow/ooc/ooc.mk ooc UNIT=...
OOC_SEEDS="1 2"`) on the sources of commit 6f520a7 (peak finder) and of commit 3e387bb (hit list,
track windows):

| Unit | `TRELLIS_COMB` | FF | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| Peak finder | 1,978 | 2,279 | 2 | 140.47 MHz | 136.89 MHz |
| Hit list | 650 | 301 | 8 | 164.72 MHz | 148.43 MHz |
| Track windows | 2,046 | 1,006 | 1 | 142.17 MHz | 136.35 MHz |

Every unit meets 120 MHz on both seeds. The core units testbench passes 37 of 37 on these sources.

## Fewer logic cells

The peak finder and the hit list were reduced for the fill of variant A with every output and
cycle count kept. Each step was synthesized alone with `flow/ooc/synth.tcl` and packed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only`, starting from main
at fe0a57e, and the final sources were placed with
`make -f flow/ooc/ooc.mk ooc UNIT=peak_finder OOC_SEEDS="1 2"` and `UNIT=hit_list`.

The peak finder's cells were mostly 11-bit compares. Its netlist on main held 68 carry chains, 63
of them compares of five CCU2C, and the packer added about four cells to every chain (1,704 cells
synthesized, 1,978 packed). Twenty of the
compares were strict greater-than tests, which yosys builds with an extra equality term of about
twelve cells (sixteen such compares packed to 436 cells against 242 when written as `b < a`, in a
test module outside the repository). These are now written as less-than tests.

Banks 1 to 7 hold at most one candidate in a column. A candidate in banks 1 to 6 is above every
bank left of it and at least every bank right of it, and a bank 7 candidate is above banks 1 to 6,
so the candidate's count is the largest of banks 1 to 7. One threshold compare on that count,
taken from the last chain step as max[1] or suffix[2], replaces seven. By the same argument the
stored suffix of every bank up to s − 2 equals the count of the previous group's candidate in
bank s. Its right test against the current banks 0 to s − 2 is therefore true exactly when none
of their left tests hold, and the six right compares are gone.

In each column the four cells above a cell were a multiplexer between the running quad and a copy
held at n = 127. They are now one register with a clock enable that follows the quad and holds
through the four columns after n = 127, which saves the multiplexer in all eight banks.

The hit list formed the words in use (write pointer minus tail) and then 2,048 minus that count.
The free space is now the tail minus the write pointer with its top bit inverted, and the store is
full when that free space is zero, so one subtractor serves both.

| Step | `TRELLIS_COMB` | FF |
|---|---|---|
| Peak finder, main at fe0a57e | 1,978 | 2,279 |
| strict compares as less-than | 1,803 | 2,279 |
| one threshold compare for banks 1 to 7 | 1,725 | 2,262 |
| cells above as a clock-enabled register | 1,628 | 2,254 |
| right tests from the left tests | 1,551 | 2,149 |
| Hit list, main at fe0a57e | 650 | 301 |
| one subtractor for free space and full | 595 | 301 |

Two further steps cost cells and were dropped. The found count as one saturating sum packed the
peak finder to 1,768 instead of 1,725, and the hit list's queue-full test as a 4-bit equality
packed it to 692 instead of 595.

| Unit | `TRELLIS_COMB` before | after | FF before | after | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| Peak finder | 1,978 | 1,551 | 2,279 | 2,149 | 145.16 MHz | 148.26 MHz |
| Hit list | 650 | 595 | 301 | 301 | 157.38 MHz | 153.19 MHz |

The EBRs stay at two and eight. Every seed passes the 120 MHz check. Seed 1 of the peak finder
ends in the chain, from a column maximum through two compares into the step register:

    clk-to-q  0.40  0.40 Source bank[7].maxima.window_max_TRELLIS_FF_Q_2.Q
       logic  0.18  2.89 Source chain[1].down_at_least_LUT4_Z.F
       setup  0.00  6.89 Source chain[2].after_TRELLIS_FF_Q_109.M

`make core-units-test` passed 37 of 37 on the final sources, the planted faults included. Its
peak finder binary also ran the `model` test on 608 pages from
`core_vectors --events 150` and the `directed` test, and both passed with every list, count and
overflow flag equal to the model and the longest list 1,169 cycles after scan start. This larger
run is not part of any make target.

## Hit list vote entry in a register

Variant B's routed run B6 missed `clk_core` on seed 2 (89.45 MHz against 90) in the hit list of
quadrant 3. The path ran from `vote_entry` through the vote queue, a distributed RAM read at that
entry, into the compare of the entry's end pointer with the vote pointer and on into the enable of
the 64-bit buffer word (11.18 ns, 8.98 ns of routing).

The entry at `vote_entry` is now held in a register (`vote_head`). An advance loads the entry
after it, read from the queue at the register `vote_entry_next`, and a push into the entry that
the register stands for is taken as it is written, also in the cycle of an advance. The end
compare, the fetch and close decisions and the buffer enables start at registers, and the queue
RAM is read only into `vote_head`. The register is valid in the cycle after every advance, so the
vote side keeps its cycles, and the stages chapter's figures are unchanged. The simulation-only
block of `hit_list.sv` reports an error in any cycle in which an entry is present and `vote_head`
differs from the queue. It fails on a bad register: without the bypass of a push into the empty
queue, `verilator-hit_list-stream` stopped at the first event with `hit_list: vote entry register
differs from the queue`. That change was undone.

| Figure | Before (fb6eb32) | After |
|---|---|---|
| `TRELLIS_COMB` | 595 | 741 |
| FF | 301 | 357 |
| Fmax seed 1 | 157.38 MHz | 162.39 MHz |
| Fmax seed 2 | 153.19 MHz (recorded above) | 163.43 MHz |

The after figures come from `make -f flow/ooc/ooc.mk ooc UNIT=hit_list OOC_SEEDS="1"` and
`OOC_SEEDS="2"` in two build folders, the before figure of seed 1 from the same command on the
sources of commit fb6eb32, which gave the recorded 157.38 MHz again. The worst path of both seeds
now runs from the cluster block RAM's output through the push multiplexer into the buffer word.
The register and its multiplexer cost 146 logic cells and 56 flip-flops per quadrant, 584 and 224
in each variant. `make -f tb/unit/core_units/core_units.mk core-units-test` ended with `40 passed,
0 failed`, the planted faults included. The whole-device build was not run again, so whether
`clk_core` of variant B now meets 90 MHz there is not known.

## Registered end compare and kind queue flag

The placed variant B missed `clk_core` on two paths of quadrant 2. On seed 2 the path ran from the
vote pointer through the end compare, `vote_close` and `buffer_push` into the clock enables of the
64-bit buffer word (11.9 ns, 10.1 ns of it routing, most of it in the last two nets to the
enables). On seed 1 it ran from `marker_head` of the quadrant pipeline through the subtraction of
the kind queue's full flag into the hit list's input valid, the header push and the core port's
skid buffer (10.6 ns).

The end compare is now a register, `vote_pointer_at_end`. It is loaded in every cycle with the
compare of the next vote pointer and the end pointer of the next head. Each of the three possible
end pointers (the entry being pushed, the queue entry after the current one and the current head)
is compared with the pointer and with the pointer plus one, and the head select and `vote_fetch`
only pick one of the six results. `vote_close` and the buffer enables then start at registers.
The kind queue's `marker_full` is likewise a register, computed from the next head and tail.
Both flags hold the same values as the compares they replace in every cycle, so no cycle of the
hit list or the pipeline moved. The simulation-only blocks report an error in any cycle in which
a flag differs from the compare of the pointers (`hit_list: registered end compare differs from
the pointers`, `quadrant_pipeline: registered full flag differs from the pointers`).

A first version compared the next pointer with the selected next head. It gave 145.94 MHz on seed
1 out of context, with the worst path from `queue_head` through the push bypass compare and the
head select into the new register (6.85 ns), so the compares were moved in front of the select.

| Hit list | TRELLIS_COMB | TRELLIS_FF | DP16KD | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| commit e3cee0a | 692 | 373 | 8 | 164.83 MHz | 161.66 MHz |
| sources of this change | 732 | 374 | 8 | 162.89 MHz | 161.26 MHz |

Both rows come from `make -f flow/ooc/ooc.mk ooc UNIT=hit_list OOC_SEEDS="1 2"`, the first on a
copy of commit e3cee0a in the build area. The worst path out of context is still the cluster block
RAM's output into the buffer word (6.14 and 6.20 ns, 4.62 ns of it the block RAM's clock to
output), so the run neither shows the placed path nor its removal. Whether `clk_core` of variant B
now meets 90 MHz is known only after the whole device is placed and routed again. The quadrant
pipeline has no out-of-context run of its own, and the full flag was not timed alone. The six
compares cost 40 logic cells per quadrant.

`make -f tb/unit/core_units/core_units.mk core-units-test` ended with `48 passed, 0 failed`, the
planted faults included. Both new checks were seen to fail on a bad flag in a copy of the tree in
the build area. With the end compare always taken at the unchanged pointer, `verilator-hit_list-stream`
stopped at 117 us with `hit_list: registered end compare differs from the pointers`. The kind
queue never fills in the committed cases (17 markers at most against 32 places), so the full flag
was checked with the queue cut to 16 places. There, a full flag computed from the old tail gave
`quadrant_pipeline: registered full flag differs from the pointers` in `verilator-marker_kinds-held`,
and the correct flag gave only the expected `marker held by a full kind queue`. The variant A and B
testbenches were not run, because they contain neither the hit list nor the quadrant pipeline.
