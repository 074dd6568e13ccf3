#ifndef IPF_MODEL_H
#define IPF_MODEL_H

#include <cstddef>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

namespace ipf {

enum Exception { NONE = 0, TRUNCATED = 1, MALFORMED = 2, WINDOW = 3, LIMIT = 4 };
enum Kind { HIT = 0, MISS = 1, EXCEPTION = 2, NOT_LOADED = 3 };

const int kImageWords = 0x3000;
const int kSlots = 24;
const int kMaxTransitions = 24;
const int kWindow = 256;
const int kEntries = 2048;

struct Image {
    std::vector<uint32_t> words;                    // 0x3000 table words
    bool load(const std::string &path, std::string *error);
};

struct Result {
    std::vector<std::pair<int, int>> path;          // (node, offset)
    int exception;                                  // 0 to 4
    uint32_t fields[24];
    int kind;                                       // 0 hit, 1 miss, 2 exception
    int action;                                     // 4 bits
    int rule;
    int ecc_corrected;                              // entries corrected in the lookups made
    int ecc_double;                                 // entries with a double error
};

Result evaluate(const Image &image, int port, const uint8_t *frame, size_t length);

// classifier pieces, exposed for cross-checks against the compiler
uint64_t crc64(const uint8_t *data, size_t length);
uint8_t secded_encode(uint64_t data);

enum EccOutcome { ECC_CLEAN = 0, ECC_CORRECTED = 1, ECC_DOUBLE = 2 };
EccOutcome secded_decode(uint64_t stored_data, uint8_t stored_check, uint64_t *data);

struct Lookup {
    bool hit;
    int entry;                                      // entry that hit, or -1
    int rule;
    int action;
    int ecc_corrected;
    int ecc_double;
};

const int kKeyBytes = 17;
Lookup lookup(const Image &image, int profile, const uint8_t key[kKeyBytes]);

// Ethernet FCS, for callers that check frames before the model sees them
uint32_t crc32_ethernet(const uint8_t *data, size_t length);
bool frame_accepted(const uint8_t *frame, size_t length, std::string *reason);

const char *exception_name(int code);

}  // namespace ipf

#endif
