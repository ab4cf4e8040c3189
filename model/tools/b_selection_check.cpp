#include <algorithm>
#include <array>
#include <cctype>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

namespace {

constexpr int kRows = 152;
constexpr int kRowsPerQuadrant = 38;
constexpr int kQuadrants = 4;
constexpr int kAngleBins = 64;
constexpr int kCurvatureBins = 128;
constexpr int kPeakLimit = 16;
constexpr int kHostLimit = 16;
constexpr int kAngleReach = 6;
constexpr int kCurvatureReach = 4;
// the slope k that minimises the largest error of k phi against tan phi over the sector, and that error
struct TangentFit {
    double slope = 1.0;
    double error = 0.0;
};

TangentFit tangent_fit() {
    const double edge = 10.0 * std::acos(-1.0) / 180.0;
    double low = 1.0;
    double high = std::tan(edge) / edge;
    TangentFit fit;
    for (int step = 0; step < 60; ++step) {
        double k = (low + high) / 2;
        double touch = std::acos(1.0 / std::sqrt(k));
        double above = std::tan(edge) - k * edge;
        double below = k * touch - std::tan(touch);
        if (above > below) low = k;
        else high = k;
        fit.slope = k;
        fit.error = std::max(above, below);
    }
    return fit;
}

const TangentFit kFit = tangent_fit();
const double kSlope = kFit.slope;
const double kTangentError = kFit.error;
const double kTurnSecant = 1.0 / std::cos(0.25 + 10.0 * std::acos(-1.0) / 180.0);
constexpr double kPi = 3.14159265358979323846;

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// geometry

double radius_mm(int row) { return 850.0 + 10.0 * row; }

int pads_per_row(int row) { return 2 * int(std::floor(radius_mm(row) * std::tan(10.0 * kPi / 180.0) / 6.0)); }

// vote tables

struct VoteTables {
    std::array<int64_t, kRows> gain{};
    std::array<int64_t, kRows> scale{};
    std::array<int64_t, 256> sine{};

    int64_t sin_at(int m) const { return sine[m + 128]; }
};

VoteTables make_vote_tables() {
    VoteTables tables;
    for (int row = 0; row < kRows; ++row) {
        tables.gain[row] = std::llround(1048576.0 * 6.0 / radius_mm(row));
        tables.scale[row] = std::llround(256.0 * 160.0 / (radius_mm(row) / 1000.0));
    }
    for (int m = -128; m < 128; ++m) tables.sine[m + 128] = std::llround(32768.0 * std::sin(m / 256.0));
    return tables;
}

// window tables

struct WindowTables {
    std::array<std::array<int64_t, kAngleBins>, kRowsPerQuadrant> angle{};
    std::array<std::array<int64_t, kCurvatureBins>, kRowsPerQuadrant> curvature{};
    std::array<int64_t, kRowsPerQuadrant> half_width{};
    double closest_to_integer = 1.0;  // smallest distance of a ceil argument from an integer
};

WindowTables make_window_tables(int quadrant) {
    WindowTables tables;
    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        int row = kRowsPerQuadrant * quadrant + local;
        double radius = radius_mm(row);
        double radius_m = radius / 1000.0;
        double in_pads = radius / 6.0;

        for (int a = 0; a < kAngleBins; ++a) {
            double phi0 = (a - 31.5) / 128.0;
            tables.angle[local][a] = std::llround(16.0 * (pads_per_row(row) / 2.0 + in_pads * kSlope * (phi0 + 1.0 / 512.0)));
        }

        for (int n = 0; n < kCurvatureBins; ++n) {
            double kappa = -0.8 + (n + 0.5) * 0.0125;
            double sine = std::clamp(radius_m * kappa / 2.0, -1.0, 1.0);
            tables.curvature[local][n] = std::llround(16.0 * in_pads * kSlope * std::asin(sine));
        }

        double width = 16.0 * in_pads * (1.0 / 512.0 + kTurnSecant * radius_m * 0.0125 / 4.0 + kTangentError);
        tables.half_width[local] = int64_t(std::ceil(width));
        tables.closest_to_integer = std::min(tables.closest_to_integer, std::fabs(width - std::round(width)));
    }
    return tables;
}

// cluster word

struct Cluster {
    uint64_t word = 0;
    int row() const { return int(word >> 56); }
    int64_t pad() const { return int64_t((word >> 44) & 0xfff); }
};

// accumulator with row tags

struct Accumulator {
    std::array<std::array<int, kCurvatureBins>, kAngleBins> count{};
    std::array<std::array<int, kCurvatureBins>, kAngleBins> tag{};

    void clear() {
        for (auto &line : count) line.fill(0);
        for (auto &line : tag) line.fill(0);
    }

    int at(int a, int n) const {
        if (a < 0 || a >= kAngleBins || n < 0 || n >= kCurvatureBins) return 0;
        return count[a][n];
    }
};

void cast_votes(const VoteTables &tables, int quadrant, const Cluster &cluster, Accumulator &page) {
    int row = cluster.row();
    int local = row - kRowsPerQuadrant * quadrant;
    if (local < 0 || local >= kRowsPerQuadrant) return;
    int64_t pad = cluster.pad();
    if (pad > 16 * pads_per_row(row)) return;

    int64_t yp = pad - 8 * pads_per_row(row);
    int64_t t = (yp * tables.gain[row]) >> 8;
    int64_t t2 = (t * t) >> 16;
    int64_t t3 = (t2 * t) >> 16;
    int64_t phi = t - ((t3 >> 2) + (t3 >> 4) + (t3 >> 6) + (t3 >> 8));
    int64_t j = phi >> 8;
    int64_t cosine = 65536 - (t2 >> 1);
    int64_t s = (tables.scale[row] * cosine) >> 16;

    for (int a = 0; a < kAngleBins; ++a) {
        int64_t m = j + 63 - 2 * a;
        if (m < -128 || m > 127) continue;
        int64_t n = ((s * tables.sin_at(int(m))) >> 23) + 64;
        if (n < 0 || n >= kCurvatureBins) continue;

        int &tag = page.tag[a][n];
        if (tag == local + 1) continue;
        tag = local + 1;
        page.count[a][n]++;
    }
}

// peaks in scan order

struct Peak {
    int angle = 0;
    int curvature = 0;
    bool operator==(const Peak &other) const { return angle == other.angle && curvature == other.curvature; }
};

struct PeakResult {
    std::vector<Peak> kept;
    int found = 0;
    bool overflow = false;
};

bool is_peak(const Accumulator &page, int a, int n, int threshold) {
    int own = page.count[a][n];
    if (own < threshold) return false;
    for (int da = -kAngleReach; da <= kAngleReach; ++da) {
        for (int dn = -kCurvatureReach; dn <= kCurvatureReach; ++dn) {
            if (da == 0 && dn == 0) continue;
            int other = page.at(a + da, n + dn);
            bool smaller_key = da < 0 || (da == 0 && dn < 0);
            if (smaller_key ? own <= other : own < other) return false;
        }
    }
    return true;
}

PeakResult find_peaks(const Accumulator &page, int threshold) {
    PeakResult result;
    for (int group = 0; group < kAngleBins / 8; ++group) {
        for (int n = 0; n < kCurvatureBins; ++n) {
            for (int bank = 0; bank < 8; ++bank) {
                int a = 8 * group + bank;
                if (!is_peak(page, a, n, threshold)) continue;
                result.found++;
                if (int(result.kept.size()) < kPeakLimit) result.kept.push_back({a, n});
            }
        }
    }
    result.overflow = result.found > kPeakLimit;
    return result;
}

// host rectangles

struct HostRect {
    int row_lo = 0;
    int row_hi = 0;
    int64_t pad_lo = 0;
    int64_t pad_hi = 0;
};

using HostSets = std::array<std::vector<HostRect>, kQuadrants>;

HostSets load_hosts(const std::string &path) {
    std::ifstream in(path);
    if (!in) throw Failure("cannot open " + path);
    HostSets sets;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        line = line.substr(0, line.find('#'));
        std::istringstream fields(line);
        std::string first;
        if (!(fields >> first)) continue;

        std::istringstream all(line);
        int quadrant = -1;
        HostRect rect;
        std::string extra;
        if (!(all >> quadrant >> rect.row_lo >> rect.row_hi >> rect.pad_lo >> rect.pad_hi) || (all >> extra) ||
            quadrant < 0 || quadrant >= kQuadrants || int(sets[quadrant].size()) >= kHostLimit)
            throw Failure(path + ":" + std::to_string(number) + ": unparsed host rectangle");
        sets[quadrant].push_back(rect);
    }
    return sets;
}

// records and fragments

struct RecordStore {
    std::map<std::pair<uint32_t, int>, std::vector<uint32_t>> fragments;
    long records = 0;
};

RecordStore load_records(const std::string &path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw Failure("cannot open " + path);
    std::vector<uint32_t> words;
    unsigned char bytes[4];
    while (in.read(reinterpret_cast<char *>(bytes), 4))
        words.push_back(uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3]);
    if (in.gcount() != 0) throw Failure(path + ": length is not a whole number of words");

    RecordStore store;
    size_t at = 0;
    while (at < words.size()) {
        std::string where = path + ": record at word " + std::to_string(at);
        if (words.size() - at < 3) throw Failure(where + ": truncated header");
        uint32_t h0 = words[at], event = words[at + 1], h2 = words[at + 2];
        size_t length = h2 >> 16;
        if (h0 >> 16 != 0xeb90 || (h0 >> 12 & 0xf) != 1 || (h0 >> 8 & 0xf) != 2)
            throw Failure(where + ": not a variant B record header");
        if (h2 & 1) throw Failure(where + ": aborted record");
        if (length < 3 || at + length > words.size()) throw Failure(where + ": bad record length");

        size_t next = at + 3;
        for (int quadrant = 0; quadrant < kQuadrants; ++quadrant) {
            if (!(h0 >> quadrant & 1)) continue;
            if (next + 2 > at + length) throw Failure(where + ": fragment runs past the record");
            size_t size = 2 + (words[next] & 0xffff);
            if (next + size > at + length) throw Failure(where + ": fragment runs past the record");
            if (int(words[next] >> 26 & 3) != quadrant || words[next + 1] != event)
                throw Failure(where + ": fragment quadrant or event does not match the record");
            auto key = std::make_pair(event, quadrant);
            if (store.fragments.count(key)) throw Failure(where + ": second fragment of one quadrant event");
            store.fragments[key].assign(words.begin() + long(next), words.begin() + long(next + size));
            next += size;
        }
        if (next != at + length) throw Failure(where + ": fragments do not fill the record length");
        at += length;
        store.records++;
    }
    return store;
}

struct Fragment {
    int type = 0;
    bool overflow_flag = false;
    int generation = 0;
    std::vector<Peak> peaks;
    std::vector<uint64_t> clusters;
};

Fragment parse_fragment(const std::vector<uint32_t> &words) {
    Fragment fragment;
    if (words.size() < 3) throw Failure("fragment without P0");
    fragment.type = int(words[0] >> 28);
    fragment.overflow_flag = words[0] >> 16 & 1;
    fragment.generation = int(words[2] >> 16);
    int listed = int(words[2] >> 11 & 0x1f);
    int kept = int(words[2] & 0x7ff);
    size_t peak_words = (13 * size_t(listed) + 31) / 32;
    if (words.size() != 3 + peak_words + 2 * size_t(kept))
        throw Failure("fragment length " + std::to_string(words.size() - 2) + " disagrees with p = " +
                      std::to_string(listed) + " and K = " + std::to_string(kept));

    for (int k = 0; k < listed; ++k) {
        uint32_t value = 0;
        for (int bit = 0; bit < 13; ++bit) {
            int position = 13 * k + bit;
            uint32_t word = words[3 + position / 32];
            value = value << 1 | (word >> (31 - position % 32) & 1);
        }
        fragment.peaks.push_back({int(value >> 7), int(value & 0x7f)});
    }
    size_t first = 3 + peak_words;
    for (int k = 0; k < kept; ++k)
        fragment.clusters.push_back(uint64_t(words[first + 2 * k]) << 32 | words[first + 2 * k + 1]);
    return fragment;
}

// expected selection

struct Region {
    std::string name;
    int64_t lo = 0;
    int64_t hi = 0;
};

struct Checker {
    VoteTables vote = make_vote_tables();
    std::array<WindowTables, kQuadrants> windows;
    HostSets hosts;
    int64_t margin = 2;
    std::array<int, kQuadrants> threshold = {30, 32, 33, 33};
    int generation = 0;

    Checker() {
        for (int q = 0; q < kQuadrants; ++q) windows[q] = make_window_tables(q);
    }

    // the first region that contains the cluster, or an empty name
    Region region_of(int quadrant, const std::vector<Peak> &peaks, const Cluster &cluster) const {
        int row = cluster.row();
        int64_t pad = cluster.pad();
        int local = row - kRowsPerQuadrant * quadrant;
        if (local >= 0 && local < kRowsPerQuadrant) {
            const WindowTables &table = windows[quadrant];
            for (const Peak &peak : peaks) {
                int64_t center = table.angle[local][peak.angle] + table.curvature[local][peak.curvature];
                int64_t lo = center - table.half_width[local] - margin;
                int64_t hi = center + table.half_width[local] + margin;
                if (lo <= pad && pad <= hi)
                    return {"peak (" + std::to_string(peak.angle) + ", " + std::to_string(peak.curvature) + ")", lo, hi};
            }
        }
        for (size_t k = 0; k < hosts[quadrant].size(); ++k) {
            const HostRect &rect = hosts[quadrant][k];
            if (rect.row_lo <= row && row <= rect.row_hi && rect.pad_lo <= pad && pad <= rect.pad_hi)
                return {"host " + std::to_string(k), rect.pad_lo, rect.pad_hi};
        }
        return {};
    }

    // nearest peak window of the cluster's row, for the report
    std::string nearest_window(int quadrant, const std::vector<Peak> &peaks, const Cluster &cluster) const {
        int local = cluster.row() - kRowsPerQuadrant * quadrant;
        if (local < 0 || local >= kRowsPerQuadrant || peaks.empty()) return "no peak window on this row";
        const WindowTables &table = windows[quadrant];
        std::string best;
        int64_t best_distance = INT64_MAX;
        for (const Peak &peak : peaks) {
            int64_t center = table.angle[local][peak.angle] + table.curvature[local][peak.curvature];
            int64_t lo = center - table.half_width[local] - margin;
            int64_t hi = center + table.half_width[local] + margin;
            int64_t distance = cluster.pad() < lo ? lo - cluster.pad() : cluster.pad() - hi;
            if (distance < best_distance) {
                best_distance = distance;
                best = "nearest window peak (" + std::to_string(peak.angle) + ", " + std::to_string(peak.curvature) +
                       ") pads " + std::to_string(lo) + " to " + std::to_string(hi);
            }
        }
        return best;
    }
};

// chapter figures that the tables must reproduce

void check_against_chapter(const Checker &checker) {
    std::vector<std::string> misses;
    auto expect = [&](int64_t got, int64_t want, const std::string &what) {
        if (got != want) misses.push_back(what + " = " + std::to_string(got) + ", chapter gives " + std::to_string(want));
    };
    const VoteTables &vote = checker.vote;
    expect(pads_per_row(0), 48, "npads(0)");
    expect(pads_per_row(151), 138, "npads(151)");
    expect(vote.gain[0], 7402, "G[0]");
    expect(vote.gain[151], 2666, "G[151]");
    expect(vote.scale[0], 48188, "A[0]");
    expect(vote.scale[151], 17356, "A[151]");
    expect(vote.sin_at(-128), -15710, "S[-128]");
    expect(vote.sin_at(127), 15597, "S[127]");
    expect(vote.sin_at(72), 9095, "S[72]");

    Accumulator page;
    page.clear();
    cast_votes(vote, 0, Cluster{uint64_t(0) << 56 | uint64_t(464) << 44}, page);
    expect(page.count[0][116], 1, "worked example, vote of row 0 pad 464 at a = 0, n = 116");

    int64_t angle_min = INT64_MAX, angle_max = INT64_MIN, curvature_max = 0, width_min = INT64_MAX, width_max = 0;
    for (const WindowTables &table : checker.windows) {
        for (int local = 0; local < kRowsPerQuadrant; ++local) {
            for (int64_t value : table.angle[local]) {
                angle_min = std::min(angle_min, value);
                angle_max = std::max(angle_max, value);
            }
            for (int64_t value : table.curvature[local]) curvature_max = std::max<int64_t>(curvature_max, std::llabs(value));
            width_min = std::min(width_min, table.half_width[local]);
            width_max = std::max(width_max, table.half_width[local]);
        }
    }
    expect(angle_min, -447, "smallest TA");
    expect(angle_max, 2677, "largest TA");
    expect(curvature_max, 7692, "largest |TK|");
    expect(width_min, 13, "smallest H");
    expect(width_max, 67, "largest H");

    if (!misses.empty()) {
        for (const std::string &miss : misses) std::printf("table mismatch: %s\n", miss.c_str());
        throw Failure("tables disagree with the figures of the specification");
    }
}

struct Tally {
    long quadrant_events = 0;
    long overflowed = 0;
    long clusters = 0;
    long overflow_clusters = 0;
    long kept = 0;
    long expected_kept = 0;
    long wrongly_kept = 0;
    long wrongly_dropped = 0;
    long foreign = 0;
    long peak_mismatches = 0;
    long overflow_mismatches = 0;
    long generation_mismatches = 0;
    long missing_fragments = 0;
    long failed_events = 0;
    int reported = 0;
};

const char *value_of(int &i, int argc, char **argv) {
    if (i + 1 >= argc) throw Failure(std::string("missing value for ") + argv[i]);
    return argv[++i];
}

std::string peak_text(const std::vector<Peak> &peaks) {
    std::string text;
    for (const Peak &peak : peaks)
        text += (text.empty() ? "(" : " (") + std::to_string(peak.angle) + "," + std::to_string(peak.curvature) + ")";
    return text.empty() ? "none" : text;
}

int run(int argc, char **argv) {
    std::string clusters_path, records_path, hosts_path;
    Checker checker;
    long minimum = 1000000;
    int report_limit = 8;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--clusters") clusters_path = value_of(i, argc, argv);
        else if (arg == "--records") records_path = value_of(i, argc, argv);
        else if (arg == "--hosts") hosts_path = value_of(i, argc, argv);
        else if (arg == "--margin") checker.margin = std::atoll(value_of(i, argc, argv));
        else if (arg == "--threshold") checker.threshold.fill(std::atoi(value_of(i, argc, argv)));
        else if (arg == "--minimum") minimum = std::atol(value_of(i, argc, argv));
        else if (arg == "--report") report_limit = std::atoi(value_of(i, argc, argv));
        else throw Failure("usage: b_selection_check --clusters file --records file [--hosts file] [--margin q4] "
                           "[--threshold t] [--minimum clusters] [--report cases]");
    }
    if (clusters_path.empty() || records_path.empty()) throw Failure("--clusters and --records are required");

    check_against_chapter(checker);

    // a ceil argument this close to an integer can round either way in another implementation
    for (int q = 0; q < kQuadrants; ++q)
        if (checker.windows[q].closest_to_integer < 1e-6)
            throw Failure("H of quadrant " + std::to_string(q) + " lies within 1e-6 of an integer, ceil is fragile");

    // tmc_model commits the host set once ahead of event 0, so every fragment carries generation 1
    if (!hosts_path.empty()) checker.hosts = load_hosts(hosts_path);
    bool any_host = false;
    for (const auto &set : checker.hosts) any_host = any_host || !set.empty();
    checker.generation = any_host ? 1 : 0;

    RecordStore store = load_records(records_path);
    std::ifstream in(clusters_path);
    if (!in) throw Failure("cannot open " + clusters_path);

    Tally tally;
    Accumulator page;
    std::string line;
    long line_number = 0;
    auto report = [&](const std::string &text) {
        if (tally.reported++ < report_limit) std::printf("  %s\n", text.c_str());
    };

    while (std::getline(in, line)) {
        ++line_number;
        if (line.empty()) continue;
        unsigned long long event = 0;
        int quadrant = -1;
        long count = -1;
        char tail = 0;
        if (std::sscanf(line.c_str(), "event %llu quadrant %d clusters %ld%c", &event, &quadrant, &count, &tail) != 3 ||
            quadrant < 0 || quadrant >= kQuadrants || count < 0 || count > 1024 || event > 0xffffffffull)
            throw Failure(clusters_path + ":" + std::to_string(line_number) + ": unparsed line");

        std::vector<Cluster> input(static_cast<size_t>(count));
        for (Cluster &cluster : input) {
            ++line_number;
            if (!std::getline(in, line) || line.size() != 16 ||
                !std::all_of(line.begin(), line.end(), [](char c) { return std::isxdigit(static_cast<unsigned char>(c)); }))
                throw Failure(clusters_path + ":" + std::to_string(line_number) + ": unparsed cluster word");
            cluster.word = std::strtoull(line.c_str(), nullptr, 16);
        }
        std::string where = "event " + std::to_string(event) + " quadrant " + std::to_string(quadrant);

        // own accumulator, peaks and selection
        page.clear();
        for (const Cluster &cluster : input) cast_votes(checker.vote, quadrant, cluster, page);
        PeakResult peaks = find_peaks(page, checker.threshold[quadrant]);
        std::vector<bool> inside(input.size());
        std::vector<uint64_t> expected;
        for (size_t k = 0; k < input.size(); ++k) {
            inside[k] = peaks.overflow || !checker.region_of(quadrant, peaks.kept, input[k]).name.empty();
            if (inside[k]) expected.push_back(input[k].word);
        }

        tally.quadrant_events++;
        if (peaks.overflow) {
            tally.overflowed++;
            tally.overflow_clusters += long(input.size());
        } else {
            tally.clusters += long(input.size());
        }
        tally.expected_kept += long(expected.size());

        auto found = store.fragments.find({uint32_t(event), quadrant});
        if (found == store.fragments.end()) {
            tally.missing_fragments++;
            tally.failed_events++;
            report(where + ": no fragment in the records");
            continue;
        }
        Fragment fragment;
        try {
            fragment = parse_fragment(found->second);
        } catch (const Failure &error) {
            throw Failure(where + ": " + error.what());
        }
        store.fragments.erase(found);
        tally.kept += long(fragment.clusters.size());
        bool event_failed = false;

        // header and peak list
        int expected_type = peaks.overflow ? 3 : 2;
        if (fragment.type != expected_type || fragment.overflow_flag != peaks.overflow) {
            tally.overflow_mismatches++;
            event_failed = true;
            report(where + ": type " + std::to_string(fragment.type) + " overflow flag " +
                   std::to_string(fragment.overflow_flag) + ", expected type " + std::to_string(expected_type) +
                   " with " + std::to_string(peaks.found) + " peaks");
        }
        if (fragment.generation != checker.generation) {
            tally.generation_mismatches++;
            event_failed = true;
            report(where + ": host generation " + std::to_string(fragment.generation) + ", expected " +
                   std::to_string(checker.generation));
        }
        if (!(fragment.peaks == peaks.kept)) {
            tally.peak_mismatches++;
            event_failed = true;
            report(where + ": peaks " + peak_text(fragment.peaks) + ", expected " + peak_text(peaks.kept));
        }

        // kept clusters against the rule, in order
        if (fragment.clusters != expected) {
            event_failed = true;
            std::vector<bool> taken(input.size());
            size_t at = 0;
            for (uint64_t word : fragment.clusters) {
                size_t match = at;
                while (match < input.size() && input[match].word != word) ++match;
                if (match == input.size()) {
                    char text[17];
                    std::snprintf(text, sizeof text, "%016llx", (unsigned long long)word);
                    tally.foreign++;
                    report(where + ": kept word " + text + " is not an input cluster at or after its position");
                    continue;
                }
                taken[match] = true;
                at = match + 1;
            }
            for (size_t k = 0; k < input.size(); ++k) {
                if (taken[k] == inside[k]) continue;
                char word[17];
                std::snprintf(word, sizeof word, "%016llx", (unsigned long long)input[k].word);
                std::string cluster_text = "cluster " + std::to_string(k) + " (" + word + ", row " +
                                           std::to_string(input[k].row()) + ", pad " +
                                           std::to_string(input[k].pad()) + ")";
                if (taken[k]) {
                    tally.wrongly_kept++;
                    report(where + ": " + cluster_text + " kept, outside every region, " +
                           checker.nearest_window(quadrant, peaks.kept, input[k]));
                } else {
                    tally.wrongly_dropped++;
                    Region region = checker.region_of(quadrant, peaks.kept, input[k]);
                    std::string reason = peaks.overflow ? "overflowed quadrant"
                                                        : region.name + " pads " + std::to_string(region.lo) +
                                                              " to " + std::to_string(region.hi);
                    report(where + ": " + cluster_text + " dropped, inside " + reason);
                }
            }
        }
        if (event_failed) tally.failed_events++;
    }

    long extra = long(store.fragments.size());
    if (extra > 0) {
        auto first = store.fragments.begin()->first;
        report("event " + std::to_string(first.first) + " quadrant " + std::to_string(first.second) +
               ": fragment without input clusters");
    }

    long mismatches = tally.wrongly_kept + tally.wrongly_dropped + tally.foreign + tally.peak_mismatches +
                      tally.overflow_mismatches + tally.generation_mismatches + tally.missing_fragments + extra;
    bool enough = tally.clusters >= minimum;

    std::printf("records                            %10ld\n", store.records);
    std::printf("quadrant events                    %10ld\n", tally.quadrant_events);
    std::printf("overflowed quadrant events         %10ld (%ld clusters)\n", tally.overflowed,
                tally.overflow_clusters);
    std::printf("clusters checked, no overflow      %10ld\n", tally.clusters);
    std::printf("clusters kept by the rule          %10ld\n", tally.expected_kept);
    std::printf("clusters kept in the fragments     %10ld\n", tally.kept);
    std::printf("wrongly kept                       %10ld\n", tally.wrongly_kept);
    std::printf("wrongly dropped                    %10ld\n", tally.wrongly_dropped);
    std::printf("kept words out of order or foreign %10ld\n", tally.foreign);
    std::printf("peak-list mismatches               %10ld\n", tally.peak_mismatches);
    std::printf("type or overflow mismatches        %10ld\n", tally.overflow_mismatches);
    std::printf("host generation mismatches         %10ld\n", tally.generation_mismatches);
    std::printf("quadrant events without fragment   %10ld\n", tally.missing_fragments);
    std::printf("fragments without input            %10ld\n", extra);
    std::printf("margin %lld, thresholds %d,%d,%d,%d, host rectangles %s\n", (long long)checker.margin,
                checker.threshold[0], checker.threshold[1], checker.threshold[2], checker.threshold[3],
                any_host ? hosts_path.c_str() : "none");
    if (!enough)
        std::printf("too few clusters checked: %ld of at least %ld\n", tally.clusters, minimum);
    std::printf("b_selection_check: %ld passed, %ld failed\n", tally.quadrant_events - tally.failed_events,
                tally.failed_events + extra + (enough ? 0 : 1));
    return mismatches == 0 && enough ? 0 : 1;
}

}  // namespace

int main(int argc, char **argv) {
    try {
        return run(argc, argv);
    } catch (const std::exception &error) {
        std::printf("b_selection_check: %s\n", error.what());
        std::printf("b_selection_check: 0 passed, 1 failed\n");
        return 2;
    }
}
