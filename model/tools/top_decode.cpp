#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <string>
#include <utility>
#include <vector>

#include "builder.hpp"
#include "datagram.hpp"
#include "decoder_a.hpp"
#include "peaks.hpp"
#include "run.hpp"
#include "variant_a.hpp"
#include "vote.hpp"
#include "windows.hpp"

using namespace tmc;

namespace {

void usage() {
    std::fprintf(stderr, "usage: top_decode --datagrams file --clusters file [--expect-loss]\n");
    std::exit(2);
}

struct Tally {
    int passed = 0;
    int failed = 0;

    void check(bool ok, const std::string &what) {
        if (ok) {
            ++passed;
        } else {
            ++failed;
            std::printf("FAIL: %s\n", what.c_str());
        }
    }
};

}  // namespace

int main(int argc, char **argv) {
    std::string datagram_path;
    std::string cluster_path;
    bool expect_loss = false;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--datagrams" && i + 1 < argc) datagram_path = argv[++i];
        else if (arg == "--clusters" && i + 1 < argc) cluster_path = argv[++i];
        else if (arg == "--expect-loss") expect_loss = true;
        else usage();
    }
    if (datagram_path.empty() || cluster_path.empty()) usage();
    Tally tally;

    // the clusters the links sent, per quadrant in sending order
    std::ifstream cluster_file(cluster_path);
    tally.check(bool(cluster_file), "cannot read " + cluster_path);
    std::array<std::vector<QuadrantEvent>, kQuadrants> sent;
    std::string word;
    while (cluster_file >> word) {
        QuadrantEvent event;
        std::string quadrant_word, clusters_word;
        size_t count = 0;
        if (word != "event" || !(cluster_file >> event.event_number >> quadrant_word >> event.quadrant >>
                                 clusters_word >> count) ||
            event.quadrant < 0 || event.quadrant >= kQuadrants) {
            tally.check(false, "unparsed line in " + cluster_path);
            break;
        }
        for (size_t i = 0; i < count && cluster_file >> word; ++i)
            event.clusters.push_back(Cluster::unpack(std::strtoull(word.c_str(), nullptr, 16)));
        tally.check(event.clusters.size() == count, "clusters missing in " + cluster_path);
        sent[event.quadrant].push_back(std::move(event));
    }

    // the host's records from the datagrams it received
    std::ifstream datagram_file(datagram_path, std::ios::binary);
    tally.check(bool(datagram_file), "cannot read " + datagram_path);
    RecordAssembler assembler;
    int datagrams = 0;
    while (datagram_file) {
        int high = datagram_file.get();
        int low = datagram_file.get();
        if (high < 0 || low < 0) break;
        std::vector<uint8_t> datagram(size_t(high) * 256 + size_t(low));
        datagram_file.read(reinterpret_cast<char *>(datagram.data()), std::streamsize(datagram.size()));
        if (!datagram_file) {
            tally.check(false, "datagram file ends inside a datagram");
            break;
        }
        assembler.feed(datagram);
        ++datagrams;
    }
    std::map<std::pair<uint32_t, int>, std::vector<uint32_t>> fragments;
    int records = 0;
    for (const auto &record : assembler.take_records()) {
        RecordView view;
        std::string error;
        if (!parse_record(record.data(), record.size(), view, &error)) {
            tally.check(false, "record not parsed: " + error);
            continue;
        }
        ++records;
        for (int q = 0; q < kQuadrants; ++q) {
            if (view.fragment[q] < 0) continue;
            const uint32_t *start = record.data() + view.fragment[q];
            size_t length = 2 + (start[0] & 0xffff);
            fragments[{view.event_number, q}] = std::vector<uint32_t>(start, start + length);
        }
    }
    std::printf("datagrams %d, records %d, datagrams lost %llu, partial records dropped %llu\n", datagrams,
                records, (unsigned long long)assembler.lost, (unsigned long long)assembler.discarded);
    tally.check(assembler.malformed == 0, "malformed datagrams");

    // The model pipeline runs over every sent event to know which clusters it assigned, and the host
    // decodes the fragments it received. A fragment without its table may only follow a loss, and once
    // a quadrant decodes again it must decode every later coded fragment.
    RunConfig config;
    ADecoderState decoder;
    int coded = 0, raw = 0, undecoded = 0, restored = 0, misses = 0;
    for (int q = 0; q < kQuadrants; ++q) {
        AState state;
        a_reset(state, q);
        bool waiting = false;
        bool resumed = false;
        for (const QuadrantEvent &input : sent[q]) {
            Accumulator page = fill_accumulator(input);
            PeakList peaks = find_peaks(page, quadrant_peak_params(config.peaks, q));
            RowWindows windows = row_windows(q, peaks.peaks, config.a.margin);
            AFragment model = a_fragment(state, input, peaks, windows, config.a);

            auto found = fragments.find({input.event_number, q});
            if (found == fragments.end()) continue;
            tally.check(found->second == model.words,
                        "event " + std::to_string(input.event_number) + " quadrant " + std::to_string(q) +
                            ": fragment differs from the model's");
            ADecoded decoded = a_decode(decoder, found->second.data(), found->second.size());
            if (decoded.status == ADecodeStatus::raw) {
                ++raw;
                bool same = decoded.raw.size() == input.clusters.size();
                for (size_t i = 0; same && i < input.clusters.size(); ++i) same = decoded.raw[i] == input.clusters[i];
                tally.check(same, "event " + std::to_string(input.event_number) + " quadrant " +
                                      std::to_string(q) + ": raw clusters differ");
                continue;
            }
            if (decoded.status == ADecodeStatus::no_table) {
                ++undecoded;
                std::printf("event %u quadrant %d: generation %u without its code lengths\n", input.event_number,
                            q, decoded.generation);
                tally.check(!resumed && assembler.discarded + assembler.lost > 0,
                            "event " + std::to_string(input.event_number) + " quadrant " + std::to_string(q) +
                                ": undecodable fragment without a loss before it");
                waiting = true;
                continue;
            }
            if (decoded.status != ADecodeStatus::coded) {
                tally.check(false, "event " + std::to_string(input.event_number) + " quadrant " +
                                       std::to_string(q) + ": " + decoded.error);
                continue;
            }
            ++coded;
            if (waiting && !resumed) {
                resumed = true;
                std::printf("event %u quadrant %d: decodes again (code lengths %s)\n", input.event_number, q,
                            decoded.lengths_present ? "present" : "absent");
            }

            // every assigned cluster within half a step, charges within their own steps
            size_t next = 0;
            for (size_t i = 0; i < input.clusters.size(); ++i) {
                if (model.track[i] < 0) continue;
                if (next >= decoded.clusters.size()) {
                    ++misses;
                    continue;
                }
                const Cluster &original = input.clusters[i];
                const Cluster &back = decoded.clusters[next++];
                int pad_error = std::abs(int(back.pad) - int(original.pad));
                int time_error = std::abs(int(back.time) - int(original.time));
                int charge_error = std::abs(int(back.charge_total) - int(original.charge_total));
                int max_error = std::abs(int(back.charge_max) - int(original.charge_max));
                bool ok = back.row == original.row && 2 * pad_error <= kPadStep && 2 * time_error <= kTimeStep &&
                          16 * charge_error <= original.charge_total && 16 * max_error <= original.charge_max &&
                          back.width_pad == original.width_pad && back.width_time == original.width_time;
                if (ok) ++restored;
                else ++misses;
            }
            if (next != decoded.clusters.size()) misses += int(decoded.clusters.size() - next);
        }
        tally.check(!waiting || resumed, "quadrant " + std::to_string(q) + " decodes again after the loss");
    }
    std::printf("fragments coded %d, raw %d, without code lengths %d; clusters restored %d, missed %d\n", coded,
                raw, undecoded, restored, misses);
    tally.check(coded > 0 && misses == 0, "every assigned cluster restored within half a step");
    if (expect_loss) {
        tally.check(assembler.discarded + assembler.lost > 0, "the host lost a datagram");
        tally.check(undecoded > 0, "fragments after the loss lack their code lengths");
    }
    std::printf("top_decode: %d passed, %d failed\n", tally.passed, tally.failed);
    return tally.failed == 0 ? 0 : 1;
}
