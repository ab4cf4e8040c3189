# Event builder, out-of-context timing

The event builder without its I/O cells (fragment merge, core-to-memory crossing, ring writer,
ring reader and SDRAM controller, joined in `builder_ooc.sv`) is synthesized with `synth_ecp5` and
placed and routed alone on the LFE5U-85F-8BG554 with nextpnr-ecp5 in out-of-context mode. The
clocks are constrained a third above their running frequencies, `clk_core` at 120 MHz and
`clk_mem` at 166 MHz (`clocks.py`). The run is

    runs/ooc_builder/run.sh

which lints the blocks and the SDRAM I/O wrapper with `verilator --lint-only -Wall` (clean, the
Yosys black-box library excepted by `lint.vlt`), synthesizes once and then runs one nextpnr-ecp5
per seed side by side, with `--85k --package CABGA554 --speed 8 --out-of-context --placer static
--threads 1`. The seeds are 1 and 2 unless `SEEDS` names others, and the results go to
`build/builder_rtl/ooc` unless `OUT` names another folder. Neither `--timing-allow-fail`
nor `--lpf-allow-unconstrained` is used, so the script fails while a clock misses its target on
any seed.

`sdram_phy` is not part of this run, because its I/O registers and the ODDRX1F must sit next to a
pin. It is placed in context by `runs/ooc_builder/io_check.sh` on the committed pin plan.

## I/O registers

nextpnr-ecp5 moves a flip-flop into the I/O logic only if the flip-flop carries the `syn_useioff`
attribute and drives its pad alone. Without the attribute every SDRAM register stayed in the
fabric (1 of 224 IOLOGIC used, the clock ODDRX1F). Yosys merges equal flip-flops before nextpnr
sees them, so the four DQM bits and the 32 tristate controls become one register each, and
nextpnr then refuses to pack them:

    ERROR: Failed to pack flipflop 'phy.dq_float_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

An I/O cell has a single clock, so the read capture on `clk_mem_shift` and a write data register
on `clk_mem` cannot share one:

    ERROR: IOLOGIC 'sdram_dq[9]$tr_io$IOL' has conflicting clocks 'clk_mem' and 'clk_mem_shift'

The wrapper therefore places the commands, addresses and the 32 read capture registers in the I/O
cells and leaves the write data, the DQM register and the tristate control in the fabric. The
controller drives the data bus from one cycle before the first write beat to one cycle after the
last, so the tristate control has a cycle of slack. With these choices `io_check.sh` reports

    IOLOGIC:      39/    224    17%
    SIOLOGIC:     14/    141     9%

which are 53 cells: the clock ODDRX1F, 20 command and address registers and 32 capture registers.
The write data path from a fabric register to the pad is not covered by the budget's assumed
clock-to-pad figure, and its routed delay has not been measured.

## First run

Both clocks failed by a wide margin:

    ERROR: Max frequency for clock 'clk_core': 90.66 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock  'clk_mem': 72.57 MHz (FAIL at 166.00 MHz)

On `clk_core` the path ran through the choice of the lowest event number among the four queue
heads (three serial-number subtractions) into the record open. On `clk_mem` the ring reader's
request was combinational from the writer's visible end (a signed comparison of two pointers),
through the block size and the free-space test into the controller's arbitration.

## First fix

The visible end of the ring became a register in the writer, the reader's request, address and
count became registers held until the controller accepts them, and the merge opens a record with
the lowest event number found one cycle earlier, only if that choice was made while no record was
open. The smoke test below passed before and after.

| Figure (seed 1, `--threads 2`) | First run | After the first fix |
|---|---|---|
| `clk_core` Fmax | 90.66 MHz, fail | 92.63 MHz, fail |
| `clk_mem` Fmax | 72.57 MHz, fail | 101.65 MHz, fail |
| LUT4 after synthesis (logic, carry) | 3,551 (2,073, 1,478) | 3,635 (2,157, 1,478) |
| TRELLIS_COMB after packing | 3,889 | 3,973 |
| TRELLIS_FF | 1,606 | 1,696 |
| DP16KD | 7 | 7 |

## Register stages

After the first fix both worst paths started at a block RAM output without its output register
(4.26 ns clock to output). In the merge the word at a queue head decided the pop, and the pop
moved the RAM read address in the same cycle:

    clk-to-q  4.26  4.26 Source merge.g_quadrant[3].queue.memory.0.0.DOB14
    ...
    setup     0.17 10.80 Source merge.g_quadrant[3].queue.memory.0.0.ADB10

In the memory domain the record FIFO's output word went through the ring writer's input decode
into the close logic.

Each fragment queue now keeps its head word in a register, and the RAM output holds the next word.
A read is issued only when that word moves into the head, so the decisions see registers and the
pop reaches only the RAM enable and the head register's clock enable. The crossing has the same
arrangement in `core_to_mem.sv`, with the output register flushed together with the FIFO on a core
reset. Both keep one word per cycle. A fragment word now reaches the merge two cycles later than
before.

The later paths were then cut one at a time, each by a register:

* the lowest event number among the heads is found over two registered steps, and a record opens
  one cycle later than before,
* the late, skip and present tests of a head share one subtraction from the open or last closed
  event number, and the timeout counts down from FRAGMENT_TIMEOUT loaded at the record open,
* the counter increments of the merge are registered before the 32-bit adders,
* the ring writer's fill level and room test are registered (the room test keeps two words more
  in hand), the patch pointer is a register, the patch-row test is a registered row equality, and
  the row buffer is written one cycle after the decision,
* the ring reader derives its block request over three registered steps and waits three cycles
  after its request pointer has moved.

The smoke test under `build/builder_rtl/smoke` (not committed) was rerun after every step. It was
extended by a late fragment, which must be counted and flagged in the next record. It passes on
the first-fix RTL and on this one with the same 41 record headers (event, length, present mask,
flags), and fails with 143 errors when the `+plant` option corrupts the expected words.

## Results

| Figure | After the first fix | Register stages |
|---|---|---|
| `clk_core` Fmax, seed 1 | 92.63 MHz, fail | 127.39 MHz, pass |
| `clk_core` Fmax, seed 2 | 98.68 MHz, fail | 128.35 MHz, pass |
| `clk_mem` Fmax, seed 1 | 101.65 MHz, fail | 158.28 MHz, fail |
| `clk_mem` Fmax, seed 2 | 98.65 MHz, fail | 151.65 MHz, fail |
| LUT4 after synthesis (logic + 2 x CCU2C) | 3,635 (2,157 + 1,478) | 3,630 (2,500 + 1,130) |
| TRELLIS_COMB after packing | 3,973 | 3,884 |
| TRELLIS_FF | 1,696 | 2,067 |
| DP16KD | 7 | 7 |

The first column was placed with `--threads 2` from the netlist of the first fix, the second
with `runs/ooc_builder/run.sh` as committed. The remaining `clk_mem` paths are short in logic and
long in routing, for example on seed 1

    clk-to-q  0.40  0.40 Source writer.patch_in_sdram_...TRELLIS_FF_DI.Q
    ...
    setup     0.00  6.32 Source writer.job_patch_...TRELLIS_FF_Q.CE
    1.65 ns logic, 4.66 ns routing

from the crossing's output word through the ring writer's input decode (take, close start, abort
on core reset) into the clock enables of the patch job registers, and on seed 2 from the SDRAM
controller's state and timers through the arbitration into the ring reader's request pointer.

## Unit testbench misses

The unit testbench of the event builder (`make -f tb/unit/builder/builder.mk builder-test
BUILD=build`) ended with `builder-test: 14 passed, 3 failed` on the RTL above:

    FAIL: fragment_ready asserted in 384 quadrant cycles of core reset
    FAIL: event numbers not increasing at record 2 (event 00000401 after 00000401)
    transmit_stall: builder_tb: 7 passed, 22 failed

The ring reader computed its FIFO space as 512 minus the level minus the block in flight, over 10
bits and two registers late. A block's words enter the level while the block is still counted as
in flight, so the figure wrapped (773 free at a level of 508) and the next block was requested
into 3 free words. The reader now keeps one count of claimed words, raised by the block size when
the controller accepts a request and lowered one cycle after every pop. It covers the level and
the words still on their way, stays within 0 to 512 and cannot wrap, and the request waits the
same three cycles after an accept, so the space it sees is never larger than the real one.

`fragment_ready` was decoded from the queue pointers, which read as empty while the core reset
holds them. It is now gated by the reset.

After a core reset the merge restarted at the first fragment to arrive, so the event of the
aborted record got a second record. The merge now keeps the number of the last record whose start
word the crossing took, through the reset, and restarts one above it. Fragments at or before that
number are late. While the merge is restarting it opens consecutive event numbers, marking every
quadrant whose head is later as skipped, until the number it opens is the lowest head, so an event
that every quadrant lost in the reset gets a record with all four quadrants skipped. The
reference model (`model/src/builder.cpp`) follows the same rule, and its record parser accepts a
record without fragments when every quadrant has a missing reason. The new model unit tests failed
on the old rule with `test_builder: 75 passed, 8 failed` and pass now.

With the three fixes the clk_mem paths moved into the ring reader's output (the 16-bit position
compare into the FIFO pop and the RAM address) and then into the ring writer's idle flush, and
`clk_mem` fell to 138.33 and 129.45 MHz. The reader now keeps a header flag and a registered next
read address, the idle flush waits on the input registers instead of on the close decision, and
the SDRAM controller tests a registered zero flag of its timer in the arbitration. The flag
follows the timer exactly, so the controller issues the same commands in the same cycles. This
follows from the code and was not checked by an equivalence run. The worst paths are now bound by
routing, for example on seed 1

    clk-to-q  0.40  0.40 Source command_ba_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q.Q
    ...
    setup     0.00  6.25 Source writer.patch_in_sdram_ready_..._TRELLIS_FF_Q.DI
    2.26 ns logic, 3.99 ns routing

| Figure | Register stages | Testbench fixes |
|---|---|---|
| `builder-test` | 14 passed, 3 failed | 17 passed, 0 failed |
| `make model-test` | 7 passed, 0 failed (`test_builder` 73 checks) | 7 passed, 0 failed (`test_builder` 94 checks) |
| `clk_core` Fmax, seed 1 | 127.39 MHz, pass | 127.89 MHz, pass |
| `clk_core` Fmax, seed 2 | 128.35 MHz, pass | 130.36 MHz, pass |
| `clk_mem` Fmax, seed 1 | 158.28 MHz, fail | 159.95 MHz, fail |
| `clk_mem` Fmax, seed 2 | 151.65 MHz, fail | 155.91 MHz, fail |
| LUT4 after synthesis (logic + 2 x CCU2C) | 3,630 (2,500 + 1,130) | 3,703 (2,547 + 1,156) |
| TRELLIS_COMB after packing | 3,884 | 3,961 |
| TRELLIS_FF | 2,067 | 2,147 |
| DP16KD | 7 | 7 |

The first column was rerun from the committed RTL with `runs/ooc_builder/run.sh` and the unit
testbench, and gave the figures above again. The second column is `runs/ooc_builder/run.sh` and
the unit testbench on the fixed RTL. A one-off stimulus in the testbench's format (two events lost
in every quadrant at an idle reset, and a reset with one quadrant ahead and two late) ran with
`builder_tb: 27 passed, 0 failed` on the fixed RTL and failed 16 checks on the previous RTL,
every record after the first reset among them. It is not committed, and the testbench has no case
of its own for a restart over lost events.

## Whole-device paths

The routed whole-device run of variant B (nextpnr-ecp5, static placer, router2) failed `clk_core`
at 81.8 MHz and `clk_mem` at 118.0 MHz. That run is not recorded under `runs/pnr` and was not
repeated here. Its worst `clk_core` path (12.22 ns, 15 logic levels, 9.73 ns routing) started at
the merge's event number and ended at a flip-flop whose derived name begins with
`crossing.core_data`. Such names are built by nextpnr from the nets next to a cell and need not
name its unit. The same-named path is the worst one of seed 1 in the out-of-context run below,
and the `src` attributes of the netlist trace it to the head registers of the merge
(`event_builder.sv`, the head state process):

    clk-to-q  0.40  0.40 Source merge.event_number_TRELLIS_FF_Q_1.Q
    ...
    setup     0.00  7.95 Source crossing.core_data_..._TRELLIS_FF_Q_1.CE
    2.30 ns logic, 5.65 ns routing

It runs through the 32-bit subtraction of the late, skip and present tests into the head state
and the queue pop. Its worst `clk_mem` path ran from the ring reader's FIFO block RAM, read
without an output register, into the block RAM of the UDP record buffer.

Four changes shorten these paths.

* The merge registers the three head tests (same event, behind, ahead). A head is decided one
  cycle after its W1 or the event number was loaded, and a head still being compared is not
  timed out.
* Every record word passes an output register in the merge before the crossing. The restart
  takes the last start word from that register when the crossing accepts it, as before.
* The crossing's output register has a spare entry. The record FIFO is read only while the spare
  entry is empty, so the ring writer's ready no longer reaches the FIFO's block RAM enable.
* The ring reader keeps its head word in a register, with the next word in the block RAM
  output, like the merge's fragment queues. Header capture, output word and pop start at
  registers, and the last position of a record is a register.

The merge now needs one more `clk_core` cycle for each fragment and one for each word. The ring
reader needs one more `clk_mem` cycle for each word, and the crossing loses one `clk_mem` cycle
after each stall of the ring writer. Every interface keeps its order and handshake. The event
builder chapter gives no cycle counts for the merge, the crossing or the reader, so none of its
figures changes.

| Figure | Before | After |
|---|---|---|
| `clk_core` Fmax, seeds 1 to 4 | 125.74, 128.98 MHz (1, 2) | 150.20, 155.71, 152.23, 149.75 MHz |
| `clk_mem` Fmax, seeds 1 to 4 | 154.77, 150.65 MHz (1, 2), fail | 166.86, 166.36, 164.64, 165.32 MHz |
| LUT4 after synthesis (logic + 2 x CCU2C) | 3,736 (2,580 + 1,156) | 3,552 (2,396 + 1,156) |
| TRELLIS_COMB after packing | 3,994 | 3,810 |
| TRELLIS_FF | 2,149 | 2,288 |
| DP16KD | 7 | 7 |
| `make builder-test` | 17 passed, 0 failed | 17 passed, 0 failed |

Both columns come from `runs/ooc_builder/run.sh` with `OUT` in a private build folder, before
with the default seeds and after with `SEEDS="1 2 3 4"`, on the same `ring_writer.sv` and
`sdram_ctrl.sv`. The after run exits with status 1. Its remaining paths are

    seed 1, 2   crossing.record_fifo.memory (block RAM, 4.3 ns clock to output) -> crossing.mem_data
    seed 3      controller.refresh_owed -> controller arbitration -> reader request pointer (read accept)
    seed 4      controller.refresh_owed -> controller.timer

An intermediate run, without the merge's output register and the reader's last-position
register, gave 168.41 and 162.60 MHz for `clk_core` and 167.64 and 170.47 MHz for `clk_mem` on
seeds 1 and 2, then 164.72 MHz (`ring_writer` patch state) on seed 3. Its seed 2 `clk_core` path
ended at the record FIFO's write data (6.15 ns), which the output register removes.

The unit testbench gave the same counts in every case before and after, and every planted checker
still failed. With this RTL `make top-smoke` ended with `3 passed, 0 failed` and
`make -f flow/flow.mk lint` was clean. `make mac-test` ended with `18 passed, 0 failed`, and it
holds none of the changed files. `udp_tx.sv` is unchanged, so `runs/ooc_mac` was not rerun.

## SDRAM controller arbitration

The routed whole-device image of variant B missed `clk_mem` at 114.14 MHz. Its worst path (8.76
ns) ran from the controller's refresh count through the timer test and the write choice to
`write_accept`, on into the read choice and a carry chain, and ended at the bank register of the
ACTIVE command. The out-of-context run above missed on seeds 3 and 4 in the same arbitration and in
the read accept into the reader's request pointer. In every case the accept was combinational from
the state, the timer, the refresh count and both requests, and the ring writer and reader fed it
into their own adders in the same cycle.

The controller now decides a cycle ahead and keeps the decision in registers.

* The refresh timer and the owed count carry registered zero flags (`refresh_tick`,
  `refresh_due`), and the command timer carries `timer_zero` and `timer_low` (at most 1). Every
  load sets them to the constant that fits the loaded value, so they follow the timers exactly.
* The choice is made in IDLE while the timer reads 1 or 0. The next state, GRANT, drives
  `write_accept` or `read_accept` straight from a register and issues ACTIVE.
* The bank, row, column and count of the chosen request are registered every cycle, and GRANT
  loads the command registers from them, so no multiplexer or adder follows the decision.

After a precharge or a refresh ACTIVE leaves in the same cycle as before, because the choice is
made one cycle earlier. A request that reaches an idle controller is accepted one cycle later than
before. A refresh that falls due in the cycle of a choice waits for the end of that block. Both
requests and their fields are held until the accept, so the values chosen are the values accepted.
The timing rules of the SDRAM, the refresh interval, the reset sequence and its cycle counts are
unchanged.

A one-off testbench (not committed) ran the old and the new controller side by side for 2,000,000
cycles with both requests raised again at once after every accept. Both issued 7,487 ACTIVE and
2,072 REFRESH commands, so back-to-back blocks lose no cycle and the SDRAM efficiency of the
budgets chapter stands. The controller placed alone at 250 MHz (out of context, seeds 1 to 3)
rose from 214.41, 209.69 and 212.77 MHz to 243.13, 235.57 and 234.52 MHz.

| Figure | Before | After |
|---|---|---|
| `clk_core` Fmax, seeds 1 to 4 | 150.20, 155.71, 152.23, 149.75 MHz | 148.59, 153.00, 152.39, 153.96 MHz |
| `clk_mem` Fmax, seeds 1 to 4 | 166.86, 166.36, 164.64, 165.32 MHz | 167.87, 166.58, 159.49, 157.11 MHz |
| LUT4 after synthesis (logic + 2 x CCU2C) | 3,552 (2,396 + 1,156) | 3,512 (2,356 + 1,156) |
| TRELLIS_COMB after packing | 3,810 | 3,770 |
| TRELLIS_FF | 2,288 | 2,327 |
| DP16KD | 7 | 7 |

Both columns come from `runs/ooc_builder/run.sh` with `SEEDS="1 2 3 4"` and `OUT` in a private
build folder, and both exit with status 1. No `clk_mem` critical path of the after run passes
through the controller. Seeds 3 and 4 now fail in the ring writer, on seed 3 from the patch
pointer's adder into the patch job registers and on seed 4 from the patch readiness test into the
same registers:

    seed 3  Source writer.job_patch_..._TRELLIS_FF_Q.Q  (ring_writer.sv, patch pointer adder)
            setup 0.00 6.27 ... 2.12 ns logic, 4.15 ns routing
    seed 4  Source writer.patch_in_sdram_ready_..._TRELLIS_FF_Q.Q
            setup 0.00 6.36 ... 1.48 ns logic, 4.89 ns routing

An earlier form of the change, with the timer flags written as `timer <= 1` and `timer <= 2`,
synthesized six more CCU2C and gave 160.72, 165.67, 167.70 and 160.44 MHz, with every seed's
worst path in the ring writer's input decode or in the crossing's advance. The seed-to-seed spread
of these paths is larger than the gain in the controller.

With the new controller `make builder-test` ended with `17 passed, 0 failed`, its SDRAM model
reporting no timing violation and every planted checker still failing, `make top-smoke` with
`3 passed, 0 failed`, `make -f tb/top/top.mk TOP_PARALLEL=6 top-long` with `25 passed, 0 failed`,
and `make -f flow/flow.mk lint` was clean. The test benches were not rerun on the old controller
in this step.

## Relock marker and quiet-link timeout

The merge now notes a quadrant as down at a link-down marker and as up at a relock marker, and its
fragment timeout and link-down decision wait for a silent path. That takes a count of events and
one of markers in flight per quadrant (10 bits each), a 16-cycle stretch of the receiver's link
activity and a registered silent flag, which feeds the timer enable and the link-down test.
`builder_ooc.sv` gained the `link_active` input. The run is `runs/ooc_builder/run.sh` on the
sources of this change, seed 1 with the default `OUT` and seed 2 with `OUT=build/builder_rtl/ooc2`,
one at a time.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| `clk_core` Fmax | 153.66 MHz, pass | 151.19 MHz, pass |
| `clk_mem` Fmax | 157.38 MHz, fail | 165.59 MHz, fail |
| LUT4 and CCU2C after synthesis | 2,512 and 630 | 2,512 and 630 |
| TRELLIS_COMB after packing | 4,078 | 4,078 |
| TRELLIS_FF | 2,419 | 2,419 |
| DP16KD | 7 | 7 |

`clk_core` keeps more than 25 % above 120 MHz. Neither `clk_mem` miss passes through the merge.
Seed 1 misses in the ring writer's patch logic (`writer.patch_in_sdram` into the patch registers),
as seeds 3 and 4 did above, and seed 2 on the crossing's path from the record FIFO's block RAM
output (`crossing.record_fifo.memory`, 4.26 ns clock to output), named under Open below. The
resource figures include whatever changed in the crossing and the ring writer since the last run
above, so they do not isolate the merge. A first form with 6-bit marker counts gave 147.91 and
152.67 MHz for `clk_core` and 160.82 and 162.10 MHz for `clk_mem`, both misses on the record FIFO
path.

## Crossing output stage and ring writer flags

On the sources of commit fb6eb32 `clk_mem` missed 166 MHz on seeds 1 and 2 (163.80 and 165.40
MHz). Both worst paths ran from the record FIFO's block RAM, read without its output register, through
the crossing's choice between the spare entry and the FIFO word into the output register:

    clk-to-q  4.26  ... Source crossing.record_fifo.memory ... DOB..
    ...       setup ... Source crossing.mem_data ... (core_to_mem.sv, output register)

The FIFO word now goes straight into a stage register in `core_to_mem.sv`, and the output
register and its spare entry are the library's skid buffer (`rtl/lib/skid.sv`) behind the stage.
The FIFO is read while the stage is empty or moves into the skid buffer, whose ready is a
register, so neither the writer's ready nor a multiplexer follows the block RAM. A word reaches
the ring writer one `clk_mem` cycle later than before, and one word per cycle still passes. Stage
and skid buffer are flushed with the FIFO on a core or memory reset as the output register was.

The worst paths then moved into the ring writer, one after the other, and each was cut at its
cause:

| Worst path of the run before the step | Step |
|---|---|
| close state and header count in the input decode into the ready, which enables the skid buffer's output register (163.69 MHz, seed 2) | `input_open`, a register equal to `close_state == CLOSE_IDLE && header_left == 0`, is the only state the ready sees |
| patch pointer compare of `CLOSE_BUFFER` (an 8-bit carry chain) into the job and flushed pointer registers (153.49 and 150.90 MHz) | `patch_flushed` and the patch job length `patch_words` are registered, because both inputs stand still from the decision in `CLOSE_WAIT` on |
| 24-bit difference of the committed and flushed pointers into the 24-bit choice of the visible end (163.96 and 164.91 MHz) | the sign and both pointers are registered, and the visible end is chosen a cycle later from the held values |
| idle flush tests (`idle_count` against `IDLE_FLUSH_CYCLES`, the fill column against zero) into the job enables (164.18 MHz) | `idle_full` and `row_partial`, registers equal to the two tests |
| `$signed(committed - flushed) > 0`, which needs a zero test of the 24-bit difference, into `commit_ahead` (164.15 MHz) | the sign of `flushed - committed` alone, because the pointers never lie half a ring apart |

The visible end now lags the committed and flushed pointers by one more cycle. It is the earlier
of two values taken in the same cycle, so the reader never sees a word that is neither committed
nor flushed. The idle flush waits one cycle longer for `idle_full` to follow the count. No other
decision of the writer changes its cycle.

`input_open`, `idle_full` and `row_partial` stand for combinational tests, so the unit testbench
now counts every `clk_mem` cycle outside the memory reset in which one of them differs from its
test, and fails with `ring writer flags wrong in N cycles`. The check fails on a bad register:
with `input_open` reset to 0 the `ordered` case ended with `builder_tb: 56 passed, 1 failed` (one
cycle wrong), and with `idle_full` one count early the `ring` case ended with `FAIL: ring writer
flags wrong in 8 cycles`. Both were undone.

Last, the ring writer's record, header and job fields lost their reset (clocks and resets
chapter), which takes 202 of the writer's 472 flip-flops off the memory reset. Their loads moved
into a process of their own, and the job starts became three named conditions (`patch_job`,
`row_job`, `idle_job`) shared by that process and the job state.

| Figure | Before (fb6eb32) | Registered tests | Fields without reset |
|---|---|---|---|
| `clk_mem` Fmax, seeds 1 and 2 | 163.80, 165.40 MHz, fail | 178.35, 185.36 MHz | 166.92, 179.86 MHz |
| `clk_mem` Fmax, seeds 3 and 4 | | 178.35, 180.08 MHz | 186.92, 179.79 MHz |
| `clk_core` Fmax, seeds 1 to 4 | 148.24, 157.08 MHz (1, 2) | 150.88, 150.29, 149.41, 143.64 MHz | 150.72, 140.51, 151.13, 141.00 MHz |
| LUT4 after synthesis (logic + 2 x CCU2C) | 3,542 (2,386 + 1,156) | 3,555 (2,387 + 1,168) | 3,559 (2,391 + 1,168) |
| TRELLIS_COMB after packing | 3,800 | 3,817 | 3,821 |
| TRELLIS_FF | 2,327 | 2,421 | 2,420 |
| DP16KD | 7 | 7 | 7 |
| memory reset loads of the ring writer | 472 | 472 | 270 |

The before column is `runs/ooc_builder/run.sh` on an export of commit fb6eb32, the other two
`runs/ooc_builder/run.sh` with `SEEDS="1 2"` and `SEEDS="3 4"`, each of which exits with status
0. The last column is the sources of this change. Its seed 1 passes by 0.6 %, on a path from
the writer's close state through the job start conditions into a job register's enable (5.99 ns,
4.70 ns of routing), and the same sources leave 8 to 13 % on seeds 2 to 4. Seed 2 ends in the
ring reader, from a header word through the record length compare of its header check. With the registered tests
alone the worst paths were the ring reader's block size (seed 1) and the row buffer's block RAM
output through the patch select into the SDRAM write data (seed 2). `make -f tb/unit/builder/builder.mk builder-test` ended with
`builder-test: 17 passed, 0 failed`, every planted checker still failing, and
`make -f tb/top/top.mk top-smoke` with `3 passed, 0 failed`. The whole-device build was not run
again.

## Open

`clk_core` meets 120 MHz on seeds 1 to 4 with at least 17 % margin, and `clk_mem` meets 166 MHz
on seeds 1 to 4, seed 1 by only 0.6 % (last section). The whole-device run has not been repeated with
this RTL, so its `clk_core` and `clk_mem` figures there are not known.

The design uses 3,559 LUT4 (last run above) against the 2,600 planned, a missed resource target. The register
stages cost about as many logic LUTs (input muxes of the head, patch and buffer registers) as the
shared subtraction, the count-down timeout and the equality tests saved in carry LUTs. The event
number comparisons stay 32 bits wide, because the event builder chapter compares event numbers
as serial numbers over the whole 32 bits, and the counters stay 32 bits, as the interface chapter
requires. The four 32-bit counters alone take 64 CCU2C. The restart adds two 32-bit registers
(last record opened, next event number). The seven DP16KD are four fragment queues, the record
FIFO, the row buffer and the reader FIFO, within the eight planned.

The merge restarts one above the last start word that the crossing took, not one above the last
record that the ring writer opened. The two differ when a core reset flushes a start word that is
still in the crossing, which happens while the writer closes the previous record or waits for ring
space. That event then gets no record. The exact rule needs the writer's last event number carried
back into `clk_core`, which is a new crossing and new ports on the merge and the crossing.

A restart opens one record for every number between the last record and the lowest head, so a
front end whose event number jumps far ahead right after a core reset would make the merge write
as many records of three words.

The timeout is now taken when a record opens, where it was compared with the live register value
before. This is the register rule of the interface chapter (a new value applies at the next event
boundary).

Hold, the routed delay bounds of the crossings and the `clk_mem_shift` to `clk_mem` transfer were
not checked, because they belong to the full build. `io_check.sh` was not rerun, because
`sdram_phy.sv` is unchanged. The smoke test is a block test with fragment words made up for it,
and it was not rerun on the fixed RTL, whose comparison with the reference model is the unit
testbench above.
