#include "rgmii.h"

#include <cmath>

#include "scoreboard.h"

namespace tb {

RxPhy::RxPhy(Kernel &kernel, Scoreboard &scoreboard, int port)
    : kernel_(kernel), scoreboard_(scoreboard), port_(port)
{
}

void RxPhy::start(double ppm, uint64_t phase_ps)
{
    pending_ppm_ = ppm;
    period_fs_ = uint64_t(std::llround(8.0e6 / (1.0 + ppm * 1e-6)));
    origin_fs_ = (kernel_.now() + phase_ps + 4000) * 1000;
    index_ = 0;
    running_ = true;
    schedule_cycle();
}

uint64_t RxPhy::edge_ps(uint64_t index) const
{
    return (origin_fs_ + index * period_fs_ + 500) / 1000;
}

void RxPhy::send(const Bytes &frame, int gap_bytes)
{
    queue_.push_back(Item{frame, gap_bytes});
}

// zero to seven bytes 0x55 before the sfd
void RxPhy::send_with_preamble(const Bytes &frame, int gap_bytes, int preamble_bytes)
{
    Item item{frame, gap_bytes};
    item.preamble = preamble_bytes;
    queue_.push_back(item);
}

// one preamble byte is not 0x55, so the mac must ignore the frame up to the end of rx_dv
void RxPhy::send_bad_preamble(const Bytes &frame, int gap_bytes, int preamble_bytes, int position, uint8_t value)
{
    Item item{frame, gap_bytes};
    item.preamble = preamble_bytes;
    item.bad_position = position;
    item.bad_value = value;
    queue_.push_back(item);
}

// rx_er with one preamble byte, which the mac must treat as a bad preamble
void RxPhy::send_preamble_error(const Bytes &frame, int gap_bytes, int preamble_bytes, int position)
{
    Item item{frame, gap_bytes};
    item.preamble = preamble_bytes;
    item.preamble_error = position;
    queue_.push_back(item);
}

// the clock stops once bytes_in bytes of the frame have gone, so the frame is cut
void RxPhy::send_and_stop(const Bytes &frame, int gap_bytes, size_t bytes_in, uint64_t duration)
{
    Item item{frame, gap_bytes};
    item.stop = true;
    item.stop_after = bytes_in;
    item.stop_for = duration;
    queue_.push_back(item);
}

// rx_er is asserted with the frame byte error_byte, counted from 0 after the sfd
void RxPhy::send_with_error(const Bytes &frame, int gap_bytes, size_t error_byte)
{
    Item item{frame, gap_bytes};
    item.error = true;
    item.error_byte = error_byte;
    queue_.push_back(item);
}

// the clock stops after idle_cycles rxc cycles with rx_dv low behind the frame's last byte
void RxPhy::send_then_stop(const Bytes &frame, int gap_bytes, int idle_cycles, uint64_t duration)
{
    Item item{frame, gap_bytes};
    item.tail_cycles = idle_cycles;
    item.stop_for = duration;
    queue_.push_back(item);
}

void RxPhy::stall(uint64_t byte_times)
{
    queue_.push_back(Item{Bytes(), int(byte_times)});
}

void RxPhy::stop_clock(uint64_t at, uint64_t duration)
{
    stop_at_ = at;
    restart_at_ = at + duration;
}

void RxPhy::drive(uint8_t nibble, bool control)
{
    Vtb_top *top = kernel_.top();
    top->rgmii_rxd = (top->rgmii_rxd & ~(0xFu << (4 * port_))) | (uint32_t(nibble & 0xF) << (4 * port_));
    top->rgmii_rx_ctl = (top->rgmii_rx_ctl & ~(1u << port_)) | (uint32_t(control) << port_);
}

void RxPhy::set_clock(bool level)
{
    Vtb_top *top = kernel_.top();
    top->rgmii_rxc = (top->rgmii_rxc & ~(1u << port_)) | (uint32_t(level) << port_);
}

void RxPhy::schedule_cycle()
{
    uint64_t rise = edge_ps(index_);
    uint64_t quarter = period_fs_ / 4000;
    kernel_.at(rise - quarter, [this] { cycle(); });
}

// one rxc cycle: low nibble a quarter period before the rising edge, high nibble a quarter after it
void RxPhy::cycle()
{
    uint64_t rise = edge_ps(index_);
    uint64_t quarter = period_fs_ / 4000;

    // clock stop
    if (!in_frame_ && tail_countdown_ >= 0) {
        if (tail_countdown_ == 0) {
            stop_at_ = kernel_.now();
            restart_at_ = kernel_.now() + tail_for_;
        }
        tail_countdown_--;
    }
    if (in_frame_ && stop_position_ && position_ == stop_position_) {
        stop_at_ = kernel_.now();
        restart_at_ = kernel_.now() + stop_for_;
        stop_position_ = 0;
    }
    if (kernel_.now() + quarter >= stop_at_) {
        if (in_frame_) {
            Bytes partial;
            if (position_ > header_)
                partial.assign(symbols_.begin() + long(header_), symbols_.begin() + long(position_));
            scoreboard_.ingress(port_, partial, frame_start_, kernel_.now(), true);
            in_frame_ = false;
        }
        drive(0, false);
        set_clock(false);
        running_ = false;
        paused_ = true;
        stop_at_ = kNever;
        uint64_t restart = restart_at_;
        restart_time_ = restart;
        restart_at_ = kNever;
        idle_count_ = 1000;
        kernel_.at(restart, [this] { start(pending_ppm_, 0); });
        return;
    }

    // choose this cycle's symbol
    bool valid = false;
    uint8_t value = 0;
    while (!in_frame_ && !paused_ && !queue_.empty() && idle_count_ >= uint64_t(queue_.front().gap)) {
        Item item = std::move(queue_.front());
        queue_.pop_front();
        if (item.bytes.empty()) {
            idle_count_ = 0;
            continue;
        }
        symbols_.assign(size_t(item.preamble), 0x55);
        if (item.bad_position >= 0)
            symbols_[size_t(item.bad_position)] = item.bad_value;
        symbols_.push_back(0xD5);
        symbols_.insert(symbols_.end(), item.bytes.begin(), item.bytes.end());
        header_ = size_t(item.preamble) + 1;
        ignored_ = item.bad_position >= 0 || item.preamble_error >= 0;
        position_ = 0;
        stop_position_ = item.stop ? item.stop_after + header_ : 0;
        stop_for_ = item.stop_for;
        if (item.preamble_error >= 0)
            error_position_ = size_t(item.preamble_error) + 1;
        else
            error_position_ = item.error ? item.error_byte + header_ + 1 : 0;
        tail_cycles_ = item.tail_cycles;
        in_frame_ = true;
        frame_start_ = rise;
    }
    bool last = false;
    bool error = false;
    if (in_frame_) {
        valid = true;
        value = symbols_[position_++];
        last = position_ == symbols_.size();
        error = error_position_ && position_ == error_position_;
    } else {
        idle_count_++;
    }

    drive(value & 0xF, valid);
    kernel_.at(rise, [this] { set_clock(true); });
    kernel_.at(rise + quarter, [this, value, valid, error] { drive(value >> 4, valid != error); });
    uint64_t fall = rise + period_fs_ / 2000;
    kernel_.at(fall, [this, last, fall] {
        set_clock(false);
        if (last) {
            Bytes frame(symbols_.begin() + long(header_), symbols_.end());
            int flags = ignored_ ? kIngressIgnored
                                 : (error_position_ ? kIngressRxError : 0) | (tail_cycles_ >= 0 ? kIngressMaybeCut : 0);
            scoreboard_.ingress(port_, frame, frame_start_, fall, false, flags);
            in_frame_ = false;
            idle_count_ = 0;
            last_end_ = fall;
            if (tail_cycles_ >= 0) {
                tail_countdown_ = tail_cycles_;
                tail_for_ = stop_for_;
                tail_cycles_ = -1;
            }
        }
    });

    // drift takes effect at a cycle boundary
    uint64_t period = uint64_t(std::llround(8.0e6 / (1.0 + pending_ppm_ * 1e-6)));
    if (period != period_fs_) {
        origin_fs_ = origin_fs_ + (index_ + 1) * period_fs_;
        index_ = 0;
        period_fs_ = period;
    } else {
        index_++;
    }
    schedule_cycle();
}

TxMonitor::TxMonitor(Kernel &kernel, Scoreboard &scoreboard, int port)
    : kernel_(kernel), scoreboard_(scoreboard), port_(port)
{
}

void TxMonitor::observe()
{
    bool clock = (kernel_.top()->rgmii_txc >> port_) & 1;
    if (!clock_seen_) {
        clock_seen_ = true;
        last_clock_ = clock;
        return;
    }
    if (clock == last_clock_)
        return;
    last_clock_ = clock;
    uint64_t edge = kernel_.now();
    kernel_.at(edge + 2000, [this, clock, edge] { sample(clock, edge); });
}

void TxMonitor::sample(bool rising, uint64_t edge_time)
{
    Vtb_top *top = kernel_.top();
    uint8_t nibble = (top->rgmii_txd >> (4 * port_)) & 0xF;
    bool control = (top->rgmii_tx_ctl >> port_) & 1;
    if (rising) {
        rise_enable_ = control;
        rise_nibble_ = nibble;
        rise_time_ = edge_time;
        have_rise_ = true;
        return;
    }
    if (!have_rise_)
        return;
    have_rise_ = false;
    symbol(rise_enable_, rise_enable_ ^ control, uint8_t(rise_nibble_ | (nibble << 4)), rise_time_);
}

void TxMonitor::symbol(bool enable, bool error, uint8_t value, uint64_t edge_time)
{
    if (enable) {
        if (!in_frame_) {
            in_frame_ = true;
            frame_error_ = false;
            raw_.clear();
            start_time_ = edge_time;
            if (gap_ >= 0) {
                if (gap_ < 12)
                    short_gaps_++;
                if (gap_ < min_gap_)
                    min_gap_ = gap_;
                checks.expect(gap_ >= 8, "port " + std::to_string(port_) + " transmit gap of "
                              + std::to_string(gap_) + " bytes at " + format_time(edge_time));
            }
        }
        if (error)
            frame_error_ = true;
        raw_.push_back(value);
        last_symbol_time_ = edge_time;
        return;
    }
    if (in_frame_)
        finish_frame(last_symbol_time_);
    if (error)
        checks.fail("port " + std::to_string(port_) + " tx_er outside a frame at " + format_time(edge_time));
    if (gap_ >= 0 || frames_ > 0)
        gap_++;
}

void TxMonitor::finish_frame(uint64_t end_time)
{
    in_frame_ = false;
    gap_ = 0;
    frames_++;
    std::string where = "port " + std::to_string(port_) + " frame at " + format_time(start_time_);
    size_t preamble = 0;
    while (preamble < raw_.size() && raw_[preamble] == 0x55)
        preamble++;
    bool framing = preamble == 7 && raw_.size() > 8 && raw_[7] == 0xD5;
    Bytes frame;
    if (raw_.size() > 8)
        frame.assign(raw_.begin() + 8, raw_.end());

    // a frame cut by a reset ends with tx_er, which is expected only around a core reset
    if (frame_error_ && scoreboard_.tolerating(end_time)) {
        checks.note(where + " was cut with tx_er during a reset");
        return;
    }
    checks.expect(framing, where + " has a bad preamble or sfd");
    checks.expect(!frame_error_, where + " has tx_er asserted");
    checks.expect(fcs_good(frame), where + " has a bad fcs (length " + std::to_string(frame.size()) + ")");
    // end_time is the rising edge of the last byte, the byte itself lasts one more cycle
    scoreboard_.egress(port_, frame, start_time_, end_time + 8000);
}

}
