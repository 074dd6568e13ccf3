#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "Vhost_unit.h"
#include "verilated.h"

#ifndef CORE_CLK_KHZ
#error "CORE_CLK_KHZ, the core clock of the image in kHz, is not defined"
#endif

namespace {

Vhost_unit *dut;
std::mt19937 rng(7);

uint64_t now_ps = 0;
const uint64_t CORE_HALF_PS = (1000000000ull / CORE_CLK_KHZ + 1) / 2;
uint64_t next_core_edge = CORE_HALF_PS;
uint64_t core_cycles = 0;

int failures = 0;
int checks = 0;
std::string scenario;

void check(bool condition, const char *format, ...) __attribute__((format(printf, 2, 3)));

void check(bool condition, const char *format, ...)
{
    checks++;
    if (condition)
        return;
    failures++;
    if (failures > 40)
        return;
    va_list args;
    va_start(args, format);
    std::fprintf(stderr, "FAIL [%s] t=%llu ns: ", scenario.c_str(), (unsigned long long)(now_ps / 1000));
    std::vfprintf(stderr, format, args);
    std::fprintf(stderr, "\n");
    va_end(args);
}

// table write port as seen after each rising edge
struct Record {
    int table;
    int index;
    int bank;
    std::vector<uint32_t> bits;
};
std::vector<Record> records;

enum { TABLE_NODE, TABLE_PROFILE, TABLE_ACTION, TABLE_ENTRY };

template <typename T> std::vector<uint32_t> words_of(const T &wide, int count)
{
    std::vector<uint32_t> out(count);
    for (int i = 0; i < count; i++)
        out[i] = wide[i];
    return out;
}

// counter and rule bumps driven by the bench, counted per stand-in counter
long bumps[8][16];
long rule_packet_bumps[2048];
long rule_byte_bumps[2048];

// rule_stats as the Rule statistics chapter orders and times it. a bundle
// issues subtraction, lane 0, lane 1, read, one request per cycle, a change is
// written back at the edge that ends the second cycle after its issue, and a
// core reset loses every change not yet written back and every answer not yet
// given
struct StatisticsModel {
    enum { HIT, SUBTRACT, READ };
    struct Request {
        int kind;
        int rule;
        int word;
        uint32_t packets;
        uint32_t bytes;
        int subtraction;
        uint64_t presented;
        uint64_t issued;
        int tag;
    };
    // tag of the last subtraction written back, kept through every reset as in the unit
    int written_tag = 0;
    std::deque<std::vector<Request>> queue;
    std::vector<Request> pending;
    uint32_t counts[2048][2];
    uint32_t hits[2048][2];

    struct Subtraction {
        int rule;
        int word;
        uint64_t presented;
        uint64_t written;
        uint64_t lost;
    };
    std::vector<Subtraction> subtractions;

    struct Answer {
        uint64_t presented;
        uint64_t cycle;
    };
    std::vector<Answer> answers;

    struct Loss {
        int kind;
        uint64_t presented;
    };
    std::vector<Loss> losses;

    void clear()
    {
        queue.clear();
        pending.clear();
        std::memset(counts, 0, sizeof counts);
        std::memset(hits, 0, sizeof hits);
        subtractions.clear();
        answers.clear();
        losses.clear();
    }

    void write_back(const Request &request, uint64_t cycle)
    {
        counts[request.rule][0] += request.packets;
        counts[request.rule][1] += request.bytes;
        if (request.kind == HIT) {
            hits[request.rule][0] += request.packets;
            hits[request.rule][1] += request.bytes;
        }
        if (request.kind == SUBTRACT) {
            subtractions[request.subtraction].written = cycle;
            if (request.tag >= 0)
                written_tag = request.tag;
        }
    }

    void lose(const Request &request, uint64_t cycle)
    {
        if (request.kind == READ)
            return;
        losses.push_back({request.kind, request.presented});
        if (request.kind == SUBTRACT)
            subtractions[request.subtraction].lost = cycle;
    }

    // The unit takes the core reset on clock edges, two or three cycles after it asserts. In a
    // cycle with its reset asserted the write-backs and the answer at the edge that ends the
    // cycle still happen, and everything else is lost.
    void step(uint64_t cycle)
    {
        if (dut->statistics_in_reset) {
            while (!pending.empty() && pending.front().issued + 2 == cycle) {
                write_back(pending.front(), cycle);
                pending.erase(pending.begin());
            }
            size_t losses_before = losses.size();
            for (const Request &request : pending)
                lose(request, cycle);
            for (const auto &bundle : queue)
                for (const Request &request : bundle)
                    lose(request, cycle);
            pending.clear();
            queue.clear();
            while (!answers.empty() && answers.back().cycle > cycle)
                answers.pop_back();

            // the changes a reset may lose
            size_t count = losses.size() - losses_before;
            check(count <= 4, "a core reset in cycle %llu lost %zu changes, at most 4 allowed",
                  (unsigned long long)cycle, count);
            for (size_t i = losses_before; i < losses.size(); i++)
                check(losses[i].presented + 5 >= cycle && losses[i].presented < cycle,
                      "a core reset in cycle %llu lost a change presented in cycle %llu, outside the five cycles "
                      "before it",
                      (unsigned long long)cycle, (unsigned long long)losses[i].presented);
            return;
        }

        if (!queue.empty()) {
            Request request = queue.front().front();
            queue.front().erase(queue.front().begin());
            if (queue.front().empty())
                queue.pop_front();
            request.issued = cycle;
            // a clear sent again after a reset with the tag of the last one written is not subtracted twice
            if (request.kind == SUBTRACT && request.tag == written_tag) {
                request.packets = 0;
                request.bytes = 0;
                request.tag = -1;
            }
            if (request.kind == READ)
                answers.push_back({request.presented, cycle + 3});
            else
                pending.push_back(request);
        }
        while (!pending.empty() && pending.front().issued + 2 == cycle) {
            write_back(pending.front(), cycle);
            pending.erase(pending.begin());
        }

        std::vector<Request> bundle;
        if (dut->statistics_subtract) {
            int word = dut->statistics_subtract_word;
            uint32_t negated = 0u - uint32_t(dut->statistics_subtract_amount);
            bundle.push_back({SUBTRACT, dut->statistics_subtract_rule, word, word ? 0u : negated, word ? negated : 0u,
                              int(subtractions.size()), cycle, 0, int(dut->statistics_subtract_tag)});
            subtractions.push_back({dut->statistics_subtract_rule, word, cycle, 0, 0});
        }
        for (int lane = 0; lane < 2; lane++)
            if (dut->lane_hit >> lane & 1)
                bundle.push_back({HIT, int(dut->lane_hit_rule >> (11 * lane) & 0x7FF), 0, 1,
                                  uint32_t(dut->lane_hit_length >> (11 * lane) & 0x7FF), -1, cycle, 0, -1});
        if (dut->statistics_read_request)
            bundle.push_back({READ, 0, 0, 0, 0, -1, cycle, 0, -1});
        if (!bundle.empty())
            queue.push_back(bundle);
    }
} statistics_model;

// called after every rising core edge, before a scheduled reset is applied
std::function<void()> on_cycle;

void before_rise()
{
    if (dut->bump)
        bumps[dut->bump_port][dut->bump_index]++;
    if (dut->rule_bump) {
        rule_packet_bumps[dut->rule_bump_rule]++;
        rule_byte_bumps[dut->rule_bump_rule] += dut->rule_bump_length;
    }
    if (dut->use_rule_stats)
        statistics_model.step(core_cycles);
}

// ring_read_written pulses seen, and cycles in which one was high twice running
int ring_read_pulses = 0;
int ring_read_wide = 0;
bool ring_read_last = false;

void after_rise()
{
    core_cycles++;
    ring_read_pulses += dut->ring_read_written && !ring_read_last;
    ring_read_wide += dut->ring_read_written && ring_read_last;
    ring_read_last = dut->ring_read_written;
    int bank = dut->write_bank;
    if (dut->node_write)
        records.push_back({TABLE_NODE, dut->node_index, bank, words_of(dut->node_record, 11)});
    if (dut->profile_write)
        records.push_back({TABLE_PROFILE, dut->profile_index, bank, words_of(dut->profile_record, 5)});
    if (dut->action_write)
        records.push_back({TABLE_ACTION, dut->action_index, bank, {uint32_t(dut->action_record)}});
    if (dut->entry_write)
        records.push_back({TABLE_ENTRY, dut->entry_index, bank, words_of(dut->entry_record, 3)});
    if (on_cycle)
        on_cycle();
}

bool core_level = false;

// a core reset placed at given core cycles, asserted just after a rising edge
uint64_t reset_from = 0;
uint64_t reset_until = 0;

void scheduled_reset()
{
    if (reset_until == 0)
        return;
    if (core_cycles == reset_from)
        dut->core_reset = 1;
    if (core_cycles == reset_until) {
        dut->core_reset = 0;
        reset_until = 0;
    }
    dut->eval();
}

void advance(uint64_t t)
{
    while (next_core_edge <= t) {
        now_ps = next_core_edge;
        bool rising = !core_level;
        if (rising)
            before_rise();
        core_level = !core_level;
        dut->core_clk = core_level;
        dut->eval();
        if (rising) {
            after_rise();
            scheduled_reset();
        }
        next_core_edge += CORE_HALF_PS;
    }
    now_ps = t;
    dut->eval();
}

// returns just after the next rising core edge, where synchronous inputs may change
void next_rise()
{
    uint64_t edge = core_level ? next_core_edge + CORE_HALF_PS : next_core_edge;
    advance(edge);
}

void cycles(int count)
{
    for (int i = 0; i < count; i++)
        next_rise();
}

// the core answers a request by the fifth core edge after its toggle, where a register write has also taken
// effect and host_irq_n followed it. a check of the core side after a transaction waits for that edge, counted
// from the last sck edge, because the host's own time after its last clock spans fewer core cycles at a slower
// core clock
const int ANSWER_CYCLES = 5;
uint64_t last_sck_cycle = 0;

void await_answer()
{
    while (core_cycles < last_sck_cycle + ANSWER_CYCLES)
        next_rise();
    check(dut->acknowledge_toggle == dut->request_toggle, "request of the last transaction not answered %d core "
          "cycles after its last clock", ANSWER_CYCLES);
}

// qspi host, mode 0, quad on every phase
struct Host {
    uint64_t half_ps = 10000;
    uint64_t deselect_ps = 40000;
    int abort_after = -1;
    bool abort_high = false;
    int idle_clocks = 0;
    std::function<void(int)> before_edge;
    std::function<void(int)> after_edge;
} host;

const int NOT_DRIVEN = -1;

// request toggle before the latest rising sck edge, to tell whether that edge issued a request
int toggle_before_edge = 0;

// runs one transaction, returns the nibble sampled from the device at every rising edge
std::vector<int> transact(const std::vector<int> &drive, int total)
{
    std::vector<int> sampled;
    dut->cs_n = 0;
    advance(now_ps + host.half_ps);

    int limit = host.abort_after >= 0 && host.abort_after < total ? host.abort_after : total;
    bool aborted = limit < total;
    for (int k = 1; k <= limit; k++) {
        int nibble = k <= int(drive.size()) ? drive[k - 1] : NOT_DRIVEN;
        dut->io_in = nibble >= 0 ? nibble : (rng() & 0xF);
        advance(now_ps + host.half_ps);
        if (host.before_edge)
            host.before_edge(k);
        check(dut->io_release == 0 || dut->io_release == 0xF, "lines released apart at clock %d: %x", k,
              dut->io_release);
        check(!(nibble >= 0 && dut->io_release != 0xF), "bus conflict at clock %d", k);
        sampled.push_back(dut->io_release == 0 ? int(dut->io_out) : NOT_DRIVEN);
        toggle_before_edge = dut->request_toggle;
        dut->sck = 1;
        advance(now_ps + 1);
        last_sck_cycle = core_cycles;
        if (host.after_edge)
            host.after_edge(k);
        if (k == limit && aborted && host.abort_high)
            break;
        advance(now_ps + host.half_ps - 1);
        dut->sck = 0;
        advance(now_ps + 1);
    }

    dut->cs_n = 1;
    advance(now_ps + 1);
    check(dut->io_release == 0xF, "a line still driven after chip select rose");
    advance(now_ps + host.half_ps / 2);
    dut->sck = 0;
    dut->io_in = rng() & 0xF;

    // clocks meant for another device on a shared bus
    for (int i = 0; i < host.idle_clocks; i++) {
        advance(now_ps + host.half_ps);
        dut->sck = 1;
        advance(now_ps + 1);
        last_sck_cycle = core_cycles;
        advance(now_ps + host.half_ps - 1);
        dut->sck = 0;
        check(dut->io_release == 0xF, "a line driven by a clock with chip select high");
    }
    advance(now_ps + (aborted ? host.half_ps : host.deselect_ps));
    host.abort_after = -1;
    host.before_edge = nullptr;
    host.after_edge = nullptr;
    return sampled;
}

void push(std::vector<int> &nibbles, uint32_t value, int count)
{
    for (int i = count - 1; i >= 0; i--)
        nibbles.push_back((value >> (4 * i)) & 0xF);
}

void write_burst(int command, uint32_t address, const std::vector<uint32_t> &words)
{
    std::vector<int> nibbles;
    push(nibbles, command, 2);
    push(nibbles, address, 6);
    for (uint32_t word : words)
        push(nibbles, word, 8);
    transact(nibbles, int(nibbles.size()));
}

void reg_write(uint32_t address, uint32_t value) { write_burst(0x02, address, {value}); }
void table_write(uint32_t address, const std::vector<uint32_t> &words) { write_burst(0x12, address, words); }

struct Reply {
    int status = NOT_DRIVEN;
    std::vector<int> statuses;
    std::vector<uint32_t> words;
    bool driven = true;
    bool ready(size_t word) const { return word < statuses.size() && statuses[word] == 0x01; }
};

const int STATUS_CODES[] = {0x01, 0x02, 0x04, 0x08};

Reply read_burst(int command, uint32_t address, int count)
{
    std::vector<int> nibbles;
    push(nibbles, command, 2);
    push(nibbles, address, 6);
    std::vector<int> sampled = transact(nibbles, 8 + 16 + 10 * count);

    Reply reply;
    for (size_t k = 0; k < sampled.size(); k++) {
        bool expect_driven = k >= 24;
        if ((sampled[k] != NOT_DRIVEN) != expect_driven)
            reply.driven = false;
    }
    check(reply.driven, "lines driven wrongly in a read at 0x%06x", address);

    // every word behind its own status byte, a flagged word is zero and every
    // later word of the burst repeats its status
    for (int w = 0; 24 + 10 * (w + 1) <= int(sampled.size()); w++) {
        int at = 24 + 10 * w;
        int status = (sampled[at] & 0xF) << 4 | (sampled[at + 1] & 0xF);
        uint32_t word = 0;
        for (int n = 0; n < 8; n++)
            word = word << 4 | (sampled[at + 2 + n] & 0xF);
        reply.statuses.push_back(status);
        reply.words.push_back(word);
        check(std::count(std::begin(STATUS_CODES), std::end(STATUS_CODES), status) == 1,
              "word %d of a read at 0x%06x has status 0x%02x", w, address, status);
        check(status == 0x01 || word == 0, "word %d of a read at 0x%06x flagged 0x%02x carries 0x%08x", w, address,
              status, word);
        check(w == 0 || reply.statuses[w - 1] == 0x01 || status == reply.statuses[w - 1],
              "word %d of a read at 0x%06x has status 0x%02x after a flagged word 0x%02x", w, address, status,
              reply.statuses[w - 1]);
    }
    if (sampled.size() >= 26 && sampled[24] >= 0 && sampled[25] >= 0)
        reply.status = sampled[24] << 4 | sampled[25];
    return reply;
}

uint32_t reg_read(uint32_t address)
{
    Reply reply = read_burst(0x0B, address, 1);
    check(reply.status == 0x01, "read of 0x%06x gave status 0x%02x", address, reply.status);
    return reply.words.empty() ? 0xBAD0BAD0u : reply.words[0];
}

void expect_reg(uint32_t address, uint32_t expected, const char *what)
{
    uint32_t value = reg_read(address);
    check(value == expected, "%s: 0x%06x read 0x%08x, expected 0x%08x", what, address, value, expected);
}

// register map
const uint32_t REG_ID = 0x000, REG_VERSION = 0x004, REG_STATUS = 0x008, REG_STATUS_CLEAR = 0x00C,
               REG_COMMIT = 0x010, REG_IRQ_ENABLE = 0x014, REG_SNAP_LENGTH = 0x018, REG_TIME = 0x020,
               REG_ECC_CORRECTED = 0x024, REG_ECC_DOUBLE = 0x028, REG_CAPTURE_DROPS = 0x030,
               REG_RING_WRITE = 0x034, REG_RING_READ = 0x038, REG_MDIO_COMMAND = 0x040, REG_MDIO_STATUS = 0x044;

enum {
    ST_ACTIVE = 1 << 0, ST_VALID = 1 << 1, ST_SWAP = 1 << 2, ST_WRITE_REFUSED = 1 << 3,
    ST_COMMIT_REFUSED = 1 << 4, ST_FAILED = 1 << 5, ST_ECC_DOUBLE = 1 << 6, ST_ECC_SINGLE = 1 << 7,
    ST_RING_FLUSHED = 1 << 8, ST_CAPTURE_DROP = 1 << 9
};

uint32_t seed(int port, int index) { return 0x10000000u * port + 0x00100000u * index + 0x501; }
uint32_t plain_counter(int port, int index) { return 0x100 + 0x40 * port + 4 * index; }
uint32_t clear_counter(int port, int index) { return 0x800 + 0x40 * port + 4 * index; }

void power_on()
{
    // The handshake outlasts the power-on reset, so a request still in flight would be answered
    // failed after it. A scenario starts as after configuration, with the channel idle.
    for (int k = 0; k < 64 && dut->request_toggle != dut->acknowledge_toggle; k++)
        cycles(1);

    // The host's select rises out of its own power-up. The release registers start released in
    // the device, and in the model only at that edge.
    dut->cs_n = 0;
    advance(now_ps + 1);
    dut->power_on_reset = 1;
    dut->core_reset = 1;
    dut->cs_n = 1;
    dut->sck = 0;
    dut->bump = 0;
    dut->lane0_bank_busy = 0;
    dut->lane1_bank_busy = 0;
    dut->ecc_corrected = 0;
    dut->ecc_double = 0;
    dut->capture_drop = 0;
    dut->ring_flushed = 0;
    dut->capture_drops = 0;
    dut->ring_write = 0;
    dut->rule_bump = 0;
    dut->statistics_delay = 8;
    dut->use_rule_stats = 0;
    dut->lane_hit = 0;
    dut->phy_int_n = 3;
    dut->capture_limit = 0;
    advance(now_ps + 1);
    cycles(5);
    dut->power_on_reset = 0;
    dut->core_reset = 0;
    advance(now_ps + 1);
    std::memset(bumps, 0, sizeof bumps);
    std::memset(rule_packet_bumps, 0, sizeof rule_packet_bumps);
    std::memset(rule_byte_bumps, 0, sizeof rule_byte_bumps);
    records.clear();
    on_cycle = nullptr;
    statistics_model.clear();
    cycles(4);
}

// a core reset between transactions, with no request in flight
void core_reset_assert()
{
    await_answer();
    dut->core_reset = 1;
    advance(now_ps + 1);
}

void core_reset_for(int count)
{
    core_reset_assert();
    cycles(count);
    dut->core_reset = 0;
    advance(now_ps + 1);
}

// expected records, packed as the parser lane and table write port sections give them
struct Bits {
    std::vector<uint32_t> words;
    explicit Bits(int width) : words((width + 31) / 32, 0) {}
    void put(int low, int width, uint32_t value)
    {
        for (int i = 0; i < width; i++)
            if (value >> i & 1)
                words[(low + i) / 32] |= 1u << ((low + i) % 32);
    }
};

uint32_t field(uint32_t word, int high, int low) { return (word >> low) & ((1ull << (high - low + 1)) - 1); }

std::vector<uint32_t> node_expected(const std::vector<uint32_t> &w)
{
    Bits bits(323);
    bits.put(0, 16, field(w[0], 15, 0));
    bits.put(16, 7, field(w[0], 22, 16));
    bits.put(23, 1, field(w[0], 31, 31));
    bits.put(24, 6, field(w[0], 29, 24));
    bits.put(30, 8, field(w[1], 7, 0));
    bits.put(38, 8, field(w[1], 15, 8));
    bits.put(46, 3, field(w[1], 18, 16));
    bits.put(49, 2, field(w[1], 21, 20));
    bits.put(51, 8, field(w[1], 31, 24));
    bits.put(59, 8, field(w[2], 7, 0));
    bits.put(67, 8, field(w[2], 15, 8));
    for (int i = 0; i < 8; i++) {
        uint32_t t = w[8 + i];
        bits.put(75 + 23 * i, 16, field(t, 15, 0));
        bits.put(75 + 23 * i + 16, 6, field(t, 21, 16));
        bits.put(75 + 23 * i + 22, 1, field(t, 31, 31));
    }
    for (int j = 0; j < 4; j++) {
        uint32_t d = w[4 + j];
        bits.put(259 + 16 * j, 8, field(d, 7, 0));
        bits.put(259 + 16 * j + 8, 5, field(d, 20, 16));
        bits.put(259 + 16 * j + 13, 2, field(d, 25, 24));
        bits.put(259 + 16 * j + 15, 1, field(d, 31, 31));
    }
    return bits.words;
}

std::vector<uint32_t> random_words(int count)
{
    std::vector<uint32_t> out(count);
    for (auto &word : out)
        word = rng();
    return out;
}

void expect_record(size_t position, int table, int index, int bank, const std::vector<uint32_t> &bits)
{
    if (position >= records.size()) {
        check(false, "record %zu (table %d index %d) missing", position, table, index);
        return;
    }
    const Record &record = records[position];
    check(record.table == table && record.index == index && record.bank == bank && record.bits == bits,
          "record %zu is table %d index %d bank %d, expected table %d index %d bank %d%s", position,
          record.table, record.index, record.bank, table, index, bank,
          record.bits == bits ? "" : ", contents differ");
}

// waits for the swap to end, with a bound
void settle_swap()
{
    for (int i = 0; i < 50 && (reg_read(REG_STATUS) & ST_SWAP); i++)
        ;
}

// scenarios

void scenario_registers()
{
    power_on();
    expect_reg(REG_ID, 0x44495046, "ID");
    expect_reg(REG_VERSION, 0x00010000, "VERSION");
    expect_reg(REG_STATUS, 0, "STATUS after power-on");

    reg_write(REG_IRQ_ENABLE, 0xFFFFFFFF);
    expect_reg(REG_IRQ_ENABLE, 0x3FF, "IRQ_ENABLE width");
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_SNAP_LENGTH, 0xFFFFFFFF);
    expect_reg(REG_SNAP_LENGTH, 0x1FF, "SNAP_LENGTH width");
    reg_write(REG_SNAP_LENGTH, 0x100);
    expect_reg(REG_SNAP_LENGTH, 0x100, "SNAP_LENGTH");
    check(dut->snap_length == 0x100, "snap_length output %x", dut->snap_length);
    reg_write(REG_RING_READ, 0xDEADBEEF);
    expect_reg(REG_RING_READ, 0xDEADBEEF, "RING_READ");
    check(dut->ring_read == 0xDEADBEEF, "ring_read output %08x", dut->ring_read);
    dut->capture_drops = 0x12345678;
    dut->ring_write = 0x0BADCAFE;
    expect_reg(REG_CAPTURE_DROPS, 0x12345678, "CAPTURE_DROPS");
    expect_reg(REG_RING_WRITE, 0x0BADCAFE, "RING_WRITE");
    expect_reg(REG_COMMIT, 0, "COMMIT reads zero");
    expect_reg(REG_STATUS_CLEAR, 0, "STATUS_CLEAR reads zero");

    // write burst across two registers
    write_burst(0x02, REG_IRQ_ENABLE, {0x2AA, 0x0C8});
    expect_reg(REG_IRQ_ENABLE, 0x2AA, "IRQ_ENABLE from burst");
    expect_reg(REG_SNAP_LENGTH, 0x0C8, "SNAP_LENGTH from burst");
    reg_write(REG_IRQ_ENABLE, 0);

    // read-only and unlisted addresses
    for (uint32_t address : {REG_ID, REG_VERSION, REG_STATUS, REG_TIME, REG_ECC_CORRECTED, REG_ECC_DOUBLE,
                             REG_CAPTURE_DROPS, REG_RING_WRITE, REG_MDIO_STATUS, 0x01Cu, 0x02Cu, 0x03Cu,
                             0x048u, 0x0FCu, 0x104u, 0x804u, 0x134u, 0x9FCu, 0xA00u, 0x7FCu, 0x016u, 0x100014u,
                             0x200000u, 0x200004u, 0x300000u, 0x203FFCu, 0x204000u, 0xFFFFFCu})
        reg_write(address, 0x5A5A5A5A);
    expect_reg(REG_ID, 0x44495046, "ID after write");
    expect_reg(REG_VERSION, 0x00010000, "VERSION after write");
    expect_reg(REG_STATUS, 0, "STATUS after write");
    expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after unlisted writes");
    expect_reg(REG_SNAP_LENGTH, 0x0C8, "SNAP_LENGTH after unlisted writes");
    expect_reg(REG_RING_READ, 0xDEADBEEF, "RING_READ after unlisted writes");
    expect_reg(REG_CAPTURE_DROPS, 0x12345678, "CAPTURE_DROPS after write");
    expect_reg(REG_ECC_CORRECTED, 0, "ECC_CORRECTED after write");
    check(reg_read(REG_TIME) != 0x5A5A5A5A, "TIME took a write");
    check(reg_read(plain_counter(0, 1)) == seed(0, 1), "port counter took a write");
    check(dut->statistics_subtracts == 0 && dut->mdio_starts == 0, "a write to a read-only address reached a unit");
    for (uint32_t address : {0x01Cu, 0x02Cu, 0x03Cu, 0x048u, 0x0FCu, 0x7FCu, 0xA00u, 0x016u, 0x001u,
                             REG_MDIO_COMMAND, 0x100014u, 0x204000u, 0x204004u, 0x3FFFFCu, 0x304000u, 0x2FFFF8u,
                             0x400000u, 0x200002u, 0xFFFFFCu})
        expect_reg(address, 0, "unlisted address");


    // time
    uint64_t before_cycles = core_cycles;
    uint32_t first = reg_read(REG_TIME);
    uint32_t second = reg_read(REG_TIME);
    uint64_t elapsed = core_cycles - before_cycles;
    check(second - first > 0 && second - first <= elapsed, "TIME moved %u in %llu cycles", second - first,
          (unsigned long long)elapsed);
    check(dut->time_count - second < 200, "time_count output %u against TIME %u", dut->time_count, second);

    // ecc counters and sticky bits, with a pulse from both classifiers in one cycle
    next_rise();
    for (int pattern : {1, 3, 2, 1}) {
        dut->ecc_corrected = pattern;
        next_rise();
    }
    dut->ecc_corrected = 0;
    dut->ecc_double = 2;
    next_rise();
    dut->ecc_double = 1;
    next_rise();
    dut->ecc_double = 0;
    next_rise();
    expect_reg(REG_ECC_CORRECTED, 5, "ECC_CORRECTED");
    expect_reg(REG_ECC_DOUBLE, 2, "ECC_DOUBLE");
    expect_reg(REG_STATUS, ST_ECC_SINGLE | ST_ECC_DOUBLE, "STATUS ecc bits");
    reg_write(REG_STATUS_CLEAR, ST_ECC_SINGLE);
    expect_reg(REG_STATUS, ST_ECC_DOUBLE, "STATUS_CLEAR one bit");
    dut->capture_drop = 1;
    next_rise();
    dut->capture_drop = 0;
    dut->ring_flushed = 1;
    next_rise();
    dut->ring_flushed = 0;
    expect_reg(REG_STATUS, ST_ECC_DOUBLE | ST_CAPTURE_DROP | ST_RING_FLUSHED, "STATUS capture bits");
    expect_reg(REG_RING_READ, 0, "RING_READ after the ring was flushed");

    // one ring_read_written pulse at each write, also of an unchanged value
    ring_read_pulses = ring_read_wide = 0;
    reg_write(REG_RING_READ, 0);
    write_burst(0x02, REG_RING_READ, {0x40, 0x0BADF00D});
    write_burst(0x02, REG_RING_READ, {0x40});
    cycles(4);
    check(ring_read_pulses == 3 && ring_read_wide == 0, "%d ring_read_written pulses, %d longer than a cycle, for three writes",
          ring_read_pulses, ring_read_wide);
    expect_reg(REG_RING_READ, 0x40, "RING_READ after writes of an unchanged value");
    reg_write(REG_RING_READ, 0xDEADBEEF);
    reg_write(REG_STATUS_CLEAR, 0xFFFFFFFF);
    expect_reg(REG_STATUS, 0, "STATUS_CLEAR all");

    // every register in one burst
    Reply all = read_burst(0x0B, 0x000, 16);
    check(all.status == 0x01 && all.words.size() == 16, "register burst status 0x%02x", all.status);
    if (all.words.size() == 16) {
        const uint32_t expected[16] = {0x44495046, 0x00010000, 0, 0, 0, 0, 0x0C8, 0,
                                       all.words[8], 5, 2, 0, 0x12345678, 0x0BADCAFE, 0xDEADBEEF, 0};
        for (int i = 0; i < 16; i++)
            check(all.words[i] == expected[i], "register burst word %d 0x%08x", i, all.words[i]);
    }

    // every port counter in bursts of one port, listed offsets from the stand-in
    for (int port = 0; port < 8; port++)
        for (uint32_t base : {0x100u, 0x800u}) {
            if (base == 0x800 && port != 7)
                continue;
            Reply reply = read_burst(0x0B, base + 0x40 * port, 16);
            check(reply.status == 0x01 && reply.words.size() == 16, "counter burst of port %d", port);
            for (int index = 0; index < 16 && index < int(reply.words.size()); index++) {
                uint32_t expected = index <= 12 ? seed(port, index) : 0;
                check(reply.words[index] == expected, "port %d counter %d (base 0x%x) read 0x%08x", port,
                      index, base, reply.words[index]);
            }
        }
    // the read-and-clear burst of port 7 cleared its twelve counters, not port_status
    for (int index = 0; index <= 12; index++)
        expect_reg(plain_counter(7, index), index == 12 ? seed(7, 12) : 0, "port 7 after read-and-clear");

    expect_reg(REG_MDIO_STATUS, 0x000C0000, "MDIO_STATUS after power-on");
    check(dut->capture_takes == 0 && dut->mdio_starts == 0,
          "a register access reached a unit");
}

void scenario_table()
{
    power_on();
    check(dut->write_bank == 1 && dut->active_bank == 0, "banks after power-on");

    size_t first = records.size();
    std::vector<uint32_t> node5 = random_words(16);
    table_write(0x0050, node5);
    std::vector<uint32_t> nodes = random_words(32);
    table_write(0x03E0, nodes);
    std::vector<uint32_t> profile = random_words(8);
    table_write(0x0418, profile);
    std::vector<uint32_t> actions = random_words(16);
    table_write(0x0420, actions);
    std::vector<uint32_t> entries = random_words(16);
    table_write(0x1000, std::vector<uint32_t>(entries.begin(), entries.begin() + 4));
    table_write(0x1FFC, std::vector<uint32_t>(entries.begin() + 4, entries.begin() + 12));
    table_write(0x2FFC, std::vector<uint32_t>(entries.begin() + 12, entries.end()));
    // words outside every table
    table_write(0x0430, random_words(4));
    table_write(0x0FFE, random_words(2));
    table_write(0x3000, random_words(4));
    table_write(0x103000, random_words(4));

    size_t position = first;
    expect_record(position++, TABLE_NODE, 5, 1, node_expected(node5));
    expect_record(position++, TABLE_NODE, 62, 1, node_expected(std::vector<uint32_t>(nodes.begin(), nodes.begin() + 16)));
    expect_record(position++, TABLE_NODE, 63, 1, node_expected(std::vector<uint32_t>(nodes.begin() + 16, nodes.end())));
    expect_record(position++, TABLE_PROFILE, 3, 1, std::vector<uint32_t>(profile.begin(), profile.begin() + 5));
    for (int i = 0; i < 16; i++)
        if (i < 4 || i >= 8)
            expect_record(position++, TABLE_ACTION, i, 1, {actions[i] & 0xF});
    const int entry_index[4] = {0, 1023, 1024, 2047};
    for (int e = 0; e < 4; e++)
        expect_record(position++, TABLE_ENTRY, entry_index[e], 1,
                      {entries[4 * e], entries[4 * e + 1], entries[4 * e + 2] & 0xFF});
    check(records.size() == position, "%zu records written, expected %zu", records.size() - first,
          position - first);

    // words left out of a record take the last words staged for its table, and
    // a record without its last word is not written
    std::vector<uint32_t> node9(nodes.begin() + 16, nodes.end());
    std::vector<uint32_t> tail = random_words(8);
    std::copy(tail.begin(), tail.end(), node9.begin() + 8);
    table_write(0x0098, tail);
    uint32_t check_word = rng();
    table_write(0x101E, {check_word});
    table_write(0x00A0, random_words(15));
    expect_record(position++, TABLE_NODE, 9, 1, node_expected(node9));
    expect_record(position++, TABLE_ENTRY, 7, 1, {entries[12], entries[13], check_word & 0xFF});
    check(records.size() == position, "a record without its last word was written");
    expect_reg(REG_STATUS, 0, "STATUS after table writes");
}

void scenario_commit()
{
    power_on();
    table_write(0x1000, {1, 2, 3, 0});
    reg_write(REG_COMMIT, 0);
    settle_swap();
    expect_reg(REG_STATUS, ST_ACTIVE | ST_VALID, "STATUS after first commit");
    check(dut->write_bank == 0 && dut->active_bank == 1 && dut->tables_valid, "write port banks after commit");

    size_t first = records.size();
    table_write(0x1004, {4, 5, 6, 0});
    expect_record(first, TABLE_ENTRY, 1, 0, {4, 5, 6});

    // old bank 1 held busy by lane 1, the new bank busy in lane 0 does not matter
    dut->lane1_bank_busy = 2;
    dut->lane0_bank_busy = 1;
    reg_write(REG_COMMIT, 0);
    for (int i = 0; i < 5; i++)
        expect_reg(REG_STATUS, ST_VALID | ST_SWAP, "STATUS during the swap");
    check(dut->active_bank == 0 && dut->write_bank == 1, "banks during the swap");
    dut->lane1_bank_busy = 0;
    next_rise();
    expect_reg(REG_STATUS, ST_VALID, "STATUS after the swap");
    dut->lane0_bank_busy = 0;

    // held by lane 0 alone
    dut->lane0_bank_busy = 1;
    reg_write(REG_COMMIT, 0);
    expect_reg(REG_STATUS, ST_ACTIVE | ST_VALID | ST_SWAP, "STATUS during the swap held by lane 0");
    dut->lane0_bank_busy = 2;
    next_rise();
    expect_reg(REG_STATUS, ST_ACTIVE | ST_VALID, "STATUS after the swap held by lane 0");
    dut->lane0_bank_busy = 0;
}

void scenario_swap_refuse()
{
    power_on();
    dut->lane0_bank_busy = 1;
    reg_write(REG_COMMIT, 0);
    expect_reg(REG_STATUS, ST_ACTIVE | ST_SWAP, "STATUS in the swap");

    size_t first = records.size();
    table_write(0x1010, {7, 8, 9, 0});
    check(records.size() == first, "a table write during the swap reached the write port");
    expect_reg(REG_STATUS, ST_ACTIVE | ST_SWAP | ST_WRITE_REFUSED, "STATUS after a refused write");
    reg_write(REG_COMMIT, 0);
    expect_reg(REG_STATUS, ST_ACTIVE | ST_SWAP | ST_WRITE_REFUSED | ST_COMMIT_REFUSED,
               "STATUS after a refused commit");

    dut->lane0_bank_busy = 0;
    next_rise();
    expect_reg(REG_STATUS, ST_ACTIVE | ST_VALID | ST_WRITE_REFUSED | ST_COMMIT_REFUSED, "STATUS after the swap");

    // write_refused alone still refuses a commit
    reg_write(REG_STATUS_CLEAR, ST_COMMIT_REFUSED);
    reg_write(REG_COMMIT, 0);
    expect_reg(REG_STATUS, ST_ACTIVE | ST_VALID | ST_WRITE_REFUSED | ST_COMMIT_REFUSED,
               "STATUS after a commit with write_refused");
    reg_write(REG_STATUS_CLEAR, ST_WRITE_REFUSED | ST_COMMIT_REFUSED);
    table_write(0x1010, {7, 8, 9, 0});
    expect_record(first, TABLE_ENTRY, 4, 0, {7, 8, 9});
    reg_write(REG_COMMIT, 0);
    settle_swap();
    expect_reg(REG_STATUS, ST_VALID, "STATUS after the accepted commit");
}

// a write cut at every clock, each followed at once by a checked access
void scenario_qspi_abort()
{
    power_on();
    reg_write(REG_IRQ_ENABLE, 0x0A5);
    reg_write(REG_SNAP_LENGTH, 0x011);
    int pass = 0;
    for (bool high : {false, true}) {
        for (int k = 1; k <= 15; k++) {
            host.abort_after = k;
            host.abort_high = high;
            reg_write(REG_IRQ_ENABLE, 0x35A);
            expect_reg(REG_IRQ_ENABLE, 0x0A5, "IRQ_ENABLE after an aborted write");
        }
        for (int k = 1; k <= 23; k++) {
            host.abort_after = k;
            host.abort_high = high;
            write_burst(0x02, REG_IRQ_ENABLE, {0x35A, 0x077});
            expect_reg(REG_IRQ_ENABLE, k >= 16 ? 0x35A : 0x0A5, "IRQ_ENABLE after an aborted burst");
            expect_reg(REG_SNAP_LENGTH, 0x011, "SNAP_LENGTH after an aborted burst");
            if (k >= 16)
                reg_write(REG_IRQ_ENABLE, 0x0A5);
        }
        for (int k = 1; k <= 15; k++) {
            host.abort_after = k;
            host.abort_high = high;
            reg_write(REG_COMMIT, 0);
            expect_reg(REG_STATUS, 0, "STATUS after an aborted commit");
        }
        size_t first = records.size();
        for (int k = 1; k <= 31; k++) {
            host.abort_after = k;
            host.abort_high = high;
            table_write(0x101C, {0x11111111u * (k % 15), 0x22222222, 0x33});
            check(records.size() == first, "an aborted table write at clock %d wrote a record", k);
            // a correct table write right after must land whole and at its own index
            table_write(0x1020 + 4 * (pass % 8), {0xA0000000u + k, 0xB0000000u + k, 0xC0u + (k & 0x3F), 0});
            expect_record(first, TABLE_ENTRY, 8 + pass % 8, 1, {0xA0000000u + k, 0xB0000000u + k, 0xC0u + (k & 0x3F)});
            first = records.size();
            pass++;
        }
        for (int k = 1; k <= 33; k++) {
            host.abort_after = k;
            host.abort_high = high;
            read_burst(0x0B, REG_ID, 1);
            expect_reg(REG_VERSION, 0x00010000, "VERSION after an aborted read");
        }
    }
    expect_reg(REG_STATUS, 0, "STATUS after the aborts");
}

void scenario_read_clear_abort()
{
    power_on();
    const int port = 3, index = 1;
    dut->bump_port = port;
    dut->bump_index = index;
    dut->bump = 1;

    // aborted before the last data clock, nothing is cleared
    for (bool high : {false, true})
        for (int k = 1; k <= 33; k++) {
            host.abort_after = k;
            host.abort_high = high;
            read_burst(0x0B, clear_counter(port, index), 1);
        }
    dut->bump = 0;
    next_rise();
    expect_reg(plain_counter(port, index), seed(port, index) + bumps[port][index], "counter after aborted clears");

    // complete, with increments between the fetch and the clear kept
    dut->bump = 1;
    long bumps_before = bumps[port][index];
    long bumps_at_status = 0;
    host.after_edge = [&](int k) {
        if (k == 24)
            bumps_at_status = bumps[port][index];
    };
    Reply reply = read_burst(0x0B, clear_counter(port, index), 1);
    dut->bump = 0;
    next_rise();
    uint32_t value = reply.words.empty() ? 0 : reply.words[0];
    check(reply.status == 0x01, "read-and-clear status 0x%02x", reply.status);
    check(value >= seed(port, index) + bumps_before && value <= seed(port, index) + bumps_at_status,
          "read-and-clear returned 0x%08x outside the fetch window", value);
    expect_reg(plain_counter(port, index), seed(port, index) + bumps[port][index] - value,
               "counter after read-and-clear");

    // a burst cut in its second word clears the first only
    uint32_t zero_first = reg_read(plain_counter(port, 0));
    dut->bump = 1;
    host.abort_after = 24 + 10 + 2 + 4;
    Reply cut = read_burst(0x0B, clear_counter(port, 0), 3);
    dut->bump = 0;
    next_rise();
    check(cut.words.size() == 1 && cut.words[0] == zero_first, "cut burst first word");
    expect_reg(plain_counter(port, 0), 0, "first counter of the cut burst");
    expect_reg(plain_counter(port, 1), seed(port, 1) + bumps[port][1] - value, "second counter of the cut burst");
    expect_reg(plain_counter(port, 2), seed(port, 2), "third counter of the cut burst");

    // the whole burst
    dut->bump = 1;
    Reply whole = read_burst(0x0B, clear_counter(port, 0), 3);
    dut->bump = 0;
    next_rise();
    check(whole.status == 0x01 && whole.words.size() == 3, "read-and-clear burst");
    if (whole.words.size() == 3) {
        expect_reg(plain_counter(port, 0), 0, "first counter after the burst");
        expect_reg(plain_counter(port, 1), seed(port, 1) + bumps[port][1] - value - whole.words[1],
                   "second counter after the burst");
        expect_reg(plain_counter(port, 2), 0, "third counter after the burst");
    }

    // a word whose next request cannot go still clears. the core answers 4 to 5 core periods T after a request,
    // so at an sck period of 0.4 T the first word is answered within its 14 clocks and the prefetch of the
    // second is not within its 8, and at 0.2 T the first word is not answered either
    const uint64_t late_half_ps = 2 * CORE_HALF_PS / 5;
    const uint64_t unanswered_half_ps = CORE_HALF_PS / 5;
    host.half_ps = late_half_ps;
    dut->bump_index = 4;
    dut->bump = 1;
    Reply late = read_burst(0x0B, clear_counter(port, 4), 2);
    dut->bump = 0;
    next_rise();
    host.half_ps = 10000;
    check(late.statuses == std::vector<int>({0x01, 0x02}) && late.words[1] == 0,
          "burst with a late second word: status 0x%02x", late.status);
    uint32_t late_first = late.words.empty() ? 0 : late.words[0];
    expect_reg(plain_counter(port, 4), seed(port, 4) + bumps[port][4] - late_first,
               "counter of a word whose next request could not go");
    expect_reg(plain_counter(port, 5), seed(port, 5), "a late word clears nothing");

    // the same with the transaction ending at the last data clock, so the clear
    // goes out with the next transaction, here a write
    host.half_ps = late_half_ps;
    dut->bump_index = 6;
    dut->bump = 1;
    Reply single = read_burst(0x0B, clear_counter(port, 6), 1);
    dut->bump = 0;
    next_rise();
    host.half_ps = 10000;
    uint32_t single_value = single.words.empty() ? 0 : single.words[0];
    check(single.status == 0x01 && single_value >= seed(port, 6), "single read-and-clear with a late prefetch");
    reg_write(REG_SNAP_LENGTH, 0x0AB);
    expect_reg(REG_SNAP_LENGTH, 0x0AB, "write behind a held clear");
    expect_reg(plain_counter(port, 6), seed(port, 6) + bumps[port][6] - single_value,
               "counter cleared by the next transaction");

    // clocks with chip select high send a held clear too, and a fast read can follow at once
    host.half_ps = late_half_ps;
    host.idle_clocks = 12;
    Reply idle = read_burst(0x0B, clear_counter(port, 7), 1);
    host.idle_clocks = 0;
    Reply after_idle = read_burst(0x0B, plain_counter(port, 7), 1);
    host.half_ps = 10000;
    check(idle.status == 0x01 && idle.words == std::vector<uint32_t>({seed(port, 7)}),
          "read-and-clear before idle clocks");
    check(after_idle.status == 0x01 && after_idle.words == std::vector<uint32_t>({0}),
          "counter read right after idle clocks: status 0x%02x", after_idle.status);

    // a read that is not answered in the dummy clocks reports not_ready and clears nothing
    host.half_ps = unanswered_half_ps;
    Reply slow = read_burst(0x0B, clear_counter(port, 8), 2);
    host.half_ps = 10000;
    check(slow.status == 0x02 && slow.words == std::vector<uint32_t>({0, 0}), "unanswered read: status 0x%02x",
          slow.status);
    expect_reg(plain_counter(port, 8), seed(port, 8), "counter after an unanswered read-and-clear");
    expect_reg(REG_STATUS, 0, "STATUS after read-and-clear");

    // the counters restart at a core reset, so a clear still held across it is dropped
    host.half_ps = late_half_ps;
    Reply held = read_burst(0x0B, clear_counter(port, 9), 1);
    host.half_ps = 10000;
    check(held.status == 0x01 && held.words == std::vector<uint32_t>({seed(port, 9)}),
          "read-and-clear before a reset");
    core_reset_for(5);
    cycles(3);
    expect_reg(plain_counter(port, 9), 0, "a clear held across a core reset");
    expect_reg(REG_STATUS, 0, "STATUS after a clear held across a core reset");

    // short core resets around the last data clock of the first word, with the
    // counters refilled first. the sck side can see such a reset too late, and
    // the core must then drop the clear of a word read before it
    for (int edge = 30; edge <= 35; edge++)
        for (int length = 1; length <= 3; length++) {
            dut->bump_index = 0;
            dut->bump = 1;
            cycles(5);
            dut->bump_index = 1;
            cycles(5);
            dut->bump = 0;
            next_rise();
            host.after_edge = [edge, length](int k) {
                if (k == edge) {
                    dut->core_reset = 1;
                    advance(now_ps + 1);
                    cycles(length);
                    dut->core_reset = 0;
                    advance(now_ps + 1);
                }
            };
            read_burst(0x0B, clear_counter(port, 0), 2);
            cycles(10);
            Reply after = read_burst(0x0B, plain_counter(port, 0), 2);
            check(after.status == 0x01 && after.words == std::vector<uint32_t>({0, 0}),
                  "counters after a core reset at clock %d for %d cycles: 0x%08x 0x%08x", edge, length,
                  after.words.size() > 0 ? after.words[0] : 0, after.words.size() > 1 ? after.words[1] : 0);
            reg_write(REG_STATUS_CLEAR, ST_FAILED);
        }
    expect_reg(REG_STATUS, 0, "STATUS after the short resets");
}

void scenario_core_reset()
{
    power_on();
    reg_write(REG_IRQ_ENABLE, 0x001);

    // reset right after a write toggles its request, at both toggle parities
    for (int parity = 0; parity < 2; parity++) {
        host.after_edge = [](int k) {
            if (k == 16) {
                dut->core_reset = 1;
                advance(now_ps + 1);
            }
        };
        reg_write(REG_IRQ_ENABLE, 0x3C0);
        cycles(10);
        dut->core_reset = 0;
        advance(now_ps + 1);
        cycles(2);
        expect_reg(REG_IRQ_ENABLE, 0x001, "IRQ_ENABLE after a write lost in a core reset");
        expect_reg(REG_STATUS, ST_FAILED, "request_failed after a lost write");
        reg_write(REG_STATUS_CLEAR, ST_FAILED);
        expect_reg(REG_STATUS, 0, "request_failed cleared");
    }

    // a read while the core is in reset gets in_reset, and its request is reported failed on release
    core_reset_assert();
    Reply held = read_burst(0x0B, REG_ID, 1);
    check(held.status == 0x04, "status in reset 0x%02x", held.status);
    Reply held_burst = read_burst(0x0B, REG_ID, 3);
    check(held_burst.status == 0x04, "burst status in reset 0x%02x", held_burst.status);
    next_rise();
    dut->core_reset = 0;
    advance(now_ps + 1);
    cycles(3);
    expect_reg(REG_STATUS, ST_FAILED, "request_failed after a read in reset");
    reg_write(REG_STATUS_CLEAR, ST_FAILED);

    // after a commit, odd and even request counts, active bank and tables kept, nothing replayed
    table_write(0x1000, {1, 2, 3, 0});
    reg_write(REG_COMMIT, 0);
    settle_swap();
    for (int parity = 0; parity < 2; parity++) {
        reg_write(REG_COMMIT, 0);
        settle_swap();
        uint32_t status = reg_read(REG_STATUS);
        if (parity)
            reg_read(REG_ID);
        core_reset_for(20);
        expect_reg(REG_STATUS, status, "STATUS kept through a core reset after a commit");
        expect_reg(REG_IRQ_ENABLE, 0x001, "IRQ_ENABLE kept through a core reset");
    }

    // a swap in progress ends with a core reset, even a short one, and even
    // when bank_busy is slow to fall
    uint32_t before = reg_read(REG_STATUS);
    for (int length : {3, 1}) {
        dut->lane0_bank_busy = 3;
        reg_write(REG_COMMIT, 0);
        before ^= ST_ACTIVE;
        expect_reg(REG_STATUS, before | ST_SWAP, "swap held before a core reset");
        core_reset_assert();
        cycles(length);
        dut->core_reset = 0;
        advance(now_ps + 1);
        check(dut->active_bank == (before & ST_ACTIVE) && dut->tables_valid, "banks right after the core reset");
        expect_reg(REG_STATUS, before, "swap finished by a core reset");
        dut->lane0_bank_busy = 0;
    }

    // a short core reset after the answer and before the status byte still reports the read as failed
    host.after_edge = [](int k) {
        if (k == 14) {
            dut->core_reset = 1;
            advance(now_ps + 1);
            cycles(2);
            dut->core_reset = 0;
            advance(now_ps + 1);
        }
    };
    Reply late = read_burst(0x0B, REG_ID, 1);
    check(late.status == 0x08 && late.words == std::vector<uint32_t>({0}), "read with a reset after its answer: 0x%02x",
          late.status);
    expect_reg(REG_STATUS, before, "no request_failed for a read answered before the reset");

    // a reset during the second word of a burst ends the burst
    host.after_edge = [](int k) {
        if (k == 30) {
            dut->core_reset = 1;
            advance(now_ps + 1);
            cycles(2);
            dut->core_reset = 0;
            advance(now_ps + 1);
        }
    };
    Reply broken = read_burst(0x0B, REG_ID, 3);
    check(broken.statuses == std::vector<int>({0x01, 0x08, 0x08}) &&
              broken.words == std::vector<uint32_t>({0x44495046, 0, 0}),
          "burst with a core reset in its first word");
    reg_write(REG_STATUS_CLEAR, ST_FAILED);

    // after a read-and-clear, nothing is cleared twice
    dut->bump_port = 5;
    dut->bump_index = 3;
    dut->bump = 1;
    long bumps_before = bumps[5][3];
    cycles(9);
    dut->bump = 0;
    next_rise();
    Reply cleared = read_burst(0x0B, clear_counter(5, 3), 1);
    check(cleared.status == 0x01 && cleared.words == std::vector<uint32_t>({uint32_t(bumps[5][3] - bumps_before)}),
          "read-and-clear before the reset");
    cycles(10);
    core_reset_for(20);
    expect_reg(plain_counter(5, 3), 0, "counter after a core reset that followed its read-and-clear");
    reg_read(REG_ID);
    core_reset_for(20);
    expect_reg(plain_counter(5, 3), 0, "counter after a second core reset");
    expect_reg(REG_STATUS, before, "STATUS after the resets");

    // a partial table load is aborted by the reset and blocks the commit
    size_t first = records.size();
    table_write(0x1040, {0xE1, 0xE2});
    core_reset_for(20);
    table_write(0x1042, {0xE3});
    await_answer();
    expect_record(first, TABLE_ENTRY, 16, dut->write_bank, {0, 0, 0xE3});
    expect_reg(REG_STATUS, before | ST_WRITE_REFUSED, "write_refused after an aborted load");
    reg_write(REG_COMMIT, 0);
    expect_reg(REG_STATUS, before | ST_WRITE_REFUSED | ST_COMMIT_REFUSED,
               "commit refused after an aborted load");
    reg_write(REG_STATUS_CLEAR, ST_WRITE_REFUSED | ST_COMMIT_REFUSED);
    reg_write(REG_COMMIT, 0);
    settle_swap();
    before ^= ST_ACTIVE;
    expect_reg(REG_STATUS, before, "STATUS after the commit that closes the load");

    // a host request in the first core cycle after the reset ends, and reads in
    // the first, second and third cycle, all served and ready
    for (int delay = 0; delay < 4; delay++) {
        int edge = delay == 0 ? 16 : 8;
        core_reset_assert();
        host.before_edge = [edge, delay](int k) {
            if (k == edge) {
                next_rise();
                dut->core_reset = 0;
                advance(now_ps + 1);
                if (delay > 1)
                    cycles(delay - 1);
            }
        };
        if (delay == 0) {
            reg_write(REG_IRQ_ENABLE, 0x2F0);
            expect_reg(REG_IRQ_ENABLE, 0x2F0, "write in the first cycle after a core reset");
        } else {
            Reply first_read = read_burst(0x0B, REG_ID, 2);
            check(first_read.status == 0x01 && first_read.words == std::vector<uint32_t>({0x44495046, 0x00010000}),
                  "read %d cycles after a core reset: status 0x%02x", delay, first_read.status);
        }
        expect_reg(REG_STATUS, before, "no request_failed for a request after the reset");
    }

    // a read whose request leaves in the last cycle of the reset is lost and
    // reported failed, never ready
    core_reset_assert();
    host.after_edge = [](int k) {
        if (k == 8) {
            check(dut->request_toggle != toggle_before_edge, "the read's request did not leave at clock 8");
            next_rise();
            dut->core_reset = 0;
            advance(now_ps + 1);
        }
    };
    Reply last_cycle = read_burst(0x0B, REG_ID, 2);
    check(last_cycle.status == 0x08 && last_cycle.words == std::vector<uint32_t>({0, 0}),
          "read sent in the last cycle of a core reset: status 0x%02x", last_cycle.status);
    expect_reg(REG_STATUS, before | ST_FAILED, "request_failed for a read sent in the last cycle of a reset");
    reg_write(REG_STATUS_CLEAR, ST_FAILED);

    // a read lost in a reset that ends before the status byte is answered by the
    // release and reported failed
    host.after_edge = [](int k) {
        if (k == 8) {
            dut->core_reset = 1;
            advance(now_ps + 1);
            cycles(4);
            dut->core_reset = 0;
            advance(now_ps + 1);
        }
    };
    Reply released = read_burst(0x0B, REG_ID, 2);
    check(released.status == 0x08 && released.words == std::vector<uint32_t>({0, 0}),
          "read lost in a reset that ended before its status byte: status 0x%02x", released.status);
    expect_reg(REG_STATUS, before | ST_FAILED, "request_failed for a read lost in a short reset");
    reg_write(REG_STATUS_CLEAR, ST_FAILED);

    // a request three cycles before the release is lost and reported
    core_reset_assert();
    host.after_edge = [](int k) {
        if (k == 16) {
            check(dut->request_toggle != toggle_before_edge, "the write's request did not leave at clock 16");
            cycles(3);
            dut->core_reset = 0;
            advance(now_ps + 1);
        }
    };
    reg_write(REG_IRQ_ENABLE, 0x00F);
    expect_reg(REG_IRQ_ENABLE, 0x2F0, "write just before the release");
    expect_reg(REG_STATUS, before | ST_FAILED, "request_failed for a write just before the release");
}

// a request in flight at a power-on reset is kept and answered failed after it, which sets
// request_failed (Interface chapter, Reset values)
bool por_in_flight = false;

void por_assert()
{
    por_in_flight |= dut->request_toggle != dut->acknowledge_toggle;
    dut->power_on_reset = 1;
    dut->core_reset = 1;
    advance(now_ps + 1);
}

// the core reset follows the power-on reset out by a few core cycles, as
// reset_sync makes it at the top level. sck is idle meanwhile
void por_release()
{
    cycles(4);
    dut->power_on_reset = 0;
    advance(now_ps + 1);
    cycles(3);
    dut->core_reset = 0;
    advance(now_ps + 1);
}

void expect_in_reset(const Reply &reply, size_t count, const char *what)
{
    check(reply.statuses == std::vector<int>(count, 0x04) && reply.words == std::vector<uint32_t>(count, 0),
          "%s: status 0x%02x word 0x%08x", what, reply.status, reply.words.empty() ? 0u : reply.words[0]);
}

// reads and writes while the power-on reset is asserted, then the first access
// after it ends
int por_requests = 0;

void scenario_power_on_reset()
{
    power_on();
    on_cycle = [] { por_requests += dut->statistics_subtract || dut->statistics_read_request || dut->capture_taking; };

    // held before any request has left
    por_assert();
    expect_in_reset(read_burst(0x0B, REG_ID, 1), 1, "read of ID in the power-on reset");
    expect_in_reset(read_burst(0x0B, REG_VERSION, 2), 2, "burst in the power-on reset");
    por_release();
    expect_reg(REG_ID, 0x44495046, "ID after the power-on reset");

    // every kind of read in mid-traffic, and writes that must set nothing
    reg_write(REG_IRQ_ENABLE, 0x001);
    dut->capture_limit = 40;
    Reply taken = read_burst(0x1B, 0, 2);
    check(taken.statuses == std::vector<int>({0x01, 0x01}), "capture read before the power-on reset");
    size_t first_record = records.size();
    por_requests = 0;
    por_assert();
    expect_in_reset(read_burst(0x0B, REG_ID, 1), 1, "read of ID in the power-on reset");
    expect_in_reset(read_burst(0x0B, REG_IRQ_ENABLE, 3), 3, "burst in the power-on reset");
    expect_in_reset(read_burst(0x0B, clear_counter(2, 5), 2), 2, "read-and-clear in the power-on reset");
    expect_in_reset(read_burst(0x0B, 0x300010, 2), 2, "rule statistics clear in the power-on reset");
    expect_in_reset(read_burst(0x1B, 0, 3), 3, "capture read in the power-on reset");
    reg_write(REG_IRQ_ENABLE, 0x3FF);
    table_write(0x1000, {1, 2, 3, 0});
    reg_write(REG_COMMIT, 0);
    expect_in_reset(read_burst(0x0B, REG_STATUS, 1), 1, "STATUS read in the power-on reset");
    cycles(10);
    check(records.size() == first_record, "table record written in the power-on reset");
    check(por_requests == 0, "%d unit requests in the power-on reset", por_requests);

    // an access in the first cycle after the core reset ends
    cycles(4);
    dut->power_on_reset = 0;
    advance(now_ps + 1);
    cycles(3);
    host.before_edge = [](int k) {
        if (k == 8) {
            dut->core_reset = 0;
            advance(now_ps + 1);
        }
    };
    Reply first = read_burst(0x0B, REG_ID, 2);
    check(first.statuses == std::vector<int>({0x01, 0x01}) &&
              first.words == std::vector<uint32_t>({0x44495046, 0x00010000}),
          "read in the first cycle after the power-on reset: status 0x%02x", first.status);
    expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after writes in the power-on reset");
    expect_reg(REG_STATUS, por_in_flight ? ST_FAILED : 0, "STATUS after the power-on reset");
    reg_write(REG_STATUS_CLEAR, ST_FAILED);
    por_in_flight = false;

    // asserted after a read was answered, and in the second word of a burst
    host.after_edge = [](int k) {
        if (k == 14)
            por_assert();
    };
    expect_in_reset(read_burst(0x0B, REG_ID, 1), 1, "read with a power-on reset after its answer");
    por_release();
    host.after_edge = [](int k) {
        if (k == 30)
            por_assert();
    };
    Reply broken = read_burst(0x0B, REG_ID, 3);
    check(broken.statuses == std::vector<int>({0x01, 0x04, 0x04}) &&
              broken.words == std::vector<uint32_t>({0x44495046, 0, 0}),
          "burst with a power-on reset in its second word: status 0x%02x 0x%02x 0x%02x",
          broken.statuses.size() > 0 ? broken.statuses[0] : -1, broken.statuses.size() > 1 ? broken.statuses[1] : -1,
          broken.statuses.size() > 2 ? broken.statuses[2] : -1);
    por_release();
    expect_reg(REG_STATUS, 0, "STATUS after a power-on reset in a burst");
    expect_reg(REG_VERSION, 0x00010000, "VERSION after a power-on reset in a burst");
    on_cycle = nullptr;
}

// random register and counter traffic with random aborts, sck periods and
// clocks between transactions, against a model
void scenario_random()
{
    power_on();
    uint32_t irq = 0, snap = 0, ring = 0;
    long cleared[8][16] = {};
    auto counter_value = [&](int port, int index) {
        return uint32_t(seed(port, index) + bumps[port][index] - cleared[port][index]);
    };
    auto model_read = [&](uint32_t address) -> uint32_t {
        if (address == REG_IRQ_ENABLE)
            return irq;
        if (address == REG_SNAP_LENGTH)
            return snap;
        if (address == REG_RING_READ)
            return ring;
        return 0;
    };
    const uint32_t writable[] = {REG_IRQ_ENABLE, REG_SNAP_LENGTH, 0x01C, 0x020, 0x024, 0x028, 0x02C, 0x030,
                                 0x034, REG_RING_READ};

    bool after_fast = false;
    for (int op = 0; op < 400; op++) {
        // counters move only between transactions, so every returned value is exact
        dut->bump_port = rng() % 8;
        dut->bump_index = rng() % 13;
        dut->bump = 1;
        cycles(rng() % 20);
        dut->bump = 0;
        next_rise();

        host.half_ps = 5500 + rng() % 9500;
        host.idle_clocks = rng() % 4;
        int length = 1 + rng() % 3;
        int total = 0;
        int kind = rng() % 4;

        // one counter read in four runs beyond the burst limit, where later words
        // can come late and clears are held, and the next read may then be refused
        bool fast = kind >= 2 && rng() % 4 == 0;
        if (fast)
            host.half_ps = 2500 + rng() % 3000;
        bool may_refuse = fast || after_fast;
        after_fast = fast;

        if (kind == 0)
            total = 8 + 8 * length;
        else
            total = 24 + 10 * length;
        int abort = rng() % 3 == 0 ? 1 + int(rng() % (total - 1)) : -1;
        host.abort_after = abort;
        host.abort_high = rng() & 1;
        int reached = abort < 0 ? total : abort;

        if (kind == 0) {
            int start = rng() % 10;
            std::vector<uint32_t> words = random_words(length);
            write_burst(0x02, writable[start], words);
            for (int w = 0; w < length && 16 + 8 * w <= reached; w++) {
                uint32_t address = writable[start] + 4 * w;
                if (address == REG_IRQ_ENABLE)
                    irq = words[w] & 0x3FF;
                else if (address == REG_SNAP_LENGTH)
                    snap = words[w] & 0x1FF;
                else if (address == REG_RING_READ)
                    ring = words[w];
            }
        } else if (kind == 1) {
            uint32_t address = writable[rng() % 10];
            Reply reply = read_burst(0x0B, address, length);
            bool refused = may_refuse && reply.status == 0x02;
            for (size_t w = 0; w < reply.words.size(); w++) {
                check(reply.ready(w) || refused, "random read of 0x%03x flagged 0x%02x", unsigned(address + 4 * w),
                      reply.statuses[w]);
                check(address + 4 * w == REG_TIME || !reply.ready(w) || reply.words[w] == model_read(address + 4 * w),
                      "random read of 0x%03x gave 0x%08x", unsigned(address + 4 * w), reply.words[w]);
            }
        } else {
            int port = rng() % 8;
            int index = rng() % 13;
            bool clear = kind == 3;
            uint32_t base = clear ? clear_counter(port, index) : plain_counter(port, index);
            Reply reply = read_burst(0x0B, base, length);
            bool refused = may_refuse && reply.status == 0x02;
            if (reached >= 26)
                check(reply.status == 0x01 || refused, "random counter read status 0x%02x", reply.status);
            for (size_t w = 0; w < reply.words.size(); w++) {
                int at = index + int(w);
                int at_port = port + at / 16;
                int at_index = at % 16;
                uint32_t expected = at_port < 8 && at_index <= 12 ? counter_value(at_port, at_index) : 0;
                bool late = !reply.ready(w);
                check(!late || refused || (fast && w > 0 && reply.statuses[w] == 0x02),
                      "random %s of port %d counter %d flagged 0x%02x", clear ? "read-and-clear" : "read", at_port,
                      at_index, reply.statuses[w]);
                check(reply.words[w] == (late ? 0 : expected),
                      "random %s of port %d counter %d gave 0x%08x, expected 0x%08x",
                      clear ? "read-and-clear" : "read", at_port, at_index, reply.words[w], late ? 0 : expected);
                if (clear && at_port < 8 && at_index <= 11)
                    cleared[at_port][at_index] += reply.words[w];
            }
        }
    }
    host.half_ps = 10000;
    host.idle_clocks = 0;

    // the final state, read at the nominal clock
    expect_reg(REG_IRQ_ENABLE, irq, "IRQ_ENABLE after random traffic");
    expect_reg(REG_SNAP_LENGTH, snap, "SNAP_LENGTH after random traffic");
    expect_reg(REG_RING_READ, ring, "RING_READ after random traffic");
    for (int port = 0; port < 8; port++) {
        Reply reply = read_burst(0x0B, plain_counter(port, 0), 13);
        for (int index = 0; index < 13 && index < int(reply.words.size()); index++)
            check(reply.words[index] == counter_value(port, index), "port %d counter %d after random traffic", port,
                  index);
    }
    expect_reg(REG_STATUS, 0, "STATUS after random traffic");
}

void scenario_irq()
{
    power_on();
    check(dut->host_irq_n == 1, "irq after power-on");
    reg_write(REG_IRQ_ENABLE, ST_ECC_SINGLE);
    await_answer();
    check(dut->host_irq_n == 1, "irq with nothing set");
    dut->ecc_corrected = 1;
    next_rise();
    dut->ecc_corrected = 0;
    cycles(2);
    check(dut->host_irq_n == 0, "irq after a corrected error");
    reg_write(REG_STATUS_CLEAR, ST_ECC_SINGLE);
    await_answer();
    check(dut->host_irq_n == 1, "irq after STATUS_CLEAR");
    reg_write(REG_IRQ_ENABLE, ST_VALID);
    await_answer();
    check(dut->host_irq_n == 1, "irq before the first commit");
    reg_write(REG_COMMIT, 0);
    settle_swap();
    check(dut->host_irq_n == 0, "irq on tables_valid");
    reg_write(REG_IRQ_ENABLE, 0);
    await_answer();
    check(dut->host_irq_n == 1, "irq after disable");
}


// rule statistics through the stand-in, which answers statistics_delay cycles after the request
uint32_t rule_seed(int rule, int word) { return word ? 0x00100000u * rule + 0x4003 : 0x00010000u * rule + 0x101; }
uint32_t rule_address(int rule, int word) { return 0x200000 + 8 * rule + 4 * word; }
uint32_t rule_clear_address(int rule, int word) { return 0x300000 + 8 * rule + 4 * word; }

void scenario_statistics()
{
    power_on();
    long cleared[2048][2] = {};
    auto rule_value = [&](int rule, int word) {
        return uint32_t(rule_seed(rule, word) + (word ? rule_byte_bumps[rule] : rule_packet_bumps[rule]) -
                        cleared[rule][word]);
    };

    // single words at every delay the unit may take
    for (int delay = 1; delay <= 8; delay++) {
        dut->statistics_delay = delay;
        int rule = 3 + 251 * delay;
        expect_reg(rule_address(rule, 0), rule_value(rule, 0), "rule packets");
        expect_reg(rule_address(rule, 1), rule_value(rule, 1), "rule bytes");
    }

    // bursts at 50 MHz with the slowest answer, across the last rule into addresses that do not exist
    dut->statistics_delay = 8;
    Reply burst = read_burst(0x0B, rule_address(2045, 0), 8);
    for (int w = 0; w < 8 && w < int(burst.words.size()); w++) {
        uint32_t expected = w < 6 ? rule_value(2045 + w / 2, w % 2) : 0;
        check(burst.ready(w) && burst.words[w] == expected, "rule burst word %d status 0x%02x read 0x%08x, expected 0x%08x",
              w, burst.statuses[w], burst.words[w], expected);
    }
    uint32_t reads_before = dut->statistics_reads;
    Reply beyond = read_burst(0x0B, 0x204000, 2);
    check(beyond.ready(0) && beyond.ready(1) && beyond.words == std::vector<uint32_t>({0, 0}),
          "rule 2048 and above read zero");
    check(dut->statistics_reads == reads_before, "a rule above 2047 reached the statistics unit");

    // an answer later than 8 cycles is reported not ready, and the channel goes on
    dut->statistics_delay = 10;
    Reply overdue = read_burst(0x0B, rule_address(9, 0), 1);
    check(overdue.status == 0x02, "statistics read answered after 10 cycles: status 0x%02x", overdue.status);
    dut->statistics_delay = 8;
    expect_reg(rule_address(9, 1), rule_value(9, 1), "rule read after an overdue answer");

    // late words beyond the burst limit are flagged, never wrong
    int flagged = 0;
    for (uint64_t half : {9000, 8000, 7000, 6000, 4000}) {
        host.half_ps = half;
        Reply fast = read_burst(0x0B, rule_address(100, 0), 6);
        for (int w = 0; w < int(fast.words.size()); w++) {
            flagged += !fast.ready(w);
            check(fast.ready(w) ? fast.words[w] == rule_value(100 + w / 2, w % 2) : fast.statuses[w] == 0x02,
                  "rule burst at a %llu ps half period word %d status 0x%02x 0x%08x", (unsigned long long)half, w,
                  fast.statuses[w], fast.words[w]);
        }
    }
    host.half_ps = 10000;
    check(flagged > 0, "no late rule word beyond the burst limit");

    // read-and-clear with the rule counting meanwhile, then a burst cut in its second word
    dut->rule_bump_rule = 40;
    dut->rule_bump_length = 1500;
    dut->rule_bump = 1;
    Reply clear = read_burst(0x0B, rule_clear_address(40, 0), 4);
    dut->rule_bump = 0;
    next_rise();
    check(clear.statuses == std::vector<int>(4, 0x01), "rule read-and-clear burst status 0x%02x", clear.status);
    for (int w = 0; w < int(clear.words.size()); w++)
        cleared[40 + w / 2][w % 2] += clear.words[w];
    for (int w = 0; w < 4; w++)
        expect_reg(rule_address(40 + w / 2, w % 2), rule_value(40 + w / 2, w % 2), "rule after read-and-clear");
    check(rule_value(41, 0) == 0 && rule_value(41, 1) == 0, "rule 41 not cleared to zero");

    host.abort_after = 24 + 10 + 2 + 4;
    Reply cut = read_burst(0x0B, rule_clear_address(50, 0), 3);
    check(cut.words.size() == 1 && cut.ready(0) && cut.words[0] == rule_value(50, 0), "cut rule burst first word");
    if (cut.ready(0))
        cleared[50][0] += cut.words[0];
    expect_reg(rule_address(50, 0), 0, "first word of a cut rule burst");
    expect_reg(rule_address(50, 1), rule_value(50, 1), "second word of a cut rule burst");

    // rule counts survive a core reset, so a clear held across one still applies. a rule read answered after 8
    // cycles takes 11 to 12 core periods, so at an sck period of one core period the first word is answered
    // within its 14 clocks and the prefetch of the second is not within its 8
    host.half_ps = CORE_HALF_PS;
    Reply held = read_burst(0x0B, rule_clear_address(60, 1), 1);
    host.half_ps = 10000;
    check(held.ready(0) && held.words[0] == rule_value(60, 1), "rule read-and-clear before a core reset");
    if (held.ready(0))
        cleared[60][1] += held.words[0];
    core_reset_for(5);
    cycles(3);
    expect_reg(rule_address(60, 1), rule_value(60, 1), "a rule clear held across a core reset");
    expect_reg(rule_address(60, 1), 0, "rule bytes cleared across a core reset");

    // The held clear leaves three or four clocks after the core reset ends, here in the next
    // read or write, with the release swept across its address and data clocks. A clear that
    // goes at the last address clock of a read or the last clock of a write word must keep its
    // own address and amount, and the write word is then dropped.
    for (bool write : {false, true})
        for (int release = 1; release <= 15; release++) {
            int rule = 70 + 20 * write + release;
            host.half_ps = 7000;
            Reply first = read_burst(0x0B, rule_clear_address(rule, 1), 1);
            host.half_ps = 10000;
            check(first.ready(0) && first.words[0] == rule_value(rule, 1), "rule %d read-and-clear before a core reset",
                  rule);
            if (first.ready(0))
                cleared[rule][1] += first.words[0];
            dut->core_reset = 1;
            advance(now_ps + 1);
            cycles(5);
            host.after_edge = [release](int k) {
                if (k == release) {
                    dut->core_reset = 0;
                    advance(now_ps + 1);
                }
            };
            if (write)
                reg_write(REG_SNAP_LENGTH, 0x0AB);
            else
                read_burst(0x0B, rule_address(rule + 1, 0), 1);
            cycles(3);
            expect_reg(rule_address(rule, 1), rule_value(rule, 1), write ? "a rule clear held into a write" :
                                                                          "a rule clear held into a read");
            reg_write(REG_STATUS_CLEAR, ST_FAILED);
        }
    expect_reg(REG_STATUS, 0, "STATUS after rule reads");
}

// a core reset at every core cycle from four clocks before the first clear of
// a read-and-clear burst leaves until after its last clear is answered. every
// rule word that went out whole with status 0x01 is subtracted exactly once,
// and the port counters restart from zero with no clear applied after it
void schedule_reset(int delay, int length)
{
    reset_from = core_cycles + delay;
    reset_until = reset_from + length;
}

void finish_reset()
{
    while (reset_until)
        next_rise();
    cycles(3);
}

void scenario_statistics_clear_reset()
{
    power_on();
    static long cleared[2048][2];
    std::memset(cleared, 0, sizeof cleared);
    auto rule_value = [&](int rule, int word) {
        return uint32_t(rule_seed(rule, word) + (word ? rule_byte_bumps[rule] : rule_packet_bumps[rule]) -
                        cleared[rule][word]);
    };

    // the first clear leaves at clock 34, the last at clock 64 with chip select
    // rising after it, so the resets reach past the answer of the last one
    const int first_edge = 30, last_delay = 90;
    int rule = 1;
    int flagged = 0;
    for (bool last_rules : {false, true})
        for (int delay : {4, 7})
            for (int length : {1, 3, 12})
                for (int offset = 0; offset <= last_delay; offset++) {
                    // a burst of rules 2046 and 2047 sends its last two clears with reads of no rule
                    int first = last_rules ? 2046 : rule;
                    rule = rule + 2 > 2044 ? 1 : rule + 2;
                    dut->statistics_delay = delay;
                    dut->rule_bump_rule = first + offset % 2;
                    dut->rule_bump_length = 64 + offset;
                    dut->rule_bump = 1;
                    host.after_edge = [offset, length](int k) {
                        if (k == first_edge)
                            schedule_reset(offset, length);
                    };
                    Reply burst = read_burst(0x0B, rule_clear_address(first, 0), 4);
                    dut->rule_bump = 0;
                    finish_reset();
                    for (int w = 0; w < int(burst.words.size()); w++) {
                        if (burst.ready(w))
                            cleared[first + w / 2][w % 2] += burst.words[w];
                        else
                            flagged++;
                    }

                    // held clears go ahead of this read and can leave its words not ready
                    Reply after = read_burst(0x0B, rule_address(first, 0), 4);
                    for (int attempt = 0; attempt < 3 && after.status == 0x02; attempt++)
                        after = read_burst(0x0B, rule_address(first, 0), 4);
                    for (int w = 0; w < 4; w++) {
                        uint32_t expected = rule_value(first + w / 2, w % 2);
                        check(after.ready(w) && after.words[w] == expected,
                              "rule %d word %d after a %d cycle reset %d cycles after clock %d (answer delay %d): status "
                              "0x%02x, 0x%08x read, 0x%08x expected",
                              first + w / 2, w % 2, length, offset, first_edge, delay, after.statuses[w], after.words[w],
                              expected);
                    }
                    reg_write(REG_STATUS_CLEAR, ST_FAILED);
                }
    check(flagged > 0 && dut->statistics_lost > 0 && !dut->statistics_overrun,
          "the sweep flagged %d words and lost %u subtractions in the stand-in", flagged,
          unsigned(dut->statistics_lost));

    // port counters, refilled before each burst, read zero after the reset
    const int port = 6;
    for (int length : {1, 3, 12})
        for (int offset = 0; offset <= last_delay; offset++) {
            dut->bump_port = port;
            dut->bump = 1;
            for (int index = 0; index < 4; index++) {
                dut->bump_index = index;
                cycles(5);
            }
            dut->bump = 0;
            next_rise();
            host.after_edge = [offset, length](int k) {
                if (k == first_edge)
                    schedule_reset(offset, length);
            };
            read_burst(0x0B, clear_counter(port, 0), 4);
            finish_reset();
            Reply after = read_burst(0x0B, plain_counter(port, 0), 4);
            for (int attempt = 0; attempt < 3 && after.status == 0x02; attempt++)
                after = read_burst(0x0B, plain_counter(port, 0), 4);
            check(after.statuses == std::vector<int>(4, 0x01) && after.words == std::vector<uint32_t>(4, 0),
                  "port counters after a %d cycle reset %d cycles after clock %d: 0x%08x 0x%08x 0x%08x 0x%08x",
                  length, offset, first_edge, after.words[0], after.words[1], after.words[2], after.words[3]);
            reg_write(REG_STATUS_CLEAR, ST_FAILED);
        }
    dut->statistics_delay = 8;
    expect_reg(REG_STATUS, 0, "STATUS after the sweep");
}

// the lane hit case of DR-25: rule_stats itself answers, and one or two lane
// hits go with the subtraction of the first clear of a two-word read-and-clear
// burst, on the cleared rule or on another. the core reset is asserted in every
// cycle from the one before the subtraction (s - 1) to s + 7. every word sent
// whole with status 0x01 must be subtracted exactly once, and a lane hit may
// be lost only if it was not yet written back when the reset was asserted
struct HitVariant {
    const char *name;
    int lane[2];
};

enum { NO_HIT, OWN_RULE, OTHER_RULE };

const HitVariant hit_variants[] = {
    {"no hit", {NO_HIT, NO_HIT}},
    {"lane 0 on the cleared rule", {OWN_RULE, NO_HIT}},
    {"lane 1 on the cleared rule", {NO_HIT, OWN_RULE}},
    {"lane 0 on another rule", {OTHER_RULE, NO_HIT}},
    {"lane 1 on another rule", {NO_HIT, OTHER_RULE}},
    {"both lanes on the cleared rule", {OWN_RULE, OWN_RULE}},
    {"lane 0 on the cleared rule, lane 1 on another", {OWN_RULE, OTHER_RULE}},
    {"lane 0 on another rule, lane 1 on the cleared", {OTHER_RULE, OWN_RULE}},
    {"both lanes on another rule", {OTHER_RULE, OTHER_RULE}},
};

void present_hits(int rule0, int length0, int rule1, int length1)
{
    dut->lane_hit = (rule0 >= 0 ? 1 : 0) | (rule1 >= 0 ? 2 : 0);
    dut->lane_hit_rule = uint32_t(std::max(rule1, 0)) << 11 | uint32_t(std::max(rule0, 0));
    dut->lane_hit_length = uint32_t(length1) << 11 | uint32_t(length0);
}

void scenario_statistics_clear_reset_hit()
{
    power_on();
    dut->use_rule_stats = 1;
    static long cleared[2048][2];
    std::memset(cleared, 0, sizeof cleared);
    auto exact = [&](int rule, int word) { return uint32_t(statistics_model.hits[rule][word] - cleared[rule][word]); };

    int cases = 0, lost_cases = 0, misplaced = 0, hit_loss_cases = 0;
    int lost[3][9] = {};
    int hit_losses[9] = {};
    int rule = 1;
    for (bool last_rule : {false, true})
        for (const HitVariant &variant : hit_variants)
            for (int length : {1, 3, 12})
                for (int offset = -1; offset <= 7; offset++) {
                    // rule 2047's clear goes with a read of no rule, which reads 2047 again
                    int own = last_rule ? 2047 : rule;
                    int other = (own + 1) % 2048;
                    rule = rule + 2 > 2045 ? 1 : rule + 2;
                    cases++;

                    // both rules counting before the burst, one verdict per lane in three cycles
                    for (int round = 0; round < 3; round++) {
                        present_hits(own, 64 + (cases * 7 + round * 311) % 1463, other,
                                     64 + (cases * 13 + round * 97) % 1463);
                        next_rise();
                        dut->lane_hit = 0;
                        cycles(2);
                    }
                    cycles(8);
                    uint32_t before[2] = {exact(own, 0), exact(own, 1)};

                    int reads = 0;
                    bool armed = true;
                    bool hit_out = false;
                    uint64_t execute_cycle = 0, subtract_cycle = 0;
                    size_t subtractions_before = statistics_model.subtractions.size();
                    size_t losses_before = statistics_model.losses.size();
                    on_cycle = [&, offset, length]() {
                        if (hit_out) {
                            dut->lane_hit = 0;
                            hit_out = false;
                        }
                        if (dut->statistics_read_request && ++reads == 3) {
                            execute_cycle = core_cycles;
                            schedule_reset(1 + offset, length);
                        }
                        if (dut->statistics_subtract && armed && reads >= 3) {
                            armed = false;
                            subtract_cycle = core_cycles;
                            int rules[2];
                            for (int lane = 0; lane < 2; lane++)
                                rules[lane] = variant.lane[lane] == OWN_RULE ? own
                                              : variant.lane[lane] == OTHER_RULE ? other : -1;
                            if (rules[0] >= 0 || rules[1] >= 0) {
                                present_hits(rules[0], 100 + cases % 900, rules[1], 1000 + cases % 500);
                                hit_out = true;
                            }
                        }
                    };
                    Reply burst = read_burst(0x0B, rule_clear_address(own, 0), 2);
                    finish_reset();
                    for (int w = 0; w < 2 && w < int(burst.words.size()); w++)
                        if (burst.ready(w)) {
                            check(burst.words[w] == before[w], "rule %d word %d returned 0x%08x, count was 0x%08x", own,
                                  w, burst.words[w], before[w]);
                            cleared[own][w] += burst.words[w];
                        }

                    // held clears and the request sent again go ahead of these reads
                    uint32_t seen[2][2] = {};
                    int statuses[2][2] = {};
                    const int checked[2] = {own, other};
                    for (int r = 0; r < 2; r++) {
                        Reply after = read_burst(0x0B, rule_address(checked[r], 0), 2);
                        for (int attempt = 0; attempt < 3 && after.status == 0x02; attempt++)
                            after = read_burst(0x0B, rule_address(checked[r], 0), 2);
                        for (int w = 0; w < 2; w++) {
                            seen[r][w] = w < int(after.words.size()) ? after.words[w] : 0xBAD0BAD0u;
                            statuses[r][w] = w < int(after.statuses.size()) ? after.statuses[w] : NOT_DRIVEN;
                        }
                    }
                    on_cycle = nullptr;

                    // the subtraction of word 0's clear, as the model placed it
                    std::string timing = "no subtraction reached rule_stats";
                    for (size_t i = subtractions_before; i < statistics_model.subtractions.size(); i++) {
                        const StatisticsModel::Subtraction &entry = statistics_model.subtractions[i];
                        if (entry.rule != own || entry.word != 0)
                            continue;
                        char answered[48] = "its read not answered";
                        for (const StatisticsModel::Answer &answer : statistics_model.answers)
                            if (answer.presented + 1 == entry.presented)
                                std::snprintf(answered, sizeof answered, "its read answered in s + %lld",
                                              (long long)(answer.cycle - entry.presented));
                        char text[192];
                        std::snprintf(text, sizeof text, "subtraction in cycle s = %llu, %s, %s s + %lld",
                                      (unsigned long long)entry.presented, answered,
                                      entry.written ? "written back at the edge ending" : "lost by the reset in",
                                      (long long)((entry.written ? entry.written : entry.lost) - entry.presented));
                        timing = text;
                        break;
                    }
                    misplaced += offset >= 0 && (execute_cycle == 0 || subtract_cycle != execute_cycle + 1);

                    int hits_lost = 0;
                    for (size_t i = losses_before; i < statistics_model.losses.size(); i++)
                        hits_lost += statistics_model.losses[i].kind == StatisticsModel::HIT;
                    if (hits_lost) {
                        hit_loss_cases++;
                        hit_losses[offset + 1] += hits_lost;
                    }

                    bool exactly_once = true, as_modelled = true;
                    for (int r = 0; r < 2; r++)
                        for (int w = 0; w < 2; w++) {
                            exactly_once = exactly_once && statuses[r][w] == 0x01 && seen[r][w] == exact(checked[r], w);
                            as_modelled = as_modelled && seen[r][w] == statistics_model.counts[checked[r]][w];
                        }
                    check(exactly_once,
                          "rule %d (%s, %d cycle reset asserted in s %+d, %s): packets 0x%08x bytes 0x%08x, "
                          "expected 0x%08x 0x%08x; rule %d 0x%08x 0x%08x, expected 0x%08x 0x%08x; %s",
                          own, variant.name, length, offset, last_rule ? "last rule" : "fresh rule", seen[0][0],
                          seen[0][1], exact(own, 0), exact(own, 1), other, seen[1][0], seen[1][1], exact(other, 0),
                          exact(other, 1), timing.c_str());
                    check(as_modelled, "rule %d (%s, %d cycle reset in s %+d) differs from the order and timing of "
                          "the Rule statistics chapter: 0x%08x 0x%08x, model 0x%08x 0x%08x",
                          own, variant.name, length, offset, seen[0][0], seen[0][1],
                          statistics_model.counts[own][0], statistics_model.counts[own][1]);
                    // the reference takes the counts as read after a failed case, so each case is judged alone
                    if (!exactly_once) {
                        for (int r = 0; r < 2; r++)
                            for (int w = 0; w < 2; w++)
                                cleared[checked[r]][w] = long(statistics_model.hits[checked[r]][w]) - long(seen[r][w]);
                        lost_cases++;
                        lost[(variant.lane[0] != NO_HIT) + (variant.lane[1] != NO_HIT)][offset + 1]++;
                    }
                    reg_write(REG_STATUS_CLEAR, ST_FAILED);
                }
    check(misplaced == 0, "%d cases did not present the subtraction in the cycle after its read", misplaced);
    for (int hits = 0; hits < 3; hits++)
        for (int offset = -1; offset <= 7; offset++)
            if (lost[hits][offset + 1])
                std::printf("  lane hits %d, reset asserted in s %+d: %d cases not cleared exactly once\n", hits,
                            offset, lost[hits][offset + 1]);
    for (int offset = -1; offset <= 7; offset++)
        if (hit_losses[offset + 1])
            std::printf("  reset asserted in s %+d: %d lane hits lost\n", offset, hit_losses[offset + 1]);
    std::printf("statistics_clear_reset_hit: %d cases, %d with a rule count not cleared exactly once, %d losing a lane "
                "hit in the reset\n",
                cases, lost_cases, hit_loss_cases);
    dut->use_rule_stats = 0;
    expect_reg(REG_STATUS, 0, "STATUS after the sweep");
}

void scenario_mdio()
{
    power_on();
    reg_write(REG_MDIO_COMMAND, 1u << 26 | 0x05u << 21 | 0x0Au << 16 | 0x1234);
    await_answer();
    check(dut->mdio_starts == 1 && dut->mdio_last_command == (1u << 26 | 0x05u << 21 | 0x0Au << 16 | 0x1234),
          "mdio read command reached the master as 0x%07x", unsigned(dut->mdio_last_command));
    uint32_t busy = reg_read(REG_MDIO_STATUS);
    check(busy >> 31 == 1, "MDIO_STATUS 0x%08x while a frame runs", busy);
    reg_write(REG_MDIO_COMMAND, 0x1F << 21 | 0x1F << 16 | 0xFFFF);
    await_answer();
    check(dut->mdio_starts == 1, "a command while busy started a frame");
    cycles(220);
    expect_reg(REG_MDIO_STATUS, 0x000C0000 | 0x05 << 11 | 0x0A << 6 | 0x2B, "MDIO_STATUS after a read");

    reg_write(REG_MDIO_COMMAND, 0x13u << 21 | 0x1Du << 16 | 0xBEEF);
    await_answer();
    check(dut->mdio_starts == 2 && dut->mdio_last_command == (0x13u << 21 | 0x1Du << 16 | 0xBEEF),
          "mdio write command reached the master as 0x%07x", unsigned(dut->mdio_last_command));
    cycles(220);
    expect_reg(REG_MDIO_STATUS, 0x000C0000 | 0x05 << 11 | 0x0A << 6 | 0x2B, "MDIO_STATUS keeps the last read");

    // the interrupt pins pass two flops
    for (int pins : {1, 2, 0, 3}) {
        dut->phy_int_n = pins;
        next_rise();
        next_rise();
        uint32_t early = reg_read(REG_MDIO_STATUS);
        check((early >> 18 & 3) == uint32_t(pins), "MDIO_STATUS interrupt bits 0x%x for pins %d", early >> 18 & 3, pins);
    }
    expect_reg(REG_MDIO_COMMAND, 0, "MDIO_COMMAND reads zero");
}

// capture reads against the stand-in ring, whose word i is a hash of i: every
// ready word must be the next ring word, whatever was cut short before it
uint32_t ring_word(uint32_t position)
{
    return ((position & 0xFFFF) << 16) ^ (position * 0x9E3779B1u) ^ 0x00C5A000u;
}

struct CaptureStream {
    uint32_t position = 0;
    int delivered = 0;

    void take(const Reply &reply, const char *what)
    {
        for (size_t w = 0; w < reply.words.size(); w++) {
            if (!reply.ready(w))
                continue;
            check(reply.words[w] == ring_word(position), "%s: capture word %zu is 0x%08x, ring word %u is 0x%08x",
                  what, w, reply.words[w], position, ring_word(position));
            position++;
            delivered++;
        }
    }
};

void scenario_capture()
{
    power_on();
    CaptureStream stream;

    // nothing in the ring
    Reply empty = read_burst(0x1B, 0, 2);
    check(empty.statuses == std::vector<int>({0x02, 0x02}), "capture read of an empty ring: status 0x%02x",
          empty.status);

    dut->capture_limit = 30;
    for (int length : {1, 3, 5}) {
        Reply reply = read_burst(0x1B, 0, length);
        check(reply.statuses == std::vector<int>(length, 0x01), "capture burst of %d status 0x%02x", length,
              reply.status);
        stream.take(reply, "capture burst");
    }

    // reaching the end of what is available flags the rest, and nothing is lost
    Reply tail = read_burst(0x1B, 0, 25);
    stream.take(tail, "capture burst to the end of the ring");
    check(stream.position == 30 && !tail.ready(21), "capture burst over the end: %u words", stream.position);
    dut->capture_limit = 4000;

    // cut at every clock with sck low and high, each followed by a read
    for (bool high : {false, true})
        for (int k = 1; k <= 56; k++) {
            host.abort_after = k;
            host.abort_high = high;
            stream.take(read_burst(0x1B, 0, 4), "cut capture burst");
            stream.take(read_burst(0x1B, 0, 2), "capture after a cut burst");
        }

    // late words beyond the burst limit, and idle clocks with chip select high
    for (uint64_t half : {3000, 2000, 1500}) {
        host.half_ps = half;
        host.idle_clocks = 3;
        stream.take(read_burst(0x1B, 0, 4), "fast capture burst");
    }
    host.half_ps = 10000;
    host.idle_clocks = 0;
    stream.take(read_burst(0x1B, 0, 3), "capture after fast bursts");

    // held words survive a core reset, between and inside transactions
    core_reset_for(10);
    stream.take(read_burst(0x1B, 0, 3), "capture after a core reset");
    host.after_edge = [](int k) {
        if (k == 38) {
            dut->core_reset = 1;
            advance(now_ps + 1);
            cycles(3);
            dut->core_reset = 0;
            advance(now_ps + 1);
        }
    };
    stream.take(read_burst(0x1B, 0, 4), "capture burst with a core reset");
    reg_write(REG_STATUS_CLEAR, ST_FAILED);
    stream.take(read_burst(0x1B, 0, 4), "capture after a core reset in a burst");
    check(stream.delivered > 150, "only %d capture words delivered", stream.delivered);
    check(dut->capture_takes - stream.position <= 2, "%u ring words taken for %u delivered",
          unsigned(dut->capture_takes), stream.position);

    // a write of RING_READ restarts the stream there and drops the held words
    reg_write(REG_RING_READ, 4 * 1000);
    stream.position = 1000;
    stream.take(read_burst(0x1B, 0, 3), "capture after a RING_READ write");
    check(stream.position == 1003, "capture after a RING_READ write");
    reg_write(REG_RING_READ, 4 * 1000);
    stream.position = 1000;
    stream.take(read_burst(0x1B, 0, 2), "capture after the same RING_READ again");
    check(stream.position == 1002, "capture after writing the same RING_READ");

    // a flush empties the ring and the held words
    dut->ring_flushed = 1;
    next_rise();
    dut->ring_flushed = 0;
    cycles(10);
    stream.position = 0;
    stream.take(read_burst(0x1B, 0, 2), "capture after a flush");
    check(stream.position == 2, "capture after a flush");
    check(!dut->capture_take_error, "a word was taken from an empty read buffer");
    expect_reg(REG_STATUS, ST_RING_FLUSHED, "STATUS after capture reads");
}

// DR-26: a core reset asserted in the execute cycle x of a capture request that
// takes a ring word, or up to four cycles later. after the release, capture
// reads must go on with every ring word exactly once and in order
struct TakeCheck {
    uint32_t position = 0;
    bool repeat_allowed = false;
    int repeats_allowed = 0;

    // a wrong word is looked up near the expected one, and the stream goes on from there
    void take(const Reply &reply, const char *what)
    {
        for (size_t w = 0; w < reply.words.size(); w++) {
            if (!reply.ready(w))
                continue;
            uint32_t word = reply.words[w];
            if (repeat_allowed && position > 0 && word == ring_word(position - 1)) {
                repeat_allowed = false;
                repeats_allowed++;
                continue;
            }
            repeat_allowed = false;
            if (word == ring_word(position)) {
                position++;
                continue;
            }
            int found = 0;
            for (int step = -8; step <= 8 && !found; step++)
                if (step != 0 && int(position) + step >= 0 && word == ring_word(position + step))
                    found = step;
            check(false, "%s: capture word %zu is %s, ring word %u expected", what, w,
                  found < 0   ? ("ring word " + std::to_string(position + found) + " again").c_str()
                  : found > 0 ? ("ring word " + std::to_string(position + found) + ", words skipped").c_str()
                              : "no ring word near it",
                  position);
            if (found)
                position += found + 1;
        }
    }
};

void scenario_capture_take_reset()
{
    power_on();
    const uint32_t limit = 3000;
    dut->capture_limit = limit;
    TakeCheck stream;
    int cases = 0, fired = 0;
    uint32_t takes_before = 0, position_before = 0;

    // with RING_READ written before each burst, its first request takes
    for (bool restarted : {true, false}) {
        reg_write(REG_RING_READ, 4 * stream.position);
        takes_before = dut->capture_takes;
        position_before = stream.position;
        for (int take : {1, 2, 3, 5})
            for (int offset = 0; offset <= 4; offset++)
                for (int length : {1, 3, 12}) {
                    if (restarted)
                        reg_write(REG_RING_READ, 4 * stream.position);
                    cases++;
                    int takes = 0;
                    bool placed = false, confirming = false;
                    on_cycle = [&, take, offset, length]() {
                        if (dut->capture_taking && ++takes == take && !placed) {
                            placed = true;
                            confirming = dut->capture_confirming;
                            schedule_reset(offset, length);
                        }
                    };
                    char what[96];
                    std::snprintf(what, sizeof what, "take %d of a burst, %d cycle reset in x + %d%s", take, length,
                                  offset, restarted ? " after a RING_READ write" : "");
                    Reply burst = read_burst(0x1B, 0, 6);
                    stream.take(burst, what);
                    finish_reset();
                    on_cycle = nullptr;
                    fired += placed;

                    // the Capture reads table lets a request lost in the reset leave the word it
                    // confirmed to be sent once more
                    stream.repeat_allowed = offset == 0 && confirming;
                    reg_write(REG_STATUS_CLEAR, ST_FAILED);
                    std::snprintf(what, sizeof what, "read after take %d, %d cycle reset in x + %d%s", take, length,
                                  offset, restarted ? " after a RING_READ write" : "");
                    stream.take(read_burst(0x1B, 0, 4), what);
                }
    }
    check(fired == cases, "the reset was placed in %d of %d cases", fired, cases);

    // the rest of the ring, then nothing more
    for (int burst = 0; burst < 200 && stream.position < limit; burst++)
        stream.take(read_burst(0x1B, 0, 16), "capture read to the end of the ring");
    Reply end = read_burst(0x1B, 0, 2);
    check(end.statuses == std::vector<int>({0x02, 0x02}), "capture read past the end: status 0x%02x", end.status);
    // from the last RING_READ write on, every word taken from the buffer is delivered
    check(stream.position == limit && dut->capture_takes - takes_before == limit - position_before,
          "%u ring words delivered of %u, %u taken for the last %u", stream.position, limit,
          unsigned(dut->capture_takes - takes_before), limit - position_before);
    check(!dut->capture_take_error, "a word was taken from an empty read buffer");
    std::printf("capture_take_reset: %d cases, %d words sent once more after a request lost in the reset\n", cases,
                stream.repeats_allowed);
}

// shortest sck period for bursts, and beyond it every word correct or flagged
uint64_t limit_half_ps = 6500;

void scenario_sck_limit()
{
    power_on();
    host.half_ps = limit_half_ps;
    reg_write(REG_RING_READ, 0x600DF00D);
    write_burst(0x02, REG_IRQ_ENABLE, {0x155, 0x0AB});
    for (int repeat = 0; repeat < 8; repeat++) {
        Reply reply = read_burst(0x0B, 0x000, 16);
        bool good = reply.status == 0x01 && reply.words.size() == 16 && reply.words[0] == 0x44495046 &&
                    reply.words[5] == 0x155 && reply.words[6] == 0x0AB && reply.words[14] == 0x600DF00D;
        int ready_words = 0;
        while (reply.ready(ready_words))
            ready_words++;
        check(good, "burst at an sck half period of %llu ps, status 0x%02x, %d words ready",
              (unsigned long long)host.half_ps, reply.status, ready_words);
        Reply counters = read_burst(0x0B, 0x100 + 0x40 * (repeat % 8), 13);
        bool counted = counters.status == 0x01 && counters.words.size() == 13;
        for (int i = 0; counted && i < 13; i++)
            counted = counters.words[i] == seed(repeat % 8, i);
        check(counted, "counter burst at an sck half period of %llu ps", (unsigned long long)host.half_ps);
        host.deselect_ps = 3000 + 1000 * repeat;
    }
    host.half_ps = 10000;
    host.deselect_ps = 40000;

    int flagged = 0;
    for (uint64_t half = 1500; half < limit_half_ps; half += 500) {
        host.half_ps = half;
        Reply reply = read_burst(0x0B, 0x100 + 0x40 * 3, 13);
        for (int i = 0; i < int(reply.words.size()); i++) {
            flagged += !reply.ready(i);
            check(reply.ready(i) ? reply.words[i] == seed(3, i) : reply.statuses[i] == 0x02,
                  "counter burst at a %llu ps half period word %d status 0x%02x", (unsigned long long)half, i,
                  reply.statuses[i]);
        }
    }
    host.half_ps = 10000;
    check(flagged > 0, "no late word below the burst limit");
}

struct Scenario {
    const char *name;
    void (*run)();
};

const Scenario scenarios[] = {
    {"registers", scenario_registers},   {"table", scenario_table},
    {"commit", scenario_commit},         {"swap_refuse", scenario_swap_refuse},
    {"qspi_abort", scenario_qspi_abort}, {"read_clear_abort", scenario_read_clear_abort},
    {"core_reset", scenario_core_reset}, {"irq", scenario_irq},
    {"power_on_reset", scenario_power_on_reset},
    {"sck_limit", scenario_sck_limit},   {"random", scenario_random},
    {"statistics", scenario_statistics}, {"mdio", scenario_mdio},
    {"capture", scenario_capture},
    {"statistics_clear_reset", scenario_statistics_clear_reset},
    {"statistics_clear_reset_hit", scenario_statistics_clear_reset_hit},
    {"capture_take_reset", scenario_capture_take_reset},
};

} // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    std::string only;
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--scenario") && i + 1 < argc)
            only = argv[++i];
        else if (!std::strcmp(argv[i], "--limit-half-ps") && i + 1 < argc)
            limit_half_ps = std::strtoull(argv[++i], nullptr, 10);
    }

    dut = new Vhost_unit;
    std::printf("core_clk %d kHz\n", CORE_CLK_KHZ);
    int ran = 0;
    for (const Scenario &entry : scenarios) {
        if (!only.empty() && only != entry.name)
            continue;
        scenario = entry.name;
        int failures_before = failures;
        int checks_before = checks;
        entry.run();
        ran++;
        std::printf("%-18s %5d checks, %d failed\n", entry.name, checks - checks_before, failures - failures_before);
    }
    dut->final();
    delete dut;

    if (ran == 0) {
        std::fprintf(stderr, "no scenario named %s\n", only.c_str());
        return 2;
    }
    if (failures) {
        std::printf("unit-host FAILED: %d of %d checks\n", failures, checks);
        return 1;
    }
    std::printf("unit-host passed: %d checks in %d scenarios, %.1f us simulated\n", checks, ran, now_ps / 1e6);
    return 0;
}
