#include "builder.hpp"

#include <algorithm>
#include <stdexcept>

#include "variant_b.hpp"

namespace tmc {

std::array<uint32_t, kRecordHeaderWords> record_header(uint32_t variant, uint32_t present,
                                                       uint32_t event_number, uint32_t length,
                                                       uint32_t flags) {
    return {kRecordSync << 16 | kRecordVersion << 12 | (variant & 0xf) << 8 | (present & 0xf),
            event_number, (length & 0xffff) << 16 | (flags & 0xffff)};
}

static bool fail(std::string *error, const std::string &text) {
    if (error) *error = text;
    return false;
}

bool parse_record(const uint32_t *words, size_t available, RecordView &view, std::string *error) {
    if (available < size_t(kRecordHeaderWords)) return fail(error, "record shorter than its header");
    if (words[0] >> 16 != kRecordSync) return fail(error, "no sync pattern");
    if (((words[0] >> 12) & 0xf) != kRecordVersion) return fail(error, "unknown record version");
    if (words[0] & 0xf0) return fail(error, "reserved header bits set");

    view = RecordView();
    view.variant = (words[0] >> 8) & 0xf;
    view.present = words[0] & 0xf;
    view.event_number = words[1];
    view.length = words[2] >> 16;
    view.flags = words[2] & 0xffff;
    if (view.length < uint32_t(kRecordHeaderWords)) return fail(error, "length below the header");
    if (view.length > available) return fail(error, "length past the data");
    bool abort = view.flags & kRecordAbort;

    // fragments in quadrant order
    uint32_t offset = kRecordHeaderWords;
    uint32_t seen = 0;
    int previous = -1;
    while (offset < view.length) {
        if (view.length - offset < 2) {
            if (abort) break;
            return fail(error, "fragment header cut short");
        }
        int quadrant = fragment_quadrant(words[offset]);
        uint32_t size = 2 + fragment_length(words[offset]);
        if (quadrant <= previous) return fail(error, "fragments out of quadrant order");
        if (words[offset + 1] != view.event_number) return fail(error, "fragment of another event");
        if (offset + size > view.length) {
            if (abort) break;
            return fail(error, "fragment runs past the record");
        }
        view.fragment[quadrant] = int(offset);
        seen |= 1u << quadrant;
        previous = quadrant;
        offset += size;
    }
    if (seen != view.present) return fail(error, "present mask disagrees with the fragments");

    uint32_t reasons = view.link_down() | view.timed_out() | view.skipped();
    if (abort) {
        if (reasons) return fail(error, "aborted record with missing reasons");
    } else {
        if ((reasons | view.present) != 0xf) return fail(error, "missing quadrant without a reason");
        if (reasons & view.present) return fail(error, "quadrant both present and missing");
        if ((view.link_down() & view.timed_out()) || (view.link_down() & view.skipped()) ||
            (view.timed_out() & view.skipped()))
            return fail(error, "quadrant with two missing reasons");
    }
    return true;
}

void EventBuilder::fragment(uint64_t time, int quadrant, std::vector<uint32_t> words) {
    if (words.size() < 2 || words.size() != 2 + fragment_length(words[0]))
        throw std::runtime_error("malformed fragment");
    advance(time);
    Item item;
    item.words = std::move(words);
    queue_[quadrant].push_back(std::move(item));
    settle();
}

void EventBuilder::link_down(uint64_t time, int quadrant) {
    advance(time);
    Item item;
    item.marker = true;
    queue_[quadrant].push_back(std::move(item));
    settle();
}

void EventBuilder::relock(uint64_t time, int quadrant) {
    advance(time);
    Item item;
    item.marker = true;
    item.relock = true;
    queue_[quadrant].push_back(std::move(item));
    settle();
}

void EventBuilder::header_taken(uint64_t time, int quadrant) {
    advance(time);
    ++events_in_flight_[quadrant];
}

void EventBuilder::marker_taken(uint64_t time, int quadrant) {
    advance(time);
    ++markers_in_flight_[quadrant];
}

void EventBuilder::link_active(uint64_t time, int quadrant, bool active) {
    advance(time);
    active_[quadrant] = active;
    settle();
}

// A word that nobody saw taken counts as taken on arrival. A link-down marker notes the link as
// down and a relock marker as up.
void EventBuilder::marker_reached(int quadrant, const Item &item) {
    if (markers_in_flight_[quadrant] > 0) --markers_in_flight_[quadrant];
    down_[quadrant] = !item.relock;
}

void EventBuilder::fragment_reached(int quadrant, Item &item) {
    if (item.reached) return;
    item.reached = true;
    if (events_in_flight_[quadrant] > 0) --events_in_flight_[quadrant];
}

void EventBuilder::busy(uint64_t time, int quadrant, bool held) {
    advance(time);
    held_[quadrant] = held;
}

void EventBuilder::advance(uint64_t time) {
    if (time < now_) throw std::runtime_error("builder time went backwards");

    // step from one expiry to the next, a record closed by an expiry opens the next one then
    while (true) {
        uint64_t expiry = UINT64_MAX;
        if (open_) {
            for (int q = 0; q < kQuadrants; ++q) {
                if (!timer_runs(q)) continue;
                expiry = std::min(expiry, now_ + (config_.timeout + 1 - elapsed_[q]));
            }
        }
        uint64_t step_to = std::min(expiry, time);
        for (int q = 0; q < kQuadrants; ++q)
            if (open_ && timer_runs(q)) elapsed_[q] += step_to - now_;
        now_ = step_to;
        if (expiry > time) break;

        for (int q = 0; q < kQuadrants; ++q) {
            if (slot_[q] != Slot::waiting || elapsed_[q] <= config_.timeout) continue;
            slot_[q] = Slot::timeout;
            ++counters_.timeouts;
        }
        settle();
    }
}

bool EventBuilder::resolve(int quadrant) {
    auto &queue = queue_[quadrant];
    while (slot_[quadrant] == Slot::waiting) {
        if (queue.empty()) {
            if (!down(quadrant) || !silent(quadrant)) return false;
            slot_[quadrant] = Slot::link_down;
            ++counters_.link_down;
            break;
        }
        Item &head = queue.front();
        if (head.marker) {
            marker_reached(quadrant, head);
            queue.pop_front();
            continue;
        }
        fragment_reached(quadrant, head);
        uint32_t number = head.words[1];
        if (number == event_) {
            taken_[quadrant] = std::move(head.words);
            queue.pop_front();
            slot_[quadrant] = Slot::present;
        } else if (event_at_or_after(number, event_)) {
            slot_[quadrant] = Slot::skipped;
            ++counters_.skipped;
        } else {
            queue.pop_front();
            ++counters_.late;
            late_since_record_ = true;
        }
    }
    return true;
}

void EventBuilder::settle() {
    while (true) {
        if (!open_) {
            // markers and late fragments at the heads go before a record opens
            bool found = false;
            uint32_t lowest = 0;
            for (int q = 0; q < kQuadrants; ++q) {
                auto &queue = queue_[q];
                while (!queue.empty()) {
                    if (queue.front().marker) {
                        marker_reached(q, queue.front());
                        queue.pop_front();
                        continue;
                    }
                    fragment_reached(q, queue.front());
                    uint32_t number = queue.front().words[1];
                    if (have_opened_ && event_at_or_after(last_opened_, number)) {
                        queue.pop_front();
                        ++counters_.late;
                        late_since_record_ = true;
                        continue;
                    }
                    if (!found || event_at_or_after(lowest, number)) lowest = number;
                    found = true;
                    break;
                }
            }
            if (!found) return;

            // after a core reset every event number gets a record until the heads are reached
            open_ = true;
            event_ = restart_ ? last_opened_ + 1 : lowest;
            restart_ = restart_ && event_ != lowest;
            have_opened_ = true;
            last_opened_ = event_;
            for (int q = 0; q < kQuadrants; ++q) {
                slot_[q] = Slot::waiting;
                elapsed_[q] = 0;
                taken_[q].clear();
            }
        }

        bool done = true;
        for (int q = 0; q < kQuadrants; ++q) done = resolve(q) && done;
        if (!done) return;
        close(false);
    }
}

void EventBuilder::close(bool abort) {
    std::vector<uint32_t> record(kRecordHeaderWords, 0);
    uint32_t present = 0;
    uint32_t flags = 0;
    for (int q = 0; q < kQuadrants; ++q) {
        // an abort keeps the fragments already streamed, which are those ahead of the first wait
        if (abort && slot_[q] == Slot::waiting) break;
        switch (slot_[q]) {
        case Slot::present:
            present |= 1u << q;
            record.insert(record.end(), taken_[q].begin(), taken_[q].end());
            break;
        case Slot::link_down:
            flags |= 1u << (kRecordLinkDownShift + q);
            break;
        case Slot::timeout:
            flags |= 1u << (kRecordTimeoutShift + q);
            break;
        case Slot::skipped:
            flags |= 1u << (kRecordSkippedShift + q);
            break;
        case Slot::waiting:
            break;
        }
    }
    if (abort) flags = kRecordAbort;
    if (late_since_record_) flags |= kRecordLateDropped;
    if (record.size() > 0xffff) throw std::runtime_error("record longer than 65,535 words");

    auto header = record_header(config_.variant, present, event_, uint32_t(record.size()), flags);
    for (int i = 0; i < kRecordHeaderWords; ++i) record[i] = header[i];
    records_.push_back(std::move(record));

    ++counters_.records;
    if (abort) ++counters_.aborted;
    late_since_record_ = false;
    open_ = false;
}

void EventBuilder::core_reset(uint64_t time) {
    advance(time);
    if (open_) {
        close(true);
    }

    // the merge restarts empty, one above the last record that the ring writer opened
    for (int q = 0; q < kQuadrants; ++q) {
        queue_[q].clear();
        markers_in_flight_[q] = 0;
        events_in_flight_[q] = 0;
        down_[q] = false;
        slot_[q] = Slot::waiting;
        elapsed_[q] = 0;
        taken_[q].clear();
    }
    open_ = false;
    restart_ = have_opened_;
    late_since_record_ = false;
}

std::vector<std::vector<uint32_t>> EventBuilder::take_records() {
    std::vector<std::vector<uint32_t>> out;
    out.swap(records_);
    return out;
}

bool Ring::write(const std::vector<uint32_t> &record) {
    if (used_ + record.size() > capacity_) return false;
    used_ += record.size();
    records_.push_back(record);
    return true;
}

bool Ring::read(std::vector<uint32_t> &record) {
    if (records_.empty()) return false;
    record = std::move(records_.front());
    records_.pop_front();
    used_ -= record.size();
    return true;
}

}  // namespace tmc
