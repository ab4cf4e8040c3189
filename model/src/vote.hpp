#pragma once
#include <cstdint>
#include <vector>

#include "common.hpp"

namespace tmc {

// per-cluster terms of the vote arithmetic, every step kept for the testbench
struct ClusterTerms {
    bool valid = false;  // row in the quadrant and pad on the row
    int32_t yp = 0;
    int32_t t = 0;
    int32_t t2 = 0;
    int32_t t3 = 0;
    int32_t phi = 0;
    int32_t J = 0;
    int32_t c = 0;
    int32_t s = 0;
};

ClusterTerms cluster_terms(const Cluster &cluster, int quadrant);

// curvature bin voted in angle bin a, or -1 for no vote
int vote_bin(const ClusterTerms &terms, int a);

// all 64 votes, votes[a] = n or -1
void cluster_votes(const ClusterTerms &terms, int16_t votes[kAngleBins]);

// one page, index a * 128 + n
using Accumulator = std::vector<uint16_t>;

inline int cell_index(int a, int n) { return a * kCurvatureBins + n; }

Accumulator fill_accumulator(const QuadrantEvent &event);
void fill_accumulator(const QuadrantEvent &event, Accumulator &page);

// bank and address of a cell
inline int cell_bank(int a) { return a % kBanks; }
inline int cell_address(int a, int n) { return (a / kBanks) * kCurvatureBins + n; }

}  // namespace tmc
