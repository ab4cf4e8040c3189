Interface
=========

This chapter lists what can be seen at the device's ports and through its registers. The link
protocol, the host protocol and the event record are specified in their own chapters.

Ports
-----

Differential ports exist only as their P side. Lane l of link q is bit 2q + l of ``link_data_p``.
The pins are listed in the pin plan.

==========================================  =====  ========  =====  ==============================================
Port                                        Dir    Standard  Bank   Clock domain
==========================================  =====  ========  =====  ==============================================
``link_clk_p[1:0]``                         in     LVDS      7      forwarded clock, drives ``eclk_link[1:0]``
``link_clk_p[3:2]``                         in     LVDS      2      forwarded clock, drives ``eclk_link[3:2]``
``link_data_p[3:0]``                        in     LVDS      7      ``eclk_link[q]``, IDDRX2F
``link_data_p[7:4]``                        in     LVDS      2      ``eclk_link[q]``, IDDRX2F
``link_busy_p[1:0]``                        out    LVDS      7      ``clk_ctrl``, I/O register
``link_busy_p[3:2]``                        out    LVDS      2      ``clk_ctrl``, I/O register
``osc_25m``                                 in     LVCMOS33  6      reference of both PLLs
``sdram_clk``                               out    LVCMOS33  6      ``clk_mem``, ODDRX1F, inverted
``sdram_cs_n``, ``sdram_ba[1:0]``           out    LVCMOS33  6      ``clk_mem``, I/O register
``sdram_dqm[1:0]``                          out    LVCMOS33  6      ``clk_mem``, I/O register
``sdram_dq[15:0]``                          inout  LVCMOS33  6      out ``clk_mem``, in ``clk_mem_shift``
``sdram_a[12:0]``, ``sdram_cke``            out    LVCMOS33  4      ``clk_mem``, I/O register
``sdram_ras_n``, ``sdram_cas_n``,           out    LVCMOS33  3      ``clk_mem``, I/O register
``sdram_we_n``, ``sdram_dqm[3:2]``
``sdram_dq[31:16]``                         inout  LVCMOS33  3      out ``clk_mem``, in ``clk_mem_shift``
``rgmii_rxc``                               in     LVCMOS25  0      drives ``clk_rx``
``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``        in     LVCMOS25  0      ``clk_rx``, DELAYG and IDDRX1F
``rgmii_txc``                               out    LVCMOS25  1      ``clk_mem``, ODDRX1F
``rgmii_tx_ctl``, ``rgmii_txd[3:0]``        out    LVCMOS25  1      ``clk_mem``, ODDRX1F
``phy_mdc``                                 out    LVCMOS25  1      ``clk_ctrl``, 2.5 MHz
``phy_mdio``                                inout  LVCMOS25  1      ``clk_ctrl``
``phy_reset_n``                             out    LVCMOS25  1      ``clk_ctrl``
``phy_int_n``                               in     LVCMOS25  1      ``clk_ctrl``, two-stage synchronizer
==========================================  =====  ========  =====  ==============================================

``phy_reset_n`` is low from configuration until 10 ms after the first release of the control
reset, and afterwards follows the PHY control register. A later control reset does not reset the
PHY. Every busy output is high while the control domain is in reset.

Registers
---------

Registers are 32 bits wide and addressed by a 16-bit word address. The upper bits of the address
name the domain that holds the register, and an access to it is a handshake with that domain.
Unused bits read as zero and must be written as zero. An address not listed, or listed for the
other variant only, completes with status 3, and a read of it returns 0. An address outside the
ranges of the domain table below completes with status 3 at once, in any reset state. An address
inside the range of a domain that is in reset completes with status 1, whether or not it is
listed, because only the domain itself decodes its addresses.

Configuration registers live in the control domain, and every domain that uses one holds a copy,
which the control domain sends again after every write and after every reset of either side.
Counters and status live in the domain that produces them.

====================  ========  =======  ==============================================
Addresses             Domain    Clock    Reset of the domain
====================  ========  =======  ==============================================
0x0000 to 0x00FF      control   50 MHz   returns configuration to its reset values
0x1000 + 0x100 q      link q    100 MHz  no effect, counters and status only
0x2000 to 0x2FFF      core      90 MHz   resets the variant B shadow and commit state
0x3000 to 0x30FF      memory    125 MHz  no effect on counters
0x4000 to 0x40FF      receive   125 MHz  command frames arriving in reset are lost
====================  ========  =======  ==============================================

Control domain
^^^^^^^^^^^^^^

=======  ====================  ======  ===========  =============================================================
Address  Name                  Access  Reset        Meaning
=======  ====================  ======  ===========  =============================================================
0x0000   ID                    RO      see meaning  [31:16] 0x544D, [15:8] variant (0x0A or 0x0B), [7:0] 1
0x0001   STATUS                RO      --           [0] ``pll_core`` locked, [1] ``pll_mem`` locked, [5:2] link
                                                    up, [9:6] busy outputs, [10] ring busy, [14:11] space busy,
                                                    [15] core in reset or clearing pages, [16] memory in reset,
                                                    [17] receive in reset, [21:18] forwarded clock absent,
                                                    [22] PHY interrupt (1 while ``phy_int_n`` is low), [23]
                                                    SDRAM ready
0x0002   BOOT_COUNT            RO      0            [15:0] boot counter, outside every reset
0x0003   RESET_CONTROL         WO      0            [0] core, [1] memory, [2] receive, [6:3] link q. A 1 resets
                                                    that domain once the access has completed. Reads return 0
0x0004   STREAM_CONTROL        RW      0            [0] send event datagrams, applied between records
0x0005   PHY_CONTROL           RW      0            [0] drive ``phy_reset_n`` low
0x0006   MDIO_ACCESS           RW      0            write: [27:26] 01 write or 10 read, [25:21] PHY address,
                                                    [20:16] register, [15:0] data. Read: [31] busy, [15:0]
                                                    last data read
0x0007   BAD_COMMANDS          RO      0            counter, outside every reset
0x0010   PEAK_THRESHOLD        RW      0x2121201E   [5:0], [13:8], [21:16], [29:24] rows a peak needs in
                                                    quadrants 0 to 3 (30, 32, 33, 33 at reset)
0x0011   WINDOW_MARGIN         RW      2            [7:0] track window margin of variant B, Q4 pads
0x0012   A_PAD_WINDOW          RW      40           [5:0] pad residual window, Q4 pads, 0 to 62
0x0013   A_TIME_WINDOW         RW      96           [6:0] time residual window, Q4 bins, 0 to 125
0x0014   A_PICK_WINDOW         RW      20           [5:0] pad residual that feeds the time fit, 0 to 62
0x0015   A_TIME_TRIM           RW      512          [13:0] second round of the time fit, Q4 bins
0x0016   A_TIME_TRIM_FINE      RW      64           [13:0] third round of the time fit, Q4 bins
0x0017   A_MARGIN              RW      2            [7:0] track window margin of variant A, Q4 pads
0x0018   A_CONTROL             RW      0            [0] forward unassigned clusters raw
0x0019   FRAGMENT_TIMEOUT      RW      45,000       [19:0] fragment timeout in core cycles (500 us)
0x001A   BUSY_SPACE            RW      1,088        [11:0] free-space threshold per quadrant, words
0x001B   BUSY_RING             RW      12           [3:0] ring threshold in sixteenths of the ring
0x001C   MTU                   RW      1,500        [13:0] bytes, 576 to 9,000
0x0020   DEST_MAC_HIGH         RW      0            [15:0] destination MAC bits 47:32
0x0021   DEST_MAC_LOW          RW      0            destination MAC bits 31:0
0x0022   DEST_IP               RW      0            destination IPv4 address
0x0023   DEST_PORT             RW      7,200        [15:0] destination UDP port
0x0024   OWN_MAC_HIGH          RW      0x0200       [15:0] own MAC bits 47:32
0x0025   OWN_MAC_LOW           RW      0x00000001   own MAC bits 31:0
0x0026   OWN_IP                RW      0xC0A8010A   own IPv4 address (192.168.1.10)
=======  ====================  ======  ===========  =============================================================

The reset values of 0x0010 to 0x001B are the nominal configuration of the model. The nominal MTU is
9,000, which the host writes before it sets STREAM_CONTROL, and the reset value of 1,500 suits a
network without jumbo frames (output rate chapter). Registers 0x0012 to 0x0018 exist in variant A
only, and their meaning is given in the variant A chapter. The core's configuration copy carries
one window margin, A_MARGIN in variant A and WINDOW_MARGIN in variant B, and the track window stage
of each quadrant takes it at its event boundary. WINDOW_MARGIN can therefore be written and read in
variant A but has no effect there. A write outside a stated range completes with status 5. Writes
to registers 0x0020 to 0x0023 complete with status 6 while bit 0 of STREAM_CONTROL is set. Every
datagram of a record goes to the destination of its first datagram, so a destination written after
the stream is switched off applies from the next record on.

Link domains
^^^^^^^^^^^^

Link q's registers sit at 0x1000 + 0x100 q plus the offset below. All are read only.

======  ================  ======  ==========================================================
Offset  Name              Reset   Meaning
======  ================  ======  ==========================================================
0x00    CODE_ERRORS_0     0       counter, code errors of lane 0 while locked
0x01    CODE_ERRORS_1     0       counter, code errors of lane 1 while locked
0x02    CRC_ERRORS        0       counter, trailers with a CRC error
0x03    RELOCKS           0       counter, transitions to link up
0x04    DROPPED_CLUSTERS  0       counter, clusters not written into the link FIFO
0x05    FRAMES            0       counter, frames written into the link FIFO
0x06    LINK_STATE        --      [0] lane 0 locked, [1] lane 1 locked, [5:2] lane 0 bit
                                  offset, [9:6] lane 1 bit offset, [10] inside a frame
======  ================  ======  ==========================================================

The link registers are snapshots taken on ``clk_link[q]``. While the forwarded clock is stopped
they keep the values of the last snapshot before the stop. A link loss and a stopped forwarded
clock reset only the receiver's lane logic, which the register master does not see. During them,
and until the link is up again, an access completes with status 0 and returns the snapshot. An
access completes with status 1 only while link q's bit of RESET_CONTROL, or the start-up sequence
until it releases the core and the links, holds the link domain in reset.

LINK_STATE [5:2] and [9:6] give each lane's bit offset as its own gearbox counts it (0 to 9),
within the gearbox's five-cycle pattern and without whole characters. The difference of the two
offsets therefore does not give the skew between the lanes.

A loss of link q and its relock are seen by the host as follows. No register write is needed for
the relock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register or output
     - During the loss, and after the relock
   * - STATUS [2 + q]
     - 0 from the loss until the link is up again, then 1
   * - STATUS [18 + q]
     - 1 from about 1 µs after the forwarded clock stops until it toggles again, 0 for a lane or
       deskew loss
   * - STATUS [6 + q], ``link_busy_p[q]``
     - asserted while the link is not up
   * - RELOCKS
     - one more for each loss, counted when the link is up again
   * - CODE_ERRORS_0, CODE_ERRORS_1
     - the code errors that the lane saw while it was still locked, at least 4 on a lane that lost
       lock
   * - LINK_STATE [1:0]
     - 0 for a lane that searches for commas, 1 once it has locked again
   * - MISSING_FRAGMENTS
     - one more for each event that quadrant q misses

A loss that is over before the host reads STATUS, such as a start that fails to deskew, after
which the lanes lock again once the rest of that frame has passed, is seen only in RELOCKS and in
the records. In the
records, quadrant q is missing (link down) in the events that its front end could not send, once
the link-down marker has reached the event builder. A frame cut by the loss is delivered with flag
18. The first event that the front end sends after the relock is merged whole. An event whose frame
the receiver lost while the link relocked, and which the front end does not send again, is missing
by the fragment timeout, because the link is up and silent by then.

Core domain
^^^^^^^^^^^

==================  ==================  ======  ===========  ==================================================
Address             Name                Access  Reset        Meaning
==================  ==================  ======  ===========  ==================================================
0x2000 + 0x40 q     HOST_RECT           RW      empty        variant B shadow table, quadrant q, rectangle r,
+ 4 r + f                                                    field f: 0 row_lo [7:0], 1 row_hi [7:0], 2 pad_lo
                                                             [11:0], 3 pad_hi [11:0], pads in the cluster's
                                                             8.4 format
0x2100              COMMIT              RW      0            variant B, writing an event number starts a commit.
                                                             Reads return the last number written
0x2101              COMMIT_STATUS       RW      0            variant B, [0] pending, [1] refused as late, [2]
                                                             refused while pending, [7:4] quadrants swapped,
                                                             [31:16] active generation. Writing a one to bit 1
                                                             or to bit 2 clears that bit
0x2200              LATE_FRAGMENTS      RO      0            counter, fragments dropped after their event closed
0x2201              MISSING_FRAGMENTS   RO      0            counter, fragments marked missing, each counted
                                                             when its quadrant is resolved, so a record that a
                                                             core reset aborts or flushes may already have
                                                             counted its missing quadrants
0x2204 + q          PEAK_OVERFLOWS      RO      0            counter, events of quadrant q with overflow
0x2208 + q          EVENT_NUMBER        RO      0            event number of the last event whose trailer
                                                             quadrant q's vote stage has taken, 0 after
                                                             configuration and outside the core reset
==================  ==================  ======  ===========  ==================================================

An empty rectangle has row_lo 0xFF, row_hi 0x00, pad_lo 0xFFF and pad_hi 0x000, so it contains no
cluster. The swap rule, the generation number and the state of the shadow table after a swap or a
core reset are given in the variant B chapter. The core's counters are outside the core reset.

The event number with which the merge compares fragments is kept through every reset and every
PLL loss, and no register sets it. Front ends must therefore continue their event numbers serially
across every reset, because only a configuration of the device lets a new run start at a lower
number. Fragments at or before the kept number are dropped as late and counted in LATE_FRAGMENTS
(event builder chapter, Core reset).

Memory and receive domains
^^^^^^^^^^^^^^^^^^^^^^^^^^

=======  ====================  ======  ======  ====================================================
Address  Name                  Access  Reset   Meaning
=======  ====================  ======  ======  ====================================================
0x3000   ABORTED_RECORDS       RO      0       counter, records closed with the abort flag
0x3001   ARP_ANSWERS           RO      0       counter, ARP answers sent
0x3002   RING_FILL             RO      0       [15:0] ring fill in 1 KB rows
0x3003   DATAGRAMS_SENT        RO      0       counter, event datagrams sent
0x3004   REPLIES_SENT          RO      0       counter, reply datagrams sent
0x4000   FCS_ERRORS            RO      0       counter, frames with a bad FCS or RX_ER
0x4001   UNKNOWN_DESTINATION   RO      0       counter, good frames not accepted
0x4002   FRAMES_ACCEPTED       RO      0       counter, frames that pass the receive filter, also
                                                an ARP request then dropped because an answer is
                                                still pending and a command that then finds the
                                                command FIFO full
0x4003   COMMANDS_DROPPED      RO      0       counter, commands that found the FIFO full
=======  ====================  ======  ======  ====================================================

Every counter is 32 bits, starts at zero at configuration, wraps at 2^32 and is outside every
reset. Reading a counter never clears it.

The receive domain carries every command frame to the register master. A frame that arrives while
the receive domain is in reset is lost: it is not checked, not counted in any of the four
receive counters, not executed and not answered. The host sees no reply within its timeout and
sends the command again, and the retry is executed once because the lost frame never became the
last executed command. A command that the register master already holds when the receive domain
enters reset is executed and answered, and its accesses to 0x4000 to 0x40FF follow the rule for a
domain in reset.

PLL loss
--------

Busy is asserted on every link while either PLL is unlocked, and every domain that the PLL clocks
is held in reset until it locks again. No other domain is reset by the loss.

While ``pll_core`` is unlocked the core domain is in reset and its clock is stopped. STATUS reads
bit 0 low, bit 15 high and bits 9:6 high, and every other register answers as usual. An access to
0x2000 to 0x2FFF completes with status 1 and performs nothing. After the relock the core leaves
reset, clears both accumulator pages and drops bit 15, and busy follows the free space again. The
events inside the pipelines are lost as in a core reset, so the record of an event that every
quadrant was receiving has all four quadrants missing (skipped). The memory domain keeps running,
and the datagram sequence continues without the restart flag.

``pll_mem`` also clocks the control domain, so its loss stops the register master, the SDRAM and
the transmitter together. The board sends no reply and no datagram during the loss, and the busy
outputs are held high by the control reset. A command that arrives meanwhile is dropped and counted
in COMMANDS_DROPPED, so it is neither executed nor answered. The control domain leaves reset 16
cycles after the relock. The host then sees the boot counter advanced and every configuration
register at its reset value, STREAM_CONTROL included, and its retry of the lost command is executed
once. The memory reset empties the ring, so records not yet sent are lost, and the SDRAM restarts
without the power-up wait. When the host switches the stream on again, the first datagram carries
the restart flag and sequence number 0.

When requests meet
------------------

===============================================  ==========================================================================
Requests                                         Outcome
===============================================  ==========================================================================
host write to a register from PEAK_THRESHOLD     The stage that uses a register takes the new value at its own event
to FRAGMENT_TIMEOUT (0x0010 to 0x0019) while     boundary. The peak stage takes PEAK_THRESHOLD when it starts a scan, and
events flow                                      the window stage takes WINDOW_MARGIN (A_MARGIN in variant A) when it
                                                 offers an event's windows. The fit takes A_PAD_WINDOW, A_PICK_WINDOW,
                                                 A_TIME_TRIM and A_TIME_TRIM_FINE when it starts an event. The coder takes
                                                 A_CONTROL, A_PAD_WINDOW and A_TIME_WINDOW when it starts an event and uses
                                                 them for every pass over it. The merge takes FRAGMENT_TIMEOUT when it
                                                 opens a record. Each quadrant switches at its own boundary, so two
                                                 quadrants can switch at different events, and an event between the fit
                                                 and the coder can be fitted with the old A_PAD_WINDOW and coded with the
                                                 new one. Every cluster still reaches the host once, coded or forwarded. A
                                                 host that needs a known event changes these registers while busy is
                                                 asserted or no events flow.
host write to STREAM_CONTROL while a record is   The record is sent to its end, and a switch off holds back only later
being sent                                       records (event builder chapter, Datagrams).
host write to BUSY_SPACE or BUSY_RING            Applied as soon as the copy arrives, within a few cycles of the reply. Busy
                                                 is re-evaluated on the next cycle.
host write to MTU, OWN_MAC or OWN_IP while a     The datagram in progress is finished with the old value. The new value
datagram is being sent                           applies from the next frame. A reply to the command that changed OWN_IP
                                                 is sent from the new address.
host write to the destination while streaming    Refused with status 6. The destination changes only while streaming is
                                                 off. A record whose first datagram left before the stream was switched off
                                                 is sent to its end at the destination of that first datagram, even when
                                                 the destination is written meanwhile. Later records go to the destination
                                                 held when their first datagram starts.
two commits                                      The second one, written while the first is pending, is refused with status
                                                 6 and sets bit 2 of COMMIT_STATUS. The first continues.
commit naming an event that has started in any   Refused with status 6 and flagged in bit 1. Nothing swaps.
quadrant
shadow write while a commit is pending           Refused with status 6 and flagged in bit 2. The shadow table is unchanged.
counter read while it increments                 The read captures the counter on one clock edge of its domain, so it
                                                 returns the value before or after the increment, never a mix.
register command while an event datagram is      The reply waits for the end of that frame and is sent before the next
being sent                                       event datagram.
ARP request and command reply pending together   The ARP answer is sent first.
a command and its retry                          The retry is answered from the stored reply, even if it arrives while
                                                 the command still executes.
commands from two host programs                  Executed in arrival order, each answered to its own source. A retry of
                                                 one program after a command of the other is executed again. The order
                                                 between the programs is free.
write and read of one register in one command    Performed in list order, so the read returns the written value.
access to a domain that enters reset             Completes with status 1. A write may or may not have taken effect, and the
                                                 reset returns the register to its reset value in any case.
access in the first cycle after a reset ends     Completes with status 1, because the register master sees the release two
                                                 to three ``clk_ctrl`` cycles late. The next access is performed.
RESET_CONTROL write and other accesses in the    The reset starts after the access completes. Later accesses of the command
same command                                     to that domain complete with status 1.
MDIO_ACCESS write while busy                     Refused with status 6. The access in progress continues.
link loss while a frame is open                  The frame is closed with a trailer carrying flag 18, and the link-down
                                                 marker follows it through the pipeline in order.
relock while an event of the quadrant waits      The relock marker is ahead of the first frame after the relock, so the
                                                 quadrant is waited for and its fragment merged.
core reset while a record is being written       The ring writer closes the record with the abort flag at its written
                                                 length. The merge restarts one above the last record whose start word
                                                 entered the crossing to the memory domain (event builder chapter, Core
                                                 reset).
access to the core while ``pll_core`` is         Completes with status 1 and performs nothing, as in a core reset.
unlocked
command while ``pll_mem`` is unlocked            Dropped and counted in COMMANDS_DROPPED. No reply is sent. The retry after
                                                 the relock is executed once and carries the new boot counter.
command that arrives around the end of a         A command whose last byte arrives while the control domain is in reset is
control reset                                    dropped like one during a ``pll_mem`` loss. One that completes after the
                                                 release is executed. Its first access starts 27 ``clk_ctrl`` cycles after
                                                 the release at the earliest, because the command is read first.
===============================================  ==========================================================================
