Overview
========

The image reduces the clusters of one time-projection-chamber sector before they leave the board.
Four front-end concentrators each send one quadrant of the sector over a link of two 8b/10b lanes.
The image reduces every event and sends it to the host as UDP datagrams over gigabit Ethernet,
which also carries the register bus.

One SystemVerilog source builds two variants, selected by the top-level parameter ``VARIANT``.

* Variant A (track-model compression) finds tracks with a Hough transform in conformal space, fits
  a helix to each one and sends the quantized residuals of the clusters assigned to the tracks,
  coded with adaptive canonical Huffman tables.
* Variant B (region selection) builds rectangles of pad-row and pad bounds from the same tracks and
  from up to 16 host regions per quadrant, and forwards the clusters inside them unchanged.

Both variants run on an LFE5U-85F, speed grade 8, in the CABGA554 package, and share one pinout and
one shell.

Structure
---------

The shell holds the four link receivers, the event builder with its ring buffer in 32-bit SDR
SDRAM, the MAC with the UDP transmitter and the register master, and the clock, reset and busy
logic. Its cells, I/O registers and PLLs sit on the same sites in both builds. The core holds four
identical quadrant pipelines.

A quadrant pipeline reads 72-bit words from its link FIFO on the core clock. Clusters go into a
circular hit list of 2,048 entries as they arrive. The vote stage reads them back, maps each one
conformally and casts 64 votes into a two-page accumulator of 64 angle bins by 128 curvature
bins. The peak stage scans the finished page for local maxima and clears it behind the scan. The
track windows give each peak a coarse pad window on every row of the quadrant. The variant stage
then reads the stored event a second time and produces one fragment per event.

The event builder merges the four fragments of an event by event number into one record, writes
the record into a ring buffer in SDRAM and reads it back into datagrams.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Input per quadrant
     - 7.5 M clusters/s of 64 bits at a 20 kHz trigger rate (375 clusters per event on average)
   * - Input in total
     - 1.92 Gb/s
   * - Link capacity per quadrant
     - 10 M words/s (640 Mb/s of payload)
   * - Output at the Ethernet port
     - under 800 Mb/s required, 720 Mb/s design margin on the nominal mix
   * - Core clock
     - 90 MHz, twelve cycles per cluster at the nominal rate

Chapters
--------

The link chapter defines the cluster word and the link framing. The geometry, vote engine,
variant A and variant B chapters define the reduction bit-exactly, as the reference model
computes it. The event builder and host interface chapters define what leaves the board. The
clocks, pins and budgets chapters fix the implementation, and the interface chapter lists what is
seen at the ports and registers.
