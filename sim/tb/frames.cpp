#include "frames.h"

#include <algorithm>
#include <cctype>
#include <dirent.h>
#include <fstream>
#include <sstream>

namespace tb {

uint32_t crc32(const uint8_t *data, size_t length)
{
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t n = 0; n < 256; n++) {
            uint32_t c = n;
            for (int k = 0; k < 8; k++)
                c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
            table[n] = c;
        }
        ready = true;
    }
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++)
        crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return ~crc;
}

bool fcs_good(const Bytes &frame)
{
    if (frame.size() < 5)
        return false;
    uint32_t crc = crc32(frame.data(), frame.size() - 4);
    for (int i = 0; i < 4; i++)
        if (frame[frame.size() - 4 + i] != ((crc >> (8 * i)) & 0xFF))
            return false;
    return true;
}

Bytes with_fcs(const Bytes &payload)
{
    Bytes frame = payload;
    uint32_t crc = crc32(payload.data(), payload.size());
    for (int i = 0; i < 4; i++)
        frame.push_back((crc >> (8 * i)) & 0xFF);
    return frame;
}

// keeps the leading bytes, pads with zero and writes a fresh fcs
Bytes resize_frame(const Bytes &frame, size_t length)
{
    Bytes payload(frame.begin(), frame.end() - std::min<size_t>(4, frame.size()));
    payload.resize(length - 4, 0);
    return with_fcs(payload);
}

Bytes break_fcs(const Bytes &frame)
{
    Bytes broken = frame;
    broken.back() ^= 0x01;
    return broken;
}

static bool hex_value(char c, int *value)
{
    if (c >= '0' && c <= '9') *value = c - '0';
    else if (c >= 'a' && c <= 'f') *value = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F') *value = c - 'A' + 10;
    else return false;
    return true;
}

bool load_frame_file(const std::string &path, std::vector<FrameRecord> *frames, std::string *error)
{
    std::ifstream in(path);
    if (!in) {
        *error = "cannot open " + path;
        return false;
    }
    std::string line, image;
    int number = 0;
    while (std::getline(in, line)) {
        number++;
        size_t first = line.find_first_not_of(" \t\r");
        if (first != std::string::npos && line.compare(first, 8, "# image:") == 0) {
            std::istringstream tag(line.substr(first + 8));
            tag >> image;
        }
        if (first == std::string::npos || line[first] == '#')
            continue;
        std::istringstream fields(line);
        FrameRecord record;
        std::string hex, rest;
        if (!(fields >> record.port >> hex) || (fields >> rest) || record.port < 0 || record.port > 7
            || hex.size() % 2) {
            *error = path + ":" + std::to_string(number) + ": unparsed line";
            return false;
        }
        for (size_t i = 0; i < hex.size(); i += 2) {
            int high, low;
            if (!hex_value(hex[i], &high) || !hex_value(hex[i + 1], &low)) {
                *error = path + ":" + std::to_string(number) + ": bad hex";
                return false;
            }
            record.bytes.push_back(uint8_t(high * 16 + low));
        }
        record.origin = path + ":" + std::to_string(number);
        record.image = image;
        frames->push_back(record);
    }
    return true;
}

bool load_frame_dir(const std::string &dir, std::vector<FrameRecord> *frames, std::string *error)
{
    DIR *handle = opendir(dir.c_str());
    if (!handle) {
        *error = "cannot open frame directory " + dir;
        return false;
    }
    std::vector<std::string> names;
    while (dirent *entry = readdir(handle)) {
        std::string name = entry->d_name;
        if (name.size() > 7 && name.compare(name.size() - 7, 7, ".frames") == 0)
            names.push_back(name);
    }
    closedir(handle);
    std::sort(names.begin(), names.end());
    if (names.empty()) {
        *error = "no .frames files in " + dir;
        return false;
    }
    for (const auto &name : names)
        if (!load_frame_file(dir + "/" + name, frames, error))
            return false;
    if (frames->empty()) {
        *error = "no frames in " + dir;
        return false;
    }
    return true;
}

bool load_image(const std::string &path, TableImage *image, std::string *error)
{
    std::ifstream in(path);
    if (!in) {
        *error = "cannot open image " + path;
        return false;
    }
    image->writes.clear();
    image->words.assign(kImageWords, 0);
    image->name = path;
    std::string line;
    int number = 0;
    long last = -1;
    while (std::getline(in, line)) {
        number++;
        while (!line.empty() && (line.back() == '\r' || line.back() == ' '))
            line.pop_back();
        if (line.empty() || line[0] == '#')
            continue;
        unsigned address = 0, data = 0;
        char tail = 0;
        bool shape = line.size() == 13 && line[4] == ' ';
        for (size_t i = 0; shape && i < 13; i++)
            if (i != 4 && !std::isxdigit(static_cast<unsigned char>(line[i])))
                shape = false;
        if (!shape || std::sscanf(line.c_str(), "%4x %8x%c", &address, &data, &tail) != 2) {
            *error = path + ":" + std::to_string(number) + ": unparsed line";
            return false;
        }
        if (address >= kImageWords || long(address) <= last) {
            *error = path + ":" + std::to_string(number) + ": address out of range or order";
            return false;
        }
        last = address;
        image->writes.push_back({address, data});
        image->words[address] = data;
    }
    if (image->writes.empty()) {
        *error = path + ": no table words";
        return false;
    }
    return true;
}

std::string image_stem(const std::string &path)
{
    size_t slash = path.find_last_of('/');
    std::string name = slash == std::string::npos ? path : path.substr(slash + 1);
    size_t dot = name.find_last_of('.');
    return dot == std::string::npos ? name : name.substr(0, dot);
}

TableImage image_from_words(const std::vector<uint32_t> &words, const std::string &name)
{
    TableImage image;
    image.words = words;
    image.name = name;
    for (uint32_t address = 0; address < words.size(); address++)
        image.writes.push_back({address, words[address]});
    return image;
}

}
