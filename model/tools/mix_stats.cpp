#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "generator.hpp"
#include "geometry.hpp"
#include "peaks.hpp"
#include "vote.hpp"
#include "windows.hpp"

using namespace tmc;

namespace {

struct QuadrantTally {
    double clusters = 0;
    double findable_clusters = 0;
    double primary_clusters = 0;
    double looper_clusters = 0;
    double delta_clusters = 0;
    double noise_clusters = 0;
    double findable_tracks = 0;
    int largest = 0;
    long cut_events = 0;
    long cut_clusters = 0;

    long overflow_events = 0;
    double peaks = 0;
    double tracks_found = 0;
    double matched_peaks = 0;
    double fake_peaks = 0;
    double findable_inside = 0;
    double found_track_clusters = 0;
    double found_track_inside = 0;
    double coverage = 0;
    double coverage_no_overflow = 0;
    long peak_histogram[40] = {};
};

const char *value_of(int &i, int argc, char **argv) {
    if (i + 1 >= argc) {
        std::fprintf(stderr, "missing value for %s\n", argv[i]);
        std::exit(2);
    }
    return argv[++i];
}

double covered_fraction(int quadrant, const RowWindows &rows) {
    long covered = 0;
    long area = 0;
    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        int row = first_row(quadrant) + local;
        int limit = 16 * npads(row);
        area += limit;
        std::vector<std::pair<int, int>> spans;
        for (const Window &w : rows.rows[local]) {
            int lo = std::max(w.lo, 0);
            int hi = std::min(w.hi, limit - 1);
            if (lo <= hi) spans.push_back({lo, hi});
        }
        std::sort(spans.begin(), spans.end());
        int reach = -1;
        for (auto &span : spans) {
            int lo = std::max(span.first, reach + 1);
            if (span.second >= lo) covered += span.second - lo + 1;
            reach = std::max(reach, span.second);
        }
    }
    return double(covered) / double(area);
}

}  // namespace

int main(int argc, char **argv) {
    std::string mix_path = case_path("nominal_mix.txt");
    int events = -1;
    long long seed = -1;
    PeakParams peak_params;
    int margin = kDefaultMargin;
    bool peaks = true;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--mix") mix_path = value_of(i, argc, argv);
        else if (arg == "--events") events = std::atoi(value_of(i, argc, argv));
        else if (arg == "--seed") seed = std::atoll(value_of(i, argc, argv));
        else if (arg == "--threshold") peak_params.threshold = std::atoi(value_of(i, argc, argv));
        else if (arg == "--angle-reach") peak_params.angle_reach = std::atoi(value_of(i, argc, argv));
        else if (arg == "--curvature-reach") peak_params.curvature_reach = std::atoi(value_of(i, argc, argv));
        else if (arg == "--margin") margin = std::atoi(value_of(i, argc, argv));
        else if (arg == "--no-peaks") peaks = false;
        else {
            std::fprintf(stderr, "usage: mix_stats [--mix file] [--events n] [--seed s] [--threshold t] "
                                 "[--angle-reach r] [--curvature-reach r] [--margin m] [--no-peaks]\n");
            return 2;
        }
    }

    MixParams params;
    try {
        params = load_mix(mix_path);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "mix_stats: %s\n", error.what());
        return 1;
    }
    if (events < 0) events = params.events;
    if (seed < 0) seed = (long long)params.seed;

    auto start = std::chrono::steady_clock::now();
    QuadrantTally tally[kQuadrants];
    long total_clusters = 0;
    Accumulator page;
    for (int e = 0; e < events; ++e) {
        EventTruth truth;
        Event event = generate_event(params, uint64_t(seed), uint32_t(e), &truth);
        for (int q = 0; q < kQuadrants; ++q) {
            QuadrantTally &t = tally[q];
            const QuadrantEvent &qe = event.quadrant[q];
            const std::vector<int> &owner = truth.cluster_track[q];
            int size = int(qe.clusters.size());
            total_clusters += size;
            t.clusters += size;
            t.largest = std::max(t.largest, size);
            if (truth.clusters_cut[q] > 0) {
                ++t.cut_events;
                t.cut_clusters += truth.clusters_cut[q];
            }

            // composition
            std::vector<int> track_clusters(truth.tracks.size(), 0);
            for (int i = 0; i < size; ++i) {
                int k = owner[i];
                if (k < 0) {
                    ++t.noise_clusters;
                    continue;
                }
                ++track_clusters[k];
                const TrackTruth &track = truth.tracks[k];
                if (track.kind == TrackKind::delta) ++t.delta_clusters;
                else if (track.kind == TrackKind::looper) ++t.looper_clusters;
                else if (track.findable[q]) ++t.findable_clusters;
                else ++t.primary_clusters;
            }
            for (const TrackTruth &track : truth.tracks) t.findable_tracks += track.findable[q];
            if (!peaks) continue;

            // peaks and windows
            fill_accumulator(qe, page);
            PeakList list = find_peaks(page, peak_params);
            t.peaks += list.found;
            t.peak_histogram[std::min(list.found, 39)]++;
            if (list.overflow) ++t.overflow_events;
            RowWindows rows = row_windows(q, list.peaks, margin);
            double cover = list.overflow ? 1.0 : covered_fraction(q, rows);
            t.coverage += cover;
            if (!list.overflow) t.coverage_no_overflow += cover;

            // a peak belongs to a findable track when its windows hold half of the track's clusters
            std::vector<std::vector<int>> inside(truth.tracks.size(), std::vector<int>(list.peaks.size(), 0));
            for (int i = 0; i < size; ++i) {
                int k = owner[i];
                if (k < 0 || !truth.tracks[k].findable[q]) continue;
                const Cluster &c = qe.clusters[i];
                int local = local_row(c.row);
                for (size_t p = 0; p < list.peaks.size(); ++p)
                    if (in_window(rows.rows[local][p], c.pad)) ++inside[k][p];
            }
            std::vector<bool> matched(list.peaks.size(), false);
            for (size_t k = 0; k < truth.tracks.size(); ++k) {
                if (!truth.tracks[k].findable[q]) continue;
                int best = 0;
                int peaks_of_track = 0;
                for (size_t p = 0; p < list.peaks.size(); ++p) {
                    if (2 * inside[k][p] >= track_clusters[k] && inside[k][p] > 0) {
                        ++peaks_of_track;
                        matched[p] = true;
                    }
                    best = std::max(best, inside[k][p]);
                }
                t.findable_inside += best;
                if (peaks_of_track > 0) {
                    ++t.tracks_found;
                    t.matched_peaks += peaks_of_track;
                    t.found_track_clusters += track_clusters[k];
                    t.found_track_inside += best;
                }
            }
            for (size_t p = 0; p < list.peaks.size(); ++p) t.fake_peaks += !matched[p];
        }
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    std::printf("mix %s seed %lld events %d threshold %d angle_reach %d curvature_reach %d margin %d\n",
                mix_path.c_str(), seed, events, peak_params.threshold, peak_params.angle_reach,
                peak_params.curvature_reach, margin);
    std::printf("%-30s %9s %9s %9s %9s %9s\n", "per quadrant and event", "q0", "q1", "q2", "q3", "all");
    auto row = [&](const char *name, auto get, double scale) {
        double sum = 0;
        std::printf("%-30s", name);
        for (int q = 0; q < kQuadrants; ++q) {
            double v = get(tally[q]) * scale;
            sum += v;
            std::printf(" %9.3f", v);
        }
        std::printf(" %9.3f\n", sum / kQuadrants);
    };
    double per_event = 1.0 / events;
    row("clusters", [](const QuadrantTally &t) { return t.clusters; }, per_event);
    row("findable-track clusters", [](const QuadrantTally &t) { return t.findable_clusters; }, per_event);
    row("other primary clusters", [](const QuadrantTally &t) { return t.primary_clusters; }, per_event);
    row("primary looper clusters", [](const QuadrantTally &t) { return t.looper_clusters; }, per_event);
    row("secondary curler clusters", [](const QuadrantTally &t) { return t.delta_clusters; }, per_event);
    row("noise clusters", [](const QuadrantTally &t) { return t.noise_clusters; }, per_event);
    row("findable fraction", [](const QuadrantTally &t) { return t.findable_clusters / t.clusters; }, 1.0);
    row("findable tracks", [](const QuadrantTally &t) { return t.findable_tracks; }, per_event);
    row("largest event", [](const QuadrantTally &t) { return double(t.largest); }, 1.0);
    row("events cut at 1,024", [](const QuadrantTally &t) { return double(t.cut_events); }, 1.0);
    if (peaks) {
        row("peaks found", [](const QuadrantTally &t) { return t.peaks; }, per_event);
        row("peak overflow rate", [](const QuadrantTally &t) { return double(t.overflow_events); }, per_event);
        row("track efficiency", [](const QuadrantTally &t) { return t.tracks_found / t.findable_tracks; }, 1.0);
        row("peaks per found track", [](const QuadrantTally &t) { return t.matched_peaks / t.tracks_found; }, 1.0);
        row("peaks on no findable track", [](const QuadrantTally &t) { return t.fake_peaks; }, per_event);
        row("f (in best window / all)",
            [](const QuadrantTally &t) { return t.findable_inside / t.clusters; }, 1.0);
        row("in window, found tracks",
            [](const QuadrantTally &t) { return t.found_track_inside / t.found_track_clusters; }, 1.0);
        row("in window, all findable",
            [](const QuadrantTally &t) { return t.findable_inside / t.findable_clusters; }, 1.0);
        row("coverage c", [](const QuadrantTally &t) { return t.coverage; }, per_event);
        std::printf("%-30s", "coverage c, no overflow");
        for (int q = 0; q < kQuadrants; ++q)
            std::printf(" %9.3f", tally[q].coverage_no_overflow / std::max(1L, events - tally[q].overflow_events));
        std::printf("\n");
        for (int q = 0; q < kQuadrants; ++q) {
            std::printf("peaks per event q%d:", q);
            for (int k = 0; k < 40; ++k)
                if (tally[q].peak_histogram[k]) std::printf(" %d:%ld", k, tally[q].peak_histogram[k]);
            std::printf("\n");
        }
    }
    std::printf("clusters %ld, %.2f s, %.2f M clusters/s\n", total_clusters, seconds, total_clusters / seconds / 1e6);
    return 0;
}
