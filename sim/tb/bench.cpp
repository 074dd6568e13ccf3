#include "bench.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

Bench::Bench(VerilatedContext *context_in, const Options &options_in)
    : options(options_in), context(context_in), top(new Vtb_top(context_in)), kernel(context_in, top.get()),
      oracle(make_oracle()), board(*oracle, oracle->available()), host(kernel), ops(kernel, host),
      phys_management(kernel), random(options_in.seed)
{
    kernel.observe([this] { phys_management.observe(); });
    ops.set_clock_mhz(options.sck_mhz);
    for (int port = 0; port < 8; port++) {
        phys.emplace_back(new RxPhy(kernel, board, port));
        monitors.emplace_back(new TxMonitor(kernel, board, port));
        TxMonitor *monitor = monitors.back().get();
        kernel.observe([monitor] { monitor->observe(); });
    }
    host.set_clock_mhz(options.sck_mhz);
#ifdef TB_PINS_ONLY
    board.set_pins_only();
#endif
    known_[0].assign(kImageWords, 0);
    known_[1].assign(kImageWords, 0);
}

// synthetic frames stand in for the frame set only in the stand-in build
static std::vector<FrameRecord> synthetic_frames(std::mt19937 &random)
{
    std::vector<FrameRecord> frames;
    for (int n = 0; n < 64; n++) {
        FrameRecord record;
        record.port = n % 8;
        size_t length = 64 + (n * 37) % 400;
        Bytes payload(length - 4);
        for (auto &byte : payload)
            byte = uint8_t(random());
        payload[0] = 0x02;
        payload[12] = 0x08;
        payload[13] = 0x00;
        record.bytes = with_fcs(payload);
        record.origin = "synthetic " + std::to_string(n);
        frames.push_back(record);
    }
    return frames;
}

bool Bench::setup()
{
    std::string error;
    if (!stub()) {
        if (options.image_path.empty()) {
            checks.fail("no table image given (+image=)");
            return false;
        }
        if (!load_image(options.image_path, &image, &error)) {
            checks.fail("table image: " + error);
            return false;
        }
        if (options.second_image_path.empty()) {
            second_image = flipped_actions(image);
        } else if (!load_image(options.second_image_path, &second_image, &error)) {
            checks.fail("second table image: " + error);
            return false;
        }
    }

    // the frame sets written for the loaded images, or all of them for the stand-in
    if (options.frames_dir.empty() && stub()) {
        all_frames = synthetic_frames(random);
    } else if (!load_frame_dir(options.frames_dir, &all_frames, &error)) {
        checks.fail("frame set: " + error);
        return false;
    }
    std::string wanted = "," + (options.sets.empty() ? image_stem(image.name) + "," + image_stem(second_image.name)
                                                     : options.sets) + ",";
    for (const auto &record : all_frames)
        if (stub() || record.image.empty() || wanted.find("," + record.image + ",") != std::string::npos)
            pool.push_back(record);
    if (!checks.expect(!pool.empty(), "no frame set is written for " + image.name))
        return false;
    for (size_t index = 0; index < pool.size(); index++)
        own_frames_[pool[index].port].push_back(int(index));
    std::printf("frames %zu, images %s and %s, scenario %s, seed %u\n", pool.size(),
                stub() ? "none" : image.name.c_str(), stub() ? "none" : second_image.name.c_str(),
                options.scenario.c_str(), options.seed);
    return true;
}

void Bench::ref_clock_edge()
{
    ref_level_ = !ref_level_;
    top->ref_clk = ref_level_;
    kernel.after(ref_half_, [this] { ref_clock_edge(); });
}

bool Bench::power_up(double spread_ppm, double offset_ppm)
{
    top->reset_n = 0;
    top->core_reset_force = 0;
    top->tx_reset_force = 0;
    top->sdram_reset_force = 0;
    kernel.after(ref_half_, [this] { ref_clock_edge(); });
    std::uniform_real_distribution<double> drift(-spread_ppm, spread_ppm);
    for (int port = 0; port < 8; port++)
        phys[port]->start(offset_ppm + drift(random), uint64_t(uniform(0, 7999)));
    if (!kernel.run_until(kernel.now() + 2 * kUs))
        return false;
    top->reset_n = 1;
    uint64_t released = kernel.now();
    if (!check_core_clock() || !kernel.run_until(released + 20 * kUs))
        return false;

    ReadResult identity = read(kId, 2);
    if (!checks.expect(identity.ready(), "no ready response to the ID read"))
        return false;
    checks.expect(identity.words[0] == 0x44495046, "ID reads " + std::to_string(identity.words[0]));
    checks.expect(identity.words[1] == 0x00010000, "VERSION reads " + std::to_string(identity.words[1]));
    uint32_t status = 0;
    if (!read_status(&status))
        return false;
    checks.expect(!(status & kTablesValid), "tables_valid set before any commit");
    active_bank_ = status & kActiveBank;
    mark_time();

    return wait_ports_ready();
}

// Times 1,000 cycles of core_clk from one rising edge. Every time and cycle figure of the harness
// follows TB_CORE_KHZ, so a build whose define has fallen behind the core pll must fail here.
bool Bench::check_core_clock()
{
    if (stub()) {
        std::printf("core_clk not measured: the stand-in has no core clock\n");
        return true;
    }
    const int count = 1000;
    bool level = top->core_clock;
    int rises = -1;
    uint64_t start = 0;
    bool timed = kernel.run_while([&] {
        if (top->core_clock && !level && ++rises == 0)
            start = kernel.now();
        level = top->core_clock;
        return rises < count;
    }, 40 * kUs, "1,000 core_clk cycles");
    if (!timed)
        return false;
    double period = double(kernel.now() - start) / count;
    double error = period / kCorePeriod - 1;
    char text[160];
    std::snprintf(text, sizeof text, "core_clk %.4f MHz measured over %d cycles, the testbench is built for %g MHz",
                  1e6 / period, count, kCoreMhz);
    std::printf("%s\n", text);
    return checks.expect(std::fabs(error) <= 1e-3, std::string(text) + ", more than 0.1% apart");
}

// receive sides come out of reset only once their clocks have been judged good
bool Bench::wait_ports_ready()
{
    uint64_t start = kernel.now();
    for (int port = 0; port < 8; port++) {
        bool ready = kernel.run_while([this, port] {
            ReadResult state = read(kPortBase + 0x40 * port + 0x30);
            return !state.ready() || (state.words[0] & 3) != 1;
        }, 1000 * kUs, "port " + std::to_string(port) + " to come out of reset");
        if (!ready)
            return false;
    }
    std::printf("every port ready at %s, %s after asking\n", format_time(kernel.now()).c_str(),
                format_time(kernel.now() - start).c_str());
    return true;
}

ReadResult Bench::read(uint32_t address, int count)
{
    ReadResult result;
    for (int attempt = 0; attempt < 4; attempt++) {
        result = host.read(address, count);
        if (!result.complete || result.ready())
            return result;
    }
    char text[96];
    std::snprintf(text, sizeof text, "read of 0x%06x never ready, status 0x%02x", address, result.status);
    checks.fail(text);
    return result;
}

bool Bench::read_status(uint32_t *status)
{
    ReadResult result = read(kStatus);
    if (!checks.expect(result.ready(), "STATUS read failed"))
        return false;
    *status = result.words[0];
    return true;
}

bool Bench::load_shadow(const TableImage &table)
{
    int bank = shadow_bank();
    uint64_t before = host.words_written();
    uint64_t started = kernel.now();
    bool done = host.load(table, options.full_load || bank_unknown_[bank] ? nullptr : &known_[bank]);
    known_[bank] = table.words;
    bank_unknown_[bank] = false;
    if (!stub())
        board.load_bank(bank, table);
    std::printf("loaded %s into bank %d: %llu words in %s\n", table.name.c_str(), bank,
                (unsigned long long)(host.words_written() - before), format_time(kernel.now() - started).c_str());
    return checks.expect(done, "table load into bank " + std::to_string(bank) + " did not finish");
}

bool Bench::commit()
{
    int bank = shadow_bank();
    if (!committed_once_)
        board.set_tables_valid(true);
    board.activate(bank);
    if (!host.write(kCommit, 1u))
        return false;
    committed_once_ = true;
    if (!wait_swap(200 * kUs))
        return false;
    uint32_t status = 0;
    if (!read_status(&status))
        return false;
    bool accepted = int(status & kActiveBank) == bank && (status & kTablesValid)
                    && !(status & (kCommitRefused | kWriteRefused));
    char text[96];
    std::snprintf(text, sizeof text, "commit of bank %d left STATUS at 0x%03x", bank, status);
    if (!checks.expect(accepted, text))
        return false;
    active_bank_ = bank;
    tables_valid_ = true;
    board.require_bank(bank);
    return true;
}

bool Bench::wait_swap(uint64_t timeout)
{
    uint64_t limit = kernel.now() + timeout;
    uint32_t status = 0;
    do {
        if (!read_status(&status))
            return false;
        if (!(status & kSwapBusy))
            return true;
    } while (kernel.now() < limit);
    checks.fail("swap_busy still set after " + format_time(timeout));
    return false;
}

bool Bench::wait_ingress(uint64_t timeout)
{
    return kernel.run_while([this] {
        for (auto &phy : phys)
            if (!phy->idle())
                return true;
        return false;
    }, timeout, "the phys to send every queued frame");
}

bool Bench::drain(uint64_t timeout)
{
    bool done = kernel.run_while([this] {
        if (!board.drained())
            return true;
        for (auto &monitor : monitors)
            if (monitor->active())
                return true;
        return false;
    }, timeout, "every forwarded frame to leave");
    if (!done)
        checks.note(std::to_string(board.outstanding()) + " frames still expected on transmit");
    return kernel.run_until(kernel.now() + 5 * kUs) && done;
}

void Bench::check_port_counters()
{
    for (int port = 0; port < 8; port++) {
        ReadResult result = ops.read_words(kPortBase + 0x40 * port, 13);
        if (!checks.expect(result.ready(), "port " + std::to_string(port) + " counter burst failed"))
            continue;
        const PortCounts &count = board.counts(port);
        const std::vector<uint32_t> &word = result.words;
        auto compare = [&](int offset, uint32_t expected, const char *name) {
            uint32_t seen = word[offset / 4];
            checks.expect(seen == expected, "port " + std::to_string(port) + " " + name + " reads "
                          + std::to_string(seen) + ", expected " + std::to_string(expected));
        };
        compare(0x00, count.rx_frames, "rx_frames");
        compare(0x28, count.tx_frames, "tx_frames");
        if (stub())
            continue;
        compare(0x04, count.rx_bytes, "rx_bytes");
        compare(0x10, count.rx_oversize, "rx_oversize");
        compare(0x14, count.rx_overflow, "rx_overflow");
        compare(0x18, clock_losses[port], "rx_clock_losses");
        if (board.pins_only()) {
            // an undecided frame counts as forwarded or dropped, and perhaps as an exception
            uint32_t open = board.undecided(port);
            auto within = [&](int offset, uint32_t least, const char *name) {
                uint32_t seen = word[offset / 4];
                checks.expect(seen >= least && seen <= least + open, "port " + std::to_string(port) + " " + name
                              + " reads " + std::to_string(seen) + ", expected " + std::to_string(least) + " to "
                              + std::to_string(least + open));
            };
            within(0x1C, count.forwarded, "forwarded");
            within(0x20, count.dropped, "dropped");
            within(0x24, count.exceptions, "exceptions");
            uint32_t judged = word[0x1C / 4] + word[0x20 / 4];
            checks.expect(judged == count.forwarded + count.dropped + open, "port " + std::to_string(port)
                          + " forwarded and dropped add up to " + std::to_string(judged) + ", expected "
                          + std::to_string(count.forwarded + count.dropped + open));
        } else {
            compare(0x1C, count.forwarded, "forwarded");
            compare(0x20, count.dropped, "dropped");
            compare(0x24, count.exceptions, "exceptions");
        }
        compare(0x2C, count.tx_bytes, "tx_bytes");

        // a frame cut by a receive clock loss is counted nowhere, as the Interface chapter says
        compare(0x08, count.rx_fcs_errors, "rx_fcs_errors");
        compare(0x0C, count.rx_runts, "rx_runts");
        checks.expect((word[0x30 / 4] & 3) == 1, "port " + std::to_string(port) + " port_status reads "
                      + std::to_string(word[0x30 / 4]));
    }
}

void Bench::check_sticky_clear()
{
    uint32_t status = 0;
    if (!read_status(&status))
        return;
    char text[64];
    std::snprintf(text, sizeof text, "STATUS 0x%03x has an error bit set", status);
    checks.expect(!(status & (kWriteRefused | kCommitRefused | kRequestFailed | kEccDouble)), text);
}

std::vector<int> Bench::port_frames(int port, const std::string &tag) const
{
    std::vector<int> found;
    for (size_t index = 0; index < all_frames.size(); index++)
        if (all_frames[index].port == port && all_frames[index].image == tag)
            found.push_back(int(index));
    return found;
}

// a 2 us core reset alone, with a host access started lead before its release so that the
// request reaches the core in the first cycles after the reset ends. The port counters restart
// from zero, so the expected counts restart once every receive side is back.
bool Bench::core_reset(uint64_t lead, const std::function<void()> &access)
{
    if (!checks.expect(top->core_reset_reachable, "the core reset is not reachable from the testbench"))
        return false;
    uint32_t before = 0;
    if (!read_status(&before))
        return false;
    uint64_t start = kernel.now();
    uint64_t release = start + 2 * kUs;
    board.tolerate(start - 5 * kUs, kNever);
    board.tolerate_cut(start, release);
    board.core_reset(start - 50 * kUs);
    board.uncertain(start - 1 * kUs, release);
    top->core_reset_force = 1;
    kernel.at(release, [this] { top->core_reset_force = 0; });

    // nothing is sent while the receive sides recover, so every frame is either before or after
    for (auto &phy : phys)
        phy->hold();
    if (!kernel.run_until(release - lead))
        return false;
    if (access) {
        access();
    } else {
        ReadResult crossing = host.read(kId);
        checks.expect(crossing.complete && (!crossing.ready() || crossing.words[0] == 0x44495046),
                      "ID read across the end of a core reset returned a wrong word");
    }
    board.epoch++;
    ReadResult identity = read(kId);
    checks.expect(identity.ready() && identity.words[0] == 0x44495046, "ID read after a core reset failed");
    uint32_t after = 0;
    if (!read_status(&after))
        return false;
    checks.expect((after & (kActiveBank | kTablesValid)) == (before & (kActiveBank | kTablesValid)),
                  "a core reset changed active_bank or tables_valid");
    checks.expect(!(after & kSwapBusy), "swap_busy set after a core reset");
    host.write(kStatusClear, kRequestFailed);
    mark_time();

    // frames that arrive before the receive sides are back are lost
    if (!wait_ports_ready())
        return false;
    board.tolerate(start - 5 * kUs, kernel.now());
    board.uncertain(start - 1 * kUs, kernel.now());
    board.core_reset_over(start);
    if (!kernel.run_while([this] {
            for (auto &phy : phys)
                if (phy->receiving())
                    return true;
            return false;
        }, 20 * kUs, "the frames on the wire at the core reset to end"))
        return false;
    board.clear_counts();
    for (auto &losses : clock_losses)
        losses = 0;
    for (auto &phy : phys)
        phy->resume();
    return true;
}

// a 2 us transmit reset alone in mid-traffic: the frame on the wire ends with tx_er, the transmit
// FIFOs are cleared, and every later frame must leave as usual
bool Bench::transmit_reset()
{
    if (!checks.expect(top->tx_reset_reachable, "the transmit reset is not reachable from the testbench"))
        return false;
    uint64_t start = kernel.now();
    uint64_t release = start + 2 * kUs;
    board.tolerate_cut(start, release);
    board.transmit_reset(start - 50 * kUs);
    top->tx_reset_force = 1;
    kernel.at(release, [this] { top->tx_reset_force = 0; });
    if (!kernel.run_until(release))
        return false;
    uint32_t status = 0;
    return read_status(&status);
}

// an SDRAM reset alone, with a capture read in it and one started lead before its release. Records
// in the ring, in the FIFOs and in copy around the reset may vanish, uncounted or counted.
bool Bench::sdram_reset(uint64_t length, uint64_t lead, ReadResult *during, ReadResult *crossing)
{
    if (!checks.expect(top->sdram_reset_reachable, "the SDRAM reset is not reachable from the testbench"))
        return false;
    uint64_t start = kernel.now();
    uint64_t release = start + length;
    flushed(start);
    top->sdram_reset_force = 1;
    kernel.at(release, [this] { top->sdram_reset_force = 0; });
    if (!kernel.run_until(start + 100 * kNs))
        return false;
    *during = ops.capture_burst(1);
    if (!kernel.run_until(release - lead))
        return false;
    *crossing = ops.capture_burst(1);
    for (auto &record : board.captures)
        if (record.verdict <= kernel.now() + 1 * kUs)
            record.may_miss = true;
    next_sequence_ = 0;
    return true;
}

// reset_n low from fall for hold, with sck idle at its rise, as a board reset or a pll lock loss
void Bench::schedule_power_on_reset(uint64_t fall, uint64_t hold)
{
    kernel.at(fall, [this] { top->reset_n = 0; });
    kernel.at(fall + hold, [this] { top->reset_n = 1; });
}

// The filter starts again from its power-up state. The bench's own view follows: no tables, the
// port counters at zero, and banks whose contents it no longer assumes, so the next load writes
// every word. Rule statistics are kept and stay with the scoreboard.
bool Bench::power_on_over(uint64_t rise)
{
    if (!kernel.run_until(rise + 20 * kUs))
        return false;
    checks.expect(top->reset_n, "reset_n still low after a power-on reset");
    uint32_t status = 0;
    if (!read_status(&status))
        return false;
    // request_failed is set when a request was in flight at the reset, as the read-and-clear
    // before it is (Interface chapter, Reset values)
    char text[120];
    std::snprintf(text, sizeof text, "STATUS reads 0x%03x after a power-on reset, 0 or request_failed expected", status);
    checks.expect((status & ~uint32_t(kRequestFailed)) == 0, text);
    if (status & kRequestFailed)
        host.write(kStatusClear, kRequestFailed);
    active_bank_ = int(status & kActiveBank);
    tables_valid_ = false;
    committed_once_ = false;
    bank_unknown_[0] = bank_unknown_[1] = true;
    board.set_tables_valid(false);
    board.clear_counts();
    for (auto &losses : clock_losses)
        losses = 0;
    board.epoch++;
    mark_time();
    return true;
}

// every record not yet read is gone once the ring is flushed
void Bench::flushed(uint64_t since)
{
    for (auto &record : board.captures)
        if (!record.found && record.verdict <= since + 1 * kUs)
            record.may_miss = true;
}

bool Bench::set_snap_length(int bytes)
{
    if (!host.write(kSnapLength, uint32_t(bytes)))
        return false;
    ReadResult seen = read(kSnapLength);
    board.snap_length = bytes;
    return checks.expect(seen.ready() && seen.words[0] == uint32_t(bytes), "SNAP_LENGTH reads back "
                         + std::to_string(seen.ready() ? seen.words[0] : 0) + ", written " + std::to_string(bytes));
}

// the read request leaves at the eighth rising edge and is executed about four core cycles later
void Bench::mark_time()
{
    uint64_t start = kernel.now();
    ReadResult count = read(kTime);
    if (!count.ready())
        return;
    uint64_t executed = start + ops.half_period() * 15 + core_time(4);
    time_marks_.push_back(TimeMark{board.epoch, executed, count.words[0]});
}

// TIME to simulated time through the two marks of the epoch furthest apart
uint64_t Bench::capture_time(int epoch, uint32_t count, bool *known) const
{
    const TimeMark *first = nullptr, *last = nullptr;
    for (const auto &mark : time_marks_)
        if (mark.epoch == epoch) {
            if (!first)
                first = &mark;
            last = &mark;
        }
    *known = first != nullptr;
    if (!first)
        return 0;
    double period = kCorePeriod;
    if (last->count > first->count + 10000)
        period = double(last->sim - first->sim) / double(last->count - first->count);
    return uint64_t(double(first->sim) + (double(count) - double(first->count)) * period);
}

bool Bench::wait_ring_written(uint64_t timeout)
{
    return kernel.run_while([this] {
        ReadResult written = read(kRingWrite);
        return !written.ready() || written.words[0] == 0;
    }, timeout, "the first capture record in the ring");
}

// reads the ring up to RING_WRITE and matches every record with a flagged frame, then compares
// CAPTURE_DROPS with the flagged frames that left no record
bool Bench::check_capture(uint64_t timeout)
{
    if (board.pins_only()) {
        std::printf("capture records not compared: no verdict taps\n");
        return true;
    }
    mark_time();

    // records accepted before the lanes went idle may still be on their way into the ring
    uint32_t last = ~0u;
    bool settled = kernel.run_while([&] {
        ReadResult written = read(kRingWrite);
        bool moving = !written.ready() || written.words[0] != last;
        last = written.ready() ? written.words[0] : ~0u;
        if (moving)
            kernel.run_until(kernel.now() + 10 * kUs);
        return moving;
    }, 2000 * kUs, "RING_WRITE to settle");
    if (!settled)
        return false;
    ReadResult pointers = ops.read_words(kRingWrite, 2);
    ReadResult drops = read(kCaptureDrops);
    if (!checks.expect(pointers.ready() && drops.ready(), "RING_WRITE, RING_READ or CAPTURE_DROPS read failed"))
        return false;
    uint32_t ring_write = pointers.words[0], ring_read = pointers.words[1];
    if (!checks.expect(ring_write % 4 == 0 && ring_write < kRingBytes && ring_read % 4 == 0 && ring_read < kRingBytes,
                       "ring pointers " + std::to_string(ring_write) + " and " + std::to_string(ring_read)))
        return false;
    size_t words = ((ring_write - ring_read) & (kRingBytes - 1)) / 4;
    uint64_t started = kernel.now();
    CaptureWords got = ops.capture_read(words, timeout);
    std::printf("capture ring from byte %u to %u: %zu words read in %d transactions, %d bursts cut short, %s\n",
                ring_read, ring_write, got.words.size(), got.transactions, got.not_ready,
                format_time(kernel.now() - started).c_str());
    checks.expect(got.complete, "capture read returned " + std::to_string(got.words.size()) + " of "
                  + std::to_string(words) + " ring words");

    // records, in ring order
    size_t at = 0;
    int records = 0;
    while (at + 4 <= got.words.size()) {
        const uint32_t *head = &got.words[at];
        char where[96];
        std::snprintf(where, sizeof where, "record at ring byte %zu (sequence %u)",
                      size_t((ring_read + 4 * at) & (kRingBytes - 1)), head[3]);
        if (!checks.expect(head[0] >> 24 == 0xC5, std::string(where) + " does not start with 0xC5"))
            break;
        int port = int(head[0] >> 21 & 7), action = int(head[0] >> 17 & 15), kind = int(head[0] >> 15 & 3);
        int exception = int(head[0] >> 12 & 7), rule = int(head[0] & 0x7FF);
        int length = int(head[2] >> 16 & 0x7FF), captured = int(head[2] & 0x1FF);
        checks.expect(!(head[0] & 0x800) && !(head[2] & 0xF800FE00), std::string(where) + " has reserved bits set");
        size_t size = 4 + size_t(captured + 3) / 4;
        if (!checks.expect(at + size <= got.words.size() && captured <= 256, std::string(where) + " runs past the ring data"))
            break;
        checks.expect(head[3] == next_sequence_, std::string(where) + ", expected sequence "
                      + std::to_string(next_sequence_));
        next_sequence_ = head[3] + 1;
        Bytes bytes;
        for (int index = 0; index < captured; index++)
            bytes.push_back(uint8_t(got.words[at + 4 + size_t(index / 4)] >> (24 - 8 * (index % 4))));
        bool padded = true;
        for (int index = captured; index < int(4 * (size - 4)); index++)
            padded = padded && !(got.words[at + 4 + size_t(index / 4)] >> (24 - 8 * (index % 4)) & 0xFF);
        checks.expect(padded, std::string(where) + " is not padded with zero");

        // the flagged frame whose verdict is nearest the record's TIME
        CaptureExpect *best = nullptr;
        uint64_t best_distance = kNever;
        for (auto &record : board.captures) {
            if (record.found || record.port != port || record.length != length || record.action != action
                || record.kind != kind || record.exception != exception || record.rule != rule
                || record.captured != captured || !std::equal(bytes.begin(), bytes.end(), record.window.begin()))
                continue;
            bool known = false;
            uint64_t when = capture_time(record.epoch, head[1], &known);
            uint64_t distance = !known ? kNever - 1 : when > record.verdict ? when - record.verdict : record.verdict - when;
            if (distance < best_distance) {
                best_distance = distance;
                best = &record;
            }
        }
        char text[192];
        std::snprintf(text, sizeof text, "%s: port %d action %x kind %d exc %d rule %d L %d captured %d matches no "
                      "flagged frame", where, port, action, kind, exception, rule, length, captured);
        if (checks.expect(best != nullptr, text)) {
            best->found = true;
            records_found_++;
            bool known = false;
            uint64_t when = capture_time(best->epoch, head[1], &known);
            std::snprintf(text, sizeof text, "%s: TIME %u is %s, frame in at %s, verdict at %s", where, head[1],
                          format_time(when).c_str(), format_time(best->arrival).c_str(), format_time(best->verdict).c_str());
            checks.expect(known && when + 300 * kNs >= best->arrival && when <= best->verdict + 300 * kNs, text);
        }
        records++;
        at += size;
    }
    checks.expect(at == got.words.size(), "the ring data ends inside a record");
    host.write(kRingRead, ring_write);

    // every flagged frame left a record or a count, except around resets
    uint64_t flagged = board.captures.size(), found = 0, doubtful = 0;
    for (const auto &record : board.captures) {
        if (record.found)
            found++;
        else if (record.may_miss)
            doubtful++;
    }
    uint64_t counted = drops.words[0];
    std::printf("capture: %llu flagged, %llu records found (%d now), %llu may be missing, CAPTURE_DROPS %llu\n",
                (unsigned long long)flagged, (unsigned long long)found, records, (unsigned long long)doubtful,
                (unsigned long long)counted);
    checks.expect(counted <= flagged - found && counted + doubtful >= flagged - found,
                  "CAPTURE_DROPS reads " + std::to_string(counted) + ", " + std::to_string(flagged) + " flagged and "
                  + std::to_string(found) + " records found" + (doubtful ? ", " + std::to_string(doubtful) + " may be missing" : ""));
    return true;
}

void Bench::note_rule_clear(int rule, const RuleCount &returned)
{
    if (!returned.ready)
        return;
    cleared_[rule].packets += returned.packets;
    cleared_[rule].bytes += returned.bytes;
}

// every rule that was hit, a few that were not, or all 2,048
void Bench::check_rule_statistics(bool every_rule)
{
    if (board.pins_only()) {
        std::printf("rule statistics not compared: no verdict taps\n");
        return;
    }
    std::vector<int> rules;
    if (every_rule) {
        for (int rule = 0; rule < 2048; rule++)
            rules.push_back(rule);
    } else {
        for (const auto &entry : board.rules)
            rules.push_back(entry.first);
        for (const auto &entry : cleared_)
            rules.push_back(entry.first);
        for (int n = 0; n < 16; n++)
            rules.push_back(uniform(0, 2047));
        rules.push_back(2047);
        std::sort(rules.begin(), rules.end());
        rules.erase(std::unique(rules.begin(), rules.end()), rules.end());
    }
    int wrong = 0;
    uint64_t packets = 0;
    for (size_t index = 0; index < rules.size();) {
        // consecutive rules in one burst
        size_t run = 1;
        while (index + run < rules.size() && run < 32 && rules[index + run] == rules[index] + int(run))
            run++;
        ReadResult result = ops.read_words(kRuleBase + 8 * uint32_t(rules[index]), int(2 * run));
        for (size_t n = 0; n < run; n++) {
            int rule = rules[index + n];
            RuleTally expected = board.rules.count(rule) ? board.rules.at(rule) : RuleTally();
            RuleTally cleared = cleared_.count(rule) ? cleared_.at(rule) : RuleTally();
            uint32_t high_packets = uint32_t(expected.packets - cleared.packets);
            uint32_t high_bytes = uint32_t(expected.bytes - cleared.bytes);
            bool ready = result.word_ready(2 * n) && result.word_ready(2 * n + 1);
            uint32_t seen_packets = ready ? result.words[2 * n] : 0, seen_bytes = ready ? result.words[2 * n + 1] : 0;
            bool good = ready && seen_packets <= high_packets && seen_packets + uint32_t(expected.uncertain_packets) >= high_packets
                        && seen_bytes <= high_bytes && seen_bytes + uint32_t(expected.uncertain_bytes) >= high_bytes;
            packets += seen_packets;
            if (good) {
                checks.pass();
                continue;
            }
            wrong++;
            char text[160];
            std::snprintf(text, sizeof text, "rule %d reads %u packets and %u bytes%s, expected %u and %u", rule,
                          seen_packets, seen_bytes, ready ? "" : " (not ready)", high_packets, high_bytes);
            checks.fail(std::string(text) + (expected.uncertain_packets ? " less up to "
                        + std::to_string(expected.uncertain_packets) + " around a core reset" : ""));
        }
        index += run;
    }
    std::printf("rule statistics: %zu rules read, %llu packets in them, %d wrong, %zu rules hit by the model\n",
                rules.size(), (unsigned long long)packets, wrong, board.rules.size());
}

const Bytes &Bench::pool_frame(int port)
{
    const auto &own = own_frames_[port];
    if (!own.empty() && uniform(0, 1))
        return pool[own[uniform(0, int(own.size()) - 1)]].bytes;
    return pool[uniform(0, int(pool.size()) - 1)].bytes;
}

bool Bench::expect_forward(int port, const Bytes &frame)
{
    if (stub())
        return true;
    Expected result;
    return oracle->evaluate(active_bank_, port, frame, &result) && (result.action & 1);
}

int Bench::path_length(int port, const Bytes &frame)
{
    Expected result;
    if (stub() || !oracle->evaluate(active_bank_, port, frame, &result))
        return 0;
    return result.path_length;
}

// own frames first, then random ones, with short gaps, idle stalls and extra frames the mac discards
void Bench::queue_mix(int port, int count, bool errors)
{
    RxPhy &phy = *phys[port];
    static const int gaps[] = {8, 9, 12, 12, 12, 16, 40, 200};
    for (int n = 0; n < count; n++) {
        const Bytes &base = n < int(own_frames_[port].size()) ? pool[own_frames_[port][n]].bytes : pool_frame(port);
        int kind = errors ? uniform(0, 15) : 0;
        if (kind == 1)
            phy.send(break_fcs(base), gaps[uniform(0, 7)]);
        else if (kind == 2)
            phy.send(resize_frame(base, size_t(uniform(20, 63))), gaps[uniform(0, 7)]);
        else if (kind == 3)
            phy.send(resize_frame(base, size_t(uniform(1527, 1600))), gaps[uniform(0, 7)]);
        else if (kind == 4 && base.size() > 64)
            phy.send(resize_frame(base, size_t(uniform(64, int(base.size()) - 1))), gaps[uniform(0, 7)]);
        else if (kind == 5)
            phy.send(resize_frame(base, size_t(uniform(int(std::max<size_t>(base.size(), 64)), 1526))), gaps[uniform(0, 7)]);
        phy.send(base, gaps[uniform(0, 7)]);
        if (uniform(0, 15) == 0)
            phy.stall(uint64_t(uniform(20, 2000)));
    }
}

TableImage Bench::flipped_actions(const TableImage &table) const
{
    std::vector<uint32_t> words = table.words;
    for (uint32_t address = 0x0420; address <= 0x0423; address++)
        words[address] ^= 1;
    for (uint32_t address = 0x0428; address <= 0x042F; address++)
        words[address] ^= 1;
    return image_from_words(words, table.name + " with the forward bits of its exception and port actions flipped");
}

int Bench::finish()
{
    board.finish();
    checks.expect(top->sdram_violations == 0, "the SDRAM model flagged " + std::to_string(top->sdram_violations)
                  + " timing violations");
    if (phys_management.rising_edges())
        std::printf("mdio: %zu frames, shortest mdc period %.1f ns, high %.1f ns, low %.1f ns\n",
                    phys_management.frames.size(), phys_management.shortest_period() / 1e3,
                    phys_management.shortest_high() / 1e3, phys_management.shortest_low() / 1e3);
    uint64_t gaps = 0;
    int min_gap = 1000000;
    for (auto &monitor : monitors) {
        gaps += monitor->short_gaps();
        min_gap = std::min(min_gap, monitor->min_gap());
    }
    std::printf("simulated %s, frames in %llu, forwarded %llu, lost %llu, tolerated losses %llu\n",
                format_time(kernel.now()).c_str(), (unsigned long long)board.accepted_total(),
                (unsigned long long)board.forwarded_total(), (unsigned long long)board.lost(),
                (unsigned long long)board.tolerated_losses());
    std::printf("worst latency beyond store-and-forward %s (limit %s), shortest transmit gap %d bytes, gaps under 12 %llu\n",
                format_time(board.worst_latency()).c_str(), format_time(board.latency_limit).c_str(),
                min_gap == 1000000 ? -1 : min_gap, (unsigned long long)gaps);
    if (kernel.broken() && checks.failed() == 0)
        checks.fail("simulation stopped early");
    std::printf("%llu passed, %llu failed\n", (unsigned long long)checks.passed(), (unsigned long long)checks.failed());
    return checks.failed() == 0 ? 0 : 1;
}

}
