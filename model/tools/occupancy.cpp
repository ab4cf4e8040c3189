#include <algorithm>
#include <cmath>
#include <tuple>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "generator.hpp"
#include "occupancy.hpp"
#include "variant_a.hpp"

using namespace tmc;

namespace {

void print(const char *name, const StageParams &params, const OccupancyResult &r) {
    std::printf("%-34s %-2s %-10s %6d %6d %8.4f %7lld %8lld %9lld %9lld %6d %7d\n", name,
                params.variant == Variant::A ? "A" : "B",
                params.policy == HitListPolicy::on_arrival ? "arrival" : "at-vote", r.link_fifo_peak, r.hit_list_peak,
                r.busy_fraction, (long long)r.lost_clusters, (long long)r.events_done,
                (long long)r.first_busy_cycle, (long long)r.max_event_latency, r.min_free_space, r.entries_peak);
}

// B's figure holds the window run, because B keeps the single window store while it checks, and
// A's flat figure serves the comparison with the earlier stage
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

int window_cycles(int tracks, bool overflow) {
    if (overflow) return 8 + 38 * 16;
    return tracks ? 8 + 38 * tracks : 1;
}

AParts parts(const AStageCycles &c) {
    AParts a;
    a.select = c.select;
    a.fit_early = c.fit_early;
    a.fit_late = c.fit_late;
    a.copy = c.copy;
    a.coder_table = c.coder_table;
    a.coder_rest = c.coder_rest;
    a.fit_reads = c.fit_reads;
    a.coder_reads = c.coder_reads;
    return a;
}

// A's figures for n clusters, t tracks, coded fraction f and w windows per cluster, with the
// code-length block in one event of 16
void charge(OfferedEvent &e, int t, double f, int w, int index) {
    int n = e.clusters;
    AStageCycles c = a_stage_cycles(n, t, int(std::lround(f * n)), index % 16 == 0);
    if (t > 0 && w > (t > 8 ? 2 : 1)) {
        int extra = (w - (t > 8 ? 2 : 1)) * n;
        c.select += extra;
        c.fit_early += extra;
    }
    e.a = parts(c);
    e.a_parts_valid = true;
    e.window_cycles = window_cycles(t, false);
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
    std::printf("busy from %d of %d queue entries in use (derived %d)\n", base.busy_entries, base.queue_entries,
                derived_busy_entries(base));
    std::printf("%-34s %-2s %-10s %6s %6s %8s %7s %8s %9s %9s %6s %7s\n", "case", "v", "hit list", "fifo", "hits",
                "busy", "lost", "events", "1st busy", "latency", "free", "entries");

    // nominal mix, every quadrant at 7.5 M clusters/s, A charged each event's own peaks and coded
    // clusters from the model
    std::vector<std::vector<int>> sizes(kQuadrants);
    std::vector<std::vector<AParts>> a_parts(kQuadrants);
    std::vector<std::vector<int>> windows(kQuadrants);
    AState state[kQuadrants];
    for (int q = 0; q < kQuadrants; ++q) a_reset(state[q], q);
    AConfig config;
    long tracks = 0, coded = 0, clusters = 0, fragments = 0;
    for (int e = 0; e < events; ++e) {
        Event event = generate_event(mix, mix.seed, uint32_t(e));
        for (int q = 0; q < kQuadrants; ++q) {
            const QuadrantEvent &input = event.quadrant[q];
            AFragment fragment = a_fragment(state[q], input, config);
            const AStats &stats = fragment.stats;
            sizes[q].push_back(int(input.clusters.size()));
            a_parts[q].push_back(parts(a_stage_cycles(stats, config.forward_unassigned)));
            windows[q].push_back(window_cycles(stats.tracks, stats.raw_reason == kRawPeaks));
            tracks += stats.tracks;
            coded += stats.coded;
            clusters += stats.clusters;
            ++fragments;
        }
    }
    std::printf("nominal mix: %.2f tracks per quadrant event, %.3f of the clusters coded\n",
                double(tracks) / double(fragments), double(coded) / double(clusters));
    for (Variant variant : {Variant::A, Variant::B}) {
        for (int q = 0; q < kQuadrants; ++q) {
            double mean = 0;
            for (int s : sizes[q]) mean += s;
            mean /= double(sizes[q].size());
            StageParams p = base;
            p.variant = variant;
            std::vector<OfferedEvent> offered = triggered_events(sizes[q], 7.5e6 / mean, 1 + q);
            if (variant == Variant::A) {
                for (size_t k = 0; k < offered.size(); ++k) {
                    offered[k].a = a_parts[q][k];
                    offered[k].a_parts_valid = true;
                    offered[k].window_cycles = windows[q][k];
                }
            }
            std::string name = "nominal q" + std::to_string(q) + " 7.5M/s";
            print(name.c_str(), p, simulate_occupancy(offered, p));
        }
    }
    {
        // the earlier stage on the same triggers, every event at 4 tracks and f = 0.25
        for (int q = 0; q < kQuadrants; ++q) {
            double mean = 0;
            for (int s : sizes[q]) mean += s;
            mean /= double(sizes[q].size());
            std::string name = "nominal q" + std::to_string(q) + " earlier T=4 f=0.25";
            print(name.c_str(), base, simulate_occupancy(triggered_events(sizes[q], 7.5e6 / mean, 1 + q), base));
        }
    }

    // 1,024, 1 and 100 clusters repeated, where a 1-cluster event has no peak and 100 clusters hold
    // at most three peaks of 30 rows
    for (auto [t, f, w] : {std::tuple{4, 0.25, 1}, std::tuple{4, 0.6, 1}, std::tuple{4, 1.0, 1}, std::tuple{8, 0.25, 1},
                           std::tuple{16, 0.25, 1}, std::tuple{4, 0.25, 2}, std::tuple{4, 0.25, 4}}) {
        std::vector<OfferedEvent> worst = paced_events(repeat({1024, 1, 100}, 300), 7.5e6);
        for (size_t k = 0; k < worst.size(); ++k) {
            int tracks_here = worst[k].clusters == 1024 ? t : worst[k].clusters == 100 ? std::min(t, 3) : 0;
            charge(worst[k], tracks_here, f, std::min(w, std::max(1, tracks_here)), int(k));
        }
        StageParams p = base;
        std::string name = a_name("1024,1,100 x300", t, f) + " w=" + std::to_string(w);
        print(name.c_str(), p, simulate_occupancy(worst, p));
    }
    {
        StageParams p = base;
        p.variant = Variant::B;
        print("1024,1,100 x300 7.5M/s", p, simulate_occupancy(paced_events(repeat({1024, 1, 100}, 300), 7.5e6), p));
    }

    // 16 tracks in every event, at the least size that holds 16 peaks of 30 rows without shared rows
    // and at the largest
    for (int n : {480, 1024}) {
        std::vector<OfferedEvent> sixteen = paced_events(std::vector<int>(600, n), 7.5e6);
        for (size_t k = 0; k < sixteen.size(); ++k) charge(sixteen[k], 16, 0.25, 1, int(k));
        std::string name = std::to_string(n) + " x600 T=16 f=0.25";
        print(name.c_str(), base, simulate_occupancy(sixteen, base));
    }

    // the cases below charge A 4 tracks and f = 0.25 for every event that can hold a peak
    auto charged = [&](const std::vector<int> &sequence, double rate) {
        std::vector<OfferedEvent> out = paced_events(sequence, rate);
        for (size_t k = 0; k < out.size(); ++k) charge(out[k], out[k].clusters >= 30 ? 4 : 0, 0.25, 1, int(k));
        return out;
    };

    // small events ahead of a full one, back to back
    for (int small : {5, 7}) {
        for (HitListPolicy policy : {HitListPolicy::at_vote, HitListPolicy::on_arrival}) {
            StageParams p = base;
            p.policy = policy;
            std::vector<int> sequence(small, 10);
            sequence.push_back(1024);
            std::string name = std::to_string(small) + "x10 then 1024 at 10M/s";
            print(name.c_str(), p, simulate_occupancy(charged(sequence, 10e6), p));
        }
    }

    // empty or one-cluster events back to back ahead of a full one; each leaves the queue no sooner
    // than one peak scan after the one before, and the earlier RTL raised busy only at a full queue
    for (int small_size : {0, 1}) {
        for (int small : {36, 40}) {
            for (int entries : {base.queue_entries, base.busy_entries}) {
                StageParams p = base;
                p.busy_entries = entries;
                std::vector<int> sequence(small, small_size);
                sequence.push_back(1024);
                std::string name = std::to_string(small) + "x" + std::to_string(small_size) +
                                   " then 1024 at 10M/s e=" + std::to_string(entries);
                print(name.c_str(), p, simulate_occupancy(charged(sequence, 10e6), p));
            }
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
            OccupancyResult r = simulate_occupancy(charged({1024, second, 1024, 1024}, 10e6), p);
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
