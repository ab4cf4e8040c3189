#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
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

constexpr int kKinds = 5;
constexpr int kBands = 4;
constexpr int kPeakClasses = 4;
const char *kKindNames[kKinds] = {"noise", "secondary curler", "primary looper", "other primary",
                                  "findable track"};
const char *kPeakClassNames[kPeakClasses] = {"found track", "second peak of a track", "other track",
                                             "no track"};

enum Kind { noise, curler, looper, other_primary, findable };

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
    double window_width = 0;
    double windows = 0;
    long peak_histogram[40] = {};

    // what the peak windows keep
    double kept = 0;
    double kept_kind[kKinds] = {};
    double kind_clusters[kKinds] = {};
    double class_peaks[kPeakClasses] = {};
    double class_kept[kPeakClasses] = {};
    double class_kept_kind[kPeakClasses][kKinds] = {};
    double other_outside_range = 0;
};

struct BandTally {
    double clusters = 0;
    double kept = 0;
    double width = 0;  // pads, summed over rows and quadrants
    double rows = 0;
    double covered = 0;
    double area = 0;
    double offset_sum = 0;
    double offset_square = 0;
    double offset_count = 0;
    double offset_by_side[3] = {};
    double count_by_side[3] = {};
};

int band_of(int local) { return std::min(local / 10, kBands - 1); }

// study windows: the model's windows, or the quarter-bin refinement, or a scaled curvature term
struct WindowStudy {
    bool refine = false;
    double curvature_scale = 1.0;
    int margin = kDefaultMargin;
    bool recompute = false;

    bool plain() const { return !refine && curvature_scale == 1.0 && !recompute; }
};

double curvature_term(int row) {
    double radius = row_radius_mm(row);
    return 16.0 * radius / kPadPitchMm * 1.1 * radius / 1000.0 * kCurvatureBin / 4;
}

int side_of(const Accumulator &page, const Peak &peak) {
    int lower = peak.curvature > 0 ? page[cell_index(peak.angle, peak.curvature - 1)] : 0;
    int upper = peak.curvature < kCurvatureBins - 1 ? page[cell_index(peak.angle, peak.curvature + 1)] : 0;
    return upper > lower ? 1 : upper < lower ? -1 : 0;
}

RowWindows study_windows(int quadrant, const PeakList &list, const Accumulator &page, const WindowStudy &study) {
    if (study.plain()) return row_windows(quadrant, list.peaks, study.margin);
    const WindowTables &t = window_tables(quadrant);
    RowWindows rows;
    for (const Peak &peak : list.peaks) {
        int side = study.refine ? side_of(page, peak) : 0;
        for (int local = 0; local < kRowsPerQuadrant; ++local) {
            int row = first_row(quadrant) + local;
            double full = curvature_term(row);

            // the refinement moves the centre a quarter bin and keeps half the curvature term
            double shift = study.refine ? side * full / 2 : 0;
            double kept_term = (study.refine ? 0.5 : study.curvature_scale) * full;
            int32_t center = t.TA[local][peak.angle] + t.TK[local][peak.curvature] + int32_t(std::lround(shift));
            int32_t half = t.H[local] - int32_t(std::floor(full - kept_term));
            rows.rows[local].push_back({center - half - study.margin, center + half + study.margin});
        }
    }
    return rows;
}

// the study arithmetic at scale 1 must give the model's own windows
bool study_matches_model() {
    WindowStudy study;
    study.recompute = true;
    Accumulator page(kAngleBins * kCurvatureBins, 0);
    for (int q = 0; q < kQuadrants; ++q) {
        PeakList list;
        for (int a = 0; a < kAngleBins; a += 7)
            for (int n = 0; n < kCurvatureBins; n += 9) list.peaks.push_back(Peak{uint8_t(a), uint8_t(n), 30});
        RowWindows model = row_windows(q, list.peaks, study.margin);
        RowWindows recomputed = study_windows(q, list, page, study);
        for (int local = 0; local < kRowsPerQuadrant; ++local)
            for (size_t p = 0; p < list.peaks.size(); ++p)
                if (model.rows[local][p].lo != recomputed.rows[local][p].lo ||
                    model.rows[local][p].hi != recomputed.rows[local][p].hi)
                    return false;
    }
    return true;
}

const char *value_of(int &i, int argc, char **argv) {
    if (i + 1 >= argc) {
        std::fprintf(stderr, "missing value for %s\n", argv[i]);
        std::exit(2);
    }
    return argv[++i];
}

long covered_pads(int quadrant, const RowWindows &rows, int local, long *area) {
    int row = first_row(quadrant) + local;
    int limit = 16 * npads(row);
    *area = limit;
    std::vector<std::pair<int, int>> spans;
    for (const Window &w : rows.rows[local]) {
        int lo = std::max(w.lo, 0);
        int hi = std::min(w.hi, limit - 1);
        if (lo <= hi) spans.push_back({lo, hi});
    }
    std::sort(spans.begin(), spans.end());
    long covered = 0;
    int reach = -1;
    for (auto &span : spans) {
        int lo = std::max(span.first, reach + 1);
        if (span.second >= lo) covered += span.second - lo + 1;
        reach = std::max(reach, span.second);
    }
    return covered;
}

double covered_fraction(int quadrant, const RowWindows &rows) {
    long covered = 0;
    long area = 0;
    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        long row_area = 0;
        covered += covered_pads(quadrant, rows, local, &row_area);
        area += row_area;
    }
    return double(covered) / double(area);
}

bool parse_thresholds(const char *text, int thresholds[kQuadrants]) {
    int count = 0;
    const char *p = text;
    while (*p && count < kQuadrants) {
        char *end = nullptr;
        long value = std::strtol(p, &end, 10);
        if (end == p || value < 0 || value > 2047) return false;
        thresholds[count++] = int(value);
        p = end;
        if (*p == ',') ++p;
    }
    return count == kQuadrants && *p == 0;
}

}  // namespace

int main(int argc, char **argv) {
    std::string mix_path = case_path("nominal_mix.txt");
    int events = -1;
    long long seed = -1;
    PeakParams peak_params;
    int thresholds[kQuadrants] = {-1, -1, -1, -1};
    WindowStudy study;
    bool peaks = true;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--mix") mix_path = value_of(i, argc, argv);
        else if (arg == "--events") events = std::atoi(value_of(i, argc, argv));
        else if (arg == "--seed") seed = std::atoll(value_of(i, argc, argv));
        else if (arg == "--threshold") peak_params.threshold = std::atoi(value_of(i, argc, argv));
        else if (arg == "--thresholds") {
            if (!parse_thresholds(value_of(i, argc, argv), thresholds)) {
                std::fprintf(stderr, "mix_stats: --thresholds needs four counts, t0,t1,t2,t3\n");
                return 2;
            }
        }
        else if (arg == "--angle-reach") peak_params.angle_reach = std::atoi(value_of(i, argc, argv));
        else if (arg == "--curvature-reach") peak_params.curvature_reach = std::atoi(value_of(i, argc, argv));
        else if (arg == "--margin") study.margin = std::atoi(value_of(i, argc, argv));
        else if (arg == "--refine-quarter") study.refine = true;
        else if (arg == "--curvature-scale") study.curvature_scale = std::atof(value_of(i, argc, argv));
        else if (arg == "--no-peaks") peaks = false;
        else {
            std::fprintf(stderr, "usage: mix_stats [--mix file] [--events n] [--seed s] [--threshold t] "
                                 "[--thresholds t0,t1,t2,t3] [--angle-reach r] [--curvature-reach r] [--margin m] "
                                 "[--refine-quarter] [--curvature-scale x] [--no-peaks]\n");
            return 2;
        }
    }
    if (study.curvature_scale < 0 || study.curvature_scale > 1 || (study.refine && study.curvature_scale != 1.0)) {
        std::fprintf(stderr, "mix_stats: --curvature-scale takes 0 to 1 and excludes --refine-quarter\n");
        return 2;
    }

    if (!study_matches_model()) {
        std::fprintf(stderr, "mix_stats: study windows at scale 1 differ from the model's windows\n");
        return 1;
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
    BandTally bands[kBands];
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
            std::vector<int> kind(size, noise);
            std::vector<int> track_clusters(truth.tracks.size(), 0);
            for (int i = 0; i < size; ++i) {
                int k = owner[i];
                if (k < 0) {
                    ++t.noise_clusters;
                    continue;
                }
                ++track_clusters[k];
                const TrackTruth &track = truth.tracks[k];
                if (track.kind == TrackKind::delta) {
                    ++t.delta_clusters;
                    kind[i] = curler;
                } else if (track.kind == TrackKind::looper) {
                    ++t.looper_clusters;
                    kind[i] = looper;
                } else if (track.findable[q]) {
                    ++t.findable_clusters;
                    kind[i] = findable;
                } else {
                    ++t.primary_clusters;
                    kind[i] = other_primary;
                }
            }
            for (int i = 0; i < size; ++i) t.kind_clusters[kind[i]] += 1;
            for (const TrackTruth &track : truth.tracks) t.findable_tracks += track.findable[q];
            if (!peaks) continue;

            // peaks and windows
            fill_accumulator(qe, page);
            PeakParams quadrant_params = peak_params;
            if (thresholds[q] >= 0) quadrant_params.threshold = thresholds[q];
            PeakList list = find_peaks(page, quadrant_params);
            t.peaks += list.found;
            t.peak_histogram[std::min(list.found, 39)]++;
            if (list.overflow) ++t.overflow_events;
            RowWindows rows = study_windows(q, list, page, study);
            double cover = list.overflow ? 1.0 : covered_fraction(q, rows);
            t.coverage += cover;
            if (!list.overflow) t.coverage_no_overflow += cover;

            // every track's clusters inside the windows of every peak
            int count = int(list.peaks.size());
            std::vector<std::vector<int>> inside(truth.tracks.size(), std::vector<int>(count, 0));
            for (int i = 0; i < size; ++i) {
                int k = owner[i];
                if (k < 0) continue;
                const Cluster &c = qe.clusters[i];
                int local = local_row(c.row);
                for (int p = 0; p < count; ++p)
                    if (in_window(rows.rows[local][p], c.pad)) ++inside[k][p];
            }

            // a peak belongs to a findable track when its windows hold half of the track's clusters
            std::vector<bool> matched(count, false);
            std::vector<int> peak_class(count, 3);
            std::vector<int> best_peak(truth.tracks.size(), -1);
            for (size_t k = 0; k < truth.tracks.size(); ++k) {
                if (!truth.tracks[k].findable[q]) continue;
                int best = 0;
                int peaks_of_track = 0;
                for (int p = 0; p < count; ++p) {
                    if (2 * inside[k][p] >= track_clusters[k] && inside[k][p] > 0) {
                        peak_class[p] = peaks_of_track == 0 ? 0 : 1;
                        ++peaks_of_track;
                        matched[p] = true;
                    }
                    if (inside[k][p] > best) {
                        best = inside[k][p];
                        best_peak[k] = p;
                    }
                }
                t.findable_inside += best;
                if (peaks_of_track > 0) {
                    ++t.tracks_found;
                    t.matched_peaks += peaks_of_track;
                    t.found_track_clusters += track_clusters[k];
                    t.found_track_inside += best;
                } else {
                    best_peak[k] = -1;
                }
            }
            for (int p = 0; p < count; ++p) t.fake_peaks += !matched[p];

            // an unmatched peak with half of some other track inside its windows
            for (int p = 0; p < count; ++p) {
                if (matched[p]) continue;
                bool outside = false;
                for (size_t k = 0; k < truth.tracks.size(); ++k) {
                    if (truth.tracks[k].findable[q] || inside[k][p] == 0 || 2 * inside[k][p] < track_clusters[k])
                        continue;
                    peak_class[p] = 2;
                    outside = outside || std::fabs(truth.tracks[k].phi0) >= kAngleBins / 2 * kAngleBinRad;
                }
                t.other_outside_range += outside;
            }
            for (int p = 0; p < count; ++p) t.class_peaks[peak_class[p]] += 1;

            // kept clusters, each counted once under the first class of peak that keeps it
            for (int i = 0; i < size; ++i) {
                const Cluster &c = qe.clusters[i];
                int local = local_row(c.row);
                int band = band_of(local);
                bands[band].clusters += 1;
                int first = kPeakClasses;
                for (int p = 0; p < count; ++p)
                    if (in_window(rows.rows[local][p], c.pad)) first = std::min(first, peak_class[p]);
                bool kept = list.overflow || first < kPeakClasses;
                if (!kept) continue;
                t.kept += 1;
                t.kept_kind[kind[i]] += 1;
                bands[band].kept += 1;
                if (first < kPeakClasses) {
                    t.class_kept[first] += 1;
                    t.class_kept_kind[first][kind[i]] += 1;
                }
            }

            // window width and coverage by row band
            if (!list.overflow) {
                for (int local = 0; local < kRowsPerQuadrant; ++local) {
                    BandTally &b = bands[band_of(local)];
                    long area = 0;
                    b.covered += covered_pads(q, rows, local, &area);
                    b.area += area;
                    for (const Window &w : rows.rows[local]) {
                        b.width += (w.hi - w.lo + 1) / 16.0;
                        b.rows += 1;
                        t.window_width += (w.hi - w.lo + 1) / 16.0;
                        t.windows += 1;
                    }
                }
            }

            // offset of found tracks' clusters from their window centre, in curvature half bins
            for (int i = 0; i < size; ++i) {
                int k = owner[i];
                if (k < 0 || !truth.tracks[k].findable[q] || best_peak[k] < 0) continue;
                const Cluster &c = qe.clusters[i];
                int local = local_row(c.row);
                const Window &w = rows.rows[local][best_peak[k]];
                double offset = (c.pad - (w.lo + w.hi) / 2.0) / curvature_term(c.row);
                BandTally &b = bands[band_of(local)];
                b.offset_sum += offset;
                b.offset_square += offset * offset;
                b.offset_count += 1;
                int side = side_of(page, list.peaks[best_peak[k]]) + 1;
                b.offset_by_side[side] += offset;
                b.count_by_side[side] += 1;
            }
        }
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    std::printf("mix %s seed %lld events %d threshold %d angle_reach %d curvature_reach %d margin %d\n",
                mix_path.c_str(), seed, events, peak_params.threshold, peak_params.angle_reach,
                peak_params.curvature_reach, study.margin);
    if (thresholds[0] >= 0)
        std::printf("thresholds by quadrant %d %d %d %d\n", thresholds[0], thresholds[1], thresholds[2], thresholds[3]);
    if (study.refine) std::printf("windows: quarter-bin refinement from the curvature neighbours\n");
    else if (!study.plain()) std::printf("windows: curvature term scaled by %.2f\n", study.curvature_scale);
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
        row("window width, pads", [](const QuadrantTally &t) { return t.window_width / std::max(1.0, t.windows); },
            1.0);
        for (int q = 0; q < kQuadrants; ++q) {
            std::printf("peaks per event q%d:", q);
            for (int k = 0; k < 40; ++k)
                if (tally[q].peak_histogram[k]) std::printf(" %d:%ld", k, tally[q].peak_histogram[k]);
            std::printf("\n");
        }

        // kept by the peak windows alone, as variant B without host rectangles
        std::printf("\nkept by the peak windows, per quadrant and event\n");
        row("kept fraction", [](const QuadrantTally &t) { return t.kept / t.clusters; }, 1.0);
        row("kept clusters", [](const QuadrantTally &t) { return t.kept; }, per_event);
        for (int k = 0; k < kKinds; ++k) {
            std::string name = std::string("  ") + kKindNames[k];
            row(name.c_str(), [k](const QuadrantTally &t) { return t.kept_kind[k]; }, per_event);
        }
        for (int k = 0; k < kKinds; ++k) {
            std::string name = std::string("  share kept, ") + kKindNames[k];
            row(name.c_str(), [k](const QuadrantTally &t) { return t.kept_kind[k] / std::max(1.0, t.kind_clusters[k]); },
                1.0);
        }

        std::printf("\nkept by class of peak (a cluster counts under the first class that keeps it)\n");
        std::printf("%-24s %9s %9s %9s %9s %9s %9s %9s\n", "class", "peaks", "kept", "noise", "curler", "looper",
                    "other", "findable");
        double quadrant_events = double(events) * kQuadrants;
        for (int c = 0; c < kPeakClasses; ++c) {
            double peaks_of_class = 0;
            double kept = 0;
            double by_kind[kKinds] = {};
            for (int q = 0; q < kQuadrants; ++q) {
                peaks_of_class += tally[q].class_peaks[c];
                kept += tally[q].class_kept[c];
                for (int k = 0; k < kKinds; ++k) by_kind[k] += tally[q].class_kept_kind[c][k];
            }
            std::printf("%-24s %9.3f %9.2f", kPeakClassNames[c], peaks_of_class / quadrant_events,
                        kept / quadrant_events);
            for (int k = 0; k < kKinds; ++k) std::printf(" %9.2f", by_kind[k] / quadrant_events);
            std::printf("\n");
        }

        double outside = 0;
        for (int q = 0; q < kQuadrants; ++q) outside += tally[q].other_outside_range;
        std::printf("%-24s %9.3f\n", "  other, angle outside", outside / quadrant_events);

        std::printf("\nby band of local rows (all quadrants)\n");
        std::printf("%-10s %9s %9s %9s %9s %9s %9s %9s %9s\n", "rows", "clusters", "kept", "width", "coverage",
                    "offset", "rms", "lower", "upper");
        for (int b = 0; b < kBands; ++b) {
            const BandTally &t = bands[b];
            double mean = t.offset_sum / std::max(1.0, t.offset_count);
            double rms = std::sqrt(std::max(0.0, t.offset_square / std::max(1.0, t.offset_count) - mean * mean));
            char name[16];
            std::snprintf(name, sizeof name, "%d-%d", 10 * b, b == kBands - 1 ? kRowsPerQuadrant - 1 : 10 * b + 9);
            std::printf("%-10s %9.2f %9.3f %9.2f %9.3f %+9.3f %9.3f %+9.3f %+9.3f\n", name,
                        t.clusters / quadrant_events, t.kept / std::max(1.0, t.clusters),
                        t.width / std::max(1.0, t.rows), t.covered / std::max(1.0, t.area), mean, rms,
                        t.offset_by_side[0] / std::max(1.0, t.count_by_side[0]),
                        t.offset_by_side[2] / std::max(1.0, t.count_by_side[2]));
        }
    }
    std::printf("clusters %ld, %.2f s, %.2f M clusters/s\n", total_clusters, seconds, total_clusters / seconds / 1e6);
    return 0;
}
