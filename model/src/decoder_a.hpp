#pragma once
#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

#include "common.hpp"
#include "fit.hpp"
#include "huffman.hpp"

namespace tmc {

enum class ADecodeStatus { coded, raw, no_table, error };

struct ADecoded {
    ADecodeStatus status = ADecodeStatus::error;
    std::string error;
    uint32_t type = 0;
    int quadrant = 0;
    uint32_t flags = 0;
    uint32_t event_number = 0;
    uint8_t generation = 0;
    bool lengths_present = false;
    uint32_t raw_reason = 0;
    std::vector<TrackParams> tracks;
    std::vector<Cluster> clusters;  // restored assigned clusters, in coding order
    std::vector<int> cluster_track;
    std::vector<Cluster> raw;       // raw fragment, or unassigned clusters sent raw
};

// host side, per quadrant: the code lengths seen so far
struct ADecoderState {
    struct Quadrant {
        bool known = false;
        uint8_t generation = 0;
        CodeLengths lengths{};
        Decoder decoder;
    };
    std::array<Quadrant, kQuadrants> quadrant;
};

ADecoded a_decode(ADecoderState &state, const uint32_t *words, size_t available);

}  // namespace tmc
