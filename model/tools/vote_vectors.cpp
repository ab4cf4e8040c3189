#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "generator.hpp"
#include "geometry.hpp"
#include "vote.hpp"

using namespace tmc;

namespace {

struct Case {
    std::vector<QuadrantEvent> events;
    std::vector<uint32_t> tags;
};

struct Totals {
    long events = 0;
    long clusters = 0;
    long votes = 0;
    int largest = 0;
};

uint64_t marker_word(uint32_t tag, std::mt19937_64 &random) {
    // filler above bit 31, which the engine must ignore
    return (random() << 32) | tag;
}

Cluster make_cluster(int row, int pad, std::mt19937_64 &random) {
    Cluster cluster = Cluster::unpack(random());
    cluster.row = uint8_t(row);
    cluster.pad = uint16_t(pad);
    return cluster;
}

Cluster random_cluster(int quadrant, std::mt19937_64 &random) {
    int row = first_row(quadrant) + int(random() % kRowsPerQuadrant);
    int pad = int(random() % (16 * npads(row) + 1));
    return make_cluster(row, pad, random);
}

void write_case(const std::string &directory, const std::string &name, int quadrant, const Case &vectors,
                std::mt19937_64 &random, Totals &totals) {
    std::string base = directory + "/" + name + "_q" + std::to_string(quadrant);
    FILE *stimulus = std::fopen((base + ".stim").c_str(), "w");
    FILE *pages = std::fopen((base + ".pages").c_str(), "w");
    if (!stimulus || !pages) {
        std::fprintf(stderr, "vote_vectors: cannot write %s\n", base.c_str());
        std::exit(1);
    }

    Accumulator page;
    for (size_t e = 0; e < vectors.events.size(); ++e) {
        const QuadrantEvent &event = vectors.events[e];
        for (const Cluster &cluster : event.clusters)
            std::fprintf(stimulus, "0 %016llx\n", (unsigned long long)cluster.pack());
        std::fprintf(stimulus, "1 %016llx\n", (unsigned long long)marker_word(vectors.tags[e], random));

        // scan order, address (a div 8) * 128 + n with bank b in bits 11b+10:11b
        fill_accumulator(event, page);
        std::fprintf(pages, "%08x\n", vectors.tags[e]);
        for (int address = 0; address < kBanks * kCurvatureBins; ++address) {
            uint64_t high = 0;
            uint64_t low = 0;
            for (int bank = kBanks - 1; bank >= 0; --bank) {
                int a = kBanks * (address / kCurvatureBins) + bank;
                uint64_t count = page[cell_index(a, address % kCurvatureBins)];
                high = (high << 11) | (low >> 53);
                low = (low << 11) | count;
            }
            std::fprintf(pages, "%06llx%016llx\n", (unsigned long long)high, (unsigned long long)low);
        }

        long votes = 0;
        for (uint16_t count : page) votes += count;
        totals.events++;
        totals.clusters += long(event.clusters.size());
        totals.votes += votes;
        if (int(event.clusters.size()) > totals.largest) totals.largest = int(event.clusters.size());
    }
    std::fclose(stimulus);
    std::fclose(pages);
}

void add_event(Case &vectors, int quadrant, uint32_t tag, const std::vector<Cluster> &clusters) {
    QuadrantEvent event;
    event.event_number = tag;
    event.quadrant = quadrant;
    event.clusters = clusters;
    vectors.events.push_back(event);
    vectors.tags.push_back(tag);
}

Case directed_case(int quadrant, std::mt19937_64 &random) {
    Case vectors;
    uint32_t tag = 0xe0000000u | uint32_t(quadrant) << 24;
    int first = first_row(quadrant);
    int middle = first + kRowsPerQuadrant / 2;

    // empty, single and a second empty back to back
    add_event(vectors, quadrant, tag++, {});
    add_event(vectors, quadrant, tag++, {make_cluster(middle, 8 * npads(middle) + 80, random)});
    add_event(vectors, quadrant, tag++, {});

    // rows of the other quadrants and rows past the sector cast no vote
    std::vector<Cluster> outside;
    for (int row = 0; row < 256; row += (row < kRows ? 5 : 13))
        if (row >= kRows || quadrant_of_row(row) != quadrant)
            outside.push_back(make_cluster(row, row < kRows ? 8 * npads(row) : 400, random));
    outside.push_back(make_cluster(first + kRowsPerQuadrant, 0, random));
    if (first > 0) outside.push_back(make_cluster(first - 1, 16, random));
    add_event(vectors, quadrant, tag++, outside);

    // pads beyond the row, mixed with the edge pads that still vote
    std::vector<Cluster> edges;
    for (int local : {0, 1, 17, 36, 37}) {
        int row = first + local;
        int limit = 16 * npads(row);
        for (int pad : {0, 1, limit - 1, limit, limit + 1, limit + 16, 4095})
            edges.push_back(make_cluster(row, pad, random));
    }
    add_event(vectors, quadrant, tag++, edges);

    // 1,024 copies of one cluster hit every cell again after exactly eight cycles
    std::vector<Cluster> same(kMaxEventClusters, make_cluster(middle, 8 * npads(middle) + 37, random));
    add_event(vectors, quadrant, tag++, same);

    std::vector<Cluster> spread;
    for (int i = 0; i < kMaxEventClusters; ++i) spread.push_back(random_cluster(quadrant, random));
    add_event(vectors, quadrant, tag++, spread);

    add_event(vectors, quadrant, tag++, {make_cluster(first, 0, random)});
    return vectors;
}

Case reset_case(int quadrant, const MixParams &params, int first_event, std::mt19937_64 &random) {
    Case vectors;
    uint32_t tag = 0xd0000000u | uint32_t(quadrant) << 24;
    for (int size : {300, 400}) {
        std::vector<Cluster> clusters;
        for (int i = 0; i < size; ++i) clusters.push_back(random_cluster(quadrant, random));
        add_event(vectors, quadrant, tag++, clusters);
    }
    for (int e = 0; e < 4; ++e) {
        Event event = generate_event(params, params.seed, uint32_t(first_event + e));
        add_event(vectors, quadrant, event.event_number, event.quadrant[quadrant].clusters);
    }
    for (int size : {300, 400}) {
        std::vector<Cluster> clusters;
        for (int i = 0; i < size; ++i) clusters.push_back(random_cluster(quadrant, random));
        add_event(vectors, quadrant, tag++, clusters);
    }
    for (int e = 4; e < 8; ++e) {
        Event event = generate_event(params, params.seed, uint32_t(first_event + e));
        add_event(vectors, quadrant, event.event_number, event.quadrant[quadrant].clusters);
    }
    return vectors;
}

}  // namespace

int main(int argc, char **argv) {
    std::string mix_path = case_path("nominal_mix.txt");
    std::string directory;
    int events = 16;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--mix" && i + 1 < argc) mix_path = argv[++i];
        else if (arg == "--events" && i + 1 < argc) events = std::atoi(argv[++i]);
        else if (arg == "--out" && i + 1 < argc) directory = argv[++i];
        else {
            std::fprintf(stderr, "usage: vote_vectors --out directory [--events n] [--mix file]\n");
            return 2;
        }
    }
    if (directory.empty() || events < 1) {
        std::fprintf(stderr, "usage: vote_vectors --out directory [--events n] [--mix file]\n");
        return 2;
    }

    MixParams params;
    try {
        params = load_mix(mix_path);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "vote_vectors: %s\n", error.what());
        return 1;
    }

    std::vector<Event> mix = generate_mix(params, params.seed, events);
    for (int quadrant = 0; quadrant < kQuadrants; ++quadrant) {
        std::mt19937_64 random(0x766f7465u + uint64_t(quadrant));

        Case nominal;
        for (const Event &event : mix)
            add_event(nominal, quadrant, event.event_number, event.quadrant[quadrant].clusters);

        const struct {
            const char *name;
            Case vectors;
        } cases[] = {
            {"nominal", nominal},
            {"directed", directed_case(quadrant, random)},
            {"reset", reset_case(quadrant, params, events, random)},
        };
        for (const auto &entry : cases) {
            Totals totals;
            write_case(directory, entry.name, quadrant, entry.vectors, random, totals);
            std::printf("%-8s q%d: %4ld events %7ld clusters %9ld votes, largest event %d\n", entry.name,
                        quadrant, totals.events, totals.clusters, totals.votes, totals.largest);
        }
    }
    return 0;
}
