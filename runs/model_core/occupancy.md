# Stage occupancy: nominal mix, worst sequences, busy margin

    make refmodel BUILD=build/model_core/full
    build/model_core/full/model/bin/occupancy          # 2,000 nominal events, 9.2 s

    case                               v  hit list     fifo   hits     busy    lost   free
    nominal q2 7.5M/s                  A  arrival         1   1798   0.0003       0    762
    1024,1,100 x300 7.5M/s f=0.25      A  arrival         1   1473   0.0000       0   1087
    1024,1,100 x300 7.5M/s f=1.00      A  arrival         1   1558   0.0248       0   1002
    5x10 then 1024 at 10M/s            A  at-vote       407   1024   0.0000       0   1535
    7x10 then 1024 at 10M/s            A  at-vote       512    927   0.0000      97   1612
    7x10 then 1024 at 10M/s            A  arrival         1   1044   0.0000       0   1516
    1024,505,1024,1024 held, m=16      A  arrival       506   2048   0.8768       0      6
    1024,521,1024,1024 held, m=0       A  arrival       512   2048   0.8935       9      0

Earlier policy: the case of five 10-cluster events ahead of a full one reaches only 407 of 512
FIFO words in this model (four peak scans of 1,024 cycles against 4,100 cycles of arrival). Seven
small events are needed to overflow it; then 97 clusters are lost with busy never asserted. The
arrival policy keeps the FIFO at one word.

Worst legal sequence: no busy for B and for A up to f = 0.6; at f = 1 busy 2.5 %, no loss.
Listed as open against the no-busy target.

Busy margin: 16 words, derived in the stages chapter. With the output held and the second event
swept from 400 to 700 clusters, the margin leaves at least 6 words; without it 9 clusters are
lost.

Not modelled: the crossing latency of the link FIFO itself, the fragment path after the variant
stage (only as a hold window), link errors and resets.

## Rerun with the RTL stage figures

The stage figures are now the RTL's (vote 8N + 26, peak 1,176, windows 616, A 1,182 + (4 + f)N,
B 639 + N) and the busy threshold is 1,088 words (margin 64, of which 18 are derived). The figures
above were made before that change. The rerun, `build/model/bin/occupancy`, is in the record of
the model figures, and the stages chapter holds its table. In short, the held output now leaves
50 words free at the worst point (13 clusters lost with no margin), and the worst legal sequence
raises busy for A from f = 0.30 on, 5.3 % of the time at f = 1, with no loss.

## Fit and coder overlapped, each event charged its own tracks

Variant A's stage now overlaps the fit of one event with the coder of the event before (variant A
chapter, Stage sequence and cycles). The model follows it. `a_stage_cycles` returns the fit's early
and late parts, the record copy and the coder's parts up to its last prediction-table read and
after it, and `occupancy` charges every event of the nominal mix the tracks, coded clusters,
code-length blocks and raw fragments of its own `a_fragment` run instead of a flat 4 tracks and
f = 0.25. The windows stage is charged 8 + 38 cycles per peak, and A's window store is held until
the fit's pass 1 ends. Passes 1 and 3 are charged their reads one after the other when they meet.
B is unchanged. Sources of this change:

    make refmodel
    build/model/bin/occupancy          # 2,000 nominal events, 19 s

    nominal mix: 3.10 tracks per quadrant event, 0.265 of the clusters coded
    case                               v  hit list     fifo   hits     busy    lost   events  1st busy   latency   free
    nominal q0 7.5M/s                  A  arrival         1   1772   0.0144       0     2000    127572     20050    788
    nominal q1 7.5M/s                  A  arrival         1   1868   0.0063       0     2000     48398     19617    692
    nominal q2 7.5M/s                  A  arrival         1   1798   0.0023       0     2000    309365     18553    762
    nominal q3 7.5M/s                  A  arrival         1   1678   0.0008       0     2000   1723046     16288    882
    nominal q0 earlier T=4 f=0.25      A  arrival         1   1784   0.0487       0     2000    127572     19510    776
    1024,1,100 x300 T=4 f=0.25 w=1     A  arrival         1   1620   0.0658       0      900     16643     17956    940
    1024,1,100 x300 T=16 f=0.25 w=1    A  arrival       102   2048   0.7599       0      900     16643     35169    410
    480 x600 T=16 f=0.25               A  arrival         1   1920   0.9460       0      600     23349     38563    640
    1024,461,1024,1024 held, m=64      A  arrival       462   2048   0.8834       0        4     13291    199989     50

| Case (A) | Busy, earlier stage | Busy, overlapped | Lost |
|---|---|---|---|
| nominal q0 / q1 / q2 / q3, 7.5 M/s | 4.9 / 5.5 / 4.2 / 4.5 % | 1.4 / 0.6 / 0.2 / 0.1 % | 0 |
| 1,024, 1, 100 repeated, T = 4, f = 0.25 | 9.9 % | 6.6 % | 0 |
| 1,024, 1, 100 repeated, T = 4, f = 1 | 81 % | 72 % | 0 |
| 1,024, 1, 100 repeated, T = 8, f = 0.25 | 79 % | 20 % | 0 |
| 1,024, 1, 100 repeated, T = 16, f = 0.25 | 88 % | 76 % | 0 |

The earlier figures charged every event of the worst sequence, the 1-cluster event included, the
same T. Here the 1-cluster event has no peak and the 100-cluster event at most three, which
accounts for part of the drop at T = 8. The small-event cases keep their FIFO figures, and their
hit-list peaks fall from 1,034 and 1,054 to 1,024 because a 10-cluster event no longer carries a
fit. The held-output case gives the same figures as before.

The nominal mix still raises busy, and the worst sequence at T = 4 does as well. The cost is the
latency of single large events, from the first cluster to the coder's end, which the overlap does
not shorten. The 1,024-cluster event is done 17,956 cycles after its header, while the words in use
pass 1,472 at cycle 16,643. Events of 16 tracks in a row outrun the stage at every size below
1,113 clusters. Both stay listed against the no-busy target. The model charges pass 3 at the least
of its range and no stall of pass 1, and the read-port rule above is an approximation. The
testbench's full-pace interval on the nominal case (2,876 cycles) is 210 cycles above the model's
estimate for the nominal mix (2,666, `a_decode_check`).

The unit test `test_core_occupancy` now also runs two events through A's fit and coder with given
parts and checks how the end of the run moves when one part grows: 2,000 cycles for 1,000 more in
the coder's table part (the second fit's late part waits for it), 400 for 400 more in the early
part (only the first event's shows), 1,000 for 1,000 more in the coder's rest (only the last
event's shows) and 2,000 for 1,000 more in the late part. It passes (`test_core_occupancy: 28
passed, 0 failed`). With the wait for the table taken out of the model (build area only) three of
the four checks fail.

## Hit-list queue entries

The stage model now has the hit list's queue of 16 entries. A trailer takes an entry (one cycle
after the stage has freed one, as in the RTL) and the entry is freed when the variant stage is
done with the event. A trailer that finds the queue full waits at the head of the link FIFO. Busy
is asserted from `busy_entries` entries in use, 6 (`derived_busy_entries`, stages chapter, Busy),
or 16 for the earlier rule of busy only at a full queue. The nominal figures and the worst
sequences are unchanged, and the tool prints the most entries in use as a last column. Sources of
this change:

    make refmodel
    build/model/bin/occupancy          # 14 s

    busy from 6 of 16 queue entries in use (derived 6)
    case                               v  hit list     fifo   hits     busy    lost   events  1st busy   latency   free entries
    nominal q0 7.5M/s                  A  arrival         1   1772   0.0144       0     2000    127572     20050    788       5
    7x10 then 1024 at 10M/s            A  arrival         1   1024   0.0797       0        8       673     22858   1536       7
    36x0 then 1024 at 10M/s e=16       A  arrival       512    896   0.4309     128       37       358     33033   1664      16
    36x0 then 1024 at 10M/s e=6        A  arrival         1   1024   0.6216       0       37       133     24451   1536      12
    40x0 then 1024 at 10M/s e=16       A  arrival       512    896   0.4745     128       41       358     33033   1664      16
    40x0 then 1024 at 10M/s e=6        A  arrival         1   1024   0.6501       0       41       133     20990   1536      12
    36x1 then 1024 at 10M/s e=16       A  arrival       328   1035   0.4209       0       37       502     34056   1525      16
    36x1 then 1024 at 10M/s e=6        A  arrival         1   1024   0.6149       0       37       187     22134   1536      10
    40x1 then 1024 at 10M/s e=16       A  arrival       379   1036   0.4645       0       41       502     34056   1524      16
    40x1 then 1024 at 10M/s e=6        A  arrival         1   1024   0.6439       0       41       187     20989   1536      10

| Case | Lost, busy at a full queue | Lost, busy from 6 entries | Entries in use at most |
|---|---|---|---|
| 36 or 40 empty events, then 1,024 | 128 | 0 | 12 |
| 36 or 40 one-cluster events, then 1,024 | 0 | 0 | 10 |
| nominal mix, A and B | | 0 | 5 (A q0) |

The one-cluster events fill the queue more slowly, and with busy only at a full queue they leave
the link FIFO at 379 words, 129 short of the 508 at which clusters are dropped. The seven
10-cluster events now raise busy for 8.0 % of their short run, without loss. On the nominal mix
A reaches 5 entries, one below the threshold. A longer run, `occupancy --events 8000`, gives nominal
lines equal in every figure to those of a copy of the model with busy only at a full queue (build
area only): A reaches 5 entries in q0 and q1 and B 3, and busy is asserted for 0.13 to 1.65 % of
the run in A, as before. A denser burst of triggers than these runs hold would raise busy from the
entries.

`test_core_occupancy` checks the derived 6, a loss with busy only at a full queue and no loss from
6 entries (31 passed, 0 failed). A copy of the model whose default is busy only at a full queue
(build area only) fails two of the new checks:

    FAIL: busy from 6 of 16 queue entries
    FAIL: busy from 6 entries, no loss behind empty events
    test_core_occupancy: 29 passed, 2 failed

Not modelled: markers, which take entries as events do, and the RTL's one-cycle low of the free
space when an entry is freed and taken again, which the earlier rule let through to the front end
in the hit-list testbench.

## Prediction table of four-track words

Pass 3 now reads a cluster's predictions once per four tracks (variant A chapter, Memories and
multipliers), and `a_stage_cycles` counts it with q = ceil(T / 4) instead of b. The run was
repeated on the sources of that change and on an export of commit 75af798, the commit before it,
with the same command (`build/model/bin/occupancy`, 15 s). Only these lines differ:

| Case | Busy before | Busy after | Hit-list peak before and after | Free before and after |
|---|---|---|---|---|
| nominal q1 | 0.63 % | 0.66 % | 1,868 and 1,868 | 692 and 692 |
| nominal q2 | 0.23 % | 0.29 % | 1,798 and 1,798 | 762 and 762 |
| nominal q3 | 0.08 % | 0.09 % | 1,678 and 1,692 | 882 and 868 |
| 1,024, 1, 100, T = 8, f = 0.25 | 20.1 % | 22.0 % | 1,823 and 1,851 | 737 and 709 |
| 1,024, 1, 100, T = 16, f = 0.25 | 76.0 % | 78.4 % | 2,048 and 2,048 | 410 and 410 |
| 480 repeated, T = 16, f = 0.25 | 94.6 % | 94.6 % | 1,920 and 1,920 | 640 and 640 |
| 1,024 repeated, T = 16, f = 0.25 | 68.9 % | 70.6 % | 2,048 and 2,048 | 512 and 512 |

No case loses a cluster, and the cases at 4 tracks and nominal q0 are unchanged. The latency of
the nominal quadrants rises by 81 to 679 cycles and that of the 16-track cases by up to 4,096.
