# Variant A coder, smoke comparison and out-of-context timing

The coder (`a_coder` with `a_coder_assign`, `a_coder_rebuild` and `a_packer`) takes over an event when the fit raises `tracks_valid`. It reads every cluster of the event from the hit list, finds the two nearest tracks by pad residual with eight tracks per cycle, assigns the cluster by its time residual, quantizes both residuals and forms the seven symbols. Symbols are coded and counted one per cycle, so an assigned cluster takes seven cycles in the coder. A record store of 16 clusters sits between the assignment pipeline and the coder, and a read is only issued while it holds a free place. The packer writes the stream MSB first into the fragment buffer, and the fragment leaves as W0, W1, P0, P1, the buffered stream and, with the forward bit set, the unassigned clusters read again from the hit list.

## Memories

| Memory | Organization | Contents |
|---|---|---|
| code table | 1,024 x 18, one DP16KD | two banks of 407 codes, each code with a leading one above it (`(1 << length) \| code`), so the length is the position of that one |
| histogram | 1,024 x 18, one DP16KD | two banks of 407 counters, one counting and one read by the rebuild |
| fragment buffer | 512 x 32, one DP16KD | coded stream |
| record store | 16 x 80, distributed RAM | assigned or forwarded clusters with track and residual symbols |
| length counts | 32 x 7, distributed RAM | codes of each length during a rebuild |
| next codes | 16 x 16, distributed RAM | next code of each length while codes are handed out |
| next rows | 16 x 6, distributed RAM | row after the last coded cluster of each track, with a valid bit per track in registers |

The rebuild keeps its nodes in the inactive code bank. Leaf words sit at addresses 0 to n - 1 and internal nodes at 407 and up, each word holding length, depth, parent and a merged flag. Weights of internal nodes are kept at 407 and up of the histogram bank that is being rebuilt, and leaf weights are its counters. Classes are rebuilt from the width class down to the track class, and codes are handed out from the highest symbol down, so a code never overwrites a node word that is still needed. After the rebuild the bank's counters are cleared, ready for the window after next.

The rebuild is a sequential machine. Every block RAM output is registered before it is used, and the length counts and next codes are read and written at one registered index per cycle. The length limit moves one count per cycle (shorter - 1, shorter + 1 by +2, longer - 1 by +1, longer by -2), which gives the same counts as the four updates at once. The merge scan keeps one read per cycle and compares each node two cycles after its read. Its addresses count along with the scan index, and the leaf flag that floors a zero count at one travels with the read.

Counters are 18 bits and saturate. The counts of one class in one window add up to at most 256 x 1,024 = 2^18, so a counter can only reach 2^18 when every other counter of its class is zero. The Huffman merge then never compares that weight with another of its size, and the lengths are those of the 19-bit count. Internal weights saturate at the same value for the same reason.

## Pipelines

| Path | Stages |
|---|---|
| assignment | hit-list data, pad residuals of eight tracks, pairs, best two of four, best two of eight, both halves, time residuals, window checks and quantized residuals, choice and record store |
| symbols | class counter, registered symbol in front of both block RAM addresses, code and counter read, counter written back one cycle later |
| packer input | code table output registered, length of the code found and registered |
| packer | code moved to the top of 16 bits, placed below the bits already held (48-bit window), joined with the partial word and written |

A counter is written back two cycles after its read. The symbols of one class are at least seven cycles apart, so no read can meet an older write of the same counter. The coder waits for the packer to run empty, then two cycles more for the registered size checks, before it decides between the coded and the raw fragment.

## Interface with the fit

| Signal | Use |
|---|---|
| `tracks_valid` | starts the coder; it must also be raised for an event with more than 16 peaks, which is sent raw without a fit |
| `tracks_release` | pulsed with `done` once the fragment has left, and never for a marker |
| `track_count`, `track_records` | held from `tracks_valid` until `tracks_release`; the coder selects one record at a time |
| `predict_row`, `predict_half` | table read, data one cycle later, eight tracks per read |
| `win_found`, `win_overflow` | sampled in the first cycle that shows `event_valid` and `win_valid` together, because the fit may release the windows early |
| `done` | one cycle, after the last fragment word has been accepted; the hit list must see it as `event_done` in the same cycle |

The coder holds off one cycle after `done` before it looks at the next event.

## Differences from the specification's cycle figures

The variant A chapter of the specification (Stage sequence and cycles) counts pass 3 as C + 8 cycles with one cluster per cycle. The coder here reads all N clusters again, at one cycle per cluster up to eight tracks and two above, and codes one symbol per cycle, so pass 3 takes about max(N ceil(T/8), 7A) cycles with A assigned clusters, plus about 20 cycles to fill and drain the pipelines (counted from the stages above, not measured). Coding a whole cluster in one cycle needs seven code reads and seven counter updates per cycle, which three block RAMs cannot serve. A fragment that goes raw after coding (buffer or size) runs the pass once more to take its symbols out of the histogram. Forwarded clusters cost a further pass.

The rebuild after a reset loads the reset tables in 2,504 cycles, and both histogram banks are cleared at the same time. The rebuild of one window ran for 199,865 cycles in the smoke run of quadrant 0, of which 50,093 held the histogram ports, because the smoke testbench keeps the coder busy for most cycles. The registered reads add about 14 n cycles for the depths and one cycle per node and depth level to the hand-out of lengths, which keeps the specification's estimate of about 100 n cycles beyond the merge scan.

## Smoke comparison against the model

The model's track records, fine predictions and clusters of 600 nominal events (seed 1) of one quadrant were fed to the coder under Verilator, and every fragment word was compared with `a_fragment`. Every 97th event was emptied (raw, size), every 89th was given a peak overflow (raw, peaks), every 13th carried receiver flags, and a marker was put in before every 37th event. Read and fragment ports were stalled at random. The testbench and the dump tool are kept in the build area only. The table below is the run of the final RTL.

| Quadrant | Forward bit | Events | Fragments (with markers) | Mismatching fragments |
|---|---|---|---|---|
| 0 | 0 | 600 | 617 | 0 |
| 1 | 0 | 600 | 617 | 0 |
| 2 | 0 | 600 | 617 | 0 |
| 3 | 0 | 600 | 617 | 0 |
| 1 | 1 | 300 | 309 | 0 |
| 2 | 1 | 600 | 617 | 0 |
| 3 (no stalls) | 0 | 600 | 617 | 0 |

Each run crosses the table switch at event 512 (generation 1, lengths sent again) and the length repeat every 16 events. Quadrant 0 was run again after every change to the RTL and stayed at 0 mismatches. The comparison was seen to fail on a copy of `a_coder_rebuild.sv` whose merge scan breaks a weight tie towards the later node:

    event 512 mismatch: got 104 words, want 104
    a_coder smoke: 617 fragments, 38 mismatches, 765940 cycles (1241 per event)

Not exercised: raw reason 2 (no event of the mix comes near 510 stream words), a length limit that moves counts (the mix may not need it, and no case forces it), a generation passing 255, event numbers that jump by two windows, a reset in mid-event, and the coder next to the real fit and hit list.

## Out-of-context result

    make -f flow/ooc/ooc.mk UNIT=a_coder OOC_SEEDS="1 2" BUILD=build/a_coder_fix/run6 ooc

runs `synth_ecp5` and nextpnr-ecp5 with `--85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static` on seeds 1 and 2, side by side. The first column is the earlier run with the packer input registered (`BUILD=build/a_coder_rtl`). Runs 1 to 5 went to `build/a_coder_fix/run1` to `run5` in the same way.

| Figure | Before | Rebuild, packer, counters (run 1) | Merge tree pipelined (run 2) | Final (run 6) | Plan |
|---|---|---|---|---|---|
| TRELLIS_COMB | 8,120 | 6,089 | 5,814 | 5,830 | about 1,500 LUTs |
| LUT4 after synthesis | 5,722 | 4,129 | 3,854 | 3,801 | |
| CCU2C | 773 | 612 | 612 | 635 | |
| TRELLIS_FF | 1,712 | 1,605 | 2,022 | 2,189 | |
| TRELLIS_RAMW | 33 | 39 | 39 | 39 | |
| DP16KD | 3 | 3 | 3 | 3 | 3 |
| Fmax seed 1 (MHz) | 65.54 | 76.21 | 95.77 | 128.63 | 120 |
| Fmax seed 2 (MHz) | 64.83 | 76.18 | 92.63 | 126.23 | 120 |

The worst path before the change (15.3 ns) went from a code table output into the rebuild's length counters. Registering the block RAM outputs and keeping the counts in distributed RAM at a registered index removed it, and the rebuild alone fell from 2,337 to 799 LUT4. The next limits were found one run at a time: the two-of-eight merge tree in one cycle (13.1 ns, run 1), the window check and rounding in front of the record store (run 2), the size check feeding the pass start and the row step feeding the histogram address (run 3), the rebuild's address arithmetic in front of the histogram (run 4) and the leaf check in the scan compare (run 5, 117.65 MHz on seed 2). The final worst paths are

    seed 1  7.77 ns  rebuild.scan_weight -> rebuild.second_weight (CE)
    seed 2  7.92 ns  rebuild.next_node -> histogram.memory ADA9

Synthesis of the parts alone gave 799 LUT4 and 166 carry cells for the rebuild, 1,104 LUT4 and 305 carry cells for the assignment and 389 LUT4 for the packer. About 1,500 LUT4 remain in `a_coder` itself, where the 16-way selection of the 83-bit track records is the largest single block.

## Open

* The size is still about 3.9 times the plan. The track record selection would go with a one-record select port on the fit. The assignment carries the predicted time of each candidate through the merge tree, and the reset-length list is a 407-entry table in logic. Neither was changed in this run.
* The margin at 120 MHz is 0.4 to 0.6 ns on the rebuild's scan compare and histogram address. It has not been checked in the placed core with the shell.
* The specification's cycle figure for pass 3 does not hold for this design (see above), and the stage figures must be recomputed with it.
