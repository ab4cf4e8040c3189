# Nominal mix: multiplicities from the cluster yield per particle

The physics of the mix (field, pT spectrum, eta range, efficiency, resolutions, curler radii and
turns) was chosen first. Two unit mixes, identical to the nominal file except for the
multiplicities, then gave the cluster yield per particle. They were kept outside the repository
(build/model_core/cal/).

    build/model_core/mix_stats --mix build/model_core/cal/prim.txt --no-peaks --events 2000   # primaries_mean = 10, no curlers, no noise
    build/model_core/mix_stats --mix build/model_core/cal/delta.txt --no-peaks --events 4000  # deltas_mean = 1 only

| per quadrant and event (10 primaries) | q0 | q1 | q2 | q3 | mean |
|---|---|---|---|---|---|
| clusters | 91.8 | 83.2 | 75.4 | 68.2 | 79.6 |
| findable-track clusters | 48.7 | 37.9 | 28.9 | 22.4 | 34.5 |

One curler gives 33.0, 37.5, 38.9 and 35.5 clusters in q0 to q3 (mean 36.2).

Derived once: primaries_mean = 0.25 x 375 / 34.5 x 10 = 27; deltas_mean = 90 / 36.2 = 2.5;
noise per quadrant = 375 - 2.7 x primaries - 2.5 x curlers = 45, 56, 75, 102. The mix has not
been changed since its first nominal run.

Result (`build/model_core/full/model/bin/mix_stats`, 1,000 events): 381.9 clusters per quadrant
(1.8 % above 375), findable fraction 0.255, largest event 1,001, none cut.

Unchecked: the physical values themselves (spectrum slope, curler share, noise level) are
assumptions stated in the geometry chapter, not fitted to any measurement.
