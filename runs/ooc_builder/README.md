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

## Open

`clk_core` meets 120 MHz on seeds 1 and 2. `clk_mem` misses 166 MHz on both (158.28 and
151.65 MHz), so the run still fails. Its next steps are a registered decode of the crossing's
output word (tag, abort and room decided one cycle ahead) and a registered arbitration in the SDRAM
controller. The running frequency of 125 MHz is passed with margin on both seeds.

The design uses 3,630 LUT4 against the 2,600 planned, a missed resource target. The register
stages cost about as many logic LUTs (input muxes of the head, patch and buffer registers) as the
shared subtraction, the count-down timeout and the equality tests saved in carry LUTs. The event
number comparisons stay 32 bits wide, because the event builder chapter compares event numbers
as serial numbers over the whole 32 bits, and the counters stay 32 bits, as the interface chapter
requires. The four 32-bit counters alone take 64 CCU2C. The seven DP16KD are four fragment
queues, the record FIFO, the row buffer and the reader FIFO, within the eight planned.

The timeout is now taken when a record opens, where it was compared with the live register value
before. This is the register rule of the interface chapter (a new value applies at the next event
boundary).

Hold, the routed delay bounds of the crossings and the `clk_mem_shift` to `clk_mem` transfer were
not checked, because they belong to the full build. `io_check.sh` was not rerun, because
`sdram_phy.sv` is unchanged. The smoke test is a block test with fragment words made up for it,
and no comparison with the reference model was run on this RTL.
