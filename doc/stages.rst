Quadrant pipeline stages and occupancy
======================================

Stages
------

Each quadrant pipeline runs on ``clk_core`` (90 MHz). An event passes through five stages in
order. Every stage holds one event at a time, except variant A, which holds two (below).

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
     - 1,844 + 4.97 N for one event alone and 3 N + 1,745 between events up to 394 clusters, at
       4 tracks and f = 0.25, because the fit and the coder overlap on consecutive events
     - two events, the fit's (offered by the hit list) and the coder's (taken from it), whose
       hit-list space is freed when the coder is done
   * - Variant B
     - 626 + N
     - the event's hit-list space, freed at its end

Between the peak stage, the windows stage and the variant stage there is a buffer of one peak list
each. A stage that has finished holds its event until the buffer behind it is free. The vote,
peak and window figures are those of the RTL, measured in the unit testbench of the vote engine and
in the simulation runs of the peak finder and the track windows. The variant figures are counted
from the RTL in the variant chapters.

A's figures are those of the variant A chapter, with f the fraction of clusters coded, at most 8
tracks and the code-length block spread over 16 events. The fit works on the event that the hit
list offers and the coder on the event before it. The fit's pass 1 and solves overlap the coder,
and the rest of the fit waits until the coder has made its last read of the prediction table.
An event alone takes the whole sequence, and events that follow closely start max(E, C') + L +
T + 2 cycles apart (variant A chapter). A's figures grow with the tracks (about 410 cycles per
track in the fit alone), and above 8 tracks passes 1 and 3 read each cluster twice and pass 2
takes four cycles per cluster. They count no stall of pass 1 and take pass 3 as the longer of its
reads and its coding, so they are lower bounds for events in which clusters lie inside more than
one window or coded clusters come in long runs. The fit releases the window store when pass 1
ends, so the window stage works on the next event during the rest of A.

B's check releases the window store and frees the event's space N + 9 cycles after it takes the
event, and the window stage takes its next peak list one cycle later. The window stage has a
single store and cannot work on the next event while B reads the store, so a window run and a
check take at most 616 + N + 10 cycles together, the 626 + N above.

Both variant stages share the hit list's read port with the vote stage, which has priority and
fetches at most one cluster in eight cycles while it votes. A read-limited pass (B's check, A's
pass 1 and pass 3 with up to 8 tracks) can therefore take up to one cycle in eight longer when the
vote stage is busy. Behind the vote stage, A's fit and coder take turns when both ask in one
cycle, so A's pass 1 and the pass 3 of the event before can each take up to twice their reads.
The figures above do not count either.

The link delivers at most one 64-bit word per 9 core cycles (10 M words/s). A frame of N clusters
occupies the link for 9 × (N + 2) + 4.5 cycles: the header and trailer words and the start and
end characters (2.25 cycles each).

The hit list is one circular buffer of 2,048 clusters shared by all events of the quadrant.
Clusters are written as they arrive, without waiting for an accumulator page, and the vote
engine reads them back. Headers and trailers do not take hit-list space. The hit list offers one
event or marker at a time to the variant stage. The stage takes it (``event_take``) to see the
next one, and the space of the oldest taken event is freed when the stage is done with it
(``event_done``). B works on the offered event and takes and frees it in one cycle at the end of
its check, so the space stays held while B reads it. A takes an event when its fit
hands it to the coder and frees it when the coder is done, so A holds at most two events.

Busy
----

Quadrant-space busy is asserted while the free space of the quadrant's link FIFO (512 words) and
hit list (2,048 clusters) together is below BUSY_SPACE, 1,088 words at reset. The front end sees
busy, finishes the event it is sending and then holds. The space left at the threshold must take
one whole event and every word behind it, the link-down and relock markers included. The budgets
chapter derives 1,043 words from the busy path, the front end's reaction and the link latency, so
the reset value is one maximum event of 1,024 plus a margin of 64 words, 45 more than needed.

Free words are not enough. The hit list keeps a queue of 16 entries, one for every event and
marker from its trailer or marker word until the variant stage frees it (``event_done``). A
trailer or marker that finds the queue full waits at the head of the link FIFO, and every word
behind it waits too, so a full event sent behind it overflows the FIFO while most of the hit list
is free. Entries leave no faster than one per peak scan (1,176 cycles), and an empty event takes
only 22.5 cycles of the link, so a run of small events fills the queue long before it fills any
buffer. The hit list therefore reports a free space of zero while 6 or more entries are in use.
The quadrant's free space is then at most the link FIFO's 508, and busy is asserted at any
BUSY_SPACE above that.

A threshold of 6 leaves 10 entries for what can still arrive once the count has reached it. Frames
are counted at their shortest, the 22.5 cycles of an empty event, within the busy latency of 121
core cycles (budgets chapter, Ring and busy).

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Entries arriving after the threshold is reached
     - Entries
   * - frames started within the busy latency, 121 / 22.5 rounded up
     - 6
   * - the frame in progress when the threshold is reached
     - 1
   * - link-down marker and relock marker
     - 2
   * - count read one cycle late through the hit list's free-space register
     - 1
   * - total
     - 10

The link receiver writes its markers whatever busy says. A link that is lost and relocked again
and again while the stage holds its entries fills the queue with markers, and further markers wait
in the link FIFO. Busy then stays asserted until those markers have entered the queue and fewer
than 6 entries are in use, so the next full event finds the FIFO empty. The table allows one loss
and relock within the busy latency. A link that is lost and relocked more than once in 1.3 us is
not covered.

The quadrant pipeline keeps the kind of every marker in flight in a queue of 32. A marker in flight
holds a hit-list entry, a word of variant A's output queue of four words or B's output slot, so at
most 20 are in flight and a marker never waits for that queue. A simulation check in the quadrant
pipeline reports a marker held by a full kind queue. With markers back to back and the output held,
the pipeline's testbench measures 17 markers in flight in B and 16 in A.

The model checks the margin by holding the variant output while events of 1,024, x, 1,024 and
1,024 clusters arrive back to back at 10 M words/s, for every x from 400 to 700, so that busy is
raised at every point of a frame. At the reset threshold no cluster is lost and at least 50 words
stay free (worst at x = 461). With a threshold of 1,024, 13 clusters are lost (x = 525). Both come
from the occupancy run below.

The entry threshold is checked with 36 and 40 empty or one-cluster events back to back at
10 M words/s, followed by a 1,024-cluster event. When busy comes only from a full queue, as it did
before, the events behind 36 or 40 empty events lose 128 clusters at a full link FIFO. From 6
entries in use nothing is lost, the link FIFO holds at most one word and at most 12 entries are in
use. The one-cluster events lose nothing in either case, because the queue fills more slowly.

Occupancy
---------

The stage model (``model/src/occupancy.cpp``) steps every core cycle and the link in quarter cycles,
with the reset busy threshold, busy from 6 of the 16 queue entries and a busy latency of 121 core
cycles (the busy path of the budgets chapter, the front end's reaction and the link). A trailer
takes a queue entry one cycle after the entry was freed, as in the RTL. Variant A is modelled as its
two parts. The fit takes an event from the window store and releases the store after pass 1. Its
early part may run while the coder holds the event before, its late part waits for that coder's last
table read, and its records are copied once the coder is free. The coder then holds the event and
its hit-list space until it is done. Every event is charged its own figures from the stage model of
the reference model (``a_stage_cycles``), which counts the parts of the variant A chapter. Pass 1
and pass 3 share the read port, so when an event's fit starts while the coder still reads, both
parts end no earlier than their reads one after the other. The windows stage takes 8 + 38 cycles per
peak. B keeps its figure of 626 + N, which holds the window run because B keeps the single store
while it checks.

All figures come from ``build/model/bin/occupancy`` (after ``make refmodel``, sources of this
change, nominal mix of 2,000 events, 14 s). The nominal cases use random triggers at the rate that
gives 7.5 M clusters/s for the quadrant's mean event size. On them A is charged the tracks, coded
clusters, code-length blocks and raw fragments of its own model run, 3.10 tracks per quadrant event
and 0.265 of the clusters coded. The earlier stage, fit and coder one after the other at a flat 4
tracks and f = 0.25, is run on the same triggers for comparison. Free is the least free space seen,
in words.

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
     - 1,772
     - 1.4 %
     - 0
     - 788
   * - Nominal q1, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,868
     - 0.7 %
     - 0
     - 692
   * - Nominal q2, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,798
     - 0.3 %
     - 0
     - 762
   * - Nominal q3, 7.5 M/s
     - A
     - on arrival
     - 1
     - 1,692
     - 0.1 %
     - 0
     - 868
   * - Nominal q0 to q3, 7.5 M/s, earlier stage at T = 4, f = 0.25
     - A
     - on arrival
     - 1
     - 1,784 to 1,916
     - 4.2 to 5.5 %
     - 0
     - 644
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
     - 1,620
     - 6.6 %
     - 0
     - 940
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 4, f = 0.6
     - A
     - on arrival
     - 1
     - 1,933
     - 27 %
     - 0
     - 627
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 4, f = 1
     - A
     - on arrival
     - 102
     - 2,048
     - 72 %
     - 0
     - 410
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 8, f = 0.25
     - A
     - on arrival
     - 1
     - 1,851
     - 22 %
     - 0
     - 709
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 16, f = 0.25
     - A
     - on arrival
     - 102
     - 2,048
     - 78 %
     - 0
     - 410
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 4, f = 0.25, 2 windows per cluster
     - A
     - on arrival
     - 1
     - 1,733
     - 14 %
     - 0
     - 827
   * - 1,024, 1, 100 repeated, 7.5 M/s, T = 4, f = 0.25, 4 windows per cluster
     - A
     - on arrival
     - 1
     - 1,961
     - 29 %
     - 0
     - 599
   * - 1,024, 1, 100 repeated, 7.5 M/s
     - B
     - on arrival
     - 1
     - 1,067
     - 0
     - 0
     - 1,493
   * - 480 repeated, 7.5 M/s, T = 16, f = 0.25
     - A
     - on arrival
     - 1
     - 1,920
     - 95 %
     - 0
     - 640
   * - 1,024 repeated, 7.5 M/s, T = 16, f = 0.25
     - A
     - on arrival
     - 1
     - 2,048
     - 71 %
     - 0
     - 512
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
     - 1,734
   * - Seven of 10 then 1,024, 10 M/s
     - A
     - on arrival
     - 1
     - 1,024
     - 8.0 %
     - 0
     - 1,536
   * - 36 empty then 1,024, 10 M/s, busy only at a full queue
     - A
     - on arrival
     - 512
     - 896
     - 43 %
     - 128
     - 1,664
   * - 36 empty then 1,024, 10 M/s
     - A
     - on arrival
     - 1
     - 1,024
     - 62 %
     - 0
     - 1,536
   * - 36 of 1 then 1,024, 10 M/s, busy only at a full queue
     - A
     - on arrival
     - 328
     - 1,035
     - 42 %
     - 0
     - 1,525
   * - 36 of 1 then 1,024, 10 M/s
     - A
     - on arrival
     - 1
     - 1,024
     - 61 %
     - 0
     - 1,536
   * - 1,024, 461, 1,024, 1,024, output held
     - A
     - on arrival
     - 462
     - 2,048
     - raised in event 1
     - 0
     - 50

A busy figure is the fraction of the run during which busy was asserted. Nothing is lost in any
case except the seven small events under the earlier policy and the empty events with busy only at
a full queue. Seven events of 10 clusters now raise busy from the sixth entry, without loss. On
the nominal mix A uses at most 5 queue entries (q0) and B at most 3, so the entry term adds no busy
there, and the worst sequences below use at most 4.

Worst legal sequences
~~~~~~~~~~~~~~~~~~~~~

The stage time grows with the clusters, the tracks, the coded fraction and the windows a cluster
falls in, so the worst sequences push each of them to its legal limit at 7.5 M clusters/s, 12
core cycles per cluster.

* Events of 1,024, 1 and 100 clusters repeated. A count of the vote engine is a number of rows,
  and a peak needs a count of at least the threshold (vote engine chapter, Banks and schedule and
  Peak rule), 30 to 33 rows at reset. A 1-cluster event therefore has no peak. A 100-cluster event
  holds at most three peaks whose tracks share no rows, and is charged min(T, 3) tracks. The
  1,024-cluster event is charged T of 4, 8 or 16 and f of 0.25 (the nominal mix codes 0.265), 0.6
  or 1, the largest possible. A code-length block goes with one event in 16.
* Events with 16 tracks, repeated. Sixteen peaks of 30 rows need 480 clusters when the tracks
  share no rows, and the 480-cluster and 1,024-cluster events are run. Crossing tracks can share
  rows, so 480 is not a strict least size. It does not matter here, because events of 16 tracks
  start 6,677 + 6 N cycles apart, which is longer than the 12 N cycles in which they arrive for
  every N below 1,113.
* Clusters in several windows. Pass 1 takes one cycle more for every window of a cluster beyond
  the first (the second above 8 tracks). A cluster can lie in at most T windows of its row, when
  the windows of all tracks overlap there, so the 1,024-cluster event of the first sequence is run
  at T = 4 with every cluster in 2 and in 4 windows.

Neither target of finding R6 is met by variant A, although the overlap of the fit and the coder
lowered every figure. On the nominal mix A raises busy for 0.1 to 1.4 % of the run, against 4.2 to
5.5 % for the earlier stage on the same triggers, and loses nothing. Busy then comes when large
events arrive close together. The space of an event is held from its first cluster to the end of
its coder, up to 20,050 cycles on q0, and busy is asserted while more than 1,472 words are in use.
B never raises busy.

On the first worst sequence at T = 4 and f = 0.25 A raises busy for 6.6 % of the run, against
9.9 % before. The overlap does not help there, because the cost is the latency of the 1,024-cluster
event and not the spacing of events. That event reaches the stage about 10,600 cycles after its
header (a vote paced by the link, the peak scan and 160 cycles of windows), and the stage takes
1,844 + 4.97 x 1,024 = 6,933 cycles for it alone, so it is done 17,956 cycles after its header
(the model's latency). The next 1,024-cluster event starts 13,500 cycles after the first, and the
words in use pass 1,472 at cycle 16,643. Avoiding busy on this sequence would need the stage to
finish a 1,024-cluster event of 4 tracks in about 1,300 cycles less. Pass 2 (2N), pass 3 (7 cycles per
coded cluster) and the time fit (246 per track) are the largest terms. Pass 2 takes two cycles per
cluster because each cluster updates the picks of two candidates through one read-modify-write
port, and pass 3 takes seven per coded cluster for the ports of the code table and the histogram,
so neither shortens without more block RAM ports. Busy grows with f (27 % at f = 0.6, 72 % at f =
1), with the tracks (22 % at 8, 78 % at 16) and with the windows per cluster (14 % at 2, 29 % at 4).
Above 4 tracks pass 3 reads each cluster once per four tracks, because a word of the prediction
table holds four tracks (variant A chapter, Memories and multipliers). Against a table of
eight-track words this raises busy from 20 % to 22 % at 8 tracks and from 76 % to 78 % at 16.
These synthetic cases charge every event as a coded fragment. Above f = 0.557 a 1,024-cluster
event of 4 tracks does not fit the fragment buffer of 512 words at 28 bits a coded cluster, so it
goes raw after coding and takes a second assignment pass and 2N + 8 words (variant A chapter), and
the figures at f = 0.6 and f = 1 are lower bounds.

Events with 16 tracks in every event cannot be sustained at 7.5 M clusters/s, because the fit
alone takes 6,660 + 6 N cycles. Busy is asserted for 95 % of the run at 480 clusters and 71 % at
1,024, without loss (69 % with eight-track table words). Meeting it would take a fit of well under 200 cycles per track, against 372
now, of which the time fit's three rounds take 246.

Under the earlier policy the hit list is written only by the vote stage, which needs a free
accumulator page. A run of small events ties both pages up in peak scans of 1,176 cycles each,
and the following full event waits in the link FIFO. Busy stays low because the hit list is
nearly empty. Five small events bring the FIFO to 475 words, and seven overflow it with 199
clusters lost and busy never asserted. Writing on arrival keeps the FIFO at one word in every
case.
