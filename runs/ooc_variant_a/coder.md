# Variant A coder, smoke comparison and out-of-context timing

The coder (`a_coder` with `a_coder_assign`, `a_coder_rebuild` and `a_packer`) takes over an event when the fit raises `tracks_valid`. It reads every cluster of the event from the hit list, finds the two nearest tracks by pad residual with eight tracks per cycle, assigns the cluster by its time residual, quantizes both residuals and forms the seven symbols. Symbols are coded and counted one per cycle, so an assigned cluster takes seven cycles in the coder. A record store of 16 clusters sits between the assignment pipeline and the coder, and a read is only issued while it holds a free place. The packer writes the stream MSB first into the fragment buffer, and the fragment leaves as W0, W1, P0, P1, the buffered stream and, with the forward bit set, the unassigned clusters read again from the hit list.

## Memories

| Memory | Organization | Contents |
|---|---|---|
| code table | 1,024 x 18, one DP16KD | two banks of 407 codes, right-aligned without a length (before the area reduction below, each code had a leading one above it) |
| code lengths | 2,048 x 4, one DP16KD | length of every code of both banks at 0 to 1,023, read with the code, and the reset lengths from 1,024 up as initial contents |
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
| packer input | code table and length outputs registered, then code, length or record chunk selected and registered |
| packer | shift split into a coarse step of 16 bits and a fine shift, fine shift as a product on a multiplier, code placed below the bits already held (48-bit window), joined with the partial word and written |

A counter is written back two cycles after its read. The symbols of one class are at least seven cycles apart, so no read can meet an older write of the same counter. The coder waits for the packer to run empty, then two cycles more for the registered size checks, before it decides between the coded and the raw fragment.

## Interface with the fit

| Signal | Use |
|---|---|
| `tracks_valid` | starts the coder; it must also be raised for an event with more than 16 peaks, which is sent raw without a fit |
| `tracks_release` | pulsed with `done` once the fragment has left, and never for a marker |
| `track_count`, `track_records` | held from `tracks_valid` until `tracks_release`; the coder selects one record at a time |
| `predict_row`, `predict_group` | table read, data one cycle later, four tracks per read |
| `win_found`, `win_overflow` | sampled in the first cycle that shows `event_valid` and `win_valid` together, because the fit may release the windows early |
| `done` | one cycle, after the last fragment word has been accepted; the hit list must see it as `event_done` in the same cycle |

The coder holds off one cycle after `done` before it looks at the next event.

## Differences from the specification's cycle figures

The variant A chapter of the specification (Stage sequence and cycles) counts pass 3 as C + 8 cycles with one cluster per cycle. The coder here reads all N clusters again, at one cycle per cluster up to four tracks and one more per further four, and codes one symbol per cycle, so pass 3 takes about max(N ceil(T/4), 7A) cycles with A assigned clusters, plus about 20 cycles to fill and drain the pipelines (counted from the stages above, not measured). Coding a whole cluster in one cycle needs seven code reads and seven counter updates per cycle, which three block RAMs cannot serve. A fragment that goes raw after coding (buffer or size) runs the pass once more to take its symbols out of the histogram. Forwarded clusters cost a further pass.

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

## Area reduction

The packed coder took 3,483 `TRELLIS_COMB` and 1,932 flip-flops out of context before this change. The changes below take it to 3,190 and 1,896, with the same fragment words and the same cycle counts. The aim was about 2,600 cells, a quarter fewer, and it is not met (8.4 % fewer). Every step was synthesized with `synth_ecp5` and packed with `nextpnr-ecp5 --out-of-context --pack-only`, and a step that did not pay was undone. The table gives the count after each step that stayed.

| Step | `TRELLIS_COMB` |
|---|---|
| before | 3,483 |
| rebuild state machine one-hot (`fsm_encoding` attribute) | 3,460 |
| held pair of the first half keyed out of the window in the first beat, instead of a select around the merge | 3,447 |
| packer shift as a product with a power of two on one MULT18X18D | 3,366 |
| code lengths in their own block RAM, codes stored without the leading one | 3,317 |
| record chunk selected in front of the packer, record track addressed a cycle late | 3,312 |
| time window tested on the complement of a negative residual, assigned length kept in the count index | 3,294 |
| length of the canonical pass kept in the count index | 3,278 |
| one step unit for the count index | 3,250 |
| `node` used as the scan index | 3,234 |
| pad keys of 6 bits, with an absent track keyed 63 | 3,220 |
| one step unit for `node` | 3,184 |
| count index steps chosen after the count test (timing) | 3,190 |

The packer shifts each code to its place by 16 q + r bits. The fine part r is the product of the code with 2^r on a multiplier, and the coarse part q (0, 1 or 2) is a select of 16-bit steps in front of the join. The product needs a code without its leading one, so the length now comes from a block RAM of 2,048 x 4 that is read with the code. It holds the lengths of both banks and, from address 1,024 up, the reset lengths that the former reset-length block held, so the coder still uses four DP16KD. The rebuild writes a code and its length in the same cycle.

The record port of the fit is unchanged, and `record_data` still answers the track of the cycle before. The coder now registers `record_track`, so a record stays on the port for the cycle in which its chunk is selected in front of the packer, and the chunk register of 16 bits is gone.

An absent track and a track 64 pads or more away now both get the key 63. The pad window is at most 62, so a candidate with key 63 is never assigned, and the order among such candidates changes no output. In the rebuild, several registers always equal another one in the state where they are used. The assigned length, the length of the canonical pass and the shorter length of the limit search all equal the count index, and `node` is free during the merge scan. One step unit each serves the count index and `node`. The count index first shared a single up and down unit whose direction came from the count test, which left seed 2 at 120.19 MHz, so the length limit now picks among three steps after that test.

Split of the netlist by the registers each LUT feeds (`breakdown.py` with one group per register, LUT4 + 2 CCU2C, without the distributed RAMs and the cells that nextpnr adds):

| Part | Before | After |
|---|---|---|
| assignment (`a_coder_assign`) | 1,098 | 1,021 |
| `a_coder`, with the block RAM ports of the rebuild | 1,208 | 1,055 |
| rebuild registers | 465 | 447 |
| packer | 324 | 272 |

Steps that were tried and undone:

| Attempt | Change in `TRELLIS_COMB` |
|---|---|
| charge symbol as a normalizing shift | +31 |
| charge symbol as a case on the leading one | +2 |
| saturated counter left unwritten instead of a data select | 0 |
| deepest length found by a search of the counts | +4 |
| length limit moves reordered, longer length first | +4 |
| pair stage of the assignment merged into the next stage | +227 |
| payload of the two nearest selected in front of stage 3 | +272 |
| two nearest registered between the payload select and the merge of both halves | +17 |
| header words sent to the port past the queue | +7 |
| scan weight address from `node` through the symbol adder | -6, undone to keep the adder off the histogram address |

### Cycles

The variant A testbench prints the same stage cycles before and after in all 17 runs, for example

    nominal: stage cycles: 120 events, mean 3603, longest 8073
    switch:  stage cycles: 520 events, mean 3674, longest 10447
    reset:   stage cycles: 552 events, mean 4999, longest 79680

The rebuild also takes the same number of cycles as before in every rebuild of the comparison below, so the budget of the code construction section of the variant A chapter (73,815 cycles for the seven classes against a table period of at least 256 x 1,024 = 262,144 cycles) holds as before.

### Tests

| Test | Result |
|---|---|
| `make variant-a-test` | 25 passed, 0 failed, on a copy of the final sources |
| `make -f flow/flow.mk lint` | clean for variants A and B |
| `make -f flow/ooc/ooc.mk ooc UNIT=a_coder OOC_SEEDS="1 2" BUILD=build/final3` | both seeds met 120 MHz |
| rebuild against the former rebuild | 13 rebuilds, 0 mismatches |

| Figure | Before (`build/base`) | After (`build/final3`) |
|---|---|---|
| `TRELLIS_COMB` | 3,483 | 3,190 |
| `TRELLIS_FF` | 1,932 | 1,896 |
| `TRELLIS_RAMW` | 40 | 40 |
| DP16KD | 4 | 4 |
| MULT18X18D | 0 | 1 |
| Fmax seed 1 (MHz) | 126.12 | 122.01 |
| Fmax seed 2 (MHz) | 137.67 | 124.27 |

The worst path on both seeds runs from the count index through the length counts and the count test into the enable of the count index (8.20 ns on seed 1, 8.05 ns on seed 2, of it 2.38 ns logic).

The rebuild comparison ran the former `a_coder_rebuild` and the new one side by side in Verilator, each with its own histogram and code table, and compared every code, length and histogram word after the reset tables and twelve rebuilds. The histograms were random, sparse, doubling, Fibonacci and with one saturated counter per class, and a third of the rebuilds lost the histogram ports at random. The doubling and Fibonacci counts ran the length limit (4,872 move cycles in all). The testbench is kept in the build area only. It was seen to fail on a copy of the rebuild whose limit moves add 1 instead of 2 to the shorter length plus one:

    build 10 kind 4: 394 mismatches, longest code 15, cycles ref 87095 new 1188275, limit moves so far 4872
    rebuild equivalence: 1536 errors

Not run on these sources: the top-level runs of variant A, `make variant-a-long`, the smoke comparison of this record and seeds other than 1 and 2. Yosys warns that the one-hot attribute on the rebuild state "might result in larger circuit", but the packed count fell by 23 with it.

## Open

* The size is still about 3.9 times the plan. The track record selection would go with a one-record select port on the fit. The assignment carries the predicted time of each candidate through the merge tree, and the reset-length list is a 407-entry table in logic. Neither was changed in this run.
* The margin at 120 MHz is 0.13 ns (seed 1) and 0.28 ns (seed 2) on the rebuild's count index after the area reduction, and was 0.4 to 0.6 ns on the scan compare and histogram address before it. It has not been checked in the placed core with the shell.
* The specification's cycle figure for pass 3 does not hold for this design (see above), and the stage figures must be recomputed with it.
* The area aim of about 2,600 cells is not met (3,190). The largest parts left are the assignment's merge of the two nearest tracks and the select of their predicted times (about 600 LUT4), the header words in front of the fragment queue (about 160 cells, by a probe that left them out) and the block RAM ports of the rebuild.
* The coder uses one MULT18X18D per quadrant, so variant A uses 100 multipliers. The budgets chapter still lists none for the coder, and the floorplan check still counts 96.
