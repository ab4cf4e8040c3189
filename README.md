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
| `constraints/` | pin plan and timing constraints, both generated (`flow/pinplan.py`, `flow/tmc_lpf.py`) |
| `flow/` | synthesis, packing, place and route and their checks, out-of-context flow, test runner, planted-fault runner |
| `runs/` | run records with report excerpts |

`build/` holds every generated file. It is not committed and can be a link to a cache folder.

## Build and test

The test command is `make test`, which `.ci/run` calls. It builds the reference model and runs,
four at a time: synthesis and packing of both variants, the top-level smoke test of both
variants, lint of the whole design, the model's unit tests, the generated-table checks, the
independent check of B's selection over 1.5 million clusters, the pin plan check, the self-tests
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
| `make -f flow/flow.mk pnr VARIANT=B SEED=1` | full place and route of one variant and seed, checked against the clock plan |
| `make -f flow/ooc/ooc.mk ooc UNIT=vote_engine` | one core unit out of context (also `peak_finder`, `hit_list`, `track_windows`, `a_fit`, `a_coder`, `variant_b`) |
| `make -f tb/top/top.mk top-long` | the longer top-level cases |
| `make -f tb/unit/variant_a/variant_a.mk variant-a-long` | 600 events per quadrant through variant A |

## Status

The figures below come from commit `bcd94d5`, the last change to the design, and from the clean-clone run of `make test` on `eb93c3c` (17 minutes, every suite passing but the two listed misses), unless a run record in `runs/` names another commit.

Met:

- The reference model covers both variants end to end. Variant A sends 261.9 Mb/s at the
  Ethernet port on the nominal mix, preamble, headers and gap included, and its decoder restores
  all 260,872 assigned clusters of 1,000,874 within half a quantization step (`runs/rates/`,
  `runs/model_a/`). An independent checker written from the chapters alone finds no cluster of
  1,527,795 wrongly kept or dropped by B (`runs/b_selection_check/`).
- Both Murphi models pass, and every earlier rule they were built to reject fails
  (`runs/protocol_models/`).
- Every RTL unit has a testbench written from the specification and compared with the model. All
  pass except the listed misses below: link receiver 20 of 20, vote engine 18 of 18 (no
  read-modify-write hazard at any bank), hit list, peak finder and windows 37 of 37, event builder
  17 of 17, variant A 25 of 25, variant B 17 of 17, Ethernet shell 17 of 18.
- The top-level testbench drives tmc_top through four bit-level links on drifting clocks and
  compares every datagram with the model byte for byte. The smoke case passes for both variants
  in CI; outside CI the nominal, mismatched event numbers, core reset in mid-record, link loss,
  two-session and control reset cases pass for both variants, 12 of 12 (`runs/top_tb/`).
- Out of context, every unit meets a third above its clock except those listed below.
- Variant B synthesizes and packs at 78 % of the logic cells, 69 % of the EBRs and 33 % of the
  multipliers. Every port has its pin, I/O standard and bank voltage, and every clock of the clock
  plan has its constraint.
- The three planted faults (accumulator, link framer, pin constraints) are each caught.

Open (known issues):

- Variant A does not fit the device: its packing needs 102,198 of 83,640 logic cells (122 %) and
  83,900 of 83,640 flip-flops, after the fit was reduced by a third (out of context 11,056 to 7,496
  logic cells per quadrant, still 3.4 times its plan; the coder is 5,800 against 1,500). The
  packing check fails in CI as a listed miss, and no place and route of A exists (`runs/pnr/`,
  `runs/ooc_variant_a/area.md`).
- Variant B misses the specification's 800 Mb/s with the nominal host rectangles (808.1 Mb/s;
  785.0 Mb/s without them) and the 720 Mb/s design margin in every configuration, after three
  attempts (row-counting cells, a sub-bin window refinement rejected on efficiency, thresholds by
  quadrant). The clusters on tracks that B finds are already about 0.28 of its input
  (`doc/rates.rst`).
- Variant B is placed but not routed. Placed from a clean checkout at 74 % of the logic cells,
  nextpnr's estimate before routing fails clk_core (67.1 MHz against 90), clk_mem (102.7 against
  125) and the receive clock (118.4 against 125); two full routes were still far from converging
  when the session ended (`runs/pnr/`, placement picture `runs/pnr/placement_b_seed1.png`). No
  routed Fmax, hold check or routed crossing bound exists for either variant, and the shell
  placement is not locked.
- Out of context, variant A's fit reaches 103.5 / 107.3 MHz against the 120 MHz aim (its clock is 90 MHz),
  and the event builder's clk_mem reaches 156 to 160 MHz against the 166 MHz aim.
- Resource plans are exceeded: link receiver 1,024 LUTs against 900, peak finder, hit list and
  windows 5,157 LUTs and 11 EBRs per quadrant against 1,800 and 10, event builder 3,703 LUTs against
  2,600, Ethernet shell 4,263 packed cells against 3,200, variant B 17 EBRs against 16. Variant A's
  core needs 163 EBRs with the tenth, more than the three EBR rows of the planned region.
- The worst legal sequence (1,024, 1 and 100 clusters at 7.5 M/s) raises busy in variant A for
  an assigned fraction above 0.29, without loss (`doc/stages.rst`).
- Listed misses in CI (`tests/known_misses.tsv`): variant A's packing, and the Ethernet shell's
  `release_rx` test, whose expectation disagrees with the chapters (it sends a command during a
  receive reset and reads undefined addresses).
- Out of context the Ethernet shell's clk_mem misses the 166 MHz aim on one of four seeds
  (160.2 MHz, in the UDP transmitter's header lookup).
- Rules decided by the protocol models and not yet built: the relock marker and the quiet-link
  condition of the fragment timeout.
- The peak thresholds were chosen on the nominal mix itself, so its rates are not an independent
  test of that choice.
- Synthesis with `read_slang` was found to fill function-computed contents of an `initial` block
  with zero while simulation was right; the fit's table is now checked after synthesis, but no
  gate-level simulation of any unit has run.
- Not built: the floorplan and its capacity check, the locked shell placement, the gate-level
  smoke test, coverage, the four-state run of the whole design, the full-length Verilator runs
  and the top-level cases for lost table switches, domain resets, busy and region commits.
- `make test` took 17 minutes from a clean clone on this machine, most of it the synthesis of
  variant A.
