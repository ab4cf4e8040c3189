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
whose links do not all send the same events, whose event numbers do not start at 0, or whose
events have fixed sizes. The short mix `tests/cases/top_mix.txt` keeps the nominal geometry and cuts
the occupancy to about 105 clusters an event. The nominal runs use the first 8 events of the
nominal mix (1,617 clusters an event). The lost table switch case also runs the model's host
decoder, `model/tools/top_decode`, from the testbench on the datagrams that the host received.

## Runs

    make -f tb/top/top.mk BUILD=build/top_cases top-smoke
    make -f tb/top/top.mk BUILD=build/top_cases top-long

Verilator 5.046 with `--timing`, both variants built in parallel with two compile jobs each, runs
four at a time. `top-long`, both builds included, took 9 min 24 s of wall time on a shared machine
and ended with `23 passed, 2 failed` (the two domain reset runs, fixed since, see Misses). It was run again on the sources of commit 6c3e8df (the area
reductions of variant A, the front end and the link receiver): 7 min 13 s on 15 cores, with the same
passed and failed counts in every run as the table below. The longest run (A-lost_switch) took 2 min. The smoke set is
unchanged (A-smoke, B-smoke, A-smoke-compare). A run that names a third part (`-compare`, `-late`,
`-switch`, `-keep`) is planted and counts as passed only when it fails.

| Run | Events per link | Datagrams compared | Checks passed | Checks failed | Simulated | Wall time |
|---|---|---|---|---|---|---|
| A-nominal | 8 | 15 | 26 | 0 | 694 us | 46.1 s |
| B-nominal | 8 | 37 | 26 | 0 | 635 us | 41.8 s |
| A-mismatched | 5 or 6 | 6 | 36 | 0 | 386 us | 20.5 s |
| B-mismatched | 5 or 6 | 6 | 36 | 0 | 372 us | 19.5 s |
| A-core_reset | 6 | 2, then records | 45 | 0 | 801 us | 45.9 s |
| B-core_reset | 6 | 2, then records | 45 | 0 | 749 us | 40.7 s |
| A-link_loss | 3 on link 0 | 6 | 33 | 0 | 432 us | 24.0 s |
| B-link_loss | 3 on link 0 | 6 | 33 | 0 | 401 us | 18.5 s |
| A-sessions | 6 | 6 | 33 | 0 | 282 us | 14.0 s |
| B-sessions | 6 | 6 | 33 | 0 | 273 us | 13.0 s |
| A-control_reset | 6 | records only | 38 | 0 | 539 us | 28.7 s |
| B-control_reset | 6 | records only | 38 | 0 | 493 us | 26.6 s |
| A-vote_reset | 6 | 11 | 62 | 0 | 1,039 us | 50.9 s |
| B-vote_reset | 6 | 23 | 62 | 0 | 891 us | 42.5 s |
| A-vote_reset-late (planted) | 6 | 11 | 54 | 8 | 1,065 us | 51.2 s |
| A-rare_residual | 14 | 20 | 37 | 0 | 1,471 us | 70.9 s |
| A-rare_residual-switch (planted) | 14 | 20 | 32 | 5 | 1,471 us | 72.4 s |
| A-domain_resets | 8 | records only | 249 | 0 | 1,753 us | 113.7 s |
| B-domain_resets | 8 | records only | 249 | 0 | 1,683 us | 98.3 s |
| A-small_large | 6 | 9 | 36 | 0 | 530 us | 27.3 s |
| B-small_large | 6 | 17 | 36 | 0 | 518 us | 26.3 s |
| A-busy_large | 6 | 29 | 37 | 0 | 1,487 us | 85.0 s |
| B-commits | 8 | 9 | 104 | 0 | 412 us | 21.1 s |
| A-lost_switch | 29 | 42 | 30 | 0 | 2,298 us | 119.5 s |
| A-lost_switch-keep (planted) | 29 | 42 | 28 | 2 | 2,298 us | 120.0 s |
| A-link_clock | 6 on link 0 | 8 | 68 | 0 | 688 us | 62.2 s |
| B-link_clock | 6 on link 0 | 8 | 68 | 0 | 647 us | 44.6 s |
| A-link_symbols | 6 on link 0 | 8 | 66 | 0 | 685 us | 59.8 s |
| B-link_symbols | 6 on link 0 | 8 | 66 | 0 | 645 us | 45.0 s |
| A-link_skew | 6 | 6 | 54 | 0 | 1,046 us | 69.0 s |
| B-link_skew | 6 | 6 | 54 | 0 | 998 us | 57.7 s |
| A-link_clock-stay (planted) | 3 of 6 sent on link 0 | 8 | 175 | 7 | 4,744 us | 348.8 s |
| A-link_symbols-few (planted) | 6 on link 0 | 8 | 113 | 10 | 1,731 us | 200.0 s |
| A-link_skew-early (planted) | 6 | 6 | 48 | 6 | 595 us | 60.7 s |

The simulated time is the wall time multiplied by the speed that Verilator reports. The earlier
planted run corrupts one byte of the model's second datagram and one word of its second record.
Both comparers report it:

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

Link loss and relock (`link_clock`, `link_symbols`, `link_skew`, 8 or 6 events of the short mix,
`top_vectors --relock 0:2:5` or `--lost 0:3`). The host only reads registers. In `link_clock` the
forwarded clock of link 0 stops 400 ns after the end of event 2. STATUS then reads link 0 down,
busy to link 0 asserted and its clock absent (bits 2, 6 and 18). Links 1 to 3 send events 3 and 4,
and the clock comes back 1.3 ns later than the resume, so with another phase. In `link_symbols`
every character of lane 1 is an invalid code group over the same span, with the clock running,
and CODE_ERRORS_1 counts at least 4. In both, link 0 is up again within 100 us without a register
write, RELOCKS counts exactly one, LINK_STATE shows both lanes locked, and the testbench saw
`link_up[0]` fall once. Records 3 and 4 carry present mask 0xE and link-down mask 0x1, and records
5 to 7 are whole. In `link_skew` the lane skew of link 0 is 1.5 character times from the start and
grows to 2.5 for event 3, past the deskew limit of 2. The start of event 3 fails to deskew, link 0
goes down once and relocks, RELOCKS counts one, and the skew returns to 1.5 after event 3. Record 3
misses quadrant 0 by timeout (mask 0x1 in bits 11:8), because the link is up and silent when the
record opens, and records 4 and 5 are whole. The model predicts all of this, and every datagram
and record equals its output in both variants. The planted runs and what they fail on:

    A-link_clock-stay (the clock never comes back)
    FAIL: link 0 up again without host action within 100 us (STATUS 0084007b)
    FAIL: RELOCKS counted 0, one expected
    FAIL: 0 whole records from event 5 on, 3 expected
    A-link_symbols-few (3 invalid characters, no loss)
    FAIL: STATUS shows link 0 down within 50 us (STATUS 0080003f)
    FAIL: record 3: present e, reasons 010, quadrant 0 alone missing (link down)
    A-link_skew-early (the skew stays at 1.5)
    FAIL: start of the lost event fails to deskew and link 0 goes down
    FAIL: record 3: present f, reasons 000, quadrant 0 alone missing (timeout)

The first run of `A-link_symbols-few` showed a fault in the RTL. Its three invalid characters
between frames opened a frame whose start was lost, which counted as link activity until the next
start, so the fragment timeout of quadrant 0 never ran. Records 3 and 4 waited past the 4,000 us
limit and were closed only when event 5 arrived, with quadrant 0 skipped (reasons 100). Such a
frame now counts as activity only once it has written its header (link chapter), and the
records time out as they should (reasons 010). The link receiver case `code_errors_below_limit`
checks this and fails on the earlier RTL. A-link_loss and B-link_loss pass unchanged (33 of 33).

These eleven runs come from the sources of this change with

    make -f tb/top/top.mk TOP_JOBS=1 TOP_PARALLEL=3 TOP_LONG_RUNS="A-link_clock B-link_clock \
      A-link_symbols B-link_symbols A-link_skew B-link_skew A-link_clock-stay A-link_symbols-few \
      A-link_skew-early A-link_loss B-link_loss" top-long

which ended with `11 passed, 0 failed` in 7 min 19 s on the shared machine, and `top-smoke` on the
same sources with `3 passed, 0 failed`. The simulated time is the CPU time multiplied by the speed
that Verilator reports. The other runs of
`top-long` were not repeated on these sources. Loss in the middle of a frame is left to the link
receiver testbench, because the model cannot predict where the receiver cuts the frame.

Two host sessions. Programs with sessions 0x1111 and 0x2222 both send sequence 1. Both are executed,
a retry of the first is answered from the stored reply with command status 1, and the later event
stream is unchanged.

Control reset with busy held. The sequencer's control reset is forced for 4 us while event 3 is on
the links, because no register or pin resets the control domain alone. Every busy output stayed high
in all 40 samples, the next reply carries boot counter 2 and STREAM_CONTROL reads 0 again. After the
stream is switched on again every record equals the model's.

Core reset in mid-vote (`vote_reset`, `top_vectors --vote-reset 3` on the nominal mix). Events 0 to
2 go through one at a time. The front ends then stall half of the character times inside event 3,
which stretches each frame to about 60 us, and the host writes RESET_CONTROL bit 0 once every
quadrant's vote engine has taken 16 clusters of event 3. Probes on `core.g_quadrant[q].pipeline`
(header taken, vote handshake, end marker) and on `merge.open` are sampled at the rising edge of
`reset_core`. The case fails unless every quadrant has taken the header of event 3, has not taken
its end marker and has voted at least one of its clusters, and no record is open. The reset landed
after 25, 28, 29 and 25 clusters in both variants. The model drops event 3 in every pipeline and
applies the merge's core reset, so the merge restarts at event 3, whose record has no fragment and
the skipped mask 0xF, and records 4 and 5 follow with variant A back on its initial tables. Every
datagram and record equals the model's, ABORTED_RECORDS and LATE_FRAGMENTS read 0,
MISSING_FRAGMENTS reads 4, and each link dropped part of its event 3 (DROPPED_CLUSTERS between 1
and the event's size). The planted run (`-late`) sends the reset only after every end marker of
event 3 and fails the four mid-vote checks:

    quadrant 0: header 3, last end marker 3, clusters voted since 0
    FAIL: quadrant 0 in mid-vote of event 3 at the reset (header 3, marker 3, 0 clusters)

Its datagrams still equal the model's, because event 3 is then lost in the peak or variant stage
instead. Only the probe tells the two apart.

Rare residual after a table switch (`rare_residual`, variant A, events 248 to 256 and 511 to 515 of
the nominal mix). The first event opens the histogram of window 0 part-filled, in the model and in
the RTL coder alike (`histogram_open`, window taken from the first event's number). Event 256 builds
the pending table from the eight events of window 0, and it becomes active at event 512 with
generation 1. `top_vectors --rare-residual` follows every quadrant's tables and lists each pad or
time residual symbol that one of the four events after the switch codes while its count in the
histogram behind the new table is zero. It exits with an error when there is none. This run has
30, among them time residual 23 in quadrant 0 at event 512 (count 0 of 1,051 in that class, code
length 10 after the floor at one). The testbench requires the scenario to name such a symbol within
four events of the switch, checks the generation of every fragment (0 before event 512, 1 from it)
and the code lengths in each quadrant's first coded fragment from event 512, and compares every
datagram. The rebuild started at event 256 takes 73,815 cycles, so event 512 waits about 0.8 ms in
the coder, and the case covers that hold as well. The planted run (`-switch`) expects the switch one
event late and fails five checks. The vector tool fails on a full window 0 (events 0 to 256 and 511
to 515) and on a run without a switch (events 0 to 5):

    top_vectors: no residual absent from the switched-in table's window follows the switch

Each domain reset alone (`domain_resets`, 8 events of the short mix, `--idle-reset 4`). One command
writes RESET_CONTROL and then reads a register of that domain 40 times, so the reads sweep across
the release. A probe on the register master logs the start cycle and status of every access and the
`clk_ctrl` cycle in which each `domain_reset` bit is first seen low. Reads that start before the
release or within one cycle after it must complete with status 1, reads from three cycles after it
with status 0, and the statuses in the reply must be 1 and then 0. The command is repeated with one
or two reads of other domains between the write and the sweep until a read starts in the first cycle
after the release. That read completed with status 1 for the receive, link 2 and core domains, each
after one padding read of 11 or 12 cycles. Since the memory reset copies no sweep reaches that cycle
for the memory domain (First cycle after the memory reset, below). The receive and memory domains
are reset while event frames are on the links, link 2 and the core between events, and the model
restarts the pipelines after event 4. A control reset is then forced for 2 us while the register
master executes a command of 32 core reads. No reply to it appears, and its retry with the same
session and sequence is executed again and answered with boot counter 2. Every record the host
parses equals the model's record of its event, and every event has exactly one record (event 3, in
flight at the memory reset, may have none). The first datagram after the memory reset carries the
restart flag and sequence 0.

Small events then a full one (`small_large`, `--sizes 10,10,10,10,10,1024`) and busy during a full
event (`busy_large`, variant A). The sized events are cut from the nominal mix's events 100,000 and
up. All frames go back to back without stalls. In `busy_large` events 254 to 256 hold 10 clusters
and events 512 to 514 hold 1,024, so event 512 waits for the table rebuild while 513 and 514 arrive.
Busy rose at every link while its front end was inside the frame of event 513, and again inside
event 514 as it toggled near the threshold. Every front end finished its frame and held one frame
back. No link dropped a cluster, and every datagram equals the model's. In `small_large` no frame
was held.

Region commits (`commits`, variant B, `--commit 4`). The vector tool writes two host rectangles per
quadrant (`rectangles.txt`) and the model commits them for event 4. The host writes the shadow
tables, link 0 sends events 0 to 3 and the other links 0 and 1, and the commit of event 4 is written
once quadrant 0's check stage has started event 3 (probe on `host_start`). COMMIT_STATUS then reads
pending, no quadrant swapped and generation 1. A shadow write and a second commit during the pending
commit complete with status 6, set bit 2 and leave the shadow entry unchanged. Later quadrant 0 runs
ahead to event 6 while the others have started event 5, and a commit of event 6 completes with status
6 and sets bit 1 with generation 1 still active in all four quadrants. Every datagram equals the
model's, in which the new set applies from event 4 in every quadrant.

Lost table switch (`lost_switch`, variant A, events 248 to 256 and 511 to 530). The testbench drops
the first datagram of record 512, which carries every quadrant's new code lengths, before the host
parser. The device's datagrams still equal the model's, and the host parses every record except
512, each equal to the model's. The testbench then runs
`top_decode --datagrams <received> --clusters <sent> --expect-loss`. It reassembles the records,
decodes them with the model's host decoder, and runs the model pipeline over the sent clusters to
know which were assigned. Events 513 to 527 cannot be decoded in any quadrant, and from the repeat at
event 528 every quadrant decodes again, with all 5,359 assigned clusters of the decoded fragments
restored within half a step. The decoder fails the run when a fragment cannot be decoded without a
loss before it, when a quadrant never decodes again, or when a restored cluster is off. The planted
run (`-keep`) drops nothing and fails:

    FAIL: the host lost a datagram
    FAIL: fragments after the loss lack their code lengths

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

No run misses its expectation now. The domain reset runs failed one check in both variants until
the SDRAM reset was changed; the table of runs above shows them after the change. At
the first memory reset the SDRAM model reported, in one time step, that CKE went low and that the
command or address inputs changed 0.000 ns after its clock edge, and about 73 us later that the
refresh was 9 intervals of 7,812.5 ns behind. B saw a second hold violation at a later memory reset
of the sweep. A new run of the earlier sources gave the same lines, here those of A:

    [523871000] %Error: ... CKE low: power-down and self refresh are not modelled
    [523871000] %Error: ... command or address input changed 0.000 ns after the clock edge (hold 0.80 ns)
    [596859000] %Error: ... refresh behind by 9 intervals of 7812.5 ns
    FAIL: 3 SDRAM violations
    top_domain_resets: 248 passed, 1 failed

The memory reset was asserted asynchronously (`mem_reset_sync` in `tmc_top`, from `hold_mem` on
`clk_ctrl`) and cleared the SDRAM pin registers in `sdram_phy` at once. Every second rising edge of
`clk_ctrl` falls on a falling edge of `clk_mem`, where the inverted SDRAM clock rises, so the pins
could change on the SDRAM's own sampling edge. CKE dropped without a precharge, and the controller
then waited its whole power-up time (12,500 cycles, 100 us) before the first refresh.

`tmc_top` now passes the memory reset through two more flip-flops on `clk_mem` (`reset_sdram`),
and `sdram_ctrl` and `sdram_phy` use it as a synchronous reset. In reset the pins show COMMAND
INHIBIT with DQM high, and CKE is held. A register in the controller, set by its first
initialization and cleared only by configuration, makes every later reset skip the power-up wait.
The controller then waits 9 cycles for a refresh or activation cut short, issues PRECHARGE ALL, two
AUTO REFRESH commands and LOAD MODE, and is ready 33 cycles after the release. The event builder
chapter states the rules. The SDRAM model and its checks are unchanged. Each domain reset run
applies the memory reset six times while it sweeps reads across the release, and none of them now
gives a violation.

| Run | Before | After |
|---|---|---|
| A-domain_resets | 248 passed, 1 failed (3 SDRAM violations), 1,754 us, 113.8 s | 249 passed, 0 failed, 1,753 us, 113.7 s |
| B-domain_resets | 248 passed, 1 failed (4 SDRAM violations), 1,684 us, 79.7 s | 249 passed, 0 failed, 1,683 us, 98.3 s |
| `top-long`, all runs | 23 passed, 2 failed | 25 passed, 0 failed |
| builder testbench, `mem_reset` case | 40 passed, 0 failed, 2 SDRAM violations inside the memory reset, which that testbench allows | 40 passed, 0 failed, no SDRAM violation |
| `pack-B`, IOLOGIC + SIOLOGIC | 51 + 25 (place and route record) | 51 + 25, no SDRAM register copied by `flow/io_registers.py` |

The SDRAM wrapper alone, synthesized and packed as `runs/ooc_builder/io_check.sh` does, keeps its
39 + 14 I/O cells. A first version that left CKE, BA and A without reset failed that pack:

    ERROR: Failed to pack flipflop 'state_TRELLIS_FF_Q_3' with 'syn_useioff' set into IOLOGIC.

Yosys had merged those registers with equal registers of the harness's shift register. The reset
now holds CKE and clears BA and A, so no pin register equals a plain register in front of it.

Every other run of `top-long` kept its passed and failed counts, and the planted runs still fail.
The before column of the domain reset runs is a run of the sources of commit 142243c, the after
column a run of the sources of commit 4a330eb, whose RTL equals that of 142243c, with the change
(`top-long` with `TOP_PARALLEL=8`, 9 min 8 s on 15 shared cores). A second `top-long` on commit
b8a6520 with the change gave the same counts in every run. Verilator reports its speed against CPU
time, so on the loaded machine the simulated time here is the CPU time multiplied by the speed, and
the wall times are long. The builder testbench applies its memory reset synchronously and restarts
the model's refresh account once the controller is ready, so only the top-level runs check the pins
and the refresh across a reset. No run covers a loss of `pll_mem` lock, after which the restart is
also without the power-up wait. The routed delay from `reset_sdram` to the I/O registers was not
checked, because no routed build exists, and the I/O cells of variant A were not packed with this change.

The control reset miss of the earlier runs (no restart flag on the first datagram after the stream is
switched on again) was fixed in `udp_tx`, and both control reset runs pass.

## After the area reductions

`make -f tb/top/top.mk top-long` on commit 098743b (the area reductions of the vote engine, peak
finder, hit list, coder and fit, variant A's window store in block RAM, the UDP transmitter's idle
copies, the link framer's pending write and the RGMII output register) passed 25 of 25, and the
three planted runs failed as they must (about 12 minutes on 15 cores shared with three place and
route runs). The per-run counts were not compared with the table above.

## Jumbo MTU

The case `jumbo` (`tb/top/top_tests_jumbo.svh`, in `top-long` as A-jumbo and B-jumbo) writes the MTU
register with 9,001 and 575, which must complete with status 5, then with 9,000, and reads it back.
It then raises the PHY model's frame limit to 9,018 bytes and sends six events of the nominal mix
parameters with 380, 1,024, 10, 380, 1,024 and 1 clusters per quadrant (`top_vectors --mtu 9000
--sizes ...`). A read of the MTU is sent as the largest datagram of the model starts, and its reply
must come within that frame's line time and 10 us. Every datagram and record must equal the
model's, and the transmitter's simulation check must count no buffer word loaded before it was
written. On the sources of this change:

    make -f tb/top/top.mk build/top_tb/logs/B-jumbo.log build/top_tb/logs/A-jumbo.log

| Run | Datagrams compared | Largest UDP payload | Reply after the frame start | Frame | Checks passed | Checks failed | Simulated | Wall time |
|---|---|---|---|---|---|---|---|---|
| A-jumbo | 6 | 4,684 bytes | 39.0 us | 38.0 us | 42 | 0 | 712 us | 60 s |
| B-jumbo | 9 | 8,972 bytes | 73.5 us | 72.3 us | 42 | 0 | 658 us | 50 s |

In B two records of 4,551 and 3,933 words are split into full datagrams of 2,239 words and a
tail, so B starts datagrams longer than the transmitter's buffer while the ring reader still
delivers their tails from SDRAM. A's records stay below one jumbo datagram. The reply times include
the 500 ns polling step of the testbench's command task.

The B build was also run against vectors made with `--mtu 1500`, as a check of the checks. It ended
with `top_jumbo: 38 passed, 4 failed`: `the vectors hold a datagram above the reset MTU`, `9 of
29 datagrams within 4000 us`, `9 datagrams from the device, 29 from the model` and `9 of 9
datagrams differ from the model`.

`top-smoke` passed on the same sources (`3 passed, 0 failed`, the planted A-smoke-compare failing
as it must). The other runs of `top-long` were not repeated.

## Memory reset copies and the timing changes

`make -f tb/top/top.mk top-long TOP_PARALLEL=3 TOP_JOBS=1` on the sources of the timing change
(memory reset copies by area, registers without reset in the configuration copies and the UDP
transmitter, the crossing's skid buffer, the ring writer's registered tests, the hit list's vote
entry register, variant B's window row copies and the lane's registered decode) ended with
`23 passed, 2 failed`, about 25 minutes on a machine loaded far beyond its 15 cores. Every run but
the two domain reset runs kept the count of the table above, and the three planted runs failed as
they must. The ring writer's record and job fields lost their reset after that run, and on those
final sources `top-smoke` ended with `3 passed, 0 failed` and the two domain reset runs alone
(`make -f tb/top/top.mk -j2 build/top_tb/logs/A-domain_resets.log
build/top_tb/logs/B-domain_resets.log`) with the same counts as below. The other runs of
`top-long` were not repeated on the final sources.

The domain reset runs of both variants end with `top_domain_resets: 481 passed, 1 failed`:

    FAIL: memory reset: a read started in the first cycle after the release

The memory domain now leaves reset one `clk_mem` cycle after its synchronizer, through its
copies, and the register master sees the release through the MAC's copy, which moves the observed
release by a `clk_ctrl` cycle against the reads of the sweep. None of the 31 sweeps of the
memory reset sweep puts a read in the first cycle after the release any more (the first reads
land 2 to 18 cycles after it), so the case no longer shows that such a read completes with the
in-reset code. Every read of every sweep still follows the release rule (status 1 up to the
first cycle after the release, 0 from the third), and the other domains reach the first cycle as
before. The check and the sweep are unchanged, and the miss is listed in
`tests/known_misses.tsv`. No choice of paddings restores the case, as worked out under First
cycle after the memory reset below.

## PLL loss, busy timing and resets in traffic

Six cases were added (`tb/top/top_tests_faults.svh`), each in both variants, with one planted run
for each new kind of check. The PLL model (`EHXPLLL` in `tb/models/ecp5_clock.sv`) now drops lock
and stops its outputs while a testbench sets `lose_lock`, and locks again 200 reference cycles
(8 us) after it is cleared. The runs below are of the sources of this change, each made with
`make -f tb/top/top.mk BUILD=build build/top_tb/logs/<run>.log`, three at a time on 15 shared
cores.

| Run | Datagrams compared | Checks passed | Checks failed | Simulated | Wall time |
|---|---|---|---|---|---|
| A-pll_core_loss | 11 | 58 | 0 | 1,035 us | 88.5 s |
| B-pll_core_loss | 23 | 62 | 0 | 886 us | 53.3 s |
| A-pll_core_loss-keep (planted) | 10 | 45 | 9 | 1,035 us | 73.1 s |
| A-pll_mem_loss | records only | 64 | 0 | 792 us | 64.8 s |
| B-pll_mem_loss | records only | 64 | 0 | 737 us | 51.1 s |
| A-pll_mem_loss-keep (planted) | records only | 58 | 6 | 784 us | 63.7 s |
| A-busy_time | 15 | 53 | 0 | 1,133 us | 169.6 s |
| B-busy_time | 37 | 53 | 0 | 922 us | 106.7 s |
| A-busy_time-slow (planted) | 15 | 48 | 5 | 1,134 us | 162.1 s |
| A-busy_held | 6 | 53 | 0 | 544 us | 67.4 s |
| B-busy_held | 8 | 53 | 0 | 415 us | 35.5 s |
| A-busy_held-timer (planted) | 6 | 50 | 3 | 531 us | 53.4 s |
| A-traffic_resets | records only | 287 | 0 | 6,080 us | 935.5 s |
| B-traffic_resets | records only | 275 | 0 | 5,188 us | 606.5 s |
| A-core_traffic_reset | 37 | 236 | 0 | 2,985 us | 430.0 s |
| B-core_traffic_reset | 58 | 236 | 0 | 2,634 us | 320.8 s |
| A-traffic_resets-idle (planted) | records only | 463 | 4 | 5,323 us | 387.7 s |
| A-core_traffic_reset-long (planted) | 37 | 235 | 1 | 2,986 us | 267.0 s |

The eighteen runs took 3,940 s of wall time together, led by A-traffic_resets (15.6 min), so
`top-long` at four runs at a time should now take about half an hour. It was not run as a whole.

A run that names a third part (`-keep`, `-slow`, `-timer`, `-idle`, `-long`) is planted and counts
as passed only when it fails. The simulated time is the CPU time multiplied by the speed that
Verilator reports. The two planted reset runs were added last and ran on a build that differs only
by their plant branches. On the same build as the other runs, A-domain_resets and B-domain_resets
passed 249 of 249 checks and A-control_reset and B-control_reset 38 of 38, as before, and
`top-smoke` passed 3 of 3 (A-smoke and B-smoke 26 checks each, A-smoke-compare failing 2 as
planted). `make -f flow/flow.mk lint` passed for both variants without a warning, and the self-test
of the clock models (`tb/models/models.mk`, suite `ecp5`) passed 26 of 26 in Icarus and Verilator
with its planted fault failing in both. With the new lock command ignored in the PLL model, that
self-test fails three checks:

    FAIL: LOCK stays high after the command to lose lock
    FAIL: core PLL output runs while lock is lost
    FAIL: relock took 0.0 ns after the command was cleared

PLL loss (`pll_core_loss`, vectors of `vote_reset`). `pll_core` loses lock once every quadrant has
voted 16 clusters of event 3, and a command reads STATUS, writes 0x2000 and reads LATE_FRAGMENTS
during the 6 us loss. STATUS read 0x0080fbfe (pll_core unlocked, busy on every link, core in
reset), both core accesses completed with status 1, and the core's register target performed no
write. Busy stayed high and `reset_core` stayed asserted in every 100 ns sample. After the relock
every datagram and record equals the model's, in which every pipeline drops event 3, and
MISSING_FRAGMENTS reads 4. The planted run keeps the PLL locked and fails nine checks:

    FAIL: STATUS during the loss: pll_core unlocked, core in reset, busy on every link (0080003f)
    FAIL: core accesses during the loss complete with status 1 (3, 0)

`pll_mem_loss` (8 events of the short mix) unlocks `pll_mem` for 20 us while event 3 is on the
links and the PHY is between frames. Busy stayed high, and the memory and control resets stayed
asserted, in all 200 samples. A command that writes FRAGMENT_TIMEOUT, sent during the loss, got no
reply, and COMMANDS_DROPPED read 1. After the relock the boot counter read 2, STATUS 0x0080003f,
FRAGMENT_TIMEOUT its reset value 45,000 and STREAM_CONTROL 0, and the retry of the command was
executed. The first datagram after the stream was switched on again carried the restart flag and
sequence 0, and every record equals the model's. Event 3 kept its record in both variants. No
SDRAM or RGMII violation was reported. The planted run fails six checks, among them:

    FAIL: 1 replies to the command sent during the loss
    FAIL: boot counter 1 after the relock

Busy timing (`busy_time`, 8 nominal events without stalls). The monitors of the test plan compare
the free space of each quadrant, counted from the link FIFO's own pointers and the hit list, and the
ring fill with the thresholds, and require busy at the pins within 995 ns of a crossing. With
BUSY_SPACE at 2,300 for events 0 to 3 and BUSY_RING at 0 for events 4 to 7, every monitor crossed
its threshold with busy low (8 times per quadrant, twice for the ring). The longest wait from a
crossing to busy at the pins was 77.8 ns for a quadrant in both variants, and 72.0 ns in A and
64.0 ns in B for the ring, against the budgets chapter's 142.8 and 73.0 ns. The ring monitor counts
from the fill pointer, one `clk_mem` register ahead of the chapter's comparator. The planted run
measures busy through an added 1.2 us and fails every monitor:

    163060718: monitor 1 below its threshold for 999.2 ns with busy 0000 at the pins
    FAIL: monitor 0: busy later than 1000 ns after the threshold 4 times

Busy held back (`busy_held`, `top_vectors --sizes 100,... --large 0:2` on the nominal mix).
Quadrant 0's event 2 holds 1,024 clusters and every other quadrant event 100. With BUSY_SPACE at
1,600 and FRAGMENT_TIMEOUT at 7,000 cycles, busy rose at link 0 only, front end 0 held one frame
and the others none, and the merge waited 20,440 cycles in A and 9,109 in B for quadrant 0's
fragment of event 2, 14,546 and 3,195 of them with link 0 held, without declaring it missing.
Every datagram equals the model's. The planted run forces the merge's synchronized busy low, so the
timer runs on, and quadrant 0 of event 2 is declared missing:

    datagram 2: 76 bytes, model datagram 2 has 1268
    FAIL: 3 of 6 datagrams differ from the model

Resets in traffic (`traffic_resets`, 40 nominal events). Each link is reset through RESET_CONTROL
while its front end is inside a frame stretched by 50 % stalls, with the reads of `domain_resets`
after a padding read, repeated with another padding and a new event until a read starts in the first
cycle after the release. Every link reset landed inside a frame, and the read in the first cycle
after the release came at the first padding, except link 3 of A at the second. The event in flight
at each link reset is left out of the comparison. Then twelve forced control resets during traffic
are released 520 to 740 ns after the start of a command frame of 78 byte times (624 ns). Releases up
to 640 ns gave a reply with the written value, the first access starting 33 to 27 cycles after the
release. From 660 ns the command was dropped and its retry executed, and the boot counter advanced
every time. Every other event has one record equal to the model's. The planted run (`-idle`) lets each frame end
before the link reset and fails for every link:

    FAIL: link 0 reset inside a frame with a read in the first cycle after the release

Core reset in traffic (`core_traffic_reset`, `top_vectors --vote-reset` for events 3, 5, ..., 21 of
the nominal mix). Each reset lands while every quadrant votes the named event, followed by the reads
of `domain_resets` after a padding read of 0x3003 (12 cycles) or 0x4002 (11 cycles). A read started
in the first cycle after the release at 5 of the ten resets in A and 6 in B. Every datagram and
record equals the model's, and MISSING_FRAGMENTS reads 40. The planted run (`-long`) pads with a read
of 0x1005 (15 cycles), whose first sweep read came 3 or 4 cycles after every release:

    FAIL: a read started in the first cycle after 0 of 10 core releases

Failed first, then fixed in the testbench. The first `traffic_resets` on the short mix reset links
1 to 3 after their frames had ended (events of 2 to 237 clusters), and failed for those links. The
first `core_traffic_reset` swept one core reset, then five with other paddings, and no read started
in the first cycle after a release (offsets 1, 6, 3, 4 and 4 in A). The padding read of 12 cycles
ends within one cycle of the release, whose phase moves with `clk_core`, so ten resets now
alternate the two paddings of 11 and 12 cycles.

| Run | Before | After |
|---|---|---|
| A-traffic_resets | short mix: 522 passed, 3 failed | nominal mix: 287 passed, 0 failed |
| B-traffic_resets | short mix: 522 passed, 3 failed | nominal mix: 275 passed, 0 failed |
| A-core_traffic_reset | one reset: 56 passed, 1 failed; five: 136 passed, 1 failed | ten: 236 passed, 0 failed |
| B-core_traffic_reset | ten with other paddings: 240 passed, 1 failed | ten: 236 passed, 0 failed |

No run of these cases found a fault in the RTL, and no RTL was changed.

## Front end stopped inside a frame

The case `link_stall` (`tb/top/top_tests_link.svh`, in `top-long` as A-link_stall and B-link_stall)
sends six events of the short mix with 40 clusters per quadrant, but 300 in event 3
(`top_vectors --sizes 40,40,40,300,40,40 --stall 3:200`). Link 0's front end stops inside event 3
once it has sent the header and 201 clusters, and sends K28.5 only. The receiver closes the frame at
the quiet limit, 64 word times later, with 200 clusters written, the 201st counted as not written
and receiver flag 18 (link chapter, Frame handling). The model builds quadrant 0's fragment of
event 3 from its first 200 clusters with that flag. Record 3 must arrive within 400 us of the stop,
while the front end is still stopped, and STATUS must show link 0 up. The front end then resumes,
the receiver drops the rest of the frame up to the next start, and events 4 and 5 follow. Every
datagram and record must equal the model's.

On the framer of commit 73f6efd the stopped frame stays open and counts as link activity, so the
fragment timeout of quadrant 0 never runs. A-link_stall ended with `top_link_stall: 34 passed,
3 failed`:

    FAIL: record of event 3 within 400 us of the front end stopping
    FAIL: 1 of 6 datagrams differ from the model
    FAIL: 1 records differ from the model

The record was closed only after the front end resumed, with quadrant 0 whole. On the sources of
this change record 3 arrived 107.0 us (A) and 83.0 us (B) after the stop, the time that the other
quadrants' 300-cluster fragments take through the pipeline.

    make -f tb/top/top.mk BUILD=build TOP_JOBS=1 TOP_PARALLEL=2 TOP_LONG_RUNS="A-link_stall \
      B-link_stall A-link_clock B-link_clock A-link_symbols B-link_symbols A-link_skew B-link_skew \
      A-link_loss B-link_loss A-link_clock-stay A-link_symbols-few A-link_skew-early" top-long

ended with `13 passed, 0 failed` in 6 min 55 s of wall time with two runs at a time, after `top-
smoke` with `3 passed, 0 failed`, both on the sources of this change.

| Run | Checks passed | Checks failed | Simulated | Wall time |
|---|---|---|---|---|
| A-link_stall | 37 | 0 | 589 us | 35.7 s |
| B-link_stall | 37 | 0 | 536 us | 23.7 s |
| A-link_stall, framer of 73f6efd | 34 | 3 | 920 us | 50.4 s |
| A-link_clock | 68 | 0 | 689 us | 38.2 s |
| B-link_clock | 68 | 0 | 647 us | 34.9 s |
| A-link_symbols | 66 | 0 | 686 us | 39.6 s |
| B-link_symbols | 66 | 0 | 645 us | 32.7 s |
| A-link_skew | 54 | 0 | 1,110 us | 69.9 s |
| B-link_skew | 54 | 0 | 998 us | 52.7 s |
| A-link_loss | 33 | 0 | 429 us | 24.8 s |
| B-link_loss | 33 | 0 | 400 us | 17.5 s |
| A-link_clock-stay (planted) | 175 | 7 | 4,784 us | 233.1 s |
| A-link_symbols-few (planted) | 113 | 10 | 1,748 us | 86.6 s |
| A-link_skew-early (planted) | 48 | 6 | 596 us | 38.2 s |

The other runs of `top-long` were not repeated on these sources. A loss inside a frame is still
left to the link receiver testbench.

## First cycle after the memory reset

The memory miss of `domain_resets` comes from the spacing of the command's accesses, and no
padding of the sweep can remove it. `clk_mem` and `clk_ctrl` come from one PLL, so the register
master sees the memory release a fixed number of `clk_ctrl` cycles after the RESET_CONTROL write:
the sequencer's stretch of 16 cycles, the two flip-flops of `mem_reset_sync`, the MAC's copy and
the first stage of the master's synchronizer. `reset_sweep` now prints the distance from the start
of the access after the write to the release. It is 12 cycles in all 31 memory sweeps of each
variant, with the write in an even `clk_ctrl` cycle 14 times and in an odd one 17 times, and 11 in
every receive, link 2 and core sweep (B-domain_resets here):

    receive reset, padding '{}: reset write starts in cycle 9140, release 11 cycles after the start of the access that follows it
    memory reset, padding '{}: reset write starts in cycle 24439, release 12 cycles after the start of the access that follows it
    memory reset, padding '{'h0}: reset write starts in cycle 29918, release 12 cycles after the start of the access that follows it

A wait that steps the command's start therefore moves the release with it. A read starts in the
first cycle after the release only if the accesses before it, from the one after the write, last
exactly 12 cycles together (11 for the other domains). From the printed gaps between access
starts, an access to a domain in reset takes 7 cycles, a control register 9, a receive register
11, a memory register 11 or 12 by the phase of `clk_mem`, a core register 14 or 15 and a link
register 15. The other domains get their 11 cycles from a read of 0x4002 or 0x3003. For the memory
domain only a memory read could last 12, and the memory domain is in reset there, so its reads
complete in 7. Two paddings last at least 18 cycles and put the first read 6 to 18 cycles after
the release. Without a padding the reads start 12 and 5 cycles before the release and 2 after it,
which is the earliest any memory read can start. Before the copies the release came one `clk_mem`
cycle earlier, and the runs recorded under Cases reached the memory domain's first cycle after a
padding read of 11 or 12 cycles, as they still reach the other domains'.

No fault was found in the RTL. The master answers with the in-reset code for the two cycles of its
synchronizer, alike for every domain (clocks and resets chapter, Register handshake under reset),
and the memory register target leaves reset in the same cycle as the MAC's copy. Nothing was changed
in the RTL for the test's sake. The check stays, the miss stays listed with this reason, and the
test plan's Limits state it. In the device the receive clock is not locked to `clk_ctrl`, so a
receive read can last 12 cycles when its acknowledge meets a `clk_ctrl` edge. The testbench's clocks
have no setup window, and each of the 20 receive padding reads whose length these runs show lasted
11 cycles (the 0x3003 read lasted 11 in 13 and 12 in 10).

| Run | Commit 7d348e6 | Sources of this change (probe line added) |
|---|---|---|
| A-domain_resets | not run | 481 passed, 1 failed, 4,525 us, 298.5 s |
| B-domain_resets | 481 passed, 1 failed, 4,453 us, 253.1 s | 481 passed, 1 failed, 4,453 us, 238.7 s |
| A-traffic_resets | not run | 287 passed, 0 failed, 6,086 us, 435.9 s |
| B-traffic_resets | 299 passed, 0 failed, 5,020 us, 245.0 s | 299 passed, 0 failed, 5,020 us, 329.9 s |
| A-core_traffic_reset | 236 passed, 0 failed, 2,990 us, 147.0 s | 236 passed, 0 failed, 2,990 us, 219.9 s |
| B-core_traffic_reset | not run | 236 passed, 0 failed, 2,634 us, 133.3 s |

Each run was made alone with `make -f tb/top/top.mk build/top_tb/logs/<run>.log`, two at a time on
the shared machine. The simulated time is the CPU time multiplied by the speed that Verilator
reports. Where a run was made on both sources, it printed the same lines apart from the new ones
and Verilator's closing report.
The failed check in both domain reset runs is the listed one:

    FAIL: memory reset: a read started in the first cycle after the release

In the resets in traffic every link sweep reached the first cycle, links 2 and 3 of B and link 3
of A only at the second padding, because the 0x3003 read there lasted 12 cycles. The core release
came 11 cycles after the access that follows the write at six of the ten resets and 12 at four,
because it waits for `clk_core`, and a read started in its first cycle at 4 of the ten releases in
A and 7 in B. The earlier record under PLL loss, busy timing and resets in traffic gives 275 checks
for B-traffic_resets and 5 and 6 first-cycle core releases. Commit 7d348e6 itself gives 299 checks
for B-traffic_resets and 4 first-cycle releases in A-core_traffic_reset, as above, so those figures
came from earlier sources. A-domain_resets, A-traffic_resets and B-core_traffic_reset were not run
on commit 7d348e6. `top-smoke` passed on the sources of this change (`3 passed, 0 failed`, the
planted A-smoke-compare failing 2 checks). The other runs of `top-long` were not repeated.

## Not run

Busy held back runs with quadrant 0 held by one event of 1,024 clusters, not by raw overflow
events. Busy during a full event runs in variant A only, because only A's table rebuild holds a
pipeline long enough. No domain reset lands while a register access to that same domain is in its
handshake, apart from the sweep reads. Core reset in mid-vote is covered on the nominal mix only.
Each PLL loss runs once, 6 us for `pll_core` and 20 us for `pll_mem`, with the PHY idle at the
`pll_mem` loss, because a frame cut by the stopped transmit clock reaches the PHY model as a bad
frame. A `pll_mem` loss longer than about 60 us leaves the SDRAM without refresh for more than eight
intervals and was not run. No access can start in the first cycle after a control reset ends, and
the earliest seen started 27 cycles after it. The control checks of `traffic_resets` (one reply or
an executed retry, the written value, the boot counter) were not seen to fail on a bad input.
By reading the RTL, after a `pll_mem` relock the SDRAM controller runs one `clk_mem` cycle from its
state before the loss, because `reset_sdram` is asserted through two flip-flops on the stopped
clock. The ring writer and reader are already in reset then and the ring is discarded, and the runs
saw no SDRAM violation, but a command cut by the loss can be repeated or ended on the pins in that
cycle. The
counterexample cases of the fragment protocol model that need a stalled SDRAM read side or a nearly
full ring are not run. Icarus was not used, and no run covers the synthesized netlist. The PHY reset
wait is moved on to its last 500 cycles by a deposit into `control_registers` at 1 us, because
`tmc_top` does not pass its `PHY_RESET_CYCLES` parameter through. The probes of the new cases name
internal signals (`header_taken`, `vote_valid`, `host_start`, `merge.open`, the register master's
`state`), so a rename in the RTL stops the build of the testbench.

## Busy from the hit list's queue entries

The hit list now reports no free space from 6 queue entries in use (stages chapter, Busy), and its
simulation check on an early take leaves markers out. `top-smoke` and `top-long` were run on the
sources of this change with two jobs:

    make -f tb/top/top.mk top-smoke TOP_PARALLEL=2        # 3 passed, 0 failed, 5 min 47 s
    make -f tb/top/top.mk top-long TOP_PARALLEL=2         # 36 passed, 0 failed, 16 min 59 s

Every run of the first table of this record has the same checks passed and failed as there, the
planted runs included, both jumbo runs pass 42 of 42, and no log has a simulator error. In `A-busy_large`
busy still rises inside event 513 of 1,024 clusters. No top-level case sends a run of small events
that reaches 6 entries, and none loses a link more than once behind a held event, so the entry
term is checked at this level only for not disturbing the existing cases.

## Memory release seen by the register master

The register master now takes the memory domain's reset from the memory reset synchronizer
itself, not from the MAC's area copy, which releases one `clk_mem` cycle later. The targets of the
memory domain leave reset with their copies, one `clk_mem` cycle (8 ns) after the synchronizer,
and the master sees the release only after its own two `clk_ctrl` stages (40 ns), so no access
reaches a target in reset. The release now falls 11 `clk_ctrl` cycles after the start of the
access that follows the reset write, and the receive register's 11-cycle read as padding places
the first memory read there:

    memory reset, padding '{'h4002}: reset write starts in cycle 645312, release 11 cycles after the start of the access that follows it
    memory reset, padding '{'h4002}: first read after the release starts 0 cycles after it, status 1, 11 cycles after the one before

    make -f tb/top/top.mk top-long TOP_LONG_RUNS="A-domain_resets B-domain_resets A-pll_mem_loss"

| Run | Before (area copy) | After |
|---|---|---|
| A-domain_resets | 481 passed, 1 failed | 249 passed, 0 failed |
| B-domain_resets | 481 passed, 1 failed | 249 passed, 0 failed |
| A-pll_mem_loss | 64 passed, 0 failed | 64 passed, 0 failed |

The sweep stops at the first padding that reaches the first cycle, so the passing runs make fewer
checks. The listed miss of `domain_resets` is removed.

## Every run on one commit

`make -f tb/top/top.mk top-long TOP_PARALLEL=10 TOP_JOBS=4` on commit 86c07bf, the design sources
of be84043, ran all 56 runs in 18 min 50 s and ended with `55 passed, 1 failed`. Every case
passed in both variants with the counts of the sections above (`domain_resets` 249 of 249), and
every planted run failed but one: `A-busy_held-timer: top_busy_held: 53 passed, 0 failed`. That
plant forces `merge.held` low so that the merge would not see busy. It was written before the
quiet-link rule of the fragment timeout was merged, and under that rule the timer also stops
while the held quadrant has an event in its pipeline, which in `busy_held` it always has. The run
therefore no longer shows that busy holds the timer, and it is listed in `tests/known_misses.tsv`
until a case holds a silent quadrant busy.

## A_MARGIN and stream pauses

Three cases were added from the interface chapter (A_MARGIN, STREAM_CONTROL), the variant A
chapter (Registers) and the event builder chapter (Datagrams), and run on commit b0d444a, whose
design sources are those of be84043. Both cases fail there, in every run that is not planted:

    make -f tb/top/top.mk top-long TOP_PARALLEL=4 TOP_LONG_RUNS="A-a_margin A-window_margin \
      A-a_margin-swap A-stream_pause B-stream_pause B-stream_pause-stay B-stream_pause-drop"

| Run | Checks passed | Checks failed | Simulated | Wall time | Counted as |
|---|---|---|---|---|---|
| A-a_margin | 33 | 2 | 365 us | 15.9 s | failed |
| A-window_margin | 33 | 2 | 363 us | 16.0 s | failed |
| A-a_margin-swap (planted) | 35 | 0 | 365 us | 15.8 s | failed, the plant is not caught |
| A-stream_pause | 85 | 15 | 983 us | 39.5 s | failed |
| B-stream_pause | 85 | 15 | 1,141 us | 49.6 s | failed |
| B-stream_pause-stay (planted) | 92 | 8 | 964 us | 34.3 s | passed |
| B-stream_pause-drop (planted) | 85 | 15 | 1,140 us | 44.6 s | passed |

The seven runs took 1 min 6 s of wall time, four at a time, with both simulators already built.
They were repeated on commit 5eaaab5, whose RTL differs from b0d444a only in the link, RGMII and
SDRAM I/O, with the same counts in every run, and `A-smoke` and `B-smoke` passed there (26 of 26).
The simulators of both variants were rebuilt for the new include file in 10 min 29 s (two jobs
each). `A-smoke`, `B-smoke`, `A-smoke-compare`, `A-lost_switch`, `A-lost_switch-keep`, `B-jumbo`,
`A-domain_resets` and `B-commits` were run again on the changed testbench with the counts of the
sections above (8 passed, 0 failed). The other runs of `top-long` were not repeated.

Margins. The vector writer makes the model's output with variant A's margin at A_MARGIN and counts
what the other margin would change, on ten events of the margin mix (9, 20, 9 and 2 quadrant
events with 0, 1, 2 and 3 peaks):

    margins: A_MARGIN 19, WINDOW_MARGIN 2, 94 clusters change windows and 13 of 40 fragments differ between the two
    margins: A_MARGIN 2, WINDOW_MARGIN 45, 240 clusters change windows and 18 of 40 fragments differ between the two

With equal margins it refuses the case (`--a-margin 2 --window-margin 2`, exit 1):

    top_vectors: the two margins give the same fragments on these events

The RTL takes WINDOW_MARGIN for variant A's windows. Changed fragments also change the adaptive
code tables, so most later records differ too:

    A-a_margin: FAIL: 8 of 10 datagrams differ from the model
    A-window_margin: FAIL: 9 of 10 datagrams differ from the model

The planted run writes A_MARGIN 2 and WINDOW_MARGIN 19, so the RTL uses the model's margin and
every datagram is equal. It is listed as a miss and must fail once A_MARGIN sets the windows.

Stream pauses. In both variants each of the six pauses falls on the first datagram of a record
(records 0 to 5), and the reply to the off write is the next frame. The record's continuation
leaves only after the on command, with the restart flag, so the host parser discards the record:

    pause 0 of 5 us: record 0 at frame 2, off reply 3, on command 4, next record start 10
    FAIL: pause 0: record 0 continues while the stream is off (frame 4, on command before 4)
    datagram 1 of event 0 at offset 1248 carries the restart flag
    FAIL: 6 continuations carry the restart flag
    FAIL: 8 records parsed by the host, 14 from the model

No record started while the stream was off, and the pause with no record in flight passes. Every
datagram equals the model's apart from the restart flag, so the sequence numbers run on across the
pauses. The planted run `stay` writes 1 instead of 0 and shows the check on late record starts:

    pause 2: datagram 13 (event 3) starts a record at frame 20, off reply 17, on command 24
    FAIL: 4 records start while the stream is off

The planted run `drop` loses the first datagram of record 1 before the host parser, which on this
commit is lost anyway, so it fails with the same counts as `B-stream_pause`.

The event builder chapter on this commit defines the restart flag, but not when a write of
STREAM_CONTROL 0 takes effect. The case checks the record-boundary rule of the test plan. The
bound on late record starts rests on the reply leaving ahead of the next event datagram and on the
register copy reaching the memory domain within the reply's frame, which no probe measures. No
pause falls inside a record's last datagram or while a command reply is waiting, and the margin
cases do not change the registers while events flow.

On the mended RTL (commit dec90b3 for the design, with the check below changed afterwards), the
whole `top-long` list ran with 61 of 63 runs as required. `A-busy_held-timer` passes as before
(listed under Open in the README), and `A-stream_pause` failed 2 of 100 checks:

    FAIL: pause 0: record 0 continues while the stream is off (frame 5, on command before 4)
    FAIL: pause 3: record 4 continues while the stream is off (frame 20, on command before 19)

Both are the 5 us pauses. The continuation's words were not yet readable, because the ring
writer holds a record's last partial row until the row fills or 4,096 idle cycles pass (budgets
chapter), so the continuation left after the on command, without the restart flag, and the host
parser obtained all 14 records. The event builder chapter promises that a record whose first
datagram has started is sent to its end, not that it leaves while the stream is off, so that
check asked for more than the chapter. It now requires only that the record continues after the
off write, and prints the frame of the continuation. The six runs were then run again:

| Run | Result |
|---|---|
| A-a_margin | 35 passed, 0 failed |
| A-a_margin-swap (planted) | 33 passed, 2 failed, as it must |
| A-stream_pause | 100 passed, 0 failed, 14 records at the host parser, none discarded |
| B-stream_pause | 100 passed, 0 failed |
| B-stream_pause-stay (planted) | 92 passed, 8 failed, as it must |
| B-stream_pause-drop (planted) | 98 passed, 2 failed, as it must |

`A-window_margin` passed 35 of 35 in the whole list. The rows of these cases in
`tests/known_misses.tsv` are removed. The pause that falls on the first datagram chosen in the
cycle of the off write, and a memory or control reset while the stream is off and a record is
half sent, are not run.

## Destination switch, coder windows and domain resets, commit 9825231

`make -f tb/top/top.mk BUILD=build top-long TOP_PARALLEL=5 TOP_JOBS=3` on commit 9825231 (design
sources of 19de766: the coder takes its windows once per event, a record's continuations keep its
destination, requested domain resets are asserted on their own clock edge, reply words are popped
from a register) ran 64 runs and ended with `63 passed, 1 failed`. The one left is the listed
planted run `A-busy_held-timer`, which passes for the reason given in `tests/known_misses.tsv`.
Every other planted run fails as it must, among them the new `A-dest_switch-port`, which listens at
a wrong port:

    A-dest_switch-port: top_dest_switch: 42 passed, 6 failed
    planted: FAIL: 24 unexpected frames from the device

The domain reset, PLL loss, link clock and traffic reset cases pass with the resets asserted two
edges after their request, among them:

    A-domain_resets: top_domain_resets: 249 passed, 0 failed
    B-domain_resets: top_domain_resets: 249 passed, 0 failed
    A-pll_core_loss: top_pll_core_loss: 58 passed, 0 failed
    B-pll_core_loss: top_pll_core_loss: 62 passed, 0 failed
    A-link_clock: top_link_clock: 68 passed, 0 failed
    A-traffic_resets: top_traffic_resets: 290 passed, 0 failed
    B-traffic_resets: top_traffic_resets: 302 passed, 0 failed

An earlier run on commit 2e0c427, before the reply pop change and the new case, ended the same way
(`62 passed, 1 failed`, the same listed run). `dest_switch` itself runs in `make test`: both
variants failed on be0fe35 (three datagrams of the record in flight at port 7200, the rest at 7300)
and pass on 837c7d4 (48 passed, 0 failed each).
