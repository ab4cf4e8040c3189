# Whole design, place and route

Both variants go through nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8`, router2)
with the flow of `flow/flow.mk`. `place` packs and places with the shell strips and quadrant
regions of `constraints/place_regions.txt` (the floorplan chapter, Placement regions), by default
with the heap placer and the parallel refinement, and writes the placed netlist, the placement
estimate and a picture. `route` loads the placed netlist and routes it within `ROUTE_TIMEOUT`
seconds (A with router2's alternative weights), and `pnr` tabulates the worst path of every clock
pair (`flow/worst_paths.py`) and checks each clock against the clock plan and the routing log
(`flow/check_timing.py`). Neither stage has `--timing-allow-fail`. Runs up to B6 and A5 used the
static placer, the earlier region files (quadrant quarters for B, overlapping quadrant regions in
`constraints/place_regions_a.txt` for A) and a route with `--timing-allow-fail`:

    make -f flow/flow.mk pnr VARIANT=B SEED=1
    make -f flow/flow.mk pnr VARIANT=A SEED=1

Runs B5, B6 and A3 to A5 were made from clean checkouts of the named commits, each with its own
build folder, by these targets. Where a run deviated (another region file, another router option,
a route started by hand on a placed netlist with the recipe's nextpnr command), its row says so.
Runs B2 to B4, A1 and A2 were made the same way; B1 and A0 were synthesized from a work tree whose
design sources equal those of commit 6c3e8df (A0's but for one unused register bit range of the
coder, narrowed later for lint), and placed and routed with the same nextpnr commands as `place`
and `route`.

## Runs on the design sources of commit 19de766 (B12, A11)

These runs place and route the design sources of commit 19de766: the coder's windows taken once per
event, the destination kept for a record's continuations, every domain reset asserted on its own
clock edge by a request, and the reply pop from a register. The flow and region files are those of
B11 and A10, run from a work tree of 19de766 with its own build folder, seeds side by side:

    make -f flow/flow.mk pnr VARIANT=B SEED=3 PLACER=static PLACE_OPTIONS= \
      PLACE_SCRIPT=flow/place_regions_rect.py PLACE_REGIONS=constraints/place_regions_rect.txt

### Variant B (B12)

A first round on commit 2e0c427 (seeds 3 to 6, the same command) missed clk_mem on every seed
(116.60 to 123.02 MHz), always on the MAC's ready through the transmitter's load into the reply
FIFO's fetch logic and output registers, 8.13 to 8.58 ns with 6.53 to 7.28 ns of routing:

    | posedge $glbnet$clk_mem | posedge $glbnet$clk_mem | 8.58 | 1.30 | 7.28 | 13 | `mac.fabric.transmitter.kind_..._TRELLIS_FF_DI.Q` | `mac.fabric.reply_fifo.read_data_TRELLIS_FF_Q_30.DI` |

Commit 19de766 pops a reply payload word from a register in the cycle after its load. On its
sources, with the SDRAM write data corners of `constraints/place_regions_rect.txt`:

| Clock | Plan | seed 3 | seed 4 | seed 5 | seed 6 | seed 7 |
|---|---|---|---|---|---|---|
| clk_core | 90 | 99.01 | 100.04 | 92.34 | **84.22** | 91.02 |
| clk_mem | 125 | 127.37 | 138.35 | 128.11 | 132.19 | 142.17 |
| clk_link[0] | 100 | 112.52 | 119.19 | 114.55 | 111.35 | 121.26 |
| clk_link[1] | 100 | 113.53 | 127.44 | 129.33 | 117.11 | 117.98 |
| clk_link[2] | 100 | 119.50 | 125.61 | 133.87 | 112.42 | 132.10 |
| clk_link[3] | 100 | 118.04 | 139.92 | 118.93 | 115.34 | 121.91 |
| rgmii_rxc | 125 | 143.20 | **124.19** | 134.48 | 142.15 | 133.80 |
| clk_ctrl | 50 | 84.88 | 83.45 | 78.86 | 86.49 | 82.97 |
| SDRAM write bounds | | met | not run | met | not run | met |

Seeds 3, 5 and 7 meet every clock of the clock plan, pass `flow/check_timing.py` on their report
and routing log (no hold line) and pass the I/O path check:

    clock $glbnet$clk_mem: 127.37 MHz against 125.00 MHz (constraint 125.00), met
    check_timing: PASS: build/top/B/seed3/report.json
    sdram_dq[0]      R6    data    1.87 ns, bound  2.60, slack  0.73, met (sdram_io.dq_out_low_TRELLIS_FF_Q clock to output 0.40, route 1.48)
    check_io_paths: PASS: 25 pins from their I/O cells, 32 data and enable paths within 2.60 and 10.20 ns, 13 input delays

The target stops at a missed clock, so the write bounds of seeds 4 and 6 were not checked. Their
misses are each one path, mostly routing: seed 4's rgmii_rxc on the receiver's broadcast compare
into a field enable (8.05 ns, 6.38 ns routing, 17 steps), seed 6's clk_core from variant B's stage
reset of quadrant 2 to the boundary skid (11.87 ns, 8.90 ns routing, 29 steps), the path seed 2 of
B11 missed on as well. The worst routed path between two clocks is 5.41 ns (rgmii_rxc to clk_ctrl,
seed 3), within each pair's bound of the clocks and resets chapter, read off the reports by hand.
Each seed took 25 to 27 minutes (router2 260 to 311 s). B uses 54,500 logic cells, 48,768
flip-flops, 150 EBRs and 48 multipliers. The picture of seed 3's placement is
`placement_b_b12_seed3.png`.

### Variant A (A11)

Run A11 placed variant A on the sources of 19de766 with the static placer and the overlapping
rectangle regions of A10 (`constraints/place_regions_rect_a.txt`), seeds 2 and 3 side by side,
then seeds 4 and 5:

    make -f flow/flow.mk pnr VARIANT=A SEED=2 PLACER=static PLACE_OPTIONS= \
      PLACE_SCRIPT=flow/place_regions_rect.py PLACE_REGIONS=constraints/place_regions_rect_a.txt

Seed 3 did not legalise (`ERROR: Unable to find legal placement for all cells, design is probably
at utilisation limit.`), and seed 5 was stopped after 52 minutes in strict legalisation. Seed 2
routed in 1,884 s of router2 with its alternative weights and meets every clock but clk_core; seed
4 routed in 2,055 s and misses three:

| Clock | Plan | A11 seed 2 | seed 4 | A10 (06b2750) |
|---|---|---|---|---|
| clk_core | 90 | **75.80** | **73.55** | **82.53** |
| clk_mem | 125 | 132.07 | 131.87 | 126.98 |
| clk_link[0] | 100 | 113.12 | **94.81** | **94.06** |
| clk_link[1] | 100 | 123.78 | 124.84 | 113.33 |
| clk_link[2] | 100 | 127.65 | 114.22 | **99.93** |
| clk_link[3] | 100 | 130.87 | 116.58 | 114.92 |
| rgmii_rxc | 125 | 158.98 | **113.66** | 146.80 |
| clk_ctrl | 50 | 78.28 | 78.02 | 75.27 |

Seed 4's misses are each one path, mostly routing: clk_core in quadrant 0's fit divider,
`solver.divide.low_bits` to `solver.offset` (13.60 ns, 10.09 ns routing, 53 steps), clk_link[0]
from the framer's `link_reported_up` to the clock enable of `fresh` (10.55 ns, 8.35 ns routing, as
A10's clk_link[2]), and rgmii_rxc from the command FIFO's read pointer synchronizer to its decoded
pointer (8.80 ns, 6.78 ns routing). Its routing log holds no hold line, and `flow/check_io_paths.py`
on its `report.missed.json` passes as well.

The clk_core miss is inside quadrant 0's fit, from the address register of its sums to the write
data of the distributed RAM that holds them, through the adder's carry chain:

    | posedge $glbnet$clk_core | posedge $glbnet$clk_core | 13.19 | 3.37 | 9.82 | 75 | `core.g_quadrant[0].pipeline.g_variant_a.stage.fit.sums_address_TRELLIS_FF_Q.Q` | `core.g_quadrant[0].pipeline.g_variant_a.stage.fit.sums.0.18$DPRAM_COMB1.WD` |

The fit met 121.9 and 122.1 MHz out of context (commit 446e8a2), so the 9.82 ns of routing comes
from the placement in the full device at 78 % of the logic cells, as A10's miss in quadrant 1's
fit did. No fix was made in this round. The routing log is complete and holds no hold line. The
target stops at the missed clock, so `flow/check_io_paths.py` was run by hand on
`report.missed.json` and passes:

    check_io_paths: PASS: 25 pins from their I/O cells, 32 data and enable paths within 2.60 and 10.20 ns, 13 input delays

The write data paths take 1.01 to 1.99 ns and the tristate paths up to 6.40 ns. The worst path
between two clocks is 4.44 ns (clk_core to clk_link[1]), within its bound, read off the report by
hand. A uses 65,965 logic cells, 60,764 flip-flops, 181 EBRs and 120 multipliers. The picture of
seed 2's placement is `placement_a_a11_seed2.png`.

## Runs on the design sources of commit 06b2750 (B11, A10)

These runs place and route the design sources of commit 06b2750, which hold the reset crossing
change, A_MARGIN in variant A's windows, the stream switch at record boundaries, the centered
input delay modes and the byte masks in their I/O cells. Every run used the static placer and a
work tree of the named flow commit, seeds side by side on one machine with a load of 8 to 14:

    make -f flow/flow.mk pnr VARIANT=B SEED=5 PLACER=static PLACE_OPTIONS= \
      PLACE_SCRIPT=flow/place_regions_rect.py PLACE_REGIONS=constraints/place_regions_rect.txt
    make -f flow/flow.mk pnr VARIANT=A SEED=2 PLACER=static PLACE_OPTIONS= \
      PLACE_SCRIPT=flow/place_regions_rect.py PLACE_REGIONS=constraints/place_regions_rect_a.txt

Placements with `flow/place_regions.py`, which gives each region its own set of sites, did not
finish with the quarter regions of `constraints/place_regions_quarters.txt`: B's static placement
(seeds 1 and 2) was in its first refinement iteration 25 minutes after legalising, B's heap
placement (seed 1) legalised in 1,000 s (818 s of strict legalisation) and its parallel
refinement had not finished its first iteration 14 minutes later, and A's static placement (seed
1) was in strict legalisation for over 30 minutes. Each was stopped. The rectangle script of the
earlier routed runs came back as `flow/place_regions_rect.py` with the quarter regions of B9 and
the overlapping regions of A7, and the SDRAM write data halves got corner regions beside their
banks. Corners of three by three tiles did not legalise B (seed 2: "Unable to find legal
placement for all cells"), corners of about eight by nine tiles did (seed 4).

| Clock | Plan | B11 seed 3 | seed 1 | seed 2 | seed 4 |
|---|---|---|---|---|---|
| regions | | no SDRAM corners (9e156cc) | no corners | no corners | corners (94565e0) |
| clk_core | 90 | 90.29 | 95.79 | **87.97** | **86.93** |
| clk_mem | 125 | 129.97 | **114.74** | 129.77 | **115.35** |
| clk_link[0] | 100 | 115.10 | 113.90 | 102.92 | 117.01 |
| clk_link[1] | 100 | 113.82 | 123.26 | 105.01 | 118.40 |
| clk_link[2] | 100 | 118.54 | 119.65 | 114.34 | 114.84 |
| clk_link[3] | 100 | 104.42 | 114.36 | 117.62 | 100.82 |
| rgmii_rxc | 125 | 140.27 | 131.54 | 148.06 | 146.28 |
| clk_ctrl | 50 | 72.51 | 71.48 | 58.66 | 68.69 |
| SDRAM write data, bound 2.60 ns | | **2.93 to 3.83** | **missed** | **missed** | 0.96 to 2.07 |
| SDRAM tristate, bound 10.20 ns | | 6.50 | met | met | 6.57 |

Seed 3 meets every clock of the clock plan, and `flow/check_timing.py` passes on its report and
routing log (no hold line), but `flow/check_io_paths.py` fails on all 32 write data paths, whose
fabric registers were placed freely and reach their pads through 2.5 to 3.4 ns of routing:

    clock $glbnet$clk_core: 90.29 MHz against 90.00 MHz (constraint 90.00), met
    clock $glbnet$clk_mem: 129.97 MHz against 125.00 MHz (constraint 125.00), met
    check_timing: PASS: build/top/B/seed3/report.json
    sdram_dq[29]     R24   data    3.79 ns, bound  2.60, slack -1.19, MISSED (sdram_io.dq_out_high_TRELLIS_FF_Q_3 clock to output 0.40, route 3.39)
    check_io_paths: FAIL: 32 finding(s)

Seed 4, with the corners, meets every write bound and confirms the input delay taps in the
configuration, but misses two clocks (the I/O check was run by hand on `report.missed.json`,
because the target stops at the missed clock):

    check_io_paths: PASS: 25 pins from their I/O cells, 32 data and enable paths within 2.60 and 10.20 ns, 13 input delays

The missed paths are new, and each is mostly routing:

| Run | Clock | Path | Total, routing |
|---|---|---|---|
| seed 1 | clk_core (met) | `windows.row` to `windows.curvature_walk.value` (quadrant 2) | 10.44 ns, 7.20 ns, 41 steps |
| seed 1 | clk_mem | `transmitter.position` to `transmitter.header_upper` | 8.72 ns, 7.60 ns |
| seed 2 | clk_core | B stage `rst` to the quadrant 2 boundary skid | 11.37 ns, 8.69 ns |
| seed 4 | clk_core | the merge's `fetched` of quadrant 0, 17 steps | 11.50 ns, 9.72 ns |
| seed 4 | clk_mem | `reset_mem_mac` to the ARP launch's `request_ip` LSR | 8.67 ns, 7.99 ns, 3 steps |

Seeds 5 to 9 then ran with the corners of commit 94565e0. Each meets every write bound, confirms
the taps, and misses clk_mem alone:

| Seed | clk_core | clk_mem | Worst clk_mem path | Total, routing, steps |
|---|---|---|---|---|
| 5 | 97.82 | **123.73** | `mem_target.acknowledge` to `mem_target.read_data[31]` | 8.08 ns, 6.79 ns, 13 |
| 6 | 100.36 | **117.65** | `transmitter.load` to the reply FIFO's `spare` CE | 8.50 ns, 7.03 ns, 15 |
| 7 | 96.24 | **118.05** | `transmitter.load` to the reply FIFO's `read_data` | 8.47 ns, 6.82 ns, 17 |
| 8 | 90.38 | **117.94** | the same | 8.48 ns, 7.00 ns, 15 |
| 9 | 92.17 | **109.19** | `transmitter.load` to the reply FIFO's `spare` CE | 9.16 ns, 7.68 ns, 15 |

Four of the five miss on one path: the UDP transmitter's pop of the reply FIFO reaches the clock
enables of the FIFO's 33-bit spare and output registers through the FIFO's fetch logic in one
cycle, mostly routing. The next cut is a registered pop there. Every link clock, rgmii_rxc and
clk_ctrl meet the plan in all nine seeds. No seed meets every clock and every write bound at once.

Placement and routing took 25 to 35 minutes per seed (router2 211 to 419 s). Every routing log is
complete and holds no hold line. B uses 54,406 logic cells, 48,708 flip-flops, 150 EBRs and 48
multipliers. The pictures of seed 3's and seed 5's placements are `placement_b_b11_seed3.png` and
`placement_b_b11_seed5.png`.

### Variant A (A10)

Run A10 placed variant A on the sources of commit 06b2750 with seed 2, the static placer and the
overlapping rectangle regions of run A7 (`constraints/place_regions_rect_a.txt`, with the SDRAM
corners of three by three tiles). The quarter rectangles of B refuse A, whose quadrants need 30
multipliers, because the bottom quarters hold 28 and 24 sites. The placement took about 15
minutes of refinement after legalisation and estimates:

| Clock | Plan | A10 estimate | A7 estimate (8e91577) |
|---|---|---|---|
| clk_core | 90 | **68.44** | 68.95 |
| clk_mem | 125 | **103.27** | 115.89 |
| clk_link[0] to [3] | 100 | 122.28 to 139.72 | |
| rgmii_rxc | 125 | 159.52 | |
| clk_ctrl | 50 | 72.45 | |

A uses 65,777 logic cells, 60,615 flip-flops, 181 EBRs and 120 multipliers. The placement report
holds no critical path, so the estimate's paths are not named.

The route converged after about 2,500 iterations (router2 7,292 s, with its alternative weights),
where A7's had not, and misses three clocks:

| Clock | Plan | A10 routed | Worst path | Total, routing, steps |
|---|---|---|---|---|
| clk_core | 90 | **82.53** | quadrant 1's fit product unit, `multiply.a_hold` to `multiply.partial_low` | 12.12 ns, 8.17 ns, 11 |
| clk_link[0] | 100 | **94.06** | lane 1's `gearbox.symbol_next` to `entry` | 10.63 ns, 8.60 ns, 21 |
| clk_link[2] | 100 | **99.93** | the framer's `link_reported_up` to `fresh` CE | 10.01 ns, 7.81 ns, 23 |
| clk_mem | 125 | 126.98 | | |
| clk_link[1], [3] | 100 | 113.33, 114.92 | | |
| rgmii_rxc | 125 | 146.80 | | |
| clk_ctrl | 50 | 75.27 | | |

The routing log is complete and holds no hold line. `flow/check_io_paths.py`, run by hand on
`report.missed.json`, passes: write data paths of 0.98 to 1.99 ns and tristate paths up to 7.91 ns,
every command, address and byte mask register in its I/O cell, and the expected taps. The worst
path of any pair of clocks is 4.72 ns (rgmii_rxc to clk_ctrl). The fit's product unit lies in
quadrant 1, whose overlapping region reaches up to row 30 for row 34's multipliers, so the
multiplier and its logic are far apart, as in run A5. The picture of the placement is
`placement_a_a10_seed2.png`.

## Runs on the design sources of this round (B8)

Run B8 placed and routed variant B on commit 8e91577, the design sources of this round before the
prediction-table and memory-reset changes (which do not touch B's logic but for one reset net),
with the flow of that commit: the static placer, the quadrant quarter regions of its
`constraints/place_regions.txt` and router2. Seeds 1 and 2 ran side by side from a clean work tree:

    make -f flow/flow.mk pnr VARIANT=B SEED=1      (and SEED=2; commit 8e91577)

Placement and routing together took about 30 minutes per seed on a machine with a load of 4 to 12.
Both routing logs are complete and hold no hold-violation line (`flow/check_timing.py` of commit
532d4d3 on `report.json` and `route.log` fails on the missed clocks only).

| Clock | Plan | B6 seed 1 (098743b) | B6 seed 2 | B8 seed 1 (8e91577) | B8 seed 2 |
|---|---|---|---|---|---|
| clk_core | 90 | met | 89.45 | 94.30 | 83.77 |
| clk_mem | 125 | 131.2 | 135.3 | 120.93 | 139.39 |
| clk_link[0] | 100 | 115 | | 109.91 | 112.52 |
| clk_link[1] | 100 | 98.22 | | 100.77 | 92.23 |
| clk_link[2] | 100 | | | 114.47 | 99.73 |
| clk_link[3] | 100 | | | 95.62 | 116.12 |
| rgmii_rxc | 125 | 152.9 | 144.1 | 139.35 | 129.35 |
| clk_ctrl | 50 | 85.0 | 82.5 | 72.35 | 68.78 |

Every missed path is new in this round, and each is mostly routing:

| Run | Clock | Path | Total, routing | Cause |
|---|---|---|---|---|
| B8 seed 1 | clk_link[3] | `fabric.up` to `framer.fifo_data` | 10.46 ns, 8.14 ns, 23 steps | the relock marker and the header check select the FIFO write word from the link state in the write cycle |
| B8 seed 2 | clk_link[1], [2] | the same, 10.84 and 10.03 ns | | the same |
| B8 seed 1 | clk_mem | `reply_fifo.write_pointer_sync` to `reply_fifo.memory` CEB | 8.27 ns, 6.72 ns | the reply FIFO's read enable decided from the synchronized pointer in one cycle |
| B8 seed 2 | clk_core | `hits.clusters.address_b` to `hits.buffer_word[0]` CE | 11.94 ns, 10.10 ns | the hit list's read address into the buffer word enables |
| B8 seed 1 | clk_core (met, 94.3) | `pipeline.marker_head` to `g_port[2].word_skid` CE | 10.60 ns, 8.27 ns | the marker kind queue into the fragment output |

The paths cut after B6 (the hit list's vote entry, the gearbox's comma position, B's window row)
no longer appear. The picture of seed 1's placement is `placement_b_8e91577.png`.

## Variant B after the cuts of B8's paths (B9)

Run B9 placed and routed variant B with the design sources of commit be84043, which cut B8's
missed paths, and the flow and region files of commit 8e91577, so that it differs from B8 in the
design only:

    git checkout 8e91577 && git checkout be84043 -- rtl flow/sources.f
    make -f flow/flow.mk pnr VARIANT=B SEED=1      (and SEED=2)

| Clock | Plan | B8 seed 1 | B8 seed 2 | B9 seed 1 | B9 seed 2 |
|---|---|---|---|---|---|
| clk_core | 90 | 94.30 | 83.77 | 85.96 | 91.97 |
| clk_mem | 125 | 120.93 | 139.39 | 114.25 | 123.99 |
| clk_link[0] | 100 | 109.91 | 112.52 | 123.67 | 120.02 |
| clk_link[1] | 100 | 100.77 | 92.23 | 100.05 | 117.66 |
| clk_link[2] | 100 | 114.47 | 99.73 | 95.06 | 106.55 |
| clk_link[3] | 100 | 95.62 | 116.12 | 107.37 | 123.53 |
| rgmii_rxc | 125 | 139.35 | 129.35 | 154.99 | 141.50 |
| clk_ctrl | 50 | 72.35 | 68.78 | 76.21 | 77.32 |

Seed 2 misses only clk_mem, by 0.8 %. The framer's write word and the reply FIFO no longer appear.
Both routing logs are complete and hold no hold-violation line. The misses:

| Run | Clock | Path | Total, routing |
|---|---|---|---|
| B9 seed 1 | clk_core | `hits.queue_head` to `hits.buffer_word[0]` data | 11.63 ns, 9.98 ns |
| B9 seed 1 | clk_link[2] | the lane's `gearbox.symbol_next` to the decode `entry` register | 10.52 ns, 8.12 ns, 25 steps |
| B9 seed 1 | clk_mem | the UDP transmitter's `position` to `header_lower` | 8.75 ns, 7.64 ns |
| B9 seed 2 | clk_mem | the transmitter's `record_data` to the ring reader's `fifo_fetch` enable | 8.06 ns, 6.95 ns |

Each is routing more than logic. The hit list's buffer words are still fed from its queue and
free pointers in one cycle, and the lane's registered decode still has 25 steps from the symbol
register. Neither was cut in this round. The picture of seed 2 is `placement_b_be84043.png`.

## Variant A on this round's sources (A7) and with the strips (A8, A9)

Run A7 placed variant A on commit 8e91577 with the flow and region file of that commit (static
placer, the overlapping quadrant regions of `constraints/place_regions_a.txt`, router2 with its
alternative weights). The placement took about 35 minutes. Its estimate, from `place.log`:

| Clock | Plan | A5 estimate (098743b) | A5 routed | A7 estimate (8e91577) |
|---|---|---|---|---|
| clk_core | 90 | 61.64 | 77.26 | 68.95 |
| clk_mem | 125 | 112.65 | 104.59 | 115.89 |
| clk_link[0] to [3] | 100 | 119.30, 125.28, 123.26, 128.83 | 111.6 to 120.7 | 100.29, 122.65, 97.62, 125.49 |
| rgmii_rxc | 125 | 149.21 | 139.7 | 157.95 |
| clk_ctrl | 50 | 79.80 | 79.7 | 84.83 |

The router had run about 650 iterations when this record was closed, its overuse falling to
about 1,600 wires by iteration 480 and back at about 1,950 by iteration 650, so A7 has no routed figure. A5 needed 1,680 iterations.
The placement report holds no critical paths, so the estimate's worst paths are not named here.
The picture of the placement is `placement_a_8e91577.png`.

Runs A8 and A9 tried variant A on commit e3cee0a (the prediction table in three EBRs) with the
flow of that commit. With the strips and the heap placer (seed 5) the region script stopped,
because the jumbo transmit buffer gives the MAC six block RAMs and its region had five sites; the
region now has six (commit edfd98b). Without any region and with the heap placer (seed 6) the
placer stopped in its first legalisation, so the heap placer's failure on A is not caused by the
regions alone:

    ERROR: Unable to find legal placement for cell 'core.g_quadrant[0].pipeline.windows.window_mask_TRELLIS_FF_Q_9' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.

A run with the strips and the static placer (seed 7, `PLACER=static PLACE_OPTIONS=`) was still in
the static placer's solver after about 40 minutes, its penalty rising, and was stopped. Variant B
with the strips and the heap placer on commit e3cee0a (run B10, seed 3, after the MAC region's
sixth site) legalised after 2,848 s, 2,519 s of them in strict legalisation, and was in its first
parallel refinement iteration (wirelength 709,683) when this record was closed. The region script's counts on A's netlist
of e3cee0a: quadrants at 87 to 90 % of their logic cells, 80 to 83 % of their flip-flops, 40 of 45
to 48 EBRs and 30 of 35 multipliers each.

## Runs with the floorplan's strips (B7 and A6)

Runs B7 and A6 place both variants with the shell strips and quadrant column strips of the
floorplan chapter (`constraints/place_regions.txt`) and route without `--timing-allow-fail`. They
ran from a work tree of commit fb6eb32 with the flow and region files of this change. The design
sources of fb6eb32 equal those of 098743b, and both synthesized netlists are byte for byte those of
A5 and B6, so every difference against A5 and B6 comes from placement and routing. Three seeds of
each variant ran side by side, one core each, on a machine shared with other work (load average 20
to 30 on 15 cores), which makes every stage slower than in the earlier records.

### Flow faults on the way

Two faults of the flow showed up before the first placement with the strips ended.

The placers place a carry chain, and a logic cell with the flip-flop on its output, as one piece.
The packer adds a carry cell at each end of every chain and names it `$nextpnr_CCU2C_N` (4,798 such
cells in A), and yosys names a cell after one of its nets, which may belong to another unit. The
region script matched cells by name only, so such a piece could hold free cells and cells of a
region, or cells of two regions (a flip-flop of quadrant 1's hit list fed by a logic cell named
after link 1's FIFO, for example). A piece with cells of two regions can never be legalised. On the
small design of `make route-check` the heap placer stopped with `Unable to find legal placement
for cell '$nextpnr_CCU2C_14$CCU2_COMB0'`, the message of A3's heap run. With the strips, the static
placer's strict legalisation of B had not ended after 15 minutes (three seeds), nor after 37 minutes
once the carry cells alone were handled. `flow/place_regions.py` now puts every cell of a piece into
the region that most of its cells have, and the legalisation of B then took about three minutes.
The earlier region files overlapped, which is probably why B6 and A5 legalised with this fault.

The static placer solves without the regions and moves the cells into them only when it legalises,
so with the strips every cell travels from where the solver left it. Its annealing refinement then
stalled. B7 seed 1 reached iteration 5 in about three minutes and printed nothing more in the
next 30 minutes, and seeds 2 and 3 stopped after iteration 1 in the same way, where B6 ran 38
iterations in 11 minutes. A repeat of seed 1 reached iteration 5 with the same figures. The cause
was not found. The flow now places with the heap placer, which keeps every constrained cell inside
its region's bounding box while it solves, and with nextpnr's parallel refinement instead of the
annealer (`PLACER=heap`, `PLACE_OPTIONS=--parallel-refine`, the new defaults).

Variant A did not legalise with the heap placer. All three seeds stopped in its first legalisation,
two on the same flip-flop of quadrant 3's coder:

    ERROR: Unable to find legal placement for cell 'core.g_quadrant[3].pipeline.g_variant_a.stage.coder.rebuild.second_valid_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.

The same stop came with `--placer-heap-cell-placement-timeout 1`. A's quadrant regions are 80 to
83 % full in flip-flops and 85 to 87 % in logic cells. The heap placer spreads a region's cells over
the region's bounding box, which for quadrants 0 and 3 takes in a side strip. Whether that is why
quadrant 3 fails was not shown. The runs were started again with
`--placer-heap-cell-placement-timeout 0` (no limit).

### State at the end of this change

No run with the strips reached routing. The heap placement of B seed 1 took 2,632 s, 2,257 s of
them in strict legalisation, and the parallel refinement of all three B seeds was still in its
first iteration when the runs were stopped to close this record. All three seeds of A stopped in
the heap placer's legalisation even without an attempt limit:

    Info: HeAP Placer Time: 2631.77s
    Info:   of which strict legalisation: 2256.64s
    Info: Running parallel refinement with 1 threads.
    Info:   at iteration #1: temp = 0.000000, timing cost = 1482, wirelen = 689133
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.   (A, seeds 1 to 3)

The legal wirelength of B's heap placement, 689,133, compares with 414,953 after the static
placer's legalisation of B6 seed 1 and 356,176 after its refinement (same netlist). Part of the
difference is the strips themselves, since every quadrant now spans 76 rows and the shell is held
at the edges. So there is no routed figure and no placement estimate for either variant with the
strips, no worst path and no placement picture of them. A5 and B6, below, remain the latest
routed runs. The commands to repeat the runs are:

    make -f flow/flow.mk pnr VARIANT=B SEED=n THREADS=1 ROUTE_TIMEOUT=2400                                      (n = 1, 2, 3)
    make -f flow/flow.mk pnr VARIANT=A SEED=n THREADS=1 ROUTE_TIMEOUT=2400 PLACE_OPTIONS="--parallel-refine --placer-heap-cell-placement-timeout 0"

What is left open:

- Whether A fits the strips at all at its present size. Its core is at 88 % of the core region in
  logic cells, and the floorplan check already asks for at most 51,294. At the planned 31
  multipliers and 40 EBRs per quadrant the block sites fit without the shell's spare sites.
- The static placer's stalled refinement with these regions, whose cause was not found.
- B's timing with the strips, and the paths that the strips lengthen: the link receivers of
  quadrants 1 and 2 lie 15 to 40 columns from their quadrant, and the MAC's block RAMs 13 to 20 rows
  below the MAC.

## Utilization

Packing figures of the runs below against the estimates of the requirements. A logic cell
(`TRELLIS_COMB`) is a LUT4, half a carry cell or a distributed RAM's write port, so the estimate's
LUTs compare with it only roughly.

| Resource | A packed | A estimate | B packed | B estimate | Device |
|---|---|---|---|---|---|
| logic cells / LUTs | 63,649 (130 %) | 49,100 | 52,600 (111 %) | 47,500 | 83,640 |
| flip-flops | 60,156 | | 47,498 | | 83,640 |
| EBRs (DP16KD) | 200 (137 %) | 146 | 149 (105 %) | 142 | 208 |
| multipliers | 132 (138 %) | 96 | 48 (100 %) | 48 | 156 |

Both are from commit 098743b (runs A5 and B6). A packed at 77,073 logic cells, 184 EBRs and 96
multipliers on commit 09f2a68. The area reductions since then (vote engine, peak finder, hit list,
coder, fit, and A's window store in block RAM) removed about 13,400 logic cells of A, partly by
moving the window store into 16 block RAMs and fit and coder arithmetic into 36 multipliers, so
the device has 8 block RAMs left for A.

## Variant B

Variant B places and routes in about 45 minutes, router2 taking 45 to 170 iterations. Runs B6
(commit 098743b, seeds 1 and 2) are the latest:

| Clock, plan | B6 seed 1 | B6 seed 2 |
|---|---|---|
| clk_core, 90 MHz | 91.64 | 89.45, MISSED |
| clk_mem, 125 MHz | 131.22 | 135.30 |
| clk_link[0], 100 MHz | 114.97 | 115.34 |
| clk_link[1], 100 MHz | 98.22, MISSED | 113.71 |
| clk_link[2], 100 MHz | 114.85 | 120.38 |
| clk_link[3], 100 MHz | 113.02 | 115.66 |
| rgmii_rxc, 125 MHz | 152.88 | 144.05 |
| clk_ctrl, 50 MHz | 85.02 | 82.50 |

Each seed misses one clock by 2 % or less and meets the others. Seed 2's clk_core path is in the
hit list of quadrant 3 (11.18 ns, 8.98 ns of it routing, 23 steps): the vote entry selects a queue
word in distributed RAM, whose end pointer is compared with the vote pointer, and the result enables
the 64-bit buffer word. Seed 1's clk_link[1] path runs from the gearbox's `symbol_next` through the
comma position into the lane (10.18 ns, 7.97 ns routing); it met 113.7 MHz on seed 2. Neither was
changed.

    clock $glbnet$clk_core: 89.45 MHz against 90.00 MHz (constraint 90.00), MISSED
    clock $glbnet$clk_mem: 135.30 MHz against 125.00 MHz (constraint 125.00), met
    | posedge $glbnet$clk_core | posedge $glbnet$clk_core | 11.18 | 2.20 | 8.98 | 23 | `core.g_quadrant[3].pipeline.hits.vote_entry_TRELLIS_FF_Q_1.Q` | `core.g_quadrant[3].pipeline.hits.buffer_word[0]_TRELLIS_FF_Q_23.CE` |

Between B4 and B6 the area reductions of variant A changed the shared units (vote engine, peak
finder, hit list), and three changes aimed at B's paths:

- B4 missed clk_mem on a 5.5 ns enable net into the UDP transmitter's header register. Commit
  426e595 loads the frame fields in every idle cycle from six kept copies of the idle state. Run B5
  (426e595, seeds 1 to 3) reached 122.16, 86.69 and 128.93 MHz for clk_mem. Seed 2's path was a
  10.78 ns route between two MAC transmit registers, one of them pulled towards the RGMII pins by
  the output DDR cell it fed. Commit 098743b puts a register stage beside the pins, and both seeds
  of B6 meet clk_mem with 5 to 8 % to spare.
- B5 missed clk_link[0] on seeds 1 and 3 (95.43 and 95.17 MHz) on a path from the framer's kept
  count through its compare with the cluster limit into the FIFO word register. Commit 46400d7
  tests the count's top bit instead, and B6 reaches 115 MHz on clk_link[0].
- B5 missed clk_core on seeds 1 and 3 (85.19, 85.15 MHz), on the hit list's read address
  (seed 1) and on variant B's window row into the window store (seed 3). Seed 2 met it (91.93).
  Neither path was changed; the window store's row drives 192 distributed RAMs of the quadrant.

| Run | Commit, seed | clk_core | clk_mem | clk_link[0..3] | rgmii_rxc | clk_ctrl |
|---|---|---|---|---|---|---|
| B5 | 426e595, 1 | 85.19 | 122.16 | 95.43, 110.30, 117.94, 114.13 | 141.32 | 90.11 |
| B5 | 426e595, 2 | 91.93 | 86.69 | 115.25, 102.93, 126.36, 119.19 | 121.95 | 74.45 |
| B5 | 426e595, 3 | 85.15 | 128.93 | 95.17, 112.36, 115.15, 118.47 | 140.08 | 72.84 |
| B6 | 098743b, 1 | 91.64 | 131.22 | 114.97, 98.22, 114.85, 113.02 | 152.88 | 85.02 |
| B6 | 098743b, 2 | 89.45 | 135.30 | 115.34, 113.71, 120.38, 115.66 | 144.05 | 82.50 |

Placement of B6, seed 2 (quadrants 0 to 3 red, orange, green, blue; link receivers purple; event
builder brown; memory side black; MAC and registers cyan; core registers grey; other yellow):

![placement of B6, seed 2](placement_b_098743b.png)

### Earlier runs of B

The routed runs of B, each followed by a change aimed at its worst paths:

| Run | Commit, regions | clk_core (90) | clk_mem (125) | clk_link[0..3] (100) | rgmii_rxc (125) | clk_ctrl (50) |
|---|---|---|---|---|---|---|
| B1 | 6c3e8df, none | 81.83 | 117.97 | 96.34, 112.20, 111.47, 130.84 | 130.40 | 81.27 |
| B2 | c404c84, quarters | 91.22 | 94.53 | 104.66, 93.45, 107.49, 106.85 | 158.15 | 73.86 |
| B3 | e7f3940, quarters | 92.61 | 114.14 | 114.51, 111.30, 102.09, 109.90 | 143.02 | 70.75 |
| B4 | d5f3a5e, quarters | 93.19 | 108.03 | 103.70, 109.49, 104.32, 110.40 | 132.77 | 77.58 |

Figures are routed Fmax in MHz, seed 1, plan in the heading. B1's netlist came from the sources of
commit 6c3e8df; its worst paths were the merge's event-number compare feeding its head state
(clk_core, 12.22 ns), the ring reader's block RAM read straight into the transmitter's buffer
(clk_mem, 4.77 ns of it the RAM's clock-to-output), and the receive reset net reaching the RGMII
data registers at the top edge. Commit b8a6520 registered the merge's head tests and its record
output, gave the reader a head register, copied the core reset per quadrant and took the reset off
the RGMII data. B2 was the first run with the placement regions: the quadrants stopped
interleaving and clk_core met its plan. Its misses were the UDP transmitter's header lookup
(clk_mem, 9.34 ns of routing into a 14-to-1 word multiplexer) and the link gearbox's comma search
(clk_link[1]), fixed in commit e7f3940 together with variant B's stage, whose event fields had
been set and reset from the take decision in an intermediate run. B3 met every clock but clk_mem,
whose worst path ran from the SDRAM controller's refresh and timer tests through its write accept
and a bank and row carry chain (8.76 ns). Commit d5f3a5e keeps the controller's timer zero tests in
registers and decides a cycle early, and in B4 no clk_mem path runs through the controller any
more. The figures move by several MHz between runs of similar sources, because every run is one
seed on a new netlist.

Worst path of every clock of B4 (`flow/worst_paths.py`, cell names cut):

| From | To | Total ns | Logic ns | Routing ns | Steps | Start | End |
|---|---|---|---|---|---|---|---|
| posedge clk_link[2] | posedge clk_link[2] | 9.59 | 2.19 | 7.39 | 23 | `g_link[2].receiver.fabric.lanes[0].receiver.gearbox.symbol_next_TRELLIS_FF_DI_Q_TREL...` | `g_link[2].receiver.fabric.lanes[0].receiver.bad_LUT4_Z_D_LUT4_C_Z_LUT4_Z_1_C_LUT4_C_...` |
| posedge clk_link[0] | posedge clk_link[0] | 9.64 | 1.84 | 7.81 | 19 | `g_link[0].receiver.fabric.lanes[0].receiver.gearbox.symbol_next_TRELLIS_FF_DI.Q` | `g_link[0].receiver.fabric.lanes[0].receiver.gearbox.position_LUT4_Z_1_B_TRELLIS_FF_Q...` |
| posedge clk_link[3] | posedge clk_link[3] | 9.06 | 2.02 | 7.04 | 21 | `g_link[3].receiver.fabric.framer.header_waiting_LUT4_C_Z_LUT4_Z_B_TRELLIS_FF_Q.Q` | `g_link[3].receiver.fabric.framer.fifo_data_TRELLIS_FF_Q_71.DI` |
| posedge rgmii_rxc | posedge rgmii_rxc | 7.53 | 1.31 | 6.22 | 13 | `mac.fabric.receiver.accepted_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELL...` | `mac.fabric.command_stage.fifo_write_data_TRELLIS_FF_Q_1.M` |
| posedge clk_link[1] | posedge clk_link[1] | 9.13 | 2.32 | 6.81 | 25 | `g_link[1].receiver.fabric.lanes[0].receiver.gearbox.symbol_next_TRELLIS_FF_DI_1_Q_TR...` | `g_link[1].receiver.fabric.lanes[0].receiver.locked_TRELLIS_FF_Q.M` |
| posedge clk_ctrl | posedge clk_ctrl | 12.89 | 1.60 | 11.29 | 15 | `mac.fabric.master.control_write_data_TRELLIS_FF_Q_27.Q` | `registers.destination_mac_TRELLIS_FF_Q_9.CE` |
| posedge clk_mem | posedge clk_mem | 9.26 | 1.06 | 8.20 | 9 | `mac.fabric.arp.request_sync.meta_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_CE.Q` | `mac.fabric.transmitter.upper_next_LUT4_Z_18_D_LUT4_Z_A_TRELLIS_FF_Q_1.CE` |
| posedge clk_core | posedge clk_core | 10.73 | 0.94 | 9.80 | 9 | `core.g_quadrant[0].pipeline.g_variant_b.stage.window_row_TRELLIS_FF_Q_1.Q` | `core.g_quadrant[0].pipeline.windows.store.read_centers_TRELLIS_FF_Q_65.DI` |

The clk_link paths are inside the link receivers' lanes and framers, 6.8 to 7.8 ns of routing
each, and the clk_core path runs from variant B's window row register to the window store's read
centres, 9.8 ns of routing. Every one of them meets its plan in B4.

Placement of B4 (quadrants 0 to 3 red, orange, green, blue; link receivers purple; event builder
brown; memory side black; MAC and registers cyan; core registers grey; other yellow):

![placement of B4](placement_b_d5f3a5e.png)

## Variant A

Variant A places and routes (run A5, commit 098743b, seed 5, `make -f flow/flow.mk pnr VARIANT=A
SEED=5` with the regions of `constraints/place_regions_a.txt` including the MAC region and
router2's alternative weights). Placement took about 25 minutes and routing 1,680 router2
iterations in about 65 minutes:

    Info:     iter=1680 wires=1292534 overused=0 overuse=0 archfail=0
    Info: Routing complete.
    clock $glbnet$clk_core: 77.26 MHz against 90.00 MHz (constraint 90.00), MISSED
    clock $glbnet$clk_ctrl: 79.74 MHz against 50.00 MHz (constraint 50.00), met
    clock $glbnet$clk_link[0]: 120.66 MHz against 100.00 MHz (constraint 100.00), met
    clock $glbnet$clk_link[1]: 111.64 MHz against 100.00 MHz (constraint 100.00), met
    clock $glbnet$clk_link[2]: 114.30 MHz against 100.00 MHz (constraint 100.00), met
    clock $glbnet$clk_link[3]: 115.79 MHz against 100.00 MHz (constraint 100.00), met
    clock $glbnet$clk_mem: 104.59 MHz against 125.00 MHz (constraint 125.00), MISSED
    clock $glbnet$rgmii_rxc$TRELLIS_IO_IN: 139.72 MHz against 125.00 MHz (constraint 125.00), met

Two clocks miss their plan. Worst path of every clock (`flow/worst_paths.py`, cell names cut):

| From | To | Total ns | Logic ns | Routing ns | Steps | Start | End |
|---|---|---|---|---|---|---|---|
| posedge clk_link[0] | posedge clk_link[0] | 8.29 | 2.04 | 6.25 | 21 | `g_link[0].receiver.fabric.lanes[1].receiver.gearbox.symbol_next_TRELLIS_FF_DI_Q_TRELL...` | `g_link[0].receiver.fabric.lanes[1].receiver.gearbox.take_hit_LUT4_Z_D_TRELLIS_FF_Q.M` |
| posedge clk_link[1] | posedge clk_link[1] | 8.96 | 2.20 | 6.76 | 23 | `g_link[1].receiver.fabric.lanes[1].receiver.gearbox.symbol_next_TRELLIS_FF_DI.Q` | `g_link[1].receiver.fabric.lanes[1].receiver.control_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_Q.DI` |
| posedge clk_link[3] | posedge clk_link[3] | 8.64 | 1.67 | 6.97 | 17 | `g_link[3].receiver.fabric.lanes[0].receiver.gearbox.symbol_next_TRELLIS_FF_DI_Q_TRELL...` | `g_link[3].receiver.fabric.lanes[0].receiver.locked_TRELLIS_FF_Q.M` |
| posedge clk_link[2] | posedge clk_link[2] | 8.75 | 2.33 | 6.41 | 25 | `g_link[2].receiver.fabric.lanes[0].receiver.gearbox.symbol_next_TRELLIS_FF_DI_Q_TRELL...` | `g_link[2].receiver.fabric.lanes[0].receiver.locked_TRELLIS_FF_Q.M` |
| posedge rgmii_rxc$TRELLIS_IO_IN | posedge rgmii_rxc$TRELLIS_IO_IN | 7.16 | 1.84 | 5.32 | 19 | `mac.fabric.receiver.mac_is_own_TRELLIS_FF_DI_CE_LUT4_Z_C_LUT4_D_Z_TRELLIS_FF_Q.Q` | `mac.fabric.receiver.mac_is_own_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_C_D_CCU2C_COUT_CI...` |
| posedge clk_ctrl | posedge clk_ctrl | 12.54 | 2.02 | 10.52 | 21 | `registers.stream_enable_LUT4_A_Z_LUT4_Z_1_B_LUT4_C_Z_TRELLIS_FF_Q_1.Q` | `registers.mdio.read_LUT4_D_Z_LUT4_Z_17_B_TRELLIS_FF_Q.CE` |
| posedge clk_core | posedge clk_core | 12.94 | 3.95 | 9.00 | 9 | `core.g_quadrant[3].pipeline.g_variant_a.stage.fit.solver.multiply.index_TRELLIS_FF_Q_...` | `core.g_quadrant[3].pipeline.g_variant_a.stage.fit.solver.multiply.partial_low_TRELLIS...` |
| posedge clk_mem | posedge clk_mem | 9.56 | 0.68 | 8.88 | 3 | `mem_reset_sync.stable_TRELLIS_FF_Q.Q` | `mem_config.copy_TRELLIS_FF_Q_21.LSR` |

clk_core misses (77.26 MHz against 90) on the fit's product unit in quadrant 3. The operand chunk
select sits at tile (121, 86), and the 5.33 ns net `a_chunk[17]` runs to its multiplier at
(63, 34), then 3.07 ns through the multiplier and 2.09 ns back to `partial_low` at (65, 67):

    Info:    routing  5.33  7.79 Net ...fit.solver.multiply.a_chunk[17] (121,86) -> (63,34)
    Info:      logic  3.07  10.86 Source ...fit.solver.multiply.a_chunk_MULT18X18D_A9.P18
    Info: 3.95 ns logic, 9.00 ns routing

The cause is the multiplier count. A quadrant now uses 33 multipliers, and row 58 holds 30 or 32
within a bottom quadrant's columns, shared with the other bottom quadrant where the regions
overlap, so some of quadrant 3's multipliers are on row 34, at the top of its region, 52 rows from
the logic that feeds this one. The 8 multipliers per quadrant that
the fit took over from logic in this round (commit ae118d3) made that happen. Not fixed; keeping each quadrant's multipliers on its own rows, for example by giving
back some of the 8 multipliers, is the way open.

clk_mem misses (104.59 MHz against 125) on the memory reset: `reset_mem`, with about 1,900 loads,
reaches the reset of a memory-side configuration copy register at (80, 11) from its synchronizer
at (51, 18) in 8.88 ns of general routing. The reset reaches every memory-side register, so its
route tree spans the device; nextpnr promoted only the clocks to global nets. Not fixed; a copy of
the reset per area or a global buffer (DCCA) on it are the ways open.

The routed cross-domain delays are below the clock chapter's bounds as for B (largest: clk_core to
clk_link[3] 7.07 ns against 10.0, clk_core to clk_mem 5.71 against 8.0, clk_ctrl to rgmii_rxc 5.98
against 8.0, clk_mem to clk_core 5.19 against 8.0, clk_mem_shift to clk_mem 1.56 against 5.5).

Router runs of the smaller netlist. The figure is the number of overused wires after a router2
iteration; a route is complete when it reaches zero.

| Netlist and placement | Router | Least overuse (iteration) | Last seen (iteration) |
|---|---|---|---|
| A-front: 4874811 (87 %), overlapping regions of 09f2a68, seed 1 | alternative weights | 6,619 (180) | 7,016 (181), stopped |
| A3: a60ffd1 (75 %), `place_regions_a.txt` of 98f23ae (top quadrants in quarters, bottom ones from row 30), seeds 1 and 2 | | | static placer's strict legalisation not ended after 47 minutes, stopped |
| A3, same regions, heap placer (by hand), seed 4 | | | `Unable to find legal placement for cell '$nextpnr_CCU2C_2269$CCU2_COMB0'` |
| A3: a60ffd1, no regions, seed 3 | default weights | 4,354 (15) | 8,437 (26), rising, stopped |
| A3, seed 3 | alternative weights, route by hand | 6,131 (42) | 6,222 (44), flat, stopped |
| A4: a60ffd1, `constraints/place_regions_a.txt` as of 46400d7 (the present file without its MAC region), seed 1 | default weights | 1,844 (21) | 3,148 (35), rising, stopped |
| A4, seed 1 | alternative weights, route by hand | 338 (552) | 442 (799), stopped |
| A4, seed 2 | default weights | 2,230 (18) | 4,018 (33), rising, stopped |
| A4, seed 2 | alternative weights, route by hand | 121 (577) | 505 (959), stopped |
| A5: 098743b, the same regions without the MAC region, seed 1 | default weights | 2,323 (20) | 3,146 (29), rising, stopped |
| A5, seed 1 | alternative weights | 635 (809) | 975 (838), stopped |
| A5: 098743b, the same regions and the MAC in columns 52 to 100, rows 1 to 24, seed 5 | alternative weights | 0 (1,680) | routing complete |

Commit a60ffd1 packs at 63,550 logic cells (76 %), 200 EBRs and 132 multipliers, and 098743b at
63,649. The quarter-based regions gave each top quadrant exactly its quarter. They passed the
block RAM and multiplier legalisation, but the legalisation of the logic cells did not end, and the
heap placer with the same regions gave up on a carry cell. Carry chains in full regions are the
likely cause; this was not shown. The overlapping regions of
`constraints/place_regions_a.txt` (each quadrant reaching a fifth of the width beyond its half,
the top ones to row 56 and the bottom ones up to row 30 for row 34's multipliers) legalise in a few
minutes.

Router2's default weights fall to about 2,000 overused wires in 20 iterations and then climb on
every placement, as they did at 92 %. Its alternative weights fall more slowly. Without the MAC
region they stalled between 120 and 1,100 overused wires after 500 to 950 iterations; with it, run
A5 seed 5 fell below 100 after about 550 iterations and completed after 1,680. A router2 heat map
of A4, seed 1, at iteration 18 (`--router2-heatmap`, a separate run with the default weights,
stopped after 15 minutes) puts the overuse in one place: columns 40 to 75 and rows 35 to 60 hold 78 % of its 4,067
overused wires, and columns 50 to 61 and rows 41 to 56 alone 41 %. That is where the four
overlapping quadrant regions meet, and the nets
with the most overused wires are the MAC's and the shell's (`mem_config.acknowledge`, `reset_mem`,
the MAC's transmit and command nets, `reset_ctrl`, `reset_rx`). The placement of A5, seed 1, has
the MAC in that spot, between the quadrants. Run A5 seed 5 gives the MAC a region at the top edge
beside its RGMII pins. That placement legalised, and against seed 1 its estimates moved from 109.6
to 112.7 MHz for clk_mem and from 66.7 to 61.6 MHz for clk_core.

Placement of A5, seed 5, with the MAC region (colours as for B):

![placement of A5, seed 5](placement_a_098743b.png)

### Earlier runs of A

Variant A packs (commit 09f2a68, whose design sources equal e7f3940's):

    Info:               DP16KD:     184/    208    88%
    Info:           MULT18X18D:      96/    156    61%
    Info:           TRELLIS_FF:   61635/  83640    73%
    Info:         TRELLIS_COMB:   77073/  83640    92%
    Info:         TRELLIS_RAMW:    1346/  10455    12%

It places, but no router run has converged, so no routed Fmax and no routed worst path exist for
A.

Every router run below was stopped or ended without a routed result. The figure is the number of
overused wires after a router2 iteration; a route is complete when it reaches zero.

| Netlist and placement | Router | Least overuse (iteration) | Last seen (iteration) |
|---|---|---|---|
| A1: 09f2a68, loose regions, seed 1 | router2 | 18,909 (10) | 55,302 (27), rising, stopped |
| A1 | router2, `--router2-alt-weights` | 13,132 (113) | 13,520 (139), between 13,000 and 14,000 since iteration 100, stopped after 60 minutes |
| A2: 09f2a68, no regions, seed 2 | router2 | 26,480 (9) | 50,537 (18), rising, stopped |
| A0: 6c3e8df, no regions, seed 1 | router2 | 21,232 (10) | 36,660 (19), rising, stopped |
| A0, seed 1 | router2, `--router2-alt-weights` | 17,788 (73) | 17,788 (73), flat since iteration 48, stopped |
| A0, seed 1 | router1 | | 324,056 of 353,117 arcs left after 53,000 iterations, stopped |
| A0: 6c3e8df, no regions, seed 2 | router2 | 29,583 (9) | 44,506 (15), rising, stopped |
| A0, seed 2 | router2 without timing-driven weights | 31,702 (7) | 40,037 (11), rising, stopped |
| A0, seed 2 | router2 with a bounding-box margin of 8 | 29,105 (9) | 39,895 (14), rising, stopped |

A0 is the netlist of the sources of commit 6c3e8df (the variant A area reductions), placed without
regions; A1 and A2 come from `make -f flow/flow.mk place` on commit 09f2a68. The default router2
reaches its least overuse after about ten iterations and then diverges on every placement. With
alternative weights it falls to about 13,000 overused wires within 100 iterations and then stays
there. The router2 options other than the router and its alternative weights were
set through the placed netlist's settings (`router2/bbMargin/x` and `/y`, `timing_driven`) for
these tries only.

| Clock | Plan | A1, loose regions, estimate | A2, no regions, estimate |
|---|---|---|---|
| clk_core | 90 MHz | 77.05 MHz | 57.58 MHz |
| clk_mem | 125 MHz | 88.60 MHz | 85.35 MHz |
| clk_ctrl | 50 MHz | 76.26 MHz | 73.23 MHz |
| rgmii_rxc | 125 MHz | 169.23 MHz | 108.75 MHz |
| clk_link[0] | 100 MHz | 121.36 MHz | 120.60 MHz |
| clk_link[1] | 100 MHz | 114.21 MHz | 100.69 MHz |
| clk_link[2] | 100 MHz | 100.69 MHz | 81.09 MHz |
| clk_link[3] | 100 MHz | 113.21 MHz | 120.28 MHz |

The estimates are nextpnr's figures after placement, before routing. The regions raise the
clk_core estimate from 57.6 to 77.1 MHz. With the quarter regions of B, the static placer's strict
legalisation of A had not ended after 50 minutes (two tries), so A runs with
`constraints/place_regions_loose.txt`, whose quadrant regions overlap by a fifth of the device.

The cause is congestion. At 92 % of the logic cells the general routing wires (H02, V02, H06,
V06 and the slice input multiplexers) are overused all over the device rather than in one spot:
the router2 heat map of an earlier run of A shows overused wires in every 8 by 8 tile block, the
most between columns 40 and 80 and rows 40 to 72 where the four quadrants meet. B, with the same
shell and 67 % of the logic cells, routes in about 5 minutes. A needs fewer logic cells to route
with these tools; the floorplan record asks for at most 51,294 logic cells in its core, against
65,066 now.

Placement of A1:

![placement of A1](placement_a_09f2a68.png)


## Missed paths changed after these runs

The design sources were changed after runs A5 and B6 at the cause of each missed path above. No
whole design has been placed or routed with these sources, so none of the figures above is known
to have moved.

| Run, clock | Path | Change | Record |
|---|---|---|---|
| A5, clk_mem | memory reset, about 1,900 loads, 8.88 ns to a configuration copy register | four registered copies of the memory reset by area, and the configuration copies, the UDP transmitter's frame data and the ring writer's record and job fields without reset | clocks and resets chapter, `runs/ooc_mac/` |
| B6 seed 2, clk_core | hit list's vote entry through its queue RAM and end compare into the buffer word's enable | entry at `vote_entry` held in a register | `runs/ooc_peak_finder/` |
| B5 seed 3, clk_core | variant B's window row into the window store's 192 distributed RAMs | four copies of the row register, one per four slots | `runs/ooc_variant_b/` |
| B6 seed 1, clk_link[1] | lane's `symbol` through the 8b/10b decode into the lane state | decode entry registered from `symbol_next`, characters one cycle later | `runs/ooc_link_rx/` |

In a synthesized netlist of variant A (`make -f flow/flow.mk synth VARIANT=A`) the memory reset
drives five flip-flops, the four copies and the SDRAM reset synchronizer, and the copies drive
about 280, 312, 309 and 54 (clocks and resets chapter). Variant A's clk_core path (the fit's
product unit in quadrant 3) was not changed.

## What changed in the flow

Three faults of the flow hid the routed figures at first.

- nextpnr stores the settings of the placement run in the JSON it writes, and they override the
  command line when that JSON is loaded for routing. A route asked for with `--router router2` ran
  router1. `flow/route_input.py` now sets the router in the copy that `route` loads.
- The clocks are promoted to global nets (`$glbnet$clk_core`) during packing, and a netlist loaded
  for routing alone has no constraint on them, so router2 timed every clock at nextpnr's 12 MHz
  default and the report said `PASS at 12.00 MHz`. `flow/route_clocks.py` constrains the global
  nets again from the LPF. On the placement of B1 this moved clk_core from 76.95 to 81.83 MHz,
  clk_mem from 113.64 to 117.97 MHz and rgmii_rxc from 118.33 to 130.40 MHz, and clk_link[0] from
  108.40 to 96.34 MHz.
- The stages ran again whenever a source's date changed. They now depend on stamps of their
  inputs' content.

Two more came with variant A's smaller netlist. A's quadrant now uses 33 multipliers, and a
bottom quarter holds only 24 or 28 on its side of row 58, so the strict legalisation of the static
placer searched without end. `flow/place_regions.py` now counts the block RAM and multiplier sites
of every region from nextpnr's bels and stops the run at once when a region's cells need more
(`place_regions: quadrant1 needs 33 MULT18X18D and holds 28; quadrant3 needs 33 MULT18X18D and
holds 24` on the quarter regions). A had its own region file, `constraints/place_regions_a.txt`,
chosen by `VARIANT=A`, and routes with router2's alternative weights by default. That file held
the MAC region of run A5, seed 5 (columns 52 to 100, rows 1 to 24); runs A4 and A5 seed 1 were
placed without it. Both variants now share `constraints/place_regions.txt` with the strips, so A5
is repeated only from commit fb6eb32. The script now also counts logic cells and flip-flops per
region and refuses overlapping regions.

The earlier router failure of B (overuse falling to about 460 and then climbing, and router1 with
250,000 of 289,000 arcs left) was on a netlist with 74 % of the logic cells. After the area
reductions B packs at 67 % and router2 converges in 60 to 90 iterations.

## Hold and the release route

nextpnr-ecp5 0.11.1 checks hold after routing. It prints `N Hold/min time violations (showing 10
worst paths)` and one line per path only when a path violates hold, so a log without the line
proves nothing unless its timing report is complete. `flow/check_timing.py` now takes the routing
log as well as the report. It fails on any hold line and on any error line other than a missed
clock, and it refuses a log without `Info: Routing complete.`, without the Fmax lines, the slack
histogram (20 bins) and `Info: Program finished normally.` after it, or whose Fmax figures differ
from the report's. The routing logs of A5 (seed 5) and B6 (seeds 1 and 2) read as complete and
hold no hold line:

    python3 flow/check_timing.py report.json route.log    (A5 seed 5, B6 seeds 1 and 2)
    check_timing: FAIL: .../A/seed5/report.json: $glbnet$clk_core at 77.26 MHz, constraint 90.00, plan 90.00; $glbnet$clk_mem at 104.59 MHz, constraint 125.00, plan 125.00
    check_timing: FAIL: .../B/seed1/report.json: $glbnet$clk_link[1] at 98.22 MHz, constraint 100.00, plan 100.00
    check_timing: FAIL: .../B/seed2/report.json: $glbnet$clk_core at 89.45 MHz, constraint 90.00, plan 90.00

Placement and routing in `make -f flow/flow.mk pnr` run without `--timing-allow-fail`, so nextpnr
fails the route on a missed clock or a hold violation. The report of such a route is kept as
`report.missed.json`, tabulated and checked, and the target fails. `make route-check` (in `make
test`) sends a small design with every clock of the plan through the same targets (with the heap
placer and router1, which take seconds where the static placer and router2 take minutes on the
85k device):

    pass plan: route and check pass: make exit 0
    pass tight: clk_core at 250 MHz fails the route: make exit 2
    pass hold: check_timing: FAIL: .../hold.log: hold violations: Info: 1 Hold/min time violations (showing 10 worst paths): | ERROR: Hold/min time violation for clock '$glbnet$clk_core$TRELLIS_IO_IN':
    pass cut_short: check_timing: FAIL: .../cut_short.log: the log does not end with 'Info: Program finished normally.'
    pass not_routed: check_timing: FAIL: .../not_routed.log: no 'Info: Routing complete.' line
    pass histogram_cut: check_timing: FAIL: .../histogram_cut.log: slack histogram after routing has 19 lines, expected 20 bins
    pass fmax_differs: check_timing: FAIL: .../report.json: $glbnet$clk_link[3]$TRELLIS_IO_IN at 500.75 MHz in the report and 505.75 in .../fmax_differs.log
    pass fmax_unparsed: check_timing: FAIL: .../fmax_unparsed.log: unparsed line 'Info: Max frequency for clock '$glbnet$clk_link[3]$TRELLIS_IO_IN': 500.75 MHz (OK at 100.00 MHz)'
    pass missing_log: check_timing: FAIL: .../missing.log: [Errno 2] No such file or directory: '.../missing.log'
    route_check: 9 passed, 0 failed

The hold lines of the `hold` case are planted in a copy of the plan case's log. No route of the
whole design has shown a real hold violation, so the check has not yet met one from nextpnr.

## Not checked

The routed cross-domain delays
of B6, seed 2, are nextpnr's largest delay per clock pair; each is below the tightest bound that
the clock chapter's crossing table gives that pair, so every crossing of the pair is within its
bound (B4's figures, from the earlier layout, in brackets):

| Pair | Largest routed delay | Tightest bound |
|---|---|---|
| clk_core to clk_link[0..3] | 4.45 ns (4.80) | 10.0 ns |
| clk_link[0..3] to clk_core | 3.30 ns (2.33) | 10.0 ns |
| clk_ctrl to clk_link[0..3] | 3.92 ns (3.56) | 10.0 ns |
| clk_ctrl to clk_core | 1.64 ns (2.69) | 11.1 ns |
| clk_ctrl to rgmii_rxc | 5.92 ns (4.46) | 8.0 ns |
| clk_ctrl to clk_mem | 3.99 ns (3.63) | 8.0 ns |
| clk_core to clk_mem | 3.34 ns (3.24) | 8.0 ns |
| clk_mem to clk_core | 3.48 ns (3.06) | 8.0 ns |
| clk_mem to clk_ctrl | 3.62 ns (4.01) | 8.0 ns |
| rgmii_rxc to clk_ctrl | 3.99 ns (4.24) | 8.0 ns |
| rgmii_rxc to clk_mem | 1.87 ns (2.37) | 8.0 ns |
| clk_mem_shift to clk_mem | 1.77 ns (1.93) | 5.5 ns |
| clk_core and clk_link to clk_ctrl | 4.42 ns (3.84) | 20.0 ns |

One pair has no row in the crossing table: clk_mem to rgmii_rxc (0.94 ns), the acknowledge of the
ARP request handshake. The clk_link to clk_core figure includes the framer's summary, which the
reader takes only while the link clock is stopped. The SDRAM and RGMII interface budgets were not
checked on the routed design, no bitstream was written and the shell placement is not locked.

# Earlier runs

The whole image (`tmc_top` with the shell, the four quadrant pipelines and the variant stage) was
synthesized for both variants and packed for the LFE5U-85F-8BG554 with the flow in `flow/flow.mk`:

    make -f flow/flow.mk lint
    make -f flow/flow.mk synth VARIANT=A
    make -f flow/flow.mk pack VARIANT=A
    make -f flow/flow.mk pnr VARIANT=A SEED=1 THREADS=2
    make -f flow/flow.mk synth VARIANT=B
    make -f flow/flow.mk pack VARIANT=B -o build/top/B/tmc_top.json
    make -f flow/flow.mk pnr VARIANT=B SEED=1 THREADS=1 -o build/top/B/tmc_top.json
    make -f flow/flow.mk pnr VARIANT=B SEED=2 THREADS=1 -o build/top/B/tmc_top.json

with yosys 0.69 (`read_slang`, `synth_ecp5`), nextpnr-ecp5 (`--85k --package CABGA554 --speed 8
--lpf constraints/tmc.lpf`, static placer) and Verilator 5.046. The `-o` option kept the B
netlist of the synthesis run while other units' sources changed. Both variants lint clean with
the waivers of `flow/lint.vlt`.

### Variant A does not fit the device

Variant A synthesizes and packs, but it needs more logic cells and flip-flops than the device
has. The pack log of the netlist that the place and route run used reads

    Info:           TRELLIS_FF:   87167/  83640   104%
    Info:         TRELLIS_COMB:  115640/  83640   138%
    Info:               DP16KD:     172/    208    82%
    Info:           MULT18X18D:      96/    156    61%

`flow/check_pack.py` now fails `pack` on any resource above the device, so CI reports this:

    check_pack: FAIL: build/top/A/pack.log: over the device: TRELLIS_FF 83937 of 83640, TRELLIS_COMB 116721 of 83640

(that line is from the first A netlist, synthesized 30 minutes earlier, whose figures differ
slightly because the variant A sources changed in between). The place and route run of seed 1 was
stopped after 17 minutes in the static placer, still spreading at 28.7 % logic overlap. No Fmax,
worst path or placement exists for variant A.

The cause is the variant A stage. Counting the synthesized cells of quadrant 0 by hierarchy
(LUT4 plus two per CCU2C) gives:

| Unit, one quadrant | LUTs | FFs | EBRs | Mults | Budget LUTs |
|---|---|---|---|---|---|
| variant A stage (`a_fit` about 9,900, `a_coder` about 5,300) | 14,645 | 10,126 | 11 | 12 | 3,700 |
| vote engine | 3,194 | 3,019 | 16 | 12 | 4,200 |
| peak finder | 1,737 | 4,424 | 2 | 0 | 1,800 with the hit list |
| track windows | 1,092 | 901 | 1 | 0 | none |
| hit list | 405 | 326 | 8 | 0 | |

The variant A stage is four times its budget per quadrant, which adds about 44,000 LUTs to the
device. The biggest single items are the fit solver (2,200 LUTs), the assignment pass (1,800), the
bit packer's value multiplexer (820) and the window test of the fit selection (500). The shell
(links 5,000, MAC 4,300, event builder and memory side 2,900, registers and resets about 1,200)
is near its budget of 10,300.

### Variant B

Variant B fits. Its pack log reads

    Info:           TRELLIS_FF:   57471/  83640    68%
    Info:         TRELLIS_COMB:   65648/  83640    78%
    Info:               DP16KD:     145/    208    69%
    Info:           MULT18X18D:      52/    156    33%
    Info:              IOLOGIC:      51/    224    22%
    Info:             SIOLOGIC:      25/    141    17%

The 76 I/O logic cells are the 53 of the SDRAM (clock, 20 command and address registers, 32 read
capture registers), the four busy output registers, eight IDDRX2F, five IDDRX1F and six ODDRX1F
of the RGMII.

Place and route of seeds 1 and 2 ran side by side with one thread each. The static placer and the
annealing refinement took about 30 minutes. The estimates that nextpnr prints after placement,
before routing, are below. They are not routed figures, and the check of `flow/check_timing.py`
runs only on the routed report.

| Clock | Plan | Seed 1 after placement | Seed 2 after placement |
|---|---|---|---|
| `clk_core` | 90 MHz | 72.32 MHz | 56.59 MHz |
| `clk_mem` | 125 MHz | 77.60 MHz | 74.62 MHz |
| `clk_ctrl` | 50 MHz | 77.59 MHz | 89.17 MHz |
| `rgmii_rxc` (`clk_rx`) | 125 MHz | 122.03 MHz | 124.83 MHz |
| `clk_link[0]` | 100 MHz | 88.66 MHz | 99.74 MHz |
| `clk_link[1]` | 100 MHz | 128.17 MHz | 104.84 MHz |
| `clk_link[2]` | 100 MHz | 126.10 MHz | 109.18 MHz |
| `clk_link[3]` | 100 MHz | 113.06 MHz | 123.12 MHz |

Four clocks miss their targets already in the estimate, `clk_core` and `clk_mem` by a wide margin.
nextpnr names the clocks after their global buffers (`$glbnet$clk_core`), and `clk_mem_shift`
does not appear, because it clocks only the capture registers in the I/O cells. The router
started with 289,109 arcs and still had 280,818 (seed 1) and 272,383 (seed 2) left after about
nine minutes and 39,000 and 36,000 iterations, so both runs were stopped. No routed Fmax, worst
path or placement picture exists yet. `flow/placement_png.py` draws the picture from the JSON that
`pnr` writes (`--write`), and has only been run on an unplaced netlist, which it refuses. The worst paths and
their causes are therefore open. The out-of-context runs of the units met their targets on the
same clocks, which points at the full device rather than at the units. Two suspects are the
memory domain, whose SDRAM and PHY pins sit on opposite edges while both interfaces run on
`clk_mem`, and the core, which fills the band between them at 78 % of the logic cells. Neither is
shown by this run.

### I/O registers

The first pack of the whole design failed:

    ERROR: Failed to pack flipflop 'sdram_cs_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

nextpnr moves a flip-flop into the I/O cell only when it drives its pad alone. After reset the
SDRAM controller holds CS# low and sets its DQM register to zero, so the controller's DQM
register and the I/O register of CS# are the same flip-flop (preset by the memory reset, D = 0).
Yosys merged them, and the merged register drove the pad and the DQM register. The four busy
output registers are merged in the same way with the copies that feed the event builder and the
status register. `flow/io_registers.py` now runs after synthesis and gives every marked register
that also has fabric loads a copy for those loads, so the marked one drives its pad alone.

| Figure, variant B | Before | After |
|---|---|---|
| `pack` | failed, CS# register | passed |
| registers copied | 0 | 5 (CS# and four busy outputs) |
| IOLOGIC + SIOLOGIC | not reached | 51 + 25 |

The cleaner fix is in the SDRAM I/O wrapper (a register for CS# that does not equal the
controller's DQM register), which the flow step only works around.

### Not checked

nextpnr prints the largest delay between every pair of clocks without constraining it. After
placement of seed 1 the largest were 5.15 ns from `clk_mem` to `clk_core`, 5.08 ns back, 5.52 ns
from `clk_rx` to `clk_ctrl`, 5.14 ns from `clk_ctrl` to a link clock and 1.49 ns from
`clk_mem_shift` to `clk_mem`, all below the bounds of the clock chapter (8.0, 8.0, 8.0, 10.0 and
5.5 ns). These are estimates before routing. The routed check of every crossing, hold, and the
SDRAM and RGMII interface budgets were not done.

A full routed run needs more than the 40 minutes spent here per seed, and `nextpnr-ecp5
--no-route` with `--write` would give the placement picture without routing. The shell placement is not locked, so the
rule that the shell's cells sit on the same sites in both builds is not met yet. Only seeds 1 and
2 of variant B were run.

### Core boundary registers and the CS# I/O register

Every signal between `core_top` and the shell now passes one register in `tmc_top` and one in
`core_top`, both on `clk_core` and cleared by the core reset. With the shell and the core later
synthesized apart, no path crosses the boundary from logic to logic. The two valid and ready
channels pass a two-entry skid register (`rtl/lib/skid.sv`) on each side. It registers valid,
data and ready, moves one word per cycle, and keeps the word that arrives while the far side
stalls in its spare entry. Its ready is a register that resets low, so neither side takes a word
in reset.

| Signals, per quadrant where indexed | Direction | Core side | Shell side | Added latency |
|---|---|---|---|---|
| link FIFO words (`word_*`) | into the core | skid, 72 bits | skid, 72 bits | 2 cycles |
| `fifo_level` | into the core | register | register | 2 cycles |
| configuration copies and `config_loaded` | into the core | register | register | 2 cycles |
| `late_fragments`, `missing_fragments` | into the core | register | register | 2 cycles |
| register request, write, address, write data | into the core | register, request resets high | register, request resets high | 2 cycles |
| fragments (`fragment_*`) | out of the core | skid, 33 bits | skid, 33 bits | 2 cycles |
| `header_taken`, `marker_taken` | out of the core | register | register | 2 cycles |
| `core_ready`, `core_busy`, `space_busy` | out of the core | existing output register | register | 1 cycle |
| register acknowledge, read data, status | out of the core | existing target register | register | 1 cycle |

By count this adds 2,275 register bits. Variant B drops the 96 of them that carry variant A's
configuration.

The request registers reset high, as the register target's synchronizer does. A register that
reset low would show the target a low request after a core reset, arm it, and let a request still
high from before the reset be performed a second time.

The taken pulses are made where the hit list takes the word, behind the input skids, and reach the
merge's counters two cycles later. The marker word itself needs at least eight cycles to reach the
head of the merge's fragment queue (hit list queue, variant stage, two skid registers, queue write,
fetch and head register), so a marker is always counted before it is reached. Both paths gained
the same two cycles. The configuration values and `config_loaded` move together, and each stage
still takes its copy at its own event boundary (the threshold at the scan start, the margin while
the window store is free).

The skid registers hold up to four words that have left the link FIFO but are not yet in the hit
list. The quadrant pipeline takes them off the free space that drives quadrant-space busy, so free
space still counts only space that can take data. The busy path from the last word written grows
by four `clk_core` cycles. The free-space register was already on the path but is not in the busy
path table of the budgets chapter, which also does not yet list the three boundary registers.

| Busy path, from the last word written into the link FIFO | Before | After |
|---|---|---|
| `clk_core` cycles (pointer synchronization 3, level registers, free space, comparator, shell register) | 4 counted | 8 |
| `clk_ctrl` phase, synchronizer, OR, output register, LVDS buffer | 85.0 ns | 85.0 ns |
| total | 129.4 ns | 173.9 ns |
| words arriving in busy latency, reaction (1 µs) and link latency (200 ns) at 10 M words/s | 14 | 14 |
| words behind a free-space figure 6 cycles (66.7 ns) old | 1 | 1 |

The 1,042 words that must fit after the threshold are unchanged, so the threshold of 1,088 still
leaves 46 words.

### CS# I/O register

After reset the SDRAM controller holds CS# and DQM low. The CS# I/O register (preset by the memory
reset, D = 0) therefore equals the controller's DQM register, Yosys merged the two, and the merged
register drove the CS# pad and the DQM register, so nextpnr could not move it into the I/O cell.
A `keep` attribute does not help. In a test with `(* keep *)` on the CS# process the register
survived under its own name, but the controller's DQM register was merged into it and fed the
DQM register from the same output. The CS# register in `rtl/shell/sdram_phy.sv` now has a clock
enable from the controller's CKE register, which no other register shares. CS# leaves its reset
value in the same cycle as the CKE pad, one `clk_mem` cycle later than before, inside the SDRAM's
power-up wait. `flow/io_registers.py` stays in the flow for registers that are merged in future.

The synthesis and pack of variant B ran the steps of `synth` and `pack` by hand (yosys with
`flow/synth.tcl` on the source list that includes `rtl/lib/skid.sv`, then `flow/io_registers.py`,
`nextpnr-ecp5 --pack-only` with `constraints/tmc.lpf` and `flow/check_pack.py`):

    io_registers: busy_outputs.busy_register_TRELLIS_FF_Q drives 2 fabric load(s), copied
    io_registers: busy_outputs.busy_register_TRELLIS_FF_Q_1 drives 2 fabric load(s), copied
    io_registers: busy_outputs.busy_register_TRELLIS_FF_Q_2 drives 2 fabric load(s), copied
    io_registers: busy_outputs.busy_register_TRELLIS_FF_Q_3 drives 2 fabric load(s), copied
    io_registers: 4 register(s) copied
    Info: IOLOGIC component sdram_cs_n_TRELLIS_FF_Q connected to PIO Bel X0/Y71/PIOB
    check_pack: PASS: build/boundary/top/B/pack.log: 28 resources within the device

| Figure, variant B | Before | After |
|---|---|---|
| registers copied by `flow/io_registers.py` | 5 (CS# and four busy outputs) | 4 (four busy outputs) |
| CS# register | D = 0, shared with the controller's DQM register | D = 0, clock enable from CKE, pad load only |
| `pack` | passed with the copy | passed |
| IOLOGIC + SIOLOGIC | 51 + 25 | 51 + 25 |
| TRELLIS_FF | 57,471 | 59,880 |
| TRELLIS_COMB | 65,648 | 62,494 |

The "before" netlist is the one of the place and route runs above. Other units' sources changed
between the two netlists, so the LUT figures do not show the cost of the boundary registers, and
the flip-flop difference only roughly matches the 2,275 counted bits. The four busy output
registers are still merged with the copies that feed the event builder and the status register,
which `rtl/top/busy.sv` would have to change.

Both variants lint clean with the waivers of `flow/lint.vlt` (`make -f flow/flow.mk lint` on the
same source list). The top-level smoke test (`make -f tb/top/top.mk top-smoke`) ended with
`3 passed, 0 failed` (A-smoke and B-smoke 26 checks each, the planted comparison caught), and
`top-long` with `12 passed, 0 failed`. The event builder unit testbench, which holds
`sdram_phy`, ended with `builder-test: 17 passed, 0 failed`.

A skid register with its spare entry removed (ready always high) still passes B-smoke, because
no back-pressure reaches the boundary in the smoke case, and fails B-nominal (25 of 37
datagrams, 2 of them differing, 6 of 8 records). The smoke test therefore does not cover the
skid registers. The skid register has no unit testbench of its own.

Not run: place and route after this change, so the effect of the boundary registers on `clk_core`
is open. Variant A was not synthesized. The four-state reset run was not repeated.

### Variant B placed from a clean checkout

Variant B was synthesized, packed and placed again from a clean checkout of commit `aa0be4e`
(before the boundary registers), in a folder of its own:

    make -f flow/flow.mk synth pack VARIANT=B
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/tmc.lpf --json tmc_top.json \
      --placer static --seed 1 --threads 1 --no-route --report report.json --write placed.json
    python3 flow/placement_png.py placed.json runs/pnr/placement_b_seed1.png

Placement took 33 minutes. It used 61,555 of 83,640 logic cells, 57,645 flip-flops, 145 EBRs and
48 multipliers. The estimate that nextpnr prints after placement, before routing:

    Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 118.44 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_link[3]': 110.71 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_link[2]': 125.05 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_link[1]': 118.98 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock             '$glbnet$clk_link[0]': 114.52 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock                '$glbnet$clk_core': 67.08 MHz (FAIL at 90.00 MHz)
    Info: Max frequency for clock                 '$glbnet$clk_mem': 102.74 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                '$glbnet$clk_ctrl': 94.38 MHz (PASS at 50.00 MHz)

`placement_b_seed1.png` shows the placement, one pixel block per logic tile, coloured by the
unit that owns most of its cells: core quadrants 0 to 3 red, orange, green and blue, core
registers grey, link receivers purple, event builder brown, memory side black, MAC and registers
teal, other cells khaki. The four quadrants fill horizontal bands from the bottom (quadrant 0)
upward, the MAC sits at the top right and the event builder and SDRAM side at the bottom right,
where their pins are. A placement with `--no-route` writes no critical paths, so the paths behind
the three failing clocks are not known from this run. Full routes of seeds 1 and 2 were started
from the same netlist; their results are not in this record.

The two full routes of the same netlist (`make -f flow/flow.mk pnr VARIANT=B SEED=1` and `SEED=2`,
one thread each) started on 289,586 arcs. After 21 minutes (seed 1) and 28 minutes (seed 2) of
routing they still had 251,225 and 255,742 arcs to route and were not converging:

    Info:      98000 |    22920      75079 |  560   440 |    251225|     121.06    1258.77|
    Info:      71000 |    18945      52054 |  524   476 |    255742|      64.27    1680.91|

They were left running and end with the session, so they give no routed figures. The routing
congestion and the three clocks that already fail after placement are the first items for the
next full run: the boundary registers added since this netlist, then the worst paths of a routed
run.
