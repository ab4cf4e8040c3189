#include <algorithm>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>

#include "bitpack.hpp"
#include "check.hpp"
#include "huffman.hpp"

using namespace tmc;
using tmc_test::check;

namespace {

// TMC_BREAK names one check whose input is spoiled, to see it fail
bool broken(const char *name) {
    const char *value = std::getenv("TMC_BREAK");
    return value && std::strcmp(value, name) == 0;
}

bool lengths_legal(const std::vector<uint8_t> &lengths) {
    for (uint8_t length : lengths)
        if (length < 1 || length > kMaxCodeLength) return false;
    return kraft_sum(lengths.data(), int(lengths.size())) == (1u << kMaxCodeLength);
}

void missing_symbols() {
    // a window that saw only a few symbols of the class
    std::vector<uint32_t> counts(64, 0);
    counts[32] = 200000;
    counts[31] = 30000;
    counts[33] = 29000;
    counts[30] = 900;
    counts[34] = 3;
    if (broken("order")) std::swap(counts[32], counts[34]);
    auto lengths = limited_lengths(counts.data(), 64);
    if (broken("missing_symbols")) lengths[0] = 0;
    check(lengths_legal(lengths), "histogram with missing symbols gives every symbol a code of 1..15 bits");
    check(lengths[32] <= lengths[31] && lengths[31] <= lengths[34], "frequent symbols get the shorter codes");
}

void length_limit() {
    // Fibonacci counts make a 30-deep tree before the limit
    std::vector<uint32_t> counts(31);
    uint32_t a = 1, b = 1;
    for (auto &count : counts) {
        count = broken("fibonacci") ? 1 : a;
        uint32_t next = a + b;
        a = b;
        b = next;
    }
    auto natural = huffman_lengths(counts.data(), 31);
    int deepest = 0;
    for (uint8_t length : natural) deepest = std::max<int>(deepest, length);
    check(deepest > kMaxCodeLength, "fibonacci counts exceed 15 bits without the limit");

    auto lengths = limited_lengths(counts.data(), 31);
    if (broken("length_limit")) lengths = natural;
    if (broken("limit_order")) std::reverse(lengths.begin(), lengths.end());
    check(lengths_legal(lengths), "limited code is complete and at most 15 bits");
    check(lengths[30] <= lengths[0], "most frequent symbol keeps the shortest code");
}

void tie_rule() {
    // equal counts: the lower index merges first, so it ends up deeper
    uint32_t counts[3] = {5, 5, 5};
    auto lengths = huffman_lengths(counts, 3);
    if (broken("tie_rule")) std::swap(lengths[0], lengths[2]);
    check(lengths[0] == 2 && lengths[1] == 2 && lengths[2] == 1, "tie rule merges the two lowest indices first");
}

void canonical() {
    // lengths and codes of the example in the DEFLATE specification, section 3.2.2
    uint8_t lengths[8] = {3, 3, 3, 3, 3, 2, 4, 4};
    uint16_t expected[8] = {0b010, 0b011, 0b100, 0b101, 0b110, 0b00, 0b1110, 0b1111};
    if (broken("canonical")) lengths[5] = 3;
    auto codes = canonical_codes(lengths, 8);
    bool same = true;
    for (int i = 0; i < 8; ++i) same = same && codes[i].bits == expected[i] && codes[i].length == lengths[i];
    check(same, "canonical codes match the DEFLATE example");
}

void initial_tables() {
    const CodeLengths &lengths = initial_lengths();
    bool legal = true;
    for (int c = 0; c < kClassCount; ++c) {
        std::vector<uint8_t> part(lengths.begin() + kClassOffset[c], lengths.begin() + kClassOffset[c] + kClassSize[c]);
        if (broken("initial_tables") && c == kClassWidth) part[3] = 2;
        legal = legal && lengths_legal(part);
    }
    check(legal, "reset tables are complete codes of 1..15 bits in every class");
    int zero = kClassOffset[kClassPad] + (broken("initial_pad") ? 31 : 32);
    check(lengths[zero] == 2, "reset table codes a zero pad residual in 2 bits");
}

void round_trip() {
    std::mt19937 random(7);
    SymbolCounts counts{};
    for (auto &count : counts) count = random() % 3 == 0 ? 0 : random() % 5000;
    CodeLengths lengths = build_lengths(counts);
    Encoder encoder = make_encoder(lengths);
    Decoder decoder = make_decoder(lengths);

    std::vector<std::pair<int, int>> sent;
    BitWriter writer;
    for (int i = 0; i < 20000; ++i) {
        int cls = int(random() % kClassCount);
        int symbol = int(random() % kClassSize[cls]);
        const Code &code = encoder.code[kClassOffset[cls] + symbol];
        writer.put(code.bits, code.length);
        sent.push_back({cls, symbol});
    }
    auto words = writer.words();
    if (broken("round_trip")) words[words.size() / 2] ^= 1u << 7;
    BitReader reader(words.data(), writer.bits());
    bool same = true;
    for (auto [cls, symbol] : sent) same = same && decoder.classes[cls].decode(reader) == symbol;
    check(same && reader.position() == writer.bits(), "20,000 random symbols of every class decode as sent");
}

void bit_packing() {
    BitWriter writer;
    writer.put(0x5, 3);
    writer.put(0x1234, 16);
    writer.put(0x3ffff, 18);
    writer.put_signed(-3, 5);
    if (broken("bit_count")) writer.put(0, 1);
    auto words = writer.words();
    if (broken("bit_packing")) words[0] ^= 0x80000000u;
    check(writer.bits() == 42 && words.size() == 2, "42 bits fill two words");
    check(words[0] == 0xa2469fffu, "first word packed msb first");
    BitReader reader(words.data(), writer.bits());
    bool same = reader.get(3) == 0x5 && reader.get(16) == 0x1234 && reader.get(18) == 0x3ffff &&
                reader.get_signed(5) == -3;
    check(same && !reader.error(), "fields read back in order");
    reader.get(1);
    check(reader.error(), "read past the end is flagged");
}

}  // namespace

void saturating_counts() {
    // the broken run counts without the limit, as the model did before
    SymbolCounts counts{};
    int symbol = kClassOffset[2] + 5;
    for (uint32_t i = 0; i < kCountLimit + 7; ++i) {
        if (broken("saturation"))
            ++counts[symbol];
        else
            count_symbol(counts, symbol);
    }
    check(counts[symbol] == kCountLimit, "histogram counter stops at 262,143");
    count_symbol(counts, symbol + 1);
    check(counts[symbol + 1] == 1, "a neighbouring counter still counts");
}

int main() {
    missing_symbols();
    length_limit();
    tie_rule();
    canonical();
    initial_tables();
    round_trip();
    bit_packing();
    saturating_counts();
    return tmc_test::finish("test_huffman");
}
