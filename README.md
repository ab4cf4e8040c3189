# TPC sector reduction image

FPGA image for a TPC sector reduction board. Four front-end links bring one sector's clusters in,
1.92 Gb/s at the nominal rate, and the reduced events leave over gigabit Ethernet. One
SystemVerilog source builds two variants on an LFE5U-85F, speed grade 8, CABGA554: A
(track-model compression) and B (region selection), selected by the top-level parameter
`VARIANT`. The specification is in `doc/` (reStructuredText, start at `doc/index.rst`), the
review table is `doc/design_review.rst` and the test plan `doc/test_plan.rst`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, test plan |
| `model/` | bit-exact reference model (C++17), its unit tests and tools, Murphi protocol models |
| `rtl/` | SystemVerilog of the image: `top/`, `shell/`, `core/`, `lib/` |
| `tb/` | simulation models (`tb/models/`), unit testbenches (`tb/unit/`), top-level testbench (`tb/top/`) |
| `tests/cases/` | inputs the project writes: nominal mix and seed, host rectangles, short top-level mix, margin mix, planted faults, known misses |
| `tests/fixtures/` | files taken from elsewhere (none) |
| `constraints/` | pin plan and timing constraints, both generated (`flow/pinplan.py`, `flow/tmc_lpf.py`), floorplan region, placement regions |
| `flow/` | synthesis, packing, place and route and their checks, out-of-context flow, test runner, planted-fault runner |
| `runs/` | run records with report excerpts |

`build/` holds every generated file. It is not committed and can be a link to a cache folder.

## Build and test

The test command is `make test`, which `.ci/run` calls. It builds the reference model and runs, four
at a time: synthesis and packing of both variants, the top-level smoke test and destination switch
case of both variants, lint of the whole design, the model's unit tests, the generated-table checks,
the independent check of B's selection over 1.5 million clusters, the pin plan check, the floorplan
check's self-test, the route check and the I/O path check on small designs, the reset-crossing check
of the whole design of both variants with its self-test on a small design, the self-tests of the
simulation models, the unit testbenches (link receiver, vote engine, hit list, peak finder and
windows, event builder, variant A, variant B, Ethernet shell) and the planted-fault run. It prints
one line per suite and a closing line. A suite whose failures are all listed in
`tests/known_misses.tsv` is reported with those misses and does not fail the run; any other failure
does. It needs yosys, nextpnr-ecp5, Verilator 5, Icarus Verilog 13, g++ and Python 3, which the
machine image provides.

Other targets, outside CI:

| Command | What it runs |
|---|---|
| `make refmodel` | the model library, its tests and tools (`build/model/bin/`) |
| `build/model/bin/rates` | output rate of both variants at the Ethernet port on the nominal mix, in the nominal configuration (MTU 9,000, nominal host rectangles) unless `--mtu` or `--no-host` is given |
| `make second-mix` | writes `tests/cases/second_mix.txt`, the nominal parameters drawn with seed 2 |
| `build/model/bin/a_decode_check` | variant A's decoder over a million clusters |
| `build/model/bin/occupancy` | stage occupancy on the mean mix and the worst legal sequences |
| `make model` | the two Murphi protocol models (Debian's `rumur`, about 7 minutes) |
| `make -f flow/flow.mk pnr VARIANT=B SEED=1` | place (with the shell strips and quadrant regions of `constraints/place_regions.txt`) and route of one variant and seed, worst paths, checked against the clock plan and the routing log; fails on a missed clock or a hold violation; `place` and `route` run the two stages alone |
| `make -f flow/flow.mk pnr VARIANT=A SEED=1` | the same for variant A, with the static placer and router2's alternative weights; `ROUTE_TIMEOUT` (seconds) bounds the router |
| `make -f flow/flow.mk pnr VARIANT=B SEED=3 PLACER=static PLACE_OPTIONS= PLACE_SCRIPT=flow/place_regions_rect.py PLACE_REGIONS=constraints/place_regions_rect.txt` | the same with one rectangle per region (quadrant quarters, link strips and the SDRAM write data corners), as the routed runs of this round used; A takes `constraints/place_regions_rect_a.txt` |
| `make route-check` | the release route and its timing check on a small design (also in `make test`) |
| `make -f flow/flow.mk reset-check VARIANT=A` | the reset-crossing check of one variant on its generic netlist, between domains and within a domain whose reset is asserted from another domain, report in `build/top/A/reset_check/report.txt` (`make reset-check` runs both variants and the self-test, also in `make test`) |
| `make io-check` | the shell's I/O modules alone on their pins, routed and checked by `flow/check_io_paths.py`, with planted faults the check must catch (also in `make test`) |
| `make -f flow/flow.mk core-pack floorplan-check VARIANT=A` | the core alone, packed and checked against the floorplan region |
| `make -f flow/ooc/ooc.mk ooc UNIT=vote_engine` | one core unit out of context (also `peak_finder`, `hit_list`, `track_windows`, `a_fit`, `a_coder`, `variant_b`, `windows_fit`, variant A's track windows and fit together, and `windows_check`, variant B's track windows and check stage together) |
| `make -f tb/top/top.mk top-long` | the longer top-level cases |
| `make -f tb/top/top.mk top-full` | full-length top-level runs of both variants at 7.5 M clusters/s per quadrant: the nominal mix (1,000 events) and three worst legal sequences, summary in `build/top_tb/full/summary.txt` |
| `make -f tb/unit/variant_a/variant_a.mk variant-a-long` | 600 events per quadrant through variant A |

## Status

Each figure below names the commit or run it comes from. The design logic last changed in
commit 19de766. This round took variant A's coder windows once per event (9824168), kept a record's
destination for its continuations (df2f486), asserted every requested domain reset on its own
clock edge (2e0c427) and popped reply words from a register (19de766). `make test` passed from a
clean clone with an empty HOME (`.ci/run`) on commits b8decb3 and 4f3cc61 with `test: 4272
passed, 0 failed` and no listed miss, in 13 minutes each; the commits after 4f3cc61 change the
README, run records and the variant A testbench's pass watch, after which the variant A suite
passed again with the same counts (28 passed, 0 failed).
`top-long` on commit 9825231 (design sources of 19de766) passed 63 of 64 runs, the one left being
the listed planted run `A-busy_held-timer`. The routed runs B12 and A11 below are on the design
sources of 19de766. The full-length runs are older, as they name.

### Met

- **Reference model.** Both variants are modelled end to end. In the nominal configuration (MTU
  9,000, nominal host rectangles) variant A sends 255.0 Mb/s at the Ethernet port and B 772.4 Mb/s,
  preamble, headers and gap included, under the specification's 800 Mb/s. A's decoder restores all
  260,872 assigned clusters of 1,000,874 within half a quantization step. An independent checker
  written from the chapters finds no cluster of 1,527,795 wrongly kept or dropped by B, nor of
  1,519,545 on a second mix drawn with another seed, on which no threshold or window was chosen
  (`runs/rates/`, `runs/model_a/`, `runs/b_selection_check/`).
- **Protocol models.** Both Murphi models pass, and every earlier rule they were built to reject
  fails (`runs/protocol_models/`).
- **Unit testbenches**, written from the specification and compared with the model, all pass in
  CI: link receiver 31 of 31, vote engine 18, hit list, peak finder and windows 48, event builder
  24, variant A 28, variant B 17, Ethernet shell 18 (MTUs of 576 to 9,000). The variant A and B
  testbenches share their vector reader and stand-ins (`tb/unit/stage_common.svh`). Variant A's
  `window_write` writes A_PAD_WINDOW and A_TIME_WINDOW between the assignment and forwarding passes
  of an event and fails on the RTL before the coder took them once per event (R44).
- **Top level.** The testbench drives `tmc_top` through four bit-level links on drifting clocks and
  compares every datagram with the model. The smoke case and `dest_switch` (destination moved in the
  command that switches the stream off, which failed in both variants before a record's
  continuations kept its first datagram's destination, R45) run in CI. Outside CI `top-long` holds the cases of the
  review table, among them:
  - link loss and relock by a stopped clock that comes back with another phase, by corrupted
    symbols on one lane and by a skew step, and a front end that stops inside a frame, each in both
    variants: the link status flags and counts the loss, the link relocks without a host action,
    only that quadrant's events are marked missing and the next events equal the model's
    (`link_clock`, `link_symbols`, `link_skew`, `link_stall`, R20 to R23, R32, R33);
  - loss of `pll_core` and of `pll_mem` lock in traffic (R5, R11), busy at the pins within 77.8 ns
    of every quadrant and ring threshold against 1 us (`busy_time`), and a quadrant held busy
    past the fragment timeout without being declared missing (`busy_held`, R14);
  - every domain reset alone in traffic with a read in the first `clk_ctrl` cycle after the
    release of each link, the receive clock, memory and core (`domain_resets`, `traffic_resets`,
    `core_traffic_reset`). No access can start that early after a control reset, because every
    access comes from a command frame (test plan, Limits);
  - a 9,000-byte MTU set by the host, with B's records split into jumbo datagrams (`jumbo`);
  - variant A's windows set by A_MARGIN with WINDOW_MARGIN far from it (`a_margin`,
    `window_margin`, R40), and the stream switched off and on inside records in both variants,
    with every record reaching the host parser whole (`stream_pause`, R41).
  Each new kind of check has a planted run. `top-long` on commit 9825231 (design sources of
  19de766) passed 63 of 64 runs: every planted run fails but `A-busy_held-timer` (listed under
  Open), and the domain reset, PLL loss and link cases pass with the requested resets asserted on
  their own clock edge (`runs/top_tb/`).
- **Full-length runs** (`make -f tb/top/top.mk top-full`, commit 8e91577): 1,000 events of the
  nominal mix per quadrant at 7.5 M clusters/s and the three worst sequences, both variants. All
  12,365 datagrams equal the model's, no cluster is lost, and the nominal mix leaves the RGMII pins
  at 257.1 Mb/s for A and 771.3 Mb/s for B (`runs/top_full/`). Busy is listed under Open.
- **Variant A's core fits the floorplan's core region with a tenth** in logic cells, EBRs and
  multipliers: 50,702 logic cells, 160 EBRs and 120 multipliers against 56,424, 176 and 140
  (`make -f flow/flow.mk core-pack floorplan-check VARIANT=A`, commit 446e8a2, `runs/floorplan/`),
  after 180 EBRs and 132 multipliers on commit 098743b. The EBRs have no margin beyond the tenth.
  B's core passes with 39,026, 129 and 48.
- **Out of context** every core unit meets 120 MHz, a third above `clk_core`, on seeds 1 and 2:
  vote engine 155.7 and 156.4 MHz, peak finder 145.2 and 148.3, hit list 162.4 and 163.4, track
  windows 141.8 and 142.1, A's fit 121.9 and 122.1 and coder 131.2 and 133.1 (commit 446e8a2; the
  fit's margin is within the scatter of placement), variant B 175.0 and 181.9. So do the link
  receiver (144.8 and 155.7 MHz against 133, commit 5b78893), the Ethernet shell (clk_mem 181.3
  and 188.5, clk_rx 184.0 and 183.3 against 166) and the event builder (clk_core 150.7 and 140.5
  against 120, clk_mem 166.9 and 179.9 against 166) on the sources of the timing change, commit
  e4f05b7.
- **Reset crossings.** A reset of one domain reaches another domain's registers only through a
  signal that changes on that domain's clock: each asynchronous FIFO side holds a flush request
  from its own reset until the far side's synchronized copy answers, and data that another domain
  samples has no reset (clocks and resets chapter, Resets seen by other domains, R39). The
  reset-crossing check of both variants' netlists (`make reset-check`, in CI) finds no violation
  between domains; on the RTL of commit b0d444a it finds 155 registers (1,682 bits) in each
  variant. Every domain reset requested from another domain is asserted on its own clock edge, so
  no register that a reset does not clear sees it change part way through a cycle (R46). The check
  also looks for that inside each domain: it passes on commit 837c7d4, and on be0fe35, whose
  requests set the reset synchronizers asynchronously, it finds 2,243 registers in A and 1,651 in
  B, each link's framer among them. The new edge
  checks of the FIFO flags in the event builder, link receiver and Ethernet shell testbenches fail
  on the old RTL and pass (`runs/reset_check/`, `runs/reset_crossings/`).
- **I/O cells and delays.** The byte masks leave from I/O registers, and the lanes and RGMII
  inputs use the DELAYG modes centered on their clocks (11 and 39 taps as nextpnr-ecp5 0.11 writes
  them), which `flow/check_io_paths.py` confirms in the configuration of every routed run and of
  the small design of `make io-check` (in CI) (R42, R43, `runs/io_timing/`).
- **Variant B meets every clock, hold and every SDRAM write bound** on the design sources of
  commit 19de766 (run B12, static placer, the rectangle regions with the SDRAM write data corners
  of `constraints/place_regions_rect.txt`) on seeds 3, 5 and 7 of five: on seed 3 clk_core 99.01
  MHz against 90, clk_mem 127.37 against 125, the link clocks 112.52 to 119.50 against 100,
  rgmii_rxc 143.20 against 125 and clk_ctrl 84.88 against 50, no hold line in the routing log, and
  the write data paths within 2.60 ns and their tristate paths within 10.20 ns. Seed 4 misses
  rgmii_rxc (124.19 MHz) and seed 6 clk_core (84.22), each on one path that is mostly routing. The
  worst routed path between two clocks is 5.41 ns, within every pair's bound, read off the reports
  by hand (`runs/pnr/`, picture `placement_b_b12_seed3.png`).
- **Hold and the release route.** nextpnr-ecp5 0.11.1 analyses hold after routing and prints a
  violation only when there is one, so `flow/check_timing.py` reads the routing log, fails on any
  hold line and refuses a log whose closing timing report is missing or cut short. `make -f
  flow/flow.mk pnr` runs without `--timing-allow-fail` and fails on a missed clock. `make
  route-check` (in CI) shows the route failing on a small design constrained at 250 MHz and the
  check failing on planted hold lines and cut logs. The routing logs of every routed run read as
  complete with no hold violation (`runs/pnr/`).
- **Pins and constraints.** Every port has its pin, I/O standard and bank voltage, and every clock
  of the clock plan has its constraint. The three planted faults (accumulator, link framer, pin
  constraints) are each caught in CI.

### Open (known issues)

- **A clock loss asserts a domain reset between clock edges.** Requests from the control domain
  now assert every domain reset on its own clock edge, but a loss of `pll_core` or `pll_mem` lock
  asserts the core, memory and control resets at once. A PLL output can still toggle for a while
  after the lock is lost, so registers without reset in that domain can take mixed values at one
  edge. That the receive and link clock-loss flags rise only while their clocks are stopped is
  taken from the RTL, not checked (clocks and resets chapter, Resets; `runs/reset_check/`).
- **Variant A misses clk_core.** Run A11 on the design sources of 19de766 (seed 2, static placer,
  the overlapping rectangles of `constraints/place_regions_rect_a.txt`) meets every other clock,
  has no hold line and keeps every SDRAM write path within its bound (data 1.01 to 1.99 ns), but
  reaches 75.80 MHz on clk_core against 90, inside quadrant 0's fit, from the address of its sums
  to the distributed RAM's write data through the adder (13.19 ns, 9.82 ns of routing). The fit
  meets 120 MHz out of context, so the loss is placement at 78 % of the logic cells; A10 missed in
  another quadrant's fit the same way. Seed 4 misses clk_core (73.55 MHz, quadrant 0's fit divider),
  clk_link[0] (94.81, the framer) and rgmii_rxc (113.66), each on one path that is mostly routing,
  and meets the write bounds. Seed 3 did not legalise and seed 5 was stopped in strict
  legalisation, so no seed of A meets the clock plan (`runs/pnr/`, picture
  `placement_a_a11_seed2.png`).
- **The floorplan's strips are not yet placed.** `constraints/place_regions.txt` puts the shell in
  its strips and each quadrant in a column strip of the core region with 35 multipliers on its
  own DSP rows (floorplan chapter, Placement regions), but no placement with it has finished
  (runs B7, A6, A8, A9 and B10 in `runs/pnr/`). The script that reads it, `flow/place_regions.py`,
  gives each region its own set of sites, and with it even the quarter regions of
  `constraints/place_regions_quarters.txt` did not place on the sources of 06b2750: B's static
  and heap refinements did not finish their first iteration in 14 to 25 minutes, and A stayed in
  strict legalisation for over 30 minutes. The cause in nextpnr was not found. The routed runs of
  this round therefore use `flow/place_regions_rect.py`, one rectangle per region, as the runs
  before the strips did.
- **Variant A raises busy at 7.5 M clusters/s**, without loss, and R6 asks for none. The fit and
  the coder now overlap on consecutive events, and the model charges each event its own tracks:
  busy 0.1 to 1.4 % of the time on the nominal mix (4.2 to 5.5 % before) and 6.6 % on the 1,024, 1
  and 100 sequence at 4 tracks (9.9 % before). The full-length runs of commit 8e91577 give 0.1 to
  1.8 % on the nominal mix (2.7 to 16.5 % before the overlap), 67 to 72 % on the 1,024, 1 and 100
  sequence, whose large events carry 8 to 12 peaks, 73 to 76 % on events of 16 tracks and 64 to
  84 % on events with clusters in several windows. The cost is the latency of one large event:
  pass 2 takes two cycles a cluster (one read-modify-write port of the picks), pass 3 seven cycles
  a coded cluster (the code table's and histogram's ports) and the time fit 246 cycles a track, and
  above 8 tracks passes 1 and 3 read each cluster twice. Events of 16 tracks in a row cannot be
  sustained at any size below 1,113 clusters. B raised busy once on the nominal mix at link 3.
  These runs fail and are listed in `tests/known_misses.tsv`.
- **Variant B misses the 720 Mb/s design margin** in every configuration and the specification's
  800 Mb/s at the reset MTU of 1,500 with host rectangles (808.1 Mb/s; 785.0 without). The board
  is specified for an MTU of 9,000, where B sends 772.4 Mb/s and needs a network that carries
  9,018-byte frames. Three attempts on the selection and one on the framing have been made; the kept
  clusters alone take 744.7 Mb/s (`doc/rates.rst`).
- The planted run `A-busy_held-timer` no longer fails. It forces the merge's view of busy low, but
  since the quiet-link rule the fragment timer also stops while the held quadrant has an event in
  its pipeline, which it always has in `busy_held`, so the run cannot show that busy holds the
  timer. A case with the quadrant silent while held is needed (`tests/known_misses.tsv`).
- The hit list's queue asserts busy from 6 of its 16 entries, and A reaches 5 on the nominal mix in
  the occupancy model, so a denser burst of triggers raises busy there. A queue of 32 entries was
  not built.
- The track windows and fit wrapper of variant A misses 120 MHz out of context (116.7 and 114.9
  MHz, commit 446e8a2), on the window store's output through the centre's bit 13 into the window
  test.
- Resource plans of the budgets chapter are exceeded: a quadrant of A takes 40 EBRs against 37 and
  the fit 18 multipliers against 12.
- The event builder's chain (merge, crossing, ring writer and reader, SDRAM controller) is still
  wired three times, in the out-of-context harness, the unit testbench and the top level, because
  its instance names are matched by the placement regions and probed by the top-level testbench.
- The routed-delay bounds of the clock-domain crossings (clocks and resets chapter) are read off
  nextpnr's worst path of each pair of clocks by hand, not by a check. In the seeds of run B12
  that meet every clock that path is at most 5.41 ns, within each pair's bound (8.0 ns or more, 5.5
  ns for the SDRAM read data, whose path is about 1.5 ns), and 4.44 ns in A's run A11
  (`runs/pnr/`).
- Left by the reset crossing change: a side's own reset clears its pointers at once, so for one
  cycle the far side can see the jump before the flush request, with wrong flags, and a read side
  can show a word never written (only the record FIFO is exposed, and the crossing drops such a
  word). The core side of the record FIFO now accepts words for two `clk_core` edges after a
  memory reset is asserted, which the flush then discards, and commands that end 10 to 40 ns
  before the control reset is released are dropped and counted. The ARP answer's recovery from a short memory reset was worked
  through on the RTL, not simulated.
- A core reset flushes the crossing to the memory domain, so a record whose start word had not
  reached the ring writer is lost without a record or an abort (event builder chapter, Core
  reset), and no test checks the records before a core reset. The Murphi model keeps the older
  rule and does not cover the case.
- A write of A_PAD_WINDOW while an event is between the fit and the coder fits the event with the
  old value and codes it with the new one. The model builds a fragment with one value, so no test
  covers that case. The `window_write` case writes only between the assignment and forwarding
  passes, not around the undo or raw passes. The `dest_switch` case moves only the UDP port, at one
  point of the record, not the MAC or IP. No test sends a command datagram shorter than eight
  bytes.
- The stream pause case rests its bound on late record starts on the register copy reaching the
  memory domain within the reply's frame, which no probe measures. No pause falls inside a
  record's last datagram, in the cycle in which a record's first datagram is chosen, or while a
  reply waits, and no memory or control reset is applied while the stream is off. The margin cases
  set both registers before any event and do not change them while events flow.
- The link framer's quiet limit assumes that a front end never leaves a frame without a data word
  for 64 word times. The requirements give only the front end's word rate.
- Datagrams above 1,020 words leave the UDP transmitter before their tail is buffered, which rests
  on the SDRAM controller's schedule and is checked in simulation only (R31).
- Variant A's histogram counters saturate at 18 bits in the RTL and the model alike; no RTL test
  reaches a saturated counter.
- Synthesis with `read_slang` was found to fill function-computed `initial` contents with zero
  while simulation was right. The fit's table contents are checked after synthesis, but no
  gate-level simulation has run.
- **Link and RGMII capture margins are not checked.** The lanes and the RGMII inputs use the
  DELAYG modes centered on the edge and primary clocks (ECLK_CENTERED, 11 taps, and SCLK_CENTERED,
  39 taps, as nextpnr-ecp5 0.11 writes them), and `flow/check_io_paths.py` confirms that these taps
  reach the bitstream configuration. nextpnr's timing model gives the clock trees and the taps no
  delay, so no routed run can show the margin. From assumed figures the links keep 0.48 ns either
  side of the bit's center and RGMII 0.6 ns of setup and only 0.1 ns of hold (budgets chapter,
  RGMII and Links). The transfer of the read capture from `clk_mem_shift` into `clk_mem` is
  reported by nextpnr but not bounded by any check.
- Not built or not run: the routed SDRAM read budget, a bitstream, the locked shell
  placement, the gate-level smoke test, coverage, the four-state run of the whole design, a
  full-length run with host rectangles, and a top-level run that loses a link inside a frame (the
  link receiver testbench does).
