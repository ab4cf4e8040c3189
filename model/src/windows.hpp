#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "common.hpp"

namespace tmc {

constexpr int kDefaultMargin = 2;  // Q4 pads

struct WindowTables {
    int32_t TA[kRowsPerQuadrant][kAngleBins];
    int32_t TK[kRowsPerQuadrant][kCurvatureBins];
    int32_t H[kRowsPerQuadrant];
};

const WindowTables &window_tables(int quadrant);

Window peak_window(int quadrant, int local, int a, int n, int margin = kDefaultMargin);

// windows of one peak on every local row
std::array<Window, kRowsPerQuadrant> peak_windows(int quadrant, const Peak &peak,
                                                  int margin = kDefaultMargin);

inline bool in_window(const Window &window, uint16_t pad) {
    return int32_t(pad) >= window.lo && int32_t(pad) <= window.hi;
}

// windows stored by row: rows[local][k] belongs to peaks[k]
struct RowWindows {
    std::array<std::vector<Window>, kRowsPerQuadrant> rows;
};

RowWindows row_windows(int quadrant, const std::vector<Peak> &peaks, int margin = kDefaultMargin);

}  // namespace tmc
