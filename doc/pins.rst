Pin and bank plan
=================

The LFE5U-85F in the CABGA554 package bonds 259 user I/O in eight banks. The image uses 106 of
them: 32 for the four links, 57 for the SDRAM, one for the oscillator and 16 for the Ethernet PHY.
The link banks on the left and right run at 2.5 V for LVDS, the SDRAM banks at 3.3 V and the PHY
banks on the top at 2.5 V.

========  =============  =======  =========================================================  ====
Bank      Side           VCCIO    Use                                                        Pins
========  =============  =======  =========================================================  ====
7         left, upper    2.5 V    links 0 and 1                                              16
2         right, upper   2.5 V    links 2 and 3                                              16
6         left, lower    3.3 V    SDRAM DQ[15:0], DQM[1:0], CLK, CS#, BA, oscillator         23
4         bottom         3.3 V    SDRAM A[12:0], CKE                                         14
3         right, lower   3.3 V    SDRAM DQ[31:16], DQM[3:2], RAS#, CAS#, WE#                 21
0         top            2.5 V    RGMII receive                                              6
1         top            2.5 V    RGMII transmit, MDC, MDIO, PHY reset and interrupt         10
8         bottom         --       configuration, not used                                    0
========  =============  =======  =========================================================  ====

Package and edges
-----------------

Every pin's bank, PIO site and special function are read from the Trellis database for the
LFE5U-85F. A pin lies on the edge given by its site: row 0 is the top, the last row the bottom,
column 0 the left and the last column the right.

The bottom edge carries only bank 4 with 14 I/O and bank 8 with 13. Bank 8 holds the
configuration interface (the SPI flash data lines, chip selects and the configuration control
pins), so the bottom edge offers 14 user pins. The SDRAM needs 57:

========================================  =====
SDRAM signal                              Pins
========================================  =====
DQ                                        32
DQM                                       4
A                                         13
BA                                        2
CS#, RAS#, CAS#, WE#, CKE, CLK            6
total                                     57
========================================  =====

57 less the 14 of bank 4 leaves 43 pins, which must come from the side banks. Banks 6 and 3 are the
lower halves of the left and right edges and face the bottom of the board, so the SDRAM takes the
address and clock enable on bank 4 and one 16-bit data half with its byte masks on each of banks 6
and 3. The control signals fill the remaining pins of the lowest rows. Every SDRAM pin lies in
rows 71 to 95, the part of the package nearest the bottom edge. This departs from the board
description, which places the SDRAM on the bottom edge alone, and the pin counts above are the
reason.

Links
-----

Links 0 and 1 sit in bank 7 and links 2 and 3 in bank 2. Each link has a forwarded clock pair and
two data pairs as LVDS inputs and a busy pair as an LVDS output.

The forwarded clock must reach its bank's edge clock over dedicated routing, so it enters on a
PCLKT pin. Each of banks 2 and 7 has two such pins (PCLKT7_0 at N6, PCLKT7_1 at K4, PCLKT2_0 at
N21, PCLKT2_1 at K23), two edge clocks, and each side has two CLKDIVF blocks, which is exactly one
of each per link. The data lanes use the neighbouring pairs in rows 35 to 41, so a link's clock
and lanes share one bank and its edge clock. Lane l of link q is bit 2q + l of ``link_data_p``.

An LVDS input can use either pair of a PIO group (A/B or C/D). A true LVDS driver exists only on
the A/B pair of the side banks 2, 3, 6 and 7, so every busy output is placed on an A pin of its
link's bank. The top and bottom banks have no LVDS driver.

The design declares only the true (P) side of every differential pair as a port, with
``IO_TYPE=LVDS``, and the LPF locates that port on the A or C pin. nextpnr then takes the
complement pin (B or D) for the same buffer. The N side is a board net only. It appears in the
table below with its pin, and never as a port or in the LPF.

Oscillator
----------

The 25 MHz oscillator enters on W2 in bank 6, which is LLC_GPLL0T_IN, the dedicated input of the
lower left PLL. Its complement W3 is left unused. The clocks chapter gives the PLL sites.

Ethernet PHY
------------

The RGMII receive clock enters on PCLKT0_0 (A12), a primary clock input of bank 0, and the receive
data and control use the pins beside it in columns 54 to 58. The transmit clock, data and control
and the management signals sit in bank 1 next to it, between columns 76 and 85. Both banks run at
2.5 V.

Generated plan
--------------

``flow/pinplan.py`` holds the placement table, reads the Trellis database, checks the plan and
writes ``constraints/pins.lpf`` and the tables below. The check refuses the plan, writes nothing
and exits non-zero on any of these:

* a top-level port that is not placed, placed twice, or not a port of the design,
* a pin that is not in the package, or is used twice (the complement pin of an LVDS pair counts),
* an I/O standard whose voltage differs from its bank's VCCIO, or a port in a bank without one,
* an LVDS port on a complement pin, or an LVDS output anywhere but an A pin of banks 2, 3, 6 and 7,
* a link or RGMII receive clock that is not on a PCLKT pin, or an oscillator that is not on a PLL
  input,
* a link whose clock and lanes are in different banks,
* a line of the table that does not parse.

The LPF contains the bank supplies, the clock frequencies of the four external clock inputs, and
one ``LOCATE COMP`` and one ``IOBUF`` line per port, grouped by interface.

.. include:: generated/pins_table.rst

Checks
------

``python3 flow/tests/test_pinplan.py`` runs the generator on the committed plan, requires its
outputs to equal the committed LPF and table, and feeds it 16 broken plans and a missing database,
each of which must fail with its own message. ``flow/tests/pinplan_smoke.sh`` synthesizes a small
design that uses every port with the clocking primitives of the shell, places and routes it with
``nextpnr-ecp5 --85k --package CABGA554 --speed 8`` on the committed LPF and packs it with
``ecppack``. It then repeats the run with three broken placements, each of which must be refused.

===============================  ==========================================================================
Placement                        Result of ``flow/tests/pinplan_smoke.sh``
===============================  ==========================================================================
committed LPF                    routed and packed, clocks promoted to bank 7 ECLK0 and ECLK1 and bank 2
                                 ECLK0 and ECLK1, 4 of 4 CLKDIVF used, PLL outputs derived as 90.0, 125.0,
                                 125.0 and 50.0 MHz
busy output on B4 (bank 0)       nextpnr accepts it, ``ecppack`` aborts (no enum named 'BANK.DIFF_REF')
busy output on C4 (PIOC)         nextpnr accepts it, ``ecppack`` fails (cannot set OUTPUT_LVDS)
link clock on C2 (not PCLK)      nextpnr fails, unable to route the edge clock source using dedicated
                                 routing
===============================  ==========================================================================

nextpnr does not check bank voltages. A 2.5 V receive input placed in the 3.3 V bank 3 on a pin
without a clock function was routed and packed without a message, so the generator's own checks
are the only guard for those rules.
