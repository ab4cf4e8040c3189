#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <set>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

#include "builder.hpp"
#include "peaks.hpp"
#include "run.hpp"
#include "vote.hpp"

using namespace tmc;

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: top_vectors --variant a|b --out dir [--mix file] [--events n] [--skip q:e]...\n"
                 "                   [--core-reset e] [--link-down q:e]\n");
    std::exit(2);
}

std::pair<int, int> pair_of(const std::string &text) {
    size_t colon = text.find(':');
    if (colon == std::string::npos) usage();
    return {std::atoi(text.substr(0, colon).c_str()), std::atoi(text.substr(colon + 1).c_str())};
}

void put32(std::ofstream &out, uint32_t value) {
    char bytes[4] = {char(value >> 24), char(value >> 16), char(value >> 8), char(value)};
    out.write(bytes, 4);
}

struct Scenario {
    std::set<std::pair<int, int>> skip;
    int core_reset = -1;
    int down_quadrant = -1;
    int down_after = -1;
};

// one quadrant pipeline of the model, reset as the core is
struct Pipelines {
    const RunConfig &config;
    HostRegionControl host;
    std::array<AState, kQuadrants> a_state;
    Accumulator page;

    explicit Pipelines(const RunConfig &run) : config(run) { reset(); }

    void reset() {
        host.reset();
        for (int q = 0; q < kQuadrants; ++q) a_reset(a_state[q], q);
    }

    std::vector<uint32_t> fragment(const QuadrantEvent &input, int q) {
        fill_accumulator(input, page);
        PeakList peaks = find_peaks(page, quadrant_peak_params(config.peaks, q));
        if (config.variant == Variant::B) {
            const HostTable &table = host.begin_event(q, input.event_number);
            return variant_b_fragment(input, peaks, table, host.generation(q), 0, config.b.margin).words;
        }
        RowWindows windows = row_windows(q, peaks.peaks, config.a.margin);
        return a_fragment(a_state[q], input, peaks, windows, config.a).words;
    }
};

}  // namespace

int main(int argc, char **argv) {
    std::string mix_path = case_path("nominal_mix.txt");
    std::string out;
    std::string variant;
    int events = 6;
    Scenario scenario;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) usage();
            return argv[++i];
        };
        if (arg == "--variant") variant = value();
        else if (arg == "--mix") mix_path = value();
        else if (arg == "--events") events = std::atoi(value().c_str());
        else if (arg == "--out") out = value();
        else if (arg == "--skip") scenario.skip.insert(pair_of(value()));
        else if (arg == "--core-reset") scenario.core_reset = std::atoi(value().c_str());
        else if (arg == "--link-down") {
            auto down = pair_of(value());
            scenario.down_quadrant = down.first;
            scenario.down_after = down.second;
        } else usage();
    }
    if (out.empty() || (variant != "a" && variant != "A" && variant != "b" && variant != "B")) usage();
    if (!out.empty() && out.back() != '/') out += '/';

    RunConfig config;
    config.variant = (variant == "a" || variant == "A") ? Variant::A : Variant::B;
    std::ofstream clusters_file, records_file, datagrams_file, scenario_file;
    try {
        config.mix = load_mix(mix_path);
        config.seed = config.mix.seed;
        clusters_file.open(out + "clusters.txt");
        records_file.open(out + "records.bin", std::ios::binary);
        datagrams_file.open(out + "datagrams.bin", std::ios::binary);
        scenario_file.open(out + "scenario.txt");
        if (!clusters_file || !records_file || !datagrams_file || !scenario_file)
            throw std::runtime_error("cannot write into " + out);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "top_vectors: %s\n", error.what());
        return 1;
    }

    for (const auto &skip : scenario.skip) scenario_file << "skip " << skip.first << " " << skip.second << "\n";
    if (scenario.core_reset >= 0) scenario_file << "core_reset " << scenario.core_reset << " 3\n";
    if (scenario.down_quadrant >= 0)
        scenario_file << "link_down " << scenario.down_quadrant << " " << scenario.down_after << "\n";

    BuilderConfig builder_config;
    builder_config.variant = config.variant == Variant::B ? kVariantCodeB : kVariantCodeA;
    EventBuilder builder(builder_config);
    Packetizer packetizer(config.mtu);
    Pipelines pipelines(config);
    std::vector<std::vector<uint32_t>> records;
    int datagrams = 0;

    auto write_clusters = [&](const QuadrantEvent &q) {
        clusters_file << "event " << q.event_number << " quadrant " << q.quadrant << " clusters "
                      << q.clusters.size() << "\n";
        char line[24];
        for (const Cluster &c : q.clusters) {
            std::snprintf(line, sizeof line, "%016llx\n", (unsigned long long)c.pack());
            clusters_file << line;
        }
    };

    // datagrams only up to a core reset, because the length of the aborted record is not modelled
    auto take = [&](bool send) {
        for (auto &record : builder.take_records()) {
            if (send) {
                for (auto &datagram : packetizer.send(record)) {
                    char length[2] = {char(datagram.size() >> 8), char(datagram.size())};
                    datagrams_file.write(length, 2);
                    datagrams_file.write(reinterpret_cast<const char *>(datagram.data()), datagram.size());
                    ++datagrams;
                }
            }
            records.push_back(std::move(record));
        }
    };

    bool after_reset = false;
    size_t first_after_reset = 0;
    try {
        for (int e = 0; e < events; ++e) {
            Event event = generate_event(config.mix, config.seed, uint32_t(e));
            uint64_t time = uint64_t(e) * kCoreCyclesPerTrigger;
            for (int q = 0; q < kQuadrants; ++q) {
                const QuadrantEvent &input = event.quadrant[q];
                if (scenario.skip.count({q, e})) continue;
                if (q == scenario.down_quadrant && e > scenario.down_after) continue;
                write_clusters(input);
                if (e == scenario.core_reset && q == 3) continue;
                builder.fragment(time, q, pipelines.fragment(input, q));
                if (q == scenario.down_quadrant && e == scenario.down_after) builder.link_down(time, q);
            }
            take(!after_reset);

            // Core reset while record e waits on quadrant 3. The merge restarts at event e + 1, so
            // quadrant 3's event e, sent after the reset, is late and flags the next record.
            if (e == scenario.core_reset) {
                if (!builder.open() || builder.open_event() != uint32_t(e))
                    throw std::runtime_error("no record open at the core reset");
                builder = EventBuilder(builder_config);
                pipelines.reset();
                pipelines.fragment(event.quadrant[3], 3);
                after_reset = true;
                first_after_reset = records.size();
            }
        }
        builder.advance(uint64_t(events + 20) * kCoreCyclesPerTrigger);
        take(!after_reset);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "top_vectors: %s\n", error.what());
        return 1;
    }
    if (after_reset && first_after_reset < records.size()) records[first_after_reset][2] |= kRecordLateDropped;

    for (const auto &record : records)
        for (uint32_t word : record) put32(records_file, word);
    for (std::ofstream *file : {&clusters_file, &records_file, &datagrams_file, &scenario_file}) {
        file->close();
        if (!*file) {
            std::fprintf(stderr, "top_vectors: write error\n");
            return 1;
        }
    }

    std::printf("variant %s mix %s events %d records %zu datagrams %d\n",
                config.variant == Variant::A ? "A" : "B", mix_path.c_str(), events, records.size(), datagrams);
    for (const auto &record : records) {
        RecordView view;
        std::string error;
        if (!parse_record(record.data(), record.size(), view, &error)) {
            std::fprintf(stderr, "top_vectors: record not parsed: %s\n", error.c_str());
            return 1;
        }
        std::printf("record %u present %x flags %04x words %u\n", view.event_number, view.present, view.flags,
                    view.length);
    }
    return 0;
}
