#pragma once
#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "datagram.hpp"
#include "generator.hpp"
#include "occupancy.hpp"
#include "variant_a.hpp"
#include "variant_b.hpp"

namespace tmc {

constexpr double kTriggerRate = 20e3;
constexpr uint64_t kCoreCyclesPerTrigger = 4500;  // 90 MHz / 20 kHz

struct RunConfig {
    MixParams mix;
    uint64_t seed = 1;
    int events = 1000;
    Variant variant = Variant::B;
    VariantBConfig b;
    AConfig a;
    PeakParams peaks;
    std::array<std::vector<HostRect>, kQuadrants> host;  // committed for the first event
    int mtu = kDefaultMtu;
};

struct RunTally {
    uint64_t events = 0;
    uint64_t quadrant_events = 0;
    uint64_t clusters_in = 0;
    uint64_t clusters_out = 0;  // B kept, A assigned plus forwarded
    uint64_t overflowed = 0;    // B whole quadrant, A raw
    uint64_t peaks_found = 0;
    uint64_t fragments = 0;
    uint64_t fragment_words = 0;
    uint64_t records = 0;
    uint64_t record_words = 0;
    LineTally line;
    uint64_t late = 0;
    uint64_t missing = 0;

    // A only
    uint64_t assigned = 0;
    uint64_t tracks = 0;
    uint64_t cluster_bits = 0;
    uint64_t track_bits = 0;

    double seconds() const { return double(events) / kTriggerRate; }
    double megabits_per_second() const { return line.megabits_per_second(seconds()); }
};

// called per event with the input, its records and its datagrams
using RunSink = std::function<void(const Event &, const std::vector<std::vector<uint32_t>> &,
                                   const std::vector<std::vector<uint8_t>> &)>;

RunTally run_mix(const RunConfig &config, const RunSink &sink = RunSink());

}  // namespace tmc
