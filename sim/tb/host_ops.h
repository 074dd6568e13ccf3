#pragma once

#include <vector>

#include "qspi.h"

namespace tb {

enum UnitRegister : uint32_t {
    kSnapLength = 0x018,
    kTime = 0x020,
    kCaptureDrops = 0x030,
    kRingWrite = 0x034,
    kRingRead = 0x038,
    kMdioCommand = 0x040,
    kMdioStatus = 0x044,
    kRuleBase = 0x200000,
    kRuleClearBase = 0x300000,
};

constexpr uint32_t kRingFlushed = 1u << 8;
constexpr uint32_t kCaptureDrop = 1u << 9;
constexpr uint32_t kRingBytes = 1u << 25;

struct RuleCount {
    bool ready = false;
    uint32_t packets = 0;
    uint32_t bytes = 0;
};

struct CaptureWords {
    std::vector<uint32_t> words;
    int transactions = 0;
    int not_ready = 0;
    bool complete = false;
};

// host operations of the statistics, mdio and capture units, over the same pins as QspiHost.
// The capture command has its own transaction, since QspiHost issues only reads, writes and
// table words.
class HostOps {
public:
    HostOps(Kernel &kernel, QspiHost &host);
    void set_clock_mhz(double mhz) { half_period_ = uint64_t(500000.0 / mhz); }
    uint64_t half_period() const { return half_period_; }

    ReadResult read_words(uint32_t address, int count);
    RuleCount rule(int rule, bool clear);
    bool rule_clear_cut(int rule, int clocks);

    bool mdio_start(bool read, int phy, int reg, uint16_t data);
    bool mdio_wait(uint64_t timeout, uint32_t *status);

    // capture words from the ring, each behind its own status byte
    ReadResult capture_burst(int count, int abort_clocks = -1);
    CaptureWords capture_read(size_t count, uint64_t timeout);

private:
    Kernel &kernel_;
    QspiHost &host_;
    uint64_t half_period_ = 10000;
};

}
