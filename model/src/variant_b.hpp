#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "common.hpp"
#include "generator.hpp"
#include "geometry.hpp"
#include "peaks.hpp"
#include "windows.hpp"

namespace tmc {

constexpr int kHostRects = 16;

// fragment word 0
constexpr uint32_t kFragmentACoded = 0;
constexpr uint32_t kFragmentARaw = 1;
constexpr uint32_t kFragmentBSelected = 2;
constexpr uint32_t kFragmentBWhole = 3;
constexpr uint32_t kFragmentEmpty = 4;

// fragment flags, word 0 bits 25:16
constexpr uint32_t kFragmentOverflow = 1u << 0;
constexpr uint32_t kFragmentCrcError = 1u << 1;
constexpr uint32_t kFragmentCodeError = 1u << 2;
constexpr uint32_t kFragmentLinkCut = 1u << 3;
constexpr uint32_t kFragmentCountMismatch = 1u << 4;
constexpr uint32_t kFragmentCut1024 = 1u << 5;
constexpr uint32_t kFragmentMissingHeader = 1u << 6;

// receiver flags are the link FIFO trailer bits 21:16, copied to fragment flags 6:1
inline uint32_t fragment_flags_from_receiver(uint32_t receiver_flags) {
    return (receiver_flags & 0x3f) << 1;
}

inline uint32_t fragment_word0(uint32_t type, int quadrant, uint32_t flags, uint32_t length) {
    return (type & 0xf) << 28 | uint32_t(quadrant & 3) << 26 | (flags & 0x3ff) << 16 |
           (length & 0xffff);
}

inline uint32_t fragment_type(uint32_t word0) { return word0 >> 28; }
inline int fragment_quadrant(uint32_t word0) { return int(word0 >> 26) & 3; }
inline uint32_t fragment_flags(uint32_t word0) { return (word0 >> 16) & 0x3ff; }
inline uint32_t fragment_length(uint32_t word0) { return word0 & 0xffff; }

// event numbers compare as serial numbers, so the count may wrap
inline bool event_at_or_after(uint32_t event, uint32_t reference) {
    return int32_t(event - reference) >= 0;
}

// host rectangle register image, empty after reset
struct HostEntry {
    int row_lo = 0xff;
    int row_hi = 0;
    int pad_lo = 0xfff;
    int pad_hi = 0;
};

using HostTable = std::array<HostEntry, kHostRects>;

HostEntry host_entry(const HostRect &rect);
HostTable host_table(const std::vector<HostRect> &rects);

inline bool host_entry_holds(const HostEntry &entry, const Cluster &cluster) {
    return cluster.row >= entry.row_lo && cluster.row <= entry.row_hi && cluster.pad >= entry.pad_lo &&
           cluster.pad <= entry.pad_hi;
}

// regions of one quadrant and event
struct Regions {
    int quadrant = 0;
    bool whole = false;
    RowWindows windows;
    HostTable host;
};

Regions build_regions(int quadrant, const PeakList &peaks, const HostTable &host,
                      int margin = kDefaultMargin);
bool region_keeps(const Regions &regions, const Cluster &cluster);

// peak list, 13 bits a peak, packed from bit 31 of the first word down
std::vector<uint32_t> pack_peaks(const std::vector<Peak> &peaks);
std::vector<uint16_t> unpack_peaks(const uint32_t *words, int count);
inline int peak_words(int count) { return (13 * count + 31) / 32; }

// check pass of n clusters in core cycles
constexpr int kCheckPipeline = 5;
constexpr int kCheckOverhead = 7;
inline int variant_b_cycles(int clusters) { return clusters + kCheckOverhead; }

struct VariantBConfig {
    int margin = kDefaultMargin;
    PeakParams peaks;
};

struct VariantBResult {
    std::vector<uint32_t> words;
    std::vector<uint8_t> kept;  // per input cluster
    PeakList peaks;
    int kept_count = 0;
};

VariantBResult variant_b_fragment(const QuadrantEvent &event, const PeakList &peaks,
                                  const HostTable &host, uint16_t generation,
                                  uint32_t receiver_flags = 0, int margin = kDefaultMargin);

// vote, peaks and selection of one quadrant event
VariantBResult variant_b(const QuadrantEvent &event, const HostTable &host, uint16_t generation,
                         const VariantBConfig &config = VariantBConfig(),
                         uint32_t receiver_flags = 0);

// host side view of a B fragment
struct BFragment {
    uint32_t type = 0;
    int quadrant = 0;
    uint32_t flags = 0;
    uint32_t length = 0;
    uint32_t event_number = 0;
    uint16_t generation = 0;
    int peak_count = 0;
    int kept_count = 0;
    std::vector<Peak> peaks;
    std::vector<uint64_t> clusters;
};

bool parse_b_fragment(const uint32_t *words, size_t available, BFragment &fragment,
                      std::string *error = nullptr);

// host rectangle commit, one instance for the four quadrants; status as COMMIT_STATUS
constexpr uint32_t kHostPending = 1u << 0;
constexpr uint32_t kHostCommitLate = 1u << 1;
constexpr uint32_t kHostRefusedPending = 1u << 2;

class HostRegionControl {
public:
    HostRegionControl() { reset(); }

    void reset();

    bool write_shadow(int quadrant, int index, const HostEntry &entry);
    bool commit(uint32_t event_number);

    // the check stage of a quadrant takes its set when it begins an event
    const HostTable &begin_event(int quadrant, uint32_t event_number);

    const HostTable &active(int quadrant) const { return active_[quadrant]; }
    const HostTable &shadow(int quadrant) const { return shadow_[quadrant]; }
    uint16_t generation(int quadrant) const { return active_generation_[quadrant]; }
    uint16_t pending_generation() const { return pending_generation_; }
    uint32_t pending_event() const { return pending_event_; }
    bool pending() const { return pending_; }
    bool swapped(int quadrant) const { return swapped_[quadrant]; }

    uint32_t status() const;
    void clear_status(uint32_t mask) { status_ &= ~mask; }
    uint32_t refused_writes() const { return refused_writes_; }
    uint32_t refused_commits() const { return refused_commits_; }

private:
    std::array<HostTable, kQuadrants> shadow_;
    std::array<HostTable, kQuadrants> active_;
    std::array<uint16_t, kQuadrants> active_generation_;
    std::array<bool, kQuadrants> started_;
    std::array<uint32_t, kQuadrants> last_event_;
    std::array<bool, kQuadrants> swapped_;
    bool pending_ = false;
    uint32_t pending_event_ = 0;
    uint16_t pending_generation_ = 0;
    uint16_t last_generation_ = 0;
    uint32_t status_ = 0;
    uint32_t refused_writes_ = 0;
    uint32_t refused_commits_ = 0;
};

}  // namespace tmc
