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
     - 4 + 38 per peak, at most 616
     - one peak list, and the window store until the variant stage releases it
   * - Variant A
     - 1,182 + (4 + f)N
     - the event's hit-list space, freed at its end
   * - Variant B
     - 639 + N
     - the event's hit-list space, freed at its end

Between the peak stage, the windows stage and the variant stage there is a buffer of one peak
list each. A stage that has finished holds its event until the buffer behind it is free. In A, f
is the assigned fraction. The vote, peak and window figures are those of the RTL, measured in
the unit testbenches and out-of-context runs. A's figure comes from its stage model in the
variant A chapter. B's fixed 639 cycles are the check stage's 23 (host rectangles, fragment
header, pipeline) plus the 616 cycles of the window stage, which has a single window store and
so cannot work on the next event while B reads the store. The occupancy model uses these figures
and a busy threshold of 1,088 free words (1,024 plus the 64 of the busy margin register), of which
the budgets chapter shows 1,042 are needed.

The link delivers at most one 64-bit word per 9 core cycles (10 M words/s). A frame of N clusters
occupies the link for 9 × (N + 2) + 4.5 cycles: the header and trailer words and the start and
end characters (2.25 cycles each).

The hit list is one circular buffer of 2,048 clusters shared by all events of the quadrant.
Clusters are written as they arrive, without waiting for an accumulator page, and the vote
engine reads them back. Headers and trailers do not take hit-list space. The space of an event
is freed when the variant stage finishes it.

Busy
----

Quadrant-space busy is asserted while the free space of the quadrant's link FIFO (512 words)
and hit list (2,048 clusters) together is below 1,024 + 16 words. The front end sees busy within
1 µs, finishes the event it is sending and then holds. The space must then absorb everything that
can still arrive.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Words
   * - Words that the link delivers during the busy latency of 1 µs (90 cycles / 9)
     - 10
   * - Header and trailer of the event that starts within the latency
     - 2
   * - Word in progress at the assertion
     - 1
   * - Gray-pointer synchronization of the FIFO fill level (two link cycles and one core cycle)
     - 3
   * - Margin
     - 16

The clusters of the event that starts within the latency (at most 1,024) make up the rest of the
threshold. The model checks the margin by holding the variant output while events of 1,024, x,
1,024 and 1,024 clusters arrive back to back, for every x from 400 to 700, so that busy is raised
at every point of a frame. With the margin of 16 no cluster is lost and at least 6 words stay
free. With no margin 9 clusters are lost.

Occupancy
---------

The stage model (``model/src/occupancy.cpp``) steps every core cycle and the link in quarter
cycles. All figures come from
``make refmodel BUILD=build/model_core/full && build/model_core/full/model/bin/occupancy``
(nominal mix of 2,000 events). The nominal cases use random triggers at the rate that gives
7.5 M clusters/s for the quadrant's mean event size. Free is the least free space seen, in words.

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
     - 1,500
     - 0
     - 0
     - 1,060
   * - Nominal q1, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,447
     - 0
     - 0
     - 1,113
   * - Nominal q2, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,798
     - 0.03 %
     - 0
     - 762
   * - Nominal q3, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,513
     - 0
     - 0
     - 1,047
   * - Nominal q0 to q3, 7.5 M/s
     - B
     - on arrival
     - 1
     - 1,025 to 1,299
     - 0
     - 0
     - 1,261
   * - 1,024, 1, 100 repeated, 7.5 M/s, f = 0.25
     - A
     - on arrival
     - 1
     - 1,473
     - 0
     - 0
     - 1,087
   * - 1,024, 1, 100 repeated, 7.5 M/s, f = 1
     - A
     - on arrival
     - 1
     - 1,558
     - 2.5 %
     - 0
     - 1,002
   * - 1,024, 1, 100 repeated, 7.5 M/s
     - B
     - on arrival
     - 1
     - 1,024
     - 0
     - 0
     - 1,536
   * - Five of 10 then 1,024, 10 M/s
     - A
     - by the vote stage
     - 407
     - 1,024
     - 0
     - 0
     - 1,535
   * - Five of 10 then 1,024, 10 M/s
     - A
     - on arrival
     - 1
     - 1,024
     - 0
     - 0
     - 1,536
   * - Seven of 10 then 1,024, 10 M/s
     - A
     - by the vote stage
     - 512
     - 927
     - 0
     - 97
     - 1,612
   * - Seven of 10 then 1,024, 10 M/s
     - A
     - on arrival
     - 1
     - 1,044
     - 0
     - 0
     - 1,516
   * - 1,024, 505, 1,024, 1,024, output held
     - A
     - on arrival
     - 506
     - 2,048
     - raised in event 1
     - 0
     - 6

The busy figure of the nominal quadrant 2 comes from a burst of large events under random
triggers. The front end held for a few events and nothing was lost.

Under the earlier policy the hit list is written only by the vote stage, which needs a free
accumulator page. A run of small events ties both pages up in peak scans of 1,024 cycles each,
and the following full event waits in the link FIFO. Busy stays low because the hit list is
nearly empty. Five small events bring the FIFO to 407 words, and seven overflow it with 97
clusters lost and busy never asserted. Writing on arrival keeps the FIFO at one word in every
case.

The worst legal sequence (events of 1,024, 1 and 100 clusters repeated at 7.5 M/s) raises no
busy and loses nothing for B, and for A at the nominal assigned fraction. If every cluster of the
1,024-cluster events is assigned (f = 1), A holds that event's space for 6,520 cycles after the
windows, the next full event has brought 432 clusters by then, and the occupancy reaches 1,558.
Busy is then asserted 2.5 % of the time, without loss. The model shows no busy for f up to 0.6.
The no-busy target of finding R6 is therefore met only for events whose assigned fraction is at most
0.6, and this is listed as an open point.
