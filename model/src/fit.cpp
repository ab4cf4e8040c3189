#include "fit.hpp"

#include <cmath>

#include "geometry.hpp"

namespace tmc {

namespace {

constexpr int kMiddleRow = kRowsPerQuadrant / 2;
constexpr int kIterations = 3;

struct FitTables {
    int32_t inverse_a[kRows];
    int32_t pad_scale[kRows];
    int32_t radius_q4[kRows];
    int32_t fallback_slope[kAngleBins];
    int32_t fallback_offset[kCurvatureBins];

    FitTables() {
        for (int row = 0; row < kRows; ++row) {
            inverse_a[row] = int32_t(std::lround(1073741824.0 / table_a(row)));
            pad_scale[row] = int32_t(std::lround(16.0 * row_radius_mm(row) / kPadPitchMm));
            radius_q4[row] = int32_t(std::lround(16.0 * row_radius_mm(row)));
        }
        for (int a = 0; a < kAngleBins; ++a)
            fallback_slope[a] = int32_t(std::lround(65536.0 * std::tan(angle_bin_center(a))));
        for (int n = 0; n < kCurvatureBins; ++n)
            fallback_offset[n] = int32_t(std::lround(81920.0 * curvature_bin_center(n)));
    }
};

const FitTables &fit_tables() {
    static const FitTables t;
    return t;
}

int64_t divide(int64_t numerator, int64_t denominator) { return numerator / denominator; }

}  // namespace

int32_t clamp_signed(int64_t value, int bits) {
    int64_t hi = (int64_t(1) << (bits - 1)) - 1;
    int64_t lo = -(int64_t(1) << (bits - 1));
    return int32_t(value < lo ? lo : value > hi ? hi : value);
}

int32_t fit_u_center(int quadrant) { return table_a(first_row(quadrant) + kMiddleRow); }
int32_t fit_inverse_a(int row) { return fit_tables().inverse_a[row]; }
int32_t fit_pad_scale(int row) { return fit_tables().pad_scale[row]; }
int32_t fit_radius_q4(int row) { return fit_tables().radius_q4[row]; }
int32_t fit_length_center(int quadrant) { return fit_radius_q4(first_row(quadrant) + kMiddleRow); }

ConformalPoint conformal_point(const Cluster &cluster, int quadrant) {
    ConformalPoint point;
    int row = cluster.row;
    if (row >= kRows || quadrant_of_row(row) != quadrant) return point;
    int32_t half = 8 * npads(row);
    if (int32_t(cluster.pad) > 2 * half) return point;
    point.valid = true;
    point.local = local_row(row);

    // vote steps 2 and 3, then cos^2 = 1 - t^2 + t^4
    int32_t yp = int32_t(cluster.pad) - half;
    int32_t t = (yp * table_g(row)) >> 8;
    int32_t t2 = int32_t((int64_t(t) * t) >> 16);
    int32_t t4 = int32_t((int64_t(t2) * t2) >> 16);
    int32_t w = 65536 - t2 + t4;

    point.t = t;
    point.u = int32_t((int64_t(table_a(row)) * w) >> 16);
    point.v = int32_t((int64_t(point.u) * t) >> 16);
    point.du = point.u - fit_u_center(quadrant);
    return point;
}

void ConformalSums::add(const ConformalPoint &point) {
    n += 1;
    su += point.du;
    sv += point.v;
    suu += int64_t(point.du) * point.du;
    suv += int64_t(point.du) * point.v;
}

void TimeSums::add(int32_t length, int32_t time) {
    m += 1;
    sl += length;
    sll += int64_t(length) * length;
    st += time;
    slt += int64_t(length) * time;
}

void solve_conformal(const ConformalSums &s, int quadrant, const Peak &peak, TrackParams &track,
                     bool *fell_back) {
    track.peak = peak.word();
    int64_t det = s.n * s.suu - s.su * s.su;
    if (s.n < 3 || det <= 0) {
        track.slope_uv = fit_tables().fallback_slope[peak.angle];
        track.offset_uv = fit_tables().fallback_offset[peak.curvature];
        if (fell_back) *fell_back = true;
        return;
    }
    if (fell_back) *fell_back = false;

    int64_t numerator = s.n * s.suv - s.su * s.sv;
    int32_t slope = clamp_signed(divide(numerator * 65536, det), kSlopeUvBits);
    int64_t center = divide(s.sv * 4 - ((int64_t(slope) * s.su) >> 14), s.n);
    int64_t offset = center - ((int64_t(slope) * fit_u_center(quadrant)) >> 14);
    track.slope_uv = slope;
    track.offset_uv = clamp_signed(offset, kOffsetUvBits);
}

bool solve_time(const TimeSums &s, TrackParams &track) {
    if (s.m == 0) return false;
    if (s.m == 1) {
        track.slope_time = 0;
        track.time_center = clamp_signed(s.st, kTimeCenterBits);
        return true;
    }
    int64_t det = s.m * s.sll - s.sl * s.sl;
    if (det <= 0) return false;
    int64_t numerator = s.m * s.slt - s.sl * s.st;
    int32_t slope = clamp_signed(divide(numerator * 65536, det), kSlopeTimeBits);
    int64_t center = divide(s.st - ((int64_t(slope) * s.sl) >> 16), s.m);
    track.slope_time = slope;
    track.time_center = clamp_signed(center, kTimeCenterBits);
    return true;
}

void predict_pads(const TrackParams &track, int quadrant, TrackPrediction &prediction) {
    int32_t length_center = fit_length_center(quadrant);
    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        int row = first_row(quadrant) + local;

        // t = C1 + e (1 + t^2), e = K 2^14 / A[row]
        int32_t e = clamp_signed((int64_t(track.offset_uv) * fit_inverse_a(row)) >> 16, 18);
        int32_t t = clamp_signed(int64_t(track.slope_uv) + e, 17);
        int32_t square = 0;
        for (int i = 0; i < kIterations; ++i) {
            square = int32_t((int64_t(t) * t) >> 16);
            t = clamp_signed(int64_t(track.slope_uv) + e + ((int64_t(e) * square) >> 16), 17);
        }

        int64_t pad = 8 * npads(row) + ((int64_t(t) * fit_pad_scale(row)) >> 16);
        prediction[local].pad = int32_t(pad < 0 ? 0 : pad > 4095 ? 4095 : pad);

        // arc length = R (1 + t^2/2) (1 + e^2/6), the sixth by four shifts
        int32_t e2 = int32_t((int64_t(e) * e) >> 16);
        int64_t factor = 65536 + (square >> 1) + (e2 >> 3) + (e2 >> 5) + (e2 >> 7) + (e2 >> 9);
        int64_t length = (int64_t(fit_radius_q4(row)) * factor) >> 16;
        prediction[local].length = int32_t(length - length_center);
    }
}

void predict_times(const TrackParams &track, TrackPrediction &prediction) {
    for (auto &row : prediction) row.time = predict_time(track, row.length);
}

}  // namespace tmc
