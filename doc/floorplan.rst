Floorplan
=========

The LFE5U-85F is divided into one core region and four shell strips around it. The core region
holds the four quadrant pipelines with the variant stage. The top strip holds the MAC, the bottom
strip the event builder and the SDRAM side, and one strip on each side holds the two link receivers
of that edge. The shell is placed once and locked, so its cells sit on the same sites in both
variants, and each variant's core is placed inside the region. The region and the strips are
rectangles of tile columns and rows in ``constraints/floorplan.txt``. ``flow/floorplan.py`` reads
the Project Trellis database of the device, counts the sites inside each rectangle and checks the
core region against variant A's core plus a tenth, and each strip against its own need.

Device grid
-----------

Every figure in this section is read from the Trellis database of the LFE5U-85F (the tile grid and
the I/O database) by ``python3 flow/floorplan.py``. The placer's own chip database agrees site for
site (see Checks).

=================================  =================================================================
Item                               As read
=================================  =================================================================
tile grid                          127 columns (0 to 126) by 96 rows (0 to 95)
logic tiles (PLC2)                 10,455 in rows 2 to 93 and columns 2 to 124, except rows 10, 22,
                                   34, 46, 58, 70 and 82
slices                             four per logic tile, 41,820, each with two LUT4 and two
                                   flip-flops, so 83,640 of each
distributed-RAM write ports        one per logic tile, in slice C
DP16KD                             208, 52 in each of rows 22, 46, 70 and 82
MULT18X18D                         156, 52 in each of rows 10, 34 and 58
ALU54B                             78, 26 in each of rows 10, 34 and 58
bonded pins, CABGA554              left 80, right 80, top 72, bottom 27
PLL tiles                          rows 4 and 5 at columns 0 and 126, row 95 at columns 2 and 124
edge clock tiles (ECLKSYNCB,       row 46 at columns 2 and 124
CLKDIVF)
=================================  =================================================================

The block sites repeat in groups of nine columns, which start at columns 4, 13, 22, 31, 40, 49,
58, 69, 78, 87, 96, 105 and 114. A group holds four DP16KD in an EBR row (at offsets 0, 2, 4 and
6), and four MULT18X18D (offsets 0, 1, 4 and 5) and two ALU54B (offsets 3 and 7) in a DSP row.
Columns 2, 3, 67, 68, 123 and 124 belong to no group. A block site is placed at the column of its
anchor, as the placer names it (``X4/Y22/EBR0``), although the database lists it in every tile
that the block spans.

Shell strips
------------

=============  ===========  ========  ==============================================================
Strip          Columns      Rows      Contents
=============  ===========  ========  ==============================================================
top            2 to 124     2 to 9    MAC, UDP, register command, control registers, resets
link_left      2 to 21      23 to 57  link receivers 0 and 1 with their link FIFOs, link clock
                                      monitors and busy outputs of that edge
link_right     105 to 124   23 to 57  link receivers 2 and 3, likewise
bottom         2 to 124     86 to 93  event builder, ring writer and reader, SDRAM controller and
               87 to 124    82 to 85  I/O side, the MAC's buffers
=============  ===========  ========  ==============================================================

The top strip lies under the RGMII pins (banks 0 and 1, columns 54 to 85) and beside the upper
left PLL, which makes ``clk_core``. It ends above row 10 because the core needs all three
multiplier rows, so it has no EBR row. The MAC's buffers are placed in row 82 with the bottom
strip, or in distributed RAM.

The side strips span rows 23 to 57. These rows hold the link pins (rows 35 to 44), the edge clocks
of banks 2 and 7 (row 46) and the EBRs of row 46 that take the link FIFOs. The strips stop short of
EBR row 22 and DSP row 58, so each takes block sites only from rows 34 and 46. Each strip is two
block groups wide (20 columns), because a strip of one group (11 columns) would hold only 2,904
logic cells against the 3,326 that the two receivers of one edge need.

The bottom strip lies over the SDRAM address pins of bank 4 and beside the lower left PLL, which
makes ``clk_mem``. Its share of row 82 is the four block groups at the right end, 16 EBRs for the 14
that the event builder (8) and the MAC (6) need, and it keeps rows 83 to 85 of those columns so
that the EBRs join the rest of the strip. The SDRAM data and control pins of banks 3 and 6 lie in
rows 71 to 86, beside the core region. Their I/O registers sit in the I/O cells, and their fabric
paths cross at most 15 rows to the bottom strip.

Each strip's need below is the larger of the specification's figure and the packed size of its
units out of context (TRELLIS_COMB after packing, from the unit's own run record). The top strip
adds the register and reset logic counted by hierarchy in the whole-design synthesis (about 1,200
LUTs). Each side strip takes half of the specification's 900 LUTs for clocks, link monitor and
busy.

=============  ===========  ====================================  ======  =====  ====  =====
Strip          Logic cells  Source                                Sites   Fill   EBRs  Sites
=============  ===========  ====================================  ======  =====  ====  =====
top            5,563        MAC 4,363 packed, registers 1,200     7,872   71 %   0     0
link_left      3,326        receivers 2 x 1,438 packed, 450       5,280   63 %   4     8
link_right     3,326        receivers 2 x 1,438 packed, 450       5,280   63 %   4     8
bottom         3,961        event builder 3,961 packed            8,784   45 %   14    16
=============  ===========  ====================================  ======  =====  ====  =====

Core region
-----------

The core region is the band of columns 2 to 124 and rows 10 to 85, less the strips. The sites
inside it, as ``python3 flow/floorplan.py`` counts them:

============================  =======  ================================================
Resource                      Sites    By row
============================  =======  ================================================
logic cells                   56,424   7,053 logic tiles
flip-flops                    56,424
distributed-RAM write ports   7,053
DP16KD                        176      row 22: 52, row 46: 36, row 70: 52, row 82: 36
MULT18X18D                    140      row 10: 52, row 34: 36, row 58: 52
ALU54B                        70
============================  =======  ================================================

The region must hold variant A's core, the larger of the two variants, plus a tenth. With the
planned figures of A's core in the budgets chapter (38,800 LUTs, 148 EBRs and 96 multipliers) the
need is:

=============  ======  =============  =======  ======
Resource       Core    With a tenth   Region   Spare
=============  ======  =============  =======  ======
logic cells    38,800  42,680         56,424   13,744
DP16KD         148     163            176      13
MULT18X18D     96      106            140      34
=============  ======  =============  =======  ======

A tenth is rounded up to whole sites (162.8 to 163 EBRs, 105.6 to 106 multipliers). EBRs are the
scarce resource. Rows 22, 46 and 70 hold 156, and 140 after the side strips, which is 23 short of
163. The region therefore reaches into row 82 and takes 36 of its 52 EBRs, leaving 16 to the bottom
strip. The multipliers need all three DSP rows, because two rows give at most 104 of the 106. The
plan gives no flip-flop figure, so flip-flops are checked only against a measured core.

A measured core is taken from the nextpnr packing log of the core alone. Its logic cells are the
packed TRELLIS_COMB plus two for each TRELLIS_RAMW, because a distributed-RAM write port takes the
inputs of slice C and leaves its two LUT4 unused. The core's ports appear as I/O buffers in that
packing and are ignored.

Cores as built
--------------

Variant A's core fails the check on EBRs and passes on logic cells, flip-flops and multipliers.
Variant B's core passes. Both cores were synthesized apart from the shell from the sources of the
block RAM and multiplier reduction of variant A (floorplan run record), packed, and checked with
these commands (``SOURCES`` is the list in ``flow/sources.f``, V is A or B), which
``make -f flow/flow.mk core-pack`` and ``make -f flow/flow.mk floorplan-check CORE_LOG=pack.log``
also run::

    yosys -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v SOURCES --top core_top -G VARIANT=\"V\";
              synth_ecp5 -top core_top -json core.json; tee -o core_stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json core.json --pack-only --log pack.log
    python3 flow/floorplan.py --core pack.log

=============  ==============  ========  =======  ==============  ========  =======  =======
Resource       A packed        A + 10 %  A        B packed        B + 10 %  B        Region
=============  ==============  ========  =======  ==============  ========  =======  =======
logic cells    50,878          55,966    PASS     39,026          42,929    PASS     56,424
flip-flops     47,523          52,276    PASS     34,738          38,212    PASS     56,424
DP16KD         172             190       FAIL     129             142       PASS     176
MULT18X18D     120             132       PASS     48              53        PASS     140
=============  ==============  ========  =======  ==============  ========  =======  =======

A's 50,878 logic cells are 49,798 TRELLIS_COMB and two for each of 540 TRELLIS_RAMW, 1.3 times
the planned 38,800. Per quadrant A's core takes 43 EBRs (vote engine 17, peak finder 2, hit list 8,
window stage 4, fit 8, coder 4) against the 37 that the budgets chapter plans, so it must lose 12
more EBRs to reach 160 and pass. Its logic cells leave 416 of the 51,294 that pass with a tenth.
B's core leaves 13,495 logic cells of the region unused after its tenth. The whole-device runs do
not use this region yet (the placement record in the run records says why).

Checks
------

``python3 flow/floorplan.py [--core FILE]`` prints the device as read, the core's block sites by
row, one line per resource of the core and per strip, and a closing line
``floorplan: N passed, N failed``. ``FILE`` is the nextpnr packing log or the yosys statistics of
the core alone. Without it the check uses the planned figures of A's core and says so in its
output.

===================================================  ======================================================
Input                                                Outcome
===================================================  ======================================================
every resource within the region and the strips      exit 0
a resource short of its need                         ``FAIL`` on that line, exit 1
a logic-cell fit shown only by yosys statistics      ``UNDECIDED``, counted as failed, exit 1
missing or unreadable database, region or core file  message, ``0 passed, 1 failed``, exit 2
a region line that does not parse, a range off the   message, ``0 passed, 1 failed``, exit 2
grid or reversed, overlapping strips, a strip
without a need or a need without a strip, no core
a log without a complete utilisation table, or       message, ``0 passed, 1 failed``, exit 2
statistics of more than one module
===================================================  ======================================================

Yosys statistics count the logic cells before packing (LUT4, two per CCU2C, six per
TRELLIS_DPR16X4). Packing adds feed-through cells, 12 % more in variant A's core (80,087 before,
89,611 after) and 15 % more in B's (43,034 before, 49,328 after), so such a count can show a
shortfall but never a fit.

``python3 flow/tests/test_floorplan.py`` runs the check on the committed region, compares every
logic, flip-flop, RAM write, EBR, multiplier and ALU site that it reads with the bels of
``nextpnr-ecp5 --85k``, and feeds it five regions or cores that fall short, an undecided fit, four
core files that do not parse, seven broken region files and three missing files, each of which
must give its own message.

Not covered
-----------

The region and the strips are not yet constraints for the placer, and no placement has used them.
The check counts sites, not routing, so a strip at 69 % can still fail to route. The pins beside
each strip are taken from the pin plan and are not checked by the script. The strips' needs come
from units packed out of context, and the shell's registers on its side of the core boundary are
counted in no strip.
