# Link receiver, out-of-context timing

The fabric part of one link receiver (`link_rx_fabric`: lanes, deskew, framer, link FIFO and
status crossing) is synthesized with `synth_ecp5` and placed and routed alone on the
LFE5U-85F-8BG554 with nextpnr-ecp5 in out-of-context mode. The clocks are constrained a third
above their running frequencies: `clk_link` 133 MHz, `clk_core` 120 MHz and `clk_ctrl` 66.7 MHz
(`clocks.py`). The run is

    SEED=1 runs/ooc_link_rx/run.sh

which lints the whole receiver with `verilator --lint-only -Wall`, synthesizes the fabric part
and runs nextpnr-ecp5 with `--85k --package CABGA554 --speed 8 --out-of-context --threads 2`.
The clocks are given through a pre-pack script because an LPF would demand pins for every port of
the block. Neither `--timing-allow-fail` nor `--lpf-allow-unconstrained` is used.

`link_rx_io` (ECLKSYNCB, CLKDIVF, two DELAYG and two IDDRX2F) is not part of this run. Its IDDRX2F must be placed
in the I/O logic next to a pin, which out-of-context placement cannot do, and the edge clock
paths lie inside the IDDRX2F. The I/O wrapper was linted against the Yosys ECP5 black-box cells
(`lint.vlt` switches warnings off in that library only) but has not been placed.

## First run

The first run failed on `clk_link`:

    ERROR: Max frequency for clock 'clk_link': 131.37 MHz (FAIL at 133.01 MHz)

The critical path ran from the deskew output register through the framer's pair decode, the
FIFO level comparison and the priority of six write cases into the clock enables of the 72-bit
FIFO data register (1.96 ns logic, 5.65 ns routing). The same build used 1,351 LUT4, more than
the 900 planned per link.

## Fix

The pair decode (idle, start, end, data) moved into the deskew output register, and the room
check became a register fed by the write-side fill level. The reservation grew from three to four
places to cover the level being one cycle old. The framer now selects one of four write kinds and
drives the FIFO data from a single case, with the header leaving through the same held register
as the clusters one cycle after its word. The lane deskew buffers moved into distributed RAM.
The status counters cross as a snapshot under a toggle handshake instead of one Gray counter
each. The lane error window follows the link chapter (it opens at the first error and clears when
it closes) in place of a sliding window over the last three errors.

| Figure (seed 1) | First run | After the fix |
|---|---|---|
| `clk_link` Fmax | 131.37 MHz, fail | 158.83 MHz, pass |
| `clk_core` Fmax | 233.54 MHz | 215.98 MHz |
| `clk_ctrl` Fmax | 173.37 MHz | 398.88 MHz |
| LUT4 after synthesis | 1,351 | 952 |
| CCU2C | 111 | 94 |
| TRELLIS_COMB after packing | not recorded | 1,238 |
| TRELLIS_FF | 1,091 | 769 |
| DP16KD | 2 | 2 |
| TRELLIS_DPR16X4 | 0 | 6 |

## Read-side close and 32-bit counters

The link chapter asks for changes that the fix above did not contain. When the forwarded clock
stops, the read side must close the open frame and insert the link-down marker (bit 5) on
`clk_core`, without waiting for the clock. The dropped-cluster counter must count every cluster
not written, the counters must be 32 bits wide and outside every reset, and the frame counter and
the link state must reach the control domain. The budgets chapter puts a DELAYG on every lane.

`link_rx_reader` now sits between the link FIFO and the core. It takes the monitor's
`clock_absent` (set only after the 1.0 us timeout) through a two-stage synchronizer, copies the
framer's frame summary, which is static because `clk_link` has stopped, and inserts the trailer
with flag 18 and the marker once the FIFO is empty and the core is ready. While it is closing, the
framer writes neither trailer nor marker and starts no frame. The framer has no reset any more. It
follows link down and a core reset on its own, so it counts the clusters of frames discarded
during a core reset as well as those cut at 1,024 or refused for want of room. The counters,
snapshot and control-side copies start from their configuration values, and the link state
(locks, bit offsets, inside a frame) crosses with the counter snapshot. `link_rx_io` places a
DELAYG (`USER_DEFINED`, `DEL_VALUE` from the `DELAY_TAPS` parameter, 0 by default) in front of
each IDDRX2F.

    SEED=1 runs/ooc_link_rx/run.sh
    SEED=2 runs/ooc_link_rx/run.sh

    Info: Max frequency for clock 'clk_ctrl': 328.08 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock 'clk_core': 155.11 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_link': 165.45 MHz (PASS at 133.01 MHz)

The `clk_core` path now runs from the EBR output (4.26 ns clock to output) through the word
multiplexer of the reader into its last-word register, 6.45 ns in all.

| Figure | Before (seed 1) | After (seed 1) | After (seed 2) |
|---|---|---|---|
| `clk_link` Fmax | 158.83 MHz | 165.45 MHz | 163.59 MHz |
| `clk_core` Fmax | 215.98 MHz | 155.11 MHz | 151.95 MHz |
| `clk_ctrl` Fmax | 398.88 MHz | 328.08 MHz | 349.16 MHz |
| LUT4 after synthesis | 952 | 1,024 | 1,024 |
| CCU2C | 94 | 154 | 154 |
| TRELLIS_COMB after packing | 1,238 | 1,438 | 1,438 |
| TRELLIS_FF | 769 | 1,189 | 1,189 |
| DP16KD | 2 | 2 | 2 |

The before column is the figure recorded above for the previous RTL, not a new run. Of the 200
added TRELLIS_COMB, 60 CCU2C (120 cells) come from six counters of 32 bits in place of five of 16,
and most of the 72 added LUT4 from the reader's 72-bit word multiplexer.

## Comma search ahead of the bits register

In the routed whole-device build of variant B (nextpnr-ecp5, router2) `clk_link[1]` reached
99.65 MHz against 100 MHz. Its worst path, 10.04 ns with 8.43 ns of routing, ran from the
gearbox's `bits_q` through the comma search into the enable of `offset`. Other seeds showed paths
near 8.5 to 9.6 ns from the same search through the selector (`position`, `symbol_next`) into
`symbol`. Out of context the search-to-`symbol` path was the worst `clk_link` path of seed 1
(5.91 ns). The search compared the nine bit transitions at four end positions, ORed the hits and
gated them with `hunt`, and that result drove both the selector and the `offset` enable.

The search now runs on the bits as they arrive from the I/O register, one cycle before they
reach `shifted` (`arriving`), and its result is registered (`hit`, `hit_position`, and the
boundary as `hit_offset`, computed with the phase of the next cycle). The selector and the
`offset` enable start at flip-flops, and every character, comma and offset comes out in the same
cycle with the same value as before. A standalone bench, not committed, ran the old and the new
gearbox side by side for 900,000 cycles of commas and random characters with random `hunt` and
resets and found no difference in any output (61,987 commas taken). The same bench reported
898,834 differences with the boundary computed from the current phase, and 899,987 with a first
version that delayed every character by one cycle.

That first version failed `loss_clock_mid_frame` (`after 6 clusters the trailer is
2_04_0007000000040000`, and the seventh cluster then opened the next event). A copy of the test
with the clock stopped 90 ns later fails the same way on the unchanged RTL (`8 passed, 4 failed`),
and 0 to 80 ns later pass. When the forwarded clock stops with a cluster counted in the framer's
summary but not yet written, the reader's trailer counts it and the cluster is written after the
clock returns. This is listed under Open.

| Figure | Seed 1, before | Seed 2, before | Seed 1, after | Seed 2, after |
|---|---|---|---|---|
| `clk_link` Fmax | 169.23 MHz | 159.44 MHz | 151.45 MHz | 165.78 MHz |
| `clk_core` Fmax | 165.98 MHz | 151.52 MHz | 152.14 MHz | 164.66 MHz |
| `clk_ctrl` Fmax | 375.66 MHz | 357.14 MHz | 366.97 MHz | 337.95 MHz |

| Resource | Before | After |
|---|---|---|
| LUT4 after synthesis | 1,032 | 969 |
| PFUMX / L6MUX21 | 189 / 82 | 131 / 46 |
| TRELLIS_COMB after packing | 1,446 | 1,383 |
| TRELLIS_FF | 1,199 | 1,211 |

Both columns come from copies of `run.sh` that differ only in their output directory
(`SEED=1` and `SEED=2`), the before column on the sources without this change. The gearbox is no
longer on the worst `clk_link` path of either seed. Both now run from the link FIFO's write
pointer through the write level into the framer's room checks (`marker_room` 6.60 ns on seed 1,
`room` 6.03 ns on seed 2), logic that did not change, and seed 2 showed the same path before
(6.27 ns). The drop on seed 1 follows the placement of that path. A run of `link_rx_lane` alone
at 200 MHz, seeds 1 to 3, gave 182.98, 189.90 and 190.11 MHz before and 182.12, 182.22 and
195.31 MHz after. Its worst paths moved from the search into `symbol` to the decoder, from
`symbol` through the 8b/10b decode into `char_data` and the lane state. `make link-rx-test`
ended with `20 passed, 0 failed` and `top-smoke` with `3 passed, 0 failed`. The new search path
from the IDDRX2F outputs is not timed here, because the lane bits are ports of this run, and the
whole-device build was not run again.

## Write pending at a clock stop

The framer decides a write in one cycle and the link FIFO takes it from the framer's output register
in the next. When the forwarded clock stopped between the two, the summary that the reader takes
already counted the cluster, the reader closed the frame with a trailer that counted it, and the
cluster was written after the clock returned, at the head of the next event. `loss_clock_mid_frame`
passed only because its stop landed in another cycle. The testbench now also runs the same case with
the stop 50, 90 and 95 ns later (`loss_clock_mid_frame_at<ns>`). On the previous RTL the 90 and
95 ns runs failed (`8 passed, 4 failed`, the trailer after 6 clusters and the seventh cluster
opening the next event) and 10 to 85 and 100 to 150 ns passed.

The write enable of the FIFO is now the output register gated with the framer's `closing` input,
whose synchronizer is set asynchronously by the reader while the clock is stopped, so a write left
in the register is dropped when the clock returns. The summary subtracts a cluster left in the
register from the kept count, so the inserted trailer counts exactly the clusters in the FIFO, as
if the frame had been cut one cluster earlier. `closing` is set only while the clock is stopped and
stays set until the reader has inserted its words, and no new write can be decided then, because
the link is down, so no other write is affected.

`make link-rx-test` passes 23 of 23 with the three new runs. Out of context (`runs/ooc_link_rx/run.sh`
with `SEED=1` and `SEED=2`) `clk_link` reaches 155.88 and 160.72 MHz against 133, and `clk_core`
155.64 and 155.40 MHz against 120.

## Relock marker and link activity

The framer writes a relock marker when the link is up again after a link-down marker and takes no
frame before it (`link_open`), the reader counts only a link-down marker as the last word it
passed, and the fabric gives the event builder a link activity level on `clk_core`: the framer's
frame in progress through a two-stage synchronizer, masked while the reader closes a stopped
clock's frame, or a word in the FIFO or in the reader. A frame that code errors opened without a
start counts only once it has written its header. The figures are from `runs/ooc_link_rx/run.sh`
with `SEED=1` and `SEED=2` on the sources of this change.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| `clk_link` Fmax | 161.71 MHz | 152.72 MHz |
| `clk_core` Fmax | 153.23 MHz | 152.79 MHz |
| `clk_ctrl` Fmax | 343.88 MHz | 339.67 MHz |
| LUT4 and CCU2C after synthesis | 969 and 160 | 969 and 160 |
| TRELLIS_COMB after packing | 1,399 | 1,399 |
| TRELLIS_FF | 1,213 | 1,213 |

`make -f tb/unit/link_rx/link_rx.mk link-rx-test` passes 26 of 26 with the three relock cases, and
the planted run still fails. `relock_clock_phase`, `relock_twice` and `relock_marker_room` fail on
the RTL before this change (6, 5 and 1 checks failed), which writes no relock marker. With only the
reader's rule reverted `relock_twice` fails 4 of 15 checks, the second link-down marker missing.
`code_errors_below_limit` fails its new link activity check when the synchronizer takes the plain
frame flag. `relock_marker_room` passes with the relock marker's room test removed as well, because
the link-down marker leaves the FIFO at 511 words and the relock marker then fits exactly, so that
test is not shown to matter.

## Decode from a register

The routed whole-device build of variant B (run B6, seed 1) missed `clk_link[1]` at 98.22 MHz
against 100. Its worst path (10.18 ns, 7.97 ns of routing) started at the register `symbol` of
lane 0, ran through the 8b/10b decode into `bad` and the lane state, and ended at the lane's state
register, which feeds the gearbox's `hunt`:

    Info:   clk-to-q  0.40  0.40 Source g_link[1]...lanes[0].receiver.gearbox.symbol_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  7.10 Source g_link[1]...lanes[0].receiver.bad_LUT4_Z.F
    Info:    routing  1.69  8.79 Net g_link[1]...lanes[0].receiver.bad (5,56) -> (7,39)
    Info: 2.21 ns logic, 7.97 ns routing

The gearbox now sends every character through a second register. `symbol_next` is the first of
the two, so it shows each character one cycle before `symbol`, as the block RAM decode table needs
it. The lane decodes the character from `symbol_next` into a register in either decode form: the
table option reads the block RAM as before, and the logic decode registers the same 13-bit entry
(`link_rx_decode8b10b::table_entry`). In the character cycle only the running disparity selects
between the entry's two halves. The decode and the lane state now sit in different cycles.

Every character, comma and code error leaves the lane one `clk_link` cycle later than before, and
`locked` rises a cycle later. The lane hunts one cycle longer after a comma, so the selector skips
a hit in the cycle in which the taken comma reaches the lane (`take_hit` is gated with
`comma_found`). Without that gate a second comma could be taken at a new alignment in that cycle,
which the previous timing did not allow. `offset` keeps its timing. Both lanes of a link move by
the same cycle, so deskew and framing are unchanged. The link chapter gives no cycle counts for
the gearbox or the lane.

Two cases differ by more than the cycle. `restart` still acts on the lane state in the next cycle,
so a restart drops one character more than before, the one that is in the second register. A lane
that loses its lock on code errors starts to hunt one cycle later against the bits, so a comma
whose hit falls in that one cycle is skipped and the lane aligns on the next comma. A standalone
bench, not committed, ran the old and the new lane side by side on random K28.5 and data
characters with 20 resets and a restart in about one of 5,000 cycles, and compared the new
outputs with the old ones a cycle earlier (`locked`, `char_valid`, and the character while it is
valid). On a clean line it found no difference in 108,920 cycles (42,727 characters) outside the
two cycles after each of 33 restarts. With one bit in 3,000 flipped and an occasional slipped
bit, 50 cycles differed away from the restarts and `offset` differed in 1,818 cycles, after
relocks at another comma.

| Figure | Before | After |
|---|---|---|
| `link_rx_lane` alone at 200 MHz, seeds 1 to 3 | 182.12, 182.22, 195.31 MHz | 244.86, 229.73, 233.54 MHz |
| lane LUT4 / TRELLIS_FF after synthesis | 232 / 70 | 203 / 95 |
| `clk_link` Fmax, seeds 1 and 2 (`run.sh`) | 155.88, 160.72 MHz | 155.30, 160.54 MHz |
| `clk_core` Fmax, seeds 1 and 2 | 155.64, 155.40 MHz | 155.06, 148.90 MHz |
| `clk_ctrl` Fmax, seeds 1 and 2 | not recorded | 364.96, 414.77 MHz |
| receiver LUT4 / CCU2C / TRELLIS_FF after synthesis | 967 / 160 / 1,211 | 960 / 160 / 1,261 |

The lane runs were synthesized with `synth_ecp5 -top link_rx_lane` and placed with
`nextpnr-ecp5 --out-of-context --placer static --freq 200`, the before column on the sources of
commit fb6eb32, as was the receiver's synthesis in the before column. Their worst path moved from the decode into the lane state to the registered
entry through the disparity select into the character registers. The `run.sh` before column is
the figure recorded in the section above, not a new run. The receiver's worst `clk_link` paths
are still the framer's room checks behind the link FIFO's write level (`marker_room` on seed 1,
`room` on seed 2), which this change does not touch. `make -f tb/unit/link_rx/link_rx.mk
link-rx-test` ended with `23 passed, 0 failed`, the clock-stop runs at 50, 90 and 95 ns included,
and `make -f tb/top/top.mk top-smoke` with `3 passed, 0 failed`. The whole-device build was not
run again, so whether `clk_link[1]` now meets 100 MHz there is not known.

## Open

The receiver misses its resource target of about 900 LUTs per link by a wider margin than
before (1,024 LUT4 and 154 CCU2C, 1,438 TRELLIS_COMB). Moving the counters into the control domain
with narrow increments from the link would remove the 192-bit snapshot but keep six 32-bit adders
as long as every counter has its own output port. A single shared adder pays only behind a
register read port, which the receiver does not have, so this was not done. Synthesized alone
before this change, each lane took 250 LUT4 (gearbox 82, decoder 94), the deskew 74, the framer
380 and the link FIFO 120.

`DELAY_TAPS` stays 0 until the placed shell gives the edge clock's insertion delay. `link_rx_io`
is still not placed here. Hold and the cross-domain routed-delay bounds were not checked, because
they belong to the full build, and this includes the quasi-static summary from the framer to the
reader, which must be excluded from timing there.

The lane's decode now runs from `symbol_next` into a register of its own (see above). The extra
character dropped at a restart and the later hunt after code errors are not covered by a committed
test, and the cycle-by-cycle comparison with the old lane was a one-off bench.

The decode path of each lane (`symbol` through the 8b/10b decode into the lane
state and `char_data`) is now the longest path of the lane. Decoding one stage earlier, as the
table option does, or running the lane state on the registered character would shorten it, but
both move the lane's timing, and neither was done.

## Quiet limit and header check

The framer gained an 8-bit quiet counter, the stray-word count and the header check described in
the link chapter (Frame handling). The figures are from `runs/ooc_link_rx/run.sh` with `SEED=1` and
`SEED=2` on the sources of this change. The receiver lint in the same script passed.

| Figure | Before, seed 1 | Before, seed 2 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| `clk_link` Fmax | 161.71 MHz | 152.72 MHz | 144.82 MHz | 155.71 MHz |
| `clk_core` Fmax | 153.23 MHz | 152.79 MHz | 161.03 MHz | 153.78 MHz |
| `clk_ctrl` Fmax | 343.88 MHz | 339.67 MHz | 308.83 MHz | 377.50 MHz |
| LUT4 and CCU2C after synthesis | 969 and 160 | 969 and 160 | 1,017 and 164 | 1,017 and 164 |
| TRELLIS_COMB after packing | 1,399 | 1,399 | 1,459 | 1,459 |
| TRELLIS_FF | 1,213 | 1,213 | 1,224 | 1,224 |

The before columns are the figures recorded above, not new runs. Both seeds stay above 133 MHz.
Seed 1's worst `clk_link` path, 6.90 ns with 5.25 ns of routing, runs from a deskew read pointer
through the lane buffer's distributed RAM and the pair decode into a clock enable fed by
`pair_valid`. The report names the register only by its netlist chain, so it is not known whether
the new framer logic lies on it. The 60 added TRELLIS_COMB are the quiet counter, the stray-word
count and the wider write conditions.

## Write decision ahead of the FIFO data

In the placed variant B the worst `clk_link` paths ran from the receiver's `up` register, or from
the framer's `link_reported_up`, through the relock and marker conditions, the quiet limit, the
header check and the room flags into the D inputs of the 72-bit `fifo_data` register (10.0 to
10.8 ns, about 8 ns of it routing). Out of context the same path failed on seed 1 of the starting
commit (7.55 ns, 2.41 ns logic and 5.15 ns routing):

    ERROR: Max frequency for clock 'clk_link': 132.36 MHz (FAIL at 133.01 MHz)

The cause is that every data bit was a case on the write kind, so the whole write priority fanned
out into 72 multiplexers. The framer now registers each candidate word in every cycle (the held
word, the trailer and the marker or relock word) without looking at the write decision, and only
the two type bits follow the decision. The FIFO write data is selected by those two bits after the
register. A word is therefore written with the same contents and in the same cycle as before, and
the write priority ends at a few single flip-flops (`write_pending`, the type bits, the event
flags and the frame state).
The added select lies between a register and the block RAM's data inputs.

The figures are from `SEED=1 runs/ooc_link_rx/run.sh` and `SEED=2 runs/ooc_link_rx/run.sh`, both
of which exit with status 0, on the sources of this change. The before column is seed 1 on commit
e3cee0a. Seed 2 was not run on that commit.

| Figure | Before, seed 1 | Seed 1 | Seed 2 |
|---|---|---|---|
| `clk_link` Fmax | 132.36 MHz, fail | 165.04 MHz | 139.57 MHz |
| `clk_core` Fmax | 149.75 MHz | 150.44 MHz | 148.77 MHz |
| `clk_ctrl` Fmax | 356.38 MHz | 331.46 MHz | 343.64 MHz |
| LUT4 and CCU2C after synthesis | 1,027 and 164 | 964 and 164 | 964 and 164 |
| TRELLIS_COMB after packing | 1,469 | 1,406 | 1,406 |
| TRELLIS_FF | 1,274 | 1,323 | 1,323 |

The worst `clk_link` path of both seeds now runs from the pair decode (`pair_valid` on seed 2, `up`
on seed 1) through `word_done`, the room flags and the write priority into `frame_written` and the
type bits (7.16 ns on seed 2, 2.02 ns logic and 5.15 ns routing). Seed 2 keeps only 5 % above
133 MHz, so the write priority itself is still the longest logic of the receiver, and a further
cut would have to decide the header and cluster writes from the word count a cycle ahead.

`make link-rx-test` ended with `31 passed, 0 failed`, the clock-stop cases at 50, 90 and 95 ns
included, and `make link-rx-plant` with `1 passed, 0 failed`. The planted fault of the header type
moved with the line to the type register and is still caught (`python3 flow/mutate.py run --table
tests/cases/planted_faults.tsv --only M2` gave `M2: caught`). On the same sources, which also
carry the hit list and reply FIFO changes, `make -f flow/flow.mk lint` passed for both variants and
`make -f tb/top/top.mk top-smoke` ended with `3 passed, 0 failed`. The whole device was not placed
and routed again for this change.
