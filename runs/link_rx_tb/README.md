# Link receiver unit testbench

The testbench drives one link receiver (`link_rx`, quadrant 1) and its clock monitor from the
front-end link model through the ECP5 simulation models, with the core clock at 90 MHz less
120 ppm and the control clock at 50 MHz. Every word read from the link FIFO is compared with an
expected list that the testbench builds from the events it sent, in the 72-bit word format of the
link chapter. Each test is its own simulation, and the suite is

    make -f tb/unit/link_rx/link_rx.mk link-rx-test BUILD=build

It ran in 41 s of wall time with two jobs under Icarus Verilog 13 and ended with
`15 passed, 5 failed`. The five failures are differences between the receiver and the link
chapter. The tests stay as they are and the RTL was not changed.

| Test | Checks passed | Checks failed | Result |
|---|---|---|---|
| drift_frames | 47 | 0 | pass |
| idle_fill | 37 | 0 | pass |
| skew_within | 27 | 0 | pass |
| skew_beyond | 7 | 0 | pass |
| event_sizes | 11 | 1 | miss 2 |
| crc_error | 15 | 0 | pass |
| count_mismatch | 15 | 0 | pass |
| missing_header | 15 | 0 | pass |
| wrong_quadrant | 13 | 0 | pass |
| code_errors_below_limit | 14 | 0 | pass |
| loss_lane_mid_frame | 11 | 0 | pass |
| loss_clock_mid_frame | 10 | 2 | miss 1 |
| loss_after_trailer_lane | 12 | 0 | pass |
| loss_after_trailer_clock | 11 | 1 | miss 1 |
| core_reset | 51 | 0 | pass |
| core_reset_link_down | 12 | 0 | pass |
| link_reset | 18 | 0 | pass |
| core_stall_busy | 53 | 0 | pass |
| core_stall_overflow | 33 | 1 | miss 2 |
| counter_ports | 9 | 4 | miss 3 |

## Misses

Miss 1. When the forwarded clock stops, the read side does not close the frame. The trailer and
the marker appear only after the clock has returned, written by the link side, and the marker
carries bit 0 without bit 5. A link whose clock never returns would therefore hold its quadrant's
open event. The receiver's ports carry no forwarded-clock-absent level into the core domain, which
the read-side insertion needs.

    clock stopped at 21250 ns, resumed at 27250 ns
    FAIL: no link-down marker within 6 us of the clock stop
    FAIL: link-down marker 21: word 53 is 3_00_0000000000000001, expected 3_00_0000000000000021

The synthesized trailer itself is correct (`2_04_0007000000040000`, seven clusters, flag 18).

Miss 2. The dropped-cluster counter counts the clusters of frames discarded whole, but not the
cluster cut after 1,024 nor the clusters dropped for want of room inside a written frame. The
trailers of both frames carry the right counts and flags (bits 15:0, flags 20 and 22).

    FAIL: dropped clusters counted 0, expected 1
    FAIL: dropped clusters counted 240, 252 not written

Miss 3. The counter ports are 16 bits wide, while the link chapter's counters wrap at 2^32. The
frame counter and the link state of the register table have no port at all, so they were not
tested.

## First runs

Two failures of the first run came from the testbench. In `core_stall_busy`, a 40 us stall at
10 M words/s filled the FIFO to only 376 words, below the busy level of 384, so the front end was
never held. The busy level is now 256 words and each stall lasts 50 us. In
`core_reset_link_down`, the event sent as soon as the lane errors ended was lost because the link
had not yet relocked. The test now waits for the link to be up.

A third check was withdrawn. The startup check expected one marker with bit 4, because the link
was down when the core left reset. No marker was written, because the link locked during the page
clear, before the core was ready. The link chapter does not say whether "leaves reset" includes
the page clear, so `core_reset_link_down` now keeps the link down across the reset and the page
clear, and the marker (`3_00_0000000000000012`) is written.

| Test | First run | Now |
|---|---|---|
| core_stall_busy | 47 passed, 6 failed | 53 passed, 0 failed |
| core_reset_link_down | 10 passed, 2 failed | 12 passed, 0 failed |
| drift_frames (startup check) | 47 passed, 1 failed | 47 passed, 0 failed, check removed |

## Planted fault

    make -f tb/unit/link_rx/link_rx.mk link-rx-plant BUILD=build

inverts bit 9 of the fourth expected word of `drift_frames`. The run reports
`drift_frames: 46 passed, 1 failed` with
`FAIL: event 4096 (33 clusters): word 3 is 0_00_4628f74f02c978e4, expected 0_00_4628f74f02c97ae4`,
and the target passes only when the planted run fails.

## Loss inside a frame, wrong headers and a stopped front end

Three cases were worked through the receiver after the relock marker change. In the first, a frame
that carries fill is lost after some of its clusters and the lanes relock on that fill before the
frame ends. If the rest of the frame were taken as a frame whose start was lost, its first cluster
would become a header, and with the link chapter's example cluster 0x0A2A_87D0_0123_FFD3 the merge
would wait for event 0x0123FFD3. In the second, a front end stops inside a frame and then sends
K28.5 only. The frame stayed open, counted as link activity and held the fragment timeout for
good. In the third, the link is lost between K27.7 and the header write, which could close a frame
with a trailer that has no header in front of it.

On the earlier RTL the first case did not go wrong as feared. A loss already cleared the framer's
boundary flag, so the data after the relock was ignored up to the frame's K29.7. The words were
not counted, though, and a header that failed the version or quadrant check was still written,
with flag 17, so a cluster taken as a header after a lost start would still have reached the merge.
The third case did not occur either, because a trailer is written only once the header is. The
second case is a fault.

The framer now has a quiet limit. A frame without a data word for 256 character times (64 word
times) is closed with a synthesized trailer with flag 18, the held cluster is counted as not
written, and the frame stops counting as activity. After a loss, a relock or a quiet close it takes
no data before the next K27.7, even after a K29.7, and counts those words as dropped clusters, all
but the one before a K29.7. A header of the wrong version or quadrant, or with a code error, is no
longer written, and its frame's clusters are dropped and counted. The `wrong_quadrant` test now
expects exactly that, where it expected the frames written with flag 17 before.

| Test | What it does | Earlier RTL | This change |
|---|---|---|---|
| loss_fill_mid_frame | 50 % fill, lane 1 lost at cluster 16 of 300, relock inside the frame | 13 passed, 1 failed | 14 passed, 0 failed |
| header_version | two frames of eight with header version 0 | 7 passed, 6 failed | 13 passed, 0 failed |
| wrong_quadrant | every header names quadrant 2 on the receiver of quadrant 1 | 6 passed, 2 failed | 8 passed, 0 failed |
| front_end_stall | stop after header and 500 of 600 clusters, frame dropped | 12 passed, 3 failed | 15 passed, 0 failed |
| front_end_stall_resume | the same, frame resumed after 10 us | 11 passed, 4 failed | 15 passed, 0 failed |
| loss_after_start | link reset 3 to 153 ns after the start, in 10 ns steps, 16 frames | 7 passed, 0 failed | 7 passed, 0 failed |

The earlier RTL was run with this testbench and the framer of commit 73f6efd. Its failures:

    loss_fill_mid_frame     FAIL: dropped clusters counted 0, 278 words sent after the relock
    header_version          FAIL: event 4099 (9 clusters): word 17 is 1_00_0400000000001002, expected 1_00_1400000000001003
    front_end_stall         FAIL: link activity 10 us into the stall
    front_end_stall         FAIL: event 4098 cut by a link loss: after 499 clusters the trailer is 2_02_01f3000000020001, flags expected 000100 under mask 110111
    front_end_stall_resume  FAIL: dropped clusters counted 0, 601 not written

On the earlier RTL the dropped frame of `front_end_stall` stays open until the next event's K27.7
closes it with flag 17, and the resumed frame of `front_end_stall_resume` is written whole. In
`loss_fill_mid_frame` the lanes relocked with 278 words of the frame still to come, and both
versions wrote the same words, the cut event, the markers and the later events. `loss_after_start`
passes on both. With the reset 113 ns or more after the start (the last 5 of its 16 frames) the
header was written before the loss and a trailer with flag 18 follows it, and the other 11 frames
left no word ahead of their markers. Its frame-order check was seen to fail once, on a copy of this change's framer
that writes the loss trailer for any frame in progress instead of only for one whose header was
written (`loss_after_start: 6 passed, 1 failed`):

    FAIL: frame order: word 22 is 2_04_0000000000040000 after 2_00_00140e0000000000

    make -f tb/unit/link_rx/link_rx.mk link-rx-test BUILD=build

ends with `31 passed, 0 failed` on the sources of this change, and the planted run still fails
(`link-rx-plant`, `planted drift_frames: 46 passed, 1 failed`).

## Not checked

Code errors inside a frame are made by replacing data characters with K28.0, which is exactly one
code error per character and keeps the running disparity. Invalid code groups from the model are
used only between frames, where the count may be one or two per group. In frames with code errors
the corrupted cluster words and the CRC flag are not compared. For a frame cut by a link loss, the
CRC and count-mismatch flags of the synthesized trailer are not compared, because the link chapter
does not define them.

The following were not tested: K27.7 inside a frame, K29.7 on one lane, the exact four-place
reservation, a control reset, counter wrap, the clock monitor's
1.0 us timeout on its own, and the busy pair, which is outside the receiver. The suite was not run
under Verilator, and line coverage was not measured.
