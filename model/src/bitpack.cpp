#include "bitpack.hpp"

namespace tmc {

void BitWriter::put(uint32_t value, int bits) {
    for (int i = bits - 1; i >= 0; --i) {
        if (bits_ % 32 == 0) words_.push_back(0);
        uint32_t bit = (value >> i) & 1;
        words_.back() |= bit << (31 - bits_ % 32);
        ++bits_;
    }
}

std::vector<uint32_t> BitWriter::words() const { return words_; }

void BitWriter::append_to(std::vector<uint32_t> &out) const {
    out.insert(out.end(), words_.begin(), words_.end());
}

int BitReader::bit() {
    if (position_ >= limit_) {
        error_ = true;
        return 0;
    }
    int value = (words_[position_ / 32] >> (31 - position_ % 32)) & 1;
    ++position_;
    return value;
}

uint32_t BitReader::get(int bits) {
    uint32_t value = 0;
    for (int i = 0; i < bits; ++i) value = (value << 1) | uint32_t(bit());
    return value;
}

int32_t BitReader::get_signed(int bits) {
    uint32_t value = get(bits);
    if (bits < 32 && (value >> (bits - 1)) & 1) value |= ~0u << bits;
    return int32_t(value);
}

}  // namespace tmc
