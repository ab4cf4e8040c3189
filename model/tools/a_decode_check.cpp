#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>
#include <string>
#include <vector>

#include "decoder_a.hpp"
#include "generator.hpp"
#include "geometry.hpp"
#include "peaks.hpp"
#include "variant_a.hpp"
#include "vote.hpp"
#include "windows.hpp"

using namespace tmc;

namespace {

const char *value_of(int &i, int argc, char **argv) {
    if (i + 1 >= argc) {
        std::fprintf(stderr, "missing value for %s\n", argv[i]);
        std::exit(2);
    }
    return argv[++i];
}

struct Tally {
    long events = 0;
    long fragments = 0;
    long clusters = 0;
    long track_clusters = 0;       // primaries and loopers
    long coded_track_clusters = 0; // same, in coded fragments
    long coded_track_assigned = 0;
    long track_assigned = 0;
    long noise_clusters = 0;       // noise and curling secondaries
    long noise_assigned = 0;
    long assigned = 0;
    long restored = 0;
    long misses = 0;
    long raw[4] = {};
    long undecoded = 0;
    long forwarded = 0;
    long switches = 0;
    long length_blocks = 0;
    long tracks = 0;
    long fallback = 0;
    double cluster_bits = 0;
    long steady_assigned = 0;      // events from 2W on, after the first table switch
    double steady_bits = 0;
    double steady_fragment_bits = 0;
    long steady_fragments = 0;
    double track_bits = 0;
    double fragment_bits = 0;
    double class_bits[kClassCount] = {};
    double pad_error_max = 0;
    double time_error_max = 0;
    long stage_cycles_max = 0;
    double stage_cycles = 0;
    double fit_cycles = 0;
    double coder_cycles = 0;
    double interval_cycles = 0;
};

void print_lengths() {
    const CodeLengths &lengths = initial_lengths();
    const char *names[kClassCount] = {"track", "row step", "pad", "time", "charge", "max charge", "width"};
    for (int c = 0; c < kClassCount; ++c) {
        std::printf("%-10s", names[c]);
        for (int s = 0; s < kClassSize[c]; ++s) std::printf("%s%d", s ? " " : " ", lengths[kClassOffset[c] + s]);
        std::printf("\n");
    }
}

}  // namespace

int main(int argc, char **argv) {
    std::string mix_path = case_path("nominal_mix.txt");
    long target = 1000000;
    long seed = -1;
    AConfig config;
    PeakParams peak_params;
    bool corrupt = false;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--mix") mix_path = value_of(i, argc, argv);
        else if (arg == "--clusters") target = std::atol(value_of(i, argc, argv));
        else if (arg == "--seed") seed = std::atol(value_of(i, argc, argv));
        else if (arg == "--pad-window") config.pad_window = std::atoi(value_of(i, argc, argv));
        else if (arg == "--time-window") config.time_window = std::atoi(value_of(i, argc, argv));
        else if (arg == "--time-trim") config.time_trim = std::atoi(value_of(i, argc, argv));
        else if (arg == "--time-trim-fine") config.time_trim_fine = std::atoi(value_of(i, argc, argv));
        else if (arg == "--pick-window") config.pick_window = std::atoi(value_of(i, argc, argv));
        else if (arg == "--margin") config.margin = std::atoi(value_of(i, argc, argv));
        else if (arg == "--threshold") {
            peak_params.threshold = std::atoi(value_of(i, argc, argv));
            peak_params.quadrant_registers = false;
        }
        else if (arg == "--angle-reach") peak_params.angle_reach = std::atoi(value_of(i, argc, argv));
        else if (arg == "--curvature-reach") peak_params.curvature_reach = std::atoi(value_of(i, argc, argv));
        else if (arg == "--forward") config.forward_unassigned = true;
        else if (arg == "--corrupt") corrupt = true;
        else if (arg == "--initial-lengths") {
            print_lengths();
            return 0;
        } else {
            std::fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    if (config.pad_window < 0 || config.pad_window > kMaxPadWindow || config.time_window < 0 ||
        config.time_window > kMaxTimeWindow) {
        std::fprintf(stderr, "window register out of range\n");
        return 2;
    }

    MixParams params;
    try {
        params = load_mix(mix_path);
    } catch (const std::exception &e) {
        std::fprintf(stderr, "%s\n", e.what());
        return 2;
    }
    if (seed >= 0) params.seed = uint64_t(seed);

    auto start = std::chrono::steady_clock::now();
    AState state[kQuadrants];
    for (int q = 0; q < kQuadrants; ++q) a_reset(state[q], q);
    ADecoderState decoder;
    Tally tally;

    for (uint32_t number = 0; tally.clusters < target; ++number) {
        EventTruth truth;
        Event event = generate_event(params, params.seed, number, &truth);
        ++tally.events;
        for (int q = 0; q < kQuadrants; ++q) {
            const QuadrantEvent &input = event.quadrant[q];
            AFragment fragment = a_fragment(state[q], input, config, peak_params);
            const AStats &stats = fragment.stats;
            ++tally.fragments;
            tally.clusters += stats.clusters;
            tally.fragment_bits += 32.0 * stats.words;
            if (number >= 2 * kTablePeriod) {
                tally.steady_fragment_bits += 32.0 * stats.words;
                ++tally.steady_fragments;
            }
            if (stats.table_switched) ++tally.switches;
            if (stats.lengths_sent) ++tally.length_blocks;
            AStageCycles cycles = a_stage_cycles(stats, config.forward_unassigned);
            tally.stage_cycles += cycles.latency();
            tally.fit_cycles += cycles.fit();
            tally.coder_cycles += cycles.coder();
            tally.interval_cycles += std::max(cycles.fit_early, cycles.coder_table) + cycles.fit_late + cycles.copy;
            if (cycles.latency() > tally.stage_cycles_max) tally.stage_cycles_max = cycles.latency();

            for (size_t i = 0; i < input.clusters.size(); ++i) {
                int owner = truth.cluster_track[q][i];
                bool on_track = owner >= 0 && truth.tracks[owner].kind != TrackKind::delta;
                bool assigned = fragment.track[i] >= 0;
                (on_track ? tally.track_clusters : tally.noise_clusters)++;
                if (assigned) (on_track ? tally.track_assigned : tally.noise_assigned)++;
                if (on_track && stats.raw_reason == 0) {
                    ++tally.coded_track_clusters;
                    if (assigned) ++tally.coded_track_assigned;
                }
            }

            std::vector<uint32_t> words = fragment.words;
            if (corrupt && stats.raw_reason == 0 && words.size() > 6) words[words.size() / 2] ^= 0x00100000;
            ADecoded decoded = a_decode(decoder, words.data(), words.size());

            if (stats.raw_reason) {
                ++tally.raw[stats.raw_reason];
                if (decoded.status != ADecodeStatus::raw || decoded.raw.size() != input.clusters.size()) {
                    ++tally.misses;
                    continue;
                }
                for (size_t i = 0; i < input.clusters.size(); ++i)
                    if (!(decoded.raw[i] == input.clusters[i])) ++tally.misses;
                continue;
            }

            if (number >= 2 * kTablePeriod) {
                tally.steady_assigned += stats.assigned;
                tally.steady_bits += stats.cluster_bits;
            }
            tally.assigned += stats.assigned;
            tally.cluster_bits += stats.cluster_bits;
            tally.track_bits += stats.track_bits;
            tally.tracks += stats.tracks;
            tally.fallback += stats.fallback_fits;
            for (int c = 0; c < kClassCount; ++c) tally.class_bits[c] += stats.class_bits[c];
            if (decoded.status == ADecodeStatus::no_table) {
                ++tally.undecoded;
                continue;
            }
            if (decoded.status != ADecodeStatus::coded || int(decoded.clusters.size()) != stats.assigned) {
                std::printf("event %u quadrant %d: %s\n", number, q, decoded.error.c_str());
                tally.misses += stats.assigned;
                continue;
            }

            // forwarded clusters unchanged, in arrival order
            if (config.forward_unassigned) {
                size_t forwarded = 0;
                for (size_t i = 0; i < input.clusters.size(); ++i) {
                    if (fragment.track[i] >= 0) continue;
                    if (forwarded >= decoded.raw.size() || !(decoded.raw[forwarded] == input.clusters[i]))
                        ++tally.misses;
                    ++forwarded;
                }
                if (forwarded != decoded.raw.size()) ++tally.misses;
                tally.forwarded += long(forwarded);
            }

            // every assigned cluster within half a step, charges within their own steps
            size_t next = 0;
            for (size_t i = 0; i < input.clusters.size(); ++i) {
                if (fragment.track[i] < 0) continue;
                const Cluster &original = input.clusters[i];
                const Cluster &restored = decoded.clusters[next++];
                int pad_error = std::abs(int(restored.pad) - int(original.pad));
                int time_error = std::abs(int(restored.time) - int(original.time));
                int charge_error = std::abs(int(restored.charge_total) - int(original.charge_total));
                int max_error = std::abs(int(restored.charge_max) - int(original.charge_max));
                bool ok = restored.row == original.row && 2 * pad_error <= kPadStep &&
                          2 * time_error <= kTimeStep && 16 * charge_error <= original.charge_total &&
                          16 * max_error <= original.charge_max &&
                          restored.width_pad == original.width_pad &&
                          restored.width_time == original.width_time;
                if (pad_error > tally.pad_error_max) tally.pad_error_max = pad_error;
                if (time_error > tally.time_error_max) tally.time_error_max = time_error;
                if (ok) ++tally.restored;
                else ++tally.misses;
            }
        }
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    const char *names[kClassCount] = {"track", "row step", "pad", "time", "charge", "max charge", "width"};
    std::printf("mix %s, seed %llu, threshold %s, reach %d/%d, pad window %d, time window %d, pick window %d, trim %d/%d, margin %d%s\n",
                mix_path.c_str(), (unsigned long long)params.seed, threshold_text(peak_params).c_str(), peak_params.angle_reach,
                peak_params.curvature_reach, config.pad_window, config.time_window, config.pick_window,
                config.time_trim, config.time_trim_fine,
                config.margin, config.forward_unassigned ? ", unassigned forwarded" : "");
    std::printf("events %ld, quadrant fragments %ld, clusters %ld\n", tally.events, tally.fragments,
                tally.clusters);
    std::printf("raw fragments: peaks %ld, buffer %ld, size %ld\n", tally.raw[kRawPeaks],
                tally.raw[kRawBuffer], tally.raw[kRawSize]);
    std::printf("table switches %ld, length blocks %ld, fragments not decodable %ld\n", tally.switches,
                tally.length_blocks, tally.undecoded);
    if (config.forward_unassigned) std::printf("unassigned clusters forwarded and compared %ld\n", tally.forwarded);
    std::printf("assigned %ld (%.4f of all clusters)\n", tally.assigned, double(tally.assigned) / tally.clusters);
    std::printf("track clusters assigned %.4f, noise and secondaries assigned %.4f\n",
                double(tally.track_assigned) / std::max(1L, tally.track_clusters),
                double(tally.noise_assigned) / std::max(1L, tally.noise_clusters));
    std::printf("track clusters assigned in coded fragments %.4f\n",
                double(tally.coded_track_assigned) / std::max(1L, tally.coded_track_clusters));
    std::printf("bits per assigned cluster %.2f:", tally.cluster_bits / std::max(1L, tally.assigned));
    for (int c = 0; c < kClassCount; ++c)
        std::printf(" %s %.2f", names[c], tally.class_bits[c] / std::max(1L, tally.assigned));
    std::printf("\n");
    std::printf("from event %u on: bits per assigned cluster %.2f, fragment bits per quadrant event %.1f\n",
                2 * kTablePeriod, tally.steady_bits / std::max(1L, tally.steady_assigned),
                tally.steady_fragment_bits / std::max(1L, tally.steady_fragments));
    std::printf("tracks per coded fragment %.2f, fits on the bin center %ld\n",
                double(tally.tracks) / std::max(1L, tally.fragments - tally.raw[1] - tally.raw[2] - tally.raw[3]),
                tally.fallback);
    std::printf("fragment bits per quadrant event %.1f, per input cluster %.3f\n",
                tally.fragment_bits / tally.fragments, tally.fragment_bits / tally.clusters);
    std::printf("largest error restored: pad %.0f, time %.0f (Q4)\n", tally.pad_error_max, tally.time_error_max);
    std::printf("stage cycles per quadrant event, fit and coder in turn: mean %.0f, largest %ld\n",
                tally.stage_cycles / tally.fragments, tally.stage_cycles_max);
    std::printf("fit %.0f and coder %.0f cycles per quadrant event, about %.0f between events when they overlap\n",
                tally.fit_cycles / tally.fragments, tally.coder_cycles / tally.fragments,
                tally.interval_cycles / tally.fragments);
    std::printf("run time %.1f s\n", seconds);
    long checked = tally.restored + tally.misses;
    std::printf("restored within half a step: %ld of %ld, misses %ld\n", tally.restored, checked, tally.misses);
    bool pass = tally.misses == 0 && tally.undecoded == 0 && tally.restored > 0 && tally.clusters >= target;
    std::printf("a_decode_check: %s\n", pass ? "pass" : "FAIL");
    return pass ? 0 : 1;
}
