#include "occupancy.hpp"

#include <algorithm>
#include <cmath>
#include <deque>

#include "common.hpp"

namespace tmc {

namespace {

enum class Word : uint8_t { header, cluster, trailer };

constexpr int64_t kNever = INT64_MAX / 4;

// one event inside the quadrant pipeline
struct Slot {
    int clusters = 0;
    int written = 0;          // clusters in the hit list
    bool received = false;    // header read
    bool complete = false;    // trailer read
    int64_t received_cycle = 0;
};

struct Stage {
    int event = -1;           // index into the slot list, -1 when empty
    int64_t done = kNever;
};

// variant A's fit, by part
enum class FitPart { early, table_wait, late, coder_wait, copy };

struct Fit {
    int event = -1;
    FitPart part = FitPart::early;
    int64_t until = 0;
};

struct Coder {
    int event = -1;
    int64_t table_end = 0;
    int64_t done = kNever;
};

}  // namespace

int derived_busy_margin(const StageParams &params) {
    int latency_words = (params.busy_latency_cycles * 4 + params.link_quarters_per_word - 1) /
                        params.link_quarters_per_word;
    int frame_words = 2;
    int link_down_marker = 1;
    int stale_pointer = 1;
    return latency_words + frame_words + link_down_marker + stale_pointer;
}

int derived_busy_entries(const StageParams &params) {
    int empty_frame = 2 * params.link_quarters_per_word + 2 * params.link_quarters_per_char;
    int started = (params.busy_latency_cycles * 4 + empty_frame - 1) / empty_frame;
    int in_progress = 1;
    int markers = 2;
    int stale_count = 1;
    return params.queue_entries - (started + in_progress + markers + stale_count);
}

OccupancyResult simulate_occupancy(const std::vector<OfferedEvent> &events, const StageParams &params) {
    OccupancyResult result;
    result.min_free_space = params.link_fifo_depth + params.hit_list_depth;
    const int count = int(events.size());
    std::vector<Slot> slots(count);
    for (int k = 0; k < count; ++k) slots[k].clusters = events[k].clusters;

    // front end, times in quarter cycles
    int sending = -1;
    int words_left = 0;
    int64_t next_word = 0;
    int64_t frame_end = 0;
    int next_event = 0;
    std::vector<uint8_t> busy_history(std::max(1, params.busy_latency_cycles), 0);

    std::deque<Word> fifo;
    std::deque<int> fifo_event;
    std::deque<bool> fifo_lost;  // a lost delimiter stays in order so that the model can go on
    int fifo_words = 0;
    int hit_list = 0;
    int entries = 0;

    int pages_free = 2;
    int voting = -1;
    int next_vote = 0;
    int vote_next = 0;        // next cluster of the voting event
    int64_t vote_ready = 0;   // cycle the vote engine takes the next cluster
    int64_t vote_done = kNever;
    std::deque<int> voted;    // waiting for the peak stage
    Stage peak, window, variant;
    int peak_out = -1, window_out = -1;
    Fit fit;
    Coder coder;
    int64_t store_release = 0;    // A's window store, held until the fit's pass 1 ends
    const bool split_a = params.variant == Variant::A && count > 0 && events[0].a_parts_valid;

    int64_t cycle = 0;
    int64_t done_events = 0;
    int64_t limit = (count ? events.back().start_cycle : 0) + int64_t(count) * 40000 + 100000;
    while (done_events < count && cycle < limit) {
        // the queue's count at the start of the cycle decides a trailer's entry, so an entry freed
        // by the stage is taken again one cycle later, as in the RTL
        const int entries_before = entries;

        // busy, seen by the front end one latency later
        int free_space = (params.link_fifo_depth - fifo_words) + (params.hit_list_depth - hit_list);
        bool busy = params.busy_enabled &&
                    (free_space < kMaxEventClusters + params.busy_margin || entries >= params.busy_entries);
        int history_slot = int(cycle % busy_history.size());
        bool busy_seen = busy_history[history_slot];
        busy_history[history_slot] = busy;
        if (busy) {
            ++result.busy_cycles;
            if (result.first_busy_cycle < 0) result.first_busy_cycle = cycle;
        }

        // front end: finishes the frame it is sending, starts a new one only when not held
        int64_t now_q = cycle * 4;
        if (sending < 0 && next_event < count && !busy_seen && events[next_event].start_cycle <= cycle &&
            frame_end <= now_q + 3) {
            sending = next_event++;
            result.max_front_end_lag = std::max(result.max_front_end_lag, cycle - events[sending].start_cycle);
            words_left = slots[sending].clusters + 2;
            next_word = std::max(now_q, frame_end) + params.link_quarters_per_char + params.link_quarters_per_word;
        }
        while (sending >= 0 && next_word <= now_q + 3) {
            int total = slots[sending].clusters + 2;
            Word word = words_left == total ? Word::header : (words_left == 1 ? Word::trailer : Word::cluster);
            if (fifo_words < params.link_fifo_depth) {
                fifo.push_back(word);
                fifo_event.push_back(sending);
                fifo_lost.push_back(false);
                ++fifo_words;
            } else {
                if (result.first_loss_cycle < 0) result.first_loss_cycle = cycle;
                if (word == Word::cluster) {
                    ++result.lost_clusters;
                    --slots[sending].clusters;
                } else {
                    fifo.push_back(word);
                    fifo_event.push_back(sending);
                    fifo_lost.push_back(true);
                }
            }
            --words_left;
            if (words_left == 0) {
                frame_end = next_word + params.link_quarters_per_char;
                sending = -1;
            } else {
                next_word += params.link_quarters_per_word;
            }
        }
        result.link_fifo_peak = std::max(result.link_fifo_peak, fifo_words);

        // variant stage
        bool stalled = cycle >= params.stall_from && cycle < params.stall_to;
        auto finish = [&](int event) {
            Slot &slot = slots[event];
            hit_list -= slot.clusters;
            --entries;
            result.clusters_done += slot.clusters;
            result.max_event_latency = std::max(result.max_event_latency, cycle - slot.received_cycle);
            ++done_events;
        };
        if (split_a) {
            if (coder.event >= 0 && cycle >= coder.done && !stalled) {
                finish(coder.event);
                coder.event = -1;
            }
            if (fit.event >= 0) {
                const AParts &a = events[fit.event].a;
                switch (fit.part) {
                case FitPart::early:
                    if (cycle >= fit.until) fit.part = FitPart::table_wait;
                    break;
                case FitPart::table_wait:
                    if (coder.event < 0 || cycle >= coder.table_end) {
                        fit.part = FitPart::late;
                        fit.until = cycle + a.fit_late;
                    }
                    break;
                case FitPart::late:
                    if (cycle >= fit.until) fit.part = FitPart::coder_wait;
                    break;
                case FitPart::coder_wait:
                    if (coder.event < 0) {
                        fit.part = FitPart::copy;
                        fit.until = cycle + a.copy;
                    }
                    break;
                case FitPart::copy:
                    if (cycle >= fit.until) {
                        coder.event = fit.event;
                        coder.table_end = cycle + a.coder_table;
                        coder.done = coder.table_end + a.coder_rest;
                        fit.event = -1;
                    }
                    break;
                }
            }
            if (fit.event < 0 && window_out >= 0) {
                const AParts &a = events[window_out].a;
                fit.event = window_out;
                fit.part = FitPart::early;
                fit.until = cycle + a.fit_early;
                store_release = cycle + a.select;
                window_out = -1;
                // passes 1 and 3 share the read port, so the two reading parts end no earlier than
                // their reads one after the other
                if (coder.event >= 0 && cycle < coder.table_end) {
                    int64_t coder_reads = std::min<int64_t>(events[coder.event].a.coder_reads, coder.table_end - cycle);
                    int64_t shared_end = cycle + a.fit_reads + coder_reads;
                    fit.until = std::max(fit.until, shared_end);
                    int64_t delay = std::max<int64_t>(0, shared_end - coder.table_end);
                    coder.table_end += delay;
                    coder.done += delay;
                }
            }
        } else {
            if (variant.event >= 0 && cycle >= variant.done && !stalled) {
                finish(variant.event);
                variant.event = -1;
            }
            if (variant.event < 0 && window_out >= 0) {
                int n = slots[window_out].clusters;
                int64_t length = params.variant == Variant::A
                                     ? params.a_base + int64_t(std::ceil((params.a_per_cluster + params.a_fraction) * n))
                                     : params.b_base + int64_t(params.b_per_cluster) * n;
                variant.event = window_out;
                variant.done = cycle + length;
                window_out = -1;
            }
        }

        // windows stage, whose store A's fit releases after pass 1
        if (window.event >= 0 && cycle >= window.done && window_out < 0) {
            window_out = window.event;
            window.event = -1;
        }
        bool store_free = !split_a || (window_out < 0 && cycle >= store_release);
        if (window.event < 0 && peak_out >= 0 && store_free) {
            window.event = peak_out;
            int length = events[peak_out].window_cycles;
            window.done = cycle + (length >= 0 ? length : params.window_cycles);
            peak_out = -1;
        }

        // peak stage, clears the page behind the scan
        if (peak.event >= 0 && cycle >= peak.done) {
            if (peak.done == cycle) ++pages_free;
            if (peak_out < 0) {
                peak_out = peak.event;
                peak.event = -1;
            }
        }
        if (peak.event < 0 && !voted.empty()) {
            peak.event = voted.front();
            voted.pop_front();
            peak.done = cycle + params.peak_cycles;
        }

        // vote stage
        bool at_vote = params.policy == HitListPolicy::at_vote;
        if (voting >= 0 && vote_done == kNever && slots[voting].complete && vote_next >= slots[voting].clusters)
            vote_done = std::max(cycle, vote_ready) + params.vote_base;
        if (voting >= 0 && cycle >= vote_done) {
            voted.push_back(voting);
            voting = -1;
            ++next_vote;
        }
        if (voting < 0 && pages_free > 0 && next_vote < count && !at_vote && slots[next_vote].received) {
            voting = next_vote;
            --pages_free;
            vote_next = 0;
            vote_ready = cycle;
            vote_done = kNever;
        }
        if (voting >= 0 && !at_vote && vote_next < slots[voting].written && cycle >= vote_ready) {
            ++vote_next;
            vote_ready = cycle + params.vote_per_cluster;
        }

        // link FIFO reader, one word a cycle; in the earlier policy the vote engine is the reader
        if (!fifo.empty()) {
            Word word = fifo.front();
            int event = fifo_event.front();
            bool take = false;
            if (word == Word::header) {
                if (!at_vote) {
                    take = true;
                } else if (voting < 0 && pages_free > 0 && event == next_vote) {
                    take = true;
                    voting = event;
                    --pages_free;
                    vote_next = 0;
                    vote_ready = cycle + 1;
                    vote_done = kNever;
                }
                if (take) {
                    slots[event].received = true;
                    slots[event].received_cycle = cycle;
                }
            } else if (word == Word::trailer) {
                take = entries_before < params.queue_entries;
                if (take) {
                    slots[event].complete = true;
                    ++entries;
                    result.entries_peak = std::max(result.entries_peak, entries);
                }
            } else if (hit_list < params.hit_list_depth) {
                take = !at_vote || (voting == event && cycle >= vote_ready);
                if (take) {
                    ++hit_list;
                    ++slots[event].written;
                    if (at_vote) {
                        ++vote_next;
                        vote_ready = cycle + params.vote_per_cluster;
                    }
                }
            }
            if (take) {
                if (!fifo_lost.front()) --fifo_words;
                fifo.pop_front();
                fifo_event.pop_front();
                fifo_lost.pop_front();
            }
        }
        result.hit_list_peak = std::max(result.hit_list_peak, hit_list);
        int free_after = (params.link_fifo_depth - fifo_words) + (params.hit_list_depth - hit_list);
        result.min_free_space = std::min(result.min_free_space, free_after);
        ++cycle;
    }
    result.cycles = cycle;
    result.events_done = done_events;
    result.busy_fraction = cycle ? double(result.busy_cycles) / double(cycle) : 0.0;
    return result;
}

std::vector<OfferedEvent> paced_events(const std::vector<int> &sizes, double clusters_per_second, double core_hz) {
    std::vector<OfferedEvent> out;
    double clusters = 0;
    for (int size : sizes) {
        OfferedEvent e;
        e.clusters = size;
        e.start_cycle = int64_t(std::floor(clusters / clusters_per_second * core_hz));
        out.push_back(e);
        clusters += size;
    }
    return out;
}

std::vector<OfferedEvent> triggered_events(const std::vector<int> &sizes, double trigger_hz, uint64_t seed,
                                           double core_hz) {
    std::vector<OfferedEvent> out;
    uint64_t state = seed;
    double time = 0;
    for (int size : sizes) {
        state = state * 6364136223846793005ull + 1442695040888963407ull;
        double u = double((state >> 11) + 1) * 0x1.0p-53;
        time += -std::log(u) / trigger_hz;
        OfferedEvent e;
        e.clusters = size;
        e.start_cycle = int64_t(std::floor(time * core_hz));
        out.push_back(e);
    }
    return out;
}

}  // namespace tmc
