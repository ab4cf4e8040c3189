#include <cmath>
#include <string>
#include <vector>

#include "check.hpp"
#include "geometry.hpp"
#include "peaks.hpp"
#include "vote.hpp"
#include "windows.hpp"

using namespace tmc;
using tmc_test::check;

namespace {

Cluster make_cluster(int row, int pad) {
    Cluster c;
    c.row = uint8_t(row);
    c.pad = uint16_t(pad);
    return c;
}

void test_tables() {
    check(row_radius_mm(0) == 850.0 && row_radius_mm(151) == 2360.0, "row radii");
    check(npads(0) == 48, "npads row 0");
    check(npads(37) == 70, "npads row 37");
    check(npads(38) == 72, "npads row 38");
    check(npads(151) == 138, "npads row 151");
    check(table_g(0) == 7402, "G row 0");
    check(table_g(151) == 2666, "G row 151");
    check(table_a(0) == 48188, "A row 0");
    check(table_a(151) == 17356, "A row 151");
    check(table_s(-128) == -15710, "S -128");
    check(table_s(127) == 15597, "S 127");
    check(table_s(0) == 0 && table_s(1) == 128 && table_s(-1) == -128, "S near zero");
    check(quadrant_of_row(37) == 0 && quadrant_of_row(38) == 1 && quadrant_of_row(151) == 3, "quadrant of row");
    check(local_row(151) == 37 && local_row(76) == 0 && first_row(2) == 76, "local row");
}

void test_vote() {
    // row 0, five pads right of the center: yp 80, t 80 * 7402 >> 8 = 2313
    ClusterTerms t = cluster_terms(make_cluster(0, 464), 0);
    check(t.valid, "vote terms valid");
    check(t.yp == 80 && t.t == 2313 && t.t2 == 81 && t.t3 == 2, "vote t, t2, t3");
    check(t.phi == 2313 && t.J == 9 && t.c == 65496 && t.s == 48158, "vote phi, J, c, s");

    // a = 0: m = 72, S = 9095, 48158 * 9095 >> 23 = 52, n = 116
    check(vote_bin(t, 0) == 116, "vote a 0");
    check(vote_bin(t, 36) == 64, "vote a 36");
    check(vote_bin(t, 63) == 24, "vote a 63");

    ClusterTerms left = cluster_terms(make_cluster(0, 300), 0);
    check(left.t == -2429 && left.t3 == -4 && left.phi == -2425 && left.J == -10, "vote negative side");
    check(vote_bin(left, 0) == 102 && vote_bin(left, 63) == 11, "vote negative side bins");

    ClusterTerms outer = cluster_terms(make_cluster(151, 1749), 3);
    check(outer.t == 6717 && outer.phi == 6695 && outer.J == 26 && outer.s == 17264, "vote row 151 terms");
    check(vote_bin(outer, 0) == 86 && vote_bin(outer, 63) == 54, "vote row 151 bins");

    ClusterTerms edge = cluster_terms(make_cluster(100, 0), 2);
    check(edge.t == -11479 && edge.t3 == -353 && edge.phi == -11359 && edge.J == -45, "vote left edge");

    check(!cluster_terms(make_cluster(40, 464), 0).valid, "row outside quadrant casts no vote");
    check(!cluster_terms(make_cluster(0, 16 * 48 + 1), 0).valid, "pad past the row casts no vote");
    check(cluster_terms(make_cluster(0, 16 * 48), 0).valid, "pad at the right edge votes");

    QuadrantEvent event;
    event.quadrant = 0;
    event.clusters = {make_cluster(0, 464), make_cluster(0, 464), make_cluster(0, 300)};
    Accumulator page = fill_accumulator(event);
    long total = 0;
    for (uint16_t v : page) total += v;
    check(total == 2 * 64, "a repeated cluster on one row adds no vote");
    check(page[cell_index(0, 116)] == 1 && page[cell_index(0, 102)] == 1, "accumulator cells");

    // a cell counts the distinct rows that voted for it
    event.clusters = {make_cluster(0, 464), make_cluster(1, 464), make_cluster(1, 470), make_cluster(0, 464)};
    page = fill_accumulator(event);
    std::vector<std::vector<bool>> rows_seen(kAngleBins * kCurvatureBins, std::vector<bool>(kRowsPerQuadrant, false));
    for (const Cluster &cluster : event.clusters) {
        ClusterTerms terms = cluster_terms(cluster, 0);
        for (int a = 0; a < kAngleBins; ++a) {
            int n = vote_bin(terms, a);
            if (n >= 0) rows_seen[cell_index(a, n)][cluster.row] = true;
        }
    }
    bool rows_match = true;
    for (int cell = 0; cell < kAngleBins * kCurvatureBins; ++cell) {
        int rows = 0;
        for (bool seen : rows_seen[cell]) rows += seen;
        rows_match = rows_match && page[cell] == rows;
    }
    check(rows_match, "cell count equals distinct rows");
    check(cell_bank(13) == 5 && cell_address(13, 7) == 135, "bank and address");
}

Accumulator empty_page() { return Accumulator(kAngleBins * kCurvatureBins, 0); }

void test_peaks() {
    PeakParams p;

    // tie: the smaller key wins
    Accumulator page = empty_page();
    page[cell_index(10, 20)] = 30;
    page[cell_index(10, 21)] = 30;
    page[cell_index(11, 20)] = 30;
    PeakList list = find_peaks(page, p);
    check(list.found == 1 && list.peaks[0].angle == 10 && list.peaks[0].curvature == 20, "tie goes to smaller key");

    // plateau: one peak, at its smallest key
    page = empty_page();
    for (int a = 30; a < 33; ++a)
        for (int n = 60; n < 63; ++n) page[cell_index(a, n)] = 40;
    list = find_peaks(page, p);
    check(list.found == 1 && list.peaks[0].angle == 30 && list.peaks[0].curvature == 60, "plateau gives one peak");

    // a larger neighbour at the reach suppresses, one past it does not
    page = empty_page();
    page[cell_index(20, 50)] = 30;
    page[cell_index(26, 54)] = 31;
    check(!is_peak(page, 20, 50, p), "neighbour at the reach suppresses");
    page[cell_index(26, 54)] = 0;
    page[cell_index(27, 50)] = 31;
    page[cell_index(20, 55)] = 31;
    check(is_peak(page, 20, 50, p), "cell past the reach does not suppress");

    // threshold
    page = empty_page();
    page[cell_index(5, 5)] = uint16_t(kDefaultThreshold - 1);
    page[cell_index(40, 100)] = uint16_t(kDefaultThreshold);
    list = find_peaks(page, p);
    check(list.found == 1 && list.peaks[0].angle == 40, "threshold");

    // threshold registers per quadrant, or one threshold for all
    check(quadrant_peak_params(PeakParams(), 0).threshold == 30 &&
              quadrant_peak_params(PeakParams(), 3).threshold == 33,
          "quadrant threshold registers");
    PeakParams single;
    single.threshold = 27;
    single.quadrant_registers = false;
    check(quadrant_peak_params(single, 2).threshold == 27, "single threshold overrides the registers");

    // corner cell, outside counts as zero
    page = empty_page();
    page[cell_index(0, 0)] = uint16_t(kDefaultThreshold + 1);
    page[cell_index(63, 127)] = uint16_t(kDefaultThreshold + 1);
    list = find_peaks(page, p);
    check(list.found == 2, "corner cells");

    // scan order: a div 8, then n, then a mod 8
    page = empty_page();
    page[cell_index(9, 5)] = 30;
    page[cell_index(0, 60)] = 30;
    page[cell_index(7, 10)] = 30;
    list = find_peaks(page, p);
    check(list.found == 3 && list.peaks[0].angle == 7 && list.peaks[1].angle == 0 && list.peaks[2].angle == 9,
          "scan order");
    check(list.peaks[0].word() == ((7 << 7) | 10), "peak word");

    // sixteen isolated peaks, then a seventeenth
    page = empty_page();
    std::vector<std::pair<int, int>> cells;
    for (int i = 0; i < 17; ++i) cells.push_back({(i % 4) * 16 + 2, (i / 4) * 25 + 3});
    for (int i = 0; i < 16; ++i) page[cell_index(cells[i].first, cells[i].second)] = uint16_t(30 + i);
    list = find_peaks(page, p);
    check(list.found == 16 && !list.overflow && list.peaks.size() == 16, "sixteen peaks fit");
    page[cell_index(cells[16].first, cells[16].second)] = 50;
    list = find_peaks(page, p);
    check(list.found == 17 && list.overflow && list.peaks.size() == 16, "seventeenth peak overflows");
}

// clusters of a circle through the origin at the center of a cell
std::vector<Cluster> synthetic_track(int quadrant, double phi0, double kappa) {
    std::vector<Cluster> out;
    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        int row = first_row(quadrant) + local;
        double radius = row_radius_mm(row);
        double phi = phi0;
        for (int i = 0; i < 20; ++i) phi = phi0 + std::asin(kappa * radius / std::cos(phi) / 2000.0);
        double pad = y_mm_to_pad(row, radius * std::tan(phi));
        out.push_back(make_cluster(row, int(std::lround(pad * 16))));
    }
    return out;
}

void test_windows() {
    bool widths = true;
    for (int q = 0; q < kQuadrants; ++q) {
        const WindowTables &t = window_tables(q);
        for (int r = 0; r < kRowsPerQuadrant; ++r) {
            for (int a = 0; a < kAngleBins; ++a) widths = widths && std::abs(t.TA[r][a]) < 4096;
            for (int n = 0; n < kCurvatureBins; ++n) widths = widths && std::abs(t.TK[r][n]) < 8192;
            widths = widths && t.H[r] > 0 && t.H[r] < 256;
        }
    }
    check(widths, "table values fit TA 13, TK 14, H 8 bits");
    check(window_tables(0).H[0] == 13 && window_tables(3).H[37] == 67, "H at the corners");
    check(window_tables(0).TA[0][32] == 397 && window_tables(3).TK[37][64] == 47, "TA and TK at the centre");
    check(window_tables(3).TA[37][0] == -444 && window_tables(3).TK[37][0] == -7692 &&
              window_tables(3).TK[37][127] == 7692,
          "TA and TK at the edges");

    // a clean track leaves a ridge of equal counts, so the tie rule may pick another cell of it
    int cases[][3] = {{0, 20, 70}, {1, 40, 50}, {2, 33, 64}, {3, 10, 80}, {3, 36, 60}};
    for (auto &c : cases) {
        int q = c[0], a = c[1], n = c[2];
        QuadrantEvent event;
        event.quadrant = q;
        event.clusters = synthetic_track(q, angle_bin_center(a) + 1.0 / 512, curvature_bin_center(n));
        Accumulator page = fill_accumulator(event);
        PeakList list = find_peaks(page);
        std::string name = "track q" + std::to_string(q) + " a" + std::to_string(a) + " n" + std::to_string(n);
        check(page[cell_index(a, n)] == kRowsPerQuadrant, name + " cell holds every vote");
        check(list.found == 1, name + " one peak");
        if (list.found < 1) continue;
        auto windows = peak_windows(q, list.peaks[0], 0);
        int inside = 0;
        for (const Cluster &cluster : event.clusters)
            inside += in_window(windows[local_row(cluster.row)], cluster.pad);
        check(inside == kRowsPerQuadrant, name + " clusters inside windows");
        Cluster off = event.clusters[19];
        off.pad = uint16_t(off.pad + 2 * window_tables(q).H[19] + 1);
        check(!in_window(windows[19], off.pad), name + " shifted cluster outside");
    }
    {
        QuadrantEvent event;
        event.quadrant = 0;
        event.clusters = synthetic_track(0, angle_bin_center(20) + 1.0 / 512, curvature_bin_center(70));
        PeakList list = find_peaks(fill_accumulator(event));
        check(list.found == 1 && list.peaks[0].angle == 20 && list.peaks[0].curvature == 70, "track q0 exact peak");
    }

    RowWindows rows = row_windows(1, {Peak{3, 4, 30}, Peak{60, 100, 30}});
    check(rows.rows[5].size() == 2 && rows.rows[5][1].lo == peak_window(1, 5, 60, 100).lo, "windows stored by row");
}

}  // namespace

int main() {
    test_tables();
    test_vote();
    test_peaks();
    test_windows();
    return tmc_test::finish("test_core");
}
