# Top-level testbench

The testbench (`tb/top/`) places `tmc_top` between four front-end link models, the SDRAM model
behind the board delays of the memory budget (4.7 ns out, 0.7 ns back) and the RGMII PHY model.
The links run at 90 ppm apart with 40 ppm of wander, lane skew up to 1.05 ns and 5 % idle
characters inside frames, the oscillator is 25 ppm fast and the PHY receive clock 45 ppm slow. The
board starts from its register reset values. The host switches the stream on with one register
command from the PHY model (read ID and boot counter, write and read back STREAM_CONTROL), and every
event datagram captured at the PHY is compared byte for byte with the datagrams of the reference
model. A host-side parser also reassembles the records from the datagrams and compares them word
for word with the model's records.

Vectors come from `tmc_model` for the plain runs and from `model/tools/top_vectors` for the cases
whose links do not all send the same events. The short mix `tests/cases/top_mix.txt` keeps the
nominal geometry and cuts the occupancy to about 105 clusters an event. The nominal runs use the
first 8 events of the nominal mix (1,617 clusters an event).

## Runs

    make -f tb/top/top.mk BUILD=build/top_tb top-smoke
    make -f tb/top/top.mk BUILD=build/top_tb top-long

Verilator 5.046 with `--timing`, both variants built in parallel with two compile jobs each. A clean
`top-smoke`, builds included, took 3 min 37 s of wall time on a shared machine and ended with
`3 passed, 0 failed`. `top-long` took 1 min 38 s on the existing builds, four runs at a time, and
ended with `10 passed, 2 failed`.

| Run | Events per link | Datagrams compared | Checks passed | Checks failed | Simulated | Wall time |
|---|---|---|---|---|---|---|
| A-smoke | 6 | 6 | 26 | 0 | 283 us | 17.5 s |
| B-smoke | 6 | 6 | 26 | 0 | 272 us | 15.7 s |
| A-smoke-compare (planted) | 6 | 6 | 24 | 2 | 283 us | 19.1 s |
| A-nominal | 8 | 15 | 26 | 0 | 649 us | 42.8 s |
| B-nominal | 8 | 37 | 26 | 0 | 636 us | 39.7 s |
| A-mismatched | 5 or 6 | 6 | 36 | 0 | 386 us | 22.3 s |
| B-mismatched | 5 or 6 | 6 | 36 | 0 | 372 us | 21.1 s |
| A-core_reset | 6 | 2, then records | 45 | 0 | 799 us | 49.7 s |
| B-core_reset | 6 | 2, then records | 45 | 0 | 748 us | 43.9 s |
| A-link_loss | 3 on link 0 | 6 | 33 | 0 | 428 us | 25.3 s |
| B-link_loss | 3 on link 0 | 6 | 33 | 0 | 400 us | 19.3 s |
| A-sessions | 6 | 6 | 33 | 0 | 283 us | 16.7 s |
| B-sessions | 6 | 6 | 33 | 0 | 273 us | 14.7 s |
| A-control_reset | 6 | records only | 37 | 1 | 538 us | 31.2 s |
| B-control_reset | 6 | records only | 37 | 1 | 493 us | 26.4 s |

The planted run corrupts one byte of the model's second datagram and one word of its second
record. Both comparers report it, so the run counts as passed only because it fails:

    datagram 1: byte 191 is 00, model datagram 1 has 10 (device 110300b4000000010000...
    FAIL: 1 of 6 datagrams differ from the model
    FAIL: 1 records differ from the model

## Cases

Mismatched event numbers. Link 2 skips event 2 and link 1 skips event 4. Each round of events waits
for the previous record, so the merge order is fixed. Records 2 and 4 carry the skipped flag of the
quadrant, MISSING_FRAGMENTS reads 2 and LATE_FRAGMENTS 0, and every datagram equals the model's.

Core reset in mid-record. Links 0 to 2 send event 2 and link 3 holds it, so record 2 is open with
three fragments merged. RESET_CONTROL bit 0 resets the core, the host polls STATUS bit 15 until the
pages are cleared, and link 3 then sends event 2 before events 3 to 5 follow on every link. The
ring holds exactly one record 2, aborted with fragments 0 to 2 (present mask 7). Record 3 carries
the late flag, ABORTED_RECORDS and LATE_FRAGMENTS read 1, and records 3 to 5 equal the model's with
variant A restarted from its initial code tables. Note that the event builder chapter still
describes this restart as not implemented, while the RTL behaves by the rule.

Link loss after a trailer. Link 0 stops its clock 400 ns after the end of event 2 and never returns.
Record 2 holds quadrant 0's complete fragment, and records 3 to 5 mark it missing (link down).

Two host sessions. Programs with sessions 0x1111 and 0x2222 both send sequence 1. Both are executed,
a retry of the first is answered from the stored reply with command status 1, and the later event
stream is unchanged.

Control reset with busy held. The sequencer's control reset is forced for 4 us while event 3 is on
the links, because no register or pin resets the control domain alone. Every busy output stayed high
in all 40 samples, the next reply carries boot counter 2 and STREAM_CONTROL reads 0 again. After the
stream is switched on again every record equals the model's.

## Failed first, then fixed in the testbench

The first link loss runs stopped the clock as soon as the front end counted event 2 as sent. Both
variants then lost record 2's last cluster and flagged the fragment as cut by the link loss
(W0 `2008004a` against the model's `2000004c`). The front end counts a frame when its end character
leaves the encoder, so the last characters were still in the receiver's deserializer when the
clock stopped. The case now lets ten idle characters through first, which is still inside the
pipeline's hold of event 2.

| Run | Stop after the end character | Result |
|---|---|---|
| A-link_loss | at once | 31 passed, 2 failed (record 2 is 187 words, model 188) |
| B-link_loss | at once | 31 passed, 2 failed (record 2 is 157 words, model 159) |
| A-link_loss | 400 ns | 33 passed, 0 failed |
| B-link_loss | 400 ns | 33 passed, 0 failed |

## Misses

The control reset runs fail one check in both variants. The first datagram after the stream is
switched on again does not carry the restart flag (D0 bit 18), which the datagram format requires.
`udp_tx` sets its restart bit only at the memory reset. The records themselves all match.

    FAIL: first datagram after the stream is on again carries the restart flag

## Not run

These named cases of the test plan have no test yet: core reset in mid-vote, lost table switch, rare
residual after a switch, each domain reset alone, retry after a control reset, region commits,
busy held back, small events then a large one, and busy during a large event. The counterexample
cases of the fragment protocol model that need a stalled SDRAM read side or a nearly full ring are
not run either. Icarus was not used, and no run covers the synthesized netlist. The PHY reset wait
is moved on to its last 500 cycles by a deposit into `control_registers` at 1 us, because
`tmc_top` does not pass its `PHY_RESET_CYCLES` parameter through.

## After the restart-flag fix

With the UDP transmitter flagging the first datagram after streaming is switched on again,
`make -f tb/top/top.mk top-long` gave `12 passed, 0 failed`; both control reset cases pass
(38 passed, 0 failed each). The run also included the registers on both sides of the core boundary.
