Design review
=============

The architecture was reviewed before any design work by working concrete cases through it: rates,
buffer depths, clock crossings, resources and pins. Findings R1 to R13 came from that review and
were fixed in the architecture before the specification was written. Findings R14 to R19 came from
a second reading of the plan against the requirements, and were settled in the specification. Each
finding is covered by the test or run named in the last column. The state column says whether that
test or run exists and what it showed at the commit the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - R1
     - serious
     - A core reset after two quadrants of event 100 have crossed into the memory domain. The ring
       writer takes a later event's words as the rest of record 100 and misframes every later record.
     - Start and end tags on the words crossing from core to memory. The ring writer closes an open
       record with an abort flag, and the merge restarts one above the last record it opened.
     - Fragment protocol model (core reset in mid-record). Top-level test: core reset in mid-record,
       then every later record matches the model.
     - Protocol model passes, and the untagged crossing fails it. Builder testbench and top-level
       core reset in mid-record case pass.
   * - R2
     - serious
     - A datagram that carries a Huffman table switch is lost, or the host joins late. Later events
       parse with the wrong tables.
     - Table generation number in every A fragment. Active code lengths repeated every 16 events and
       after every core reset.
     - Model unit test: decoder misses the switch and recovers at the next repeat. Top-level test:
       the PHY model drops that datagram.
     - Model unit test passes. Top-level test not built.
   * - R3
     - serious
     - Narrow rectangles per track slice overflow a 64-entry table, and a rectangle list in every
       fragment pushes B over 800 Mb/s.
     - One rectangle per peak and row, stored by row, and 16 host rectangles checked for every
       cluster. Fragments carry the peak list and the host set generation.
     - Model rate run of B on the nominal mix at the Ethernet port. Selection check over a million
       model clusters.
     - Model rate run: B 785.0 Mb/s, under 800 Mb/s but above the 720 Mb/s margin (listed).
       Selection checks over a million clusters pass.
   * - R4
     - serious
     - A core reset in mid-vote leaves votes in both pages. Later events find stale tracks and a
       count can pass 11 bits.
     - Both pages are cleared after every core reset before any cluster is read, with busy asserted.
     - Accumulator pipeline model (reset at every cycle). Top-level test: core reset in mid-vote,
       then output equal to a run without the reset.
     - Accumulator protocol model passes, and leaving out the clear fails it. Vote engine
       testbench: reset in mid-vote passes. Top-level test not built.
   * - R5
     - serious
     - A control reset after a completed write creates a phantom write, a core reset repeats one, an
       unlocked PLL hangs the register master, and a lost sequence number executes a retry twice.
     - Handshakes return to idle on both sides when either side is reset. Accesses to a domain in
       reset, or unanswered within a timeout, complete with an error code. Every reply carries the
       boot counter.
     - Top-level tests: each domain reset alone during a register access, an access in the first
       cycle after each reset, and a retry after a control reset.
     - Ethernet shell testbench: each domain reset swept across a register access, an access
       after each reset ends, and a retry after a control reset with the new boot counter pass.
       Top-level test not built.
   * - R6
     - serious
     - Events of 1,024, 1 and 100 clusters repeated at 7.5 M/s outgrow two hit-list pages.
     - One circular hit list of 2,048 clusters. A codes one cluster per cycle. Stage model checked on
       worst legal sequences.
     - Model stage-occupancy check. Full-length Verilator run of that sequence with no busy.
     - Model: B no busy, no loss. A: no loss, but busy for an assigned fraction above 0.29
       (listed). Verilator run not built.
   * - R7
     - serious
     - A host region commit lands while quadrants are at different events, so one event mixes two
       region sets. A Huffman switch at the first boundary after a rebuild moves with trigger spacing.
     - A commit names the event from which it applies and is refused when that event has started
       in any quadrant. Tables from events kW to (k+1)W-1 apply from event (k+2)W.
     - Model unit tests of the commit rule and table switch. Top-level test: commits during traffic
       with quadrants at different events, and a late commit refused.
     - Model unit tests pass. B unit testbench: commit cases run, with the same-cycle case a
       listed miss. Top-level test not built.
   * - R8
     - serious
     - A rare residual missing from one histogram window gets no code and appears in the next.
     - Every count is floored at one before the length-limited rebuild.
     - Model unit test with a histogram that lacks symbols. Top-level case with a rare residual just
       after a table switch.
     - Model unit test passes. Top-level case not built.
   * - R9
     - minor
     - Bare 64-bit clusters in the link FIFO hide event boundaries, event numbers and link loss.
     - 72-bit FIFO words with a tag for cluster, header, trailer and link-down marker.
     - Every top-level test, and a case with mismatched event numbers across links.
     - Link receiver testbench checks every tag. The top-level mismatched event numbers case
       passes.
   * - R10
     - minor
     - With all multiplier rows in the core, the EBR rows left after the shell and side strips fall
       short of the core's need.
     - MAC buffers in row 82 or distributed RAM. Region sites counted after the side strips are cut.
     - Floorplan capacity check from the chip database, failing below 1.1 times variant A's core.
     - Not built. Variant A does not fit the device at all yet (listed).
   * - R11
     - serious
     - A busy register that resets low releases busy while the control domain is in reset or a PLL
       is unlocked.
     - Busy is asserted while its own logic is in reset or any PLL is unlocked.
     - Top-level test: control reset alone in mid-traffic keeps busy asserted until the domain is back.
     - Top-level control reset case: busy stays high in every sample until the domain is back.
   * - R12
     - open
     - A ridge of near-equal counts along the angle axis may give many local maxima and peak overflow
       in nominal events.
     - Peak neighbourhood and tie rule fixed in the specification.
     - Model peak-overflow rate on the nominal mix, included in the rate figures.
     - Model: no peak overflow in 4,000 nominal quadrant events.
   * - R13
     - open
     - SDRAM efficiency after refresh and turnaround, and link buffer room after busy, were not shown.
     - Busy leaves one maximum event of free space per quadrant. SDRAM efficiency derived from burst
       length, refresh and turnaround.
     - SDRAM derivation in the budgets chapter. Model occupancy case and top-level test: busy raised
       during a 1,024-cluster event with no cluster lost.
     - SDRAM derivation: 41.8 % of the bus. Model occupancy case passes. Builder testbench ring
       case passes. Top-level test not built.
   * - R14
     - serious
     - Common busy holds back the fragment that the merge waits for. A quadrant whose raw events fill
       its space keeps busy high on every link, and the fragment timeout then declares a healthy
       quadrant missing and drops its fragment as late.
     - Quadrant-space busy goes only to that quadrant's link. Ring busy stays common. A quadrant's
       fragment timeout is stopped while its link is held busy.
     - Fragment protocol model, old and new rule. Top-level case of the same sequence.
     - Protocol model: old rule fails, new rule passes. Builder testbench: a quadrant held busy
       past twice the timeout is not declared missing.
   * - R15
     - serious
     - Busy counts hit-list space that the vote stage cannot fill without a free accumulator page, so
       small events followed by a 1,024-cluster event overflow the link FIFO with busy low.
     - Clusters are written into the hit list as they arrive. The vote stage reads them back later.
     - Model stage-occupancy case, old and new policy. Top-level case of the same sequence.
     - Model occupancy: the old policy loses 199 clusters with seven small events ahead of a
       full one, the new policy none. Five small events no longer overflow with the RTL stage
       figures. Hit list writes on arrival. Top-level case not built.
   * - R16
     - serious
     - A link loss shortly after a complete event makes the builder mark that quadrant missing while
       its complete fragment is still in the pipeline, and the fragment is then dropped as late.
     - The receiver sends a link-down marker through the pipeline in order. The builder marks the
       quadrant missing only when the marker reaches it.
     - Fragment protocol model, old and new rule. Top-level case: link loss after a trailer.
     - Protocol model: old rule fails, new rule passes. Link receiver and builder testbenches:
       the complete event is delivered, then the marker. Top-level case not built.
   * - R17
     - serious
     - Comparing a cluster with 16 track predictions in one cycle needs more block RAM than the device
       has once the shell is counted.
     - Assignment compares eight tracks per cycle, making the stage (4 + f)N. The EBR budget and the
       core region are derived again from the larger need.
     - Budgets chapter arithmetic. Floorplan capacity check.
     - Budgets: 148 EBRs in A's core, 163 with the tenth, more than rows 22, 46 and 70 hold
       (listed). Floorplan check not built.
   * - R18
     - serious
     - A host writes the next region set into the shadow table while a commit is pending, so a
       mixture of two sets is swapped in under the first set's generation.
     - Shadow writes and further commits are refused and flagged until every quadrant has swapped.
       A quadrant swaps at its first event at or after the named number.
     - Model unit test of the commit state machine. Top-level case of the same sequence.
     - Model unit tests pass. B unit testbench: shadow write during a pending commit refused.
   * - R19
     - serious
     - A restarted host program reuses sequence number 1, and the board answers from the stored reply
       without executing the write.
     - Every command carries a session number chosen when the host program starts. A command is a
       repeat only when session and sequence both match. The stored reply is invalid after reset.
     - Top-level test: two sessions that both start at sequence 1.
     - Ethernet shell and top-level testbenches: two sessions both starting at sequence 1 are
       both executed.
