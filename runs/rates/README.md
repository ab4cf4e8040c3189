# Output rate on the nominal mix

Command, from a clean build:

    make refmodel
    build/model/bin/rates

The tool runs the nominal mix (tests/cases/nominal_mix.txt, seed 1, 1,000 events) through both
variants, the event builder and the packetizer, and counts every byte on the line. It runs the
nominal configuration by default: an MTU of 9,000 and the nominal host rectangles. `--mtu` and
`--no-host` change either. It exits with status 1 when a nominal run is above 720 Mb/s. On the
sources of this change:

    host rectangles ./tests/cases/nominal_mix.hosts
    mix ./tests/cases/nominal_mix.txt seed 1 events 1000 mtu 9000 threshold 30,32,33,33 reach 6x4 margin 2
    run                            in/ev    out/ev  overflow  rec B/ev   dgram/ev  bit/clus      Mb/s   verdict
    B nominal                     1527.8     581.8     0.00%    4742.5      1.038     25.28     772.4   over720  (6.5 s)
                               bytes per event: record headers 12.0, W0 and W1 32.0, datagram headers 16.6, framing and gap 68.5
                               kept fraction 0.381, peaks found 3.05 per quadrant event
    A nominal (drop)              1527.8     398.9     0.00%    1511.6      1.000      8.34     255.0    margin  (7.2 s)
                               bytes per event: record headers 12.0, W0 and W1 32.0, datagram headers 16.0, framing and gap 66.0
                               assigned 398.9/ev, 25.08 bits per assigned cluster, 12.2 tracks/ev, 1013 track bits/ev
    A forwarding unassigned       1527.8    1527.8     6.30%   10551.8      1.753     56.01    1711.3   over800  (7.6 s)
                               bytes per event: record headers 12.0, W0 and W1 32.0, datagram headers 28.0, framing and gap 115.7
                               assigned 396.4/ev, 25.23 bits per assigned cluster, 12.2 tracks/ev, 1013 track bits/ev
    rates: nominal runs do not meet the 720 Mb/s design margin

Variant B is below the specification's 800 Mb/s and above the 720 Mb/s margin, so the tool exits
with status 1. Variant A meets the margin with its unassigned clusters dropped.

## MTU and host rectangles

The MTU register now takes 576 to 9,000 bytes. A datagram then carries up to 8,956 record bytes,
so a B record of the nominal mix (4,742.5 bytes on average) nearly always fits in one datagram,
and the framing and datagram headers fall from 308 to 85 bytes per event.

| Command | B | A (drop) | B datagrams per event |
|---|---|---|---|
| `rates` (MTU 9,000, host rectangles) | 772.4 Mb/s | 255.0 Mb/s | 1.038 |
| `rates --no-host` | 750.3 Mb/s | 255.0 Mb/s | 1.033 |
| `rates --mtu 1500` | 808.1 Mb/s | 261.9 Mb/s | 3.757 |
| `rates --mtu 1500 --no-host` | 785.0 Mb/s | 261.9 Mb/s | 3.681 |

The board is specified for the first row. At the reset MTU of 1,500 B is above 800 Mb/s with the
host rectangles, and every row misses the 720 Mb/s margin. The kept clusters alone take 744.7 Mb/s
with the host rectangles and 722.7 Mb/s without, so the headers cannot close the gap. Dropping the
two repeated event numbers (W1 of every fragment, D2 of every datagram) would save 3.2 Mb/s at
9,000 and 5.0 Mb/s at 1,500. The formats were left unchanged (rate chapter, Header fields).

## Second mix

The thresholds were chosen on the nominal mix. `tests/cases/second_mix.txt` is the same parameter
set drawn with seed 2 (`make second-mix`), on which no setting was chosen:

| Command, with `--mix tests/cases/second_mix.txt` | B | A (drop) | B bits per input cluster |
|---|---|---|---|
| `rates` | 768.1 Mb/s | 250.3 Mb/s | 25.28 |
| `rates --no-host` | 746.0 Mb/s | 250.3 Mb/s | 24.55 |
| `rates --mtu 1500` | 803.8 Mb/s | 257.0 Mb/s | 26.45 |
| `rates --mtu 1500 --no-host` | 780.6 Mb/s | 257.0 Mb/s | 25.68 |

The mix has 1,519.5 clusters per event (nominal 1,527.8), and its bits per input cluster equal the
nominal mix's. `mix_stats --mix tests/cases/second_mix.txt --events 1000 --thresholds 30,32,33,33`
gives an efficiency of 0.893 and a kept fraction of 0.370 (0.889 and 0.369 on the nominal mix).
The independent selection check passes on it:

    bin/tmc_model --variant b --mix tests/cases/second_mix.txt --events 1000 \
        --host tests/cases/nominal_mix.hosts --clusters clusters.txt --records records.bin
    bin/b_selection_check --clusters clusters.txt --records records.bin --hosts tests/cases/nominal_mix.hosts

    clusters checked, no overflow         1519545
    clusters kept by the rule              578640
    clusters kept in the fragments         578640
    wrongly kept                                0
    wrongly dropped                             0
    b_selection_check: 4000 passed, 0 failed

`make tables-check` compares the committed file with the output of the command behind `make
second-mix`. With the seed in the file changed to 3 it failed (`tables-check: 5 passed, 1
failed`, `cmp` reporting line 4).

## Runs at an MTU of 1,500 before the jumbo MTU

The runs below used the tool's earlier default MTU of 1,500:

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
register since this record's last section, and the nominal host rectangles, which the tool loads
by default (`--no-host` leaves them out: B then gives 785.0 Mb/s). The earlier runs with one
threshold of 30 gave B 824.2 Mb/s and A 272.5 Mb/s.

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

B misses the 720 Mb/s design margin in every configuration: 772.4 Mb/s in the nominal
configuration, 750.3 Mb/s at an MTU of 9,000 without host rectangles. At an MTU of 1,500 it also
misses the specification's 800 Mb/s with the nominal host rectangles (808.1 Mb/s, 802.6 Mb/s with a
window margin of 1). The margin is reached only at a track efficiency near 0.82 (uniform threshold
34), because the clusters on tracks that B finds are already about 0.28 of its input. The second
mix gives the same bits per input cluster, but it is drawn from the same parameters. No RTL has
been run against these rates. The top-level case at an MTU of 9,000 compares a few events, not a
rate.
