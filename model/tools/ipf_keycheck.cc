#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>
#include <string>

#include "ipf_model.h"

// Looks up the key of every rule in a placement map and checks that it hits
// that rule in that entry. Hashes come from the model, not from the map, so
// this crosses the two CRC and SECDED implementations.
int main(int argc, char **argv) {
    if (argc != 3 && !(argc == 5 && std::string(argv[3]) == "--expect-miss")) {
        std::fprintf(stderr, "usage: ipf_keycheck IMAGE MAP [--expect-miss ENTRY,...]\n");
        return 2;
    }
    ipf::Image image;
    std::string error;
    if (!image.load(argv[1], &error)) {
        std::fprintf(stderr, "ipf_keycheck: %s\n", error.c_str());
        return 1;
    }
    std::set<int> expect_miss;
    if (argc == 5) {
        std::stringstream list(argv[4]);
        std::string item;
        while (std::getline(list, item, ',')) expect_miss.insert(std::atoi(item.c_str()));
    }

    std::ifstream map(argv[2]);
    if (!map) {
        std::fprintf(stderr, "ipf_keycheck: %s: cannot open\n", argv[2]);
        return 1;
    }
    std::string line;
    int number = 0, checked = 0, hits = 0, misses = 0, failures = 0, corrected = 0, doubled = 0;
    while (std::getline(map, line)) {
        number++;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        int rule, entry, choice, profile, h1, h2;
        std::string tag_text, key_text;
        if (!(fields >> rule >> entry >> choice >> profile >> h1 >> h2 >> tag_text >> key_text) ||
            key_text.size() != 2 * ipf::kKeyBytes) {
            std::fprintf(stderr, "ipf_keycheck: %s:%d: bad map line\n", argv[2], number);
            return 1;
        }
        uint8_t key[ipf::kKeyBytes];
        for (int i = 0; i < ipf::kKeyBytes; i++) key[i] = static_cast<uint8_t>(std::stoul(key_text.substr(2 * i, 2), nullptr, 16));

        uint64_t crc = ipf::crc64(key, ipf::kKeyBytes);
        unsigned long long tag = std::stoull(tag_text, nullptr, 16);
        if (static_cast<int>(crc & 0x1FF) != h1 || static_cast<int>(crc >> 9 & 0x1FF) != h2 || (crc >> 18) != tag) {
            std::printf("rule %d: model hash %016llx differs from the map\n", rule, static_cast<unsigned long long>(crc));
            failures++;
        }

        ipf::Lookup found = ipf::lookup(image, profile, key);
        corrected += found.ecc_corrected;
        doubled += found.ecc_double;
        checked++;
        if (expect_miss.count(entry)) {
            if (found.hit && found.entry == entry) {
                std::printf("rule %d: hit entry %d, which should fail its check\n", rule, entry);
                failures++;
            } else {
                misses++;
            }
        } else if (!found.hit || found.entry != entry || found.rule != rule) {
            std::printf("rule %d: expected entry %d, got %s entry %d rule %d\n", rule, entry,
                        found.hit ? "hit" : "miss", found.entry, found.rule);
            failures++;
        } else {
            hits++;
        }
    }
    std::printf("checked %d rules: %d hit, %d missed as expected, %d failed, %d corrected, %d double\n",
                checked, hits, misses, failures, corrected, doubled);
    return failures == 0 && checked > 0 ? 0 : 1;
}
