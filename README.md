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
check's self-test, the self-tests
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
| `build/model/bin/rates` | output rate of both variants at the Ethernet port on the nominal mix |
| `build/model/bin/a_decode_check` | variant A's decoder over a million clusters |
| `build/model/bin/occupancy` | stage occupancy on the mean mix and the worst legal sequences |
| `make model` | the two Murphi protocol models (Debian's `rumur`, about 7 minutes) |
| `make -f flow/flow.mk pnr VARIANT=B SEED=1` | place (with the quadrant regions) and route of one variant and seed, worst paths, checked against the clock plan; `place` and `route` run the two stages alone |
| `make -f flow/flow.mk pnr VARIANT=A SEED=1` | the same for variant A, with its own regions (`constraints/place_regions_a.txt`); `ROUTE_TIMEOUT` (seconds) bounds the router |
| `make -f flow/flow.mk core-pack floorplan-check VARIANT=A` | the core alone, packed and checked against the floorplan region |
| `make -f flow/ooc/ooc.mk ooc UNIT=vote_engine` | one core unit out of context (also `peak_finder`, `hit_list`, `track_windows`, `a_fit`, `a_coder`, `variant_b`) |
| `make -f tb/top/top.mk top-long` | the longer top-level cases |
| `make -f tb/unit/variant_a/variant_a.mk variant-a-long` | 600 events per quadrant through variant A |

## Status

The figures below come from the commits named with them. The design sources last changed in
commit d5f3a5e. The clean-clone run of `.ci/run` with an empty HOME on commit ff1f881 ended with
`test: 4203 passed, 0 failed` and no listed miss, as did the one on commit 3e387bb.

Met:

- The reference model covers both variants end to end. Variant A sends 261.9 Mb/s at the
  Ethernet port on the nominal mix, preamble, headers and gap included, and its decoder restores
  all 260,872 assigned clusters of 1,000,874 within half a quantization step (`runs/rates/`,
  `runs/model_a/`). An independent checker written from the chapters alone finds no cluster of
  1,527,795 wrongly kept or dropped by B (`runs/b_selection_check/`).
- Both Murphi models pass, and every earlier rule they were built to reject fails
  (`runs/protocol_models/`).
- Every RTL unit has a testbench written from the specification and compared with the model, and
  all pass: link receiver 20 of 20, vote engine 18 of 18 (no read-modify-write hazard at any bank),
  hit list, peak finder and windows 37 of 37, event builder 17 of 17, variant A 25 of 25, variant B
  17 of 17, Ethernet shell 18 of 18.
- The top-level testbench drives tmc_top through four bit-level links on drifting clocks and
  compares every datagram with the model byte for byte. The smoke case passes for both variants in
  CI. Outside CI, `top-long` passes 25 of 25 on the sources of commits e7f3940 and d5f3a5e: nominal, mismatched event numbers
  (R9), core reset in mid-record (R1), core reset in mid-vote (R4), rare residual after a table
  switch (R8), lost table switch, link loss, two sessions, control reset with busy held (R11), each
  domain reset alone, small and full events, busy during a full event and region commits, with
  three planted runs caught (`runs/top_tb/`).
- Both variants fit the device. Variant A packs at 92 % of the logic cells, 73 % of the
  flip-flops, 88 % of the EBRs and 61 % of the multipliers (commit 09f2a68), variant B at 67 %,
  57 %, 71 % and 31 % (commit d5f3a5e, `runs/pnr/`).
- Out of context every core unit meets 120 MHz, a third above `clk_core` (vote engine 159.2 and
  167.1 MHz, peak finder 140.5 and 136.9, hit list 164.7 and 148.4, track windows 142.2 and
  136.4, variant A's fit 123.5 and 120.5, its coder 126.0 and 135.0, variant B 175.0 and 181.9,
  seeds 1 and 2), and so do the link receiver (151.5
  and 165.8 MHz against 133), the Ethernet shell (clk_mem 182.7 and 185.0, clk_rx 167.1 and 177.3
  against 166) and the event builder's clk_core (150.2 and 155.7 against 120).
- Variant B places and routes (commit d5f3a5e, seed 1, router2 in 217 s) and meets clk_core
  (93.2 MHz against 90), the four link clocks (103.7 to 110.4 MHz against 100), the receive clock
  (132.8 against 125) and clk_ctrl (77.6 against 50). Every routed clock-domain crossing is within
  the clock chapter's bound (`runs/pnr/`, picture `runs/pnr/placement_b_d5f3a5e.png`).
- Every port has its pin, I/O standard and bank voltage, and every clock of the clock plan has its
  constraint. The three planted faults (accumulator, link framer, pin constraints) are each caught.

Open (known issues):

- Variant A does not route. It packs at 92 % of the logic cells (77,073, against the requirements'
  estimate of 49,100 LUTs) and 88 % of the EBRs, and places with overlapping quadrant regions
  (commit 09f2a68, `make -f flow/flow.mk pnr VARIANT=A PLACE_REGIONS=constraints/place_regions_loose.txt`),
  estimating 77.1 MHz for clk_core and 88.6 MHz for clk_mem before routing against 90 and 125. No router run
  converged: router2's default weights reach about 19,000 overused wires and then diverge on every
  placement tried, its alternative weights stayed between 13,000 and 14,000 overused wires from
  iteration 100 to 139 when stopped, and router1 was far slower. The cause is congestion of the general routing at this
  fill, so no routed Fmax, worst path or crossing figure exists for A (`runs/pnr/`, picture
  `runs/pnr/placement_a_09f2a68.png`). Its core would have to come down towards the floorplan's
  51,294 logic cells.
- Variant B misses clk_mem: 108.0 MHz against 125 MHz in the routed run of commit d5f3a5e, on one
  5.5 ns net into the clock enable of the UDP transmitter's header register, because the MAC's
  cells spread around the middle of the device without a placement region. Out of context the
  event builder's clk_mem misses the 166 MHz aim on seeds 3 and 4 (159.5 and 157.1 MHz) in the ring
  writer's patch logic. Only seed 1 was routed for each run.
- Variant B misses the specification's 800 Mb/s with the nominal host rectangles (808.1 Mb/s;
  785.0 Mb/s without them) and the 720 Mb/s design margin in every configuration, after three
  attempts (row-counting cells, a sub-bin window refinement rejected on efficiency, thresholds by
  quadrant). The clusters on tracks that B finds are already about 0.28 of its input
  (`doc/rates.rst`).
- Variant A raises busy on the worst legal sequence (1,024, 1 and 100 clusters at 7.5 M/s) 9.9 % of
  the time at 4 tracks and an assigned fraction of 0.25, and 4.2 to 5.5 % of the time on the nominal
  mix charged at 4 tracks per event, without loss (`doc/stages.rst`). The stage takes longer since
  the area reductions (1,838 + 4.97 N cycles at 4 tracks and f = 0.25).
- Resource plans are exceeded. Variant A's core packs into 65,066 logic cells and 164 EBRs, against
  a core region of 56,424 and 176 with a tenth to spare, so the floorplan check fails for A; B's
  core passes (`runs/floorplan/`). A quadrant of A uses 13 EBRs against the budgets chapter's 11.
  The whole-device runs use placement regions per quadrant and link receiver, not the chapter's
  region.
- The link receiver has a weakness found by reasoning and a shifted test: if the forwarded clock
  stops after a cluster is counted but before it is written, the cut trailer counts it and the
  cluster is written into the next event once the clock returns. `loss_clock_mid_frame` passes only
  because of where its stop lands (`runs/ooc_link_rx/`).
- Variant A's histogram counters are 18 bits and saturate, in the RTL, the model and the variant A
  chapter alike. The model's saturation has a unit test (`test_huffman`); no RTL test reaches a
  saturated counter.
- Rules decided by the protocol models and not yet built: the relock marker and the quiet-link
  condition of the fragment timeout. No run unlocks a PLL.
- The peak thresholds were chosen on the nominal mix itself, so its rates are not an independent
  test of that choice.
- Synthesis with `read_slang` was found to fill function-computed contents of an `initial` block
  with zero while simulation was right; the fit's table is checked after synthesis, but no
  gate-level simulation of any unit has run.
- Not built or not run: hold analysis (nextpnr-ecp5 has none), the routed SDRAM and RGMII interface
  budgets, a bitstream, the locked shell placement, the gate-level smoke test, coverage, the
  four-state run of the whole design, the full-length Verilator runs and the busy-held-back case.
- `make test` took 14 minutes from a clean clone on commit ff1f881 (17.5 on 3e387bb, on a more
  loaded machine), most of it the synthesis and packing of variant A (825 s).
