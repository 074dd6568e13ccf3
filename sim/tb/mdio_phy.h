#pragma once

#include <cstdint>
#include <deque>

#include "kernel.h"

namespace tb {

struct MdioFrame {
    bool read = false;
    int phy = 0;
    int reg = 0;
    uint16_t data = 0;
    bool answered = false;
    uint64_t end = 0;
};

// clause 22 phys on the shared management bus. Each one takes the bit of a period at the rising
// edge of MDC and drives read data a fixed delay after a rising edge, as the bus allows.
class MdioPhys {
public:
    explicit MdioPhys(Kernel &kernel);
    void observe();

    bool present(int phy) const { return phy == 1 || phy == 5 || phy == 17 || phy == 30; }
    uint16_t initial(int phy, int reg) const { return uint16_t(0x1000 * (phy & 15) ^ (reg * 0x0111) ^ 0x5A3C); }
    uint16_t value(int phy, int reg) const { return registers_[phy][reg]; }

    std::deque<MdioFrame> frames;
    uint64_t rising_edges() const { return rising_edges_; }
    uint64_t shortest_period() const { return shortest_period_; }
    uint64_t shortest_high() const { return shortest_high_; }
    uint64_t shortest_low() const { return shortest_low_; }

    // mdc must stay at or below 2.5 MHz, with 160 ns high and low times
    static constexpr uint64_t kMinPeriod = 400 * kNs;
    static constexpr uint64_t kMinLevel = 160 * kNs;
    static constexpr uint64_t kDriveDelay = 120 * kNs;

private:
    void rising(uint64_t time);
    void drive(bool enable, bool level);

    Kernel &kernel_;
    uint16_t registers_[32][32];
    bool last_mdc_ = false;
    uint64_t last_rise_ = 0, last_fall_ = 0;
    uint64_t rising_edges_ = 0;
    uint64_t shortest_period_ = kNever, shortest_high_ = kNever, shortest_low_ = kNever;

    // frame decode
    int ones_ = 0;
    int position_ = -1;
    uint32_t bits_ = 0;
    MdioFrame frame_;
};

}
