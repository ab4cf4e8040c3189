Budgets
=======

This chapter derives the bandwidth, latency, buffer and resource budgets of the shell and the
device totals of both variants. Figures marked *assumed* are typical datasheet-like values and are
not derived here. Every other figure follows from the arithmetic shown.

Link bandwidth
--------------

Each link carries two lanes of 400 Mb/s with 8b/10b coding, so its payload capacity is
2 x 400 Mb/s x 8/10 = 640 Mb/s, or 10 M words/s. A quadrant needs 7.5 M clusters/s x 64 bits =
480 Mb/s, which is 75 % of the capacity. The header, the trailer and the start and end characters
add 2.5 word times per event. At the nominal 375 clusters per event and 20 kHz this is
7.55 M words/s, 75.5 % of the link.

SDRAM bandwidth
---------------

The ring is written with every record and read once for transmission. Both directions stay below
the 800 Mb/s output limit, so the SDRAM must carry at most 1.6 Gb/s, or 50 M words/s of 32 bits.
The bus runs at 125 MHz and moves at most 4 Gb/s.

================================  ====================================  =========
Figure                            Value                                 Source
================================  ====================================  =========
organization                      4 banks x 8,192 rows x 256 columns    assumed
                                  x 32 bits (32 MB)
row to column delay tRCD          20 ns, 3 cycles                       assumed
precharge tRP                     20 ns, 3 cycles                       assumed
write recovery tWR                2 cycles                              assumed
CAS latency                       3 cycles                              assumed
refresh cycle tRFC                66 ns, 9 cycles                       assumed
refresh                           8,192 rows per 64 ms                  assumed
================================  ====================================  =========

The controller moves data in blocks of one row (256 words, 1 KB) with full-page bursts, and closes
the row after each block. A write block takes ACTIVE, tRCD, 256 data cycles, tWR and tRP, which is
3 + 256 + 2 + 3 = 264 cycles. A read block takes ACTIVE, tRCD, the CAS latency, 256 data cycles,
tRP and one idle cycle to turn the data bus around, which is 3 + 3 + 256 + 3 + 1 = 266 cycles. A
write block and a read block together take 530 cycles for 512 words, an efficiency of 96.6 %.

One AUTO REFRESH is issued every 960 cycles (7.68 us, below the 7.81 us that 8,192 rows in 64 ms
allow). It waits for the current block to end, finds every row closed and costs tRFC, 9 cycles, so
refresh takes 0.94 % of the bus.

The sustained capacity is 125 MHz x 32 bits x 0.966 x (1 - 0.0094) = 3.83 Gb/s. 1.6 Gb/s occupies
1.6 / 3.83 = 41.8 % of the bus, below the specification's 70 %.

=========================================  ==========  =============
Access pattern                             Efficiency  Bus occupancy
=========================================  ==========  =============
bursts of 8 words, one row per burst       47.1 %      85.8 %
blocks of one row, full-page bursts        96.6 %      41.8 %
=========================================  ==========  =============

Bursts of eight words with a row change for each burst would miss the target, because the 8 to 10
cycles of row overhead per burst then cost more than the 8 cycles of data. The ring writer
therefore collects a full row before it writes. It writes a shorter block only after the merge has
been idle for 4,096 ``clk_mem`` cycles (32.8 us), which happens only at low rates. The reader reads
a short block only when no full one is waiting and its own FIFO is empty with no read outstanding,
whether or not the transmitter is sending. A datagram above 1,020 words starts before its tail is
buffered (event builder chapter, Transmit buffer), so a reader that waited for an idle transmitter
would never deliver that tail. A short block is read only where the reader has caught up with the
visible end of the ring, so its row overhead is spent only while the ring is nearly empty.

Ring and busy
-------------

The ring takes the whole SDRAM, 32 MB. Ring busy is asserted above three quarters (24 MB). At that
point every front end finishes its event, so at most 4 x 1,026 words of 8 bytes (32.8 KB) arrive,
and the link FIFOs and hit lists hold at most 4 x (512 + 2,048) words (80 KB). The 8 MB left
above the threshold covers this many times over.

Quadrant-space busy is asserted while the free space of the quadrant's link FIFO (in words) plus
its hit list (in clusters) is below the threshold register, 1,088 at reset. Together they hold
2,560 words when empty.

Busy is decided in the quadrant pipeline from the link FIFO's read-side level and the hit list's
free space, and crosses the core boundary, which has a register on each side, before it is
synchronized into ``clk_ctrl``. Every step below is a register stage of the RTL, counted from the
``clk_link`` edge that writes the word into the link FIFO.

===========================================================  ====================
Busy path                                                    Time
===========================================================  ====================
write pointer to the next ``clk_core`` edge, at most         11.1 ns
second stage of the pointer synchronizer                     11.1 ns
FIFO level register, shell side of the core boundary         11.1 ns
FIFO level register, core side                               11.1 ns
free-space register of the quadrant pipeline                 11.1 ns
threshold comparator register                                11.1 ns
busy register, shell side of the core boundary               11.1 ns
phase to the next ``clk_ctrl`` edge, at most                 20.0 ns
second stage of the ``clk_ctrl`` synchronizer                20.0 ns
I/O output register                                          20.0 ns
LVDS output buffer                                           5 ns, assumed
total from the word written                                  142.8 ns
===========================================================  ====================

Busy reaches the front end at most 142.8 ns after the word that crossed the threshold was written,
against the 1 us allowed. Ring busy is compared and registered on ``clk_mem`` and then takes the
same ``clk_ctrl`` stages, 8.0 + 60.0 + 5 = 73.0 ns from its comparator.

After the threshold is crossed, the quadrant must still absorb the words below. The figures assume
a front end that reacts to busy within 1 us and a link latency of 200 ns (both assumed). With the
142.8 ns busy path that is 1,342.8 ns, or 121 core cycles, in which at most 14 words arrive at
10 M words/s.

==================================================================  =======
Words arriving after the threshold is crossed                       Words
==================================================================  =======
rest of the event in progress, during busy latency and reaction     14
a complete event started just before busy was seen                  1,026
link-down marker and relock marker                                  2
free space read from a level up to 6 core cycles old                1
total                                                               1,043
==================================================================  =======

The 1,088-word threshold leaves 45 words to spare. The pipeline keeps draining the FIFO while busy
is asserted, which adds to the margin. The words are not the only limit, because the hit list
holds at most 16 events and markers. Busy is therefore also asserted from 6 entries in use, which
the stages chapter (Busy) derives from the same latency.

Ethernet
--------

Event datagrams use the full MTU, 1,500 bytes at reset and 9,000 bytes in the nominal
configuration. The IP header (20 bytes), the UDP header (8 bytes) and the datagram header (16
bytes, as defined for the event builder) leave MTU − 44 bytes of record per datagram, rounded down
to whole words. On the line each frame also carries the preamble and start delimiter (8), the
Ethernet header (14), the FCS (4) and the inter-frame gap (12), so a full datagram takes MTU + 38
byte times.

=====  ==================  ==========  ==========  ===================  ========================
MTU    Record bytes        Byte times  Efficiency  Records at the port  800 Mb/s equals records
=====  ==================  ==========  ==========  ===================  ========================
1,500  1,456               1,538       94.7 %      946.7 Mb/s           757.3 Mb/s
9,000  8,956               9,038       99.1 %      990.9 Mb/s           792.7 Mb/s
=====  ==================  ==========  ==========  ===================  ========================

Records shorter than a full datagram lower the efficiency, because every record starts a new
datagram (output rate chapter). RGMII transmits 8 bits per ``clk_mem`` cycle, exactly the 1 Gb/s
line rate.

Interface timing
----------------

Every external interface has a budget below. The device figures for the pads and their clocks are
assumed, because the open timing model gives the clock trees, the input delay taps and the pad
buffers no delay. A routed run checks the fabric part of the paths (``flow/check_io_paths.py``).
The Trellis timing database is the one for speed grade 8 that nextpnr-ecp5 uses.

==================================================  ==========================  ================
Figure                                              Value                       Source
==================================================  ==========================  ================
SDRAM access time from clock tAC, CL 3              5.4 ns max                  assumed
SDRAM output hold tOH                               2.7 ns min                  assumed
SDRAM input setup tIS and hold tIH                  1.5 ns, 0.8 ns              assumed
output register clock to pad, LVCMOS33              4.0 to 5.5 ns               assumed
mismatch between SDRAM clock and other outputs      0.4 ns                      assumed
board trace, each way, matched to 0.1 ns            0.5 to 0.7 ns               assumed
input register setup and hold at the pad            0.5 ns, 1.0 ns              assumed
output register clock to its output (OREG)          1.02 ns                     Trellis database
fabric register clock to output                     0.40 ns                     Trellis database
LUT to output, and through the slice multiplexer    0.18 ns, 0.31 ns            Trellis database
LVCMOS33 buffer, enable later than data at the pad  0.35 ns                     Trellis database
clock skew between fabric and I/O registers         0.3 ns                      assumed
centered edge-clock receive, setup and hold at pin   0.32 ns, 0.32 ns            assumed
PHY receive data valid before and after its clock   1.2 ns, 1.2 ns              assumed
==================================================  ==========================  ================

The centered edge-clock receive figures are those that Lattice's technical note ECP5 and ECP5-5G
High-Speed I/O Interface gives for a centered X2 receive (GDDRX2_RX.ECLK.Centered) at 400 MHz, in
its section Receive Centered Interface. The PHY figures are the output setup and hold of a
transmitter with internal delay (TsetupT and TholdT) in the timing table of the RGMII specification,
version 2.0. The buffer figure is the difference of the largest enable and data delays of the
LVCMOS33 pad (2.54 and 2.19 ns).

SDRAM writes and commands
^^^^^^^^^^^^^^^^^^^^^^^^^

Commands, addresses and the byte masks leave through output registers in their I/O cells on
``clk_mem``. The SDRAM clock leaves through an ODDRX1F on ``clk_mem`` with D0 = 0 and D1 = 1, so it
rises half a period (4 ns) after the data were launched. Setup at the SDRAM is 4.0 - 0.6 - 1.5 =
1.9 ns of margin and hold is 8.0 - 4.0 - 0.6 - 0.8 = 2.6 ns of margin.

The write data and their tristate control cannot use the I/O cells. An I/O cell has a single clock,
which the read capture register takes (``clk_mem_shift``), and the Trellis database holds only a
polarity choice for each of its registers, not a second clock. nextpnr refuses a cell with both
clocks. The write data therefore leave from fabric registers on ``clk_mem``, and their clock to
output and route to the pad cell take the place of the I/O register's own 1.02 ns. A fabric path
of t ns launches t - 1.02 ns later than an I/O register, and the two registers' clocks may differ
by 0.3 ns more. The setup margin of 1.9 ns thus bounds each data path at 1.9 + 1.02 - 0.3 = 2.62
ns, taken as 2.6 ns, from the register's clock to the pad cell's input. The output buffer is not
part of the bound, because the I/O register's launch that the margin rests on passes the same
buffer. Hold gains what setup loses. No fabric path is shorter than the register's 0.40 ns, so the
hold margin is at least 2.6 - (1.02 - 0.40 + 0.3) = 1.68 ns.

The controller drives the bus from one cycle before the first write beat to one cycle after the
last, so the one tristate register has a period more than the data. Its buffer turns on 0.35 ns
later than a data pad switches, which gives 8.0 + 2.62 - 0.35 = 10.27 ns, taken as 10.2 ns. The
enable that ends a cycle after the last beat cannot cut that beat's hold, and the bus is released
long before a read returns data.

=====================================  ============  ============================================
Path                                   Bound         Placement
=====================================  ============  ============================================
write data, bits 0 to 15 (bank 6)      2.6 ns        ``sdram_left``, columns 2 to 4, rows 86 to 88
write data, bits 16 to 31 (bank 3)     2.6 ns        ``sdram_right``, columns 122 to 124, rows 83
                                                     to 85
tristate control of all 32 pins        10.2 ns       bottom strip
=====================================  ============  ============================================

The data registers of each half are named apart in ``sdram_phy`` (``dq_out_low``, ``dq_out_high``)
so that their placement regions put them in the corner of the bottom strip nearest their bank's data
pins, which lie in rows 74 to 86 of columns 0 and 126. The placers do not hold every cell inside its
region (3 of the 32 data registers lie a few rows outside in run P2 of the I/O timing record), so
the bound is checked on the routed delays, not on the placement. The byte masks are output pins, so
each has its own register in its I/O cell. Yosys merges the four, and ``flow/io_registers.py`` gives
each pad its own copy again.

``make -f flow/flow.mk pnr`` runs ``flow/check_io_paths.py`` after the clock check. The check fails
unless the SDRAM clock leaves an ODDRX1F and every command, address and byte mask pin an output
register in its I/O cell on ``clk_mem``, every data pin's read capture register sits in its I/O cell
on ``clk_mem_shift``, and every data and tristate path keeps within its bound. Each path is summed
from the router's delay of each arc, written after routing by ``flow/io_paths.py``, the fabric
register's clock to output from the run's timing report and the LUT delays of the table above. The
small design of ``make io-check`` (the shell's I/O modules alone on their pins, run P2 of the I/O
timing record) routes its data paths in 1.11 to 1.74 ns and its tristate paths in 1.84 to 7.52 ns. Every
whole-design route from runs B11 and A10 on runs this check, and the place-and-route record keeps
their figures.

SDRAM reads
^^^^^^^^^^^

Read data are valid at the device pins from 4 + 5.5 + 0.7 + 5.4 + 0.7 = 16.3 ns to
4 + 4.0 + 0.5 + 8 + 2.7 + 0.5 = 19.7 ns after the launching ``clk_mem`` edge, counted in the
cycle that holds the data. Setup and hold of the input register shrink this to 16.8 to 18.7 ns.
No ``clk_mem`` edge falls inside, so the data are captured on ``clk_mem_shift`` with a phase of
1.75 ns (78.75 degrees), the center of the window, which leaves 0.95 ns on either side. The PLL
provides it as 0.875 VCO periods (FPHASE 7) of the 500 MHz VCO. The captured data are taken into
``clk_mem`` 6.25 ns later.

RGMII
^^^^^

The PHY's configuration straps on the board select its internal delay on both clocks, because the
receive path must work before the host can send any command. The transmit clock and data leave
through ODDRX1F registers on ``clk_mem``, edge aligned, and the PHY's delay centers the clock at
its inputs. On receive, the PHY delays ``rgmii_rxc`` by about 2 ns so it arrives centered in the 4
ns data cell. The receive clock reaches the input registers through the primary clock network, and
each receive data and control input passes a DELAYG in the primary-clock centered mode
(``SCLK_CENTERED``), which delays the input by that network's insertion delay. nextpnr-ecp5 0.11
writes this mode as a fixed 39 taps into the pin's DELAY.DEL_VALUE word, and the Trellis database
has no other field for it.

With the PHY's data valid 1.2 ns before and after its clock, 0.1 ns of trace mismatch and the input
register's setup and hold at the pad, setup keeps 1.2 - 0.1 - 0.5 = 0.6 ns and hold 1.2 - 0.1 - 1.0
= 0.1 ns. The hold margin is thin. No routed run checks it, because the open timing model gives the
primary clock tree and the delay taps no delay, so the match between the 39 taps and the insertion
delay rests on the mode. ``flow/check_io_paths.py`` checks only that the 39 taps reach the bitstream
configuration.

Links
^^^^^

A bit lasts 2.5 ns at 400 Mb/s. The forwarded clock arrives centered in the bit and reaches the
IDDRX2F through ECLKSYNCB and the bank's edge clock. Each data lane passes a DELAYG in the
edge-clock centered mode (``ECLK_CENTERED``), which delays the lane by the edge clock's insertion
delay. nextpnr-ecp5 0.11 writes this mode as a fixed 11 taps into the lane's DELAY.DEL_VALUE word.
The front end's clock to data skew (0.3 ns either way, assumed), the cable and board skew (0.15 ns
either way, assumed) and the setup and hold of the centered receive at the pins leave 2.5 - 0.6 -
0.3 - 0.64 = 0.96 ns, or 0.48 ns either side of the center.

No routed run checks this margin. The open timing model gives the edge clock tree no delay and the
delay taps none either (a lane reaches its IDDRX2F 0.60 ns after the pad cell with 0 taps and with
11, runs P0 and M2 of the I/O timing record), so the match rests on the mode, and the pin figures
are the vendor's for its own placement of the interface. ``flow/check_io_paths.py`` checks that the
11 taps reach the bitstream configuration. If the lanes do not hold the margin on the board, they
move to DELAYF with an eye search on the commas during lock.

The primitive's DEL_VALUE is given as the string ``DELAY0`` in both input modules. nextpnr takes any
numeric DEL_VALUE over the tap count of the mode, and ``read_slang`` writes the primitive's
default 0 into the netlist when none is given, which sets 0 taps without a warning.

Resources
---------

The device offers 83,640 LUTs, 208 EBRs in four rows and 156 MULT18X18D in three rows of 52, as
reported by nextpnr for ``--85k`` in the pin plan's smoke run. The estimates below are the
specification's figures where no column is derived. The RAM and multiplier counts are derived from
the widths and depths stated in the other chapters.

==============================  =====  ======  ==========  ======  ==========================================================
Unit                            Count  LUTs    RAMs        Mults   Derivation
==============================  =====  ======  ==========  ======  ==========================================================
Link receiver                   4      900     2           0       FIFO of 512 x 72 bits in two 512 x 36 EBRs
Hough vote engine               4      4,200   16          12      2 pages x 8 banks of 1,024 x 18, multipliers 1 + 2 + 1 + 8
Peak finder, hit list           4      1,800   10          0       hit list of 2,048 x 72 bits in eight 2,048 x 9 EBRs, plus 2
Helix fit, residuals (A)        4      2,200   **8**       12      2 of the table, plus a prediction RAM 208 bits wide (six)
Huffman coder (A)               4      1,500   3           0       specification's figures
Region builder, check (B)       4      3,300   4           0       specification's figures
Event builder, SDRAM            1      2,600   8           0       specification's figures
MAC, UDP, registers             1      3,200   6           0       specification's figures
Clocks, link monitor, busy      1      900     0           0       specification's figures
==============================  =====  ======  ==========  ======  ==========================================================

The variant A assignment compares eight tracks per cycle. Each cycle it reads the predicted pad
(12 bits) and time (14 bits) of eight tracks on one row, so its prediction RAM is 8 x (12 + 14) =
208 bits wide. That takes six EBRs of 36 bits (216 bits). Two passes of 38 rows for two events
need 152 words, well inside their depth of 512. The specification's table gives the fit unit two
RAMs, so variant A needs six more per quadrant. The RTL keeps the table in three EBRs instead, four
tracks per read, and pays for it in the assignment's cycles above four tracks (variant A chapter,
Memories and multipliers).

For a pad inside its row every multiplier operand fits 18 x 18 bits. Step 2 multiplies a 13-bit
signed pad offset by a 13-bit row gain, step 3 squares and cubes a 15-bit signed tangent (tan 10
degrees is 11,556 in Q16), step 6 multiplies a 16-bit row constant by the 17-bit cosine, and step 8
a 16-bit scale by a 16-bit sine. A raw pad value beyond the row's edge gives a tangent of up to 18
bits, which no longer fits the cube, so the vote engine must reject or clamp such a cluster before
step 3.

==================  ======  =======  ======
Totals              LUTs    EBRs     Mults
==================  ======  =======  ======
core A              38,800  148      96
core B              37,200  120      48
shell               10,300  22       0
variant A           49,100  170      96
variant B           47,500  142      48
device              83,640  208      156
==================  ======  =======  ======

Variant A's core is the larger. The core region must hold it plus a tenth, which is
38,800 x 1.1 = 42,680 LUTs, 148 x 1.1 = 162.8, so 163 EBRs, and 96 x 1.1 = 105.6, so 106
multipliers. With the shell's 10,300 LUTs and 22 EBRs this is 52,980 LUTs (63 % of the device) and
185 EBRs (89 %), with 23 EBRs to spare on the device.

The region cannot be the band between the top and bottom shells alone. Rows 22, 46 and 70 hold
156 EBRs before the side strips of the link receivers are cut away, fewer than the 163 needed, so
the region must also take at least 7 EBRs of row 82, which the event builder (8) and the MAC (6)
share. If the link receivers and the side strips take 8 to 16 EBRs of the three rows (assumed,
the floorplan counts them), 140 to 148 remain, so the region needs 15 to 23 EBRs of row 82, which
has 38 left after the event builder and the MAC. This extension of the region changes the
floorplan and needs its own review.

The track-window stage has no row in the specification's table. Its row tables for the angle and
curvature bins and its store of 16 windows per row are counted here inside the peak finder's two
RAMs beyond the hit list and in distributed RAM. Variant A's RTL keeps the store in four EBRs per
quadrant instead (vote engine chapter, Track windows). If the tables need block RAM of their own,
they add up to five EBRs per quadrant (assumed 13-bit entries with the symmetric halves stored),
which the region and the device could not both absorb.
