#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "check.hpp"
#include "decoder_a.hpp"
#include "geometry.hpp"
#include "variant_a.hpp"
#include "variant_b.hpp"

using namespace tmc;
using tmc_test::check;

namespace {

bool broken(const char *name) {
    const char *value = std::getenv("TMC_BREAK");
    return value && std::strcmp(value, name) == 0;
}

// straight tracks from the beam line at the centers of the given angle bins
struct Scene {
    QuadrantEvent event;
    PeakList peaks;
    RowWindows windows;
};

Scene straight_tracks(uint32_t number, const std::vector<int> &angles, int per_row = 1, int quadrant = 0) {
    Scene scene;
    scene.event.event_number = number;
    scene.event.quadrant = quadrant;
    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        int row = first_row(quadrant) + local;
        for (size_t k = 0; k < angles.size(); ++k) {
            double y = row_radius_mm(row) * std::tan(angle_bin_center(angles[k]));
            int pad = int(std::lround(16.0 * y_mm_to_pad(row, y)));
            for (int copy = 0; copy < per_row; ++copy) {
                Cluster cluster;
                cluster.row = uint8_t(row);
                cluster.pad = uint16_t(pad + 6 * copy + int((number * 7 + local * 3 + k) % 5) - 2);
                cluster.time = uint16_t(3000 + 1500 * k + 24 * local + (number + local) % 7);
                cluster.charge_total = uint16_t(250 + (local * 37 + number) % 200);
                cluster.charge_max = uint16_t(cluster.charge_total / 3);
                cluster.width_pad = 2;
                cluster.width_time = uint8_t(3 + local % 2);
                scene.event.clusters.push_back(cluster);
            }
        }
    }
    for (int a : angles) {
        Peak peak;
        peak.angle = uint8_t(a);
        peak.curvature = 64;
        scene.peaks.peaks.push_back(peak);
    }
    scene.peaks.found = int(angles.size());
    scene.windows = row_windows(quadrant, scene.peaks.peaks, kDefaultMargin);
    return scene;
}

const std::vector<int> kThreeTracks = {20, 32, 44};

AFragment run(AState &state, const Scene &scene, const AConfig &config = AConfig()) {
    return a_fragment(state, scene.event, scene.peaks, scene.windows, config);
}

bool restored_within_half_step(const Scene &scene, const AFragment &fragment, const ADecoded &decoded) {
    size_t next = 0;
    for (size_t i = 0; i < scene.event.clusters.size(); ++i) {
        if (fragment.track[i] < 0) continue;
        if (next >= decoded.clusters.size()) return false;
        const Cluster &a = scene.event.clusters[i];
        const Cluster &b = decoded.clusters[next++];
        if (a.row != b.row || 2 * std::abs(int(a.pad) - int(b.pad)) > kPadStep ||
            2 * std::abs(int(a.time) - int(b.time)) > kTimeStep || a.width_pad != b.width_pad ||
            a.width_time != b.width_time)
            return false;
    }
    return next == decoded.clusters.size() && next > 0;
}

uint8_t generation_of(const AFragment &fragment) { return uint8_t(fragment.words[2] >> 24); }
bool lengths_in(const AFragment &fragment) {
    return fragment_type(fragment.words[0]) == kFragmentACoded && ((fragment.words[2] >> 23) & 1);
}

void fit_and_round_trip() {
    AState state;
    a_reset(state, 1);
    Scene scene = straight_tracks(5, kThreeTracks, 1, 1);
    if (broken("assign_all")) scene.event.clusters[40].pad += 200;
    if (broken("coded")) scene.peaks.overflow = true;
    AFragment fragment = run(state, scene);
    check(fragment_type(fragment.words[0]) == kFragmentACoded, "three-track event is coded");
    check(fragment.stats.assigned == int(scene.event.clusters.size()), "every cluster on a straight track is assigned");
    size_t extra = broken("length_field") ? 1 : 0;
    check(fragment_length(fragment.words[0]) + 2 == fragment.words.size() + extra, "word 0 length counts the payload");

    int worst = fragment.predictions.size() == 3 ? 0 : 1 << 20;
    for (int k = 0; k < int(fragment.predictions.size()); ++k)
        for (int local = 0; local < kRowsPerQuadrant; ++local) {
            int row = first_row(1) + local;
            double y = row_radius_mm(row) * std::tan(angle_bin_center(kThreeTracks[k]));
            int pad = int(std::lround(16.0 * y_mm_to_pad(row, y))) + (broken("fit") ? 8 : 0);
            worst = std::max(worst, std::abs(fragment.predictions[k][local].pad - pad));
        }
    check(worst <= 4, "fitted pads within a quarter pad of the straight tracks (" + std::to_string(worst) + ")");

    ADecoderState decoder;
    std::vector<uint32_t> words = fragment.words;
    if (broken("round_trip")) words[4] ^= 1u << 12;
    if (broken("accepts")) words[2] = (words[2] & 0x007fffffu) | (9u << 24);
    ADecoded decoded = a_decode(decoder, words.data(), words.size());
    check(decoded.status == ADecodeStatus::coded, "decoder accepts the fragment");
    check(restored_within_half_step(scene, fragment, decoded), "decoder restores every cluster within half a step");
}

void quantization() {
    bool pad_ok = true, time_ok = true;
    int pad_limit = broken("pad_quantization") ? kMaxPadWindow + 2 : kMaxPadWindow;
    for (int residual = -pad_limit; residual <= pad_limit; ++residual) {
        int q = quantize(residual, 1);
        pad_ok = pad_ok && q >= -32 && q <= 31 && 2 * std::abs(residual - q * kPadStep) <= kPadStep;
    }
    int time_limit = broken("quantization") ? kMaxTimeWindow + 3 : kMaxTimeWindow;
    for (int residual = -time_limit; residual <= time_limit; ++residual) {
        int q = quantize(residual, 2);
        time_ok = time_ok && q >= -32 && q <= 31 && 2 * std::abs(residual - q * kTimeStep) <= kTimeStep;
    }
    check(pad_ok, "every pad residual inside the largest window fits its alphabet, error within half a step");
    check(time_ok, "every time residual inside the largest window fits its alphabet, error within half a step");

    bool charge_ok = true;
    for (uint32_t charge = 0; charge < 16384; ++charge) {
        int symbol = charge_symbol(charge);
        uint32_t restored = charge_restore(symbol);
        uint32_t error = restored > charge ? restored - charge : charge - restored;
        uint32_t scale = broken("charge") ? 32 : 16;
        charge_ok = charge_ok && symbol >= 0 && symbol < 96 && scale * error <= std::max(charge, 1u);
    }
    check(charge_ok, "charge restored within 1/16 of its value, lossless below 16");
}

void table_switch() {
    // windows of W events; W..2W-1 histogram builds the table for 3W on
    AState state;
    a_reset(state, 0);
    AConfig config;
    std::vector<uint32_t> numbers;
    uint32_t end = broken("switch_count") ? 3 * kTablePeriod - 2 : 4 * kTablePeriod;
    for (uint32_t n = 0; n < end; n += 5) numbers.push_back(n);
    for (uint32_t n : {kTablePeriod - 1, 2 * kTablePeriod - 1, 2 * kTablePeriod, 3 * kTablePeriod - 1,
                       3 * kTablePeriod})
        if (n < end) numbers.push_back(n);
    std::sort(numbers.begin(), numbers.end());
    numbers.erase(std::unique(numbers.begin(), numbers.end()), numbers.end());

    SymbolCounts window_zero{};
    bool generations_ok = true;
    CodeLengths active_at_2w{};
    int switches = 0;
    for (uint32_t n : numbers) {
        Scene scene = straight_tracks(n, n < kTablePeriod ? std::vector<int>{32} : kThreeTracks, n < kTablePeriod ? 3 : 1);
        AFragment fragment = run(state, scene, config);
        if (fragment.stats.table_switched) ++switches;
        uint8_t expected = n < 2 * kTablePeriod ? 0 : n < 3 * kTablePeriod ? 1 : 2;
        if (broken("table_switch") && n == 2 * kTablePeriod) expected = 0;
        if (generation_of(fragment) != expected) generations_ok = false;
        if (n == kTablePeriod - 1) window_zero = state.histogram;
        if (n == 2 * kTablePeriod) active_at_2w = state.active;
        if (fragment.stats.table_switched && !lengths_in(fragment)) generations_ok = false;
    }
    check(generations_ok, "generation 0 until 2W, 1 from 2W, 2 from 3W, lengths sent at each switch");
    check(switches == 2, "two switches in four windows");
    if (broken("switch_source")) window_zero[kClassOffset[kClassTrack] + 16] += 100000;
    check(active_at_2w == build_lengths(window_zero), "table used from 2W is built from events 0..W-1");
    bool differs = !(build_lengths(broken("differs") ? initial_counts() : window_zero) == initial_lengths());
    check(differs, "the rebuilt table differs from the reset table");
}

void repeat_every_16() {
    AState state;
    a_reset(state, 0);
    std::vector<uint32_t> carried;
    for (uint32_t n = 100; n < 150; ++n) {
        AFragment fragment = run(state, straight_tracks(n, kThreeTracks));
        if (lengths_in(fragment)) carried.push_back(n);
    }
    std::vector<uint32_t> expected = {100, 116, 132, 148};
    if (broken("repeat")) expected[1] = 117;
    check(carried == expected, "lengths after reset, then every 16 events");

    // a raw fragment defers the repeat to the next coded one
    AState deferred;
    a_reset(deferred, 0);
    run(deferred, straight_tracks(0, kThreeTracks));
    bool late = false;
    for (uint32_t n = 1; n < 20; ++n) {
        bool shrink = n == 16 && !broken("late");
        Scene scene = shrink ? straight_tracks(n, {32}) : straight_tracks(n, kThreeTracks);
        if (shrink) scene.event.clusters.resize(2);
        AFragment fragment = run(deferred, scene);
        if (n == 16) late = fragment_type(fragment.words[0]) == kFragmentARaw;
        if (n == 17) late = late && lengths_in(fragment);
    }
    check(late, "repeat due on a raw fragment goes out with the next coded one");
}

void missed_switch() {
    AState state;
    a_reset(state, 2);
    ADecoderState decoder;
    uint32_t first = 2 * kTablePeriod - 40;
    int undecodable = 0, restored = 0, bad = 0;
    uint32_t recovered_at = 0;
    for (uint32_t n = 0; n < first; n += 8) {
        AFragment fragment = run(state, straight_tracks(n, kThreeTracks, 1, 2));
        a_decode(decoder, fragment.words.data(), fragment.words.size());
    }
    for (uint32_t n = first; n < 2 * kTablePeriod + 40; ++n) {
        Scene scene = straight_tracks(n, kThreeTracks, 1, 2);
        AFragment fragment = run(state, scene);

        // the datagram with the switch is lost
        if (n == 2 * kTablePeriod && !broken("missed_switch")) continue;
        if (n == 2 * kTablePeriod + 20 && broken("missed_bad")) fragment.words[4] ^= 1u << 12;
        ADecoded decoded = a_decode(decoder, fragment.words.data(), fragment.words.size());
        if (decoded.status == ADecodeStatus::no_table) {
            ++undecodable;
        } else if (restored_within_half_step(scene, fragment, decoded)) {
            ++restored;
            if (n > 2 * kTablePeriod && !recovered_at) recovered_at = n;
        } else {
            ++bad;
        }
    }
    check(bad == 0, "no fragment decodes to wrong clusters");
    check(undecodable == 15, "15 fragments after the lost switch report no table (" + std::to_string(undecodable) + ")");
    check(recovered_at == 2 * kTablePeriod + 16, "decoding resumes at the repeat 16 events after the switch");
}

void core_reset() {
    AState state;
    a_reset(state, 3);
    uint32_t end = broken("before_reset") ? 2 * kTablePeriod - 16 : 3 * kTablePeriod;
    for (uint32_t n = 0; n < end; n += 16) run(state, straight_tracks(n, kThreeTracks, 1, 3));
    check(state.generation == 1, "generation 1 before the reset");
    a_reset(state, 3);
    if (broken("core_reset")) state.lengths_due = false;
    AFragment fragment = run(state, straight_tracks(3 * kTablePeriod + 1, kThreeTracks, 1, 3));
    check(generation_of(fragment) == 0 && lengths_in(fragment), "first fragment after a core reset repeats the lengths");
}

void overflow_to_raw() {
    AState state;
    a_reset(state, 0);
    ADecoderState decoder;

    // more than 16 peaks
    Scene scene = straight_tracks(1, kThreeTracks);
    scene.peaks.overflow = true;
    scene.peaks.found = 17;
    if (broken("overflow")) scene.peaks.overflow = false;
    AFragment fragment = run(state, scene);
    ADecoded decoded = a_decode(decoder, fragment.words.data(), fragment.words.size());
    bool same = decoded.raw.size() == scene.event.clusters.size();
    for (size_t i = 0; same && i < decoded.raw.size(); ++i) same = decoded.raw[i] == scene.event.clusters[i];
    check(fragment_type(fragment.words[0]) == kFragmentARaw && decoded.raw_reason == kRawPeaks &&
              (fragment_flags(fragment.words[0]) & kFragmentOverflow),
          "17 peaks give a raw fragment with the overflow flag");
    check(same && fragment_length(fragment.words[0]) == 1 + 2 * scene.event.clusters.size(),
          "raw fragment carries every cluster unchanged");

    // coded size above the buffer
    std::vector<int> many;
    for (int a = 4; a < 60; a += 7) many.push_back(a);
    Scene crowded = straight_tracks(2, many, broken("buffer") ? 1 : 3);
    AFragment big = run(state, crowded);
    check(fragment_type(big.words[0]) == kFragmentARaw && big.stats.raw_reason == kRawBuffer,
          "coded fragment over 512 buffered words goes raw (" + std::to_string(crowded.event.clusters.size()) +
              " clusters)");

    // not smaller than raw
    Scene tiny = straight_tracks(3, broken("tiny") ? kThreeTracks : std::vector<int>{32});
    if (!broken("tiny")) tiny.event.clusters.resize(3);
    AFragment small = run(state, tiny);
    check(fragment_type(small.words[0]) == kFragmentARaw && small.stats.raw_reason == kRawSize,
          "three clusters go raw because raw is smaller");
}

void forward_unassigned() {
    AState state;
    a_reset(state, 0);
    Scene scene = straight_tracks(4, kThreeTracks);
    Cluster stray;
    stray.row = 10;
    stray.pad = 40;
    stray.time = 9000;
    stray.charge_total = 77;
    scene.event.clusters.insert(scene.event.clusters.begin() + 20, stray);
    AConfig config;
    config.forward_unassigned = !broken("forward");
    AFragment fragment = run(state, scene, config);
    if (broken("forward_restore")) fragment.words[4] ^= 1u << 12;
    ADecoderState decoder;
    ADecoded decoded = a_decode(decoder, fragment.words.data(), fragment.words.size());
    check(decoded.status == ADecodeStatus::coded && decoded.raw.size() == 1 && decoded.raw[0] == stray,
          "unassigned cluster follows the coded part raw when the register bit is set");
    check(restored_within_half_step(scene, fragment, decoded), "assigned clusters still restored");
}

void decoder_rejects() {
    AState state;
    a_reset(state, 0);
    AFragment fragment = run(state, straight_tracks(6, kThreeTracks));
    std::vector<uint32_t> words = fragment.words;

    // a length block that is no complete code
    size_t block_word = 4 + (3 * kTrackBits) / 32 + 2;
    words[block_word] ^= broken("decoder_rejects") ? 0 : 0x11111111u;
    ADecoderState decoder;
    ADecoded decoded = a_decode(decoder, words.data(), words.size());
    check(decoded.status == ADecodeStatus::error, "incomplete code lengths are rejected");

    words = fragment.words;
    if (!broken("payload_length")) words[0] += 1;
    words.push_back(0);
    decoded = a_decode(decoder, words.data(), words.size());
    check(decoded.status == ADecodeStatus::error, "wrong payload length is rejected");
}

void stage_cycles() {
    // closed form of the variant A chapter at T = 4, N = 375 and 94 coded
    AStageCycles nominal = a_stage_cycles(375, 4, 94, false);
    int fit = 1 * 375 + 19 + 88 * 4 + 1 + 38 * 4 + 17 + 2 * 375 + 12 + 246 * 4 + 45 + 38 * 4 + 5;
    if (broken("stage_cycles")) fit += 1;
    check(nominal.fit() == fit, "fit of 4 tracks and 375 clusters (" + std::to_string(nominal.fit()) + ")");
    check(nominal.coder_table == 6 * 4 + 5 + 7 * 94 + 13 + 9, "coder up to its last table read");
    AStageCycles full = a_stage_cycles(1024, 16, 200, true);
    check(full.fit_late > 4 * 1024 && full.select == 2 * 1024 + 19, "16 tracks read each cluster twice in passes 1 and 2");
    check(full.coder_table == 6 * 16 + 5 + 409 + 4 * 1024 + 13 + 9, "pass 3 at 16 tracks is read-limited");
    AStageCycles eight = a_stage_cycles(375, 8, 94, false);
    check(eight.coder_table == 6 * 8 + 5 + 2 * 375 + 13 + 9, "pass 3 at 8 tracks reads each cluster twice");
    int rebuild = 0;
    for (int c = 0; c < kClassCount; ++c) rebuild += rebuild_cycles(kClassSize[c]);
    int per_event = broken("rebuild") ? 100 : 1024;
    check(rebuild < int(kTablePeriod) * per_event, "table rebuild finishes within W events of at least 1,024 cycles");
}

}  // namespace

int main() {
    fit_and_round_trip();
    quantization();
    table_switch();
    repeat_every_16();
    missed_switch();
    core_reset();
    overflow_to_raw();
    forward_unassigned();
    decoder_rejects();
    stage_cycles();
    return tmc_test::finish("test_variant_a");
}
