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
     - 8 + 38 per peak, at most 616
     - one peak list, and the window store until the variant stage releases it
   * - Variant A
     - 1,182 + (4 + f)N
     - the event's hit-list space, freed at its end
   * - Variant B
     - 639 + N
     - the event's hit-list space, freed at its end

Between the peak stage, the windows stage and the variant stage there is a buffer of one peak list
each. A stage that has finished holds its event until the buffer behind it is free. In A, f is the
fraction of clusters with a candidate track inside the pad window (variant A chapter). The vote,
peak and window figures are those of the RTL, measured in the unit testbench of the vote engine and
in the simulation runs of the peak finder and the track windows. A's figure comes from its stage
model in the variant A chapter. B's fixed 639 cycles are the check stage's 23 (host rectangles,
fragment header, pipeline) plus the 616 cycles of the window stage, which has a single window store
and so cannot work on the next event while B reads the store. The stage model of A counts no stall
of its first pass (variant A chapter), so A's figure is a lower bound for events in which clusters
lie inside more than two windows.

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
one whole event and every word behind it, the link-down marker included. The budgets chapter
derives 1,042 words from the busy path, the front end's reaction and the link latency, so the
reset value is one maximum event of 1,024 plus a margin of 64 words, 46 more than needed.

The model checks the margin by holding the variant output while events of 1,024, x, 1,024 and
1,024 clusters arrive back to back at 10 M words/s, for every x from 400 to 700, so that busy is
raised at every point of a frame. At the reset threshold no cluster is lost and at least 50 words
stay free (worst at x = 461). With a threshold of 1,024, 13 clusters are lost (x = 525). Both come
from the occupancy run below.

Occupancy
---------

The stage model (``model/src/occupancy.cpp``) steps every core cycle and the link in quarter
cycles, with the stage figures above and the reset busy threshold. All figures come from
``build/model/bin/occupancy`` (after ``make refmodel``, nominal mix of 2,000 events). The nominal
cases use random triggers at the rate that gives 7.5 M clusters/s for the quadrant's mean event
size, and A is run at f = 0.25. Free is the least free space seen, in words.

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
     - 1,494
     - 0.00 %
     - 0
     - 1,066
   * - Nominal q1, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,441
     - 0
     - 0
     - 1,119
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
     - 1,508
     - 0.00 %
     - 0
     - 1,052
   * - Nominal q0 to q3, 7.5 M/s
     - B
     - on arrival
     - 1
     - 1,110 to 1,381
     - 0
     - 0
     - 1,179
   * - 1,024, 1, 100 repeated, 7.5 M/s, f = 0.25
     - A
     - on arrival
     - 1
     - 1,467
     - 0
     - 0
     - 1,093
   * - 1,024, 1, 100 repeated, 7.5 M/s, f = 1
     - A
     - on arrival
     - 1
     - 1,552
     - 5.3 %
     - 0
     - 1,008
   * - 1,024, 1, 100 repeated, 7.5 M/s
     - B
     - on arrival
     - 1
     - 1,068
     - 0
     - 0
     - 1,492
   * - Five of 10 then 1,024, 10 M/s
     - A
     - by the vote stage
     - 475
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
     - 825
     - 0
     - 199
     - 1,724
   * - Seven of 10 then 1,024, 10 M/s
     - A
     - on arrival
     - 1
     - 1,034
     - 0
     - 0
     - 1,526
   * - 1,024, 461, 1,024, 1,024, output held
     - A
     - on arrival
     - 462
     - 2,048
     - raised in event 1
     - 0
     - 50

A 0.00 % entry means that busy was raised for a few cycles, under 0.005 % of the run. In the
nominal quadrants 0, 2 and 3 busy comes from bursts of large events under random triggers. The
front end held for a few events and nothing was lost.

Under the earlier policy the hit list is written only by the vote stage, which needs a free
accumulator page. A run of small events ties both pages up in peak scans of 1,176 cycles each,
and the following full event waits in the link FIFO. Busy stays low because the hit list is
nearly empty. Five small events bring the FIFO to 475 words, and seven overflow it with 199
clusters lost and busy never asserted. Writing on arrival keeps the FIFO at one word in every
case.

The worst legal sequence (events of 1,024, 1 and 100 clusters repeated at 7.5 M/s) raises no
busy and loses nothing for B, and for A at f = 0.25. If every cluster of the 1,024-cluster events
has a candidate (f = 1), A holds that event's space for 1,182 + 5 × 1,024 = 6,302 cycles after
the windows. The occupancy then reaches 1,552 and busy is asserted 5.3 % of the time, without
loss. A sweep of f with the same model (``simulate_occupancy`` with the occupancy tool's worst
sequence, run outside the tool and recorded in the model core run records) gives no busy up to
f = 0.29, 0.8 % busy at f = 0.4 and 2.3 % at f = 0.6. On the nominal mix the stage cycles of
``a_decode_check`` (2,010 per quadrant event at 3.05 tracks and 383.2 clusters) imply f = 0.39,
and the nominal quadrants run at f = 0.4 show the same busy and occupancy as at f = 0.25 within
13 words. The no-busy target of finding R6 is therefore met on the worst sequence only for events
whose f is at most 0.29. This is listed as an open point. Before the busy threshold rose from
1,040 to 1,088 and the stage figures were taken from the RTL, the same sequence raised no busy up
to f = 0.6.
