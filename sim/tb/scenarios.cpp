#include <algorithm>
#include <cstdio>

#include "scenarios.h"

namespace tb {

uint64_t line_rate_count(uint64_t duration_us, size_t length, int gap)
{
    return duration_us * 1000 / ((length + 8 + gap) * 8);
}

// Pool frames cut or padded to one length that the active tables forward. A set frame that
// already has the length keeps its own FCS, so one written with a bad FCS is left out, because
// the MAC discards it and the load would be lighter than asked.
std::vector<Bytes> forwarded_at_length(Bench &bench, int port, size_t length)
{
    std::vector<Bytes> frames;
    for (const auto &record : bench.pool) {
        Bytes frame = record.bytes.size() == length ? record.bytes : resize_frame(record.bytes, length);
        if (fcs_good(frame) && bench.expect_forward(port, frame))
            frames.push_back(frame);
    }
    return frames;
}

// a drain that times out is already a failure, and the scenario goes on to its counters
bool settle(Bench &bench, uint64_t ingress_timeout)
{
    if (bench.wait_ingress(ingress_timeout))
        bench.drain(200 * kUs);
    return !bench.kernel.broken();
}

// waits for port_status to show the loss, then for the port to come back, then checks the loss count
bool rejoin(Bench &bench, int port, uint64_t restart, uint64_t *rejoined)
{
    uint32_t base = kPortBase + 0x40 * port;
    std::string name = "port " + std::to_string(port);
    auto state = [&] {
        ReadResult result = bench.read(base + 0x30);
        return result.ready() ? result.words[0] & 3 : 0xFFu;
    };
    if (!bench.kernel.run_while([&] { return state() == 1; }, 50 * kUs, name + " to report its clock lost"))
        return false;
    uint64_t deadline = restart + 1100 * kUs;
    uint64_t now = bench.kernel.now();
    if (!bench.kernel.run_while([&] { return state() != 1; }, deadline > now ? deadline - now : 0, name + " to rejoin"))
        return false;
    *rejoined = bench.kernel.now();
    uint64_t took = *rejoined > restart ? *rejoined - restart : 0;
    std::printf("%s rejoined %s after its clock returned\n", name.c_str(), format_time(took).c_str());
    checks.expect(took <= bench.options.rejoin_limit_us * kUs, name + " took " + format_time(took) + " to rejoin");
    bench.clock_losses[port]++;
    ReadResult losses = bench.read(base + 0x18);
    return checks.expect(losses.ready() && losses.words[0] == bench.clock_losses[port],
                         name + " rx_clock_losses reads " + std::to_string(losses.ready() ? losses.words[0] : 0)
                         + ", expected " + std::to_string(bench.clock_losses[port]));
}

// the port whose pool frames miss most often in a bank, so that its default action matters
static int busiest_miss_port(Bench &bench, int bank)
{
    int busiest = 0, most = -1;
    for (int port = 0; port < 8; port++) {
        int misses = 0;
        for (const auto &record : bench.pool) {
            Expected result;
            if (bench.oracle->evaluate(bank, port, record.bytes, &result) && result.kind == 1)
                misses++;
        }
        if (misses > most) {
            most = misses;
            busiest = port;
        }
    }
    return busiest;
}

bool first_tables(Bench &bench)
{
    return bench.load_shadow(bench.image) && bench.commit();
}

// host accesses cut short at every clock of a COMMIT write must change nothing
static void aborted_commits(Bench &bench)
{
    uint32_t before = 0, after = 0;
    if (!bench.read_status(&before))
        return;
    for (int clocks = 1; clocks <= bench.options.abort_clocks; clocks++) {
        bench.host.abort_after(clocks);
        bench.host.write(kCommit, 1u);
        ReadResult identity = bench.read(kId);
        checks.expect(identity.ready() && identity.words[0] == 0x44495046,
                      "ID read after a write cut at clock " + std::to_string(clocks) + " failed");
    }
    if (bench.read_status(&after))
        checks.expect((after & (kActiveBank | kTablesValid)) == (before & (kActiveBank | kTablesValid)),
                      "a COMMIT cut short took effect");
}

// a table word cut at any clock must leave the shadow bank as loaded, which the frames check after
// the next commit, and a read cut at any clock must not disturb the next one
static void aborted_accesses(Bench &bench, int port)
{
    uint32_t address = 0x0428 + uint32_t(port);
    for (int clocks = 1; clocks <= bench.options.abort_clocks; clocks++) {
        bench.host.abort_after(clocks);
        bench.host.table(address, {bench.second_image.words[address] ^ 1});
        ReadResult identity = bench.read(kId);
        checks.expect(identity.ready() && identity.words[0] == 0x44495046,
                      "ID read after a table word cut at clock " + std::to_string(clocks) + " failed");
    }
    for (int clocks = 1; clocks < 2 + 6 + 16 + 2 + 8; clocks++) {
        bench.host.abort_after(clocks);
        bench.host.read(kVersion);
        ReadResult identity = bench.read(kId);
        checks.expect(identity.ready() && identity.words[0] == 0x44495046,
                      "ID read after a read cut at clock " + std::to_string(clocks) + " failed");
    }
    std::printf("cut table words of port %d's default action and reads at every clock\n", port);
}

static bool scenario_short(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    aborted_commits(bench);

    // before the first commit every frame is dropped unparsed
    for (int port = 0; port < 8; port++)
        bench.queue_mix(port, 4, false);
    if (!settle(bench, 200 * kUs))
        return false;
    if (bench.stub()) {
        for (int port = 0; port < 8; port++)
            bench.queue_mix(port, bench.options.frames_per_port ? bench.options.frames_per_port : 40, true);
        if (!settle(bench, 2000 * kUs))
            return false;
        bench.check_port_counters();
        return true;
    }

    if (!first_tables(bench))
        return false;
    if (!bench.load_shadow(bench.second_image))
        return false;
    aborted_accesses(bench, busiest_miss_port(bench, bench.shadow_bank()));

    // every frame of the sets once on its own port, a swap under that traffic, and a receive
    // clock stop mid-frame on port 3 with the clock back after 1 us
    const int victim = 3;
    for (int port = 0; port < 8; port++) {
        int count = bench.options.frames_per_port ? bench.options.frames_per_port : bench.own_count(port);
        if (port == victim) {
            bench.queue_mix(port, count / 2, true);
            const Bytes &cut = bench.pool_frame(port);
            bench.phys[port]->send_and_stop(resize_frame(cut, std::max<size_t>(cut.size(), 128)), 12, 40, 1 * kUs);
            bench.queue_mix(port, count - count / 2, true);
        } else {
            bench.queue_mix(port, count, true);
        }
    }
    auto queued = [&bench] {
        size_t total = 0;
        for (auto &phy : bench.phys)
            total += phy->queued();
        return total;
    };
    size_t half = queued() / 2;
    if (!bench.kernel.run_while([&] { return queued() > half; }, 5000 * kUs, "half of the traffic"))
        return false;
    if (!bench.commit())
        return false;
    RxPhy &stopped = *bench.phys[victim];
    if (!bench.kernel.run_while([&] { return !stopped.paused(); }, 2000 * kUs, "the clock stop on port 3"))
        return false;
    uint64_t rejoined = 0;
    if (!rejoin(bench, victim, stopped.restart_time(), &rejoined))
        return false;
    stopped.resume();
    if (!settle(bench, 5000 * kUs))
        return false;
    bench.check_port_counters();
    bench.check_sticky_clear();

    // a few flagged frames on every port with a snap length, then every record of the run
    if (!bench.set_snap_length(96))
        return false;
    int flagged = 0;
    for (int port = 0; port < 8; port++) {
        int sent = 0;
        for (const auto &record : bench.pool) {
            Expected result;
            if (sent < 3 && bench.oracle->evaluate(bench.active_bank(), port, record.bytes, &result) && (result.action & 2)) {
                bench.phys[port]->send(record.bytes, 12);
                sent++;
            }
        }
        flagged += sent;
    }
    std::printf("capture phase: %d flagged frames, snap length 96\n", flagged);
    if (!settle(bench, 200 * kUs))
        return false;
    bench.check_capture(4000 * kUs);
    bench.check_rule_statistics(false);

    // a core reset while idle clears the port counters, then a little more traffic
    if (bench.board.pins_only()) {
        std::printf("core reset phase left out: no reset hold wire\n");
        return true;
    }
    if (!bench.core_reset(160 * kNs))
        return false;
    bench.board.tolerate(0, 0);
    for (int port = 0; port < 8; port++)
        bench.queue_mix(port, 10, true);
    if (!settle(bench, 1000 * kUs))
        return false;
    bench.check_port_counters();
    bench.check_sticky_clear();
    bench.check_capture(4000 * kUs);
    bench.check_rule_statistics(false);
    return true;
}

static bool scenario_drift(Bench &bench)
{
    if (!bench.power_up(0, 200))
        return false;
    if (!bench.stub() && !first_tables(bench))
        return false;
    uint64_t steady = bench.options.duration_us ? bench.options.duration_us : 200;
    uint64_t squeezed = bench.options.duration_us ? bench.options.duration_us : 600;
    for (int port = 0; port < 8; port++) {
        std::vector<Bytes> frames = forwarded_at_length(bench, port, 64);
        if (!checks.expect(!frames.empty(), "no 64-byte frame of the set is forwarded from port " + std::to_string(port)))
            return false;
        uint64_t first = line_rate_count(steady, 64, 12), second = line_rate_count(squeezed, 64, 8);
        for (uint64_t n = 0; n < first + second; n++)
            bench.phys[port]->send(frames[n % frames.size()], n < first ? 12 : 8);
    }
    if (!settle(bench, (steady + squeezed + 100) * kUs))
        return false;
    uint64_t shortened = 0;
    for (auto &monitor : bench.monitors)
        shortened += monitor->short_gaps();
    checks.expect(shortened > 0, "no transmit gap was shortened below 12 bytes under 8-byte ingress gaps");
    bench.check_port_counters();
    return true;
}

static bool scenario_order(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!bench.stub() && !first_tables(bench))
        return false;

    // deep 1526-byte drop followed by a shallow forward on one port
    int deepest = -1, shallowest = -1;
    Bytes deep, shallow;
    for (const auto &record : bench.pool) {
        Bytes padded = resize_frame(record.bytes, 1526);
        int depth = bench.path_length(0, padded);
        if (!bench.expect_forward(0, padded) && depth > deepest) {
            deepest = depth;
            deep = padded;
        }
        int shallow_depth = bench.path_length(0, record.bytes);
        if (bench.expect_forward(0, record.bytes) && (shallowest < 0 || shallow_depth < shallowest)) {
            shallowest = shallow_depth;
            shallow = record.bytes;
        }
    }
    if (bench.stub()) {
        deep = resize_frame(bench.pool[0].bytes, 1526);
        shallow = bench.pool[1].bytes;
    } else if (!checks.expect(deepest >= 0 && shallowest >= 0, "the frame set has no deep drop and shallow forward pair")) {
        return false;
    }
    std::printf("pair on port 0: %zu-byte frame of %d headers dropped, then %zu-byte frame of %d headers forwarded\n",
                deep.size(), deepest, shallow.size(), shallowest);
    for (int n = 0; n < 20; n++) {
        bench.phys[0]->send(deep, 12);
        bench.phys[0]->send(shallow, 12);
    }

    // random depths and lengths back to back on every port
    int count = bench.options.frames_per_port ? bench.options.frames_per_port : 80;
    for (int port = 0; port < 8; port++)
        for (int n = 0; n < count; n++) {
            const Bytes &base = bench.pool_frame(port);
            size_t length = std::max<size_t>(64, base.size());
            bench.phys[port]->send(bench.uniform(0, 2) ? base : resize_frame(base, size_t(bench.uniform(int(length), 1526))), 12);
        }
    if (!settle(bench, 3000 * kUs))
        return false;
    bench.check_port_counters();
    return true;
}

static bool scenario_clock_stop(Bench &bench, bool discards)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!bench.stub() && !first_tables(bench))
        return false;
    const int victim = 2;
    for (int port = 0; port < 8; port++)
        if (port != victim)
            bench.queue_mix(port, 150, discards);

    // stop mid-frame with a long committed frame pending, back after 1 us, then a long stop between frames
    RxPhy &phy = *bench.phys[victim];
    std::vector<Bytes> long_frames = forwarded_at_length(bench, victim, 1518);
    if (!checks.expect(!long_frames.empty(), "no 1518-byte frame of the set is forwarded"))
        return false;
    if (discards)
        bench.queue_mix(victim, 30, true);
    phy.send(long_frames[0], 12);
    const Bytes &cut = bench.pool_frame(victim);
    phy.send_and_stop(resize_frame(cut, std::max<size_t>(cut.size(), 256)), 12, 100, 1 * kUs);
    if (!bench.kernel.run_while([&] { return phy.clock_running(); }, 200 * kUs, "the clock stop"))
        return false;
    uint64_t rejoined = 0;
    if (!rejoin(bench, victim, phy.restart_time(), &rejoined))
        return false;

    bench.queue_mix(victim, 20, discards);
    phy.resume();
    if (!bench.kernel.run_while([&] { return !phy.idle(); }, 500 * kUs, "port traffic before the second stop"))
        return false;
    uint64_t stop = bench.kernel.now() + 200 * kNs;
    phy.stop_clock(stop, 20 * kUs);
    if (!bench.kernel.run_until(stop + 1 * kUs))
        return false;
    if (!rejoin(bench, victim, phy.restart_time(), &rejoined))
        return false;
    bench.queue_mix(victim, 20, discards);
    phy.resume();
    if (!settle(bench, 3000 * kUs))
        return false;
    bench.check_port_counters();
    return true;
}

static bool scenario_swap_refuse(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (bench.stub())
        return checks.expect(false, "swap_refuse needs ipf_top");
    if (!first_tables(bench))
        return false;
    int old_bank = bench.active_bank();
    if (!bench.load_shadow(bench.second_image))
        return false;

    // deep frames back to back keep the old bank busy through the swap
    std::vector<std::pair<int, const Bytes *>> depth;
    for (const auto &record : bench.pool)
        depth.push_back({bench.path_length(record.port, record.bytes), &record.bytes});
    std::sort(depth.begin(), depth.end(), [](const auto &a, const auto &b) { return a.first > b.first; });
    size_t deep_count = std::max<size_t>(1, depth.size() / 4);
    for (int port = 0; port < 8; port++)
        for (int n = 0; n < 400; n++)
            bench.phys[port]->send(*depth[size_t(bench.uniform(0, int(deep_count) - 1))].second, 12);
    if (!bench.kernel.run_until(bench.kernel.now() + 30 * kUs))
        return false;

    // one word straight after the commit, so that all of it lands inside the swap: the default
    // action of the port with the most misses, flipped
    int busiest = busiest_miss_port(bench, old_bank);
    std::vector<uint32_t> defaults{bench.image.words[0x0428 + busiest] ^ 1};
    bench.board.activate(old_bank ^ 1);
    uint64_t commit_time = bench.kernel.now();
    bench.host.write(kCommit, 1u);
    uint64_t write_time = bench.kernel.now();
    bench.host.table(0x0428 + uint32_t(busiest), defaults);
    uint64_t second_time = bench.kernel.now();
    bench.host.write(kCommit, 1u);
    uint32_t status = 0;
    if (!bench.read_status(&status))
        return false;
    std::printf("commit from %s, write of port %d's default action from %s, second commit from %s, STATUS 0x%03x at %s\n",
                format_time(commit_time).c_str(), busiest, format_time(write_time).c_str(),
                format_time(second_time).c_str(), status, format_time(bench.kernel.now()).c_str());
    bool refused = (status & kWriteRefused) && (status & kCommitRefused);
    char text[128];
    std::snprintf(text, sizeof text, "STATUS 0x%03x after a write and a commit during the swap", status);
    if (!checks.expect(refused, std::string(text) + ", both refusals expected"))
        return false;
    if (!bench.wait_swap(200 * kUs) || !bench.read_status(&status))
        return false;
    checks.expect(int(status & kActiveBank) != old_bank, "the first commit did not switch banks");
    bench.set_active_bank(old_bank ^ 1);
    bench.board.require_bank(old_bank ^ 1);

    // refused bits hold off a commit until cleared
    bench.host.write(kCommit, 1u);
    if (!bench.wait_swap(200 * kUs) || !bench.read_status(&status))
        return false;
    checks.expect(int(status & kActiveBank) != old_bank && (status & kCommitRefused),
                  "a commit with write_refused set was not refused");
    bench.host.write(kStatusClear, kWriteRefused | kCommitRefused);
    if (!bench.read_status(&status))
        return false;
    checks.expect(!(status & (kWriteRefused | kCommitRefused)), "STATUS_CLEAR left the refusal bits set");

    // the old bank must still hold the first image, which the scoreboard checks frame by frame
    if (!bench.commit())
        return false;
    if (!settle(bench, 5000 * kUs))
        return false;
    bench.check_port_counters();
    bench.check_sticky_clear();
    return true;
}

static bool scenario_core_reset(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!bench.stub() && !first_tables(bench))
        return false;
    if (!bench.stub() && !bench.load_shadow(bench.second_image))
        return false;
    for (int port = 0; port < 8; port++)
        bench.queue_mix(port, 120, false);
    if (!bench.kernel.run_until(bench.kernel.now() + 20 * kUs))
        return false;

    // a read-and-clear, then a commit as the last request before each reset
    static const uint64_t lead[] = {0, 100 * kNs, 160 * kNs, 200 * kNs, 400 * kNs};
    for (uint64_t offset : lead) {
        bench.read(kPortClearBase + 0x1C);
        if (!bench.stub() && !bench.commit())
            return false;
        if (!bench.core_reset(offset))
            return false;
        if (!bench.kernel.run_until(bench.kernel.now() + 30 * kUs))
            return false;
    }
    if (!settle(bench, 3000 * kUs))
        return false;
    bench.check_port_counters();
    return true;
}

// each further image beside the first, with the frame set written for it, then the ecc counters
static bool scenario_corners(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!checks.expect(!bench.stub(), "corners needs ipf_top"))
        return false;
    std::string folder = bench.image.name.substr(0, bench.image.name.find_last_of('/') + 1);
    std::vector<std::string> tags;
    for (const auto &record : bench.all_frames)
        if (!record.image.empty() && std::find(tags.begin(), tags.end(), record.image) == tags.end()
            && record.image != image_stem(bench.image.name) && record.image != image_stem(bench.second_image.name))
            tags.push_back(record.image);
    if (!checks.expect(!tags.empty(), "no frame set for a further image"))
        return false;
    for (const auto &tag : tags) {
        TableImage table;
        std::string error;
        if (!checks.expect(load_image(folder + tag + ".img", &table, &error), "image for the " + tag + " frames: " + error))
            continue;
        if (!bench.load_shadow(table) || !bench.commit())
            return false;
        for (int port = 0; port < 8; port++)
            for (int index : bench.port_frames(port, tag))
                bench.phys[port]->send(bench.all_frames[size_t(index)].bytes, bench.uniform(8, 14));
        if (!settle(bench, 2000 * kUs))
            return false;
    }
    ReadResult corrected = bench.read(kEccCorrectedCount), doubled = bench.read(kEccDoubleCount);
    if (checks.expect(corrected.ready() && doubled.ready(), "ECC counter read failed")) {
        checks.expect(corrected.words[0] == bench.board.ecc_corrected(), "ECC_CORRECTED reads "
                      + std::to_string(corrected.words[0]) + ", model " + std::to_string(bench.board.ecc_corrected()));
        checks.expect(doubled.words[0] == bench.board.ecc_double(), "ECC_DOUBLE reads "
                      + std::to_string(doubled.words[0]) + ", model " + std::to_string(bench.board.ecc_double()));
    }
    bench.check_port_counters();
    return true;
}

static bool scenario_tx_reset(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!bench.stub() && !first_tables(bench))
        return false;
    for (int port = 0; port < 8; port++)
        bench.queue_mix(port, 120, false);
    for (int round = 0; round < 3; round++) {
        if (!bench.kernel.run_until(bench.kernel.now() + 40 * kUs))
            return false;
        if (!bench.transmit_reset())
            return false;
    }
    if (!settle(bench, 3000 * kUs))
        return false;
    bench.check_port_counters();
    bench.check_sticky_clear();
    return true;
}

static bool scenario_fullrate(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!bench.stub() && !first_tables(bench))
        return false;
    uint64_t duration = bench.options.duration_us ? bench.options.duration_us : 300;
    for (int port = 0; port < 8; port++) {
        std::vector<Bytes> minimum = forwarded_at_length(bench, port, 64);
        if (!checks.expect(!minimum.empty(), "no 64-byte frame of the set is forwarded from port " + std::to_string(port)))
            return false;
        for (uint64_t n = 0; n < line_rate_count(duration, 64, 12); n++)
            bench.phys[port]->send(minimum[n % minimum.size()], 12);

        // the mix: every frame of the set, stretched at random, back to back
        uint64_t bytes = 0, budget = duration * 1000 / 8;
        while (bytes < budget) {
            const Bytes &base = bench.pool_frame(port);
            Bytes frame = bench.uniform(0, 1) ? base
                          : resize_frame(base, size_t(bench.uniform(int(std::max<size_t>(64, base.size())), 1526)));
            bytes += frame.size() + 20;
            bench.phys[port]->send(frame, 12);
        }
    }
    if (!settle(bench, (3 * duration + 200) * kUs))
        return false;
    bench.check_port_counters();
    bench.check_rule_statistics(true);
    return true;
}

// Frames with 0 to 7 preamble bytes before the sfd on every port, half of them with none, and
// frames whose preamble holds a wrong byte or rx_er, each followed by a good frame. Every good
// frame must be counted and forwarded, and the others counted nowhere.
static bool scenario_preamble_lengths(Bench &bench)
{
    if (!bench.power_up(100, 0))
        return false;
    if (!checks.expect(!bench.stub(), "preamble_lengths needs ipf_top"))
        return false;
    std::vector<uint32_t> words = bench.image.words;
    for (uint32_t address = 0x0420; address <= 0x0423; address++)
        words[address] = 1;
    for (uint32_t address = 0x0428; address <= 0x042F; address++)
        words[address] = 1;
    if (!bench.load_shadow(image_from_words(words, bench.image.name + " forwarding every default and exception"))
        || !bench.commit())
        return false;

    int per_port = bench.options.frames_per_port ? bench.options.frames_per_port : 42;
    int bare[8] = {}, ignored[8] = {};
    for (int port = 0; port < 8; port++) {
        std::vector<Bytes> frames;
        for (const auto &record : bench.pool) {
            Bytes frame = resize_frame(record.bytes, size_t(bench.uniform(64, 200)));
            if (bench.expect_forward(port, frame))
                frames.push_back(frame);
        }
        if (!checks.expect(frames.size() >= 8, "too few frames of 64 to 200 bytes are forwarded from port "
                           + std::to_string(port)))
            return false;
        RxPhy &phy = *bench.phys[port];
        for (int n = 0; n < per_port; n++) {
            const Bytes &frame = frames[size_t(bench.uniform(0, int(frames.size()) - 1))];
            int preamble = n % 2 ? 1 + (n / 2) % 7 : 0;
            bare[port] += preamble == 0;
            phy.send_with_preamble(frame, bench.uniform(8, 20), preamble);

            // a wrong preamble byte or rx_er in it, every seventh frame
            if (n % 7 == 3) {
                const Bytes &other = frames[size_t(bench.uniform(0, int(frames.size()) - 1))];
                int length = bench.uniform(1, 7), position = bench.uniform(0, length - 1);
                if (n % 14 == 3) {
                    uint8_t value = uint8_t(bench.uniform(0, 255));
                    if (value == 0x55 || value == 0xD5)
                        value ^= 0x01;
                    phy.send_bad_preamble(other, bench.uniform(8, 20), length, position, value);
                } else {
                    phy.send_preamble_error(other, bench.uniform(8, 20), length, position);
                }
                ignored[port]++;
            }
        }
    }
    if (!settle(bench, 2000 * kUs))
        return false;
    for (int port = 0; port < 8; port++) {
        const PortCounts &count = bench.board.counts(port);
        std::printf("port %d: %u good frames, %d of them without a preamble byte, %d with a bad preamble, "
                    "%u sent on port %d\n", port, count.rx_frames, bare[port], ignored[port],
                    bench.board.counts(port ^ 4).tx_frames, port ^ 4);
        checks.expect(count.ignored == uint32_t(ignored[port]), "port " + std::to_string(port) + " phy ignored "
                      + std::to_string(count.ignored) + " frames, sent " + std::to_string(ignored[port]));
    }
    bench.check_port_counters();
    bench.check_sticky_clear();
    return true;
}

int run_scenario(Bench &bench)
{
    const std::string &name = bench.options.scenario;
    if (!bench.setup())
        return bench.finish();
    if (name == "short")
        scenario_short(bench);
    else if (name == "drift")
        scenario_drift(bench);
    else if (name == "order")
        scenario_order(bench);
    else if (name == "clock_stop")
        scenario_clock_stop(bench, false);
    else if (name == "discard_counts")
        scenario_clock_stop(bench, true);
    else if (name == "swap_refuse")
        scenario_swap_refuse(bench);
    else if (name == "core_reset")
        scenario_core_reset(bench);
    else if (name == "tx_reset")
        scenario_tx_reset(bench);
    else if (name == "corners")
        scenario_corners(bench);
    else if (name == "fullrate")
        scenario_fullrate(bench);
    else if (name == "preamble_lengths")
        scenario_preamble_lengths(bench);
    else if (!run_unit_scenario(bench, name) && !run_gather_scenario(bench, name) && !run_margin_scenario(bench, name))
        checks.fail("unknown scenario " + name);
    return bench.finish();
}

}
