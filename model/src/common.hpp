#pragma once
#include <cstdint>
#include <vector>

namespace tmc {

constexpr int kRows = 152;
constexpr int kQuadrants = 4;
constexpr int kRowsPerQuadrant = 38;
constexpr int kAngleBins = 64;
constexpr int kCurvatureBins = 128;
constexpr int kBanks = 8;
constexpr int kMaxPeaks = 16;
constexpr int kMaxEventClusters = 1024;
constexpr int kHitListDepth = 2048;
constexpr int kLinkFifoDepth = 512;

// cluster word fields
struct Cluster {
    uint8_t row = 0;          // sector pad row 0..151
    uint16_t pad = 0;         // 8.4 fixed point
    uint16_t time = 0;        // 10.4 fixed point
    uint16_t charge_total = 0;  // 14 bits
    uint16_t charge_max = 0;    // 10 bits
    uint8_t width_pad = 0;      // 3 bits
    uint8_t width_time = 0;     // 3 bits

    uint64_t pack() const {
        return (uint64_t(row) << 56) | (uint64_t(pad & 0xfff) << 44) |
               (uint64_t(time & 0x3fff) << 30) | (uint64_t(charge_total & 0x3fff) << 16) |
               (uint64_t(charge_max & 0x3ff) << 6) | (uint64_t(width_pad & 7) << 3) |
               uint64_t(width_time & 7);
    }
    static Cluster unpack(uint64_t w) {
        Cluster c;
        c.row = uint8_t(w >> 56);
        c.pad = uint16_t((w >> 44) & 0xfff);
        c.time = uint16_t((w >> 30) & 0x3fff);
        c.charge_total = uint16_t((w >> 16) & 0x3fff);
        c.charge_max = uint16_t((w >> 6) & 0x3ff);
        c.width_pad = uint8_t((w >> 3) & 7);
        c.width_time = uint8_t(w & 7);
        return c;
    }
    bool operator==(const Cluster &o) const { return pack() == o.pack(); }
};

struct Peak {
    uint8_t angle = 0;      // 0..63
    uint8_t curvature = 0;  // 0..127
    uint16_t count = 0;
    uint16_t word() const { return uint16_t((angle << 7) | curvature); }  // 13 bits
};

// pad window of one peak on one local row, Q4 pads, bounds inclusive
struct Window {
    int32_t lo = 0;
    int32_t hi = 0;
};

// clusters of one quadrant in one event, in arrival order
struct QuadrantEvent {
    uint32_t event_number = 0;
    int quadrant = 0;
    std::vector<Cluster> clusters;
    uint16_t frontend_flags = 0;
};

struct Event {
    uint32_t event_number = 0;
    QuadrantEvent quadrant[kQuadrants];
};

}  // namespace tmc
