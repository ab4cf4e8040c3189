#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <string>

#include "builder.hpp"
#include "run.hpp"

using namespace tmc;

namespace {

constexpr double kMarginRate = 720.0;
constexpr double kRequiredRate = 800.0;

const char *value_of(int &i, int argc, char **argv) {
    if (i + 1 >= argc) {
        std::fprintf(stderr, "rates: missing value for %s\n", argv[i]);
        std::exit(2);
    }
    return argv[++i];
}

struct Row {
    const char *name;
    Variant variant;
    bool forward;
    bool nominal;
};

}  // namespace

int main(int argc, char **argv) {
    std::string mix_path = case_path("nominal_mix.txt");
    std::string host_path = case_path("nominal_mix.hosts");
    int events = -1;
    // the nominal configuration is the jumbo MTU, while the register resets to 1,500
    int mtu = kJumboMtu;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--mix") mix_path = value_of(i, argc, argv);
        else if (arg == "--events") events = std::atoi(value_of(i, argc, argv));
        else if (arg == "--mtu") mtu = std::atoi(value_of(i, argc, argv));
        else if (arg == "--host") host_path = value_of(i, argc, argv);
        else if (arg == "--no-host") host_path.clear();
        else {
            std::fprintf(stderr, "usage: rates [--mix file] [--events n] [--mtu bytes] [--host file | --no-host]\n");
            return 2;
        }
    }

    RunConfig base;
    try {
        base.mix = load_mix(mix_path);
        if (!host_path.empty()) base.host = load_host_rects(host_path);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "rates: %s\n", error.what());
        return 1;
    }
    base.events = events < 0 ? base.mix.events : events;
    base.seed = base.mix.seed;
    base.mtu = mtu;

    std::printf("host rectangles %s\n", host_path.empty() ? "none" : host_path.c_str());
    std::printf("mix %s seed %llu events %d mtu %d threshold %s reach %dx%d margin %d\n", mix_path.c_str(),
                (unsigned long long)base.seed, base.events, mtu, threshold_text(base.peaks).c_str(),
                base.peaks.angle_reach, base.peaks.curvature_reach, base.b.margin);
    std::printf("%-26s %9s %9s %9s %9s %10s %9s %9s %9s\n", "run", "in/ev", "out/ev", "overflow",
                "rec B/ev", "dgram/ev", "bit/clus", "Mb/s", "verdict");

    const Row rows[] = {
        {"B nominal", Variant::B, false, true},
        {"A nominal (drop)", Variant::A, false, true},
        {"A forwarding unassigned", Variant::A, true, false},
    };
    bool met = true;
    for (const Row &row : rows) {
        RunConfig config = base;
        config.variant = row.variant;
        config.a.forward_unassigned = row.forward;
        auto start = std::chrono::steady_clock::now();
        RunTally tally;
        try {
            tally = run_mix(config);
        } catch (const std::exception &error) {
            std::fprintf(stderr, "rates: %s: %s\n", row.name, error.what());
            return 1;
        }
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        double n = double(tally.events);
        double rate = tally.megabits_per_second();
        const char *verdict = rate <= kMarginRate ? "margin" : rate < kRequiredRate ? "over720" : "over800";
        if (row.nominal && rate > kMarginRate) met = false;
        std::printf("%-26s %9.1f %9.1f %8.2f%% %9.1f %10.3f %9.2f %9.1f %9s  (%.1f s)\n", row.name,
                    tally.clusters_in / n, tally.clusters_out / n,
                    100.0 * tally.overflowed / double(tally.quadrant_events), 4.0 * tally.record_words / n,
                    tally.line.datagrams / n, 8.0 * tally.line.line_bytes / double(tally.clusters_in), rate,
                    verdict, seconds);
        double record_headers = 4.0 * kRecordHeaderWords * tally.records / n;
        double fragment_headers = 8.0 * tally.fragments / n;
        double datagram_headers = double(kDatagramHeaderBytes) * tally.line.datagrams / n;
        double framing = double(tally.line.line_bytes - tally.line.udp_bytes) / n;
        std::printf("%-26s bytes per event: record headers %.1f, W0 and W1 %.1f, datagram headers %.1f, "
                    "framing and gap %.1f\n",
                    "", record_headers, fragment_headers, datagram_headers, framing);
        if (row.variant == Variant::A && tally.assigned)
            std::printf("%-26s assigned %.1f/ev, %.2f bits per assigned cluster, %.1f tracks/ev, %.0f track bits/ev\n",
                        "", tally.assigned / n, double(tally.cluster_bits) / double(tally.assigned),
                        tally.tracks / n, tally.track_bits / n);
        if (row.variant == Variant::B)
            std::printf("%-26s kept fraction %.3f, peaks found %.2f per quadrant event\n", "",
                        double(tally.clusters_out) / double(tally.clusters_in),
                        tally.peaks_found / double(tally.quadrant_events));
    }
    std::printf("rates: nominal runs %s the 720 Mb/s design margin\n", met ? "meet" : "do not meet");
    return met ? 0 : 1;
}
