#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

#include "check.hpp"
#include "generator.hpp"
#include "occupancy.hpp"

using namespace tmc;
using tmc_test::check;

namespace {

std::vector<int> repeat(const std::vector<int> &pattern, int times) {
    std::vector<int> out;
    for (int i = 0; i < times; ++i) out.insert(out.end(), pattern.begin(), pattern.end());
    return out;
}

bool throws_on(const std::string &text, bool hosts) {
    std::string path = "/tmp/tmc_core_case_" + std::to_string(hosts) + ".txt";
    std::ofstream(path) << text;
    try {
        if (hosts) load_host_rects(path);
        else load_mix(path);
    } catch (const std::exception &) {
        return true;
    }
    return false;
}

void test_cases() {
    MixParams mix = load_mix(case_path("nominal_mix.txt"));
    check(mix.seed == 1 && mix.events == 1000 && mix.primaries_mean == 27, "nominal mix loads");

    std::ifstream in(case_path("nominal_mix.txt"));
    std::string text((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
    check(throws_on(text + "\nextra_key = 1\n", false), "unknown key refused");
    check(throws_on(text.substr(0, text.find("eta_max")), false), "missing key refused");
    check(throws_on(text + "\nseed = 2\n", false), "repeated key refused");
    check(throws_on("seed 1\n", false), "line without = refused");

    auto hosts = load_host_rects(case_path("nominal_mix.hosts"));
    bool two_each = true;
    for (int q = 0; q < kQuadrants; ++q) two_each = two_each && hosts[q].size() == 2;
    check(two_each && hosts[3][1].row_lo == 145 && hosts[3][1].pad_hi == 1567, "host rectangles load");
    check(throws_on("0 40 41 0 10\n", true), "host rectangle outside its quadrant refused");
    check(throws_on("1 40 41 10 0\n", true), "empty host rectangle refused");

    // events depend only on seed and number
    Event a = generate_event(mix, mix.seed, 7);
    std::vector<Event> run = generate_mix(mix, mix.seed, 8);
    bool same = true;
    for (int q = 0; q < kQuadrants; ++q) same = same && a.quadrant[q].clusters == run[7].quadrant[q].clusters;
    check(same && a.event_number == 7, "event independent of run length");

    double clusters = 0;
    double findable = 0;
    int largest = 0;
    for (int e = 0; e < 200; ++e) {
        EventTruth truth;
        Event event = generate_event(mix, mix.seed, uint32_t(e), &truth);
        for (int q = 0; q < kQuadrants; ++q) {
            clusters += double(event.quadrant[q].clusters.size());
            largest = std::max(largest, int(event.quadrant[q].clusters.size()));
            for (int k : truth.cluster_track[q]) findable += k >= 0 && truth.tracks[k].findable[q];
        }
    }
    double mean = clusters / 800;
    check(mean > 360 && mean < 400, "mean clusters per quadrant near 375");
    check(findable / clusters > 0.22 && findable / clusters < 0.28, "about a quarter on findable tracks");
    check(largest <= kMaxEventClusters, "nominal events within 1,024");

    MixParams crowded = mix;
    crowded.noise_mean[1] = 1500;
    EventTruth truth;
    Event big = generate_event(crowded, mix.seed, 0, &truth);
    check(big.quadrant[1].clusters.size() == 1024 && truth.clusters_cut[1] > 300 &&
              truth.cluster_track[1].size() == 1024,
          "event cut at 1,024");
}

void test_occupancy() {
    StageParams base;
    check(derived_busy_margin(base) == 18 && base.busy_margin == 64, "busy margin needs 18 words, register leaves 64");

    // worst legal sequence at 7.5 M/s
    StageParams p = base;
    OccupancyResult r = simulate_occupancy(paced_events(repeat({1024, 1, 100}, 300), 7.5e6), p);
    check(r.events_done == 900 && r.busy_cycles == 0 && r.lost_clusters == 0, "1024,1,100 at 7.5M/s, A f=0.25");
    check(r.hit_list_peak == 1467 && r.link_fifo_peak <= 2, "1024,1,100 occupancy figures");
    p.a_fraction = 1.0;
    r = simulate_occupancy(paced_events(repeat({1024, 1, 100}, 300), 7.5e6), p);
    check(r.events_done == 900 && r.lost_clusters == 0, "1024,1,100 at 7.5M/s, A f=1, no loss");
    p = base;
    p.variant = Variant::B;
    r = simulate_occupancy(paced_events(repeat({1024, 1, 100}, 300), 7.5e6), p);
    check(r.busy_cycles == 0 && r.lost_clusters == 0 && r.hit_list_peak == 1068, "1024,1,100 at 7.5M/s, B");

    // small events ahead of a full one
    std::vector<int> five(5, 10), seven(7, 10);
    five.push_back(1024);
    seven.push_back(1024);
    p = base;
    p.policy = HitListPolicy::at_vote;
    r = simulate_occupancy(paced_events(five, 10e6), p);
    check(r.lost_clusters == 0 && r.link_fifo_peak == 475, "earlier policy, five small events");
    r = simulate_occupancy(paced_events(seven, 10e6), p);
    check(r.lost_clusters > 0 && r.busy_cycles == 0, "earlier policy loses clusters with busy low");
    p.policy = HitListPolicy::on_arrival;
    r = simulate_occupancy(paced_events(seven, 10e6), p);
    check(r.lost_clusters == 0 && r.link_fifo_peak <= 2 && r.events_done == 8, "arrival policy, seven small events");

    // empty events ahead of a full one, whose trailers find the queue full unless busy comes earlier
    check(derived_busy_entries(base) == 6 && base.busy_entries == 6, "busy from 6 of 16 queue entries");
    std::vector<int> empties(36, 0);
    empties.push_back(1024);
    p = base;
    p.busy_entries = p.queue_entries;
    r = simulate_occupancy(paced_events(empties, 10e6), p);
    check(r.lost_clusters > 0 && r.entries_peak == 16 && r.link_fifo_peak == 512,
          "busy at a full queue only, clusters lost behind empty events");
    p.busy_entries = base.busy_entries;
    r = simulate_occupancy(paced_events(empties, 10e6), p);
    check(r.lost_clusters == 0 && r.entries_peak < 16 && r.link_fifo_peak <= 2 && r.events_done == 37,
          "busy from 6 entries, no loss behind empty events");

    // busy raised while full events arrive, output held
    p = base;
    p.stall_from = 100;
    p.stall_to = 200000;
    int least = 1 << 30;
    long lost = 0;
    bool mid_event = false;
    for (int second = 400; second <= 700; ++second) {
        r = simulate_occupancy(paced_events({1024, second, 1024, 1024}, 10e6), p);
        least = std::min(least, r.min_free_space);
        lost += r.lost_clusters;
        mid_event = mid_event || (r.first_busy_cycle > 9300 && r.first_busy_cycle < 18000);
    }
    check(lost == 0 && least >= 0 && r.busy_cycles > 0 && mid_event, "busy during a full event, no loss");
    p.busy_margin = 0;
    lost = 0;
    for (int second = 400; second <= 700; ++second)
        lost += simulate_occupancy(paced_events({1024, second, 1024, 1024}, 10e6), p).lost_clusters;
    check(lost > 0, "busy without margin loses clusters");

    // nominal mix, quadrant 2, random triggers
    MixParams mix = load_mix(case_path("nominal_mix.txt"));
    std::vector<int> sizes;
    double total = 0;
    for (int e = 0; e < 300; ++e) {
        sizes.push_back(int(generate_event(mix, mix.seed, uint32_t(e)).quadrant[2].clusters.size()));
        total += sizes.back();
    }
    r = simulate_occupancy(triggered_events(sizes, 7.5e6 / (total / 300), 3), base);
    check(r.events_done == 300 && r.lost_clusters == 0, "nominal mix at 7.5M/s, no loss");
}

// two events in a row through variant A's fit and coder, with given parts
int64_t two_events(int early, int late, int coder_table, int coder_rest) {
    StageParams p;
    std::vector<OfferedEvent> events = paced_events({10, 10}, 10e6);
    for (OfferedEvent &e : events) {
        e.a_parts_valid = true;
        e.window_cycles = 1;
        e.a.select = 10;
        e.a.fit_early = early;
        e.a.fit_late = late;
        e.a.coder_table = coder_table;
        e.a.coder_rest = coder_rest;
    }
    return simulate_occupancy(events, p).cycles;
}

void test_overlap() {
    // the second fit's early part runs under the first coder, its late part waits for that
    // coder's last table read, and its coder waits for the first coder's end
    int64_t base = two_events(2000, 2000, 3000, 500);
    check(two_events(2000, 2000, 4000, 500) - base == 2000, "late part waits for the coder's table reads");
    check(two_events(2400, 2000, 3000, 500) - base == 400, "second early part hidden under the first coder");
    check(two_events(2000, 2000, 3000, 1500) - base == 1000, "coder's rest overlaps the next late part");
    check(two_events(2000, 3000, 3000, 500) - base == 2000, "late part of both events in turn");
}

}  // namespace

int main() {
    test_cases();
    test_occupancy();
    test_overlap();
    return tmc_test::finish("test_core_occupancy");
}
