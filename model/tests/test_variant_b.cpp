#include <string>

#include "check.hpp"
#include "variant_b.hpp"

using namespace tmc;
using tmc_test::check;

static Cluster make_cluster(int row, int pad) {
    Cluster cluster;
    cluster.row = uint8_t(row);
    cluster.pad = uint16_t(pad);
    cluster.time = 100 << 4;
    cluster.charge_total = 300;
    cluster.charge_max = 40;
    cluster.width_pad = 2;
    cluster.width_time = 3;
    return cluster;
}

static HostEntry make_entry(int row_lo, int row_hi, int pad_lo, int pad_hi) {
    HostEntry entry;
    entry.row_lo = row_lo;
    entry.row_hi = row_hi;
    entry.pad_lo = pad_lo;
    entry.pad_hi = pad_hi;
    return entry;
}

static Peak make_peak(int angle, int curvature) {
    Peak peak;
    peak.angle = uint8_t(angle);
    peak.curvature = uint8_t(curvature);
    return peak;
}

static void test_peak_packing() {
    std::vector<Peak> peaks = {make_peak(63, 127), make_peak(0, 1), make_peak(32, 64)};
    std::vector<uint32_t> words = pack_peaks(peaks);
    check(words.size() == 2, "three peaks take two words");

    // 1111111111111 0000000000001 100000, then 1000000 and zero padding
    check(words[0] == 0xfff80060u, "first peak word layout");
    check(words[1] == 0x80000000u, "second peak word layout");

    std::vector<Peak> sixteen;
    for (int k = 0; k < 16; ++k) sixteen.push_back(make_peak((k * 7) % 64, (k * 37 + 5) % 128));
    std::vector<uint32_t> packed = pack_peaks(sixteen);
    check(packed.size() == 7, "sixteen peaks take seven words");
    check((packed[6] & 0xffff) == 0, "padding bits are zero");
    std::vector<uint16_t> codes = unpack_peaks(packed.data(), 16);
    bool same = true;
    for (int k = 0; k < 16; ++k) same = same && codes[k] == sixteen[k].word();
    check(same, "sixteen peaks round trip");
    check(peak_words(0) == 0 && peak_words(5) == 3 && peak_words(16) == 7, "peak word counts");
}

static void test_bounds() {
    int quadrant = 1;
    int row = first_row(quadrant) + 10;
    PeakList peaks;
    peaks.peaks.push_back(make_peak(30, 64));
    HostTable host;
    Regions regions = build_regions(quadrant, peaks, host);
    const Window window = regions.windows.rows[10][0];
    check(window.hi > window.lo, "peak window is not empty");

    check(region_keeps(regions, make_cluster(row, window.lo)), "window low bound is inside");
    check(region_keeps(regions, make_cluster(row, window.hi)), "window high bound is inside");
    check(!region_keeps(regions, make_cluster(row, window.lo - 1)), "below the window is outside");
    check(!region_keeps(regions, make_cluster(row, window.hi + 1)), "above the window is outside");

    // the window of row 10 must not act on row 11
    const Window next = regions.windows.rows[11][0];
    if (window.lo < next.lo)
        check(!region_keeps(regions, make_cluster(row + 1, window.lo)), "window is per row");

    // a row outside the quadrant meets no peak window
    check(!region_keeps(regions, make_cluster(first_row(quadrant) - 1, window.lo)),
          "row below the quadrant meets no window");

    // host rectangle bounds
    regions.host[5] = make_entry(50, 52, 400, 480);
    check(region_keeps(regions, make_cluster(50, 400)), "host corner row_lo pad_lo");
    check(region_keeps(regions, make_cluster(52, 480)), "host corner row_hi pad_hi");
    check(!region_keeps(regions, make_cluster(49, 440)), "host row below");
    check(!region_keeps(regions, make_cluster(53, 440)), "host row above");
    check(!region_keeps(regions, make_cluster(51, 399)), "host pad below");
    check(!region_keeps(regions, make_cluster(51, 481)), "host pad above");
    regions.host[5] = HostEntry();
    check(!region_keeps(regions, make_cluster(51, 440)), "empty host entry keeps nothing");
    check(!region_keeps(regions, make_cluster(0, 0)) && !region_keeps(regions, make_cluster(255, 4095)),
          "empty entries keep no corner of the sector");
    regions.host[6] = make_entry(60, 59, 0, 4095);
    check(!region_keeps(regions, make_cluster(60, 100)), "row_lo above row_hi keeps nothing");

    // overflow keeps the whole quadrant
    PeakList overflow = peaks;
    overflow.overflow = true;
    Regions whole = build_regions(quadrant, overflow, host);
    check(region_keeps(whole, make_cluster(row, 0)) && region_keeps(whole, make_cluster(row, 4095)),
          "whole-quadrant region keeps every pad");
}

static void test_fragment() {
    int quadrant = 2;
    int base = first_row(quadrant);
    PeakList peaks;
    peaks.peaks.push_back(make_peak(20, 70));
    peaks.peaks.push_back(make_peak(44, 50));
    HostTable host;
    host[0] = make_entry(base + 3, base + 3, 0, 4095);
    Regions regions = build_regions(quadrant, peaks, host);

    QuadrantEvent event;
    event.quadrant = quadrant;
    event.event_number = 0x12345678;
    const Window w = regions.windows.rows[5][0];
    event.clusters.push_back(make_cluster(base + 5, w.hi + 1));  // dropped
    event.clusters.push_back(make_cluster(base + 3, 7));          // host, kept
    event.clusters.push_back(make_cluster(base + 5, w.lo));       // window, kept
    event.clusters.push_back(make_cluster(base + 6, 4000));       // dropped
    event.clusters[2].charge_total = 0x3abc;

    VariantBResult result = variant_b_fragment(event, peaks, host, 0x0203, 0x05);
    const auto &words = result.words;
    check(result.kept_count == 2, "two clusters kept");
    check(result.kept == std::vector<uint8_t>({0, 1, 1, 0}), "kept mask");
    check(words.size() == 2 + 1 + 1 + 4, "fragment size");
    check(fragment_type(words[0]) == kFragmentBSelected, "type 2");
    check(fragment_quadrant(words[0]) == quadrant, "quadrant field");
    check(fragment_flags(words[0]) == (kFragmentCrcError | kFragmentLinkCut), "receiver flags copied");
    check(fragment_length(words[0]) == words.size() - 2, "payload length");
    check(words[1] == 0x12345678, "event number word");
    check(words[2] == (0x0203u << 16 | 2u << 11 | 2u), "generation, peak count and kept count");
    check(words[3] == (uint32_t(peaks.peaks[0].word()) << 19 | uint32_t(peaks.peaks[1].word()) << 6),
          "peak list word");
    uint64_t first = uint64_t(words[4]) << 32 | words[5];
    uint64_t second = uint64_t(words[6]) << 32 | words[7];
    check(first == event.clusters[1].pack() && second == event.clusters[2].pack(),
          "kept clusters unchanged, arrival order, high word first");

    BFragment view;
    std::string error;
    check(parse_b_fragment(words.data(), words.size(), view, &error), "fragment parses: " + error);
    check(view.generation == 0x0203 && view.peak_count == 2 && view.kept_count == 2,
          "parsed counts");
    check(view.peaks.size() == 2 && view.peaks[1].angle == 44 && view.peaks[1].curvature == 50,
          "parsed peaks");

    // a damaged length must not parse
    std::vector<uint32_t> damaged = words;
    damaged[2] = damaged[2] + 1;
    check(!parse_b_fragment(damaged.data(), damaged.size(), view), "count mismatch rejected");

    // overflow
    PeakList overflow = peaks;
    overflow.overflow = true;
    VariantBResult whole = variant_b_fragment(event, overflow, host, 0x0203);
    check(fragment_type(whole.words[0]) == kFragmentBWhole, "overflow gives type 3");
    check(fragment_flags(whole.words[0]) == kFragmentOverflow, "overflow flag");
    check(whole.kept_count == 4, "overflow keeps every cluster");
    check(parse_b_fragment(whole.words.data(), whole.words.size(), view), "type 3 parses");

    // empty event
    QuadrantEvent empty;
    empty.quadrant = 3;
    empty.event_number = 9;
    VariantBResult none = variant_b_fragment(empty, PeakList(), HostTable(), 0);
    check(none.words.size() == 3 && fragment_length(none.words[0]) == 1, "empty event fragment");

    check(variant_b_cycles(0) == 7 && variant_b_cycles(1024) == 1031, "check pass cycles");
}

static HostTable set_with(int marker) {
    HostTable table;
    table[0] = make_entry(marker, marker, marker, marker);
    return table;
}

static void write_set(HostRegionControl &control, int marker) {
    for (int q = 0; q < kQuadrants; ++q) control.write_shadow(q, 0, set_with(marker)[0]);
}

static void test_commit_applied() {
    HostRegionControl control;
    write_set(control, 11);

    // quadrants at different events, quadrant 3 has started none
    control.begin_event(0, 98);
    control.begin_event(1, 99);
    control.begin_event(2, 97);
    check(control.commit(100), "commit for event 100 accepted");
    check(control.pending() && (control.status() & kHostPending), "commit pending");
    uint16_t generation = control.pending_generation();
    check(generation == 1, "first generation after reset is 1");

    control.begin_event(0, 99);
    check(control.generation(0) == 0 && control.active(0)[0].row_lo == 0xff, "quadrant 0 event 99 old set");
    control.begin_event(0, 100);
    check(control.generation(0) == 1 && control.active(0)[0].row_lo == 11,
          "quadrant 0 swaps at event 100");
    control.begin_event(2, 98);
    control.begin_event(2, 99);
    check(control.generation(2) == 0, "quadrant 2 still on the old set at 99");
    control.begin_event(1, 101);
    check(control.generation(1) == 1, "quadrant 1 swaps at its first event at or after 100 (101)");
    control.begin_event(3, 100);
    check(control.pending(), "pending until every quadrant swapped");
    control.begin_event(2, 100);
    check(!control.pending() && control.generation(2) == 1, "last swap ends the commit");

    bool same = true;
    for (int q = 0; q < kQuadrants; ++q)
        same = same && control.shadow(q)[0].row_lo == control.active(q)[0].row_lo &&
               control.shadow(q)[0].pad_hi == control.active(q)[0].pad_hi;
    check(same, "shadow holds the active set after the swap");
    check(control.status() == (0xfu << 4 | 1u << 16), "no flag raised, all swapped, generation 1");

    // swapped quadrants keep the set on later events
    control.begin_event(0, 150);
    check(control.generation(0) == 1, "set stays after the swap");
}

static void test_commit_late() {
    HostRegionControl control;
    write_set(control, 21);
    control.begin_event(0, 199);
    control.begin_event(1, 200);
    control.begin_event(2, 198);
    check(!control.commit(200), "commit for a started event refused");
    check(control.status() & kHostCommitLate, "late commit flagged");
    check(!control.pending(), "nothing pending after a refused commit");
    control.begin_event(0, 200);
    control.begin_event(2, 201);
    bool untouched = true;
    for (int q = 0; q < kQuadrants; ++q) untouched = untouched && control.generation(q) == 0;
    check(untouched, "nothing swaps after a refused commit");

    check(!control.commit(150), "commit for an older event refused");
    control.clear_status(kHostCommitLate);
    check(control.commit(202), "commit for a later event accepted");
    check(control.pending_generation() == 1, "refused commits take no generation");
    check(control.refused_commits() == 2, "two refusals counted");
}

static void test_write_during_pending() {
    HostRegionControl control;
    write_set(control, 1);
    for (int q = 0; q < kQuadrants; ++q) control.begin_event(q, 90 + q);
    check(control.commit(100), "set 1 committed");
    control.begin_event(0, 100);
    check(control.generation(0) == 1, "quadrant 0 on set 1");

    // set 2 arrives while quadrant 3 has not swapped
    HostEntry set2 = make_entry(2, 2, 2, 2);
    check(!control.write_shadow(3, 0, set2), "shadow write during pending refused");
    check(control.status() & kHostRefusedPending, "refused write flagged");
    check(((control.status() >> 4) & 0xf) == 0x1, "status shows quadrant 0 swapped");
    check(!control.commit(120), "second commit during pending refused");
    check(control.refused_commits() == 1, "commit during pending counted");

    control.begin_event(1, 100);
    control.begin_event(2, 101);
    control.begin_event(3, 100);
    check(control.generation(3) == 1 && control.active(3)[0].row_lo == 1,
          "quadrant 3 swaps in set 1 under generation 1, not set 2");
    check(!control.pending(), "commit done");
    check(control.refused_writes() == 1, "refused write counted");

    // after the swap the same write goes through
    control.clear_status(kHostRefusedPending);
    check(control.write_shadow(3, 0, set2), "shadow write accepted after the swap");
    check(control.active(3)[0].row_lo == 1, "shadow write does not touch the active set");
}

static void test_commit_wrap() {
    HostRegionControl control;
    write_set(control, 5);
    control.begin_event(0, 0xfffffff0u);
    check(control.commit(5), "commit across the event number wrap accepted");
    control.begin_event(0, 0xfffffff1u);
    check(control.generation(0) == 0, "no swap before the wrap");
    control.begin_event(0, 5);
    check(control.generation(0) == 1, "swap at event 5 after the wrap");

    // generation skips 0 when it wraps
    HostRegionControl counting;
    uint32_t event = 10;
    for (int k = 0; k < 0x10000; ++k) {
        counting.commit(event);
        for (int q = 0; q < kQuadrants; ++q) counting.begin_event(q, event);
        ++event;
    }
    check(counting.generation(0) == 1, "generation wraps from 65,535 to 1");

    control.reset();
    check(control.generation(0) == 0 && !control.pending() && control.shadow(0)[0].row_lo == 0xff,
          "reset gives the empty set, generation 0");
}

int main() {
    test_peak_packing();
    test_bounds();
    test_fragment();
    test_commit_applied();
    test_commit_late();
    test_write_during_pending();
    test_commit_wrap();
    return tmc_test::finish("test_variant_b");
}
