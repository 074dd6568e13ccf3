#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

using Bytes = std::vector<uint8_t>;

uint32_t crc32(const uint8_t *data, size_t length);
bool fcs_good(const Bytes &frame);
Bytes with_fcs(const Bytes &payload);
Bytes resize_frame(const Bytes &frame, size_t length);
Bytes break_fcs(const Bytes &frame);

struct FrameRecord {
    int port = 0;
    Bytes bytes;
    std::string origin;
    std::string image;
};

bool load_frame_file(const std::string &path, std::vector<FrameRecord> *frames, std::string *error);
bool load_frame_dir(const std::string &dir, std::vector<FrameRecord> *frames, std::string *error);

struct TableImage {
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    std::vector<uint32_t> words;
    std::string name;
};

constexpr uint32_t kImageWords = 0x3000;

bool load_image(const std::string &path, TableImage *image, std::string *error);
std::string image_stem(const std::string &path);
TableImage image_from_words(const std::vector<uint32_t> &words, const std::string &name);

}
