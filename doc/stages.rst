Quadrant pipeline stages and occupancy
======================================

Stages
------

Each quadrant pipeline runs on ``clk_core`` (90 MHz). An event passes through five stages in
order, and every stage holds one event at a time.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Stage
     - Cycles per event (N clusters)
     - Holds
   * - Link FIFO reader
     - one word per cycle
     - writes clusters into the hit list as they arrive
   * - Vote
     - 8N + 26
     - one accumulator page from its first cluster until the peak scan of that page ends
   * - Peak scan
     - 1,176 (1,024 reads, a 128-cycle tail for the last bank group, pipeline)
     - the page, cleared behind the scan
   * - Windows
     - 8 + 38 per peak (1 without a peak), at most 616
     - one peak list, and the window store until the variant stage releases it
   * - Variant A
     - 1,838 + 4.97 N at 4 tracks and f = 0.25
     - the event's hit-list space, freed at its end
   * - Variant B
     - 626 + N
     - the event's hit-list space, freed at its end

Between the peak stage, the windows stage and the variant stage there is a buffer of one peak list
each. A stage that has finished holds its event until the buffer behind it is free. The vote,
peak and window figures are those of the RTL, measured in the unit testbench of the vote engine and
in the simulation runs of the peak finder and the track windows. The variant figures are counted
from the RTL in the variant chapters.

A's figure is the fit and the coder of the variant A chapter one after the other, with f the
fraction of clusters coded, at most 8 tracks and the code-length block spread over 16 events. It
grows with the tracks (410 cycles per track in the fit alone), and above 8 tracks passes 1 and 3
read each cluster twice and pass 2 takes four cycles per cluster. It counts no stall of pass 1 and
takes pass 3 as the longer of its reads and its coding, so it is a lower bound for events in which
clusters lie inside more than one window or coded clusters come in long runs. The fit releases the
window store when pass 1 ends, so the window stage works on the next event during the rest of A.

B's check releases the window store and frees the event's space N + 9 cycles after it takes the
event, and the window stage takes its next peak list one cycle later. The window stage has a
single store and cannot work on the next event while B reads the store, so a window run and a
check take at most 616 + N + 10 cycles together, the 626 + N above.

Both variant stages share the hit list's read port with the vote stage, which has priority and
fetches at most one cluster in eight cycles while it votes. A read-limited pass (B's check, A's
pass 1 and pass 3 with up to 8 tracks) can therefore take up to one cycle in eight longer when the
vote stage is busy. The figures above do not count this.

The link delivers at most one 64-bit word per 9 core cycles (10 M words/s). A frame of N clusters
occupies the link for 9 × (N + 2) + 4.5 cycles: the header and trailer words and the start and
end characters (2.25 cycles each).

The hit list is one circular buffer of 2,048 clusters shared by all events of the quadrant.
Clusters are written as they arrive, without waiting for an accumulator page, and the vote
engine reads them back. Headers and trailers do not take hit-list space. The space of an event
is freed when the variant stage finishes it.

Busy
----

Quadrant-space busy is asserted while the free space of the quadrant's link FIFO (512 words) and
hit list (2,048 clusters) together is below BUSY_SPACE, 1,088 words at reset. The front end sees
busy, finishes the event it is sending and then holds. The space left at the threshold must take
one whole event and every word behind it, the link-down and relock markers included. The budgets
chapter derives 1,043 words from the busy path, the front end's reaction and the link latency, so
the reset value is one maximum event of 1,024 plus a margin of 64 words, 45 more than needed.

The model checks the margin by holding the variant output while events of 1,024, x, 1,024 and
1,024 clusters arrive back to back at 10 M words/s, for every x from 400 to 700, so that busy is
raised at every point of a frame. At the reset threshold no cluster is lost and at least 50 words
stay free (worst at x = 461). With a threshold of 1,024, 13 clusters are lost (x = 525). Both come
from the occupancy run below.

Occupancy
---------

The stage model (``model/src/occupancy.cpp``) steps every core cycle and the link in quarter
cycles, with the reset busy threshold and a busy latency of 121 core cycles (the busy path of the
budgets chapter, the front end's reaction and the link). The stage figures are the RTL's of the
variant chapters, which ``model/tools/occupancy.cpp`` sets for a given number of tracks T and
fraction f of coded clusters. All figures come from ``build/model/bin/occupancy`` (after
``make refmodel``, nominal mix of 2,000 events). The nominal cases use random triggers at the rate
that gives 7.5 M clusters/s for the quadrant's mean event size, and A is run at T = 4 and
f = 0.25 unless stated (the nominal mix has 3.05 tracks per coded fragment and codes 0.261 of its
clusters). Free is the least free space seen, in words.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 9 9 9 9 10

   * - Case
     - Variant
     - Hit list written
     - FIFO peak
     - Hit-list peak
     - Busy
     - Lost
     - Free
   * - Nominal q0, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,784
     - 4.9 %
     - 0
     - 776
   * - Nominal q1, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,857
     - 5.5 %
     - 0
     - 703
   * - Nominal q2, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,916
     - 4.2 %
     - 0
     - 644
   * - Nominal q3, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,854
     - 4.5 %
     - 0
     - 706
   * - Nominal q0 to q3, 7.5 M/s
     - B
     - on arrival
     - 1
     - 1,109 to 1,380
     - 0
     - 0
     - 1,180
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 4, f = 0.25
     - A
     - on arrival
     - 1
     - 1,622
     - 9.9 %
     - 0
     - 938
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 4, f = 1
     - A
     - on arrival
     - 102
     - 2,048
     - 81 %
     - 0
     - 410
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 8, f = 0.25
     - A
     - on arrival
     - 102
     - 2,048
     - 79 %
     - 0
     - 410
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 16, f = 0.25
     - A
     - on arrival
     - 202
     - 2,048
     - 88 %
     - 0
     - 310
   * - 1,024, 1, 100 repeated, 7.5 M/s
     - B
     - on arrival
     - 1
     - 1,067
     - 0
     - 0
     - 1,493
   * - Five of 10 then 1,024, 10 M/s
     - A
     - by the vote stage
     - 475
     - 1,024
     - 0
     - 0
     - 1,525
   * - Five of 10 then 1,024, 10 M/s
     - A
     - on arrival
     - 1
     - 1,034
     - 0
     - 0
     - 1,526
   * - Seven of 10 then 1,024, 10 M/s
     - A
     - by the vote stage
     - 512
     - 835
     - 0
     - 199
     - 1,704
   * - Seven of 10 then 1,024, 10 M/s
     - A
     - on arrival
     - 1
     - 1,054
     - 0
     - 0
     - 1,506
   * - 1,024, 461, 1,024, 1,024, output held
     - A
     - on arrival
     - 462
     - 2,048
     - raised in event 1
     - 0
     - 50

A busy figure is the fraction of the run during which busy was asserted. On the nominal mix A
raises busy for 4.2 to 5.5 % of the run in every quadrant, when large events come close together
under random triggers, and nothing is lost. The stage is charged 4 tracks per event there, more
than the nominal mix's 3.05, and each track adds about 420 cycles. B never raises busy there.

Under the earlier policy the hit list is written only by the vote stage, which needs a free
accumulator page. A run of small events ties both pages up in peak scans of 1,176 cycles each,
and the following full event waits in the link FIFO. Busy stays low because the hit list is
nearly empty. Five small events bring the FIFO to 475 words, and seven overflow it with 199
clusters lost and busy never asserted. Writing on arrival keeps the FIFO at one word in every
case.

The worst legal sequence (events of 1,024, 1 and 100 clusters repeated at 7.5 M/s) raises no busy
and loses nothing for B. For A it loses nothing but raises busy 9.9 % of the time even at 4 tracks
and f = 0.25. The variant stage holds the 1,024-cluster event for 1,838 + 4.97 x 1,024 = 6,926
cycles after its vote (8,218), scan (1,176) and windows (616), so the event keeps its space for
about 17,970 cycles from its header (the model's latency figure), longer than the 13,500 cycles of
one repeat. The next large event then arrives while it is still held, and more than 1,472 words are
in use. The same sequence at 4 tracks gives 12.9 % busy at f = 0.3, 18.8 % at f = 0.4 and 24.7 % at
f = 0.5. At f = 0.6 one repeat takes the stage 14,206 cycles, more than the 13,500 in which it
arrives, and busy is asserted for 75 % of the run. The stage figure also passes 13,500 cycles a
repeat from 6 tracks in every event at f = 0.25 (13,615), and busy is asserted for 79 % of the run
at 8 tracks and 88 % at 16. The model gives every event the same T, so a 1-cluster event, which
cannot make a peak, is charged the fit of T tracks as well. The no-busy target of finding R6 is
therefore not met by the RTL of variant A on the worst sequence, and it is listed as an open point.
The time fit's 246 cycles per track, the conformal solve's 88 and the coder's seven cycles per
coded cluster are the largest terms.
