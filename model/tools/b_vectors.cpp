#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "generator.hpp"
#include "geometry.hpp"
#include "peaks.hpp"
#include "variant_b.hpp"
#include "vote.hpp"
#include "windows.hpp"

using namespace tmc;

namespace {

constexpr uint32_t kCommitAddress = 0x100;
constexpr uint32_t kStatusAddress = 0x101;
constexpr uint32_t kStatusRefused = 6;
constexpr uint32_t kStatusRange = 5;
constexpr uint32_t kStatusNoRegister = 3;

int failures = 0;

uint32_t rect_address(int quadrant, int index, int field) {
    return uint32_t(0x40 * quadrant + 4 * index + field);
}

int entry_field(const HostEntry &entry, int field) {
    switch (field) {
    case 0: return entry.row_lo;
    case 1: return entry.row_hi;
    case 2: return entry.pad_lo;
    default: return entry.pad_hi;
    }
}

// the selection rule as the chapter states it, kept apart from region_keeps
bool chapter_keeps(int quadrant, const PeakList &peaks, const HostTable &host, int margin,
                   const Cluster &cluster) {
    if (peaks.overflow) return true;
    const WindowTables &tables = window_tables(quadrant);
    int local = int(cluster.row) - 38 * quadrant;
    if (local >= 0 && local <= 37) {
        for (const Peak &peak : peaks.peaks) {
            int center = tables.TA[local][peak.angle] + tables.TK[local][peak.curvature];
            int lo = center - tables.H[local] - margin;
            int hi = center + tables.H[local] + margin;
            if (lo <= int(cluster.pad) && int(cluster.pad) <= hi) return true;
        }
    }
    for (const HostEntry &entry : host)
        if (entry.row_lo <= cluster.row && cluster.row <= entry.row_hi && entry.pad_lo <= cluster.pad &&
            cluster.pad <= entry.pad_hi)
            return true;
    return false;
}

struct Item {
    QuadrantEvent event;
    bool marker = false;
    PeakList peaks;
    int margin = kDefaultMargin;
    uint32_t receiver_flags = 0;
};

class Script {
public:
    Script(const std::string &path, uint64_t seed) : random_(seed) {
        file_ = std::fopen(path.c_str(), "w");
        if (!file_) {
            std::fprintf(stderr, "b_vectors: cannot write %s\n", path.c_str());
            std::exit(1);
        }
        std::fprintf(file_, "# written by model/tools/b_vectors.cpp\n");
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

    // every start must be seen before a register access, so the model takes them in the same order
    void sync_start() {
        if (!unsynced_) return;
        line("sync_start");
        unsynced_ = false;
    }

    void sync_done() {
        line("sync_done");
        unsynced_ = false;
    }

    void offer(const Item &item, bool model_start = true) {
        const QuadrantEvent &event = item.event;
        int q = event.quadrant;
        uint32_t trailer_high = random() & 0x3f;
        uint64_t trailer = uint64_t(event.clusters.size()) << 48 | uint64_t(random() & 0xffff) << 32 |
                           uint64_t(item.receiver_flags & 0x3f) << 16 | uint64_t(random() & 0xffff);
        uint64_t header = uint64_t(1) << 60 | uint64_t(q) << 58 | event.event_number;

        std::fprintf(file_, "event %d %08x %d %016llx %02x %016llx %d %d %d %d", q, event.event_number,
                     item.marker ? 1 : 0, (unsigned long long)header, trailer_high, (unsigned long long)trailer,
                     int(event.clusters.size()), int(item.peaks.peaks.size()),
                     std::min(item.peaks.found, 31), item.peaks.overflow ? 1 : 0);
        for (int k = 0; k < kMaxPeaks; ++k)
            std::fprintf(file_, " %04x", k < int(item.peaks.peaks.size()) ? item.peaks.peaks[k].word() : 0);
        std::fprintf(file_, "\n");
        for (const Cluster &cluster : event.clusters)
            std::fprintf(file_, "%016llx\n", (unsigned long long)cluster.pack());

        if (item.marker) {
            std::fprintf(file_, "0\n");
            ++markers;
            return;
        }

        // window store of the event: centre and H + margin per row, junk in unused slots
        const WindowTables &tables = window_tables(q);
        for (int local = 0; local < kRowsPerQuadrant; ++local) {
            std::fprintf(file_, "%03x", (tables.H[local] + item.margin) & 0x1ff);
            for (int k = 0; k < kMaxPeaks; ++k) {
                int center = int(random() & 0x3fff);
                if (k < int(item.peaks.peaks.size())) {
                    const Peak &peak = item.peaks.peaks[k];
                    Window window = peak_window(q, local, peak.angle, peak.curvature, item.margin);
                    center = (window.lo + window.hi) / 2;
                    // the window stage holds a centre above 8,191 at the limit, which keeps every decision
                    center = std::min(center, 8191) & 0x3fff;
                }
                std::fprintf(file_, " %04x", center);
            }
            std::fprintf(file_, "\n");
        }

        HostTable host;
        uint16_t generation = 0;
        if (model_start) {
            host = control.begin_event(q, event.event_number);
            generation = control.generation(q);
            unsynced_ = true;
        }
        VariantBResult result =
            variant_b_fragment(event, item.peaks, host, generation, item.receiver_flags, item.margin);
        for (size_t i = 0; i < event.clusters.size(); ++i) {
            bool rule = chapter_keeps(q, item.peaks, host, item.margin, event.clusters[i]);
            if (rule != bool(result.kept[i]) && failures++ < 10)
                std::printf("FAIL: model and selection rule differ, quadrant %d event %u cluster %zu\n", q,
                            event.event_number, i);
        }
        std::fprintf(file_, "%zu", result.words.size());
        for (uint32_t word : result.words) std::fprintf(file_, " %08x", word);
        std::fprintf(file_, "\n");

        ++events;
        clusters += long(event.clusters.size());
        kept += result.kept_count;
        if (item.peaks.overflow) ++overflowed;
        if (event.clusters.empty()) ++empty;
        if (event.clusters.size() == size_t(kMaxEventClusters)) ++full;
        words += long(result.words.size());
    }

    void write(uint32_t address, uint32_t data, uint32_t status) {
        sync_start();
        std::fprintf(file_, "write %03x %08x %u\n", address, data, status);
        ++accesses;
    }

    void read(uint32_t address, uint32_t data, uint32_t status = 0) {
        sync_start();
        std::fprintf(file_, "read %03x %08x %u\n", address, data, status);
        ++accesses;
    }

    // register accesses with the model's outcome
    void write_rect(int quadrant, int index, int field, int value) {
        HostEntry entry = control.shadow(quadrant)[index];
        int limit = field < 2 ? 0xff : 0xfff;
        if (value < 0 || value > limit) {
            write(rect_address(quadrant, index, field), uint32_t(value), control.pending() ? kStatusRefused : kStatusRange);
            if (control.pending()) control.write_shadow(quadrant, index, entry);
            return;
        }
        switch (field) {
        case 0: entry.row_lo = value; break;
        case 1: entry.row_hi = value; break;
        case 2: entry.pad_lo = value; break;
        default: entry.pad_hi = value; break;
        }
        bool accepted = control.write_shadow(quadrant, index, entry);
        write(rect_address(quadrant, index, field), uint32_t(value), accepted ? 0 : kStatusRefused);
    }

    void write_entry(int quadrant, int index, const HostEntry &entry) {
        write_rect(quadrant, index, 0, entry.row_lo);
        write_rect(quadrant, index, 1, entry.row_hi);
        write_rect(quadrant, index, 2, entry.pad_lo);
        write_rect(quadrant, index, 3, entry.pad_hi);
    }

    void read_rect(int quadrant, int index, int field) {
        read(rect_address(quadrant, index, field), uint32_t(entry_field(control.shadow(quadrant)[index], field)));
    }

    bool commit(uint32_t event_number) {
        bool accepted = control.commit(event_number);
        last_commit_ = event_number;
        write(kCommitAddress, event_number, accepted ? 0 : kStatusRefused);
        ++commits;
        return accepted;
    }

    void read_status() { read(kStatusAddress, control.status()); }
    void read_commit() { read(kCommitAddress, last_commit_); }

    void clear_status(uint32_t mask) {
        control.clear_status(mask & 6);
        write(kStatusAddress, mask, 0);
    }

    void reset() {
        line("reset_on");
        control.reset();
        last_commit_ = 0;
        unsynced_ = false;
    }

    HostRegionControl control;
    long events = 0, markers = 0, clusters = 0, kept = 0, overflowed = 0, empty = 0, full = 0, words = 0;
    long accesses = 0, commits = 0;

private:
    FILE *file_ = nullptr;
    std::mt19937_64 random_;
    bool unsynced_ = false;
    uint32_t last_commit_ = 0;
};

Cluster random_cluster(Script &script, int row, int pad) {
    Cluster cluster = Cluster::unpack(uint64_t(script.random()) << 32 | script.random());
    cluster.row = uint8_t(row);
    cluster.pad = uint16_t(pad & 0xfff);
    return cluster;
}

Peak make_peak(int angle, int curvature) {
    Peak peak;
    peak.angle = uint8_t(angle);
    peak.curvature = uint8_t(curvature);
    return peak;
}

PeakList random_peaks(Script &script, int count, bool overflow = false) {
    PeakList list;
    for (int k = 0; k < count; ++k) list.peaks.push_back(make_peak(script.below(64), script.below(128)));
    list.overflow = overflow;
    list.found = overflow ? 17 + script.below(20) : count;
    return list;
}

Item model_item(const QuadrantEvent &event, const PeakParams &params) {
    Item item;
    item.event = event;
    Accumulator page = fill_accumulator(event);
    item.peaks = find_peaks(page, quadrant_peak_params(params, event.quadrant));
    return item;
}

Item random_item(Script &script, int quadrant, uint32_t number, int count, int peaks, bool overflow) {
    Item item;
    item.event.quadrant = quadrant;
    item.event.event_number = number;
    for (int i = 0; i < count; ++i) {
        int row = script.below(8) == 0 ? script.below(256) : 38 * quadrant + script.below(38);
        item.event.clusters.push_back(random_cluster(script, row, script.below(4096)));
    }
    item.peaks = random_peaks(script, peaks, overflow);
    return item;
}

Item marker_item(int quadrant, uint32_t number) {
    Item item;
    item.event.quadrant = quadrant;
    item.event.event_number = number;
    item.marker = true;
    return item;
}

void commit_hosts(Script &script, const std::array<std::vector<HostRect>, kQuadrants> &rects, uint32_t event) {
    for (int q = 0; q < kQuadrants; ++q)
        for (int i = 0; i < int(rects[q].size()); ++i) script.write_entry(q, i, host_entry(rects[q][i]));
    script.commit(event);
    script.read_status();
}

// nominal mix, nominal host rectangles, random receiver flags and markers
void nominal_case(const std::string &dir, int count) {
    Script script(dir + "/nominal.txt", 11);
    MixParams params = load_mix(case_path("nominal_mix.txt"));
    auto rects = load_host_rects(case_path("nominal_mix.hosts"));
    script.pace_all(6, 40, 85, 75, 2);
    commit_hosts(script, rects, 0);

    PeakParams peak_params;
    for (int e = 0; e < count; ++e) {
        Event event = generate_event(params, params.seed, uint32_t(e));
        for (int q = 0; q < kQuadrants; ++q) {
            if (script.below(40) == 0) script.offer(marker_item(q, uint32_t(e)));
            Item item = model_item(event.quadrant[q], peak_params);
            if (script.below(10) == 0) item.receiver_flags = script.random() & 0x3f;
            script.offer(item);
        }
    }
    script.sync_done();
    script.read_status();
    std::printf("nominal: %ld events, %ld markers, %ld clusters, %ld kept, %ld overflowed, %ld fragment words\n",
                script.events, script.markers, script.clusters, script.kept, script.overflowed, script.words);
}

// overflow, empty, full and marker events, every peak count, held output
void limits_case(const std::string &dir) {
    Script script(dir + "/limits.txt", 12);
    script.pace_all(3, 10, 70, 50, 5);
    uint32_t number = 1000;
    for (int q = 0; q < kQuadrants; ++q) {
        script.offer(marker_item(q, number - 1));
        script.offer(marker_item(q, number - 1));
    }
    for (int round = 0; round < 4; ++round) {
        for (int q = 0; q < kQuadrants; ++q) {
            // empty events with and without peaks, also overflowed
            script.offer(random_item(script, q, number, 0, 0, false));
            script.offer(random_item(script, q, number + 1, 0, 5, false));
            script.offer(random_item(script, q, number + 2, 0, 16, true));
            // every peak count on a short event
            for (int peaks = 0; peaks <= 16; ++peaks) {
                Item item = random_item(script, q, number + 3 + peaks, 1 + script.below(40), peaks, false);
                item.receiver_flags = uint32_t(peaks * 5 + round) & 0x3f;
                script.offer(item);
                if (peaks % 6 == 5) script.offer(marker_item(q, number + 3 + peaks));
            }
            // whole quadrant
            script.offer(random_item(script, q, number + 20, 300, 16, true));
            // two full events back to back, one whole, then a marker right behind
            script.offer(random_item(script, q, number + 21, 1024, 16, true));
            script.offer(random_item(script, q, number + 22, 1024, 9, false));
            script.offer(marker_item(q, number + 22));
            script.offer(random_item(script, q, number + 23, 1024, 16, true));
            script.offer(random_item(script, q, number + 24, 1, 1, false));
        }
        number += 25;
        if (round == 1) script.pace_all(0, 0, 100, 100, 0);
        if (round == 2) script.pace_all(20, 200, 40, 20, 20);
    }
    script.sync_done();
    std::printf("limits: %ld events, %ld markers, %ld clusters, %ld kept, %ld overflowed, %ld empty, %ld full\n",
                script.events, script.markers, script.clusters, script.kept, script.overflowed, script.empty,
                script.full);
}

// clusters on every window and host bound and one step outside
void bounds_case(const std::string &dir) {
    Script script(dir + "/bounds.txt", 13);
    script.pace_all(2, 5, 90, 80, 1);

    std::array<std::vector<HostRect>, kQuadrants> rects;
    for (int q = 0; q < kQuadrants; ++q) {
        int base = 38 * q;
        // inside the quadrant, in the next quadrant, a single cell, and one at the field limits
        rects[q].push_back({base + 5, base + 9, 200 + 16 * q, 700});
        rects[q].push_back({(base + 40) % 152, (base + 44) % 152, 1000, 1100});
        rects[q].push_back({base + 20, base + 20, 3000, 3000});
        rects[q].push_back({150, 255, 4000, 4095});
        rects[q].push_back({0, 0, 0, 15});
        rects[q].push_back({base + 30, base + 29, 0, 4095});
    }
    commit_hosts(script, rects, 0);

    uint32_t number = 0;
    for (int margin : {0, 2, 255, 1}) {
        for (int round = 0; round < 3; ++round) {
            for (int q = 0; q < kQuadrants; ++q) {
                int base = 38 * q;
                Item item;
                item.event.quadrant = q;
                item.event.event_number = number;
                item.margin = margin;
                item.peaks = random_peaks(script, 2 + script.below(15));
                if (round == 0) {
                    // peaks on the corners of the array give centres below 0 and past 8,191
                    item.peaks.peaks[0] = make_peak(0, 0);
                    item.peaks.peaks[1] = make_peak(63, 127);
                }
                item.peaks.found = int(item.peaks.peaks.size());
                auto &clusters = item.event.clusters;

                // window bounds on the own row, and the same pads on rows just outside the quadrant
                for (const Peak &peak : item.peaks.peaks) {
                    for (int step = 0; step < 6; ++step) {
                        int local = script.below(38);
                        Window window = peak_window(q, local, peak.angle, peak.curvature, margin);
                        for (int pad : {window.lo - 1, window.lo, window.hi, window.hi + 1}) {
                            if (pad < 0 || pad > 4095) continue;
                            clusters.push_back(random_cluster(script, base + local, pad));
                            int outside = local < 19 ? base - 1 - local : base + 38 + (37 - local);
                            if (outside >= 0) clusters.push_back(random_cluster(script, outside, pad));
                            clusters.push_back(random_cluster(script, 38 * ((q + 1) % 4) + local, pad));
                        }
                    }
                }

                // host rectangle bounds, every corner and one step past each side
                for (const HostRect &rect : rects[q]) {
                    for (int row : {rect.row_lo - 1, rect.row_lo, rect.row_hi, rect.row_hi + 1})
                        for (int pad : {rect.pad_lo - 1, rect.pad_lo, rect.pad_hi, rect.pad_hi + 1})
                            if (row >= 0 && row <= 255 && pad >= 0 && pad <= 4095)
                                clusters.push_back(random_cluster(script, row, pad));
                }

                // pads 0 and 4095 on every row of the quadrant
                for (int local = 0; local < 38; local += 3) {
                    clusters.push_back(random_cluster(script, base + local, 0));
                    clusters.push_back(random_cluster(script, base + local, 4095));
                }
                for (int i = int(clusters.size()) - 1; i > 0; --i) std::swap(clusters[i], clusters[script.below(i + 1)]);
                if (clusters.size() > size_t(kMaxEventClusters)) clusters.resize(kMaxEventClusters);
                script.offer(item);
            }
            ++number;
        }
    }
    script.sync_done();
    std::printf("bounds: %ld events, %ld clusters, %ld kept\n", script.events, script.clusters, script.kept);
}

// commits with the quadrants at different events, refusals, generations, the serial wrap
void commits_case(const std::string &dir) {
    Script script(dir + "/commits.txt", 14);
    script.pace_all(2, 8, 80, 70, 2);

    auto event = [&](int q, uint32_t number, int count = -1) {
        int clusters = count >= 0 ? count : 20 + script.below(150);
        script.offer(random_item(script, q, number, clusters, script.below(6), false));
    };
    auto host_set = [&](int salt) {
        for (int q = 0; q < kQuadrants; ++q)
            for (int i = 0; i < 16; i += 1 + script.below(3)) {
                int row = script.below(150);
                int pad = script.below(3800);
                HostEntry entry;
                entry.row_lo = row;
                entry.row_hi = std::min(151, row + script.below(10) + salt % 3);
                entry.pad_lo = pad;
                entry.pad_hi = pad + script.below(300);
                script.write_entry(q, i, entry);
            }
    };

    // reset state
    script.read_status();
    script.read_commit();
    script.read_rect(2, 7, 0);
    script.read_rect(2, 7, 1);
    script.read_rect(2, 7, 2);
    script.read_rect(2, 7, 3);
    script.read(0x102, 0, kStatusNoRegister);
    script.write_rect(1, 3, 0, 0x100);
    script.write_rect(1, 3, 3, 0x1000);
    script.read_rect(1, 3, 0);

    // a set of every quadrant, read back from the shadow table
    host_set(0);
    for (int q = 0; q < kQuadrants; ++q) script.read_rect(q, 0, q);

    // quadrants at different events when the commit arrives
    for (uint32_t n = 100; n <= 102; ++n) event(0, n);
    event(1, 100);
    event(3, 100);
    event(3, 101);
    script.commit(103);
    script.read_status();

    // refused while pending: a shadow write and a second commit
    HostEntry before = script.control.shadow(2)[0];
    script.write_rect(2, 0, 2, (before.pad_lo + 5) & 0xfff);
    script.read_rect(2, 0, 2);
    script.commit(200);
    script.read_commit();
    script.read_status();

    // each quadrant swaps at its first event at or after 103, one of them empty, one after a gap
    event(0, 103);
    script.read_status();
    event(1, 101);
    event(1, 102);
    event(1, 104);
    event(2, 103);
    event(3, 102);
    event(3, 103, 0);
    script.read_status();
    script.clear_status(6);
    script.read_status();

    // late commits, the named event has started in one quadrant
    script.commit(103);
    script.commit(104);
    script.read_status();
    for (int q = 0; q < kQuadrants; ++q) event(q, 105);
    script.read_status();
    script.clear_status(2);

    // generations, a commit every few events, the first event at the swap empty in turn
    for (int g = 0; g < 12; ++g) {
        uint32_t base = 200 + 10 * uint32_t(g);
        host_set(g);
        script.commit(base + 2);
        for (int q = 0; q < kQuadrants; ++q)
            for (uint32_t n = base; n < base + 4; ++n) event(q, n, n == base + 2 && q == g % 4 ? 0 : -1);
        script.read_status();
    }

    // serial comparison across the wrap of the event number
    for (int q = 0; q < kQuadrants; ++q) event(q, 0xfffffffdu + uint32_t(q % 2));
    host_set(7);
    script.commit(0x00000001u);
    for (int q = 0; q < kQuadrants; ++q) {
        event(q, 0xffffffffu);
        event(q, 0x00000000u);
        event(q, 0x00000001u + uint32_t(q));
    }
    script.read_status();
    script.commit(0x00000001u);
    script.read_status();

    // empty events at the swap with the output idle, so the fragment closes a few cycles after the start
    script.sync_done();
    script.pace_all(0, 0, 100, 100, 0);
    host_set(9);
    script.commit(0x10);
    for (int q = 0; q < kQuadrants; ++q) event(q, 0x10, 0);
    script.sync_done();
    script.read_status();
    for (int q = 0; q < kQuadrants; ++q) event(q, 0x11, 0);
    script.sync_done();
    std::printf("commits: %ld events, %ld accesses, %ld commits\n", script.events, script.accesses, script.commits);
}

// a commit and an event start that meet, one cycle before, in the same cycle and one cycle after
void meet_case(const std::string &dir) {
    Script script(dir + "/meet.txt", 16);
    script.pace_all(2, 8, 80, 70, 2);

    auto event = [&](int q, uint32_t number) {
        script.offer(random_item(script, q, number, 20 + script.below(100), script.below(6), false));
    };
    auto host_set = [&](int salt) {
        for (int q = 0; q < kQuadrants; ++q) {
            HostEntry entry;
            entry.row_lo = 38 * q + salt;
            entry.row_hi = 38 * q + 37;
            entry.pad_lo = 16 * salt;
            entry.pad_hi = 4095;
            script.write_entry(q, salt, entry);
        }
    };

    // a commit and an event start in the same cycle: the start is taken first
    for (int delta : {0, 1, 2}) {
        uint32_t base = 400 + 10 * uint32_t(delta);
        for (int q = 0; q < kQuadrants; ++q) event(q, base);
        script.sync_start();
        host_set(delta);
        script.line("hold 1");
        Item item = random_item(script, 1, base + 1, 30, 2, false);
        item.event.clusters[0] = random_cluster(script, 60, 100);
        // the model order follows the cycle of the access against the start
        bool accepted;
        if (delta <= 1) {
            script.offer(item);
            accepted = script.control.commit(base + 1);
        } else {
            accepted = script.control.commit(base + 1);
            script.offer(item);
        }
        std::fprintf(stdout, "meet: delta %d, model %s the commit\n", delta,
                     accepted ? "accepts" : "refuses");
        char text[80];
        std::snprintf(text, sizeof text, "meet 1 %d %03x %08x %u", delta, kCommitAddress, base + 1,
                      accepted ? 0 : kStatusRefused);
        script.line(text);
        for (int q = 0; q < kQuadrants; ++q)
            if (q != 1) event(q, base + 1);
        for (int q = 0; q < kQuadrants; ++q) event(q, base + 2);
        script.read_status();
        script.clear_status(6);
    }

    script.sync_done();
}

// core reset in mid-event and with a held fragment, then a transfer in the first cycle after it
void reset_case(const std::string &dir) {
    Script script(dir + "/reset.txt", 15);
    script.pace_all(1, 4, 90, 90, 0);
    std::array<std::vector<HostRect>, kQuadrants> rects;
    for (int q = 0; q < kQuadrants; ++q) rects[q].push_back({38 * q, 38 * q + 37, 0, 2047});
    commit_hosts(script, rects, 0);

    uint32_t number = 0;
    for (int trial = 0; trial < 3; ++trial) {
        for (int q = 0; q < kQuadrants; ++q)
            for (int i = 0; i < 3; ++i) script.offer(random_item(script, q, number + uint32_t(i), 50 + script.below(200), 3, false));
        script.sync_done();
        number += 3;

        // in mid-pass in every quadrant, quadrant 2 with its output held
        script.pace(2, 1, 4, 90, 0, 0);
        script.offer(random_item(script, 2, number, 300, 2, false));
        number += 1;
        for (int q = 0; q < kQuadrants; ++q) script.offer(random_item(script, q, number, 1024, 4, q == 3));
        script.line("reads 0 " + std::to_string(200 + 300 * trial));
        script.line("reads 2 100");
        script.reset();

        // offered during the reset, taken only after it
        script.pace_all(0, 0, 100, 100, 0);
        number += 1;
        for (int q = 0; q < kQuadrants; ++q) script.offer(random_item(script, q, number, 30, 2, false), false);
        script.line("reset_off");
        // access in the first cycle after the release, the events start in the same cycles
        if (trial == 0) {
            script.read_status();
        } else if (trial == 1) {
            script.write_rect(1, 0, 0, 38);
        } else {
            script.commit(number + 1);
        }
        // the model starts the waiting events after the access, which they cannot meet
        for (int q = 0; q < kQuadrants; ++q) script.control.begin_event(q, number);
        script.line("sync_start");
        script.read_status();
        script.read_rect(1, 0, 0);
        number += 1;
        script.pace_all(1, 4, 90, 90, 0);
    }
    script.sync_done();
    std::printf("reset: %ld events, %ld accesses\n", script.events, script.accesses);
}

}  // namespace

int main(int argc, char **argv) {
    std::string dir;
    int nominal_events = 150;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--out" && i + 1 < argc) dir = argv[++i];
        else if (arg == "--events" && i + 1 < argc) nominal_events = std::atoi(argv[++i]);
        else {
            std::fprintf(stderr, "usage: b_vectors --out DIR [--events N]\n");
            return 2;
        }
    }
    if (dir.empty()) {
        std::fprintf(stderr, "usage: b_vectors --out DIR [--events N]\n");
        return 2;
    }
    nominal_case(dir, nominal_events);
    limits_case(dir);
    bounds_case(dir);
    commits_case(dir);
    meet_case(dir);
    reset_case(dir);
    if (failures) std::printf("b_vectors: %d clusters where the model and the selection rule differ\n", failures);
    return failures ? 1 : 0;
}
