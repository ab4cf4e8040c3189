#include "peaks.hpp"

namespace tmc {

std::string threshold_text(const PeakParams &params) {
    if (!params.quadrant_registers) return std::to_string(params.threshold);
    std::string text;
    for (int q = 0; q < kQuadrants; ++q) text += (q ? "," : "") + std::to_string(kQuadrantThresholds[q]);
    return text;
}

PeakParams quadrant_peak_params(const PeakParams &params, int quadrant) {
    PeakParams out = params;
    if (params.quadrant_registers) out.threshold = kQuadrantThresholds[quadrant];
    return out;
}

int scan_key(int a, int n) { return cell_address(a, n) * kBanks + cell_bank(a); }

bool is_peak(const Accumulator &page, int a, int n, const PeakParams &params) {
    int count = page[cell_index(a, n)];
    if (count < params.threshold) return false;
    int key = cell_index(a, n);
    for (int da = -params.angle_reach; da <= params.angle_reach; ++da) {
        for (int dn = -params.curvature_reach; dn <= params.curvature_reach; ++dn) {
            if (da == 0 && dn == 0) continue;
            int na = a + da;
            int nn = n + dn;
            int other = 0;
            if (na >= 0 && na < kAngleBins && nn >= 0 && nn < kCurvatureBins)
                other = page[cell_index(na, nn)];

            // cells outside the array take the key they would have inside it
            int other_key = na * kCurvatureBins + nn;
            if (other_key < key ? count <= other : count < other) return false;
        }
    }
    return true;
}

PeakList find_peaks(const Accumulator &page, const PeakParams &params) {
    PeakList list;
    for (int group = 0; group < kAngleBins / kBanks; ++group) {
        for (int n = 0; n < kCurvatureBins; ++n) {
            for (int bank = 0; bank < kBanks; ++bank) {
                int a = group * kBanks + bank;
                if (!is_peak(page, a, n, params)) continue;
                ++list.found;
                if (int(list.peaks.size()) < kMaxPeaks) {
                    Peak peak;
                    peak.angle = uint8_t(a);
                    peak.curvature = uint8_t(n);
                    peak.count = page[cell_index(a, n)];
                    list.peaks.push_back(peak);
                }
            }
        }
    }
    list.overflow = list.found > kMaxPeaks;
    return list;
}

}  // namespace tmc
