#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "common.hpp"

namespace tmc {

// conformal point of one cluster, units of 1/40960 per metre
struct ConformalPoint {
    bool valid = false;
    int local = 0;
    int32_t t = 0;   // tan(phi), Q16
    int32_t u = 0;
    int32_t v = 0;
    int32_t du = 0;  // u less the quadrant's center value
};

ConformalPoint conformal_point(const Cluster &cluster, int quadrant);

// quadrant constants and row tables of the fit
int32_t fit_u_center(int quadrant);        // table A of the quadrant's middle row
int32_t fit_inverse_a(int row);            // round(2^30 / A[row])
int32_t fit_pad_scale(int row);            // round(16 * R / pitch), Q4 pads per unit tan
int32_t fit_radius_q4(int row);            // 16 * R in mm
int32_t fit_length_center(int quadrant);   // fit_radius_q4 of the middle row

struct ConformalSums {
    int64_t n = 0;
    int64_t su = 0;
    int64_t sv = 0;
    int64_t suu = 0;
    int64_t suv = 0;

    void add(const ConformalPoint &point);
};

struct TimeSums {
    int64_t m = 0;
    int64_t sl = 0;
    int64_t sll = 0;
    int64_t st = 0;
    int64_t slt = 0;

    void add(int32_t length, int32_t time);
};

// track parameters as sent in the fragment
struct TrackParams {
    uint16_t peak = 0;        // peak word, 13 bits
    int32_t slope_uv = 0;     // C1, Q16, 18 bits
    int32_t offset_uv = 0;    // K, Q2 of 1/40960 per metre, 18 bits
    int32_t slope_time = 0;   // B, Q16 of Q4 bins per Q4 mm, 18 bits
    int32_t time_center = 0;  // Z, Q4 bins at the middle row, 16 bits
};

constexpr int kTrackBits = 13 + 18 + 18 + 18 + 16;

// sign-extended field widths of the track record
constexpr int kSlopeUvBits = 18;
constexpr int kOffsetUvBits = 18;
constexpr int kSlopeTimeBits = 18;
constexpr int kTimeCenterBits = 16;

// least-squares line v = K + C1 u, or the peak's bin center when too few points
void solve_conformal(const ConformalSums &sums, int quadrant, const Peak &peak, TrackParams &track,
                     bool *fell_back = nullptr);

// line in arc length against time; false leaves the track untouched
bool solve_time(const TimeSums &sums, TrackParams &track);

// fine prediction of one track on every row of the quadrant
struct RowPrediction {
    int32_t pad = 0;     // Q4 pads, 0..4095
    int32_t time = 0;    // Q4 bins, 0..16383
    int32_t length = 0;  // arc length less the center, Q4 mm
};

using TrackPrediction = std::array<RowPrediction, kRowsPerQuadrant>;

// pad and arc length; time follows from the time line
void predict_pads(const TrackParams &track, int quadrant, TrackPrediction &prediction);
void predict_times(const TrackParams &track, TrackPrediction &prediction);

inline int32_t predict_time(const TrackParams &track, int32_t length) {
    int64_t time = track.time_center + ((int64_t(track.slope_time) * length) >> 16);
    return int32_t(time < 0 ? 0 : time > 16383 ? 16383 : time);
}

int32_t clamp_signed(int64_t value, int bits);

}  // namespace tmc
