#include <algorithm>
#include <cstdio>

#include "scenarios.h"

namespace tb {

namespace {

// counters of tb_top's stage probes, word 28 n + stage of stage_counts for lane n
enum Stage {
    kCycles,
    kGatherReads,
    kOpens,
    kCommits,
    kOpenQueueWait,
    kOpenRingWait,
    kStartQueue,
    kStartWait,
    kParserSlots,
    kResultWait,
    kResults,
    kExtractBusy,
    kLastBeatWait,
    kFieldWait,
    kFields,
    kClassifyHold,
    kLookups,
    kVerdicts,
    kQueueEntries,
    kOrderWait,
    kCopying,
    kRoomWait,
    kReadRefused,
    kRingSlots,
    kCloseVerdicts,
    kShortestSpacing,
    kStages
};

struct StageCounts {
    uint32_t value[2][kStages] = {};
};

StageCounts read_stages(Bench &bench)
{
    StageCounts counts;
    for (int lane = 0; lane < 2; lane++)
        for (int stage = 0; stage < kStages; stage++)
            counts.value[lane][stage] = bench.top->stage_counts[28 * lane + stage];
    return counts;
}

uint32_t stage_delta(const StageCounts &from, const StageCounts &to, int lane, int stage)
{
    return to.value[lane][stage] - from.value[lane][stage];
}

struct RxLevel {
    int words = 0, descriptors = 0, ungathered = 0, unreleased = 0;
};

RxLevel read_rx_level(Bench &bench, int port)
{
    uint32_t word = bench.top->rx_levels[port];
    RxLevel level;
    level.words = int(word & 0x3FF);
    level.descriptors = int(word >> 10 & 0x3F);
    level.ungathered = int(word >> 16 & 0x3F);
    level.unreleased = int(word >> 22 & 0x3F);
    return level;
}

int read_tx_level(Bench &bench, int port)
{
    int bit = 10 * port;
    uint32_t free_words = 0;
    for (int n = 0; n < 10; n++)
        free_words |= uint32_t((bench.top->tx_fifo_free[(bit + n) / 32] >> ((bit + n) % 32)) & 1) << n;
    return 512 - int(free_words);
}

struct StageRow {
    const char *unit;
    const char *measure;
    int stage;
    bool per_cycle;
    double scale;
};

const StageRow kRows[] = {
    {"lane", "core cycles per verdict", kCycles, false, 1},
    {"gatherer", "beat reads per frame", kGatherReads, false, 1},
    {"gatherer", "cycles an open waits for a verdict entry, per frame", kOpenQueueWait, false, 1},
    {"gatherer", "cycles an open waits for a ring slot, per frame", kOpenRingWait, false, 1},
    {"gatherer", "mean start queue", kStartQueue, true, 1},
    {"gatherer", "cycles a start waits for a parser slot, per frame", kStartWait, false, 1},
    {"parser", "mean slots busy of 9", kParserSlots, true, 1},
    {"parser", "cycles a result waits for the extractor, per frame", kResultWait, false, 1},
    {"extractor", "busy cycles per frame", kExtractBusy, false, 1},
    {"extractor", "cycles the last beat waits for the output register, per frame", kLastBeatWait, false, 1},
    {"extractor", "cycles a field vector waits in the output register, per frame", kFieldWait, false, 1},
    {"classifier", "hold cycles per frame", kClassifyHold, false, 1},
    {"classifier", "lookups per frame", kLookups, false, 1},
    {"verdict queues", "mean entries per port", kQueueEntries, true, 0.25},
    {"verdict queues", "port cycles a head waits behind a later verdict, per frame", kOrderWait, false, 1},
    {"forwarders", "copy cycles per frame", kCopying, false, 1},
    {"forwarders", "cycles waiting for transmit room, per frame", kRoomWait, false, 1},
    {"forwarders", "reads refused to the gatherer, per frame", kReadRefused, false, 1},
    {"window ring", "mean slots in use of 16", kRingSlots, true, 1},
    {"lane", "share of verdicts within 13 cycles of the one before", kCloseVerdicts, false, 1},
};

void print_stages(const StageCounts &from, const StageCounts &to, const std::string &title)
{
    std::printf("%s\n", title.c_str());
    std::printf("  %-15s %-63s %8s %8s\n", "unit", "measure", "lane 0", "lane 1");
    for (const StageRow &row : kRows) {
        double value[2];
        for (int lane = 0; lane < 2; lane++) {
            double count = stage_delta(from, to, lane, row.stage);
            double base = stage_delta(from, to, lane, row.per_cycle ? kCycles : kVerdicts);
            value[lane] = base > 0 ? count / base * row.scale : 0;
        }
        std::printf("  %-15s %-63s %8.3f %8.3f\n", row.unit, row.measure, value[0], value[1]);
    }
    std::printf("  %-15s %-63s %8u %8u\n", "lane", "verdicts", stage_delta(from, to, 0, kVerdicts),
                stage_delta(from, to, 1, kVerdicts));
    std::printf("  %-15s %-63s %8u %8u\n", "lane", "shortest verdict spacing over the run, cycles",
                to.value[0][kShortestSpacing], to.value[1][kShortestSpacing]);
}

// frames each port sent, received, forwarded and refused for want of room, from its counters
void report_losses(Bench &bench, const std::vector<uint64_t> &sent)
{
    for (int port = 0; port < 8; port++) {
        ReadResult result = bench.ops.read_words(kPortBase + 0x40 * port, 13);
        if (!checks.expect(result.ready(), "port " + std::to_string(port) + " counter burst failed"))
            continue;
        std::printf("port %d: %llu frames sent, rx_frames %u, forwarded %u, rx_overflow %u\n", port,
                    (unsigned long long)sent[size_t(port)], result.words[0], result.words[0x1C / 4],
                    result.words[0x14 / 4]);
    }
    std::printf("frames lost at the scoreboard %llu\n", (unsigned long long)bench.board.lost());
}

// The drift level run with 64-byte frames. Every phy runs 15,000 ppm fast by default, so each
// lane carries 1.5% more than four ports at line rate, and the transmit FIFOs must reach their
// gap threshold while the receive FIFOs stay near empty.
bool scenario_drift_64(Bench &bench)
{
    const double offset_ppm = bench.options.offset_ppm;
    const size_t length = 64;
    if (!bench.power_up(0, offset_ppm))
        return false;
    if (!first_tables(bench))
        return false;
    uint64_t duration = bench.options.duration_us ? bench.options.duration_us : 2000;

    double ingress = 125e6 / double(length + 20) * (1 + offset_ppm * 1e-6);
    std::printf("every phy %.0f ppm fast, %zu-byte frames, ingress %.0f frames/s per port, %.0f per lane, "
                "%.2f cycles per frame at %g MHz\n", offset_ppm, length, ingress, 4 * ingress,
                kCoreMhz * 1e6 / (4 * ingress), kCoreMhz);
    std::vector<uint64_t> sent(8);
    for (int port = 0; port < 8; port++) {
        std::vector<Bytes> frames = forwarded_at_length(bench, port, length);
        int exceptions = 0, transitions = 0, flagged = 0;
        for (const Bytes &frame : frames) {
            Expected result;
            if (!bench.oracle->evaluate(bench.active_bank(), port, frame, &result))
                continue;
            exceptions += result.exception != 0;
            transitions += result.path_length;
            flagged += (result.action & 2) != 0;
        }
        if (!checks.expect(!frames.empty(), "no 64-byte frame of port " + std::to_string(port) + " is forwarded"))
            return false;
        std::printf("port %d: %zu frames in turn, %d with an exception, %d flagged for capture, %.2f headers on "
                    "average\n", port, frames.size(), exceptions, flagged, double(transitions) / double(frames.size()));
        sent[size_t(port)] = uint64_t(ingress * double(duration) * 1e-6);
        for (uint64_t n = 0; n < sent[size_t(port)]; n++)
            bench.phys[port]->send(frames[n % frames.size()], 12);
    }

    // receive and transmit levels every microsecond, stage counters every 100 us
    const uint64_t step_us = 100;
    uint64_t traffic_start = bench.kernel.now();
    std::vector<std::vector<RxLevel>> receive(8);
    std::vector<std::vector<int>> transmit(8);
    std::vector<StageCounts> stages;
    bool sampling = true;
    uint64_t ticks = 0;
    std::function<void()> tick;
    tick = [&] {
        if (!sampling)
            return;
        for (int port = 0; port < 8; port++) {
            receive[size_t(port)].push_back(read_rx_level(bench, port));
            transmit[size_t(port)].push_back(read_tx_level(bench, port));
        }
        if (ticks % step_us == 0)
            stages.push_back(read_stages(bench));
        ticks++;
        bench.kernel.after(1 * kUs, tick);
    };
    tick();
    bool done = settle(bench, (duration + 500) * kUs);
    sampling = false;
    if (!done)
        return false;

    // levels per 100 us: receive words of each port as mean and peak, transmit words as mean,
    // and each lane's cycles per verdict
    size_t end = std::min(receive[0].size(), size_t(duration));
    std::printf("%8s  %-47s  %-39s  %s\n", "us", "receive words, mean/peak, ports 0 to 7",
                "transmit words, mean, ports 0 to 7", "cycles per verdict, lanes 0 and 1");
    for (size_t from = 0; from + step_us <= end; from += step_us) {
        std::string line;
        char text[64];
        for (int port = 0; port < 8; port++) {
            double sum = 0;
            int peak = 0;
            for (size_t index = from; index < from + step_us; index++) {
                sum += receive[size_t(port)][index].words;
                peak = std::max(peak, receive[size_t(port)][index].words);
            }
            std::snprintf(text, sizeof text, " %3.0f/%-3d", sum / double(step_us), peak);
            line += text;
        }
        line += " ";
        for (int port = 0; port < 8; port++) {
            double sum = 0;
            for (size_t index = from; index < from + step_us; index++)
                sum += transmit[size_t(port)][index];
            std::snprintf(text, sizeof text, " %4.0f", sum / double(step_us));
            line += text;
        }
        size_t step = from / step_us;
        if (step + 1 < stages.size())
            for (int lane = 0; lane < 2; lane++) {
                uint32_t verdicts = stage_delta(stages[step], stages[step + 1], lane, kVerdicts);
                uint32_t cycles = stage_delta(stages[step], stages[step + 1], lane, kCycles);
                std::snprintf(text, sizeof text, " %6.2f", verdicts ? double(cycles) / verdicts : 0.0);
                line += text;
            }
        std::printf("%8.0f %s\n", double(traffic_start) / 1e6 + double(from), line.c_str());
    }

    // stage figures from 200 us into the traffic to its end
    size_t first_step = std::min<size_t>(2, stages.size() - 1);
    size_t last_step = std::min(stages.size() - 1, size_t(duration / step_us));
    print_stages(stages[first_step], stages[last_step],
                 "stages from " + std::to_string(first_step * step_us) + " to " + std::to_string(last_step * step_us)
                     + " us of the traffic");

    // Over the last quarter of the traffic every receive buffer must hold at most eight frames
    // on average, no more than one frame above its mean over the second quarter, and it must
    // never run out of descriptors.
    for (int port = 0; port < 8; port++) {
        const auto &series = receive[size_t(port)];
        auto mean_words = [&](size_t from, size_t to) {
            double sum = 0;
            for (size_t index = from; index < to; index++)
                sum += series[index].words;
            return to > from ? sum / double(to - from) : 0.0;
        };
        int peak = 0, descriptors = 0;
        for (size_t index = 0; index < end; index++) {
            peak = std::max(peak, series[index].words);
            descriptors = std::max(descriptors, series[index].descriptors);
        }
        double early = mean_words(end / 4, end / 2), late = mean_words(end - end / 4, end);
        std::printf("port %d receive FIFO: mean %.1f words over the second quarter and %.1f over the last, at most %d "
                    "words and %d descriptors\n", port, early, late, peak, descriptors);
        char text[200];
        std::snprintf(text, sizeof text, "port %d receive FIFO mean %.1f words over the last quarter, %.1f over the "
                      "second, at most 64 and 8 more allowed, %d descriptors of 32", port, late, early, descriptors);
        checks.expect(late <= 64 && late - early <= 8 && descriptors < 32, text);
    }
    report_losses(bench, sent);
    bench.check_port_counters();
    return true;
}

}

bool run_margin_scenario(Bench &bench, const std::string &name)
{
    if (name != "drift_64")
        return false;
    if (bench.stub()) {
        checks.fail(name + " needs ipf_top");
        return true;
    }
    scenario_drift_64(bench);
    return true;
}

}
