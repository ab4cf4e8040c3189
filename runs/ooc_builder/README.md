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
--threads 1`. The seeds are 1 and 2 unless `SEEDS` names others. Neither `--timing-allow-fail`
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

## Open

`clk_core` meets 120 MHz on seeds 1 and 2. `clk_mem` misses 166 MHz on both (159.95 and
155.91 MHz), so the run still fails. Its next step is a registered decode of the crossing's output
word in the ring writer (tag, abort and room decided one cycle ahead). The running frequency of
125 MHz is passed with margin on both seeds.

The design uses 3,703 LUT4 against the 2,600 planned, a missed resource target. The register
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
