#pragma once

#include <cstdint>
#include <cstring>

namespace reference {

const uint64_t POLYNOMIAL = 0x42F0E1EBA9EA3693ull;

inline uint64_t crc64(const uint8_t *bytes, int count) {
    uint64_t state = 0;
    for (int i = 0; i < count; i++)
        for (int b = 7; b >= 0; b--) {
            int feedback = (int)(state >> 63) ^ ((bytes[i] >> b) & 1);
            state <<= 1;
            if (feedback)
                state ^= POLYNOMIAL;
        }
    return state;
}

// codeword position of every data bit
inline int data_position(int bit) {
    int count = -1;
    for (int candidate = 3; candidate < 72; candidate++)
        if (candidate & (candidate - 1))
            if (++count == bit)
                return candidate;
    return -1;
}

inline uint8_t secded_encode(uint64_t data) {
    uint8_t check = 0;
    for (int i = 0; i < 7; i++) {
        int parity = 0;
        for (int j = 0; j < 64; j++)
            if ((data_position(j) >> i) & 1)
                parity ^= (data >> j) & 1;
        check |= parity << i;
    }
    int all = __builtin_popcountll(data) + __builtin_popcount(check & 0x7F);
    check |= (all & 1) << 7;
    return check;
}

enum Decode { CLEAN, CORRECTED, DOUBLE };

inline Decode secded_decode(uint64_t data, uint8_t check, uint64_t *corrected) {
    uint8_t syndrome = (secded_encode(data) ^ check) & 0x7F;
    int parity = (__builtin_popcountll(data) + __builtin_popcount(check)) & 1;
    *corrected = data;
    if (!parity)
        return syndrome ? DOUBLE : CLEAN;
    if (syndrome > 71)
        return DOUBLE;
    for (int j = 0; j < 64; j++)
        if (data_position(j) == syndrome)
            *corrected ^= 1ull << j;
    return CORRECTED;
}

struct Profile {
    uint32_t word0;
    uint32_t mask[4];
    bool enabled() const { return word0 >> 31; }
    bool include_port() const { return (word0 >> 30) & 1; }
    bool slot_enabled(int k) const { return (word0 >> (8 * k + 5)) & 1; }
    int slot(int k) const { return (word0 >> (8 * k)) & 31; }
};

struct Entry {
    uint64_t data;
    uint8_t check;
};

inline uint64_t make_entry(int profile, uint64_t tag, int rule, int action) {
    return (1ull << 63) | ((uint64_t)profile << 61) | ((tag & ((1ull << 46) - 1)) << 15)
         | ((uint64_t)rule << 4) | (uint64_t)action;
}

struct Bank {
    Profile profiles[4];
    uint8_t actions[16];
    Entry entries[2048];
};

struct Key {
    uint8_t bytes[17];
    uint64_t crc;
    int h1() const { return crc & 511; }
    int h2() const { return (crc >> 9) & 511; }
    uint64_t tag() const { return crc >> 18; }
};

// a field select above 23 reads as zero
inline Key make_key(const Profile &profile, int index, int port, const uint32_t *fields) {
    Key key;
    int port_field = profile.include_port() ? port : 0;
    key.bytes[0] = (uint8_t)((port_field << 2) | index);
    for (int k = 0; k < 4; k++) {
        uint32_t value = 0;
        if (profile.slot_enabled(k) && profile.slot(k) < 24)
            value = fields[profile.slot(k)] & profile.mask[k];
        for (int b = 0; b < 4; b++)
            key.bytes[1 + 4 * k + b] = (uint8_t)(value >> (24 - 8 * b));
    }
    key.crc = crc64(key.bytes, 17);
    return key;
}

struct Verdict {
    int kind;
    int action;
    int rule;
    int exc;
    int corrected;
    int doubles;
    int lookups;
    int lookup_corrected[4];
    int lookup_doubles[4];
};

inline Verdict classify(const Bank &bank, int port, int exception, const uint32_t *fields) {
    Verdict verdict = {1, 0, 0, exception, 0, 0, 0, {}, {}};
    if (exception) {
        verdict.kind = 2;
        verdict.action = bank.actions[exception - 1];
        return verdict;
    }
    bool found = false;
    for (int p = 0; p < 4; p++) {
        const Profile &profile = bank.profiles[p];
        if (!profile.enabled())
            continue;
        Key key = make_key(profile, p, port, fields);
        int lookup = verdict.lookups++;
        int places[4] = {2 * key.h1(), 2 * key.h1() + 1, 1024 + 2 * key.h2(), 1024 + 2 * key.h2() + 1};
        for (int e = 0; e < 4; e++) {
            const Entry &entry = bank.entries[places[e]];
            uint64_t data;
            Decode outcome = secded_decode(entry.data, entry.check, &data);
            if (outcome == CORRECTED) {
                verdict.corrected++;
                verdict.lookup_corrected[lookup]++;
            }
            if (outcome == DOUBLE) {
                verdict.doubles++;
                verdict.lookup_doubles[lookup]++;
                continue;
            }
            bool hit = (data >> 63) && (int)((data >> 61) & 3) == p && ((data >> 15) & ((1ull << 46) - 1)) == key.tag();
            if (hit && !found) {
                found = true;
                verdict.kind = 0;
                verdict.rule = (data >> 4) & 2047;
                verdict.action = data & 15;
            }
        }
    }
    if (!found)
        verdict.action = bank.actions[8 + port];
    return verdict;
}

}
