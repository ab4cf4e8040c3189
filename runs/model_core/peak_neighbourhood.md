# Peak neighbourhood and threshold (finding R12)

The first nominal run with the 3 x 3 neighbourhood and threshold 16 overflowed almost every
quadrant:

    build/model_core/mix_stats --events 1000            # threshold 16, a +-1, n +-1
    peaks found          56.7  62.3  90.9 106.2   (q0..q3)
    peak overflow rate   0.904 0.965 0.994 0.997
    peaks per found track 3.52

Cause: a quadrant spans a narrow band of radii, so a track votes the same curvature cell in
several neighbouring angle bins and leaves a diagonal ridge of near-equal counts (38, 37, 38, ...
for a clean track). Every fluctuation along the ridge is a local maximum in 3 x 3. Threshold 16
also passed many background cells.

Fix: threshold 24 (two thirds of the 36 clusters of a findable track) and a neighbourhood of
a +- 6, n +- 4. Decided on this sweep, before any RTL:

    build/model_core/full/model/bin/mix_stats --events 400 --angle-reach A --curvature-reach N

| a, n reach | peaks/quadrant | overflow | peaks per found track | efficiency | f | c (no overflow, q3) |
|---|---|---|---|---|---|---|
| 1, 1 | 47.3 | 0.789 | 3.71 | 0.639 | 0.183 | 0.096 |
| 2, 2 | 24.1 | 0.659 | 3.05 | 0.784 | 0.212 | 0.216 |
| 4, 4 | 9.7 | 0.088 | 1.74 | 0.888 | 0.234 | 0.267 |
| 6, 3 | 9.0 | 0.067 | 1.52 | 0.880 | 0.232 | 0.264 |
| 6, 4 | 7.2 | 0.014 | 1.30 | 0.857 | 0.227 | 0.242 |
| 8, 4 | 6.4 | 0.007 | 1.22 | 0.835 | 0.222 | 0.218 |

Also decided from this work: TA carries +1/512 rad (the floor of J), H drops the half angle bin
(votes are made at the bin centre), and the margin reset value is 2 Q4. An earlier window
definition with half an angle bin in H and margin 16 gave c of 0.30 to 0.39 at the same
containment.

Final nominal run (`build/model_core/full/model/bin/mix_stats`, 1,000 events): overflow 0.014,
7.17 peaks per quadrant, efficiency 0.853, 1.31 peaks per found track, f = 0.225, c = 0.244.

Open: the 13 x 9 neighbourhood needs a two-group line buffer and about 8 x 2 x (6 + 4)
comparisons per cycle in the peak stage, which was not estimated against the 1,800-LUT budget of
the peak finder and hit list. c = 0.244 is above the 0.1 that the rate arithmetic assumed.

## Later changes

The threshold later became 30 and then 30, 32, 33 and 33 by quadrant, and cells now count rows.
The table above is kept as the record of the neighbourhood choice. A rerun of the reaches with the
row rule and the reset thresholds is in the record of the model figures: a ± 4 by n ± 4 then gives
no overflow and efficiency 0.919 against 0.889, at a kept fraction of 0.383 against 0.369.
