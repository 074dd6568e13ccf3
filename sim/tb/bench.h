#pragma once

#include <functional>
#include <map>
#include <memory>
#include <random>

#include "host_ops.h"
#include "kernel.h"
#include "mdio_phy.h"
#include "oracle.h"
#include "qspi.h"
#include "rgmii.h"
#include "scoreboard.h"

namespace tb {

struct Options {
    std::string scenario = "short";
    std::string frames_dir;
    std::string image_path;
    std::string second_image_path;
    std::string sets;
    uint32_t seed = 1;
    bool full_load = false;
    double sck_mhz = 50;
    uint64_t duration_us = 0;
    int frames_per_port = 0;
    uint64_t rejoin_limit_us = 1000;
    int abort_clocks = 15;
    double offset_ppm = 15000;
};

enum Register : uint32_t {
    kId = 0x000,
    kVersion = 0x004,
    kStatus = 0x008,
    kEccCorrectedCount = 0x024,
    kEccDoubleCount = 0x028,
    kStatusClear = 0x00C,
    kCommit = 0x010,
    kPortBase = 0x100,
    kPortClearBase = 0x800,
};

enum StatusBit : uint32_t {
    kActiveBank = 1u << 0,
    kTablesValid = 1u << 1,
    kSwapBusy = 1u << 2,
    kWriteRefused = 1u << 3,
    kCommitRefused = 1u << 4,
    kRequestFailed = 1u << 5,
    kEccDouble = 1u << 6,
};

class Bench {
public:
    Bench(VerilatedContext *context, const Options &options);

    const Options options;
    VerilatedContext *context;
    std::unique_ptr<Vtb_top> top;
    Kernel kernel;
    std::unique_ptr<Oracle> oracle;
    Scoreboard board;
    std::vector<std::unique_ptr<RxPhy>> phys;
    std::vector<std::unique_ptr<TxMonitor>> monitors;
    QspiHost host;
    HostOps ops;
    MdioPhys phys_management;
    std::mt19937 random;
    std::vector<FrameRecord> pool;
    TableImage image;
    TableImage second_image;
    std::vector<FrameRecord> all_frames;
    std::vector<int> port_frames(int port, const std::string &tag) const;
    uint32_t clock_losses[8] = {};

    bool stub() const { return !oracle->available(); }
    bool setup();
    bool power_up(double spread_ppm, double offset_ppm);
    bool check_core_clock();
    ReadResult read(uint32_t address, int count = 1);
    bool read_status(uint32_t *status);
    bool load_shadow(const TableImage &table);
    bool commit();
    bool wait_swap(uint64_t timeout);
    bool wait_ingress(uint64_t timeout);
    bool drain(uint64_t timeout);
    void check_port_counters();
    void check_sticky_clear();
    bool core_reset(uint64_t lead, const std::function<void()> &access = nullptr);
    bool transmit_reset();
    bool sdram_reset(uint64_t length, uint64_t lead, ReadResult *during, ReadResult *crossing);
    void schedule_power_on_reset(uint64_t fall, uint64_t hold);
    bool power_on_over(uint64_t rise);

    // capture ring, rule statistics and the TIME register
    bool set_snap_length(int bytes);
    void mark_time();
    bool check_capture(uint64_t timeout);
    void check_rule_statistics(bool every_rule);
    void note_rule_clear(int rule, const RuleCount &returned);
    bool wait_ring_written(uint64_t timeout);
    uint64_t records_found() const { return records_found_; }
    void flushed(uint64_t since);
    bool wait_ports_ready();
    int active_bank() const { return active_bank_; }
    void set_active_bank(int bank) { active_bank_ = bank; }
    int shadow_bank() const { return active_bank_ ^ 1; }

    int uniform(int low, int high)
    {
        return high <= low ? low : std::uniform_int_distribution<int>(low, high)(random);
    }
    const Bytes &pool_frame(int port);
    bool expect_forward(int port, const Bytes &frame);
    int path_length(int port, const Bytes &frame);
    void queue_mix(int port, int count, bool errors);
    int own_count(int port) const { return int(own_frames_[port].size()); }
    TableImage flipped_actions(const TableImage &table) const;
    int finish();

private:
    void ref_clock_edge();
    int active_bank_ = 0;
    bool tables_valid_ = false;
    bool committed_once_ = false;
    std::vector<uint32_t> known_[2];
    bool bank_unknown_[2] = {false, false};
    uint64_t ref_half_ = 20000;
    bool ref_level_ = false;
    std::vector<int> own_frames_[8];

    struct TimeMark {
        int epoch;
        uint64_t sim;
        uint32_t count;
    };
    std::vector<TimeMark> time_marks_;
    uint64_t capture_time(int epoch, uint32_t count, bool *known) const;
    uint32_t next_sequence_ = 0;
    uint64_t records_found_ = 0;
    std::map<int, RuleTally> cleared_;
};

int run_scenario(Bench &bench);

}
