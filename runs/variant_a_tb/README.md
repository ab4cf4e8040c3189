# Variant A stage unit testbench

Four `variant_a` stages (quadrants 0 to 3) run side by side. The testbench stands in for the hit
list, the window store and the event builder of each quadrant and drives the configuration
inputs. Events, window stores, register values and the expected fragments are written by
`model/tools/a_vectors.cpp` from the reference model (`a_fragment`, `find_peaks`, `peak_window`,
`row_windows` and the nominal mix) at every run. Each run also writes the fragments that the RTL
sent, and the same tool then decodes them with the model's host decoder (`a_decode`) and checks
every assigned cluster against the offered event. The suite is

    make -f tb/unit/variant_a/variant_a.mk variant-a-test BUILD=build

It took 2 min 24 s of wall time from an empty `build/variant_a_tb` with two jobs (one Verilator
5.046 build of about 70 s, 7 cases, 7 decoder runs and 11 planted faults) and ended with
`variant-a-test: 22 passed, 3 failed`. The RTL was built from the working tree as it stood at the
run, which held uncommitted area changes to `a_fit.sv`, `a_fit_product.sv` and `a_fit_solve.sv`.
Miss 1 was seen in every full run of the suite, so it is not known whether those changes
bear on it. Icarus was not run.

## Results

| Run | Fragments | Words compared | Markers | Clusters restored by the decoder | Length blocks | Result |
|---|---|---|---|---|---|---|
| nominal (30 events of the nominal mix in every quadrant) | 120 | 13,072 | 1 | 12,121 | 8 | pass |
| registers (15 events forwarding, 15 with every register changed) | 60 | 41,467 | 0 | 6,506, and 17,241 forwarded | 4 | pass |
| switch (quadrant 1, events 0 to 519) | 520 | 58,809 | 5 | 55,311 | 33 | pass |
| limits (markers, empty, tiny, 0 to 15 peaks, the three raw reasons, full events, stalls) | 348 | 78,269 | 44 | 1,575 | 20 | pass |
| peaks (16 peaks) | 0 of 12 | 0 | 0 | 0 | 0 | miss 1 (and its decoder run) |
| reset (three core resets in mid-event after a table switch) | 552 | 58,726 | 0 | 56,233 | 52 | pass |
| offering (two resets as above, the stand-ins offer through the reset) | 368 | 39,294 | 0 | 37,623 | 36 | miss 2 |
| 11 planted faults | | | | | | every plant caught |

The raw fragments of the limits case are 36 of reason 1 (more than 16 peaks), 24 of reason 2
(stream past 510 words) and 116 of reason 3 (coded not shorter than raw). The limits run holds
`fragment_ready` low for 1,967,565 stage-cycles in total while a transfer is offered. The
switch case crosses the first table switch at event 512 (generation 0 to 1) with the length
block in the fragment of event 512, and every one of its 520 fragments decodes.

The longer run outside CI gives 600 events of the nominal mix in every quadrant, so all four
quadrants cross event 512:

    make -f tb/unit/variant_a/variant_a.mk variant-a-long BUILD=build

    long: variant_a_tb: 11 passed, 0 failed
    decode-long: variant_a_decode: 2403 passed, 0 failed
    decode: 2400 fragments, 0 raw, 238430 clusters restored, 0 forwarded, 152 length blocks

It took 51 s and compared 248,079 words in 2,373,292 cycles.

## Checks

| Checker | Rule |
|---|---|
| fragment | every word equals the model's, and W0[15:0] + 2 words close the fragment |
| marker | a link-down marker leaves as one transfer with `fragment_marker` set and data 0, in order |
| hold | a transfer offered and not taken stays unchanged until it is taken |
| read | every read falls inside an event the hit list holds (taken or offered) and comes in passes over that event, each from its first cluster to its last |
| done | `event_take` only for an offered event, `event_done` only for a taken one and `win_release` only for offered windows, every pass ended, a non-empty event read at least once, a marker not read |
| repeat | the first coded fragment after a reset has generation 0 and the lengths, a new generation brings the lengths, and they come again 16 events after the last block at the latest |
| reset | no `read_valid`, `event_take`, `event_done`, `win_release` or `fragment_valid` while `rst` is high |
| drain, timeout, vectors | every item finished, no wait without a transfer for 200,000 cycles, the vector file read to its end |
| decode | raw fragments give back the event, coded ones decode, each restored cluster lies within half a step of an offered one in arrival order, forwarded ones equal offered ones, and a length block of generation 0 holds the reset tables |

After a release the window store answers random centres with the mask cleared until the next
peak list, so a stage that read windows after releasing them would fail the fragment check.

## Cases

The nominal case offers 30 events of the mix to every quadrant with the model's peak lists,
receiver flags in one event in ten and a link-down marker in one in forty. The registers case
forwards unassigned clusters for its first half and then runs pad window 62, time window 125,
pick window 31, trims 300 and 40 with forwarding chosen at random. Registers change only while
every stage is idle. The limits case sends markers first and back to back, empty events with 0, 5
and 16 peaks (one overflowed), a nominal event cut to 1, 2 and 4 clusters, random events with
every peak count from 0 to 15, overflowed events of a nominal and of 1,024 random clusters, the
assigned clusters of a nominal event repeated to 1,024 and to 500 clusters, and 1,024 random
clusters with 9 peaks, under three paces with long output stalls.

The reset case runs 20 events of window k, jumps three windows so that the pending table is
activated at once (and in the later trials a second table right behind it), and then resets the
core while quadrant 2 holds a finished fragment and quadrant 0 is in mid-pass. The next events are
offered from the first cycle after the release, and every stage accepted its first read in that
cycle. The first fragment of every quadrant after each reset carries generation 0 and the reset
tables, after generation 1 or 2 before it:

    reset; last before: {0: ('0x705', 2), ...}
       first after (event, generation, lengths): {0: (1800, 0, 1), 1: (1800, 0, 1), 2: (1800, 0, 1), 3: (1800, 0, 1)}

## Misses

Miss 1. An event with exactly 16 peaks never finishes. In every quadrant, for a nominal event
with its peaks made up to 16, the stage reads the event twice (selection and picks), releases the
window store and then stops, with no fragment and no `event_done`. Events with 0 to 15 peaks and
events with more than 16 peaks complete. The nominal runs never reached 16 peaks, so they pass.
The decoder run of this case fails as well, because no fragment was sent.

    FAIL: timeout: cycle 203069: fragment of every offered event not reached, no transfer for 200000 cycles
        q0: offered 3 windows 2 expected 3, event 00000000 of 306 clusters and 16 peaks, pass 2 at 306, windows 1, word 0

Miss 2. When the hit list still offers event 774 (its fragment held at the output) and the window
store already offers the windows of event 775, a core reset makes the stage's own simulation check
of `win_tag` fire. The start condition `fit_start` in `variant_a.sv` is not gated by `rst`, so it
is true in the first cycle of the reset. No transfer was taken, every word and the decoder matched,
and the run is counted as failed only on these two reports. Without the raised error limit of the
make target, Verilator stops at the first one. The reset case, in which the stand-ins drop their
valids with the reset as the hit list and the window stage of the core are assumed to do, passes.

    [1870974000] %Error: variant_a.sv:181: Assertion failed in test_variant_a.quadrant[2].stage: variant_a: window tag 775 against event 774
    [4571359000] %Error: variant_a.sv:181: Assertion failed in test_variant_a.quadrant[2].stage: variant_a: window tag 1799 against event 1798

## Planted faults

Each plant corrupts, once, what one checker sees, and the run must fail on that checker. The
vectors checker is shown on a vector file cut after 3,000 lines, and the decode checker on one
bit of C1 flipped in the first coded fragment with clusters.

| Plant | Case | Reports |
|---|---|---|
| fragment (bit 10 of a W0) | nominal | 7 |
| marker (marker flag dropped) | nominal | 2 |
| hold (held word changed) | nominal | 2 |
| read (read address) | nominal | 2 |
| done (at an `event_done`) | nominal | 2 |
| repeat (length bit cleared) | nominal | 7 |
| reset (a port active in reset) | reset | 2 |
| drain (an item left over) | nominal | 2 |
| timeout (a wait cut short) | nominal | 2 |
| vectors (file cut short) | nominal | 2 |
| decode (C1 bit flipped) | nominal | 1 |

## Not covered

The window store is the testbench's copy of the model's windows, so the track windows unit is not
in the loop, and the hit list offers one event at a time. Registers are never changed in
mid-event. The decoder check matches restored and forwarded clusters to the offered ones in
order, each on its own, and does not prove that together they split the event. The stage cycles
per event were not compared with the variant A chapter, and the order of `win_release` against
`event_done` is not checked. The generation wrap from 255 to 1 and the serial wrap of the event
number were not reached. The four-state run in Icarus was not made.

## After the fixes

Both misses were closed. Miss 1: the coder's track-record index was 4 bits wide, so it wrapped from
15 to 0 and never reached a count of 16; it is now 5 bits. Miss 2: `fit_start` is now gated by the
reset. The same command then gave `variant-a-test: 25 passed, 0 failed`.

## Fit and coder overlapped

The stage now takes an event from the hit list (`event_take`) when its fit hands it to the coder,
and the hit list then offers the next event while the taken one stays held until `event_done`
(variant A chapter, Stage sequence and cycles). The stand-in hit list follows this. It offers one
event, holds the taken ones, writes an event's clusters when it offers it and overwrites them with
random words only at its done, and the read checker finds the held event that every read falls in.
The fit carries a simulation check that fails when the prediction, pass 2 or the final times run
while the coder may still read the prediction table. On the sources of this change:

    make -f tb/unit/variant_a/variant_a.mk variant-a-test      # 1 min 22 s
    variant-a-test: 25 passed, 0 failed

    make -f tb/unit/variant_a/variant_a.mk variant-a-long      # 2 min 33 s with the build
    long: variant_a_tb: 11 passed, 0 failed
    decode: 2400 fragments, 0 raw, 238430 clusters restored, 0 forwarded, 152 length blocks
    stage cycles: 2400 events, mean 4262, longest 12884
    stage interval: 2396 events, mean 3045, longest 11846

Every planted fault is still caught, the read plant with 2 reports. The expected fragments are
those of the model as before, and every case and decoder run passes unchanged.

At full pace (every `pace` line of the vector files set to `pace q 0 0 100 100 0`, binary of the
suite run on each case):

| Case | Events | Stage cycles, mean and longest | Interval, mean and longest | Read port waits |
|---|---|---|---|---|
| nominal | 120 | 3,926 and 8,126 | 2,876 and 6,853 | 53,632 |
| switch | 520 | 4,101 and 10,415 | 3,038 and 9,451 | 251,419 |
| peaks | 12 | 6,748 and 10,138 | 4,445 and 4,563 | 0 |
| limits | 348 | 3,753 and 24,056 | 3,143 and 21,985 | 29,000 |

The earlier stage gave 3,422 and 7,886 cycles on the nominal case and 3,596 and 10,400 on the
switch case for one event from offer to done, which was also its interval.

The new check was seen to fail. With the wait for the table removed from the fit (a copy of the
sources in the build area, `&& table_taken` taken out of the move to the prediction) the nominal
case reports the check 10,233 times and fails on the fragment checker, and the registers case
reports it 42,702 times with 48,252 fragment failures, a drain failure and 3 time-outs.

Not covered: the RTL hit list is not in the loop (its take and free apart are tested in the hit
list's `held` test and in the top-level smoke test of A), and no per-step monitor was run on these
sources.

## Prediction table in three EBRs

With the prediction table as 512 words of 108 bits, four tracks per word, pass 3 reads a cluster
in ceil(T / 4) cycles (variant A chapter, Memories and multipliers). On the sources of that change
`make variant-a-test` passes 25 of 25 and `make -f tb/unit/variant_a/variant_a.mk
variant-a-long` 2 of 2. The same runs on an export of commit 75af798, the commit before it, give
the same fragments in every case once the dump lines are sorted, because fragments of different
quadrants now finish in another order. The full-pace runs above, repeated on both sources:

| Case | Events | Stage cycles, 75af798 | Stage cycles, this change | Interval, this change | Read port waits, this change |
|---|---|---|---|---|---|
| nominal | 120 | 3,926 and 8,126 | 3,943 and 8,149 | 2,884 and 6,831 | 51,799 |
| switch | 520 | 4,101 and 10,415 | 4,138 and 10,426 | 3,055 and 9,462 | 236,709 |
| peaks | 12 | 6,748 and 10,138 | 7,016 and 10,378 | 4,447 and 4,517 | 0 |
| limits | 348 | 3,753 and 24,056 | 3,841 and 24,057 | 3,184 and 21,986 | 28,663 |

Commit 75af798 reproduced the figures of the section above exactly. The coder asks for the read
port less often above four tracks, so the waits fell. The gap that holds the coder's next read off
has no check of its own. A gap one cycle too long would only cost cycles, by the sequence of the
beats (not run). With it one cycle too short (a copy of `a_coder_assign.sv`) the nominal case
stalls (`timeout` and `drain` failures, `9 passed, 2 failed`) and the peaks case also fails its
fragments (`8 passed, 3 failed`).