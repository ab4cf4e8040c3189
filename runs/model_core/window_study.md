# Track windows, sub-bin refinement and thresholds by quadrant

Variant B kept 0.388 of the nominal mix (824.2 Mb/s at the port) against the 0.346 that 720 Mb/s
allows. `mix_stats` now splits the kept clusters by particle kind, by class of peak and by band of
rows, and reports the window width and the offset of the found tracks' clusters from their window
centre. Every figure below is from `build/model/bin/mix_stats --events 1000` with the options named.

## Where the kept clusters come from

    kept by the peak windows, per quadrant and event
    kept fraction                      0.442     0.397     0.367     0.348     0.388
      other primary                   20.308    29.081    40.973    48.189    34.638
      findable track                 127.057    99.004    73.461    54.210    88.433
    class                        peaks      kept     noise    curler    looper     other  findable
    found track                  2.322    116.16      6.95     10.40      0.93     11.13     86.75
    other track                  0.653     28.16      2.36      3.26      0.11     22.25      0.19
      other, angle outside       0.520
    rows        clusters      kept     width  coverage    offset       rms     lower     upper
    0-9           101.85     0.383      4.02     0.134    +0.144     0.546    +0.104    +0.187
    30-37          77.73     0.397      5.30     0.145    -0.211     0.553    -0.258    -0.169

Two causes stand out. Primaries emitted just outside the accumulator's angle range cross the whole
quadrant and get correct peaks of their own (28.2 clusters per quadrant event). In quadrant 3 a
cell collects every row of a track up to 0.079 rad away from its own emission angle, so these
segments cannot be told from findable tracks. The second cause is the window width. The tie rule
puts the peak at the end of a ridge of equal counts, where the track crosses the cell's band
diagonally (mean offset +0.14 of the curvature term at the inner rows, −0.21 at the outer rows),
so the window needs the whole band.

## Sub-bin refinement

The candidate moved the centre a quarter bin towards the larger of C(a, n − 1) and C(a, n + 1) and
halved the curvature term of H. The last two columns above show that the larger neighbour moves the
mean offset by 0.05 to 0.09 of the curvature term, not by 0.5. The run with `--refine-quarter`:

    track efficiency                   0.914     0.902     0.840     0.790     0.861
    in window, found tracks            0.987     0.964     0.913     0.868     0.933
    kept fraction                      0.423     0.364     0.311     0.275     0.343

It was rejected. The peak word stays at 13 bits and the fragment format of variant B is unchanged.

## Before and after

| Run | Kept fraction | Efficiency | Found clusters in window | B rate |
|---|---|---|---|---|
| nominal (threshold 30) | 0.388 | 0.894 | 0.990 | 824.2 Mb/s |
| `--refine-quarter` | 0.343 | 0.861 | 0.933 | not run |
| `--curvature-scale 0.7` | 0.370 | 0.886 | 0.987 (q3 0.976) | not run |
| `--curvature-scale 0.5` | 0.354 | 0.879 | 0.982 (q3 0.965) | not run |
| `--thresholds 30,32,33,33` | 0.369 | 0.889 | 0.991 | 785.0 Mb/s |
| `--threshold 34` | 0.329 | 0.817 | 0.991 | 700.4 Mb/s |

The thresholds by quadrant follow from the vote geometry. The floor of J scatters a cluster's
curvature by up to 0.74 of a bin at row 0 and 0.27 at row 151, so a findable track leaves fewer
rows in its peak cell in quadrant 0 (efficiency 0.784 at threshold 33 there, 0.876 in quadrant 2).
Each quadrant takes the highest threshold that costs at most 0.01 of its own efficiency. The rate
of 785.0 Mb/s was measured with `rates` built from an uncommitted copy of the model whose run loop
passed the four thresholds (the record of the rate runs shows the lines). The defaults were not
changed, because PEAK_THRESHOLD is one register and the run configuration carries one value.

## Checks

`mix_stats` checks at start that its own window arithmetic at scale 1 gives exactly the model's
windows for every quadrant, row and a grid of peaks. The check was seen to fail on a copy with the
half width one step too wide (`mix_stats: study windows at scale 1 differ from the model's
windows`, exit status 1). A bad `--thresholds` list and `--refine-quarter` with
`--curvature-scale` are refused with exit status 2.

`make model-test`: test_core 68, test_core_occupancy 24, test_huffman 14, test_variant_a 30,
test_variant_b 81 and test_variant_b_selection 7 passed, 0 failed (wrongly kept 0, wrongly dropped
0 over 1,000,874 clusters). `a_decode_check`: 270,118 of 270,118 restored within half a step. The
model's library is unchanged by this study, so these results equal the earlier ones.

## Open

B misses 720 Mb/s with every option that keeps 0.98 of the found tracks' clusters in every
quadrant and the present efficiency. The thresholds by quadrant meet 800 Mb/s and need a register
per quadrant and a change of the run configuration. Windows built from a fitted track, as variant A
makes them, were not evaluated for B.

## Later change

The thresholds by quadrant were adopted afterwards as the reset value of the threshold register,
one 6-bit field per quadrant, and `rates` now runs with them (785.0 Mb/s for B). The statement
above that the defaults were not changed describes the state at the time of this study.
