#pragma once
#include <string>
#include <vector>

#include "common.hpp"
#include "vote.hpp"

namespace tmc {

constexpr int kDefaultThreshold = 30;
constexpr int kDefaultAngleReach = 6;
constexpr int kDefaultCurvatureReach = 4;

// reset values of the four threshold registers, rows a track must cross in the quadrant
constexpr int kQuadrantThresholds[kQuadrants] = {30, 32, 33, 33};

struct PeakParams {
    int threshold = kDefaultThreshold;
    bool quadrant_registers = true;  // false: one threshold for every quadrant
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

// "30,32,33,33" for the quadrant registers, or the single threshold
std::string threshold_text(const PeakParams &params);

// the parameters a quadrant's peak finder runs with
PeakParams quadrant_peak_params(const PeakParams &params, int quadrant);

bool is_peak(const Accumulator &page, int a, int n, const PeakParams &params);
PeakList find_peaks(const Accumulator &page, const PeakParams &params = PeakParams());

}  // namespace tmc
