# Variant B check stage and host regions out of context

The check stage `variant_b` (one per quadrant) and the host region block `b_host_regions` (one for
the four quadrants) were synthesized and placed alone with the flow of `flow/ooc/`, at 120 MHz (a
third above `clk_core`) with the static placer, seeds 1 and 2. The current figures come from

```
make -f flow/ooc/ooc.mk ooc UNIT=variant_b OOC_SEEDS="1 2" BUILD=build/h_timb
make -f flow/ooc/ooc.mk ooc UNIT=b_host_regions OOC_SEEDS="1 2" BUILD=build/b_fix
```

with yosys 0.69 and nextpnr-ecp5 (`--85k --package CABGA554 --speed 8 --out-of-context`). The
stage was placed with `QUADRANT = 0`, the only parameter, which changes a row constant. The first
figures, before the fixes below, came from the same commands with `BUILD=build/b_rtl`.

## Results

| Unit | LUTs | FFs | EBRs | Fmax seed 1 | seed 2 |
|---|---|---|---|---|---|
| `variant_b`, one quadrant | 2,953 | 1,405 | 4 | 174.95 MHz | 181.92 MHz |
| `b_host_regions`, four quadrants | 1,117 | 5,673 | 1 | 146.69 MHz | 151.35 MHz |
| Per quadrant, with a quarter of the host block | 3,232 | 2,823 | 4.25 | | |

LUTs are the `TRELLIS_COMB` cells of the nextpnr report. The specification's budget for the region
builder and check is 3,300 LUTs and 4 EBRs per quadrant. The LUTs fit, with 68 to spare. The EBRs
exceed the budget by one for the whole variant (17 against 16), because the read-back copy of the
shadow table in the host block takes one EBR of its own. Moving that copy to distributed RAM would
cost about 300 LUTs, which the LUT margin no longer holds.

The four EBRs of the stage hold the kept clusters (1,024 x 64 bits). Kept clusters wait there
while the fragment header is completed, and the fragment of one event drains while the next event
is checked. The 5,120 flip-flops of the host block are the shadow and active tables
(4 x 16 x 40 bits each), which swap in one cycle and feed the 16 rectangle comparators of each
stage directly.

Worst paths of seed 1:

```
variant_b       clk-to-q half_3 ... offset compare ... window_hit_4            5.72 ns
b_host_regions  clk-to-q access_data ... late compare ... generation CE        6.82 ns
```

## Timing fixes

The first placement of the stage met 120 MHz by a small margin (122.67 and 124.13 MHz). The peak
list length, ceil(13p/32), was computed at the end of the pass with a multiplier feeding the
fragment length adder. It is now a table of the peak count, registered when the event is taken.
The first synthesis of the host block gave 5,055 LUT4 and 2,066 PFUMX, because the shadow writes
were indexed by the register address inside one process. One select per entry in a generate loop
brought it to 578 LUT4. That version placed at 104.25 and 102.70 MHz. Its worst path ran from the
event-number comparison through the pending test to the enables of the 2,560 shadow flip-flops,
with 6.79 ns of its 9.59 ns in routing. The shadow write and the swap copy are now applied one
cycle after the decision. They land on one edge only when a write is decided in the cycle in
which the last quadrant swaps, and the copy then takes the table without the write.

| Unit | Before | After, seed 1 |
|---|---|---|
| `variant_b` | 122.67 MHz | 176.99 MHz |
| `b_host_regions` | 104.25 MHz | 134.46 MHz |

The failing run of the host block also showed that `check_report.py` fails a missed clock
(`check_report: FAIL: ... below 120.00 MHz: clk`, exit status 1).

## Fixes from the unit testbench

The unit testbench of variant B (`make -f tb/unit/variant_b/variant_b.mk variant-b-test
BUILD=build`) ended with `variant-b-test: 14 passed, 3 failed` on the first RTL. The three misses
and their fixes are below.

An empty event at which a quadrant swaps carried the old generation number in P0. The stage
loaded its output slot two cycles after `host_start`, and the host block updates
`active_generation` three cycles after it. The stage now holds the slot load until three cycles
after `host_start` (`host_settling`). It still takes the generation at the slot load, and the next
event is taken only after that load, so no later swap can come between the rectangles that the
clusters were checked against and the generation that goes out with them. Only empty events
are slowed, by one cycle.

```
FAIL: fragment: cycle 12189: q2 event 00000010 word 2 is 000e1800, model 000f1800
```

A commit performed in the same cycle as an event start was accepted, although the start is taken
first and the commit is then late. The host block registers `event_start` before it compares, so
it saw the start one cycle after the access. Every access is now decided one cycle after it is
performed (`decide`), when `start_seen` holds the starts of the access cycle. Shadow writes and
COMMIT_STATUS reads see those starts too, and a status read shows the swap of a start of its own
cycle. `reg_done` now comes two cycles after the access is performed in place of one. Comparing the
stages' unregistered `event_start` and `event_number` in the access cycle was not done, because it
would put a 32-bit comparison behind the take logic of four stages on the commit path, and an
out-of-context run does not time that path.

```
meet: q1 start in cycle 816, access performed in cycle 816
FAIL: register: cycle 817: write of 100: status 0 data 00000000, model status 6 data 00000000
```

`host_start` was asserted while `rst` was high, because the stage's state reads IDLE in reset and
the testbench keeps events and windows offered through it. Both takes (`take_event`,
`take_marker`) are now gated with the reset.

```
FAIL: reset: cycle 1536: read_valid 0000 event_done 0000 win_release 0000 fragment_valid 0000 host_start 1111 reg_done 0
```

The first placement of the delayed decision missed the earlier margin of the host block (129.84
and 120.34 MHz). Its worst path ran from `start_seen` through the start multiplexer (`last_next`)
and the late comparison to the enables of `generation`, 8.31 ns on seed 2. The late test is now
split over the two cycles of the access. The last start before the access is compared when the
access is performed and registered (`late_before`), and a start of the access cycle is compared
directly from `number_seen` when it is decided. Four more 32-bit comparisons cost 141 LUTs.

| Unit | Figure | Before | Delayed decision | After |
|---|---|---|---|---|
| `variant_b` | Fmax seed 1 / seed 2 | 176.99 / 168.04 MHz | | 166.33 / 181.85 MHz |
| `variant_b` | LUTs / FFs | 2,975 / 1,403 | | 2,957 / 1,405 |
| `b_host_regions` | Fmax seed 1 / seed 2 | 134.46 / 136.84 MHz | 129.84 / 120.34 MHz | 146.69 / 151.35 MHz |
| `b_host_regions` | LUTs / FFs | 976 / 5,668 | 958 / 5,669 | 1,117 / 5,673 |
| unit testbench | runs passed / failed | 14 / 3 | 17 / 0 | 17 / 0 |

The before figures were placed again from the unchanged RTL (`BUILD=build/b_fix_before`) and
matched the first record exactly. The unit testbench took 1 min 12 s with two jobs. In the meet
case the commit with the start one cycle before the access and in the same cycle is refused, and
with the start one cycle after it is accepted:

```
meet: q1 start in cycle 310, access performed in cycle 311
meet: q1 start in cycle 832, access performed in cycle 832
meet: q1 start in cycle 1229, access performed in cycle 1228
variant-b-test: 17 passed, 0 failed
```

A copy of the host block whose decision ignored the start of the access cycle
(`late[q] = late_before[q]`) failed the meet case (`FAIL: register: cycle 834: write of 100:
status 0 data 00000000, model status 6 data 00000000`). The host block now stops a simulation with
`b_host_regions: register request while an access is outstanding` when a request arrives before
the previous access is decided, because the decision reads the access registers one cycle after
the access. A small harness, not committed, that held `reg_request` for two cycles triggered it.

## Checks

Verilator 5.046 `--lint-only -Wall` is clean for each unit with its source list after the fixes,
with no waiver beyond the unused port bits marked in `variant_b` (header bits 63:32, trailer bits
other than the receiver flags, `win_found`, and `win_tag`, which is compared only in simulation).
`make -f flow/flow.mk lint` (both variants of the whole design) is clean as well. Icarus 13
compiles both files, with notes on the sensitivity of two `always_comb` blocks.

The checks below were run on the first RTL. A smoke simulation in Verilator, not committed,
compared the RTL with the model. Four stages and the host block ran 155 events per quadrant (150
of the nominal mix and five synthetic ones), with nine link-down markers per quadrant. The host set of `tests/cases/nominal_mix.hosts` was written
field by field, read back and committed for event 0. Among the events were 15 or 16 overflowed
ones per quadrant, full peak lists, random margins, random receiver flags, an empty event, words
with rows outside the quadrant and a 1,024-cluster event. The hit-list and window ports were
behavioural models of their specified timing, with random stalls on the hit-list read and the
fragment output. Every fragment word and marker matched `variant_b_fragment` (237,749 words in
all). A second run held the fragment output back 95 % of the time, so that the kept-cluster buffer
filled and stopped the pass (6,580 cycles in quadrant 0), and matched as well. Without stalls the
stage released the windows N + 9 cycles after it took an event of N clusters.

The commit sequences of the model's unit tests (quadrants at different events, late commit,
shadow write and commit while pending, the serial comparison across the wrap, 65,536 commits for
the generation wrap) and 4,000 random accesses and event starts ran against `HostRegionControl`
with 158,267 comparisons of status, read data, active sets and generations, all equal. Five cases
were meant to put an event start and a register access in the same cycle. They did not show the
late commit that the unit testbench found, and the reason was not looked into.

Each check was seen to fail: one model word changed in the vectors (`q2: word 693 is 0 c18a2255,
model 0 c18a2254`), a window bound and a host bound made exclusive in copies of the stage, one
expected commit status changed, and two faults in copies of the host block (a late test that
ignored a start of the same cycle, and a generation that wrapped to 0). A short Icarus run showed
no unknown control output of either unit in the 300 cycles after reset, and failed on a copy whose
state register had no reset. The same short run, repeated on the fixed RTL with a harness that is
not committed, again gave no unknown control output in 300 cycles, and 895 cycles with one on the
copy without a state reset.

Not checked: the units against the real hit list, window stage and register target, and the full
design. A core reset in mid-traffic is now covered by the unit testbench. No coverage was measured.
The three cycles after `host_start` that the stage waits for are the host block's own latency, and
nothing checks the two against each other except the unit testbench.

## Take decision off the event registers

In the routed whole-device build of variant B (nextpnr-ecp5, router2) `clk_core` reached 81.2 MHz
against 90 MHz. Its worst path, 12.31 ns with 10.01 ns of routing, ran from `queue_head` of the
hit list through `event_valid` and `take_event` (`host_start`) into a chain of four LUTs that
built the set/reset of the `peak_words` flip-flops, and its last net spread over rows 52 to 76.
The stage loaded the fields of the taken event (event number, flags, peak count and words, first
and count) with `take_event` as enable, and yosys mapped the zeroing of the unused peak slots onto
the flip-flops' LSR, so the take decision drove about 300 enables and resets in its own cycle.
The same path was the worst of the stage out of context (6.01 ns on seed 1).

The fields now follow the offered event in every IDLE cycle and hold from the take on, so their
enable is a decode of `state`. The values at the take are the same as before, and no field is
read outside PASS and CLOSE. `take_event` now drives the state, `issued`, `host_settling` and
`host_start` only. No cycle figure of the variant B chapter changes.

| Figure | Before | After |
|---|---|---|
| Fmax seed 1 / seed 2 | 166.33 / 181.85 MHz | 174.95 / 181.92 MHz |
| LUTs / FFs | 2,957 / 1,405 | 2,953 / 1,405 |
| Worst path, seed 1 | `state` to `peak_words` LSR, 6.01 ns | `half_3` to `window_hit_4`, 5.72 ns |
| `make variant-b-test` | 17 passed, 0 failed | 17 passed, 0 failed |

The before column was placed again from the unchanged RTL (`BUILD=build/h_timb/before`) and
matches the earlier record. A copy of the stage that also loaded the fields in CLOSE
(`state != PASS`), where the next event is already offered, failed the unit testbench
(`FAIL: fragment: cycle 1516: q0 event 00000001 word 0 is 200001ed, model 200001ee`). `core-units-test` (37 passed), `top-smoke` (3 passed) and
`make -f flow/flow.mk lint` ran on the changed sources as well. The whole-device build was not
run again, so the routed `clk_core` figure after the change is not known.

## Window row copies for the store

The routed run B5 of variant B missed `clk_core` on seed 3 (85.15 MHz against 90) on the path
from the stage's `window_row` register into the window store, which was also the worst `clk_core`
path of run B4 (10.73 ns, 9.80 ns of routing). The row register addresses the store's 16 slots, each a RAM of 32 and a RAM of 16 words of 14 bits,
192 distributed RAM cells per quadrant, so one register of six bits reached every read address
of the quadrant's store.

The stage now keeps four copies of the row register, loaded exactly as `window_row`, one for
each group of four slots, and the full-row store decodes each group's read addresses from its own
copy (`window_row_copy`, a new port of the stage, the track windows and the store). The copies are
kept by a `keep` attribute. Variant A's half-row store reads its block RAMs at `window_row` as
before, and the quadrant pipeline ties the copies of variant A to `window_row`. The store answers
in the same cycle as before, so no cycle count of the variant B chapter changes. The unit
testbench of the stage now fails with `row_copy` in any cycle in which a copy differs from
`window_row`. With copy 3 off by one bit in a planted edit, the `nominal` run reported
`FAIL: row_copy: cycle 366: q0 row copies 040000, row 0`, and the edit was undone.

The row path crosses from the stage into the track windows, so neither unit's run shows it. The
new unit `windows_check` (`runs/ooc_variant_b/windows_check.sv`, listed in
`flow/ooc/windows_check.f`) wires the track windows and the stage of one quadrant as the
quadrant pipeline does:

    make -f flow/ooc/ooc.mk ooc UNIT=windows_check OOC_SEEDS="1 2"

| Figure | Before (fb6eb32) | After |
|---|---|---|
| Fmax seed 1 / seed 2 | 135.76 / 143.47 MHz | 141.20 / 134.81 MHz |
| `TRELLIS_COMB` / FF | 5,023 / 2,342 | 5,082 / 2,360 |
| `TRELLIS_RAMW` | 192 | 192 |

The before column comes from a copy of the wrapper without the copies, on the sources of commit
fb6eb32. On every seed of both columns the worst path lies in the track windows' walk (a window
walk register through its adders into the next step), not on the row, so out of context the row
path is not the limit either before or after, and the whole-device build was not run again. The
change therefore rests on the routed record above and on the fan-out: each row copy now reaches
48 of the 192 RAM cells. `make -f tb/unit/variant_b/variant_b.mk variant-b-test` ended with
`variant-b-test: 17 passed, 0 failed`, and the track windows runs of `core-units-test` passed
with the copies tied to the row.
