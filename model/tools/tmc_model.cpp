#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>

#include "run.hpp"

using namespace tmc;

namespace {

const char *value_of(int &i, int argc, char **argv) {
    if (i + 1 >= argc) {
        std::fprintf(stderr, "tmc_model: missing value for %s\n", argv[i]);
        std::exit(2);
    }
    return argv[++i];
}

void usage() {
    std::fprintf(stderr,
                 "usage: tmc_model --variant a|b [--mix file] [--events n] [--seed s] [--mtu bytes]\n"
                 "                 [--host file] [--margin q4] [--threshold t] [--forward-unassigned]\n"
                 "                 [--clusters file] [--records file] [--datagrams file]\n");
}

void put32(std::ofstream &out, uint32_t value) {
    char bytes[4] = {char(value >> 24), char(value >> 16), char(value >> 8), char(value)};
    out.write(bytes, 4);
}

}  // namespace

int main(int argc, char **argv) {
    std::string mix_path = case_path("nominal_mix.txt");
    std::string host_path, clusters_path, records_path, datagrams_path;
    std::string variant;
    int events = -1;
    long long seed = -1;
    RunConfig config;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--variant") variant = value_of(i, argc, argv);
        else if (arg == "--mix") mix_path = value_of(i, argc, argv);
        else if (arg == "--events") events = std::atoi(value_of(i, argc, argv));
        else if (arg == "--seed") seed = std::atoll(value_of(i, argc, argv));
        else if (arg == "--mtu") config.mtu = std::atoi(value_of(i, argc, argv));
        else if (arg == "--host") host_path = value_of(i, argc, argv);
        else if (arg == "--margin") config.a.margin = config.b.margin = std::atoi(value_of(i, argc, argv));
        else if (arg == "--threshold") {
            config.peaks.threshold = std::atoi(value_of(i, argc, argv));
            config.peaks.quadrant_registers = false;
        }
        else if (arg == "--forward-unassigned") config.a.forward_unassigned = true;
        else if (arg == "--clusters") clusters_path = value_of(i, argc, argv);
        else if (arg == "--records") records_path = value_of(i, argc, argv);
        else if (arg == "--datagrams") datagrams_path = value_of(i, argc, argv);
        else {
            usage();
            return 2;
        }
    }
    if (variant == "a" || variant == "A") config.variant = Variant::A;
    else if (variant == "b" || variant == "B") config.variant = Variant::B;
    else {
        usage();
        return 2;
    }

    std::ofstream clusters_file, records_file, datagrams_file;
    try {
        config.mix = load_mix(mix_path);
        if (!host_path.empty()) config.host = load_host_rects(host_path);
        config.events = events < 0 ? config.mix.events : events;
        config.seed = seed < 0 ? config.mix.seed : uint64_t(seed);

        auto open = [](std::ofstream &file, const std::string &path, std::ios::openmode mode) {
            if (path.empty()) return;
            file.open(path, mode);
            if (!file) throw std::runtime_error("cannot write " + path);
        };
        open(clusters_file, clusters_path, std::ios::out);
        open(records_file, records_path, std::ios::out | std::ios::binary);
        open(datagrams_file, datagrams_path, std::ios::out | std::ios::binary);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "tmc_model: %s\n", error.what());
        return 1;
    }

    // files: clusters as text, records as big-endian words, datagrams with a 16-bit length ahead
    RunSink sink = [&](const Event &event, const std::vector<std::vector<uint32_t>> &records,
                       const std::vector<std::vector<uint8_t>> &datagrams) {
        if (clusters_file.is_open()) {
            for (const QuadrantEvent &q : event.quadrant) {
                clusters_file << "event " << q.event_number << " quadrant " << q.quadrant << " clusters "
                              << q.clusters.size() << "\n";
                char line[24];
                for (const Cluster &c : q.clusters) {
                    std::snprintf(line, sizeof line, "%016llx\n", (unsigned long long)c.pack());
                    clusters_file << line;
                }
            }
        }
        if (records_file.is_open())
            for (const auto &record : records)
                for (uint32_t word : record) put32(records_file, word);
        if (datagrams_file.is_open()) {
            for (const auto &datagram : datagrams) {
                char length[2] = {char(datagram.size() >> 8), char(datagram.size())};
                datagrams_file.write(length, 2);
                datagrams_file.write(reinterpret_cast<const char *>(datagram.data()), datagram.size());
            }
        }
    };

    auto start = std::chrono::steady_clock::now();
    RunTally tally;
    try {
        tally = run_mix(config, sink);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "tmc_model: %s\n", error.what());
        return 1;
    }
    double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    for (std::ofstream *file : {&clusters_file, &records_file, &datagrams_file}) {
        if (!file->is_open()) continue;
        file->close();
        if (!*file) {
            std::fprintf(stderr, "tmc_model: write error\n");
            return 1;
        }
    }

    double events_d = double(tally.events);
    std::printf("variant %s mix %s seed %llu events %llu mtu %d margin %d threshold %s%s\n",
                config.variant == Variant::A ? "A" : "B", mix_path.c_str(),
                (unsigned long long)config.seed, (unsigned long long)tally.events, config.mtu,
                config.b.margin, threshold_text(config.peaks).c_str(),
                config.a.forward_unassigned ? " forward-unassigned" : "");
    std::printf("clusters in per event            %10.1f\n", tally.clusters_in / events_d);
    std::printf("clusters out per event           %10.1f\n", tally.clusters_out / events_d);
    std::printf("overflowed quadrant events       %10llu of %llu (%.2f %%)\n",
                (unsigned long long)tally.overflowed, (unsigned long long)tally.quadrant_events,
                100.0 * tally.overflowed / double(tally.quadrant_events));
    std::printf("peaks found per quadrant event   %10.2f\n", tally.peaks_found / double(tally.quadrant_events));
    std::printf("record bytes per event           %10.1f\n", 4.0 * tally.record_words / events_d);
    std::printf("datagrams per event              %10.3f\n", tally.line.datagrams / events_d);
    std::printf("line bytes per event             %10.1f\n", tally.line.line_bytes / events_d);
    std::printf("line bits per input cluster      %10.2f\n", 8.0 * tally.line.line_bytes / tally.clusters_in);
    std::printf("records missing quadrants        %10llu\n", (unsigned long long)tally.missing);
    std::printf("rate at the port, 20 kHz         %10.1f Mb/s\n", tally.megabits_per_second());
    std::printf("model time                       %10.1f s\n", elapsed);
    return 0;
}
