#pragma once
#include <cstdint>

namespace tmc {

constexpr double kInnerRadiusMm = 850.0;
constexpr double kRowPitchMm = 10.0;
constexpr double kPadPitchMm = 6.0;
constexpr double kSectorHalfAngle = 0.17453292519943295;  // 10 deg
constexpr double kTimeBinMm = 2.5;                        // drift length of one time bin
constexpr int kTimeBins = 1024;

constexpr double kAngleBinRad = 1.0 / 128;
constexpr double kCurvatureMin = -0.8;    // 1/m
constexpr double kCurvatureBin = 0.0125;  // 1/m

double row_radius_mm(int row);
int npads(int row);
int quadrant_of_row(int row);
int local_row(int row);
int first_row(int quadrant);

// fixed-point tables of the vote arithmetic
int32_t table_g(int row);  // round(2^20 * pitch / R)
int32_t table_a(int row);  // round(2^8 * 160 / R[m])
int32_t table_s(int m);    // round(2^15 * sin(m / 256)), m in -128..127

// bin centers
double angle_bin_center(int a);      // phi0_a, rad
double curvature_bin_center(int n);  // kappa_n, 1/m

// pad coordinate (pads from the row's left edge) and y in mm
double pad_to_y_mm(int row, double pad);
double y_mm_to_pad(int row, double y_mm);

}  // namespace tmc
