# Model figures after the row rule, the thresholds by quadrant and the RTL stage figures

The chapters on geometry, the vote engine, the stages, both variants, the event builder and the
output rate were rerun against the present model. Three changes had come in since many of their
figures were made: a cell counts rows instead of clusters, the peak threshold register holds one
field per quadrant (reset 30, 32, 33 and 33), and the occupancy model uses the RTL's stage figures
(vote 8N + 26, peak 1,176, windows 616, A 1,182 + (4 + f)N, B 639 + N) with a busy threshold of
1,088 words.

    make refmodel BUILD=build/figures
    make model-test BUILD=build/figures

Every target built, the untracked tools of the tree included. All seven suites passed
(`test_core: 70 passed, 0 failed`, `test_builder: 73`, `test_core_occupancy: 24`,
`test_huffman: 14`, `test_variant_a: 30`, `test_variant_b: 81`, `test_variant_b_selection: 7`,
each with 0 failed).

## Vote engine and windows

    build/figures/model/bin/mix_stats --events 1000                           # one threshold, 30
    peaks found                        3.850     3.445     2.905     2.951     3.288
    track efficiency                   0.914     0.912     0.882     0.867     0.894
    kept fraction                      0.442     0.397     0.367     0.348     0.388

    build/figures/model/bin/mix_stats --events 1000 --thresholds 30,32,33,33  # reset values
    peaks found                        3.850     3.238     2.607     2.506     3.050
    track efficiency                   0.914     0.905     0.876     0.859     0.889
    peaks on no findable track         0.299     0.361     0.591     0.842     0.523
    f (in best window / all)           0.330     0.259     0.190     0.140     0.230
    coverage c                         0.142     0.132     0.126     0.125     0.131
    kept fraction                      0.442     0.382     0.341     0.313     0.369
    other track                  0.506     22.70      1.84      2.37      0.10     18.23      0.17
      other, angle outside       0.410

The single-threshold figures, the threshold sweep (`--threshold 31` to `34`), `--events 400
--threshold 24` and `30`, `--refine-quarter` and `--curvature-scale 0.7` and `0.5` all equal the
figures already in the chapters, so the cell rule was already in place when they were made. The
window table and the split of the kept clusters now show the reset thresholds. The neighbourhood
table stays as the record of the choice (threshold 24, cells counting clusters). Rerun with the
reset thresholds, the reaches give:

| `--angle-reach A --curvature-reach N` | Peaks | Overflow | Efficiency | Kept fraction |
|---|---|---|---|---|
| 1, 1 | 9.44 | 0.165 | 0.948 | 0.514 |
| 2, 2 | 5.82 | 0.025 | 0.973 | 0.427 |
| 4, 4 | 3.53 | 0.000 | 0.919 | 0.383 |
| 6, 3 | 3.37 | 0.000 | 0.911 | 0.380 |
| 6, 4 (kept) | 3.05 | 0.000 | 0.889 | 0.369 |
| 8, 4 | 2.94 | 0.000 | 0.870 | 0.362 |

Under the row rule a smaller neighbourhood no longer overflows from a ± 4 by n ± 4 on and finds
more tracks, at a higher kept fraction. The peak finder is built for a ± 6 by n ± 4, which stays.

## Rates

    build/figures/model/bin/rates                                   # exit status 1
    B nominal                     1527.8     564.6     0.00%    4604.5      3.681     25.69     785.0   over720
    A nominal (drop)              1527.8     398.9     0.00%    1511.6      1.528      8.57     261.9    margin
    A forwarding unassigned       1527.8    1527.8     6.30%   10551.8      7.765     58.59    1790.2   over800

    tmc_model --variant b --threshold 30      rate at the port, 20 kHz   824.2 Mb/s
    tmc_model --variant a --threshold 30      rate at the port, 20 kHz   272.5 Mb/s
    tmc_model --variant b --margin 0          rate at the port, 20 kHz   773.2 Mb/s
    tmc_model --variant b --threshold 34      rate at the port, 20 kHz   700.4 Mb/s
    tmc_model --variant b --mtu 576           rate at the port, 20 kHz   856.7 Mb/s

    build/figures/model/tests/test_variant_b_selection
    wrongly kept 0, wrongly dropped 0, order errors 0, format errors 0, 2.7 s
    test_variant_b_selection: 7 passed, 0 failed

The rate chapter's 8.5 % of headers and line came from the single-threshold run (26.97 bits per
input cluster for 24.86 bits of kept clusters). The nominal run gives 25.69 for 23.65, 8.6 %, so
the kept fraction that 720 Mb/s allows is 0.345 (527 clusters per event), not 0.346. The 576-byte
MTU figure was 899.9 Mb/s at one threshold of 30.

## Variant A

    build/figures/model/bin/a_decode_check
    raw fragments: peaks 0, buffer 0, size 0
    assigned 260872 (0.2606 of all clusters)
    track clusters assigned 0.4500, noise and secondaries assigned 0.0025
    from event 512 on: bits per assigned cluster 20.23, fragment bits per quadrant event 2515.5
    stage cycles per quadrant event: mean 2010, largest 5077
    restored within half a step: 260872 of 260872, misses 0
    a_decode_check: pass

With `--forward`: 693,080 unassigned clusters forwarded and compared, 163 fragments raw by size,
`a_decode_check: pass`. With `--corrupt`: `restored within half a step: 194801 of 254759, misses
59958`, `a_decode_check: FAIL`, exit status 1.

## Occupancy

    build/figures/model/bin/occupancy
    busy margin 64 words (derived 18), threshold 1088 free words
    nominal q2 7.5M/s                  A  arrival         1   1798   0.0003       0     2000    309365     16277    762
    1024,1,100 x300 7.5M/s f=0.25      A  arrival         1   1467   0.0000       0      900        -1     16581   1093
    1024,1,100 x300 7.5M/s f=1.00      A  arrival         1   1552   0.0528       0      900     16643     17349   1008
    7x10 then 1024 at 10M/s            A  at-vote       512    825   0.0000     199        8        -1     13111   1724
    1024,461,1024,1024 held, m=64      A  arrival       462   2048   0.8805       0        4     13291    199989     50
    1024,525,1024,1024 held, m=0       A  arrival       512   2048   0.8920      13        4     13867    199989      0

The tool has no option for the fraction f. A sweep was run from a scratch program in the build area
that calls `simulate_occupancy` on the tool's worst sequence with `StageParams::a_fraction` set,
and on the nominal quadrants at f = 0.4. The program is not committed.

    1024,1,100 f=0.29 hits 1471 busy 0.0000 lost 0 free 1089
    1024,1,100 f=0.30 hits 1473 busy 0.0001 lost 0 free 1087
    1024,1,100 f=0.40 hits 1484 busy 0.0076 lost 0 free 1076
    1024,1,100 f=0.60 hits 1507 busy 0.0227 lost 0 free 1053
    nominal q2 f=0.40 hits 1798 busy 0.0003 lost 0 free 762

| Worst sequence, A | Before (threshold 1,040, A 1,400 + (4 + f)N) | After (1,088, RTL stage figures) |
|---|---|---|
| largest f without busy | 0.6 | 0.29 |
| busy at f = 1 | 2.5 % | 5.3 % |
| least free space at f = 1 | 1,002 | 1,008 |
| held output, least free at the threshold | 6 (margin 16) | 50 (margin 64) |

The worst sequence now raises busy from f = 0.30 on. The stage cycles of `a_decode_check` imply
f = 0.39 on the nominal mix, so the no-busy target of finding R6 holds on that sequence only for
events with fewer candidates than the nominal mix has. Nothing is lost in any case. The stage
model of A counts no stall of its first pass, so its cycles are a lower bound.

## Rendering

Each of the seven chapters was rendered with docutils 0.19 at halt level 2 (warnings stop it). The
geometry chapter failed at first (`Undefined substitution referenced: "κ"`, from |κ|) and passes
with the bars escaped. A file with a short title underline fails the same check.

## Not done

No RTL was run for these figures. The rules that the protocol models decided are now in the event
builder and vote engine chapters. Three of them are not followed yet, as those chapters state:
the relock marker, the silent-path condition of the fragment timeout and the merge restart at the
ring writer's next event number. The relock marker also needs a marker bit in the link chapter.
