Clocks and resets
=================

Clock plan
----------

The link clocks come from the front ends and the receive clock from the PHY. Every other clock is
made by one of two PLLs from the 25 MHz oscillator.

====================  ===========  ===============================================  ==========================================================
Clock                 Frequency    Source                                           Contents
====================  ===========  ===============================================  ==========================================================
``eclk_link[3:0]``    200 MHz      forwarded clock pin, ECLKSYNCB                   IDDRX2F only
``clk_link[3:0]``     100 MHz      CLKDIVF, edge clock divided by 2                 gearbox, 8b/10b, framing, link FIFO write side, counters
``clk_core``          90 MHz       ``pll_core`` CLKOP                               quadrant pipelines, fragment merge, link FIFO read side
``clk_mem``           125 MHz      ``pll_mem`` CLKOP                                SDRAM controller, ring, UDP and RGMII transmit
``clk_mem_shift``     125 MHz      ``pll_mem`` CLKOS, +78.75 degrees                SDRAM read capture registers only
``clk_rx``            125 MHz      PHY receive clock ``rgmii_rxc``                  RGMII receive, frame check, packet filter
``clk_ctrl``          50 MHz       ``pll_mem`` CLKOS2                               register master, configuration, link monitors, busy, reset sequencer
====================  ===========  ===============================================  ==========================================================

The 90 MHz and 125 MHz clocks need separate VCOs, because no frequency in the 400 to 800 MHz VCO
range is a common multiple of both. The control clock shares the memory PLL, whose 500 MHz VCO
divides to both 125 MHz and 50 MHz.

The link receiver's fabric logic runs on ``clk_link[q]`` exactly as the CLKDIVF delivers it, so
the IDDRX2F outputs are taken on the clock that shifted them out. The SDRAM clock and the RGMII
transmit clock leave the device through ODDRX1F registers on ``clk_mem``, so each interface gets
its clock and its data from one clock net.

PLL settings
------------

The settings follow the EHXPLLL relations used by ``ecppll``: the phase detector runs at
f_in / CLKI_DIV, the output at f_in / CLKI_DIV * CLKFB_DIV with CLKOP as feedback, and the VCO at
the output frequency times CLKOP_DIV. Phase offsets are counted in VCO periods (CPHASE) and eighths
of a VCO period (FPHASE), on top of the primary output's CPHASE of half its divider.

==========  ==========  ========  =========  ======  =======  =======  ===  ======  ======  =========  ===========
PLL         Site        CLKI_DIV  CLKFB_DIV  PFD     VCO      Output   DIV  CPHASE  FPHASE  Frequency  Phase
==========  ==========  ========  =========  ======  =======  =======  ===  ======  ======  =========  ===========
pll_core    EHXPLL_UL   5         18         5 MHz   630 MHz  CLKOP    7    3       0       90 MHz     0
pll_mem     EHXPLL_LL   1         5          25 MHz  500 MHz  CLKOP    4    2       0       125 MHz    0
pll_mem                                                       CLKOS    4    2       7       125 MHz    +78.75 deg
pll_mem                                                       CLKOS2   10   2       0       50 MHz     0
==========  ==========  ========  =========  ======  =======  =======  ===  ======  ======  =========  ===========

The oscillator enters on pin W2 (LLC_GPLL0T_IN), the dedicated input of the lower left PLL, so
``pll_mem`` sits at EHXPLL_LL (bel X2/Y94/EHXPLL_LL) next to the SDRAM banks. ``pll_core`` sits at
EHXPLL_UL (bel X1/Y4/EHXPLL_UL) and receives the oscillator over fabric routing, not over a
dedicated input. Both sites are fixed with a ``BEL`` attribute on the PLL instances, so they are
the same in both builds.

``ecppll -i 25 -o 90`` returns the ``pll_core`` settings above (CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV
7, VCO 630 MHz). For ``pll_mem`` it prefers a 625 MHz VCO and offers 52.08 MHz as the nearest to 50
MHz (``ecppll -i 25 -o 125 --clkout1 125 --phase1 90 --clkout2 50``), so the 500 MHz settings were
computed by hand with the same relations. The placement smoke run of the pin plan builds both PLLs
with these settings, and nextpnr derives 90.0, 125.0, 125.0 and 50.0 MHz from them. No tool checks
the CLKOS phase. The phase comes from the SDRAM read budget in the budgets chapter.

Clock-domain crossings
----------------------

Every signal that crosses between domains uses one of three methods: an asynchronous FIFO with
Gray-coded pointers, a four-phase request and acknowledge handshake, or a two-stage synchronizer
for a level. The bound in the last column is the largest routed delay allowed from the source
register to the first destination register, and must be checked on the routed design. For Gray
pointers it keeps the skew across the pointer bits below one period of either clock, so at most
one bit is ever in transition. For a handshake bus it keeps the bus settled before the
synchronized request can be seen.

==================  ==================  =============================================  ====================================  ==================
From                To                  Signal                                         Method                                Routed-delay bound
==================  ==================  =============================================  ====================================  ==================
``clk_link[q]``     ``clk_core``        link FIFO write pointer, 10 bits               async FIFO, Gray pointer              10.0 ns
``clk_core``        ``clk_link[q]``     link FIFO read pointer, 10 bits                async FIFO, Gray pointer              10.0 ns
``clk_core``        ``clk_link[q]``     link FIFO flush request and answer             two-stage synchronizer                10.0 ns
``clk_link[q]``     ``clk_core``        link FIFO flush request and answer             two-stage synchronizer                10.0 ns
``clk_link[q]``     ``clk_ctrl``        link up                                        two-stage synchronizer                20.0 ns
``clk_link[q]``     ``clk_ctrl``        clock monitor toggle, ``clk_link`` / 16        two-stage synchronizer                20.0 ns
``clk_rx``          ``clk_ctrl``        clock monitor toggle, ``clk_rx`` / 16          two-stage synchronizer                20.0 ns
``clk_ctrl``        ``clk_core``        forwarded clock absent, per link               two-stage synchronizer                11.1 ns
``clk_link[q]``     ``clk_core``        frame in progress, link activity               two-stage synchronizer                11.1 ns
``clk_ctrl``        ``clk_link[q]``     link reset request, forwarded clock absent     reset synchronizer                    10.0 ns
``clk_ctrl``        ECLKSYNCB, CLKDIVF  edge clock STOP and divider RST                clock stopped while they change       none
``clk_core``        ``clk_link[q]``     core ready, pages cleared                      two-stage synchronizer                10.0 ns
``clk_core``        ``clk_link[q]``     frame closed by the read side                  two-stage synchronizer, set while     10.0 ns
                                                                                       ``clk_link[q]`` is stopped
``clk_core``        ``clk_ctrl``        space busy per quadrant, core in reset         two-stage synchronizer                20.0 ns
``clk_ctrl``        ``clk_core``        busy per link, holds the fragment timeout      two-stage synchronizer                11.1 ns
``clk_mem``         ``clk_ctrl``        ring busy, memory in reset, SDRAM ready        two-stage synchronizer                20.0 ns
``clk_core``        ``clk_mem``         record words with start and end tags           async FIFO, Gray pointer              8.0 ns
``clk_mem``         ``clk_core``        record FIFO read pointer                       async FIFO, Gray pointer              8.0 ns
``clk_core``        ``clk_mem``         record FIFO flush request and answer           two-stage synchronizer                8.0 ns
``clk_mem``         ``clk_core``        record FIFO flush request and answer           two-stage synchronizer                8.0 ns
``clk_core``        ``clk_mem``         core in reset (ring writer abort)              two-stage synchronizer                8.0 ns
``clk_rx``          ``clk_ctrl``        command datagrams after the FCS check          async FIFO, Gray pointer              8.0 ns
``clk_ctrl``        ``clk_rx``          command FIFO read pointer                      async FIFO, Gray pointer              8.0 ns
``clk_rx``          ``clk_ctrl``        command FIFO flush request and answer          two-stage synchronizer                8.0 ns
``clk_ctrl``        ``clk_rx``          command FIFO flush request and answer          two-stage synchronizer                8.0 ns
``clk_ctrl``        ``clk_mem``         reply datagrams                                async FIFO, Gray pointer              8.0 ns
``clk_mem``         ``clk_ctrl``        reply FIFO read pointer                        async FIFO, Gray pointer              8.0 ns
``clk_ctrl``        ``clk_mem``         reply FIFO flush request and answer            two-stage synchronizer                8.0 ns
``clk_mem``         ``clk_ctrl``        reply FIFO flush request and answer            two-stage synchronizer                8.0 ns
``clk_rx``          ``clk_mem``         ARP request (sender MAC and IP)                handshake                             8.0 ns
``clk_ctrl``        every other domain  register request, address, write data          handshake                             one destination period
every other domain  ``clk_ctrl``        register acknowledge, read data, status        handshake                             20.0 ns
``clk_ctrl``        core, mem, rx       configuration snapshot                         handshake                             one destination period
``clk_mem_shift``   ``clk_mem``         SDRAM read data, 32 bits                       same PLL, fixed phase, timed path     5.5 ns
==================  ==================  =============================================  ====================================  ==================

The last row is not asynchronous. The capture registers on ``clk_mem_shift`` are re-registered on
the next ``clk_mem`` edge 6.25 ns later, and the 5.5 ns bound leaves room for setup. The EBR of an
asynchronous FIFO carries the data words, which are read only after the write pointer that covers
them has been synchronized, so the data needs no bound of its own.

Resets
------

Every domain has its own reset, made by flip-flops on the domain's own clock. A request from the
reset sequencer or from a link's clock monitor enters their data input, so the reset is asserted
and released on the domain's clock edges, and a register of the domain that the reset does not clear
never sees the registers that it clears change part way through a cycle. The link framer relies on
this, because it has no reset and takes the link state and the deskew output, which the link reset
clears. A request takes effect on the second edge of the domain's clock. Only the loss of the
domain's own clock asserts the reset at once: ``pll_core`` unlocked for the core, ``pll_mem``
unlocked for the memory and control domains, the receive clock absent for the receive domain, and
the monitor's clock-absent flag of a link, which rises after the forwarded clock has stopped. A PLL
output can still toggle while the PLL is out of lock, so such a reset can fall between two edges,
and registers without reset can then take a mix of old and new values at one edge. The domain stays
in reset until its clock is back, and nothing is assured of a domain while its clock is outside the
clock plan. The SDRAM controller and its pin registers take the memory reset through two more
flip-flops on ``clk_mem``, so the pins never change on the SDRAM's clock edge (event builder
chapter).

==================  ========================================================  ===========================================================
Domain              Asserted by                                               Released
==================  ========================================================  ===========================================================
``clk_ctrl``        configuration, ``pll_mem`` unlocked                       16 cycles after ``pll_mem`` locks
``clk_mem``         ``pll_mem`` unlocked, sequencer, memory reset register    after the control domain
``clk_rx``          receive clock absent, sequencer, rx reset register        when the receive clock is present
``clk_core``        ``pll_core`` unlocked, sequencer, core reset register     after the SDRAM is ready, and 16 cycles after ``pll_core`` locks
link FIFO write     core reset, through the FIFO (writes blocked, full)       after the core, on ``clk_link[q]``
``clk_link[q]``     forwarded clock absent, link loss, link reset register    when the forwarded clock is present
==================  ========================================================  ===========================================================

The reset sequencer runs on ``clk_ctrl``. Its hold flip-flops, the boot counter and the edge
detector that advances it are excluded from the control reset and are set only at configuration,
so a control reset alone leaves every other domain running. After configuration the sequencer
releases the domains in this order, consumers before producers:

#. control, 16 cycles after ``pll_mem`` locks,
#. memory, which then initializes the SDRAM,
#. receive, as soon as the receive clock is present,
#. core, once ``pll_core`` is locked and the SDRAM is ready, followed by the page clear,
#. link FIFO write sides after the core, and each link's lane logic when its clock is present.

Busy stays asserted until every step is done. A reset requested later through the reset
register is applied to that domain alone and released by the same rules. The sequencer stretches
every domain reset to at least 16 ``clk_ctrl`` cycles, so the register master always sees it.

Reset distribution
^^^^^^^^^^^^^^^^^^

A domain reset reaches its loads through one register per area, so no single reset net spans
the device. Each copy is asserted asynchronously with the synchronized reset and released one
cycle after it, and all copies of a domain are released in the same cycle. The core reset has one
copy for the core's own logic and one per quadrant. The memory reset has four:

==============  ===============================================================  ==========
Copy            Loads                                                            Flip-flops
==============  ===============================================================  ==========
ring            record FIFO read side and output registers, ring writer          326
reader          ring reader                                                      312
MAC             reply FIFO read side, ARP answer, UDP and MAC transmitters       375
control         memory configuration copy, memory register target, busy and      19
                status synchronizers
==============  ===============================================================  ==========

The figures are the flip-flops with the copy on their asynchronous reset in the synthesized
variant A netlist of commit 30937cb (``make -f flow/flow.mk synth VARIANT=A``). The memory reset
itself drives only the four copies and the SDRAM reset synchronizer. In the netlist of the routed
run A5 (place and route record), before the copies, it drove 1,896 flip-flops and six output
registers directly. The register master watches ``reset_mem`` itself, which is asserted with the
copies and released one ``clk_mem`` cycle before them. The master sees the release through a
two-stage synchronizer on ``clk_ctrl``, so every copy has been released before an access reaches
the domain.

Only control state is reset. A register holding data has no reset when its value is never read
before the control state around it has loaded it:

* The configuration copy of every destination domain keeps its value through a reset of that
  domain. It is loaded only as a whole snapshot, it starts at the reset value at configuration,
  and the control side sends the configuration again after the reset, so until that round trip
  ends the copy holds the last configuration delivered instead of the reset value. Its handshake
  and its ``loaded`` flag are reset, so the core still waits for a fresh copy before its first
  event.
* The UDP transmitter's frame fields, lengths, checksum, payload word and header lookup are read
  only in its PREPARE and SEND states. Every frame passes IDLE first, which loads the fields in
  every cycle, and a reply loads its own fields in DESCRIPTOR. The look-ahead words behind the
  next datagram's decision (remaining and limit words, reply word and level) feed flags that
  are reset and read only in IDLE, which follows a reset after the four SETTLE cycles, longer than
  the three registers of the longest chain.
* The ring writer's record fields (start pointer, event number, fragment quadrant) are loaded with
  the start word that sets ``in_record`` and read only while it is set. The header words and the
  record end are loaded by the close that leaves CLOSE_IDLE and read only in the later close
  states. The row base is loaded with ``pending_row`` and the job fields with ``job_busy``, and
  the SDRAM controller samples the job only while its request is raised.

Resets seen by other domains
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A domain reset reaches the registers of another domain only through a two-stage synchronizer on
that domain's clock, so whatever the other domain sees of it changes on its own clock edge. Only
the first stage of such a synchronizer may take the reset, or a register that the reset clears,
between two of its clock edges. A register that another domain takes without a synchronizer,
because a handshake holds it still, has no reset, because a reset could change it while it is
taken. These are the control side's configuration
snapshot, which also holds still during a control reset, the read data and status of every
register target, and the sender fields of the ARP request. The register request enters the core
through a synchronizer on the shell side of the core boundary.

Every asynchronous FIFO is emptied by a flush handshake. A reset on either side raises that side's
flush request. The request stays up after the reset until the other side's synchronized copy of it,
which is the answer, is seen together with the other side's pointer at zero. While either request
is up, each side holds its pointers at zero, the write side reports full and blocked, the read side
reports empty, and both levels read zero. Each side does this on its own clock edges, from the
synchronizer of the request. A side sees the other side's reset on the second of its clock edges
after the reset is asserted, or on the third when the first stage resolves late. A word that the
write side takes before then is cleared with its pointer. The crossing to the memory domain
therefore refuses the merge's words from the third ``clk_core`` edge of a memory reset, and the
ring writer's input is flushed within three ``clk_mem`` cycles of a core reset, the same cycles in
which the writer sees the core in reset.

A reset clears its own side's pointers at once, so the other side can sample the cleared pointer
one cycle before it samples the request. In that cycle its full flag and level can be wrong, and
a read side can show a word that was never written. Where the write side has a reset and the read
side has no further output register inside the FIFO, which is the case only for the crossing to
the memory domain, the user drops every word that it takes while the read side is blocked.

A side whose clock is stopped cannot see the other side's request. The other side then stays
flushed until the clock returns and the stopped side has cleared its pointer and answered. A word
that a write side writes in the first cycles after its clock returns lands behind a pointer that is
then cleared, so it never reaches the read side. The write sides of the link FIFOs, on the
forwarded clocks, and of the command FIFO, on the receive clock, have no reset of their own and
rely on this. Every read side's clock stops only with its PLL, and the read side is then held in its
own reset.

A synchronizer can miss a reset shorter than about two cycles of its clock. The flush handshakes
do not depend on the length of a reset, because a request stays up until it is answered. Every
domain reset that another domain synchronizes is held at least as follows.

==========  ======================================================================  ================================
Domain      Shortest reset                                                          Synchronized on
==========  ======================================================================  ================================
ctrl        16 ``clk_ctrl`` cycles after ``pll_mem`` locks (320 ns)                 every other domain
mem         16 ``clk_ctrl`` cycles (320 ns) when requested or at start-up           ``clk_ctrl``, ``clk_rx``
rx          16 ``clk_ctrl`` cycles when requested, over 800 ns for an absent        ``clk_ctrl``, ``clk_mem``
            receive clock (the monitor's restart)
core        16 ``clk_ctrl`` cycles when requested, 16 ``clk_core`` cycles           ``clk_ctrl``, ``clk_mem``,
            (178 ns) after ``pll_core`` locks again                                 ``clk_link[q]``
link q      the link reset reaches no other domain                                  none
==========  ======================================================================  ================================

A loss of ``pll_mem`` lock can give a memory reset of two ``clk_mem`` cycles (16 ns). The control
domain runs on the same PLL and is then in its own reset for 16 ``clk_ctrl`` cycles after the lock
returns. The receive domain sees the memory reset only through the ARP acknowledge, and the ARP
handshake returns to idle whether or not the receive side sees so short a pulse. A loss of
``pll_core`` lock would give a core reset of two ``clk_core`` cycles, so the core reset is held for
16 ``clk_core`` cycles after ``pll_core`` locks again.

Register handshake under reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register access is a four-phase handshake. The register master raises the request with the
address and write data held stable, the target performs the access on the rising request and
raises the acknowledge, the master drops the request and the target drops the acknowledge. A
reset of either side returns both sides to idle.

* A control reset drops the request. The target sees it low and drops its acknowledge without a
  new access, so no access is invented.
* A reset of the target clears its acknowledge. The master sees the domain in reset through its
  synchronizer, completes the access with the error code for a domain in reset, and keeps the
  request low.
* After its reset, the target ignores the request until it has seen it low once, so a request
  still high from before the reset is never performed a second time.
* An access to a domain that the master sees in reset completes at once with that error code,
  and one without an acknowledge within 1,024 ``clk_ctrl`` cycles (20.48 us) completes with the
  timeout code.

The master sees a domain leave reset two to three ``clk_ctrl`` cycles after the release. An access
that starts within those cycles, including one in the first cycle after the reset ends, completes
with the in-reset code, and every later access is performed. The codes are listed in the host interface chapter.

A reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^

========  ====================================================================================================
Domain    Effect of its reset alone
========  ====================================================================================================
link q    The lane logic restarts and searches for commas. An open frame is closed with a trailer carrying
          flag 18 and a link-down marker (bit 0 set). The link FIFO and the link's
          counters are not touched. Link q's busy stays asserted until the link is up again, and the
          relock marker is written before the next frame.
core      Events inside the pipelines are dropped. The link FIFOs are flushed and report full to the receivers
          and empty to the core until both sides leave reset, and the receivers discard and count whole
          frames until the FIFO accepts again. Both accumulator pages are cleared (1,024 cycles, both pages
          in parallel) before the first cluster, with busy asserted. The record FIFO to the memory domain is
          flushed, and the ring writer closes an open record with the abort flag at its written length. The
          merge restarts one above the last record whose start word entered the crossing (event builder
          chapter, Core reset). Variant A returns to its initial code tables and repeats
          the active code lengths. The core's configuration copies are reloaded from the control domain
          before the first event.
mem       The SDRAM is initialized again, with CKE held high and without the power-up wait after the first
          initialization, and the ring is emptied, so records not yet sent are lost. The
          record FIFO from the core is flushed and reports full to the core until both sides leave reset.
          After the reset the ring writer discards words until the next start tag. Replies and ARP answers
          waiting to be sent are lost. Ring busy is asserted on every link during the reset.
rx        Frames being received are lost. Commands are written into the command FIFO only after their FCS
          has been checked, so no partial command reaches the control domain. A pending ARP handshake
          returns to idle.
ctrl      The register master and every handshake return to idle, and an access in progress gets no reply.
          The stored reply is marked invalid and the boot counter advances when the reset is released. The
          configuration registers return to their reset values and are sent to every domain again, which
          apply them at their next event boundary. The command and reply FIFOs are flushed. Busy is asserted
          on every link during the reset, because the busy output registers are preset by it. Other domains
          keep running.
========  ====================================================================================================

Counters are excluded from every reset. They start at zero at configuration and keep counting
through domain resets.
