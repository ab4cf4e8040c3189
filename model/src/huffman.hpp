#pragma once
#include <array>
#include <cstdint>
#include <vector>

namespace tmc {

constexpr int kMaxCodeLength = 15;

// symbol classes of an assigned cluster, in coding order
enum SymbolClass : int {
    kClassTrack = 0,
    kClassRowStep,
    kClassPad,
    kClassTime,
    kClassCharge,
    kClassMaxCharge,
    kClassWidth,
    kClassCount
};

constexpr int kClassSize[kClassCount] = {17, 38, 64, 64, 96, 64, 64};
constexpr int kClassOffset[kClassCount] = {0, 17, 55, 119, 183, 279, 343};
constexpr int kSymbolTotal = 407;
static_assert(kClassOffset[kClassCount - 1] + kClassSize[kClassCount - 1] == kSymbolTotal);

using CodeLengths = std::array<uint8_t, kSymbolTotal>;
using SymbolCounts = std::array<uint32_t, kSymbolTotal>;

// histogram counters are 18 bits and stop at their largest value, as in the coder
constexpr uint32_t kCountLimit = (1u << 18) - 1;

inline void count_symbol(SymbolCounts &counts, int symbol) {
    if (counts[symbol] < kCountLimit) ++counts[symbol];
}

// length-limited code of one class; every count is floored at one first
std::vector<uint8_t> limited_lengths(const uint32_t *counts, int size, int limit = kMaxCodeLength);

// unlimited Huffman lengths with the same tie rule, for tests
std::vector<uint8_t> huffman_lengths(const uint32_t *counts, int size);

CodeLengths build_lengths(const SymbolCounts &counts);

// tables after a core reset, generation 0
const SymbolCounts &initial_counts();
const CodeLengths &initial_lengths();

// sum of 2^-length in units of 2^-limit; a complete code gives exactly 2^limit
uint64_t kraft_sum(const uint8_t *lengths, int size, int limit = kMaxCodeLength);

struct Code {
    uint16_t bits = 0;
    uint8_t length = 0;
};

// canonical code: shorter codes first, then by symbol index
std::vector<Code> canonical_codes(const uint8_t *lengths, int size);

struct Encoder {
    std::array<Code, kSymbolTotal> code;
};

Encoder make_encoder(const CodeLengths &lengths);

class BitReader;

// canonical decoder of one class
struct ClassDecoder {
    int size = 0;
    uint16_t first_code[kMaxCodeLength + 2] = {};
    uint16_t count[kMaxCodeLength + 2] = {};
    uint16_t first_index[kMaxCodeLength + 2] = {};
    std::vector<uint16_t> symbols;  // by length, then symbol index

    // symbol within the class, or -1 on a bad or truncated code
    int decode(BitReader &reader) const;
};

struct Decoder {
    std::array<ClassDecoder, kClassCount> classes;
};

Decoder make_decoder(const CodeLengths &lengths);

// cycles of the sequential rebuild of one class of n symbols
int rebuild_cycles(int size);

}  // namespace tmc
