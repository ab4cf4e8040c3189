#include "decoder_a.hpp"

#include "bitpack.hpp"
#include "geometry.hpp"
#include "variant_a.hpp"
#include "variant_b.hpp"

namespace tmc {

namespace {

ADecoded fail(ADecoded &out, const std::string &why) {
    out.status = ADecodeStatus::error;
    out.error = why;
    return out;
}

Cluster raw_cluster(const uint32_t *words) { return Cluster::unpack(uint64_t(words[0]) << 32 | words[1]); }

}  // namespace

ADecoded a_decode(ADecoderState &state, const uint32_t *words, size_t available) {
    ADecoded out;
    if (available < 3) return fail(out, "fragment shorter than three words");
    out.type = fragment_type(words[0]);
    out.quadrant = fragment_quadrant(words[0]);
    out.flags = fragment_flags(words[0]);
    out.event_number = words[1];
    size_t length = fragment_length(words[0]);
    if (2 + length > available) return fail(out, "fragment longer than the words given");
    const uint32_t *payload = words + 2;
    out.generation = uint8_t(payload[0] >> 24);

    // raw
    if (out.type == kFragmentARaw) {
        out.raw_reason = (payload[0] >> 22) & 3;
        size_t count = payload[0] & 0x7ff;
        if (length != 1 + 2 * count) return fail(out, "raw length does not match its cluster count");
        for (size_t i = 0; i < count; ++i) out.raw.push_back(raw_cluster(payload + 1 + 2 * i));
        out.status = ADecodeStatus::raw;
        return out;
    }
    if (out.type != kFragmentACoded) return fail(out, "not a variant A fragment");
    if (length < 2) return fail(out, "coded fragment without its header");

    // header
    out.lengths_present = (payload[0] >> 23) & 1;
    bool forwarded = (payload[0] >> 22) & 1;
    int tracks = int(payload[0] >> 16) & 0x1f;
    int coded = int(payload[0] & 0x7ff);
    size_t unassigned = (payload[1] >> 16) & 0x7ff;
    size_t bits = payload[1] & 0xffff;
    if (tracks > kMaxPeaks) return fail(out, "more than 16 tracks");
    if (!forwarded && unassigned) return fail(out, "unassigned count without the forward bit");
    if (length != 2 + words_for_bits(bits) + 2 * unassigned)
        return fail(out, "coded length does not match its header");

    BitReader reader(payload + 2, bits);
    out.tracks.resize(tracks);
    for (TrackParams &track : out.tracks) {
        track.peak = uint16_t(reader.get(13));
        track.slope_uv = reader.get_signed(kSlopeUvBits);
        track.offset_uv = reader.get_signed(kOffsetUvBits);
        track.slope_time = reader.get_signed(kSlopeTimeBits);
        track.time_center = reader.get_signed(kTimeCenterBits);
    }

    // code lengths: from this fragment, the last ones seen, or the reset tables
    ADecoderState::Quadrant &known = state.quadrant[out.quadrant];
    const Decoder *decoder = nullptr;
    static const Decoder reset_decoder = make_decoder(initial_lengths());
    if (out.lengths_present) {
        CodeLengths lengths{};
        for (auto &length : lengths) length = uint8_t(reader.get(4));
        if (reader.error()) return fail(out, "code-length block cut short");
        for (int c = 0; c < kClassCount; ++c)
            if (kraft_sum(&lengths[kClassOffset[c]], kClassSize[c]) != (1u << kMaxCodeLength))
                return fail(out, "code lengths do not form a complete code");
        known.known = true;
        known.generation = out.generation;
        known.lengths = lengths;
        known.decoder = make_decoder(lengths);
        decoder = &known.decoder;
    } else if (known.known && known.generation == out.generation) {
        decoder = &known.decoder;
    } else if (out.generation == 0) {
        decoder = &reset_decoder;
    } else {
        out.status = ADecodeStatus::no_table;
        out.error = "no code lengths for generation " + std::to_string(out.generation);
        return out;
    }

    std::vector<TrackPrediction> predictions(tracks);
    for (int k = 0; k < tracks; ++k) {
        predict_pads(out.tracks[k], out.quadrant, predictions[k]);
        predict_times(out.tracks[k], predictions[k]);
    }

    // clusters
    std::vector<int> last_row(tracks, -1);
    int previous = -1;
    for (int i = 0; i < coded; ++i) {
        int symbol[kClassCount];
        for (int c = 0; c < kClassCount; ++c) {
            symbol[c] = decoder->classes[c].decode(reader);
            if (symbol[c] < 0) return fail(out, "bad code in cluster " + std::to_string(i));
        }
        int k = symbol[kClassTrack] == 0 ? previous : symbol[kClassTrack] - 1;
        if (k < 0 || k >= tracks) return fail(out, "track symbol out of range");
        int local = (last_row[k] + 1 + symbol[kClassRowStep]) % kRowsPerQuadrant;

        Cluster cluster;
        cluster.row = uint8_t(first_row(out.quadrant) + local);
        int32_t pad = predictions[k][local].pad + (symbol[kClassPad] - 32) * kPadStep;
        int32_t time = predictions[k][local].time + (symbol[kClassTime] - 32) * kTimeStep;
        cluster.pad = uint16_t(pad < 0 ? 0 : pad > 4095 ? 4095 : pad);
        cluster.time = uint16_t(time < 0 ? 0 : time > 16383 ? 16383 : time);
        cluster.charge_total = uint16_t(charge_restore(symbol[kClassCharge]));
        cluster.charge_max = uint16_t(max_charge_restore(symbol[kClassMaxCharge]));
        cluster.width_pad = uint8_t(symbol[kClassWidth] >> 3);
        cluster.width_time = uint8_t(symbol[kClassWidth] & 7);
        out.clusters.push_back(cluster);
        out.cluster_track.push_back(k);
        previous = k;
        last_row[k] = local;
    }
    if (reader.position() != bits) return fail(out, "coded bits left over or missing");

    const uint32_t *raw = payload + 2 + words_for_bits(bits);
    for (size_t i = 0; i < unassigned; ++i) out.raw.push_back(raw_cluster(raw + 2 * i));
    out.status = ADecodeStatus::coded;
    return out;
}

}  // namespace tmc
