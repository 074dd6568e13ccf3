#pragma once

#include <vector>

#include "frames.h"
#include "kernel.h"

namespace tb {

// every word of a read comes behind its own status byte; status is that of the first word
struct ReadResult {
    bool complete = false;
    uint8_t status = 0;
    std::vector<uint8_t> statuses;
    std::vector<uint32_t> words;
    bool word_ready(size_t word) const { return complete && word < statuses.size() && statuses[word] == 0x01; }
    bool ready() const
    {
        for (size_t word = 0; word < statuses.size(); word++)
            if (!word_ready(word))
                return false;
        return complete && status == 0x01;
    }
};

// mode 0 quad host: drives io before each rising edge, samples the device at the rising edge
class QspiHost {
public:
    explicit QspiHost(Kernel &kernel);
    void set_clock_mhz(double mhz) { half_period_ = uint64_t(500000.0 / mhz); }

    bool write(uint32_t address, const std::vector<uint32_t> &words);
    bool write(uint32_t address, uint32_t word) { return write(address, std::vector<uint32_t>{word}); }
    ReadResult read(uint32_t address, int count = 1);
    bool table(uint32_t address, const std::vector<uint32_t> &words);
    void abort_after(int clocks) { abort_after_ = clocks; }
    bool busy() const { return busy_; }

    // a table image in bursts of consecutive addresses, optionally skipping words the bank already holds
    bool load(const TableImage &image, const std::vector<uint32_t> *known, size_t burst = 64);
    uint64_t words_written() const { return words_written_; }

private:
    struct Clock {
        bool drive;
        uint8_t nibble;
        bool sample;
    };

    bool run(const std::vector<Clock> &clocks, std::vector<uint8_t> *sampled);
    void push_byte(std::vector<Clock> &clocks, uint8_t value);
    void push_word(std::vector<Clock> &clocks, uint32_t value, int nibbles);
    void clock_edge(size_t index);

    Kernel &kernel_;
    uint64_t half_period_ = 10000;
    int abort_after_ = -1;
    bool busy_ = false;
    const std::vector<Clock> *clocks_ = nullptr;
    std::vector<uint8_t> *sampled_ = nullptr;
    size_t limit_ = 0;
    uint64_t words_written_ = 0;
};

}
