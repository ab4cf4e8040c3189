#pragma once
#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

#include "common.hpp"
#include "fit.hpp"
#include "huffman.hpp"
#include "peaks.hpp"
#include "windows.hpp"

namespace tmc {

constexpr int kTablePeriodLog2 = 8;  // W = 256 events
constexpr uint32_t kTablePeriod = 1u << kTablePeriodLog2;
constexpr int kLengthRepeat = 16;
constexpr int kFragmentBufferWords = 512;
constexpr int kLengthBlockBits = 4 * kSymbolTotal;

// quantization of the residuals, Q4 units
constexpr int kPadStep = 2;
constexpr int kTimeStep = 4;
constexpr int kMaxPadWindow = 62;
constexpr int kMaxTimeWindow = 125;
constexpr int kMinSinglePicks = 3;

// raw fragment reasons, payload word 0 bits 23:22
constexpr uint32_t kRawPeaks = 1;
constexpr uint32_t kRawBuffer = 2;
constexpr uint32_t kRawSize = 3;

struct AConfig {
    int pad_window = 40;         // Q4 pads, |residual| <= window
    int time_window = 96;        // Q4 bins
    int pick_window = 20;        // Q4 pads, clusters that feed the time fit
    int time_trim = 512;         // Q4 bins, second pass of the time fit
    int time_trim_fine = 64;     // Q4 bins, third pass
    bool forward_unassigned = false;
    int margin = kDefaultMargin;
};

// per quadrant
struct AState {
    int quadrant = 0;
    uint8_t generation = 0;
    CodeLengths active{};
    Encoder encoder;

    SymbolCounts histogram{};
    bool histogram_open = false;
    uint32_t histogram_window = 0;

    bool pending = false;
    CodeLengths pending_lengths{};
    uint32_t pending_event = 0;  // first event that uses the pending table

    bool lengths_due = true;
    int since_lengths = 0;
    uint64_t events = 0;
};

void a_reset(AState &state, int quadrant);

inline uint8_t next_generation(uint8_t generation) {
    return generation == 255 ? 1 : uint8_t(generation + 1);
}

struct AStats {
    int clusters = 0;
    int tracks = 0;
    int candidates = 0;           // clusters with a track inside the pad window
    int assigned = 0;
    int coded = 0;                // clusters coded in pass 3, also when the fragment then goes raw
    int unassigned = 0;
    int fallback_fits = 0;
    uint32_t raw_reason = 0;      // 0 for a coded fragment
    bool lengths_sent = false;
    bool table_switched = false;
    size_t track_bits = 0;
    size_t cluster_bits = 0;
    size_t words = 0;             // whole fragment, W0 and W1 included
    std::array<size_t, kClassCount> class_bits{};
};

struct AFragment {
    std::vector<uint32_t> words;
    std::vector<int8_t> track;                  // per input cluster, -1 when unassigned
    std::vector<TrackParams> tracks;
    std::vector<TrackPrediction> predictions;
    AStats stats;
};

AFragment a_fragment(AState &state, const QuadrantEvent &event, const PeakList &peaks,
                     const RowWindows &windows, const AConfig &config,
                     uint32_t receiver_flags = 0);

// vote and peaks of the core, then the fragment
AFragment a_fragment(AState &state, const QuadrantEvent &event, const AConfig &config,
                     const PeakParams &peak_params = PeakParams(), uint32_t receiver_flags = 0);

// quantization shared with the decoder
inline int32_t quantize(int32_t residual, int step_log2) {
    return (residual + ((1 << step_log2) >> 1)) >> step_log2;
}
int charge_symbol(uint32_t charge);          // 14 bits to 0..95
uint32_t charge_restore(int symbol);
int max_charge_symbol(uint32_t charge);      // 10 bits to 0..63
uint32_t max_charge_restore(int symbol);

// stage cycles of one event, the least figures of the variant A chapter
struct AStageCycles {
    int select = 0;       // start and pass 1, after which the window store is released
    int fit_early = 0;    // select plus the conformal solves
    int fit_late = 0;
    int copy = 0;
    int coder_table = 0;  // coder start to its last table read
    int coder_rest = 0;   // header, stream and release
    int fit_reads = 0;    // hit-list reads of pass 1
    int coder_reads = 0;  // hit-list reads of pass 3

    int fit() const { return fit_early + fit_late; }
    int coder() const { return coder_table + coder_rest; }
    int latency() const { return fit() + copy + coder(); }
};

AStageCycles a_stage_cycles(const AStats &stats, bool forward_unassigned = false);
AStageCycles a_stage_cycles(int clusters, int tracks, int coded, bool lengths_sent);

}  // namespace tmc
