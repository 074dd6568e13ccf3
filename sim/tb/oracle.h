#pragma once

#include <cstdint>
#include <memory>
#include <string>

#include "frames.h"

namespace tb {

struct Expected {
    int exception = 0;
    uint32_t fields[24] = {};
    int kind = 0;
    int action = 0;
    int rule = 0;
    int path_length = 0;
    int ecc_corrected = 0;
    int ecc_double = 0;
};

// the bit-exact model behind a small interface, so that the stand-in build needs no model library
class Oracle {
public:
    virtual ~Oracle() = default;
    virtual bool available() const = 0;
    virtual void load_bank(int bank, const TableImage &image) = 0;
    virtual bool evaluate(int bank, int port, const Bytes &frame, Expected *result) = 0;
};

std::unique_ptr<Oracle> make_oracle();

}
