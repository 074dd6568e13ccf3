#pragma once

#include <deque>
#include <functional>
#include <map>

#include "frames.h"
#include "oracle.h"

namespace tb {

constexpr uint64_t kNeverTime = ~uint64_t(0);

enum class Intake { Accepted, FcsError, Runt, Oversize, Cut };

// what the phy model knows about a frame beyond its bytes
constexpr int kIngressRxError = 1;
constexpr int kIngressMaybeCut = 2;
constexpr int kIngressIgnored = 4;

struct PortCounts {
    uint32_t rx_frames = 0, rx_bytes = 0, rx_fcs_errors = 0, rx_runts = 0, rx_oversize = 0, rx_overflow = 0;
    uint32_t forwarded = 0, dropped = 0, exceptions = 0, tx_frames = 0, tx_bytes = 0;
    uint32_t cut = 0, ignored = 0;
};

struct Frame {
    uint64_t id = 0;
    int port = 0;
    Bytes bytes;
    uint64_t start = 0, end = 0;
    Intake intake = Intake::Accepted;
    bool unloaded = false;
    bool gathered = false, extracted = false, judged = false, sent = false;
    int bank = -1, queue_index = -1;
    bool have_expected = false;
    Expected expected;
    bool forward = false;
    bool resolved = false;
    bool may_lose = false;
    bool transmit_may_lose = false;

    // committed or not, told apart by the next gather of the port, whose length differs
    bool maybe_unloaded = false;
    bool maybe_cut = false;
    bool cut = false;
    uint64_t gather_time = 0;
};

// a frame whose verdict asks for a capture record, with what its record must hold
struct CaptureExpect {
    uint64_t frame = 0;
    int port = 0, action = 0, kind = 0, exception = 0, rule = 0;
    Bytes window;
    int length = 0;
    int captured = 0;
    uint64_t arrival = 0, verdict = 0;
    int epoch = 0;
    bool may_miss = false;
    bool found = false;
};

struct RuleTally {
    uint64_t packets = 0, bytes = 0;
    uint64_t uncertain_packets = 0, uncertain_bytes = 0;
};

class Scoreboard {
public:
    Scoreboard(Oracle &oracle, bool probes);

    void ingress(int port, const Bytes &frame, uint64_t start, uint64_t end, bool cut, int flags = 0);
    void egress(int port, const Bytes &frame, uint64_t start, uint64_t end);
    void gather(int lane, uint32_t token, uint64_t time);
    void extract(int lane, uint32_t token, int exception, const uint32_t *fields, uint64_t time);
    void verdict(int lane, uint32_t token, int kind, int action, int rule, int exception, uint64_t time);

    void set_tables_valid(bool valid) { tables_valid_ = valid; }
    void tolerate(uint64_t from, uint64_t to) { tolerate_from_ = from; tolerate_to_ = to; }
    void core_reset(uint64_t since);
    void core_reset_over(uint64_t start);
    void clear_counts()
    {
        for (auto &count : counts_)
            count = PortCounts();
    }
    void transmit_reset(uint64_t since);
    void tolerate_cut(uint64_t from, uint64_t to) { cut_from_ = from; cut_to_ = to; }
    bool tolerating(uint64_t time) const { return time >= cut_from_ && time <= cut_to_; }
    uint64_t tolerated_losses() const { return tolerated_; }
    uint64_t ecc_corrected() const { return ecc_corrected_; }
    uint64_t ecc_double() const { return ecc_double_; }
    void load_bank(int bank, const TableImage &image);
    void activate(int bank);
    void require_bank(int bank) { required_bank_ = bank; }
    bool probes() const { return probes_; }

    // Without lane taps every frame is judged when it arrives, by each bank that may apply
    // to it. A frame that two banks judge apart is undecided, and may leave or not.
    void set_pins_only()
    {
        pins_only_ = true;
        probes_ = false;
    }
    bool pins_only() const { return pins_only_; }
    uint32_t undecided(int port) const { return undecided_[port]; }

    // the next frames of a port that the mac must refuse for want of room
    void expect_overflow(int port, int count) { overflow_pending_[port] += count; }
    int overflow_pending(int port) const { return overflow_pending_[port]; }

    // frames around the first commit, parsed or dropped with kind 3 depending on frame_start
    void open_unloaded_doubt(uint64_t since);
    void close_unloaded_doubt() { doubt_open_ = false; }

    // frames received in this window wait behind a transmit hold, outside the latency limit
    void exempt_latency(uint64_t from, uint64_t to) { exempt_from_ = from; exempt_to_ = to; }
    uint64_t exempted() const { return exempted_; }

    // a bound of its own for every forwarded frame, from its length
    std::function<uint64_t(size_t)> frame_bound;
    uint64_t bound_checked = 0;
    uint64_t bound_closest = kNeverTime;
    uint64_t port_phase_worst[8] = {};
    const std::deque<Frame> &queue(int port) const { return frames_[port]; }

    bool drained() const;
    uint64_t outstanding() const;
    void finish();
    const PortCounts &counts(int port) const { return counts_[port]; }
    uint64_t worst_latency() const { return worst_latency_; }
    uint64_t phase_worst = 0;
    uint64_t lost() const { return lost_; }
    uint64_t forwarded_total() const { return forwarded_total_; }
    uint64_t accepted_total() const { return accepted_total_; }
    uint64_t latency_limit = 4 * 1000000;
    bool verbose = false;

    // capture records and rule statistics that the verdicts call for
    int snap_length = 0;
    int epoch = 0;
    std::vector<CaptureExpect> captures;
    std::map<int, RuleTally> rules;
    uint64_t both_lanes_one_rule = 0;
    void uncertain(uint64_t from, uint64_t to) { uncertain_from_ = from; uncertain_to_ = to; }

private:
    Frame *lookup(int lane, uint32_t token, const char *stage);
    void resolve(Frame &frame);
    bool fate_known(const Frame &frame) const { return frame.resolved; }

    void judge_at_ingress(Frame &frame);

    Oracle &oracle_;
    bool probes_;
    bool pins_only_ = false;
    uint32_t undecided_[8] = {};
    bool tables_valid_ = false;
    uint64_t next_id_ = 0;
    std::deque<Frame> frames_[8];
    size_t gather_cursor_[8] = {};
    size_t egress_cursor_[8] = {};
    std::map<int, size_t> in_flight_[8];
    int bank_generation_[2] = {-1, -1};
    int required_bank_ = -1;
    int generation_ = 0;
    int port_generation_[8] = {};
    uint64_t previous_end_[8] = {};
    PortCounts counts_[8];

    uint64_t tolerate_from_ = kNeverTime, tolerate_to_ = 0;
    uint64_t cut_from_ = kNeverTime, cut_to_ = 0;
    uint64_t tolerated_ = 0;
    uint64_t ecc_corrected_ = 0, ecc_double_ = 0;
    uint64_t worst_latency_ = 0;
    uint64_t lost_ = 0;
    uint64_t forwarded_total_ = 0;
    uint64_t accepted_total_ = 0;
    uint64_t uncertain_from_ = kNeverTime, uncertain_to_ = 0;
    int overflow_pending_[8] = {};
    bool doubt_open_ = false;
    uint64_t exempt_from_ = kNeverTime, exempt_to_ = 0;
    uint64_t exempted_ = 0;
    uint64_t last_hit_time_[2] = {kNeverTime, kNeverTime};
    int last_hit_rule_[2] = {-1, -1};
};

}
