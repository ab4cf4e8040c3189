#include "vote.hpp"

#include "geometry.hpp"

namespace tmc {

ClusterTerms cluster_terms(const Cluster &cluster, int quadrant) {
    ClusterTerms terms;
    int row = cluster.row;
    if (row >= kRows || quadrant_of_row(row) != quadrant) return terms;
    int32_t half = 16 * npads(row) / 2;
    if (int32_t(cluster.pad) > 2 * half) return terms;
    terms.valid = true;

    // tan, atan and cos in Q16
    terms.yp = int32_t(cluster.pad) - half;
    terms.t = (terms.yp * table_g(row)) >> 8;
    terms.t2 = int32_t((int64_t(terms.t) * terms.t) >> 16);
    terms.t3 = int32_t((int64_t(terms.t2) * terms.t) >> 16);
    int32_t t3 = terms.t3;
    terms.phi = terms.t - ((t3 >> 2) + (t3 >> 4) + (t3 >> 6) + (t3 >> 8));
    terms.J = terms.phi >> 8;
    terms.c = 65536 - (terms.t2 >> 1);

    terms.s = int32_t((int64_t(table_a(row)) * terms.c) >> 16);
    return terms;
}

int vote_bin(const ClusterTerms &terms, int a) {
    if (!terms.valid) return -1;
    int m = terms.J + 63 - 2 * a;
    if (m < -128 || m > 127) return -1;
    int64_t product = int64_t(terms.s) * table_s(m);
    int64_t n = (product >> 23) + 64;
    if (n < 0 || n >= kCurvatureBins) return -1;
    return int(n);
}

void cluster_votes(const ClusterTerms &terms, int16_t votes[kAngleBins]) {
    for (int a = 0; a < kAngleBins; ++a) votes[a] = int16_t(vote_bin(terms, a));
}

void fill_accumulator(const QuadrantEvent &event, Accumulator &page) {
    page.assign(kAngleBins * kCurvatureBins, 0);
    std::vector<uint8_t> row_tag(kAngleBins * kCurvatureBins, 0);
    int16_t votes[kAngleBins];
    for (const Cluster &cluster : event.clusters) {
        cluster_votes(cluster_terms(cluster, event.quadrant), votes);

        // one vote per cell and row: a cell counts rows, so a curler or a blob of clusters
        // on few rows cannot build a peak
        uint8_t tag = uint8_t(local_row(cluster.row) + 1);
        for (int a = 0; a < kAngleBins; ++a) {
            if (votes[a] < 0) continue;
            int cell = cell_index(a, votes[a]);
            if (row_tag[cell] == tag) continue;
            row_tag[cell] = tag;
            ++page[cell];
        }
    }
}

Accumulator fill_accumulator(const QuadrantEvent &event) {
    Accumulator page;
    fill_accumulator(event, page);
    return page;
}

}  // namespace tmc
