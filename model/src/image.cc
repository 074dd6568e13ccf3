#include <fstream>

#include "ipf_model.h"

namespace ipf {

namespace {

bool parse_hex(const std::string &text, size_t digits, uint32_t *value) {
    if (text.size() != digits) return false;
    uint32_t result = 0;
    for (char ch : text) {
        int digit;
        if (ch >= '0' && ch <= '9') digit = ch - '0';
        else if (ch >= 'a' && ch <= 'f') digit = ch - 'a' + 10;
        else if (ch >= 'A' && ch <= 'F') digit = ch - 'A' + 10;
        else return false;
        result = result << 4 | static_cast<uint32_t>(digit);
    }
    *value = result;
    return true;
}

}  // namespace

bool Image::load(const std::string &path, std::string *error) {
    std::ifstream input(path);
    if (!input) {
        if (error) *error = path + ": cannot open";
        return false;
    }
    words.assign(kImageWords, 0);

    std::string line;
    int number = 0;
    long previous = -1;
    while (std::getline(input, line)) {
        number++;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        size_t start = line.find_first_not_of(" \t");
        if (start == std::string::npos || line[start] == '#') continue;

        std::string address_text, data_text, rest;
        size_t space = line.find_first_of(" \t", start);
        address_text = line.substr(start, space == std::string::npos ? std::string::npos : space - start);
        if (space != std::string::npos) {
            size_t data_start = line.find_first_not_of(" \t", space);
            if (data_start != std::string::npos) {
                size_t data_end = line.find_first_of(" \t", data_start);
                data_text = line.substr(data_start, data_end == std::string::npos ? std::string::npos
                                                                                   : data_end - data_start);
                if (data_end != std::string::npos && line.find_first_not_of(" \t", data_end) != std::string::npos)
                    rest = "x";
            }
        }

        uint32_t address = 0, data = 0;
        if (!parse_hex(address_text, 4, &address) || !parse_hex(data_text, 8, &data) || !rest.empty()) {
            if (error) *error = path + ":" + std::to_string(number) + ": expected 'AAAA DDDDDDDD'";
            return false;
        }
        if (address >= static_cast<uint32_t>(kImageWords)) {
            if (error) *error = path + ":" + std::to_string(number) + ": address outside the table space";
            return false;
        }
        if (static_cast<long>(address) <= previous) {
            if (error) *error = path + ":" + std::to_string(number) + ": address not in increasing order";
            return false;
        }
        previous = address;
        words[address] = data;
    }
    return true;
}

}  // namespace ipf
