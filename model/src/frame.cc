#include "ipf_model.h"

namespace ipf {

uint32_t crc32_ethernet(const uint8_t *data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
    }
    return ~crc;
}

bool frame_accepted(const uint8_t *frame, size_t length, std::string *reason) {
    if (length < 64 || length > 1526) {
        if (reason) *reason = "length";
        return false;
    }
    uint32_t fcs = crc32_ethernet(frame, length - 4);
    uint32_t stored = static_cast<uint32_t>(frame[length - 4]) | static_cast<uint32_t>(frame[length - 3]) << 8 |
                      static_cast<uint32_t>(frame[length - 2]) << 16 | static_cast<uint32_t>(frame[length - 1]) << 24;
    if (fcs != stored) {
        if (reason) *reason = "fcs";
        return false;
    }
    return true;
}

const char *exception_name(int code) {
    static const char *const names[] = {"NONE", "TRUNCATED", "MALFORMED", "WINDOW", "LIMIT"};
    return code >= 0 && code <= 4 ? names[code] : "?";
}

}  // namespace ipf
