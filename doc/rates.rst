Output rate
===========

The output rate is measured at the Ethernet port and counts every byte that the datagrams occupy
on the line. The specification's limit is 800 Mb/s on the nominal mix at the 20 kHz trigger rate,
and the design margin is 720 Mb/s, overflowed quadrants included.

Line accounting
---------------

One datagram with U bytes of UDP payload (the 16-byte datagram header and up to 1,456 record
bytes) occupies the line for

    8 + max(14 + 20 + 8 + U + 4, 64) + 12 bytes

(preamble and start delimiter, Ethernet header, IPv4 header, UDP header, payload, FCS with padding
to the minimum frame, inter-frame gap). A full datagram of 1,456 record bytes takes 1,538 bytes on
the line, so 94.7 % of the line carries record bytes. Padding never occurs, because a datagram
holds at least the 12 bytes of a record header. The rate is the line bytes of all datagrams of a
run times 8, divided by the run's events over 20 kHz.

At 720 Mb/s and 20 kHz an event may take 36,000 bits on the line. With 7.5 M clusters/s per
quadrant (1,500 clusters per event) that is 24 bits per input cluster, all headers included, and
26.7 bits at 800 Mb/s.

Two figures that contradict each other
--------------------------------------

Let f be the fraction of clusters on tracks that the vote engine finds and c the fraction of the
quadrant's pad area that the windows cover. Variant B keeps f + (1 − f)c of its input, as 64-bit
words. Its fragment, record and datagram headers and the line overhead add about 8.6 % on the
nominal mix (measured below: 25.69 bits per input cluster on the line for 0.370 × 64 = 23.65 bits
of kept clusters). B therefore stays at or below 24 bits per input cluster only if

    64 × 1.086 × (f + (1 − f)c) ≤ 24, that is f + (1 − f)c ≤ 0.345.

With c = 0.1 this gives f ≤ 0.27.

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
builder and the packetizer at the default MTU of 1,500. The vote engine runs with its reset
settings: cells that count rows, the peak thresholds of 30, 32, 33 and 33 by quadrant, a
neighbourhood of a ± 6 by n ± 4 and a window margin of 2. No host rectangles were set.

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
     - 564.6
     - 0.00 %
     - 4,604.5
     - 3.681
     - 25.69
     - 785.0 Mb/s
     - below 800, above the 720 margin
   * - A nominal (unassigned dropped)
     - 398.9
     - 0.00 %
     - 1,511.6
     - 1.528
     - 8.57
     - 261.9 Mb/s
     - met
   * - A with unassigned clusters forwarded raw
     - 1,527.8
     - 6.30 %
     - 10,551.8
     - 7.765
     - 58.59
     - 1,790.2 Mb/s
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

Variant B meets the specification's 800 Mb/s but misses the 720 Mb/s design margin on the nominal
mix. This is listed as a known issue. To meet 720 Mb/s, B must keep at most 0.345 × 1,527.8 = 527
clusters per event against the 564.6 it keeps, 7 % fewer. The vote engine
chapter evaluates the window and threshold options. Their effect on B:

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

The kept fractions, efficiencies and window figures come from ``build/model/bin/mix_stats
--events 1000`` with the options named in the vote engine chapter, and with ``--thresholds
30,32,33,33 --margin 0`` for the third row. The rates are from ``build/model/bin/tmc_model
--variant b`` with ``--threshold 30``, ``--margin 0`` and ``--threshold 34``, and the 785.0 Mb/s is
the nominal run above. An MTU of 576 (``--mtu 576``) raises B's rate to 856.7 Mb/s.

With thresholds by quadrant B meets the specification's 800 Mb/s at an efficiency 0.005 below a
single threshold of 30, and A falls from 413.4 to 398.9 assigned clusters per event (272.5 to
261.9 Mb/s, ``tmc_model --variant a --threshold 30`` against the nominal run). No setting that
keeps 0.98 of the found tracks' clusters in every quadrant and the present efficiency brings B
to 720 Mb/s. The 720 Mb/s margin is reached only at a track efficiency near 0.82 (threshold 34),
because the clusters that B must keep on tracks it finds, findable or not, are already about 0.28 of
its input. Every host rectangle adds the clusters inside it, about 64 bits times the background
density times its area.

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
