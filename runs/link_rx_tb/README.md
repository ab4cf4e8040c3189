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

## Not checked

Code errors inside a frame are made by replacing data characters with K28.0, which is exactly one
code error per character and keeps the running disparity. Invalid code groups from the model are
used only between frames, where the count may be one or two per group. In frames with code errors
the corrupted cluster words and the CRC flag are not compared. For a frame cut by a link loss, the
CRC and count-mismatch flags of the synthesized trailer are not compared, because the link chapter
does not define them.

The following were not tested: K27.7 inside a frame, K29.7 on one lane, a header version other
than 1, the exact four-place reservation, a control reset, counter wrap, the clock monitor's
1.0 us timeout on its own, and the busy pair, which is outside the receiver. The suite was not run
under Verilator, and line coverage was not measured.
