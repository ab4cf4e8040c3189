#include "variant_a.hpp"

#include <algorithm>
#include <cstdlib>

#include "bitpack.hpp"
#include "variant_b.hpp"
#include "vote.hpp"

namespace tmc {

void a_reset(AState &state, int quadrant) {
    state = AState();
    state.quadrant = quadrant;
    state.active = initial_lengths();
    state.encoder = make_encoder(state.active);
}

int charge_symbol(uint32_t charge) {
    if (charge < 16) return int(charge);
    int exponent = 31 - __builtin_clz(charge);
    int mantissa = int(charge >> (exponent - 3)) & 7;
    return 16 + (exponent - 4) * 8 + mantissa;
}

uint32_t charge_restore(int symbol) {
    if (symbol < 16) return uint32_t(symbol);
    int exponent = 4 + (symbol - 16) / 8;
    int mantissa = (symbol - 16) % 8;
    return (uint32_t(8 + mantissa) << (exponent - 3)) + (1u << (exponent - 4));
}

int max_charge_symbol(uint32_t charge) { return charge_symbol(charge & 0x3ff); }
uint32_t max_charge_restore(int symbol) { return charge_restore(symbol); }

AStageCycles a_stage_cycles(const AStats &stats, bool forward_unassigned) {
    AStageCycles c;
    const int n = stats.clusters;
    const int t = stats.tracks;
    const int b = t > 8 ? 2 : 1;
    // pass 3 reads the prediction table once per four tracks
    const int q = t > 12 ? 4 : t > 8 ? 3 : t > 4 ? 2 : 1;
    const int length_block = stats.lengths_sent ? 409 : 0;

    // more than 16 peaks, no fit and every cluster raw
    if (stats.raw_reason == kRawPeaks) {
        c.coder_table = 5;
        c.coder_rest = 2 * n + 8;
        return c;
    }

    if (t > 0) {
        int padded = t == 1 ? 2 : t == 9 ? 10 : t;
        c.select = b * n + 19;
        c.fit_early = c.select + 88 * t + 1;
        c.fit_late = 38 * padded + 17 + (n ? 2 * b * n + 12 : 1) + (t == 1 ? 381 : 246 * t + 45) + 38 * t + 5;
        c.copy = t + 2;
        c.fit_reads = n;
    }

    // pass 3 reads every cluster once, in q cycles, and codes an assigned cluster in seven cycles
    int pass3 = std::max(q * n, 7 * stats.coded) + 13;
    c.coder_table = 6 * t + 5 + length_block + pass3 + 9;
    c.coder_reads = n;
    if (stats.raw_reason != 0) {
        c.coder_table += pass3;
        c.coder_reads += n;
        c.coder_rest = 2 * n + 8;
    } else {
        int stream_words = int(stats.words) - 4 - (forward_unassigned ? 2 * stats.unassigned : 0);
        c.coder_rest = std::max(0, stream_words) + 8;
        if (forward_unassigned) {
            c.coder_table += c.coder_rest + q * n + 2 * stats.unassigned;
            c.coder_reads += n;
            c.coder_rest = 0;
        }
    }
    return c;
}

AStageCycles a_stage_cycles(int clusters, int tracks, int coded, bool lengths_sent) {
    AStats stats;
    stats.clusters = clusters;
    stats.tracks = tracks;
    stats.coded = coded;
    stats.assigned = coded;
    stats.unassigned = clusters - coded;
    stats.lengths_sent = lengths_sent;
    size_t bits = 83 * size_t(tracks) + (lengths_sent ? 1628 : 0) + 28 * size_t(coded);
    stats.words = 4 + (bits + 31) / 32;
    return a_stage_cycles(stats);
}

namespace {

// table switch and length repeat, at the start of every event
void begin_event(AState &state, uint32_t event_number, AStats &stats) {
    uint32_t window = event_number >> kTablePeriodLog2;
    auto activate = [&]() {
        if (state.pending && event_at_or_after(event_number, state.pending_event)) {
            state.active = state.pending_lengths;
            state.encoder = make_encoder(state.active);
            state.generation = next_generation(state.generation);
            state.pending = false;
            state.lengths_due = true;
            stats.table_switched = true;
        }
    };

    activate();
    if (!state.histogram_open) {
        state.histogram_open = true;
        state.histogram_window = window;
    } else if (window != state.histogram_window) {
        state.pending_lengths = build_lengths(state.histogram);
        state.pending = true;
        state.pending_event = (state.histogram_window + 2) << kTablePeriodLog2;
        state.histogram.fill(0);
        state.histogram_window = window;
        activate();
    }

    if (state.since_lengths < kLengthRepeat) ++state.since_lengths;
    if (state.since_lengths >= kLengthRepeat) state.lengths_due = true;
    ++state.events;
}

void put_symbol(BitWriter &writer, const AState &state, int cls, int symbol, AStats &stats,
                std::vector<int> &symbols) {
    const Code &code = state.encoder.code[kClassOffset[cls] + symbol];
    writer.put(code.bits, code.length);
    stats.class_bits[cls] += code.length;
    symbols.push_back(kClassOffset[cls] + symbol);
}

std::vector<uint32_t> raw_fragment(const AState &state, const QuadrantEvent &event, int peaks_found,
                                   uint32_t reason, uint32_t flags) {
    std::vector<uint32_t> words;
    uint32_t length = 1 + 2 * uint32_t(event.clusters.size());
    if (reason == kRawPeaks || reason == kRawBuffer) flags |= kFragmentOverflow;
    words.push_back(fragment_word0(kFragmentARaw, event.quadrant, flags, length));
    words.push_back(event.event_number);
    uint32_t peaks = uint32_t(peaks_found > 31 ? 31 : peaks_found);
    words.push_back(uint32_t(state.generation) << 24 | reason << 22 | peaks << 16 |
                    uint32_t(event.clusters.size()));
    for (const Cluster &cluster : event.clusters) {
        uint64_t word = cluster.pack();
        words.push_back(uint32_t(word >> 32));
        words.push_back(uint32_t(word));
    }
    return words;
}

}  // namespace

AFragment a_fragment(AState &state, const QuadrantEvent &event, const PeakList &peaks,
                     const RowWindows &windows, const AConfig &config, uint32_t receiver_flags) {
    AFragment out;
    AStats &stats = out.stats;
    int quadrant = event.quadrant;
    int count = int(event.clusters.size());
    uint32_t flags = fragment_flags_from_receiver(receiver_flags);
    stats.clusters = count;
    out.track.assign(count, -1);
    begin_event(state, event.event_number, stats);

    auto go_raw = [&](uint32_t reason) {
        out.words = raw_fragment(state, event, peaks.found, reason, flags);
        out.track.assign(count, -1);
        stats.raw_reason = reason;
        stats.assigned = 0;
        stats.unassigned = count;
        stats.lengths_sent = false;
        stats.words = out.words.size();
        return out;
    };

    if (peaks.overflow || peaks.peaks.size() > size_t(kMaxPeaks)) return go_raw(kRawPeaks);

    int tracks = int(peaks.peaks.size());
    stats.tracks = tracks;

    // fit selection
    std::vector<ConformalPoint> points(count);
    std::vector<ConformalSums> sums(tracks);
    for (int i = 0; i < count; ++i) {
        points[i] = conformal_point(event.clusters[i], quadrant);
        if (!points[i].valid) continue;
        const auto &row = windows.rows[points[i].local];
        for (int k = 0; k < tracks && k < int(row.size()); ++k)
            if (in_window(row[k], event.clusters[i].pad)) sums[k].add(points[i]);
    }

    // conformal solve and pad prediction
    out.tracks.resize(tracks);
    out.predictions.resize(tracks);
    for (int k = 0; k < tracks; ++k) {
        bool fell_back = false;
        solve_conformal(sums[k], quadrant, peaks.peaks[k], out.tracks[k], &fell_back);
        if (fell_back) ++stats.fallback_fits;
        predict_pads(out.tracks[k], quadrant, out.predictions[k]);
    }

    // two nearest tracks by pad, ties to the lower index
    struct Pick {
        int candidates = 0;  // saturates at 2
        int32_t distance = 0;
        int32_t time = 0;
    };
    std::vector<std::array<Pick, kRowsPerQuadrant>> picks(tracks);
    std::vector<std::array<int, 2>> candidate(count, {-1, -1});
    for (int i = 0; i < count; ++i) {
        if (!points[i].valid) continue;
        int local = points[i].local;
        int32_t nearest[2] = {0, 0};
        for (int k = 0; k < tracks; ++k) {
            int32_t distance = std::abs(int32_t(event.clusters[i].pad) - out.predictions[k][local].pad);
            if (distance > config.pad_window) continue;
            if (candidate[i][0] < 0 || distance < nearest[0]) {
                candidate[i][1] = candidate[i][0];
                nearest[1] = nearest[0];
                candidate[i][0] = k;
                nearest[0] = distance;
            } else if (candidate[i][1] < 0 || distance < nearest[1]) {
                candidate[i][1] = k;
                nearest[1] = distance;
            }
        }

        // picks of both candidates, the nearest cluster of each row
        for (int c = 0; c < 2; ++c) {
            int k = candidate[i][c];
            if (k < 0 || nearest[c] > config.pick_window) continue;
            Pick &pick = picks[k][local];
            if (pick.candidates == 0 || nearest[c] < pick.distance) {
                pick.distance = nearest[c];
                pick.time = event.clusters[i].time;
            }
            if (pick.candidates < 2) ++pick.candidates;
        }
    }

    // time line from rows with one pick, then from every pick near that line
    for (int k = 0; k < tracks; ++k) {
        TrackParams &track = out.tracks[k];
        TimeSums single, all;
        for (int local = 0; local < kRowsPerQuadrant; ++local) {
            const Pick &pick = picks[k][local];
            if (pick.candidates == 0) continue;
            all.add(out.predictions[k][local].length, pick.time);
            if (pick.candidates == 1) single.add(out.predictions[k][local].length, pick.time);
        }
        track.slope_time = 0;
        track.time_center = 0;
        solve_time(single.m >= kMinSinglePicks ? single : all, track);

        for (int trim : {config.time_trim, config.time_trim_fine}) {
            TimeSums near;
            for (int local = 0; local < kRowsPerQuadrant; ++local) {
                const Pick &pick = picks[k][local];
                if (pick.candidates == 0) continue;
                int32_t expected = predict_time(track, out.predictions[k][local].length);
                if (std::abs(pick.time - expected) <= trim) near.add(out.predictions[k][local].length, pick.time);
            }
            if (near.m >= 2) solve_time(near, track);
        }
        predict_times(track, out.predictions[k]);
    }

    // first candidate with its time inside the window
    std::vector<int32_t> pad_residual(count, 0);
    std::vector<int32_t> time_residual(count, 0);
    for (int i = 0; i < count; ++i) {
        if (candidate[i][0] >= 0) ++stats.candidates;
        for (int c = 0; c < 2; ++c) {
            int k = candidate[i][c];
            if (k < 0) break;
            const RowPrediction &expected = out.predictions[k][points[i].local];
            int32_t residual = int32_t(event.clusters[i].time) - expected.time;
            if (std::abs(residual) > config.time_window) continue;
            out.track[i] = int8_t(k);
            pad_residual[i] = int32_t(event.clusters[i].pad) - expected.pad;
            time_residual[i] = residual;
            break;
        }
    }

    // symbols of the assigned clusters, in arrival order
    BitWriter writer;
    for (const TrackParams &track : out.tracks) {
        writer.put(track.peak, 13);
        writer.put_signed(track.slope_uv, kSlopeUvBits);
        writer.put_signed(track.offset_uv, kOffsetUvBits);
        writer.put_signed(track.slope_time, kSlopeTimeBits);
        writer.put_signed(track.time_center, kTimeCenterBits);
    }
    stats.track_bits = writer.bits();

    bool send_lengths = state.lengths_due;
    if (send_lengths)
        for (uint8_t length : state.active) writer.put(length, 4);
    size_t header_bits = writer.bits();

    std::vector<int> symbols;
    std::vector<int> last_row(tracks, -1);
    int previous = -1;
    int coded = 0;
    for (int i = 0; i < count; ++i) {
        int k = out.track[i];
        if (k < 0) continue;
        const Cluster &cluster = event.clusters[i];
        int local = points[i].local;

        put_symbol(writer, state, kClassTrack, k == previous ? 0 : k + 1, stats, symbols);
        int step = ((local - last_row[k] - 1) % kRowsPerQuadrant + kRowsPerQuadrant) % kRowsPerQuadrant;
        put_symbol(writer, state, kClassRowStep, step, stats, symbols);
        put_symbol(writer, state, kClassPad, quantize(pad_residual[i], 1) + 32, stats, symbols);
        put_symbol(writer, state, kClassTime, quantize(time_residual[i], 2) + 32, stats, symbols);
        put_symbol(writer, state, kClassCharge, charge_symbol(cluster.charge_total), stats, symbols);
        put_symbol(writer, state, kClassMaxCharge, max_charge_symbol(cluster.charge_max), stats, symbols);
        put_symbol(writer, state, kClassWidth, (cluster.width_pad & 7) * 8 + (cluster.width_time & 7), stats,
                   symbols);
        previous = k;
        last_row[k] = local;
        ++coded;
    }
    stats.assigned = coded;
    stats.coded = coded;
    stats.unassigned = count - coded;
    stats.cluster_bits = writer.bits() - header_bits;

    // size checks against the buffer and the raw fragment
    int forwarded = config.forward_unassigned ? count - coded : 0;
    size_t buffered = 2 + words_for_bits(writer.bits());
    size_t payload = buffered + 2 * size_t(forwarded);
    size_t raw_payload = 1 + 2 * size_t(count);
    if (buffered > size_t(kFragmentBufferWords)) return go_raw(kRawBuffer);
    if (payload >= raw_payload) return go_raw(kRawSize);

    out.words.reserve(2 + payload);
    out.words.push_back(fragment_word0(kFragmentACoded, quadrant, flags, uint32_t(payload)));
    out.words.push_back(event.event_number);
    out.words.push_back(uint32_t(state.generation) << 24 | uint32_t(send_lengths) << 23 |
                        uint32_t(config.forward_unassigned) << 22 | uint32_t(tracks) << 16 |
                        uint32_t(coded));
    out.words.push_back(uint32_t(forwarded) << 16 | uint32_t(writer.bits()));
    writer.append_to(out.words);
    if (config.forward_unassigned) {
        for (int i = 0; i < count; ++i) {
            if (out.track[i] >= 0) continue;
            uint64_t word = event.clusters[i].pack();
            out.words.push_back(uint32_t(word >> 32));
            out.words.push_back(uint32_t(word));
        }
    }

    // coded fragments feed the histogram and clear the repeat
    for (int symbol : symbols) count_symbol(state.histogram, symbol);
    if (send_lengths) {
        state.lengths_due = false;
        state.since_lengths = 0;
    }
    stats.lengths_sent = send_lengths;
    stats.words = out.words.size();
    return out;
}

AFragment a_fragment(AState &state, const QuadrantEvent &event, const AConfig &config,
                     const PeakParams &peak_params, uint32_t receiver_flags) {
    Accumulator page = fill_accumulator(event);
    PeakList peaks = find_peaks(page, quadrant_peak_params(peak_params, event.quadrant));
    RowWindows windows = row_windows(event.quadrant, peaks.peaks, config.margin);
    return a_fragment(state, event, peaks, windows, config, receiver_flags);
}

}  // namespace tmc
