Output rate
===========

The output rate is measured at the Ethernet port and counts every byte that the datagrams occupy
on the line. The specification's limit is 800 Mb/s on the nominal mix at the 20 kHz trigger rate,
and the design margin is 720 Mb/s, overflowed quadrants included.

The board is specified for the nominal configuration: the register reset values of the interface
chapter, an MTU of 9,000 written by the host, and the nominal host rectangles of the geometry
chapter. It needs a network whose switches and host interface carry frames of 9,018 bytes. At the
reset MTU of 1,500 variant B exceeds 800 Mb/s with the nominal host rectangles.

Line accounting
---------------

One datagram with U bytes of UDP payload (the 16-byte datagram header and up to MTU − 44 record
bytes) occupies the line for

    8 + max(14 + 20 + 8 + U + 4, 64) + 12 bytes

(preamble and start delimiter, Ethernet header, IPv4 header, UDP header, payload, FCS with padding
to the minimum frame, inter-frame gap). A full datagram takes 1,538 bytes on the line for 1,456
record bytes at an MTU of 1,500 (94.7 %), and 9,038 bytes for 8,956 record bytes at 9,000 (99.1 %).
Every record starts a new datagram, so a record shorter than a full datagram pays the whole 82
bytes of framing and headers. Padding never occurs, because a datagram holds at least the 12 bytes
of a record header. The rate is the line bytes of all datagrams of a run times 8, divided by the
run's events over 20 kHz.

At 720 Mb/s and 20 kHz an event may take 36,000 bits on the line. With 7.5 M clusters/s per
quadrant (1,500 clusters per event) that is 24 bits per input cluster, all headers included, and
26.7 bits at 800 Mb/s.

Two figures that contradict each other
--------------------------------------

Let f be the fraction of clusters on tracks that the vote engine finds and c the fraction of the
quadrant's pad area that the windows cover. Variant B keeps f + (1 − f)c of its input, as 64-bit
words. Its fragment, record and datagram headers and the line overhead add 8.6 % on the nominal
mix at an MTU of 1,500 (measured below: 25.69 bits per input cluster on the line for 0.370 × 64 =
23.65 bits of kept clusters, without host rectangles) and 3.8 % at 9,000 (24.55 bits). B therefore
stays at or below 24 bits per input cluster only if

    64 × 1.086 × (f + (1 − f)c) ≤ 24, that is f + (1 − f)c ≤ 0.345 at an MTU of 1,500,
    64 × 1.038 × (f + (1 − f)c) ≤ 24, that is f + (1 − f)c ≤ 0.361 at 9,000.

With c = 0.1 this gives f ≤ 0.27 and f ≤ 0.29.

Variant A codes an assigned cluster in about 18 bits. If the unassigned clusters left raw, A would
need

    18 f + 64 (1 − f) ≤ 24 / 1.086 = 22.1, that is f ≥ 0.91,

and still f ≥ 0.87 with no overhead at all, well above 0.8. With a compact code of about 33 bits
for an unassigned cluster A would need f ≥ 0.73 at the margin (f ≥ 0.42 at 800 Mb/s with no
overhead), near 0.5 at best. B needs f ≤ 0.27 and A needs f above 0.4 to 0.9, so no mix satisfies
both figures. The external figure (800 Mb/s, with 720 Mb/s as the design margin) is kept, the
nominal mix is background dominated with about a quarter of its clusters on findable tracks, and
variant A drops the unassigned clusters in its nominal configuration. A register bit (A_CONTROL
bit 0) forwards them raw, for tests and low-rate runs only.

Model results
-------------

The figures below come from ``build/model/bin/rates`` (``make refmodel`` first), which runs the
nominal mix (seed 1, 1,000 events, 1,527.8 clusters per event) through both variants, the event
builder and the packetizer. The vote engine runs with its reset settings: cells that count rows,
the peak thresholds of 30, 32, 33 and 33 by quadrant, a neighbourhood of a ± 6 by n ± 4 and a
window margin of 2. The tool runs the nominal configuration by default, and ``--mtu 1500`` and
``--no-host`` give the other three columns. Each figure is from the sources of this change.

.. list-table::
   :header-rows: 1

   * - Run
     - MTU 9,000, host rectangles (nominal)
     - MTU 9,000, none
     - MTU 1,500, host rectangles
     - MTU 1,500, none
   * - B, rate
     - 772.4 Mb/s
     - 750.3 Mb/s
     - 808.1 Mb/s
     - 785.0 Mb/s
   * - B, line bits per input cluster
     - 25.28
     - 24.55
     - 26.45
     - 25.69
   * - B, datagrams per event
     - 1.038
     - 1.033
     - 3.757
     - 3.681
   * - A (unassigned dropped), rate
     - 255.0 Mb/s
     - 255.0 Mb/s
     - 261.9 Mb/s
     - 261.9 Mb/s
   * - Verdict for B
     - below 800, above 720
     - below 800, above 720
     - above 800
     - below 800, above 720

Variant A meets the margin in every column. The nominal configuration in detail:

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters out per event
     - Overflowed quadrant events
     - Record bytes per event
     - Datagrams per event
     - Line bits per input cluster
     - Rate
     - Verdict
   * - B nominal
     - 581.8
     - 0.00 %
     - 4,742.5
     - 1.038
     - 25.28
     - 772.4 Mb/s
     - below 800, above the 720 margin
   * - A nominal (unassigned dropped)
     - 398.9
     - 0.00 %
     - 1,511.6
     - 1.000
     - 8.34
     - 255.0 Mb/s
     - met
   * - A with unassigned clusters forwarded raw
     - 1,527.8
     - 6.30 %
     - 10,551.8
     - 1.753
     - 56.01
     - 1,711.3 Mb/s
     - above 800 (not a nominal configuration)

The peak overflow rate on this run is 0 of 4,000 quadrant events. A keeps
25.1 bits per assigned cluster over the whole run, table warm-up included. The raw fragments of
the forwarding run are quadrant events whose coded fragment would not be smaller than the raw one.

With the same thresholds the vote engine chapter's tool (``build/model/bin/mix_stats --events 1000
--thresholds 30,32,33,33``) gives f = 0.230 and c = 0.131. A uniform background would then make B
keep 0.331 of its input, but B keeps 0.369. The tool's split of the kept clusters by peak class
gives the reason. Per quadrant event the windows keep 141.1 clusters: 88.0 on findable tracks,
30.0 on primaries that are not findable, and 23.2 of noise, curlers and loopers. The windows of
0.51 peaks per quadrant event belong to primaries that are not findable, 0.41 of them with an
emission angle outside the accumulator's range. These tracks cross the whole quadrant, and in a
band of 38 rows their segments cannot be told from findable ones, so every peak rule that keeps
the findable tracks keeps them as well. Together with the background in the found tracks' windows
(29.1 per quadrant event) they make up the excess over the uniform estimate.

Variant B meets the specification's 800 Mb/s in the nominal configuration but misses the 720 Mb/s
design margin in every configuration. This is listed as a known issue. To meet 720 Mb/s at an MTU
of 9,000, B must keep at most 0.361 × 1,527.8 = 552 clusters per event against the 581.8 it keeps
with the host rectangles, 5 % fewer. The studies below were made without host rectangles at an
MTU of 1,500, where the bound is 0.345 × 1,527.8 = 527 against 564.6. The vote engine chapter
evaluates the window and threshold options. Their effect on B:

.. list-table::
   :header-rows: 1

   * - Setting
     - Kept fraction
     - Track efficiency
     - Found tracks' clusters in window
     - Rate
   * - single threshold 30, margin 2
     - 0.388
     - 0.894
     - 0.990
     - 824.2 Mb/s
   * - thresholds 30, 32, 33, 33 by quadrant (nominal)
     - 0.369
     - 0.889
     - 0.991
     - 785.0 Mb/s
   * - thresholds by quadrant, ``--margin 0``
     - 0.364
     - 0.887
     - 0.990
     - 773.2 Mb/s
   * - sub-bin refinement of the curvature, threshold 30
     - 0.343
     - 0.861
     - 0.933
     - not run
   * - thresholds 31, 32, 33, 33 and curvature term × 0.6
     - 0.343
     - 0.875
     - 0.986 (q3 0.974)
     - not run
   * - uniform threshold 34
     - 0.329
     - 0.817
     - 0.991
     - 700.4 Mb/s

The kept fractions, efficiencies and window figures come from ``build/model/bin/mix_stats --events
1000`` with the options named in the vote engine chapter, and with ``--thresholds 30,32,33,33
--margin 0`` for the third row. The rates are from ``build/model/bin/tmc_model --variant b`` with
``--threshold 30``, ``--margin 0`` and ``--threshold 34`` at the tool's default MTU of 1,500, and
the 785.0 Mb/s is the run at that MTU without host rectangles above. An MTU of 576 (``--mtu 576``)
raises B's rate to 856.7 Mb/s.

With thresholds by quadrant B meets the specification's 800 Mb/s at an efficiency 0.005 below a
single threshold of 30, and A falls from 413.4 to 398.9 assigned clusters per event (272.5 to
261.9 Mb/s, ``tmc_model --variant a --threshold 30`` against the nominal run). No setting that
keeps 0.98 of the found tracks' clusters in every quadrant and the present efficiency brings B
to 720 Mb/s. The 720 Mb/s margin is reached only at a track efficiency near 0.82 (threshold 34),
because the clusters that B must keep on tracks it finds, findable or not, are already about 0.28 of
its input. Every host rectangle adds the clusters inside it, about 64 bits times the background
density times its area.

Header fields
-------------

In the nominal configuration a B event costs 4,742.5 record bytes and 85.1 bytes of datagram
headers, framing and gap (``rates`` prints the split):

=====================================  ================  ===========
Part                                   Bytes per event   Rate
=====================================  ================  ===========
kept clusters, 581.8 of 8 bytes        4,654.4           744.7 Mb/s
record header (H0 to H2)               12.0              1.9 Mb/s
fragment W0 and W1, four fragments     32.0              5.1 Mb/s
P0 and peak lists                      44.1              7.1 Mb/s
datagram headers (D0 to D3)            16.6              2.7 Mb/s
Ethernet, IP, UDP, FCS, gap            68.5              11.0 Mb/s
total                                  4,827.6           772.4 Mb/s
=====================================  ================  ===========

The kept clusters alone take 744.7 Mb/s (722.7 Mb/s without host rectangles), so no change of the
headers can bring B to 720 Mb/s. Two fields repeat the record header's event number, W1 in every
fragment and D2 in every datagram. Dropping both would save 16 + 4 × 1.038 = 20.2 bytes per event,
3.2 Mb/s or 0.4 % (5.0 Mb/s at an MTU of 1,500). The merge matches fragments to records by W1, and
the host checks the continuation of a record by D2, so the record and datagram formats stay as
they are. The peak list is what the host needs to rebuild the windows, and the other fields hold
flags, lengths and offsets that no other field carries.

Second mix
----------

The peak thresholds, the neighbourhood and the window margin were chosen on the nominal mix
itself. ``tests/cases/second_mix.txt`` holds the same parameters drawn with seed 2 (``make
second-mix`` writes it, and ``make tables-check`` compares it with that command's output). No
threshold or window setting has been chosen on it. ``rates --mix tests/cases/second_mix.txt`` with
the same four configurations gives:

.. list-table::
   :header-rows: 1

   * - Run
     - MTU 9,000, host rectangles (nominal)
     - MTU 9,000, none
     - MTU 1,500, host rectangles
     - MTU 1,500, none
   * - B, rate
     - 768.1 Mb/s
     - 746.0 Mb/s
     - 803.8 Mb/s
     - 780.6 Mb/s
   * - B, line bits per input cluster
     - 25.28
     - 24.55
     - 26.45
     - 25.68
   * - A (unassigned dropped), rate
     - 250.3 Mb/s
     - 250.3 Mb/s
     - 257.0 Mb/s
     - 257.0 Mb/s

The second mix has 1,519.5 clusters per event against 1,527.8, which lowers every rate by about
0.5 %. The line bits per input cluster equal those of the nominal mix, and ``mix_stats --mix
tests/cases/second_mix.txt --events 1000 --thresholds 30,32,33,33`` gives a track efficiency of
0.893 (0.889 on the nominal mix), f = 0.228 (0.230), c = 0.130 (0.131), a kept fraction of 0.370
(0.369) and 0.991 of the found tracks' clusters inside their windows (0.991). The thresholds
therefore behave on an independent draw as on the mix they were chosen on. Both mixes are drawn
from one set of parameters, so this says nothing about a mix with other physics.

Selection check
---------------

``build/model/tests/test_variant_b_selection`` (part of ``make test``) checks the selection rule
of the variant B chapter over the nominal mix, with a synthetic host set per generation number:

    events 653, quadrant events 2612, overflowed 0 (0.00 %)
    clusters 1000874, checked outside overflow 1000874, kept 397692 (39.73 %), by host rectangles only 14671
    clusters in overflowed quadrant events 0
    wrongly kept 0, wrongly dropped 0, order errors 0, format errors 0, 3.3 s
    test_variant_b_selection: 7 passed, 0 failed

No quadrant event overflowed on this run, so the whole-quadrant region was checked only by the
unit test.

The independent checker of the selection (``b_selection_check``, the selection check record) was
also run on the second mix with the nominal host rectangles, after ``tmc_model --variant b --mix
tests/cases/second_mix.txt --events 1000 --host tests/cases/nominal_mix.hosts``. It checked
1,519,545 clusters outside overflow, kept 578,640 by the rule and in the fragments alike, and found
no cluster wrongly kept or dropped (``b_selection_check: 4000 passed, 0 failed``).
