#include "host_ops.h"

namespace tb {

HostOps::HostOps(Kernel &kernel, QspiHost &host) : kernel_(kernel), host_(host) {}

// a burst, with every word that did not come out ready read again on its own
ReadResult HostOps::read_words(uint32_t address, int count)
{
    ReadResult result = host_.read(address, count);
    if (!result.complete || result.words.size() != size_t(count))
        return result;
    for (int word = 0; word < count; word++) {
        for (int attempt = 0; attempt < 4 && !result.word_ready(size_t(word)); attempt++) {
            ReadResult single = host_.read(address + 4 * uint32_t(word));
            if (!single.complete)
                return single;
            result.words[size_t(word)] = single.words[0];
            result.statuses[size_t(word)] = single.statuses[0];
        }
    }
    result.status = result.statuses.empty() ? 0 : result.statuses[0];
    return result;
}

RuleCount HostOps::rule(int rule, bool clear)
{
    RuleCount count;
    uint32_t address = (clear ? kRuleClearBase : kRuleBase) + 8 * uint32_t(rule);
    ReadResult result = clear ? host_.read(address, 2) : read_words(address, 2);
    count.ready = result.ready() && result.words.size() == 2;
    if (count.ready) {
        count.packets = result.words[0];
        count.bytes = result.words[1];
    }
    return count;
}

// a read-and-clear of a rule's packets cut by chip select after the given number of clocks
bool HostOps::rule_clear_cut(int rule, int clocks)
{
    host_.abort_after(clocks);
    ReadResult result = host_.read(kRuleClearBase + 8 * uint32_t(rule), 2);
    return !result.complete;
}

bool HostOps::mdio_start(bool read, int phy, int reg, uint16_t data)
{
    uint32_t command = (read ? 1u << 26 : 0u) | uint32_t(phy & 31) << 21 | uint32_t(reg & 31) << 16 | data;
    return host_.write(kMdioCommand, command);
}

bool HostOps::mdio_wait(uint64_t timeout, uint32_t *status)
{
    uint64_t limit = kernel_.now() + timeout;
    do {
        ReadResult result = host_.read(kMdioStatus);
        if (result.ready()) {
            *status = result.words[0];
            if (!(*status >> 31))
                return true;
        }
        kernel_.run_until(kernel_.now() + 2 * kUs);
    } while (kernel_.now() < limit && !kernel_.broken());
    return false;
}

ReadResult HostOps::capture_burst(int count, int abort_clocks)
{
    Vtb_top *top = kernel_.top();
    struct Clock {
        bool drive;
        uint8_t nibble;
        bool sample;
    };
    std::vector<Clock> clocks;
    for (int shift = 4; shift >= 0; shift -= 4)
        clocks.push_back(Clock{true, uint8_t((0x1B >> shift) & 0xF), false});
    for (int i = 0; i < 6; i++)
        clocks.push_back(Clock{true, 0, false});
    for (int i = 0; i < 16; i++)
        clocks.push_back(Clock{false, 0, false});
    for (int i = 0; i < 10 * count; i++)
        clocks.push_back(Clock{false, 0, true});
    size_t limit = abort_clocks >= 0 ? std::min<size_t>(size_t(abort_clocks), clocks.size()) : clocks.size();

    // select, then one clock per period, the data set up while sck is low
    std::vector<uint8_t> nibbles;
    top->qspi_cs_n = 0;
    top->qspi_host_drive = clocks[0].drive;
    top->qspi_host_data = clocks[0].nibble;
    for (size_t index = 0; index < limit; index++) {
        if (!kernel_.run_until(kernel_.now() + half_period_))
            return ReadResult();
        if (clocks[index].sample)
            nibbles.push_back(top->qspi_io_seen & 0xF);
        top->qspi_sck = 1;
        if (!kernel_.run_until(kernel_.now() + half_period_))
            return ReadResult();
        top->qspi_sck = 0;
        if (index + 1 < limit) {
            top->qspi_host_drive = clocks[index + 1].drive;
            top->qspi_host_data = clocks[index + 1].nibble;
        }
    }
    top->qspi_host_drive = 0;
    kernel_.run_until(kernel_.now() + half_period_);
    top->qspi_cs_n = 1;
    kernel_.run_until(kernel_.now() + 4 * half_period_);

    ReadResult result;
    if (nibbles.size() != size_t(10 * count))
        return result;
    result.complete = true;
    for (int word = 0; word < count; word++) {
        const uint8_t *at = &nibbles[size_t(10 * word)];
        uint32_t value = 0;
        for (int i = 0; i < 8; i++)
            value = value << 4 | at[2 + i];
        result.statuses.push_back(uint8_t(at[0] << 4 | at[1]));
        result.words.push_back(value);
    }
    result.status = result.statuses[0];
    return result;
}

// ready words are consecutive ring words, and the first word that is not ready ends a burst
CaptureWords HostOps::capture_read(size_t count, uint64_t timeout)
{
    CaptureWords got;
    uint64_t limit = kernel_.now() + timeout;
    while (got.words.size() < count && kernel_.now() < limit && !kernel_.broken()) {
        int burst = int(std::min<size_t>(32, count - got.words.size()));
        ReadResult result = capture_burst(burst);
        got.transactions++;
        if (!result.complete)
            return got;
        size_t taken = 0;
        while (taken < result.words.size() && result.statuses[taken] == 0x01)
            got.words.push_back(result.words[taken++]);
        if (taken < result.words.size()) {
            got.not_ready++;
            kernel_.run_until(kernel_.now() + 1 * kUs);
        }
    }
    got.complete = got.words.size() == count;
    return got;
}

}
