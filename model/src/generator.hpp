#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "common.hpp"

namespace tmc {

struct MixParams {
    uint64_t seed = 1;
    int events = 1000;

    double magnetic_field_t = 0;
    double drift_length_mm = 0;        // readout plane at drift 0, central membrane at this drift
    double vertex_z_sigma_mm = 0;

    double primaries_mean = 0;         // per sector and event, Poisson, phi0 in +-phi0_range_rad
    double phi0_range_rad = 0;
    double eta_max = 0;                // eta uniform in 0..eta_max, this half of the chamber
    double pt_slope_gev = 0;           // dN/dpT ~ pT exp(-pT/T)
    double pt_min_gev = 0;
    double row_efficiency = 0;
    double pad_sigma_mm = 0;
    double drift_sigma_mm = 0;

    double deltas_mean = 0;            // curling secondaries per quadrant and event, Poisson
    double delta_radius_min_mm = 0;
    double delta_radius_max_mm = 0;
    double delta_turns_max = 0;
    double delta_pitch_max_mm = 0;     // drift advance per turn, uniform in +-max

    double noise_mean[kQuadrants] = {0, 0, 0, 0};  // uniform clusters per quadrant and event, Poisson

    double charge_mip = 0;             // most probable total charge of a 10 mm crossing, ADC
    double charge_noise = 0;           // mean total charge of a noise cluster, ADC
};

// parses "key = value" lines, '#' starts a comment; unknown or missing keys throw
MixParams load_mix(const std::string &path);

// repository path of a committed case file, from TMC_ROOT or the working directory
std::string case_path(const std::string &name);

enum class TrackKind : uint8_t { primary, looper, delta };

struct TrackTruth {
    TrackKind kind = TrackKind::primary;
    double kappa = 0;        // signed, 1/m
    double phi0 = 0;         // rad
    double tan_lambda = 0;
    double z0_mm = 0;
    bool findable[kQuadrants] = {false, false, false, false};
};

struct EventTruth {
    std::vector<TrackTruth> tracks;
    // per quadrant, parallel to the clusters: index into tracks, or -1 for noise
    std::array<std::vector<int>, kQuadrants> cluster_track;
    std::array<int, kQuadrants> clusters_cut = {0, 0, 0, 0};
};

// one event; depends only on (params, seed, event_number)
Event generate_event(const MixParams &params, uint64_t seed, uint32_t event_number,
                     EventTruth *truth = nullptr);

// events 0..events-1
std::vector<Event> generate_mix(const MixParams &params, uint64_t seed, int events);
std::vector<Event> generate_mix(const MixParams &params, uint64_t seed, int events,
                                std::vector<EventTruth> &truth);

// host rectangle, sector rows and Q4 pads, bounds inclusive
struct HostRect {
    int row_lo = 0;
    int row_hi = 0;
    int pad_lo = 0;
    int pad_hi = 0;
};

// lines "quadrant row_lo row_hi pad_lo pad_hi"
std::array<std::vector<HostRect>, kQuadrants> load_host_rects(const std::string &path);

}  // namespace tmc
