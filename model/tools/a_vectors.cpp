#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "../tests/check.hpp"
#include "decoder_a.hpp"
#include "generator.hpp"
#include "geometry.hpp"
#include "peaks.hpp"
#include "variant_a.hpp"
#include "variant_b.hpp"
#include "vote.hpp"
#include "windows.hpp"

using namespace tmc;

namespace {

struct Item {
    QuadrantEvent event;
    bool marker = false;
    PeakList peaks;
    uint32_t receiver_flags = 0;
};

struct Totals {
    long events = 0, markers = 0, clusters = 0, assigned = 0, forwarded = 0, words = 0;
    long raw[4] = {};
    long lengths = 0, switches = 0;
    int generation = 0;
};

class Script {
public:
    Script(const std::string &path, uint64_t seed) : random_(seed) {
        file_ = std::fopen(path.c_str(), "w");
        if (!file_) {
            std::fprintf(stderr, "a_vectors: cannot write %s\n", path.c_str());
            std::exit(1);
        }
        std::fprintf(file_, "# written by model/tools/a_vectors.cpp\n");
        for (int q = 0; q < kQuadrants; ++q) a_reset(state[q], q);
    }
    ~Script() {
        line("end");
        std::fclose(file_);
    }

    uint32_t random() { return uint32_t(random_()); }
    int below(int limit) { return limit <= 1 ? 0 : int(random_() % uint64_t(limit)); }

    void line(const std::string &text) { std::fprintf(file_, "%s\n", text.c_str()); }

    void pace(int quadrant, int event_gap, int window_gap, int read_percent, int ready_percent, int stall_percent) {
        std::fprintf(file_, "pace %d %d %d %d %d %d\n", quadrant, event_gap, window_gap, read_percent,
                     ready_percent, stall_percent);
    }

    void pace_all(int event_gap, int window_gap, int read_percent, int ready_percent, int stall_percent) {
        for (int q = 0; q < kQuadrants; ++q) pace(q, event_gap, window_gap, read_percent, ready_percent, stall_percent);
    }

    // registers change only while every stage is idle
    void configure(const AConfig &next) {
        line("sync_done");
        config = next;
        std::fprintf(file_, "config %d %d %d %d %d %d\n", config.pad_window, config.time_window, config.pick_window,
                     config.time_trim, config.time_trim_fine, config.forward_unassigned ? 1 : 0);
    }

    // pad and time windows written once the quadrant's coder has run the assignment pass of the event
    // and before its forwarding pass, with no wait for idle stages; later events take the new values
    void write_windows(int quadrant, uint32_t number, int pad_window, int time_window) {
        std::fprintf(file_, "window_write %d %u %d %d\n", quadrant, number, pad_window, time_window);
        config.pad_window = pad_window;
        config.time_window = time_window;
    }

    // the stand-ins of the hit list and window store are reset with the stage, or go on offering
    void reset(bool offering) {
        line(offering ? "reset_on offering" : "reset_on quiet");
        for (int q = 0; q < kQuadrants; ++q) a_reset(state[q], q);
    }

    AFragment offer(const Item &item) {
        const QuadrantEvent &event = item.event;
        int q = event.quadrant;
        uint32_t trailer_high = random() & 0x3f;
        uint64_t trailer = uint64_t(event.clusters.size()) << 48 | uint64_t(random() & 0xffff) << 32 |
                           uint64_t(item.receiver_flags & 0x3f) << 16 | uint64_t(random() & 0xffff);
        uint64_t header = uint64_t(1) << 60 | uint64_t(q) << 58 | event.event_number;

        std::fprintf(file_, "event %d %08x %d %016llx %02x %016llx %d %d %d %d", q, event.event_number,
                     item.marker ? 1 : 0, (unsigned long long)header, trailer_high, (unsigned long long)trailer,
                     int(event.clusters.size()), int(std::min<size_t>(item.peaks.peaks.size(), kMaxPeaks)),
                     std::min(item.peaks.found, 31), item.peaks.overflow ? 1 : 0);
        for (int k = 0; k < kMaxPeaks; ++k)
            std::fprintf(file_, " %04x", k < int(item.peaks.peaks.size()) ? item.peaks.peaks[k].word() : 0);
        std::fprintf(file_, "\n");
        for (const Cluster &cluster : event.clusters)
            std::fprintf(file_, "%016llx\n", (unsigned long long)cluster.pack());

        AFragment fragment;
        if (item.marker) {
            std::fprintf(file_, "0\n");
            ++totals.markers;
            return fragment;
        }

        // window store: H + margin and the centre per row, junk in unused slots
        const WindowTables &tables = window_tables(q);
        for (int local = 0; local < kRowsPerQuadrant; ++local) {
            std::fprintf(file_, "%03x", (tables.H[local] + config.margin) & 0x1ff);
            for (int k = 0; k < kMaxPeaks; ++k) {
                int center = int(random() & 0x3fff);
                if (k < int(item.peaks.peaks.size())) {
                    const Peak &peak = item.peaks.peaks[k];
                    Window window = peak_window(q, local, peak.angle, peak.curvature, config.margin);
                    center = std::min((window.lo + window.hi) / 2, 8191) & 0x3fff;
                }
                std::fprintf(file_, " %04x", center);
            }
            std::fprintf(file_, "\n");
        }

        RowWindows windows = row_windows(q, item.peaks.peaks, config.margin);
        fragment = a_fragment(state[q], event, item.peaks, windows, config, item.receiver_flags);
        std::fprintf(file_, "%zu", fragment.words.size());
        for (uint32_t word : fragment.words) std::fprintf(file_, " %08x", word);
        std::fprintf(file_, "\n");

        const AStats &stats = fragment.stats;
        ++totals.events;
        totals.clusters += stats.clusters;
        totals.assigned += stats.assigned;
        if (config.forward_unassigned && !stats.raw_reason) totals.forwarded += stats.unassigned;
        totals.words += long(fragment.words.size());
        totals.raw[stats.raw_reason]++;
        if (stats.lengths_sent) ++totals.lengths;
        if (stats.table_switched) ++totals.switches;
        totals.generation = std::max(totals.generation, int(state[q].generation));
        return fragment;
    }

    void summary(const char *name) const {
        std::printf("%s: %ld events, %ld markers, %ld clusters, %ld assigned, %ld forwarded, raw %ld/%ld/%ld, "
                    "%ld length blocks, %ld switches, generation %d, %ld words\n",
                    name, totals.events, totals.markers, totals.clusters, totals.assigned, totals.forwarded,
                    totals.raw[1], totals.raw[2], totals.raw[3], totals.lengths, totals.switches, totals.generation,
                    totals.words);
    }

    AState state[kQuadrants];
    AConfig config;
    Totals totals;

private:
    FILE *file_ = nullptr;
    std::mt19937_64 random_;
};

PeakParams core_peaks;

Item marker_item(int quadrant, uint32_t number) {
    Item item;
    item.event.quadrant = quadrant;
    item.event.event_number = number;
    item.marker = true;
    return item;
}

Item model_item(const QuadrantEvent &event) {
    Item item;
    item.event = event;
    Accumulator page = fill_accumulator(event);
    item.peaks = find_peaks(page, quadrant_peak_params(core_peaks, event.quadrant));
    return item;
}

Peak make_peak(int angle, int curvature) {
    Peak peak;
    peak.angle = uint8_t(angle);
    peak.curvature = uint8_t(curvature);
    return peak;
}

Cluster random_cluster(Script &script, int row, int pad) {
    Cluster cluster = Cluster::unpack(uint64_t(script.random()) << 32 | script.random());
    cluster.row = uint8_t(row);
    cluster.pad = uint16_t(pad & 0xfff);
    return cluster;
}

// random clusters, mostly in the quadrant's rows and on its pads, random peaks
Item random_item(Script &script, int quadrant, uint32_t number, int count, int peaks, bool overflow) {
    Item item;
    item.event.quadrant = quadrant;
    item.event.event_number = number;
    for (int i = 0; i < count; ++i) {
        int row = script.below(8) == 0 ? script.below(256) : 38 * quadrant + script.below(38);
        int pad = row < kRows && script.below(4) != 0 ? script.below(16 * npads(row) + 1) : script.below(4096);
        item.event.clusters.push_back(random_cluster(script, row, pad));
    }
    for (int k = 0; k < peaks; ++k) item.peaks.peaks.push_back(make_peak(script.below(64), script.below(128)));
    item.peaks.overflow = overflow;
    item.peaks.found = overflow ? 17 + script.below(20) : peaks;
    return item;
}

// the clusters that the model assigns, each repeated, so nearly every cluster of the event is coded
Item dense_item(const Script &script, const QuadrantEvent &event, uint32_t number, int target) {
    Item base = model_item(event);
    AState scratch = script.state[event.quadrant];
    RowWindows windows = row_windows(event.quadrant, base.peaks.peaks, script.config.margin);
    AFragment fragment = a_fragment(scratch, event, base.peaks, windows, script.config);
    std::vector<Cluster> assigned;
    for (size_t i = 0; i < event.clusters.size(); ++i)
        if (fragment.track[i] >= 0) assigned.push_back(event.clusters[i]);
    Item item = base;
    item.event.event_number = number;
    item.event.clusters.clear();
    if (assigned.empty()) return item;
    int repeat = (target + int(assigned.size()) - 1) / int(assigned.size());
    for (const Cluster &cluster : assigned)
        for (int r = 0; r < repeat && int(item.event.clusters.size()) < target; ++r)
            item.event.clusters.push_back(cluster);
    return item;
}

MixParams mix() { return load_mix(case_path("nominal_mix.txt")); }

// nominal mix in every quadrant, random receiver flags and markers
void nominal_case(const std::string &dir, const char *name, int count, uint64_t seed_offset, bool varied) {
    Script script(dir + "/" + name + ".txt", 21 + seed_offset);
    MixParams params = mix();
    script.pace_all(6, 40, 85, 75, 2);
    AConfig config;
    if (varied) config.forward_unassigned = true;
    script.configure(config);
    for (int e = 0; e < count; ++e) {
        // the second half runs every register at another value
        if (varied && e == count / 2) {
            config.pad_window = 62;
            config.time_window = 125;
            config.pick_window = 31;
            config.time_trim = 300;
            config.time_trim_fine = 40;
            config.forward_unassigned = script.below(2);
            script.configure(config);
        }
        Event event = generate_event(params, params.seed + seed_offset, uint32_t(e));
        for (int q = 0; q < kQuadrants; ++q) {
            if (script.below(40) == 0) script.offer(marker_item(q, uint32_t(e)));
            Item item = model_item(event.quadrant[q]);
            if (script.below(10) == 0) item.receiver_flags = script.random() & 0x3f;
            script.offer(item);
        }
    }
    script.line("sync_done");
    script.summary(name);
}

// one quadrant from event 0 past the first table switch at 2W
void switch_case(const std::string &dir, int quadrant, int count) {
    Script script(dir + "/switch.txt", 22);
    MixParams params = mix();
    script.pace(quadrant, 1, 4, 95, 90, 1);
    for (int e = 0; e < count; ++e) {
        Event event = generate_event(params, params.seed, uint32_t(e));
        if (e % 97 == 50) script.offer(marker_item(quadrant, uint32_t(e)));
        script.offer(model_item(event.quadrant[quadrant]));
    }
    script.line("sync_done");
    script.summary("switch");
}

// markers, empty and tiny events, every peak count, the three raw reasons, full events, stalls
void limits_case(const std::string &dir) {
    Script script(dir + "/limits.txt", 23);
    MixParams params = mix();
    script.pace_all(3, 10, 70, 50, 5);
    uint32_t number = 0;
    for (int q = 0; q < kQuadrants; ++q) {
        script.offer(marker_item(q, 0));
        script.offer(marker_item(q, 0));
    }
    for (int round = 0; round < 3; ++round) {
        for (int q = 0; q < kQuadrants; ++q) {
            uint32_t n = number;
            Event event = generate_event(params, params.seed + 5, n + uint32_t(q));

            // empty events, with and without peaks, one overflowed
            script.offer(random_item(script, q, n++, 0, 0, false));
            script.offer(random_item(script, q, n++, 0, 5, false));
            script.offer(random_item(script, q, n++, 0, 16, true));

            // a nominal event, then its first clusters only, which cost more coded than raw
            Item item = model_item(event.quadrant[q]);
            item.event.event_number = n++;
            script.offer(item);
            for (int size : {1, 2, 4}) {
                Item tiny = item;
                tiny.event.event_number = n++;
                tiny.event.clusters.resize(std::min<size_t>(size, tiny.event.clusters.size()));
                script.offer(tiny);
            }

            // every peak count up to 15 on random clusters, 16 has its own case
            for (int peaks = 0; peaks <= 15; ++peaks) {
                Item random = random_item(script, q, n++, 1 + script.below(60), peaks, false);
                random.receiver_flags = uint32_t(peaks * 5 + round) & 0x3f;
                script.offer(random);
                if (peaks % 6 == 5) script.offer(marker_item(q, n - 1));
            }

            // more than 16 peaks on a nominal event and on a full one
            Item over = model_item(event.quadrant[q]);
            over.event.event_number = n++;
            over.peaks.overflow = true;
            over.peaks.found = 17 + script.below(30);
            script.offer(over);
            script.offer(random_item(script, q, n++, 1024, 16, true));

            // assigned clusters repeated to fill the buffer, a marker right behind, then a full random event
            script.offer(dense_item(script, event.quadrant[q], n++, 1024));
            script.offer(marker_item(q, n - 1));
            script.offer(dense_item(script, event.quadrant[q], n++, 500));
            script.offer(random_item(script, q, n++, 1024, 9, false));
            script.offer(random_item(script, q, n++, 1, 1, false));
        }
        number += 40;
        if (round == 0) script.pace_all(0, 0, 100, 100, 0);
        if (round == 1) script.pace_all(20, 200, 40, 20, 20);
    }
    script.line("sync_done");
    script.summary("limits");
}

// sixteen peaks: a nominal event with its peaks made up to 16, random and tiny events
void peaks_case(const std::string &dir) {
    Script script(dir + "/peaks.txt", 25);
    MixParams params = mix();
    script.pace_all(2, 8, 90, 90, 0);
    for (int q = 0; q < kQuadrants; ++q) {
        Item item = model_item(generate_event(params, params.seed + 11, uint32_t(q)).quadrant[q]);
        while (item.peaks.peaks.size() < size_t(kMaxPeaks))
            item.peaks.peaks.push_back(make_peak(script.below(64), script.below(128)));
        item.peaks.found = kMaxPeaks;
        script.offer(item);
        script.offer(random_item(script, q, 1, 40, 16, false));
        script.offer(random_item(script, q, 2, 1, 16, false));
    }
    script.line("sync_done");
    script.summary("peaks");
}

// core reset in mid-event after a table switch, then the reset tables and their lengths
void reset_case(const std::string &dir, const char *name, int trials, bool offering) {
    Script script(dir + "/" + name + ".txt", 24);
    MixParams params = mix();
    script.pace_all(1, 4, 90, 90, 0);
    uint32_t number = 0;
    for (int trial = 0; trial < trials; ++trial) {
        // a window of events, then a jump of two windows activates its table at once
        for (int e = 0; e < 20; ++e) {
            Event event = generate_event(params, params.seed + 9, number + uint32_t(e));
            for (int q = 0; q < kQuadrants; ++q) {
                Item item = model_item(event.quadrant[q]);
                item.event.event_number = number + uint32_t(e);
                script.offer(item);
            }
        }
        number += 3 * kTablePeriod;
        for (int e = 0; e < 6; ++e) {
            Event event = generate_event(params, params.seed + 9, 100 + uint32_t(e));
            for (int q = 0; q < kQuadrants; ++q) {
                Item item = model_item(event.quadrant[q]);
                item.event.event_number = number + uint32_t(e);
                script.offer(item);
            }
        }
        number += 6;
        script.line("sync_done");

        // quadrant 2 holds a finished fragment, the others are in mid-pass
        script.pace(2, 1, 4, 90, 0, 0);
        script.offer(dense_item(script, generate_event(params, params.seed + 9, 200).quadrant[2], number, 300));
        script.line("held 2");
        number += 1;
        for (int q = 0; q < kQuadrants; ++q) {
            Item item = model_item(generate_event(params, params.seed + 9, 300 + uint32_t(trial)).quadrant[q]);
            item.event.event_number = number;
            script.offer(item);
        }
        script.line("reads 0 " + std::to_string(40 + 100 * trial));
        script.reset(offering);

        // offered during the reset and taken after it
        script.pace_all(0, 0, 100, 100, 0);
        number += 1;
        for (int e = 0; e < 20; ++e) {
            Event event = generate_event(params, params.seed + 9, 400 + uint32_t(e));
            for (int q = 0; q < kQuadrants; ++q) {
                Item item = model_item(event.quadrant[q]);
                item.event.event_number = number + uint32_t(e);
                script.offer(item);
            }
            if (e == 0) script.line("reset_off");
        }
        number += 20;
        script.line("sync_done");
        script.pace_all(1, 4, 90, 90, 0);
        number = (number + kTablePeriod) & ~(kTablePeriod - 1);
    }
    script.line("sync_done");
    script.summary(name);
}

// clusters that the coder's assignment takes with the given windows on the fit's predictions
std::vector<bool> assigned_with(const QuadrantEvent &event, const AFragment &fragment, int pad_window,
                                int time_window) {
    std::vector<bool> assigned(event.clusters.size(), false);
    int tracks = int(fragment.predictions.size());
    for (size_t i = 0; i < event.clusters.size(); ++i) {
        const Cluster &cluster = event.clusters[i];
        ConformalPoint point = conformal_point(cluster, event.quadrant);
        if (!point.valid) continue;
        int candidate[2] = {-1, -1};
        int32_t nearest[2] = {0, 0};
        for (int k = 0; k < tracks; ++k) {
            int32_t distance = std::abs(int32_t(cluster.pad) - fragment.predictions[k][point.local].pad);
            if (distance > pad_window) continue;
            if (candidate[0] < 0 || distance < nearest[0]) {
                candidate[1] = candidate[0];
                nearest[1] = nearest[0];
                candidate[0] = k;
                nearest[0] = distance;
            } else if (candidate[1] < 0 || distance < nearest[1]) {
                candidate[1] = k;
                nearest[1] = distance;
            }
        }
        for (int c = 0; c < 2 && candidate[c] >= 0 && !assigned[i]; ++c) {
            int32_t residual = int32_t(cluster.time) - fragment.predictions[candidate[c]][point.local].time;
            assigned[i] = std::abs(residual) <= time_window;
        }
    }
    return assigned;
}

// window registers written while events flow, with forwarding on. Each trial offers one event of a
// quadrant and writes the windows between its assignment and forwarding passes, so its fragment keeps
// the old values, then offers an event that must take the new ones.
void window_case(const std::string &dir) {
    struct Change {
        int pad_before, time_before, pad_after, time_after;
    };
    const Change changes[] = {{40, 96, 6, 96}, {40, 96, 40, 16}, {40, 96, 6, 16}, {62, 16, 40, 125}};

    Script script(dir + "/window_write.txt", 26);
    MixParams params = mix();
    uint32_t search = 0;
    int moved = 0;
    for (int trial = 0; trial < 8; ++trial) {
        int q = trial % kQuadrants;
        const Change &change = changes[(trial + trial / kQuadrants) % 4];
        if (trial == 0) script.pace_all(2, 8, 90, 90, 0);

        // the second round has a slow sink, which stretches the stream between the two passes
        if (trial == kQuadrants) script.pace_all(0, 4, 100, 40, 10);

        AConfig before = script.config;
        before.pad_window = change.pad_before;
        before.time_window = change.time_before;
        before.forward_unassigned = true;
        script.configure(before);
        AConfig after = before;
        after.pad_window = change.pad_after;
        after.time_window = change.time_after;

        // an event whose forwarded list changes when the coder's windows change after the fit,
        // then one whose fragment differs between the two settings
        Item straddled, following;
        bool found = false;
        for (int attempt = 0; attempt < 200 && !found; ++attempt, ++search) {
            Item item = model_item(generate_event(params, params.seed + 13, search).quadrant[q]);
            item.event.event_number = 2 * uint32_t(trial);
            AState scratch = script.state[q];
            RowWindows windows = row_windows(q, item.peaks.peaks, before.margin);
            AFragment fragment = a_fragment(scratch, item.event, item.peaks, windows, before);
            if (fragment.stats.raw_reason != 0 || fragment.stats.unassigned == 0) continue;
            std::vector<bool> kept = assigned_with(item.event, fragment, before.pad_window, before.time_window);
            for (size_t i = 0; i < kept.size(); ++i)
                if (kept[i] != (fragment.track[i] >= 0)) {
                    std::fprintf(stderr, "a_vectors: window_write: assignment of q%d event %u cluster %zu differs "
                                         "from the model's\n", q, item.event.event_number, i);
                    std::exit(1);
                }
            std::vector<bool> changed = assigned_with(item.event, fragment, after.pad_window, after.time_window);
            if (changed == kept) continue;

            Item next = model_item(generate_event(params, params.seed + 14, search).quadrant[q]);
            next.event.event_number = item.event.event_number + 1;
            AState old_state = scratch;
            AState new_state = scratch;
            RowWindows next_windows = row_windows(q, next.peaks.peaks, before.margin);
            if (a_fragment(old_state, next.event, next.peaks, next_windows, before).words ==
                a_fragment(new_state, next.event, next.peaks, next_windows, after).words)
                continue;
            for (size_t i = 0; i < kept.size(); ++i) moved += kept[i] != changed[i];
            straddled = item;
            following = next;
            found = true;
        }
        if (!found) {
            std::fprintf(stderr, "a_vectors: window_write: no event of q%d changes with the windows\n", q);
            std::exit(1);
        }

        script.offer(straddled);
        script.write_windows(q, straddled.event.event_number, after.pad_window, after.time_window);
        script.offer(following);
    }
    script.line("sync_done");
    script.summary("window_write");
    std::printf("window_write: %d clusters change their selection between the passes\n", moved);
}

// host side: the model's decoder on the fragments that the RTL sent
struct Offered {
    int quadrant;
    uint32_t number;
    std::vector<Cluster> clusters;
};

bool parse_vectors(const std::string &path, std::vector<Offered> &offered) {
    FILE *file = std::fopen(path.c_str(), "r");
    if (!file) return false;
    char word[64];
    while (std::fscanf(file, " %63s", word) == 1) {
        std::string keyword = word;
        if (keyword == "#") {
            int c;
            while ((c = std::fgetc(file)) != '\n' && c != EOF) {}
        } else if (keyword == "event") {
            int q, marker, count, peaks, found, overflow;
            unsigned number, trailer_high;
            unsigned long long header, trailer, value;
            if (std::fscanf(file, " %d %x %d %llx %x %llx %d %d %d %d", &q, &number, &marker, &header, &trailer_high,
                            &trailer, &count, &peaks, &found, &overflow) != 10)
                return false;
            for (int k = 0; k < kMaxPeaks; ++k)
                if (std::fscanf(file, " %llx", &value) != 1) return false;
            Offered item{q, number, {}};
            for (int i = 0; i < count; ++i) {
                if (std::fscanf(file, " %llx", &value) != 1) return false;
                item.clusters.push_back(Cluster::unpack(value));
            }
            if (!marker)
                for (int i = 0; i < kRowsPerQuadrant * (kMaxPeaks + 1); ++i)
                    if (std::fscanf(file, " %llx", &value) != 1) return false;
            int length;
            if (std::fscanf(file, " %d", &length) != 1) return false;
            for (int i = 0; i < length; ++i)
                if (std::fscanf(file, " %llx", &value) != 1) return false;
            if (!marker) offered.push_back(item);
        } else if (keyword == "end") {
            std::fclose(file);
            return true;
        } else {
            int c;
            while ((c = std::fgetc(file)) != '\n' && c != EOF) {}
        }
    }
    std::fclose(file);
    return false;
}

bool within_step(const Cluster &restored, const Cluster &original) {
    int pad_error = std::abs(int(restored.pad) - int(original.pad));
    int time_error = std::abs(int(restored.time) - int(original.time));
    int charge_error = std::abs(int(restored.charge_total) - int(original.charge_total));
    int max_error = std::abs(int(restored.charge_max) - int(original.charge_max));
    return restored.row == original.row && 2 * pad_error <= kPadStep && 2 * time_error <= kTimeStep &&
           16 * charge_error <= original.charge_total && 16 * max_error <= original.charge_max &&
           restored.width_pad == original.width_pad && restored.width_time == original.width_time;
}

int decode_fragments(const std::string &vectors, const std::string &dump, bool corrupt) {
    using tmc_test::check;
    std::vector<Offered> offered;
    check(parse_vectors(vectors, offered), "decode: vector file " + vectors + " read to its end line");
    FILE *file = std::fopen(dump.c_str(), "r");
    check(file != nullptr, "decode: fragment file " + dump + " opened");
    if (!file) return tmc_test::finish("variant_a_decode");

    ADecoderState decoder;
    std::array<size_t, kQuadrants> next{};
    long fragments = 0, restored = 0, raw = 0, forwarded = 0, blocks = 0;
    int failures = 0;
    bool corrupted = false;
    char word[64];
    while (std::fscanf(file, " %63s", word) == 1) {
        std::string keyword = word;
        if (keyword == "reset") continue;
        int q;
        size_t length;
        if (keyword != "fragment" || std::fscanf(file, " %d %zu", &q, &length) != 2 || q < 0 || q >= kQuadrants) {
            check(false, "decode: unparsed line in " + dump);
            break;
        }
        std::vector<uint32_t> words(length);
        bool complete = true;
        for (uint32_t &value : words) complete = complete && std::fscanf(file, " %x", &value) == 1;
        if (!complete || length < 3) {
            check(false, "decode: fragment cut short in " + dump);
            break;
        }
        ++fragments;

        // a bit of C1 of the first track flipped in the first coded fragment with clusters
        if (corrupt && !corrupted && fragment_type(words[0]) == kFragmentACoded && (words[2] & 0x7ff) > 2) {
            words[4] ^= 0x00000400;
            corrupted = true;
        }

        // the offered event of that quadrant and number, skipping events lost to a reset
        size_t index = next[q];
        while (index < offered.size() && (offered[index].quadrant != q || offered[index].number != words[1])) ++index;
        if (index >= offered.size()) {
            check(false, "decode: q" + std::to_string(q) + " fragment of event " + std::to_string(words[1]) +
                             " matches no offered event");
            continue;
        }
        next[q] = index + 1;
        const std::vector<Cluster> &input = offered[index].clusters;

        ADecoded decoded = a_decode(decoder, words.data(), words.size());
        std::string where = "decode: q" + std::to_string(q) + " event " + std::to_string(words[1]);
        bool ok = true;
        std::string why;
        if (decoded.status == ADecodeStatus::raw) {
            ++raw;
            ok = decoded.raw.size() == input.size() && std::equal(input.begin(), input.end(), decoded.raw.begin());
            why = "raw clusters differ from the offered ones";
        } else if (decoded.status != ADecodeStatus::coded) {
            ok = false;
            why = decoded.error;
        } else {
            // restored clusters and forwarded clusters each in arrival order, together the whole event
            size_t position = 0;
            for (const Cluster &cluster : decoded.clusters) {
                while (position < input.size() && !within_step(cluster, input[position])) ++position;
                if (position == input.size()) {
                    ok = false;
                    why = "a restored cluster is not within half a step of an offered one in order";
                    break;
                }
                ++position;
            }
            position = 0;
            for (const Cluster &cluster : decoded.raw) {
                while (position < input.size() && !(cluster == input[position])) ++position;
                if (position == input.size()) {
                    ok = false;
                    why = "a forwarded cluster is not an offered one in order";
                    break;
                }
                ++position;
            }
            bool forward = (words[2] >> 22) & 1;
            if (ok && forward && decoded.clusters.size() + decoded.raw.size() != input.size()) {
                ok = false;
                why = "restored and forwarded clusters do not add up to the event";
            }
            if (ok && decoded.lengths_present && decoded.generation == 0 &&
                decoder.quadrant[q].lengths != initial_lengths()) {
                ok = false;
                why = "generation 0 carries lengths other than the reset tables";
            }
            restored += long(decoded.clusters.size());
            forwarded += long(decoded.raw.size());
            if (decoded.lengths_present) ++blocks;
        }
        if (!ok && failures++ < 6) std::printf("FAIL: %s: %s\n", where.c_str(), why.c_str());
        if (ok) tmc_test::tally().passed++;
        else tmc_test::tally().failed++;
    }
    std::fclose(file);
    std::printf("decode: %ld fragments, %ld raw, %ld clusters restored, %ld forwarded, %ld length blocks\n",
                fragments, raw, restored, forwarded, blocks);
    check(fragments > 0, "decode: at least one fragment decoded");
    if (corrupt) check(corrupted, "decode: plant applied");
    return tmc_test::finish("variant_a_decode");
}

void usage() {
    std::fprintf(stderr, "usage: a_vectors --out DIR [--events N] [--switch N] [--long]\n"
                         "       a_vectors --decode VECTORS FRAGMENTS [--corrupt]\n");
    std::exit(2);
}

}  // namespace

int main(int argc, char **argv) {
    std::string dir;
    std::string vectors;
    std::string dump;
    int nominal_events = 30;
    int switch_events = 520;
    bool corrupt = false;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--out" && i + 1 < argc) dir = argv[++i];
        else if (arg == "--events" && i + 1 < argc) nominal_events = std::atoi(argv[++i]);
        else if (arg == "--switch" && i + 1 < argc) switch_events = std::atoi(argv[++i]);
        else if (arg == "--decode" && i + 2 < argc) {
            vectors = argv[++i];
            dump = argv[++i];
        } else if (arg == "--corrupt") corrupt = true;
        else usage();
    }
    if (!dump.empty()) return decode_fragments(vectors, dump, corrupt);
    if (dir.empty()) usage();
    nominal_case(dir, "nominal", nominal_events, 0, false);
    nominal_case(dir, "registers", std::max(2, nominal_events / 2), 3, true);
    switch_case(dir, 1, switch_events);
    limits_case(dir);
    peaks_case(dir);
    reset_case(dir, "reset", 3, false);
    reset_case(dir, "offering", 2, true);
    window_case(dir);
    return 0;
}
