# Variant A on the nominal mix

Command, from a clean build:

    make refmodel
    build/model/bin/a_decode_check

The tool generates the nominal mix (tests/cases/nominal_mix.txt, seed 1) until a million clusters
are reached, reduces every quadrant event with variant A, decodes every fragment with the host
decoder and compares the result with the input. It fails on any cluster restored outside half a
step, on any fragment that cannot be decoded and on a run shorter than the target.

    mix ./tests/cases/nominal_mix.txt, seed 1, threshold 24, reach 6/4, pad window 40, time window 96, pick window 20, trim 512/64, margin 2
    events 653, quadrant fragments 2612, clusters 1000874
    raw fragments: peaks 41, buffer 0, size 0
    table switches 4, length blocks 164, fragments not decodable 0
    assigned 301522 (0.3013 of all clusters)
    track clusters assigned 0.5034, noise and secondaries assigned 0.0258
    bits per assigned cluster 30.16: track 4.30 row step 1.40 pad 4.06 time 3.29 charge 6.29 max charge 5.57 width 5.26
    from event 512 on: bits per assigned cluster 22.17, fragment bits per quadrant event 4037.3
    fragment bits per quadrant event 4862.4, per input cluster 12.690
    largest error restored: pad 1, time 2 (Q4)
    stage cycles per quadrant event: mean 2333, largest 4757
    run time 2.5 s
    restored within half a step: 301522 of 301522, misses 0
    a_decode_check: pass

With `--forward` the 648,306 unassigned clusters also travel raw and are compared word for word,
with no miss. 94 quadrant events then go raw because the coded fragment is no longer smaller.

The peak rule is the vote engine's default at the time of the run (threshold 24, reach 6 by 4,
margin 2). A change there moves every figure above, so the run must be repeated with it.

## Time fit

The first version fitted the time line to the cluster nearest to each track on every row, over the
nearest track only, with one trim. Where two tracks share a window the picks alternate between
them, and the time residuals of many clusters of found tracks fell outside the window.
Each cluster now offers itself to its two nearest tracks, rows with two candidates are left out of
the first round, and two trims follow. All rows below are full runs of the command above.

| Time fit | Time window | Track clusters assigned | Bits per assigned cluster (from 512) | Fragment bits per quadrant event (from 512) |
|---|---|---|---|---|
| two candidates, one trim of 64 | 64 | 0.4365 | 22.02 | 3654.0 |
| two candidates, one trim of 512 | 96 | 0.4954 | 22.59 | 4055.2 |
| two candidates, trims of 512 and 64 | 64 | 0.4997 | 21.95 | 3976.7 |
| two candidates, trims of 512 and 64 (kept) | 96 | 0.5034 | 22.17 | 4037.3 |
| two candidates, trims of 512 and 64 | 125 | 0.5065 | 22.36 | 4090.6 |

A single trim of the whole range (16383) leaves 0.2212 assigned, so the least-squares line alone
follows the wrong clusters.

## Not met or not checked

Half of the clusters of primaries and loopers are assigned and the rest are dropped. The pad fit
still takes the clusters of neighbouring tracks, and a second pad fit would need another pass.
The steady-state figures rest on the 141 events after the first table switch. The cycle counts
are the stage model's, not an RTL simulation.

With `--corrupt` one bit in the middle of every coded fragment is flipped, and the check fails
as it must:

    restored within half a step: 225903 of 294700, misses 68797
    a_decode_check: FAIL

## Rerun with the row rule and the thresholds by quadrant

    build/model/bin/a_decode_check

    assigned 260872 (0.2606 of all clusters)
    bits per assigned cluster 27.60: track 2.80 row step 1.15 pad 3.52 time 3.02 charge 6.29 max charge 5.56 width 5.25
    from event 512 on: bits per assigned cluster 20.23, fragment bits per quadrant event 2515.5
    largest error restored: pad 1, time 2 (Q4)
    stage cycles per quadrant event: mean 2010, largest 5077
    restored within half a step: 260872 of 260872, misses 0
    a_decode_check: pass

The vote engine now counts rows and the peak thresholds are 30, 32, 33 and 33 by quadrant, so the
fragments carry fewer tracks (3.05 per coded fragment) and fewer clusters are assigned. Every
assigned cluster of the 1,000,874 is still restored within half a step. The figures earlier in
this record were made before those changes.

No fragment goes raw for more than 16 peaks any more (41 before). With `--forward` the 693,080
unassigned clusters travel raw and are compared word for word with no miss, and 163 quadrant
events go raw by size. With `--corrupt` the check still fails as it must:

    restored within half a step: 194801 of 254759, misses 59958
    a_decode_check: FAIL

| Figure | Threshold 24, cells counting clusters | Row rule, thresholds by quadrant |
|---|---|---|
| assigned clusters | 301,522 (0.301) | 260,872 (0.261) |
| track clusters assigned | 0.503 | 0.450 |
| bits per assigned cluster, from event 512 | 22.17 | 20.23 |
| fragment bits per quadrant event, from event 512 | 4,037 | 2,516 |
| raw fragments by peaks | 41 | 0 |
| stage cycles, mean and largest | 2,333, 4,757 | 2,010, 5,077 |

The time-fit table above was not rerun, so the register defaults rest on the earlier peak rule.
The stage cycles count no stall of the first pass. The test `test_variant_a` still bounds the
stage by 1,400 + (4 + f)N, looser than the 1,182 + (4 + f)N that the stages chapter uses.
