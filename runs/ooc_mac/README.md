# MAC, UDP transmit and register bus, out-of-context timing

The fabric part of the Ethernet shell (`mac_fabric`: receive filter, command staging and FIFO,
ARP handshake, register command decoder, register master, receive-domain target, reply FIFO, UDP
transmitter and frame generator) is synthesized with `synth_ecp5` and placed and routed alone on
the LFE5U-85F-8BG554 with nextpnr-ecp5 in out-of-context mode. The clocks are constrained a third
above their running frequencies: `clk_rx` and `clk_mem` at 166 MHz, `clk_ctrl` at 66.7 MHz
(`clocks.py`). The run is

    SEEDS="1 2" runs/ooc_mac/run.sh

which lints `mac_top` (fabric plus the RGMII I/O wrappers) with `verilator --lint-only -Wall`
against the Yosys ECP5 black-box cells, synthesizes `mac_fabric` once and runs one nextpnr-ecp5
per seed side by side with `--85k --package CABGA554 --speed 8 --out-of-context --placer static
--threads 1`. `SEEDS` defaults to 1. Neither `--timing-allow-fail` nor `--lpf-allow-unconstrained`
is used, so the script fails while any clock of any seed misses its target or a log is missing.
The thread count does not change the result: the first-round design gives the same figures with
one and with two threads.

`rgmii_rx` and `rgmii_tx` (DELAYG, IDDRX1F, ODDRX1F) are linted but not placed, because their
primitives belong in the I/O logic next to a pin.

`lint.vlt` waives five messages. The boot counter samples the control reset as data, on purpose,
to count its releases (SYNCASYNCNET). Two FIFO status outputs are left open because the room
checks use the levels (PINCONNECTEMPTY). The receive domain has no writable register, so the
target's write data is unused, and bits 30:16 of an access word are reserved and ignored
(UNUSEDSIGNAL).

## First round

The first run failed on both 125 MHz clocks (103.34 MHz for `clk_rx`, 117.37 MHz for `clk_mem`).
Five further runs moved the command room check onto registered operands, ended the block RAM
outputs of the record buffer at a register, turned the header end, payload presence and last word
into flags, made the receiver's payload counter a down-counter, set `no_rw_check` on the memories
and let the buffer fill follow a pop one cycle late. The round ended at 153.07 MHz for `clk_rx`
and 129.07 MHz for `clk_mem` on seed 1.

## Second round

The paths named below were read from the nextpnr critical path reports, with each cell traced
back to its source line through the `src` attributes of the synthesized netlist.

The receiver compared every byte with a field chosen by an 11-bit position, so the next state of
`arp_match`, `ip_match` and the destination flags went through the position decode, a byte
multiplexer of the own address, the comparison and a priority chain of up to ten cases
(ten LUT levels). The receiver now keeps the last four bytes in a shift register and compares
whole fields with registered comparators (own MAC and broadcast after byte 5, own IP, the ARP and
IPv4 constants, the command port). Each check takes its comparator two positions after the last
byte it covers. The header checksum is folded in the frame, the lengths are prepared one byte
after they arrive, and the FCS check is registered in `CHECK`, so `DECIDE` reads flags only. The
checksum test reduces to `folded == 0x0FFFF` because a fold above 0xFFFF is at most 0x1000E.

On `clk_mem` each fix exposed the next path. The figures are seed 1 after routing:

| Run | `clk_mem` | Critical path |
|---|---|---|
| first round | 129.07 MHz | reply FIFO level (Gray decode, subtraction) into the reply room check |
| 1 | 133.12 MHz | frame generator ready through the reply FIFO pop into its block RAM |
| 2 | 135.30 MHz | header byte multiplexer (64 positions, two frame kinds) into the frame generator |
| 3 | 155.91 MHz | reply FIFO block RAM (4.10 ns clock to output) through the word count adder |
| 4 | 156.45 MHz | reply FIFO block RAM through one LUT into the descriptor and payload registers |
| 5 | 170.59 MHz | pass (seed 2 159.64 MHz, header word lookup into the header register) |

The reply FIFO's level, data word, first-word mark and valid flag are now registered before any
logic, and the room check takes two further cycles, which the four settling cycles after every
frame cover. The descriptor words of a reply are taken from that register, one cycle
behind the pops, so the descriptor state takes five cycles instead of four. The record buffer
output gets a second register, which the four cycles between payload loads allow. The frame
generator's ready is registered from its next state. The header is built from 32-bit words, each
looked up a word ahead and loaded with the last byte of the word before, so a byte comes from a
four-way multiplexer. The record offset adds the datagram's word count instead of the payload
length less four.

On `clk_rx` the staging RAM of the command path fed the FIFO word multiplexer directly (4.10 ns
clock to output). The staging RAM is now read two cycles ahead into a plain register. The
command room check compares the registered FIFO level with a limit prepared from the word count,
instead of adding both and comparing.

The record buffer's ready towards the ring reader is now a register. It keeps room for one word
and one descriptor, so the buffer takes at most 511 words and 15 records where it took 512 and 16.

## Results

All columns come from `SEEDS="1 2" runs/ooc_mac/run.sh`, on the first-round sources (the script
exits with status 1) and on the final sources (status 0). The final run reports

    seed 2
    Info: Max frequency for clock 'clk_ctrl': 110.38 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock   'clk_rx': 167.70 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock  'clk_mem': 184.50 MHz (PASS at 166.00 MHz)

| Figure | Seed 1, first round | Seed 2, first round | Seed 1, final | Seed 2, final |
|---|---|---|---|---|
| `clk_rx` Fmax | 153.07 MHz, fail | 156.25 MHz, fail | 168.95 MHz, pass | 167.70 MHz, pass |
| `clk_mem` Fmax | 129.07 MHz, fail | 128.12 MHz, fail | 178.16 MHz, pass | 184.50 MHz, pass |
| `clk_ctrl` Fmax | 113.15 MHz, pass | 114.51 MHz, pass | 111.63 MHz, pass | 110.38 MHz, pass |

| Resource | First round | Final |
|---|---|---|
| LUT4 | 2,676 | 2,699 |
| CCU2C | 574 | 566 |
| TRELLIS_COMB after packing | 4,268 | 4,263 |
| TRELLIS_FF | 2,463 | 2,720 |
| DP16KD | 5 | 5 |
| TRELLIS_DPR16X4 | 14 | 14 |

The intermediate runs 1 to 5 gave 162.02, 179.89, 174.19, 161.03 and 169.43 MHz for `clk_rx` on
seed 1, and 160.54, 169.66, 174.43, 148.92 and 161.79 MHz on seed 2.

## Behaviour

The transmitted frames and the command words written into the command FIFO were compared byte
for byte with the first-round design in the Verilator smoke simulation of `mac_top` (one ARP
answer, four replies, three event datagrams) and found equal. The receiver was compared cycle by
cycle with the first-round receiver on 20,005 frames (ARP requests and commands, with single
bytes changed, frames cut short and RX_ER), with no difference in any output pulse or accepted
field. A receiver with its ARP target check moved by one position was caught by that comparison
on 3,983 frames. Neither comparison is committed, because it needs the first-round sources.

Three differences are intended:

* A frame shorter than 46 bytes including the FCS is never accepted as a command. The first-round
  receiver accepted a 40-byte IPv4 frame with a total length of 22, a good header checksum and
  FCS bytes that matched the command port, and passed on a command length that was never received
  in that frame. Such a frame was built and is now counted as an unknown destination.
* The UDP and IPv4 length checks no longer wrap at 16 bits, so a UDP length of 65,516 or more
  cannot pass them.
* The sender fields of a dropped frame can hold other values, because the destination address now
  passes through the same shift register. They are read only when a frame is accepted.

## Restart flag after a switch-on

The control reset case of the top-level testbench found that the datagram restart flag (D0 bit 18)
was set only by a memory reset. After the control reset cleared STREAM_CONTROL and the host set it
again, the first datagram went out without the flag. `udp_tx` now holds the flag set while
`stream_enable` is low and clears it when an event datagram is taken, where it used to clear it
when the datagram ended. The set wins over the clear, because a datagram can still be taken in the
cycle in which the stream stops (its go flag is one cycle old), and the next datagram must then
carry the flag. The sequence number still restarts from 0 only at a memory reset.

| Run | Before | After |
|---|---|---|
| `make -f tb/top/top.mk top-long` | 10 passed, 2 failed (A-control_reset, B-control_reset) | 12 passed, 0 failed |
| `clk_mem` Fmax, seeds 1 to 4 | 178.16, 184.50, 177.75, 176.62 MHz | 186.12, 180.31, 171.50, 180.73 MHz |
| `clk_rx` Fmax, seeds 1 to 4 | 168.95, 167.70, 176.74, 174.03 MHz | 172.71, 161.58, 159.74, 166.97 MHz |
| `clk_ctrl` Fmax, seeds 1 to 4 | 111.63, 110.38, 109.52, 109.64 MHz | 107.93, 110.75, 101.96, 111.17 MHz |
| LUT4, PFUMX, TRELLIS_FF | 2,699, 296, 2,720 | 2,692, 290, 2,720 |

The timing columns come from `SEEDS="1 2" runs/ooc_mac/run.sh` and `SEEDS="3 4" runs/ooc_mac/run.sh`
on the committed MAC sources, once as they were and once with only `udp_tx` changed. The before
column of the testbench row is the top-level testbench record, and A-control_reset alone, run again
on the committed sources, still ends with `37 passed, 1 failed` on the restart check. The after run,
on the committed sources with only `udp_tx` changed, took 5 min 15 s on four cores and ended with

    A-control_reset: top_control_reset: 38 passed, 0 failed
    B-control_reset: top_control_reset: 38 passed, 0 failed
    12 passed, 0 failed

`clk_mem` meets 166 MHz on every seed, and lint is clean. The script still exits with status 1,
because `clk_rx` misses on seeds 2 and 3 (161.58 and 159.74 MHz). The logic of that domain did not
change. Its critical path is the command FIFO level named under Open (seven LUT levels of Gray
decode in `async_fifo`, then the subtraction), and its delay follows the placement of the changed
netlist. This miss stays listed until the decoded pointer is registered inside the library FIFO.

A standalone bench of `udp_tx` (not committed) stopped the stream between two datagrams of a record
and in the cycle in which a datagram was taken. The changed transmitter set the flag on the next
datagram in both cases (14 passed, 0 failed), and the previous one failed both checks
(12 passed, 2 failed). A switch-off shorter than one round trip of the `clk_mem` configuration copy
can be missed entirely, because the copy takes snapshots of STREAM_CONTROL and can skip a short low
value. No test covers that case.

## Register path under domain resets

The Ethernet shell unit testbench found two faults in the register path.

A receive reset stalled the command that was executing. The command FIFO had the receive reset on
its write side, and a reset on either side of the library FIFO empties it, so the rest of the
command vanished. The decoder then answered the missing accesses with address 0 and status 1 once
the next command's first word arrived, and waited indefinitely without one. The FIFO write side now
takes the control reset instead, and the copy from the staging banks into the FIFO is reset with
that write side. A receive reset therefore loses only the frame being received, and a command
whose FCS has been checked is always copied whole. The dropped-command pulse moved into the
receive-domain block, so a command that arrives during a control reset is still counted.

A control reset a few nanoseconds after a request raised it invented an access. The reset cleared
the address and write bits together with the request, while the target's synchronizer already held
the request high, and the target performed a read of offset 0. The master now loads the address,
write flag and data only in the cycle that raises the request and keeps them out of the reset. The
target samples the bus only while it still sees the request low and performs the access only after
seeing the request in two consecutive cycles. That costs one target cycle, so the master now raises
the request straight from `IDLE` when the domain's acknowledge is already low, which saves one
`clk_ctrl` cycle.

| Run | Before | After |
|---|---|---|
| `make -f tb/unit/mac/mac.mk mac-test` | 14 passed, 4 failed | 17 passed, 1 failed |
| errors | 102 passed, 3 failed | 119 passed, 0 failed |
| reset_access_rx | 3 passed, 41 failed | 684 passed, 0 failed |
| reset_access_ctrl | 718 passed, 6 failed | 724 passed, 0 failed |
| release_rx | 43 passed, 33 failed | 43 passed, 33 failed |
| `clk_rx` Fmax, seeds 1 and 2 | 172.71, 161.58 MHz | 171.70, 154.49 MHz |
| `clk_mem` Fmax, seeds 1 and 2 | 186.12, 180.31 MHz | 169.12, 180.70 MHz |
| `clk_ctrl` Fmax, seeds 1 and 2 | 107.93, 110.75 MHz | 114.29, 113.46 MHz |

Both testbench columns ran on the working tree with the restart flag fix in `udp_tx`, so `stream`
passes in both. The before timing column is the one from the previous section. The after column
comes from `SEEDS="1 2" runs/ooc_mac/run.sh` with its output directory moved to a private build
directory, and it ends with

    seed 2
    Info: Max frequency for clock 'clk_ctrl': 113.46 MHz (PASS at 66.70 MHz)
    ERROR: Max frequency for clock   'clk_rx': 154.49 MHz (FAIL at 166.00 MHz)
    Info: Max frequency for clock  'clk_mem': 180.70 MHz (PASS at 166.00 MHz)

`clk_rx` misses 166 MHz on seed 2. On both seeds the critical path is again the command FIFO level
(the Gray decode and subtraction in `async_fifo`) into the room check's level register. A run with
the FIFO write reset tied low, which removes the OR gate from the copy's reset net, gave 149.30 and
157.46 MHz, so that variant was not kept. The miss stays listed under Open.

`release_rx` cannot pass as written. It holds the receive domain in reset while the command frame is
sent, so the frame is lost as the clocks and resets chapter requires, and it reads receive registers
0x4010 and 0x4011, which the interface chapter does not define (status 3). A private copy of the
testbench that asserts the receive reset after the command has reached the control domain and reads
0x4000 and 0x4001 gave `release_rx: 232 passed, 0 failed` on these sources. The committed testbench
was not changed. The planted-fault run of the unit testbench and a four-state run were not repeated.

## Registered command FIFO level

The `clk_rx` misses came from the write level of the command FIFO. `async_fifo` decoded the
synchronized read pointer from Gray code and subtracted it from the write pointer in one cycle, so
the path from the synchronizer into the room check's level register ran through seven LUT levels
and a carry chain. The library FIFO now has two parameters, `REGISTERED_WRITE_LEVEL` and
`REGISTERED_READ_LEVEL`, that put a register after the decode of the far pointer on that side.
Both default to off, so every other instance elaborates to the same logic as before. The level
then trails the far side by one more cycle. A write level can only read high, and never above
the depth, because `write_full` still compares the synchronized pointer. A read level can only
read low, and never below zero.

`mac_command` sets `REGISTERED_WRITE_LEVEL` on the command FIFO. The room check counts its own
writes without the extra delay, because the write pointer itself is not delayed, so the hold-off
of four cycles after a copy is unchanged. Words that `reg_cmd` frees reach the check one
`clk_rx` cycle later, which can only refuse a command that would just have fitted. The read
level towards `reg_cmd` on `clk_ctrl` stays unregistered.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `clk_rx` Fmax, before | 171.70 MHz | 154.49 MHz, fail | 162.13 MHz, fail | 159.80 MHz, fail |
| `clk_rx` Fmax, after | 183.15 MHz | 171.59 MHz | 180.73 MHz | 171.09 MHz |
| `clk_mem` Fmax, before | 169.12 MHz | 180.70 MHz | 186.12 MHz | 172.44 MHz |
| `clk_mem` Fmax, after | 171.67 MHz | 187.30 MHz | 181.98 MHz | 160.23 MHz, fail |
| `clk_ctrl` Fmax, before | 114.29 MHz | 113.46 MHz | 108.80 MHz | 108.78 MHz |
| `clk_ctrl` Fmax, after | 112.44 MHz | 112.07 MHz | 111.47 MHz | 110.50 MHz |

| Resource | Before | After |
|---|---|---|
| LUT4 | 2,731 | 2,715 |
| CCU2C | 566 | 566 |
| TRELLIS_FF | 2,730 | 2,740 |

Both columns come from copies of `run.sh` that differ only in their output directory, with
`SEEDS="1 2"` and then `SEEDS="3 4"`, the before column on the sources without this change. The
after runs end with

    seed 4
    Info: Max frequency for clock 'clk_ctrl': 110.50 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock   'clk_rx': 171.09 MHz (PASS at 166.00 MHz)
    ERROR: Max frequency for clock  'clk_mem': 160.23 MHz (FAIL at 166.00 MHz)

`clk_rx` meets 166 MHz on all four seeds, with 3.1 % margin at worst. Its critical path is now
inside the receiver on every seed (eight LUT levels within the frame state block of `mac_rx`),
and the command FIFO no longer appears in it. This closes the first item under Open for
`clk_rx`. The script still exits with status 1 on seeds 3 and 4, because `clk_mem` misses on
seed 4. Its logic did not change. The failing path lies inside `udp_tx`, from its frame state
register through the header word lookup into the header register, and its delay follows the
placement of the changed netlist, as it did after the restart flag fix.

`make -f tb/unit/mac/mac.mk mac-test` still ends with `17 passed, 1 failed`. `errors`,
`reset_access_rx`, `reset_access_ctrl` and `release_rx` end at the counts of the previous section,
and `release_rx` is the one failure. `make link-rx-test builder-test` ends with `20 passed,
0 failed` and `builder-test: 17 passed, 0 failed`, and `make -f flow/flow.mk lint` is clean for
both variants.

A standalone bench (not committed) ran a 16-word FIFO with both parameters set beside one with
neither, on the same stimulus, with unrelated clocks and a reset of each side in mid-traffic, over
40 seeds of clock periods. The full flags, data and valid flags were equal, the registered write
level was never below the other nor above 16, and the registered read level was never above the
other. With the decoded read pointer planted one word ahead, the same bench reported 2,252 errors
on its first seed. The planted-fault run of the unit testbench was not repeated.

## Header lookup in two steps and the reply level

In the routed whole-device build of variant B (nextpnr-ecp5, router2) `clk_mem` reached 104.0 MHz
against 125 MHz. Its worst path, 9.62 ns with 8.32 ns of routing, ran from a flip-flop whose
name yosys derived from `reply_fifo.read_valid` through one LUT, a 4.63 ns net and five LUTs of
`header_next` into the header register. The netlist of this run shows that flip-flop to be a bit
of `position` in `udp_tx` (its D input comes from the `position + 1` adder), so the reply FIFO
is not on the path. `position[5:2]` selected one of 14 header words in a single 32-bit
multiplexer ahead of `header_ahead`, and the select fanned out to every bit of it.

The lookup now takes two cycles. Words 0 to 7 and 8 to 13 are selected by `position[4:2]` into
`header_lower` and `header_upper`, and `position[5]`, registered beside them, picks the half
for `header_ahead`. A word is loaded into `header_word` at its fourth byte, and the index stays
the same for the four bytes, so the word that is loaded is the one it was before. The frames are
unchanged.

With the header path gone, both seeds showed the reply FIFO level as the worst `clk_mem` path
(6.24 and 6.34 ns), the Gray decode and subtraction named under Open. The reply FIFO now sets
`REGISTERED_READ_LEVEL`. The level then reads low by at most one cycle, which can only hold a
reply back by one `clk_mem` cycle, and the staleness that the settling state covers is unchanged
because `shown_pointer` is not delayed.

| Figure | Seed 1, before | Seed 2, before | Seed 1, after | Seed 2, after |
|---|---|---|---|---|
| `clk_mem` Fmax | 168.27 MHz | 178.92 MHz | 182.72 MHz | 184.98 MHz |
| `clk_rx` Fmax | 172.68 MHz | 171.17 MHz | 167.06 MHz | 177.30 MHz |
| `clk_ctrl` Fmax | 110.57 MHz | 115.79 MHz | 113.30 MHz | 115.73 MHz |

| Resource | Before | After |
|---|---|---|
| LUT4 | 2,719 | 2,712 |
| PFUMX | 306 | 296 |
| TRELLIS_FF | 2,760 | 2,835 |

Both columns come from copies of `run.sh` that differ only in their output directory, with
`SEEDS="1 2"`, the before column on the sources without this change. The header step alone, run
once without the level register, gave 160.31 and 157.85 MHz for `clk_mem`, because the level
path then placed worse. The after run ends with

    seed 2
    Info: Max frequency for clock 'clk_ctrl': 115.73 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock   'clk_rx': 177.30 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock  'clk_mem': 184.98 MHz (PASS at 166.00 MHz)

The worst `clk_mem` paths are now the Gray decode of the reply FIFO into its new level register
(5.47 ns, seed 1) and the payload load into the reply FIFO's read enable (5.41 ns, seed 2).
`clk_rx` did not change in logic and passes with 0.6 % margin on seed 1. The 75 added flip-flops
are the two header halves and the level register. `make mac-test` ended with `18 passed,
0 failed` and `top-smoke` with `3 passed, 0 failed`. The whole-device build was not run again.

## Frame field enables

In the routed whole-device build of variant B (run B4 of the place and route record) `clk_mem`
reached 108.03 MHz against 125 MHz. Its worst path, 9.26 ns with 8.20 ns of routing, had 5.53 ns
on one net into the clock enable of a register behind `upper_next` in `udp_tx`. The frame fields
(source and destination addresses, port, lengths, event number, variant and flags) were loaded
only in the `IDLE` cycle that chose a frame, so their enables combined the idle state with the
ARP pending flag, the reply and event decisions, and one state register drove them all. A
synthesis of `tmc_top` for variant B with `core_top` as a black box (not committed) shows that
register with 100 loads, 80 of them clock enables.

The fields now load in every idle cycle, so they also load in the cycle that starts a frame.
The destination MAC and IP are chosen by the ARP pending flag in their data path. A reply
overwrites its own fields in `DESCRIPTOR` as before, and the header end is set in `PREPARE` from
the frame kind. Six copies of the idle state, kept apart by a `keep` attribute, each enable one
group of at most 48 field registers. In the same synthesis the state register has 46 loads, two
of them clock enables, and no clock enable net of the transmitter has more than 48 loads. The
frames and every cycle count are unchanged.

| Figure | Seed 1, before | Seed 2, before | Seed 1, after | Seed 2, after |
|---|---|---|---|---|
| `clk_mem` Fmax | 182.72 MHz | 184.98 MHz | 170.15 MHz | 180.90 MHz |
| `clk_rx` Fmax | 167.06 MHz | 177.30 MHz | 167.70 MHz | 174.67 MHz |
| `clk_ctrl` Fmax | 113.30 MHz | 115.73 MHz | 107.78 MHz | 103.58 MHz |

| Resource | Before | After |
|---|---|---|
| LUT4 | 2,712 | 2,736 |
| CCU2C | 566 | 571 |
| TRELLIS_COMB after packing | 4,276 | 4,314 |
| TRELLIS_FF | 2,835 | 2,841 |

Both columns come from `SEEDS="1 2" runs/ooc_mac/run.sh`, the before column on the sources
without this change, and the after run exits with status 0:

    seed 2
    Info: Max frequency for clock 'clk_ctrl': 103.58 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock   'clk_rx': 174.67 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock  'clk_mem': 180.90 MHz (PASS at 166.00 MHz)

The worst `clk_mem` path of seed 1 now runs from a frame sequence register through seven LUTs of
the header word lookup into the header registers (5.88 ns, 4.21 ns of routing). Seed 2 ends on
the reply FIFO level as before. Out of context the change adds 38 packed logic cells, while the
black-box synthesis of the whole shell shows 22 LUT4 fewer, the same CCU2C count and 5 flip-flops
more. The two disagree in sign, so the change counts as neutral in area.

During a `mac-test` run a check that every idle copy equals the idle state was added to `udp_tx`
and reported no mismatch. It is not committed. `make mac-test` ended with `18 passed, 0 failed`,
and `top-smoke` with `3 passed, 0 failed`. The whole-device build was not repeated, so whether
`clk_mem` now meets 125 MHz there is not known.

## Transmitter registers without reset

Variant A's routed run A5 missed `clk_mem` (104.59 MHz against 125) on the memory reset, which
reached about 1,900 flip-flops on general routing (clocks and resets chapter). In this block the
memory reset had 916 loads, 751 of them in `udp_tx`. Most of those held frame data: the
addresses, ports, lengths and checksum sums of a frame, the payload word, the header lookup
pipeline and the look-ahead words behind the next datagram's decision.

These registers now have no reset. The frame fields move to a process of their own, loaded in
the same states and cycles as before, and the state machine keeps the state, step, kind,
position, lane, word counts, sequence number, restart flag, record offset and the flags. The
look-ahead words lose their reset, and the flags decided from them keep it. The clocks and resets
chapter gives the argument why no register without a reset is read before the control state has
loaded it. The frames and every cycle count are unchanged. In this block the memory reset now has
303 loads, 138 of them in `udp_tx`.

| Figure | Before (fb6eb32) | After |
|---|---|---|
| `clk_mem` Fmax, seeds 1 and 2 | 170.15, 180.90 MHz | 181.29, 188.54 MHz |
| `clk_rx` Fmax, seeds 1 and 2 | 167.70, 174.67 MHz | 183.96, 183.28 MHz |
| `clk_ctrl` Fmax, seeds 1 and 2 | 107.78, 103.58 MHz | 111.47, 115.79 MHz |
| LUT4 / CCU2C after synthesis | 2,736 / 571 | 2,723 / 571 |
| TRELLIS_COMB after packing | 4,314 | 4,301 |
| TRELLIS_FF | 2,841 | 2,840 |
| memory reset loads | 916 | 303 |

The before column is `SEEDS="1 2" runs/ooc_mac/run.sh` on an export of commit fb6eb32, which gave
the figures of the previous section again, and the after column the same command on the
sources of this change, one seed at a time. Both exit with status 0. The worst `clk_mem` path of
seed 1 now runs from the transmitter's state through four LUTs into the reply FIFO's read side,
and seed 2 from the record buffer's block RAM output into `buffer_data`. The `clk_rx` paths
did not change, so their gain is placement. `make -f tb/unit/mac/mac.mk mac-test` ended with
`18 passed, 0 failed`, the memory reset cases `reset_access_mem` and `release_mem` included, and
`make -f tb/top/top.mk top-smoke` with `3 passed, 0 failed`.

## Open

The remaining `clk_rx` path on both seeds starts at the read pointer synchronizer of the command
FIFO and runs through the Gray decode (seven LUT levels, a serial exclusive-or chain) and the
level subtraction of the library FIFO into the room check's level register. It leaves 1.0 to
1.8 % of margin at 166 MHz in the final runs, but the same path failed at 148.92 and 161.79 MHz on
seed 2 in runs 4 and 5, so the pass depends on placement. Registering the decoded pointer inside
the library FIFO would remove it, and the level would stay conservative with one more cycle of
delay. The reply FIFO level on `clk_mem` now has that register.

The block needs 4,263 packed logic cells against the 3,200 LUTs planned for the MAC, UDP and
registers, and this is still a missed resource target. The eight 32-bit counters that sit outside
every reset take 128 carry cells (256 logic cells). A shared incrementer for the three transmit
counters would save its carry cells but add a 32-bit three-way multiplexer of about the same
size, so it was not made. The second round added 257 flip-flops for the pipeline registers.

Hold, the cross-domain routed-delay bounds and the EBR placement on row 82 were not checked here,
because they belong to the full build. The smoke simulation and the comparisons ran on RTL only,
not on the netlist.

## Jumbo MTU

The MTU register now takes 576 to 9,000 bytes. `udp_tx` carries the MTU, the datagram's word count
and the words left in 14 and 12 bits, its buffer grows from 512 to 1,024 words, and a datagram
longer than 1,020 words starts once 1,020 are in the buffer (event builder chapter, Transmit
buffer). `mac_rx` counts frame positions in 14 bits instead of 11, so that a jumbo command frame is
checked to its end and refused for its length. A first version kept every datagram whole in a
buffer of 2,560 words (five EBRs). Its synthesis gave 9 DP16KD, and its place and route was stopped
before the end, when the smaller buffer was chosen, so no timing figure exists for it.

| Figure | Before | Buffer of 2,560 words | Buffer of 1,024 words (kept) |
|---|---|---|---|
| DP16KD | 5 | 9 | 6 |
| LUT4 after synthesis | 2,736 | 2,873 | 2,755 |
| TRELLIS_FF | 2,841 | 2,867 | 2,859 |
| packed logic cells (TRELLIS_COMB) | 4,263 | 4,475 | 4,363 |
| clk_mem, seeds 1 and 2 | 170.2, 180.9 MHz | not routed | 190.48, 185.53 MHz |
| clk_rx, seeds 1 and 2 | 167.7, 174.7 MHz | not routed | 173.22, 168.72 MHz |

The other fields were checked at 9,000 bytes by reading the RTL. The datagram length field (D0 bits
15:0) holds up to 8,956, the record offset is kept in 16-bit words and sent as an 18-bit byte
offset, and the IP and UDP lengths are 16 bits. The IPv4 checksum adds the constant header words,
the total length (at most 9,000) and the source address into 18 bits, at most 0x2E837, and then the
destination address into 19 bits, at most 0x4E835, so no carry is lost before the fold. The
receiver's 14-bit position saturates at 16,383 bytes.

The kept column is `SEEDS="1 2" runs/ooc_mac/run.sh` on the sources of this change, which exits
with status 0:

    seed 1
    Info: Max frequency for clock 'clk_ctrl': 113.37 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock   'clk_rx': 173.22 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock  'clk_mem': 190.48 MHz (PASS at 166.00 MHz)
    seed 2
    Info: Max frequency for clock 'clk_ctrl': 108.99 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock   'clk_rx': 168.72 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock  'clk_mem': 185.53 MHz (PASS at 166.00 MHz)

Yosys maps the buffer as two EBRs of 1,024 by 18 bits side by side, so the worst `clk_mem` path on
both seeds is the EBR output into the buffer's second register (4.26 ns clock to output, 0.99 and
1.13 ns of routing), with no multiplexer between them. The worst `clk_rx` paths now end in the
receiver's position compares, into the clock enable of the address shift register (seed 1, 5.77 ns)
and through the carry chain of the frame length check (seed 2, 5.92 ns, 1.6 % of margin). The
MAC needs six EBRs, the budgets chapter's figure, and one more than before. On the same sources
`make pack-A` and `make pack-B` passed, with 201 and 150 DP16KD of 208 (200 and 149 on commit
098743b) and 63,756 and 52,674 packed logic cells.

The floorplan's top strip must now hold 4,363 + 1,200 = 5,563 logic cells
(`constraints/floorplan.txt` and the floorplan chapter). `python3 flow/floorplan.py` gives `shell
top logic cells 7872 sites, need 5563 PASS` and `11 passed, 0 failed`, and `make floorplan-test`
gives `14 passed, 0 failed`.

## Reply FIFO read enable from registers

The placed variant B missed `clk_mem` on seed 1 (120.9 MHz) on a path from the reply FIFO's write
pointer synchronizer through the empty compare, the transmitter's `load` and the FIFO's `fetch`
into the read clock enable of its block RAM (8.27 ns, 6.72 ns of it routing). The read enable
waited for the reader's ready, which the transmitter decodes from its own state.

The library FIFO has a new parameter, `REGISTERED_FETCH`, which the reply FIFO sets. The block
RAM's output then stands behind an output register and a spare register, and a word is fetched
whenever the FIFO is not empty and not all three hold a word. The read enable depends on the
pointers and the three valid flags only, and the reader's ready reaches fabric registers alone.
The FIFO keeps its read rate of one word a cycle, and a written word reaches `read_valid` one
`clk_mem` cycle later than before. `read_level` still counts every word not yet taken, so it
includes the two registers. Every other user of the FIFO keeps the direct read, whose logic is
unchanged.

| Figure | Before, seed 1 | Seed 1 | Seed 2 |
|---|---|---|---|
| `clk_mem` Fmax | 190.59 MHz | 173.25 MHz | 180.64 MHz |
| `clk_rx` Fmax | 162.44 MHz, fail | 157.23 MHz, fail | 157.31 MHz, fail |
| `clk_ctrl` Fmax | 110.14 MHz | 114.52 MHz | 113.65 MHz |
| TRELLIS_COMB | 4,350 | 4,407 | 4,407 |
| TRELLIS_FF | 2,858 | 2,926 | 2,926 |
| DP16KD | 6 | 6 | 6 |

The figures are from `SEEDS=1 runs/ooc_mac/run.sh` and `SEEDS=2 runs/ooc_mac/run.sh` on the
sources of this change, and the before column from the same command on a copy of commit e3cee0a
in the build area. The script exits with status 1 on all three runs because `clk_rx` fails at
166 MHz, already on the starting commit, on a path from the receiver's `mac_is_own` register.
This change does not touch `clk_rx`, and the miss stays open. The placed path does not appear out
of context. The worst `clk_mem` path is now the block RAM's output through the output register's
select (5.77 ns on seed 1, 4.26 ns of it the block RAM's clock to output), which is why `clk_mem`
is lower than before and still above 166 MHz.

`make mac-test` ended with `18 passed, 0 failed` on the sources of this change. `make
link-rx-test` (`31 passed, 0 failed`) and `make builder-test` (`22 passed, 0 failed`, the planted
faults included) cover the direct read of the other FIFOs. No test drives the
reply FIFO with the reader's ready held low for long stretches beyond what the MAC cases do, so the
spare register's full case is exercised only as far as those cases reach it.
