# Independent check of variant B's selection

`model/tools/b_selection_check.cpp` recomputes variant B's selection from the specification alone
and compares it with the fragments that the reference model writes. It reads the model's cluster
file and record file (formats of the event builder chapter) and the host rectangle file, and
includes no header of the reference model. The Makefile's tool rule links the model library, but
no symbol of it is used. For every quadrant event the checker builds its own accumulator with the
row rule, finds the peaks (a ± 6 by n ± 4, the tie rule by key, thresholds 30, 32, 33 and 33, at
most 16 in scan order and overflow above 16), computes TA, TK and H from the formulas of the vote
engine chapter with margin 2, and evaluates the selection rule of the variant B chapter. It then
requires that the fragment's peak list equals its own, that the type and overflow flag agree,
that the host generation is the expected one, and that the kept clusters are exactly the
clusters inside a region, in arrival order. An overflowed quadrant event must keep every cluster.

Before it reads any file the checker compares its tables with the figures that the vote engine
chapter gives (npads, G, A and S at their corners, the worked example of row 0 and pad 464, the
ranges of TA, TK and H). It also refuses to run when an H argument lies within 10^-6 of an integer,
because the ceiling would then depend on the order of the floating-point operations. It exits
with 1 on any mismatch or when fewer than `--minimum` clusters (1,000,000 by default) of quadrant
events that did not overflow were checked, and with 2 on a missing file, an unparsed line or a
malformed record or fragment. The last line reads `b_selection_check: N passed, N failed` and
counts quadrant events.

`tmc_model` reads host rectangles only when `--host` is given. It then writes all of them into the
shadow tables and commits them for event 0, so every fragment carries generation 1. Without
`--host` no rectangle is set and the generation is 0. The checker expects the same, and its
`--hosts` option reads the same file format.

## Commands

The model and the checker were built from commit e5efd97 with `make refmodel BUILD=build/b_check`
(tools in `build/b_check/model/bin`, written `bin` below).

```
bin/tmc_model --variant b --events 1000 --host tests/cases/nominal_mix.hosts \
    --clusters clusters.txt --records records.bin
bin/b_selection_check --clusters clusters.txt --records records.bin \
    --hosts tests/cases/nominal_mix.hosts
```

The model takes 3.8 s and the checker 1.6 s on one core. The same pair was run with
`--threshold 8` on both tools, which makes 7.8 % of the quadrant events overflow, and without host
rectangles.

## Results

| Run | Clusters checked (no overflow) | Overflowed quadrant events | Kept by the rule | Kept by the model | Wrongly kept | Wrongly dropped | Peak-list mismatches | Quadrant events failed |
|---|---|---|---|---|---|---|---|---|
| nominal, host rectangles | 1,527,795 | 0 | 581,970 | 581,817 | 5 | 158 | 0 | 153 of 4,000 |
| threshold 8, host rectangles | 1,390,338 | 312 (137,457 clusters) | 991,147 | 990,864 | 5 | 288 | 0 | 259 of 4,000 |
| nominal, no host rectangles | 1,527,795 | 0 | 564,721 | 564,565 | 5 | 161 | 0 | 156 of 4,000 |

The check fails on the nominal mix. Every peak list agrees, including the 312 overflowed quadrant
events, and so do the types, the overflow flags, the host generations and the order of the kept
clusters. Every disagreement is a cluster one Q4 step inside or outside the edge of a peak window.
The first cases of the nominal run:

```
event 6 quadrant 1: cluster 615 (490caeda013a2293, row 73, pad 202) dropped, inside peak (27, 55) pads 202 to 274
event 12 quadrant 2: cluster 260 (5c52dc5741661e9b, row 92, pad 1325) dropped, inside peak (12, 87) pads 1325 to 1411
event 24 quadrant 3: cluster 142 (843eedbac0050089, row 132, pad 1006) dropped, inside peak (1, 80) pads 886 to 1006
event 134 quadrant 2: cluster 164 (57569c87015f1ed4, row 87, pad 1385) kept, outside every region, nearest window peak (5, 93) pads 1302 to 1384
event 155 quadrant 1: cluster 224 (3c484831c2964a5b, row 60, pad 1156) kept, outside every region, nearest window peak (63, 49) pads 1093 to 1155
event 343 quadrant 2: cluster 40 (4f01bf3641dd211c, row 79, pad 27) kept, outside every region, nearest window peak (1, 71) pads 28 to 104
```

## Findings

The model's windows differ from the formulas of the vote engine chapter in two ways. The checker
was not changed to follow the model, because the chapter states both formulas and neither was
shown to be misread.

The wrongly dropped clusters lie on seven rows, at both edges of a window. With the window centres
of the unrounded slope below, the kept and dropped clusters of the nominal run fix the model's H
on every one of the 152 rows. It equals the chapter's H except on these rows, where it is one
step smaller:

| Row | 16 (R/6 mm)(1/512 + 1.1 R 0.0125/4 + 0.00045) | H by the chapter | H of the model |
|---|---|---|---|
| 73 | 33.0088 | 34 | 33 |
| 84 | 37.0110 | 38 | 37 |
| 92 | 40.0610 | 41 | 40 |
| 97 | 42.0268 | 43 | 42 |
| 102 | 44.0385 | 45 | 44 |
| 114 | 49.0535 | 50 | 49 |
| 132 | 57.0710 | 58 | 57 |

These arguments lie just above an integer, but rows with similar fractions (row 49 at 25.047,
row 76 at 34.078) agree, so the difference is not a tolerance in the ceiling. Either the model or
the chapter's formula for H must change. A narrower window on these rows also drops clusters that
the chapter's H was derived to keep.

The five wrongly kept clusters, and four of the dropped ones, come from TA and TK. The chapter
gives k = 1.0077. The slope that minimises the largest error of k φ against tan φ over ±10
degrees is 1.0077015 (largest error 0.00045 rad), and with that value 5 of the 9,728 TA entries
and 30 of the 19,456 TK entries round differently. The model's centres are consistent with the
unrounded slope. The chapter should give k to enough digits to fix every table entry, or the
model should use 1.0077.

A diagnostic copy of the checker, with k = 1.0077015 and H lowered by one on the seven rows (built
in `build/b_check/scratch`, not committed), finds no mismatch in any of the three runs above. So
nothing else in the rule, the row rule, the peak finder or the fragment disagrees over these runs.

The variant B chapter says that the independent check covers the rule but not the tables. This
checker computes the tables as well, and that sentence no longer describes it.

## Failure on bad input

| Input | Wrongly kept | Wrongly dropped | Peak-list mismatches | Failed | Exit |
|---|---|---|---|---|---|
| nominal records as written | 5 | 158 | 0 | 153 | 1 |
| last cluster of the first non-empty fragment removed, lengths fixed | 5 | 159 | 0 | 154 | 1 |
| bit 31 of the first peak-list word flipped | 5 | 158 | 1 | 154 | 1 |
| checker run with `--margin 1` | 3,966 | 0 | 0 | 2,055 | 1 |
| checker run with `--margin 3` | 0 | 4,343 | 0 | 2,209 | 1 |
| record file cut at 1,000,000 bytes | | | | parse error | 2 |
| missing cluster file | | | | cannot open | 2 |

The removed cluster is the first case reported (`event 0 quadrant 0: cluster 416 (253e3d8100e70f94,
row 37, pad 995) dropped, inside peak (61, 51) pads 985 to 1033`), and the diagnostic copy reports
exactly this one mismatch on that file. The altered record was made with

```
python3 - records.bin records_drop.bin <<'EOF'
import struct, sys
data = open(sys.argv[1], 'rb').read()
words = list(struct.unpack('>%dI' % (len(data) // 4), data))
record = 0
while words[record + 5] & 0x7ff == 0:
    record += words[record + 2] >> 16
end = record + 5 + (words[record + 3] & 0xffff)
del words[end - 2:end]
words[record + 3] -= 2
words[record + 5] -= 1
words[record + 2] -= 2 << 16
open(sys.argv[2], 'wb').write(struct.pack('>%dI' % len(words), *words))
EOF
```

## Not checked

- The receiver flags (W0 bits 17 to 25) are not compared. The model sets no link error and the
  nominal mix reaches no cut at 1,024 clusters.
- The host set is committed once, for event 0. Commits during a run, refused commits and the
  generation wrap are covered only by the model's own unit test.
- Host rectangles outside the quadrant's rows are refused by `tmc_model`'s loader, so the rule
  that they still keep clusters of other rows is not exercised.
- The nominal mix never overflows. Overflow and the 16-peak limit were exercised only with
  `--threshold 8`.
- Where two input clusters have the same 64-bit word, the classification of a mismatch into kept
  and dropped can pick the wrong one of the pair. The pass or fail verdict does not depend on it.
- The check is not part of `make test`.

## Rate with host rectangles

For the nominal run with the two host rectangles per quadrant of the geometry chapter,
`tmc_model` printed 808.1 Mb/s at the port, above the specification's 800 Mb/s. Without host
rectangles it printed 785.0 Mb/s, the figure of the rate chapter, which was measured with no host
rectangles.

## Resolution of the two findings

The vote engine chapter now defines k and the tangent error e as the bisection result that the
tables use (k = 1.00770151, e = 0.00044989 rad, printed rounded), and H with 1 / cos T for the
largest turn T = 0.25 rad + 10° (1.0974) in place of the rounded 1.1. The checker computes k and e by
its own bisection from that definition. The same commands then gave

    b_selection_check: 4000 passed, 0 failed

over 1,527,795 clusters, with the nominal host rectangles. The check runs in `make test`.
