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
