#include "scoreboard.h"

#include <algorithm>
#include <cstdio>

#include "kernel.h"

namespace tb {

static std::string describe(const Frame &frame)
{
    return "port " + std::to_string(frame.port) + " frame " + std::to_string(frame.id) + " (L "
           + std::to_string(frame.bytes.size()) + ", in at " + format_time(frame.end) + ")";
}

Scoreboard::Scoreboard(Oracle &oracle, bool probes) : oracle_(oracle), probes_(probes) {}

void Scoreboard::load_bank(int bank, const TableImage &image)
{
    oracle_.load_bank(bank, image);
}

void Scoreboard::ingress(int port, const Bytes &bytes, uint64_t start, uint64_t end, bool cut, int flags)
{
    Frame frame;
    frame.id = next_id_++;
    frame.port = port;
    frame.bytes = bytes;
    frame.start = start;
    frame.end = end;
    PortCounts &count = counts_[port];
    if (cut) {
        count.cut++;
        return;
    }

    // a bad preamble byte or rx_er before the sfd: ignored and counted nowhere
    if (flags & kIngressIgnored) {
        count.ignored++;
        return;
    }
    size_t length = bytes.size();
    if (length < 64) {
        count.rx_runts++;
        return;
    }
    if (length > 1526) {
        count.rx_oversize++;
        return;
    }
    if (!fcs_good(bytes) || (flags & kIngressRxError)) {
        count.rx_fcs_errors++;
        return;
    }
    if (overflow_pending_[port] > 0) {
        overflow_pending_[port]--;
        count.rx_overflow++;
        return;
    }
    if (flags & kIngressMaybeCut) {
        frame.maybe_cut = true;
        frames_[port].push_back(std::move(frame));
        return;
    }
    count.rx_frames++;
    count.rx_bytes += uint32_t(length);
    accepted_total_++;
    frame.may_lose = end >= tolerate_from_ && end <= tolerate_to_;
    if (pins_only_ && tables_valid_ && !doubt_open_) {
        judge_at_ingress(frame);
    } else if (!probes_ && !pins_only_) {
        frame.forward = true;
        frame.resolved = true;
        count.forwarded++;
    } else if (doubt_open_) {
        frame.maybe_unloaded = true;
    } else if (!tables_valid_) {
        frame.unloaded = true;
        frame.resolved = true;
        count.dropped++;
    }
    frames_[port].push_back(std::move(frame));
}

void Scoreboard::open_unloaded_doubt(uint64_t since)
{
    doubt_open_ = true;
    for (int port = 0; port < 8; port++)
        for (size_t index = gather_cursor_[port]; index < frames_[port].size(); index++) {
            Frame &frame = frames_[port][index];
            if (frame.unloaded && frame.end >= since) {
                frame.unloaded = false;
                frame.resolved = false;
                frame.maybe_unloaded = true;
                counts_[port].dropped--;
            }
        }
}

void Scoreboard::activate(int bank)
{
    bank_generation_[bank] = ++generation_;
    required_bank_ = -1;
    if (!pins_only_ || bank_generation_[bank ^ 1] < 0)
        return;

    // frames still waiting in a receive FIFO may be gathered on either side of the swap
    for (int port = 0; port < 8; port++)
        for (size_t index = egress_cursor_[port]; index < frames_[port].size(); index++) {
            Frame &frame = frames_[port][index];
            if (!frame.have_expected || frame.may_lose)
                continue;
            Expected other;
            if (oracle_.evaluate(bank, port, frame.bytes, &other) && (other.action & 1) != (frame.expected.action & 1)) {
                PortCounts &count = counts_[port];
                if (frame.forward)
                    count.forwarded--;
                else
                    count.dropped--;
                if (frame.expected.exception)
                    count.exceptions--;
                frame.forward = true;
                frame.may_lose = true;
                undecided_[port]++;
            }
        }
}

void Scoreboard::judge_at_ingress(Frame &frame)
{
    int newest = bank_generation_[1] > bank_generation_[0] ? 1 : 0;
    if (!oracle_.evaluate(newest, frame.port, frame.bytes, &frame.expected)) {
        checks.fail("the model could not evaluate " + describe(frame));
        return;
    }
    frame.have_expected = true;
    bool swapping = required_bank_ < 0 && bank_generation_[newest ^ 1] >= 0;
    Expected other;
    if (swapping && oracle_.evaluate(newest ^ 1, frame.port, frame.bytes, &other)
        && (other.action & 1) != (frame.expected.action & 1)) {
        frame.forward = true;
        frame.resolved = true;
        frame.may_lose = true;
        undecided_[frame.port]++;
        return;
    }
    resolve(frame);
}

void Scoreboard::gather(int lane, uint32_t token, uint64_t time)
{
    int port = (token >> 20) & 7;
    int queue_index = (token >> 16) & 15;
    int bank = (token >> 11) & 1;
    int length = token & 0x7FF;
    std::string where = "gather at " + format_time(time) + " lane " + std::to_string(lane) + " port "
                        + std::to_string(port);
    checks.expect((port >> 2) == lane, where + ": port served by the wrong lane");

    auto &queue = frames_[port];
    size_t &cursor = gather_cursor_[port];
    auto doubtful = [&](const Frame &frame) {
        return (frame.maybe_unloaded || frame.maybe_cut) && int(frame.bytes.size()) != length;
    };
    while (cursor < queue.size() && (queue[cursor].unloaded || queue[cursor].may_lose || doubtful(queue[cursor]))) {
        Frame &skipped = queue[cursor];
        if (skipped.maybe_unloaded) {
            skipped.unloaded = true;
            counts_[port].dropped++;
        }
        if (skipped.maybe_cut)
            skipped.cut = true;
        skipped.resolved = true;
        skipped.forward = false;
        skipped.maybe_unloaded = skipped.maybe_cut = false;
        cursor++;
    }
    if (cursor >= queue.size()) {
        checks.fail(where + ": no received frame is waiting on this port");
        return;
    }
    Frame &frame = queue[cursor++];
    if (frame.maybe_cut) {
        counts_[port].rx_frames++;
        counts_[port].rx_bytes += uint32_t(frame.bytes.size());
        accepted_total_++;
    }
    frame.maybe_unloaded = frame.maybe_cut = false;
    frame.gathered = true;
    frame.gather_time = time;
    frame.bank = bank;
    frame.queue_index = queue_index;
    checks.expect(length == int(frame.bytes.size()), where + ": token length " + std::to_string(length)
                  + " for " + describe(frame));
    if (in_flight_[port].count(queue_index))
        checks.fail(where + ": verdict entry " + std::to_string(queue_index) + " reserved twice");
    in_flight_[port][queue_index] = cursor - 1;

    // once a swap is seen complete every new window takes the active bank
    if (required_bank_ >= 0)
        checks.expect(bank == required_bank_, where + ": gathered in bank " + std::to_string(bank)
                      + " after the swap to bank " + std::to_string(required_bank_) + " completed");

    // banks only move forward, per port
    if (!checks.expect(bank_generation_[bank] >= 0, where + ": bank " + std::to_string(bank) + " was never committed"))
        return;
    checks.expect(bank_generation_[bank] >= port_generation_[port],
                  where + ": went back to the older bank " + std::to_string(bank));
    port_generation_[port] = std::max(port_generation_[port], bank_generation_[bank]);

    if (!oracle_.evaluate(bank, port, frame.bytes, &frame.expected)) {
        checks.fail(where + ": the model could not evaluate " + describe(frame));
        return;
    }
    frame.have_expected = true;
    ecc_corrected_ += uint64_t(frame.expected.ecc_corrected);
    ecc_double_ += uint64_t(frame.expected.ecc_double);
    resolve(frame);
}

void Scoreboard::resolve(Frame &frame)
{
    frame.forward = frame.expected.action & 1;
    frame.resolved = true;
    PortCounts &count = counts_[frame.port];
    if (frame.forward)
        count.forwarded++;
    else
        count.dropped++;
    if (frame.expected.exception)
        count.exceptions++;
}

Frame *Scoreboard::lookup(int lane, uint32_t token, const char *stage)
{
    int port = (token >> 20) & 7;
    int queue_index = (token >> 16) & 15;
    auto found = in_flight_[port].find(queue_index);
    if (found == in_flight_[port].end()) {
        checks.fail(std::string(stage) + " on lane " + std::to_string(lane) + " for port " + std::to_string(port)
                    + " entry " + std::to_string(queue_index) + " that was never gathered");
        return nullptr;
    }
    Frame &frame = frames_[port][found->second];
    checks.expect(int((token >> 11) & 1) == frame.bank && int(token & 0x7FF) == int(frame.bytes.size()),
                  std::string(stage) + " token changed since gather for " + describe(frame));
    return &frame;
}

void Scoreboard::extract(int lane, uint32_t token, int exception, const uint32_t *fields, uint64_t time)
{
    Frame *frame = lookup(lane, token, "field vector");
    if (!frame)
        return;
    checks.expect(!frame->extracted, "second field vector for " + describe(*frame));
    frame->extracted = true;
    if (!frame->have_expected)
        return;
    const Expected &expected = frame->expected;
    if (!checks.expect(exception == expected.exception, "exception " + std::to_string(exception) + ", model "
                       + std::to_string(expected.exception) + ", at " + format_time(time) + " for " + describe(*frame)))
        return;
    int wrong = 0;
    for (int slot = 0; slot < 24; slot++) {
        if (fields[slot] == expected.fields[slot])
            continue;
        if (wrong++ < 4) {
            char text[96];
            std::snprintf(text, sizeof text, "slot %d is %08x, model %08x", slot, fields[slot], expected.fields[slot]);
            checks.note(std::string(text) + " for " + describe(*frame));
        }
    }
    checks.expect(wrong == 0, "field vector differs in " + std::to_string(wrong) + " slots for " + describe(*frame));
    if (wrong && verbose) {
        std::string text = "frame";
        char hex[12];
        for (uint8_t byte : frame->bytes) {
            std::snprintf(hex, sizeof hex, "%02x", byte);
            text += hex;
        }
        text += "\nnote fields";
        for (int slot = 0; slot < 24; slot++) {
            std::snprintf(hex, sizeof hex, " %08x", fields[slot]);
            text += hex;
        }
        text += "\nnote model ";
        for (int slot = 0; slot < 24; slot++) {
            std::snprintf(hex, sizeof hex, " %08x", expected.fields[slot]);
            text += hex;
        }
        checks.note(text);
    }
}

void Scoreboard::verdict(int lane, uint32_t token, int kind, int action, int rule, int exception, uint64_t time)
{
    Frame *frame = lookup(lane, token, "verdict");
    if (!frame)
        return;
    checks.expect(!frame->judged, "second verdict for " + describe(*frame));
    checks.expect(frame->extracted, "verdict before field vector for " + describe(*frame));
    frame->judged = true;
    in_flight_[frame->port].erase(frame->queue_index);
    if (!frame->have_expected)
        return;
    const Expected &expected = frame->expected;
    int expected_exception = expected.kind == 2 ? expected.exception : 0;
    int expected_rule = expected.kind == 0 ? expected.rule : 0;
    char text[160];
    std::snprintf(text, sizeof text, "verdict kind %d action %x rule %d exc %d, model %d %x %d %d, bank %d, at %s", kind,
                  action, rule, exception, expected.kind, expected.action, expected_rule, expected_exception, frame->bank,
                  format_time(time).c_str());
    checks.expect(kind == expected.kind && action == expected.action && rule == expected_rule
                  && exception == expected_exception, std::string(text) + " for " + describe(*frame));

    // every hit counts under its rule with L bytes, and both lanes may hit one rule in one cycle
    int length = int(frame->bytes.size());
    bool doubtful = time >= uncertain_from_ && time <= uncertain_to_;
    if (expected.kind == 0) {
        RuleTally &tally = rules[expected.rule];
        tally.packets++;
        tally.bytes += uint64_t(length);
        if (doubtful) {
            tally.uncertain_packets++;
            tally.uncertain_bytes += uint64_t(length);
        }
        last_hit_time_[lane & 1] = time;
        last_hit_rule_[lane & 1] = expected.rule;
        if (last_hit_time_[lane ^ 1] == time && last_hit_rule_[lane ^ 1] == expected.rule)
            both_lanes_one_rule++;
    }
    if (expected.action & 2) {
        CaptureExpect record;
        record.frame = frame->id;
        record.port = frame->port;
        record.action = expected.action;
        record.kind = expected.kind;
        record.exception = expected_exception;
        record.rule = expected_rule;
        record.length = length;
        int window = std::min(length - 4, 256);
        record.captured = std::min(snap_length, window);
        record.window.assign(frame->bytes.begin(), frame->bytes.begin() + window);
        record.arrival = frame->end;
        record.verdict = time;
        record.epoch = epoch;
        captures.push_back(std::move(record));
    }
}

// names the received frames with the same bytes, to tell a repeat from a reordering
static std::string same_as(const std::deque<Frame> &queue, const Bytes &bytes)
{
    std::string text;
    for (const auto &frame : queue)
        if (frame.bytes == bytes)
            text += std::string(text.empty() ? ", same bytes as " : ", ") + describe(frame)
                    + (frame.sent ? " sent" : frame.resolved ? (frame.forward ? " to forward" : " to drop") : " pending");
    return text;
}

void Scoreboard::egress(int port, const Bytes &bytes, uint64_t start, uint64_t end)
{
    int source = port ^ 4;
    auto &queue = frames_[source];
    size_t &cursor = egress_cursor_[source];
    counts_[port].tx_frames++;
    counts_[port].tx_bytes += uint32_t(bytes.size());
    std::string where = "port " + std::to_string(port) + " sent a frame at " + format_time(start);

    // next frame that should leave
    auto next_forward = [&](size_t from) {
        while (from < queue.size() && queue[from].resolved && !queue[from].forward)
            from++;
        return from;
    };
    size_t expected = next_forward(cursor);
    bool matches = expected < queue.size() && queue[expected].bytes == bytes;
    if (!matches) {
        // the same bytes further on in arrival order, whatever their verdict
        size_t ahead = cursor;
        while (ahead < queue.size() && ahead < cursor + 256 && (ahead == expected || queue[ahead].bytes != bytes))
            ahead++;
        if (ahead < queue.size() && queue[ahead].bytes == bytes) {
            for (size_t skipped = expected; skipped < ahead; skipped = next_forward(skipped + 1)) {
                if (queue[skipped].may_lose || queue[skipped].transmit_may_lose) {
                    tolerated_++;
                    continue;
                }
                checks.fail("lost " + describe(queue[skipped]) + ", a later frame left first");
                lost_++;
            }
            expected = ahead;
        } else {
            bool duplicate = false;
            for (size_t back = cursor; back-- > 0 && cursor - back < 256;)
                if (queue[back].sent && queue[back].bytes == bytes)
                    duplicate = true;
            if (duplicate) {
                checks.fail(where + " that repeats one already sent" + same_as(queue, bytes));
            } else if (expected < queue.size()) {
                size_t first = 0;
                while (first < bytes.size() && first < queue[expected].bytes.size() && bytes[first] == queue[expected].bytes[first])
                    first++;
                checks.fail(where + " that differs from byte " + std::to_string(first) + " on from "
                            + describe(queue[expected]) + same_as(queue, bytes));
                queue[expected].sent = true;
                cursor = expected + 1;
                previous_end_[port] = end;
            } else {
                checks.fail(where + " that nothing explains" + same_as(queue, bytes));
            }
            return;
        }
    }
    if (!queue[expected].resolved || !queue[expected].forward) {
        checks.fail(where + (queue[expected].resolved ? " that the model drops: " : " before its verdict: ")
                    + describe(queue[expected]));
        queue[expected].sent = true;
        cursor = expected + 1;
        previous_end_[port] = end;
        return;
    }
    Frame &frame = queue[expected];
    frame.sent = true;
    cursor = expected + 1;
    checks.pass();
    forwarded_total_++;

    // latency beyond store-and-forward, not counting the time the port spends on frames ahead
    uint64_t ready = std::max(frame.end, previous_end_[port] + 96 * kNs);
    uint64_t latency = start > ready ? start - ready : 0;
    previous_end_[port] = end;
    if (frame.end >= exempt_from_ && frame.end <= exempt_to_) {
        exempted_++;
        return;
    }
    if (latency > worst_latency_)
        worst_latency_ = latency;
    phase_worst = std::max(phase_worst, latency);
    port_phase_worst[source] = std::max(port_phase_worst[source], latency);
    checks.expect(latency <= latency_limit, "latency " + format_time(latency) + " for " + describe(frame));
    if (frame_bound) {
        uint64_t bound = frame_bound(frame.bytes.size());
        bound_checked++;
        bound_closest = std::min(bound_closest, bound > latency ? bound - latency : 0);
        checks.expect(latency <= bound, "latency " + format_time(latency) + " above the bound " + format_time(bound)
                      + " of its length for " + describe(frame));
    }
}

// frames still inside the filter at a core reset may be lost, but never duplicated, reordered or
// corrupted. Frames that arrived before since were due already and stay checked.
void Scoreboard::core_reset(uint64_t since)
{
    for (int port = 0; port < 8; port++) {
        in_flight_[port].clear();
        for (size_t index = egress_cursor_[port]; index < frames_[port].size(); index++)
            if (frames_[port][index].end >= since)
                frames_[port][index].may_lose = true;
    }
}

// once a core reset is over, no frame that arrived before it can still leave, so the unsent ones are
// passed over. Otherwise a later frame with the same bytes would be taken for one of them.
void Scoreboard::core_reset_over(uint64_t start)
{
    for (int port = 0; port < 8; port++) {
        size_t &cursor = egress_cursor_[port];
        auto &queue = frames_[port];
        while (cursor < queue.size() && queue[cursor].end < start
               && (queue[cursor].may_lose || (queue[cursor].resolved && !queue[cursor].forward))) {
            if (queue[cursor].may_lose && (!queue[cursor].resolved || queue[cursor].forward))
                tolerated_++;
            queue[cursor].resolved = true;
            queue[cursor].forward = false;
            cursor++;
        }
    }
}

// a transmit reset loses what was already in the transmit FIFOs, but the lanes run on
void Scoreboard::transmit_reset(uint64_t since)
{
    for (int port = 0; port < 8; port++)
        for (size_t index = egress_cursor_[port]; index < frames_[port].size(); index++)
            if (frames_[port][index].end >= since)
                frames_[port][index].transmit_may_lose = true;
}

bool Scoreboard::drained() const
{
    return outstanding() == 0;
}

uint64_t Scoreboard::outstanding() const
{
    uint64_t count = 0;
    for (int port = 0; port < 8; port++)
        for (size_t index = egress_cursor_[port]; index < frames_[port].size(); index++) {
            const Frame &frame = frames_[port][index];
            bool doubtful = !frame.resolved && (frame.maybe_unloaded || frame.maybe_cut);
            if ((!frame.resolved || frame.forward) && !frame.may_lose && !frame.transmit_may_lose && !doubtful)
                count++;
        }
    return count;
}

void Scoreboard::finish()
{
    for (int port = 0; port < 8; port++) {
        for (size_t index = 0; index < frames_[port].size(); index++) {
            const Frame &frame = frames_[port][index];
            if (frame.may_lose) {
                if (index >= egress_cursor_[port] && (!frame.resolved || frame.forward))
                    tolerated_++;
                continue;
            }
            if (frame.transmit_may_lose && index >= egress_cursor_[port] && frame.resolved && frame.forward) {
                tolerated_++;
                continue;
            }

            // a doubtful frame that no later gather passed was cut or dropped with kind 3
            if (frame.cut || (!frame.resolved && (frame.maybe_cut || frame.maybe_unloaded)))
                continue;
            if (probes_ && !frame.unloaded) {
                if (!frame.gathered) {
                    checks.fail("never gathered: " + describe(frame));
                    continue;
                }
                checks.expect(frame.extracted, "no field vector seen for " + describe(frame));
                checks.expect(frame.judged, "no verdict seen for " + describe(frame));
            }
            if (index >= egress_cursor_[port] && frame.resolved && frame.forward) {
                checks.fail("lost " + describe(frame) + ", never sent");
                lost_++;
            }
        }
    }
}

}
