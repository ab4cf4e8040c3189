#include "variant_b.hpp"

#include <stdexcept>

#include "vote.hpp"

namespace tmc {

HostEntry host_entry(const HostRect &rect) {
    if (rect.row_lo < 0 || rect.row_lo > 0xff || rect.row_hi < 0 || rect.row_hi > 0xff ||
        rect.pad_lo < 0 || rect.pad_lo > 0xfff || rect.pad_hi < 0 || rect.pad_hi > 0xfff)
        throw std::runtime_error("host rectangle field out of range");
    HostEntry entry;
    entry.row_lo = rect.row_lo;
    entry.row_hi = rect.row_hi;
    entry.pad_lo = rect.pad_lo;
    entry.pad_hi = rect.pad_hi;
    return entry;
}

HostTable host_table(const std::vector<HostRect> &rects) {
    if (rects.size() > size_t(kHostRects)) throw std::runtime_error("more than 16 host rectangles");
    HostTable table;
    for (size_t i = 0; i < rects.size(); ++i) table[i] = host_entry(rects[i]);
    return table;
}

Regions build_regions(int quadrant, const PeakList &peaks, const HostTable &host, int margin) {
    Regions regions;
    regions.quadrant = quadrant;
    regions.whole = peaks.overflow;
    regions.host = host;
    if (!regions.whole) regions.windows = row_windows(quadrant, peaks.peaks, margin);
    return regions;
}

bool region_keeps(const Regions &regions, const Cluster &cluster) {
    if (regions.whole) return true;

    // peak windows of the cluster's own row
    int local = int(cluster.row) - first_row(regions.quadrant);
    if (local >= 0 && local < kRowsPerQuadrant) {
        for (const Window &window : regions.windows.rows[local])
            if (in_window(window, cluster.pad)) return true;
    }

    for (const HostEntry &entry : regions.host)
        if (host_entry_holds(entry, cluster)) return true;
    return false;
}

std::vector<uint32_t> pack_peaks(const std::vector<Peak> &peaks) {
    std::vector<uint32_t> words(peak_words(int(peaks.size())), 0);
    for (size_t k = 0; k < peaks.size(); ++k) {
        uint32_t code = peaks[k].word() & 0x1fff;
        for (int bit = 0; bit < 13; ++bit) {
            if (!((code >> (12 - bit)) & 1)) continue;
            size_t position = 13 * k + bit;
            words[position / 32] |= 1u << (31 - position % 32);
        }
    }
    return words;
}

std::vector<uint16_t> unpack_peaks(const uint32_t *words, int count) {
    std::vector<uint16_t> codes(count, 0);
    for (int k = 0; k < count; ++k) {
        for (int bit = 0; bit < 13; ++bit) {
            size_t position = 13 * size_t(k) + bit;
            uint32_t value = (words[position / 32] >> (31 - position % 32)) & 1;
            codes[k] = uint16_t(codes[k] << 1 | value);
        }
    }
    return codes;
}

VariantBResult variant_b_fragment(const QuadrantEvent &event, const PeakList &peaks,
                                  const HostTable &host, uint16_t generation,
                                  uint32_t receiver_flags, int margin) {
    if (event.clusters.size() > size_t(kMaxEventClusters))
        throw std::runtime_error("event longer than 1,024 clusters reached the check stage");

    VariantBResult result;
    result.peaks = peaks;
    Regions regions = build_regions(event.quadrant, peaks, host, margin);

    // check pass
    std::vector<uint64_t> kept_words;
    result.kept.assign(event.clusters.size(), 0);
    for (size_t i = 0; i < event.clusters.size(); ++i) {
        if (!region_keeps(regions, event.clusters[i])) continue;
        result.kept[i] = 1;
        kept_words.push_back(event.clusters[i].pack());
    }
    result.kept_count = int(kept_words.size());

    // fragment
    std::vector<uint32_t> peak_list = pack_peaks(peaks.peaks);
    uint32_t length = 1 + uint32_t(peak_list.size()) + 2 * uint32_t(kept_words.size());
    uint32_t flags = fragment_flags_from_receiver(receiver_flags);
    if (peaks.overflow) flags |= kFragmentOverflow;
    uint32_t type = peaks.overflow ? kFragmentBWhole : kFragmentBSelected;

    result.words.reserve(2 + length);
    result.words.push_back(fragment_word0(type, event.quadrant, flags, length));
    result.words.push_back(event.event_number);
    result.words.push_back(uint32_t(generation) << 16 | uint32_t(peaks.peaks.size()) << 11 |
                           uint32_t(kept_words.size()));
    result.words.insert(result.words.end(), peak_list.begin(), peak_list.end());
    for (uint64_t word : kept_words) {
        result.words.push_back(uint32_t(word >> 32));
        result.words.push_back(uint32_t(word));
    }
    return result;
}

VariantBResult variant_b(const QuadrantEvent &event, const HostTable &host, uint16_t generation,
                         const VariantBConfig &config, uint32_t receiver_flags) {
    Accumulator page = fill_accumulator(event);
    PeakList peaks = find_peaks(page, quadrant_peak_params(config.peaks, event.quadrant));
    return variant_b_fragment(event, peaks, host, generation, receiver_flags, config.margin);
}

static bool fail(std::string *error, const std::string &text) {
    if (error) *error = text;
    return false;
}

bool parse_b_fragment(const uint32_t *words, size_t available, BFragment &fragment,
                      std::string *error) {
    if (available < 3) return fail(error, "fragment shorter than three words");
    fragment = BFragment();
    fragment.type = fragment_type(words[0]);
    fragment.quadrant = fragment_quadrant(words[0]);
    fragment.flags = fragment_flags(words[0]);
    fragment.length = fragment_length(words[0]);
    fragment.event_number = words[1];
    if (fragment.type != kFragmentBSelected && fragment.type != kFragmentBWhole)
        return fail(error, "not a B fragment");
    if (2 + size_t(fragment.length) > available) return fail(error, "fragment runs past its record");

    fragment.generation = uint16_t(words[2] >> 16);
    fragment.peak_count = int(words[2] >> 11) & 0x1f;
    fragment.kept_count = int(words[2] & 0x7ff);
    if (fragment.peak_count > kMaxPeaks) return fail(error, "more than 16 peaks");
    if (fragment.kept_count > kMaxEventClusters) return fail(error, "more than 1,024 clusters");
    int peak_list = peak_words(fragment.peak_count);
    if (fragment.length != uint32_t(1 + peak_list + 2 * fragment.kept_count))
        return fail(error, "length disagrees with the peak and cluster counts");
    if ((fragment.type == kFragmentBWhole) != bool(fragment.flags & kFragmentOverflow))
        return fail(error, "type and overflow flag disagree");

    for (uint16_t code : unpack_peaks(words + 3, fragment.peak_count)) {
        Peak peak;
        peak.angle = uint8_t(code >> 7);
        peak.curvature = uint8_t(code & 0x7f);
        fragment.peaks.push_back(peak);
    }
    const uint32_t *cluster_words = words + 3 + peak_list;
    for (int i = 0; i < fragment.kept_count; ++i)
        fragment.clusters.push_back(uint64_t(cluster_words[2 * i]) << 32 | cluster_words[2 * i + 1]);
    return true;
}

void HostRegionControl::reset() {
    for (int q = 0; q < kQuadrants; ++q) {
        shadow_[q] = HostTable();
        active_[q] = HostTable();
        active_generation_[q] = 0;
        started_[q] = false;
        last_event_[q] = 0;
        swapped_[q] = false;
    }
    pending_ = false;
    pending_event_ = 0;
    pending_generation_ = 0;
    last_generation_ = 0;
    status_ = 0;
    refused_writes_ = 0;
    refused_commits_ = 0;
}

bool HostRegionControl::write_shadow(int quadrant, int index, const HostEntry &entry) {
    if (quadrant < 0 || quadrant >= kQuadrants || index < 0 || index >= kHostRects)
        throw std::runtime_error("host rectangle address out of range");
    if (pending_) {
        status_ |= kHostRefusedPending;
        ++refused_writes_;
        return false;
    }
    shadow_[quadrant][index] = entry;
    return true;
}

bool HostRegionControl::commit(uint32_t event_number) {
    if (pending_) {
        status_ |= kHostRefusedPending;
        ++refused_commits_;
        return false;
    }
    for (int q = 0; q < kQuadrants; ++q) {
        if (started_[q] && event_at_or_after(last_event_[q], event_number)) {
            status_ |= kHostCommitLate;
            ++refused_commits_;
            return false;
        }
    }

    // generation 0 is kept for the empty set after reset
    pending_generation_ = uint16_t(last_generation_ == 0xffff ? 1 : last_generation_ + 1);
    last_generation_ = pending_generation_;
    pending_event_ = event_number;
    pending_ = true;
    swapped_.fill(false);
    return true;
}

uint32_t HostRegionControl::status() const {
    uint32_t swapped = 0;
    for (int q = 0; q < kQuadrants; ++q)
        if (!pending_ || swapped_[q]) swapped |= 1u << q;
    return status_ | (pending_ ? kHostPending : 0) | swapped << 4 | uint32_t(last_generation_) << 16;
}

const HostTable &HostRegionControl::begin_event(int quadrant, uint32_t event_number) {
    if (pending_ && !swapped_[quadrant] && event_at_or_after(event_number, pending_event_)) {
        active_[quadrant] = shadow_[quadrant];
        active_generation_[quadrant] = pending_generation_;
        swapped_[quadrant] = true;
        bool all = true;
        for (int q = 0; q < kQuadrants; ++q) all = all && swapped_[q];
        if (all) pending_ = false;
    }
    started_[quadrant] = true;
    last_event_[quadrant] = event_number;
    return active_[quadrant];
}

}  // namespace tmc
