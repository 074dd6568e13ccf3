#include <algorithm>
#include <cstdio>
#include <iterator>
#include <map>

#include "scenarios.h"

namespace tb {

// a core reset passes a three-stage synchronizer at the top and another at the host, and the SDRAM
// hold one in each domain, so either ends up to six core cycles after the force is released. A
// request that leaves three quarters of a cycle after that leaves in the first cycles after the reset.
const uint64_t kResetEnd = core_time(6.75);

// the first image with every exception and port default action set to forward and capture
static TableImage capture_everything(const TableImage &table, uint32_t action)
{
    std::vector<uint32_t> words = table.words;
    for (uint32_t address = 0x0420; address <= 0x0423; address++)
        words[address] = action;
    for (uint32_t address = 0x0428; address <= 0x042F; address++)
        words[address] = action;
    return image_from_words(words, table.name + " with every default and exception action " + std::to_string(action));
}

static bool load_and_commit(Bench &bench, const TableImage &table)
{
    return bench.load_shadow(table) && bench.commit();
}

// pool frames cut or padded to one length whose verdict has exactly this action
static std::vector<Bytes> with_action(Bench &bench, int port, size_t length, int action)
{
    std::vector<Bytes> frames;
    for (const auto &record : bench.pool) {
        Bytes frame = record.bytes.size() == length ? record.bytes : resize_frame(record.bytes, length);
        Expected result;
        if (bench.oracle->evaluate(bench.active_bank(), port, frame, &result) && result.action == action)
            frames.push_back(frame);
    }
    return frames;
}

static void line_rate(Bench &bench, int port, const std::vector<Bytes> &frames, uint64_t duration_us)
{
    size_t length = frames[0].size();
    for (uint64_t n = 0; n < line_rate_count(duration_us, length, 12); n++)
        bench.phys[port]->send(frames[n % frames.size()], 12);
}

static void report_phase(Bench &bench, const std::string &name)
{
    std::printf("phase %s: worst latency %s (limit %s), %llu lost so far\n", name.c_str(),
                format_time(bench.board.phase_worst).c_str(), format_time(bench.board.latency_limit).c_str(),
                (unsigned long long)bench.board.lost());
}

// DR-3: every port at line rate with every frame flagged and a snap length of 256, once without
// capture and once with it. Forwarding must not notice the capture path.
static bool scenario_capture_flood(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    uint64_t duration = bench.options.duration_us ? bench.options.duration_us : 300;
    const size_t length = 260;
    uint64_t worst[2] = {};
    for (int pass = 0; pass < 2; pass++) {
        int action = pass ? 3 : 1;
        if (!load_and_commit(bench, capture_everything(bench.image, uint32_t(action))))
            return false;
        if (pass && !bench.set_snap_length(256))
            return false;
        for (int port = 0; port < 8; port++) {
            std::vector<Bytes> frames = with_action(bench, port, length, action);
            if (!checks.expect(!frames.empty(), "no 260-byte frame of port " + std::to_string(port) + " takes action "
                               + std::to_string(action)))
                return false;
            line_rate(bench, port, frames, duration);
        }
        bench.board.phase_worst = 0;
        if (!settle(bench, (duration + 200) * kUs))
            return false;
        worst[pass] = bench.board.phase_worst;
        report_phase(bench, pass ? "with capture" : "without capture");
    }
    checks.expect(worst[1] <= worst[0] + 100 * kNs, "worst latency " + format_time(worst[1]) + " with capture, "
                  + format_time(worst[0]) + " without, more than 0.1 us apart");
    bench.check_port_counters();

    // the drops are exact here, since no reset loses a record
    ReadResult drops = bench.read(kCaptureDrops);
    bench.check_capture(60000 * kUs);
    uint32_t status = 0;
    if (bench.read_status(&status) && drops.ready())
        checks.expect(drops.words[0] == 0 || (status & kCaptureDrop), "CAPTURE_DROPS is not zero but capture_drop is clear");
    checks.expect(bench.records_found() > 0, "no capture record was found in the ring");
    return true;
}

// DR-7 and DR-8: SDRAM resets alone in mid-capture, with a capture read during each and one
// timed to reach the core in the first cycle after it, and flagged verdicts around the release
static bool scenario_sdram_reset(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!load_and_commit(bench, capture_everything(bench.image, 3)) || !bench.set_snap_length(128))
        return false;
    std::vector<std::vector<Bytes>> frames(8);
    for (int port = 0; port < 8; port++) {
        frames[port] = with_action(bench, port, 64, 3);
        if (!checks.expect(!frames[port].empty(), "no 64-byte frame of port " + std::to_string(port) + " is flagged"))
            return false;
    }

    // records reach the ring before the first reset
    for (int port = 0; port < 8; port++)
        line_rate(bench, port, frames[port], 20);
    if (!settle(bench, 200 * kUs) || !bench.wait_ring_written(300 * kUs))
        return false;
    bench.check_capture(20000 * kUs);

    uint64_t nearest = kNever;
    const uint64_t hold = 2 * kUs;
    for (int round = 0; round < 3; round++) {
        for (int port = 0; port < 8; port++)
            line_rate(bench, port, frames[port], 40);
        if (!bench.kernel.run_until(bench.kernel.now() + 15 * kUs + 3700 * uint64_t(round)))
            return false;

        // a capture read in the hold, then one whose request leaves just after the reset ends
        uint64_t reset_start = bench.kernel.now();
        ReadResult during, crossing;
        uint64_t lead = bench.ops.half_period() * 15 - kResetEnd;
        if (!bench.sdram_reset(hold, lead, &during, &crossing))
            return false;
        uint64_t release = reset_start + hold;
        char text[160];
        std::snprintf(text, sizeof text, "capture reads in the SDRAM reset and in its first cycle after report 0x%02x and "
                      "0x%02x, 0x02 expected", during.status, crossing.status);
        checks.expect(during.complete && crossing.complete && during.status == 0x02 && crossing.status == 0x02, text);

        // the flush has reached the register side
        if (!bench.kernel.run_until(bench.kernel.now() + 2 * kUs))
            return false;
        uint32_t status = 0;
        ReadResult pointers = bench.ops.read_words(kRingWrite, 2);
        if (!bench.read_status(&status))
            return false;
        checks.expect(status & kRingFlushed, "ring_flushed is clear after an SDRAM reset");
        checks.expect(pointers.ready() && pointers.words[1] == 0,
                      "RING_READ is not zero after the flush");
        bench.host.write(kStatusClear, kRingFlushed | kCaptureDrop);

        // flagged verdicts around the release
        for (const auto &record : bench.board.captures)
            if (record.verdict >= release)
                nearest = std::min(nearest, record.verdict - release);
        if (!settle(bench, 300 * kUs))
            return false;

        // the SDRAM takes over 100 us to start again, and records are dropped until it has
        bool resumed = bench.kernel.run_while([&] {
            for (int port = 0; port < 8; port++)
                bench.phys[port]->send(frames[port][0], 12);
            bench.kernel.run_until(bench.kernel.now() + 10 * kUs);
            ReadResult written = bench.read(kRingWrite);
            return !written.ready() || written.words[0] == 0;
        }, 400 * kUs, "a capture record after the SDRAM reset");
        if (!resumed || !settle(bench, 100 * kUs))
            return false;
        bench.check_capture(20000 * kUs);
    }
    std::printf("nearest flagged verdict after a release of the SDRAM reset force: %s\n", format_time(nearest).c_str());
    checks.expect(nearest <= core_time(12), "no flagged verdict came within 12 core cycles of a release");
    bench.check_port_counters();
    return true;
}

// core resets while capture records are staged and in copy: each reset comes a few core cycles
// after the sixth flagged verdict of a round of 260-byte frames started together on every port,
// so that both lanes hold jobs, and a few frames follow it. Every flagged verdict must leave a
// record or a drop, exactly.
static bool scenario_capture_reset(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!load_and_commit(bench, capture_everything(bench.image, 3)) || !bench.set_snap_length(256))
        return false;
    std::vector<std::vector<Bytes>> frames(8);
    for (int port = 0; port < 8; port++) {
        frames[port] = with_action(bench, port, 260, 3);
        if (!checks.expect(!frames[port].empty(), "no 260-byte frame of port " + std::to_string(port) + " is flagged"))
            return false;
    }

    static const uint64_t delay[] = {40 * kNs, 90 * kNs, 150 * kNs, 240 * kNs};
    for (uint64_t after : delay) {
        for (int port = 0; port < 8; port++)
            line_rate(bench, port, frames[port], 8);
        size_t seen = bench.board.captures.size();
        if (!bench.kernel.run_while([&] { return bench.board.captures.size() < seen + 6; }, 100 * kUs,
                                    "six flagged verdicts"))
            return false;
        if (!bench.kernel.run_until(bench.kernel.now() + after) || !bench.core_reset(160 * kNs))
            return false;
        std::printf("core reset %s after the sixth flagged verdict of the round\n", format_time(after).c_str());

        // records and forwarding go on after the reset
        for (int port = 0; port < 8; port++)
            line_rate(bench, port, frames[port], 5);
        if (!settle(bench, 1000 * kUs))
            return false;
    }
    bench.check_capture(20000 * kUs);
    uint32_t status = 0;
    ReadResult drops = bench.read(kCaptureDrops);
    if (bench.read_status(&status) && drops.ready())
        checks.expect(drops.words[0] == 0 || (status & kCaptureDrop), "CAPTURE_DROPS is not zero but capture_drop is clear");
    bench.check_port_counters();
    return true;
}

// a frame that hits one rule on ports of both lanes, so that the rule's key has no port in it
static bool shared_rule_frame(Bench &bench, Bytes *frame, int *rule)
{
    for (const auto &record : bench.pool) {
        Expected left, right;
        if (record.bytes.size() > 256)
            continue;
        bool both = bench.oracle->evaluate(bench.active_bank(), 0, record.bytes, &left)
                    && bench.oracle->evaluate(bench.active_bank(), 4, record.bytes, &right);
        if (both && left.kind == 0 && right.kind == 0 && left.rule == right.rule) {
            *frame = record.bytes;
            *rule = left.rule;
            return true;
        }
    }
    return false;
}

// read-and-clear during traffic on the rule being hit, reads cut by chip select, both lanes on one
// rule, and a core reset with a statistics read in the first cycle after it
static bool scenario_statistics(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!first_tables(bench))
        return false;
    Bytes frame;
    int rule = 0;
    if (!checks.expect(shared_rule_frame(bench, &frame, &rule), "no frame hits one rule on ports 0 and 4"))
        return false;
    std::printf("rule %d is hit by a %zu-byte frame on every port\n", rule, frame.size());
    uint64_t duration = bench.options.duration_us ? bench.options.duration_us : 150;
    for (int port = 0; port < 8; port++) {
        line_rate(bench, port, {frame}, duration / 2);
        bench.queue_mix(port, 20, false);
        line_rate(bench, port, {frame}, duration / 2);
    }
    if (!bench.kernel.run_until(bench.kernel.now() + 30 * kUs))
        return false;

    RuleCount returned = bench.ops.rule(rule, true);
    bench.note_rule_clear(rule, returned);
    checks.expect(returned.ready && returned.packets > 0 && returned.bytes >= 64 * returned.packets,
                  "read-and-clear of rule " + std::to_string(rule) + " during traffic returned "
                  + std::to_string(returned.packets) + " packets and " + std::to_string(returned.bytes) + " bytes");
    std::printf("read-and-clear of rule %d in traffic: %u packets, %u bytes\n", rule, returned.packets, returned.bytes);

    // cut before the eighth data clock of its first word, so nothing is cleared
    for (int clocks : {9, 20, 24, 26, 30, 33})
        checks.expect(bench.ops.rule_clear_cut(rule, clocks), "a read-and-clear cut at clock " + std::to_string(clocks)
                      + " completed");
    if (!bench.kernel.run_until(bench.kernel.now() + 20 * kUs))
        return false;

    // a statistics read whose request leaves just after the core reset ends, which is up to two
    // core cycles after the hold is released
    uint64_t lead = bench.ops.half_period() * 15 - kResetEnd;
    bool reset_done = bench.core_reset(lead, [&bench, rule] {
        ReadResult crossing = bench.host.read(kRuleBase + 8 * uint32_t(rule), 2);
        char text[128];
        std::snprintf(text, sizeof text, "statistics read in the first cycle after a core reset reports 0x%02x",
                      crossing.status);
        checks.expect(crossing.complete && crossing.status == 0x01, text);
        if (crossing.ready()) {
            const RuleTally &tally = bench.board.rules[rule];
            checks.expect(crossing.words[0] > 0 && crossing.words[0] <= tally.packets,
                          "rule " + std::to_string(rule) + " reads " + std::to_string(crossing.words[0])
                          + " packets after a core reset, the model has " + std::to_string(tally.packets));
        }
    });
    if (!reset_done || !settle(bench, 3000 * kUs))
        return false;
    std::printf("both lanes gave a hit on one rule in the same cycle %llu times\n",
                (unsigned long long)bench.board.both_lanes_one_rule);
    checks.expect(bench.board.both_lanes_one_rule > 0, "the two lanes never hit one rule in the same cycle");
    bench.check_rule_statistics(true);
    bench.check_port_counters();
    return true;
}

// the count of one rule word that the statistics must hold, the model's hits less what read-and-clear returned
static uint32_t rule_word_expected(Bench &bench, const std::map<int, RuleTally> &cleared, int rule, int word)
{
    RuleTally hits = bench.board.rules.count(rule) ? bench.board.rules.at(rule) : RuleTally();
    RuleTally taken = cleared.count(rule) ? cleared.at(rule) : RuleTally();
    return word ? uint32_t(hits.bytes - taken.bytes) : uint32_t(hits.packets - taken.packets);
}

// Rule words read-and-cleared with reset_n falling a set time after the last data clock, held for
// 2 us and released with sck idle. Once the filter is out of reset every word must read its count
// less the value returned, so the subtraction took effect exactly once.
static bool scenario_rule_clear_power_on(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!first_tables(bench))
        return false;

    // one frame per rule that the set hits on its own port
    std::map<int, Bytes> hitting;
    std::map<int, int> hitting_port;
    for (const auto &record : bench.pool) {
        Expected result;
        if (bench.oracle->evaluate(bench.active_bank(), record.port, record.bytes, &result) && result.kind == 0
            && !hitting.count(result.rule)) {
            hitting[result.rule] = record.bytes;
            hitting_port[result.rule] = record.port;
        }
    }

    // single words near the end of the transaction and out to well after it, then bursts of four rules
    std::vector<uint64_t> single;
    single.push_back(1);
    for (uint64_t delay = 5; delay <= 100; delay += 5)
        single.push_back(delay * kNs);
    for (uint64_t delay = 110; delay <= 200; delay += 10)
        single.push_back(delay * kNs);
    for (uint64_t delay : {250, 300, 400, 500, 750, 1000, 1500, 2000, 2500, 3000, 4000})
        single.push_back(delay * kNs);
    static const uint64_t burst[] = {1, 20 * kNs, 40 * kNs, 60 * kNs, 80 * kNs, 120 * kNs, 200 * kNs, 500 * kNs,
                                     1000 * kNs, 3000 * kNs};
    const int burst_rules = 4;

    // rules for single words from the lowest, runs of consecutive rules for the bursts from the highest
    std::vector<int> rules;
    for (const auto &entry : hitting)
        rules.push_back(entry.first);
    std::vector<int> single_rules(rules.begin(), rules.begin() + long(std::min(rules.size(), single.size())));
    std::vector<int> burst_first;
    for (size_t index = rules.size(); index >= size_t(burst_rules) && burst_first.size() < std::size(burst);) {
        size_t first = index - size_t(burst_rules);
        bool run = rules[first] + burst_rules - 1 == rules[index - 1] && rules[first] > single_rules.back();
        if (run) {
            burst_first.push_back(rules[first]);
            index = first;
        } else {
            index--;
        }
    }
    if (!checks.expect(single_rules.size() == single.size() && burst_first.size() == std::size(burst),
                       "the frame set hits " + std::to_string(rules.size()) + " rules, too few for the sweep"))
        return false;

    // three to nine hits on each rule, seven on the first as in the Interface chapter's case
    std::vector<int> used = single_rules;
    for (int first : burst_first)
        for (int rule = first; rule < first + burst_rules; rule++)
            used.push_back(rule);
    for (size_t index = 0; index < used.size(); index++) {
        int rule = used[index];
        int hits = index == 0 ? 7 : 3 + int(index % 7);
        for (int n = 0; n < hits; n++)
            bench.phys[hitting_port[rule]]->send(hitting[rule], bench.uniform(8, 20));
    }
    if (!settle(bench, 2000 * kUs))
        return false;
    for (auto &phy : bench.phys)
        phy->hold();
    std::printf("%zu rules hit, %zu single words and %zu bursts of %d rules read-and-cleared across power-on resets\n",
                used.size(), single.size(), std::size(burst), burst_rules);

    // read-and-clear, the reset timed from its last data clock, then every word read back
    std::map<int, RuleTally> cleared;
    const uint64_t half = bench.ops.half_period();
    const uint64_t hold = 2 * kUs;
    auto sweep_case = [&](uint64_t delay, int first_rule, int words, int first_word) {
        uint32_t address = kRuleClearBase + 8 * uint32_t(first_rule) + 4 * uint32_t(first_word);
        int clocks = 2 + 6 + 16 + 10 * words;
        uint64_t start = bench.kernel.now();
        uint64_t last_clock = start + half * uint64_t(2 * clocks - 1);
        bench.schedule_power_on_reset(last_clock + delay, hold);
        ReadResult returned = bench.host.read(address, words);
        std::vector<uint32_t> before(static_cast<size_t>(words));
        for (int word = 0; word < words; word++) {
            int rule = first_rule + (first_word + word) / 2, half_word = (first_word + word) % 2;
            before[size_t(word)] = rule_word_expected(bench, cleared, rule, half_word);
            if (!returned.word_ready(size_t(word)))
                continue;
            if (half_word)
                cleared[rule].bytes += returned.words[size_t(word)];
            else
                cleared[rule].packets += returned.words[size_t(word)];
        }
        if (!bench.power_on_over(last_clock + delay + hold))
            return false;

        // the rules of the case, both words each
        int count = (first_word + words + 1) / 2;
        ReadResult after = bench.ops.read_words(kRuleBase + 8 * uint32_t(first_rule), 2 * count);
        for (int word = 0; word < words; word++) {
            int index = first_word + word;
            int rule = first_rule + index / 2, half_word = index % 2;
            uint32_t expected = rule_word_expected(bench, cleared, rule, half_word);
            bool ready = returned.word_ready(size_t(word));
            uint32_t value = ready ? returned.words[size_t(word)] : 0;
            uint32_t seen = after.word_ready(size_t(index)) ? after.words[size_t(index)] : ~0u;
            char text[240];
            int status = returned.complete && size_t(word) < returned.statuses.size() ? returned.statuses[size_t(word)] : 0;
            std::snprintf(text, sizeof text, "power-on reset %.3f ns after the last data clock: rule %d %s "
                          "read-and-clear (0x%06x) returned 0x%02x %u, reads %u after the reset, expected %u",
                          double(delay) / 1000, rule, half_word ? "bytes" : "packets", address + 4 * uint32_t(word),
                          status, value, seen, expected);
            checks.expect(ready && value == before[size_t(word)], std::string(text) + ", the read-and-clear should "
                          "have returned " + std::to_string(before[size_t(word)]) + " with status 0x01");
            if (checks.expect(seen == expected, text))
                std::printf("%s\n", text);
        }

        // the other word of a rule whose packets or bytes alone were cleared is untouched
        for (int index = 0; index < 2 * count; index++) {
            if (index >= first_word && index < first_word + words)
                continue;
            int rule = first_rule + index / 2;
            uint32_t expected = rule_word_expected(bench, cleared, rule, index % 2);
            uint32_t seen = after.word_ready(size_t(index)) ? after.words[size_t(index)] : ~0u;
            checks.expect(seen == expected, "rule " + std::to_string(rule) + (index % 2 ? " bytes" : " packets")
                          + " reads " + std::to_string(seen) + " after a power-on reset, expected "
                          + std::to_string(expected) + ", although it was not cleared");
        }
        return true;
    };
    for (size_t index = 0; index < single.size(); index++)
        if (!sweep_case(single[index], single_rules[index], 1, int(index % 2)))
            return false;
    for (size_t index = 0; index < std::size(burst); index++)
        if (!sweep_case(burst[index], burst_first[index], 2 * burst_rules, 0))
            return false;
    for (const auto &entry : cleared) {
        RuleCount count;
        count.ready = true;
        count.packets = uint32_t(entry.second.packets);
        count.bytes = uint32_t(entry.second.bytes);
        bench.note_rule_clear(entry.first, count);
    }
    bench.check_rule_statistics(false);

    // the tables again before traffic, and the counts go on from where the clears left them
    if (!bench.wait_ports_ready() || !first_tables(bench))
        return false;
    bench.check_port_counters();
    for (auto &phy : bench.phys)
        phy->resume();
    for (int rule : used)
        bench.phys[hitting_port[rule]]->send(hitting[rule], 12);
    if (!settle(bench, 1000 * kUs))
        return false;
    bench.check_rule_statistics(false);
    bench.check_port_counters();
    bench.check_sticky_clear();
    return true;
}

// one management frame, checked at the phy model and in MDIO_STATUS
static bool mdio_access(Bench &bench, bool read, int phy, int reg, uint16_t data, uint16_t *expected)
{
    size_t before = bench.phys_management.frames.size();
    if (!bench.ops.mdio_start(read, phy, reg, data))
        return false;
    uint32_t status = 0;
    if (!checks.expect(bench.ops.mdio_wait(200 * kUs, &status), "MDIO_STATUS busy for 200 us"))
        return false;
    auto &frames = bench.phys_management.frames;
    char text[160];
    std::snprintf(text, sizeof text, "%s of phy %d register %d gave %zu frames at the phys", read ? "read" : "write", phy,
                  reg, frames.size() - before);
    if (!checks.expect(frames.size() == before + 1, text))
        return false;
    const MdioFrame &seen = frames.back();
    std::snprintf(text, sizeof text, "frame seen as %s phy %d register %d data %04x, sent %s phy %d register %d data %04x",
                  seen.read ? "read" : "write", seen.phy, seen.reg, seen.data, read ? "read" : "write", phy, reg,
                  read ? 0 : data);
    checks.expect(seen.read == read && seen.phy == phy && seen.reg == reg && (read || seen.data == data), text);
    if (read) {
        uint16_t want = bench.phys_management.present(phy) ? expected[32 * phy + reg] : 0xFFFF;
        std::snprintf(text, sizeof text, "MDIO_STATUS 0x%08x after a read of phy %d register %d, data %04x expected",
                      status, phy, reg, want);
        checks.expect((status & 0xFFFF) == want, text);
    } else if (bench.phys_management.present(phy)) {
        expected[32 * phy + reg] = data;
    }
    checks.expect((status >> 18 & 3) == 3, "MDIO_STATUS shows phy_int_n as " + std::to_string(status >> 18 & 3));
    return true;
}

static bool scenario_mdio(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!bench.stub() && !first_tables(bench))
        return false;
    std::vector<uint16_t> expected(32 * 32);
    for (int phy = 0; phy < 32; phy++)
        for (int reg = 0; reg < 32; reg++)
            expected[size_t(32 * phy + reg)] = bench.phys_management.initial(phy, reg);

    // answering and absent addresses
    static const int addresses[] = {1, 5, 17, 30, 0, 2, 31};
    for (int phy : addresses) {
        int reg = bench.uniform(0, 31);
        if (!mdio_access(bench, true, phy, reg, 0, expected.data()))
            return false;
        uint16_t value = uint16_t(bench.uniform(0, 0xFFFF));
        if (!mdio_access(bench, false, phy, reg, value, expected.data()) || !mdio_access(bench, true, phy, reg, 0, expected.data()))
            return false;
    }
    for (int reg : {0, 31})
        if (!mdio_access(bench, false, 17, reg, uint16_t(0xA500 + reg), expected.data())
            || !mdio_access(bench, true, 17, reg, 0, expected.data()))
            return false;

    // a command while busy has no effect
    size_t before = bench.phys_management.frames.size();
    bench.ops.mdio_start(false, 5, 3, 0x1234);
    bench.ops.mdio_start(false, 5, 3, 0x4321);
    uint32_t status = 0;
    checks.expect(bench.ops.mdio_wait(200 * kUs, &status), "MDIO_STATUS busy for 200 us");
    checks.expect(bench.phys_management.frames.size() == before + 1 && bench.phys_management.frames.back().data == 0x1234,
                  "a command written while busy was not ignored");
    expected[32 * 5 + 3] = 0x1234;
    if (!mdio_access(bench, true, 5, 3, 0, expected.data()))
        return false;

    // a write whose request leaves just after the end of a core reset in mid-traffic
    for (int port = 0; port < 8; port++)
        bench.queue_mix(port, 60, false);
    if (!bench.kernel.run_until(bench.kernel.now() + 20 * kUs))
        return false;
    before = bench.phys_management.frames.size();
    uint64_t lead = bench.ops.half_period() * 31 - kResetEnd;
    if (!bench.core_reset(lead, [&bench] { bench.ops.mdio_start(false, 30, 9, 0x0BAD); }))
        return false;
    checks.expect(bench.ops.mdio_wait(200 * kUs, &status), "MDIO_STATUS busy for 200 us after a core reset");
    bool served = bench.phys_management.frames.size() == before + 1 && bench.phys_management.frames.back().phy == 30
                  && bench.phys_management.frames.back().reg == 9 && bench.phys_management.frames.back().data == 0x0BAD;
    checks.expect(served, "the MDIO write in the first cycle after a core reset was not served");
    if (served)
        expected[32 * 30 + 9] = 0x0BAD;
    if (!mdio_access(bench, true, 30, 9, 0, expected.data()))
        return false;
    if (!settle(bench, 3000 * kUs))
        return false;
    bench.check_port_counters();
    return true;
}

// DR-1 level: every phy 1.5% fast with 128-byte frames, long enough for every transmit FIFO to
// reach the level at which the gap shortens, with the levels sampled every microsecond. 128-byte
// frames leave the lanes a wide margin at this rate, so the surplus collects in the transmit FIFOs.
static bool scenario_drift_level(Bench &bench)
{
    const double offset_ppm = 15000;
    const size_t length = 128;
    const int words = int(length / 8);
    if (!bench.power_up(0, offset_ppm))
        return false;
    if (!first_tables(bench))
        return false;
    uint64_t duration = bench.options.duration_us ? bench.options.duration_us : 1600;

    // words of following frames gained per second while the gap stays at 12 bytes
    double egress = 125e6 / double(length + 20), ingress = egress * (1 + offset_ppm * 1e-6);
    double gain = (ingress - egress) * words;
    int low = 192 - words, high = 192 + 2 * words;
    double reach = double(low) / gain;
    std::printf("%zu-byte frames, ingress %.0f frames/s, egress %.0f frames/s, %d words after %.3f ms\n", length,
                ingress, egress, low, reach * 1e3);
    for (int port = 0; port < 8; port++) {
        std::vector<Bytes> frames = forwarded_at_length(bench, port, length);
        if (!checks.expect(!frames.empty(), "no 128-byte frame of port " + std::to_string(port) + " is forwarded"))
            return false;
        for (uint64_t n = 0; n < uint64_t(ingress * double(duration) * 1e-6); n++)
            bench.phys[port]->send(frames[n % frames.size()], 12);
    }
    std::vector<std::vector<int>> levels(8);
    bool sampling = true;
    std::function<void()> tick;
    tick = [&] {
        if (!sampling)
            return;
        for (int port = 0; port < 8; port++) {
            int bit = 10 * port;
            uint32_t free_words = 0;
            for (int n = 0; n < 10; n++)
                free_words |= uint32_t((bench.top->tx_fifo_free[(bit + n) / 32] >> ((bit + n) % 32)) & 1) << n;
            levels[size_t(port)].push_back(512 - int(free_words));
        }
        bench.kernel.after(1 * kUs, tick);
    };
    tick();
    bool done = settle(bench, (duration + 500) * kUs);
    sampling = false;
    if (!done)
        return false;

    // level of each port against the 192-word threshold, within one frame below and two above
    for (int port = 0; port < 8; port++) {
        const auto &series = levels[size_t(port)];
        size_t end = std::min(series.size(), size_t(duration));
        size_t first = end;
        for (size_t index = 0; index < end; index++)
            if (series[index] >= low) {
                first = index;
                break;
            }
        size_t from = end - end / 4;
        double sum = 0;
        int top_level = 0;
        for (size_t index = from; index < end; index++) {
            sum += series[index];
            top_level = std::max(top_level, series[index]);
        }
        double mean = end > from ? sum / double(end - from) : 0;
        std::printf("port %d transmit FIFO: %d words at %.3f ms, mean %.1f words and at most %d over the last %zu us, "
                    "%llu short gaps\n", port, low, double(first) / 1e3, mean, top_level, end - from,
                    (unsigned long long)bench.monitors[size_t(port)]->short_gaps());
        char text[160];
        std::snprintf(text, sizeof text, "port %d transmit FIFO level %.1f words in steady state, %d to %d expected, "
                      "at most %d", port, mean, low, high, top_level);
        checks.expect(mean >= low && mean <= high && top_level <= 192 + 3 * words, text);
        std::snprintf(text, sizeof text, "port %d reached %d words at %.3f ms, %.3f ms expected within 20%%", port, low,
                      double(first) / 1e3, reach * 1e3);
        checks.expect(double(first) * 1e-6 >= reach * 0.8 && double(first) * 1e-6 <= reach * 1.2, text);
    }
    bench.check_port_counters();
    return true;
}

// deepest frame of a port, forwarded if asked, cut to the shortest length of at least at_least
// bytes that keeps its depth, or padded to at_least
Bytes deepest_shortest(Bench &bench, int port, size_t at_least, bool forwarded)
{
    std::vector<std::pair<int, const Bytes *>> candidates;
    for (const auto &record : bench.pool) {
        Expected result;
        if (bench.oracle->evaluate(bench.active_bank(), port, record.bytes, &result) && !result.exception
            && (!forwarded || (result.action & 1)))
            candidates.push_back({result.path_length, &record.bytes});
    }
    std::stable_sort(candidates.begin(), candidates.end(), [](const auto &a, const auto &b) { return a.first > b.first; });
    for (const auto &candidate : candidates) {
        const Bytes &frame = *candidate.second;
        for (size_t length = std::max<size_t>(64, at_least); length <= std::max(frame.size(), at_least); length++) {
            Bytes cut = length == frame.size() ? frame : resize_frame(frame, length);
            Expected result;
            if (bench.oracle->evaluate(bench.active_bank(), port, cut, &result) && !result.exception
                && result.path_length == candidate.first && (!forwarded || (result.action & 1)))
                return cut;
        }
    }
    return Bytes();
}

// the worst cases of the lane load, each on all eight ports at line rate
static bool scenario_lane_load(Bench &bench, const std::string &kind)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!first_tables(bench))
        return false;
    uint64_t duration = bench.options.duration_us ? bench.options.duration_us : 1000;
    for (int port = 0; port < 8; port++) {
        std::vector<Bytes> frames;
        if (kind == "lane_253") {
            frames = forwarded_at_length(bench, port, 253);
        } else if (kind == "lane_deep") {
            Bytes deep = deepest_shortest(bench, port, 64, false);
            if (!deep.empty())
                frames.push_back(deep);
        } else {
            for (const Bytes &frame : forwarded_at_length(bench, port, 64)) {
                Expected result;
                if (bench.oracle->evaluate(bench.active_bank(), port, frame, &result) && !result.exception)
                    frames.push_back(frame);
            }
        }
        if (!checks.expect(!frames.empty(), "no frame for " + kind + " on port " + std::to_string(port)))
            return false;
        std::printf("%s on port %d: %zu-byte frames, %d headers, %s, %llu frames\n", kind.c_str(), port,
                    frames[0].size(), bench.path_length(port, frames[0]),
                    bench.expect_forward(port, frames[0]) ? "forwarded" : "dropped",
                    (unsigned long long)line_rate_count(duration, frames[0].size(), 12));
        line_rate(bench, port, frames, duration);
    }
    bench.board.phase_worst = 0;
    if (!settle(bench, (duration + 300) * kUs))
        return false;
    report_phase(bench, kind);
    bench.check_port_counters();
    bench.check_rule_statistics(false);
    return true;
}

// the latency sum's worst case built on purpose: the four ports of lane 1 commit deep 260-byte
// frames together, back to back, so that every parser slot is full and all four profiles are tried
static bool scenario_worst_case(Bench &bench)
{
    const uint64_t kLatencySumBound = latency_total_bound();
    if (!bench.power_up(0, 0))
        return false;
    if (!first_tables(bench))
        return false;
    Bytes deep = deepest_shortest(bench, 4, 260, true);
    if (!checks.expect(!deep.empty() && deep.size() >= 260, "no deep forwarded frame of 260 bytes or more on port 4"))
        return false;
    std::vector<Bytes> frames(8);
    for (int port = 4; port < 8; port++) {
        Expected result;
        bool good = bench.oracle->evaluate(bench.active_bank(), port, deep, &result) && (result.action & 1) && !result.exception;
        if (!checks.expect(good, "the deep frame is not forwarded from port " + std::to_string(port)))
            return false;
    }
    std::printf("worst case: %zu-byte frames of %d headers on ports 4 to 7 together\n", deep.size(),
                bench.path_length(4, deep));
    int rounds = bench.options.frames_per_port ? bench.options.frames_per_port : 400;
    for (int port = 4; port < 8; port++)
        for (int n = 0; n < rounds; n++)
            bench.phys[port]->send(deep, 12);
    bench.board.phase_worst = 0;
    if (!settle(bench, 2000 * kUs))
        return false;
    report_phase(bench, "worst_case");
    checks.expect(bench.board.phase_worst <= kLatencySumBound, "worst latency " + format_time(bench.board.phase_worst)
                  + " above the latency sum " + format_time(kLatencySumBound));
    bench.check_port_counters();
    return true;
}

bool run_unit_scenario(Bench &bench, const std::string &name)
{
    if (bench.stub() && name != "mdio") {
        checks.fail(name + " needs ipf_top");
        return true;
    }
    if (name == "capture_flood")
        scenario_capture_flood(bench);
    else if (name == "sdram_reset")
        scenario_sdram_reset(bench);
    else if (name == "capture_reset")
        scenario_capture_reset(bench);
    else if (name == "statistics")
        scenario_statistics(bench);
    else if (name == "rule_clear_power_on")
        scenario_rule_clear_power_on(bench);
    else if (name == "mdio")
        scenario_mdio(bench);
    else if (name == "drift_level")
        scenario_drift_level(bench);
    else if (name == "lane_253" || name == "lane_deep" || name == "lane_profiles")
        scenario_lane_load(bench, name);
    else if (name == "worst_case")
        scenario_worst_case(bench);
    else
        return false;
    return true;
}

}
