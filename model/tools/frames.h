#ifndef IPF_FRAMES_H
#define IPF_FRAMES_H

#include <cstdint>
#include <fstream>
#include <string>
#include <vector>

struct Frame {
    int line;
    int port;
    std::vector<uint8_t> bytes;
};

// one frame per line as "port hexbytes", with # starting a comment
inline bool read_frames(const std::string &path, std::vector<Frame> *frames, std::string *error) {
    std::ifstream input(path);
    if (!input) {
        *error = path + ": cannot open";
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        number++;
        line = line.substr(0, line.find('#'));
        std::vector<std::string> words;
        size_t position = 0;
        while ((position = line.find_first_not_of(" \t\r", position)) != std::string::npos) {
            size_t end = line.find_first_of(" \t\r", position);
            words.push_back(line.substr(position, end == std::string::npos ? std::string::npos : end - position));
            position = end;
        }
        if (words.empty()) continue;

        std::string where = path + ":" + std::to_string(number) + ": ";
        if (words.size() != 2 || words[0].size() != 1 || words[0][0] < '0' || words[0][0] > '7') {
            *error = where + "expected 'port hexbytes' with port 0 to 7";
            return false;
        }
        const std::string &hex = words[1];
        if (hex.size() % 2) {
            *error = where + "odd number of hex digits";
            return false;
        }
        Frame frame = {number, words[0][0] - '0', {}};
        for (size_t i = 0; i < hex.size(); i += 2) {
            int value = 0;
            for (size_t k = i; k < i + 2; k++) {
                char ch = hex[k];
                int digit = ch >= '0' && ch <= '9' ? ch - '0'
                          : ch >= 'a' && ch <= 'f' ? ch - 'a' + 10
                          : ch >= 'A' && ch <= 'F' ? ch - 'A' + 10 : -1;
                if (digit < 0) {
                    *error = where + "bad hex digit '" + std::string(1, ch) + "'";
                    return false;
                }
                value = value << 4 | digit;
            }
            frame.bytes.push_back(static_cast<uint8_t>(value));
        }
        frames->push_back(frame);
    }
    return true;
}

#endif
