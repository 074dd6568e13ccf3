#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vrule_stats.h"
#include "Vrule_stats___024root.h"
#include "verilated.h"

namespace {

const int RULES = 2048;
const int LANE_GAP = 3;
const int HOST_GAP = 8;
const int QUEUE_DEPTH = 2;
const int READ_LIMIT = 8;

enum Kind { LANE0, LANE1, SUBTRACT, READ };

struct Op {
    Kind kind;
    int rule;
    int word;
    uint32_t packets;
    uint32_t bytes;
    int64_t taken;
    int64_t issued;
};

struct Bundle {
    int64_t taken;
    std::vector<Op> ops;
    size_t next;
};

struct Expect {
    int64_t cycle;
    int64_t requested;
    int rule;
    int word;
    uint32_t value;
};

struct Returned {
    int rule;
    int word;
    uint32_t value;
};

struct Request {
    bool lane[2] = {false, false};
    int lane_rule[2] = {0, 0};
    int lane_length[2] = {0, 0};
    bool subtract = false;
    int subtract_rule = 0;
    int subtract_word = 0;
    uint32_t amount = 0;
    bool read = false;
    int read_rule = 0;
    int read_word = 0;
};

Vrule_stats *dut;
std::mt19937_64 rng(20260);
int64_t now = 0;
bool in_reset = false;
bool reset_edge = false;

uint32_t counts[RULES][2];
std::deque<Bundle> queue;
std::vector<Op> in_flight;
std::deque<Expect> expected;
std::deque<Returned> returned;

int64_t last_lane[2] = {-100, -100};
int64_t last_read = -100;
int64_t last_subtract = -100;

long checks = 0;
long failures = 0;
long reads_checked = 0;
long updates_taken = 0;
long updates_lost = 0;
long changes_lost = 0;
long resets = 0;
int max_queue = 0;
int max_latency = 0;
int max_writeback = 0;
bool wrapped_packets = false;
bool wrapped_bytes = false;
long long_run_frames = 0;
std::string phase = "start";

void check(bool condition, const char *format, ...) __attribute__((format(printf, 2, 3)));

void check(bool condition, const char *format, ...)
{
    checks++;
    if (condition)
        return;
    failures++;
    if (failures > 30)
        return;
    va_list args;
    va_start(args, format);
    std::fprintf(stderr, "FAIL [%s] cycle %lld: ", phase.c_str(), (long long)now);
    std::vfprintf(stderr, format, args);
    std::fprintf(stderr, "\n");
    va_end(args);
}

uint32_t random_below(uint32_t limit) { return (uint32_t)(rng() % limit); }
bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }

bool lane_free(int lane) { return now - last_lane[lane] >= LANE_GAP; }
bool read_free() { return now - last_read >= HOST_GAP; }
bool subtract_free() { return now - last_subtract >= HOST_GAP; }

void apply(const Op &op, int sign)
{
    counts[op.rule][0] += sign > 0 ? op.packets : 0u - op.packets;
    counts[op.rule][1] += sign > 0 ? op.bytes : 0u - op.bytes;
}

// inputs of the current cycle, checked against the rates, taken at the coming edge
void drive(const Request &request)
{
    dut->update_valid = (request.lane[0] ? 1 : 0) | (request.lane[1] ? 2 : 0);
    dut->update_rule = (uint32_t)(request.lane_rule[0] | request.lane_rule[1] << 11);
    dut->update_length = (uint32_t)(request.lane_length[0] | request.lane_length[1] << 11);
    dut->subtract = request.subtract;
    dut->subtract_rule = (uint32_t)request.subtract_rule;
    dut->subtract_word = (uint32_t)request.subtract_word;
    dut->subtract_amount = request.amount;
    // every subtraction is a new clear, with a tag other than that of the one before
    if (request.subtract)
        dut->subtract_tag = (dut->subtract_tag + 1) & 15;
    dut->read_request = request.read;
    dut->read_rule = (uint32_t)request.read_rule;
    dut->read_word = (uint32_t)request.read_word;
    if (in_reset)
        return;

    for (int lane = 0; lane < 2; lane++)
        if (request.lane[lane]) {
            check(lane_free(lane), "lane %d update %lld cycles after its last", lane,
                  (long long)(now - last_lane[lane]));
            last_lane[lane] = now;
        }
    if (request.read) {
        check(read_free(), "read %lld cycles after the last", (long long)(now - last_read));
        last_read = now;
    }
    if (request.subtract) {
        check(subtract_free(), "subtraction %lld cycles after the last", (long long)(now - last_subtract));
        last_subtract = now;
    }

    // issue order inside a bundle: subtraction, lane 0, lane 1, read
    Bundle bundle{now, {}, 0};
    if (request.subtract)
        bundle.ops.push_back(Op{SUBTRACT, request.subtract_rule, request.subtract_word,
                                request.subtract_word ? 0u : 0u - request.amount,
                                request.subtract_word ? 0u - request.amount : 0u, now, -1});
    for (int lane = 0; lane < 2; lane++)
        if (request.lane[lane]) {
            bundle.ops.push_back(Op{lane ? LANE1 : LANE0, request.lane_rule[lane], 0, 1u,
                                    (uint32_t)request.lane_length[lane], now, -1});
            updates_taken++;
        }
    for (const Op &op : bundle.ops) {
        uint32_t before_packets = counts[op.rule][0];
        uint32_t before_bytes = counts[op.rule][1];
        apply(op, 1);
        if (op.kind != SUBTRACT) {
            wrapped_packets |= counts[op.rule][0] < before_packets;
            wrapped_bytes |= counts[op.rule][1] < before_bytes;
        }
    }
    if (request.read)
        bundle.ops.push_back(Op{READ, request.read_rule, request.read_word, 0, 0, now, -1});
    if (!bundle.ops.empty())
        queue.push_back(bundle);

    // a read carries the count after every request of this cycle and before
    if (request.read) {
        expected.push_back(Expect{-1, now, request.read_rule, request.read_word,
                                  counts[request.read_rule][request.read_word]});
    }
}

// the documented schedule: one request of the head bundle per cycle from the cycle after it was taken
void issue()
{
    if (in_reset || queue.empty() || queue.front().taken >= now)
        return;
    Bundle &head = queue.front();
    Op op = head.ops[head.next++];
    if (op.kind == READ) {
        // the expectation was queued in order, so the first one without a cycle is this read
        for (Expect &e : expected)
            if (e.cycle < 0) {
                e.cycle = now + 3;
                int latency = (int)(e.cycle - e.requested);
                if (latency > max_latency)
                    max_latency = latency;
                check(latency <= READ_LIMIT, "read of rule %d answers %d cycles after its request", e.rule, latency);
                break;
            }
    } else {
        op.issued = now;
        int writeback = (int)(now + 2 - op.taken);
        if (writeback > max_writeback)
            max_writeback = writeback;
        in_flight.push_back(op);
    }
    if (head.next == head.ops.size())
        queue.pop_front();
}

void sample_outputs()
{
    while (!expected.empty() && expected.front().cycle >= 0 && expected.front().cycle < now) {
        check(false, "the read of rule %d due in cycle %lld never answered", expected.front().rule,
              (long long)expected.front().cycle);
        expected.pop_front();
    }
    bool due = !expected.empty() && expected.front().cycle == now;
    if (in_reset) {
        check(!dut->read_valid, "read_valid during reset");
        return;
    }
    check(dut->read_valid == due, "read_valid %d, expected %d", dut->read_valid, due ? 1 : 0);
    if (due && dut->read_valid) {
        const Expect &e = expected.front();
        check(dut->read_value == e.value, "rule %d word %d reads 0x%08x, expected 0x%08x", e.rule, e.word,
              dut->read_value, e.value);
        reads_checked++;
        returned.push_back(Returned{e.rule, e.word, dut->read_value});
        if (returned.size() > 64)
            returned.pop_front();
    }
    if (due)
        expected.pop_front();
}

void edge()
{
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
    now++;

    // written back at the edge that ends the cycle after the next
    std::vector<Op> kept;
    for (const Op &op : in_flight)
        if (op.issued + 2 >= now)
            kept.push_back(op);
    in_flight.swap(kept);

    int level = dut->rootp->rule_stats__DOT__queue_count;
    if (level > max_queue)
        max_queue = level;
    if (!in_reset && !reset_edge) {
        check(level == (int)queue.size(), "queue holds %d bundles, expected %zu", level, queue.size());
        check((int)queue.size() <= QUEUE_DEPTH, "queue overflow, %zu bundles", queue.size());
    }
}

void cycle(const Request &request)
{
    sample_outputs();
    issue();
    drive(request);
    edge();
}

// The reset acts on clock edges. Asserted in this cycle, it lets the cycle run and clears
// at the edge that ends it, so the write-back at that edge still happens. Every request
// still queued and every change issued two cycles before that edge or later is lost.
void assert_reset(const Request &request = Request())
{
    dut->reset = 1;
    reset_edge = true;
    cycle(request);
    reset_edge = false;
    in_reset = true;
    resets++;
    for (const Bundle &bundle : queue)
        for (size_t i = bundle.next; i < bundle.ops.size(); i++)
            if (bundle.ops[i].kind != READ) {
                apply(bundle.ops[i], -1);
                updates_lost += bundle.ops[i].kind != SUBTRACT;
                changes_lost++;
            }
    for (const Op &op : in_flight) {
        apply(op, -1);
        updates_lost += op.kind != SUBTRACT;
        changes_lost++;
    }
    queue.clear();
    in_flight.clear();
    while (!expected.empty() && (expected.back().cycle < 0 || expected.back().cycle >= now))
        expected.pop_back();
}

// released after an edge, so the cycle that follows is the first one out of reset
void release_reset()
{
    dut->reset = 0;
    dut->eval();
    in_reset = false;
}

Request junk()
{
    Request request;
    request.lane[0] = chance(0.7);
    request.lane[1] = chance(0.7);
    for (int lane = 0; lane < 2; lane++) {
        request.lane_rule[lane] = (int)random_below(RULES);
        request.lane_length[lane] = 64 + (int)random_below(1463);
    }
    request.subtract = chance(0.7);
    request.subtract_rule = (int)random_below(RULES);
    request.amount = (uint32_t)rng();
    request.read = chance(0.7);
    request.read_rule = (int)random_below(RULES);
    return request;
}

void idle(int cycles)
{
    for (int i = 0; i < cycles; i++)
        cycle(Request());
}

int random_length() { return chance(0.3) ? (chance(0.5) ? 64 : 1526) : 64 + (int)random_below(1463); }

// traffic at up to the full rate of both lanes and of the host
struct Traffic {
    std::vector<int> rules;
    double lane_rate = 1.0;
    double same_rule = 0.3;
    double read_rate = 1.0;
    double subtract_rate = 1.0;
    double clear_share = 0.9;
    int fixed_length = 0;

    int pick() const { return rules.empty() ? (int)random_below(RULES) : rules[random_below((uint32_t)rules.size())]; }

    Request next() const
    {
        Request request;
        for (int lane = 0; lane < 2; lane++)
            if (lane_free(lane) && chance(lane_rate)) {
                request.lane[lane] = true;
                request.lane_rule[lane] = pick();
                request.lane_length[lane] = fixed_length ? fixed_length : random_length();
            }
        if (request.lane[0] && request.lane[1] && chance(same_rule))
            request.lane_rule[1] = request.lane_rule[0];
        if (read_free() && chance(read_rate)) {
            request.read = true;
            request.read_rule = pick();
            request.read_word = (int)random_below(2);
        }
        if (subtract_free() && chance(subtract_rate)) {
            // mostly the read-and-clear of a value the host read, sometimes any amount
            if (!returned.empty() && chance(clear_share)) {
                Returned r = returned.front();
                returned.pop_front();
                request.subtract = true;
                request.subtract_rule = r.rule;
                request.subtract_word = r.word;
                request.amount = r.value;
            } else if (!chance(clear_share)) {
                request.subtract = true;
                request.subtract_rule = pick();
                request.subtract_word = (int)random_below(2);
                request.amount = (uint32_t)random_below(5000);
            }
        }
        return request;
    }
};

void run(const Traffic &traffic, long cycles, long reset_every = 0)
{
    for (long i = 0; i < cycles; i++) {
        if (reset_every && random_below((uint32_t)reset_every) == 0) {
            assert_reset();
            int length = 1 + (int)random_below(4);
            for (int k = 0; k < length; k++)
                cycle(junk());
            release_reset();
            // a request in the first cycle out of reset, of every kind at once
            Request first = traffic.next();
            first.lane[0] = first.lane[1] = true;
            first.lane_rule[0] = traffic.pick();
            first.lane_rule[1] = chance(0.5) ? first.lane_rule[0] : traffic.pick();
            first.lane_length[0] = random_length();
            first.lane_length[1] = random_length();
            first.read = true;
            first.read_rule = first.lane_rule[0];
            first.read_word = (int)random_below(2);
            last_lane[0] = last_lane[1] = last_read = -100;
            cycle(first);
            continue;
        }
        cycle(traffic.next());
    }
}

// every counter through the read port
void sweep()
{
    idle(HOST_GAP);
    for (int rule = 0; rule < RULES; rule++)
        for (int word = 0; word < 2; word++) {
            Request request;
            request.read = true;
            request.read_rule = rule;
            request.read_word = word;
            cycle(request);
            idle(HOST_GAP - 1);
        }
    idle(12);
    returned.clear();
}

// a rule clear as host_core presents it, the read of its request in cycle x and the subtraction
// of the value sent in cycle x + 1. host_core answers the clear at the edge that ends the cycle in
// which read_valid is high, so a core reset after that edge must find the subtraction written back
// and one before it must not, or the slave would lose the clear or send it twice
long clear_cases = 0;
long clear_answered = 0;

void clear_case(const int lane_cycles[2], bool same_rule, int word, int reset_offset, int reset_length)
{
    int clear_rule = (int)random_below(RULES);
    int read_rule = chance(0.5) ? clear_rule : (int)random_below(RULES);
    int hit_rule = same_rule ? clear_rule : (clear_rule + 1 + (int)random_below(RULES - 1)) % RULES;

    // count of the clear's word set well above any hits, then read as the host reads it
    idle(HOST_GAP + 4);
    Request preset;
    preset.subtract = true;
    preset.subtract_rule = clear_rule;
    preset.subtract_word = word;
    preset.amount = counts[clear_rule][word] - 100000u;
    cycle(preset);
    idle(HOST_GAP + 4);
    returned.clear();
    Request fetch;
    fetch.read = true;
    fetch.read_rule = clear_rule;
    fetch.read_word = word;
    cycle(fetch);
    idle(HOST_GAP + 4);
    check(returned.size() == 1, "clear case: the fetch of rule %d never answered", clear_rule);
    if (returned.size() != 1)
        return;
    uint32_t start_value = returned.back().value;
    returned.clear();

    // lane hits from cycle x - 2 to x + 1, a bit per cycle, at the lane rate
    int64_t first = now;
    uint32_t hit_sum = 0;
    for (int offset = 0; offset < 4; offset++) {
        Request request;
        for (int lane = 0; lane < 2; lane++)
            if (lane_cycles[lane] >> offset & 1) {
                request.lane[lane] = true;
                request.lane_rule[lane] = hit_rule;
                request.lane_length[lane] = random_length();
                hit_sum += word ? (uint32_t)request.lane_length[lane] : 1u;
            }
        if (offset == 2) {
            request.read = true;
            request.read_rule = read_rule;
            request.read_word = (int)random_below(2);
        }
        if (offset == 3) {
            request.subtract = true;
            request.subtract_rule = clear_rule;
            request.subtract_word = word;
            request.amount = start_value;
        }
        cycle(request);
    }

    // the answer cycle is known once the read issues, at least two cycles before it
    int64_t answer = -1;
    bool answered = false;
    for (int wait = 0; answer < 0 && wait < READ_LIMIT; wait++) {
        for (const Expect &e : expected)
            if (e.requested == first + 2)
                answer = e.cycle;
        if (answer < 0) {
            answered |= dut->read_valid;
            cycle(Request());
        }
    }
    check(answer > first, "clear case: the read of cycle %lld has no answer cycle", (long long)(first + 2));
    int64_t reset_cycle = answer + reset_offset;

    while (now < reset_cycle) {
        answered |= dut->read_valid;
        cycle(Request());
    }
    answered |= dut->read_valid;
    assert_reset();
    for (int k = 0; k < reset_length; k++)
        cycle(Request());
    release_reset();

    // read back in the first cycle out of reset
    last_lane[0] = last_lane[1] = last_read = last_subtract = -100;
    Request read;
    read.read = true;
    read.read_rule = clear_rule;
    read.read_word = word;
    returned.clear();
    cycle(read);
    idle(10);
    check(returned.size() == 1, "clear case: the read after the reset never answered");
    if (returned.size() != 1)
        return;
    uint32_t value = returned.back().value;
    uint32_t kept_hits = same_rule ? hit_sum : 0u;
    clear_cases++;
    clear_answered += answered;
    if (answered)
        check(value <= kept_hits,
              "clear of rule %d word %d answered, reset in answer cycle %+d: reads %u, the subtraction of %u "
              "was lost", clear_rule, word, reset_offset, value, start_value);
    else
        check(value >= start_value && value - start_value <= kept_hits,
              "clear of rule %d word %d not answered, reset in answer cycle %+d: reads %u, the subtraction of %u "
              "took effect", clear_rule, word, reset_offset, value, start_value);
}

void clear_cases_all()
{
    const int lane_masks[] = {0, 1, 2, 4, 8, 9};
    for (int lane0 : lane_masks)
        for (int lane1 : lane_masks)
            for (int same_rule = 0; same_rule < 2; same_rule++)
                for (int word = 0; word < 2; word++)
                    for (int reset_offset = -2; reset_offset <= 3; reset_offset++) {
                        const int lane_cycles[2] = {lane0, lane1};
                        clear_case(lane_cycles, same_rule, word, reset_offset, 1 + (int)random_below(2));
                    }
    check(clear_answered > 0 && clear_answered < clear_cases, "clear cases: %ld of %ld answered before the reset",
          clear_answered, clear_cases);
}

struct Pattern {
    std::string name;
    std::vector<std::string> cycles;
};

// the worst arrival patterns of the queue search, with requests on two rules
int worst_lost = 0;

void replay(const Pattern &pattern, bool reset_last)
{
    int rules[2] = {(int)random_below(RULES), (int)random_below(RULES)};
    // the search asserts its reset at the start of the last cycle, which a reset acting on
    // edges does when it is asserted in the cycle before
    long lost_before = changes_lost;
    for (size_t i = 0; i < pattern.cycles.size(); i++) {
        const std::string &bits = pattern.cycles[i];
        if (reset_last && i + 1 == pattern.cycles.size()) {
            if (i == 0)
                assert_reset();
            cycle(Request());
            release_reset();
            if (changes_lost - lost_before > worst_lost)
                worst_lost = (int)(changes_lost - lost_before);
            return;
        }
        Request request;
        for (int lane = 0; lane < 2; lane++)
            if (bits[lane] == '1') {
                request.lane[lane] = true;
                request.lane_rule[lane] = rules[random_below(2)];
                request.lane_length[lane] = random_length();
            }
        if (bits[2] == '1') {
            request.subtract = true;
            request.subtract_rule = rules[random_below(2)];
            request.subtract_word = (int)random_below(2);
            request.amount = (uint32_t)random_below(3000);
        }
        if (bits[3] == '1') {
            request.read = true;
            request.read_rule = rules[random_below(2)];
            request.read_word = (int)random_below(2);
        }
        if (reset_last && i + 2 == pattern.cycles.size()) {
            lost_before = changes_lost;
            assert_reset(request);
        } else
            cycle(request);
    }
}

} // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    const char *worst_path = Verilated::commandArgsPlusMatch("worst=");
    if (!worst_path || !*worst_path) {
        std::fprintf(stderr, "FAIL: no +worst=<file> of the queue search\n");
        return 1;
    }
    std::ifstream worst_file(std::string(worst_path).substr(std::strlen("+worst=")));
    if (!worst_file) {
        std::fprintf(stderr, "FAIL: cannot read %s\n", worst_path);
        return 1;
    }
    int bound_queue = -1, bound_latency = -1, bound_writeback = -1, bound_lost = -1;
    std::vector<Pattern> patterns;
    std::string line;
    while (std::getline(worst_file, line)) {
        std::istringstream words(line);
        std::string name;
        words >> name;
        if (name == "bound") {
            words >> bound_queue >> bound_latency >> bound_writeback >> bound_lost;
            continue;
        }
        Pattern pattern{name, {}};
        std::string bits;
        while (words >> bits) {
            if (bits.size() != 4 || bits.find_first_not_of("01") != std::string::npos) {
                std::fprintf(stderr, "FAIL: unparsed pattern line '%s'\n", line.c_str());
                return 1;
            }
            pattern.cycles.push_back(bits);
        }
        patterns.push_back(pattern);
    }
    if (bound_queue < 1 || patterns.size() != 4) {
        std::fprintf(stderr, "FAIL: the worst-case file has no bound line or not four patterns\n");
        return 1;
    }

    dut = new Vrule_stats;
    dut->clk = 0;
    dut->reset = 1;
    dut->eval();
    in_reset = true;
    for (int i = 0; i < 3; i++)
        edge();
    release_reset();

    phase = "first cycle after power-on reset";
    {
        Request request;
        request.read = true;
        request.read_rule = 2047;
        request.lane[0] = true;
        request.lane_rule[0] = 2047;
        request.lane_length[0] = 1526;
        cycle(request);
        idle(12);
    }

    phase = "clear with lane hits, core reset around its answer";
    clear_cases_all();

    phase = "worst patterns";
    for (int round = 0; round < 200; round++)
        for (const Pattern &pattern : patterns) {
            idle(HOST_GAP + 2);
            replay(pattern, pattern.name == "lost");
        }
    idle(12);
    check(max_queue == bound_queue, "worst patterns reached %d bundles, the search %d", max_queue, bound_queue);
    check(max_latency == bound_latency, "worst patterns reached read latency %d, the search %d", max_latency,
          bound_latency);
    check(max_writeback == bound_writeback, "worst patterns wrote back after %d cycles, the search %d", max_writeback,
          bound_writeback);
    check(worst_lost == bound_lost, "the worst reset lost %d changes, the search %d", worst_lost, bound_lost);

    phase = "few rules, full rate";
    Traffic hot;
    hot.rules = {3, 4, 1000, 2047};
    run(hot, 300000);

    phase = "few rules, full rate, core resets";
    run(hot, 300000, 3000);

    phase = "every rule";
    Traffic wide;
    wide.lane_rate = 0.6;
    wide.read_rate = 0.5;
    wide.subtract_rate = 0.5;
    run(wide, 200000, 20000);

    phase = "sweep";
    sweep();

    // a subtraction larger than the count leaves it just below 2^32, and the lanes carry it past
    phase = "packet and byte wrap";
    {
        const int rules[2] = {77, 1500};
        for (int rule : rules)
            for (int word = 0; word < 2; word++) {
                Request request;
                request.subtract = true;
                request.subtract_rule = rule;
                request.subtract_word = word;
                request.amount = counts[rule][word] + 40u + 2000u * (uint32_t)word;
                cycle(request);
                idle(HOST_GAP - 1);
            }
        Traffic wrap;
        wrap.rules = {77, 1500};
        wrap.same_rule = 0.5;
        wrap.clear_share = 1.0;
        run(wrap, 3000, 0);
        check(wrapped_packets && wrapped_bytes, "no count wrapped: packets %d bytes %d", wrapped_packets,
              wrapped_bytes);
    }

    // both lanes at full rate with 1526-byte frames on one rule carry its bytes past 2^32 by increments alone
    phase = "long byte run";
    {
        const int rule = 901;
        uint32_t start = counts[rule][1];
        bool passed = false;
        Traffic run_1526;
        run_1526.rules = {rule};
        run_1526.same_rule = 1.0;
        run_1526.fixed_length = 1526;
        run_1526.subtract_rate = 0.0;
        run_1526.read_rate = 0.05;
        uint64_t added = 0;
        while (added < (1ull << 32) + 100000) {
            uint32_t before = counts[rule][1];
            cycle(run_1526.next());
            added += (uint32_t)(counts[rule][1] - before);
            long_run_frames += (counts[rule][1] - before) / 1526;
            passed |= counts[rule][1] < before;
        }
        check(passed && counts[rule][1] != start, "the byte count of rule %d did not pass 2^32", rule);
    }

    phase = "final sweep";
    idle(12);
    sweep();
    check(expected.empty(), "%zu reads never answered", expected.size());
    check(max_queue <= bound_queue && max_latency <= bound_latency && max_writeback <= bound_writeback,
          "random traffic went past the search: %d bundles, latency %d, write-back %d", max_queue, max_latency,
          max_writeback);

    std::printf("rule_stats: %ld cycles, %ld updates taken, %ld lost in %ld core resets, %ld reads checked, "
                "worst queue %d bundles (depth %d), worst read latency %d (limit %d), write-back within %d cycles, "
                "%ld frames of 1526 bytes in the long run, %ld clears with a reset around their answer (%ld answered), "
                "%ld checks, %ld failed\n",
                (long)now, updates_taken, updates_lost, resets, reads_checked, max_queue, QUEUE_DEPTH, max_latency,
                READ_LIMIT, max_writeback, long_run_frames, clear_cases, clear_answered, checks, failures);
    delete dut;
    return failures ? 1 : 0;
}
