#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "Vmdio_master.h"
#include "verilated.h"

#ifndef CORE_CLK_KHZ
#error "CORE_CLK_KHZ must be the parameter the model was built with"
#endif

namespace {

// clause 22 management interface timing
const uint64_t MDC_PERIOD_MIN_PS = 400000;
const uint64_t MDC_PULSE_MIN_PS = 160000;
const uint64_t MDIO_SETUP_PS = 10000;
const uint64_t MDIO_HOLD_PS = 10000;
const uint64_t PHY_DELAY_MAX_PS = 300000;

const uint64_t CORE_HALF_PS = (1000000000ull / CORE_CLK_KHZ + 1) / 2;
const uint64_t CORE_PERIOD_PS = 2 * CORE_HALF_PS;

// smallest even divider that brings MDC to 2.25 MHz or below
int derive_divider()
{
    int divider = 2;
    while (uint64_t(CORE_CLK_KHZ) > 2250ull * divider)
        divider += 2;
    return divider;
}

const int DIVIDER = derive_divider();
const int FRAME_PERIODS = 65;
const int FLUSH_PERIODS = 32;
const int QUIET_PERIODS = 1;

Vmdio_master *dut;
std::mt19937 rng(11);

uint64_t now_ps = 0;
uint64_t next_core_edge = CORE_HALF_PS;
bool core_level = false;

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
    std::fprintf(stderr, "FAIL [%s] t=%.1f ns: ", scenario.c_str(), now_ps / 1000.0);
    std::vfprintf(stderr, format, args);
    std::fprintf(stderr, "\n");
    va_end(args);
}

int random_below(int limit)
{
    return int(rng() % uint32_t(limit));
}

// frames as the PHYs decode them from the line, one entry per frame
struct Frame {
    int op;
    int phy;
    int reg;
    int turnaround;
    int data;
};

bool operator==(const Frame &a, const Frame &b)
{
    return a.op == b.op && a.phy == b.phy && a.reg == b.reg && a.turnaround == b.turnaround && a.data == b.data;
}

std::string describe(const Frame &f)
{
    char text[96];
    std::snprintf(text, sizeof text, "op %d%d phy %d reg %d ta %d%d data 0x%04x", f.op >> 1, f.op & 1, f.phy, f.reg,
                  f.turnaround >> 1, f.turnaround & 1, f.data);
    return text;
}

const int OP_WRITE = 1;
const int OP_READ = 2;

std::vector<Frame> bus_log;
std::vector<Frame> expected_log;

// PHY output changes, kept in time order
struct PhyEvent {
    uint64_t time;
    bool drive;
    bool value;
};
std::vector<PhyEvent> phy_events;
bool phy_oe = false;
bool phy_value = true;

// the pull-up holds the line high when nobody drives it
bool line_level()
{
    if (dut->mdio_oe)
        return dut->mdio_out;
    if (phy_oe)
        return phy_value;
    return true;
}

void schedule(uint64_t time, bool drive, bool value)
{
    PhyEvent event{time, drive, value};
    auto place = std::upper_bound(phy_events.begin(), phy_events.end(), event,
                                  [](const PhyEvent &a, const PhyEvent &b) { return a.time < b.time; });
    phy_events.insert(place, event);
}

// The output settles anywhere from 0 to 300 ns after the rising edge and may
// show a wrong level before it does.
void drive_after_rise(bool drive, bool value)
{
    uint64_t delay;
    int pick = random_below(4);
    if (pick == 0)
        delay = 0;
    else if (pick == 1)
        delay = PHY_DELAY_MAX_PS;
    else
        delay = rng() % (PHY_DELAY_MAX_PS + 1);
    if (delay > 0 && random_below(2))
        schedule(now_ps + rng() % delay, true, random_below(2));
    schedule(now_ps + delay, drive, value);
}

// 32 PHY addresses on one bus, of which only some answer
struct PhyModel {
    bool present[32];
    uint16_t registers[32][32];

    int ones = 0;
    bool in_frame = false;
    int position = 0;
    uint32_t bits = 0;
    int op = 0;
    int phy = 0;
    int reg = 0;

    void clock(bool level, bool station_drives)
    {
        if (!in_frame) {
            if (level) {
                ones++;
                return;
            }
            check(ones >= 32, "start of frame after %d ones, 32 needed", ones);
            ones = 0;
            in_frame = true;
            position = 1;
            bits = 0;
            return;
        }

        bits = (bits << 1) | (level ? 1u : 0u);
        position++;

        if (position == 2) {
            if (!level) {
                check(false, "start field 00");
                in_frame = false;
            }
            return;
        }
        if (position == 4)
            op = bits & 3;
        if (position == 14) {
            phy = (bits >> 5) & 31;
            reg = bits & 31;
        }

        // the station must leave the line from the first turnaround bit of a read
        if (op == OP_READ && position >= 15)
            check(!station_drives, "station drives bit %d of a read", position - 1);

        if (op == OP_READ && present[phy]) {
            if (position == 15)
                drive_after_rise(true, false);
            else if (position >= 16 && position <= 31)
                drive_after_rise(true, (registers[phy][reg] >> (31 - position)) & 1);
            else if (position == 32)
                drive_after_rise(false, true);
        }

        if (position == 32) {
            Frame frame{op, phy, reg, int((bits >> 16) & 3), int(bits & 0xFFFF)};
            bus_log.push_back(frame);
            if (op == OP_WRITE && present[phy])
                registers[phy][reg] = uint16_t(bits);
            in_frame = false;
            ones = 0;
        }
    }
};

PhyModel phys;
bool present[32];
uint16_t expected_registers[32][32];

// station pins as last seen
bool mdc_level = false;
int driven_level = 2;
bool rise_seen = false;
bool fall_seen = false;
bool change_seen = false;
uint64_t last_rise = 0;
uint64_t last_fall = 0;
uint64_t last_change = 0;
bool period_valid = false;
int transaction_rises = 0;
bool contention = false;

void observe(bool level_before, bool station_drove, bool by_reset)
{
    bool both = dut->mdio_oe && phy_oe;
    if (both && !contention)
        check(false, "station and PHY drive the line together");
    contention = both;

    if (!dut->busy)
        check(!dut->mdc && !dut->mdio_oe, "mdc %d or mdio_oe %d while idle", dut->mdc, dut->mdio_oe);

    int driven = dut->mdio_oe ? dut->mdio_out : 2;

    if (mdc_level && !dut->mdc) {
        uint64_t high = now_ps - last_rise;
        if (!by_reset) {
            check(high == uint64_t(DIVIDER / 2) * CORE_PERIOD_PS, "MDC high for %.1f ns", high / 1000.0);
            check(high >= MDC_PULSE_MIN_PS, "MDC high for %.1f ns, below 160", high / 1000.0);
        }
        fall_seen = true;
        last_fall = now_ps;
    }

    if (driven != driven_level && !by_reset) {
        if (rise_seen)
            check(now_ps - last_rise >= MDIO_HOLD_PS, "MDIO hold %.1f ns after MDC rose", (now_ps - last_rise) / 1000.0);
        check(!dut->mdc, "MDIO changes while MDC is high");
        if (fall_seen)
            check(now_ps - last_fall >= CORE_PERIOD_PS, "MDIO changes %.1f ns after MDC fell",
                  (now_ps - last_fall) / 1000.0);
    }
    if (driven != driven_level) {
        change_seen = true;
        last_change = now_ps;
    }

    if (!mdc_level && dut->mdc) {
        check(dut->busy, "MDC rises while idle");
        if (fall_seen) {
            uint64_t low = now_ps - last_fall;
            check(low >= MDC_PULSE_MIN_PS, "MDC low for %.1f ns, below 160", low / 1000.0);
        }
        if (rise_seen) {
            uint64_t period = now_ps - last_rise;
            if (period_valid)
                check(period == uint64_t(DIVIDER) * CORE_PERIOD_PS, "MDC period %.1f ns", period / 1000.0);
            check(period >= MDC_PERIOD_MIN_PS, "MDC period %.1f ns, below 400", period / 1000.0);
        }
        if (change_seen)
            check(now_ps - last_change >= MDIO_SETUP_PS, "MDIO setup %.1f ns before MDC rose",
                  (now_ps - last_change) / 1000.0);
        rise_seen = true;
        period_valid = true;
        last_rise = now_ps;
        transaction_rises++;
        phys.clock(level_before, station_drove);
    }

    mdc_level = dut->mdc;
    driven_level = driven;
}

void advance(uint64_t t)
{
    for (;;) {
        uint64_t next_phy = phy_events.empty() ? UINT64_MAX : phy_events.front().time;
        uint64_t next = std::min(next_core_edge, next_phy);
        if (next > t)
            break;
        now_ps = next;

        if (next_phy <= next_core_edge) {
            PhyEvent event = phy_events.front();
            phy_events.erase(phy_events.begin());
            phy_oe = event.drive;
            phy_value = event.value;
            dut->mdio_in = line_level();
            dut->eval();
            observe(line_level(), dut->mdio_oe, false);
            continue;
        }

        bool level_before = line_level();
        bool station_drove = dut->mdio_oe;
        dut->mdio_in = level_before;
        core_level = !core_level;
        dut->clk = core_level;
        dut->eval();
        observe(level_before, station_drove, false);
        dut->mdio_in = line_level();
        dut->eval();
        next_core_edge += CORE_HALF_PS;
    }
    now_ps = t;
}

// returns just after the next rising edge, where synchronous inputs may change
void next_rise()
{
    advance(core_level ? next_core_edge + CORE_HALF_PS : next_core_edge);
}

void cycles(int count)
{
    for (int i = 0; i < count; i++)
        next_rise();
}

struct Command {
    bool read;
    int phy;
    int reg;
    uint16_t data;
};

// the first transaction after a reset carries the flush
bool flush_expected = true;
int expected_length = 0;

void set_fields(const Command &c)
{
    dut->read = c.read;
    dut->phy_address = c.phy;
    dut->register_address = c.reg;
    dut->write_data = c.data;
}

// holds start for one cycle and scrambles the fields afterwards
void issue(const Command &c)
{
    bool was_busy = dut->busy;
    set_fields(c);
    dut->start = 1;
    next_rise();
    dut->start = 0;
    set_fields({bool(random_below(2)), random_below(32), random_below(32), uint16_t(rng())});
    if (was_busy)
        return;
    check(dut->busy, "busy not set in the cycle after start");
    expected_length = DIVIDER * (FRAME_PERIODS + (flush_expected ? QUIET_PERIODS + FLUSH_PERIODS : 0));
    flush_expected = false;
    period_valid = false;
    transaction_rises = 0;
}

Frame frame_of(const Command &c)
{
    if (!c.read)
        return {OP_WRITE, c.phy, c.reg, 2, c.data};
    if (present[c.phy])
        return {OP_READ, c.phy, c.reg, 2, expected_registers[c.phy][c.reg]};
    return {OP_READ, c.phy, c.reg, 3, 0xFFFF};
}

// frames of a cut transaction that the PHYs finish during the next one
size_t frames_pending = 0;

// runs a transaction to its end and checks its length, its frame and read data
void transact(const Command &c)
{
    size_t before = bus_log.size() + frames_pending;
    frames_pending = 0;
    issue(c);
    int length = 0;
    while (dut->busy && length < 200 * DIVIDER) {
        next_rise();
        length++;
    }
    check(length == expected_length, "busy for %d cycles, %d expected", length, expected_length);

    Frame expected = frame_of(c);
    expected_log.push_back(expected);
    check(bus_log.size() == before + 1, "%zu frames on the bus for one command", bus_log.size() + 1 - before);
    if (bus_log.size() == before + 1)
        check(bus_log.back() == expected, "frame %s, expected %s", describe(bus_log.back()).c_str(),
              describe(expected).c_str());

    if (c.read)
        check(dut->read_data == expected.data, "read phy %d reg %d gave 0x%04x, expected 0x%04x", c.phy, c.reg,
              dut->read_data, expected.data);
    else if (present[c.phy])
        expected_registers[c.phy][c.reg] = c.data;
}

void compare_state()
{
    check(bus_log.size() == expected_log.size(), "%zu frames on the bus, %zu expected", bus_log.size(),
          expected_log.size());
    for (size_t i = 0; i < std::min(bus_log.size(), expected_log.size()); i++)
        check(bus_log[i] == expected_log[i], "frame %zu is %s, expected %s", i, describe(bus_log[i]).c_str(),
              describe(expected_log[i]).c_str());
    for (int p = 0; p < 32; p++)
        for (int r = 0; r < 32; r++)
            check(phys.registers[p][r] == expected_registers[p][r], "phy %d reg %d holds 0x%04x, expected 0x%04x", p,
                  r, phys.registers[p][r], expected_registers[p][r]);
    bus_log.clear();
    expected_log.clear();
}

const int PRESENT_ADDRESSES[] = {0, 3, 4, 7, 16, 21, 30, 31};

void power_on()
{
    std::memset(present, 0, sizeof present);
    for (int a : PRESENT_ADDRESSES)
        present[a] = true;
    for (int p = 0; p < 32; p++)
        for (int r = 0; r < 32; r++)
            expected_registers[p][r] = present[p] ? uint16_t(0x1000 * (p & 15) + 0x40 * r + 0x15) : 0;
    phys = PhyModel();
    std::memcpy(phys.present, present, sizeof present);
    std::memcpy(phys.registers, expected_registers, sizeof expected_registers);

    phy_events.clear();
    phy_oe = false;
    bus_log.clear();
    expected_log.clear();

    dut->clk = 0;
    dut->reset = 1;
    dut->start = 0;
    dut->mdio_in = 1;
    dut->eval();
    cycles(4);
    dut->reset = 0;
    cycles(2);
    flush_expected = true;
}

int random_present()
{
    return PRESENT_ADDRESSES[random_below(8)];
}

int random_absent()
{
    for (;;) {
        int a = random_below(32);
        if (!present[a])
            return a;
    }
}

// writes, then reads back every written register and some untouched ones
void scenario_write_read()
{
    const uint16_t patterns[] = {0x0000, 0xFFFF, 0xA5A5, 0x5A5A, 0x8001, 0x7FFE};
    std::vector<Command> writes;
    for (int a : PRESENT_ADDRESSES) {
        writes.push_back({false, a, 0, patterns[random_below(6)]});
        writes.push_back({false, a, 31, patterns[random_below(6)]});
        writes.push_back({false, a, random_below(30) + 1, uint16_t(1u << random_below(16))});
        writes.push_back({false, a, random_below(30) + 1, uint16_t(rng())});
    }
    for (const Command &w : writes)
        transact(w);
    for (const Command &w : writes)
        transact({true, w.phy, w.reg, 0});
    for (int a : PRESENT_ADDRESSES)
        for (int i = 0; i < 3; i++)
            transact({true, a, random_below(32), 0});
    compare_state();
}

void scenario_absent()
{
    for (int i = 0; i < 8; i++)
        transact({true, random_absent(), random_below(32), 0});
    for (int i = 0; i < 8; i++)
        transact({false, random_absent(), random_below(32), uint16_t(rng())});

    // a read of a present PHY between absent ones must see its data again
    transact({true, random_present(), random_below(32), 0});
    transact({true, random_absent(), random_below(32), 0});
    compare_state();
}

// a start while busy, from its first to its last cycle, has no effect
void scenario_busy()
{
    for (int round = 0; round < 6; round++) {
        Command first{bool(round & 1), random_present(), random_below(32), uint16_t(rng())};
        issue(first);
        int length = 0;
        int poke = round == 0 ? 0 : round == 1 ? expected_length - 1 : random_below(expected_length);
        while (dut->busy && length < 200 * DIVIDER) {
            if (length == poke) {
                Command other{!first.read, random_below(32), random_below(32), uint16_t(rng())};
                set_fields(other);
                dut->start = 1;
            }
            next_rise();
            dut->start = 0;
            length++;
        }
        check(length == expected_length, "busy for %d cycles, %d expected", length, expected_length);
        Frame expected = frame_of(first);
        expected_log.push_back(expected);
        check(!bus_log.empty() && bus_log.back() == expected, "frame after a start while busy");
        if (first.read)
            check(dut->read_data == expected.data, "read data 0x%04x after a start while busy", dut->read_data);
        else if (present[first.phy])
            expected_registers[first.phy][first.reg] = first.data;

        // served in the first cycle after busy falls
        cycles(random_below(3) == 0 ? 0 : 1);
        transact({bool(random_below(2)), random_present(), random_below(32), uint16_t(rng())});
        cycles(8);
        check(!dut->busy && !dut->mdc && !dut->mdio_oe, "a start while busy left a transaction behind");
    }
    compare_state();
}

// what the PHYs make of a frame cut after `seen` of its bits: the released
// line fills the rest with ones
Frame completed_frame(const Command &c, int seen)
{
    uint32_t intended = (1u << 30) | (uint32_t(c.read ? OP_READ : OP_WRITE) << 28) | (uint32_t(c.phy) << 23) |
                        (uint32_t(c.reg) << 18) | (c.read ? 0x3FFFFu : (0x20000u | c.data));
    uint32_t kept = seen >= 32 ? intended : (intended & ~((1u << (32 - seen)) - 1)) | ((1u << (32 - seen)) - 1);
    Frame f{int(kept >> 28) & 3, int(kept >> 23) & 31, int(kept >> 18) & 31, int(kept >> 16) & 3,
            int(kept & 0xFFFF)};
    if (f.op == OP_READ && present[f.phy]) {
        f.turnaround = 2;
        f.data = expected_registers[f.phy][f.reg];
    } else if (f.op == OP_READ) {
        f.turnaround = 3;
        f.data = 0xFFFF;
    }
    return f;
}

// cuts before the frame, inside it and after its last bit, and the frames the
// PHYs finished by opcode
int cuts[3];
int finished_ops[4];

void assert_reset()
{
    advance(now_ps + 1300 + rng() % (CORE_PERIOD_PS - 2600));
    bool level_before = line_level();
    bool station_drove = dut->mdio_oe;
    dut->reset = 1;
    dut->eval();
    observe(level_before, station_drove, true);
    check(!dut->mdc && !dut->mdio_oe && !dut->busy, "reset left mdc %d mdio_oe %d busy %d", dut->mdc, dut->mdio_oe,
          dut->busy);
    period_valid = false;
    flush_expected = true;
}

// A reset cuts a transaction at a chosen cycle, and the next command comes in
// the first cycle after the reset ends.
void cut_and_follow(const Command &cut, int cut_cycle, bool second_cut)
{
    bool had_flush = flush_expected;
    issue(cut);
    cycles(cut_cycle);
    int rises = transaction_rises;
    assert_reset();
    check(dut->read_data == 0, "read data 0x%04x in reset", dut->read_data);

    // a start while in reset is not taken
    next_rise();
    Command ignored{bool(random_below(2)), random_present(), random_below(32), uint16_t(rng())};
    set_fields(ignored);
    dut->start = 1;
    next_rise();
    dut->start = 0;
    cycles(random_below(3));

    int seen = rises - (had_flush ? FLUSH_PERIODS : 0) - 32;
    cuts[seen <= 0 ? 0 : seen >= 32 ? 2 : 1]++;
    if (seen > 0) {
        Frame f = completed_frame(cut, seen);
        expected_log.push_back(f);
        if (seen < 32)
            finished_ops[f.op]++;
        if (f.op == OP_WRITE && present[f.phy])
            expected_registers[f.phy][f.reg] = uint16_t(f.data);
    }

    if (second_cut) {
        // the next transaction is cut in its flush, and the one after is whole
        dut->reset = 0;
        Command flushed{bool(random_below(2)), random_present(), random_below(32), uint16_t(rng())};
        issue(flushed);
        cycles(DIVIDER * (QUIET_PERIODS + random_below(FLUSH_PERIODS)));
        assert_reset();
        cycles(2);
    }

    dut->reset = 0;
    frames_pending = expected_log.size() - bus_log.size();
    Command follow{bool(random_below(2)), random_present(), random_below(32), uint16_t(rng())};
    transact(follow);
}

void scenario_core_reset()
{
    const int flush = (QUIET_PERIODS + FLUSH_PERIODS) * DIVIDER;

    // reset while idle, then a command in the first cycle after it
    assert_reset();
    cycles(3);
    dut->reset = 0;
    transact({false, random_present(), random_below(32), uint16_t(rng())});
    transact({true, expected_log.back().phy, expected_log.back().reg, 0});

    // cuts at chosen bits of read and write frames, each in the first
    // transaction after a whole one and in one that carries the flush
    const int cut_bits[] = {0, 10, 31, 32, 33, 34, 35, 36, 40, 45, 46, 47, 48, 55, 63, 64};
    for (int bit : cut_bits)
        for (int read = 0; read < 2; read++)
            for (int after_flush = 0; after_flush < 2; after_flush++) {
                if (!after_flush)
                    transact({true, random_present(), random_below(32), 0});
                int offset = (after_flush ? flush : 0) + bit * DIVIDER + random_below(DIVIDER);
                Command cut{bool(read), random_present(), random_below(32), uint16_t(rng())};
                if (!after_flush) {
                    cut_and_follow(cut, offset, false);
                } else {
                    // a reset first, so the cut transaction carries the flush
                    assert_reset();
                    cycles(2);
                    dut->reset = 0;
                    cut_and_follow(cut, offset, false);
                }
            }
    compare_state();

    // random cut points, some cutting the flush of the next transaction as well
    for (int i = 0; i < 40; i++) {
        transact({true, random_present(), random_below(32), 0});
        Command cut{bool(random_below(2)), random_below(4) ? random_present() : random_absent(), random_below(32),
                    uint16_t(rng())};
        cut_and_follow(cut, random_below(FRAME_PERIODS * DIVIDER), i % 4 == 3);
    }
    compare_state();
    std::printf("%-12s %d cuts before the frame, %d inside (PHYs finish %d writes, %d reads, %d with opcode 11), "
                "%d after it\n", "", cuts[0], cuts[1], finished_ops[OP_WRITE], finished_ops[OP_READ], finished_ops[3],
                cuts[2]);
}

void scenario_random()
{
    for (int i = 0; i < 150; i++) {
        Command c{bool(random_below(2)), random_below(3) ? random_present() : random_absent(), random_below(32),
                  uint16_t(rng())};
        transact(c);
        cycles(random_below(4) == 0 ? 0 : random_below(40));
    }
    compare_state();
}

struct Scenario {
    const char *name;
    void (*run)();
};

const Scenario SCENARIOS[] = {
    {"write_read", scenario_write_read},
    {"absent", scenario_absent},
    {"busy", scenario_busy},
    {"core_reset", scenario_core_reset},
    {"random", scenario_random},
};

} // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    dut = new Vmdio_master;

    std::vector<std::string> chosen;
    for (int i = 1; i < argc; i++) {
        if (std::strncmp(argv[i], "+seed=", 6) == 0)
            rng.seed(std::strtoul(argv[i] + 6, nullptr, 0));
        else if (argv[i][0] != '+')
            chosen.push_back(argv[i]);
    }

    std::printf("core_clk %d kHz\n", CORE_CLK_KHZ);
    check(CORE_CLK_KHZ != 90000 || DIVIDER == 40, "divider %d at 90 MHz, 40 expected", DIVIDER);
    check(uint64_t(DIVIDER) * CORE_PERIOD_PS >= MDC_PERIOD_MIN_PS, "MDC period below 400 ns");

    for (const Scenario &s : SCENARIOS) {
        if (!chosen.empty() && std::find(chosen.begin(), chosen.end(), s.name) == chosen.end())
            continue;
        scenario = s.name;
        int failures_before = failures;
        int checks_before = checks;
        power_on();
        s.run();
        std::printf("%-12s %s, %d checks\n", s.name, failures == failures_before ? "passed" : "FAILED",
                    checks - checks_before);
    }

    std::printf("mdio_master at %d kHz, divider %d: %d checks, %d failed\n", CORE_CLK_KHZ, DIVIDER, checks, failures);
    delete dut;
    return failures == 0 && checks > 0 ? 0 : 1;
}
