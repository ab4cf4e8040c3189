Test plan
=========

Every output of the image is checked against the reference model bit for bit. The model is tested
on its own first, then each RTL unit against the model, then the whole image in the top-level
testbench with bit-level links, an SDRAM model and an RGMII PHY model. The results of each entry are
kept in its run record in ``runs/``, and the design review chapter gives the state of the test of
every finding.

Reference model
---------------

Unit tests run in ``make test``. They cover the table values and hand-computed votes, the peak and
tie rules, the windows, the stage-occupancy cases of the stages chapter and the overlap of variant
A's fit and coder, the Huffman rebuild with a histogram that lacks symbols, encode and decode round
trips, table switches and repeats, the decoder's recovery after a lost table switch, the
host-region commit rule, the fragment merge, and the record and datagram formats.

The rate runs, the decoder check over a million clusters and the selection check over a million
clusters are make targets, each recorded in ``runs/``. The rate runs and the selection check are
repeated on a second mix, drawn from the nominal parameters with another seed, on which no
threshold or window setting was chosen.

Protocol models
---------------

``make model`` runs the two Murphi models of the protocol models chapter. Each counterexample that
they found for an earlier rule is listed there. The core reset in mid-record, the core reset in
mid-vote, the link loss after a trailer, the relock without a relock marker and the quadrant held
busy past the fragment timeout are also top-level cases below. The counterexamples that need a
stalled SDRAM read side or a nearly full ring are not run at the top level.

Unit testbenches
----------------

Each unit testbench is written from the specification and drives the unit with the model's vectors.

* Vote engine: every vote of a model event, the accumulator page read back through the scan port
  and compared with the model, and an assertion at every bank that no read-modify-write hazard
  occurs. Reset in mid-vote, then both pages clean.
* Link receiver: the front-end link model with drifting clocks, lane skew, stalls, code errors,
  CRC errors, link loss and relock, events of 1, 1,024 and 1,025 clusters. The relock marker
  follows every link-down marker and precedes the next frame, after a clock that comes back with
  another phase, after a second stop right behind a relock, and in a full FIFO, where it waits for
  room. The link activity output is low once a stopped clock's frame is closed and the FIFO is
  empty, and after code errors between frames. A loss inside a frame with fill, after which the
  lanes relock before the frame ends, drops and counts the rest of that frame. A header of the
  wrong version or quadrant is not written. A front end that stops inside a frame has its frame
  closed as cut after 64 word times, with the link up and no link activity, whether it then drops
  the frame or resumes it. A link reset at 10 ns steps from a start never leaves a trailer
  without its header.
* Event builder and SDRAM controller: fragments in and out of order, missing and late fragments,
  core reset in mid-record, ring near full. The relock case runs the no-relock-marker
  counterexample and the quiet-link rule of the timeout, and its two planted runs (no relock
  marker, no link activity) must fail. A lone maximum record goes through a model of the UDP
  transmitter at an MTU of 9,000, whose last datagram must not run out of words, and a planted run
  that reads a short block only while the transmitter is idle must fail.
* Ethernet shell: datagrams compared with the model's packetizer at MTUs of 576, 1,001, 1,292, 1,500
  and 9,000, with records of one word below, at and above a datagram's limit and the largest record.
  A reply and an ARP answer requested while a full datagram is sent wait at most that frame, at
  1,500 and at 9,000. A command in a jumbo frame is refused with command status 2. The stream is
  switched off during a record's first datagram at 1,001, 1,292 and 9,000. The rest of the record
  must leave with the stream off and without the restart flag. The next record, fed while the stream
  stays off for 20 us more, must not leave before the stream is on again, and its first datagram
  must carry the flag. Switched on again during the second datagram, the stream must leave the
  record's end without the flag and set it on the next record. The planted run ``open``, which holds
  the rest of the record while the stream is off, must fail.
* Hit list: the link FIFO words, the vote stream and the event port against the model's stream,
  with the free space bounded by the clusters held and zero from 6 entries in use. One test holds
  every event past its take and frees it only after the next event has been read, as variant A
  does. Two tests put a link FIFO of 512 words and a front end that obeys busy with the budgets
  chapter's latency in front of the hit list, free one entry per peak scan, and require that no
  cluster is lost: empty events back to back ahead of a 1,024-cluster event, and markers written
  regardless of busy ahead of one.
* Quadrant pipeline: link markers back to back into either variant, with the output held and then
  taken at random. Every marker leaves with its kind, in order, no more than 20 are in flight, and
  the free space reads 508 while the output is held.
* Variant A: every fragment against the model and through the host decoder. The hit list stand-in
  offers one event, holds the events the stage has taken until they are done, and checks that
  every read falls inside a held event in whole passes. A check in the fit fails when the
  prediction table is used while the coder may still read it. At full pace the testbench prints
  the stage time of every event and the interval between events. The ``window_write`` case writes
  A_PAD_WINDOW and A_TIME_WINDOW, with forwarding on, between the assignment and forwarding passes
  of an event, whose fragment must keep the old values while the next event takes the new ones. A
  write that lands outside those passes fails the run, as the planted run ``plant_window`` shows.

In the event builder, link receiver and Ethernet shell testbenches, the flags that each side of an
asynchronous FIFO shows its own logic (full, blocked, level, valid) may change only on that side's
clock edge, while the other domain's reset is asserted inside that side's clock cycle. A held run of
the event builder's core reset case withholds the SDRAM writes before each core reset, so the
crossing's output holds a word when the reset comes. Two planted runs must fail this check. One
asserts the core reset inside a ``clk_core`` cycle in the event builder testbench, and one counts
the control reset's own effect on the reply FIFO in the Ethernet shell testbench.

Registers that stand for a combinational value (the hit list's vote entry, variant B's copies of
the window row, the ring writer's registered tests) are compared with that value in every cycle
by their unit testbench or by the unit's simulation-only check.

Top-level testbench
-------------------

The testbench places the whole image between four bit-level front-end links on drifting clocks,
the SDRAM model and the RGMII PHY model. Every datagram captured at the PHY is compared byte for
byte with the model's. A host-side parser reassembles the records and compares them word for word
with the model's records. Every case ends by checking that the SDRAM and RGMII models reported no
violation and that each link sent all of its events. ``tb/top/top.mk`` builds one simulator per
variant and runs each case by name::

   make -f tb/top/top.mk top-smoke
   make -f tb/top/top.mk top-long

``top-smoke`` runs in CI as part of ``make test``, and ``top-long`` runs outside CI. A run is named
by its variant and case (``A-vote_reset``). A third part names a planted fault, and such a run counts
as passed only when it fails.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - Case
     - Runs
     - Target
     - Check
   * - ``smoke``
     - A, B, planted ``A-smoke-compare``
     - ``top-smoke``
     - Six events of the short mix. Every datagram and record equals the model's. The planted run
       changes one byte of a model datagram and one word of a model record.
   * - ``nominal``
     - A, B
     - ``top-long``
     - The first eight events of the nominal mix, compared as in ``smoke``.
   * - ``mismatched``
     - A, B
     - ``top-long``
     - Two links skip one event each. The records follow the merge rule of the event builder
       chapter and carry the skipped flags.
   * - ``core_reset``
     - A, B
     - ``top-long``
     - Core reset in mid-record, with three fragments of the open record merged. The ring holds
       exactly one aborted copy of that record, and every later record matches the model.
   * - ``link_loss``
     - A, B
     - ``top-long``
     - Link loss after a trailer. The complete fragment of the last event is delivered, and only later
       events mark the quadrant missing.
   * - ``link_clock``
     - A, B, planted ``A-link_clock-stay``
     - ``top-long``
     - The forwarded clock of link 0 stops after event 2. Links 1 to 3 send events 3 and 4, and the
       clock then comes back with another phase. STATUS shows link 0 down, its busy asserted and its
       clock absent, and link 0 relocks without a register write. RELOCKS counts one, LINK_STATE
       shows both lanes locked, records 3 and 4 miss quadrant 0 alone (link down), and events 5 to 7
       are merged whole. Every datagram and record equals the model's. The planted run never
       restarts the clock.
   * - ``link_symbols``
     - A, B, planted ``A-link_symbols-few``
     - ``top-long``
     - As ``link_clock``, with every character of lane 1 of link 0 invalid instead and the clock
       running. CODE_ERRORS_1 counts at least 4. The planted run corrupts 3 characters only, which
       does not lose the link.
   * - ``link_skew``
     - A, B, planted ``A-link_skew-early``
     - ``top-long``
     - The skew of lane 1 of link 0 grows from 1.5 to 2.5 character times, past the deskew limit, for
       event 3 and shrinks back after it. The start of event 3 fails to deskew, link 0 relocks at
       once and RELOCKS counts one. Record 3 misses quadrant 0 alone (timeout), and events 4 and 5
       are merged whole. The planted run keeps the skew at 1.5.
   * - ``link_stall``
     - A, B
     - ``top-long``
     - Events of 40 clusters per quadrant, but event 3 of 300. The front end of link 0 stops inside
       event 3 after its header and 201 clusters and sends K28.5 only. Record 3 is written while it
       is stopped, with quadrant 0 cut at 200 clusters and flagged (receiver flag 18), and STATUS
       shows link 0 up. The front end then resumes, the rest of event 3 is dropped, and events 4
       and 5 are merged whole. Every datagram and record equals the model's.
   * - ``sessions``
     - A, B
     - ``top-long``
     - Two host programs that both start at sequence 1 both have their writes executed, and a retry
       of the first is answered from the stored reply.
   * - ``control_reset``
     - A, B
     - ``top-long``
     - A control reset alone in mid-traffic keeps every busy output asserted until the domain is back.
       The next reply carries the changed boot counter.
   * - ``vote_reset``
     - A, B, planted ``A-vote_reset-late``
     - ``top-long``
     - Core reset in mid-vote, with every quadrant inside the vote of one event and no record open.
       Every datagram and record equals the model's. The planted run resets after the vote has ended.
   * - ``rare_residual``
     - A, planted ``A-rare_residual-switch``
     - ``top-long``
     - Rare residual after a table switch. A symbol with a count of zero behind the new table is
       coded within four events of the switch, and the generation of every fragment and the code
       lengths after the switch are checked. The planted run expects the switch one event late.
   * - ``domain_resets``
     - A, B
     - ``top-long``
     - Each domain reset alone. Receive, link 2, memory and core resets are each followed by reads of
       that domain swept across the release, which must complete with status 1 up to the first cycle
       after it and with status 0 from the third. Receive and memory are reset while frames are on
       the links, link 2 and the core between events. A control reset during a command is followed
       by its retry, which is executed and answered with the changed boot counter. Every record
       equals the model's record of its event.
   * - ``traffic_resets``
     - A, B, planted ``A-traffic_resets-idle``
     - ``top-long``
     - Each link reset alone while its front end is inside a frame of the nominal mix, with the reads
       of ``domain_resets`` repeated after different padding reads until one starts in the first
       cycle after the release. Then twelve control resets alone during traffic, released 520 to
       740 ns after a command frame starts, across the end of the frame. Each command is executed
       exactly once, answered directly or through its retry, and the boot counter advances every
       time. Every event outside the link resets has one record equal to the model's. The planted
       run lets each frame end before the link reset.
   * - ``core_traffic_reset``
     - A, B, planted ``A-core_traffic_reset-long``
     - ``top-long``
     - Ten core resets alone, each while every quadrant votes an event of the nominal mix, with the
       reads swept across each release after a padding read of the memory or receive domain. One
       read must start in the first cycle after a release. Every datagram and record equals the
       model's, in which every pipeline drops the ten events. The planted run pads with a read of
       15 cycles, which ends after the release.
   * - ``pll_core_loss``
     - A, B, planted ``A-pll_core_loss-keep``
     - ``top-long``
     - ``pll_core`` loses lock for 6 us while every quadrant votes an event. Busy stays high at every
       link and the core stays in reset in every 100 ns sample, STATUS shows the loss, a write and a
       read of the core complete with status 1, and the core's register target performs no write.
       After the relock every datagram and record equals the model's, in which every pipeline drops
       that event. The planted run keeps the PLL locked.
   * - ``pll_mem_loss``
     - A, B, planted ``A-pll_mem_loss-keep``
     - ``top-long``
     - ``pll_mem`` loses lock for 20 us while frames are on the links and the PHY is idle. Busy stays
       high and the memory and control domains stay in reset in every sample. A command sent during
       the loss is never answered and its write is not performed. After the relock the boot counter
       reads 2, the configuration is at its reset values, the retry is executed, and the first
       datagram after the stream is switched on carries the restart flag and sequence 0. Every record
       equals the model's, and only the event in flight may have none. The planted run keeps the PLL
       locked.
   * - ``busy_time``
     - A, B, planted ``A-busy_time-slow``
     - ``top-long``
     - Busy within 1 us at the pins. Eight nominal events without stalls, the first four with
       BUSY_SPACE at 2,300 so that every quadrant passes it, the last four with BUSY_RING at 0 so that
       every record passes the ring threshold. The busy monitors below must see every threshold
       crossed with busy low and never see busy late. Every datagram equals the model's. The planted
       run measures busy through an added delay of 1.2 us.
   * - ``busy_held``
     - A, B, planted ``A-busy_held-timer``
     - ``top-long``
     - Busy holding back the fragment that the merge waits for. Quadrant 0 receives an event of
       1,024 clusters and the others events of 100, with BUSY_SPACE at 1,600 and FRAGMENT_TIMEOUT at
       7,000 cycles. Busy rises at link 0 only and within the allowed time, only front end 0 holds a
       frame back, and the merge waits longer than the timeout for quadrant 0 without declaring it
       missing. Every datagram equals the model's. The planted run forces the merge's view of busy
       low, so the timer runs on.
   * - ``small_large``
     - A, B
     - ``top-long``
     - Small events then a large one. Five 10-cluster events and one of 1,024 back to back without
       stalls. No cluster is dropped, and every datagram equals the model's.
   * - ``busy_large``
     - A
     - ``top-long``
     - Busy during a large event. Three events of 1,024 clusters while variant A's table rebuild holds
       the first. Busy must rise inside a frame of 1,024 clusters, and no cluster is dropped.
   * - ``commits``
     - B
     - ``top-long``
     - Region commits during traffic with quadrants at different events match the model. A late commit
       and a shadow write or second commit during a pending commit are refused and flagged.
   * - ``lost_switch``
     - A, planted ``A-lost_switch-keep``
     - ``top-long``
     - Lost table switch. The datagram with the new code lengths is dropped before the host parser,
       and the model's host decoder must restore every assigned cluster again from the next repeat.
       The planted run drops nothing.
   * - ``jumbo``
     - A, B
     - ``top-long``
     - The host sets an MTU of 9,000 (9,001 and 575 are refused with status 5). Events near the
       nominal size and of 1,024 clusters give datagrams of up to 8,956 record bytes, and B's large
       records are split. Every datagram and record equals the model's at that MTU, and no transmit
       buffer word is loaded before it was written. A register read sent as the largest datagram
       starts is answered within that frame and 10 us.
   * - ``a_margin``
     - A, planted ``A-a_margin-swap``
     - ``top-long``
     - A_MARGIN 19 and WINDOW_MARGIN 2 are written before the first of ten events of the margin mix
       (``tests/cases/margin_mix.txt``), which has 0 to 3 peaks in every quadrant event. Every
       datagram and record equals the model's with variant A's margin at A_MARGIN. The vector
       writer counts the clusters whose window changes between the two margins and the fragments
       that differ, and refuses the case if either count is 0. The planted run writes the two values
       exchanged.
   * - ``window_margin``
     - A
     - ``top-long``
     - As ``a_margin`` with A_MARGIN 2 and WINDOW_MARGIN 45, so that a window margin register that
       reached variant A's selection would change its output.
   * - ``stream_pause``
     - A, B, planted ``B-stream_pause-stay`` and ``B-stream_pause-drop``
     - ``top-long``
     - Fourteen events of the nominal mix at an MTU of 1,292 (1,248 record bytes a datagram), the
       first thirteen handed to the links at once. Six times the host writes STREAM_CONTROL 0 while
       the first datagram of a record of two or more is on the line, waits 5, 20 or 60 us and writes
       1. Once every record has been sent, it switches the stream off again, hands the last event to
       the links and switches it on 60 us later. The host parser must obtain every record of the
       model, and every datagram must equal the model's apart from the restart flag. The paused
       record must continue while the stream is off, and no record may start between the reply to the
       off write and the on command, because the write is done before its reply is built and the
       reply leaves ahead of the next event datagram. The restart flag must be set on the first
       record start after each pause and on no continuation. The planted runs write 1 instead of 0
       (stay) or lose the first datagram of the second paused record before the host parser (drop).
   * - ``dest_switch``
     - A, B, planted ``A-dest_switch-port``
     - ``top-smoke``, planted run ``top-long``
     - Six events of 1,024 clusters at an MTU of 692 (648 record bytes a datagram). Once the
       datagrams at offsets 0 and 648 of a record of six or more datagrams, not the first record,
       have reached the host, one command writes STREAM_CONTROL 0 and then DEST_PORT 7300, and both
       writes must complete with status 0. At least one datagram of that record must leave after the
       reply. The stream is switched on 60 us later. The host listens on ports 7200 and 7300 with one parser
       each, and a datagram to any other destination fails the case. The record in flight must arrive
       whole at 7200 and every later record whole at 7300, the first of them with the restart flag.
       Every datagram must equal the model's apart from that flag, and the two parsers together must
       obtain every record of the model. The planted run listens at 7301 instead of 7300.

Busy monitors
^^^^^^^^^^^^^

``busy_time`` and ``busy_held`` measure busy at the pins. A quadrant's monitor counts its free
space as the budgets chapter does, from the link FIFO's write pointer and read position and the hit
list's free space, less the four words of the core boundary, and evaluates it just after every
``clk_link`` and ``clk_core`` edge. The ring monitor compares the ring writer's fill pointer less
the read pointer with BUSY_RING on every ``clk_mem`` edge. While a monitor is below its threshold,
busy must be high at every link that the threshold reaches (its own link for a quadrant, all four
for the ring) once the monitor has been below for 995 ns, which is the allowed 1 us less the 5 ns
assumed for the LVDS output buffer. The wait restarts whenever busy is seen high. Words between the
link FIFO and the hit list are counted as free, so near the threshold the count can rise by up to
four words and restart the wait. A crossing that lasts less than 995 ns is not required to raise
busy.

Limits
^^^^^^

For the control domain no access can start in the first cycle after its reset ends, because every
access comes from a command frame that the reset drops or that the register master must first
read. ``traffic_resets`` records the earliest access after each release instead.

The register master sees a domain's release through its two-stage synchronizer. For the memory
domain it watches the memory reset itself, which leads the area copies by one ``clk_mem`` cycle,
so a memory read can start in the first ``clk_ctrl`` cycle after the release as the master sees
it. ``clk_mem`` is locked to ``clk_ctrl``, so the release falls 11 ``clk_ctrl`` cycles after the
start of the access that follows the RESET_CONTROL write, and a padding read of 11 cycles places
the first memory read there. The receive domain's clock is not locked to ``clk_ctrl``, so in the
device a receive read can take 12 cycles when its acknowledge meets a ``clk_ctrl`` edge. The
testbench's clocks have no setup window, and that read took 11 cycles in every run.

Full-length runs
----------------

``make -f tb/top/top.mk top-full`` runs the ``full`` case of both variants on four sequences, each
offered at 7.5 M clusters/s in the busiest quadrant. The testbench hands every event to the four
front ends at its trigger time, and the front ends honour busy as the link chapter states.

=========  ===================================================================================
Sequence   Events
=========  ===================================================================================
nominal    1,000 events of the nominal mix under random triggers, at the rate that gives the
           busiest quadrant's mean event size 7.5 M clusters/s
cycle      events of 1,024, 1 and 100 clusters repeated 100 times, paced
tracks     200 events in which the model finds 16 peaks in every quadrant, paced
shared     100 events of at least 8 peaks per quadrant in which at least 30 % of the clusters lie
           inside two or more windows, paced
=========  ===================================================================================

Paced events are offered as soon as the clusters of the events before them have come at
7.5 M clusters/s in the largest quadrant. The last two sequences are made by ``top_vectors`` from
the primary tracks of generated nominal events, without noise, keeping a track only if the model
then finds one peak more. Each run counts the line bytes at the RGMII pins, the peak ring fill
(``writer.used``), each quadrant's peak hit-list fill (``hits.write_pointer`` less
``hits.tail_pointer``) and the time with each busy pin asserted, and compares every datagram and
record with the model's. A run fails when busy is asserted at any pin, a datagram or record
differs, a link drops a cluster, the bytes at the pins differ from the model's datagrams, or, for
the nominal mix, the rate at the pins reaches the specification's 800 Mb/s. The runs are outside
CI, and their results are in ``runs/top_full/``.

Reset crossings
---------------

A reset of one domain must not reach another domain's registers through their data inputs. When
it does, the register changes part way through its own clock cycle as the far reset is asserted,
and some of the registers that sample it take the change while others do not. Zero-delay simulation
does not show this, and place and route does not time asynchronous reset paths, so ``make
reset-check`` checks the rule on a netlist of each variant in CI.

The netlist is a flat generic one (``flow/reset_netlist.tcl``: ``read_slang``, ``proc``,
``flatten`` and ``memory -nomap``). The optimisation passes are left out because they fold reset
inverters into the flip-flops and drop the named reset nets. ``flow/reset_check.py`` applies the
rule. A signal carries the reset of a domain when it is one of the domain's reset nets, or the
output of a register whose asynchronous set or clear is driven, through any logic, by a signal
that carries it. A register clocked by C violates the rule when the combinational fan-in of its
data, clock enable or synchronous reset holds a signal that carries the reset of a domain whose
clocks do not include C, and that reset does not also drive the register's own asynchronous set
or clear. A memory write port is checked on its data, address and enable, and a clocked read port
is a register. The first stage of a two-stage synchronizer is exempt. It is recognised as a
flip-flop on an ``async_reg`` net whose output feeds only the data input of another ``async_reg``
flip-flop on the same clock, and whose own data comes from no such flip-flop. The check fails when
it finds no first stage.

==========  ================================  ==========================================================
Domain      Clocks                            Reset nets
==========  ================================  ==========================================================
control     ``clk_ctrl``                      ``reset_ctrl``
memory      ``clk_mem``, ``clk_mem_shift``    ``reset_mem``, ``reset_sdram``
receive     ``clk_rx``                        ``reset_rx``
core        ``clk_core``                      ``reset_core``
link q      ``clk_link[q]``, edge clock       the receiver's ``link_reset_active``, ``divider_reset[q]``
==========  ================================  ==========================================================

Each register's clock is traced back through wires and clock buffers to a PLL output, clock divider,
edge clock buffer or input pin, and named after the net of the clock plan that has the same source.
Each asynchronous set or clear must come from a domain reset, a register that carries one, a
constant, the start-up reset of the clock monitors (asserted only from configuration to its first
release), or a flip-flop that settles after configuration (a synchronizer with its reset tied off).
The registers that release a domain reset take its clock-loss source instead and are exempt from
this rule. A register that a clock-loss source of its own domain clears, such as a hold counter that
enters the reset synchronizer's data input, is accepted and carries that domain's reset, and one on
another domain's clock fails the check. A register of one domain that sets a register of another
domain asynchronously is accepted only where the check's table names it with the domain it acts in,
and the registers it sets then carry it as a reset of that domain. The table holds one such control,
each link reader's ``closing`` flag, which rises only after the clock monitor has found the link
clock stopped. A register whose clock or reset source is not classified fails the check, and so does
a reset net that is missing or released on another clock. The check prints every violating register
with its clock, the far reset and one chain of named signals from that reset to the register, and a
count per pair of reset and clock.

Within a domain, a reset may be asserted between clock edges only by the loss of that domain's
clock. The asynchronous inputs of each reset's release registers are traced back to their sources,
and a source other than the clock-loss sources that the check's table names for the domain (PLL
lock, clock monitor absence flag), the start-up reset, a declared asynchronous control or a release
register makes the reset one asserted from another domain. Every register on that domain's clocks
that samples a signal carrying such a reset without taking the reset itself, as the framer samples
the link's ``up``, is then reported as an own-reset violation, and a clock-loss source that is
missing from the netlist or asserts no reset of its domain fails the check.

The self-test builds the small design ``flow/tests/reset_probe.sv`` through the same netlist
script. A plain synchronizer, and a far reset that the sampling register also takes as its own,
must pass. A far reset seen through an asynchronous set, as at an asynchronous FIFO, two plain
flip-flops in place of the synchronizer, a clock made by a flip-flop and an asynchronous reset from
an input pin must each fail with the expected finding, as must the whole design's clock and reset
table on the small design and a netlist cut short. A register without reset behind one that its
domain's reset clears must fail when a request from the other clock enters that reset's
synchronizer on its asynchronous input and pass when it enters the data input. A flag that the
clock-loss source clears must pass on its domain's clock and fail on the other, and a clock-loss
source that is missing or asserts no reset of its domain must fail.

The check has these limits:

* It knows nothing of stopped clocks. That the clock-loss sources and the ``closing`` flag act only
  while their clock is stopped or out of lock, and that the divider reset changes only while the
  clock monitor holds the edge clock stopped (so it is counted as the link's own reset), are taken
  from the RTL.
* A register counts as taking a reset only when that reset reaches its asynchronous input. A
  register cleared by the SDRAM reset, which is asserted on ``clk_mem`` from the memory reset, is
  reported when it samples a register that the memory reset clears and the memory reset is
  asserted from another domain.
* The start-up reset is taken as asserted only at configuration. The check confirms only that its
  register has no asynchronous input.
* Coarse cells other than bitwise logic, multiplexers and adders are modelled with every output bit
  depending on every input bit, which can only add findings. Memory contents carry no reset, and an
  inout pin is modelled as driven by its output buffer alone.
* The STOP input of the edge clock buffer and the RST input of the clock divider are not registers
  and are not checked.
* The netlist is not the one that ``synth_ecp5`` writes for place and route.

Release runs
------------

Outside CI, each a make target: full-length Verilator runs at the stated rates including the
sequence of 1,024, 1 and 100 clusters, place and route of both variants on the committed seed and
three others, the floorplan check of each variant's packed core (``core-pack`` and
``floorplan-check`` in ``flow/flow.mk``), line coverage of at least 90 %, the smoke test on the
synthesized netlist, and a four-state run in Icarus with no unknown control output after reset. The
floorplan self-test, which checks the planned core, runs in CI. So does the route check
(``make route-check``), which sends a small design through the place and route targets once within
the clock plan and once with ``clk_core`` constrained at 250 MHz, where the route must fail, and
feeds the timing check routing logs with a hold violation, a cut end, no routed result, a short
slack histogram and a changed or unreadable Fmax line, each of which it must refuse.
