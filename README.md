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
| `tests/cases/` | inputs the project writes: nominal mix and seed, host rectangles, short top-level mix, planted faults, known misses |
| `tests/fixtures/` | files taken from elsewhere (none) |
| `constraints/` | pin plan and timing constraints, both generated (`flow/pinplan.py`, `flow/tmc_lpf.py`), floorplan region, placement regions |
| `flow/` | synthesis, packing, place and route and their checks, out-of-context flow, test runner, planted-fault runner |
| `runs/` | run records with report excerpts |

`build/` holds every generated file. It is not committed and can be a link to a cache folder.

## Build and test

The test command is `make test`, which `.ci/run` calls. It builds the reference model and runs,
four at a time: synthesis and packing of both variants, the top-level smoke test of both
variants, lint of the whole design, the model's unit tests, the generated-table checks, the
independent check of B's selection over 1.5 million clusters, the pin plan check, the floorplan
check's self-test, the route check on a small design, the self-tests
of the simulation models, the unit testbenches (link receiver, vote engine, hit list, peak finder
and windows, event builder, variant A, variant B, Ethernet shell) and the planted-fault run. It
prints one line per suite and a closing line. A suite whose failures are all listed in
`tests/known_misses.tsv` is reported with those misses and does not fail the run; any other
failure does. It needs yosys, nextpnr-ecp5, Verilator 5, Icarus Verilog 13, g++ and Python 3,
which the machine image provides.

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
| `make -f flow/flow.mk pnr VARIANT=A SEED=1` | the same for variant A, with router2's alternative weights; `ROUTE_TIMEOUT` (seconds) bounds the router |
| `make route-check` | the release route and its timing check on a small design (also in `make test`) |
| `make -f flow/flow.mk core-pack floorplan-check VARIANT=A` | the core alone, packed and checked against the floorplan region |
| `make -f flow/ooc/ooc.mk ooc UNIT=vote_engine` | one core unit out of context (also `peak_finder`, `hit_list`, `track_windows`, `a_fit`, `a_coder`, `variant_b`, `windows_fit`, variant A's track windows and fit together, and `windows_check`, variant B's track windows and check stage together) |
| `make -f tb/top/top.mk top-long` | the longer top-level cases |
| `make -f tb/top/top.mk top-full` | full-length top-level runs of both variants at 7.5 M clusters/s per quadrant: the nominal mix (1,000 events) and three worst legal sequences, summary in `build/top_tb/full/summary.txt` |
| `make -f tb/unit/variant_a/variant_a.mk variant-a-long` | 600 events per quadrant through variant A |

## Status

The figures below come from the commits named with them or from the sources of a change named
with them. The design sources changed after commit 098743b with the relock marker, the jumbo MTU,
the overlap of variant A's fit and coder, the link framer's quiet limit and header check, the busy term of the hit list's queue, the block RAM and multiplier reduction of variant A,
variant A's prediction table in three EBRs
and the timing changes described under Open.

Met:

- Busy now also covers the hit list's queue of 16 events and markers. The hit list reports no free
  space from 6 entries in use, which leaves 10 entries for the frames and markers of the busy
  latency (`doc/stages.rst`, Busy, R29 and R30). The hit-list testbench's new `queue` test (empty
  events back to back, then a 1,024-cluster event) lost 262 clusters on the earlier hit list and
  none now, and its `markers` test (36 markers behind held entries, then a 1,024-cluster event) 522
  and none. The occupancy model has the queue and gives 128 lost clusters with busy only at a full
  queue and none from 6 entries, and the nominal figures are unchanged. The ring reader's
  short-block rule was corrected in the budgets chapter (R31), and the event builder testbench's
  `jumbo_tail` case sends a lone record of 8,235 words at an MTU of 9,000 through a transmitter
  model, whose last datagram fails with short blocks held back while it sends. On the sources of
  this change the hit list, peak finder and windows testbench passes 48 of 48 (with a new test of
  the quadrant pipeline's marker kinds, 17 markers in flight at most in B and 16 in A, for which the
  hit list's simulation check on an early take now leaves markers out), the event builder testbench
  22 of 22, the model's unit tests 7 of 7, lint of both variants, the top-level smoke test of both
  variants and `top-long`, 36 of 36 (`runs/core_units_tb/`, `runs/builder_tb/`,
  `runs/model_core/occupancy.md`, `runs/top_tb/`).
- A front end that stops inside a frame no longer holds its quadrant. The link framer closes a frame
  that carries no data word for 64 word times (6.4 us) with a synthesized trailer (flag 18), so
  the record resolves with that quadrant cut while the link stays up. After a loss, a relock or
  such a close the framer takes no data before the next start and counts those words as dropped
  clusters, and it no longer writes a header of the wrong version or quadrant or with a code error
  (link chapter, Frame handling). Four of the five new link receiver cases and the changed
  `wrong_quadrant` fail on the earlier framer and pass. The fifth, a link reset swept across the
  header, passes on both. The link receiver testbench passes 31 of 31 and its planted run fails.
  The new top-level case `link_stall` passes in both variants with every datagram and record equal
  to the model's, and on the earlier framer A's record 3 is not written within 400 us of the stop.
  The link runs (`link_clock`, `link_symbols`, `link_skew`, `link_loss`, both variants, and the
  three planted runs) pass 13 of 13, `top-smoke` 3 of 3, the event builder testbench 20 of 20 and
  lint of both variants. Out of context the link receiver reaches 144.8 and 155.7 MHz on
  `clk_link` against 133 with 1,459 `TRELLIS_COMB` against 1,399 before (`runs/link_rx_tb/`,
  `runs/top_tb/`, `runs/ooc_link_rx/`, sources of the framer change).
- Variant A's fit works on the event that the hit list offers while its coder finishes the event
  before. The hit list now separates taking an event from freeing its space, the fit and the coder
  share its read port in turn, and the fit starts its prediction only after the coder's last read
  of the prediction table (`doc/variant_a.rst`, R24 to R27). Every fragment is unchanged, byte for
  byte against the earlier sources in every case of the variant A testbench. On these sources the
  variant A testbench passes 25 of 25 and its 600-event run 2 of 2, the hit list, peak finder and
  windows testbench 41 of 41 (a new test holds each event past its take), the model's unit tests
  7 of 7, lint of both variants and the top-level smoke test of both variants. At full pace the
  nominal case finishes an event every 2,876 cycles on average, against 3,422 before. One
  quadrant's `variant_a` packs at 7,840 `TRELLIS_COMB` against 7,644 before, with the same 13 EBRs
  and 21 multipliers, and the hit list at 640 against 595. The whole of variant A packs at 64,481
  logic cells (77 %), 200 EBRs and 132 multipliers. Its core alone needs 50,425 logic cells, which
  with a tenth still fit the core region's 56,424 (49,516 on commit 098743b), and the same 180 EBRs
  and 132 multipliers (`runs/variant_a_tb/`, `runs/model_core/occupancy.md`,
  `runs/ooc_variant_a/area.md`).
- The reference model covers both variants end to end. Variant A sends 255.0 Mb/s at the
  Ethernet port on the nominal mix in the nominal configuration (MTU 9,000), 261.9 Mb/s at an MTU of
  1,500, preamble, headers and gap included, and its decoder restores
  all 260,872 assigned clusters of 1,000,874 within half a quantization step (`runs/rates/`,
  `runs/model_a/`). An independent checker written from the chapters alone finds no cluster of
  1,527,795 wrongly kept or dropped by B (`runs/b_selection_check/`), nor of 1,519,545 on a second
  mix drawn with another seed (`runs/rates/`).
- Both Murphi models pass, and every earlier rule they were built to reject fails
  (`runs/protocol_models/`).
- Every RTL unit has a testbench written from the specification and compared with the model, and all
  pass: link receiver 31 of 31 (framer change), vote engine 18 of 18 (no read-modify-write hazard
  at any bank), hit list, peak finder and windows 48 of 48, event builder 22 of 22, variant A 25
  of 25, variant B 17 of 17, Ethernet shell 18 of 18 (MTUs of 576 to 9,000).
- The top-level testbench drives tmc_top through four bit-level links on drifting clocks and
  compares every datagram with the model byte for byte. The smoke case passes for both variants in
  CI. Outside CI, `top-long` passes 25 of 25 on commit 098743b: nominal, mismatched event numbers
  (R9), core reset in mid-record (R1), core reset in mid-vote (R4), rare residual after a table
  switch (R8), lost table switch, link loss, two sessions, control reset with busy held (R11), each
  domain reset alone, small and full events, busy during a full event and region commits, with
  three planted runs caught (`runs/top_tb/`). The case added since, in which the host sets an MTU
  of 9,000, passes for both variants on the sources of this change, and the other runs were not
  repeated on them.
- Twelve top-level runs added since pass on the sources of this change, each case in both
  variants: loss of `pll_core` and of `pll_mem` lock in traffic (R5, R11), busy at the pins within
  77.8 ns of every quadrant and ring threshold against the 1 us allowed, a quadrant held busy past
  the fragment timeout without being declared missing (R14), and every link, core and control
  reset alone in traffic. A read started in the first cycle after every link release swept and
  after 4 (A) and 7 (B) of the ten core releases. No access can start that early after a control
  reset, and the earliest started 27 cycles after it. The six planted runs of these cases fail
  (`runs/top_tb/`).
- Both variants fit the device. Variant A packs at 76 % of the logic cells (63,649), 72 % of the
  flip-flops, 96 % of the EBRs (200) and 85 % of the multipliers (132), variant B at 63 %, 57 %,
  72 % and 31 % (commit 098743b, `runs/pnr/`). With the jumbo MTU's larger transmit buffer they
  pack at 201 and 150 EBRs (sources of this change, `runs/ooc_mac/`). Variant A's core fits the floorplan's core region
  in logic cells with a tenth to spare (50,878 + a tenth against 56,424 on the sources of the block RAM and multiplier
  reduction, 49,516 before, `runs/floorplan/`). The overlap and timing changes took it to 52,352 on commit 75af798,
  which failed with the tenth. With the prediction table in three EBRs it fits in every resource with its tenth:
  50,702 logic cells, 160 EBRs (176 with the tenth, exactly the region's 176) and 120 multipliers. The whole of
  variant A then packs at 65,141 logic cells (77 %), 181 EBRs and 120 multipliers, against 66,869, 193 and 120
  on commit 75af798 (`make pack-A`, `runs/ooc_variant_a/area.md`).
- Out of context every core unit meets 120 MHz, a third above `clk_core`, on seeds 1 and 2: variant A's fit 121.9
  and 122.1 MHz (sources of the prediction table change, a margin within the scatter of placement), vote
  engine 155.7 and 156.4 MHz, peak finder 145.2 and 148.3, hit list 162.4 and 163.4 (sources of the
  timing change), track windows
  141.8 and 142.1, its coder 131.2 and 133.1 (sources of the prediction table change), variant B 175.0 and 181.9. So do, on the sources of the timing
  change, the link receiver (155.3 and 160.5 MHz against 133; 144.8 and 155.7 on the sources of the framer
  change), the Ethernet shell (clk_mem 181.3 and
  188.5, clk_rx 184.0 and 183.3 against 166; with the jumbo MTU on its own sources 190.5 and 185.5, 173.2
  and 168.7) and the event builder (clk_core 150.7 and 140.5
  against 120, clk_mem 166.9 and 179.9 against 166, and on seeds 3 and 4 as well).
- Variant B places and routes from one make target. On commit 098743b, seed 2 meets every clock
  but clk_core (89.45 MHz against 90) and seed 1 every clock but clk_link[1] (98.22 against 100):
  clk_mem 131.2 and 135.3 MHz against 125, the other link clocks 113 to 120 against 100, the
  receive clock 152.9 and 144.1 against 125, clk_ctrl 85.0 and 82.5 against 50. Every routed
  clock-domain crossing is within the clock chapter's bound (`runs/pnr/`, picture
  `runs/pnr/placement_b_098743b.png`).
- Variant A placed and routed from one make target with the flow of commit fb6eb32 (`make -f
  flow/flow.mk pnr VARIANT=A SEED=5`, static placer, overlapping quadrant regions, commit 098743b,
  run A5, picture `runs/pnr/placement_a_098743b.png`), after the area reductions of
  this round (vote engine, peak finder, hit list, coder, fit, and A's window store in four block
  RAMs per quadrant) brought it from 92 % to 76 % of the logic cells with the same output bits and
  stage cycles. Router2 completed after 1,680 iterations with its alternative weights and the MAC
  in a region at the top edge. The four link clocks (111.6 to 120.7 MHz against 100), the receive
  clock (139.7 against 125) and clk_ctrl (79.7 against 50) meet their plan, and every routed
  crossing is within the clock chapter's bound (`runs/pnr/`).
- The link receiver no longer writes a cluster into the next event when the forwarded clock stops
  between the framer's write decision and the FIFO write: the pending write is dropped and the
  inserted trailer does not count it. Three new runs shift the stop by 50, 90 and 95 ns; the 90 and
  95 ns runs failed on the earlier RTL (`runs/ooc_link_rx/`).
- A link that loses its clock or its framing is flagged and relocks on its own. The receiver writes
  a relock marker ahead of the first frame after a relock, and the fragment timeout runs only while
  the quadrant's path is silent, as the protocol models decided. Six top-level runs lose and relock
  link 0 by a stopped clock that comes back with another phase, by invalid characters on one lane
  and by a skew step past the deskew limit. In both variants STATUS and RELOCKS show the loss, the
  link relocks without a register write, the events in between miss quadrant 0 alone, the next
  events are whole and every datagram equals the model's. Three planted runs fail as they must
  (`runs/top_tb/`, sources of this change).
- Every port has its pin, I/O standard and bank voltage, and every clock of the clock plan has its
  constraint. The three planted faults (accumulator, link framer, pin constraints) are each caught.
- Hold is checked. nextpnr-ecp5 0.11.1 analyses hold after routing and prints its violations only
  when there is one, so `flow/check_timing.py` reads the routing log, fails on any hold line, and
  refuses a log whose closing timing report (Fmax lines, a slack histogram of 20 bins, the closing
  line) is missing or cut short. The release route (`make -f flow/flow.mk pnr`) runs without
  `--timing-allow-fail` and fails on a missed clock or a hold violation. `make route-check` shows
  both on a small design, and the routing logs of A5 and B6 (seeds 1 and 2) hold no hold line.

Open (known issues):

- Variant A misses clk_core (77.26 MHz against 90) and clk_mem (104.59 MHz against 125) in its
  routed run (098743b, seed 5, the only seed routed). The clk_core path is the fit's product unit
  in quadrant 3, whose multiplier landed on row 34, 52 rows from its operand select, because a
  quadrant now uses 33 multipliers and its own row holds fewer. It is not fixed (`runs/pnr/`). The
  clk_mem path was the memory reset's 8.88 ns route to a configuration copy register, the reset
  having about 1,900 loads on general routing. Router2's default weights diverge on A, and
  without the MAC region its alternative weights stalled between 120 and 1,100 overused wires.
- Variant B misses one clock by up to 2 % on each routed seed of commit 098743b: clk_core on
  seed 2 (89.45 MHz, the hit list's vote entry through its queue RAM and end compare into the
  buffer word's enable, 8.98 ns of routing) and clk_link[1] on seed 1 (98.22 MHz, a lane's symbol
  through the 8b/10b decode into the lane state). Earlier seeds missed clk_core on variant B's
  window row into the window store's 192 distributed RAMs.
- The timing change after commit 098743b cuts each of these paths except A's clk_core path at its
  cause: four registered copies of the memory reset by area, with the configuration copies, the
  UDP transmitter's frame data and the ring writer's record and job fields left without reset (the
  memory reset now drives five flip-flops, its copies 54 to 312), the hit list's vote entry in a
  register, four copies of B's window row register, and the lane's decode registered a cycle
  earlier with every character a `clk_link` cycle later. It also removes the event builder's
  out-of-context clk_mem misses (the record FIFO's block RAM now ends at a register, and five ring
  writer tests are registered), though seed 1 passes by only 0.6 %. No whole design has been
  placed or routed with these sources, so the routed figures above are those of the earlier
  commit (`runs/pnr/`, `runs/ooc_builder/`, `runs/ooc_link_rx/`, `runs/ooc_mac/`,
  `runs/ooc_peak_finder/`, `runs/ooc_variant_b/`).
- The register master watches the memory reset itself rather than the MAC's copy, which lags it by
  one `clk_mem` cycle, so a memory read can again start in the first `clk_ctrl` cycle after the
  release. With the copies alone no command could place one there (the release came 12 cycles
  after the access that follows the reset write, and no access in reset lasts 12). After the change
  `domain_resets` passes 249 of 249 checks in both variants, with a memory read in the first cycle
  after the release completing with status 1, and `pll_mem_loss` passes 64 of 64 for A
  (`runs/top_tb/`).
- The hit list's vote entry register costs 146 logic cells and 56 flip-flops per quadrant, 584
  logic cells in variant A, which has the least room.
- The track windows and fit wrapper of variant A (`make -f flow/ooc/ooc.mk ooc UNIT=windows_fit`)
  reaches 116.5 and 112.2 MHz out of context against 120 on the sources of the block RAM and
  multiplier reduction, on the window store's output through the LUT of the centre's bit 13 into
  the window test, and 116.7 and 114.9 MHz on the same path with the prediction table in three
  EBRs. On commit 457238a (and fb6eb32) it reached 106.9 and 115.3 MHz, with seed 1's
  path inside the fit (`m_address` into the picks memory). Before the second fit reduction it
  reached 113.5 and 113.8 MHz, on the block RAM window read (seed 1) and the fit's sums memory
  (seed 2), and on the sources before the window store change 116.1 and 100.2 MHz, on fit paths. On the sources of the
  overlap of fit and coder alone it reached 113.6 and 119.0 MHz.
- Variant B misses the 720 Mb/s design margin in every configuration, after three attempts
  (row-counting cells, a sub-bin window refinement rejected on efficiency, thresholds by quadrant).
  In the nominal configuration (MTU 9,000, nominal host rectangles) it sends 772.4 Mb/s, below the
  specification's 800 Mb/s, and 750.3 Mb/s without host rectangles. At the reset MTU of 1,500 it
  sends 808.1 Mb/s with the host rectangles, above 800 Mb/s, and 785.0 Mb/s without. The kept
  clusters alone take 744.7 Mb/s, and the clusters on tracks that B finds are already about 0.28 of
  its input (`doc/rates.rst`). The nominal configuration needs a network that carries 9,018-byte
  frames.
- Variant A still raises busy, without loss (`doc/stages.rst`), and R6 asks for none. With the
  fit and the coder overlapped and every event charged its own tracks, the model gives 0.1 to
  1.4 % of the time on the nominal mix (4.2 to 5.5 % before) and 6.6 % on the worst sequence of
  1,024, 1 and 100 clusters at 7.5 M/s, 4 tracks and f = 0.25 (9.9 % before). The cost there is
  the latency of one 1,024-cluster event (1,844 + 4.97 N cycles in the stage), which the overlap
  does not shorten. Events of 16 tracks in a row cannot be sustained at 7.5 M/s at any size below
  1,113 clusters, because the fit alone takes 6,660 + 6 N cycles. A divider with two quotient bits
  per cycle would save about 20 cycles a solve, some 350 cycles of a 4-track event, and was not
  built.
- The full-length Verilator runs at 7.5 M clusters/s per quadrant (`make -f tb/top/top.mk
  top-full`, sources of commit fb6eb32, before the overlap of A's fit and coder, with the testbench of this
  record) end with 3 passed and 5
  failed, all on busy. Every datagram of the eight runs equals the model's (12,365 compared), no
  cluster is lost, and the nominal mix leaves the pins at 257.0 Mb/s for A and 771.3 Mb/s for B,
  under the specification's 800 Mb/s. Variant A raises busy on every sequence: 2.7 to 16.5 % of the
  time on the nominal mix (1,000 events), 67 to 72 % on the 1,024, 1 and 100 sequence, whose large
  events carry 8 to 12 peaks, 79 to 81 % on events of 16 tracks and 75 to 88 % on events with
  clusters in several windows. B raises busy only twice at link 3 on the nominal mix (0.1 us), and
  on the worst sequences its output fills the Ethernet line while the ring takes the excess
  (`runs/top_full/`, listed in `tests/known_misses.tsv`).
- Variant A's fit missed 120 MHz out of context on seed 1 (116.9 MHz, the solve sequencing into
  the sweep counter) and met it on seed 2 (121.3 MHz) on the sources of the block RAM and
  multiplier reduction. With the prediction table in three EBRs it meets both (121.9 and 122.1 MHz,
  the sums memory's read-modify-write), but by 1.6 %, within the scatter of placement, and seeds 3
  and 4 were not run on these sources. The sources of commit fb6eb32 give 112.6 and 114.5 MHz with
  the present tools, so the earlier 123.3 and 123.1 MHz were not reproduced
  (`runs/ooc_variant_a/area.md`).
- Resource plans are exceeded. Variant A's core needs 160 EBRs and 120 multipliers with the
  prediction table in three EBRs (172 and 120 before), against the core region's 176 and 140. With
  a tenth that is 176 EBRs and 132 multipliers, so the floorplan check passes for A with no EBR to
  spare, and B's core passes (`runs/floorplan/`). A quadrant of A takes 40 EBRs against the 37 that
  the budgets chapter plans, and the fit 18 multipliers against 12. The table's words of four
  tracks cost pass 3 one read per four tracks, so events of 5 to 8 tracks take up to 0.25 N more
  cycles and events of 16 tracks and 1,024 clusters start 769 cycles (6 %) further apart (variant
  A chapter).
- The hit list's queue asserts busy from 6 of its 16 entries, and variant A reaches 5 on the
  nominal mix in the occupancy model (8,000 events per quadrant, no busy added), so a denser burst
  of triggers raises busy there. A queue of
  32 entries would move the threshold to 22 at the cost of 16 more entries of distributed RAM, and
  was not built. The derivation allows one link loss and relock within the busy latency of 1.3 us.
- Variant A's histogram counters are 18 bits and saturate, in the RTL, the model and the variant A
  chapter alike. The model's saturation has a unit test (`test_huffman`); no RTL test reaches a
  saturated counter.
- The link framer's quiet limit assumes that a front end never leaves a frame without a data word
  for 64 word times. The requirements give only the front end's word rate, so a front end that
  pauses that long inside an event while it waits for data would have the event cut.
- No top-level run loses a link in the middle of a frame (the link receiver testbench does). The top-level case `link_stall`
  cuts a frame by a stopped front end instead.
- The peak thresholds were chosen on the nominal mix itself. On a second mix drawn from the same
  parameters with seed 2, on which nothing was chosen, B's bits per input cluster and A's rate per
  cluster equal the nominal mix's (B 768.1 Mb/s in the nominal configuration, `runs/rates/`), but a
  mix with other physics has not been tried.
- Datagrams above 1,020 words (MTU above 4,124) leave the UDP transmitter before their tail is in
  its buffer. That the ring reader always delivers the tail in time rests on the SDRAM controller's
  schedule (event builder chapter, Transmit buffer) and is checked only in simulation. This early
  start changes the shell's architecture and has not had a design review.
- Synthesis with `read_slang` was found to fill function-computed contents of an `initial` block
  with zero while simulation was right. The fit's table is checked after synthesis, and the vote
  engine's new sine words were compared with their formula after yosys read them (512 of 512), but
  no gate-level simulation of any unit has run.
- Not built or not run: the routed SDRAM and RGMII interface
  budgets, a bitstream, the locked shell placement, the gate-level smoke test, coverage, the
  four-state run of the whole design and a full-length run with host rectangles.
- `make test` passed from a clean clone with an empty HOME (`.ci/run`) on commit f940e71 with
  `test: 4209 passed, 0 failed` and no listed miss, in about 14 minutes (also on c3f24a0, about 12
  minutes).
