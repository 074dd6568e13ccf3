#include "kernel.h"

#include <cstdio>

namespace tb {

Checks checks;

void Checks::fail(const std::string &message)
{
    failed_++;
    if (printed_++ < print_limit)
        std::printf("FAIL %s\n", message.c_str());
    else if (printed_ == print_limit + 1)
        std::printf("FAIL further failures not printed\n");
}

void Checks::note(const std::string &message)
{
    if (noted_++ < print_limit)
        std::printf("note %s\n", message.c_str());
}

std::string format_time(uint64_t ps)
{
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", ps / 1e6);
    return text;
}

Kernel::Kernel(VerilatedContext *context, Vtb_top *top) : context_(context), top_(top)
{
    context_->time(0);
    top_->eval();
}

bool Kernel::set_precision(int exponent)
{
    if (exponent > -12 || exponent < -18)
        return false;
    scale_ = 1;
    for (int e = exponent; e < -12; e++)
        scale_ *= 10;
    return true;
}

void Kernel::at(uint64_t time, std::function<void()> action)
{
    uint64_t tick = time * scale_;
    if (tick < now_)
        tick = now_;
    events_.push(Event{tick, order_++, std::move(action)});
}

bool Kernel::step()
{
    if (broken_)
        return false;
    uint64_t next = events_.empty() ? kNever : events_.top().time;
    if (top_->eventsPending())
        next = std::min<uint64_t>(next, top_->nextTimeSlot());
    if (next == kNever) {
        checks.fail("simulation has no further events");
        broken_ = true;
        return false;
    }
    now_ = next;
    context_->time(now_);
    while (!events_.empty() && events_.top().time == now_) {
        auto action = std::move(const_cast<Event &>(events_.top()).action);
        events_.pop();
        action();
    }
    top_->eval();
    for (auto &observer : observers_)
        observer();
    if (context_->gotFinish()) {
        checks.fail("design called $finish at " + format_time(now()));
        broken_ = true;
        return false;
    }
    return true;
}

bool Kernel::run_until(uint64_t time)
{
    at(time, [] {});
    while (now() < time)
        if (!step())
            return false;
    return true;
}

bool Kernel::run_while(const std::function<bool()> &condition, uint64_t timeout, const std::string &what)
{
    uint64_t limit = now() + timeout;
    at(limit, [] {});
    while (condition()) {
        if (now() >= limit) {
            checks.fail("timed out after " + format_time(timeout) + " waiting for " + what);
            return false;
        }
        if (!step())
            return false;
    }
    return true;
}

}
