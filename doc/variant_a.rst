Variant A: track-model compression
==================================

The variant A stage replaces the clusters of every found track by the track's parameters and the
coded residuals of its clusters. It reads the stored event from the hit list three times. The
first pass selects the clusters inside each peak's track windows and fits a line in conformal
space. The second pass compares every cluster with the fitted pads and collects the clusters that
feed a straight line of time against arc length. The third pass assigns clusters to tracks,
quantizes their residuals and codes them with canonical Huffman tables that adapt to the data.
The packer writes one fragment per quadrant and event. Every figure below is integer arithmetic,
and ``>>`` is an arithmetic shift (floor). Divisions truncate toward zero.

The reference model holds the arithmetic in ``model/src/fit.cpp``, the stage in
``model/src/variant_a.cpp``, the codes in ``model/src/huffman.cpp`` and the host decoder in
``model/src/decoder_a.cpp``. The RTL must match it bit for bit.

Stage sequence and cycles
-------------------------

A track is a peak of the vote engine, in peak order, so track k is the k-th peak (T tracks, at
most 16). N is the number of clusters in the event and A the number of clusters coded. The stage
has two parts that work on consecutive events. The fit (passes 1 and 2 with the solves, the
prediction and the time fit) works on the event that the hit list offers. The coder (pass 3, the
stream and the fragment) works on the event before it, which the stage has already taken from the
hit list. The figures below are counted from the RTL.

================================  =========================================  ===========================================
Step                              Cycles                                     Resources
================================  =========================================  ===========================================
Start and selection (pass 1)      bN + 18 to bN + 20, plus one cycle for     8 windows compared per cycle, one sum
                                  each window of a cluster beyond the b-th   update per cycle, 7 multipliers
Conformal solve                   88 per track (30 on the fallback), plus 1  product unit of 2 multipliers, divider
Wait for the prediction table     until the coder of the event before has    none
                                  made its last table read, else 0
Fine prediction                   38 P + 17                                  10 multipliers (2 of pass 1), one entry
                                                                             per cycle
Candidates and picks (pass 2)     2bN + 11 to 2bN + 13 (1 without            4 tracks compared per cycle, one cluster
                                  clusters)                                  every 2b cycles
Time fit, three rounds            246 T + 45 at most (T of 2 or more), 381   one pick read per cycle, 3 multipliers,
                                  for one track, plus second sweeps in       the solver
                                  round 0
Final times                       38 T + 5                                   one row per cycle, 1 multiplier
Record copy and handover          T + 2 once the coder is free, 1 for an     one record read per cycle, record buffer
                                  event that is not fitted
Coder start and track records     6 T + 5, one more when a table goes live   one record read per track, six chunks of
                                                                             at most 16 bits
Code lengths                      409 when the block is sent, else 0         one length per cycle
Assignment and coding (pass 3)    max(qN, 7 A) + 13 at least, at most        one cluster read every q cycles, one
                                  qN + 7 A + 15                              table read per four tracks, one symbol
                                                                             coded per cycle
Packer drain and size check       9                                          packer, registered size checks
Header, stream and release        W + 8                                      one fragment word per cycle
Raw after coding (buffer or       a second pass of max(bN, 7 A) + 13 that    the assignment pass, then one fragment
size), in place of the stream     takes the symbols out of the histogram,    word per cycle
                                  then 2 N + 8 words
================================  =========================================  ===========================================

Here b is 1 for up to 8 tracks and 2 above, because the window store serves eight tracks per read
and pass 2 compares four tracks per cycle. q is ceil(T / 4), that is 1 up to 4 tracks, 2 up to 8, 3
up to 12 and 4 above, because a word of the prediction table holds four tracks (Memories and
multipliers) and pass 3 reads a cluster's predictions one word per cycle. P is T, except
that one track counts as 2 and nine as 10, because the prediction pads a group of one track to
two. W is the number of stream words, ceil(bits / 32). The stream and the fragment words leave at
one word per cycle while the port accepts them.

The fit starts when the hit list offers an event and the window store its peak list, and releases
the window store when pass 1 ends. When the fit has finished and the coder is free, the stage
copies the event's track records (83 bits each) into a record buffer of 16 words in distributed
RAM, one record per cycle, takes the event from the hit list and loads the coder's copy of the
event's header, trailer, first cluster and count. The hit list then offers the next event to the
fit, while the space of the taken event stays held until the coder is done with it. A marker goes
to the coder as soon as the coder is free and the fit holds no event.

The prediction table has one read port. The coder reads it from its first assignment pass to its
last, that is pass 3, the second pass that takes the symbols of a fragment that goes raw out of
the histogram, and the forwarding pass of a coded fragment. The fit's pass 1 and conformal solves
(its early part) use no table read, so they run while the coder works on the event before. The
fit starts the prediction only once that coder has made its last table read, and it reads the
first row's constants in the cycle before. The prediction and the final times therefore never
write a word that the coder still needs, and the table keeps a single bank. The rest of the fit
(its late part: prediction, pass 2, time fit and final times) overlaps the coder's header and
stream, and the next event's early part overlaps the coder again.

Passes 1 and 3 share the hit list's read port, behind the vote stage, which comes first. When the
fit and the coder ask in the same cycle they take turns, so while both read at full rate each gets
every other cycle. The reads come back two cycles after they are accepted, and the stage routes
each to its owner.

Pass 1 takes one cluster per cycle (two above 8 tracks) and one sum update per cycle, so a
cluster inside more windows than that stalls the pass. The conformal solve takes 87 cycles from
its start to its result. It is made of five products of 6 or 7 cycles (three chunks of 17 bits
take 7), two divisions of 23 cycles (one quotient bit per cycle over 21 steps, the first of which
tests for overflow), the offset product of 5 cycles and three single cycles for the check, the
center and the result. A time solve skips the offset product and takes 82, and a fallback ends
after the four products of the determinant and numerator, in 29. The time fit sweeps 38 rows of
one track per round, and a sweep waits until the solver has taken the sums of the one before, so
a round of T tracks takes 82 cycles per track while every solve runs, and 45 per track when a
round skips its solve for lack of picks. With one track every sweep waits for its own solve, 127
cycles a round. A first sweep of round 0 that finds fewer than three rows with a single pick is
followed by a second sweep of the same track over every picked row. This adds 44 cycles when it
happens to track 0 and 7 for any later track, whose two sweeps overlap the previous track's
solve. In the monitor run named below, 13 of the 620 fits of the nominal and switch cases swept a
track twice.

The coder reads the clusters again and codes the seven symbols of an assigned cluster in seven
cycles, because seven code reads and counter updates in one cycle would need more block RAM ports
than the code table and the histogram offer. A record store of 16 clusters in arrival order lets
the reads run ahead of the coding. An unassigned cluster leaves the store without a coding cycle
once it reaches the head, but an assigned cluster at the head holds every cluster behind it.
While the code-length block is sent no cluster is coded, so the reads stop once the first
assigned cluster and 15 behind it wait in the store. That took 16 to 26 reads in the nominal and
switch cases, so the block adds nearly all of its 409 cycles. Pass 3 therefore takes about the
longer of the reads and the coding, and up to their sum when the assigned clusters come in runs.

With eight tracks or fewer, the code-length block sent once in 16 events (409 cycles and 51
stream words spread over them), no stall in pass 1, no second sweep in the time fit and pass 3 at
the least of its range, the parts of the stage take

==================================================  =====================================
Part                                                Cycles
==================================================  =====================================
fit, early part (start, pass 1, solves)             E = N + 20 + 88 T
fit, late part (prediction to final times)          L = 2N + 79 + 284 T + 38 P
record copy and handover                            T + 2
coder, up to its last table read                    C = 6 T + 53 + max(q, 7 f) N
coder, header, stream and release                   S = 11 + ceil(83 T / 32) + 0.875 f N
==================================================  =====================================

with f = A/N and 28 stream bits per coded cluster. An event alone takes E + L + T + 2 + C + S
from the fit's start to the coder's done, 1,844 + 4.97 N at T = 4 and f = 0.25, which is the
earlier sequence of fit and coder plus the copy. The hit-list space of an event is held for that
time. Events that follow each other closely start max(E, C') + L + T + 2 cycles apart, with C' the
coder part of the event before, while the reads of passes 1 and 3 do not wait for each other. At
T = 4 and f = 0.25 this is 3 N + 1,745 up to 394 clusters and 3.75 N + 1,450 above, so 2,870
cycles at the nominal 375 clusters against 3,701 for the fit and coder one after the other and an
event period of 4,500. When both reading parts run at full rate, E and C' together take at least
2N cycles of the read port, which gives 5,469 instead of 5,290 at 1,024 clusters. At T = 16 the
fit alone takes 6,660 + 6 N. With f = 0.25, E = 2N + 1,428 and C' = 4N + 149, so events start
6,677 + 6 N apart up to 639 clusters and 5,398 + 8 N above, 13,590 cycles at 1,024 clusters. An
event without peaks skips the fit and takes N + 35 cycles in the coder, plus the code-length block
when it is due. A fragment that goes raw after coding runs pass 3 once more to take its symbols out
of the histogram and then sends 2N words. An event with more than 16 peaks skips the fit and sends
its clusters raw, one word per cycle.

Pass 3 reads a cluster in q cycles because the prediction table holds four tracks per word, and
this costs nothing up to 4 tracks. From 5 to 8 tracks pass 3 is limited by its reads once 7 f < 2.
At f = 0.25 the coder part is then 0.25 N longer (94 cycles at 375 clusters) than with words of
eight tracks, and events start up to 0.25 N further apart, but only where C' exceeds E, that is
above 82 T - 33 clusters (377 at T = 5 and 623 at T = 8). Above 8 tracks pass 3 takes 3N or 4N
cycles instead of 2N. At T = 16 and f = 0.25 events start 769 cycles (6 %) further apart at 1,024
clusters, and as before up to 639.

The unit testbench of variant A was run in Verilator at full pace on its nominal, switch, peaks and
limits cases, on the sources of this change. Every ``pace`` line of the vector files was set to
``pace q 0 0 100 100 0``, so every read and output word is accepted and each event is offered as
soon as the one before has been taken. The testbench prints the time of every event from its offer
to its done (``stage cycles``), the time between the dones of consecutive events of a quadrant
(``stage interval``) and the cycles in which the fit and the coder both asked for the read port
(``read port waits``). The earlier stage offered an event only after the one before was done, so
its stage time is the figure to set against the interval.

==========  ======  =====================  =====================  ===========  ======================
Case        Events  Stage cycles, mean     Interval, mean and     Read port    Earlier stage cycles,
                    and longest            longest                waits        mean and longest
==========  ======  =====================  =====================  ===========  ======================
nominal     120     3,926 and 8,126        2,876 and 6,853        53,632       3,422 and 7,886
switch      520     4,101 and 10,415       3,038 and 9,451        251,419      3,596 and 10,400
peaks       12      6,748 and 10,138       4,445 and 4,563        0            not recorded
limits      348     3,753 and 24,056       3,143 and 21,985       29,000       not recorded
==========  ======  =====================  =====================  ===========  ======================

The nominal case holds 374 clusters and 3.1 tracks per quadrant event on average. The interval
fell by 16 % on it and the latency of an event rose, because an event now also waits while the
coder finishes the event before. The read port was asked for by both parts in 447 cycles per
event of the nominal case. The model's estimate for the nominal mix is 2,666 cycles
(``build/model/bin/a_decode_check``), 210 below the measured interval, and it charges neither
these waits nor the stalls of pass 1. The per-step figures above were checked with a monitor bound
to the fit and the coder of the earlier stage (920 fits and 820 coded fragments). The steps are
unchanged apart from the wait for the table, the copy and the read port waits, and no per-step
monitor was run on this change. The stage model of the reference model (``a_stage_cycles``)
counts the parts above for every event, with the code-length block and raw fragments as they
occur.

The same full-pace runs were repeated on the sources of the change to a prediction table of three
EBRs and on an export of commit 75af798, the commit before it. Every fragment is the same in both,
and the cycles move as follows (mean and longest).

==========  ==========================  ==========================  ====================
Case        Stage cycles, before        Stage cycles, three EBRs    Interval, three EBRs
==========  ==========================  ==========================  ====================
nominal     3,926 and 8,126             3,943 and 8,149             2,884 and 6,831
switch      4,101 and 10,415            4,138 and 10,426            3,055 and 9,462
peaks       6,748 and 10,138            7,016 and 10,378            4,447 and 4,517
limits      3,753 and 24,056            3,841 and 24,057            3,184 and 21,986
==========  ==========================  ==========================  ====================

The intervals before were those of the table above. The peaks case, whose events carry 16
tracks, shows the largest rise (4 %), and the nominal case, with 3.1 tracks per event, rises by
0.4 % in stage cycles and 0.3 % in its interval. The model's estimate for the nominal mix rises
from 2,666 to 2,669 cycles between events, and its coder part from 903 to 911 cycles per
quadrant event.

Conformal fit
-------------

Each cluster in a window is mapped with the vote engine's tables G and A (vote engine chapter).
With P the 12-bit pad field and npads the pads of the row:

1. yp = P - 8 npads
2. t = (yp G[row]) >> 8, t2 = (t t) >> 16, t4 = (t2 t2) >> 16
3. w = 65536 - t2 + t4 (cos² of the pad angle, Q16)
4. u = (A[row] w) >> 16, v = (u t) >> 16
5. du = u - A[38q + 19]

The unit of u and v is 1/40960 m⁻¹, and u is centered on the quadrant's middle row to keep the
sums well conditioned. For every track whose window on that row contains the pad (bounds
inclusive) the stage adds 1, du, v, du² and du v to the track's sums n, Su, Sv, Suu and Suv
(40-bit accumulators). The solve is

* D = n Suu - Su², the fit falls back when n < 3 or D <= 0
* C1 = ((n Suv - Su Sv) 2^16) / D, clamped to 18 bits signed
* center = (4 Sv - ((C1 Su) >> 14)) / n
* K = center - ((C1 A[38q + 19]) >> 14), clamped to 18 bits signed

C1 is the slope of v against u in Q16 (close to tan φ0) and K is the line's offset in Q2 of the
unit of v (close to 81,920 κ). The fallback takes C1 = round(2^16 tan φ0_a) and
K = round(81,920 κ_n) from the peak's bin centers. No fallback occurred on the nominal mix.

Fine prediction
---------------

For every track and local row (global row g) the stage solves t = C1 + e (1 + t²), which puts the
row's crossing on the fitted line:

1. e = (K IA[g]) >> 16 with IA[g] = round(2^30 / A[g]), clamped to 18 bits
2. t = C1 + e, clamped to 17 bits
3. three times: s = (t t) >> 16, t = C1 + e + ((e s) >> 16), clamped to 17 bits
4. pad = 8 npads + ((t KP[g]) >> 16) with KP[g] = round(16 R / 6 mm), clamped to 0..4095
5. e2 = (e e) >> 16, f = 65536 + (s >> 1) + (e2 >> 3) + (e2 >> 5) + (e2 >> 7) + (e2 >> 9)
6. L = ((16 R[g] f) >> 16) - 16 R[38q + 19], the arc length from the middle row in Q4 mm

Step 5 uses s from the last iteration. It approximates R (1 + t²/2) (1 + e²/6), which is the arc
length of a circle through the beam line to within the sector's angles. Three iterations leave an
error below 0.02 pad for every track that stays inside the sector. Each table entry takes ten
multiplications. The predicted time is Z + ((B L) >> 16), clamped to 0..16383, with the time
line below.

Picks and time fit
------------------

Pass 2 finds for every cluster the two nearest tracks by absolute pad residual whose residual is
within the pad window register (ties go to the lower track index). Each of the two candidates
whose residual is also within the pick window register updates that track's pick on the
cluster's row. The pick keeps the time of the nearest such cluster (ties go to the earlier
cluster) and counts the candidates, saturating at two.

The time line of a track is fitted three times over its picks, with sums m, Sl, Sll, St and Slt of
L and the picked time:

1. over the picks with a count of one, or over all picks when fewer than three have a count of one
2. over all picks within the first trim register (512, 32 bins) of the first line
3. over all picks within the second trim register (64, 4 bins) of the second line

The solve is B = ((m Slt - Sl St) 2^16) / (m Sll - Sl²), clamped to 18 bits signed, and
Z = (St - ((B Sl) >> 16)) / m, clamped to 16 bits signed. When the first round has a single pick
it sets B = 0 and Z to that pick's time, and a track without picks keeps B = Z = 0. The second and
third rounds keep the line of the round before when they have fewer than two picks. The first
round avoids rows that two tracks share, and the trims remove clusters of crossing tracks, which
an ordinary least-squares fit would follow.

Assignment
----------

Pass 3 assigns a cluster to the first of its two candidates whose time residual is within the
time window register. A cluster without a candidate, or whose candidates both fail the time
window, is unassigned. Unassigned clusters are dropped unless the forward register bit is set.

Registers
---------

==================  =======  ========  =====================================================
Register            Default  Range     Meaning
==================  =======  ========  =====================================================
pad window          40       0..62     largest absolute pad residual, Q4 pads
time window         96       0..125    largest absolute time residual, Q4 bins
pick window         20       0..62     largest pad residual that feeds the time fit, Q4 pads
time trim           512      0..16383  second round of the time fit, Q4 bins
time trim fine      64       0..16383  third round of the time fit, Q4 bins
forward unassigned  0        0..1      send unassigned clusters raw behind the coded part
margin              2        0..255    track window margin of the selection, Q4 pads
==================  =======  ========  =====================================================

The selection uses the track windows of the vote engine chapter with the margin above (A_MARGIN)
in place of WINDOW_MARGIN. The window ranges keep every quantized residual inside its 64-symbol
alphabet, so no escape code exists. The defaults were chosen on the nominal mix (run record of
variant A).

The fit takes the pad window, the pick window and both trims when it starts an event, and uses the
pad window in pass 2. The coder takes the forward bit and the pad and time windows when it starts an
event, and every one of its passes over the event (assignment, undo, forwarding and raw) uses those
values, so the assigned clusters and the forwarded ones are exact complements. An event that is
between the fit and the coder when the pad window is written is fitted with the old value in pass 2
and coded with the new one from pass 3 on. The decoder needs neither value, so every cluster still
reaches the host once. The interface chapter gives the rule for writes while events flow.

Quantization
------------

Residuals are quantized with fixed steps, q = (r + step/2) >> log2(step). The decoder restores
prediction + q step, clamped to the field, so pad and time are restored within half a step.

=============  ================  ====================  ==========================================
Field          Step (Q4)         Restored within       Reason
=============  ================  ====================  ==========================================
pad            2 (0.75 mm)       1 (0.375 mm)          adds 3.6 % to the 0.8 mm pad resolution
time           4 (0.625 mm)      2 (0.31 mm)           adds 1.6 % to the 1.0 mm drift resolution
total charge   3-bit mantissa    1/16 of the value     exact below 16
max charge     3-bit mantissa    1/16 of the value     exact below 16
widths         lossless          exact                 3 bits each
=============  ================  ====================  ==========================================

A charge c below 16 is its own symbol. Above, with x = floor(log2 c), the symbol is
16 + 8 (x - 4) + ((c >> (x - 3)) & 7), and the restored value is the middle of its step,
((8 + m) << (x - 3)) + (1 << (x - 4)).

Symbol classes
--------------

Each assigned cluster is coded as seven symbols, in this order, each with the class's own code.

==========  =======  ========================================================================
Class       Symbols  Symbol
==========  =======  ========================================================================
track       17       0 when the track equals the previous coded cluster's, else track + 1
row step    38       (row - last row of this track - 1) mod 38, last row starts at -1
pad         64       quantized pad residual + 32
time        64       quantized time residual + 32
charge      96       total charge as above
max charge  64       maximum charge as above
width       64       8 pad width + time width
==========  =======  ========================================================================

The 407 symbols are numbered in class order. Clusters are coded in arrival order, so with the
front end's row order most row steps are zero.

Code construction
-----------------

A code is rebuilt per class from a histogram in which every count is first raised to at least one.

1. Huffman merge. Leaves are nodes 0..n-1, merged nodes are numbered n, n+1, ... in creation order.
   Each step merges the two live nodes of smallest weight, ties going to the lower node number.
   A leaf's length is its depth.
2. Length limit to 15 bits. With bits[l] the number of codes of length l, for l from the deepest
   down to 16 and while bits[l] > 0: find the largest j <= l - 2 with bits[j] > 0, then
   bits[l] -= 2, bits[l - 1] += 1, bits[j + 1] += 2, bits[j] -= 1.
3. Lengths are handed out from bits[1..15] in order, to the symbols sorted by their step 1 length
   and then by symbol number.
4. Canonical codes. Shorter codes come first and codes of one length follow the symbol order,
   as in DEFLATE.

A sequential rebuild that scans all live nodes for every merge takes (n - 1)(2n - 1) cycles for
step 1, and about 100 n cycles for the rest. The seven classes take 73,815 cycles together. A
table period of 256 events lasts at least 256 x 1,024 cycles, because the peak scan alone takes
1,024 cycles per event, so a rebuild always finishes before its table is due.

Table adaptation
----------------

Each quadrant keeps its own histogram and tables. Windows are counted in event numbers, with
W = 256, so all quadrants and the model switch at the same event.

* The histogram of window k (events kW to (k+1)W - 1) holds the symbols of the coded fragments of
  that window. Raw fragments add nothing. Counters are 18 bits and stop at 262,143, in the RTL
  and in the model alike. Only a window in which one symbol of a class occurs more than 262,143
  times reaches the limit.
* At the first event of a later window the histogram builds the pending table, which becomes
  active at the first event with number >= (k+2)W. A pending table that is due is activated
  before a new one is built, so consecutive windows never overwrite each other.
* Every activation increments the generation, which runs 0 (the reset tables), 1, 2, ..., 255,
  then 1 again. Generation 0 is used only after a core reset.
* The code lengths are sent in the first coded fragment after a core reset, after every
  activation, and then in the first coded fragment that is at least 16 events after the last
  one that carried them. The 16 are events that the quadrant's coder has processed, raw ones
  included, not event numbers. A raw fragment never carries them and leaves them due.

Event numbers are compared as serial numbers. If event numbers jump forward by two windows or
more, the pending table is activated at once, and the RTL holds the stage until its rebuild is
done.

The reset tables are the rebuild of a fixed histogram. Every count is 1, except the track class
(4096 >> d with d = 1 for symbol 0 and d = s otherwise), the row step (4096 >> 3s) and the pad
and time classes (4096 >> abs(s - 32)), where a shift of 12 or more gives 1. The lengths that follow
are listed below (``a_decode_check --initial-lengths``).

==========  ========================================================================================
Class       Reset code lengths by symbol
==========  ========================================================================================
track       2 2 2 3 4 5 6 7 8 9 11 12 12 12 12 12 12
row step    1 2 3 6, then 9 for symbols 4..15 and 8 for 16..37
pad, time   13 for symbols 0..21, then 11 11 9 8 8 6 5 4 3 3 2 3 3 4 5 6 7 8 9 10 11 12 for 22..43,
            then 13 for 44..63
charge      7 for symbols 0..63, 6 for 64..95
max charge  6 for every symbol
width       6 for every symbol
==========  ========================================================================================

Fragment format
---------------

Both fragment types start with W0 and W1 as defined in the event builder chapter. W0 carries the
receiver flags. The overflow flag is set for raw reasons 1 and 2.

A coded fragment (type 0) has this payload:

==========  ===========  =====================================================================
Word        Bits         Field
==========  ===========  =====================================================================
P0          31:24        table generation
P0          23           code lengths present
P0          22           forward unassigned (bit 0 of A_CONTROL) as the coder took it for this
                         event, whether or not a cluster is forwarded
P0          20:16        tracks T (0..16)
P0          10:0         coded clusters
P1          26:16        unassigned clusters forwarded (0 unless P0 bit 22)
P1          15:0         bit count of the stream
stream      msb first    T track records, the code-length block if present, the coded clusters
raw         64 each      unassigned clusters as cluster words, high word first
==========  ===========  =====================================================================

The stream is packed from bit 31 of its first word, and its last word is padded with zeros. A
track record is 83 bits: peak word (13), C1 (18), K (18), B (18) and Z (16), signed fields in
two's complement. The code-length block holds 4 bits for each of the 407 symbols in symbol order
(1,628 bits). A coded cluster is its seven codes in class order. The payload length is
2 + ceil(bits / 32) + 2 times the forwarded clusters.

A raw fragment (type 1) has P0 = generation (31:24), reason (23:22), peaks found saturating at
31 (20:16) and the cluster count (10:0), followed by every cluster of the event as two words in
arrival order.

Overflow to raw
---------------

A fragment is sent raw, with the reason in P0, when:

1. the vote engine found more than 16 peaks (reason 1, no fit is made)
2. P0, P1 and the stream exceed the fragment buffer of 512 words (reason 2, one EBR as 512 x 36)
3. the coded payload is not shorter than the raw payload of 1 + 2N words (reason 3)

The forwarded unassigned clusters are read from the hit list behind the buffer, so they count
toward reason 3 only. An event without clusters always goes raw with reason 3.

Decoder
-------

The host decoder keeps, per quadrant, the generation and lengths of the last block it received.
A coded fragment is decoded with the block it carries, with the stored lengths when the generation
matches, or with the reset tables when the generation is 0. Otherwise the decoder reports that it
cannot decode the fragment, and it decodes again from the next fragment that carries the lengths,
at most 16 events later unless fragments keep going raw. The decoder rebuilds the prediction
table from the track records with the arithmetic above and rejects a block that is not a complete
code in every class, a stream that ends early or leaves bits over, and a length that does not
match P0 and P1. A host that loses every fragment of a quadrant for 255 table switches could
match a stale generation, which the datagram sequence numbers expose long before.

Memories and multipliers
------------------------

======================  =====  =========================================================================
Memory                  EBRs   Contents
======================  =====  =========================================================================
fit: prediction table   3      512 words of 108 bits. Word {0, row, g} holds pad (12) and time (14) of
                               tracks 4g to 4g + 3 on a row, and word {1, row, g} the time (14) of their
                               picks. Words that no row uses hold the prediction's row constants.
fit: picks              2      1,024 words of 36 bits, one per track and row: count (2) and distance (6)
                               of the pick, and the arc length (18) and pad bits 11:9 that the
                               prediction leaves for the time fit and the final times. Words of rows 48
                               to 63 hold the fallback line and the gain and scale of pass 1.
coder: histogram        1      two banks of 407 counters of 18 bits that saturate, one counting and one
                               read by the rebuild, which keeps the weights of its merged nodes above
                               the counters
coder: code table       1      two banks (active and pending) of 407 codes, and the rebuild's node words
                               in the pending bank
coder: code lengths     1      code length of every symbol in both banks, read with its code, and the
                               lengths of the reset tables as initial contents
coder: fragment buffer  1      512 words of 32 bits
======================  =====  =========================================================================

An EBR reads at most 36 bits per cycle, either as 512 x 36 with one read and one write port or
as 1,024 x 18 on each of its two ports, so no arrangement of three EBRs reads more than 108 bits
per cycle. The prediction table is therefore one read port and one write port of 108 bits with
twelve byte enables, and a word holds four tracks of three 9-bit bytes each. Every access of the
fit touches one word per cycle. The prediction writes a word as each group of four tracks ends,
pass 2 reads the word of its step's four tracks, and the time fit, the final times and the picks
of pass 2 read or write one track's lane. The coder reads one word per cycle and so takes q
cycles per cluster in pass 3 (Stage sequence and cycles).

The stage takes 9 EBRs per quadrant, 5 in the fit and 4 in the coder, as packed out of context
(run record of the variant A fit area, Prediction table in three EBRs). That is four more than the
specification's resource table allots to the fit and the coder together, and two fewer than the
budgets chapter plans (8 and 3). The window store of variant A takes three EBRs more per quadrant
in the window stage (vote engine chapter, Track windows). The fit also keeps three structures in
distributed RAM. The sums of pass 1 (143 bits per track, reused by the time fit in track 0's word)
take 36 RAMs of 16 x 4. The peak words, conformal lines and time lines of the sixteen tracks take
22 and also answer the record port, from which the stage copies the records of a finished fit
into its record buffer of 16 x 83 bits (21 RAMs). The reader's four cluster words take 9.

The fit uses 18 multipliers. Pass 1 has seven, and two of them also form the squares of the time
fit, whose arc lengths and times pass through the last stages of pass 1. The prediction has eight
of its own and borrows two of pass 1 (its first product K / A[row] and the square of e), because
pass 1, the prediction and the time fit never run at the same time. A register that follows the
phase one cycle late selects their operands. The time fit and the final times share one more for
the time on the line, and the product unit of the solver has two. The solver's wide products go
through the product unit in 17-bit chunks over several cycles, and every other product fits one
18 x 18 multiplier. The coder uses none. Its packer shifts each code to its place in a 16-bit step
of the output word in logic.

Results on the nominal mix
--------------------------

The run ``build/model/bin/a_decode_check`` (after ``make refmodel``) reduces and decodes
1,000,874 clusters (653 events, seed 1) with the default registers, cells that count rows and the
reset peak thresholds of 30, 32, 33 and 33.

=============================================================  ===========
Figure                                                         Value
=============================================================  ===========
assigned clusters restored within half a step                  260,872 of 260,872
clusters assigned, of all clusters                             0.261
clusters of primaries and loopers assigned                     0.450
noise and secondary clusters assigned                          0.003
bits per assigned cluster, whole run                           27.6
bits per assigned cluster, from event 512 on                   20.2
fragment bits per quadrant event, whole run                    3,255
fragment bits per quadrant event, from event 512 on            2,516
tracks per coded fragment                                      3.05
raw fragments (more than 16 peaks, buffer, size)               0, 0, 0
table switches, fragments with code lengths                    4, 164
run time                                                       2.6 s
=============================================================  ===========

The first 512 events use the reset tables, which do not model the charges, so the whole-run
figures include that start. Over the whole run the track and row-step symbols take 4.0 bits of an
assigned cluster, the pad and time residuals 6.5 and the charges and widths 17.1. With
``--forward`` the 693,080 unassigned clusters also travel raw and are restored word for word, and
163 quadrant events then go raw because the coded fragment is no longer smaller.

Limitations
-----------

Less than half (0.450) of the clusters of primaries and loopers are assigned. Most of the rest
belong to tracks without a peak, or to tracks whose windows overlap a neighbour's, where the pad fit
takes clusters of both tracks and the time residuals then fall outside the window. A refit of the
pads from the time-consistent picks would recover part of them at the cost of a further pass over
the event, which the cycle budget does not hold. Unassigned clusters are dropped in the nominal
configuration, so this fraction is lost to the host.
