#pragma once
#include <cstdio>
#include <string>

namespace tmc_test {

struct Tally {
    int passed = 0;
    int failed = 0;
};

inline Tally &tally() {
    static Tally t;
    return t;
}

inline void check(bool ok, const std::string &what) {
    if (ok) {
        tally().passed++;
    } else {
        tally().failed++;
        std::printf("FAIL: %s\n", what.c_str());
    }
}

inline int finish(const char *suite) {
    std::printf("%s: %d passed, %d failed\n", suite, tally().passed, tally().failed);
    return tally().failed == 0 && tally().passed > 0 ? 0 : 1;
}

}  // namespace tmc_test
