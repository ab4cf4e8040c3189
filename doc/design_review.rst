Design review
=============

The architecture was reviewed before any design work by working concrete cases through it: rates,
buffer depths, clock crossings, resources and pins. Findings R1 to R13 came from that review and
were fixed in the architecture before the specification was written. Findings R14 to R19 came from a
second reading of the plan against the requirements, and were settled in the specification. Finding
R20 came from the fragment protocol model, R21 and R22 from working the relock through the RTL of
the link receiver and the event builder, and R23 from a planted top-level run. They were settled in
the link and event builder chapters. Findings R24 to R27 came with the change of variant A's stage
to a fit and a coder that overlap on consecutive events (R6), and R28 and R38 from the floorplan
check of variant A's packed core. Findings R29 to R37 came from a review of this round's changes
(the overlap of variant A's stage, the relock marker, jumbo datagrams and the placement regions),
which worked concrete cases through the chapters and was then checked against the RTL. Findings
R39 to R43 came from a reading of the RTL, the constraints and the budgets against the clocks,
interface, event builder and budgets chapters, and R44 to R46 from concrete cases worked through the
RTL of those fixes. Each finding
is covered by the test or run named in the fifth column, and the last column gives what that test or
run showed, as its record in ``runs/`` states.

The model's unit tests, the unit testbenches, the selection check of variant B, the floorplan
self-test and the top-level smoke test run in CI (``make test``). The Murphi models
(``make model``), the model's rate, occupancy and decoder tools, the floorplan check of a packed
core and every named top-level case (``top-long`` in ``tb/top/top.mk``) run outside CI. Top-level
cases are named by their test name in the testbench, and a run with a planted fault counts as passed
only when it fails.

.. list-table::
   :header-rows: 1
   :widths: 4 7 21 21 21 26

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
     - Fragment protocol model (core reset in mid-record). Event builder testbench. Top-level case
       ``core_reset`` (core reset in mid-record, both variants, outside CI).
     - The protocol model passes, and the untagged crossing fails it. The event builder testbench
       passes. ``core_reset`` passes in both variants. The ring holds exactly one record 2, aborted,
       and records 3 to 5 equal the model's.
   * - R2
     - serious
     - A datagram that carries a Huffman table switch is lost, or the host joins late. Later events
       parse with the wrong tables.
     - Table generation number in every A fragment. Active code lengths repeated every 16 events and
       after every core reset.
     - Model unit test of a decoder that misses the switch. Top-level case ``lost_switch`` (lost
       table switch, variant A, outside CI). The testbench drops the datagram of record 512 with the
       new code lengths before the host parser and runs the model's host decoder on what the host
       received.
     - The model unit test passes. ``lost_switch`` passes. Events 513 to 527 cannot be decoded, and
       from the repeat at event 528 every quadrant decodes again with all 5,359 assigned clusters
       restored within half a step. The planted run, which drops nothing, fails. In the variant A
       testbench the first fragment after each core reset carries generation 0 and the reset tables.
   * - R3
     - serious
     - Narrow rectangles per track slice overflow a 64-entry table, and a rectangle list in every
       fragment pushes B over 800 Mb/s.
     - One rectangle per peak and row, stored by row, and 16 host rectangles checked for every
       cluster. Fragments carry the peak list and the host set generation.
     - Model rate run of B on the nominal mix at the Ethernet port. Selection check over a million
       model clusters.
     - The rate run fails (listed). B sends 808.1 Mb/s with the nominal host rectangles, above the
       specification's 800 Mb/s, and 785.0 Mb/s without them. Both are above the 720 Mb/s margin.
       No quadrant event overflowed. The selection check passes over 1,527,795 clusters.
   * - R4
     - serious
     - A core reset in mid-vote leaves votes in both pages. Later events find stale tracks and a
       count can pass 11 bits.
     - Both pages are cleared after every core reset before any cluster is read, with busy asserted.
     - Accumulator protocol model (reset at every cycle). Vote engine testbench. Top-level cases
       ``vote_reset``, ``core_traffic_reset`` and ``pll_core_loss`` (core reset or ``pll_core`` loss
       in mid-vote, both variants, outside CI).
     - The accumulator model passes, and leaving out the clear fails it. The vote engine testbench's
       reset in mid-vote passes. ``vote_reset`` passes in both variants. The reset landed after 25 to
       29 clusters of event 3 in every quadrant with no record open, and every datagram and record
       equals the model's, in which every pipeline drops event 3. The planted run with the
       reset after the end markers fails the mid-vote checks. ``core_traffic_reset`` repeats the
       reset in mid-vote for ten events and ``pll_core_loss`` replaces it by a loss of lock, and every
       datagram and record of both equals the model's. Only the nominal mix is covered.
   * - R5
     - serious
     - A control reset after a completed write creates a phantom write, a core reset repeats one, an
       unlocked PLL hangs the register master, and a lost sequence number executes a retry twice.
     - Handshakes return to idle on both sides when either side is reset. Accesses to a domain in
       reset, or unanswered within a timeout, complete with an error code. Every reply carries the
       boot counter.
     - Ethernet shell testbench. Top-level cases, both variants, outside CI. ``domain_resets``
       resets each domain alone with reads of that domain swept across the release: the receive and
       memory domains with frames on the links, link 2 and the core between events. It then forces
       a control reset during a command. ``traffic_resets`` sweeps links 0 to 3, each reset inside a
       frame, and releases the control domain across the arrival of a command.
       ``core_traffic_reset`` sweeps the core, reset in mid-vote. ``pll_core_loss`` resets the core
       domain and ``pll_mem_loss`` the memory and control domains by a loss of lock in traffic.
     - The Ethernet shell testbench passes 18 of 18, ``release_rx`` included, in CI.
       ``domain_resets`` passes in both variants. The register master watches the memory reset
       itself, not an area copy, because with the copy no access of a command could start in the
       first cycle after the memory release. The SDRAM pins stay legal
       through every memory reset, which is synchronous to ``clk_mem`` and skips the power-up wait
       after the first initialization. A read in the first cycle after the receive, link 2, memory
       and core releases completes with status 1, every read follows the release rule, and the retry after
       the control reset is executed and answered with boot counter 2.
       ``traffic_resets`` passes in both variants (287 and 299 checks). Every link reset landed inside
       a frame with a read in the first cycle after the release. A command whose frame ended before a
       control release was executed and answered, one that ended after it was dropped and its retry
       executed, and none was executed twice. ``core_traffic_reset`` passes in both variants (236
       checks each), with a read in the first cycle after 4 and 7 of the ten releases. The planted
       runs that let the frames end before the link resets, or pad past every core release, fail.
       No access can start in the first cycle after a control reset ends, because every access comes
       from a command, and the earliest started 27 cycles after the release. ``pll_core_loss`` passes
       in both variants. Core accesses during the loss complete with status 1 and the core's target
       performs no write. ``pll_mem_loss`` passes in both variants. The command sent during the loss
       is dropped, neither answered nor executed, and its retry after the relock is executed with
       boot counter 2. The planted runs that keep the PLL locked fail. No reset or loss lands
       during a handshake to its own domain, apart from the sweep reads.
   * - R6
     - serious
     - Events of 1,024, 1 and 100 clusters repeated at 7.5 M/s outgrow two hit-list pages.
     - One circular hit list of 2,048 clusters. A codes one symbol per cycle, seven cycles per
       assigned cluster. Stage model checked on worst legal sequences.
     - Model stage-occupancy check. Full-length Verilator run of that sequence with no busy.
     - With the stage cycles counted from the RTL, the model gives B no busy and no loss. After the
       overlap of A's fit and coder (R20), with every event charged its own tracks and coded
       clusters, A loses nothing and raises busy 0.1 to 1.4 % of the time on the nominal mix
       (4.2 to 5.5 % for the earlier stage on the same triggers) and 6.6 % on the worst sequence at
       4 tracks and f = 0.25 (9.9 % before). The cost there is the latency of the 1,024-cluster
       event, which the overlap does not shorten. Events with 16 tracks in a row cannot be
       sustained at 7.5 M/s (busy 69 to 95 %). The no-busy target is not met for A. The full-length Verilator runs (``top-full``) on the
       sources before the overlap give B no busy and no loss, and A busy 67 to 72 % of the time on
       that sequence, whose 1,024-cluster events carry 8 to 12 peaks, and 2.7 to 16.5 % on the
       nominal mix.
   * - R7
     - serious
     - A host region commit lands while quadrants are at different events, so one event mixes two
       region sets. A Huffman switch at the first boundary after a rebuild moves with trigger spacing.
     - A commit names the event from which it applies and is refused when that event has started
       in any quadrant. Tables from events kW to (k+1)W-1 apply from event (k+2)W.
     - Model unit tests of the commit rule and the table switch. Variant B testbench. Top-level case
       ``commits`` (region commits, variant B, outside CI). The generation check around the switch
       in ``rare_residual``.
     - The model unit tests and the variant B testbench pass, the commit in the same cycle as an
       event start included. ``commits`` passes. The commit of event 4 was written once quadrant 0
       had started event 3 while the other links had sent events 0 and 1 only, every datagram equals
       the model's, and a late commit is refused with status 6 and flagged. In ``rare_residual``
       every fragment carries generation 0 before event 512 and 1 from it, and the planted run that
       expects the switch one event late fails.
   * - R8
     - serious
     - A rare residual missing from one histogram window gets no code and appears in the next.
     - Every count is floored at one before the length-limited rebuild.
     - Model unit test with a histogram that lacks symbols. Top-level case ``rare_residual`` (rare
       residual after a table switch, variant A, outside CI).
     - The model unit test passes. ``rare_residual`` passes. Thirty symbols with a count of zero are
       coded within four events of the switch at event 512, among them time residual 23 of
       quadrant 0 with code length 10, and every datagram equals the model's. The vector tool fails
       the case when no such symbol follows the switch.
   * - R9
     - minor
     - Bare 64-bit clusters in the link FIFO hide event boundaries, event numbers and link loss.
     - 72-bit FIFO words with a tag for cluster, header, trailer and link-down marker.
     - Every top-level test, and a case with mismatched event numbers across links.
     - The link receiver testbench checks every tag and passes. The top-level ``mismatched`` case
       passes in both variants (outside CI).
   * - R10
     - minor
     - With all multiplier rows in the core, the EBR rows left after the shell and side strips fall
       short of the core's need.
     - MAC buffers in row 82 or distributed RAM. Region sites counted after the side strips are cut.
     - Floorplan capacity check from the chip database, failing below 1.1 times variant A's core.
       Its self-test checks the planned core in CI. A packed core is checked outside CI.
     - The region holds 176 EBR sites, 36 of them in row 82, and leaves 16 of row 82 to the bottom
       strip for the event builder and the MAC. The planned core of A passes, and so does A's
       packed core since R38. Before the area reductions it needed 89,611 logic cells, after the
       block RAM and multiplier reduction (R28) 50,878 logic cells, 172 EBRs and 120 multipliers,
       which fit the region with the tenth except the EBRs (190 against 176), and with the
       prediction table in three EBRs (R38) 50,702, 160 and 120, which fit with no EBR to spare
       beyond the tenth. B's packed core passes with
       39,026 logic cells and 129 EBRs. The whole-device placement regions now put each quadrant in a
       column strip of this region and the shell in its strips, the MAC's block RAMs in row 22
       rather than row 82, and A's quadrants also on the shell's 16 spare EBR sites (floorplan
       chapter, Placement regions). No placement with them has finished.
   * - R11
     - serious
     - A busy register that resets low releases busy while the control domain is in reset or a PLL
       is unlocked.
     - Busy is asserted while its own logic is in reset or any PLL is unlocked.
     - Top-level cases, both variants, outside CI: ``control_reset`` (control domain reset in
       traffic), ``pll_core_loss`` (core domain, by a loss of ``pll_core`` lock) and
       ``pll_mem_loss`` (memory and control domains, by a loss of ``pll_mem`` lock).
     - ``control_reset`` passes in both variants. With the control reset forced for 4 us in
       mid-traffic, every busy output stayed high in all 40 samples. In ``pll_core_loss`` busy stayed
       high at every link in every 100 ns sample of a 6 us loss, and in ``pll_mem_loss`` in all 200
       samples of a 20 us loss, in both variants. The planted runs that keep the PLL locked fail
       these checks.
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
     - SDRAM derivation in the budgets chapter. Model occupancy case. Top-level case
       ``busy_large`` (busy during a large event, variant A, outside CI).
     - The SDRAM derivation gives 41.8 % of the bus. The model occupancy case and the event builder
       testbench's ring case pass. ``busy_large`` passes. Busy rose at every link inside the frame of
       event 513, every front end finished its frame, and no link dropped a cluster. It runs in A
       only, because only A's table rebuild holds a pipeline long enough.
   * - R14
     - serious
     - Common busy holds back the fragment that the merge waits for. A quadrant whose raw events fill
       its space keeps busy high on every link, and the fragment timeout then declares a healthy
       quadrant missing and drops its fragment as late.
     - Quadrant-space busy goes only to that quadrant's link. Ring busy stays common. A quadrant's
       fragment timeout is stopped while its link is held busy.
     - Fragment protocol model, old and new rule. Top-level case ``busy_held`` (one quadrant held
       busy by an event of 1,024 clusters, both variants, outside CI), and ``busy_time`` for the time
       from each threshold to busy at the pins.
     - The protocol model fails the old rule and passes the new one. In the event builder testbench
       a quadrant held busy past twice the timeout is not declared missing. ``busy_held`` passes in
       both variants. Busy rose at link 0 only, and the merge waited 20,440 cycles in A and 9,109 in
       B for quadrant 0 against a timeout of 7,000, of which 14,546 and 3,195 with link 0 held,
       without declaring it missing. The planted run that hides busy from the merge declared
       quadrant 0 missing before the quiet-link rule was merged. On commit 86c07bf it passes,
       because the timer also stops while quadrant 0 has an event in its pipeline, so busy's own
       hold of the timer is no longer shown (listed miss). In ``busy_time`` busy reached the pins at most 77.8 ns after a quadrant
       threshold and 72.0 ns after the ring threshold, against the 1 us allowed, and a planted delay
       of 1.2 us fails the run.
   * - R15
     - serious
     - Busy counts hit-list space that the vote stage cannot fill without a free accumulator page, so
       small events followed by a 1,024-cluster event overflow the link FIFO with busy low.
     - Clusters are written into the hit list as they arrive. The vote stage reads them back later.
     - Model stage-occupancy case, old and new policy. Top-level case ``small_large`` (small events
       then a large one, both variants, outside CI).
     - The old policy loses 199 clusters with seven small events ahead of a full one, the new policy
       none. The hit list writes on arrival. ``small_large`` passes in both variants with five
       10-cluster events and one of 1,024 back to back, no frame held and no cluster dropped. The
       model shows that five small events do not overflow under the old policy, so this case would
       not catch it.
   * - R16
     - serious
     - A link loss shortly after a complete event makes the builder mark that quadrant missing while
       its complete fragment is still in the pipeline, and the fragment is then dropped as late.
     - The receiver sends a link-down marker through the pipeline in order. The builder marks the
       quadrant missing only when the marker reaches it.
     - Fragment protocol model, old and new rule. Top-level case ``link_loss`` (link loss after a
       trailer, both variants, outside CI).
     - The protocol model fails the old rule and passes the new one. The link receiver and event
       builder testbenches deliver the complete event, then the marker. ``link_loss`` passes in both
       variants. Record 2 holds quadrant 0's complete fragment, and records 3 to 5 mark it missing.
   * - R17
     - serious
     - Comparing a cluster with 16 track predictions in one cycle needs more block RAM than the device
       has once the shell is counted.
     - Assignment compares eight tracks per cycle, making the stage (4 + f)N. The EBR budget and the
       core region are derived again from the larger need.
     - Budgets chapter arithmetic. Floorplan capacity check.
     - The budgets give 148 EBRs in A's core, 163 with the tenth, more than rows 22, 46 and 70 hold.
       The floorplan region reaches into row 82 and holds 176, so the check passes the planned core.
       A's packed core needs 164 EBRs, 181 with the tenth, and fails the check.
   * - R18
     - serious
     - A host writes the next region set into the shadow table while a commit is pending, so a
       mixture of two sets is swapped in under the first set's generation.
     - Shadow writes and further commits are refused and flagged until every quadrant has swapped.
       A quadrant swaps at its first event at or after the named number.
     - Model unit test of the commit state machine. Variant B testbench. Top-level case ``commits``
       (variant B, outside CI).
     - The model unit tests and the variant B testbench pass. In ``commits`` a shadow write and a
       second commit during the pending commit complete with status 6 and set bit 2, and the shadow
       entry is unchanged.
   * - R19
     - serious
     - A restarted host program reuses sequence number 1, and the board answers from the stored reply
       without executing the write.
     - Every command carries a session number chosen when the host program starts. A command is a
       repeat only when session and sequence both match. The stored reply is invalid after reset.
     - Ethernet shell testbench. Top-level case ``sessions`` (two host sessions, both variants,
       outside CI).
     - In the Ethernet shell testbench and in ``sessions`` two sessions both starting at sequence 1
       are both executed.
   * - R20
     - serious
     - Link 0 is lost and relocks while idle, and only a link-down marker tells the merge. The next
       record opens before link 0's front end has started the event, the merge finds the quadrant
       down with nothing queued and marks it missing, and the fragment is later dropped as late.
     - The receiver writes a relock marker before the first frame after a relock, and the merge notes
       the link as up when the marker reaches it. The fragment timeout runs only while the
       quadrant's path is silent.
     - Fragment protocol model (``eb_no_relock_marker``). Event builder testbench, case ``relock``,
       planted ``plant_relock`` and ``plant_active``. Link receiver testbench, cases
       ``relock_clock_phase`` and ``relock_marker_room``. Top-level cases ``link_clock``,
       ``link_symbols`` and ``link_skew`` (both variants, outside CI), planted ``A-link_clock-stay``,
       ``A-link_symbols-few`` and ``A-link_skew-early``.
     - The protocol model fails the earlier rule and passes the new one. The event builder case
       ``relock`` passes, and both planted runs fail on the record comparison. The link receiver
       cases pass, and fail on the earlier RTL, which wrote no relock marker. ``link_clock``,
       ``link_symbols`` and ``link_skew`` pass in both variants with every datagram equal to the
       model's, and the three planted runs fail.
   * - R21
     - serious
     - The forwarded clock stops again right after a relock marker and before any frame. The read side
       sees a marker as the last word and inserts no link-down marker, so the merge keeps the link up
       while busy holds its timeout, and the quadrant's records wait until the clock returns.
     - The read side counts only a link-down marker as the last word.
     - Link receiver testbench, case ``relock_twice``.
     - The case fails on the earlier rule with 4 of 15 checks failed, the second link-down marker
       missing, and passes.
   * - R22
     - serious
     - A link-down marker reaches the merge a few cycles ahead of the relock marker and a fragment
       behind it, because the loss and the relock happened while the pipeline still held an earlier
       event. The merge resolves the waiting quadrant as down between the two markers, and the
       fragment is dropped as late. The protocol model cannot show this, because its path and busy
       space are one queue.
     - The merge decides that a quadrant is down only while its path is silent.
     - Event builder testbench, case ``relock`` (a down quadrant whose relock marker and frame are in
       the link FIFO), planted ``plant_active``.
     - The case passes. With link activity ignored the quadrant is marked down at once and the record
       differs from the model's, so ``plant_active`` fails as it must.
   * - R23
     - serious
     - Three code errors on an idle link, below the loss limit, open a frame whose start was lost, and
       it stays open until the front end's next start. The quiet-link rule then holds the fragment
       timeout, so a record waiting on that quadrant is only resolved when the next event arrives,
       and never if none does.
     - A frame opened by data without a start counts as link activity only once it has written its
       header.
     - Link receiver testbench, case ``code_errors_below_limit`` (link activity after three code
       errors between frames). Top-level planted run ``A-link_symbols-few``.
     - Before the fix the planted run waited more than 4,000 us for records 3 and 4, which closed
       with quadrant 0 skipped when event 5 arrived. After it they close by timeout, and
       ``code_errors_below_limit`` passes. That case fails with the earlier link activity (14 of 15
       checks passed).
   * - R24
     - serious
     - Variant A's fit and coder run one after the other, 3,701 of the 4,500 cycles of the event
       period at 375 clusters and 4 tracks, so A raises busy on the nominal mix (R6).
     - The fit works on the event the hit list offers while the coder finishes the event before.
       At the handover the stage copies the track records into a buffer of 16 words in distributed
       RAM and takes the event from the hit list.
     - Variant A testbench (every fragment against the model, in CI) and its full-pace runs of the
       nominal, switch, peaks and limits cases. Top-level smoke test of A. Model occupancy run.
     - The variant A testbench passes 25 of 25 and the top-level smoke test of A passes. At full
       pace the nominal case finishes an event every 2,876 cycles on average, against 3,422 for the
       earlier stage. The occupancy figures are those of R6.
   * - R25
     - serious
     - Pass 1 of the next event and pass 3 of the event before both read the hit list. A read
       answered to the wrong part would corrupt both events.
     - The fit and the coder take turns on the read port behind the vote stage, and the owner of
       every accepted read travels with it for the two cycles until its data return.
     - Variant A testbench: the read checker places every read inside a held event and in passes
       from its first cluster to its last, and the fragment checker compares every word. Planted
       fault on the read address.
     - Pass in every case, and the planted read fault is caught. At full pace both parts asked in
       the same cycle 447 times per event of the nominal case. The cost is in the measured
       intervals but not in the step figures of the variant A chapter.
   * - R26
     - serious
     - If the hit list freed an event when the stage took it, the clusters of a later event could
       overwrite clusters that A's coder still reads.
     - The hit list separates the take (``event_take``), which offers the next entry, from the free
       (``event_done``), which releases the space of the oldest taken entry. The boundary queue
       counts as full from the oldest held entry. B takes and frees in one cycle at the end of its
       check.
     - Hit-list testbench, its ``held`` test taking each event, reading the next and freeing the
       held one after reading it back. Variant A testbench, whose hit list stand-in holds the taken
       events and overwrites an event's clusters only at its done. Top-level smoke test of both
       variants. The hit list's simulation checks on a take or done without an entry.
     - Pass, 41 of 41 hit list, peak finder and windows runs. A copy of the hit list that frees
       at the take fails the ``held`` test with 7,230 read mismatches and the free-space check.
   * - R27
     - serious
     - The fit of the next event writes the prediction table, and uses its single read port, while
       the coder still reads the table for the event before.
     - The fit starts the prediction only after the coder has made its last table read (its pass 3,
       the second pass of a fragment that goes raw and the forwarding pass). Until then the solve
       phase leaves the read port to the coder. The table keeps one bank and no EBR is added.
     - Variant A testbench, registers case (forwarding), limits case (raw after coding) and every
       fragment compared. A simulation check in the fit fails when the prediction, pass 2 or the
       final times run while the coder may still read.
     - Pass, with no report from the check. With the wait removed from the fit the check fires
       and the fragments differ (run record of the variant A testbench).
   * - R28
     - serious
     - Variant A's core needs 180 EBRs and 132 multipliers, so the core region's 176 EBRs and 140
       multipliers do not hold it with a tenth.
     - The time of each pick moves into unused words of the prediction table, so the pick store
       takes two EBRs instead of three. Two products of the prediction run on multipliers of pass 1.
       The packer shifts in logic. Variant A's window store keeps 13-bit saturated centres in three
       EBRs and writes a centre by reading its word first.
     - Variant A testbench, with simulation checks of the shared multipliers and of the pick times
       read ahead. Track windows testbench, half-row build. Floorplan check of A's packed core
       (outside CI).
     - Both testbenches pass. The variant A testbench prints the same stage cycles, and the half-row
       build sees saturated centres in three quadrants. A's core needs 172 EBRs and 120 multipliers.
       The multipliers pass with their tenth (132 of 140), and the EBRs fail (190 against 176).
   * - R29
     - serious
     - Busy counted free words only, but the hit list's queue holds 16 events and markers, and
       entries leave at most once per peak scan. Thirty-six empty events back to back fill it, the
       trailers behind wait in the link FIFO, and a 1,024-cluster event sent behind them overflows
       the FIFO although most of the hit list is free.
     - The hit list reports no free space from 6 entries in use, so busy is asserted while 10
       entries are left for the frames and markers of the busy latency (stages chapter, Busy).
     - Hit-list testbench, ``queue`` test (36 and then 40 empty events, each run followed by a
       1,024-cluster event, behind a front end that obeys busy with the budgets chapter's latency).
       Model occupancy run and unit test.
     - The test passes. On the earlier hit list it loses 262 clusters at a full link FIFO. The model
       loses 128 clusters with busy only at a full queue and none from 6 entries.
   * - R30
     - serious
     - Repeated link losses behind a held event fill the queue with markers, which the receiver
       writes whatever busy says. A full event sent when the count drops overflows the link FIFO
       behind the waiting markers.
     - The same entry count. Busy stays asserted until the waiting markers have entered the queue
       and fewer than 6 entries are in use. The kind queue of 32 in the quadrant pipeline cannot
       fill, because at most 20 markers are in flight, and a simulation check reports it if it does.
     - Hit-list testbench, ``markers`` test (36 markers, one every 200 cycles while entries leave
       once per peak scan, then a 1,024-cluster event). Quadrant pipeline testbench, ``held`` test
       of both variants (markers back to back, output held and then taken at random, every kind
       compared), planted ``kind_order`` and ``kind_bound``.
     - Both tests pass. On the earlier hit list ``markers`` loses 522 clusters. At most 17 markers
       are in flight in B and 16 in A, and with a kind queue of 16 the check fires. The hit list's
       check on an early take fired when A took a marker in the cycle in which the vote side skips
       it, which is harmless, and now leaves markers out.
   * - R31
     - serious
     - The budgets chapter had the ring reader read a short block only while the transmitter is
       idle. A datagram above 1,020 words starts before its tail is buffered, so at an MTU of 9,000
       the last datagram of a lone maximum record would wait for a tail that is never read.
     - The RTL requests a short block once its own FIFO is empty, whatever the transmitter does,
       as the event builder chapter states. The budgets chapter was corrected.
     - Event builder testbench, ``jumbo_tail`` case (a lone record of 8,235 words through a
       transmitter model at an MTU of 9,000, then a pause). Planted ``plant_idle``.
     - The case passes, with the short block requested while the fourth datagram is sent and the
       last word buffered 4,091 cycles before its line time. ``plant_idle`` runs the fourth datagram
       out of words and fails as it must.
   * - R32
     - serious
     - A front end resets or stalls after the header and 500 clusters of an event and then sends
       only idle commas. Nothing closes the frame, the link stays up, and the open frame counts as
       link activity, so the quadrant's fragment timer never runs. The merge holds its one open
       record, the other quadrants fill up behind it and the image stops.
     - A frame with no data word for 64 word times (6.4 us) is closed with a synthesized trailer
       (flag 18) and stops counting as link activity (link chapter, Frame handling).
     - Link receiver testbench, cases ``front_end_stall`` and ``front_end_stall_resume``.
       Top-level case ``link_stall`` (both variants, outside CI).
     - Both unit cases pass and fail on the earlier framer (3 and 4 checks). ``link_stall`` passes
       in both variants with every datagram equal to the model's, and record 3 is written 107 us
       (A) and 83 us (B) after the stop. On the earlier framer A's record 3 was not written within
       400 us.
   * - R33
     - serious
     - A frame that carries fill commas is lost in mid-frame, and the lanes relock on the fill
       within the frame. The rest of the frame could be taken as a frame without a start, its
       first cluster as a header with a far event number, which the merge would treat as a later
       event.
     - After a loss, a relock or a quiet close the framer takes no data before the next start and
       counts the discarded words as dropped clusters. A header of the wrong version or quadrant,
       or with a code error, is not written.
     - Link receiver testbench, cases ``loss_fill_mid_frame``, ``header_version`` and
       ``wrong_quadrant``.
     - The cases pass. On the earlier framer the rest of the frame was already discarded, but not
       counted (``loss_fill_mid_frame`` 13 of 14), and headers of a wrong version were written
       (``header_version`` 7 of 13).
   * - R34
     - minor
     - A lane is lost in the four character times between the start and the header. A synthesized
       trailer without a header in front of it would reach the pipeline.
     - None needed. The write side writes a loss trailer only after a header, as the read side
       does for a stopped clock. The link chapter now says so.
     - Link receiver testbench, case ``loss_after_start`` (a link reset 3 to 153 ns after the start,
       in 10 ns steps, over 16 frames).
     - The case passes on the earlier and the present framer. A copy of the framer that writes a
       trailer for any open frame fails it.
   * - R35
     - minor
     - Two host programs queue three commands of 64 accesses to a domain that does not answer. The
       third reply leaves about 4.0 ms after its command, past the 2 ms that the host was told to
       wait, so the host retries commands that are still queued.
     - The host waits at least 4.1 ms before a retry (host interface chapter, Transmit order). A
       retry is answered from the stored reply and never executed twice.
     - None beyond the retry cases of the Ethernet shell testbench, which do not queue three
       timed-out commands.
     - The bound is derived and not run.
   * - R36
     - minor
     - A fragment that goes raw after coding runs the assignment pass a second time and sends 2N
       words, which the step table of the variant A chapter did not count. The synthetic worst
       sequences at f = 0.6 and f = 1 go raw and are charged as coded.
     - The step table gains the raw-after-coding step, and the stages chapter calls those two
       figures lower bounds.
     - Variant A testbench, limits case (raw after coding), compared with the model.
     - The case passes. The occupancy model does not charge the second pass of a synthetic event.
   * - R37
     - minor
     - The stages chapter said that B takes and frees an event in the cycle in which it starts. The
       clusters behind would then overwrite the event while B reads it.
     - B starts on the offered event and takes and frees it in one cycle at the end of its check,
       as the RTL does. The stages chapter and R26 were corrected.
     - Hit-list testbench, variant B testbench and the top-level cases of B.
     - Pass.
   * - R38
     - serious
     - Variant A's core still needs 172 EBRs, 190 with the tenth against the region's 176. The
       prediction table takes six EBRs for 256 of their 512 words, because pass 3 reads 208 bits
       of one word per cycle, and an EBR reads at most 36 bits per cycle in either port mode.
     - The table becomes 512 words of 108 bits in three EBRs, four tracks per word. Every access
       of the fit stays one word per cycle, and pass 3 reads ceil(T / 4) words per cluster instead
       of ceil(T / 8), which the variant A chapter counts in its cycle table.
     - Variant A testbench and its 600-event run, every fragment compared. Stage model's unit
       test. Table contents after synthesis. Floorplan check of A's packed core (outside CI).
     - Both runs pass with every fragment as before, and the stage cycles rise by 0.4 % on the
       nominal case at full pace. A's core needs 160 EBRs and passes the check (176 with the tenth
       against 176).
   * - R39
     - serious
     - A memory reset while the merge streams a fragment. The record FIFO's full flag followed the
       far reset through an asynchronously set synchronizer, so it fell part way through a
       ``clk_core`` cycle, and the merge's pop and record registers could take different values of
       it. A core reset likewise cleared the crossing's output stage under the ring writer, and
       the same pattern stood at the link, command and reply FIFOs and at data that another domain
       sampled.
     - Each FIFO side holds a flush request from its own reset until the far side's synchronized
       copy of it is seen, and clears itself on its own clock. Data registers sampled by another
       domain lost their reset, and the register request enters the core through a synchronizer
       (clocks and resets chapter, Resets seen by other domains).
     - Reset-crossing check of both variants' netlists (``make reset-check``, in CI). Edge checks
       of the FIFO flags in the event builder, link receiver and Ethernet shell testbenches. The
       top-level reset, PLL loss and link cases.
     - The check finds 155 registers in each variant on the RTL before the fix and none after. The
       edge checks fail on the old RTL and pass. The top-level cases pass.
   * - R40
     - serious
     - Variant A with A_MARGIN 19 and WINDOW_MARGIN 2. The track windows took WINDOW_MARGIN in both
       variants, so A_MARGIN changed no output bit.
     - The shell sends A_MARGIN to the window stage in variant A and WINDOW_MARGIN in variant B,
       through the same configuration copy.
     - Top-level cases ``a_margin`` and ``window_margin`` of variant A, with a planted run that
       exchanges the margins.
     - Both cases fail on the RTL before the fix and pass after it, and the planted run fails.
   * - R41
     - serious
     - The stream is switched off after the first datagram of a two-datagram record and on again.
       The continuation left after the switch with the restart flag, so the host discarded the
       record.
     - Switching the stream off takes effect at a record boundary, and only a record start carries
       the restart flag (event builder chapter, Datagrams).
     - Top-level case ``stream_pause`` in both variants, with planted runs. Ethernet shell
       testbench with pauses at MTUs of 1,001, 1,292 and 9,000, and the model's unit test.
     - Both variants fail before the fix and pass after it. The planted runs fail.
   * - R42
     - serious
     - The lane and RGMII inputs pass DELAYG cells with 0 taps, so each capture is late by the
       whole insertion delay of its clock tree, against the budgets chapter's matched delay.
     - The lanes use the edge-clock centered mode and the RGMII inputs the primary-clock centered
       mode, and the flow checks that the taps reach the configuration.
     - ``make io-check`` (in CI) and the I/O check of every routed run.
     - The taps reach the configuration. The capture margins are not checked, because nextpnr
       gives clock trees and taps no delay.
   * - R43
     - moderate
     - The write data, their tristate control and the byte masks leave from fabric registers, which
       the write budget did not count.
     - The byte masks move into their I/O cells. The write data stay in fabric registers beside
       their banks, and the budgets chapter bounds each fabric path, which every routed run checks.
     - ``make io-check`` (in CI) and the I/O check of every routed run.
     - Met on the small design. The whole-design runs are in ``runs/pnr/``.
   * - R44
     - serious
     - Variant A with forwarding on. A_PAD_WINDOW is written while an event is in the coder, between
       its assignment pass and its forwarding pass. The forwarding pass took the new window, so one
       cluster was both coded and forwarded and another was lost, in a fragment that kept its
       length and decoded.
     - The coder takes A_CONTROL, A_PAD_WINDOW and A_TIME_WINDOW when it starts an event and uses
       them in every pass over it (variant A chapter, Registers; interface chapter, When requests
       meet).
     - Variant A testbench case ``window_write`` (in CI), eight writes between the two passes of an
       event, with a watch that fails a write landing elsewhere and a planted run that writes late.
     - Fails on the RTL before the fix (9 passed, 3 failed, and the host decoder finds a forwarded
       cluster that is no offered one) and passes after it. The planted run fails.
   * - R45
     - serious
     - The host switches the stream off inside a record and writes DEST_PORT in the same command.
       The rest of the record in flight went to the new port, so neither destination received it
       whole.
     - Every continuation of a record goes to the destination of its first datagram, and later
       records go to the destination held when their first datagram starts (interface chapter,
       host interface).
     - Top-level case ``dest_switch`` in both variants (in CI), with a planted run that listens at a
       wrong port.
     - Both variants fail before the fix (three datagrams of the record at the old port, the rest
       at the new one) and pass after it. The planted run fails.
   * - R46
     - serious
     - A link reset written while frames arrive. The link reset's synchronizer was set
       asynchronously from the control domain, so ``up`` and the deskew outputs fell part way
       through a ``clk_link`` cycle, and the framer, which has no reset, could take the old value in
       some registers and the new one in others. Every other domain reset was asserted the same way.
     - A request from another domain enters the data input of the domain's reset synchronizer, so
       every domain reset is asserted on its own clock edge, and only the loss of the domain's clock
       asserts it at once (clocks and resets chapter, Resets).
     - Reset-crossing check (``make reset-check``, in CI), extended to registers of one domain that
       a reset asserted from another domain reaches without clearing them. The top-level reset, PLL
       loss and link cases.
     - The check fails on the RTL before the fix (2,243 registers in A and 1,651 in B, each link's
       framer among them) and passes after it. The top-level cases pass.
