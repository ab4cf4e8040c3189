#include "huffman.hpp"

#include <algorithm>

#include "bitpack.hpp"

namespace tmc {

std::vector<uint8_t> huffman_lengths(const uint32_t *counts, int size) {
    std::vector<uint8_t> lengths(size, 0);
    if (size == 1) {
        lengths[0] = 1;
        return lengths;
    }

    // nodes 0..size-1 are leaves, merged nodes follow in creation order
    int nodes = 2 * size - 1;
    std::vector<uint64_t> weight(nodes, 0);
    std::vector<int> parent(nodes, -1);
    std::vector<bool> live(nodes, false);
    for (int i = 0; i < size; ++i) {
        weight[i] = std::max<uint32_t>(counts[i], 1);
        live[i] = true;
    }

    // two smallest live nodes, ties to the lower index
    for (int next = size; next < nodes; ++next) {
        int first = -1, second = -1;
        for (int i = 0; i < next; ++i) {
            if (!live[i]) continue;
            if (first < 0 || weight[i] < weight[first]) {
                second = first;
                first = i;
            } else if (second < 0 || weight[i] < weight[second]) {
                second = i;
            }
        }
        live[first] = live[second] = false;
        parent[first] = parent[second] = next;
        weight[next] = weight[first] + weight[second];
        live[next] = true;
    }

    std::vector<int> depth(nodes, 0);
    for (int i = nodes - 2; i >= 0; --i) depth[i] = depth[parent[i]] + 1;
    for (int i = 0; i < size; ++i) lengths[i] = uint8_t(std::min(depth[i], 255));
    return lengths;
}

std::vector<uint8_t> limited_lengths(const uint32_t *counts, int size, int limit) {
    std::vector<uint8_t> natural = huffman_lengths(counts, size);
    int longest = *std::max_element(natural.begin(), natural.end());
    std::vector<int> per_length(std::max(longest, limit) + 1, 0);
    for (uint8_t length : natural) ++per_length[length];

    // move the deepest pairs up, one level above the nearest shorter code
    for (int length = longest; length > limit; --length) {
        while (per_length[length] > 0) {
            int shorter = length - 2;
            while (per_length[shorter] == 0) --shorter;
            per_length[length] -= 2;
            per_length[length - 1] += 1;
            per_length[shorter + 1] += 2;
            per_length[shorter] -= 1;
        }
    }

    // shortest new lengths go to the shortest old ones, ties by symbol
    std::vector<int> order(size);
    for (int i = 0; i < size; ++i) order[i] = i;
    std::stable_sort(order.begin(), order.end(),
                     [&](int l, int r) { return natural[l] < natural[r]; });
    std::vector<uint8_t> lengths(size, 0);
    int position = 0;
    for (int length = 1; length <= limit; ++length)
        for (int k = 0; k < per_length[length]; ++k) lengths[order[position++]] = uint8_t(length);
    return lengths;
}

CodeLengths build_lengths(const SymbolCounts &counts) {
    CodeLengths lengths{};
    for (int c = 0; c < kClassCount; ++c) {
        auto part = limited_lengths(&counts[kClassOffset[c]], kClassSize[c]);
        std::copy(part.begin(), part.end(), lengths.begin() + kClassOffset[c]);
    }
    return lengths;
}

namespace {

// 4096 halved per step of distance from the expected symbol, floor one
uint32_t falling(int distance) { return distance >= 12 ? 1 : 4096u >> distance; }

SymbolCounts make_initial_counts() {
    SymbolCounts counts{};
    counts.fill(1);
    for (int s = 0; s < kClassSize[kClassTrack]; ++s)
        counts[kClassOffset[kClassTrack] + s] = falling(s == 0 ? 1 : s);
    for (int s = 0; s < kClassSize[kClassRowStep]; ++s)
        counts[kClassOffset[kClassRowStep] + s] = falling(3 * s);
    for (int s = 0; s < 64; ++s) {
        counts[kClassOffset[kClassPad] + s] = falling(std::abs(s - 32));
        counts[kClassOffset[kClassTime] + s] = falling(std::abs(s - 32));
    }
    return counts;
}

}  // namespace

const SymbolCounts &initial_counts() {
    static const SymbolCounts counts = make_initial_counts();
    return counts;
}

const CodeLengths &initial_lengths() {
    static const CodeLengths lengths = build_lengths(initial_counts());
    return lengths;
}

uint64_t kraft_sum(const uint8_t *lengths, int size, int limit) {
    uint64_t sum = 0;
    for (int i = 0; i < size; ++i) {
        if (lengths[i] == 0 || lengths[i] > limit) return 0;
        sum += uint64_t(1) << (limit - lengths[i]);
    }
    return sum;
}

std::vector<Code> canonical_codes(const uint8_t *lengths, int size) {
    int count[kMaxCodeLength + 2] = {};
    for (int i = 0; i < size; ++i) ++count[lengths[i]];
    count[0] = 0;
    uint32_t next[kMaxCodeLength + 2] = {};
    uint32_t code = 0;
    for (int length = 1; length <= kMaxCodeLength; ++length) {
        code = (code + count[length - 1]) << 1;
        next[length] = code;
    }
    std::vector<Code> codes(size);
    for (int i = 0; i < size; ++i) {
        if (lengths[i] == 0) continue;
        codes[i].length = lengths[i];
        codes[i].bits = uint16_t(next[lengths[i]]++);
    }
    return codes;
}

Encoder make_encoder(const CodeLengths &lengths) {
    Encoder encoder;
    for (int c = 0; c < kClassCount; ++c) {
        auto codes = canonical_codes(&lengths[kClassOffset[c]], kClassSize[c]);
        std::copy(codes.begin(), codes.end(), encoder.code.begin() + kClassOffset[c]);
    }
    return encoder;
}

int ClassDecoder::decode(BitReader &reader) const {
    uint32_t code = 0;
    for (int length = 1; length <= kMaxCodeLength; ++length) {
        code = (code << 1) | uint32_t(reader.bit());
        if (reader.error()) return -1;
        if (count[length] && code - first_code[length] < count[length])
            return symbols[first_index[length] + (code - first_code[length])];
    }
    return -1;
}

Decoder make_decoder(const CodeLengths &lengths) {
    Decoder decoder;
    for (int c = 0; c < kClassCount; ++c) {
        ClassDecoder &d = decoder.classes[c];
        const uint8_t *part = &lengths[kClassOffset[c]];
        d.size = kClassSize[c];
        for (int i = 0; i < d.size; ++i) ++d.count[part[i]];
        d.count[0] = 0;
        uint32_t code = 0;
        int index = 0;
        for (int length = 1; length <= kMaxCodeLength; ++length) {
            code = (code + d.count[length - 1]) << 1;
            d.first_code[length] = uint16_t(code);
            d.first_index[length] = uint16_t(index);
            index += d.count[length];
        }
        d.symbols.clear();
        for (int length = 1; length <= kMaxCodeLength; ++length)
            for (int i = 0; i < d.size; ++i)
                if (part[i] == length) d.symbols.push_back(uint16_t(i));
    }
    return decoder;
}

int rebuild_cycles(int size) {
    int merge = (size - 1) * (2 * size - 1);
    int depth = 2 * size;
    int limit = 4 * kMaxCodeLength;
    int assign = size * 32;
    int canonical = size * kMaxCodeLength;
    return merge + depth + limit + assign + canonical;
}

}  // namespace tmc
