#include <cstdio>
#include <vector>

#include "ipf_model.h"

int main()
{
    // never loaded
    ipf::Image image;
    std::vector<uint8_t> frame(64, 0);
    ipf::Result result = ipf::evaluate(image, 0, frame.data(), frame.size());
    std::printf("unloaded %d %d %d\n", result.kind, result.action, result.rule);

    // crc of 0 to 17 bytes of 0x01 0x02 ...
    uint8_t bytes[17];
    for (int i = 0; i < 17; i++)
        bytes[i] = static_cast<uint8_t>(i * 37 + 1);
    for (int length = 0; length <= 17; length++)
        std::printf("crc %d %016llx\n", length,
                    static_cast<unsigned long long>(ipf::crc64(bytes, length)));

    // check bits of every single data bit and of a dense word
    for (int bit = 0; bit < 64; bit++)
        std::printf("check %d %02x\n", bit, ipf::secded_encode(uint64_t(1) << bit));
    std::printf("dense %02x\n", ipf::secded_encode(0x8123456789abcdefull));
    return 0;
}
