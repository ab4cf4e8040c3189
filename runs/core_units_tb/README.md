# Hit list, peak finder and track windows unit testbenches

Each unit is driven alone at 90 MHz through its own ports. The expected peak lists and windows
are written by `model/tools/core_vectors.cpp` from the reference model (`find_peaks`,
`peak_window`, `fill_accumulator` and the nominal mix) every time the suite runs, so a change of
the peak rule or the window tables in the model reaches the tests without an edit. The hit list is
checked against the link FIFO words that it was given. The suite is

    make -f tb/unit/core_units/core_units.mk core-units-test BUILD=build

It took 2 min 39 s of wall time from an empty `build/core_units` with two jobs (Verilator 5.046
builds, Icarus 13 builds, 10 runs and 27 planted faults) and ended with `31 passed, 6 failed`.

## Results

| Run | Simulator | Checks passed | Checks failed | Result |
|---|---|---|---|---|
| peak_finder model (72 pages, 16 nominal events of each quadrant and 8 full events) | Verilator | 9 | 0 | pass |
| peak_finder directed (254 pages) | Verilator | 9 | 0 | pass |
| peak_finder reset | Verilator | 11 | 0 | pass |
| peak_finder reset, four-state, 7 pages | Icarus | 11 | 0 | pass |
| hit_list stream (26 events, 7 markers, 9,279 clusters) | Verilator | 16 | 1 | miss 1 |
| hit_list full (10 events, 6,635 clusters) | Verilator | 17 | 1 | miss 1 |
| hit_list reset | Verilator | 19 | 2 | misses 1 and 2 |
| hit_list reset, four-state | Icarus | 19 | 2 | misses 1 and 2 |
| track_windows model (67 lists per quadrant) | Verilator | 29 | 8 | misses 3 and 4 |
| track_windows reset | Verilator | 29 | 8 | misses 3 and 4 |
| 27 planted faults | both | | | every plant caught |

| Figure | Measured | Rule |
|---|---|---|
| Peak list after the accepted `scan_start` | 1,174 cycles | at most 1,176 (stage chapter) |
| Window lists after acceptance | 8 + 38 per peak, 616 for 16 | 4 + 38 per peak (stage chapter) |
| Hit-list read data after acceptance | 2 cycles | exactly 2 |
| `free_space` behind the words read from the FIFO | 1 cycle | at most 1 (testbench bound) |
| Cycles with a cluster held at a full hit list (full test) | 14,993 | more than 100 |
| First FIFO word after a reset, offered from the first cycle | read within 2 edges | read |
| Peak scan offered on the first cycle after a reset | started within 2 edges | started |

## Cases

The peak finder gets the model's pages of the nominal mix in every quadrant, pages of 1,024 random
clusters, and directed pages. These hold pairs of cells at every offset up to one past the
neighbourhood in both axes (equal, one more, one less), plateaus of 1 × 2 to 20 × 3 cells on
the array corners and bank-group borders, flat, rising, noisy and diagonal ridges along a,
ridges along n, cells at n = 127 beside high cells at n = 0 of the next angle bin (and the
reverse, and the same across a = 63 and a = 0), isolated peaks in counts of 1, 15, 16, 17, 18,
30, 31, 32, 40 and 100, and cells at the threshold and one either side for thresholds of 0 to
2,047. The list consumer withholds `list_ready` at random and for long stretches. A threshold
changes only when no list is outstanding.

The track windows get the model's peak lists of the same events, the empty list, 16 peaks on the
array corners with margins of 0, 1, 2 and 255, 16 equal peaks, overflowed lists and 40 random lists
with random margins. Every row is read in a random order, some twice, and every window of every
listed peak is compared with the model. The four quadrants run side by side. A list is offered
early, while the previous one waits for its release, when the margin is the same.

The hit list gets empty, single-cluster, 1,023- and 1,024-cluster events, link-down markers alone
and back to back, a cut frame with its marker, and the nominal events. The vote stream, the event
port and the read port are held at random. Every event is read back one to three times before
`event_done`, which comes only after the event's end word left the vote stream. In the full test
`event_done` waits until the buffer holds 2,048 clusters. The reset tests reset each unit in
mid-scan, in the peak tail, while a list or event waits, in mid-event with the vote stream held,
and with nothing in flight, and offer a transfer on the first cycle after each release.

## Misses

Miss 1. The hit list asserts `read_ready` throughout reset, so its read port would accept a
transfer while the logic behind it is in reset.

    FAIL: 17 ns: reset_quiet: later reset edge fifo_read 0 vote_valid 0 event_valid 0 read_ready 1 data_valid 0 free_space 0

Miss 2. On the first edge of a reset asserted in mid-traffic the hit list still asserts
`fifo_read`, so it behaves as a synchronous reset. The architecture asserts resets
asynchronously. The link FIFO is reset with the core, so no word is lost in the system, but the
port rule is broken for that edge. The testbench counts the first reset edge apart.

    FAIL: 5695 ns: reset_quiet: first reset edge fifo_read 1 vote_valid 0 event_valid 0 read_ready 1 data_valid 0 free_space 0

Miss 3. The track windows assert `in_ready` throughout reset.

    FAIL: 17 ns: q0 window_reset: in reset in_ready 1 out_valid 0

Miss 4. The stage chapter gives the window stage 4 + 38 cycles per peak and at most 616. The
two figures disagree (4 + 38 × 16 = 612). The unit takes 8 + 38 per peak, which meets the 616
only at 16 peaks, so every list is 4 cycles later than the per-peak figure that the occupancy
model uses.

    FAIL: 2272 ns: q0 window_latency: list 00000000 of 5 peaks after 198 cycles, stage chapter 194

Either the chapter and its stage model take 8 + 38 per peak, or the unit saves 4 cycles.

## Saturated centres

`window_centers` is 14 bits signed, and in quadrant 3 the model's centre for peaks near a = 63,
n = 127 reaches 10,369 (TA up to 2,677 plus TK up to 7,692). The unit holds such a centre at
8,191. The window then lies above pad 4,095, the largest value of the 12-bit pad field, as does
the model's, so both select no cluster. The testbench accepts a centre at the 14-bit limit only when
its window selects the same pads of 0 to 4,095 as the model and counts the cases (214 windows of
quadrant 3 in the model run). Every other window is compared exactly.

Variant A's half-row store keeps 13-bit centres and saturates them at 6,143 and -2,048 (vote
engine chapter, Track windows), and the half-row build of the testbench accepts a centre at those
values on the same condition. On the sources of variant A's block RAM and multiplier reduction it
counted 0, 1,403, 4,106 and 7,143 such centres in quadrants 0 to 3, and `make core-units-test`
passed 40 of 40.

    FAIL: 36731 ns: q3 window_center: list 30000012 row 19 peak (63,127) window 8133 to 8249, model 8544 to 8660

This report came from the exact comparison before the rule above was added.

## Planted faults

Every checker was run once with a planted fault, which corrupts what the checker sees once, and
the suite passes that run only if the checker itself reports it. A clean run of the same test
shows none of these reports, except for `window_latency`, `window_reset` and `reset_quiet`, which
already fail on the unit (misses 1 to 4).

| Unit | Checkers caught |
|---|---|
| Peak finder | peak_list, peak_count, peak_tag, peak_hold, peak_latency, peak_drain, peak_reset, unknown |
| Hit list | vote_cluster, vote_end, event_entry, event_first, read_data, read_timing, free_space, capacity, drain, backpressure, reset_quiet, unknown |
| Track windows | window_center, window_half, window_mask, window_echo, window_latency, window_drain, window_reset |

For example, `peak_list` flips bit 0 of the first peak word of a list and gets

    FAIL: peak_list: 3 of 4 lists equal to the model

## First runs

Four faults of the testbenches were fixed before the runs above. A page-count wait in the peak
finder's reset sequence waited for every page, so the sequence hung until the testbench's time-out
(13 minutes of wall time). The time-outs are now 25 ms of simulated time. The track windows were first checked one edge too
early, against the row asked for before. The free space was first checked with a two-cycle
window in both directions, which hid a free space that runs ahead of the words read. The four-state
check first ran on the power-up edge, where every register is still unknown.

## Not checked

Icarus 13 does not elaborate the track windows testbench, so its four-state run is missing and its
unknowns are not checked. The peak finder is always fed its first cell 5 cycles after
`scan_start`, as the vote engine does, and other latencies were not tried. The header bits 57:32
on the event port and the marker word are not compared, because the specification reserves the
former and does not place the latter on the port. The free-space bound of one cycle and the
requirement that `free_space` reads 0 in reset are the testbench's own reading of "only space
that can take data". The event port was only driven in order (`event_done` after the event's end
word on the vote stream). Line coverage was not measured.

## After the fixes

The hit list now gates `fifo_read`, its internal writes and `read_ready` with the reset, and the
track-window unit gates `in_ready` with it, so neither port accepts a transfer in reset. The stage
chapter was corrected to the unit's 8 + 38 cycles per peak (616 at 16 peaks), and the testbench's
`BASE_CYCLES` follows the chapter. The same command then gave `37 passed, 0 failed`, with every
planted fault still caught. The saturated window centres of quadrant 3 remain as described above:
the port is 14 bits wide and a centre above 8,191 is held there, which selects the same pads.

## Take and free apart

The hit list now separates taking an event (`event_take`, which offers the next entry) from
freeing its space (`event_done`, the oldest taken entry). The stream, full and reset tests take
and free in the same cycle, as variant B does. The new `held` test (stream vectors) takes each
event after its passes, reads the next event, reads the held event back once more and only then
frees it, as variant A does. Its free-space bound counts a held event as stored until its free.
On the sources of this change:

    make -f tb/unit/core_units/core_units.mk core-units-test -j3
    verilator-hit_list-held: held: 18 passed, 0 failed
    41 passed, 0 failed

The held test reads back 28,606 clusters against 18,953 in the stream test. It was seen to fail
on a copy of the hit list that frees the space at the take (build area only): the hit list's own
simulation check reports `event done with no event taken` 33 times, and the testbench reports
7,230 read mismatches, 14,157 cycles of free space above the space left, 20 quiet periods not
settled and 7,231 clusters past the depth (`held: 14 passed, 4 failed`).

## Queue entries and busy

Busy counted free words only, while the hit list's queue holds 16 events and markers and frees at
most one per peak scan. A trailer or marker that finds the queue full waits at the head of the
link FIFO, and a full event behind it overflows the FIFO. The hit list now reports a free space of
zero from 6 entries in use (stages chapter, Busy). Two tests put a link FIFO of 512 words and a
front end in front of the unit. The front end sees busy (free space of the FIFO and the hit list,
less the 4 boundary words, below 1,088) 121 cycles late, finishes its frame and holds. The link
takes 9 cycles a word and 2.25 a start or end character. The event side frees one entry per 1,176
cycles. `queue` sends 36 empty events and a 1,024-cluster event, waits until everything has
drained, and sends 40 empty events and a 1,024-cluster event. `markers` writes 36 link-down and
relock markers, one every 200 cycles and whatever busy says, then a 1,024-cluster event. Either
test fails on a cluster lost at the link FIFO. The free-space bound of the other tests is now zero
from 6 entries in use.

A third test, of the whole quadrant pipeline (`test_marker_kinds.sv`, variant B and, with its
top parameter set, A), offers link markers back to back with random kinds. The output is held for
20,000 cycles and then taken at random for 20,000 more, and the link then falls silent. Every
marker must leave in order with its kind, no more than 20 may be in flight (stages chapter, Busy),
and the free space must read 508 while the output is held. On the sources of this change:

    make -f tb/unit/core_units/core_units.mk core-units-test
    verilator-hit_list-queue: queue: 18 passed, 0 failed
    verilator-hit_list-markers: markers: 18 passed, 0 failed
    verilator-marker_kinds-held: held: 5 passed, 0 failed
    verilator-marker_kinds_a-held: held: 5 passed, 0 failed
    verilator-hit_list-queue-plant-queue_busy: queue: 18 passed, 1 failed, 1 reports of queue_busy
    verilator-marker_kinds-held-plant-kind_order: held: 5 passed, 1 failed, 2 reports of kind_order
    verilator-marker_kinds-held-plant-kind_bound: held: 5 passed, 1 failed, 1 reports of kind_bound
    48 passed, 0 failed

    figures: variant B, 6738 markers, 17 in flight with the output held, 17 at most
    figures: variant A, 2888 markers, 16 in flight with the output held, 16 at most

The suite took 4 min 1 s of wall time from an empty `build/core_units` with two jobs, against
2 min 39 s for the first record above, mostly for the two builds of the quadrant pipeline.

The entry compare costs no area or speed out of context (`make -f flow/ooc/ooc.mk ooc
UNIT=hit_list OOC_SEEDS="1 2"`, the earlier hit list from a copy of the flow in the build area):

| Hit list | TRELLIS_COMB | TRELLIS_FF | DP16KD | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| starting commit | 640 | 317 | 8 | 161.79 MHz | 160.28 MHz |
| sources of this change | 631 | 317 | 8 | 160.05 MHz | 161.26 MHz |

The same testbench on the hit list of the starting commit (built in the build area only):

    FAIL: queue_busy: 262 clusters lost at the link FIFO, peak level 509 words, peak 16 entries in use
    queue: 16 passed, 2 failed
    FAIL: queue_busy: 522 clusters lost at the link FIFO, peak level 510 words, peak 16 entries in use
    markers: 16 passed, 2 failed

The second failure of each is the free-space bound, which the earlier hit list does not meet from
6 entries on.

| Test | Lost, earlier hit list | Lost | Link FIFO peak | Entries in use at most |
|---|---|---|---|---|
| queue | 262 (131 in each run) | 0 | 1 word | 12 |
| markers | 522 | 0 | 14 words | 16 |

In `markers` the queue fills with markers while busy is asserted, and the front end holds the full
event until fewer than 6 entries are in use. A sweep of the `queue` test over 4 to 40 small events
of 0, 1 and 2 clusters (`+small=`, `+small_size=`, `+second=0`, 111 runs) lost nothing on this hit
list, with at most 12 entries in use and one FIFO word. The earlier hit list lost clusters in 20
of the 37 runs with empty events (up to 131) and in none with one or two clusters, because the
queue then fills more slowly than the busy latency lets frames in.

The marker test's first run of variant A stopped at the hit list's own simulation check, `event
taken before the vote stage has read it`. Variant A takes a marker as soon as it is offered, in
the cycle in which the vote side skips the same marker, so both sides pass the entry together. The
check now leaves markers out. A copy of the testbench that takes events without waiting for their
end word on the vote stream, with the vote stream slowed to 2 %, still trips it (build area only).
A copy of the quadrant pipeline with a kind queue of 16 (build area only) stops the marker test at
its check, `marker held by a full kind queue`, in both variants.

| Run | Earlier sources | Sources of this change |
|---|---|---|
| marker_kinds, B | not run (the test is new) | pass, 17 in flight |
| marker_kinds, A, the hit list's earlier check | stops at `event taken before the vote stage has read it` | pass, 16 in flight |
| marker_kinds, B, kind queue of 16 (copy) | | stops at `marker held by a full kind queue` |

Not covered: the test's busy path is a delay line of 121 cycles, not the synchronizers of the RTL,
and a free-space reading that is low for one cycle reaches the front end whole. A link that is
lost and relocked more than once within the busy latency is outside the derivation and was not
run. The marker test feeds markers only. Markers between events, with A's fit and coder busy, are
covered only by the top-level relock cases.
