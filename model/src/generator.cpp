#include "generator.hpp"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

#include "geometry.hpp"

namespace tmc {

namespace {

constexpr double kPi = 3.14159265358979323846;

uint64_t splitmix(uint64_t &state) {
    uint64_t z = (state += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

// xoshiro256**, with its own distributions so that every platform draws the same events
class Random {
public:
    explicit Random(uint64_t seed) {
        for (auto &word : state_) word = splitmix(seed);
    }

    uint64_t next() {
        uint64_t result = rotl(state_[1] * 5, 7) * 9;
        uint64_t t = state_[1] << 17;
        state_[2] ^= state_[0];
        state_[3] ^= state_[1];
        state_[1] ^= state_[2];
        state_[0] ^= state_[3];
        state_[2] ^= t;
        state_[3] = rotl(state_[3], 45);
        return result;
    }

    double uniform() { return double(next() >> 11) * 0x1.0p-53; }
    double uniform(double lo, double hi) { return lo + (hi - lo) * uniform(); }

    double normal() {
        double u = 1.0 - uniform();
        double v = uniform();
        return std::sqrt(-2.0 * std::log(u)) * std::cos(2.0 * kPi * v);
    }

    int poisson(double mean) {
        int total = 0;
        while (mean > 20.0) {
            total += poisson_small(20.0);
            mean -= 20.0;
        }
        return total + poisson_small(mean);
    }

    // Moyal approximation of the Landau distribution, location 0, scale 1
    double moyal() {
        double g = normal();
        return -std::log(std::max(g * g, 1e-300));
    }

private:
    static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

    int poisson_small(double mean) {
        double limit = std::exp(-mean);
        double product = uniform();
        int count = 0;
        while (product > limit) {
            ++count;
            product *= uniform();
        }
        return count;
    }

    uint64_t state_[4];
};

struct Hit {
    Cluster cluster;
    int track = -1;
};

struct Rotation {
    double c = 1;
    double s = 0;
};

struct Helix {
    double x = 0, y = 0, z = 0;  // mm
    double heading = 0;          // direction in the bending plane, rad
    double curvature = 0;        // signed, 1/mm
    double tan_lambda = 0;
    double length = 0;           // transverse path length, mm
};

class Tracer {
public:
    Tracer(const MixParams &params, Random &random) : params_(params), random_(random) {}

    std::vector<Hit> hits[kQuadrants];

    // walk a helix and leave a cluster at every pad-row crossing inside the sector
    void trace(Helix helix, double max_length, int track, double charge_scale, bool *rows_crossed) {
        double bend = std::fabs(helix.curvature);
        double step = std::clamp(0.05 / std::max(bend, 1e-9), 0.2, 5.0);
        double turn = helix.curvature * step;
        Rotation rotation{std::cos(turn), std::sin(turn)};
        double chord = std::fabs(turn) < 1e-9 ? step : 2.0 * std::sin(turn / 2) / helix.curvature;
        Rotation half{std::cos(turn / 2), std::sin(turn / 2)};
        double cos_h = std::cos(helix.heading);
        double sin_h = std::sin(helix.heading);
        double r_exit = row_radius_mm(kRows - 1) + 50.0;
        while (helix.length < max_length) {
            // chord of the arc along the mean heading
            double mid_cos = cos_h * half.c - sin_h * half.s;
            double mid_sin = sin_h * half.c + cos_h * half.s;
            Helix next = helix;
            next.x += chord * mid_cos;
            next.y += chord * mid_sin;
            next.z += step * helix.tan_lambda;
            next.heading += turn;
            next.length += step;
            double new_cos = cos_h * rotation.c - sin_h * rotation.s;
            sin_h = sin_h * rotation.c + cos_h * rotation.s;
            cos_h = new_cos;

            if (next.x > r_exit && next.x > helix.x) break;
            if (std::fabs(next.z) > 2.0 * params_.drift_length_mm) break;
            crossings(helix, next, track, charge_scale, rows_crossed);
            helix = next;
        }
    }

    void add_noise(int quadrant, double mean) {
        int count = random_.poisson(mean);
        int rows = kRowsPerQuadrant;
        for (int i = 0; i < count; ++i) {
            int row = first_row(quadrant) + int(random_.uniform() * rows);
            double pad = random_.uniform(0.0, double(npads(row)));
            double drift = random_.uniform(0.0, params_.drift_length_mm);
            Hit hit;
            hit.cluster.row = uint8_t(row);
            hit.cluster.pad = uint16_t(std::min(int(pad * 16), 16 * npads(row) - 1));
            hit.cluster.time = uint16_t(std::min(int(drift / kTimeBinMm * 16), 16 * kTimeBins - 1));
            double charge = params_.charge_noise * -std::log(1.0 - random_.uniform());
            set_charge(hit.cluster, charge, 1 + int(random_.uniform() * 2), 1 + int(random_.uniform() * 2));
            hits[quadrant].push_back(hit);
        }
    }

private:
    void crossings(const Helix &a, const Helix &b, int track, double charge_scale, bool *rows_crossed) {
        double lo = std::min(a.x, b.x);
        double hi = std::max(a.x, b.x);
        int first = int(std::ceil((lo - kInnerRadiusMm) / kRowPitchMm));
        int last = int(std::floor((hi - kInnerRadiusMm) / kRowPitchMm));
        first = std::max(first, 0);
        last = std::min(last, kRows - 1);
        for (int row = first; row <= last; ++row) {
            double radius = row_radius_mm(row);
            if (radius == a.x) continue;
            double w = (radius - a.x) / (b.x - a.x);
            double y = a.y + w * (b.y - a.y);
            double z = a.z + w * (b.z - a.z);
            double half_width = npads(row) / 2.0 * kPadPitchMm;
            if (std::fabs(y) >= half_width) continue;
            if (z < 0.0 || z > params_.drift_length_mm) continue;
            double drift = params_.drift_length_mm - z;
            if (rows_crossed) rows_crossed[row] = true;
            if (random_.uniform() >= params_.row_efficiency) continue;

            // smear, then quantize to the cluster word
            double heading = a.heading + w * (b.heading - a.heading);
            double slope = std::fabs(std::tan(heading));
            double y_meas = y + params_.pad_sigma_mm * random_.normal();
            double d_meas = drift + params_.drift_sigma_mm * random_.normal();
            int pad = int(std::lround(y_mm_to_pad(row, y_meas) * 16));
            int time = int(std::lround(d_meas / kTimeBinMm * 16));
            if (pad < 0 || pad >= 16 * npads(row) || time < 0 || time >= 16 * kTimeBins) continue;

            Hit hit;
            hit.track = track;
            hit.cluster.row = uint8_t(row);
            hit.cluster.pad = uint16_t(pad);
            hit.cluster.time = uint16_t(time);
            double path = std::sqrt(1.0 + slope * slope) * std::sqrt(1.0 + a.tan_lambda * a.tan_lambda);
            double charge = params_.charge_mip * charge_scale * path * (1.0 + 0.15 * random_.moyal());
            int pad_width = 2 + int(slope * kRowPitchMm / kPadPitchMm + random_.uniform());
            int time_width = 3 + int(std::fabs(a.tan_lambda) * kRowPitchMm / kTimeBinMm / 2 + random_.uniform());
            set_charge(hit.cluster, charge, pad_width, time_width);
            hits[quadrant_of_row(row)].push_back(hit);
        }
    }

    void set_charge(Cluster &cluster, double charge, int pad_width, int time_width) {
        int total = std::clamp(int(std::lround(charge)), 1, 16383);
        double share = random_.uniform(0.25, 0.45);
        cluster.charge_total = uint16_t(total);
        cluster.charge_max = uint16_t(std::clamp(int(std::lround(total * share)), 1, 1023));
        cluster.width_pad = uint8_t(std::clamp(pad_width, 1, 7));
        cluster.width_time = uint8_t(std::clamp(time_width, 1, 7));
    }

    const MixParams &params_;
    Random &random_;
};

double sample_pt(Random &random, double slope, double minimum) {
    for (;;) {
        double pt = -slope * std::log((1.0 - random.uniform()) * (1.0 - random.uniform()));
        if (pt >= minimum) return pt;
    }
}

}  // namespace

Event generate_event(const MixParams &params, uint64_t seed, uint32_t event_number, EventTruth *truth) {
    uint64_t mixed = seed ^ (0xd1b54a32d192ed03ull * (uint64_t(event_number) + 1));
    Random random(splitmix(mixed));
    Tracer builder(params, random);
    std::vector<TrackTruth> tracks;

    // primaries from the beam line, this half of the chamber
    int primaries = random.poisson(params.primaries_mean);
    for (int i = 0; i < primaries; ++i) {
        TrackTruth track;
        double pt = sample_pt(random, params.pt_slope_gev, params.pt_min_gev);
        double charge = random.uniform() < 0.5 ? -1.0 : 1.0;
        track.kappa = charge * 0.299792458 * params.magnetic_field_t / pt;
        track.phi0 = random.uniform(-params.phi0_range_rad, params.phi0_range_rad);
        track.tan_lambda = std::sinh(random.uniform(0.0, params.eta_max));
        track.z0_mm = params.vertex_z_sigma_mm * random.normal();
        bool primary = track.kappa >= kCurvatureMin && track.kappa < -kCurvatureMin;
        track.kind = primary ? TrackKind::primary : TrackKind::looper;

        Helix helix;
        helix.z = track.z0_mm;
        helix.heading = track.phi0;
        helix.curvature = track.kappa / 1000.0;
        helix.tan_lambda = track.tan_lambda;

        // loopers are followed for two turns, primaries until they leave
        bool crossed[kRows] = {};
        double max_length = primary ? 4000.0 : 2.0 * 2.0 * kPi / std::fabs(helix.curvature);
        int index = int(tracks.size());
        builder.trace(helix, max_length, index, 1.0, crossed);

        if (primary && track.phi0 >= angle_bin_center(0) - kAngleBinRad / 2 &&
            track.phi0 < angle_bin_center(kAngleBins - 1) + kAngleBinRad / 2) {
            for (int q = 0; q < kQuadrants; ++q) {
                bool all = true;
                for (int local = 0; local < kRowsPerQuadrant; ++local) all = all && crossed[first_row(q) + local];
                track.findable[q] = all;
            }
        }
        tracks.push_back(track);
    }

    // curling secondaries and noise, per quadrant
    for (int q = 0; q < kQuadrants; ++q) {
        int deltas = random.poisson(params.deltas_mean);
        for (int i = 0; i < deltas; ++i) {
            TrackTruth track;
            track.kind = TrackKind::delta;
            double log_lo = std::log(params.delta_radius_min_mm);
            double log_hi = std::log(params.delta_radius_max_mm);
            double radius = std::exp(random.uniform(log_lo, log_hi));
            double sign = random.uniform() < 0.5 ? -1.0 : 1.0;
            double r_lo = row_radius_mm(first_row(q)) - kRowPitchMm / 2;
            double x = random.uniform(r_lo, r_lo + kRowsPerQuadrant * kRowPitchMm);
            double y = random.uniform(-1.0, 1.0) * x * std::tan(kSectorHalfAngle);
            double pitch = random.uniform(-params.delta_pitch_max_mm, params.delta_pitch_max_mm);
            track.kappa = sign * 1000.0 / radius;
            track.tan_lambda = pitch / (2.0 * kPi * radius);
            track.z0_mm = random.uniform(0.0, params.drift_length_mm);

            Helix helix;
            helix.x = x;
            helix.y = y;
            helix.z = track.z0_mm;
            helix.heading = random.uniform(-kPi, kPi);
            helix.curvature = sign / radius;
            helix.tan_lambda = track.tan_lambda;
            double turns = random.uniform(0.5, params.delta_turns_max);
            int index = int(tracks.size());
            builder.trace(helix, turns * 2.0 * kPi * radius, index, 1.5, nullptr);
            tracks.push_back(track);
        }
        builder.add_noise(q, params.noise_mean[q]);
    }

    // sent in row order, then pad, then time; cut at 1,024
    Event event;
    event.event_number = event_number;
    if (truth) {
        truth->tracks = tracks;
        truth->clusters_cut = {0, 0, 0, 0};
    }
    for (int q = 0; q < kQuadrants; ++q) {
        auto &hits = builder.hits[q];
        std::stable_sort(hits.begin(), hits.end(), [](const Hit &l, const Hit &r) {
            if (l.cluster.row != r.cluster.row) return l.cluster.row < r.cluster.row;
            if (l.cluster.pad != r.cluster.pad) return l.cluster.pad < r.cluster.pad;
            return l.cluster.time < r.cluster.time;
        });
        QuadrantEvent &out = event.quadrant[q];
        out.event_number = event_number;
        out.quadrant = q;
        int kept = std::min<int>(int(hits.size()), kMaxEventClusters);
        out.clusters.reserve(kept);
        for (int i = 0; i < kept; ++i) out.clusters.push_back(hits[i].cluster);
        if (truth) {
            truth->cluster_track[q].clear();
            for (int i = 0; i < kept; ++i) truth->cluster_track[q].push_back(hits[i].track);
            truth->clusters_cut[q] = int(hits.size()) - kept;
        }
    }
    return event;
}

std::vector<Event> generate_mix(const MixParams &params, uint64_t seed, int events) {
    std::vector<Event> out;
    out.reserve(events);
    for (int i = 0; i < events; ++i) out.push_back(generate_event(params, seed, uint32_t(i)));
    return out;
}

std::vector<Event> generate_mix(const MixParams &params, uint64_t seed, int events,
                                std::vector<EventTruth> &truth) {
    std::vector<Event> out;
    out.reserve(events);
    truth.assign(events, EventTruth());
    for (int i = 0; i < events; ++i) out.push_back(generate_event(params, seed, uint32_t(i), &truth[i]));
    return out;
}

namespace {

std::string strip(const std::string &text) {
    std::string s = text.substr(0, text.find('#'));
    size_t a = s.find_first_not_of(" \t\r");
    if (a == std::string::npos) return "";
    size_t b = s.find_last_not_of(" \t\r");
    return s.substr(a, b - a + 1);
}

}  // namespace

MixParams load_mix(const std::string &path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);
    std::map<std::string, std::string> values;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        std::string s = strip(line);
        if (s.empty()) continue;
        size_t eq = s.find('=');
        if (eq == std::string::npos)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": expected key = value");
        std::string key = strip(s.substr(0, eq));
        std::string value = strip(s.substr(eq + 1));
        if (key.empty() || value.empty() || values.count(key))
            throw std::runtime_error(path + ":" + std::to_string(number) + ": bad or repeated key");
        values[key] = value;
    }

    MixParams p;
    std::map<std::string, double *> reals = {
        {"magnetic_field_t", &p.magnetic_field_t},
        {"drift_length_mm", &p.drift_length_mm},
        {"vertex_z_sigma_mm", &p.vertex_z_sigma_mm},
        {"primaries_mean", &p.primaries_mean},
        {"phi0_range_rad", &p.phi0_range_rad},
        {"eta_max", &p.eta_max},
        {"pt_slope_gev", &p.pt_slope_gev},
        {"pt_min_gev", &p.pt_min_gev},
        {"row_efficiency", &p.row_efficiency},
        {"pad_sigma_mm", &p.pad_sigma_mm},
        {"drift_sigma_mm", &p.drift_sigma_mm},
        {"deltas_mean", &p.deltas_mean},
        {"delta_radius_min_mm", &p.delta_radius_min_mm},
        {"delta_radius_max_mm", &p.delta_radius_max_mm},
        {"delta_turns_max", &p.delta_turns_max},
        {"delta_pitch_max_mm", &p.delta_pitch_max_mm},
        {"noise_mean_q0", &p.noise_mean[0]},
        {"noise_mean_q1", &p.noise_mean[1]},
        {"noise_mean_q2", &p.noise_mean[2]},
        {"noise_mean_q3", &p.noise_mean[3]},
        {"charge_mip", &p.charge_mip},
        {"charge_noise", &p.charge_noise},
    };
    auto take = [&](const std::string &key) {
        auto it = values.find(key);
        if (it == values.end()) throw std::runtime_error(path + ": missing key " + key);
        std::string v = it->second;
        values.erase(it);
        return v;
    };
    auto number_of = [&](const std::string &key, const std::string &text) {
        char *end = nullptr;
        double v = std::strtod(text.c_str(), &end);
        if (end == text.c_str() || *end != '\0') throw std::runtime_error(path + ": bad value for " + key);
        return v;
    };
    p.seed = std::stoull(take("seed"), nullptr, 0);
    p.events = int(number_of("events", take("events")));
    for (auto &entry : reals) *entry.second = number_of(entry.first, take(entry.first));
    if (!values.empty()) throw std::runtime_error(path + ": unknown key " + values.begin()->first);
    return p;
}

std::string case_path(const std::string &name) {
    const char *root = std::getenv("TMC_ROOT");
    std::string base = root ? std::string(root) : std::string(".");
    return base + "/tests/cases/" + name;
}

std::array<std::vector<HostRect>, kQuadrants> load_host_rects(const std::string &path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);
    std::array<std::vector<HostRect>, kQuadrants> rects;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        std::string s = strip(line);
        if (s.empty()) continue;
        std::istringstream fields(s);
        int q = -1;
        HostRect r;
        std::string extra;
        if (!(fields >> q >> r.row_lo >> r.row_hi >> r.pad_lo >> r.pad_hi) || (fields >> extra) || q < 0 ||
            q >= kQuadrants || r.row_lo > r.row_hi || r.pad_lo > r.pad_hi || r.row_lo < first_row(q) ||
            r.row_hi >= first_row(q) + kRowsPerQuadrant || r.pad_lo < 0 || r.pad_hi > 4095 ||
            rects[q].size() >= 16)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": bad host rectangle");
        rects[q].push_back(r);
    }
    return rects;
}

}  // namespace tmc
