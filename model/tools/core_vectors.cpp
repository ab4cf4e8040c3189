#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "generator.hpp"
#include "geometry.hpp"
#include "peaks.hpp"
#include "vote.hpp"
#include "windows.hpp"

using namespace tmc;

namespace {

constexpr int kCells = kAngleBins * kCurvatureBins;
constexpr int kFoundLimit = 31;

FILE *open_or_exit(const std::string &path) {
    FILE *file = std::fopen(path.c_str(), "w");
    if (!file) {
        std::fprintf(stderr, "core_vectors: cannot write %s\n", path.c_str());
        std::exit(1);
    }
    return file;
}

Accumulator empty_page() { return Accumulator(kCells, 0); }

void set_cell(Accumulator &page, int a, int n, int count) {
    if (a < 0 || a >= kAngleBins || n < 0 || n >= kCurvatureBins) return;
    page[cell_index(a, n)] = uint16_t(std::clamp(count, 0, 2047));
}

// peak finder pages

struct PageWriter {
    FILE *file = nullptr;
    int pages = 0;
    int overflowed = 0;
    long peaks = 0;
};

void write_page(PageWriter &writer, uint32_t tag, int threshold, const Accumulator &page) {
    PeakParams params;
    params.threshold = threshold;
    PeakList list = find_peaks(page, params);

    std::fprintf(writer.file, "page %08x %d\n", tag, threshold);

    // address (a div 8) * 128 + n, bank b in bits 11b+10:11b
    for (int address = 0; address < kBanks * kCurvatureBins; ++address) {
        uint64_t high = 0;
        uint64_t low = 0;
        for (int bank = kBanks - 1; bank >= 0; --bank) {
            int a = kBanks * (address / kCurvatureBins) + bank;
            uint64_t count = page[cell_index(a, address % kCurvatureBins)];
            high = (high << 11) | (low >> 53);
            low = (low << 11) | count;
        }
        std::fprintf(writer.file, "%06llx%016llx\n", (unsigned long long)high, (unsigned long long)low);
    }

    std::fprintf(writer.file, "list %d %d %d", int(list.peaks.size()), std::min(list.found, kFoundLimit),
                 list.overflow ? 1 : 0);
    for (int k = 0; k < kMaxPeaks; ++k)
        std::fprintf(writer.file, " %04x", k < int(list.peaks.size()) ? list.peaks[k].word() : 0);
    std::fprintf(writer.file, "\n");

    writer.pages++;
    writer.peaks += long(list.peaks.size());
    if (list.overflow) writer.overflowed++;
}

// pairs of cells at every offset up to one past the reach, equal and one apart
void tie_pages(PageWriter &writer, uint32_t &tag, std::mt19937_64 &random) {
    PeakParams defaults;
    int reach_a = defaults.angle_reach + 1;
    int reach_n = defaults.curvature_reach + 1;
    std::vector<std::pair<int, int>> offsets;
    for (int da = -reach_a; da <= reach_a; ++da)
        for (int dn = -reach_n; dn <= reach_n; ++dn)
            if (da != 0 || dn != 0) offsets.push_back({da, dn});

    // four pairs per page in the four quarters of the array, so that pairs never meet
    for (int difference : {0, 1, -1}) {
        for (size_t i = 0; i < offsets.size(); i += 4) {
            Accumulator page = empty_page();
            for (size_t j = 0; j < 4 && i + j < offsets.size(); ++j) {
                auto [da, dn] = offsets[i + j];
                int a_base = int(j % 2) * 32 + 8 + int(random() % 16);
                int n_base = int(j / 2) * 64 + 8 + int(random() % 48);
                int count = 40 + int(random() % 200);
                set_cell(page, a_base, n_base, count);
                set_cell(page, a_base + da, n_base + dn, count + difference);
            }
            write_page(writer, tag++, 30, page);
        }
    }
}

void fill_rectangle(Accumulator &page, int a0, int n0, int width_a, int width_n, int count) {
    for (int a = a0; a < a0 + width_a; ++a)
        for (int n = n0; n < n0 + width_n; ++n) set_cell(page, a, n, count);
}

void plateau_pages(PageWriter &writer, uint32_t &tag, std::mt19937_64 &random) {
    const int shapes[][2] = {{1, 2}, {2, 1}, {2, 2}, {3, 3}, {5, 5}, {13, 9}, {14, 10}, {20, 3}, {3, 20}, {8, 1}};
    for (auto &shape : shapes) {
        Accumulator page = empty_page();
        fill_rectangle(page, 0, 0, shape[0], shape[1], 50);
        fill_rectangle(page, 7, 40, shape[0], shape[1], 60);
        fill_rectangle(page, 64 - shape[0], 128 - shape[1], shape[0], shape[1], 70);
        fill_rectangle(page, 30, 126, shape[0], shape[1], 80);
        write_page(writer, tag++, 30, page);
    }

    // plateau with one raised and one lowered cell inside
    for (int trial = 0; trial < 8; ++trial) {
        Accumulator page = empty_page();
        int a0 = int(random() % 50);
        int n0 = int(random() % 110);
        fill_rectangle(page, a0, n0, 12, 16, 45);
        set_cell(page, a0 + int(random() % 12), n0 + int(random() % 16), 46);
        set_cell(page, a0 + int(random() % 12), n0 + int(random() % 16), 44);
        write_page(writer, tag++, 30, page);
    }
}

void ridge_pages(PageWriter &writer, uint32_t &tag, std::mt19937_64 &random) {
    // flat, rising and falling ridges along a
    for (int slope : {0, 1, -1}) {
        for (int n : {0, 5, 64, 127}) {
            Accumulator page = empty_page();
            for (int a = 0; a < kAngleBins; ++a) set_cell(page, a, n, 100 + slope * a);
            write_page(writer, tag++, 30, page);
        }
    }

    // ridge along a with counts that fluctuate by one
    for (int trial = 0; trial < 6; ++trial) {
        Accumulator page = empty_page();
        int n = int(random() % kCurvatureBins);
        for (int a = 0; a < kAngleBins; ++a) set_cell(page, a, n, 35 + int(random() % 3) - 1);
        write_page(writer, tag++, 30, page);
    }

    // diagonal ridges as tracks leave them, a few cells wide along n
    for (int trial = 0; trial < 12; ++trial) {
        Accumulator page = empty_page();
        int tracks = 1 + int(random() % 3);
        for (int track = 0; track < tracks; ++track) {
            int n0 = int(random() % kCurvatureBins);
            int slope = int(random() % 5) - 2;
            for (int a = 0; a < kAngleBins; ++a) {
                int n = n0 + slope * (a - 32) / 2;
                for (int dn = -1; dn <= 1; ++dn)
                    set_cell(page, a, n + dn, 36 - 6 * std::abs(dn) + int(random() % 3) - 1);
            }
        }
        write_page(writer, tag++, 30, page);
    }

    // ridge along n
    for (int a : {0, 9, 63}) {
        Accumulator page = empty_page();
        for (int n = 0; n < kCurvatureBins; ++n) set_cell(page, a, n, 50);
        write_page(writer, tag++, 30, page);
    }
}

void edge_pages(PageWriter &writer, uint32_t &tag) {
    // corners and edges
    {
        Accumulator page = empty_page();
        set_cell(page, 0, 0, 40);
        set_cell(page, 0, 127, 41);
        set_cell(page, 63, 0, 42);
        set_cell(page, 63, 127, 43);
        set_cell(page, 0, 64, 44);
        set_cell(page, 63, 64, 45);
        set_cell(page, 32, 0, 46);
        set_cell(page, 32, 127, 47);
        write_page(writer, tag++, 30, page);
    }

    // a linear address would carry n = 128 into the next angle bin, and a = 64 into a = 0
    for (int a : {0, 7, 8, 31, 62}) {
        Accumulator page = empty_page();
        set_cell(page, a, 127, 40);
        for (int n = 0; n < 4; ++n) set_cell(page, a + 1, n, 60);
        set_cell(page, a + 1, 127 - 10, 35);
        set_cell(page, a, 0, 40);
        if (a > 0)
            for (int n = 124; n < 128; ++n) set_cell(page, a - 1, n, 60);
        write_page(writer, tag++, 30, page);
    }
    for (int n : {0, 3, 64, 127}) {
        Accumulator page = empty_page();
        set_cell(page, 63, n, 40);
        for (int a = 0; a < 6; ++a) set_cell(page, a, n, 60 + a);
        set_cell(page, 0, (n + 40) % 128, 40);
        for (int a = 58; a < 64; ++a) set_cell(page, a, (n + 40) % 128 + 1, 60);
        write_page(writer, tag++, 30, page);
    }

    // bank group borders
    for (int group = 1; group < 8; ++group) {
        Accumulator page = empty_page();
        int a = 8 * group;
        set_cell(page, a - 1, 20, 50);
        set_cell(page, a, 20, 50);
        set_cell(page, a - 1, 80, 50);
        set_cell(page, a, 81, 51);
        set_cell(page, a - 8, 110, 52);
        set_cell(page, a + 7, 110, 52);
        write_page(writer, tag++, 30, page);
    }
}

// isolated peaks on a grid wider than the neighbourhood
void count_pages(PageWriter &writer, uint32_t &tag, std::mt19937_64 &random) {
    PeakParams defaults;
    int step_a = defaults.angle_reach + 1;
    int step_n = defaults.curvature_reach + 1;
    std::vector<std::pair<int, int>> grid;
    for (int a = 0; a < kAngleBins; a += step_a)
        for (int n = 0; n < kCurvatureBins; n += step_n) grid.push_back({a, n});

    for (int peaks : {1, 15, 16, 17, 18, 30, 31, 32, 40, 100}) {
        std::vector<std::pair<int, int>> cells = grid;
        std::shuffle(cells.begin(), cells.end(), random);
        Accumulator page = empty_page();
        for (int k = 0; k < peaks && k < int(cells.size()); ++k)
            set_cell(page, cells[k].first, cells[k].second, 31 + int(random() % 100));
        write_page(writer, tag++, 30, page);
    }
}

void threshold_pages(PageWriter &writer, uint32_t &tag) {
    write_page(writer, tag++, 30, empty_page());
    write_page(writer, tag++, 0, empty_page());

    for (int threshold : {0, 1, 2, 29, 30, 31, 1023, 1024, 2046, 2047}) {
        Accumulator page = empty_page();
        set_cell(page, 10, 10, threshold - 1);
        set_cell(page, 30, 60, threshold);
        set_cell(page, 50, 100, threshold + 1);
        set_cell(page, 20, 120, 1);
        write_page(writer, tag++, threshold, page);
    }

    // every cell at the threshold
    Accumulator full(kCells, 30);
    write_page(writer, tag++, 30, full);
}

void random_pages(PageWriter &writer, uint32_t &tag, std::mt19937_64 &random, int count) {
    for (int p = 0; p < count; ++p) {
        Accumulator page = empty_page();
        int blobs = 1 + int(random() % 20);
        for (int b = 0; b < blobs; ++b) {
            int a0 = int(random() % kAngleBins);
            int n0 = int(random() % kCurvatureBins);
            int height = 10 + int(random() % 60);
            int spread = 1 + int(random() % 4);
            for (int da = -spread; da <= spread; ++da)
                for (int dn = -spread; dn <= spread; ++dn) {
                    int a = a0 + da;
                    int n = n0 + dn;
                    if (a < 0 || a >= kAngleBins || n < 0 || n >= kCurvatureBins) continue;
                    int value = height - 6 * (std::abs(da) + std::abs(dn)) + int(random() % 5);
                    set_cell(page, a, n, std::max(int(page[cell_index(a, n)]), value));
                }
        }
        write_page(writer, tag++, 10 + int(random() % 50), page);
    }
}

// track window lists

struct ListWriter {
    FILE *file = nullptr;
    int lists = 0;
};

void write_list(ListWriter &writer, int quadrant, uint32_t tag, int margin, const std::vector<Peak> &peaks,
                int found, bool overflow) {
    int count = std::min(int(peaks.size()), kMaxPeaks);
    std::fprintf(writer.file, "list %08x %d %d %d %d", tag, margin, count, std::min(found, kFoundLimit),
                 overflow ? 1 : 0);
    for (int k = 0; k < kMaxPeaks; ++k) std::fprintf(writer.file, " %04x", k < count ? peaks[k].word() : 0);
    std::fprintf(writer.file, "\n");

    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        std::fprintf(writer.file, "row");
        for (int k = 0; k < kMaxPeaks; ++k) {
            Window window;
            if (k < count) window = peak_window(quadrant, local, peaks[k].angle, peaks[k].curvature, margin);
            std::fprintf(writer.file, " %d %d", window.lo, window.hi);
        }
        std::fprintf(writer.file, "\n");
    }
    writer.lists++;
}

Peak make_peak(int a, int n) {
    Peak peak;
    peak.angle = uint8_t(a);
    peak.curvature = uint8_t(n);
    return peak;
}

void directed_lists(ListWriter &writer, int quadrant, uint32_t &tag, std::mt19937_64 &random) {
    write_list(writer, quadrant, tag++, kDefaultMargin, {}, 0, false);
    write_list(writer, quadrant, tag++, kDefaultMargin, {make_peak(0, 0)}, 1, false);
    write_list(writer, quadrant, tag++, 0, {make_peak(63, 127)}, 1, false);

    std::vector<Peak> corners;
    for (int a : {0, 1, 31, 32, 62, 63})
        for (int n : {0, 1, 63, 64, 126, 127})
            if (corners.size() < kMaxPeaks) corners.push_back(make_peak(a, n));
    for (int margin : {0, 1, 2, 255}) write_list(writer, quadrant, tag++, margin, corners, 16, false);

    std::vector<Peak> same(kMaxPeaks, make_peak(17, 90));
    write_list(writer, quadrant, tag++, 7, same, 16, false);

    for (int found : {17, 30, 31}) {
        std::vector<Peak> peaks;
        for (int k = 0; k < kMaxPeaks; ++k) peaks.push_back(make_peak(int(random() % 64), int(random() % 128)));
        write_list(writer, quadrant, tag++, kDefaultMargin, peaks, found, true);
    }

    for (int trial = 0; trial < 40; ++trial) {
        std::vector<Peak> peaks;
        int count = int(random() % (kMaxPeaks + 1));
        for (int k = 0; k < count; ++k) peaks.push_back(make_peak(int(random() % 64), int(random() % 128)));
        write_list(writer, quadrant, tag++, int(random() % 256), peaks, count, false);
    }
}

// hit list streams, one 72-bit link FIFO word a line

struct StreamWriter {
    FILE *file = nullptr;
    int events = 0;
    int markers = 0;
    long clusters = 0;
};

void put_word(StreamWriter &writer, int tag, int flags, uint64_t word) {
    std::fprintf(writer.file, "%x%016llx\n", (tag << 6) | flags, (unsigned long long)word);
}

void put_event(StreamWriter &writer, int quadrant, uint32_t number, const std::vector<uint64_t> &clusters,
               uint64_t reserved = 0, int receiver_flags = 0) {
    uint64_t header = (uint64_t(1) << 60) | (uint64_t(quadrant) << 58) | ((reserved & 0x3ffffff) << 32) | number;
    put_word(writer, 1, 0, header);
    for (uint64_t cluster : clusters) put_word(writer, 0, 0, cluster);
    uint64_t trailer = (uint64_t(clusters.size()) << 48) | (uint64_t(0x00a5) << 32) |
                       (uint64_t(receiver_flags & 0xff) << 16);
    put_word(writer, 2, receiver_flags & 0x3f, trailer);
    writer.events++;
    writer.clusters += long(clusters.size());
}

void put_marker(StreamWriter &writer, int cause) {
    put_word(writer, 3, 0, uint64_t(cause));
    writer.markers++;
}

std::vector<uint64_t> random_clusters(int count, std::mt19937_64 &random) {
    std::vector<uint64_t> clusters;
    for (int i = 0; i < count; ++i) clusters.push_back(random());
    return clusters;
}

std::vector<uint64_t> mix_clusters(const QuadrantEvent &event) {
    std::vector<uint64_t> clusters;
    for (const Cluster &cluster : event.clusters) clusters.push_back(cluster.pack());
    return clusters;
}

void stream_main(StreamWriter &writer, const std::vector<Event> &mix, std::mt19937_64 &random) {
    uint32_t number = 0x1000;
    put_event(writer, 0, number++, {});
    put_event(writer, 1, number++, random_clusters(1, random));
    put_event(writer, 2, number++, random_clusters(kMaxEventClusters, random));
    put_marker(writer, 1);
    put_event(writer, 3, number++, random_clusters(2, random), 0x2aaaaaa);
    put_marker(writer, 0x10);
    put_marker(writer, 0x20);
    put_event(writer, 0, number++, random_clusters(kMaxEventClusters - 1, random), 0x3ffffff);
    put_event(writer, 1, number++, {});
    put_event(writer, 1, number++, {});

    for (size_t e = 0; e < mix.size(); ++e) {
        int quadrant = int(e % kQuadrants);
        put_event(writer, quadrant, mix[e].event_number, mix_clusters(mix[e].quadrant[quadrant]));
        if (e % 5 == 4) put_marker(writer, int(e));
    }

    // a frame cut by a link loss, then the marker
    put_event(writer, 2, number++, random_clusters(37, random), 0, 0x04);
    put_marker(writer, 2);
    put_event(writer, 2, number++, random_clusters(kMaxEventClusters, random), 0, 0x10);
    put_event(writer, 3, number++, random_clusters(1, random));
}

// events that fill the buffer: 1,024 and 1,000 leave room for 24 clusters of the third
void stream_full(StreamWriter &writer, std::mt19937_64 &random) {
    uint32_t number = 0x2000;
    for (int size : {1024, 1000, 1024, 1, 1024, 0, 1023, 1024, 512, 3}) {
        put_event(writer, int(number % 4), number, random_clusters(size, random));
        number++;
    }
    put_marker(writer, 3);
}

void stream_reset(StreamWriter &writer, std::mt19937_64 &random) {
    uint32_t number = 0x3000;
    for (int size : {300, 700, 1024, 12, 0, 5, 1024, 400, 900, 1024, 33, 1024, 200, 1, 1024}) {
        put_event(writer, int(number % 4), number, random_clusters(size, random));
        number++;
    }
    put_marker(writer, 1);
    put_event(writer, 1, number++, random_clusters(64, random));
}

}  // namespace

int main(int argc, char **argv) {
    std::string mix_path = case_path("nominal_mix.txt");
    std::string directory;
    int events = 16;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--mix" && i + 1 < argc) mix_path = argv[++i];
        else if (arg == "--events" && i + 1 < argc) events = std::atoi(argv[++i]);
        else if (arg == "--out" && i + 1 < argc) directory = argv[++i];
        else directory.clear(), events = 0, i = argc;
    }
    if (directory.empty() || events < 1) {
        std::fprintf(stderr, "usage: core_vectors --out directory [--events n] [--mix file]\n");
        return 2;
    }

    MixParams params;
    try {
        params = load_mix(mix_path);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "core_vectors: %s\n", error.what());
        return 1;
    }
    std::vector<Event> mix = generate_mix(params, params.seed, events);
    std::mt19937_64 random(0x636f7265u);

    // model pages: the nominal mix of every quadrant, then full events of random clusters
    PageWriter model;
    model.file = open_or_exit(directory + "/peaks_model.vec");
    std::vector<std::vector<Peak>> mix_lists[kQuadrants];
    for (int quadrant = 0; quadrant < kQuadrants; ++quadrant) {
        for (const Event &event : mix) {
            Accumulator page = fill_accumulator(event.quadrant[quadrant]);
            uint32_t tag = (uint32_t(quadrant) << 28) | event.event_number;
            write_page(model, tag, kDefaultThreshold, page);
            mix_lists[quadrant].push_back(find_peaks(page).peaks);
        }
        for (int e = 0; e < 2; ++e) {
            QuadrantEvent event;
            event.quadrant = quadrant;
            for (int i = 0; i < kMaxEventClusters; ++i) {
                Cluster cluster = Cluster::unpack(random());
                int row = first_row(quadrant) + int(random() % kRowsPerQuadrant);
                cluster.row = uint8_t(row);
                cluster.pad = uint16_t(random() % (16 * npads(row) + 1));
                event.clusters.push_back(cluster);
            }
            write_page(model, 0xf0000000u | uint32_t(quadrant) << 24 | uint32_t(e), 20 + 10 * e,
                       fill_accumulator(event));
        }
    }
    std::fclose(model.file);

    PageWriter directed;
    directed.file = open_or_exit(directory + "/peaks_directed.vec");
    uint32_t tag = 0xd0000000u;
    threshold_pages(directed, tag);
    tie_pages(directed, tag, random);
    plateau_pages(directed, tag, random);
    ridge_pages(directed, tag, random);
    edge_pages(directed, tag);
    count_pages(directed, tag, random);
    random_pages(directed, tag, random, 40);
    std::fclose(directed.file);

    PageWriter reset;
    reset.file = open_or_exit(directory + "/peaks_reset.vec");
    tag = 0xa0000000u;
    random_pages(reset, tag, random, 12);
    std::fclose(reset.file);

    std::printf("peaks_model:    %4d pages %5ld peaks %3d overflowed\n", model.pages, model.peaks, model.overflowed);
    std::printf("peaks_directed: %4d pages %5ld peaks %3d overflowed\n", directed.pages, directed.peaks,
                directed.overflowed);
    std::printf("peaks_reset:    %4d pages %5ld peaks %3d overflowed\n", reset.pages, reset.peaks, reset.overflowed);

    for (int quadrant = 0; quadrant < kQuadrants; ++quadrant) {
        ListWriter lists;
        lists.file = open_or_exit(directory + "/windows_q" + std::to_string(quadrant) + ".vec");
        uint32_t list_tag = uint32_t(quadrant) << 28;
        for (size_t e = 0; e < mix.size(); ++e) {
            const std::vector<Peak> &peaks = mix_lists[quadrant][e];
            write_list(lists, quadrant, list_tag++, kDefaultMargin, peaks, int(peaks.size()), false);
        }
        directed_lists(lists, quadrant, list_tag, random);
        std::fclose(lists.file);
        std::printf("windows_q%d:     %4d lists\n", quadrant, lists.lists);
    }

    const struct {
        const char *name;
        void (*fill)(StreamWriter &, const std::vector<Event> &, std::mt19937_64 &);
    } streams[] = {
        {"stream_main", stream_main},
        {"stream_full", [](StreamWriter &w, const std::vector<Event> &, std::mt19937_64 &r) { stream_full(w, r); }},
        {"stream_reset", [](StreamWriter &w, const std::vector<Event> &, std::mt19937_64 &r) { stream_reset(w, r); }},
    };
    for (const auto &entry : streams) {
        StreamWriter writer;
        writer.file = open_or_exit(directory + "/" + entry.name + ".vec");
        entry.fill(writer, mix, random);
        std::fclose(writer.file);
        std::printf("%-15s %4d events %6ld clusters %3d markers\n", (std::string(entry.name) + ":").c_str(),
                    writer.events, writer.clusters, writer.markers);
    }
    return 0;
}
