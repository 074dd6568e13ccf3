#pragma once

#include <deque>

#include "frames.h"
#include "kernel.h"

namespace tb {

class Scoreboard;

// receive side of one phy with internal delay, so data changes midway between rxc edges. After a
// clock stop it sends nothing until resumed, so that no frame arrives while the port rejoins.
class RxPhy {
public:
    RxPhy(Kernel &kernel, Scoreboard &scoreboard, int port);
    void start(double ppm, uint64_t phase_ps);
    void set_ppm(double ppm) { pending_ppm_ = ppm; }
    void send(const Bytes &frame, int gap_bytes = 12);
    void send_with_preamble(const Bytes &frame, int gap_bytes, int preamble_bytes);
    void send_bad_preamble(const Bytes &frame, int gap_bytes, int preamble_bytes, int position, uint8_t value);
    void send_preamble_error(const Bytes &frame, int gap_bytes, int preamble_bytes, int position);
    void send_and_stop(const Bytes &frame, int gap_bytes, size_t bytes_in, uint64_t duration);
    void send_with_error(const Bytes &frame, int gap_bytes, size_t error_byte);
    void send_then_stop(const Bytes &frame, int gap_bytes, int idle_cycles, uint64_t duration);
    void stall(uint64_t byte_times);
    void stop_clock(uint64_t at, uint64_t duration);
    bool idle() const { return queue_.empty() && !in_frame_; }
    bool receiving() const { return in_frame_; }
    void resume() { paused_ = false; }
    void hold() { paused_ = true; }
    bool paused() const { return paused_; }
    uint64_t restart_time() const { return restart_time_; }
    size_t queued() const { return queue_.size(); }
    bool clock_running() const { return running_; }
    uint64_t last_end() const { return last_end_; }

private:
    struct Item {
        Bytes bytes;
        int gap;
        int preamble = 7;
        bool stop = false;
        size_t stop_after = 0;
        uint64_t stop_for = 0;
        bool error = false;
        size_t error_byte = 0;
        int tail_cycles = -1;

        // preamble byte replaced by bad_value, or sent with rx_er, counted from 0 after idle
        int bad_position = -1;
        uint8_t bad_value = 0x55;
        int preamble_error = -1;
    };

    void cycle();
    void schedule_cycle();
    void drive(uint8_t nibble, bool control);
    void set_clock(bool level);
    uint64_t edge_ps(uint64_t index) const;

    Kernel &kernel_;
    Scoreboard &scoreboard_;
    int port_;
    double pending_ppm_ = 0;
    uint64_t period_fs_ = 8000000;
    uint64_t origin_fs_ = 0;
    uint64_t index_ = 0;
    bool running_ = false;
    bool paused_ = false;
    uint64_t restart_time_ = 0;
    uint64_t stop_at_ = kNever;
    uint64_t restart_at_ = kNever;

    std::deque<Item> queue_;
    bool in_frame_ = false;
    Bytes symbols_;
    size_t header_ = 8;
    bool ignored_ = false;
    size_t position_ = 0;
    size_t stop_position_ = 0;
    uint64_t stop_for_ = 0;
    size_t error_position_ = 0;
    int tail_cycles_ = -1;
    int tail_countdown_ = -1;
    uint64_t tail_for_ = 0;
    uint64_t frame_start_ = 0;
    uint64_t idle_count_ = 1000;
    uint64_t last_end_ = 0;
};

// transmit side of one phy, samples txd 2 ns after each txc edge as an internal-delay phy does
class TxMonitor {
public:
    TxMonitor(Kernel &kernel, Scoreboard &scoreboard, int port);
    void observe();
    uint64_t frames() const { return frames_; }
    int min_gap() const { return min_gap_; }
    uint64_t short_gaps() const { return short_gaps_; }
    bool active() const { return in_frame_; }

private:
    void sample(bool rising, uint64_t edge_time);
    void symbol(bool enable, bool error, uint8_t value, uint64_t edge_time);
    void finish_frame(uint64_t end_time);

    Kernel &kernel_;
    Scoreboard &scoreboard_;
    int port_;
    bool last_clock_ = false;
    bool clock_seen_ = false;
    bool rise_enable_ = false;
    uint8_t rise_nibble_ = 0;
    uint64_t rise_time_ = 0;
    bool have_rise_ = false;

    bool in_frame_ = false;
    bool frame_error_ = false;
    Bytes raw_;
    uint64_t start_time_ = 0;
    uint64_t last_symbol_time_ = 0;
    int gap_ = -1;
    int min_gap_ = 1000000;
    uint64_t short_gaps_ = 0;
    uint64_t frames_ = 0;
};

}
