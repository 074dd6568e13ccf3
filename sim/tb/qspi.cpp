#include "qspi.h"

namespace tb {

QspiHost::QspiHost(Kernel &kernel) : kernel_(kernel)
{
    Vtb_top *top = kernel_.top();
    top->qspi_cs_n = 1;
    top->qspi_sck = 0;
    top->qspi_host_drive = 0;
    top->qspi_host_data = 0;
}

void QspiHost::push_word(std::vector<Clock> &clocks, uint32_t value, int nibbles)
{
    for (int i = nibbles - 1; i >= 0; i--)
        clocks.push_back(Clock{true, uint8_t((value >> (4 * i)) & 0xF), false});
}

void QspiHost::push_byte(std::vector<Clock> &clocks, uint8_t value) { push_word(clocks, value, 2); }

bool QspiHost::run(const std::vector<Clock> &clocks, std::vector<uint8_t> *sampled)
{
    Vtb_top *top = kernel_.top();
    clocks_ = &clocks;
    sampled_ = sampled;
    limit_ = abort_after_ >= 0 ? std::min<size_t>(abort_after_, clocks.size()) : clocks.size();
    abort_after_ = -1;
    busy_ = true;

    // select, first nibble, then clocks every half period
    top->qspi_cs_n = 0;
    top->qspi_host_drive = clocks[0].drive;
    top->qspi_host_data = clocks[0].nibble;
    kernel_.after(half_period_, [this] { clock_edge(0); });
    bool finished = kernel_.run_while([this] { return busy_; }, 2000 * half_period_ * (clocks.size() + 4),
                                      "qspi transaction");
    return finished;
}

void QspiHost::clock_edge(size_t index)
{
    Vtb_top *top = kernel_.top();
    if (index >= limit_) {
        top->qspi_host_drive = 0;
        kernel_.after(half_period_, [this] {
            kernel_.top()->qspi_cs_n = 1;
            kernel_.after(4 * half_period_, [this] { busy_ = false; });
        });
        return;
    }
    const Clock &clock = (*clocks_)[index];
    if (clock.sample && sampled_)
        sampled_->push_back(top->qspi_io_seen & 0xF);
    top->qspi_sck = 1;
    kernel_.after(half_period_, [this, index] {
        Vtb_top *top = kernel_.top();
        top->qspi_sck = 0;
        if (index + 1 < limit_) {
            top->qspi_host_drive = (*clocks_)[index + 1].drive;
            top->qspi_host_data = (*clocks_)[index + 1].nibble;
        }
        kernel_.after(half_period_, [this, index] { clock_edge(index + 1); });
    });
}

bool QspiHost::write(uint32_t address, const std::vector<uint32_t> &words)
{
    std::vector<Clock> clocks;
    push_byte(clocks, 0x02);
    push_word(clocks, address, 6);
    for (uint32_t word : words)
        push_word(clocks, word, 8);
    return run(clocks, nullptr);
}

bool QspiHost::table(uint32_t address, const std::vector<uint32_t> &words)
{
    std::vector<Clock> clocks;
    push_byte(clocks, 0x12);
    push_word(clocks, address, 6);
    for (uint32_t word : words)
        push_word(clocks, word, 8);
    words_written_ += words.size();
    return run(clocks, nullptr);
}

ReadResult QspiHost::read(uint32_t address, int count)
{
    std::vector<Clock> clocks;
    push_byte(clocks, 0x0B);
    push_word(clocks, address, 6);
    for (int i = 0; i < 16; i++)
        clocks.push_back(Clock{false, 0, false});
    for (int i = 0; i < 10 * count; i++)
        clocks.push_back(Clock{false, 0, true});
    std::vector<uint8_t> nibbles;
    ReadResult result;
    if (!run(clocks, &nibbles) || nibbles.size() != size_t(10 * count))
        return result;
    result.complete = true;
    for (int word = 0; word < count; word++) {
        const uint8_t *at = &nibbles[10 * word];
        uint32_t value = 0;
        for (int i = 0; i < 8; i++)
            value = value << 4 | at[2 + i];
        result.statuses.push_back(uint8_t(at[0] << 4 | at[1]));
        result.words.push_back(value);
    }
    result.status = result.statuses.empty() ? 0 : result.statuses[0];
    return result;
}

// the loader writes a record only at its last word, so words are skipped a whole record at a time
static uint32_t record_size(uint32_t address)
{
    if (address < 0x0400)
        return 16;
    if (address < 0x0420)
        return 8;
    if (address >= 0x1000)
        return 4;
    return 1;
}

bool QspiHost::load(const TableImage &image, const std::vector<uint32_t> *known, size_t burst)
{
    std::vector<uint32_t> run_words;
    uint32_t run_start = 0;
    auto flush = [&]() {
        if (run_words.empty())
            return true;
        bool done = table(run_start, run_words);
        run_words.clear();
        return done;
    };
    std::vector<bool> present(image.words.size(), false);
    for (const auto &write : image.writes)
        present[write.first] = true;
    for (uint32_t record = 0; record < image.words.size(); record += record_size(record)) {
        uint32_t size = record_size(record);
        bool needed = false;
        for (uint32_t address = record; address < record + size; address++)
            if (present[address] && (!known || (*known)[address] != image.words[address]))
                needed = true;
        if (!needed)
            continue;
        for (uint32_t address = record; address < record + size; address++) {
            if (!present[address])
                continue;
            if (!run_words.empty() && (address != run_start + run_words.size() || run_words.size() >= burst))
                if (!flush())
                    return false;
            if (run_words.empty())
                run_start = address;
            run_words.push_back(image.words[address]);
        }
    }
    return flush();
}

}
