#include <algorithm>
#include <cmath>
#include <cstdio>

#include "scenarios.h"

namespace tb {

// X + B of the Latency section: the last beat of a window of B beats usable X cycles after the
// synchronized commit, plus its own extraction. In the publish burst of four ports it is
// 504 ns / T + 6 + 5 B - 8 L ns / T, and once the reads catch up X is 11. The section bounds
// frames of 64 to 68 bytes, whose whole window is in the burst, by 46 - 8 ns / T.
static double last_beat_term(size_t length)
{
    double period = kCorePeriod / kNs;
    if (length <= 68)
        return 46 - 8 / period;
    double beats = std::min<double>(std::ceil((double(length) - 4) / 8), 32);
    double burst = 504 / period + 6 + 5 * beats - 8 * double(length) / period;
    return std::max(burst, 11 + beats);
}

// every other term of the sum: commit sync 3, parse 74, result register 2, three extractions 102,
// extractor pipeline 4, held output 5, classifier 15, verdict queue 4, shared read port 8 and
// start threshold 8
constexpr int kOtherTerms = 3 + 74 + 2 + 102 + 4 + 5 + 15 + 4 + 8 + 8;

// the transmit pointer reaches tx_clk 24 ns after the last core cycle
uint64_t latency_length_bound(size_t length)
{
    return core_time(kOtherTerms + std::ceil(last_beat_term(length))) + 24 * kNs;
}

// Totals of the Latency section by core clock in kHz, those of 90 and 80 MHz from its table and
// those of 81.25 and 78.125 MHz from its formula for X + B, whose worst is 48 at both.
struct LatencyTotal {
    uint64_t khz;
    int cycles;
};

constexpr LatencyTotal kLatencyTotals[] = {{90000, 272}, {81250, 273}, {80000, 273}, {78125, 273}};

uint64_t latency_total_bound()
{
    double worst = 0;
    size_t worst_length = 0;
    for (size_t length = 64; length <= 1526; length++)
        if (std::ceil(last_beat_term(length)) > worst) {
            worst = std::ceil(last_beat_term(length));
            worst_length = length;
        }
    int derived = kOtherTerms + int(worst);
    uint64_t bound = core_time(derived) + 24 * kNs;
    std::printf("latency sum at %g MHz: %d cycles, the worst X + B %d at %zu bytes, bound %s\n", kCoreMhz, derived,
                int(worst), worst_length, format_time(bound).c_str());

    const LatencyTotal *total = nullptr;
    std::string known;
    for (const LatencyTotal &entry : kLatencyTotals) {
        if (entry.khz == kCoreKhz)
            total = &entry;
        known += (known.empty() ? "" : ", ") + std::to_string(entry.khz);
    }
    if (!total) {
        checks.fail("the testbench has no total of the Latency section for a core clock of " + std::to_string(kCoreKhz)
                    + " kHz, only for " + known + " kHz");
        return bound;
    }
    checks.expect(derived == total->cycles, "latency sum derived as " + std::to_string(derived) + " cycles at "
                  + std::to_string(kCoreKhz) + " kHz, the Latency section gives " + std::to_string(total->cycles));
    return bound;
}

// pool frames cut or padded to one length whose model result passes a test
static std::vector<Bytes> frames_where(Bench &bench, int port, size_t length,
                                       const std::function<bool(const Expected &)> &wanted)
{
    std::vector<Bytes> frames;
    for (const auto &record : bench.pool) {
        Bytes frame = record.bytes.size() == length ? record.bytes : resize_frame(record.bytes, length);
        Expected result;
        if (bench.oracle->evaluate(bench.active_bank(), port, frame, &result) && wanted(result))
            frames.push_back(frame);
    }
    return frames;
}

static bool forwarded(const Expected &result)
{
    return (result.action & 1) != 0;
}

static bool not_forwarded(const Expected &result)
{
    return (result.action & 1) == 0;
}

// a frame of the pool at this length, forwarded or not as asked, picked at random
static Bytes pick(Bench &bench, int port, size_t length, bool forward)
{
    std::vector<Bytes> frames = frames_where(bench, port, length, forward ? forwarded : not_forwarded);
    if (frames.empty())
        return Bytes();
    return frames[size_t(bench.uniform(0, int(frames.size()) - 1))];
}

static bool all_idle(Bench &bench)
{
    for (auto &phy : bench.phys)
        if (!phy->idle())
            return false;
    return true;
}

static void report(Bench &bench, const std::string &name)
{
    std::printf("phase %s: worst latency %s (limit %s), %llu lost so far\n", name.c_str(),
                format_time(bench.board.phase_worst).c_str(), format_time(bench.board.latency_limit).c_str(),
                (unsigned long long)bench.board.lost());
}

// ring slot probes of tb_top, when the lane has window_open
static bool have_slot_probes(Bench &bench)
{
    return bench.top->window_reuse[0] != 0xFFFFFFFFu;
}

static bool finish_phase(Bench &bench, uint64_t timeout)
{
    if (!settle(bench, timeout))
        return false;
    bench.check_port_counters();
    bench.check_sticky_clear();
    if (have_slot_probes(bench)) {
        uint32_t late = bench.top->window_reuse[0], early = bench.top->window_reuse[2];
        checks.expect(late == 0, std::to_string(late) + " beats landed in a ring slot out of order or within 2 cycles "
                      "after its window_open");
        checks.expect(early == 0, std::to_string(early) + " results reached the extractor before their windows had "
                      "landed");
    }
    return true;
}

// a transmit reset held long enough for receive FIFOs to fill behind it. Frames received while
// it is held wait for it, outside the latency limit.
static bool hold_transmit(Bench &bench, uint64_t length)
{
    if (!checks.expect(bench.top->tx_reset_reachable, "the transmit reset is not reachable from the testbench"))
        return false;
    uint64_t start = bench.kernel.now();
    bench.board.exempt_latency(start, start + length);
    bench.top->tx_reset_force = 1;
    bench.kernel.at(start + length, [&bench] { bench.top->tx_reset_force = 0; });
    return true;
}

// the verdicts that a cancelled frame would have taken and the frame after it differ, so that a
// verdict applied to the wrong entry changes what leaves
struct Pair {
    Bytes victim;
    Bytes next;
};

static bool make_pair(Bench &bench, int port, size_t victim_length, Pair *pair)
{
    size_t length = std::max<size_t>(64, std::min<size_t>(victim_length, 1526));
    bool forward = bench.uniform(0, 1);
    pair->victim = pick(bench, port, length, forward);
    if (pair->victim.empty()) {
        forward = !forward;
        pair->victim = pick(bench, port, length, forward);
    }
    pair->next = pick(bench, port, size_t(bench.uniform(64, 200)), !forward);
    if (!pair->victim.empty() && victim_length != length)
        pair->victim = resize_frame(pair->victim, victim_length);
    return checks.expect(!pair->victim.empty() && !pair->next.empty(), "no forwarded and dropped pair of "
                         + std::to_string(victim_length) + " bytes on port " + std::to_string(port));
}

// cancels after the window was taken: each kind of discard on every port, followed at the
// shortest gap by a frame with the other verdict
static bool scenario_cancel(Bench &bench, const std::string &kind)
{
    if (!bench.power_up(100, 0) || !first_tables(bench))
        return false;
    std::vector<size_t> lengths;
    if (kind == "cancel_fcs")
        lengths = {64, 65, 66, 67, 68, 69, 70, 71, 100, 255, 256, 257, 300, 1000, 1526};
    else if (kind == "cancel_rx_er")
        lengths = {64, 72, 300, 1526};
    else if (kind == "cancel_oversize")
        lengths = {1527, 2000};
    else
        lengths = {63};
    int rounds = kind == "cancel_oversize" ? 8 : 2;
    int cancelled = 0;
    for (int port = 0; port < 8; port++) {
        RxPhy &phy = *bench.phys[port];
        for (int round = 0; round < rounds; round++)
            for (size_t length : lengths) {
                Pair pair;
                if (!make_pair(bench, port, length, &pair))
                    return false;
                if (kind == "cancel_fcs") {
                    phy.send(break_fcs(pair.victim), 8);
                } else if (kind == "cancel_rx_er") {
                    // before the publish point, inside the window, after it and on the last byte
                    static const size_t places[] = {10, 63, 64, 100, 260, 2000};
                    size_t place = std::min(places[size_t(bench.uniform(0, 5))], length - 1);
                    phy.send_with_error(pair.victim, 8, place);
                } else {
                    phy.send(pair.victim, 8);
                }
                phy.send(pair.next, 8);
                cancelled++;
                if (bench.uniform(0, 3) == 0)
                    phy.send(bench.pool_frame(port), 12);
            }
    }
    std::printf("%s: %d discarded frames, each followed at an 8-byte gap by a frame with the other verdict\n",
                kind.c_str(), cancelled);
    return finish_phase(bench, 3000 * kUs);
}

// receive FIFO and descriptor overflow behind a transmit hold: four 960-byte frames fill 480
// words, the next frame finds room for at most 32 words once its window is read and is
// cancelled, and a frame after it finds none. For descriptors, 32 frames of 64 bytes hold all of
// them and the next two are refused before any word is written.
static bool scenario_overflow(Bench &bench, bool descriptors)
{
    if (!bench.power_up(0, 0) || !first_tables(bench))
        return false;
    const int ports[] = {1, 6};
    for (int round = 0; round < 2; round++) {
        if (!settle(bench, 200 * kUs))
            return false;
        uint64_t hold = descriptors ? 40 * kUs : 60 * kUs;
        if (!hold_transmit(bench, hold))
            return false;
        uint64_t release = bench.kernel.now() + hold;
        int fill = descriptors ? 32 : 4;
        size_t length = descriptors ? 64 : 960;
        for (int port : ports)
            for (int n = 0; n < fill; n++) {
                Bytes frame = pick(bench, port, length + size_t(n % 2), true);
                if (!checks.expect(!frame.empty(), "no forwarded frame of " + std::to_string(length) + " bytes"))
                    return false;
                bench.phys[port]->send(frame, 12);
            }
        if (!bench.kernel.run_while([&] { return !all_idle(bench); }, 40 * kUs, "the frames that fill the FIFO"))
            return false;
        for (int port : ports) {
            bench.board.expect_overflow(port, 2);
            Bytes victim = pick(bench, port, descriptors ? 64 : 1000, bench.uniform(0, 1));
            bench.phys[port]->send(victim, 8);
            bench.phys[port]->send(pick(bench, port, descriptors ? 65 : 200, bench.uniform(0, 1)), 8);
        }
        if (!bench.kernel.run_while([&] { return !all_idle(bench); }, 20 * kUs, "the refused frames"))
            return false;
        for (int port : ports)
            checks.expect(bench.board.overflow_pending(port) == 0, "port " + std::to_string(port)
                          + " has frames left that should have been refused");
        if (!checks.expect(bench.kernel.now() < release, "the refused frames ended after the transmit hold"))
            return false;
        if (!bench.kernel.run_until(release + 2 * kUs))
            return false;

        // the next frames after the release, with verdicts of both kinds
        for (int port : ports)
            for (int n = 0; n < 6; n++)
                bench.phys[port]->send(pick(bench, port, size_t(bench.uniform(64, 300)), n % 2), 12);
        if (!finish_phase(bench, 300 * kUs))
            return false;
    }
    std::printf("%s overflow: %llu frames waited out a transmit hold\n", descriptors ? "descriptor" : "data",
                (unsigned long long)bench.board.exempted());
    return true;
}

// DR-17: short frames with a bad FCS, whose descriptor can reach the core before the published
// pointer has reached their end, each followed at an 8-byte gap by a good frame
static bool scenario_short_cancel(Bench &bench)
{
    if (!bench.power_up(100, 0) || !first_tables(bench))
        return false;
    for (int port = 0; port < 8; port++)
        for (int n = 0; n < 60; n++) {
            Pair pair;
            if (!make_pair(bench, port, size_t(bench.uniform(64, 71)), &pair))
                return false;
            bench.phys[port]->send(break_fcs(pair.victim), 8);
            bench.phys[port]->send(bench.uniform(0, 1) ? pair.next : resize_frame(pair.next, size_t(bench.uniform(64, 80))), 8);
        }
    return finish_phase(bench, 2000 * kUs);
}

// the walk of a frame of the pool at 64 bytes that ends soonest, at a terminal node or with an
// exception. A terminal frame must extract a field from bytes 40 to 59 (beats 5 to 7), which a
// change of one of those bytes shows.
static bool late_field(Bench &bench, int port, const Bytes &frame, const Expected &result)
{
    for (size_t offset = 40; offset < 60; offset++) {
        Bytes payload(frame.begin(), frame.end() - 4);
        payload[offset] ^= 0xA5;
        Expected changed;
        if (bench.oracle->evaluate(bench.active_bank(), port, with_fcs(payload), &changed)
            && changed.path_length == result.path_length && !std::equal(changed.fields, changed.fields + 24, result.fields))
            return true;
    }
    return false;
}

static Bytes shallow_frame(Bench &bench, int port, bool exception)
{
    Bytes best;
    int best_depth = 1000;
    for (const auto &record : bench.pool) {
        Bytes frame = resize_frame(record.bytes, 64);
        Expected result;
        if (!bench.oracle->evaluate(bench.active_bank(), port, frame, &result) || (result.exception != 0) != exception)
            continue;
        if (result.path_length < best_depth && (exception || late_field(bench, port, frame, result))) {
            best = frame;
            best_depth = result.path_length;
        }
    }
    if (!best.empty())
        std::printf("port %d: 64-byte frame with a walk of %d headers%s\n", port, best_depth,
                    exception ? " ending in an exception" : " and a field in beats 5 to 7");
    return best;
}

// DR-18 and DR-19: the four ports of each lane start 64-byte frames together, in three rounds of
// four with the walk that ends soonest on every port, so that the first result of the lane is
// handed on before the last beats of its window are read
static bool together_with_shallow(Bench &bench, bool exception, int rounds)
{
    std::vector<Bytes> shallow(8);
    for (int port = 0; port < 8; port++) {
        shallow[size_t(port)] = shallow_frame(bench, port, exception);
        if (!checks.expect(!shallow[size_t(port)].empty(), "no shallow 64-byte frame for port " + std::to_string(port)))
            return false;
    }
    for (int round = 0; round < rounds; round++)
        for (int port = 0; port < 8; port++)
            bench.phys[port]->send(round % 4 != 3 ? shallow[size_t(port)] : resize_frame(bench.pool_frame(port), 64), 12);
    return finish_phase(bench, 2000 * kUs);
}

static bool scenario_early_extract(Bench &bench)
{
    if (!bench.power_up(0, 0) || !first_tables(bench))
        return false;
    return together_with_shallow(bench, false, 200);
}

// traffic across the first commit, with lengths that change from frame to frame so that a frame
// dropped with kind 3 is told from one that was parsed. The tables are loaded before the traffic.
static bool straddle_first_commit(Bench &bench, size_t low, size_t high, bool cancels, uint64_t *sent_at)
{
    if (!bench.load_shadow(bench.image))
        return false;

    // every port starts the same lengths together, and the commit word is sent 100 byte times
    // into a frame a third of the way through
    uint64_t duration = 40 * kUs, start = bench.kernel.now(), commit_at = 0;
    size_t length = low;
    for (uint64_t offset = 0; offset < duration; offset += (length + 20) * 8 * kNs) {
        length = length >= high ? low : length + 1;
        if (!commit_at && offset >= duration / 3)
            commit_at = start + offset + 100 * 8 * kNs;
        for (int port = 0; port < 8; port++) {
            Bytes frame = resize_frame(bench.pool_frame(port), length);
            bench.phys[port]->send(cancels && bench.uniform(0, 2) == 0 ? break_fcs(frame) : frame, 12);
        }
    }
    if (!bench.kernel.run_until(commit_at))
        return false;
    bench.board.open_unloaded_doubt(bench.kernel.now() - 4 * kUs);
    *sent_at = bench.kernel.now();
    if (!bench.commit())
        return false;
    if (!bench.kernel.run_until(bench.kernel.now() + 1 * kUs))
        return false;
    bench.board.close_unloaded_doubt();
    return true;
}

// DR-19: kind 3 drops before the first commit free their ring slots at frame_start while reads
// of their windows may remain, with ports out of step so that a slot freed in this way can be
// opened again at once. Then traffic across the first commit, and walks that end in exceptions.
static bool scenario_early_release(Bench &bench)
{
    if (!bench.power_up(0, 0))
        return false;
    // three ports of each lane in step with 64-byte frames, whose last beats are read after the
    // kind 3 drop, and the fourth with the same frames 8 to 36 byte times behind them, so that it
    // opens its windows while those reads go on
    for (int port = 0; port < 8; port++) {
        bool behind = (port & 3) == 3;
        if (behind)
            bench.phys[port]->stall(0);
        for (int n = 0; n < 160; n++) {
            int gap = behind && n % 20 == 0 ? (n ? 16 : 8) : 12;
            bench.phys[port]->send(resize_frame(bench.pool_frame(port), 64), gap);
        }
    }
    if (!finish_phase(bench, 500 * kUs))
        return false;
    uint64_t sent = 0;
    if (!straddle_first_commit(bench, 64, 95, false, &sent) || !finish_phase(bench, 2000 * kUs))
        return false;
    return together_with_shallow(bench, true, 200);
}

// DR-20: cancels among deep short frames that keep the window ring full, so that a slot given
// back by a cancel is opened again at once, while reads of its window may be in flight
static bool scenario_cancel_reuse(Bench &bench)
{
    if (!bench.power_up(0, 0) || !first_tables(bench))
        return false;
    uint32_t late_before = bench.top->window_reuse[0], near_before = bench.top->window_reuse[1];
    if (!checks.expect(late_before != 0xFFFFFFFFu, "the ring slot probes are not in the build (no window_open in the lane)"))
        return false;
    for (int port = 0; port < 8; port++) {
        Bytes deep = deepest_shortest(bench, port, 64, false);
        if (!checks.expect(!deep.empty(), "no deep short frame for port " + std::to_string(port)))
            return false;
        for (int n = 0; n < 300; n++) {
            if (n % 3 == 1)
                bench.phys[port]->send(break_fcs(resize_frame(bench.pool_frame(port), size_t(bench.uniform(64, 71)))), 12);
            else
                bench.phys[port]->send(n % 3 ? resize_frame(bench.pool_frame(port), 64) : deep, 12);
        }
    }
    if (!finish_phase(bench, 2000 * kUs))
        return false;
    uint32_t late = bench.top->window_reuse[0] - late_before;
    uint32_t near = bench.top->window_reuse[1] - near_before;
    std::printf("ring slots opened within 4 cycles of their last beat: %u, beats within 2 cycles after an open: %u\n",
                near, late);
    checks.expect(late == 0, std::to_string(late) + " beats were written into a ring slot within 2 cycles after its "
                  "window_open");
    checks.expect(near > 0, "no ring slot was opened within 4 cycles of its previous window's last beat");
    return true;
}

// DR-21: cancels meeting kind 3 drops before and across the first commit, then cancels among
// frames whose walks end in exceptions, which give verdicts in consecutive cycles
static bool scenario_mark_contention(Bench &bench)
{
    if (!bench.power_up(0, 0))
        return false;
    for (int port = 0; port < 8; port++)
        for (int n = 0; n < 40; n++) {
            Bytes frame = resize_frame(bench.pool_frame(port), size_t(bench.uniform(64, 71)));
            bench.phys[port]->send(n % 3 == 1 ? break_fcs(frame) : frame, 12);
        }
    if (!finish_phase(bench, 500 * kUs))
        return false;
    uint64_t sent = 0;
    if (!straddle_first_commit(bench, 64, 95, true, &sent) || !finish_phase(bench, 2000 * kUs))
        return false;
    for (int port = 0; port < 8; port++) {
        std::vector<Bytes> exceptions = frames_where(bench, port, 64, [](const Expected &result) {
            return result.exception != 0;
        });
        if (!checks.expect(!exceptions.empty(), "no 64-byte exception frame for port " + std::to_string(port)))
            return false;
        for (int n = 0; n < 200; n++) {
            const Bytes &frame = exceptions[size_t(n) % exceptions.size()];
            bench.phys[port]->send(n % 3 == 1 ? break_fcs(resize_frame(frame, size_t(bench.uniform(64, 71)))) : frame, 12);
        }
    }
    return finish_phase(bench, 2000 * kUs);
}

// DR-22 and the short frame bound: latency against the Latency section's bound for each length
static void bound_by_length(Bench &bench)
{
    bench.board.frame_bound = latency_length_bound;
    bench.board.bound_checked = 0;
    bench.board.bound_closest = kNever;
    bench.board.phase_worst = 0;
    for (auto &worst : bench.board.port_phase_worst)
        worst = 0;
}

static void report_bound(Bench &bench, const std::string &name)
{
    report(bench, name);
    std::printf("%llu frames checked against the bound of their length, closest %s below it\n",
                (unsigned long long)bench.board.bound_checked, format_time(bench.board.bound_closest).c_str());
    checks.expect(bench.board.bound_checked > 0, "no frame was checked against the bound of its length");
}

static bool scenario_latency_burst(Bench &bench)
{
    if (!bench.power_up(0, 0) || !first_tables(bench))
        return false;
    for (size_t length : {size_t(253), size_t(69)}) {
        bound_by_length(bench);
        std::printf("%zu-byte frames on all eight ports together, bound %s\n", length,
                    format_time(latency_length_bound(length)).c_str());
        for (int port = 0; port < 8; port++) {
            std::vector<Bytes> frames = forwarded_at_length(bench, port, length);
            if (!checks.expect(!frames.empty(), "no forwarded " + std::to_string(length) + "-byte frame"))
                return false;
            for (int n = 0; n < 300; n++)
                bench.phys[port]->send(frames[size_t(n) % frames.size()], 12);
        }
        if (!finish_phase(bench, 2000 * kUs))
            return false;
        report_bound(bench, std::to_string(length) + " bytes");
    }
    return true;
}

static bool scenario_latency_short_burst(Bench &bench)
{
    if (!bench.power_up(0, 0) || !first_tables(bench))
        return false;
    bound_by_length(bench);
    uint64_t duration = bench.options.duration_us ? bench.options.duration_us : 200;
    for (int port = 0; port < 8; port++) {
        bool long_port = (port & 3) == 3;
        uint64_t sent = 0;
        while (sent < duration * kUs) {
            size_t length = long_port ? 1526 : size_t(bench.uniform(64, 71));
            Bytes frame = pick(bench, port, length, true);
            if (!checks.expect(!frame.empty(), "no forwarded " + std::to_string(length) + "-byte frame"))
                return false;
            bench.phys[port]->send(frame, 12);
            sent += (length + 20) * 8 * kNs;
        }
    }
    if (!finish_phase(bench, (duration + 300) * kUs))
        return false;
    report_bound(bench, "latency_short_burst");
    for (int port = 0; port < 8; port++)
        std::printf("port %d: %s frames, worst latency %s\n", port, (port & 3) == 3 ? "1526-byte" : "64 to 71-byte",
                    format_time(bench.board.port_phase_worst[port]).c_str());
    return true;
}

// DR-23: an odd and an even number of discards of each reason just before a clock stop, between
// frames and mid-frame, with the counters read after every rejoin
static bool scenario_clock_stop_counts(Bench &bench)
{
    if (!bench.power_up(100, 0) || !first_tables(bench))
        return false;
    const int victim = 2;
    RxPhy &phy = *bench.phys[victim];
    const int counts[] = {1, 3, 2};
    for (int round = 0; round < 3; round++) {
        for (int port = 0; port < 8; port++)
            if (port != victim)
                bench.queue_mix(port, 20, true);
        int count = counts[round];
        for (int n = 0; n < count; n++) {
            const Bytes &base = bench.pool_frame(victim);
            phy.send(break_fcs(resize_frame(base, std::max<size_t>(64, base.size()))), 12);
            phy.send(resize_frame(base, size_t(bench.uniform(20, 63))), 12);
            phy.send(resize_frame(base, size_t(bench.uniform(1527, 1600))), 12);
        }
        phy.send(bench.pool_frame(victim), 12);
        if (round == 1) {
            const Bytes &cut = bench.pool_frame(victim);
            phy.send_and_stop(resize_frame(cut, std::max<size_t>(cut.size(), 256)), 12, 100, 1 * kUs);
        } else {
            if (!bench.kernel.run_while([&] { return !phy.idle(); }, 100 * kUs, "the discards before the stop"))
                return false;
            phy.stop_clock(bench.kernel.now() + 200 * kNs, 20 * kUs);
        }
        if (!bench.kernel.run_while([&] { return phy.clock_running(); }, 200 * kUs, "the clock stop"))
            return false;
        uint64_t rejoined = 0;
        if (!rejoin(bench, victim, phy.restart_time(), &rejoined))
            return false;
        phy.resume();
        phy.send(bench.pool_frame(victim), 12);
        if (!finish_phase(bench, 1000 * kUs))
            return false;
    }
    return true;
}

// which bank each frame had to use: the old one when frame_start came before the commit word
// was sent, the new one once the commit had reached the core
static int check_banks(Bench &bench, uint64_t since, uint64_t sent, uint64_t reached, int old_bank, int new_bank,
                       int lane_of_half[2])
{
    int checked = 0;
    for (int port = 0; port < 8; port++)
        for (const Frame &frame : bench.board.queue(port)) {
            if (!frame.gathered || frame.start < since)
                continue;
            std::string where = "port " + std::to_string(port) + " frame " + std::to_string(frame.id) + " started at "
                                + format_time(frame.gather_time);
            if (frame.gather_time < sent) {
                checks.expect(frame.bank == old_bank, where + " before the commit in bank " + std::to_string(frame.bank));
                checked++;
            } else if (frame.gather_time > reached) {
                checks.expect(frame.bank == new_bank, where + " after the commit in bank " + std::to_string(frame.bank));
                checked++;
            }

            // the window was open and not yet complete while the commit was taken
            uint64_t published = frame.start + (8 + 64) * 8 * kNs;
            uint64_t complete = frame.start + (8 + std::min<size_t>(frame.bytes.size() - 4, 256)) * 8 * kNs;
            if (published < sent && complete > reached) {
                lane_of_half[port >> 2]++;
                checks.expect(frame.bank == new_bank, where + ", half gathered at the commit, in bank "
                              + std::to_string(frame.bank));
            }
        }
    return checked;
}

// a commit after the first while 300-byte frames arrive back to back on every port
static bool swap_in_traffic(Bench &bench, const TableImage &table, int *half)
{
    if (!bench.load_shadow(table))
        return false;
    uint64_t since = bench.kernel.now();
    const size_t length = 300;
    for (int port = 0; port < 8; port++)
        for (int n = 0; n < 40; n++)
            bench.phys[port]->send(resize_frame(bench.pool_frame(port), length), 12);

    // every port starts its frames together, and the commit word is sent 100 byte times into
    // the eighth of them
    if (!bench.kernel.run_until(since + 7 * (length + 20) * 8 * kNs + 100 * 8 * kNs))
        return false;
    int old_bank = bench.active_bank(), new_bank = old_bank ^ 1;
    bench.board.activate(new_bank);
    uint64_t sent = bench.kernel.now();
    if (!bench.host.write(kCommit, 1u))
        return false;
    uint64_t reached = bench.kernel.now() + 200 * kNs;
    if (!bench.wait_swap(200 * kUs))
        return false;
    uint32_t status = 0;
    if (!bench.read_status(&status) || !checks.expect(int(status & kActiveBank) == new_bank, "the commit did not swap"))
        return false;
    bench.set_active_bank(new_bank);
    bench.board.require_bank(new_bank);
    if (!finish_phase(bench, 1000 * kUs))
        return false;
    int lanes[2] = {};
    int checked = check_banks(bench, since, sent, reached, old_bank, new_bank, lanes);
    std::printf("commit sent at %s and taken by %s: %d frames checked for their bank, %d and %d windows half gathered "
                "in lanes 0 and 1\n", format_time(sent).c_str(), format_time(reached).c_str(), checked, lanes[0], lanes[1]);
    checks.expect(lanes[0] >= 4 && lanes[1] >= 4, "fewer than four windows of a lane were half gathered at the commit");
    *half += lanes[0] + lanes[1];
    return true;
}

// DR-24: the first commit and a later one taken while windows are half gathered. A frame whose
// window was half read when the first commit word was sent enters the parser long after the
// commit, so it is parsed with the new tables.
static bool scenario_swap_mid_gather(Bench &bench)
{
    if (!bench.power_up(0, 0))
        return false;
    uint64_t sent = 0;
    if (!straddle_first_commit(bench, 1200, 1220, false, &sent) || !finish_phase(bench, 2000 * kUs))
        return false;
    uint64_t reached = sent + 1 * kUs;
    int half = 0;
    for (int port = 0; port < 8; port++)
        for (const Frame &frame : bench.board.queue(port)) {
            uint64_t published = frame.start + (8 + 64) * 8 * kNs;
            uint64_t complete = frame.start + (8 + 256) * 8 * kNs;
            if (published < sent && complete > reached) {
                half++;
                checks.expect(frame.gathered && frame.bank == bench.active_bank(), "port " + std::to_string(port)
                              + " frame " + std::to_string(frame.id) + ", half gathered at the first commit, was not "
                              "parsed with the new tables");
            }
        }
    std::printf("%d windows half gathered at the first commit\n", half);
    checks.expect(half > 0, "no window was half gathered at the first commit");
    return swap_in_traffic(bench, bench.second_image, &half);
}

static bool scenario_swap_half_gathered(Bench &bench)
{
    if (!bench.power_up(0, 0) || !first_tables(bench))
        return false;
    int half = 0;
    for (int round = 0; round < 3; round++)
        if (!swap_in_traffic(bench, round % 2 ? bench.image : bench.second_image, &half))
            return false;
    return true;
}

// a receive clock stop while a window is half read and committed frames of the port wait behind
// a transmit hold, with the clock back after 1 us while the drain cannot yet end
static bool scenario_clock_stop_gather(Bench &bench)
{
    if (!bench.power_up(100, 0) || !first_tables(bench))
        return false;
    const int victim = 2;
    RxPhy &phy = *bench.phys[victim];
    for (size_t cut_at : {size_t(70), size_t(120), size_t(250)}) {
        if (!settle(bench, 200 * kUs))
            return false;
        if (!hold_transmit(bench, 30 * kUs))
            return false;
        uint64_t release = bench.kernel.now() + 30 * kUs;
        for (int n = 0; n < 3; n++)
            phy.send(pick(bench, victim, 200, true), 12);
        phy.send_and_stop(resize_frame(bench.pool_frame(victim), 600), 12, cut_at, 1 * kUs);
        if (!bench.kernel.run_while([&] { return !phy.paused(); }, 50 * kUs, "the clock stop"))
            return false;
        uint64_t back = phy.restart_time();
        checks.expect(back < release, "the clock came back after the transmit hold");
        uint64_t rejoined = 0;
        if (!rejoin(bench, victim, back, &rejoined))
            return false;
        phy.resume();
        for (int port = 0; port < 8; port++)
            bench.queue_mix(port, 10, false);
        if (!finish_phase(bench, 1000 * kUs))
            return false;
    }
    return true;
}

// a receive clock stop 0 to 12 rxc cycles after a frame's last byte, between the last word and the
// descriptor's arrival in the core. The frame is either forwarded whole or lost and counted
// nowhere, and both outcomes must occur over the sweep.
static bool scenario_clock_stop_tail(Bench &bench)
{
    if (!bench.power_up(100, 0) || !first_tables(bench))
        return false;
    int outcome[2][2] = {};
    const int victims[] = {3, 6};
    for (int side = 0; side < 2; side++)
        for (int cycles = 0; cycles <= 12; cycles++) {
            int victim = victims[side];
            RxPhy &phy = *bench.phys[victim];
            size_t length = size_t(80 + cycles);
            phy.send(pick(bench, victim, 120, bench.uniform(0, 1)), 12);
            phy.send_then_stop(pick(bench, victim, length, true), 12, cycles, 2 * kUs);
            if (!bench.kernel.run_while([&] { return !phy.paused(); }, 50 * kUs, "the clock stop after a frame"))
                return false;
            uint64_t rejoined = 0;
            if (!rejoin(bench, victim, phy.restart_time(), &rejoined))
                return false;
            phy.resume();
            phy.send(pick(bench, victim, 100, true), 12);
            if (!finish_phase(bench, 500 * kUs))
                return false;
            const Frame *last = nullptr;
            for (const Frame &frame : bench.board.queue(victim))
                if (frame.bytes.size() == length)
                    last = &frame;
            if (!checks.expect(last != nullptr, "the frame before the stop is missing"))
                return false;
            std::printf("port %d, stop %d cycles after the last byte: %s\n", victim, cycles,
                        last->gathered ? "committed and forwarded" : "cut");
            outcome[side][last->gathered]++;
        }
    for (int side = 0; side < 2; side++)
        checks.expect(outcome[side][0] > 0 && outcome[side][1] > 0, "port " + std::to_string(victims[side])
                      + ": " + std::to_string(outcome[side][1]) + " frames committed and "
                      + std::to_string(outcome[side][0]) + " cut over the sweep, both expected");
    return true;
}

// long copies on every port while the next windows of the port are read from the same read port
static bool scenario_forwarder_gather_share(Bench &bench)
{
    if (!bench.power_up(100, 0) || !first_tables(bench))
        return false;
    uint32_t granted_before[8], denied_before[8], twice_before[8];
    for (int port = 0; port < 8; port++) {
        granted_before[port] = bench.top->forward_granted[port];
        denied_before[port] = bench.top->forward_denied[port];
        twice_before[port] = bench.top->forward_denied_twice[port];
        Bytes long_frame = pick(bench, port, 1526, true);
        if (!checks.expect(!long_frame.empty(), "no forwarded 1526-byte frame"))
            return false;
        for (int round = 0; round < 20; round++) {
            bench.phys[port]->send(long_frame, 8);
            for (int n = 0; n < 6; n++)
                bench.phys[port]->send(resize_frame(bench.pool_frame(port), size_t(bench.uniform(64, 300))), 8);
        }
    }
    if (!finish_phase(bench, 2000 * kUs))
        return false;
    bool shared = false;
    for (int port = 0; port < 8; port++) {
        uint32_t granted = bench.top->forward_granted[port] - granted_before[port];
        uint32_t denied = bench.top->forward_denied[port] - denied_before[port];
        uint32_t twice = bench.top->forward_denied_twice[port] - twice_before[port];
        int early = int((bench.top->forward_early_denied >> (8 * port)) & 0xFF);
        std::printf("port %d forwarder: %u reads granted, %u refused, %u refused twice in a row, at most %d refused "
                    "before the eighth word of a copy\n", port, granted, denied, twice, early);
        checks.expect(twice == 0, "port " + std::to_string(port) + ": the forwarder was refused in two consecutive cycles "
                      + std::to_string(twice) + " times");
        checks.expect(early <= 8, "port " + std::to_string(port) + ": " + std::to_string(early)
                      + " cycles lost before the eighth word of a copy, at most 8");
        shared = shared || denied > 0;
    }
    return checks.expect(shared, "the gatherer never took a cycle of a forwarder's copy");
}

bool run_gather_scenario(Bench &bench, const std::string &name)
{
    if (name == "cancel_fcs" || name == "cancel_rx_er" || name == "cancel_oversize" || name == "cancel_runt")
        scenario_cancel(bench, name);
    else if (name == "cancel_overflow")
        scenario_overflow(bench, false);
    else if (name == "cancel_descriptors")
        scenario_overflow(bench, true);
    else if (name == "short_cancel")
        scenario_short_cancel(bench);
    else if (name == "early_extract")
        scenario_early_extract(bench);
    else if (name == "early_release")
        scenario_early_release(bench);
    else if (name == "cancel_reuse")
        scenario_cancel_reuse(bench);
    else if (name == "mark_contention")
        scenario_mark_contention(bench);
    else if (name == "latency_burst")
        scenario_latency_burst(bench);
    else if (name == "latency_short_burst")
        scenario_latency_short_burst(bench);
    else if (name == "clock_stop_counts")
        scenario_clock_stop_counts(bench);
    else if (name == "swap_mid_gather")
        scenario_swap_mid_gather(bench);
    else if (name == "swap_half_gathered")
        scenario_swap_half_gathered(bench);
    else if (name == "clock_stop_gather")
        scenario_clock_stop_gather(bench);
    else if (name == "clock_stop_tail")
        scenario_clock_stop_tail(bench);
    else if (name == "forwarder_gather_share")
        scenario_forwarder_gather_share(bench);
    else
        return false;
    return true;
}

}
