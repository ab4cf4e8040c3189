#include "windows.hpp"

#include <algorithm>
#include <cmath>

#include "geometry.hpp"

namespace tmc {

namespace {

// largest |phi - phi0| of a track inside the sector
constexpr double kMaxTurnRad = 0.25 + kSectorHalfAngle;

// slope k of the line k * phi closest to tan(phi) over the sector, and the error left
struct TanFit {
    double slope = 1;
    double error = 0;
};

TanFit fit_tan() {
    double edge = kSectorHalfAngle;
    double lo = 1.0;
    double hi = std::tan(edge) / edge;
    TanFit fit;
    for (int i = 0; i < 60; ++i) {
        double k = (lo + hi) / 2;
        double inner = std::acos(1.0 / std::sqrt(k));
        double over = std::tan(edge) - k * edge;
        double under = k * inner - std::tan(inner);
        if (over > under) lo = k;
        else hi = k;
        fit.slope = k;
        fit.error = std::max(over, under);
    }
    return fit;
}

struct AllTables {
    WindowTables quadrant[kQuadrants];

    AllTables() {
        TanFit fit = fit_tan();
        double secant = 1.0 / std::cos(kMaxTurnRad);
        for (int q = 0; q < kQuadrants; ++q) {
            WindowTables &t = quadrant[q];
            for (int local = 0; local < kRowsPerQuadrant; ++local) {
                int row = first_row(q) + local;
                double radius = row_radius_mm(row);
                double scale = 16.0 * radius / kPadPitchMm;
                double center = 16.0 * npads(row) / 2.0;

                // the floor in J puts the voting clusters half a step above the bin
                for (int a = 0; a < kAngleBins; ++a) {
                    double phi = angle_bin_center(a) + 1.0 / 512;
                    t.TA[local][a] = int32_t(std::lround(center + scale * fit.slope * phi));
                }

                for (int n = 0; n < kCurvatureBins; ++n) {
                    double x = radius / 1000.0 * curvature_bin_center(n) / 2.0;
                    x = std::clamp(x, -1.0, 1.0);
                    t.TK[local][n] = int32_t(std::lround(scale * fit.slope * std::asin(x)));
                }

                double half_step = 1.0 / 512;
                double half_turn = secant * radius / 1000.0 * kCurvatureBin / 4;
                t.H[local] = int32_t(std::ceil(scale * (half_step + half_turn + fit.error)));
            }
        }
    }
};

const AllTables &all_tables() {
    static const AllTables t;
    return t;
}

}  // namespace

const WindowTables &window_tables(int quadrant) { return all_tables().quadrant[quadrant]; }

Window peak_window(int quadrant, int local, int a, int n, int margin) {
    const WindowTables &t = window_tables(quadrant);
    int32_t center = t.TA[local][a] + t.TK[local][n];
    Window window;
    window.lo = center - t.H[local] - margin;
    window.hi = center + t.H[local] + margin;
    return window;
}

std::array<Window, kRowsPerQuadrant> peak_windows(int quadrant, const Peak &peak, int margin) {
    std::array<Window, kRowsPerQuadrant> windows;
    for (int local = 0; local < kRowsPerQuadrant; ++local)
        windows[local] = peak_window(quadrant, local, peak.angle, peak.curvature, margin);
    return windows;
}

RowWindows row_windows(int quadrant, const std::vector<Peak> &peaks, int margin) {
    RowWindows result;
    for (const Peak &peak : peaks) {
        auto windows = peak_windows(quadrant, peak, margin);
        for (int local = 0; local < kRowsPerQuadrant; ++local) result.rows[local].push_back(windows[local]);
    }
    return result;
}

}  // namespace tmc
