#include "Vclassifier.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#include "reference.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

using reference::Bank;
using reference::Entry;
using reference::Key;
using reference::Verdict;

struct Frame {
    int bank;
    int port;
    int exception;
    uint32_t fields[24];
    uint32_t token;
    Verdict expected;
    uint64_t accepted;
};

static Vclassifier *top;
static Bank banks[2];
static std::mt19937_64 random_source(1);
static uint64_t cycle;
static int passed, failed;
static int failures_shown;

static std::deque<Frame> to_send;
static std::deque<Frame> in_flight;
static int in_flight_bank[2];
static int corrected_expected, corrected_seen, doubles_expected, doubles_seen;
static uint32_t next_frame_id = 1;
static int gap_percent;
static std::vector<uint64_t> accept_cycles;
static uint64_t latency_low = ~0ull, latency_high;
static std::vector<int> accept_spacing;
static int frames_taken, held_back, taken_on_time;
static int release_cycles, release_mismatches;

// frame on the interface, from its first cycle there until the handshake
struct Presented {
    bool active;
    int profiles;
    uint64_t first_cycle;
    bool started;
    uint64_t start;
    Verdict expected;
    bool misreported;
};
static Presented presented;

// error pulse queues, timed as the Classifier section of the Microarchitecture chapter gives them
struct PulseQueue {
    const char *name;
    int count;
    std::map<uint64_t, int> arriving;
};
static PulseQueue pulse_queues[2] = {{"ecc_corrected", 0, {}}, {"ecc_double", 0, {}}};
static int pulse_mismatches, highest_count;
static int held_at_threshold, started_below_threshold;

struct BusySample {
    uint64_t cycle;
    bool busy;
    bool other_frames;
};
static std::vector<BusySample> presented_busy;

static void fail(const char *what) {
    failed++;
    if (failures_shown++ < 20)
        printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle, what);
}

static void check(bool condition, const char *what) {
    if (condition)
        passed++;
    else
        fail(what);
}

// a frame with none or with an exception still takes one profile's two cycles
static int profile_count(const Frame &frame) {
    int count = 0;
    for (int p = 0; p < 4 && !frame.exception; p++)
        count += banks[frame.bank].profiles[p].enabled();
    return std::max(count, 1);
}

static int fullest_queue() { return std::max(pulse_queues[0].count, pulse_queues[1].count); }

static void clear_pulse_queues() {
    for (PulseQueue &queue : pulse_queues) {
        queue.count = 0;
        queue.arriving.clear();
    }
}

// a pulse is driven in the cycle after one in which its queue is not empty, and the errors
// of the entries decoded in a cycle are counted from the next
static void check_pulses() {
    const bool outputs[2] = {top->ecc_corrected != 0, top->ecc_double != 0};
    for (int q = 0; q < 2; q++) {
        PulseQueue &queue = pulse_queues[q];
        bool expected = queue.count > 0;
        int entering = 0;
        auto found = queue.arriving.find(cycle - 1);
        if (found != queue.arriving.end()) {
            entering = found->second;
            queue.arriving.erase(found);
        }
        if (outputs[q] != expected) {
            char text[160];
            snprintf(text, sizeof text, "%s %d with %d pulses queued in the cycle before", queue.name, outputs[q],
                     queue.count);
            fail(text);
            pulse_mismatches++;
        }
        queue.count += entering - (expected ? 1 : 0);
        highest_count = std::max(highest_count, queue.count);
    }
}

// sample after the rising edge
static void monitor() {
    if (top->verdict_valid) {
        if (in_flight.empty()) {
            fail("verdict with no frame in flight");
        } else {
            Frame frame = in_flight.front();
            in_flight.pop_front();
            in_flight_bank[frame.bank]--;
            uint64_t latency = cycle - frame.accepted;
            latency_low = std::min(latency_low, latency);
            latency_high = std::max(latency_high, latency);
            char text[256];
            snprintf(text, sizeof text,
                     "token %06x: got kind %d action %d rule %d exc %d, expected %06x kind %d action %d rule %d exc %d",
                     (unsigned)frame.token, top->verdict_kind, top->verdict_action, top->verdict_rule,
                     top->verdict_exc, (unsigned)top->verdict_token, frame.expected.kind,
                     frame.expected.action, frame.expected.rule, frame.expected.exc);
            check(top->verdict_token == frame.token && top->verdict_kind == frame.expected.kind &&
                  top->verdict_action == frame.expected.action && top->verdict_rule == frame.expected.rule &&
                  top->verdict_exc == frame.expected.exc, text);
        }
    }
    corrected_seen += top->ecc_corrected;
    doubles_seen += top->ecc_double;
    check_pulses();
    for (int b = 0; b < 2; b++) {
        bool busy = (top->bank_busy >> b) & 1;
        bool used = in_flight_bank[b] > 0 || (top->verdict_valid && ((top->verdict_token >> 11) & 1) == b);

        // the presented frame's start is settled at its handshake, so its bank is checked then
        if (presented.active && to_send.front().bank == b) {
            presented_busy.push_back({cycle, busy, used});
            continue;
        }
        if (used && !busy)
            fail("bank_busy low while a frame of the bank is in flight");
        if (!used && busy)
            fail("bank_busy high with no frame of the bank in flight");
    }
}

static void tick() {
    top->clk = 0;
    top->eval();
    if (top->fv_ready && !top->fv_valid)
        fail("fv_ready high with no frame presented");
    if (presented.active && !top->fv_valid)
        fail("testbench withdrew a frame before it was taken");
    top->clk = 1;
    top->eval();
    cycle++;
    monitor();
}

static void clear_writes() {
    top->profile_write = 0;
    top->action_write = 0;
    top->entry_write = 0;
}

// bank_busy of the taken frame's bank during its presentation, now that its start is known
static void check_presented_busy(const Frame &frame, uint64_t start) {
    for (const BusySample &sample : presented_busy) {
        bool expected = sample.other_frames || sample.cycle > start;
        if (sample.busy != expected) {
            char text[200];
            snprintf(text, sizeof text, "token %06x started in cycle %llu: bank_busy %s in cycle %llu",
                     (unsigned)frame.token, (unsigned long long)start, sample.busy ? "high" : "low",
                     (unsigned long long)sample.cycle);
            fail(text);
        }
    }
    presented_busy.clear();
}

// one cycle of the stream, table writes may ride along
static void drive_cycle() {
    // a frame stays on the interface until it is taken, and gaps fall between frames
    if (!presented.active && !to_send.empty() && (int)(random_source() % 100) >= gap_percent) {
        presented = {};
        presented.active = true;
        presented.profiles = profile_count(to_send.front());
        presented.first_cycle = cycle;
        presented_busy.clear();
    }
    top->fv_valid = presented.active;
    if (presented.active) {
        const Frame &frame = to_send.front();
        top->fv_token = frame.token;
        top->fv_exception = frame.exception;
        for (int s = 0; s < 24; s++)
            top->fv_fields[s] = frame.fields[s];
    }
    top->clk = 0;
    top->eval();

    // no frame is in issue while one is presented, so only the pulse queues can hold the start back
    if (presented.active && !presented.started) {
        if (fullest_queue() < 128) {
            const Frame &frame = to_send.front();
            presented.started = true;
            presented.start = cycle;
            presented.expected = reference::classify(banks[frame.bank], frame.port, frame.exception, frame.fields);
            for (int i = 0; i < presented.expected.lookups; i++) {
                pulse_queues[0].arriving[cycle + 8 + 2 * i] += presented.expected.lookup_corrected[i];
                pulse_queues[1].arriving[cycle + 8 + 2 * i] += presented.expected.lookup_doubles[i];
            }
            if (cycle > presented.first_cycle) {
                held_back++;
                started_below_threshold += fullest_queue() == 127;
            }
        } else {
            held_at_threshold += fullest_queue() == 128;
        }
    }

    // the release is high from three cycles before the handshake, or from the first hold cycle
    // when that is later, up to the handshake
    bool release_due = presented.active && presented.started && cycle > presented.start &&
                       cycle + 3 >= presented.start + 2 * presented.profiles;
    if ((top->fv_release != 0) != release_due) {
        char text[200];
        snprintf(text, sizeof text, "fv_release %d with a frame of %d profiles %s", top->fv_release,
                 presented.profiles,
                 !presented.active ? "not presented" : !presented.started ? "not started" : "in its hold");
        fail(text);
        release_mismatches++;
    }
    release_cycles += release_due;

    // the handshake comes 2n cycles after the start, never earlier or later
    bool accepted = presented.active && top->fv_ready;
    if (presented.active && !presented.misreported) {
        bool due = presented.started && cycle == presented.start + 2 * presented.profiles;
        if (accepted != due) {
            char text[200];
            snprintf(text, sizeof text, "token %06x with %d profiles, presented in cycle %llu, started in %llu: %s",
                     (unsigned)to_send.front().token, presented.profiles, (unsigned long long)presented.first_cycle,
                     (unsigned long long)presented.start,
                     !presented.started ? "taken while a queue held 128 or more"
                     : accepted         ? "taken out of turn"
                                        : "not taken when due");
            fail(text);
            presented.misreported = true;
        }
    }
    if (accepted) {
        Frame frame = to_send.front();
        to_send.pop_front();
        frame.expected = presented.started ? presented.expected
                                           : reference::classify(banks[frame.bank], frame.port, frame.exception,
                                                                 frame.fields);
        frame.accepted = cycle;
        corrected_expected += frame.expected.corrected;
        doubles_expected += frame.expected.doubles;
        in_flight.push_back(frame);
        in_flight_bank[frame.bank]++;
        accept_cycles.push_back(cycle);
        accept_spacing.push_back(2 * presented.profiles + 1);
        frames_taken++;
        taken_on_time += cycle == presented.first_cycle + 2 * presented.profiles;
        check_presented_busy(frame, cycle - 2 * presented.profiles);
        presented.active = false;
    }
    tick();
    clear_writes();
}

static void run_until_idle() {
    int guard = 0;
    while ((!to_send.empty() || !in_flight.empty()) && guard++ < 1000000)
        drive_cycle();
    top->fv_valid = 0;
    for (int i = 0; i < 300; i++)
        drive_cycle();
    check(to_send.empty() && in_flight.empty(), "stream drained");
}

// table writes through the write port
static void write_profile(int bank, int index, const reference::Profile &profile) {
    banks[bank].profiles[index] = profile;
    top->profile_write = 1;
    top->profile_index = index;
    top->write_bank = bank;
    top->profile_record[0] = profile.word0;
    for (int k = 0; k < 4; k++)
        top->profile_record[1 + k] = profile.mask[k];
    top->fv_valid = 0;
    tick();
    clear_writes();
}

static void write_action(int bank, int index, int action) {
    banks[bank].actions[index] = action;
    top->action_write = 1;
    top->action_index = index;
    top->action_record = action;
    top->write_bank = bank;
    top->fv_valid = 0;
    tick();
    clear_writes();
}

static void write_entry(int bank, int index, uint64_t data, uint8_t check_bits) {
    banks[bank].entries[index].data = data;
    banks[bank].entries[index].check = check_bits;
    top->entry_write = 1;
    top->entry_index = index;
    top->write_bank = bank;
    top->entry_record[0] = (uint32_t)data;
    top->entry_record[1] = (uint32_t)(data >> 32);
    top->entry_record[2] = check_bits;
    top->fv_valid = 0;
    tick();
    clear_writes();
}

static void clear_entries(int bank) {
    for (int e = 0; e < 2048; e++)
        write_entry(bank, e, 0, 0);
}

static uint32_t new_token(int bank, int port) {
    uint32_t id = next_frame_id++ & 0x7FF;
    uint32_t vq = random_source() & 0xFF;
    return (uint32_t)port << 20 | vq << 12 | (uint32_t)bank << 11 | id;
}

static Frame make_frame(int bank, int port, int exception, const uint32_t *fields) {
    Frame frame = {};
    frame.bank = bank;
    frame.port = port;
    frame.exception = exception;
    if (fields)
        memcpy(frame.fields, fields, sizeof frame.fields);
    frame.token = new_token(bank, port);
    return frame;
}

static void random_fields(uint32_t *fields) {
    for (int s = 0; s < 24; s++)
        fields[s] = (uint32_t)random_source();
}

static Key key_of(int bank, int profile, int port, const uint32_t *fields) {
    return reference::make_key(banks[bank].profiles[profile], profile, port, fields);
}

// place a rule in the first free entry of its two buckets
static int place_rule(int bank, int profile, int port, const uint32_t *fields, int rule, int action) {
    Key key = key_of(bank, profile, port, fields);
    int places[4] = {2 * key.h1(), 2 * key.h1() + 1, 1024 + 2 * key.h2(), 1024 + 2 * key.h2() + 1};
    for (int e = 0; e < 4; e++)
        if (!(banks[bank].entries[places[e]].data >> 63)) {
            uint64_t data = reference::make_entry(profile, key.tag(), rule, action);
            write_entry(bank, places[e], data, reference::secded_encode(data));
            return places[e];
        }
    return -1;
}

static reference::Profile make_profile(bool enabled, bool port, const int *slots, const bool *slot_on,
                                       const uint32_t *masks) {
    reference::Profile profile = {};
    profile.word0 = (enabled ? 1u << 31 : 0) | (port ? 1u << 30 : 0);
    for (int k = 0; k < 4; k++) {
        profile.word0 |= (uint32_t)(slots[k] & 31) << (8 * k);
        profile.word0 |= (slot_on[k] ? 1u : 0u) << (8 * k + 5);
        profile.mask[k] = masks[k];
    }
    return profile;
}

static void load_bank(int bank, int flavour) {
    static const int slots[4][4] = {{0, 1, 2, 3}, {4, 5, 2, 3}, {6, 7, 8, 23}, {9, 10, 11, 12}};
    static const bool on[4][4] = {{1, 1, 1, 1}, {1, 1, 0, 0}, {1, 1, 1, 1}, {1, 0, 1, 1}};
    for (int p = 0; p < 4; p++) {
        int slot_set[4];
        uint32_t masks[4];
        for (int k = 0; k < 4; k++) {
            slot_set[k] = (slots[p][k] + 5 * flavour) % 24;
            masks[k] = k == 3 ? 0x0000FFFF : 0xFFFFFFFF;
        }
        masks[1] ^= flavour ? 0xFF000000u : 0;
        write_profile(bank, p, make_profile(true, p == 2, slot_set, on[p], masks));
    }
    for (int e = 0; e < 4; e++)
        write_action(bank, e, (e + flavour) & 3);
    for (int q = 0; q < 8; q++)
        write_action(bank, 8 + q, (q + flavour) & 3);
    clear_entries(bank);
}

static int next_rule_number = 1;

struct Rule {
    int bank, profile, port, rule, action, place;
    uint32_t fields[24];
};
static std::vector<Rule> rules;

static Rule add_rule(int bank, int profile, int port) {
    Rule rule = {};
    rule.bank = bank;
    rule.profile = profile;
    rule.port = port;
    random_fields(rule.fields);
    rule.rule = next_rule_number++ & 2047;
    rule.action = random_source() & 3;
    rule.place = place_rule(bank, profile, port, rule.fields, rule.rule, rule.action);
    rules.push_back(rule);
    return rule;
}

static void send(const Frame &frame) { to_send.push_back(frame); }

static void expect_counts(const char *label) {
    char text[160];
    snprintf(text, sizeof text, "%s: ecc_corrected %d pulses, expected %d; ecc_double %d, expected %d", label,
             corrected_seen, corrected_expected, doubles_seen, doubles_expected);
    check(corrected_seen == corrected_expected && doubles_seen == doubles_expected, text);
}

// a kind, action and rule check on one frame, beyond the reference
static void send_expecting(const Frame &frame, int kind, int rule, const char *what) {
    Verdict verdict = reference::classify(banks[frame.bank], frame.port, frame.exception, frame.fields);
    char text[200];
    snprintf(text, sizeof text, "%s: reference gives kind %d rule %d, case wants kind %d rule %d", what,
             verdict.kind, verdict.rule, kind, rule);
    check(verdict.kind == kind && verdict.rule == rule, text);
    send(frame);
}

static int parse_hex(const std::string &text, uint32_t *value) {
    char *end;
    *value = (uint32_t)strtoul(text.c_str(), &end, 16);
    return *end == 0 && !text.empty();
}

// the compiled reference image goes into bank 1 through the write port, and a field
// vector is built from every rule's key in the placement map
static void load_image(const char *path) {
    std::ifstream input(path);
    if (!input) {
        fail("reference image cannot be read");
        return;
    }
    std::map<uint32_t, uint32_t> words;
    std::string line;
    int line_number = 0;
    while (std::getline(input, line)) {
        line_number++;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream columns(line);
        std::string address_text, data_text, rest;
        uint32_t address, data;
        if (!(columns >> address_text >> data_text) || (columns >> rest) || !parse_hex(address_text, &address) ||
            !parse_hex(data_text, &data) || address >= 0x3000) {
            char text[120];
            snprintf(text, sizeof text, "image line %d does not parse", line_number);
            fail(text);
            return;
        }
        words[address] = data;
    }
    for (int p = 0; p < 4; p++) {
        reference::Profile profile = {};
        profile.word0 = words[0x400 + 8 * p];
        for (int k = 0; k < 4; k++)
            profile.mask[k] = words[0x400 + 8 * p + 1 + k];
        write_profile(1, p, profile);
    }
    for (int e = 1; e <= 4; e++)
        write_action(1, e - 1, words[0x420 + e - 1] & 15);
    for (int q = 0; q < 8; q++)
        write_action(1, 8 + q, words[0x428 + q] & 15);
    int disagree = 0;
    for (int e = 0; e < 2048; e++) {
        uint64_t data = (uint64_t)words[0x1000 + 4 * e + 1] << 32 | words[0x1000 + 4 * e];
        uint8_t check_bits = words[0x1000 + 4 * e + 2] & 0xFF;
        disagree += reference::secded_encode(data) != check_bits;
        write_entry(1, e, data, check_bits);
    }
    char text[120];
    snprintf(text, sizeof text, "check bits of %d image entries differ from the reference encoder", disagree);
    check(disagree == 0, text);
}

static void image_case(const char *image_path, const char *map_path) {
    load_image(image_path);
    std::ifstream input(map_path);
    if (!input) {
        fail("placement map cannot be read");
        return;
    }
    std::string line;
    int rule_count = 0, hash_agree = 0, own_hits = 0;
    gap_percent = 0;
    while (std::getline(input, line)) {
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream columns(line);
        int rule, entry, choice, profile, h1, h2;
        std::string tag_text, key_text, rest;
        if (!(columns >> rule >> entry >> choice >> profile >> h1 >> h2 >> tag_text >> key_text) ||
            (columns >> rest) || key_text.size() != 34 || tag_text.size() != 12) {
            fail("placement map line does not parse");
            return;
        }
        rule_count++;
        Key key;
        for (int b = 0; b < 17; b++)
            key.bytes[b] = (uint8_t)strtoul(key_text.substr(2 * b, 2).c_str(), nullptr, 16);
        key.crc = reference::crc64(key.bytes, 17);
        if (key.h1() == h1 && key.h2() == h2 && key.tag() == strtoull(tag_text.c_str(), nullptr, 16) &&
            (key.bytes[0] & 3) == profile)
            hash_agree++;

        const reference::Profile &source = banks[1].profiles[profile];
        uint32_t fields[24];
        random_fields(fields);
        for (int k = 0; k < 4; k++) {
            if (!source.slot_enabled(k) || source.slot(k) >= 24)
                continue;
            uint32_t value = (uint32_t)key.bytes[1 + 4 * k] << 24 | key.bytes[2 + 4 * k] << 16 |
                             key.bytes[3 + 4 * k] << 8 | key.bytes[4 + 4 * k];
            fields[source.slot(k)] = value | (fields[source.slot(k)] & ~source.mask[k]);
        }
        int port = source.include_port() ? (key.bytes[0] >> 2) & 7 : (int)(random_source() & 7);
        Frame frame = make_frame(1, port, 0, fields);
        Verdict verdict = reference::classify(banks[1], port, 0, fields);
        own_hits += verdict.kind == 0 && verdict.rule == rule;
        send(frame);
    }
    run_until_idle();
    expect_counts("reference image");
    char text[160];
    snprintf(text, sizeof text, "reference image: %d rules, %d keys hash as the map says, %d hit their own rule",
             rule_count, hash_agree, own_hits);
    printf("%s\n", text);
    check(rule_count > 0 && hash_agree == rule_count && own_hits == rule_count, text);
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const char *image_path = nullptr;
    const char *map_path = nullptr;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "+image=", 7))
            image_path = argv[i] + 7;
        if (!strncmp(argv[i], "+map=", 5))
            map_path = argv[i] + 5;
        if (!strncmp(argv[i], "+seed=", 6))
            random_source.seed(strtoull(argv[i] + 6, nullptr, 10));
    }
    if (!image_path || !map_path) {
        printf("usage: tb_classifier +image=IMAGE +map=MAP\n");
        return 2;
    }

    top = new Vclassifier;
    top->reset = 1;
    top->fv_valid = 0;
    clear_writes();
    for (int i = 0; i < 5; i++)
        tick();
    check(!top->fv_ready && !top->fv_release, "fv_ready and fv_release low in reset");
    top->reset = 0;
    for (int i = 0; i < 4; i++) {
        tick();
        check(!top->fv_ready, "fv_ready low after reset with no frame presented");
    }

    load_bank(0, 0);

    // hit on each profile
    for (int p = 0; p < 4; p++)
        for (int port = 0; port < 8; port += 3) {
            Rule rule = add_rule(0, p, port);
            check(rule.place >= 0, "rule placed");
            Frame frame = make_frame(0, port, 0, rule.fields);
            send_expecting(frame, 0, rule.rule, "hit on profile");
        }
    run_until_idle();

    // priority between profiles
    {
        Rule low = add_rule(0, 1, 2);
        uint32_t fields[24];
        memcpy(fields, low.fields, sizeof fields);
        int place = place_rule(0, 3, 2, fields, 1500, 1);
        check(place >= 0, "second rule placed");
        send_expecting(make_frame(0, 2, 0, fields), 0, low.rule, "profile 1 ahead of profile 3");
        place = place_rule(0, 0, 2, fields, 1600, 2);
        send_expecting(make_frame(0, 2, 0, fields), 0, 1600, "profile 0 ahead of profile 1");
    }
    run_until_idle();

    // miss to the port default
    for (int port = 0; port < 8; port++) {
        uint32_t fields[24];
        random_fields(fields);
        send_expecting(make_frame(0, port, 0, fields), 1, 0, "miss to port default");
    }
    run_until_idle();

    // port in the key
    {
        Rule rule = add_rule(0, 2, 5);
        send_expecting(make_frame(0, 5, 0, rule.fields), 0, rule.rule, "port 5 hits its own rule");
        send_expecting(make_frame(0, 6, 0, rule.fields), 1, 0, "port 6 misses the port 5 rule");
        Rule other = add_rule(0, 1, 5);
        send_expecting(make_frame(0, 6, 0, other.fields), 0, other.rule, "profile without port hits on port 6");
    }
    run_until_idle();

    // exceptions take their action and skip the lookup
    {
        Rule rule = add_rule(0, 0, 1);
        for (int e = 1; e <= 4; e++) {
            Frame frame = make_frame(0, 1, e, rule.fields);
            send_expecting(frame, 2, 0, "exception");
        }
    }
    run_until_idle();

    // disabled key slot and a field select above 23 read as zero
    {
        const int slots[4] = {3, 27, 4, 5};
        const bool on[4] = {1, 1, 0, 1};
        const uint32_t masks[4] = {0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0x00FF00FF};
        write_profile(0, 3, make_profile(true, false, slots, on, masks));
        Rule rule = add_rule(0, 3, 0);
        uint32_t fields[24];
        memcpy(fields, rule.fields, sizeof fields);
        fields[4] ^= 0x12345678;
        fields[5] ^= 0xFF00FF00;
        send_expecting(make_frame(0, 0, 0, fields), 0, rule.rule, "bits outside the key are ignored");
        fields[5] ^= 0x00000100 | 0x1;
        send_expecting(make_frame(0, 0, 0, fields), 1, 0, "a masked-in bit changes the key");
    }
    run_until_idle();

    // profiles of one, two and three key slots, whose unused slots name fields under full masks
    {
        const int slots[4] = {6, 7, 8, 9};
        const uint32_t masks[4] = {~0u, ~0u, ~0u, ~0u};
        for (int used = 1; used <= 3; used++) {
            bool on[4];
            for (int k = 0; k < 4; k++)
                on[k] = k < used;
            write_profile(0, 3, make_profile(true, false, slots, on, masks));
            Rule rule = add_rule(0, 3, 1);
            uint32_t fields[24];
            memcpy(fields, rule.fields, sizeof fields);
            for (int k = used; k < 4; k++)
                fields[slots[k]] ^= 0x5A5A5A5A;
            char text[80];
            snprintf(text, sizeof text, "%d key slots: fields of the unused slots are ignored", used);
            send_expecting(make_frame(0, 1, 0, fields), 0, rule.rule, text);
            fields[slots[used - 1]] ^= 1;
            snprintf(text, sizeof text, "%d key slots: the last used slot is in the key", used);
            send_expecting(make_frame(0, 1, 0, fields), 1, 0, text);
            run_until_idle();
        }
    }

    // disabled profile is skipped
    {
        Rule rule = add_rule(0, 1, 3);
        reference::Profile profile = banks[0].profiles[1];
        profile.word0 &= ~(1u << 31);
        write_profile(0, 1, profile);
        send_expecting(make_frame(0, 3, 0, rule.fields), 1, 0, "disabled profile is skipped");
        profile.word0 |= 1u << 31;
        write_profile(0, 1, profile);
        send_expecting(make_frame(0, 3, 0, rule.fields), 0, rule.rule, "enabled again");
    }
    run_until_idle();

    // single-bit errors are corrected and counted
    {
        int flips[] = {63, 62, 40, 15, 14, 3, 0, 64, 66, 70, 71};
        for (int bit : flips) {
            Rule rule = add_rule(0, 0, 4);
            Entry &entry = banks[0].entries[rule.place];
            uint64_t data = entry.data;
            uint8_t check_bits = entry.check;
            if (bit < 64)
                data ^= 1ull << bit;
            else
                check_bits ^= 1 << (bit - 64);
            write_entry(0, rule.place, data, check_bits);
            char text[80];
            snprintf(text, sizeof text, "single error in bit %d", bit);
            send_expecting(make_frame(0, 4, 0, rule.fields), 0, rule.rule, text);
        }
    }
    run_until_idle();
    expect_counts("single errors");

    // double errors miss and are counted
    {
        int pairs[][2] = {{63, 10}, {20, 21}, {64, 65}, {5, 71}, {14, 70}};
        for (auto &pair : pairs) {
            Rule rule = add_rule(0, 0, 4);
            Entry &entry = banks[0].entries[rule.place];
            uint64_t data = entry.data;
            uint8_t check_bits = entry.check;
            for (int bit : pair) {
                if (bit < 64)
                    data ^= 1ull << bit;
                else
                    check_bits ^= 1 << (bit - 64);
            }
            write_entry(0, rule.place, data, check_bits);
            send_expecting(make_frame(0, 4, 0, rule.fields), 1, 0, "double error misses");
        }
    }
    run_until_idle();
    expect_counts("double errors");

    // preference inside the four entries of a lookup
    {
        uint32_t fields[24];
        random_fields(fields);
        Key key = key_of(0, 2, 7, fields);
        int places[4] = {2 * key.h1(), 2 * key.h1() + 1, 1024 + 2 * key.h2(), 1024 + 2 * key.h2() + 1};
        for (int e = 3; e >= 0; e--) {
            uint64_t data = reference::make_entry(2, key.tag(), 1900 + e, e);
            write_entry(0, places[e], data, reference::secded_encode(data));
            send_expecting(make_frame(0, 7, 0, fields), 0, 1900 + e, "entry preference");
            run_until_idle();
        }
        for (int e = 0; e < 4; e++)
            write_entry(0, places[e], 0, 0);
    }

    // bank switch, frames of both banks interleaved
    load_bank(1, 1);
    {
        std::vector<Rule> bank_rules;
        for (int i = 0; i < 24; i++)
            bank_rules.push_back(add_rule(i & 1, (i >> 1) & 3, (i >> 3) & 7));
        gap_percent = 0;
        for (int round = 0; round < 3; round++)
            for (auto &rule : bank_rules) {
                send(make_frame(rule.bank, rule.port, 0, rule.fields));
                send(make_frame(rule.bank ^ 1, rule.port, 0, rule.fields));
            }
        run_until_idle();
    }

    // scribble over bank 0 while bank 1 frames run, as the loader may once bank 0 is idle
    {
        std::vector<Entry> saved(banks[0].entries, banks[0].entries + 2048);
        std::vector<int> touched;
        uint32_t fields[24];
        for (int i = 0; i < 60; i++) {
            const Rule &rule = rules[random_source() % rules.size()];
            if (rule.bank == 1) {
                send(make_frame(1, rule.port, 0, rule.fields));
            } else {
                random_fields(fields);
                send(make_frame(1, i & 7, 0, fields));
            }
        }
        int refused = 0;
        while (!to_send.empty() || !in_flight.empty()) {
            if (top->bank_busy & 1) {
                refused++;
            } else {
                int index = random_source() & 2047;
                uint64_t data = random_source();
                banks[0].entries[index].data = data;
                banks[0].entries[index].check = (uint8_t)random_source();
                top->entry_write = 1;
                top->entry_index = index;
                top->write_bank = 0;
                top->entry_record[0] = (uint32_t)data;
                top->entry_record[1] = (uint32_t)(data >> 32);
                top->entry_record[2] = banks[0].entries[index].check;
                touched.push_back(index);
            }
            drive_cycle();
        }
        check(refused == 0 && touched.size() > 60, "bank 0 written beside bank 1 traffic");
        run_until_idle();
        for (int index : touched)
            write_entry(0, index, saved[index].data, saved[index].check);
    }

    // back-to-back frames, each presented in the cycle after its predecessor is taken
    {
        const bool off[4] = {0, 0, 0, 0};
        const int slots[4] = {0, 1, 2, 3};
        const uint32_t masks[4] = {~0u, ~0u, ~0u, ~0u};
        reference::Profile saved[4];
        std::copy(banks[0].profiles, banks[0].profiles + 4, saved);

        // bank 0 with three profiles, then with none, bank 1 with four
        for (int pass = 0; pass < 2; pass++) {
            for (int p = 0; p < 4; p++)
                if (p == 2 || pass == 1)
                    write_profile(0, p, make_profile(false, false, slots, off, masks));
            int enabled[2] = {};
            for (int b = 0; b < 2; b++)
                for (int p = 0; p < 4; p++)
                    enabled[b] += banks[b].profiles[p].enabled();
            check(enabled[0] == (pass ? 0 : 3) && enabled[1] == 4, "back-to-back: profiles enabled as planned");
            gap_percent = 0;
            accept_cycles.clear();
            accept_spacing.clear();
            for (int i = 0; i < 300; i++) {
                int choice = random_source() % 4;
                int bank = random_source() & 1;
                int exception = choice == 3 ? 1 + (int)(random_source() % 4) : 0;
                if (choice == 0 && !rules.empty()) {
                    const Rule &rule = rules[random_source() % rules.size()];
                    send(make_frame(rule.bank, rule.port, 0, rule.fields));
                } else {
                    uint32_t fields[24];
                    random_fields(fields);
                    send(make_frame(bank, random_source() & 7, exception, fields));
                }
            }
            uint64_t start = cycle;
            run_until_idle();

            // the first frame meets an idle classifier in cycle start
            int late = accept_cycles.empty() || accept_spacing.empty() ||
                       accept_cycles[0] != start + accept_spacing[0] - 1;
            for (size_t i = 1; i < accept_cycles.size(); i++)
                if (accept_cycles[i] - accept_cycles[i - 1] != (uint64_t)accept_spacing[i])
                    late++;
            char text[160];
            snprintf(text, sizeof text,
                     "back-to-back, bank 0 with %s: %d of %zu frames not taken 2n + 1 cycles "
                     "after their predecessor",
                     pass ? "no profile" : "three profiles", late, accept_cycles.size());
            check(late == 0 && accept_cycles.size() == 300, text);
        }
        for (int p = 0; p < 4; p++)
            write_profile(0, p, saved[p]);
    }

    // random traffic with gaps, errors and both banks
    {
        gap_percent = 30;
        for (int i = 0; i < 40; i++) {
            const Rule &rule = rules[random_source() % rules.size()];
            Entry &entry = banks[rule.bank].entries[rule.place];
            if (!(entry.data >> 63))
                continue;
            int bit = random_source() % 72;
            uint64_t data = entry.data;
            uint8_t check_bits = entry.check;
            if (bit < 64)
                data ^= 1ull << bit;
            else
                check_bits ^= 1 << (bit - 64);
            if (i % 5 == 0)
                data ^= 1ull << ((bit + 7) % 64);
            write_entry(rule.bank, rule.place, data, check_bits);
        }
        for (int i = 0; i < 3000; i++) {
            int choice = random_source() % 5;
            if (choice < 2) {
                const Rule &rule = rules[random_source() % rules.size()];
                send(make_frame(rule.bank, rule.port, 0, rule.fields));
            } else {
                uint32_t fields[24];
                random_fields(fields);
                int exception = choice == 4 ? 1 + (int)(random_source() % 4) : 0;
                send(make_frame(random_source() & 1, random_source() & 7, exception, fields));
            }
        }
        run_until_idle();
        expect_counts("random traffic");
    }

    // an error storm holds frames back until the pulses catch up, and no pulse is lost
    {
        std::vector<Entry> saved(banks[0].entries, banks[0].entries + 2048);
        for (int e = 0; e < 2048; e++)
            write_entry(0, e, saved[e].data ^ 3, reference::secded_encode(saved[e].data));
        int lookups = 0;
        for (int p = 0; p < 4; p++)
            lookups += banks[0].profiles[p].enabled();
        int before = doubles_expected;
        int held_back_before = held_back;
        int at_threshold_before = held_at_threshold;
        int below_before = started_below_threshold;
        highest_count = 0;
        uint64_t start = cycle;
        gap_percent = 0;
        uint32_t fields[24];
        for (int i = 0; i < 200; i++) {
            random_fields(fields);
            send(make_frame(0, i & 7, 0, fields));
        }
        run_until_idle();
        char text[160];
        snprintf(text, sizeof text,
                 "error storm: %d double errors expected, %d lookups per frame, %llu cycles, %d frames held back",
                 doubles_expected - before, lookups, (unsigned long long)(cycle - start), held_back - held_back_before);
        printf("%s\n", text);
        check(doubles_expected - before == 200 * 4 * lookups && lookups == 4, text);

        // sixteen pulses every nine cycles fill the queue to 128 within 20 frames, a held frame starts when
        // the count falls to 127, and at most seven lookups, 28 pulses, still arrive after a start
        int held = held_back - held_back_before;
        snprintf(text, sizeof text,
                 "error storm: %d frames held, %d cycles held at 128, %d started at 127, highest count %d",
                 held, held_at_threshold - at_threshold_before, started_below_threshold - below_before,
                 highest_count);
        printf("%s\n", text);
        check(held > 0 && held_at_threshold - at_threshold_before >= held &&
                  started_below_threshold - below_before == held && highest_count >= 128 && highest_count <= 155,
              text);
        expect_counts("error storm");
        for (int e = 0; e < 2048; e++)
            write_entry(0, e, saved[e].data, saved[e].check);
    }

    // reference rules from the compiled image
    image_case(image_path, map_path);

    // reset in mid-traffic drops what is in flight, and the next access is taken
    {
        uint32_t fields[24];
        gap_percent = 0;
        for (int i = 0; i < 6; i++) {
            random_fields(fields);
            send(make_frame(0, i, 0, fields));
        }
        for (int i = 0; i < 5; i++)
            drive_cycle();
        top->reset = 1;
        top->fv_valid = 0;
        top->clk = 0;
        top->eval();
        check(!top->fv_ready && !top->fv_release && !top->verdict_valid && !top->bank_busy, "outputs idle at reset");
        presented.active = false;
        presented_busy.clear();
        clear_pulse_queues();
        in_flight.clear();
        in_flight_bank[0] = in_flight_bank[1] = 0;
        tick();
        tick();
        top->reset = 0;
        corrected_expected = corrected_seen;
        doubles_expected = doubles_seen;

        // tables keep their contents through the reset
        const Rule *survivor = nullptr;
        for (const Rule &rule : rules) {
            Verdict verdict = reference::classify(banks[rule.bank], rule.port, 0, rule.fields);
            if (verdict.kind == 0 && verdict.rule == rule.rule) {
                survivor = &rule;
                break;
            }
        }
        check(survivor != nullptr, "a rule still hits before the reset case");
        if (survivor)
            to_send.push_front(make_frame(survivor->bank, survivor->port, 0, survivor->fields));

        // an entry written in the first cycle after the reset is used
        Rule fresh = {};
        random_fields(fresh.fields);
        Key key = key_of(0, 0, 2, fresh.fields);
        uint64_t data = reference::make_entry(0, key.tag(), 2000, 1);
        banks[0].entries[2 * key.h1()].data = data;
        banks[0].entries[2 * key.h1()].check = reference::secded_encode(data);
        top->entry_write = 1;
        top->entry_index = 2 * key.h1();
        top->write_bank = 0;
        top->entry_record[0] = (uint32_t)data;
        top->entry_record[1] = (uint32_t)(data >> 32);
        top->entry_record[2] = reference::secded_encode(data);
        Frame frame = make_frame(0, 2, 0, fresh.fields);
        to_send.insert(to_send.begin() + 1, frame);

        uint64_t before = cycle;
        size_t accepted = accept_cycles.size();
        run_until_idle();
        check(accept_cycles.size() > accepted && accept_cycles[accepted] == before + accept_spacing[accepted] - 1,
              "frame started in the first cycle after reset and taken 2n cycles later");
        check(reference::classify(banks[0], 2, 0, fresh.fields).rule == 2000, "entry written after reset hits");
    }

    printf("%llu cycles, %zu rules, handshake to verdict %llu to %llu cycles\n", (unsigned long long)cycle,
           rules.size(), (unsigned long long)latency_low, (unsigned long long)latency_high);
    printf("%d frames taken, %d of them 2n cycles after they were presented, %d held back by the pulse queue\n",
           frames_taken, taken_on_time, held_back);
    char summary[120];
    snprintf(summary, sizeof summary, "error pulses differ from the queue timing in %d cycles", pulse_mismatches);
    check(pulse_mismatches == 0 && taken_on_time + held_back == frames_taken, summary);
    snprintf(summary, sizeof summary, "fv_release due in %d cycles, differs in %d", release_cycles, release_mismatches);
    printf("%s\n", summary);
    check(release_mismatches == 0 && release_cycles > 0, summary);
    printf("%d passed, %d failed\n", passed, failed);
    top->final();
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write("coverage.dat");
#endif
    delete top;
    return failed ? 1 : 0;
}
