# Output rate on the nominal mix

Command, from a clean build:

    make refmodel
    build/model/bin/rates

The tool runs the nominal mix (tests/cases/nominal_mix.txt, seed 1, 1,000 events) through both
variants, the event builder and the packetizer at MTU 1,500, and counts every byte on the line. It
exits with status 1 when a nominal run is above 720 Mb/s.

    host rectangles ./tests/cases/nominal_mix.hosts
    mix ./tests/cases/nominal_mix.txt seed 1 events 1000 mtu 1500 threshold 30,32,33,33 reach 6x4 margin 2
    run                            in/ev    out/ev  overflow  rec B/ev   dgram/ev  bit/clus      Mb/s   verdict
    B nominal                     1527.8     581.8     0.00%    4742.5      3.757     26.45     808.1   over800  (3.4 s)
                               kept fraction 0.381, peaks found 3.05 per quadrant event
    A nominal (drop)              1527.8     398.9     0.00%    1511.6      1.528      8.57     261.9    margin  (3.7 s)
                               assigned 398.9/ev, 25.08 bits per assigned cluster, 12.2 tracks/ev, 1013 track bits/ev
    A forwarding unassigned       1527.8    1527.8     6.30%   10551.8      7.765     58.59    1790.2   over800  (3.4 s)
                               assigned 396.4/ev, 25.23 bits per assigned cluster, 12.2 tracks/ev, 1013 track bits/ev
    rates: nominal runs do not meet the 720 Mb/s design margin

This run uses the peak thresholds by quadrant (30, 32, 33, 33), the reset values of the threshold
register since this record's last section, and the nominal host rectangles, which the tool now
loads by default (`--no-host` leaves them out: B then gives 785.0 Mb/s). Variant B is above the
specification's 800 Mb/s, so the tool exits with status 1. Variant A meets the margin with its
unassigned clusters dropped. The earlier runs with one threshold of 30 gave B 824.2 Mb/s and A
272.5 Mb/s.

## Cause

With one threshold of 30 B kept 0.388 of its input. The windows cover c = 0.139 of the pad area
and f = 0.231 of the clusters lie on found tracks (`build/model/bin/mix_stats --events 1000`),
which would give 0.338 for a uniform background. The split of the kept clusters in the same run
shows where the rest comes from:

    class                        peaks      kept     noise    curler    looper     other  findable
    found track                  2.322    116.16      6.95     10.40      0.93     11.13     86.75
    second peak of a track       0.261      2.89      0.27      0.49      0.02      0.74      1.38
    other track                  0.653     28.16      2.36      3.26      0.11     22.25      0.19
    no track                     0.051      1.16      0.13      0.39      0.00      0.52      0.12
      other, angle outside       0.520

Primaries that are not findable, most of them emitted just outside the accumulator's ±0.25 rad,
cross the whole quadrant and get peaks of their own (0.65 per quadrant event, 28.2 clusters). In a
band of 38 rows their segments look like findable tracks. The rest of the excess is the background
inside the found tracks' windows (29.4 clusters), which are up to 9 pads wide in quadrant 3. The
headers and the line add 8.5 %.

With the thresholds by quadrant (`mix_stats --events 1000 --thresholds 30,32,33,33`) the same
causes remain at a smaller size. B keeps 0.369 against 0.331 for a uniform background (f = 0.230,
c = 0.131). Other tracks hold 0.51 peaks and 22.7 clusters per quadrant event, 0.41 of those peaks
with an emission angle outside the range, and the background in the found tracks' windows is 29.1
clusters. The headers and the line add 8.6 % (25.69 bits per input cluster for 0.370 × 64 = 23.65
bits of kept clusters).

## Window and threshold options

The vote engine chapter records the study. In short:

| Option (`mix_stats --events 1000 ...`) | Kept fraction | Efficiency | Found clusters in window | B rate |
|---|---|---|---|---|
| one threshold of 30 | 0.388 | 0.894 | 0.990 | 824.2 Mb/s (`tmc_model --variant b --threshold 30`) |
| `--refine-quarter` | 0.343 | 0.861 | 0.933 | not run |
| `--curvature-scale 0.5` | 0.354 | 0.879 | 0.982 (q3 0.965) | not run |
| `--thresholds 30,32,33,33` | 0.369 | 0.889 | 0.991 | 785.0 Mb/s (`rates`, first made with a patched copy, below) |
| `--thresholds 30,32,33,33 --margin 0` | 0.364 | 0.887 | 0.990 | 773.2 Mb/s (`tmc_model --variant b --margin 0`) |
| `--thresholds 31,32,33,33 --curvature-scale 0.6` | 0.343 | 0.875 | 0.986 (q3 0.974) | not run |
| `--threshold 34` | 0.329 | 0.817 | 0.991 | 700.4 Mb/s (`tmc_model --variant b --threshold 34`) |

The quarter-bin refinement from the curvature neighbours was rejected. The larger neighbour moves
the mean offset of the found tracks' clusters by 0.05 to 0.09 of the curvature term, not by the
0.5 that the refinement assumes, so the refined windows lose 7 % of those clusters.

The 785.0 Mb/s figure came from `rates` built from a copy of `model/` in the build area, in which
the run loop set the threshold to 30, 32, 33 and 33 by quadrant. The copy is not committed:

    B nominal                     1527.8     564.6     0.00%    4604.5      3.681     25.69     785.0   over720  (3.0 s)
                               kept fraction 0.370, peaks found 3.05 per quadrant event
    A nominal (drop)              1527.8     398.9     0.00%    1511.6      1.528      8.57     261.9    margin  (3.6 s)

## Runs with the peak defaults of the time

The peak rule changed three times while this record was made. B's rate followed it:

| Peak threshold, neighbourhood | Peaks per quadrant event | Overflow | Kept per event | B rate |
|---|---|---|---|---|
| 16, a ± 1 by n ± 1 | 79.0 | 96.5 % | 1,515.8 | 2,084.8 Mb/s |
| 24, a ± 6 by n ± 4 | 7.17 | 1.40 % | 856.6 | 1,184.2 Mb/s |
| 30, a ± 6 by n ± 4 (kept) | 3.29 | 0.00 % | 593.5 | 824.2 Mb/s |

At threshold 24 a margin below 0 (`tmc_model --variant b --events 300 --threshold 24 --margin -16`)
gave 833 Mb/s, but `mix_stats --events 300 --threshold 24 --margin -16` then finds only 0.84 of the
found tracks' clusters inside their windows, so a negative margin is not a fix.

## Thresholds by quadrant adopted

The four thresholds became the reset value of the threshold register, one 6-bit field per
quadrant, and the model passes each quadrant's value to its peak finder. The first run above was
made after that change from the committed model. B is at 785.0 Mb/s, under 800 Mb/s.

## Open

B misses the specification's 800 Mb/s with the nominal host rectangles (808.1 Mb/s, 802.6 Mb/s with
a window margin of 1) and the 720 Mb/s design margin in every configuration (785.0 Mb/s without host
rectangles). The margin is reached only at a track efficiency near 0.82 (uniform threshold 34),
because the clusters on tracks that B finds are already about 0.28 of its input. The thresholds
were chosen on the nominal mix, so this rate is not an independent test of that choice. No RTL has
been run against these figures.
