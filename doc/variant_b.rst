Variant B, region selection
===========================

Variant B forwards every cluster that lies inside a region of its quadrant and drops the rest.
The clusters that are kept leave unchanged, as 64-bit cluster words in arrival order. A region is
a rectangle of pad-row and pad bounds. Each peak of the vote engine gives one rectangle per row
of the quadrant (its track window), and the host adds up to 16 rectangles per quadrant. The
fragment carries the peak list and the generation number of the host set, so the host can
rebuild every rectangle from the tables of the vote engine chapter. The same scheme of regions
derived from Hough peaks is described in "DATCON: FPGA-based data reduction for the Belle II
Pixel Detector", section 3.3, and a parallel check of every hit against every region in
"Development of the Online Data Reduction System and Feasibility Studies of 6-Layer Tracking for
the Belle II Pixel Detector", section 3.5.4.

Selection rule
--------------

Let q be the quadrant, c a cluster with pad-row field ``row`` and pad field P (the raw 12-bit
field, unsigned, Q4 pads from the row's left edge), and r = row − 38q its local row. The cluster
is kept when at least one of the following holds:

* the quadrant event has overflowed (more than 16 peaks), so one region covers the whole quadrant;
* 0 ≤ r ≤ 37 and, for some kept peak (a, n), lo ≤ P ≤ hi, where lo = TA[r][a] + TK[r][n] − H[r] −
  margin and hi = TA[r][a] + TK[r][n] + H[r] + margin;
* for some host entry k, row_lo(k) ≤ row ≤ row_hi(k) and pad_lo(k) ≤ P ≤ pad_hi(k).

Every bound is inclusive. The tables TA, TK and H of quadrant q and the margin register are those
of the vote engine chapter, and lo and hi are compared as signed integers (they can lie below 0 or
above 4,095). The peaks are the at most 16 that the peak stage keeps, in scan order. A cluster
whose row lies outside rows 38q to 38q + 37 meets no peak window, although a host rectangle can
still keep it. Host row bounds are sector-wide rows (0 to 151) and host pad bounds are Q4 pads
in the same units as P.

Host rectangles
---------------

Each quadrant has 16 host entries. An entry holds row_lo and row_hi (8 bits each, sector pad
rows) and pad_lo and pad_hi (12 bits each, Q4 pads), all inclusive, at the HOST_RECT registers of
the interface chapter. An entry with row_lo > row_hi or pad_lo > pad_hi keeps nothing, and an
unused entry holds the empty value (row_lo 0xFF, row_hi 0, pad_lo 0xFFF, pad_hi 0). After a core
reset every entry of the active and shadow tables is empty and the generation number is 0.

The host writes entries into a shadow table through the register bus and then commits the
shadow table with an event number E. Every quadrant swaps at its first event whose number is at
or after E, so all four quadrants and the model change sets at the same event. Event numbers are
compared as 32-bit serial numbers: x is at or after y when (x − y) mod 2^32 < 2^31. This keeps the
rule valid across the wrap of the event counter, which occurs after about 2.5 days at 20 kHz.

A quadrant has started an event when its check stage has begun it. This is also the moment at
which the stage takes its host set for that event.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Request
     - Accepted when
     - Otherwise
   * - shadow write
     - no commit is pending
     - refused, write-refused flag set, refused-write counter incremented
   * - commit of event E
     - no commit is pending, and no quadrant has started an event at or after E
     - refused, commit-pending or commit-late flag set, refused-commit counter incremented,
       nothing swaps and no generation number is used
   * - quadrant q begins event n
     - always
     - (if a commit is pending, q has not swapped and n is at or after E, q swaps first)

An accepted commit takes the next generation number (1 after reset, then one more for each
accepted commit, and 65,535 is followed by 1 because 0 marks the empty set after reset). The
commit stays pending until the last quadrant has swapped. When a quadrant swaps, its active table
becomes a copy of its shadow table and its generation number becomes that of the commit. Shadow
writes are refused while the commit is pending, so the shadow table never changes between the
commit and the last swap. After the last swap the shadow table of every quadrant therefore holds
exactly its active set, and a further commit without shadow writes applies the same rectangles
under a new generation number.

A commit and an event start that meet in one cycle are taken in the order event start first. The
commit then sees the event as started. A quadrant whose link stays down starts no event, so its
commit stays pending until the link returns or a core reset clears it.

COMMIT_STATUS shows the state. A refusal flag stays set until the host writes one to it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - pending
     - a commit is accepted and not yet swapped in every quadrant
   * - 1
     - refused as late
     - a commit named an event that had already started in some quadrant
   * - 2
     - refused while pending
     - a shadow write or a commit arrived during a pending commit
   * - 7:4
     - swapped
     - quadrants that use the set of the last accepted commit (all ones when none is pending)
   * - 31:16
     - generation
     - generation number of the last accepted commit, 0 after reset

Each field write of a HOST_RECT register is one shadow write.

The case that the rule prevents is worth stating. Set 1 is committed for event 100, quadrant 0
swaps at event 100 and quadrant 3 has not yet reached it. If rectangle 0 of set 2 could be written
now, quadrant 3 would swap in set 2's rectangle 0 under set 1's generation number, and the host
would rebuild the wrong region. The write is refused instead, and quadrant 3 swaps in set 1.

Check stage
-----------

The check stage takes an event when the hit list offers it and the window stage offers its store.
It reads the event's clusters back from the hit list in arrival order, one per cycle, from the
cycle after the take. Each cluster reaches the stage two cycles after its read and passes five
stages: row select for the window store, the 16 host rectangles compared and the window centres
read, the offsets to the 16 window centres, the comparisons with the half width, and the OR whose
result writes a kept cluster into the kept-cluster buffer. The host rectangles come straight from
the active table of the host block, so no set is loaded before the pass. The stage releases the
window store and frees the event's hit-list space N + 9 cycles after the take, and it can take
its next event one cycle later. W0 and P0 are loaded into the output slot when the pass ends,
together with the peak words. The fragment leaves from the slot and the kept-cluster buffer while
the next event is checked. The pass stalls when the kept-cluster buffer is full, and an empty
event is held until its host set has settled, four cycles in all.

The window stage has a single window store and takes its next peak list only after the release.
Its run of 8 + 38 cycles per peak, at most 616, and the check together take at most
616 + N + 10 cycles per event, the 626 + N of the stages chapter. The hit list serves the vote
stage first, and each cycle in which the vote stage fetches a cluster (at most one in eight)
delays a read of the pass by one cycle, which the figure does not count.

Fragment
--------

The fragment follows the common W0 and W1 of the event builder chapter and is made of 32-bit
words:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Word
     - Bits
     - Content
   * - W0
     - 31:28
     - type: 2 when regions were checked, 3 when the quadrant overflowed
   * -
     - 27:26
     - quadrant
   * -
     - 25:16
     - flags (table below)
   * -
     - 15:0
     - payload length in 32-bit words, 1 + ceil(13p/32) + 2K
   * - W1
     - 31:0
     - event number
   * - P0
     - 31:16
     - host set generation number used for this event
   * -
     - 15:11
     - p, the number of peaks listed (0 to 16)
   * -
     - 10:0
     - K, the number of clusters kept (0 to 1,024)
   * - peak list
     -
     - ceil(13p/32) words
   * - clusters
     -
     - K cluster words, each as two 32-bit words, bits 63:32 first

The peak list packs the 13-bit peak words (angle bin in bits 12:7, curvature bin in bits 6:0)
from bit 31 of its first word downwards, peak 0 first, with no gap between peaks and zeros after
the last one. Peak k thus occupies bit positions 13k to 13k + 12, counted from bit 31 of the first
word. For example, the peaks (63, 127), (0, 1) and (32, 64) give 0xFFF80060 and 0x80000000.
A type 3 fragment lists the first 16 peaks in scan order and keeps every cluster. The host needs
no region to decode it.

.. list-table::
   :header-rows: 1

   * - Flag bit (W0)
     - Meaning
   * - 16
     - peak overflow, more than 16 peaks
   * - 17
     - CRC error (receiver flag 16)
   * - 18
     - code error (receiver flag 17)
   * - 19
     - event cut by link loss (receiver flag 18)
   * - 20
     - cluster count mismatch (receiver flag 19)
   * - 21
     - event cut at 1,024 clusters (receiver flag 20)
   * - 22
     - clusters without a header (receiver flag 21)
   * - 25:23
     - 0 in B

Flags 17 to 22 are the receiver flags of the link FIFO trailer, bits 21:16, copied in order.
Variant A uses the same bits 16 to 22.

Host reconstruction
-------------------

The host takes the peaks from the fragment and the rectangles of the generation number from its
own record of commits, and evaluates the selection rule. Every cluster of a type 2 fragment must
then lie inside a region, and every cluster of the quadrant that lies inside a region must be in
the fragment. A fragment whose length disagrees with p and K, or whose type disagrees with the
overflow flag, is malformed.

Reference model
---------------

The selection, the fragment, the peak packing and the commit state machine are in
``model/src/variant_b.cpp``, and the RTL follows them bit for bit. ``test_variant_b`` checks the
bounds (each bound inside, one step beyond outside, for windows and host rectangles), the peak
packing, the fragment words, overflow, the empty event, and the commit rule: a commit applied
at the right event with the quadrants at different events, a late commit, a shadow write and a
commit during a pending commit, the serial comparison across the wrap and the generation wrap.

``test_variant_b_selection`` runs the nominal mix until a million clusters of quadrant events
that did not overflow have been checked, with a different synthetic host set for each
generation. It parses every fragment, rebuilds the regions from the parsed peak list with
``peak_window`` and the host set, evaluates the rule above for every input cluster and compares
the result with the kept clusters, in order. Overflowed quadrant events must keep every cluster
in order. The rate chapter gives its result.

What is not checked here: the selection is checked against the model's own window tables, so an
error in TA, TK or H is not seen by this check. The independent checker written from this chapter
covers the rule, not the tables.
