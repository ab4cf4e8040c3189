#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <string>

#include "check.hpp"
#include "generator.hpp"
#include "geometry.hpp"
#include "variant_b.hpp"
#include "vote.hpp"

using namespace tmc;
using tmc_test::check;

namespace {

constexpr uint64_t kTargetClusters = 1000000;
constexpr int kEventLimit = 40000;

// synthetic host set, quadrant q, entry k; some entries disabled, some outside the quadrant
HostTable host_set(int quadrant, uint64_t seed) {
    HostTable table;
    uint64_t state = seed * 0x9e3779b97f4a7c15ull + uint64_t(quadrant);
    auto draw = [&](int range) {
        state = state * 6364136223846793005ull + 1442695040888963407ull;
        return int((state >> 33) % uint64_t(range));
    };
    for (int k = 0; k < kHostRects; ++k) {
        HostEntry &entry = table[k];
        bool enable = draw(4) != 0;
        int row = first_row(quadrant) - 4 + draw(kRowsPerQuadrant + 8);
        entry.row_lo = row;
        entry.row_hi = row + draw(6);
        entry.pad_lo = draw(2200);
        entry.pad_hi = entry.pad_lo + draw(64);
        if (!enable) entry = HostEntry();
    }
    return table;
}

// the rule written out again, from the parsed fragment and the window tables
bool inside(int quadrant, const BFragment &fragment, const HostTable &host, int margin,
            const Cluster &cluster) {
    int row = cluster.row;
    int pad = cluster.pad;
    int local = row - kRowsPerQuadrant * quadrant;
    if (local >= 0 && local < kRowsPerQuadrant) {
        for (const Peak &peak : fragment.peaks) {
            Window window = peak_window(quadrant, local, peak.angle, peak.curvature, margin);
            if (pad >= window.lo && pad <= window.hi) return true;
        }
    }
    for (const HostEntry &entry : host) {
        if (row < entry.row_lo || row > entry.row_hi) continue;
        if (pad < entry.pad_lo || pad > entry.pad_hi) continue;
        return true;
    }
    return false;
}

}  // namespace

int main(int argc, char **argv) {
    uint64_t target = argc > 1 ? std::strtoull(argv[1], nullptr, 10) : kTargetClusters;
    MixParams params = load_mix(case_path("nominal_mix.txt"));
    int margin = kDefaultMargin;
    auto start = std::chrono::steady_clock::now();

    uint64_t checked = 0, kept = 0, overflow_clusters = 0, total = 0;
    uint64_t wrong_kept = 0, wrong_dropped = 0, order_errors = 0, format_errors = 0;
    uint64_t quadrant_events = 0, overflowed = 0, host_kept = 0;
    int events = 0;
    Accumulator page;
    for (; events < kEventLimit && checked < target; ++events) {
        Event event = generate_event(params, params.seed, uint32_t(events));
        for (int q = 0; q < kQuadrants; ++q) {
            const QuadrantEvent &input = event.quadrant[q];
            uint16_t generation = uint16_t(1 + events % 7);
            HostTable host = host_set(q, generation);
            ++quadrant_events;
            total += input.clusters.size();

            fill_accumulator(input, page);
            PeakList peaks = find_peaks(page);
            VariantBResult result = variant_b_fragment(input, peaks, host, generation, 0, margin);

            BFragment fragment;
            std::string error;
            if (!parse_b_fragment(result.words.data(), result.words.size(), fragment, &error) ||
                fragment.generation != generation || fragment.event_number != input.event_number ||
                fragment.quadrant != q) {
                if (format_errors++ < 5) std::printf("fragment event %d quadrant %d: %s\n", events, q, error.c_str());
                continue;
            }

            // overflowed events keep everything in arrival order
            if (fragment.type == kFragmentBWhole) {
                ++overflowed;
                overflow_clusters += input.clusters.size();
                bool same = fragment.clusters.size() == input.clusters.size();
                for (size_t i = 0; same && i < input.clusters.size(); ++i)
                    same = fragment.clusters[i] == input.clusters[i].pack();
                if (!same) ++order_errors;
                continue;
            }

            // the kept clusters are exactly the inside ones, in arrival order
            size_t next = 0;
            for (const Cluster &cluster : input.clusters) {
                ++checked;
                bool in = inside(q, fragment, host, margin, cluster);
                bool out_next = next < fragment.clusters.size() && fragment.clusters[next] == cluster.pack();
                if (in && out_next) {
                    ++kept;
                    ++next;
                    BFragment no_peaks = fragment;
                    no_peaks.peaks.clear();
                    if (inside(q, no_peaks, host, margin, cluster)) ++host_kept;
                } else if (in) {
                    ++wrong_dropped;
                } else if (out_next) {
                    ++wrong_kept;
                    ++next;
                }
            }
            if (next != fragment.clusters.size()) ++order_errors;
        }
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    std::printf("events %d, quadrant events %llu, overflowed %llu (%.2f %%)\n", events,
                (unsigned long long)quadrant_events, (unsigned long long)overflowed,
                100.0 * overflowed / double(quadrant_events));
    std::printf("clusters %llu, checked outside overflow %llu, kept %llu (%.2f %%), by host rectangles only %llu\n",
                (unsigned long long)total, (unsigned long long)checked, (unsigned long long)kept,
                100.0 * kept / double(checked ? checked : 1), (unsigned long long)host_kept);
    std::printf("clusters in overflowed quadrant events %llu\n", (unsigned long long)overflow_clusters);
    std::printf("wrongly kept %llu, wrongly dropped %llu, order errors %llu, format errors %llu, %.1f s\n",
                (unsigned long long)wrong_kept, (unsigned long long)wrong_dropped,
                (unsigned long long)order_errors, (unsigned long long)format_errors, seconds);

    check(checked >= target, "at least " + std::to_string(target) + " clusters checked outside overflowed events");
    check(wrong_kept == 0, "no cluster outside every region kept");
    check(wrong_dropped == 0, "no cluster inside a region dropped");
    check(order_errors == 0, "kept clusters in arrival order, overflow keeps all");
    check(format_errors == 0, "every fragment parses");
    check(kept > 0 && kept < checked, "selection keeps some clusters and drops some");
    check(host_kept > 0, "host rectangles exercised");
    return tmc_test::finish("test_variant_b_selection");
}
