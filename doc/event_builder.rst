Event builder
=============

The event builder merges the four fragments of an event into one record, writes the record into a
ring buffer in SDRAM and reads it back into UDP datagrams. The merge runs on ``clk_core`` behind
the four quadrant pipelines. Words cross into ``clk_mem`` through an asynchronous FIFO with start
and end tags, where the ring writer places them in SDRAM. The ring reader and the packetizer run on
``clk_mem`` and feed the MAC without a further crossing.

Fragment merge
--------------

Each quadrant pipeline delivers its fragments in event order into a fragment FIFO. The merge
holds at most one open record. When no record is open and a fragment is at the head of some
FIFO, the merge opens the record of the lowest event number among the heads (compared as serial
numbers, as in the variant B chapter) and starts one fragment timer per quadrant.

Each quadrant of the open record E is then resolved by the first of these that applies:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Head of the quadrant's FIFO
     - Outcome
   * - fragment of event E
     - present, the fragment is taken
   * - fragment of an event before E
     - late, the fragment is dropped and counted, and the next head is examined
   * - fragment of an event after E
     - missing (skipped), the fragment stays for a later record
   * - empty, quadrant down
     - missing (link down)
   * - empty, timer past the timeout
     - missing (timeout)
   * - empty otherwise
     - wait

The record closes when all four quadrants are resolved. Fragments are streamed to the ring in
quadrant order as soon as every lower quadrant is resolved, and the header is written last, at the
record's first address, when the record closes. A fragment that reaches the merge when no record
is open and whose event number is at or before that of the last closed record is late as well.

A quadrant that skipped an event is the only one to lose it. Where a quadrant delivers a later
event before the others deliver an earlier one, the earlier event's fragments become late. This
happens only after errors (a core reset or a front end that drops events), and the late-fragment
counter shows it.

Timeout
-------

FRAGMENT_TIMEOUT (reset value 45,000 core cycles, 500 µs) sets the timeout. A quadrant's timer
starts at 0 when the record opens and counts core cycles only while that quadrant's busy output
is deasserted, so a quadrant whose link is held busy (by its own space or by the ring) is never
declared missing for it. The quadrant is missing when its count exceeds the register value. A
fragment that arrives when the count equals the value is in time.

Link down
---------

A link loss is carried by the link-down marker, which the receiver writes into the link FIFO
behind the last received or cut frame and which travels through the quadrant pipeline in order.
The pipeline entry counts the markers it has taken and the merge counts those that have reached
it. A quadrant is down when every marker that the entry has taken has reached the merge and the
entry has taken no event header since the last one. So the fragments ahead of the marker are
always merged normally, and after a relock the merge waits for the quadrant again from the moment
its first header enters the pipeline, not from the moment its first fragment arrives.

After a core reset both counts are 0 and no quadrant is down. The receiver of a link that is
still down must therefore write a new marker when the core accepts words again, or every record
would wait for that quadrant's timeout.

Core reset
----------

A core reset empties the fragment FIFOs and the merge. If a record is open, the ring writer closes
it at its written length with the abort flag set. The present mask of an aborted record names the
fragments already written, the last of which may be cut short, and its missing-reason masks are 0.
The merge then starts again at the next fragment, as after configuration. The ring writer and
reader are not reset by the core reset.

Record
------

A record is a sequence of 32-bit words: three header words, then the present fragments in
quadrant order, each with its own W0 and W1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Bits
     - Content
   * - H0
     - 31:16
     - sync pattern 0xEB90
   * -
     - 15:12
     - record format version, 1
   * -
     - 11:8
     - variant, 1 for A and 2 for B
   * -
     - 7:4
     - 0
   * -
     - 3:0
     - present mask, bit q set when quadrant q's fragment follows
   * - H1
     - 31:0
     - event number
   * - H2
     - 31:16
     - record length in 32-bit words, header included
   * -
     - 15:12
     - skipped mask
   * -
     - 11:8
     - timeout mask
   * -
     - 7:4
     - link-down mask
   * -
     - 3:2
     - 0
   * -
     - 1
     - a late fragment was dropped since the previous record
   * -
     - 0
     - abort

In a record that is not aborted, every quadrant is either present or has exactly one missing
reason, and at least one quadrant is present. A record holds at most 3 + 4 × 2,058 = 8,235 words
(four B fragments of 1,024 clusters and 16 peaks).

The fragment words are defined by the variant chapters. W0 and W1 are common:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Bits
     - Content
   * - W0
     - 31:28
     - type: 0 A coded, 1 A raw, 2 B selected, 3 B whole quadrant
   * -
     - 27:26
     - quadrant
   * -
     - 25:16
     - flags, bit 16 overflow, bits 22:17 the receiver flags
   * -
     - 15:0
     - payload length in 32-bit words, W0 and W1 excluded
   * - W1
     - 31:0
     - event number

Ring
----

The ring holds whole records in SDRAM. The writer publishes its write pointer to the reader only
after a record's header has been written, so the reader never reads an open record. When the ring
cannot take the next word, the writer stalls the merge, and the quadrant pipelines fill behind it
until space busy stops their links. Ring busy is asserted to every link while the ring fill is
above BUSY_RING sixteenths of the ring (reset value 12, three quarters), and the fragment timers
stop while it is asserted.

Datagrams
---------

The ring reader sends each record as one or more UDP datagrams to the destination in the
registers. A datagram carries bytes of one record only, and a record that does not fit into one
datagram is split into as many as needed. The last datagram of a record is short, and the next
record starts a new datagram. This costs on average half a datagram's headers per record (under
10 Mb/s at the nominal rate), and makes the resynchronization trivial: after a lost datagram the
host drops the partial record and starts again at the next datagram with the record-start flag.

A datagram holds at most L = floor((MTU − 20 − 8 − 16) / 4) × 4 record bytes (1,456 at the
default MTU of 1,500). The UDP payload is a 16-byte header followed by the record bytes, each
32-bit word most significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Bits
     - Content
   * - D0
     - 31:28
     - datagram format version, 1
   * -
     - 27:24
     - variant, as in H0
   * -
     - 23:20
     - 0
   * -
     - 19
     - the record is aborted (copy of its abort flag)
   * -
     - 18
     - restart, the first datagram after a memory reset or after streaming is switched on
   * -
     - 17
     - record end, the last record byte is in this datagram
   * -
     - 16
     - record start, the offset is 0
   * -
     - 15:0
     - number of record bytes in this datagram, a multiple of 4
   * - D1
     - 31:0
     - datagram sequence number, 0 for the first datagram after a memory reset, then +1 per
       datagram, wrapping at 2^32
   * - D2
     - 31:0
     - event number of the record
   * - D3
     - 31:0
     - byte offset of the first record byte of this datagram within the record

The host reassembles a record from datagrams with consecutive sequence numbers whose offsets
follow without a gap. A gap in the sequence, an offset that does not follow or another event
number discards the partial record. A datagram with the restart flag also discards it, and its
sequence number is not compared with the previous one.

Model files
-----------

``tmc_model`` writes the files that the top-level testbench compares with:

.. list-table::
   :header-rows: 1

   * - Option
     - Content
   * - ``--clusters``
     - text, per quadrant event a line ``event E quadrant q clusters N`` and N lines of 16 hex
       digits, quadrants 0 to 3 of each event in turn
   * - ``--records``
     - binary, the records back to back, each word most significant byte first
   * - ``--datagrams``
     - binary, each UDP payload preceded by its length as two bytes, most significant first

Reference model
---------------

``model/src/builder.cpp`` holds the merge, at fragment granularity with time in core cycles, the
record parser and the ring, and ``model/src/datagram.cpp`` the packetizer, the line accounting and
the host reassembly. ``test_builder`` checks the record words, the quadrant order, a timeout at
the boundary value and one cycle after it, a late fragment dropped, counted and flagged in the
next record, the timer stopped while the quadrant is held busy and not stopped by busy elsewhere,
a link loss after a trailer (the last fragment delivered, only later events missing, and no
timeout used), a marker still in the pipeline, a relock before the marker reaches the merge, a
skipped event, a core reset in mid-record, the ring threshold, the datagram split and flags,
the minimum frame padding, and the host resynchronizing after a lost datagram.

The model does not split a fragment on an abort, so an aborted record of the RTL can be shorter
than the model's. The top-level test of a core reset in mid-record therefore compares only the
records after it.
