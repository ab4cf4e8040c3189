# Protocol models: runs

    make -f model/murphi/murphi.mk model BUILD=build      # 7 min 0 s wall, two cores

    case                             expected   outcome            states  seconds
    eb_ring_reset                    pass       pass             12409933       74
    eb_link_reset                    pass       pass             23589923      198
    eb_common_busy                   fail       fail-ok               224        0
    eb_common_busy_timer_stopped     fail       fail-ok              1132        0
    eb_timer_space_busy_only         fail       fail-ok             10622        0
    eb_ring_limit_one                fail       fail-ok                55        0
    eb_link_state_direct             fail       fail-ok               995        0
    eb_no_relock_marker              fail       fail-ok             20095        0
    eb_untagged                      fail       fail-ok              6692        0
    eb_restart_first_header          fail       fail-ok            640849        7
    eb_writer_trusts_busy            fail       fail-ok           1135610       14
    vr_depth7                        pass       pass               434391       14
    vr_depth4                        pass       pass               233511        6
    vr_depth8                        fail       fail-ok                66        0
    vr_no_clear                      fail       fail-ok                69        0
    vr_no_drain                      fail       fail-ok                97        0
    murphi: all cases as expected

The `.trace` files here are the counterexamples of the `fail-ok` cases, written by
`model/murphi/run.sh`. Each is a testbench case in the protocol models chapter.

## Down marker alone

The first run of the fragment model, with only the link-down marker, failed on the rule
under check:

    Assertion failed: complete fragment declared missing
    link lost, q: 0 / link relocks, q: 0 / pipeline passes word, q: 0 /
    front end starts event, q: 0 / receiver closes fragment, q: 0 / merge sends head /
    merge takes marker / merge misses quadrant down          (64,318 states)

After a relock the merge still holds the link as down, and a fragment sent right after the relock
is still in the pipeline when the merge looks. The receiver now writes a relock marker in order
behind the down marker. The old behaviour is kept as case `eb_no_relock_marker`.

## Size

| Configuration | States | Time | Result |
|---|---|---|---|
| 2 events, reset and loss, crossing 2 words, cut flag | 41,635,488 | 407 s | no error, over 300 s |
| same, crossing 1 word | 28,959,799 | 201 s | no error |
| same, cut flag dropped (`eb_link_reset`) | 23,589,923 | 198 s | no error |
| 3 events, loss, no reset | not finished | over 600 s | stopped |
| 3 events, reset, no loss (`eb_ring_reset`) | 12,409,933 | 74 s | no error |

With two events the two-slot ring never fills, so the cover for a writer stalled on a full ring
was not hit and the writer's free-slot check could not fail. The ring run therefore uses three
events, and the link run keeps two. The combination of three events with a link loss is not
checked.

## Literal restart rule

Read literally, "the merge restarts at the next event header" first failed as a deadlock at the
end of the run, with the merge waiting for a header after every front end had lost its last event
in the reset. In hardware a later header would arrive, so the end of the run now allows the merge
to wait in restart under that rule only. The first counterexample is then a skipped record. With
`--max-errors 200` the run gives 191 skipped records, 7 duplicate records and 2 deadlocks. The
deadlocks are states whose only rule is the end-of-run check, which fails with a skipped record,
so they are the same fault. The case requires a duplicate among the 200 and keeps the first.

## Model fault

Allowing the merge to end in restart for every rule made both pass runs fail with a skipped
record (3,571,158 and 378,905 states), because the end-of-run check then fired before the merge
had restarted. The end condition was restricted to the literal rule, and both runs pass.

## Not checked

Busy latency, the timeout value, fragment lengths and flags, the SDRAM and datagram path, control
and memory resets, and a second reset or loss in one run. The silent-path condition of the timeout
cannot fail in this model (see the chapter). The accumulator model tracks three cells of one bank
and one core reset per run.
