#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "builder.hpp"
#include "variant_b.hpp"

using namespace tmc;

namespace {

// largest B fragment payload, 1,024 clusters and 16 peaks
constexpr int kMaxPayload = 2056;

struct Action {
    uint64_t time = 0;
    char kind = 0;
    int quadrant = 0;
    int value = 0;
    std::string text;
    std::vector<uint32_t> words;
};

struct Window {
    uint32_t first = 0;
    uint32_t last = 0;
};

class Case {
public:
    Case(const std::string &name, uint32_t timeout, int threshold, uint64_t seed)
        : name_(name), timeout_(timeout), threshold_(threshold), random_(seed) {}

    // fragment offered at time, payload random, type and flags as given
    uint64_t fragment(uint64_t time, int quadrant, uint32_t event, int payload, uint32_t flags = 0,
                      uint32_t type = kFragmentBSelected) {
        Action action;
        action.time = time;
        action.kind = 'F';
        action.quadrant = quadrant;
        action.words = {fragment_word0(type, quadrant, flags, uint32_t(payload)), event};
        for (int i = 0; i < payload; ++i) action.words.push_back(uint32_t(random_()));
        actions_.push_back(action);
        return time + action.words.size();
    }

    // one event on every quadrant, quadrant q offered at time + skew[q]
    uint64_t event(uint64_t time, uint32_t event, std::array<int, 4> payload,
                   std::array<int, 4> skew = {0, 0, 0, 0}) {
        uint64_t end = time;
        for (int q = 0; q < kQuadrants; ++q) {
            if (payload[q] < 0) continue;
            end = std::max(end, fragment(time + skew[q], q, event, payload[q]));
        }
        return end;
    }

    void add(uint64_t time, char kind, int quadrant = 0, int value = 0, const std::string &text = "") {
        Action action;
        action.time = time;
        action.kind = kind;
        action.quadrant = quadrant;
        action.value = value;
        action.text = text;
        actions_.push_back(action);
    }

    // ring busy as the model must see it, checked by a probe in the testbench
    void ring_busy(uint64_t time, bool held) { ring_busy_.push_back({time, held}); }
    void window(uint32_t first, uint32_t last) { windows_.push_back({first, last}); }
    int random_payload(int limit) { return int(random_() % uint64_t(limit + 1)); }

    bool write(const std::string &directory) const;
    uint32_t timeout() const { return timeout_; }

    uint64_t end = 0;

private:
    std::string name_;
    uint32_t timeout_;
    int threshold_;
    std::mt19937_64 random_;
    std::vector<Action> actions_;
    std::vector<std::pair<uint64_t, bool>> ring_busy_;
    std::vector<Window> windows_;
};

bool Case::write(const std::string &directory) const {
    std::vector<Action> actions = actions_;
    std::stable_sort(actions.begin(), actions.end(),
                     [](const Action &a, const Action &b) { return a.time < b.time; });

    std::string base = directory + "/" + name_;
    FILE *stimulus = std::fopen((base + ".stim").c_str(), "w");
    FILE *expect = std::fopen((base + ".expect").c_str(), "w");
    if (!stimulus || !expect) {
        std::fprintf(stderr, "builder_vectors: cannot write %s\n", base.c_str());
        return false;
    }

    // stimulus
    std::fprintf(stimulus, "T %u %d\n", timeout_, threshold_);
    for (const Window &window : windows_) std::fprintf(stimulus, "W %08x %08x\n", window.first, window.last);
    for (const Action &action : actions) {
        std::fprintf(stimulus, "%c %llu", action.kind, (unsigned long long)action.time);
        switch (action.kind) {
        case 'F':
            std::fprintf(stimulus, " %d %zu", action.quadrant, action.words.size());
            for (uint32_t word : action.words) std::fprintf(stimulus, " %08x", word);
            break;
        case 'A':
        case 'B':
        case 'J':
            std::fprintf(stimulus, " %d %x", action.quadrant, unsigned(action.value));
            break;
        case 'M':
        case 'P':
        case 'H':
        case 'K':
            std::fprintf(stimulus, " %d", action.quadrant);
            break;
        case 'R':
        case 'X':
        case 'S':
        case 'U':
            std::fprintf(stimulus, " %d", action.value);
            break;
        case 'C':
            std::fprintf(stimulus, " %s %d", action.text.c_str(), action.value);
            break;
        default:
            break;
        }
        std::fprintf(stimulus, "\n");
    }
    std::fprintf(stimulus, "E %llu\n", (unsigned long long)end);
    std::fclose(stimulus);

    // model on the same sequence, time in core cycles
    BuilderConfig config;
    config.variant = kVariantCodeB;
    config.timeout = timeout_;
    EventBuilder builder(config);
    std::array<bool, kQuadrants> held = {false, false, false, false};
    bool ring = false;
    size_t next_busy = 0;
    auto apply_busy = [&](uint64_t time) {
        for (int q = 0; q < kQuadrants; ++q) builder.busy(time, q, held[q] || ring);
    };
    auto ring_until = [&](uint64_t time) {
        while (next_busy < ring_busy_.size() && ring_busy_[next_busy].first <= time) {
            ring = ring_busy_[next_busy].second;
            apply_busy(ring_busy_[next_busy].first);
            ++next_busy;
        }
    };

    for (const Action &action : actions) {
        ring_until(action.time);
        switch (action.kind) {
        case 'F':
            builder.fragment(action.time, action.quadrant, action.words);
            break;
        case 'M':
            builder.link_down(action.time, action.quadrant);
            break;
        case 'P':
            builder.relock(action.time, action.quadrant);
            break;
        case 'A':
            builder.link_active(action.time, action.quadrant, action.value != 0);
            break;
        case 'H':
            builder.header_taken(action.time, action.quadrant);
            break;
        case 'K':
            builder.marker_taken(action.time, action.quadrant);
            break;
        case 'B':
            held[action.quadrant] = action.value != 0;
            apply_busy(action.time);
            break;
        case 'R':
            builder.core_reset(action.time);
            break;
        default:
            break;
        }
    }
    ring_until(end);
    builder.advance(end);

    auto records = builder.take_records();
    for (const auto &record : records) {
        bool abort = record[2] & kRecordAbort;
        std::fprintf(expect, "R %zu %d", record.size(), abort ? 1 : 0);
        for (uint32_t word : record) std::fprintf(expect, " %08x", word);
        std::fprintf(expect, "\n");
    }
    const BuilderCounters &counters = builder.counters();
    uint64_t missing = counters.timeouts + counters.link_down + counters.skipped;
    std::fprintf(expect, "N %llu %llu %llu\n", (unsigned long long)counters.late, (unsigned long long)missing,
                 (unsigned long long)counters.aborted);
    std::fclose(expect);

    std::printf("%-14s %4zu records, %3llu aborted, %3llu late, %3llu timeouts, %3llu link down, %3llu skipped\n",
                name_.c_str(), records.size(), (unsigned long long)counters.aborted,
                (unsigned long long)counters.late, (unsigned long long)counters.timeouts,
                (unsigned long long)counters.link_down, (unsigned long long)counters.skipped);
    return true;
}

std::array<int, 4> payloads(Case &c, int limit) {
    return {c.random_payload(limit), c.random_payload(limit), c.random_payload(limit), c.random_payload(limit)};
}

// four quadrants in order, one maximum record, enough words to wrap the test ring twice
Case ordered() {
    Case c("ordered", kDefaultFragmentTimeout, 12, 1);
    uint64_t time = 0;
    for (uint32_t e = 0; e < 48; ++e) {
        uint32_t event = 0x100 + e;
        if (e == 20)
            time = c.event(time, event, {kMaxPayload, kMaxPayload, kMaxPayload, kMaxPayload});
        else if (e % 8 == 5)
            time = c.event(time, event, {0, 0, 0, 0});
        else
            time = c.event(time, event, payloads(c, 700));
        time += 200;
    }
    c.end = time + 60000;
    return c;
}

// quadrants out of order and skewed, event numbers wrapping through zero
Case skewed() {
    Case c("skewed", kDefaultFragmentTimeout, 12, 2);
    std::mt19937_64 random(22);
    uint64_t time = 0;
    for (uint32_t e = 0; e < 32; ++e) {
        std::array<int, 4> skew;
        for (int &s : skew) s = int(random() % 3000);
        c.event(time, 0xfffffff0u + e, payloads(c, 300), skew);
        time += 4000;
    }
    c.end = time + 20000;
    return c;
}

// timeout with the link free, held off by its own busy, not held by busy elsewhere, late and skipped
Case timeout() {
    const uint32_t limit = 3000;
    Case c("timeout", limit, 12, 3);
    uint64_t t = 0;
    uint32_t e = 0x40;

    c.event(t, e++, {40, 41, 42, 43});
    t += 10000;

    // quadrant 2 never sends, its link is free
    c.event(t, e++, {10, 11, -1, 13});
    t += 10000;

    // quadrant 1 held busy past the timeout, then sends
    c.add(t - 1000, 'B', 1, 1);
    c.event(t, e, {20, -1, 22, 23});
    c.fragment(t + 7000, 1, e++, 21);
    c.add(t + 8000, 'B', 1, 0);
    t += 10000;

    // quadrant 1 busy does not hold quadrant 0
    c.add(t - 1000, 'B', 1, 1);
    c.event(t, e++, {-1, 31, 32, 33});
    c.add(t + 6000, 'B', 1, 0);
    t += 10000;

    // in time by 500 cycles, then late by 500 cycles
    c.event(t, e, {1, 2, 3, -1});
    c.fragment(t + limit - 500, 3, e++, 4);
    t += 10000;
    c.event(t, e, {5, 6, 7, -1});
    c.fragment(t + limit + 500, 3, e++, 8);
    t += 10000;
    for (int i = 0; i < 3; ++i) {
        c.event(t, e++, payloads(c, 60));
        t += 10000;
    }

    // quadrant 0 skips an event
    uint32_t skipped = e++;
    c.event(t, skipped, {-1, 50, 51, 52});
    c.fragment(t + 500, 0, e, 53);
    c.event(t + 1000, e++, {-1, 54, 55, 56});
    t += 10000;

    // busy pauses the count, 2,500 cycles held inside a 5,000-cycle wait
    c.event(t, e, {60, 61, -1, 63});
    c.add(t + 1000, 'B', 2, 1);
    c.add(t + 3500, 'B', 2, 0);
    c.fragment(t + 5000, 2, e++, 62);
    t += 10000;
    c.event(t, e++, {70, 71, 72, 73});
    c.end = t + 10000;
    return c;
}

// link-down marker behind a complete fragment, relock, relock before the marker lands
Case link_down() {
    Case c("link_down", kDefaultFragmentTimeout, 12, 4);
    uint32_t e = 0x200;

    c.event(0, e++, {30, 31, 32, 33});

    // quadrant 2 is cut after its header, the marker trails the fragment
    c.add(4900, 'H', 2);
    c.event(5000, e, {34, 35, -1, 36});
    c.add(5300, 'K', 2);
    c.fragment(5600, 2, e++, 20, kFragmentLinkCut);
    c.add(6200, 'M', 2);

    // missing at once, no timeout
    c.event(10000, e++, {40, 41, -1, 43});
    c.event(15000, e++, {44, 45, -1, 47});

    // relock, the marker and then the header in the pipeline make the merge wait
    c.add(19800, 'K', 2);
    c.add(19850, 'P', 2);
    c.add(19900, 'H', 2);
    c.event(20000, e, {50, 51, -1, 53});
    c.fragment(22000, 2, e++, 52);
    c.event(25000, e++, {54, 55, 56, 57});

    // quadrant 0 lost while idle
    c.add(28000, 'K', 0);
    c.add(28300, 'M', 0);
    c.event(30000, e++, {-1, 60, 61, 62});
    c.event(35000, e++, {-1, 63, 64, 65});

    // quadrant 1 is lost and relocks before its link-down marker reaches the merge, quadrant 0 relocks
    c.add(39000, 'K', 1);
    c.add(39050, 'K', 1);
    c.add(39100, 'H', 1);
    c.add(39500, 'M', 1);
    c.add(39550, 'P', 1);
    c.add(39700, 'K', 0);
    c.add(39750, 'P', 0);
    c.add(39800, 'H', 0);
    c.event(40000, e, {70, -1, 72, 73});
    c.fragment(40500, 1, e++, 71);
    c.event(45000, e++, {74, 75, 76, 77});
    c.end = 55000;
    return c;
}

// Link 0 is lost and relocks while idle, and the next record opens before its front end starts
// (the no-relock-marker counterexample). Then the timer against a silent link and an active one,
// a loss while the record waits, and a down link whose relock marker is still in its link FIFO.
Case relock() {
    const uint32_t limit = 3000;
    Case c("relock", limit, 12, 10);
    uint32_t e = 0x800;
    c.event(0, e++, {20, 21, 22, 23});

    c.add(4000, 'M', 0);
    c.add(4500, 'P', 0);
    c.event(5000, e, {-1, 30, 31, 32});
    c.add(6000, 'H', 0);
    c.fragment(9000, 0, e++, 33);

    // a frame in progress holds the timer
    c.event(12000, e, {-1, 40, 41, 42});
    c.add(12500, 'A', 0, 1);
    c.add(17000, 'A', 0, 0);
    c.add(17010, 'H', 0);
    c.fragment(20000, 0, e++, 43);

    // silent past the timeout
    c.event(24000, e++, {-1, 50, 51, 52});

    // lost while the record waits, with busy holding the timer until the marker lands
    c.event(30000, e++, {-1, 60, 61, 62});
    c.add(30500, 'B', 0, 1);
    c.add(34000, 'M', 0);

    // down, with the relock marker and a frame already in the link FIFO
    c.add(41500, 'A', 0, 1);
    c.event(42000, e, {-1, 70, 71, 72});
    c.add(43000, 'B', 0, 0);
    c.add(44000, 'P', 0);
    c.add(44100, 'H', 0);
    c.add(44200, 'A', 0, 0);
    c.fragment(47000, 0, e++, 73);
    c.event(50000, e++, {80, 81, 82, 83});
    c.end = 60000;
    return c;
}

// core reset with a record open, idle, and inside a fragment
Case core_reset() {
    Case c("core_reset", kDefaultFragmentTimeout, 12, 5);
    uint32_t e = 0x300;
    for (int i = 0; i < 4; ++i) c.event(3000 * uint64_t(i), e++, payloads(c, 120));

    // quadrants 0 and 1 of the open record have crossed
    c.event(12000, e++, {100, 80, -1, -1});
    c.add(14000, 'R', 0, 32);
    c.add(14005, 'J', 2, 0x20000005);
    for (int i = 0; i < 6; ++i) c.event(14032 + 3000 * uint64_t(i), e++, payloads(c, 120));

    // idle, first word in the first cycle after the release
    c.add(31000, 'R', 0, 32);
    c.event(31032, e++, {9, 10, 11, 12});

    // reset while quadrant 0's fragment streams
    c.event(36000, e++, {1500, 1000, -1, -1});
    c.add(36300, 'R', 0, 32);
    for (int i = 0; i < 3; ++i) c.event(36332 + 3000 * uint64_t(i), e++, payloads(c, 120));
    c.end = 55000;
    return c;
}

// the quadrants that had not sent the open event send it after the reset
Case reset_restart() {
    Case c("reset_restart", kDefaultFragmentTimeout, 12, 6);
    uint32_t e = 0x400;
    c.event(0, e++, {10, 11, 12, 13});
    c.event(3000, e, {20, 21, -1, -1});
    c.add(5000, 'R', 0, 32);
    c.event(5032, e++, {-1, -1, 22, 23});
    for (int i = 0; i < 4; ++i) c.event(5500 + 3000 * uint64_t(i), e++, payloads(c, 60));
    c.end = 30000;
    return c;
}

// ring near its threshold with the reader stalled, a maximum record, and a full ring
Case ring() {
    Case c("ring", 4000, 8, 7);
    uint32_t e = 0x500;
    const std::array<int, 4> large = {500, 500, 500, 500};

    // nine records of 2,011 words pass the threshold of 16,384
    c.add(0, 'S', 0, 1);
    for (int i = 0; i < 9; ++i) c.event(2500 * uint64_t(i), e++, large);
    c.add(26000, 'C', 0, 1, "busy");
    c.ring_busy(26000, true);

    // quadrant 3 waits twice the timeout under ring busy
    c.event(26000, e, {20, 21, 22, -1});
    c.fragment(34000, 3, e++, 23);
    c.add(33000, 'C', 0, 1, "busy");
    c.add(36000, 'S', 0, 0);
    c.add(42000, 'C', 0, 0, "busy");
    c.ring_busy(42000, false);

    // just below the threshold, then one maximum record must close
    c.add(56000, 'S', 0, 1);
    for (int i = 0; i < 8; ++i) c.event(56000 + 2500 * uint64_t(i), e++, large);
    c.add(79000, 'C', 0, 0, "busy");
    c.event(79000, e++, {kMaxPayload, kMaxPayload, kMaxPayload, kMaxPayload});
    c.add(91000, 'C', 0, 1, "busy");
    c.add(91000, 'C', 0, 1, "closed");
    c.ring_busy(91000, true);

    // more than the ring holds, the writer must stall
    for (int i = 0; i < 7; ++i) c.event(91000 + 2500 * uint64_t(i), e++, large);
    c.add(111500, 'C', 0, 1, "full");
    c.add(113000, 'S', 0, 0);
    c.ring_busy(116000, false);
    c.end = 160000;
    return c;
}

// the transmitter holds the ring reader's output for longer than its buffer
Case transmit_stall() {
    Case c("transmit_stall", kDefaultFragmentTimeout, 12, 9);
    uint32_t e = 0x700;
    c.add(2000, 'U', 0, 1);
    c.add(30000, 'U', 0, 0);
    for (uint64_t t = 0; t <= 40000; t += 2000) c.event(t, e++, payloads(c, 500));
    c.end = 70000;
    return c;
}

// one maximum record of 8,235 words alone, then a pause; at an MTU of 9,000 its last datagram starts
// before the record's last short block is read
Case jumbo_tail() {
    Case c("jumbo_tail", kDefaultFragmentTimeout, 12, 10);
    c.event(0, 0x800, {kMaxPayload, kMaxPayload, kMaxPayload, kMaxPayload});
    c.end = 60000;
    return c;
}

// memory domain reset alone in mid-traffic
Case mem_reset() {
    Case c("mem_reset", kDefaultFragmentTimeout, 12, 8);
    const uint64_t reset = 20000;
    uint32_t first = 0x600;
    uint32_t e = first;
    bool have_window = false;
    uint32_t window_first = 0;
    uint32_t window_last = 0;
    for (uint64_t t = 0; t <= 45000; t += 1500) {
        if (t + 6000 >= reset && t <= reset + 1500) {
            if (!have_window) window_first = e;
            window_last = e;
            have_window = true;
        }
        c.event(t, e++, payloads(c, 150));
    }
    c.window(window_first, window_last);
    c.add(reset, 'X', 0, 32);
    c.end = 70000;
    return c;
}

}  // namespace

int main(int argc, char **argv) {
    std::string directory = ".";
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--out" && i + 1 < argc) {
            directory = argv[++i];
        } else {
            std::fprintf(stderr, "usage: builder_vectors [--out directory]\n");
            return 2;
        }
    }

    std::vector<Case> cases = {ordered(), skewed(), timeout(), link_down(), relock(), core_reset(), reset_restart(),
                               ring(), mem_reset(),
                               transmit_stall(), jumbo_tail()};
    for (const Case &c : cases)
        if (!c.write(directory)) return 1;
    return 0;
}
