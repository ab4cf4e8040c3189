#pragma once
#include <cstdint>
#include <vector>

namespace tmc {

enum class HitListPolicy { on_arrival, at_vote };
enum class Variant { A, B };

struct StageParams {
    int link_quarters_per_word = 36;  // 9 core cycles, in quarter cycles
    int link_quarters_per_char = 9;   // start and end characters
    int link_fifo_depth = 512;
    int hit_list_depth = 2048;
    int vote_base = 26;
    int vote_per_cluster = 8;
    int peak_cycles = 1176;
    int window_cycles = 616;
    int a_base = 1182;
    int a_per_cluster = 4;
    double a_fraction = 0.25;       // f in (4 + f) N
    int b_base = 639;
    int b_per_cluster = 1;
    Variant variant = Variant::A;
    HitListPolicy policy = HitListPolicy::on_arrival;
    int busy_margin = 64;           // words, added to 1,024
    int queue_entries = 16;         // events and markers between the trailer and the stage's done
    int busy_entries = 6;           // busy from this many entries in use; queue_entries as in the earlier RTL
    int busy_latency_cycles = 120;  // busy path 130 ns, front-end reaction 1 us, link 200 ns
    bool busy_enabled = true;
    int64_t stall_from = -1;        // variant output held in [stall_from, stall_to)
    int64_t stall_to = -1;
};

// variant A's parts of one event, as a_stage_cycles counts them
struct AParts {
    int select = 0;
    int fit_early = 0;
    int fit_late = 0;
    int copy = 0;
    int coder_table = 0;
    int coder_rest = 0;
    int fit_reads = 0;
    int coder_reads = 0;
};

// event offered by the front end; start_cycle is the earliest cycle its header may go out
struct OfferedEvent {
    int clusters = 0;
    int64_t start_cycle = 0;
    int window_cycles = -1;   // windows stage of this event, StageParams::window_cycles when negative
    bool a_parts_valid = false;
    AParts a;                 // variant A's figures, else the flat a_base + (a_per_cluster + f) N
};

struct OccupancyResult {
    int64_t cycles = 0;
    int link_fifo_peak = 0;
    int hit_list_peak = 0;
    int64_t busy_cycles = 0;
    double busy_fraction = 0;
    int64_t lost_clusters = 0;       // link FIFO full on arrival
    int64_t events_done = 0;
    int64_t clusters_done = 0;
    int64_t max_event_latency = 0;   // header received to variant stage done
    int64_t max_front_end_lag = 0;   // offered start to actual start
    int64_t first_busy_cycle = -1;
    int64_t first_loss_cycle = -1;
    int min_free_space = 0;          // link FIFO plus hit list, words
    int entries_peak = 0;            // hit-list queue entries in use
};

// words that can still arrive after busy is asserted, less the one maximum event
int derived_busy_margin(const StageParams &params);

// entries in use from which busy must be asserted, so that every frame and marker that arrives
// within the busy latency still finds an entry
int derived_busy_entries(const StageParams &params);

OccupancyResult simulate_occupancy(const std::vector<OfferedEvent> &events, const StageParams &params);

// event k offered when the clusters of events 0..k-1 have come at the given rate
std::vector<OfferedEvent> paced_events(const std::vector<int> &sizes, double clusters_per_second,
                                       double core_hz = 90e6);

// random triggers, exponential spacing
std::vector<OfferedEvent> triggered_events(const std::vector<int> &sizes, double trigger_hz, uint64_t seed,
                                           double core_hz = 90e6);

}  // namespace tmc
