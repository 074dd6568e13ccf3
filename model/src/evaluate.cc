#include <algorithm>
#include <cstring>

#include "ipf_model.h"

namespace ipf {

namespace {

const int kProfileBase = 0x0400;
const int kExceptionBase = 0x0420;
const int kPortBase = 0x0428;

struct Window {
    const uint8_t *frame;
    int size;
    // bytes past the window read as zero, though a compiled node never reads them
    int byte(int index) const { return index >= 0 && index < size ? frame[index] : 0; }
    uint32_t word(int index) const { return static_cast<uint32_t>(byte(index) << 8 | byte(index + 1)); }
};

int walk(const Image &image, const Window &window, int frame_end, Result *result) {
    int node = 0;
    int offset = 0;
    int transitions = 0;
    for (;;) {
        const uint32_t *word = &image.words[16 * node];
        bool terminal = word[0] >> 31 & 1;
        int span = static_cast<int>(word[2] >> 8 & 0xFF);

        if (!terminal && transitions == kMaxTransitions) return LIMIT;
        if (offset + span > frame_end) return TRUNCATED;
        if (offset + span > kWindow) return WINDOW;
        if (terminal) {
            result->path.emplace_back(node, offset);
            return NONE;
        }

        int len_off = static_cast<int>(word[1] & 0xFF);
        int len_mask = static_cast<int>(word[1] >> 8 & 0xFF);
        int len_shift = static_cast<int>(word[1] >> 16 & 0x7);
        int len_scale = static_cast<int>(word[1] >> 20 & 0x3);
        int len_base = static_cast<int>(word[1] >> 24 & 0xFF);
        int min_len = static_cast<int>(word[2] & 0xFF);
        int length = len_base + (((window.byte(offset + len_off) & len_mask) >> len_shift) << len_scale);
        if (length < min_len || (length & 1)) return MALFORMED;
        if (offset + length > frame_end) return TRUNCATED;
        if (offset + length > kWindow) return WINDOW;
        result->path.emplace_back(node, offset);

        int key_word = static_cast<int>(word[0] >> 16 & 0x7F);
        uint32_t key = window.word(offset + 2 * key_word) & (word[0] & 0xFFFF);
        int next = static_cast<int>(word[0] >> 24 & 0x3F);
        for (int i = 0; i < 8; i++) {
            uint32_t transition = word[8 + i];
            if ((transition >> 31 & 1) && (transition & 0xFFFF) == key) {
                next = static_cast<int>(transition >> 16 & 0x3F);
                break;
            }
        }
        offset += length;
        transitions++;
        node = next;
    }
}

void extract(const Image &image, const Window &window, Result *result) {
    for (const auto &step : result->path) {
        const uint32_t *word = &image.words[16 * step.first];
        for (int j = 0; j < 4; j++) {
            uint32_t descriptor = word[4 + j];
            if (!(descriptor >> 31 & 1)) continue;
            int offset = static_cast<int>(descriptor & 0xFF);
            int slot = static_cast<int>(descriptor >> 16 & 0x1F);
            int width = static_cast<int>(descriptor >> 24 & 0x3) + 1;
            if (slot >= kSlots) continue;
            uint32_t value = 0;
            for (int b = 0; b < width; b++) value = value << 8 | static_cast<uint32_t>(window.byte(step.second + offset + b));
            result->fields[slot] = value;
        }
    }
}

void classify(const Image &image, int port, Result *result) {
    for (int profile = 0; profile < 4; profile++) {
        const uint32_t *word = &image.words[kProfileBase + 8 * profile];
        if (!(word[0] >> 31 & 1)) continue;
        bool with_port = word[0] >> 30 & 1;

        uint8_t key[kKeyBytes] = {};
        key[0] = static_cast<uint8_t>((with_port ? (port & 7) << 2 : 0) | profile);
        for (int k = 0; k < 4; k++) {
            uint32_t select = word[0] >> (8 * k) & 0xFF;
            uint32_t field = 0;
            if ((select & 0x20) && (select & 0x1F) < kSlots) field = result->fields[select & 0x1F];
            uint32_t value = field & word[1 + k];
            for (int b = 0; b < 4; b++) key[1 + 4 * k + b] = static_cast<uint8_t>(value >> (24 - 8 * b));
        }

        // every enabled profile is looked up, so errors count after a hit too
        Lookup found = lookup(image, profile, key);
        result->ecc_corrected += found.ecc_corrected;
        result->ecc_double += found.ecc_double;
        if (found.hit && result->kind != HIT) {
            result->kind = HIT;
            result->action = found.action;
            result->rule = found.rule;
        }
    }
    if (result->kind == HIT) return;
    result->kind = MISS;
    result->action = static_cast<int>(image.words[kPortBase + (port & 7)] & 0xF);
    result->rule = 0;
}

}  // namespace

Result evaluate(const Image &image, int port, const uint8_t *frame, size_t length) {
    Result result;
    result.exception = NONE;
    std::memset(result.fields, 0, sizeof result.fields);
    result.kind = MISS;
    result.action = 0;
    result.rule = 0;
    result.ecc_corrected = 0;
    result.ecc_double = 0;

    if (image.words.size() < static_cast<size_t>(kImageWords)) {
        result.kind = NOT_LOADED;
        return result;
    }

    int frame_end = static_cast<int>(length) - 4;
    Window window = {frame, std::min(frame_end, kWindow)};
    result.exception = walk(image, window, frame_end, &result);

    if (result.exception != NONE) {
        result.kind = EXCEPTION;
        result.action = static_cast<int>(image.words[kExceptionBase + result.exception - 1] & 0xF);
        return result;
    }
    extract(image, window, &result);
    classify(image, port, &result);
    return result;
}

}  // namespace ipf
