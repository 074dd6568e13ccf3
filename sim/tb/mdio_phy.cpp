#include "mdio_phy.h"

#include <cstdio>

namespace tb {

MdioPhys::MdioPhys(Kernel &kernel) : kernel_(kernel)
{
    for (int phy = 0; phy < 32; phy++)
        for (int reg = 0; reg < 32; reg++)
            registers_[phy][reg] = initial(phy, reg);
    kernel_.top()->mdio_phy_drive = 0;
    kernel_.top()->mdio_phy_data = 1;
}

void MdioPhys::drive(bool enable, bool level)
{
    kernel_.after(kDriveDelay, [this, enable, level] {
        kernel_.top()->mdio_phy_drive = enable;
        kernel_.top()->mdio_phy_data = level;
    });
}

void MdioPhys::observe()
{
    bool mdc = kernel_.top()->mdc_seen;
    if (mdc == last_mdc_)
        return;
    last_mdc_ = mdc;
    uint64_t now = kernel_.now();
    char text[128];
    if (!mdc) {
        uint64_t high = now - last_rise_;
        shortest_high_ = std::min(shortest_high_, high);
        std::snprintf(text, sizeof text, "mdc high for %.1f ns at %s", high / 1e3, format_time(now).c_str());
        checks.expect(high >= kMinLevel, text);
        last_fall_ = now;
        return;
    }
    if (rising_edges_ > 0) {
        uint64_t period = now - last_rise_, low = now - last_fall_;
        shortest_period_ = std::min(shortest_period_, period);
        shortest_low_ = std::min(shortest_low_, low);
        std::snprintf(text, sizeof text, "mdc period %.1f ns, low for %.1f ns, at %s", period / 1e3, low / 1e3,
                      format_time(now).c_str());
        checks.expect(period >= kMinPeriod && low >= kMinLevel, text);
    }
    rising_edges_++;
    last_rise_ = now;
    rising(now);
}

void MdioPhys::rising(uint64_t time)
{
    bool bit = kernel_.top()->mdio_seen;
    if (position_ < 0) {
        if (bit) {
            ones_++;
        } else if (ones_ >= 32) {
            position_ = 0;
            bits_ = 0;
            frame_ = MdioFrame();
        } else {
            checks.fail("mdio start bit after " + std::to_string(ones_) + " preamble ones at " + format_time(time));
            ones_ = 0;
        }
        return;
    }

    position_++;
    int p = position_;
    bool answers = frame_.read && present(frame_.phy);
    if (p == 1 && !bit) {
        checks.fail("mdio second start bit is 0 at " + format_time(time));
        position_ = -1;
        ones_ = 0;
        return;
    }
    if (p == 2 || p == 3) {
        bits_ = bits_ << 1 | bit;
        if (p == 3) {
            if (bits_ != 2 && bits_ != 1) {
                checks.fail("mdio opcode " + std::to_string(bits_) + " at " + format_time(time));
                position_ = -1;
                ones_ = 0;
                return;
            }
            frame_.read = bits_ == 2;
            bits_ = 0;
        }
    } else if (p >= 4 && p <= 8) {
        frame_.phy = frame_.phy << 1 | bit;
    } else if (p >= 9 && p <= 13) {
        frame_.reg = frame_.reg << 1 | bit;
    } else if (p == 14) {
        if (!frame_.read)
            checks.expect(bit, "mdio write turnaround bit 1 is 0 at " + format_time(time));
        else if (answers)
            drive(true, false);
    } else if (p == 15) {
        if (!frame_.read || answers)
            checks.expect(!bit, "mdio turnaround bit 2 is 1 at " + format_time(time));
        if (answers)
            drive(true, (registers_[frame_.phy][frame_.reg] >> 15) & 1);
    } else if (p >= 16 && p <= 31) {
        int index = 31 - p;
        if (frame_.read) {
            bool expected = answers ? (registers_[frame_.phy][frame_.reg] >> index) & 1 : true;
            checks.expect(bit == expected, "mdio read data bit " + std::to_string(index) + " seen as "
                          + std::to_string(bit) + " at " + format_time(time));
            if (answers)
                drive(p < 31, p < 31 ? (registers_[frame_.phy][frame_.reg] >> (index - 1)) & 1 : true);
        }
        frame_.data = uint16_t(frame_.data << 1 | bit);
        if (p == 31) {
            if (!frame_.read && present(frame_.phy))
                registers_[frame_.phy][frame_.reg] = frame_.data;
            frame_.answered = answers;
            frame_.end = time;
            frames.push_back(frame_);
            position_ = -1;
            ones_ = 0;
        }
    }
}

}
