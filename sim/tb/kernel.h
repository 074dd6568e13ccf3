#pragma once

#include <cmath>
#include <cstdint>
#include <functional>
#include <queue>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

namespace tb {

constexpr uint64_t kNever = ~uint64_t(0);
constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000000;

// core clock that the make reads from the core pll
#ifndef TB_CORE_KHZ
#error "TB_CORE_KHZ, the core pll output in kHz, is not defined"
#endif
constexpr uint64_t kCoreKhz = TB_CORE_KHZ;
constexpr double kCoreMhz = kCoreKhz / 1000.0;
constexpr double kCorePeriod = 1e9 / kCoreKhz;

inline uint64_t core_time(double cycles)
{
    return uint64_t(std::llround(cycles * kCorePeriod));
}

class Checks {
public:
    void pass() { passed_++; }
    void fail(const std::string &message);
    bool expect(bool condition, const std::string &message)
    {
        if (condition) pass();
        else fail(message);
        return condition;
    }
    void note(const std::string &message);
    uint64_t passed() const { return passed_; }
    uint64_t failed() const { return failed_; }
    uint64_t print_limit = 200;

private:
    uint64_t passed_ = 0;
    uint64_t failed_ = 0;
    uint64_t printed_ = 0;
    uint64_t noted_ = 0;
};

extern Checks checks;
std::string format_time(uint64_t ps);

// merges the harness's own events with the model's timed events, counting in ps while the model
// counts in its own precision, which can be finer
class Kernel {
public:
    Kernel(VerilatedContext *context, Vtb_top *top);
    bool set_precision(int exponent);
    uint64_t now() const { return now_ / scale_; }
    Vtb_top *top() { return top_; }

    void at(uint64_t time, std::function<void()> action);
    void after(uint64_t delay, std::function<void()> action) { at(now() + delay, std::move(action)); }
    void observe(std::function<void()> observer) { observers_.push_back(std::move(observer)); }

    bool step();
    bool run_until(uint64_t time);
    bool run_while(const std::function<bool()> &condition, uint64_t timeout, const std::string &what);
    bool broken() const { return broken_; }

private:
    struct Event {
        uint64_t time;
        uint64_t order;
        std::function<void()> action;
        bool operator<(const Event &other) const
        {
            return time != other.time ? time > other.time : order > other.order;
        }
    };

    VerilatedContext *context_;
    Vtb_top *top_;
    uint64_t now_ = 0;
    uint64_t scale_ = 1;
    uint64_t order_ = 0;
    bool broken_ = false;
    std::priority_queue<Event> events_;
    std::vector<std::function<void()>> observers_;
};

}
