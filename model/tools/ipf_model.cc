#include <cstdio>
#include <string>
#include <vector>

#include "frames.h"
#include "ipf_model.h"

int main(int argc, char **argv) {
    if (argc != 3) {
        std::fprintf(stderr, "usage: ipf_model IMAGE FRAMES\n");
        return 2;
    }
    ipf::Image image;
    std::string error;
    std::vector<Frame> frames;
    if (!image.load(argv[1], &error) || !read_frames(argv[2], &frames, &error)) {
        std::fprintf(stderr, "ipf_model: %s\n", error.c_str());
        return 1;
    }

    for (size_t index = 0; index < frames.size(); index++) {
        const Frame &frame = frames[index];
        std::string reason;
        std::printf("frame %zu port %d length %zu", index, frame.port, frame.bytes.size());
        if (!ipf::frame_accepted(frame.bytes.data(), frame.bytes.size(), &reason)) {
            std::printf(" discard %s\n", reason.c_str());
            continue;
        }
        ipf::Result result = ipf::evaluate(image, frame.port, frame.bytes.data(), frame.bytes.size());

        std::string path;
        for (const auto &step : result.path)
            path += (path.empty() ? "" : ",") + std::to_string(step.first) + "@" + std::to_string(step.second);
        std::printf(" path %s exc %d kind %d action %d rule %d ecc %d %d fields",
                    path.empty() ? "-" : path.c_str(), result.exception, result.kind, result.action,
                    result.rule, result.ecc_corrected, result.ecc_double);
        for (uint32_t field : result.fields) std::printf(" %08x", field);
        std::printf("\n");
    }
    return 0;
}
