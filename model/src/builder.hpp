#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "common.hpp"

namespace tmc {

// record header
constexpr uint32_t kRecordSync = 0xeb90;
constexpr uint32_t kRecordVersion = 1;
constexpr int kRecordHeaderWords = 3;
constexpr uint32_t kVariantCodeA = 1;
constexpr uint32_t kVariantCodeB = 2;

// record flags, header word 2 bits 15:0
constexpr uint32_t kRecordAbort = 1u << 0;
constexpr uint32_t kRecordLateDropped = 1u << 1;
constexpr int kRecordLinkDownShift = 4;
constexpr int kRecordTimeoutShift = 8;
constexpr int kRecordSkippedShift = 12;

constexpr uint32_t kDefaultFragmentTimeout = 45000;  // core cycles, 500 us

struct RecordView {
    uint32_t variant = 0;
    uint32_t present = 0;
    uint32_t event_number = 0;
    uint32_t length = 0;
    uint32_t flags = 0;
    std::array<int, kQuadrants> fragment = {-1, -1, -1, -1};  // word offset in the record
    uint32_t link_down() const { return (flags >> kRecordLinkDownShift) & 0xf; }
    uint32_t timed_out() const { return (flags >> kRecordTimeoutShift) & 0xf; }
    uint32_t skipped() const { return (flags >> kRecordSkippedShift) & 0xf; }
};

std::array<uint32_t, kRecordHeaderWords> record_header(uint32_t variant, uint32_t present,
                                                       uint32_t event_number, uint32_t length,
                                                       uint32_t flags);

// checks sync, version, length, the fragment chain and the present mask
bool parse_record(const uint32_t *words, size_t available, RecordView &view,
                  std::string *error = nullptr);

struct BuilderConfig {
    uint32_t variant = kVariantCodeB;
    uint32_t timeout = kDefaultFragmentTimeout;
};

struct BuilderCounters {
    uint64_t records = 0;
    uint64_t aborted = 0;
    uint64_t late = 0;
    uint64_t timeouts = 0;
    uint64_t link_down = 0;
    uint64_t skipped = 0;
};

// fragment merge at fragment granularity, time in core cycles
class EventBuilder {
public:
    explicit EventBuilder(const BuilderConfig &config = BuilderConfig()) : config_(config) {}

    void fragment(uint64_t time, int quadrant, std::vector<uint32_t> words);
    void link_down(uint64_t time, int quadrant);
    void relock(uint64_t time, int quadrant);

    // words taken by the quadrant pipeline from its link FIFO
    void header_taken(uint64_t time, int quadrant);
    void marker_taken(uint64_t time, int quadrant);
    void busy(uint64_t time, int quadrant, bool held);

    // a frame in progress on the link, or a word in its link FIFO
    void link_active(uint64_t time, int quadrant, bool active);
    void advance(uint64_t time);
    void core_reset(uint64_t time);

    std::vector<std::vector<uint32_t>> take_records();
    const BuilderCounters &counters() const { return counters_; }
    bool open() const { return open_; }
    uint32_t open_event() const { return event_; }
    bool down(int quadrant) const { return down_[quadrant]; }

    // no frame in progress and nothing of the quadrant in its link FIFO, pipeline or queue
    bool silent(int quadrant) const {
        return !active_[quadrant] && markers_in_flight_[quadrant] == 0 && events_in_flight_[quadrant] == 0 &&
               queue_[quadrant].empty();
    }

private:
    enum class Slot { waiting, present, link_down, timeout, skipped };

    struct Item {
        bool marker = false;
        bool relock = false;
        bool reached = false;
        std::vector<uint32_t> words;
    };

    void settle();
    // the fragment timeout runs only while the quadrant waits, is silent and its link is not held
    bool timer_runs(int quadrant) const {
        return slot_[quadrant] == Slot::waiting && !held_[quadrant] && silent(quadrant);
    }
    void marker_reached(int quadrant, const Item &item);
    void fragment_reached(int quadrant, Item &item);
    bool resolve(int quadrant);
    void close(bool abort);

    BuilderConfig config_;
    BuilderCounters counters_;
    std::array<std::deque<Item>, kQuadrants> queue_;
    std::array<int, kQuadrants> markers_in_flight_ = {0, 0, 0, 0};
    std::array<int, kQuadrants> events_in_flight_ = {0, 0, 0, 0};
    std::array<bool, kQuadrants> down_ = {false, false, false, false};
    std::array<bool, kQuadrants> active_ = {false, false, false, false};
    std::array<bool, kQuadrants> held_ = {false, false, false, false};
    std::array<Slot, kQuadrants> slot_ = {};
    std::array<std::vector<uint32_t>, kQuadrants> taken_;
    std::array<uint64_t, kQuadrants> elapsed_ = {0, 0, 0, 0};
    uint64_t now_ = 0;
    bool open_ = false;
    uint32_t event_ = 0;
    bool have_opened_ = false;
    uint32_t last_opened_ = 0;
    bool restart_ = false;
    bool late_since_record_ = false;
    std::vector<std::vector<uint32_t>> records_;
};

// SDRAM ring of whole records, busy above the threshold
class Ring {
public:
    Ring(size_t capacity_words, size_t threshold_words)
        : capacity_(capacity_words), threshold_(threshold_words) {}

    bool write(const std::vector<uint32_t> &record);
    bool read(std::vector<uint32_t> &record);
    size_t used() const { return used_; }
    bool busy() const { return used_ > threshold_; }

private:
    size_t capacity_;
    size_t threshold_;
    size_t used_ = 0;
    std::deque<std::vector<uint32_t>> records_;
};

}  // namespace tmc
