#pragma once
#include <cstddef>
#include <cstdint>
#include <vector>

namespace tmc {

// msb first into 32-bit words, the last word padded with zeros
class BitWriter {
public:
    void put(uint32_t value, int bits);
    void put_signed(int32_t value, int bits) { put(uint32_t(value), bits); }
    size_t bits() const { return bits_; }
    std::vector<uint32_t> words() const;
    void append_to(std::vector<uint32_t> &out) const;

private:
    std::vector<uint32_t> words_;
    size_t bits_ = 0;
};

class BitReader {
public:
    BitReader(const uint32_t *words, size_t bits) : words_(words), limit_(bits) {}

    // reads past the end set the error flag and return zeros
    uint32_t get(int bits);
    int32_t get_signed(int bits);
    int bit();
    size_t position() const { return position_; }
    size_t limit() const { return limit_; }
    bool error() const { return error_; }

private:
    const uint32_t *words_;
    size_t limit_;
    size_t position_ = 0;
    bool error_ = false;
};

inline size_t words_for_bits(size_t bits) { return (bits + 31) / 32; }

}  // namespace tmc
