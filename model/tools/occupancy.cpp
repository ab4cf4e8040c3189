#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "generator.hpp"
#include "occupancy.hpp"

using namespace tmc;

namespace {

void print(const char *name, const StageParams &params, const OccupancyResult &r) {
    std::printf("%-34s %-2s %-10s %6d %6d %8.4f %7lld %8lld %9lld %9lld %6d\n", name,
                params.variant == Variant::A ? "A" : "B",
                params.policy == HitListPolicy::on_arrival ? "arrival" : "at-vote", r.link_fifo_peak, r.hit_list_peak,
                r.busy_fraction, (long long)r.lost_clusters, (long long)r.events_done,
                (long long)r.first_busy_cycle, (long long)r.max_event_latency, r.min_free_space);
}

// Stage cycles of the RTL as the variant chapters count them. The model's
// (a_per_cluster + a_fraction) N carries A's whole per-cluster figure, so
// a_per_cluster is 0 here and the assigned fraction enters only through it.
// The code-length block (409 cycles and 51 stream words) goes out about once
// in 16 events and is spread over them.
StageParams rtl_stages(StageParams p, int tracks, double assigned) {
    int padded = tracks == 1 ? 2 : tracks == 9 ? 10 : tracks;
    int reads = tracks > 8 ? 2 : 1;
    int fit = 100 + 372 * tracks + 38 * padded;
    int coder = 35 + 6 * tracks + (83 * tracks + 31) / 32 + (409 + 51) / 16;
    p.a_base = fit + coder;
    p.a_per_cluster = 0;
    p.a_fraction = 3 * reads + std::max(double(reads), 7 * assigned) + 28.0 / 32.0 * assigned;
    p.b_base = 616 + 10;
    p.b_per_cluster = 1;
    p.busy_latency_cycles = 121;
    return p;
}

std::string a_name(const std::string &what, int tracks, double assigned) {
    return what + " T=" + std::to_string(tracks) + " f=" + std::to_string(assigned).substr(0, 4);
}

std::vector<int> repeat(const std::vector<int> &pattern, int times) {
    std::vector<int> out;
    for (int i = 0; i < times; ++i) out.insert(out.end(), pattern.begin(), pattern.end());
    return out;
}

}  // namespace

int main(int argc, char **argv) {
    std::string mix_path = case_path("nominal_mix.txt");
    int events = 2000;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--mix" && i + 1 < argc) mix_path = argv[++i];
        else if (arg == "--events" && i + 1 < argc) events = std::atoi(argv[++i]);
        else {
            std::fprintf(stderr, "usage: occupancy [--mix file] [--events n]\n");
            return 2;
        }
    }
    MixParams mix;
    try {
        mix = load_mix(mix_path);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "occupancy: %s\n", error.what());
        return 1;
    }

    StageParams base = rtl_stages(StageParams(), 4, 0.25);
    std::printf("busy margin %d words (derived %d), threshold %d free words\n", base.busy_margin,
                derived_busy_margin(base), kMaxEventClusters + base.busy_margin);
    std::printf("%-34s %-2s %-10s %6s %6s %8s %7s %8s %9s %9s %6s\n", "case", "v", "hit list", "fifo", "hits",
                "busy", "lost", "events", "1st busy", "latency", "free");

    // nominal mix, every quadrant at 7.5 M clusters/s
    std::vector<std::vector<int>> sizes(kQuadrants);
    for (int e = 0; e < events; ++e) {
        Event event = generate_event(mix, mix.seed, uint32_t(e));
        for (int q = 0; q < kQuadrants; ++q) sizes[q].push_back(int(event.quadrant[q].clusters.size()));
    }
    for (Variant variant : {Variant::A, Variant::B}) {
        for (int q = 0; q < kQuadrants; ++q) {
            double mean = 0;
            for (int s : sizes[q]) mean += s;
            mean /= double(sizes[q].size());
            StageParams p = base;
            p.variant = variant;
            std::string name = "nominal q" + std::to_string(q) + " 7.5M/s";
            if (variant == Variant::A) name = a_name(name, 4, 0.25);
            print(name.c_str(), p, simulate_occupancy(triggered_events(sizes[q], 7.5e6 / mean, 1 + q), p));
        }
    }

    // worst legal sequence, A at the nominal and the largest assigned fraction and at every track count
    std::vector<OfferedEvent> worst = paced_events(repeat({1024, 1, 100}, 300), 7.5e6);
    for (auto [tracks, assigned] : {std::pair{4, 0.25}, std::pair{4, 1.0}, std::pair{8, 0.25}, std::pair{16, 0.25}}) {
        StageParams p = rtl_stages(base, tracks, assigned);
        print(a_name("1024,1,100 x300 7.5M/s", tracks, assigned).c_str(), p, simulate_occupancy(worst, p));
    }
    for (double assigned : {0.3, 0.4, 0.5, 0.6}) {
        StageParams p = rtl_stages(base, 4, assigned);
        print(a_name("1024,1,100 x300 7.5M/s", 4, assigned).c_str(), p, simulate_occupancy(worst, p));
    }
    {
        StageParams p = base;
        p.variant = Variant::B;
        print("1024,1,100 x300 7.5M/s", p, simulate_occupancy(worst, p));
    }

    // small events ahead of a full one, back to back
    for (int small : {5, 7}) {
        for (HitListPolicy policy : {HitListPolicy::at_vote, HitListPolicy::on_arrival}) {
            StageParams p = base;
            p.policy = policy;
            std::vector<int> sequence(small, 10);
            sequence.push_back(1024);
            std::string name = std::to_string(small) + "x10 then 1024 at 10M/s";
            print(name.c_str(), p, simulate_occupancy(paced_events(sequence, 10e6), p));
        }
    }

    // output held while events arrive; the second size is swept so that busy comes at every point of a frame
    for (int margin : {base.busy_margin, 0}) {
        StageParams p = base;
        p.busy_margin = margin;
        p.stall_from = 100;
        p.stall_to = 200000;
        OccupancyResult worst;
        int worst_size = 0;
        worst.min_free_space = 1 << 30;
        for (int second = 400; second <= 700; ++second) {
            OccupancyResult r = simulate_occupancy(paced_events({1024, second, 1024, 1024}, 10e6), p);
            if (r.lost_clusters > worst.lost_clusters || r.min_free_space < worst.min_free_space) {
                worst = r;
                worst_size = second;
            }
        }
        std::string name = "1024," + std::to_string(worst_size) + ",1024,1024 held, m=" + std::to_string(margin);
        print(name.c_str(), p, worst);
    }
    return 0;
}
