# Vote engine unit testbench

The testbench drives one vote engine (`vote_engine`, any quadrant) at 90 MHz and reads every
finished page through the scan port. Each page is compared cell by cell with the accumulator of
the reference model, which `model/tools/vote_vectors.cpp` writes together with the input clusters
for the nominal mix, for directed events and for the reset sequence. A monitor on each of the 16
block RAMs watches the port pins and fails when a read meets a cell whose write-back is still
pending or a write-back comes later than seven cycles after its read. The suite is

    make -f tb/unit/vote_engine/vote.mk vote-test BUILD=build

Icarus Verilog 13 runs about 800 cycles/s on this design and Verilator 5 about 160,000, so the
page and schedule tests run under Verilator and the four-state, reset and plant runs under
Icarus. The suite took 2 min 15 s of wall time with two jobs, including a rebuild of the model
library and the Verilator build, and ended with `17 passed, 1 failed`.

## Results

| Run | Simulator | Checks passed | Checks failed | Result |
|---|---|---|---|---|
| nominal, q0 to q3 (16 events each) | Verilator | 15 | 0 | pass |
| directed, q0 to q3 | Verilator | 16 | 0 | pass |
| back_to_back, q1 | Verilator | 16 | 0 | pass |
| late_scan, q2 | Verilator | 18 | 0 | pass |
| reset_mid_vote, q0 and q3 | Verilator | 28 | 0 | pass |
| reset_mid_vote, q1 | Icarus | 28 | 0 | pass |
| stage_cycles, q0 | Verilator | 16 | 1 | miss 1 |
| four_state, q0 and q3 | Icarus | 15 | 0 | pass |
| plant_page, q0 | Icarus | 14 | 1 | plant caught |
| plant_hazard, q2 | Icarus | 13 | 2 | plant caught |

The figures below are the same in every run.

| Figure | Measured | Rule |
|---|---|---|
| Write-back after the block RAM read | 4 cycles | at most 7 |
| Read-modify-write hazards | 0 | 0 |
| Cycles between accepted clusters | exactly 8 | at least 8, and 8 when offered every cycle |
| First cell after `scan_start` | 5 cycles | 5 |
| `scan_done` after the last cell | 2 cycles | testbench bound 8 |
| `scan_ready` after the end marker | at most 33 cycles | testbench bound 64 |
| `clearing` after the reset release | 1,025 cycles | 1,024 to 1,032 |
| Marker stall cycles, late scan | 13,999 | more than 0 |

The long run

    make -f tb/unit/vote_engine/vote.mk vote-long BUILD=build

compares 1,000 nominal events per quadrant in the nominal, back_to_back and late_scan tests
under Verilator. It took 5 min 21 s with two jobs and ended with `12 passed, 0 failed`
(`back_to_back` in q0: 3,080,283 cycles, 384,707 clusters, 1,000 pages).

## Row tag

The vote chapter added the row tag (a cell counts rows, not clusters) while this testbench was
being brought up, and the model followed at once. The engine did not yet, so one run of the
suite ended with `2 passed, 16 failed`, every page comparison failing with excess counts in the
engine only.

    FAIL: event 00000000 cell a=7 n=68 is 11, model 8
    FAIL: event 00000000 differs from the model in 1276 cells

The engine with the row tag then passed every page comparison. Before the change, the engine and
the model without the tag had also agreed on every page (`17 passed, 0 failed`, without
`stage_cycles`).

## Misses

Miss 1. The stage chapter gives the vote stage 8N + 20 cycles per event, which the stage model
takes as 20 cycles after the slot of the last cluster or after the end of the event, whichever is
later. The engine raises `scan_ready` 33 cycles after an end marker that follows the last cluster
at once, which is 26 cycles after that slot.

    FAIL: 16 of 16 pages ready up to 6 cycles after the vote stage's 8N + 20

The occupancy figures of the stage chapter are therefore 6 cycles per event optimistic. Either
the stage chapter and its model take 8N + 26, or the engine drains 6 cycles sooner. The check
runs only in `stage_cycles`, so that the other runs keep their own meaning.

## Planted faults

Two runs in `vote-test` feed the checks a bad input and pass only when the run fails with the
planted fault. `plant_page` flips bit 0 of the expected cell a = 3, n = 100 of the first event
and gets `FAIL: event 00000000 cell a=3 n=100 is 2, model 3`. `plant_hazard` forces the read
enable and address pins of the block RAM of bank 3, page 0 for one edge to the cell that was read
one cycle earlier and gets

    FAIL: 14985 ns: bank 3 page 0 reads cell 704 while its write from 1 cycles ago is pending

The engine's own checker reports the same read
(`accumulator: page 0 bank 3 reads cell 704 with a vote write pending`). Any such assertion
message in a log fails the run.

## First runs

Three faults of the testbench were found and fixed before the first complete run. `$isunknown`
of a concatenation returned 1 for known bits in Icarus 13, so every cycle reported an unknown
output. The check now uses the reduction XOR. The reset was released by a non-blocking
assignment at the clock edge, and Icarus and Verilator then disagreed by one cycle on the clear
length (1,025 against 1,024). The release now comes 1 ns after the edge. The first block RAM
monitor searched a list of pending reads and held Icarus to 260 cycles/s. It now keeps one entry
per cell and a ring of the last eight reads.

## Not checked

The monitor matches a write-back to its read by address only, so the data written is checked
only through the pages. It requires a write-back for every read, and an engine that skips the
write of a dropped vote would fail it. `scan_done` coming after the zero writes is checked only
indirectly, because a page is voted into again by the event after next. The bounds of 8 cycles
for `scan_done`, 64 for `scan_ready` and 8 cycles of clear slack are the testbench's own, since
the specification gives none. Verilator is two-state, so unknowns are checked only in the Icarus
runs. Line coverage was not measured, and a reset during a scan with no vote in flight was not
tried on its own.

## Stage figure revised

The stage chapter's 8N + 20 was an estimate made before the RTL. The engine's map pipeline grew to
13 stages in its timing closure, so a page is ready 26 cycles after the last cluster's slot. The
chapter now gives 8N + 26, the occupancy model uses 26, and `STAGE_CYCLES` in the testbench follows
the chapter. The occupancy cases of the stages chapter were rerun with the new figure and still show
no busy and no loss on the worst legal sequence.
