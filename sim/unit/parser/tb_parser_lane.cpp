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
                if (d.valid && d.slot < 24)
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

// graphs obey the table compiler's rules on span, and on slots unless shared_slots is set, in which
// case the descriptors of a node often name one slot or a slot of 24 to 31
Graph random_graph(std::mt19937 &rng, bool shared_slots = false) {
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
            if (shared_slots)
                d.slot = pick(0, 3) == 0 ? pick(24, 31) : pick(0, 5);
            else {
                do
                    d.slot = pick(0, 23);
                while (used[d.slot]);
                used[d.slot] = true;
            }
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

// node 0 picks one of nine inner nodes by byte 1 (0 for node 9), and inner node p picks leaf
// 10 + 6 (p - 1) + k by byte 3 = k + 1, so 54 frames reach every node. The one entry of each node
// has a slot and width of its own.
Graph tree_graph() {
    Graph graph(64);
    for (int index = 0; index < 64; index++) {
        Node &n = graph[index];
        n.desc[0] = {true, index % 24, 0, index / 24};
        n.terminal = index >= 10;
        n.span = n.desc[0].width_m1 + 1;
        if (n.terminal)
            continue;
        n.key_mask = 0x00ff;
        n.len_base = 2;
        n.span = 2;
        int first = index == 0 ? 1 : 10 + 6 * (index - 1);
        int count = index == 0 ? 8 : 6;
        n.default_next = index == 0 ? 9 : first;
        for (int i = 0; i < count; i++)
            n.trans[i] = {true, i + 1, first + i};
    }
    return graph;
}

// new select fields and descriptors for one node: an inner node turns terminal, a leaf steps on to
// a leaf of another inner node
Node rewritten(const Graph &graph, int index) {
    Node n;
    n.desc[0] = {true, (index + 12) % 24, 1, 3};
    if (!graph[index].terminal) {
        n.terminal = true;
        n.span = 5;
        return n;
    }
    n.key_word = 1;
    n.key_mask = 0x00ff;
    n.len_base = 2;
    n.span = 5;
    n.default_next = 10 + (index - 10 + 7) % 54;
    return n;
}

// nodes 0 to 23 step two bytes on to the next node, or to terminal node 40 when byte o + 1 is ff,
// and node 24 is the same terminal, so a walk takes 1 to 24 transitions. Every node writes slot 0
// and the terminal writes it again, with slot 23 beside it.
Graph offer_graph() {
    Graph graph(64);
    Node end;
    end.terminal = true;
    end.desc[0] = {true, 0, 1, 3};
    end.desc[1] = {true, 23, 0, 1};
    end.span = 5;
    for (int index = 0; index < 24; index++) {
        Node &n = graph[index];
        n.key_mask = 0x00ff;
        n.len_base = 2;
        n.span = 2;
        n.default_next = index + 1;
        n.trans[0] = {true, 0xff, 40};
        n.desc[0] = {true, 0, 0, 0};
        n.desc[1] = {true, 1 + index % 22, 1, 0};
    }
    graph[24] = end;
    graph[40] = end;
    return graph;
}

// a terminal node 0 with one entry
Graph single_graph() {
    Graph graph(64);
    graph[0].terminal = true;
    graph[0].desc[0] = {true, 12, 3, 1};
    graph[0].span = 5;
    return graph;
}

bool same_walk(const Walk &a, const Walk &b) {
    return a.exception == b.exception && !memcmp(a.directory, b.directory, sizeof a.directory);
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
    bool has_alternative = false;
    Walk alternative;          // the walk of a rewritten node's other version
};

Frame tree_frame(std::mt19937 &rng, int leaf) {
    Frame f;
    f.bytes.resize(std::uniform_int_distribution<int>(64, 128)(rng));
    for (uint8_t &b : f.bytes)
        b = rng();
    int inner = 1 + (leaf - 10) / 6;
    f.bytes[1] = inner < 9 ? inner : 0;
    f.bytes[3] = 1 + (leaf - 10) % 6;
    return f;
}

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
    bool alone;                // a frame starts only when no other is in the lane
    bool whole_window;         // frame_start comes in the cycle after the last beat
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

    void start_frame(int slot) {
        started = true;
        top->frame_start = 1;
        top->frame_slot = slot;
        top->frame_token = (current.id << 12) | (current.bank << 11) | int(current.bytes.size());
        in_slot[slot] = current;
        in_slot[slot].start_cycle = cycle;
        current_slot = slot;
        occupied[slot] = true;
        start_order.push_back(slot);
        last_in_slot[slot] = current;
        walk_done[slot] = false;
    }

    // first cycle after a reset: the window opens and the frame starts together, and the beats
    // follow three cycles later, the earliest that window_open allows
    void start_released() {
        release_armed = false;
        current = release_frame;
        open_window(current);
        gathering = true;
        gather_beat = 0;
        gather_beats = (std::min<int>(current.bytes.size() - 4, 256) + 7) / 8;
        start_after = 0;
        beat_wait = 2;
        start_frame(release_slot);
    }

    void drive(const Settings &s) {
        top->frame_start = 0;
        top->beat_write = 0;
        top->window_open = 0;
        if (release_armed) {
            start_released();
            return;
        }
        if (!gathering && started && !pending.empty() && !(s.alone && any_occupied())) {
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
            if (s.whole_window)
                start_after = gather_beats;
            else
                start_after = pick(0, 99) < s.late_start_percent ? pick(1, gather_beats) : 0;
        }
        int free = top->slot_free;
        if (!started && gather_beat >= start_after && free) {
            int slot;
            do
                slot = pick(0, 8);
            while (!((free >> slot) & 1));
            start_frame(slot);
        }
        if (gathering && beat_wait > 0)
            beat_wait--;
        else if (gathering && pick(0, 99) >= s.beat_gap_percent) {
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

    // the first entry in which the result differs from a walk, 24 for the exception, or -1
    int mismatch(const Walk &w, const uint32_t *got) const {
        if (int(top->result_exception) != w.exception)
            return 24;
        if (w.exception != NONE)
            return -1;
        for (int e = 0; e < 24; e++) {
            // an entry without its valid bit carries no address or width
            bool valid = (w.directory[e] >> 10) & 1u;
            if (valid ? got[e] != w.directory[e] : ((got[e] >> 10) & 1u) != 0)
                return e;
        }
        return -1;
    }

    void take_result(const Settings &s) {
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
        uint32_t got[24] = {};
        for (int e = 0; e < 24; e++)
            for (int b = 0; b < 11; b++) {
                int bit = 11 * e + b;
                got[e] |= ((top->result_directory[bit / 32] >> (bit % 32)) & 1u) << b;
            }
        const char *exception_got = exception_name[std::min<int>(top->result_exception, 4)];
        int wrong = mismatch(f.expected, got);
        if (f.has_alternative) {
            int wrong_new = mismatch(f.alternative, got);
            if (wrong < 0 && wrong_new >= 0)
                versions[0]++;
            else if (wrong >= 0 && wrong_new < 0)
                versions[1]++;
            else if (wrong >= 0) {
                int e = std::min(wrong, 23);
                fail("frame %d: neither the old nor the new record of node %d, exception %s (old %s, new %s), "
                     "directory entry %d %03x (old %03x, new %03x)",
                     f.id, rewritten_node, exception_got, exception_name[f.expected.exception],
                     exception_name[f.alternative.exception], e, got[e], f.expected.directory[e],
                     f.alternative.directory[e]);
            }
        } else if (wrong == 24)
            fail("frame %d: exception %s, expected %s", f.id, exception_got, exception_name[f.expected.exception]);
        else if (wrong >= 0)
            fail("frame %d: directory entry %d %03x, expected %03x", f.id, wrong, got[wrong],
                 f.expected.directory[wrong]);
        if (s.alone) {
            auto &range = offer_cycles[f.expected.transitions];
            long offer = cycle - f.start_cycle;
            range.first = range.first ? std::min(range.first, offer) : offer;
            range.second = std::max(range.second, offer);
        }
        walk_done[slot] = true;
        if (f.has_fields && f.expected.exception == NONE) {
            for (int slot = 0; slot < 24; slot++) {
                uint32_t entry = got[slot];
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
            top->result_ready = !stalled && pick(0, 99) < s.ready_percent && cycle >= ready_low_until;
            drive(s);
            write_shadow(s);
            if (cycle == write_at) {
                if ((top->bank_busy >> write_bank) & 1)
                    fail("%s: bank %d busy at the node write", s.name, write_bank);
                top->node_write = 1;
                top->node_index = write_index;
                top->write_bank = write_bank;
                pack_node(write_node, &top->node_record[0]);
            }
            if (cycle == reset_at) {
                reset(reset_length);
                continue;
            }
            if (top->frame_start && first_cycle < 0)
                first_cycle = cycle;
            top->eval();
            bool taken = top->result_valid && top->result_ready;
            if (taken)
                take_result(s);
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

    // core reset for some cycles. A node write set up in this cycle goes in with the first edge
    // under reset. Every frame in the lane is lost, and frames not yet started keep their place
    // under new numbers.
    void reset(int length) {
        if (start_at_release) {
            release_slot = -1;
            for (int k = 0; k < 9 && release_slot < 0; k++) {
                int slot = (release_preferred + k) % 9;
                if ((release_stale = stale_entries(slot)))
                    release_slot = slot;
            }
            if (release_slot < 0)
                fail("no slot held a finished walk with entries at the reset");
        }
        reset_at = -1;
        top->core_reset = 1;
        top->frame_start = 0;
        top->beat_write = 0;
        top->window_open = 0;
        top->eval();
        for (int i = 0; i < length; i++) {
            step_cycle();
            top->node_write = 0;
        }
        top->core_reset = 0;

        for (int slot = 0; slot < 9; slot++)
            if (occupied[slot]) {
                occupied[slot] = false;
                lost++;
            }
        if (!started)
            lost++;
        start_order.clear();
        gathering = false;
        started = true;
        beat_wait = 0;
        if (start_at_release && release_slot >= 0) {
            release_frame.id = next_id++ & 0x7ff;
            release_armed = true;
        }
        for (Frame &f : pending) {
            f.id = next_id++ & 0x7ff;
            f.opened = false;
        }
    }

    // entries that the last walk of a slot left and the released frame does not write, counted
    // only once that walk is over. A walk still held in its slot counts as over 150 cycles after
    // its start, well past the 83 cycles of a 24-transition chain walk at full rate.
    int stale_entries(int slot) const {
        const Frame &last = last_in_slot[slot];
        bool finished = walk_done[slot] || (occupied[slot] && cycle - in_slot[slot].start_cycle >= 150);
        int count = 0;
        if (finished && last.expected.exception == NONE)
            for (int e = 0; e < 24; e++)
                if ((last.expected.directory[e] >> 10) && !(release_frame.expected.directory[e] >> 10))
                    count++;
        return count;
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
    int gather_beat = 0, gather_beats = 0, start_after = 0, beat_wait = 0;
    Frame last_in_slot[9];
    bool walk_done[9] = {};
    int next_id = 1;
    long cycle = 0;
    long transitions = 0;
    long completed = 0;
    long order_checks = 0;
    long latency_sum = 0, latency_max = 0;
    long full_cycles = 0;
    long exceptions[5] = {};
    int errors = 0;

    // node write and core reset at set cycles of a run
    long write_at = -1, reset_at = -1;
    int write_index = 0, write_bank = 0, reset_length = 1;
    Node write_node;
    long lost = 0;

    // a frame started in the first cycle after the reset, in a slot whose last walk left entries
    bool start_at_release = false, release_armed = false;
    int release_preferred = 0, release_slot = -1, release_stale = 0;
    Frame release_frame;
    long ready_low_until = 0;

    int rewritten_node = -1;
    long versions[2] = {};                          // frames that acted as the old or the new record
    std::map<int, std::pair<long, long>> offer_cycles;   // by transitions, frame_start to hand-off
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
        // a hand-made image sits beside its frame set, a compiled one in the image folder
        std::string image_path = path.substr(0, path.rfind('/') + 1) + image_name + ".img";
        if (!std::ifstream(image_path))
            image_path = image_folder + "/" + image_name + ".img";
        ipf::Image image;
        std::vector<Frame> set_frames;
        if (image_name.empty() || !image.load(image_path, &error) ||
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
            else if (own.exception == NONE)
                for (int slot = 0; slot < 24; slot++) {
                    uint32_t entry = own.directory[slot], field = 0;
                    if (entry >> 10)
                        for (int k = 0; k <= int(entry & 3); k++)
                            field = field << 8 | frame.bytes[((entry >> 2) & 255) + k];
                    if (field != result.fields[slot]) {
                        bench.fail("%s: own walk gives field %d %08x, model %08x", path.c_str(), slot, field,
                                   result.fields[slot]);
                        break;
                    }
                }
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

    // several descriptors of a node on one slot, and slots of 24 to 31, on random graphs
    bench.load(0, random_graph(graph_rng, true));
    bench.load(1, random_graph(graph_rng, true));
    const Settings shared = {"shared slots", 1500, 20, 90, 0, 0, 30, 50, false, -1, -1, false, false};
    ok &= bench.run(shared, 2000000);

    // core reset in the cycle of a node write into bank 1 or one or two cycles later, while bank 0
    // carries traffic, then a walk over every node of bank 1
    Graph tree = tree_graph();
    bench.load(1, tree);
    for (int delay = 0; ok && delay <= 2; delay++)
        for (int leaf = 0; ok && leaf <= 1; leaf++) {
            int index = leaf ? 10 + 23 * delay : 1 + 4 * delay;
            Graph fresh = tree;
            fresh[index] = rewritten(tree, index);
            std::vector<Frame> every;
            for (int target = 10; target < 64 + 6; target++) {
                // six more through the rewritten node
                int through = leaf ? index : 10 + 6 * (index - 1) + (target - 64);
                Frame f = tree_frame(bench.rng, target < 64 ? target : through);
                f.bank = 1;
                f.expected = walk(tree, f.bytes);
                f.alternative = walk(fresh, f.bytes);
                f.has_alternative = true;
                every.push_back(f);
            }

            // a record mixed from the two versions must walk apart from both on some frame
            for (int mix = 0; mix < 2; mix++) {
                Graph mixed = mix ? fresh : tree;
                memcpy(mixed[index].desc, (mix ? tree : fresh)[index].desc, sizeof mixed[index].desc);
                bool seen = false;
                for (const Frame &f : every) {
                    Walk w = walk(mixed, f.bytes);
                    seen |= !same_walk(w, f.expected) && !same_walk(w, f.alternative);
                }
                if (!seen) {
                    bench.fail("node %d: a mix of the two records walks as one of them on every frame", index);
                    ok = false;
                }
            }

            char name[64];
            snprintf(name, sizeof name, "reset %d after write", delay);
            const Settings traffic = {name, 150, 20, 90, 0, 0, 30, 0, false, -1, -1, false, false};
            const Settings walk_all = {"every node of bank 1", 0, 10, 90, 0, 0, 30, 0, false, -1, -1, false, false};
            bench.write_at = bench.cycle + 150;
            bench.write_index = index;
            bench.write_bank = 1;
            bench.write_node = fresh[index];
            bench.reset_at = bench.write_at + delay;
            bench.reset_length = 2;
            long lost = bench.lost;
            ok &= bench.run(traffic, 2000000);
            bench.write_at = -1;

            for (Frame &f : every)
                f.id = bench.next_id++ & 0x7ff;
            bench.pending.assign(every.begin(), every.end());
            bench.rewritten_node = index;
            bench.versions[0] = bench.versions[1] = 0;
            ok &= bench.run(walk_all, 2000000);
            printf("  node %d (%s) written, reset %d cycles later: %ld frames lost, then %ld frames acted as the old "
                   "record and %ld as the new\n",
                   index, leaf ? "leaf" : "inner", delay, bench.lost - lost, bench.versions[0], bench.versions[1]);
            if (bench.versions[0] && bench.versions[1]) {
                bench.fail("node %d acted as its old record on some frames and its new one on others", index);
                ok = false;
            }
            if (!bench.versions[0] && !bench.versions[1]) {
                bench.fail("no frame passed node %d", index);
                ok = false;
            }
            bench.rewritten_node = -1;
            bench.load(1, tree);
        }

    // core reset in mid-traffic, then a frame started in the first cycle after release into a slot
    // whose last walk left entries that the new walk does not write
    bench.load(0, single_graph());
    bench.load(1, chain_graph(true));
    for (int target = 0; ok && target < 9; target++) {
        Frame f;
        f.bank = 0;
        f.bytes = bench.random_frame(false);
        f.expected = walk(bench.graphs[0], f.bytes);
        bench.release_frame = f;
        bench.release_preferred = target;
        bench.start_at_release = true;
        bench.ready_low_until = bench.cycle + 300;
        bench.reset_at = bench.cycle + 288 + 3 * target;
        bench.reset_length = 1 + target % 3;
        char name[64];
        snprintf(name, sizeof name, "start at release %d", target);
        const Settings traffic = {name, 40, 0, 100, 0, 0, 0, 100, true, -1, -1, false, false};
        ok &= bench.run(traffic, 200000);
        printf("  %d-cycle reset, slot %d started in the first cycle after release, %d entries of its last walk "
               "outside the new one\n",
               bench.reset_length, bench.release_slot, bench.release_stale);
        bench.start_at_release = false;
    }

    // walks of 1 to 24 transitions that end after their window is in place, one frame at a time,
    // so that every result is offered as soon as its walk allows
    bench.load(0, offer_graph());
    std::vector<Frame> offers;
    for (int steps = 1; steps <= 24; steps++)
        for (int repeat = 0; repeat < 4; repeat++) {
            Frame f;
            f.bank = 0;
            f.bytes = bench.random_frame(false);
            for (int node = 0; node < steps; node++)
                if (f.bytes[2 * node + 1] == 0xff)
                    f.bytes[2 * node + 1] = 0;
            if (steps < 24)
                f.bytes[2 * steps - 1] = 0xff;
            f.expected = walk(bench.graphs[0], f.bytes);
            if (f.expected.transitions != steps || !(f.expected.directory[23] >> 10)) {
                bench.fail("offer frame of %d transitions does not end at the terminal node", steps);
                ok = false;
            }
            f.id = bench.next_id++ & 0x7ff;
            offers.push_back(f);
        }
    bench.pending.assign(offers.begin(), offers.end());
    bench.offer_cycles.clear();
    const Settings shortest = {"shortest offer", 0, 0, 100, 0, 0, 0, 0, false, -1, -1, true, true};
    ok &= bench.run(shortest, 2000000);
    printf("  cycles from frame_start to hand-off by transitions:");
    for (const auto &entry : bench.offer_cycles)
        printf(" %d:%ld-%ld", entry.first, entry.second.first, entry.second.second);
    printf("\n");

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
