# Output rate on the nominal mix

Command, from a clean build:

    make refmodel
    build/model/bin/rates

The tool runs the nominal mix (tests/cases/nominal_mix.txt, seed 1, 1,000 events) through both
variants, the event builder and the packetizer at MTU 1,500, and counts every byte on the line. It
exits with status 1 when a nominal run is above 720 Mb/s.

    mix ./tests/cases/nominal_mix.txt seed 1 events 1000 mtu 1500 threshold 30 reach 6x4 margin 2
    run                            in/ev    out/ev  overflow  rec B/ev   dgram/ev  bit/clus      Mb/s   verdict
    B nominal                     1527.8     593.5     0.00%    4837.6      3.823     26.97     824.2   over800  (4.0 s)
                               kept fraction 0.388, peaks found 3.29 per quadrant event
    A nominal (drop)              1527.8     413.4     0.00%    1573.4      1.583      8.92     272.5    margin  (4.4 s)
                               assigned 413.4/ev, 25.20 bits per assigned cluster, 13.2 tracks/ev, 1092 track bits/ev
    A forwarding unassigned       1527.8    1527.8     5.00%   10495.8      7.733     58.28    1780.8   over800  (4.5 s)
                               assigned 411.4/ev, 25.32 bits per assigned cluster, 13.2 tracks/ev, 1092 track bits/ev
    rates: nominal runs do not meet the 720 Mb/s design margin

The run fails: variant B is above 800 Mb/s. Variant A meets the margin with its unassigned
clusters dropped.

## Cause

B keeps 0.388 of its input. The windows cover c = 0.139 of the pad area and f = 0.231 of the
clusters lie on found tracks (`build/model/bin/mix_stats --events 1000`), which would give 0.338
for a uniform background. Curlers and primaries that are not findable sit near the found tracks and
the extra peaks, so the windows hold more than their share. The headers and the line add 8.5 %.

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

## Open

B stays a listed miss until the vote engine's peak rule or the window half width H brings the
kept fraction to 0.346 or below (529 clusters per event). No host rectangles were set in these
runs. The rates are from the model only. No RTL has been run against them.
