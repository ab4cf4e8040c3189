# Variant B check stage and host regions out of context

The check stage `variant_b` (one per quadrant) and the host region block `b_host_regions` (one for
the four quadrants) were synthesized and placed alone with the flow of `flow/ooc/`, at 120 MHz (a
third above `clk_core`) with the static placer, seeds 1 and 2. The commands were

```
make -f flow/ooc/ooc.mk ooc UNIT=variant_b BUILD=build/b_rtl OOC_SEEDS="1 2"
make -f flow/ooc/ooc.mk ooc UNIT=b_host_regions BUILD=build/b_rtl OOC_SEEDS="1 2"
```

with yosys 0.69 and nextpnr-ecp5 (`--85k --package CABGA554 --speed 8 --out-of-context`). The
stage was placed with `QUADRANT = 0`, the only parameter, which changes a row constant.

## Results

| Unit | LUTs | FFs | EBRs | Fmax seed 1 | seed 2 |
|---|---|---|---|---|---|
| `variant_b`, one quadrant | 2,975 | 1,403 | 4 | 176.99 MHz | 168.04 MHz |
| `b_host_regions`, four quadrants | 976 | 5,668 | 1 | 134.46 MHz | 136.84 MHz |
| Per quadrant, with a quarter of the host block | 3,219 | 2,820 | 4.25 | | |

LUTs are the `TRELLIS_COMB` cells of the nextpnr report. The specification's budget for the region
builder and check is 3,300 LUTs and 4 EBRs per quadrant. The LUTs fit. The EBRs exceed the budget by
one for the whole variant (17 against 16), because the read-back copy of the shadow table in the
host block takes one EBR of its own. Moving that copy to distributed RAM would cost about 300 LUTs
and use up the LUT margin instead.

The four EBRs of the stage hold the kept clusters (1,024 x 64 bits). Kept clusters wait there
while the fragment header is completed, and the fragment of one event drains while the next event
is checked. The 5,120 flip-flops of the host block are the shadow and active tables
(4 x 16 x 40 bits each), which swap in one cycle and feed the 16 rectangle comparators of each
stage directly.

Worst paths of seed 1:

```
variant_b       clk-to-q half_3 ... window_hit_4 DI                            5.65 ns
b_host_regions  clk-to-q start_seen ... swap compare ... generation CE         7.44 ns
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
cycle after the decision. They cannot meet in that cycle, because a write is accepted only when no
commit is pending, and register accesses are at least two cycles apart.

| Unit | Before | After, seed 1 |
|---|---|---|
| `variant_b` | 122.67 MHz | 176.99 MHz |
| `b_host_regions` | 104.25 MHz | 134.46 MHz |

The failing run of the host block also showed that `check_report.py` fails a missed clock
(`check_report: FAIL: ... below 120.00 MHz: clk`, exit status 1).

## Checks

Verilator 5.046 `--lint-only -Wall` is clean for each unit with its source list, with no waiver
beyond the unused port bits marked in `variant_b` (header bits 63:32, trailer bits other than the
receiver flags, `win_found`, and `win_tag`, which is compared only in simulation). Icarus 13
compiles both files, with notes on the sensitivity of two `always_comb` blocks.

A smoke simulation in Verilator, not committed, compared the RTL with the model. Four stages and
the host block ran 155 events per quadrant (150 of the nominal mix and five synthetic ones), with
nine link-down markers per quadrant. The host set of `tests/cases/nominal_mix.hosts` was written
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
put an event start and a register access in the same cycle, where the start is taken first.

Each check was seen to fail: one model word changed in the vectors (`q2: word 693 is 0 c18a2255,
model 0 c18a2254`), a window bound and a host bound made exclusive in copies of the stage, one
expected commit status changed, and two faults in copies of the host block (a late test that
ignored a start of the same cycle, and a generation that wrapped to 0). A short Icarus run showed
no unknown control output of either unit in the 300 cycles after reset, and failed on a copy whose
state register had no reset.

Not checked: the units against the real hit list, window stage and register target, a core reset
in mid-traffic, and the full design. No coverage was measured. These runs are not a testbench.
