# Variant B check stage and host regions unit testbench

Four `variant_b` stages (quadrants 0 to 3) and one `b_host_regions` block are connected as in the
core, with the host block's `active_rects[q]` and `active_generation[q]` feeding stage q and the
stage's `host_start` and `host_event` driving the block's `event_start[q]` and `event_number[q]`.
The testbench stands in for the hit list, the window stage and the event builder of each quadrant
and drives the register port directly. Events, window stores, host sets, register accesses with
their expected outcome and the expected fragments are written by `model/tools/b_vectors.cpp` from
the reference model (`variant_b_fragment`, `HostRegionControl`, `peak_window`, `find_peaks` and the
nominal mix) at every run. The generator also evaluates the selection rule of the variant B chapter
from the window tables on its own and stops if the model disagrees on any cluster. The suite is

    make -f tb/unit/variant_b/variant_b.mk variant-b-test BUILD=build

It took 1 min 16 s of wall time from an empty `build/variant_b_tb` with two jobs (one Verilator
5.046 build, 6 cases and 11 planted faults) and ended with `variant-b-test: 14 passed, 3 failed`.
Icarus was not run.

## Results

| Run | Fragments | Words compared | Markers | Register accesses | Result |
|---|---|---|---|---|---|
| nominal (150 events of the nominal mix in every quadrant, nominal host rectangles) | 600 | 184,856 | 6 | 35 | pass |
| limits (overflow, empty, 1,024-cluster, every peak count, markers, held output) | 400 | 80,950 | 56 | 0 | pass |
| bounds (window and host bounds, rows outside the quadrant) | 48 | 9,083 | 0 | 98 | pass |
| commits | 233 | 2,638 | 0 | 2,012 | miss 1 |
| meet | 36 | 2,806 | 0 | 57 | miss 2 |
| reset | 48 | 2,204 | 0 | 27 | miss 3 |
| 11 planted faults | | | | | every plant caught |

The nominal run compares every word that the model writes for its 600 quadrant events. The limits
run holds `fragment_ready` low for 1,993,575 stage-cycles in total while a transfer is offered.

## Cases

The nominal case commits the host rectangles of the nominal mix for event 0 and then runs 150
events of the mix in each quadrant, with the model's peak lists, random receiver flags in one
event in ten and a few link-down markers. The limits case sends markers first and back to back,
empty events with 0, 5 and 16 peaks (one overflowed), short events with every peak count from 0
to 16, a 300-cluster overflowed event, and 1,024-cluster events back to back (overflowed, not
overflowed, overflowed again) with a marker between them, under three paces including long
output stalls. The bounds case puts clusters on lo − 1, lo, hi and hi + 1 of peak windows with
margins of 0, 1, 2 and 255, on peaks at the array corners whose centres fall below 0 or past 8,191,
on the same pads in rows outside the quadrant, on every corner of six host rectangles and one
step past each side (one rectangle in the next quadrant's rows, one at rows 150 to 255 and pads
4,000 to 4,095, one empty with row_lo above row_hi), and on pads 0 and 4,095.

The commits case reads the reset state, writes out-of-range fields (status 5) and an unlisted
address (status 3), commits event 103 with the quadrants at events 102, 100, none and 101, refuses a
shadow write and a second commit while pending (status 6, bit 2, shadow read back unchanged),
swaps each quadrant at its first event at or after 103 (quadrant 1 skips 103, quadrant 3 swaps on
an empty event), refuses late commits, runs 12 more commits with new sets, commits across the
wrap of the event number, and finally commits event 16 and sends an empty event to every
quadrant with the output idle. The meet case lines up a commit with the start of an event in
quadrant 1 with the event starting one cycle before, in the same cycle as, and one cycle after the
access is performed. The testbench checks that alignment itself. The reset case resets the core
while every quadrant is in the pass of a 1,024-cluster event and quadrant 2 holds a finished
fragment at its output, offers new events and windows through the reset together with one
register request, and performs a register access (a read of COMMIT_STATUS, a shadow write, a
commit) in the first cycle after the release.

## Misses

Miss 1. An empty event at which a quadrant swaps carries the old generation number in P0. The
stage takes `host_generation` when it loads its output slot, which for an empty event with an idle
output is two cycles after `host_start`, and the host block updates `active_generation` three
cycles after it. Events with clusters are not affected because their pass is longer. The
rectangles used are the new ones, so the host would rebuild the regions of the old set.

    FAIL: fragment: cycle 12189: q2 event 00000010 word 2 is 000e1800, model 000f1800

Miss 2. A commit performed in the same cycle as an event start is accepted, although the variant
B chapter takes the start first and so refuses the commit as late. The host block registers
`event_start` once before it compares, so it sees the start one cycle late. With the start one
cycle earlier the commit is refused correctly. The accepted commit then swaps the set in at that
event, so the following words and COMMIT_STATUS reads differ from the model as well.

    meet: q1 start in cycle 816, access performed in cycle 816
    FAIL: register: cycle 817: write of 100: status 0 data 00000000, model status 6 data 00000000

Miss 3. `host_start` is asserted while `rst` is high when `event_valid` and `win_valid` are offered,
because it is the unregistered `take_event`, which is not gated by the reset. No event is taken,
and in the core the host block is reset by the same signal, so the effect is on the port rule only.

    FAIL: reset: cycle 1536: read_valid 0000 event_done 0000 win_release 0000 fragment_valid 0000 host_start 1111 reg_done 0

## Planted faults

Each plant corrupts, once, what one checker sees, and the run must fail on that checker. The
vectors checker is shown on a vector file cut after 3,000 lines.

| Plant | Case | Reports |
|---|---|---|
| fragment (bit 10 of a W0) | bounds | 7 |
| marker (marker flag dropped) | limits | 2 |
| hold (held word changed) | limits | 2 |
| read (read address) | bounds | 2 |
| done (read count at `event_done`) | bounds | 2 |
| start (event number at `host_start`) | bounds | 2 |
| register (read data) | bounds | 2 |
| reset (a port active in reset) | reset | 5 |
| drain (an item left over) | bounds | 2 |
| timeout (a wait cut short) | bounds | 2 |
| vectors (file cut short) | bounds | 2 |

## Not covered

The generation wrap from 65,535 to 1 is checked only by the model's own test, because reaching it
takes 65,535 commits. The window store is the testbench's own copy of the model's windows, so the
track windows unit is not in the loop. Events are offered one at a time by the hit-list stand-in,
so the hit list's own timing of `event_valid` is not reproduced. The four-state run in Icarus was
not made.

## After the fixes

The three misses were fixed in the RTL (the generation taken when the host set has settled, every
register access decided one cycle after it is performed so that a start in its own cycle is seen,
and the take of an event gated with the reset). The same command then gave
`variant-b-test: 17 passed, 0 failed`, with every planted fault still caught.
