#include "Vparser_lane.h"
#include "verilated.h"

#include "ipf_model.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

enum { NONE = 0, TRUNCATED = 1, MALFORMED = 2, WINDOW = 3, LIMIT = 4 };
const char *exception_name[] = {"none", "truncated", "malformed", "window", "limit"};

struct Transition {
    bool valid = false;
    int key = 0;
    int next = 0;
};

struct Descriptor {
    bool valid = false;
    int slot = 0;
    int offset = 0;
    int width_m1 = 0;
};

struct Node {
    bool terminal = false;
    int key_word = 0, key_mask = 0;
    int len_off = 0, len_mask = 0, len_shift = 0, len_scale = 0, len_base = 0;
    int min_len = 0, span = 0, default_next = 0;
    Transition trans[8];
    Descriptor desc[4];
};

typedef std::vector<Node> Graph;

struct Walk {
    int exception = NONE;
    int transitions = 0;
    uint32_t directory[24] = {};
};

// reference walk, written from the parse graph and field extraction rules
Walk walk(const Graph &graph, const std::vector<uint8_t> &frame) {
    Walk result;
    int end = int(frame.size()) - 4;
    int offset = 0, count = 0, node = 0;
    for (;;) {
        const Node &n = graph[node];
        auto present = [&](int reach) {
            if (offset + reach > end)
                return TRUNCATED;
            if (offset + reach > 256)
                return WINDOW;
            return NONE;
        };
        auto record = [&]() {
            for (const Descriptor &d : n.desc)
                if (d.valid)
                    result.directory[d.slot] = (1u << 10) | (((offset + d.offset) & 255) << 2) | d.width_m1;
        };
        if (n.terminal) {
            result.exception = present(n.span);
            if (result.exception == NONE)
                record();
            return result;
        }
        if (count == 24) {
            result.exception = LIMIT;
            return result;
        }
        if ((result.exception = present(n.span)) != NONE)
            return result;
        int header = n.len_base + (((frame[offset + n.len_off] & n.len_mask) >> n.len_shift) << n.len_scale);
        if (header < n.min_len || (header & 1)) {
            result.exception = MALFORMED;
            return result;
        }
        if ((result.exception = present(header)) != NONE)
            return result;
        record();
        int position = offset + 2 * n.key_word;
        int key = ((frame[position] << 8) | frame[position + 1]) & n.key_mask;
        int next = n.default_next;
        for (const Transition &t : n.trans)
            if (t.valid && t.key == key) {
                next = t.next;
                break;
            }
        offset += header;
        count += 1;
        result.transitions = count;
        node = next;
    }
}

void put_bits(uint32_t *words, int low, int width, uint32_t value) {
    for (int b = 0; b < width; b++) {
        int bit = low + b;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1)
            words[bit / 32] |= mask;
        else
            words[bit / 32] &= ~mask;
    }
}

void pack_node(const Node &n, uint32_t *words) {
    memset(words, 0, 11 * sizeof(uint32_t));
    put_bits(words, 0, 16, n.key_mask);
    put_bits(words, 16, 7, n.key_word);
    put_bits(words, 23, 1, n.terminal);
    put_bits(words, 24, 6, n.default_next);
    put_bits(words, 30, 8, n.len_off);
    put_bits(words, 38, 8, n.len_mask);
    put_bits(words, 46, 3, n.len_shift);
    put_bits(words, 49, 2, n.len_scale);
    put_bits(words, 51, 8, n.len_base);
    put_bits(words, 59, 8, n.min_len);
    put_bits(words, 67, 8, n.span);
    for (int i = 0; i < 8; i++) {
        const Transition &t = n.trans[i];
        put_bits(words, 75 + 23 * i, 16, t.key);
        put_bits(words, 75 + 23 * i + 16, 6, t.next);
        put_bits(words, 75 + 23 * i + 22, 1, t.valid);
    }
    for (int j = 0; j < 4; j++) {
        const Descriptor &d = n.desc[j];
        put_bits(words, 259 + 16 * j, 8, d.offset);
        put_bits(words, 259 + 16 * j + 8, 5, d.slot);
        put_bits(words, 259 + 16 * j + 13, 2, d.width_m1);
        put_bits(words, 259 + 16 * j + 15, 1, d.valid);
    }
}

// graphs obey the table compiler's rules on span, slots and descriptors
Graph random_graph(std::mt19937 &rng) {
    auto pick = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); };
    const int masks[] = {0x0003, 0x0007, 0x00f0, 0x0300, 0x0101, 0xffff};
    Graph graph(64);
    for (int index = 0; index < 64; index++) {
        Node &n = graph[index];
        n.terminal = index != 0 && pick(0, 99) < 15;
        n.key_word = pick(0, 3) == 0 ? pick(0, 20) : pick(0, 2);
        n.key_mask = masks[pick(0, 5)];
        if (pick(0, 3) != 0) {
            n.len_mask = 0;
            n.len_base = 2 * pick(2, 12);
        } else {
            const int length_masks[] = {0x0f, 0x3c, 0xf0, 0xff, 0x07};
            n.len_off = pick(0, 20);
            n.len_mask = pick(0, 5) == 0 ? pick(1, 255) : length_masks[pick(0, 4)];
            n.len_shift = pick(0, 4);
            n.len_scale = pick(0, 7) == 0 ? 0 : pick(1, 2);
            n.len_base = 2 * pick(0, 6);
        }
        if (pick(0, 39) == 0)
            n.len_base |= 1;
        n.min_len = pick(0, 14) == 0 ? pick(10, 60) : pick(0, 4);
        int reach = n.terminal ? 0 : std::max(2 * n.key_word + 2, n.len_off + 1);
        bool used[24] = {};
        for (Descriptor &d : n.desc) {
            if (pick(0, 1) == 0)
                continue;
            d.valid = true;
            do
                d.slot = pick(0, 23);
            while (used[d.slot]);
            used[d.slot] = true;
            d.offset = pick(0, 40);
            d.width_m1 = pick(0, 3);
            reach = std::max(reach, d.offset + d.width_m1 + 1);
        }
        n.span = std::min(255, reach + (pick(0, 5) == 0 ? pick(0, 30) : 0));
        n.default_next = pick(1, 63);
        int count = pick(0, 8);
        for (int i = 0; i < count; i++) {
            Transition &t = n.trans[pick(0, 7)];
            t.valid = pick(0, 7) != 0;
            t.key = pick(0, 0xffff) & (pick(0, 9) == 0 ? 0xffff : n.key_mask);
            t.next = pick(0, 3) == 0 ? pick(1, 63) : std::min(63, index + pick(1, 4));
        }
        // equal keys with other targets, so that only the first match may win
        for (int copies = pick(0, 3); copies > 0; copies--) {
            int from = pick(0, 7), to = pick(0, 7);
            n.trans[to].valid = true;
            n.trans[to].key = n.trans[from].key & n.key_mask;
            n.trans[from].key = n.trans[to].key;
            n.trans[to].next = pick(1, 63);
        }
    }
    return graph;
}

// a chain of 2-byte headers, 24 transitions long
Graph chain_graph(bool last_terminal) {
    Graph graph(64);
    for (int index = 0; index < 64; index++) {
        Node &n = graph[index];
        n.len_base = 2;
        n.span = 2;
        n.default_next = std::min(index + 1, 63);
        n.desc[0].valid = true;
        n.desc[0].slot = index % 24;
        n.desc[0].offset = 1;
        n.desc[0].width_m1 = 0;
    }
    graph[24].terminal = last_terminal;
    return graph;
}

struct Frame {
    int id = 0;
    int bank = 0;
    std::vector<uint8_t> bytes;
    Walk expected;
    bool has_fields = false;
    uint32_t fields[24] = {};
    long start_cycle = 0;
    bool opened = false;
    long window_done = -1;     // cycle of the last beat of the window
};

Graph graph_from_image(const ipf::Image &image) {
    Graph graph(64);
    for (int index = 0; index < 64; index++) {
        const uint32_t *w = &image.words[16 * index];
        Node &n = graph[index];
        n.key_mask = w[0] & 0xffff;
        n.key_word = (w[0] >> 16) & 0x7f;
        n.default_next = (w[0] >> 24) & 0x3f;
        n.terminal = w[0] >> 31;
        n.len_off = w[1] & 0xff;
        n.len_mask = (w[1] >> 8) & 0xff;
        n.len_shift = (w[1] >> 16) & 7;
        n.len_scale = (w[1] >> 20) & 3;
        n.len_base = w[1] >> 24;
        n.min_len = w[2] & 0xff;
        n.span = (w[2] >> 8) & 0xff;
        for (int j = 0; j < 4; j++) {
            uint32_t d = w[4 + j];
            n.desc[j].offset = d & 0xff;
            n.desc[j].slot = (d >> 16) & 0x1f;
            n.desc[j].width_m1 = (d >> 24) & 3;
            n.desc[j].valid = d >> 31;
        }
        for (int i = 0; i < 8; i++) {
            uint32_t t = w[8 + i];
            n.trans[i].key = t & 0xffff;
            n.trans[i].next = (t >> 16) & 0x3f;
            n.trans[i].valid = t >> 31;
        }
    }
    return graph;
}

struct Settings {
    const char *name;
    int frames;
    int beat_gap_percent;      // chance of an idle cycle before a beat
    int ready_percent;         // chance result_ready is high
    int stall_period;          // every so many cycles result_ready is held low
    int stall_length;
    int late_start_percent;    // chance frame_start comes after some or all beats of the window
    int bank1_percent;         // share of frames on bank 1
    bool chain_only;           // 64-byte frames on the bank 1 chain
    int rewrite_bank;          // bank written from shadow during the run, or -1
    int first_half_bank;       // bank of the first half of the frames, or -1
};

bool read_frame_set(const std::string &path, std::vector<Frame> *frames, std::string *error) {
    std::ifstream input(path);
    if (!input) {
        *error = "cannot open";
        return false;
    }
    std::string line;
    while (std::getline(input, line)) {
        line = line.substr(0, line.find('#'));
        size_t space = line.find(' ');
        if (line.find_first_not_of(" \t\r") == std::string::npos)
            continue;
        if (space == std::string::npos || space + 1 >= line.size()) {
            *error = "bad line " + line;
            return false;
        }
        std::string hex = line.substr(space + 1);
        while (!hex.empty() && (hex.back() == '\r' || hex.back() == ' '))
            hex.pop_back();
        Frame frame;
        for (size_t i = 0; i + 1 < hex.size(); i += 2)
            frame.bytes.push_back(uint8_t(strtoul(hex.substr(i, 2).c_str(), nullptr, 16)));
        frames->push_back(frame);
    }
    return true;
}

class Bench {
public:
    Bench(uint32_t seed) : rng(seed) {
        top = new Vparser_lane;
        top->core_clk = 0;
        top->core_reset = 1;
        top->eval();
        for (int i = 0; i < 4; i++)
            tick();
        top->core_reset = 0;
        tick();
    }
    ~Bench() { delete top; }

    int pick(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }

    void load(int bank, const Graph &graph) {
        graphs[bank] = graph;
        for (int index = 0; index < 64; index++) {
            top->node_write = 1;
            top->node_index = index;
            top->write_bank = bank;
            pack_node(graph[index], &top->node_record[0]);
            step_cycle();
        }
        top->node_write = 0;
    }

    std::vector<uint8_t> random_frame(bool chain) {
        int length;
        int size_class = pick(0, 9);
        if (chain)
            length = 64;
        else if (size_class < 4)
            length = pick(64, 128);
        else if (size_class < 7)
            length = pick(129, 300);
        else
            length = pick(301, 1526);
        std::vector<uint8_t> bytes(length);
        for (uint8_t &b : bytes)
            b = pick(0, 255);
        return bytes;
    }

    void queue_frames(const Settings &s) {
        for (int i = 0; i < s.frames; i++) {
            Frame f;
            f.id = next_id++ & 0x7ff;
            f.bank = (s.chain_only || pick(0, 99) < s.bank1_percent) ? 1 : 0;
            if (s.first_half_bank >= 0)
                f.bank = (2 * i < s.frames) ? s.first_half_bank : 1 - s.first_half_bank;
            f.bytes = random_frame(s.chain_only);
            f.expected = walk(graphs[f.bank], f.bytes);
            pending.push_back(f);
        }
    }

    // One gatherer: a frame at a time, beats in order into the ring slot named by the low four
    // bits of the frame number, which window_open clears a cycle or more ahead. frame_start comes
    // before the first beat or, at random, after some or all of them, as it does when a window
    // is gathered while its frame arrives.
    void open_window(Frame &frame) {
        top->window_open = 1;
        top->window_slot = frame.id & 15;
        frame.opened = true;
    }

    void drive(const Settings &s) {
        top->frame_start = 0;
        top->beat_write = 0;
        top->window_open = 0;
        if (!gathering && started && !pending.empty()) {
            if (!pending.front().opened) {
                open_window(pending.front());
                return;
            }
            current = pending.front();
            pending.pop_front();
            gathering = true;
            started = false;
            gather_beat = 0;
            gather_beats = (std::min<int>(current.bytes.size() - 4, 256) + 7) / 8;
            start_after = pick(0, 99) < s.late_start_percent ? pick(1, gather_beats) : 0;
        }
        int free = top->slot_free;
        if (!started && gather_beat >= start_after && free) {
            int slot;
            do
                slot = pick(0, 8);
            while (!((free >> slot) & 1));
            started = true;
            top->frame_start = 1;
            top->frame_slot = slot;
            top->frame_token = (current.id << 12) | (current.bank << 11) | int(current.bytes.size());
            in_slot[slot] = current;
            in_slot[slot].start_cycle = cycle;
            current_slot = slot;
            occupied[slot] = true;
            start_order.push_back(slot);
        }
        if (gathering && pick(0, 99) >= s.beat_gap_percent) {
            uint64_t data = 0;
            for (int k = 0; k < 8; k++) {
                size_t position = 8 * gather_beat + k;
                uint8_t byte = position < current.bytes.size() ? current.bytes[position] : 0xa5;
                data |= uint64_t(byte) << (8 * k);
            }
            top->beat_write = 1;
            top->beat_slot = current.id & 15;
            top->beat_index = gather_beat;
            top->beat_data = data;
            if (++gather_beat == gather_beats) {
                gathering = false;
                current.window_done = cycle;
                if (started)
                    in_slot[current_slot].window_done = cycle;
                if (!pending.empty())
                    open_window(pending.front());
            }
        }
    }

    void check_outputs() {
        int expected_free = 0, expected_busy = 0;
        for (int slot = 0; slot < 9; slot++) {
            if (!occupied[slot])
                expected_free |= 1 << slot;
            else
                expected_busy |= 1 << in_slot[slot].bank;
        }
        if (int(top->slot_free) != expected_free)
            fail("slot_free %03x, expected %03x", top->slot_free, expected_free);
        if (int(top->bank_busy) != expected_busy)
            fail("bank_busy %x, expected %x", top->bank_busy, expected_busy);
    }

    void take_result() {
        int token = top->result_token;
        int id = token >> 12;
        int slot = -1;
        for (int s = 0; s < 9; s++)
            if (occupied[s] && in_slot[s].id == id)
                slot = s;
        if (slot < 0) {
            fail("result with unknown token %06x", token);
            return;
        }
        const Frame &f = in_slot[slot];

        // the whole window was written at least one edge before the hand-off
        if (f.window_done < 0 || f.window_done >= cycle)
            fail("frame %d handed out before its window was complete", f.id);

        // oldest frame_start first
        const Frame &oldest = in_slot[start_order.front()];
        if (start_order.front() != slot)
            fail("result order: frame %d from slot %d handed out, expected frame %d from slot %d, the oldest "
                 "started and not yet handed out",
                 f.id, slot, oldest.id, start_order.front());
        start_order.erase(std::find(start_order.begin(), start_order.end(), slot));
        order_checks++;

        int expected_token = (f.id << 12) | (f.bank << 11) | int(f.bytes.size());
        if (token != expected_token)
            fail("token %06x, expected %06x", token, expected_token);
        if (int(top->result_exception) != f.expected.exception)
            fail("frame %d: exception %s, expected %s", f.id, exception_name[std::min<int>(top->result_exception, 4)],
                 exception_name[f.expected.exception]);
        else if (f.expected.exception == NONE) {
            for (int e = 0; e < 24; e++) {
                uint32_t got = 0;
                for (int b = 0; b < 11; b++) {
                    int bit = 11 * e + b;
                    got |= ((top->result_directory[bit / 32] >> (bit % 32)) & 1u) << b;
                }
                // an entry without its valid bit carries no address or width
                bool valid = (f.expected.directory[e] >> 10) & 1u;
                if (valid ? got != f.expected.directory[e] : ((got >> 10) & 1u) != 0) {
                    fail("frame %d: directory entry %d %03x, expected %03x", f.id, e, got, f.expected.directory[e]);
                    break;
                }
            }
        }
        if (f.has_fields && f.expected.exception == NONE) {
            for (int slot = 0; slot < 24; slot++) {
                uint32_t entry = 0;
                for (int b = 0; b < 11; b++) {
                    int bit = 11 * slot + b;
                    entry |= ((top->result_directory[bit / 32] >> (bit % 32)) & 1u) << b;
                }
                uint32_t field = 0;
                if (entry >> 10)
                    for (int k = 0; k <= int(entry & 3); k++)
                        field = field << 8 | f.bytes[((entry >> 2) & 255) + k];
                if (field != f.fields[slot]) {
                    fail("frame %d: field %d %08x, model %08x", f.id, slot, field, f.fields[slot]);
                    break;
                }
            }
        }
        exceptions[f.expected.exception]++;
        latency_sum += cycle - f.start_cycle;
        latency_max = std::max(latency_max, cycle - f.start_cycle);
        transitions += f.expected.transitions;
        completed++;
        occupied[slot] = false;
    }

    // loader writes of the shadow bank, one node now and then
    void write_shadow(const Settings &s) {
        top->node_write = 0;
        if (s.rewrite_bank < 0 || shadow_node >= 64 || pick(0, 3) != 0)
            return;
        if ((top->bank_busy >> s.rewrite_bank) & 1) {
            fail("%s: bank %d busy while it is the shadow", s.name, s.rewrite_bank);
            return;
        }
        top->node_write = 1;
        top->node_index = shadow_node;
        top->write_bank = s.rewrite_bank;
        pack_node(shadow[shadow_node], &top->node_record[0]);
        if (++shadow_node == 64)
            graphs[s.rewrite_bank] = shadow;
    }

    bool run(const Settings &s, long limit_cycles, Graph *replacement = nullptr) {
        if (replacement) {
            shadow = *replacement;
            shadow_node = 0;
        }
        if (s.frames)
            queue_frames(s);
        long start_cycle = cycle;
        long first_cycle = -1;
        long start_transitions = transitions;
        long start_completed = completed;
        latency_sum = 0;
        latency_max = 0;
        full_cycles = 0;
        while (!pending.empty() || gathering || !started || any_occupied()) {
            if (cycle - start_cycle > limit_cycles) {
                fail("%s: time-out with %zu frames pending", s.name, pending.size());
                return false;
            }
            top->eval();
            check_outputs();
            if (top->slot_free == 0)
                full_cycles++;
            bool stalled = s.stall_period && (cycle % s.stall_period) < s.stall_length;
            top->result_ready = !stalled && pick(0, 99) < s.ready_percent;
            drive(s);
            write_shadow(s);
            if (top->frame_start && first_cycle < 0)
                first_cycle = cycle;
            top->eval();
            bool taken = top->result_valid && top->result_ready;
            if (taken)
                take_result();
            step_cycle();
            if (errors > 20)
                return false;
        }
        top->node_write = 0;
        if (replacement && shadow_node < 64) {
            fail("%s: shadow load did not finish", s.name);
            return false;
        }
        long cycles = cycle - first_cycle;
        long frames = completed - start_completed;
        printf("%-22s %5ld frames %7ld cycles %6ld transitions %.2f per cycle, latency mean %.1f max %ld, "
               "all slots busy %ld cycles\n",
               s.name, frames, cycles, transitions - start_transitions,
               double(transitions - start_transitions) / cycles, frames ? double(latency_sum) / frames : 0.0,
               latency_max, full_cycles);
        if (s.chain_only && full_cycles == 0) {
            fail("%s: the slots were never all busy", s.name);
            return false;
        }
        return errors == 0;
    }

    bool any_occupied() const {
        for (bool o : occupied)
            if (o)
                return true;
        return false;
    }

    void step_cycle() {
        tick();
        cycle++;
    }

    void tick() {
        top->core_clk = 1;
        top->eval();
        top->core_clk = 0;
        top->eval();
    }

    template <typename... Args> void fail(const char *format, Args... args) {
        errors++;
        printf("cycle %ld: ", cycle);
        printf(format, args...);
        printf("\n");
    }

    Vparser_lane *top;
    std::mt19937 rng;
    Graph graphs[2];
    Graph shadow;
    int shadow_node = 64;
    std::deque<Frame> pending;
    Frame current;
    Frame in_slot[9];
    bool occupied[9] = {};
    std::deque<int> start_order;
    bool gathering = false;
    bool started = true;
    int current_slot = 0;
    int gather_beat = 0, gather_beats = 0, start_after = 0;
    int next_id = 1;
    long cycle = 0;
    long transitions = 0;
    long completed = 0;
    long order_checks = 0;
    long latency_sum = 0, latency_max = 0;
    long full_cycles = 0;
    long exceptions[5] = {};
    int errors = 0;
};

} // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    std::string image_folder;
    std::vector<std::string> frame_sets;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "+seed=", 6))
            seed = strtoul(argv[i] + 6, nullptr, 0);
        else if (!strncmp(argv[i], "+images=", 8))
            image_folder = argv[i] + 8;
        else if (!strncmp(argv[i], "+frames=", 8))
            frame_sets.push_back(argv[i] + 8);
        else {
            printf("unknown argument %s\n", argv[i]);
            return 1;
        }
    }

    Bench bench(seed);
    std::mt19937 graph_rng(seed * 7919u + 1);
    bool ok = true;

    // name, frames, gap%, ready%, stall period, stall length, late start%, bank 1%, chain, rewrite, first half
    const Settings throughput = {"chain, full rate", 600, 0, 100, 0, 0, 0, 100, true, -1, -1};
    const Settings mixed = {"random graph", 3000, 0, 100, 0, 0, 30, 0, false, -1, -1};
    const Settings slow = {"slow beats", 600, 70, 100, 0, 0, 30, 0, false, -1, -1};
    const Settings held = {"ready held low", 1000, 10, 60, 400, 250, 30, 0, false, -1, -1};
    const Settings limit = {"limit chain", 300, 0, 100, 0, 0, 0, 100, true, -1, -1};
    const Settings shadow1 = {"bank 1 shadow load", 400, 20, 90, 0, 0, 30, 0, false, 1, -1};
    const Settings swap01 = {"swap 0 to 1", 400, 20, 90, 0, 0, 30, 0, false, -1, 0};
    const Settings shadow0 = {"bank 0 shadow load", 400, 20, 90, 0, 0, 30, 100, false, 0, -1};
    const Settings both = {"both banks mixed", 1500, 20, 80, 0, 0, 30, 50, false, -1, -1};

    bench.load(0, random_graph(graph_rng));
    bench.load(1, chain_graph(true));
    ok &= bench.run(throughput, 200000);
    ok &= bench.run(mixed, 2000000);
    ok &= bench.run(slow, 2000000);
    ok &= bench.run(held, 2000000);
    bench.load(1, chain_graph(false));
    ok &= bench.run(limit, 200000);

    Graph second = random_graph(graph_rng);
    Graph third = random_graph(graph_rng);
    ok &= bench.run(shadow1, 2000000, &second);
    ok &= bench.run(swap01, 2000000);
    ok &= bench.run(shadow0, 2000000, &third);
    ok &= bench.run(both, 2000000);

    // the project's model on its own graphs and frame sets, two images at a time
    if (image_folder.empty() || frame_sets.empty()) {
        printf("no model images or frame sets given\n");
        ok = false;
    }
    ipf::Image reference;
    std::string error;
    if (!image_folder.empty() && !reference.load(image_folder + "/reference.img", &error)) {
        printf("%s\n", error.c_str());
        ok = false;
    }
    int model_frames = 0, skipped = 0;
    std::vector<Frame> deep_frames;
    for (const std::string &path : frame_sets)
        if (path.size() >= 11 && path.compare(path.size() - 11, 11, "deep.frames") == 0 &&
            !read_frame_set(path, &deep_frames, &error)) {
            printf("%s: %s\n", path.c_str(), error.c_str());
            ok = false;
        }
    if (deep_frames.empty()) {
        printf("no deep reference frames given\n");
        ok = false;
    }
    for (const std::string &path : frame_sets) {
        if (!ok)
            break;
        std::ifstream text(path);
        std::string line, image_name;
        while (std::getline(text, line))
            if (line.rfind("# image: ", 0) == 0)
                image_name = line.substr(9);
        ipf::Image image;
        std::vector<Frame> set_frames;
        if (image_name.empty() || !image.load(image_folder + "/" + image_name + ".img", &error) ||
            !read_frame_set(path, &set_frames, &error)) {
            printf("%s: %s\n", path.c_str(), image_name.empty() ? "no image line" : error.c_str());
            ok = false;
            break;
        }
        // this set on bank 1, interleaved with the deep reference frames on bank 0
        bench.load(0, graph_from_image(reference));
        bench.load(1, graph_from_image(image));
        const ipf::Image *images[2] = {&reference, &image};
        std::vector<Frame> mixed_frames;
        for (int repeat = 0; repeat < 4; repeat++)
            for (const Frame &frame : set_frames) {
                mixed_frames.push_back(frame);
                mixed_frames.back().bank = 1;
                if (bench.pick(0, 1) == 0 && !deep_frames.empty()) {
                    mixed_frames.push_back(deep_frames[bench.pick(0, int(deep_frames.size()) - 1)]);
                    mixed_frames.back().bank = 0;
                }
            }
        std::vector<Frame> accepted;
        for (Frame &frame : mixed_frames) {
            std::string reason;
            if (!ipf::frame_accepted(frame.bytes.data(), frame.bytes.size(), &reason)) {
                skipped++;
                continue;
            }
            ipf::Result result = ipf::evaluate(*images[frame.bank], 0, frame.bytes.data(), frame.bytes.size());
            Walk own = walk(bench.graphs[frame.bank], frame.bytes);
            frame.expected = own;
            frame.expected.exception = result.exception;
            frame.has_fields = true;
            memcpy(frame.fields, result.fields, sizeof frame.fields);
            if (own.exception != result.exception)
                bench.fail("%s: own walk gives %s, model %s", path.c_str(), exception_name[own.exception],
                           exception_name[result.exception]);
            frame.id = bench.next_id++ & 0x7ff;
            accepted.push_back(frame);
            model_frames++;
        }

        // at full rate, then with results held back so that every slot fills
        std::string name = "model " + path.substr(path.rfind('/') + 1);
        std::string held_name = name + ", held";
        Settings full = {name.c_str(), 0, 0, 100, 0, 0, 0, 0, false, -1, -1};
        Settings held_back = {held_name.c_str(), 0, 0, 100, 300, 200, 0, 0, false, -1, -1};
        bench.pending.assign(accepted.begin(), accepted.end());
        ok &= bench.run(full, 2000000);
        for (Frame &frame : accepted)
            frame.id = bench.next_id++ & 0x7ff;
        bench.pending.assign(accepted.begin(), accepted.end());
        ok &= bench.run(held_back, 2000000);
        if (bench.full_cycles == 0) {
            bench.fail("%s: the slots were never all busy", held_name.c_str());
            ok = false;
        }
    }
    printf("%d frames checked against the model at full rate and again held back, %d discarded as the MAC would\n",
           model_frames, skipped);
    if (ok && model_frames == 0) {
        printf("no model frames ran\n");
        ok = false;
    }

    printf("exceptions:");
    for (int e = 0; e < 5; e++) {
        printf(" %s %ld", exception_name[e], bench.exceptions[e]);
        if (bench.exceptions[e] == 0) {
            printf(" (never seen)");
            ok = false;
        }
    }
    printf("\n%ld frames, %ld results checked for start order, %d errors\n", bench.completed, bench.order_checks,
           bench.errors);
    if (bench.order_checks == 0)
        ok = false;
    printf(ok ? "PASS\n" : "FAIL\n");
    return ok ? 0 : 1;
}
