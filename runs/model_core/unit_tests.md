# Unit tests of the model core and their failing runs

    make model-test BUILD=build/model_core/full
    test_core: 67 passed, 0 failed
    test_core_occupancy: 24 passed, 0 failed          # 7 s, most of it the busy-margin sweep

Every check was seen failing once. The harness was first inverted (`if (ok)` to `if (!ok)` in a
copy of check.hpp): 67 and 23 (all) checks failed, and both executables exited 1. Then
each mutation below was applied with sed to a copy of the sources, and both tests were rebuilt
and run.

| mutation | failing checks |
|---|---|
| tie rule: `count <= other` to `count < other` | tie, plateau, four clean-track "one peak" |
| J rounded instead of floored | negative side, left edge, accumulator cells, q0 exact peak |
| last term of the cubic dropped | negative side, left edge |
| G computed with 1,048,000 | G corners, every vote-term check |
| scan order a mod 8 before a div 8 | scan order, peak word |
| curvature reach one short | neighbour at the reach suppresses |
| overflow at 16 | sixteen peaks fit |
| TA offset -1/512 | TA corners, q3 track inside windows |
| H floored and scaled by 0.6 | H corners, two tracks inside windows |
| busy margin without the 3 sync words | busy margin 16 words |
| hit list frees half an event | four worst-sequence checks, nominal no loss |
| no cut at 1,024 | event cut at 1,024 (added after this mutation first survived) |
| unknown keys accepted | unknown key refused |

Surviving mutations, listed as weak spots:
- freeing the page only when the peak stage hands its list over: equivalent in every tested case,
  because the windows stage (608 cycles) never blocks the peak stage (1,024).
- dropping the 8-cycle pacing of the earlier policy's reader: the FIFO still blocks at the next
  header, so the loss case does not change. The pacing itself is not checked.

## Rerun

`make model-test` now gives `test_core: 70 passed, 0 failed` and `test_core_occupancy: 24 passed,
0 failed`. The mutations above were not repeated. The reason given for the first surviving
mutation still applies to the RTL stage figures (windows 616 cycles against a peak stage of
1,176), but that mutation was not run again.
