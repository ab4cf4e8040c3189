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

    StageParams base;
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
            print(name.c_str(), p, simulate_occupancy(triggered_events(sizes[q], 7.5e6 / mean, 1 + q), p));
        }
    }

    // worst legal sequence, at the nominal and at the largest assigned fraction
    for (Variant variant : {Variant::A, Variant::B}) {
        for (double fraction : {0.25, 1.0}) {
            if (variant == Variant::B && fraction > 0.5) continue;
            StageParams p = base;
            p.variant = variant;
            p.a_fraction = fraction;
            std::string name = variant == Variant::A ? "1024,1,100 x300 7.5M/s f=" + std::to_string(fraction).substr(0, 4)
                                                     : std::string("1024,1,100 x300 7.5M/s");
            print(name.c_str(), p, simulate_occupancy(paced_events(repeat({1024, 1, 100}, 300), 7.5e6), p));
        }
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
