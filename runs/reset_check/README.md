# Reset-crossing check on the present RTL

The reset-crossing check (test plan, Reset crossings) was run on the design sources of commit
b0d444a, which equal those of be84043, from an empty build folder:

    make reset-check
    make -f flow/flow.mk reset-check VARIANT=A
    make -f flow/flow.mk reset-check VARIANT=B

The self-test ended with `reset_check_test: 8 passed, 0 failed`. Both variants fail, so the suite
ends with `reset-check: 1 passed, 2 failed`, and the two runs are listed in
`tests/known_misses.tsv`. The generic netlist and the check together took 51 s for A and 31 s for
B when run side by side on a shared machine, with a peak of 0.58 GB. `make reset-check` took 105 s
alone and 124 s inside `make test`, which ended with `test: 4248 passed, 0 failed` and these two
known misses after 19.5 minutes on the shared machine.

## Results

Both variants give the same list, because every finding lies in the shell: 155 registers and
memory ports (1,682 bits) in 159 lines, as the register master's read data and status are reached
by three far resets each. The check classified every clock and every reset source, and found 99
synchronizer first stages in each variant.

| Far reset | Sampling clock | Registers | Bits |
|---|---|---|---|
| memory | `clk_core` | 40 | 417 |
| memory | `clk_ctrl` | 4 | 40 |
| core | `clk_mem` | 35 | 446 |
| core | `clk_link[q]`, each | 12 | 14 |
| core | `clk_ctrl` | 2 | 35 |
| control | `clk_mem` | 17 | 334 |
| control | `clk_rx` | 7 | 126 |
| control | `clk_core` | 2 | 113 |
| receive | `clk_ctrl` | 2 | 35 |
| receive | `clk_mem` | 2 | 80 |

Lines of variant A's report, one for each kind of finding:

    VIOLATION merge.record_valid (1 of 1 bits) clock clk_core reset memory: reset_mem -> reset_mem_ring -> crossing.record_fifo.read_reset_sync.stable -> crossing.write_blocked -> crossing.write_full -> record_ready -> merge.word_ready
    VIOLATION crossing.output_skid.out_data[34:0] (35 of 35 bits) clock clk_mem reset core: reset_core -> crossing.core_flush_sync.stable -> crossing.output_reset -> crossing.output_skid.spare_valid
    VIOLATION writer.fill_pointer[23:0] (24 of 24 bits) clock clk_mem reset core: reset_core -> crossing.core_flush_sync.stable -> crossing.output_reset -> crossing.output_skid.out_valid -> writer.put
    VIOLATION g_link[0].receiver.fabric.framer.room (1 of 1 bits) clock clk_link[0] reset core: reset_core -> g_link[0].receiver.fabric.link_fifo.read_reset_sync.stable -> g_link[0].receiver.fabric.blocked_unused -> g_link[0].receiver.fabric.link_fifo.write_pointer[0] -> g_link[0].receiver.fabric.write_level[0]
    VIOLATION g_link[0].receiver.fabric.link_fifo.memory write port 0 clock clk_link[0] reset core: reset_core -> g_link[0].receiver.fabric.link_fifo.read_reset_sync.stable -> g_link[0].receiver.fabric.blocked_unused -> g_link[0].receiver.fabric.link_fifo.write_pointer[0]
    VIOLATION g_link[0].receiver.fabric.framer.frame_open (1 of 1 bits) clock clk_link[0] reset core: reset_core -> g_link[0].receiver.fabric.reader.closing -> g_link[0].receiver.fabric.closing_sync.stable -> g_link[0].receiver.fabric.framer.write_kind[0]
    VIOLATION mac.fabric.transmitter.state[2:0] (3 of 3 bits) clock clk_mem reset control: reset_ctrl -> mac.fabric.reply_fifo.write_reset_sync.stable -> mac.fabric.reply_fifo.read_side_reset -> mac.fabric.reply_fifo.read_valid
    VIOLATION mac.fabric.commands.state[3:0] (4 of 4 bits) clock clk_ctrl reset memory: reset_mem -> reset_mem_mac -> mac.fabric.reply_fifo.read_reset_sync.stable -> mac.fabric.reply_fifo.write_blocked -> mac.fabric.reply_fifo.write_pointer[0] -> mac.fabric.reply_write_level[0]
    VIOLATION mac.fabric.command_stage.room (1 of 1 bits) clock clk_rx reset control: reset_ctrl -> mac.fabric.command_stage.fifo_reset -> mac.fabric.command_stage.fifo_full
    VIOLATION mac.fabric.master.read_data[31:0] (32 of 32 bits) clock clk_ctrl reset memory: reset_mem -> reset_mem_control -> mem_target.read_data[0]
    VIOLATION mac.fabric.arp.target_ip[31:0] (32 of 32 bits) clock clk_mem reset receive: reset_rx -> mac.fabric.arp_launch.request_ip[0]
    VIOLATION core_config.copy[111:0] (112 of 112 bits) clock clk_core reset control: reset_ctrl -> core_config.snapshot[0]
    VIOLATION to_core_request (1 of 1 bits) clock clk_core reset control: reset_ctrl -> mac.fabric.master.target_request[4]
    reset_check: FAIL: 155 registers sample a reset of another domain that they do not take (1682 bits)

## Causes

Each asynchronous FIFO lets the reset of either side clear the other side through a synchronizer
with an asynchronous set, so the full flag, the write level and the read valid change as soon as
the far reset is asserted. The registers of the neighbouring logic, which take only their own
domain's reset, sample these flags: the event builder behind the record FIFO, the ring writer
behind the crossing's output stage (cleared by `core_flush`), each link's framer and FIFO write
port behind the link FIFO, and the MAC's transmitter, command stage and command decoder behind the
reply and command FIFOs. The handshake crossings (register read data and status, the request
address that the ARP answer copies, the configuration snapshots) sample data that the far reset
clears. The core
boundary register `to_core_request` samples the register master's request on `clk_core` without a
synchronizer attribute.

The framer's `closing` findings come from `closing_sync`, whose asynchronous set the RTL states is
asserted only while `clk_link` is stopped. The check has no notion of a stopped clock and reports
them as well.

## Not checked

No RTL was changed in this run, so there is no result after a fix. The netlist is the generic one
of the check, not the `synth_ecp5` netlist used for place and route. A register that samples a
signal cleared by its own domain's reset without taking it is outside the rule and was not looked
for.

# Resets asserted from another domain, commit be0fe35

The check was extended with the rule within one domain (test plan, Reset crossings) and run on the
design sources of be0fe35 from an empty build folder (`make reset-check`). The self-test ended with
`reset_check_test: 12 passed, 0 failed`, and both variants fail, so the suite ends with
`reset-check: 1 passed, 2 failed`. The whole target took 87 s on the shared machine with a peak of
0.57 GB. Between domains both variants still find no violation.

## Results

Every domain reset except the control reset has a source on `clk_ctrl` at its synchronizer's
asynchronous input:

    reset reset_core of core is asserted between clock edges by register sequencer.hold_core
    reset reset_mem of memory is asserted between clock edges by register sequencer.hold_mem
    reset reset_rx of receive is asserted between clock edges by register sequencer.hold_rx
    reset g_link[0].receiver.fabric.link_reset_active of link 0 is asserted between clock edges by register g_monitor[0].monitor.link_reset, register sequencer.hold_link[0]

The registers of each such domain that sample a register cleared by the reset without taking the
reset are counted below. The link counts are those of each link.

| Domain | Reset | Registers A | Bits A | Registers B | Bits B |
|---|---|---|---|---|---|
| core | `reset_core` | 1,986 | 23,725 | 1,394 | 16,584 |
| memory | `reset_mem` | 80 | 1,544 | 80 | 1,544 |
| receive | `reset_rx` | 21 | 466 | 21 | 466 |
| link q, each | `link_reset_active` | 39 | 452 | 39 | 452 |
| total | | 2,243 | 27,543 | 1,651 | 20,402 |

Lines of variant A's report:

    VIOLATION g_link[0].receiver.fabric.framer.frame_open (1 of 1 bits) clock clk_link[0] own reset g_link[0].receiver.fabric.link_reset_active: g_link[0].receiver.fabric.link_reset_active -> g_link[0].receiver.fabric.up -> g_link[0].receiver.fabric.framer.link_open
    VIOLATION g_link[0].receiver.fabric.framer.write_pending (1 of 1 bits) clock clk_link[0] own reset g_link[0].receiver.fabric.link_reset_active: g_link[0].receiver.fabric.link_reset_active -> g_link[0].receiver.fabric.up -> g_link[0].receiver.fabric.framer.write_kind[0]
    VIOLATION controller.state[3:0] (4 of 4 bits) clock clk_mem own reset reset_mem: reset_mem -> reset_mem_ring -> writer.job_requested -> controller.arbitrate
    VIOLATION sdram_reset_meta (1 of 1 bits) clock clk_mem own reset reset_mem: reset_mem
    VIOLATION mac.fabric.command_stage.copy_ip[31:0] (32 of 32 bits) clock clk_rx own reset reset_rx: reset_rx -> mac.fabric.receiver.field_ip[0]
    VIOLATION core.event_numbers[31:0] (32 of 32 bits) clock clk_core own reset reset_core: reset_core -> core.quadrant_rst[0] -> core.g_quadrant[0].pipeline.vote_event[0]
    reset_check: FAIL: clock-loss source clock_absent[0] asserts no reset of domain link 0
    reset_check: FAIL: 2243 registers sample their own domain's reset, asserted from another domain between clock edges, without taking it (27543 bits)

Every link's framer is listed, among them `out_type`, `write_pending`, `out_marker`,
`link_reported_up`, `fresh`, `frame_active`, `frame_open` and `start_seen`, which take `up`
directly or through `link_open` or `write_kind`. The clock-loss source of each link, the monitor's
`clock_absent[q]`, reaches no link reset today, which the check reports as well.

## Cause

The sequencer's holds and the link monitor's reset are registers on `clk_ctrl`, and they set the
reset synchronizers of the other domains asynchronously, so a requested reset clears the registers
of its domain at an arbitrary point of that domain's clock cycle. Registers of the same domain
without the reset (data paths, the framer, the SDRAM controller behind the ring writer and reader,
the SDRAM reset synchronizer) sample them in that cycle. The mend is to enter each request on the
synchronizer's data input and to keep only the clock's own loss on its asynchronous input.

## After the fix, commit 837c7d4

Commit 2e0c427 enters every request on the data input of the domain's reset synchronizer and keeps
only the clock-loss sources on its asynchronous input. `make reset-check` inside `make test` on the
design sources of 19de766 (commit 837c7d4) ends with the self-test's 14 cases and both variants
passing (`reset-check: 3 passed, 0 failed`), 6,344 registers and memory ports in B with 113
synchronizer first stages exempt. Every clock-loss source of the table asserts its domain's reset:

    clock-loss source pll_core_locked of core: clk_core is unusable while pll_core is out of lock
    clock-loss source clock_absent[0] of link 0: set only when the link monitor's timeout finds clk_link[0] stopped
    reset_check: PASS

## Not checked

That the clock-loss sources rise only while their clock is stopped or out of lock is taken from the
RTL, not checked. A PLL output can still toggle for some cycles after the lock is lost, so the
registers without reset of that domain can take mixed values at one edge then (clocks and resets
chapter, Resets). The check runs on the generic netlist of `flow/reset_netlist.tcl`, not on the
netlist that is placed and routed.
