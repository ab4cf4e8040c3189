#include "geometry.hpp"

#include <cmath>

#include "common.hpp"

namespace tmc {

namespace {

struct Tables {
    int npads[kRows];
    int32_t g[kRows];
    int32_t a[kRows];
    int32_t s[256];

    Tables() {
        for (int row = 0; row < kRows; ++row) {
            double radius = row_radius_mm(row);
            npads[row] = 2 * int(std::floor(radius * std::tan(kSectorHalfAngle) / kPadPitchMm));
            g[row] = int32_t(std::lround(1048576.0 * kPadPitchMm / radius));
            a[row] = int32_t(std::lround(256.0 * 160.0 / (radius / 1000.0)));
        }
        for (int m = -128; m < 128; ++m)
            s[m + 128] = int32_t(std::lround(32768.0 * std::sin(m / 256.0)));
    }
};

const Tables &tables() {
    static const Tables t;
    return t;
}

}  // namespace

double row_radius_mm(int row) { return kInnerRadiusMm + kRowPitchMm * row; }

int npads(int row) { return tables().npads[row]; }

int quadrant_of_row(int row) { return row / kRowsPerQuadrant; }

int local_row(int row) { return row % kRowsPerQuadrant; }

int first_row(int quadrant) { return quadrant * kRowsPerQuadrant; }

int32_t table_g(int row) { return tables().g[row]; }

int32_t table_a(int row) { return tables().a[row]; }

int32_t table_s(int m) { return tables().s[m + 128]; }

double angle_bin_center(int a) { return (a - 32 + 0.5) * kAngleBinRad; }

double curvature_bin_center(int n) { return kCurvatureMin + (n + 0.5) * kCurvatureBin; }

double pad_to_y_mm(int row, double pad) { return (pad - npads(row) / 2.0) * kPadPitchMm; }

double y_mm_to_pad(int row, double y_mm) { return y_mm / kPadPitchMm + npads(row) / 2.0; }

}  // namespace tmc
