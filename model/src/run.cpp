#include "run.hpp"

#include <stdexcept>

#include "builder.hpp"
#include "peaks.hpp"
#include "vote.hpp"

namespace tmc {

RunTally run_mix(const RunConfig &config, const RunSink &sink) {
    if (config.variant != Variant::A && config.variant != Variant::B)
        throw std::runtime_error("run_mix needs variant A or B");
    bool variant_b_run = config.variant == Variant::B;

    BuilderConfig builder_config;
    builder_config.variant = variant_b_run ? kVariantCodeB : kVariantCodeA;
    EventBuilder builder(builder_config);
    Packetizer packetizer(config.mtu);
    RunTally tally;

    // host set committed ahead of the first event
    HostRegionControl host;
    bool any_host = false;
    for (int q = 0; q < kQuadrants; ++q) {
        HostTable table = host_table(config.host[q]);
        for (int k = 0; k < kHostRects; ++k) host.write_shadow(q, k, table[k]);
        any_host = any_host || !config.host[q].empty();
    }
    if (any_host && !host.commit(0)) throw std::runtime_error("host set commit refused");

    std::array<AState, kQuadrants> a_state;
    for (int q = 0; q < kQuadrants; ++q) a_reset(a_state[q], q);

    Accumulator page;
    for (int e = 0; e < config.events; ++e) {
        Event event = generate_event(config.mix, config.seed, uint32_t(e));
        uint64_t time = uint64_t(e) * kCoreCyclesPerTrigger;
        ++tally.events;

        for (int q = 0; q < kQuadrants; ++q) {
            const QuadrantEvent &input = event.quadrant[q];
            tally.quadrant_events++;
            tally.clusters_in += input.clusters.size();

            fill_accumulator(input, page);
            PeakList peaks = find_peaks(page, quadrant_peak_params(config.peaks, q));
            tally.peaks_found += peaks.found;

            std::vector<uint32_t> words;
            if (variant_b_run) {
                const HostTable &table = host.begin_event(q, input.event_number);
                VariantBResult result = variant_b_fragment(input, peaks, table, host.generation(q), 0,
                                                           config.b.margin);
                tally.clusters_out += result.kept_count;
                tally.overflowed += peaks.overflow;
                words = std::move(result.words);
            } else {
                RowWindows windows = row_windows(q, peaks.peaks, config.a.margin);
                AFragment result = a_fragment(a_state[q], input, peaks, windows, config.a);
                tally.overflowed += result.stats.raw_reason != 0;
                tally.assigned += result.stats.assigned;
                tally.tracks += result.stats.tracks;
                tally.cluster_bits += result.stats.cluster_bits;
                tally.track_bits += result.stats.track_bits;
                if (result.stats.raw_reason)
                    tally.clusters_out += input.clusters.size();
                else
                    tally.clusters_out += result.stats.assigned +
                                          (config.a.forward_unassigned ? result.stats.unassigned : 0);
                words = std::move(result.words);
            }
            tally.fragments += !words.empty();
            tally.fragment_words += words.size();
            builder.fragment(time, q, std::move(words));
        }

        std::vector<std::vector<uint32_t>> records = builder.take_records();
        std::vector<std::vector<uint8_t>> datagrams;
        for (const auto &record : records) {
            ++tally.records;
            tally.record_words += record.size();
            for (auto &datagram : packetizer.send(record)) {
                tally.line.add(datagram);
                datagrams.push_back(std::move(datagram));
            }
        }
        if (sink) sink(event, records, datagrams);
    }

    tally.late = builder.counters().late;
    tally.missing = builder.counters().timeouts + builder.counters().link_down + builder.counters().skipped;
    return tally;
}

}  // namespace tmc
