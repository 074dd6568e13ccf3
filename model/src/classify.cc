#include "ipf_model.h"

namespace ipf {

namespace {

const uint64_t kPolynomial = 0x42F0E1EBA9EA3693ULL;
const int kEntryBase = 0x1000;

struct CrcTable {
    uint64_t value[256];
    CrcTable() {
        for (int byte = 0; byte < 256; byte++) {
            uint64_t crc = static_cast<uint64_t>(byte) << 56;
            for (int bit = 0; bit < 8; bit++)
                crc = (crc & (1ULL << 63)) ? (crc << 1) ^ kPolynomial : crc << 1;
            value[byte] = crc;
        }
    }
};

// codeword position of each data bit: 3, 5, 6, 7, 9, ... skipping powers of two
struct Positions {
    int of_bit[64];
    int bit_at[128];
    Positions() {
        for (int &item : bit_at) item = -1;
        int position = 3;
        for (int bit = 0; bit < 64; bit++) {
            while ((position & (position - 1)) == 0) position++;
            of_bit[bit] = position;
            bit_at[position] = bit;
            position++;
        }
    }
};

const CrcTable crc_table;
const Positions positions;

int parity64(uint64_t value) {
    value ^= value >> 32;
    value ^= value >> 16;
    value ^= value >> 8;
    value ^= value >> 4;
    value ^= value >> 2;
    value ^= value >> 1;
    return static_cast<int>(value & 1);
}

int hamming_syndrome(uint64_t data) {
    int syndrome = 0;
    for (int bit = 0; bit < 64; bit++)
        if (data >> bit & 1) syndrome ^= positions.of_bit[bit];
    return syndrome;
}

}  // namespace

uint64_t crc64(const uint8_t *data, size_t length) {
    uint64_t crc = 0;
    for (size_t i = 0; i < length; i++)
        crc = crc_table.value[((crc >> 56) ^ data[i]) & 0xFF] ^ (crc << 8);
    return crc;
}

uint8_t secded_encode(uint64_t data) {
    int check = hamming_syndrome(data);
    int overall = parity64(data) ^ parity64(static_cast<uint64_t>(check));
    return static_cast<uint8_t>(check | overall << 7);
}

EccOutcome secded_decode(uint64_t stored_data, uint8_t stored_check, uint64_t *data) {
    int syndrome = hamming_syndrome(stored_data) ^ (stored_check & 0x7F);
    int parity = parity64(stored_data) ^ parity64(stored_check);
    *data = stored_data;
    if (parity == 0) return syndrome == 0 ? ECC_CLEAN : ECC_DOUBLE;

    // odd parity: c[7], a check bit, or one data bit
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) return ECC_CORRECTED;
    if (syndrome > 71) return ECC_DOUBLE;
    *data = stored_data ^ (1ULL << positions.bit_at[syndrome]);
    return ECC_CORRECTED;
}

Lookup lookup(const Image &image, int profile, const uint8_t key[kKeyBytes]) {
    Lookup result = {false, -1, 0, 0, 0, 0};
    uint64_t crc = crc64(key, kKeyBytes);
    int h1 = static_cast<int>(crc & 0x1FF);
    int h2 = static_cast<int>(crc >> 9 & 0x1FF);
    uint64_t tag = crc >> 18;
    const int order[4] = {2 * h1, 2 * h1 + 1, 1024 + 2 * h2, 1024 + 2 * h2 + 1};

    // all four entries are read and decoded, hit or not
    for (int entry : order) {
        const uint32_t *word = &image.words[kEntryBase + 4 * entry];
        uint64_t stored = static_cast<uint64_t>(word[1]) << 32 | word[0];
        uint64_t data;
        EccOutcome outcome = secded_decode(stored, static_cast<uint8_t>(word[2] & 0xFF), &data);
        if (outcome == ECC_DOUBLE) {
            result.ecc_double++;
            continue;
        }
        if (outcome == ECC_CORRECTED) result.ecc_corrected++;
        bool valid = data >> 63 & 1;
        int entry_profile = static_cast<int>(data >> 61 & 3);
        uint64_t entry_tag = data >> 15 & ((1ULL << 46) - 1);
        if (!result.hit && valid && entry_profile == profile && entry_tag == tag) {
            result.hit = true;
            result.entry = entry;
            result.rule = static_cast<int>(data >> 4 & 0x7FF);
            result.action = static_cast<int>(data & 0xF);
        }
    }
    return result;
}

}  // namespace ipf
