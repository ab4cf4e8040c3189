#pragma once
#include <vector>

#include "common.hpp"
#include "vote.hpp"

namespace tmc {

constexpr int kDefaultThreshold = 30;
constexpr int kDefaultAngleReach = 6;
constexpr int kDefaultCurvatureReach = 4;

struct PeakParams {
    int threshold = kDefaultThreshold;
    int angle_reach = kDefaultAngleReach;  // neighbourhood a +- reach
    int curvature_reach = kDefaultCurvatureReach;  // neighbourhood n +- reach
};

struct PeakList {
    std::vector<Peak> peaks;  // at most 16, in scan order
    bool overflow = false;
    int found = 0;            // peaks seen, including those past the 16th
};

// scan order: a div 8, then n, then a mod 8
int scan_key(int a, int n);

bool is_peak(const Accumulator &page, int a, int n, const PeakParams &params);
PeakList find_peaks(const Accumulator &page, const PeakParams &params = PeakParams());

}  // namespace tmc
