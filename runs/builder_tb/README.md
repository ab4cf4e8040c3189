# Event builder unit testbench

The testbench joins the fragment merge, the core-to-memory crossing, the ring writer, the ring
reader, the SDRAM controller and the SDRAM I/O block, and drives them with fragment words on
`clk_core` while it plays the packetizer on `clk_mem`. An SDRAM model (`sdram_model`, 256 columns)
sits behind pad delays of 4.7 ns out and 0.7 ns back, so the controller runs with its own read
latency of 7 cycles and the read data are captured on `clk_mem_shift` (1.75 ns) as in the budgets
chapter. Every record that the ring reader delivers is compared word by word with the records of
the reference model. `model/tools/builder_vectors.cpp` writes each case as a timed stimulus file
and runs the model's `EventBuilder` over the same sequence, with time in core cycles. The suite is

    make -f tb/unit/builder/builder.mk builder-test BUILD=build

and runs under Verilator 5.046 with two jobs. It took 51 s of wall time, including the Verilator
build, and ended with `builder-test: 14 passed, 3 failed`.

`clk_core` runs at 90 MHz with a triangular drift of ±0.3 % and `clk_mem` at 125 MHz with ±0.05 %,
so the two clocks have no fixed phase. The ring is 2^15 words (`RING_LOG2` = 15) in place of 2^23,
so that the threshold and a full ring are reached in simulation. The ring then wraps twice in the
`ordered` case. The SDRAM model's checks run on every case.

## Cases

| Case | Content | Checks passed | Checks failed | Result |
|---|---|---|---|---|
| ordered | 48 events in quadrant order, one record of 8,235 words, empty fragments | 56 | 0 | pass |
| skewed | quadrants out of order by up to 3,000 cycles, event numbers wrapping through 0 | 40 | 0 | pass |
| timeout | timeout with the link free, stopped by the quadrant's own busy, not stopped by another quadrant's busy, in time by 500 cycles, late by 500 cycles (dropped, counted, flagged), skipped event, busy pausing the count | 21 | 0 | pass |
| link_down | marker behind a complete fragment carrying the link-cut flag, two events missing without a timeout, relock, loss while idle, relock before the marker reaches the merge | 18 | 0 | pass |
| core_reset | reset with two quadrants of the open record written, reset while idle, reset inside a fragment of 1,502 words, first fragment word in the first cycle after every release | 30 | 1 | miss 1 |
| reset_restart | reset while the record is open and two links have not sent the event, which they send after the reset | 17 | 2 | miss 1 and 2 |
| ring | SDRAM read side stalled until ring busy, a quadrant waiting twice the timeout under ring busy, a maximum record from just below the threshold, more records than the ring holds | 41 | 0 | pass |
| mem_reset | memory reset alone in mid-traffic | 40 | 0 | pass |
| transmit_stall | the packetizer holds the ring reader for 28,000 core cycles | 7 | 22 | miss 3 |

The ring case carries seven probes, all met: ring busy asserted at 70 rows (17,920 words against
the threshold register 8, 16,384 words) while the merge waits on quadrant 3, released once the read
side runs again, clear at 62 rows before the maximum record and asserted after it, the record
closed, and the fill at 126 rows or more while the writer stalls. No quadrant was marked missing,
and every one of the 26 records was read back unchanged after the stall.

The memory reset loses exactly one record (event 0x60d, being read out at the reset). The
testbench allows losses only for events offered from 6,000 cycles before to 1,500 cycles after
the reset, and every later record matches the model. The SDRAM model reports two messages inside
that reset, CKE low and refresh behind by 9 intervals, because the reset stops refresh for the
whole initialization of 100 µs. The testbench accepts only these two kinds inside a memory reset,
and restarts the model's refresh account once the controller is ready again.

## Misses

Miss 1. `fragment_ready` of the merge is asserted throughout a core reset, 384 quadrant cycles
over the three resets of `core_reset`, because the ready term is decoded from queue pointers that
the reset holds at zero. The words offered during the reset are not written, and the quadrant
pipelines are reset with the merge, so no word is lost in the image. The port still shows ready
while the logic behind it is in reset, which the reset rules of the specification forbid.

    FAIL: fragment_ready asserted in 384 quadrant cycles of core reset

Miss 2. After a core reset the merge restarts at the next fragment, as the event builder chapter
states and the reference model does. Quadrants 2 and 3 then send event 0x401, which was open at
the reset, and a second record 0x401 follows the aborted one, with quadrants 0 and 1 skipped. The
model's records and the RTL's agree word for word. The protocol models chapter fixes the opposite
rule (restart one above the last record opened, counterexample eb_restart_first_header), under
which event 0x401 has exactly one record. The chapters contradict each other, and the test keeps
the protocol rule.

    FAIL: event numbers not increasing at record 2 (event 00000401 after 00000401)

Miss 3. The ring reader overruns its word FIFO of 512 words when its output is held. Its free
space is computed as 512 minus the FIFO level minus the outstanding block over 10 bits, two
registers behind. At `read_done` the block's words are already in the level while the outstanding
count is still subtracted, so the space wraps (773 at a level of 508) and the next request is
issued with 3 words free. A trace of the first run of the ring case shows the level passing the
depth:

    accept 1 count 256 level 509 space 3   room 1
    done   1 count 256 level 764 space 517 room 1
    accept 1 count 256 level 765 space 771 room 1

The overwritten words give bad headers, the reader skips to the visible end of the ring, and the
records in between are lost (7 of 21 read in `transmit_stall`, 2 bad headers). The fix belongs in
`ring_reader.sv`: subtract the outstanding count only while its words are not yet in the level, or
gate the request on a space figure that is current when `outstanding` falls.

| Ring case, read side held by | Records read | Bad headers | Probes met |
|---|---|---|---|
| the packetizer (`record_ready` low) | 2 of 26 | 3 | 3 of 7 |
| the SDRAM read port (request withheld) | 26 of 26 | 0 | 7 of 7 |

The ring case now holds the SDRAM read side, as the protocol models chapter describes for its
busy cases, and `transmit_stall` keeps the packetizer stall as the failing case.

## Planted faults

Each checker is shown failing on a bad input in its own run, which counts as passed only if the
run fails on that checker.

| Run | Bad input | Failure seen |
|---|---|---|
| plant_record-ordered | one bit of a model word flipped | `record 0 (event 00000100): ... first difference at word 9` |
| plant_count-ordered | one model record added | `model record 48 (event 0000012f) not read back` |
| plant_order-skewed | a repeated event number given to the order check | `event numbers not increasing at record 1` |
| plant_counters-timeout | model late count raised by one | `late fragments 1, model 2` |
| plant_sdram-link_down | commands and addresses delayed 3.0 ns more than the SDRAM clock | `SDRAM model reports 463 violations outside memory resets` |
| plant_abort-core_reset | one word of the model's aborted record flipped | `aborted record 4: 187 words are not a prefix of the model's 187` |
| plant_probe-ring | every probe expectation inverted | `probe busy at core cycle 26000 is 1, expected 0` |
| plant_fields-ordered | variant expected as 1 | `48 record fields of the ring reader disagree with the header` |

The port check of miss 1, the bad-header count and the order check also fail on the RTL itself.
The drain time-out, the check on the kinds of SDRAM messages inside a memory reset and the
counters of missing fragments and aborted records were not shown failing on a planted input.

## Not covered

* Icarus Verilog was not used. It compiles the testbench but does not support its string queues,
  and ran 25 times slower than Verilator on one case.
* The timeout boundary is tested at 500 cycles either side, not at the exact cycle, because the
  model resolves a fragment when it is offered and the RTL a few cycles later.
* The first access after a memory reset is only the traffic that waits in the crossing. The
  crossing reports full for two `clk_core` cycles after the release by design, and the packetizer
  side is ready in 7 of 8 cycles at random, not in a fixed first cycle.
* Control-domain busy is modelled by an OR of the quadrant busy levels and `ring_busy`, without
  its synchronizer and I/O path.
* The ring size, the busy threshold register (12, or 8 in the ring case) and `READ_LATENCY` 7 with
  the pad delays above are the only settings run. Zero pad delay with `READ_LATENCY` 6 was not run.

## After the fixes

The three misses were fixed in the RTL (ring reader space count, `fragment_ready` gated by the core
reset, merge restart one above the last start word the crossing accepted) and in the model's
restart rule. The same command then gave `builder-test: 17 passed, 0 failed`, with all eight planted
faults still caught. The restart over events lost in every quadrant was checked only with a one-off
stimulus, which is not committed; it is not yet a case of this testbench.

## Lone maximum record at an MTU of 9,000

The budgets chapter had the ring reader read a short block only when the transmitter is idle, and
the event builder chapter has it ask for the last short block once its own FIFO has emptied. The
RTL follows the event builder chapter: a request needs a full block or `fifo_idle`, an empty word
FIFO with no read outstanding, and no input from the transmitter. The budgets chapter was
corrected. The new `jumbo_tail` case sends one record of 8,235 words (four fragments of 2,056
payload words) and then nothing for 60,000 core cycles. In this case the collector is a model of
the UDP transmitter at an MTU of 9,000: a buffer of 1,024 words, `record_ready` while it holds fewer
than 1,023, a datagram of W record words started once min(W, 1,020) are buffered, 66 cycles of
preamble and headers, one word every 4 cycles, and 16 cycles of FCS and gap. A word must have been
in the buffer for 3 cycles when the line takes it. The planted run `plant_idle-jumbo_tail` holds a
request of fewer than 256 words away from the controller while a datagram is being sent.

    make -f tb/unit/builder/builder.mk builder-test
    jumbo_tail: builder_tb: 11 passed, 0 failed
    plant_idle-jumbo_tail: builder_tb: 8 passed, 3 failed
    builder-test: 22 passed, 0 failed

    builder_tb jumbo_tail: short block of 43 words requested at mem cycle 54305, transmitter sending, 1023 words buffered
    builder_tb jumbo_tail: 4 datagrams, starts at mem cycles '{'h62e6, 'h8634, 'ha982, 'hccd0}, from a word's arrival in the buffer to its line time at least 1121 cycles, 4091 for the last word

    FAIL: transmit buffer underrun: datagram 3 word 1475 not buffered at mem cycle 58398
    FAIL: model record 0 (event 00000800) not read back

| Run | Short block requested | Fourth datagram | Record |
|---|---|---|---|
| jumbo_tail | while the fourth datagram is sent, 1,023 words buffered | whole, last word buffered 4,091 cycles before its line time | equal to the model's |
| plant_idle-jumbo_tail | held while the transmitter sends | runs out of words at word 1,475 of 1,518 | not read back |

Not covered: the transmitter is a model in the testbench, not `udp_tx`, and the datagram split
(2,239 record words per datagram) is the model's reading of the Ethernet chapter. The case was
run at one SDRAM timing and without write traffic behind the record.
