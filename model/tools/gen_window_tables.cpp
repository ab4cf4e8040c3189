#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "common.hpp"
#include "geometry.hpp"
#include "windows.hpp"

using namespace tmc;

namespace {

constexpr int kWordsPerIndex = 8;
constexpr int kTableWords = 2 * 64 * kWordsPerIndex;
constexpr int kDeltasPerWord = 6;
constexpr uint32_t kWordMask = 0x3ffff;

// TA without the row's centre offset, so that its second difference stays small
int32_t angle_term(const WindowTables &t, int quadrant, int local, int a) {
    return t.TA[local][a] - 8 * npads(first_row(quadrant) + local);
}

int32_t value(const WindowTables &t, int quadrant, int table, int index, int local) {
    if (table == 0) return angle_term(t, quadrant, local, index);
    return t.TK[local][64 + index];
}

bool encode(int quadrant, std::vector<uint32_t> &words, std::vector<uint32_t> &rows) {
    const WindowTables &t = window_tables(quadrant);
    words.assign(kTableWords, 0);
    bool ok = true;

    for (int table = 0; table < 2; ++table) {
        for (int index = 0; index < 64; ++index) {
            uint32_t *w = &words[(table * 64 + index) * kWordsPerIndex];
            int32_t start = value(t, quadrant, table, index, 0);
            int32_t step = value(t, quadrant, table, index, 1) - start;
            if (start < -(1 << 17) || start >= (1 << 17) || step < -(1 << 17) || step >= (1 << 17)) {
                std::fprintf(stderr, "gen_window_tables: q%d table %d index %d: start or step out of range\n",
                             quadrant, table, index);
                ok = false;
            }
            w[0] = uint32_t(start) & kWordMask;
            w[1] = uint32_t(step) & kWordMask;
            for (int local = 2; local < kRowsPerQuadrant; ++local) {
                int32_t bend = value(t, quadrant, table, index, local) -
                               2 * value(t, quadrant, table, index, local - 1) +
                               value(t, quadrant, table, index, local - 2);
                if (bend < -4 || bend > 3) {
                    std::fprintf(stderr,
                                 "gen_window_tables: q%d table %d index %d row %d: second difference %d "
                                 "does not fit 3 bits\n",
                                 quadrant, table, index, local, bend);
                    ok = false;
                }
                int k = local - 2;
                w[2 + k / kDeltasPerWord] |= (uint32_t(bend) & 7u) << (3 * (k % kDeltasPerWord));
            }
        }
    }

    // the curvature table is stored for n >= 64 only
    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        for (int n = 0; n < 64; ++n) {
            if (t.TK[local][n] != -t.TK[local][127 - n]) {
                std::fprintf(stderr, "gen_window_tables: q%d row %d: TK[%d] is not -TK[%d]\n", quadrant, local,
                             n, 127 - n);
                ok = false;
            }
        }
    }

    rows.assign(kRowsPerQuadrant, 0);
    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        int offset = 8 * npads(first_row(quadrant) + local);
        if (offset >= (1 << 11) || t.H[local] < 0 || t.H[local] >= (1 << 7)) {
            std::fprintf(stderr, "gen_window_tables: q%d row %d: row entry out of range\n", quadrant, local);
            ok = false;
        }
        rows[local] = (uint32_t(offset) << 7) | uint32_t(t.H[local]);
    }
    return ok;
}

int32_t signed_field(uint32_t word, int bits) {
    int32_t v = int32_t(word & ((1u << bits) - 1));
    return v >= (1 << (bits - 1)) ? v - (1 << bits) : v;
}

// walk the rows as the window stage does and compare every entry with the model
int decode_errors(int quadrant, const std::vector<uint32_t> &words, const std::vector<uint32_t> &rows) {
    const WindowTables &t = window_tables(quadrant);
    int errors = 0;
    for (int table = 0; table < 2; ++table) {
        for (int index = 0; index < 64; ++index) {
            const uint32_t *w = &words[(table * 64 + index) * kWordsPerIndex];
            int32_t current = signed_field(w[0], 18);
            int32_t step = signed_field(w[1], 18);
            for (int local = 0; local < kRowsPerQuadrant; ++local) {
                if (local == 1) current += step;
                if (local >= 2) {
                    int k = local - 2;
                    step += signed_field(w[2 + k / kDeltasPerWord] >> (3 * (k % kDeltasPerWord)), 3);
                    current += step;
                }

                // the window stage keeps the value in 14 bits and the step in 9, both signed
                if (current < -8192 || current > 8191 || step < -256 || step > 255) {
                    if (errors++ < 8)
                        std::fprintf(stderr, "gen_window_tables: q%d table %d index %d row %d: value %d or step %d "
                                     "too wide\n", quadrant, table, index, local, current, step);
                }
                int offset = int(rows[local] >> 7);
                bool good;
                if (table == 0) {
                    good = current + offset == t.TA[local][index];
                } else {
                    good = current == t.TK[local][64 + index] && -current == t.TK[local][63 - index];
                }
                if (!good && errors++ < 8)
                    std::fprintf(stderr, "gen_window_tables: q%d table %d index %d row %d does not match\n",
                                 quadrant, table, index, local);
            }
        }
    }
    for (int local = 0; local < kRowsPerQuadrant; ++local) {
        if (int32_t(rows[local] & 0x7f) != t.H[local] ||
            int(rows[local] >> 7) != 8 * npads(first_row(quadrant) + local)) {
            if (errors++ < 8) std::fprintf(stderr, "gen_window_tables: q%d row %d: H or offset wrong\n", quadrant, local);
        }
    }
    return errors;
}

std::string table_path(const std::string &dir, const char *stem, int quadrant) {
    return dir + "/" + stem + "_q" + std::to_string(quadrant) + ".mem";
}

bool write_mem(const std::string &path, const std::vector<uint32_t> &words) {
    std::ofstream out(path);
    if (!out) return false;
    out << "// generated by model/tools/gen_window_tables.cpp, do not edit\n";
    char line[16];
    for (uint32_t w : words) {
        std::snprintf(line, sizeof line, "%05x\n", w);
        out << line;
    }
    return bool(out);
}

bool read_mem(const std::string &path, std::vector<uint32_t> &words, size_t expected) {
    std::ifstream in(path);
    if (!in) {
        std::fprintf(stderr, "gen_window_tables: cannot read %s\n", path.c_str());
        return false;
    }
    words.clear();
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        if (line.rfind("//", 0) == 0) continue;
        char *end = nullptr;
        unsigned long v = std::strtoul(line.c_str(), &end, 16);
        if (line.empty() || *end != '\0' || v > kWordMask) {
            std::fprintf(stderr, "gen_window_tables: %s:%d: unparsed line\n", path.c_str(), number);
            return false;
        }
        words.push_back(uint32_t(v));
    }
    if (words.size() != expected) {
        std::fprintf(stderr, "gen_window_tables: %s: %zu words, expected %zu\n", path.c_str(), words.size(),
                     expected);
        return false;
    }
    return true;
}

}  // namespace

int main(int argc, char **argv) {
    if (argc != 3 || (std::strcmp(argv[1], "--write") != 0 && std::strcmp(argv[1], "--check") != 0)) {
        std::fprintf(stderr, "usage: gen_window_tables --write|--check DIR\n");
        return 2;
    }
    bool writing = std::strcmp(argv[1], "--write") == 0;
    std::string dir = argv[2];
    int failed = 0;

    for (int q = 0; q < kQuadrants; ++q) {
        std::vector<uint32_t> words, rows;
        if (!encode(q, words, rows)) {
            ++failed;
            continue;
        }
        if (decode_errors(q, words, rows) != 0) {
            ++failed;
            continue;
        }
        if (writing) {
            if (!write_mem(table_path(dir, "window", q), words) || !write_mem(table_path(dir, "rows", q), rows)) {
                std::fprintf(stderr, "gen_window_tables: cannot write tables of q%d in %s\n", q, dir.c_str());
                ++failed;
            }
            continue;
        }

        std::vector<uint32_t> stored_words, stored_rows;
        bool readable = read_mem(table_path(dir, "window", q), stored_words, words.size()) &&
                        read_mem(table_path(dir, "rows", q), stored_rows, rows.size());
        if (!readable || stored_words != words || stored_rows != rows ||
            decode_errors(q, stored_words, stored_rows) != 0) {
            std::printf("q%d: FAIL\n", q);
            ++failed;
        } else {
            std::printf("q%d: tables match the model\n", q);
        }
    }

    std::printf("gen_window_tables: %d passed, %d failed\n", kQuadrants - failed, failed);
    return failed == 0 ? 0 : 1;
}
