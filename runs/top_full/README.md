# Full-length top-level runs

The full-length runs put `tmc_top` in the top-level testbench (`tb/top/`) with its bit-level links
on drifting clocks, the SDRAM model and the RGMII PHY model, and offer it events at the stated rate
of 7.5 M clusters/s per quadrant. Every event goes to all four front ends at its trigger time. A
front end that sees busy finishes its frame and holds the events behind it, as the link chapter
states, so a triggered event can wait at the front end. Every datagram captured at the PHY is
compared byte for byte with the model's, and the host parser's records word for word.

    make -f tb/top/top.mk top-full

The target builds one simulator per variant with the `full` case (`tb/top/top_tests_full.svh`,
compiled with `TOP_FULL` defined, `-O3` and the C++ at `-O2`), writes the vectors with
`model/tools/top_vectors`, runs the eight runs four at a time and writes one summary line per run
to `build/top_tb/full/summary.txt`. A run passes only with its closing line at 0 failed and its
summary line present. The event counts can be set with `TOP_FULL_EVENTS`, `TOP_FULL_CYCLE_EVENTS`,
`TOP_FULL_TRACKS_EVENTS` and `TOP_FULL_SHARED_EVENTS`, and a single run with `TOP_FULL_RUNS`
(`A-nominal`).

## Sequences

| Case | Vectors | Events per link | Offered | Clusters per quadrant event | Peaks per quadrant event |
|---|---|---|---|---|---|
| nominal | `--events 1000 --rate 7.5e6 --triggers random` | 1,000 | random, 19,495 Hz | 378.5 to 384.7 | 2.51 to 3.85 |
| cycle | `--events 300 --cycle-sizes 1024,1,100 --rate 7.5e6 --triggers paced` | 300 | paced, 20,000 Hz | 375.0 | 2.72 to 4.01 |
| tracks | `--events 200 --tracks 16 --rate 7.5e6 --triggers paced` | 200 | paced, 13,167 Hz | 501.4 to 548.9 | 16 |
| shared | `--events 100 --shared-windows 30 --rate 7.5e6 --triggers paced` | 100 | paced, 25,718 Hz | 275.2 to 291.0 | 8.00 to 8.24 |

Random triggers come at the rate that gives the busiest quadrant 7.5 M clusters/s for its mean
event size over the run, with exponential spacing as in the occupancy model of the stages chapter.
Paced triggers offer each event once the clusters of the events before it have come at 7.5 M/s in
the largest quadrant. The tool writes the trigger times to `triggers.txt` and prints each
quadrant's mean event size, its peaks and the clusters that lie in two or more windows.

The model's vector writer can give the first two sequences from the nominal mix (the sized events
are cut from generated events 100,000 and up). It cannot generate events of 16 tracks or of
overlapping windows, because random tracks of the nominal mix rarely make more than 4 peaks in a
quadrant, and a denser mix fills the quadrant to 1,024 clusters before the peaks stand apart (in 10
events of `tmc_model`, 120 primaries a sector gave 4.35 peaks per quadrant event, 400 gave none). `top_vectors` therefore
builds them from a pool of 2,000 primary tracks per quadrant, taken from generated nominal events
1,000,000 and up, each crossing at least 30 of the quadrant's rows, without noise. A track joins an
event only if the model's vote and peak finder then find one peak more. For `--tracks 16` the pool
is tried in order until 16 peaks stand. For `--shared-windows 30` it is tried in order of the
tracks' angle, so that neighbouring windows overlap, up to 8 peaks, and the group is kept when at
least 30 % of its clusters lie inside the windows of two or more peaks on their row. Pool tracks
are used again once the pool has gone round. The clusters of an event are in the generator's order.

## Measurements

| Figure | Where it is taken |
|---|---|
| Rate at the pins | bytes with `rgmii_tx_ctl` high at each rising edge of the PHY model's delayed TXC (`phy.txc_delayed`), plus a 12-byte gap per frame, from the first trigger to the last byte, against the model's line bytes of the same datagrams over the trigger span |
| Ring peak | largest `dut.writer.used` (ring writer, words of 32 bits) on `clk_mem` |
| Hit-list peak | largest `write_pointer - tail_pointer` of `dut.core.g_quadrant[q].pipeline.hits` on `clk_core`, in clusters of 2,048 |
| Busy | time with `link_busy_p[q]` high, and its rising edges, as a share of the time from the first trigger to the last byte |
| Backlog | largest number of triggered events that a front end held or was sending |
| Datagrams | every captured event datagram against the model's, byte for byte |

Every figure is counted from the first trigger on. The triggers start once busy is low at every
link, which takes 17.0 us after the stream is switched on. The bytes at the pins must equal the
model's line bytes (preamble, headers, FCS and gap) exactly, so the two rates differ only in their
time base. The pins' time base includes the latency of the last event and, where the output or
the variant stage cannot keep up, the time to drain.

## Runs

    make -f tb/top/top.mk BUILD=build top-full

Verilator 5.046, on the sources of commit fb6eb32 with this change (the RTL is that of fb6eb32),
four runs at a time on a machine shared with other work, at a load of 16 to 33 on 15 cores.
Verilator reports its speed against CPU time, so the CPU time is given beside the wall time.

| Run | Events per link | Simulated | Wall, CPU | Pins, model (Mb/s) | Ring peak (words) | Hit-list peak q0 to q3 | Busy q0 to q3 (%) | Busy rises | Backlog | Datagrams compared, failed | Checks |
|---|---|---|---|---|---|---|---|---|---|---|---|
| A-nominal | 1,000 | 50.949 ms | 4,722 s, 2,011 s | 257.0, 258.8 | 1,205 | 1,965, 1,833, 2,048, 1,879 | 16.49, 5.95, 3.94, 2.71 | 596, 204, 102, 76 | 15, 14, 12, 12 | 1,528, 0 | 44 passed, 4 failed |
| B-nominal | 1,000 | 50.886 ms | 4,450 s, 1,886 s | 771.3, 775.6 | 7,542 | 1,023, 1,380, 1,291, 1,469 | 0, 0, 0, 0.00 (0.1 us) | 0, 0, 0, 2 | 11, 12, 12, 9 | 3,681, 0 | 47 passed, 1 failed |
| A-cycle | 300 | 18.006 ms | 2,131 s, 735 s | 239.3, 287.2 | 3,583 | 2,048 in all | 70.40, 72.19, 67.06, 67.82 | 157, 153, 156, 157 | 50, 51, 46, 42 | 571, 0 | 43 passed, 4 failed |
| B-cycle | 300 | 15.233 ms | 1,643 s, 573 s | 968.8, 983.8 | 6,981 | 1,024 in all | 0 | 0 | 2 | 1,430, 0 | 47 passed, 0 failed |
| A-tracks | 200 | 40.344 ms | 3,318 s, 1,506 s | 560.0, 1,487.4 | 4,607 | 1,732, 2,014, 1,711, 1,958 | 79.51, 81.01, 79.49, 79.90 | 311, 296, 305, 294 | 122, 122, 122, 121 | 1,933, 0 | 43 passed, 4 failed |
| B-tracks | 200 | 27.411 ms | 1,925 s, 993 s | 995.0, 1,795.6 | 358,324 | 666, 666, 667, 658 | 0 | 0 | 1 | 2,322, 0 | 47 passed, 0 failed |
| A-shared | 100 | 7.326 ms | 654 s, 275 s | 391.5, 737.7 | 1,112 | 1,746, 1,707, 1,695, 1,699 | 87.69, 79.48, 77.16, 74.74 | 150, 150, 148, 143 | 42, 40, 40, 40 | 300, 0 | 43 passed, 4 failed |
| B-shared | 100 | 7.083 ms | 367 s, 228 s | 988.9, 1,801.4 | 92,420 | 400, 403, 401, 406 | 0 | 0 | 1 | 600, 0 | 47 passed, 0 failed |

Every datagram of every run equals the model's, every record the host parsed equals the model's
record, no link dropped a cluster, and the bytes at the pins equal the model's line bytes in every
run. No SDRAM, RGMII or PLL violation was reported. Both nominal runs stay under the
specification's 800 Mb/s at the pins (A 257.0, B 771.3 Mb/s). Busy, however, was asserted in five
of the eight runs, so those runs end with a failing status. The log lines of the worst of them:

    FAIL: busy asserted at link 0 596 times, 8401.3 us in all
    summary: variant A events 1000 simulated_ms 50.949 pins_mbps 257.0 model_mbps 258.8 ring_peak_words 1205 hits_peak 1965,1833,2048,1879 busy_percent 16.49,5.95,3.94,2.71 busy_rises 596,204,102,76 backlog_peak 15,14,12,12 datagrams 1528 failed 0
    top_full: 44 passed, 4 failed

Variant B keeps up with every sequence. Its only busy is two short assertions at link 3 on the
nominal mix (0.1 us in all), where quadrant 3's hit list reached 1,469 clusters and its free space
with the link FIFO's fell just below BUSY_SPACE. The stage model of the stages chapter gives B a
hit-list peak of 1,109 to 1,380 on the nominal mix and no busy, under per-quadrant random triggers
at each quadrant's own rate, so the sequences differ and the figures are not directly comparable.
On the three worst sequences B's output exceeds the Ethernet line: the model's datagrams need
about 1.8 Gb/s (984 Mb/s on the cycle sequence), the pins carry 969 to 995 Mb/s, and the ring
takes the excess (358,324 words at the peak of the tracks run, 1.4 MB of the ring's 32 MB). The
800 Mb/s limit applies to the nominal mix only, so these runs are not held to it.

Variant A raises busy on every sequence, as the stages chapter expects for its present stage, and
far more than the chapter's figures. On the nominal mix the busy share is 2.7 to 16.5 % (chapter 4.2
to 5.5 % at 4 tracks), and quadrant 2's hit list was full (2,048). On the cycle sequence it is 67 to
72 % (chapter 9.9 % at 4 tracks and f = 0.25), because the 1,024-cluster events are cut from
consecutive generated events and carry 8.37 to 12.03 peaks per quadrant on average (`top_vectors
--events 300 --cycle-sizes 1024`), more than 8, so passes 1 and 3 read each cluster twice. A then
needs about 16,000 cycles for a repeat that arrives in 13,500, so the last of the 300 events left
the pins 3.0 ms after the last trigger and up to 51 triggered events waited at one front end. The
tracks sequence gives 79 to 81 % busy, A takes 40.3 ms for events offered in 15.2 ms, and up to 122
triggered events waited at each front end. The shared sequence (8 peaks, every cluster on a track,
so nearly every cluster is coded) gives 75 to 88 % busy, and A takes 7.3 ms for events offered in
3.9 ms. Nothing was lost in any A run, and every datagram matched, so the misses are of rate, not of
content.

The front ends held triggered events in every run, up to 11 to 15 events on the nominal mix even
for B, because the offered rate fills about three quarters of the link (a nominal event of about
385 clusters takes 39 us on the link, and random triggers come every 51 us on average).

Note that the shared vectors were first written with 300 events. Before the two shared runs
started they were written again with 100 events, now the target's default, because at the load of
the machine the 300-event runs would not have ended in the time available. The target then ran them
as they stood, and `top-full` ended with `3 passed, 5 failed` after 82 min 41 s of wall time.

## Simulation speed

A profile of the top-level testbench (`perf record` on A's 8-event `nominal` case, CI build) put
24 % of the time in Verilator's active-region evaluation, 18 % in computing its triggers and about
20 % in resuming and queueing timed processes. No string formatting reached 1 %. The link model
ran four processes per link: the serializer and one per output (two lanes and the clock), each
woken by a `wait` on a counter and a delay for every bit, so each link resumed about four processes
and set a trigger for every bit. The model now keeps the same three queues, and the serializer
applies the queued changes itself while it waits for the next bit, in time order, so one process
runs per link. The waveforms are the same, since every change keeps its time. A stopped clock
first lets the queued changes out and then waits. The link receiver testbench (23 of 23), the
model self-tests (10 of 10, Icarus and Verilator), `top-smoke` (3 of 3) and `top-long` (25 of 25)
pass with it. Every `top-long` run kept the check counts of the top-level testbench record, the
planted runs failed as before, and the mid-vote reset again landed after 25, 28, 29 and 25
clusters, so the link timing is unchanged. `top-long` took 6 min 16 s at four runs at a time. The `top-full` build also uses
Verilator's `-O3` with the C++ at `-O2`. `--threads` was not tried, because each run gets one core.

The four builds ran the 8-event `nominal` case (694 us simulated) side by side, three times, on the
loaded machine. CPU time in seconds, as Verilator reports it:

| Build | Link model | Round 1 | Round 2 | Round 3 |
|---|---|---|---|---|
| `top-long` flags (`-O2`, C++ `-O1`) | four processes | 29.6 | 33.9 | 32.8 |
| `-O3`, C++ `-O2` | four processes | 27.3 | 34.3 | 31.9 |
| `-O3`, C++ `-O2`, `TOP_FULL` probes | four processes | 26.1 | 31.2 | 40.6 |
| `-O3`, C++ `-O2`, `TOP_FULL` probes | one process | 20.3 | 21.4 | 21.5 |

The single link process is the larger gain, about a third less CPU time. The compiler options give
less than a tenth here (a first single run at a lower load gave 36.6 s for the CI build and 24.2 s
for `-O3`). The full runs went at 24.7 to 31.9 us of simulated time per CPU second, against the
15 us per wall-clock second of the `top-long` record, so a nominal run of 1,000 events takes about
34 CPU minutes.

## Misses

The runs that end with a failing status stay listed in `tests/known_misses.tsv` with their failed
checks: A-nominal, A-cycle, A-tracks and A-shared (busy at all four links, finding R6 of the
design review asks for none) and B-nominal (busy at link 3). They are to be repeated on the
restructured stage of variant A with the same command, and the summary lines in
`build/top_tb/full/summary.txt` can be compared line by line.

## Checks seen to fail

Besides the busy check above, two short runs of the `full` case (20 events of the nominal mix under
random triggers, vectors written by `top_vectors --events 20 --rate 7.5e6 --triggers random`)
show the other checks failing on a bad input. With `+plant=compare` (one byte of a model datagram
and one word of a model record changed), B:

    datagram 1: byte 1467 is 5c, model datagram 1 has 4c (device 120005b00000000100000000000005b0c14b20941d077b25..., model 120005b00000000100000000000005b0c14b20941d077b25...)
    FAIL: 1 of 72 datagrams differ from the model
    FAIL: 1 records differ from the model
    summary: variant B events 20 ... datagrams 72 failed 1
    top_full: 46 passed, 2 failed

With the rate limit set below A's rate (`+rate_limit=200`):

    FAIL: 288.0 Mb/s at the pins, limit 200
    top_full: 47 passed, 1 failed

The vector tool stops with status 1 when no group of pool tracks meets the limits
(`--events 1 --tracks 16 --shared-windows 95`):

    top_vectors: no group of pool tracks meets the track and shared-window limits

A first version of the case opened the measurement as soon as the stream was switched on, while
busy was still asserted, and failed every run on 16.6 us of busy at every link. It
now waits for busy to fall at every link first.

## Not run or not checked

The check that the line bytes at the pins equal the model's was never seen to fail, because no
planted fault changes the length of a datagram. The runs cover one trigger sequence per case and
one seed of the random triggers. The front ends never ran out of room, because the link model
holds any number of triggered events, so the backlog column shows what a front end would have to
hold. The tracks and shared sequences have no noise clusters and reuse pool tracks. Variant B was
run without host regions. The 800 Mb/s check uses the pins' time base, which includes the last
event's latency. Why busy stays asserted for 17.0 us after the stream is switched on was not traced.
The runs were made once, on the sources of this change only, and the RTL of variant A's
restructured stage has not been run.

## Rerun on the overlapped stage (commit 8e91577)

The eight runs were repeated on commit 8e91577, whose variant A overlaps the fit of one event with
the coder of the event before and whose hit list asserts busy from 6 queue entries, with the same
vectors and command (`make -f tb/top/top.mk top-full TOP_FULL_PARALLEL=8`, 61 minutes of wall time
on a machine with a load of 5 to 14). Three runs pass and five fail on busy, as before. Every
datagram of every run equals the model's (12,365 compared), no cluster is lost, and the bytes at
the pins equal the model's.

| Run | Pins / model (Mb/s) | Ring peak | Hit-list peak q0 to q3 | Busy q0 to q3 (%) | Busy rises | Before (fb6eb32), busy % |
|---|---|---|---|---|---|---|
| A-nominal | 257.1 / 258.8 | 1,205 | 1,782, 1,629, 1,798, 1,648 | 1.83, 0.57, 0.47, 0.11 | 90, 36, 20, 13 | 16.49, 5.95, 3.94, 2.71 |
| B-nominal | 771.3 / 775.6 | 7,030 | 1,023, 1,380, 1,291, 1,469 | below 0.005 at q3 | 0, 0, 0, 1 | link 3, 0.1 us |
| A-cycle | 239.1 / 287.2 | 3,327 | 2,048 in all | 70.42, 72.21, 66.76, 67.85 | 150 to 159 | 67.1 to 72.2 |
| B-cycle | 968.8 / 983.8 | 6,469 | 1,024 in all | 0 | 0 | 0 |
| A-tracks | 694.6 / 1,487.4 | 4,095 | 1,732, 2,014, 1,711, 1,958 | 74.77, 76.20, 73.23, 75.43 | 280 to 305 | 79.5 to 81.0 |
| B-tracks | 995.0 / 1,795.6 | 357,813 | 666, 666, 667, 658 | 0 | 0 | 0 |
| A-shared | 496.8 / 737.7 | 1,112 | 1,746, 1,707, 1,695, 1,699 | 84.13, 74.16, 64.28, 63.55 | 119 to 136 | 74.7 to 87.7 |
| B-shared | 988.9 / 1,801.4 | 91,908 | 400, 403, 401, 406 | 0 | 0 | 0 |

On the nominal mix the overlap takes A's busy from 2.7 to 16.5 % of the run to 0.1 to 1.8 %, and
the nominal mix leaves the pins at 257.1 Mb/s for A and 771.3 Mb/s for B, under the
specification's 800 Mb/s. A still raises busy there, when large events come close together, and
far more on the worst sequences, whose events carry 8 to 16 peaks: above 8 tracks passes 1 and 3
read each cluster twice and pass 2 takes four cycles a cluster, and the latency of one
1,024-cluster event, not the spacing of events, sets the busy of the 1,024, 1 and 100 sequence
(stages chapter). B's one busy rise on the nominal mix came at link 3 when quadrant 3's hit list
held 1,469 clusters. These runs did not include the prediction table in three EBRs (commit 446e8a2),
which makes pass 3 read a cluster once per four tracks above 4 tracks and so lengthens A's stage
on the worst sequences, nor the change of the register master's memory reset (e3cee0a).
